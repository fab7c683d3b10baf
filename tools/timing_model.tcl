# Timing model settings for laypnr
# laypnr times the inputs of a cell that share one net as switching together, which moves a few
# input arcs by up to 10 ps. The sign-off timer takes each input alone, so the model does too.
set_joint_inputs 0
