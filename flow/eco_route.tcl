source flow/load.tcl
source flow/eco_access.tcl
load_stage eco_placed
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# nets whose pins the incremental route could not reach lose their wires
# and are routed from their guides with the ECO's nets. In runs 12 and 13
# the route stopped on two such pins (scan enables of header_id[426] in
# tile 2 and s3_round[87] in tile 3) and passed once their nets were
# routed again.
pin_access
set unreachable [unreachable_pins $block]
set rerouted {}
foreach pin $unreachable {
  lassign $pin name net_name layer x y points
  puts [format "eco route: %s on %s, %s wire end at %d %d on a gcell line, access point %s" $name $net_name $layer $x $y $points]
  dict set rerouted $net_name 1
}
foreach net_name [dict keys $rerouted] {
  odb::dbWire_destroy [[$block findNet $net_name] getWire]
}
puts "eco route: [llength $unreachable] pins without access in their workers, [dict size $rerouted] nets routed again"

set eco_route_end_iteration 9
set failed [catch {
  tee -variable route_log [list detailed_route -output_drc $build_dir/eco_route_drc.rpt \
    -droute_end_iter $eco_route_end_iteration -verbose 1]
} message]
if {$failed} {
  foreach {line pin} [regexp -all -inline {DRT-1231\][^\n]*?(\S+/\S+) does not have[^\n]*} $route_log] {
    set inst [$block findInst [file dirname $pin]]
    set net "unknown net"
    if {$inst ne "NULL" && [set iterm [$inst findITerm [file tail $pin]]] ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [[$iterm getNet] getName]
    }
    puts "eco route: stopped at $pin on $net without an access point"
  }
  error "eco route: detailed route failed: $message"
}

set violations [drt::detailed_route_num_drvs]
global_connect
save_stage eco
if {$violations} { error "eco route: $violations routing violations left, see eco_route_drc.rpt" }
if {[regexp {checkConnectivity|pin not visited} $route_log]} {
  error "eco route: the router reports nets left open"
}
