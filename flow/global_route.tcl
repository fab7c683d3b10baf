# Global routing to M7, with setup repaired on the routed estimates
source flow/settings.tcl
source flow/backend_settings.tcl
load_corners repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
file mkdir $build/global_route
global_route -congestion_report_file $build/global_route/congestion.rpt -verbose

estimate_parasitics -global_routing
reread_constraints
estimate_parasitics -global_routing
report_stage_timing $build/global_route/timing_before_repair.txt

# setup repair on the routed estimates, SLVT allowed as after the tree; hold waits for the routed layout
unset_dont_use $slvt_cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route/congestion.rpt

estimate_parasitics -global_routing
report_clock_arrivals $build/global_route/clock.txt
report_stage_timing $build/global_route/timing.txt
write_guides $build/global_route/$design.guide
save_stage global_route
