# Liberty timing view of the routed block at one corner (VIEW_CORNER slow or fast)
source flow/settings.tcl
source flow/backend_settings.tcl
set corner $::env(VIEW_CORNER)
set views $build/views

# One corner a session: with both loaded, the fast view would get the slow clock-to-output.
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] { read_liberty $lib }
read_db $build/final/$design.odb

# The port drivers are left out, since the timing model would count the clock port's driver into every arc.
set text [read [set in [open $sdc_func]]][close $in]
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set sdc $views/${design}_no_drivers.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out

set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
read_spef $views/${design}_$corner.spef
set_propagated_clock [all_clocks]

# the router's own settings for the model, kept with the tools
source $::env(TIMING_MODEL_SETTINGS)

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
