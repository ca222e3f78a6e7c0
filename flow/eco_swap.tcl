source flow/load.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints
# the parasitics that the ECO check extracted from the routed ECO. A swap
# between threshold flavours keeps a cell's footprint and pins, so the
# wires and this extraction stay valid and nothing is routed again.
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco.spef }

# The last misses after the ECO's routing are a few picoseconds at a few
# endpoints (run 12: setup -0.3 ps at one clock gate enable, hold -3.1 ps
# at two registers). Each is mended on the routed database by threshold
# swaps on its own path, timed on the extracted parasitics: a setup miss
# takes a faster flavour, a hold miss a slower one, a cell at a time, and a
# swap stays only if its endpoint gains and neither check falls below its
# margin anywhere, or below where it stood.
set swap_setup_margin 1.0
set swap_hold_margin 1.0
set swap_rounds 4
set swap_candidates 12

set faster [dict create R L L SL]
set slower [dict create SL L L R]
proc flavour {name} { return [lindex [split $name _] end] }
proc lib_cell {name} { return [lindex [get_lib_cells */$name] 0] }
proc worst {check scene} {
  return [expr {[sta::worst_slack -[expr {$check eq "setup" ? "max" : "min"}] -scene $scene]}]
}
proc state {label} {
  puts [format "eco swap %s: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" $label \
    [worst setup slow] [worst hold fast] [worst hold slow]]
}
state before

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
    lappend cells [list $inst [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $cells
}

proc endpoint_slack {endpoint check} {
  set pin [get_pins $endpoint]
  return [expr {[get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]}]
}

set swaps 0
foreach check {setup hold} {
  set margin [set swap_${check}_margin]
  set scene [expr {$check eq "setup" ? "slow" : "fast"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set table [expr {$check eq "setup" ? $faster : $slower}]
  for {set round 0} {$round < $swap_rounds} {incr round} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin \
                        -group_path_count 200 -endpoint_path_count 1] {
      lappend found [get_full_name [[$path_end path] pin]] [path_outputs $path_end]
    }
    set ends {}
    foreach {endpoint outputs} $found { lappend ends $endpoint [path_cells $outputs] }
    if {![llength $ends]} break
    set changed 0
    foreach {endpoint cells} $ends {
      # for setup the slowest flavours first, for hold the cells with the
      # most setup slack first
      if {$check eq "setup"} {
        set order [lsort -index 1 -real $cells]
      } else {
        set order [lsort -index 1 -real -decreasing $cells]
      }
      foreach cell [lrange $order 0 [expr {$swap_candidates - 1}]] {
        set inst [lindex $cell 0]
        set old [[$inst getMaster] getName]
        if {![dict exists $table [flavour $old]]} continue
        set before [endpoint_slack $endpoint $check]
        if {$before >= $margin} break
        set floor_setup [expr {min($swap_setup_margin, [worst setup slow])}]
        set floor_hold [expr {min($swap_hold_margin, [worst hold fast], [worst hold slow])}]
        regsub {_[A-Z]+$} $old _[dict get $table [flavour $old]] new
        replace_cell [get_cells [$inst getName]] [lib_cell $new]
        set after [endpoint_slack $endpoint $check]
        if {$after > $before && [worst setup slow] >= $floor_setup - 1e-3
            && [worst hold fast] >= $floor_hold - 1e-3 && [worst hold slow] >= $floor_hold - 1e-3} {
          puts [format "eco swap %s: %s %s -> %s, %s %.1f -> %.1f ps" $check [$inst getName] $old $new $endpoint $before $after]
          incr changed
        } else {
          replace_cell [get_cells [$inst getName]] [lib_cell $old]
        }
      }
    }
    puts "eco swap $check round $round: [expr {[llength $ends] / 2}] endpoints below $margin ps, $changed cells swapped"
    incr swaps $changed
    if {!$changed} break
  }
}
state "after $swaps swaps"

save_stage eco_swap
