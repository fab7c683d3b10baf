# Fill, the final database and DEF, then wire length and router violations
source flow/settings.tcl
source flow/backend_settings.tcl
read_db $build/eco/$design.odb

filler_placement $fill_cells
global_connect
check_placement
save_stage final

# The router's checker runs afresh over the filled layout. The database and DEF are written before
# any extraction, which would drop the router's patches.
set report $build/final/routing.txt
drt::check_drc -output_file $build/final/drc.rpt
set text [read [set in [open $build/final/drc.rpt]]][close $in]
set violations [regexp -all -line {^violation type} $text]
with_output_to_variable lengths { report_wire_length -summary -detailed_route }
set out [open $report w]
puts $out "router violations $violations"
puts $out $lengths
close $out
puts "router violations $violations"
