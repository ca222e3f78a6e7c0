# pins that the incremental router cannot reach. Its search and repair
# takes a pin into every worker whose route box holds a via or a truncated
# wire end of the pin's net on the pin, and stops (DRT-1231) when none of
# the pin's access points lies in that box. Route boxes are closed and
# start on gcell lines, so a via or wire end exactly on a gcell line puts
# the pin into the workers on both sides, and the one that holds no access
# point stops the route.
proc gcell_line {value origin step} { return [expr {($value - $origin) % $step == 0}] }

proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      switch [$inst getOrient] {
        R0 { set rect [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX { set rect [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY { set rect [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { set rect [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { error "eco access: orientation [$inst getOrient] of [$inst getName]" }
      }
      lappend shapes [$layer getName] $rect
    }
  }
  return $shapes
}

# vias and truncated wire ends of a routed net, as layer and point
proc wire_nodes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  set nodes {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint_ext]
      set last [lrange $point 0 1]
      if {[lindex $point 2] == 0} { lappend nodes $layer $last }
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set top [[$via getTopLayer] getName]
      set bottom [[$via getBottomLayer] getName]
      lappend nodes $top $last $bottom $last
      set layer [expr {$layer eq $top ? $bottom : $top}]
    }
  }
  return $nodes
}

# pins of routed nets with a via or wire end on a gcell line over the pin
# while the pin's preferred access point is off that line
proc unreachable_pins {block} {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set nodes {}
    foreach {layer point} [wire_nodes $wire] {
      lassign $point x y
      if {[gcell_line $x [lindex $xs 0] $step_x] || [gcell_line $y [lindex $ys 0] $step_y]} { lappend nodes $layer $x $y }
    }
    if {![llength $nodes]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] origin_x origin_y
      set points {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend points [expr {$origin_x + $x}] [expr {$origin_y + $y}]
      }
      if {![llength $points]} continue
      set shapes [pin_shapes $iterm]
      foreach {layer x y} $nodes {
        set on_pin 0
        foreach {shape_layer rect} $shapes {
          lassign $rect x0 y0 x1 y1
          if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on_pin 1; break }
        }
        if {!$on_pin} continue
        set reached 0
        foreach {point_x point_y} $points {
          if {([gcell_line $x [lindex $xs 0] $step_x] && $point_x == $x) || ([gcell_line $y [lindex $ys 0] $step_y] && $point_y == $y)} { set reached 1 }
        }
        if {!$reached} {
          lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] $layer $x $y $points]
          break
        }
      }
    }
  }
  return $found
}
