source flow/load.tcl
source flow/clock_arrivals.tcl
source flow/clock_balance.tcl
load_stage eco_renamed
set ::clock_tree_built 1

# the data and scan inputs are timed without the budgets' driver, as a
# top times the block's views, so that hold repair leaves no input to the
# top. The clocks keep it, since the insertion target counts from the
# driven port, and so do the test controls and resets, which the views
# hold constant or do not time for hold.
set ::timing_model 1
read_constraints
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk hclk scan_en test_mode rst_n hresetn}]

# the views' modes count their port delays from different reference
# registers. In the first trial on run 13's route, with the inputs repaired
# to the 4 ps margin in this timing, the shift mode's views still read
# -1.2 ps of hold at pkt4_valid, so the data and scan inputs are repaired
# this far beyond their budget.
set eco_input_hold_allowance 8
set_input_delay {*}$::outside -min -$eco_input_hold_allowance [concat $::core_inputs $::core_scan_inputs]
set_input_delay {*}$::host_side -min -$eco_input_hold_allowance [concat $::host_inputs [get_ports {scan_in[15]}]]
foreach {port bound} {pkt0_valid 420 hwdata[0] 1100} {
  sta::redirect_string_begin
  report_checks -from [get_ports $port] -path_delay min_max -format full -digits 2
  set report [sta::redirect_string_end]
  if {![regexp "\\m$bound\\.00\\s+\\S+\\s+\\S+ input external delay" $report]
      || ![regexp -- "-$eco_input_hold_allowance\\.00\\s+\\S+\\s+\\S+ input external delay" $report]} {
    error "eco: the input delays of $port are not -$eco_input_hold_allowance ps early and $bound ps late:\n$report"
  }
}
set_parasitics
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco_routed.spef }

set block [ord::get_db_block]
set db [ord::get_db]

# passes of the clock balance, and the hold slack that the swaps must leave
set eco_clock_passes 2
set eco_hold_margin 2e-12

# one library cell of that name, from the first corner's libraries
proc lib_cell {name} { return [lindex [get_lib_cells */$name] 0] }

proc report_state {label} {
  puts "eco $label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
 tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps,\
 hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}
report_state before

# pins of every net and places of every cell before the edits
proc pin_names {net} {
  set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
  return [lsort $names]
}
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} { dict set pins [$net getName] [pin_names $net] }
  }
  return $pins
}
proc footprint {master} { regsub {_[A-Z]+$} [$master getName] {} name; return $name }
set pins_before [net_pins]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}
set cells_before [llength [$block getInsts]]
report_clock_arrivals $build_dir/clock_tree_eco_before.txt tile_of

# clock balance on the extracted parasitics: the middle and leaf drivers and
# the memories' buffers change size or flavour, and no clock cell is added
# or taken out
proc clock_cells {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match clock_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
  }
  return [lsort $names]
}
set clock_cells_before [clock_cells]
set clock_changes [balance_clock_drivers $eco_clock_passes {}]
puts "eco clock balance: $clock_changes size or flavour changes"
report_state "after clock balance"

# incremental routing starts after the clock balance: started before the
# clock swaps, it rerouted 1,300 swapped cells' nets around their old wires
# (run 11). The threshold swaps below change the nets of a few cells, whose
# wires are removed and routed again with the rest.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
set masters_at_start {}
foreach inst [$block getInsts] {
  dict set masters_at_start [$inst getName] [[$inst getMaster] getName]
}

report_clock_arrivals $build_dir/clock_tree_eco_estimate.txt tile_of

# hold: on each failing path, the data cell with the most setup slack takes
# the next slower flavour (SLVT to LVT, LVT to RVT), and is swapped back if
# setup then fails anywhere
set slower [dict create SL L L R]
proc flavour {master} { return [lindex [split [$master getName] _] end] }
proc setup_floor {} { return [expr {min(0.0, [sta::worst_slack_cmd max])}] }
set eco_hold_swap_setup_floor 30.0
set swapped_hold 0
for {set round 0} {$round < 6 && [sta::worst_slack_cmd min] < $eco_hold_margin} {incr round} {
  set floor [setup_floor]
  set changed 0
  # the paths are read out as pin names first: a swap invalidates them
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$eco_hold_margin * 1e12}] -group_path_count 2000 -endpoint_path_count 1] {
    set outputs {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output"} { lappend outputs [get_full_name $pin] }
    }
    lappend paths $outputs
  }
  foreach outputs $paths {
    set best ""
    set best_slack 0
    foreach name $outputs {
      set pin [get_pins $name]
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [string match clock_* [$inst getName]] || [string match clkbuf_* [$inst getName]]} continue
      set master [$inst getMaster]
      if {[regexp {^(SDFH|DFFH|ICG)} [$master getName]] || ![dict exists $slower [flavour $master]]} continue
      set slack [get_property $pin slack_max]
      if {$best eq "" || $slack > $best_slack} { set best $inst; set best_slack $slack }
    }
    # slack_max is in the SDC's unit, ps
    if {$best eq "" || $best_slack < $eco_hold_swap_setup_floor} continue
    set old [$best getMaster]
    regsub {_[A-Z]+$} [$old getName] _[dict get $slower [flavour $old]] new_name
    replace_cell [get_cells [$best getName]] [lib_cell $new_name]
    if {[sta::worst_slack_cmd max] < $floor} {
      replace_cell [get_cells [$best getName]] [lib_cell [$old getName]]
    } else {
      incr changed
    }
  }
  puts "eco hold round $round: $changed cells to a slower flavour"
  incr swapped_hold $changed
  if {!$changed} break
}
report_state "after hold swaps ($swapped_hold cells)"

# port buffers. Every load of an input port's net other than its buffer
# moves behind that buffer; in runs 07 and 08 the scan reorder had left
# each chain's first flop there.
set moved_loads 0
set port_loads {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set port_buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} { set port_buffer $inst }
  }
  if {$port_buffer eq ""} continue
  set buffered [[$port_buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $port_buffer || ![$iterm isInputSignal]} continue
    puts "eco port buffers: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$net getName] to [$buffered getName]"
    $iterm disconnect
    $iterm connect $buffered
    lappend port_loads $iterm [$port_buffer findITerm Y]
    incr moved_loads
  }
}
puts "eco port buffers: $moved_loads loads moved behind their port's buffer"

# slew and capacitance are repaired to this share (percent) inside their
# limits, so that the routed wires of the repair keep within them
set eco_slew_margin 10
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
report_state "after design repair"

# slew the resizer leaves. It cannot resize the scan flops, and some of
# them drive a long wire through a weak output; such a net gets a buffer at
# its driver. Only unchanged nets are judged, since a changed net keeps the
# parasitics of its old wire here. It also times the moved port loads without their wires, so a
# load far from its port buffer gets a buffer halfway. The buffers are
# made in odb: insert_buffer crashed here.
set slew_buffer [$db findMaster BUFx4_ASAP7_75t_$primary_vt]
set eco_port_reach 40.0
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
proc add_buffer {net loads x y} {
  set name eco_slew_$::slew_buffers
  set buffer [odb::dbInst_create $::block $::slew_buffer $name]
  set output [odb::dbNet_create $::block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr ::slew_buffers
}
report_check_types -max_slew -violators -scenes slow > $build_dir/eco_slew_repair.rpt
set channel [open $build_dir/eco_slew_repair.rpt]
set slow_nets {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $channel]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || ![dict exists $pins_before [$net getName]]} continue
  if {[dict get $pins_before [$net getName]] eq [pin_names $net]} { dict set slow_nets [$net getName] $net }
}
close $channel
dict for {name net} $slow_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]] || [regexp {^(clock_|clkbuf_)} [[$driver getInst] getName]]
      || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] ok x y
  add_buffer $net $loads $x $y
}
foreach {load source} $port_loads {
  lassign [$load getAvgXY] ok x y
  lassign [$source getAvgXY] ok source_x source_y
  if {abs($x - $source_x) + abs($y - $source_y) <= $eco_port_reach * $dbu} continue
  add_buffer [$load getNet] [list $load] [expr {($x + $source_x) / 2}] [expr {($y + $source_y) / 2}]
}
puts "eco slew: $slew_buffers buffers for the slew the repair left"
report_state "after slew buffers"

# hold buffers where swaps are not enough: the memories' write inputs need
# 50 ps of hold and the shift paths into SI are short. The repair aims
# above the swaps' margin, since routing the new nets moves the slack by a
# few picoseconds.
set eco_hold_repair_margin 4
set eco_hold_buffer_percent 2
unset_dont_use $hold_cell
# the memories' clock nets that the clock step changed are estimated, and
# routed they came 12 to 18 ps later than estimated, so hold into the
# memories is repaired to 6 ps above the clock's own 10 ps of uncertainty
set_clock_uncertainty -hold 16 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
if {[sta::worst_slack_cmd min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_repair_margin -max_buffer_percent $eco_hold_buffer_percent
}
report_state "after hold repair"

if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -sequence vt_swap -repair_tns 100
  report_state "after setup swaps"
}

# placement of the new and resized cells. A threshold swap keeps the
# footprint, so such a cell stays locked with the rest.
set locked {}
set new_cells {}
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    dict incr new_cells [[$inst getMaster] getName]
  } elseif {[lindex [dict get $places_before $name] 0] ne [footprint [$inst getMaster]]} {
    incr resized_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco cells: [expr {[llength [$block getInsts]] - $cells_before}] added, $resized_cells resized"
dict for {master count} $new_cells { puts "eco cells: $count new $master" }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# nets to route again: new nets, nets whose pins changed, and nets of
# cells that were resized or moved
set changed_nets {}
set pins_after [net_pins]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    dict set changed_nets $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_at_start $name] || [dict get $masters_at_start $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
puts "eco routing: [dict size $changed_nets] nets to route again"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# the ECO may size a clock cell or change its flavour, never add or remove one
set clock_cells_after [clock_cells]
puts "eco clock cells: [llength $clock_cells_before] before, [llength $clock_cells_after] after"
if {$clock_cells_after ne $clock_cells_before} { error "eco: the clock cells changed in number or name" }

global_connect
save_stage eco_placed
