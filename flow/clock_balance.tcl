# the branch, upper, section, middle and leaf drivers of clk, and the
# memories' own buffers, are balanced by their size and at most one flavour
# step: no cell is added or taken out, so the same step serves the tree and
# the routed database. A flavour step scales differently across corners (an
# ICGx2 at 30 fF: RVT is 46 ps slower than SLVT at SS and 15 ps at FF), so
# a tree balanced by two steps at SS loses its balance at FF.

proc clock_size_candidates {inst} {
  set master [[$inst getMaster] getName]
  set sizes [expr {[string match ICG* $master] ? $::clock_gate_sizes : $::clock_buffer_sizes}]
  set found {}
  foreach flavour $::clock_balance_flavours {
    foreach size $sizes {
      set cells [get_lib_cells */${size}_ASAP7_75t_$flavour]
      if {[llength $cells]} { lappend found [lindex $cells 0] }
    }
  }
  return $found
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}
proc clock_driver_of {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}
proc sta_pin {iterm} {
  return [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
}

# delay and output slew of each candidate cell at the slow corner, from the
# Liberty tables at one input slew; a swap is chosen by the difference of
# delays at the driver's load, and the timer then checks the result
proc load_clock_cell_tables {} {
  set cells {}
  foreach flavour $::clock_balance_flavours {
    foreach size [concat $::clock_buffer_sizes $::clock_gate_sizes] { lappend cells ${size}_ASAP7_75t_$flavour }
  }
  eval [exec python3 flow/clock_cell_tables.py $::clock_balance_input_slew {*}$::slow_libs -- {*}$cells]
}
proc table_value {cell load column} {
  lassign [dict get $::clock_cell_table $cell] loads delays slews
  set values [expr {$column eq "delay" ? $delays : $slews}]
  set last [expr {[llength $loads] - 2}]
  for {set k 0} {$k < $last && $load > [lindex $loads $k+1]} {incr k} {}
  set x0 [lindex $loads $k]
  set x1 [lindex $loads $k+1]
  set y0 [lindex $values $k]
  set y1 [lindex $values $k+1]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# mean late arrival at the slow corner over a driver's load pins, and the
# load it drives in fF
proc load_timing {inst} {
  set sum 0.0
  set count 0
  set net [[clock_output $inst] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [late_arrival [sta_pin $iterm]]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { return "" }
  set load [expr {[sta::Net_capacitance [get_nets [$net getName]] [sta::find_scene slow] max] * 1e15}]
  return [list [expr {$sum / $count}] $load]
}

# the size whose predicted arrival at the loads comes nearest the target,
# among those whose output slew stays within the target
proc size_to_target {inst target} {
  set timing [load_timing $inst]
  if {$timing eq ""} { return 0 }
  lassign $timing arrival load
  if {abs($arrival - $target) <= $::clock_balance_tolerance} { return 0 }
  set start [[$inst getMaster] getName]
  if {![dict exists $::clock_cell_table $start]} { return 0 }
  set now [table_value $start $load delay]
  set best $start
  set best_error [expr {abs($arrival - $target)}]
  foreach cell [clock_size_candidates $inst] {
    set name [get_name $cell]
    if {$name eq $start || ![dict exists $::clock_cell_table $name]} continue
    if {[table_value $name $load slew] > $::clock_slew_target - $::clock_balance_slew_margin} continue
    set error [expr {abs($arrival - $now + [table_value $name $load delay] - $target)}]
    if {$error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  if {$best eq $start} { return 0 }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$best] 0]
  return 1
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc balance_level {insts update} {
  update_clock_arrivals
  set arrivals {}
  foreach inst $insts {
    set timing [load_timing $inst]
    if {$timing ne ""} { lappend arrivals [lindex $timing 0] }
  }
  set target [median $arrivals]
  set changed 0
  foreach inst $insts { incr changed [size_to_target $inst $target] }
  eval $update
  return $changed
}

# branch buffers to the median arrival at their upper buffers, upper
# buffers to the median arrival at their section buffers, section
# buffers to the median arrival at their middle buffers, middle
# buffers to the median at their leaf drivers, leaf drivers to the median
# at their registers; a memory's buffer aims at its tile's mean less the
# lead
proc balance_clock_drivers {passes update} {
  if {![info exists ::clock_cell_table]} { load_clock_cell_tables }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  set uppers {}
  set sections {}
  set middles {}
  set memory_buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_branch_* $name]} { lappend branches $inst }
    if {[string match clock_upper_* $name]} { lappend uppers $inst }
    if {[string match clock_section_* $name]} { lappend sections $inst }
    if {[string match clock_middle_* $name]} { lappend middles $inst }
    if {[string match clock_memory_* $name]} { lappend memory_buffers $inst }
  }
  set leaves {}
  foreach {pin iterm} [clock_sinks] {
    set driver [clock_driver_of $iterm]
    if {$driver ne "" && ![[[$iterm getInst] getMaster] isBlock]} { dict set leaves [$driver getName] $driver }
  }
  set leaves [dict values $leaves]
  set changed 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set counts {}
    foreach level {branches uppers sections middles leaves} {
      set count [balance_level [set $level] $update]
      lappend counts $count
      incr changed $count
    }

    update_clock_arrivals
    set tiles {}
    set registers {}
    foreach {pin iterm} [clock_sinks] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set arrival [late_arrival $pin]
      if {$arrival eq ""} continue
      lassign [$iterm getAvgXY] ok x y
      dict lappend tiles [tile_of [expr {double($x) / $dbu}]] $arrival
      lappend registers $arrival
    }
    set memory_changes 0
    foreach buffer $memory_buffers {
      set memory_pin [lindex [lmap iterm [[[clock_output $buffer] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      lassign [$memory_pin getAvgXY] ok x y
      set values [dict get $tiles [tile_of [expr {double($x) / $dbu}]]]
      incr memory_changes [size_to_target $buffer [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $::memory_clock_lead}]]
    }
    eval $update
    incr changed $memory_changes
    puts [format "clock balance pass %d: %s branch, upper, section, middle and leaf changes, %d memory changes; registers before the memories %.1f to %.1f ps" \
      $pass [join $counts /] $memory_changes [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  }
  return $changed
}
