source flow/load.tcl
source scripts/parasitics.tcl
set_thread_count 4

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set activity [expr {[info exists ::env(POWER_VCD)] ? $::env(POWER_VCD) : "build/own/power/workload.vcd"}]
set scope power_top/tb/dut
set work build/own/clock_power
set report build/own/clock_tree_power.txt

proc verdict {passed text} {
  puts "clock_tree_power: [expr {$passed ? "PASS" : "FAIL"}] $text"
  exit [expr {$passed ? 0 : 1}]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc mw {watts} { return [format %.3f [expr {$watts * 1e3}]] }

proc flavour {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} { return "" }
  return $tag
}

proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock port an instance hangs from, through the drivers of its clock input
proc clock_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [clock_input $inst]
    if {$input eq ""} { return "" }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
  }
  return ""
}

# clock pins at the end of a cell's output, through buffers
proc sinks_below {inst} {
  set sinks {}
  set output [clock_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} { return {} }
  foreach iterm [loads_of [$output getNet]] {
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend sinks {*}[sinks_below $load]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_memory_clock {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"}]
}

# a delay chain that feeds a memory clock pin and nothing else
proc memory_chain {inst} {
  set output [clock_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} { return 0 }
  set loads [loads_of [$output getNet]]
  if {![llength $loads]} { return 0 }
  foreach iterm $loads {
    if {[is_memory_clock $iterm]} continue
    if {![string match clock_delay_* [[$iterm getInst] getName]] || ![memory_chain [$iterm getInst]]} { return 0 }
  }
  return 1
}

# role of a cell of the Clock group, or "" when it fits none
proc clock_role {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  set gate [string match ICG* $master]
  switch -- [clock_port $inst] {
    hclk { return "hclk tree" }
    clk {}
    default { return "" }
  }
  if {[regexp {^clock_(root|trunk|half_|spine_|tap_)} $name]} { return "root, trunk, spines and taps" }
  if {$gate && [regexp {\.u_tile_gate\.u_icg$} $name]} { return "tile gates" }
  if {$gate && $name eq "u_patch.u_gate.u_icg"} { return "west strip gate" }
  # insert_buffer numbers the names it is given (clock_free_09523 is the
  # feed buffer of group 0), so a free buffer named as its group alone was
  # made in odb as a level buffer
  if {[regexp {^clock_free_(\d|west)$} $name]} { return "free branch buffers" }
  if {[regexp {^clock_branch_} $name]} { return "branch buffers" }
  if {[regexp {^clock_(upper|section)_} $name]} { return "upper and section buffers" }
  if {[regexp {^clock_memory_} $name]} { return "memory buffers" }
  if {[regexp {^clock_middle_} $name]} {
    set loads [loads_of [[clock_output $inst] getNet]]
    if {[llength $loads] == 1 && [string match clock_memory_* [[[lindex $loads 0] getInst] getName]]} { return "memory buffers" }
    return "middle buffers"
  }
  if {[regexp {^clock_(free_gates_|free_|gates|large_gates|registers)} $name]} { return "feed buffers" }
  if {[regexp {^clock_mid} $name]} { return "middle buffers" }
  if {[regexp {^clock_leaf_} $name]} { return "leaf buffers" }
  if {[regexp {^(clkbuf_|delaybuf_)} $name]} { return "tree builder buffers" }
  if {[regexp {^clkload\d+$} $name]} { return "tree builder dummy loads" }
  if {[regexp {^clock_delay_} $name]} {
    return [expr {[memory_chain $inst] ? "memory buffers" : "balancing delay buffers"}]
  }
  if {[regexp {^clock_chain_} $name]} { return "free branch chains" }
  if {$gate && [regexp {_memory$} $name]} {
    set sinks [sinks_below $inst]
    if {[llength $sinks] == 1 && [is_memory_clock [lindex $sinks 0]]} { return "memory gate copies" }
    return ""
  }
  if {$gate && [llength [sinks_below $inst]] > 64} { return "beat capture gates" }
  if {$gate && [regexp {_part\d+$} $name]} { return "leaf gate copies" }
  if {$gate} { return "leaf gates" }
  # design repair names its buffers by cause
  if {[regexp {^(wire|load_slew|max_length|fanout|rebuffer|split)\d+$} $name]} { return "clock net repair buffers" }
  return ""
}
set roles {
  "root, trunk, spines and taps" "tile gates" "west strip gate" "beat capture gates" "free branch buffers"
  "feed buffers" "branch buffers" "upper and section buffers" "middle buffers" "leaf buffers" "tree builder buffers" "tree builder dummy loads" "leaf gates"
  "leaf gate copies" "memory gate copies" "balancing delay buffers" "memory buffers"
  "free branch chains" "clock net repair buffers" "hclk tree"
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# endpoint class of a load pin of a hold buffer's fan-out
proc load_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return memory }
  if {[string match SDF* $cell] && $pin eq "SI"} { return scan }
  if {[string match ICG* $cell] && $pin in {ENA SE}} { return enable }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell] && $pin eq "D"} { return register }
  regsub {_ASAP7_75t_.*} $cell {} footprint
  dict incr ::other_pins $footprint/$pin
  return other
}
set hold_classes {memory scan register enable output other}
set hold_titles [dict create memory "memory inputs" scan "scan inputs" register "register data inputs" \
  enable "clock gate enables" output "output ports" other "other pins"]

# The fan-out of a hold buffer is walked level by level through
# combinational cells to register, memory and port pins. A buffer whose
# fan-out reaches more than one class counts in the class of its nearest
# endpoint, the fewest cells away, and endpoints at the same depth are
# taken in the order of hold_classes. Returns the class, the number of
# classes at that depth, and whether the endpoint lies behind a cell other
# than a buffer or an inverter.
proc hold_class {inst} {
  set nets [list [list [[$inst findITerm Y] getNet] 0]]
  set seen {}
  while {[llength $nets]} {
    set found {}
    set next {}
    foreach entry $nets {
      lassign $entry net logic
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict lappend found output $logic }
      }
      foreach iterm [loads_of $net] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[is_sequential $master]} {
          dict lappend found [load_class $iterm] $logic
          continue
        }
        set through [expr {$logic || ![regexp {^(BUF|HB|INV)} [$master getName]]}]
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [list [$output getNet] $through] }
        }
      }
    }
    foreach class $::hold_classes {
      if {[dict exists $found $class]} {
        return [list $class [dict size $found] [lindex [dict get $found $class] 0]]
      }
    }
    set nets $next
  }
  return {other 0 0}
}

# an input port ahead of a buffer through buffers and inverters only
proc input_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return "" }
  }
  return ""
}

if {[catch {
  foreach file [list $database $activity] {
    if {![file exists $file]} { verdict 0 "no $file" }
  }

  # this script reads the extraction that load_parasitics keeps for the
  # database and never extracts: a missing or older SPEF fails. A trial's
  # unrouted database is read with placement estimates when CHECK_SPEF is
  # "placement".
  set estimate [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) eq "placement"}]
  if {$estimate} {
    unset ::env(CHECK_SPEF)
  } elseif {![info exists ::env(CHECK_SPEF)]} {
    set spef build/own/parasitics/[file rootname [file tail $database]].spef
    if {![file exists $spef]} { verdict 0 "no SPEF $spef for $database, name one in CHECK_SPEF" }
    if {[file mtime $spef] < [file mtime $database]} { verdict 0 "SPEF $spef is older than $database" }
    set ::env(CHECK_SPEF) $spef
  }
  if {!$estimate && ![file exists $::env(CHECK_SPEF)]} { verdict 0 "no SPEF $::env(CHECK_SPEF)" }
  file mkdir $work

  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners typical
  foreach lib [concat $typical_libs $macro_libs] { read_liberty -corner typical $lib }
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set parasitics [load_parasitics $database]
  if {$estimate && $parasitics ne "placement estimate"} { verdict 0 "$database is routed, name its SPEF in CHECK_SPEF" }
  set block [ord::get_db_block]

  # activity of the workload run
  read_vcd -scope $scope $activity
  report_activity_annotation > $work/annotation.txt
  set text [read_text $work/annotation.txt]
  # the report leaves out the vcd row when no pin matched
  if {![regexp -line {^unannotated\s+(\d+)} $text -> missing]} { verdict 0 "no annotation counts in $work/annotation.txt" }
  if {![regexp -line {^vcd\s+(\d+)} $text -> annotated]} { set annotated 0 }
  if {$annotated + $missing == 0} { verdict 0 "no pins in $work/annotation.txt" }
  set coverage [expr {100.0 * $annotated / ($annotated + $missing)}]
  # a scope that misses the design leaves the timer's default activity
  if {$coverage < 95.0} { verdict 0 [format "only %.1f%% of pins annotated from %s" $coverage $activity] }

  # power by group
  report_power -digits 6 > $work/power.txt
  set text [read_text $work/power.txt]
  set groups {Sequential Combinational Clock Macro Pad Total}
  foreach group $groups {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      verdict 0 "no $group row in $work/power.txt"
    }
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} { verdict 0 "unreadable $group row in $work/power.txt" }
    }
    dict set power $group [list $internal $switching $leakage $total]
  }
  set cell_total [expr {[lindex [dict get $power Total] 3] - [lindex [dict get $power Macro] 3] - [lindex [dict get $power Pad] 3]}]

  # the Clock group as the power report forms it: every cell whose outputs
  # are all in the clock network
  set scene [sta::cmd_scene]
  set clock_sum 0.0
  set unmatched {}
  foreach role $roles { dict set clock_rows $role {0 0.0 0.0 0 0 0} }
  foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set outputs [get_pins -of_objects $cell -filter "direction != input"]
    set clock 1
    foreach pin $outputs {
      if {![sta::is_clock $pin]} { set clock 0; break }
    }
    if {!$clock} continue
    set watts [lindex [sta::instance_power $cell $scene] 3]
    set clock_sum [expr {$clock_sum + $watts}]
    set role [clock_role $inst]
    if {$role eq ""} {
      lappend unmatched "[$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    lassign [dict get $clock_rows $role] count cell_area role_power low regular super
    incr count
    set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
    set role_power [expr {$role_power + $watts}]
    switch -- [flavour [$inst getMaster]] {
      L { incr low }
      R { incr regular }
      SL { incr super }
      default { lappend unmatched "[$inst getName] ([[$inst getMaster] getName]) has no threshold flavour" }
    }
    dict set clock_rows $role [list $count $cell_area $role_power $low $regular $super]
  }
  if {[llength $unmatched]} {
    verdict 0 "Clock group cells without a role ([llength $unmatched]): [join [lrange $unmatched 0 9] {, }]"
  }
  set clock_row [lindex [dict get $power Clock] 3]
  if {abs($clock_sum - $clock_row) > 1e-6} {
    verdict 0 "Clock group cells sum to [mw $clock_sum] mW against [mw $clock_row] mW in the report"
  }

  # hold buffers as flow/hold_area.tcl counts them
  foreach class $hold_classes { dict set hold_rows $class {0 0.0 0} }
  set port_count 0
  set port_area 0.0
  set ports {}
  set mixed 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    lassign [hold_class $inst] class kinds through
    if {$kinds > 1} { incr mixed }
    lassign [dict get $hold_rows $class] count hold_area logic_count
    dict set hold_rows $class [list [incr count] [expr {$hold_area + [area $master]}] [incr logic_count $through]]
    set port [input_port $inst]
    if {$port ne ""} {
      dict set ports $port 1
      incr port_count
      set port_area [expr {$port_area + [area $master]}]
    }
  }
} message]} {
  verdict 0 "stopped: [string range $message 0 300]"
}

# tables
set lines {}
lappend lines "Standard-cell power under the workload, typical corner (mW)" ""
lappend lines [format "%-22s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {Sequential Combinational Clock} {
  lassign [dict get $power $group] internal switching leakage total
  lappend lines [format "%-22s %10s %10s %10s %10s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}
lappend lines [format "%-22s %10s %10s %10s %10s" "standard cells" "" "" "" [mw $cell_total]]
lappend lines "" ""

lappend lines "Clock tree cells by role (power in mW, area in um2)" ""
lappend lines [format "%-26s %7s %10s %10s %6s %6s %6s" role cells area power L R SL]
set totals {0 0.0 0.0 0 0 0}
foreach role $roles {
  set row [dict get $clock_rows $role]
  lassign $row count cell_area role_power low regular super
  lappend lines [format "%-26s %7d %10.1f %10s %6d %6d %6d" $role $count $cell_area [mw $role_power] $low $regular $super]
  set totals [lmap sum $totals value $row { expr {$sum + $value} }]
}
lassign $totals clock_count cell_area role_power low regular super
lappend lines [format "%-26s %7d %10.1f %10s %6d %6d %6d" "all roles" $clock_count $cell_area [mw $role_power] $low $regular $super]
lappend lines [format "%-26s %7s %10s %10s" "Clock group of the report" "" "" [mw $clock_row]]
lappend lines "" ""

lappend lines "Hold buffers by the endpoint they serve (area in um2)" ""
lappend lines [format "%-26s %7s %10s %14s" class buffers area "through logic"]
set hold_count 0
set hold_total 0.0
set logic_total 0
foreach class $hold_classes {
  lassign [dict get $hold_rows $class] count hold_area logic_count
  lappend lines [format "%-26s %7d %10.1f %14d" [dict get $hold_titles $class] $count $hold_area $logic_count]
  incr hold_count $count
  incr logic_total $logic_count
  set hold_total [expr {$hold_total + $hold_area}]
}
lappend lines [format "%-26s %7d %10.1f %14d" "all hold buffers" $hold_count $hold_total $logic_total]
lappend lines [format "%-26s %7d %10.1f" "from input ports" $port_count $port_area]
lappend lines "" "input ports with hold buffers: [dict size $ports]"
lappend lines "" "buffers reaching more than one class: $mixed"
if {[info exists other_pins]} {
  lappend lines "other pins: [join [lmap {pin count} [lsort -stride 2 -index 1 -integer -decreasing $other_pins] { string cat $pin " " $count }] {, }]"
}
lappend lines "" "database $database, $parasitics, activity $activity ([format %.1f $coverage]% of pins annotated)"

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel

puts [format "standard cells: %s mW under the workload at TT, Clock group %s mW" [mw $cell_total] [mw $clock_row]]
puts [format "clock tree: %d cells in %d roles, %s mW by instance" $clock_count \
  [llength [lmap role $roles { expr {[lindex [dict get $clock_rows $role] 0] ? $role : [continue]} }]] [mw $role_power]]
puts [format "hold buffers: %d, %.1f um2, %d from input ports" $hold_count $hold_total $port_count]
verdict 1 "tables in $report, $database, $parasitics"
