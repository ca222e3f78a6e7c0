source flow/load.tcl
load_stage eco {slow fast typical}
set ::clock_tree_built 1
read_constraints
# the parasitics that the ECO check extracted from the routed ECO. A swap
# between threshold flavours keeps a cell's footprint and pins, so the
# wires and this extraction stay valid and nothing is routed again.
set scenes {slow fast typical}
foreach scene $scenes { read_spef -corner $scene $build_dir/eco.spef }

# a net that the extraction does not name would be timed without wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects [get_pins -quiet $name]] : [get_nets -quiet $name]}]
  if {![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  error "eco swap: [llength $unannotated] loaded nets without parasitics in eco.spef, as [lrange $unannotated 0 4]"
}

# The last misses after the ECO's routing are a few picoseconds at a few
# endpoints (run 12: setup -0.3 ps at one clock gate enable, hold -3.1 ps
# at two registers). Each is mended on the routed database by threshold
# swaps on its own path: a setup miss takes a faster flavour, a hold miss
# a slower one, a cell at a time. Setup is mended at SS and hold at FF, TT
# and SS in turn, and every swap is judged at all three.
set swap_setup_margin 1.0
set swap_hold_margin 1.0
set swap_rounds 4
set swap_candidates 12
set swap_path_count 2000

set faster [dict create R L L SL]
set slower [dict create SL L L R]
set flavour_order [dict create R 0 L 1 SL 2]
proc flavour {name} { return [lindex [split $name _] end] }
proc lib_cell {name} { return [lindex [get_lib_cells */$name] 0] }
proc delay_of {check} { return [expr {$check eq "setup" ? "max" : "min"}] }

# endpoints below a slack at one scene, as a dict of pin and slack (ps)
proc endpoints_below {check scene limit} {
  set found {}
  foreach path_end [find_timing_paths -path_delay [delay_of $check] -scenes $scene -slack_max $limit \
                      -group_path_count $::swap_path_count -endpoint_path_count 1] {
    dict set found [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}]
  }
  return $found
}

# the state that a swap is judged by: endpoints below the margin for each
# check and scene, with their slack
proc near_endpoints {} {
  set state {}
  foreach check {setup hold} {
    foreach scene $::scenes {
      dict set state $check $scene [endpoints_below $check $scene [set ::swap_${check}_margin]]
    }
  }
  return $state
}
proc tns {endpoints} {
  set total 0.0
  foreach slack [dict values $endpoints] { if {$slack < 0} { set total [expr {$total + $slack}] } }
  return $total
}
proc failing {endpoints} {
  set count 0
  foreach slack [dict values $endpoints] { if {$slack < 0} { incr count } }
  return $count
}

# a swap stays only if no endpoint near the margin loses slack, at any
# scene and in either check, and no total negative slack grows
proc acceptable {before after} {
  foreach check {setup hold} {
    set margin [set ::swap_${check}_margin]
    foreach scene $::scenes {
      set old [dict get $before $check $scene]
      set new [dict get $after $check $scene]
      dict for {pin slack} $new {
        set previous [expr {[dict exists $old $pin] ? [dict get $old $pin] : $margin}]
        if {$slack < $previous - 1e-3} { return 0 }
      }
      if {[tns $new] < [tns $old] - 1e-3} { return 0 }
    }
  }
  return 1
}

proc summary {label state} {
  foreach check {setup hold} {
    foreach scene $::scenes {
      set endpoints [dict get $state $check $scene]
      set worst [sta::worst_slack -[delay_of $check] -scene $scene]
      puts [format "eco swap %s: %s at %s worst %.1f ps, %d failing endpoints, tns %.1f ps" \
        $label $check $scene $worst [failing $endpoints] [tns $endpoints]]
      lappend ::summary_rows [list $label $check $scene $worst [failing $endpoints] [tns $endpoints]]
    }
  }
}

proc vt_share {label} {
  set cells 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set size [expr {[$master getWidth] * [$master getHeight]}]
    incr cells
    set area [expr {$area + $size}]
    if {[flavour [$master getName]] eq "SL"} {
      incr slvt
      set slvt_area [expr {$slvt_area + $size}]
    }
  }
  puts [format "eco swap %s: %d SLVT cells of %d, %.2f%% of cell area" $label $slvt $cells [expr {100.0 * $slvt_area / $area}]]
}

set summary_rows {}
set state [near_endpoints]
summary before $state
vt_share before

# cells on a path that may change flavour: data cells and the launching
# register, never a clock buffer, clock gate or memory. The paths are read
# out as pin names first: a slack query invalidates them.
proc path_outputs {path_end} {
  set outputs {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output"} { lappend outputs [get_full_name $pin] }
  }
  return $outputs
}
proc path_cells {outputs} {
  set cells {}
  foreach name $outputs {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} continue
    if {[regexp {^(clock_|clkbuf_)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]
        || [[$inst getMaster] isBlock]} continue
    lappend cells [list $inst [get_property $pin slack_max] [dict get $::flavour_order [flavour [[$inst getMaster] getName]]]]
  }
  return $cells
}

set swaps 0
foreach {check scene} {setup slow hold fast hold typical hold slow} {
  set margin [set swap_${check}_margin]
  set table [expr {$check eq "setup" ? $faster : $slower}]
  for {set round 0} {$round < $swap_rounds} {incr round} {
    set found {}
    foreach path_end [find_timing_paths -path_delay [delay_of $check] -scenes $scene -slack_max $margin \
                        -group_path_count 200 -endpoint_path_count 1] {
      lappend found [get_full_name [[$path_end path] pin]] [path_outputs $path_end]
    }
    set ends {}
    foreach {endpoint outputs} $found { lappend ends $endpoint [path_cells $outputs] }
    if {![llength $ends]} break
    set changed 0
    foreach {endpoint cells} $ends {
      # setup: the slowest flavour first, then the least slack; hold: the
      # cells with the most setup slack first
      if {$check eq "setup"} {
        set order [lsort -integer -index 2 [lsort -real -index 1 $cells]]
      } else {
        set order [lsort -real -index 1 -decreasing $cells]
      }
      foreach cell [lrange $order 0 [expr {$swap_candidates - 1}]] {
        set inst [lindex $cell 0]
        set old [[$inst getMaster] getName]
        if {![dict exists $table [flavour $old]]} continue
        set own [dict get $state $check $scene]
        if {![dict exists $own $endpoint] || [dict get $own $endpoint] >= $margin} break
        set before [dict get $own $endpoint]
        regsub {_[A-Z]+$} $old _[dict get $table [flavour $old]] new
        replace_cell [get_cells [$inst getName]] [lib_cell $new]
        set next [near_endpoints]
        set mine [dict get $next $check $scene]
        set after [expr {[dict exists $mine $endpoint] ? [dict get $mine $endpoint] : $margin}]
        if {$after > $before + 1e-3 && [acceptable $state $next]} {
          puts [format "eco swap %s: %s %s -> %s, %s %.1f -> %.1f ps" $check [$inst getName] $old $new $endpoint $before $after]
          set state $next
          incr changed
        } else {
          replace_cell [get_cells [$inst getName]] [lib_cell $old]
        }
      }
    }
    puts "eco swap $check at $scene round $round: [expr {[llength $ends] / 2}] endpoints below $margin ps, $changed cells swapped"
    incr swaps $changed
    if {!$changed} break
  }
}
set state [near_endpoints]
summary "after $swaps swaps" $state
vt_share after

# before and after, and every endpoint left below zero
set channel [open $build_dir/eco_swap.rpt w]
puts $channel [format "%-16s %-6s %-8s %10s %8s %10s" stage check corner "worst ps" failing "tns ps"]
foreach row $summary_rows {
  lassign $row label check scene worst count total
  puts $channel [format "%-16s %-6s %-8s %10.1f %8d %10.1f" $label $check $scene $worst $count $total]
}
puts $channel ""
foreach check {setup hold} {
  foreach scene $scenes {
    dict for {pin slack} [dict get $state $check $scene] {
      if {$slack < 0} { puts $channel [format "%s %s %s %.1f ps" $check $scene $pin $slack] }
    }
  }
}
close $channel

save_stage eco_swap
