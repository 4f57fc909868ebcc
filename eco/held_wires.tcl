# HELD WIRES
# The detailed router rips up and reroutes any net near a conflict, the clock
# trunks and the port nets included, and wire type FIXED does not stop it. It
# never reroutes a special net, whose special wires it reads as fixed shapes. So
# around each detailed_route of the ECO, every net that kept its wires from the
# start database is made special for the run, with its wire's shapes copied as
# special wires, and turned back into a plain net afterwards. Its own wire is
# left in place all the while, since the router reads only the special wires of a
# special net and writes only the nets that it routed. Only the nets that the
# patch and the repair left without wires are routed.
#
# The shapes are those that the router itself reads from a wire: each path a
# segment of the layer's width, extended at both ends by half the width unless a
# point gives its own extension, and a via at the path's last point. Patches
# (RECT) are copied as boxes too, which the router itself leaves out.

# Nets held by hold_wires, by name, with their pin signatures.
set ::held_wires [dict create]

# The wire's data as a list, opcode and operand of each entry.
proc held_wire_data {wire} {
  set data {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

proc held_wire_shapes {net} {
  set wire [$net getWire]
  # The decoder gives no patch's offsets in Tcl, so they are read from the
  # wire's data: a patch is opcode 14 with its four offsets (the first as its
  # operand, the others as opcode 11), in the decoder's order.
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    set patch {}
    for {set offset 0} {$offset < 4} {incr offset} {
      if {$offset && ([$wire getOpcode [expr {$index + $offset}]] & 0x1f) != 11} {
        error "held wires: patch without its four offsets on [$net getName]"
      }
      lappend patch [$wire getData [expr {$index + $offset}]]
    }
    lappend patches $patch
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set op [$decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    set layer ""
    set points {}
    set via ""
    set rects {}
    # One path: its layer, then points, vias and patches up to the next path.
    while 1 {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        lappend points [concat [$decoder getPoint] -1]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend points [$decoder getPoint_ext]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        if {![llength $patches]} {
          error "held wires: more patches decoded than read on [$net getName]"
        }
        lappend rects [lindex $patches 0]
        set patches [lrange $patches 1 end]
      }
      set op [$decoder next]
      if {$op <= 3 || $op == $odb::dbWireDecoder_END_DECODE} break
    }
    if {$layer eq "" || ![llength $points]} {
      error "held wires: path without layer or point on [$net getName]"
    }
    set width [$layer getWidth]
    set half [expr {$width / 2}]
    lassign [lindex $points 0] x1 y1 e1
    lassign [lindex $points end] x2 y2 e2
    foreach rect $rects {
      lassign $rect dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire $layer [expr {$x2 + $dx1}] [expr {$y2 + $dy1}] [expr {$x2 + $dx2}] [expr {$y2 + $dy2}] STRIPE
      incr count
    }
    if {[llength $points] > 1 && ![llength $rects]} {
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
      }
      set e1 [expr {$e1 < 0 ? $half : $e1}]
      set e2 [expr {$e2 < 0 ? $half : $e2}]
      if {$y1 == $y2} {
        odb::dbSBox_create $swire $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}] STRIPE 1 $width
      } elseif {$x1 == $x2} {
        odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}] STRIPE 2 $width
      } else {
        error "held wires: diagonal segment on [$net getName]"
      }
      incr count
    }
    if {$via ne ""} {
      lassign [lindex $points end] vx vy
      odb::dbSBox_create $swire $via $vx $vy STRIPE
      incr count
    }
  }
  if {[llength $patches]} {
    error "held wires: fewer patches decoded than read on [$net getName]"
  }
  return $count
}

# Hold every plain net that has a wire, except those named in skip.
proc hold_wires {block {skip {}}} {
  set ::held_wires [dict create]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    if {[dict exists $skip [$net getName]]} continue
    incr shapes [held_wire_shapes $net]
    # The router reads every net's route guides and stops on those of a special
    # net, so they are set aside for the run.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
    $net setSpecial
    dict set ::held_wires [$net getName] [list $net [held_wire_data $wire] $guides]
  }
  puts "HELD WIRES: [dict size $::held_wires] nets held with $shapes shapes"
  return [dict size $::held_wires]
}

# Turn the held nets back into plain nets with their own wires. A held net that
# came out of the router with another wire, or without its own, is an error.
proc release_wires {} {
  set changed 0
  dict for {name entry} $::held_wires {
    lassign $entry net data guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      incr changed
      puts "HELD WIRES: $name lost its wire"
    } elseif {[held_wire_data $wire] ne $data} {
      incr changed
      puts "HELD WIRES: $name has another wire"
    }
  }
  puts "HELD WIRES: [dict size $::held_wires] nets released, $changed with another wire or none"
  if {$changed} {
    error "held wires: $changed held nets changed their wires"
  }
  set ::held_wires [dict create]
}
