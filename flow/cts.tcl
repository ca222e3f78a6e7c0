source flow/load.tcl
source flow/clock_arrivals.tcl
source flow/scan_reorder.tcl
source flow/clock_balance.tcl
load_stage place
read_constraints
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc plain_name {inst} { return [string map {\\ ""} [$inst getName]] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set middle [expr {[um [$core yMin]] + 0.5 * [um [$core dy]]}]
set tile_width [expr {([um [$core dx]] - $west_strip_width) / 6.0}]
set tile_origin [expr {$core_left + $west_strip_width}]
proc tile_of {x} {
  if {$x < $::tile_origin} { return west }
  return [expr {min(5, int(($x - $::tile_origin) / $::tile_width))}]
}

# memories leave the tree builder, which would put them on a macro tree of
# their own, and are hung on the register tree once it stands
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  lappend memory_clocks $pin $gate
  $pin disconnect
}

# tap sites: in each tile the channel west of the table copy, at mid-height;
# the west strip's at its centre
set taps [dict create west [list [expr {$core_left + 0.5 * $west_strip_width}] $middle]]
foreach inst [$block getInsts] {
  if {![regexp {^g_engine\[(\d+)\]\.u_engine\.u_table\.u_macro$} [plain_name $inst] -> tile]} continue
  set channel_left [expr {$tile_origin + $tile * $tile_width}]
  dict set taps $tile [list [expr {0.5 * ($channel_left + [um [[$inst getBBox] xMin]])}] $middle]
}

# every sink of the core clock joins the tap of its tile; the tile gates and
# the west strip's gate are moved onto their taps
set root_net [[$block findBTerm clk] getNet]
set groups {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set name [plain_name $inst]
  if {[regexp {^g_engine\[(\d+)\]\.u_engine\.u_tile_gate\.u_icg$} $name -> tile]} {
    set group $tile
    place_inst -name [$inst getName] -location [dict get $taps $tile] -status PLACED
  } elseif {$name eq "u_patch.u_gate.u_icg"} {
    set group west
    place_inst -name [$inst getName] -location [dict get $taps west] -status PLACED
  } else {
    set group [tile_of [um [lindex [$inst getLocation] 0]]]
  }
  dict lappend groups $group [pin_name $iterm]
}

# root buffer at the pin and a trunk north to mid-height, where a trunk
# buffer halfway between the two halves of the taps drives two equal wires
# to a buffer for each half. Each half buffer drives the taps of its half.
# One spine buffer for each tap at the trunk, as built up to release 1.2,
# left the tap of tile 3 75 ps ahead of the west strip's.
# insert_buffer numbers the names it is given, so its result is kept.
proc add_buffer {args} {
  set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $::trunk_buffer {*}$args]]]
  return [list $inst [[$inst findITerm Y] getNet]]
}
set clk_x [um [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]]
lassign [add_buffer -net [$root_net getName] -location [list $clk_x [expr {$core_bottom + 1.0}]] \
  -buffer_name clock_root -net_name clock_root] root_buffer root_out
set fixed [list $root_buffer]
set ordered [lsort -real -index 1 [lmap group [dict keys $groups] { list $group [lindex [dict get $taps $group] 0] }]]
set half_count [expr {([llength $ordered] + 1) / 2}]
set halves [list west [lrange $ordered 0 $half_count-1] east [lrange $ordered $half_count end]]
set half_x {}
dict for {half members} $halves {
  dict set half_x $half [expr {0.5 * ([lindex $members 0 1] + [lindex $members end 1])}]
}
set trunk_x [expr {0.5 * ([dict get $half_x west] + [dict get $half_x east])}]
lassign [add_buffer -net [$root_out getName] -location [list $trunk_x $middle] \
  -buffer_name clock_trunk -net_name clock_trunk] trunk_inst trunk_net
lappend fixed $trunk_inst
set spine_nets [list $root_out $trunk_net]
set half_nets {}
dict for {half members} $halves {
  set pins [concat {*}[lmap member $members { dict get $groups [lindex $member 0] }]]
  lassign [add_buffer -net [$trunk_net getName] -load_pins $pins -location [list [dict get $half_x $half] $middle] \
    -buffer_name clock_half_$half -net_name clock_half_$half] half_buffer half_net
  lappend fixed $half_buffer
  lappend spine_nets $half_net
  foreach member $members { dict set half_nets [lindex $member 0] $half_net }
}

# clock cells below the spines are made in the database directly: insert_buffer
# takes about a tenth of a second a call at this size
set db [ord::get_db]
proc add_clock_cell {master name input loads location} {
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm Y] connect $output
  lassign $location x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  return [list [um [expr {$x / [llength $iterms]}]] [um [expr {$y / [llength $iterms]}]]]
}
proc input_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
# a gate's clock pin loads its driver about as much as four registers or
# leaf buffers
proc load_weight {iterm} { return [expr {[is_gate $iterm] ? 4 : 1}] }
proc is_gate {iterm} { return [string match ICG* [[[$iterm getInst] getMaster] getName]] }
proc sized {table loads} {
  foreach {limit cell} $table {
    if {$loads <= $limit} { return $cell }
  }
  return [lindex $table end]
}

# loads spread over span um (width plus height) or more, or more than limit
# of them, are split in halves along their longer side until each part is
# narrower and smaller
proc split_loads {iterms span limit} {
  set xs {}
  set ys {}
  set weight 0
  foreach iterm $iterms {
    incr weight [load_weight $iterm]
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || (($width + $height) / $::dbu < $span && $weight <= $limit)} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $span $limit] [split_loads [lrange $sorted $half end] $span $limit]]
}

# every sink of clk sits behind the same ten cells: root, trunk, half, a branch
# driver at the tap (the tile's gate, a beat capture gate, or the free
# buffer), a branch buffer, an upper and a section buffer, a middle buffer and a leaf driver (a leaf gate or a copy of it,
# a leaf buffer, or a memory's own buffer). Branches of each kind then
# differ only by the size and flavour of like cells.
set branches {}
set free_buffers {}
dict for {group pins} $groups {
  set spine_net [dict get $half_nets $group]
  set free_loads {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    set inst [$iterm getInst]
    if {[regexp {u_tile_gate\.u_icg/CLK$|^u_patch\.u_gate\.u_icg/CLK$} $pin]} {
      $inst swapMaster [$db findMaster $tile_gate_cell]
      lappend branches [[$inst findITerm GCLK] getNet]
    } elseif {[is_gate $iterm] && [llength [input_loads [[$inst findITerm GCLK] getNet]]] > $leaf_tree_loads} {
      $inst swapMaster [$db findMaster $tile_gate_cell]
      place_inst -name [$inst getName] -location [dict get $taps $group] -status PLACED
      lappend branches [[$inst findITerm GCLK] getNet]
    } else {
      lappend free_loads $iterm
    }
  }
  if {[llength $free_loads]} {
    set buffer [add_clock_cell [$db findMaster $free_branch_cell] clock_free_$group $spine_net $free_loads [dict get $taps $group]]
    dict set free_buffers $group $buffer
    lappend branches [[$buffer findITerm Y] getNet]
  }
}

# leaf drivers: a leaf gate is copied until each copy drives one part of its
# registers, the registers on a branch net get leaf buffers by part, and a
# memory gets a buffer beside its clock pin
set leaf_buffers 0
set gate_copies 0
set memory_buffers {}
set leaf_gate_masters [lmap {limit size} $leaf_gate_sizes { list $limit [$db findMaster ICG${size}_ASAP7_75t_$clock_vt] }]
set leaf_buffer_masters [lmap {limit size} $leaf_buffer_sizes { list $limit [$db findMaster BUF${size}_ASAP7_75t_$clock_vt] }]
foreach branch $branches {
  set registers {}
  foreach iterm [input_loads $branch] {
    if {![is_gate $iterm]} { lappend registers $iterm; continue }
    set inst [$iterm getInst]
    set gated_net [[$inst findITerm GCLK] getNet]
    set index 0
    foreach part [split_loads [input_loads $gated_net] $leaf_split_span $leaf_split_loads] {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
        foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gated_net getName]_part$index"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach load $part {
          $load disconnect
          $load connect $net
        }
        incr gate_copies
      }
      $gate swapMaster [lindex [sized [join $leaf_gate_masters] [llength $part]] 0]
      lassign [centre $part] x y
      $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  foreach part [split_loads $registers $leaf_split_span $leaf_split_loads] {
    if {![llength $part]} continue
    add_clock_cell [sized [join $leaf_buffer_masters] [llength $part]] clock_leaf_[incr leaf_buffers] $branch $part [centre $part]
  }
}
foreach {pin gate} $memory_clocks {
  lassign [$pin getAvgXY] ok x y
  set box [[$pin getInst] getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -2.0 : 2.0}]
  set buffer [add_clock_cell [$db findMaster $memory_buffer_cell] clock_memory_[llength $memory_buffers] \
    [[$gate findITerm GCLK] getNet] [list $pin] [list [expr {[um $x] + $side}] [um $y]]]
  lappend memory_buffers $buffer
}
puts "clock tree: [llength $branches] branches, $leaf_buffers leaf buffers, $gate_copies leaf gate copies, [llength $memory_buffers] memory buffers"

# middle buffers, one for each part of a branch's leaf drivers, and above
# them and the memories' buffers two levels of an H-tree and a branch
# buffer, so that a gate drives one pin. A memory's buffer takes the place
# of a middle buffer, one level above the registers' leaf drivers, and so
# leads them. Driven from the tap across a whole tile, the far middle
# buffers of a branch came 90 ps after the near ones at global route
# (trial f).
set middle_buffers 0
set section_buffers 0
set upper_buffers 0
set section_master [$db findMaster $section_buffer_cell]
set upper_master [$db findMaster $upper_buffer_cell]
proc halves {iterms} {
  if {[llength $iterms] < 2} { return [list $iterms] }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys { lappend keyed [list [expr {$wide ? $x : $y}] $iterm] }
  set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}
set middle_master [$db findMaster $middle_buffer_cell]
set branch_master [$db findMaster $branch_buffer_cell]
set branch_buffers 0
foreach branch $branches {
  set driver [[lindex [lmap iterm [$branch getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
  set buffer [add_clock_cell $branch_master clock_branch_[incr branch_buffers] $branch [input_loads $branch] \
    [lmap value [$driver getLocation] { um $value }]]
  set net [[$buffer findITerm Y] getNet]
  set leaves {}
  foreach iterm [input_loads $net] {
    if {[lsearch -exact $memory_buffers [$iterm getInst]] < 0} { lappend leaves $iterm }
  }
  foreach part [split_loads $leaves $middle_split_span $middle_split_loads] {
    add_clock_cell $middle_master clock_middle_[incr middle_buffers] $net $part [centre $part]
  }
  # two levels of an H-tree over the middle buffers: halves of the branch
  # by count along its longer side, and halves of each half, so that the
  # wires of each level come out of like length
  set upper_inputs {}
  foreach half [halves [input_loads $net]] {
    set sections {}
    foreach part [halves $half] {
      lappend sections [add_clock_cell $section_master clock_section_[incr section_buffers] $net $part [centre $part]]
    }
    set inputs [lmap section $sections { $section findITerm A }]
    lappend upper_inputs [add_clock_cell $upper_master clock_upper_[incr upper_buffers] $net $inputs [centre $inputs]]
  }
  set location [lmap value [centre [lmap upper $upper_inputs { $upper findITerm A }]] { expr {round($value * $dbu)} }]
  $buffer setLocation {*}$location
}
puts "clock tree: $branch_buffers branch buffers, $upper_buffers upper and $section_buffers section buffers, $middle_buffers middle buffers"

# trunk and spine at double spacing. At double width as well, the router
# left 57 Rect Only markers on these nets where a wide wire met a via or a
# default-width stub (the kit's RECTONLY rule on M2 to M7), and its later
# iterations did not clear them (run 06); the tree builder's own rules, at
# double spacing and default width, routed clean.
create_ndr -name clock_trunk -spacing {*2}
foreach net $spine_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# the host clock's own tree, with a tree below each of its gates that has
# more registers than the largest leaf gate size takes; the smaller gates
# drive their registers, sized by their load. Left at ICGx1 with the tree
# builder above them only, 75 host registers behind three gates of up to 64
# registers saw up to 198 ps of clock slew at TT (run 15).
set host_net [[$block findBTerm hclk] getNet]
set host_nets [list [$host_net getName]]
foreach iterm [$host_net getITerms] {
  if {![$iterm isInputSignal] || ![is_gate $iterm]} continue
  set gate [$iterm getInst]
  set loads [llength [input_loads [[$gate findITerm GCLK] getNet]]]
  if {$loads > [lindex $leaf_gate_sizes end-1]} {
    $gate swapMaster [$db findMaster $tile_gate_cell]
    lappend host_nets [[[$gate findITerm GCLK] getNet] getName]
  } else {
    $gate swapMaster [lindex [sized [join $leaf_gate_masters] $loads] 0]
  }
}
set clock_buffers [lmap size {4 6f 8 12f} { string cat BUFx$size _ASAP7_75t_ $clock_vt }]
# the tree builder splits its net list at spaces, so it gets a plain string
clock_tree_synthesis -clk_nets [join $host_nets " "] -buf_list $clock_buffers -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals $build_dir/clock_tree_built.txt tile_of

# clock drivers one size up while a sink's slew is over the target; the
# leaf gates with 16 registers spread over a tile were the worst (run 08).
# Leaf nets route on M4 and M5, so their wires are estimated as M4 here.
# Resized at global route, the estimator stopped (EST-0104).
set_wire_rc -clock -layer M4
set clock_sizes [dict create]
foreach ladder [list {ICGx2 ICGx3 ICGx4 ICGx5} {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}] {
  foreach small [lrange $ladder 0 end-1] large [lrange $ladder 1 end] {
    foreach vt $vt_tags { dict set clock_sizes ${small}_ASAP7_75t_$vt ${large}_ASAP7_75t_$vt }
  }
}
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_sizes $master] || [regexp {^clock_(root|trunk|half)} [$inst getName]]} continue
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || (![string match ICG* $master] && [$net getSigType] ne "CLOCK")} continue
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $clock_slew_target} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[dict get $clock_sizes $master]] 0]
    incr resized
  }
  puts "clock slew round $round: $resized drivers sized up"
  if {!$resized} break
  estimate_parasitics -placement
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# balance after the slew sizing, which only makes drivers faster
balance_clock_drivers $clock_balance_passes {estimate_parasitics -placement}
report_clock_arrivals $build_dir/clock_tree_balanced.txt tile_of

# chains walk leaf clock nets from late to early before hold repair
reorder_scan_chains [expr {$scan_chains_clk + $scan_chains_hclk}] $build_dir/scan_reorder.txt
estimate_parasitics -placement

# the reordered chains leave long shift wires
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

repair_timing -setup -repair_tns 100
unset_dont_use $hold_cell
set_memory_hold_margin
# the buffer cap counts instances; the area share is reported after routing
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
# with 8,500 hold buffers the placement padding left no site near 42 of
# them, so legalization falls back to no padding
if {[catch {detailed_placement} message]} {
  puts "detailed placement with padding failed: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_arrivals $build_dir/clock_tree.txt tile_of
report_design_area
save_stage cts
