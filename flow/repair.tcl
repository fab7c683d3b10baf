# Timing and hold repair after the tree and the scan chains, in both modes at SS and FF
source flow/settings.tcl
source flow/backend_settings.tcl
load_corners scan_stitch

# SLVT is allowed from here on
unset_dont_use $slvt_cells
estimate_parasitics -placement
reread_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_arrivals $build/repair/clock.txt
report_stage_timing $build/repair/timing.txt
save_stage repair
