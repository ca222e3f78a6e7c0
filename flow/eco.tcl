source flow/load.tcl
source flow/clock_arrivals.tcl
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

# the specification's 350 ps of insertion delay less a margin for the
# extraction at sign-off, and the hold slack that the swaps must leave
set eco_insertion_target 345.0
set eco_clock_rounds 10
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

# clock insertion delay. The balancing at the clock tree stage pads early
# leaf groups with chains of BUFx4 in the primary flavour, sized on placement
# estimates, and links each tap to its free registers through another such
# chain; with routed wires some padded sinks end above the target. The
# unswapped chain buffer nearest to each late sink becomes SLVT, one a
# round, until no sink is late or no such buffer is left on its path.
proc delay_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    if {[string match clock_delay_* [$driver getName]] || [string match clock_chain_* [$driver getName]]} {
      lappend chain $driver
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set term [$driver findITerm $input]
    if {$term eq "NULL"} break
    set net [$term getNet]
  }
  return $chain
}
set fast_delay [$db findMaster BUFx4_ASAP7_75t_$clock_vt]
set sinks {}
foreach {pin iterm} [clock_sinks] {
  lappend sinks $pin $iterm
}
set swapped_clock 0
for {set round 0} {$round < $eco_clock_rounds} {incr round} {
  update_clock_arrivals
  set late 0
  set swap {}
  set latest 0
  foreach {pin iterm} $sinks {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    set latest [expr {max($latest, $arrival)}]
    if {$arrival <= $eco_insertion_target} continue
    incr late
    foreach buffer [delay_chain $iterm] {
      if {[[$buffer getMaster] getName] ne [$fast_delay getName]} {
        dict set swap [$buffer getName] $buffer
        break
      }
    }
  }
  puts [format "eco clock round %d: latest %.1f ps, %d sinks over %.1f ps, %d buffers to swap" \
    $round $latest $late $eco_insertion_target [dict size $swap]]
  if {![dict size $swap]} break
  dict for {name buffer} $swap {
    replace_cell [get_cells [$buffer getName]] [lib_cell [$fast_delay getName]]
    incr swapped_clock
  }
}
puts "eco clock: $swapped_clock delay buffers swapped to [$fast_delay getName]"
report_state "after clock swaps"

# incremental routing starts here, so that the router sees the clock step's
# new buffers and nets. Made before it, two of three delay nets got no
# guides and stayed open (run 12); started before the clock swaps, it
# rerouted 1,300 swapped cells' nets around their old wires (run 11). The
# threshold swaps below change the nets of a few cells, whose wires are
# removed and routed again with the rest.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
set masters_at_start {}
foreach inst [$block getInsts] {
  dict set masters_at_start [$inst getName] [[$inst getMaster] getName]
}

# late groups whose chain is all SLVT. In run 12, 1,884 sinks of tiles 2
# to 4 stayed above the target behind chains of two balancing buffers that
# the clock tree stage had sized on placement estimates. The chain buffer
# that drives such sinks directly is taken out: its loads move to its input
# net, one chain step earlier. Only a buffer whose loads are all register
# clock pins is taken out, so that no other branch moves. A merged net has
# no extracted parasitics, so it is timed with a pi model that holds the
# extracted wire capacitance of both nets at its driver and, at each load,
# the wire delay that the extraction gave from the driver (through the
# removed buffer's input wire for a moved load), late and early at SS and
# at FF. The measured delays carry the net derates, which the annotated
# ones get again, so they are divided by them.
set eco_bypass_rounds 2
set merged_wire_cap {}
proc net_wire_cap {name} {
  if {[dict exists $::merged_wire_cap $name]} { return [dict get $::merged_wire_cap $name] }
  sta::redirect_string_begin
  report_net -digits 3 $name
  set report [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $report -> cap]} {
    error "eco clock bypass: no wire capacitance for net $name"
  }
  return $cap
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco clock bypass: no driver on [$net getName]"
}
# the rising edge of clk at a pin, late (max) or early (min), in ps
set net_derate [dict create max 1.05 min 0.95]
proc clock_arrival {pin scene min_max} {
  set found ""
  set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $scene \\S+ clk \\^ \\(clock" [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($min_max eq "max" ? $arrival > $found : $arrival < $found)} { set found $arrival }
  }
  $paths finish
  if {$found eq ""} { error "eco clock bypass: no clock arrival at $pin at $scene" }
  return $found
}
# buffers taken out of one net, and the wire that the net keeps
proc bypass_net {input buffers} {
  set driver [pin_name [net_driver $input]]
  set wire_cap [net_wire_cap [$input getName]]
  set delays {}
  foreach scene {slow fast} {
    foreach min_max {max min} {
      set start [clock_arrival $driver $scene $min_max]
      set derate [dict get $::net_derate $min_max]
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $buffers} continue
        set load [pin_name $iterm]
        dict set delays $scene $min_max $load [expr {([clock_arrival $load $scene $min_max] - $start) / $derate}]
      }
      foreach buffer $buffers {
        set name [$buffer getName]
        set input_wire [expr {[clock_arrival $name/A $scene $min_max] - $start}]
        set output_start [clock_arrival $name/Y $scene $min_max]
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
          if {[$iterm getInst] eq $buffer} continue
          set load [pin_name $iterm]
          dict set delays $scene $min_max $load \
            [expr {($input_wire + [clock_arrival $load $scene $min_max] - $output_start) / $derate}]
        }
      }
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    set wire_cap [expr {$wire_cap + [net_wire_cap [$output getName]]}]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  dict set ::merged_wire_cap [$input getName] $wire_cap
  foreach scene {slow fast} {
    sta::set_cmd_scene [sta::find_scene $scene]
    sta::set_pi_model $driver [expr {max($wire_cap, 1e-3)}] 1e-3 1e-3
    foreach min_max {max min} {
      dict for {load delay} [dict get $delays $scene $min_max] {
        sta::set_elmore -$min_max $driver $load [expr {max($delay, 1e-3)}]
      }
    }
  }
  sta::set_cmd_scene [sta::find_scene slow]
  return $delays
}
proc register_loads_only {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    if {![regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
set bypassed 0
set bypass_nets {}
set bypass_wires {}
for {set round 0} {$round < $eco_bypass_rounds} {incr round} {
  update_clock_arrivals
  set remove {}
  set late 0
  set latest 0
  foreach {pin iterm} $sinks {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    set latest [expr {max($latest, $arrival)}]
    if {$arrival <= $eco_insertion_target} continue
    incr late
    set chain [delay_chain $iterm]
    if {![llength $chain]} continue
    set buffer [lindex $chain 0]
    set net [$iterm getNet]
    if {[[$buffer findITerm Y] getNet] ne $net || ![register_loads_only $buffer]} continue
    dict set remove [$buffer getName] $buffer
  }
  puts [format "eco clock bypass round %d: latest %.1f ps, %d sinks over %.1f ps, %d chain buffers to take out" \
    $round $latest $late $eco_insertion_target [dict size $remove]]
  if {![dict size $remove]} break
  set by_net {}
  dict for {name buffer} $remove {
    dict lappend by_net [[[$buffer findITerm A] getNet] getName] $buffer
  }
  dict for {net_name buffers} $by_net {
    set delays [bypass_net [$block findNet $net_name] $buffers]
    dict for {load delay} [dict get $delays slow max] { dict set bypass_wires $load $delay }
    dict set bypass_nets $net_name 1
    incr bypassed [llength $buffers]
  }
}
puts "eco clock bypass: $bypassed chain buffers taken out"
if {$bypassed} {
  update_clock_arrivals
  set latest_pin ""
  set latest 0
  dict for {load delay} $bypass_wires {
    set arrival [late_arrival [get_pins $load]]
    if {$arrival > $latest} { set latest $arrival; set latest_pin $load }
  }
  set wires [lsort -real [dict values $bypass_wires]]
  puts [format "eco clock bypass: latest moved sink %s at %.1f ps, its wire %.1f ps; wires from the driver %.1f ps median, %.1f ps largest" \
    $latest_pin $latest [dict get $bypass_wires $latest_pin] [lindex $wires [expr {[llength $wires] / 2}]] [lindex $wires end]]
}

# early branches. The floor is the latest sink less the skew budget, and a
# memory aims to lead its tile's registers as at the clock tree stage, but
# never below the floor. On every early sink's path the highest cell whose
# sinks can all take the delay without passing the ceiling is slowed: by
# BUFx4 delay buffers ahead of it when the shortfall is at least half a
# chain step, else by its next slower flavour, which keeps its wires.
# Memories wait until the registers are done, since their target moves with
# the tile's mean, and only their own branch is slowed.
set eco_balance_rounds 8
set eco_balance_tolerance 1.0
set delay_master [$db findMaster BUFx4_ASAP7_75t_$primary_vt]
set slower_vt [dict create SL L L R]
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|ICG)} [[$driver getMaster] getName]]} break
    lappend path [$driver getName]
    set net [[clock_input $driver] getNet]
  }
  return $path
}
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  set vt [lindex [split $name _] end]
  if {![dict exists $::slower_vt $vt]} { return "" }
  regsub {_[A-Z]+$} $name _[dict get $::slower_vt $vt] slower
  return $slower
}
# new nets have no parasitics: each gets the wire of its pins' spread plus
# the legalizer's move, at the kit's M4 capacitance (fF per um)
set eco_clock_wire_pad 8.0
set eco_clock_wire_cap 0.189
proc add_clock_delay {inst} {
  set input [clock_input $inst]
  set net [$input getNet]
  set name clock_delay_eco_[incr ::clock_delays_added]
  set buffer [odb::dbInst_create $::block $::delay_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  $input disconnect
  $input connect $output
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::clock_delay_nets ${name}_net
}
proc estimate_delay_nets {} {
  foreach name $::clock_delay_nets {
    set net [$::block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu + $::eco_clock_wire_pad}]
    set_load [expr {$length * $::eco_clock_wire_cap}] [get_nets $name]
  }
}
set dbu [$block getDbUnitsPerMicron]
set clock_delays_added 0
set clock_delay_nets {}
set clock_slowed 0
for {set round 0} {1} {incr round} {
  update_clock_arrivals
  set arrivals {}
  set tile_arrivals {}
  foreach {pin iterm} $sinks {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    dict set arrivals $pin $arrival
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      dict lappend tile_arrivals [tile_of [expr {double($x) / $dbu}]] $arrival
    }
  }
  set values [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set floor [expr {$latest - $clock_skew_limit + $eco_skew_margin}]
  set ceiling [expr {min($latest, $eco_insertion_target)}]

  # shortfall and headroom of each sink, gathered on every cell above it
  set need {}
  set register_need {}
  set room {}
  set fanout {}
  set paths {}
  foreach {pin iterm} $sinks {
    if {![dict exists $arrivals $pin]} continue
    set arrival [dict get $arrivals $pin]
    set target $floor
    set is_memory [[[$iterm getInst] getMaster] isBlock]
    if {$is_memory} {
      lassign [$iterm getAvgXY] ok x y
      set tile [dict get $tile_arrivals [tile_of [expr {double($x) / $dbu}]]]
      set lead_target [expr {[tcl::mathop::+ {*}$tile] / [llength $tile] - $memory_clock_lead}]
      set target [expr {min($ceiling, max($floor, $lead_target))}]
    }
    set shortfall [expr {$target - $arrival}]
    set path [clock_path $iterm]
    if {$shortfall > $eco_balance_tolerance} { lappend paths $is_memory $path }
    foreach name $path {
      dict incr fanout $name
      if {![dict exists $need $name] || $shortfall > [dict get $need $name]} { dict set need $name $shortfall }
      if {![dict exists $room $name] || $ceiling - $arrival < [dict get $room $name]} { dict set room $name [expr {$ceiling - $arrival}] }
      if {$is_memory} continue
      if {![dict exists $register_need $name] || $shortfall > [dict get $register_need $name]} { dict set register_need $name $shortfall }
    }
  }

  set actions {}
  foreach memory {0 1} {
    if {[dict size $actions]} break
    foreach {block_sink path} $paths {
      if {$block_sink != $memory} continue
      foreach name [lreverse $path] {
        if {$memory && [dict get $fanout $name] > 1} continue
        set needs [expr {$memory ? "need" : "register_need"}]
        if {![dict exists [set $needs] $name]} continue
        set delay [dict get [set $needs] $name]
        set headroom [dict get $room $name]
        if {$headroom < $delay} continue
        set buffers [expr {min(int($delay / $chain_step + 0.5), int($headroom / $chain_step))}]
        if {$buffers > 0} {
          dict set actions $name [list insert $buffers $path $delay]
          break
        }
        if {[slower_master [$block findInst $name]] ne ""} {
          dict set actions $name [list swap 1 $path $delay]
          break
        }
      }
    }
  }
  # a cell below another that is slowed in this round waits for the next
  dict for {name action} $actions {
    foreach upper [lrange [lindex $action 2] [lsearch -exact [lindex $action 2] $name]+1 end] {
      if {[dict exists $actions $upper]} { dict unset actions $name; break }
    }
  }
  set inserted 0
  set swapped 0
  dict for {name action} $actions {
    set inst [$block findInst $name]
    puts [format "eco clock balance round %d: %s %s %d, short %.1f ps, headroom %.1f ps" $round \
      [lindex $action 0] $name [lindex $action 1] [lindex $action 3] [dict get $room $name]]
    if {[lindex $action 0] eq "insert"} {
      for {set step 0} {$step < [lindex $action 1]} {incr step} { add_clock_delay $inst }
      incr inserted [lindex $action 1]
    } else {
      replace_cell [get_cells $name] [lib_cell [slower_master $inst]]
      incr swapped
    }
  }
  puts [format "eco clock balance round %d: floor %.1f ps, earliest %.1f ps, latest %.1f ps, %d sinks short, %d delay buffers on %d branches, %d cells to a slower flavour" \
    $round $floor $earliest $latest [expr {[llength $paths] / 2}] $inserted [expr {[dict size $actions] - $swapped}] $swapped]
  incr clock_slowed $swapped
  if {!($inserted + $swapped) || $round >= $eco_balance_rounds} break
  estimate_delay_nets
}
puts "eco clock balance: $clock_delays_added delay buffers added, $clock_slowed cells slowed"
report_state "after clock balance"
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

global_connect
save_stage eco_placed
