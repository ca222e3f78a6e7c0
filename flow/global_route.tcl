source flow/load.tcl
source flow/clock_arrivals.tcl
source flow/hold_area.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
set_parasitics

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_macro_extension 2
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

repair_timing -setup -repair_tns 100
# scan shift pairs on different branches make most of the hold misses; the
# buffer cap counts instances, the area share is reported after routing
set_memory_hold_margin
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
# the nets of cells that legalization moves are routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_after_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_origin [expr {double([$core xMin]) / $dbu + $west_strip_width}]
set tile_width [expr {(double([$core dx]) / $dbu - $west_strip_width) / 6.0}]
proc tile_of {x} {
  if {$x < $::tile_origin} { return west }
  return [expr {min(5, int(($x - $::tile_origin) / $::tile_width))}]
}
report_clock_arrivals $build_dir/clock_tree_global_route.txt tile_of
report_hold_area $build_dir/hold_area.txt
save_stage global_route
