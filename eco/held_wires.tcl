# HELD WIRES
# The detailed router rips up and reroutes any net near a conflict, the clock
# trunks and the port nets included, and wire type FIXED does not stop it. It
# never reroutes a special net, whose special wires it reads as fixed shapes. So
# around each detailed_route of the ECO, the nets that the hand-off views and
# the clock tree rest on (WHICH WIRES ARE HELD, below), where they kept their
# wires from the start database, are made special for the run, with its wire's shapes copied as
# special wires, and turned back into a plain net afterwards. Its own wire is
# detached for the run, since the router's writer destroys the wire of every net
# before it writes those that it routed, and attached again after.
#
# The shapes are those that the router itself reads from a wire: each path a
# segment of the layer's width, extended at both ends by half the width unless a
# point gives its own extension, and a via at the path's last point. Patches
# (RECT) are copied as boxes too, which the router itself leaves out.

# Nets held by hold_wires, by name: the net, its wire's data, its guides and
# its detached wire.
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

# Hold every plain net that has a wire, or, if only is a dict, those of them
# that it names.
proc hold_wires {block {only ""}} {
  set ::held_wires [dict create]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    if {$only ne "" && ![dict exists $only [$net getName]]} continue
    incr shapes [held_wire_shapes $net]
    # The router reads every net's route guides and stops on those of a special
    # net, so they are set aside for the run.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $net setSpecial
    # The router's writer destroys the wire of every net before it writes those
    # that it routed, special nets' too, so the wire is detached for the run.
    dict set ::held_wires [$net getName] [list $net [held_wire_data $wire] $guides $wire]
    $wire detach
  }
  puts "HELD WIRES: [dict size $::held_wires] nets held with $shapes shapes"
  return [dict size $::held_wires]
}

# Turn the held nets back into plain nets with their own wires. A held net whose
# own wire changed or went missing while it was held is an error.
proc release_wires {} {
  set changed 0
  set copies 0
  dict for {name entry} $::held_wires {
    lassign $entry net data guides wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    # The router writes a held net's special shapes back as a wire of the net;
    # that copy gives way to the net's own wire.
    set copy [$net getWire]
    if {$copy ne "NULL" && $copy ne ""} {
      odb::dbWire_destroy $copy
      incr copies
    }
    $wire attach $net
    # A new guide goes to the front of the net's list, so they are created
    # last first, with their flags.
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested connected jumper
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $copy setIsConnectedToTerm $connected
      $copy setIsJumper $jumper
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
  puts "HELD WIRES: [dict size $::held_wires] nets released ($copies router copies dropped), $changed with another wire or none"
  if {$changed} {
    error "held wires: $changed held nets changed their wires"
  }
  set ::held_wires [dict create]
}

# DETAILED ROUTING WITH HELD WIRES
# First pass: the chosen nets that kept their wires are held, and the router gets
# held_iterations iterations for the nets without wires. A held wire that still
# conflicts with them then (a short or spacing fault, mostly where a new cell's
# pin lies under an old wire) is not held in the second pass: it keeps its wire,
# which the router may rip up and route again, while all other held wires stay
# held. Those nets are listed in the file named by released, one a line, with
# their signal type.
set ::held_iterations 10

proc held_conflicts {report} {
  set nets [dict create]
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach field [lrange [split [string trim $line]] 1 end] {
      if {[string match net:* $field]} {
        set name [string range $field 4 end]
        if {[dict exists $::held_wires $name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $stream
  return [dict keys $nets]
}

# The router writes back the pin access of the cells that it had to compute it
# for, and with held (special) nets in the database it crashed there
# (dbITerm::setAccessPoint) on the new cells, which have none stored. So the
# pin access of every cell is computed and stored first, with pin_access and
# no net held, and the router then finds it all in the database. The start
# cells keep the access points that their guides were made for.
proc store_pin_access {block} {
  set missing 0
  foreach inst [$block getInsts] {
    if {[$inst getPinAccessIdx] < 0} {
      incr missing
    }
  }
  pin_access
  puts "HELD WIRES: pin access stored ($missing cells had none)"
}

# WHICH WIRES ARE HELD
# Holding every wire of the start left the router unable to finish near the new
# cells (a worker of one iteration took minutes). The wires held are those that
# the hand-off views and the frozen clock tree rest on: every clock net, and the
# nets of each port's paths, forward from an input through gates up to the first
# flops and back from an output alike, with the clock nets up from those flops to
# the clock ports. The configuration stream's ports (cfg_*), scan_en, test_mode
# and the clocks are left out, as are asynchronous resets into RESET_B pins.
proc held_is_flop {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

proc held_port_nets {block} {
  set nets [dict create]
  set flops [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match cfg_* $name] || $name in {scan_en test_mode clk_eq clk_fe scan_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[held_is_flop $inst]} {
          if {[[$iterm getMTerm] getName] ne "RESET_B"} {
            dict set flops [$inst getName] $inst
          }
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] == $forward || ![$other isOutputSignal] && ![$other isInputSignal]} continue
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND}} {
            lappend queue $next
          }
        }
      }
    }
  }
  # The clock of each port flop, up to the clock port.
  set queue {}
  dict for {name inst} $flops {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      lappend queue $clock
    }
  }
  set climbed [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $climbed [$net getName]]} continue
    dict set climbed [$net getName] 1
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [held_is_flop [$iterm getInst]]} continue
      # Up through a buffer's input, a clock gate's clock and a clock mux's data
      # inputs, not through enables and selects.
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [[$input getMTerm] getName] ni {A A0 A1 CLK}} continue
        set next [$input getNet]
        if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND}} {
          lappend queue $next
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] 1
    }
  }
  puts "HELD WIRES: [dict size $nets] port and clock nets, [dict size $flops] port flops"
  return $nets
}

proc route_with_held_wires {block report released} {
  store_pin_access $block
  hold_wires $block [held_port_nets $block]
  detailed_route -output_drc $report-held.rpt -droute_end_iter $::held_iterations -verbose 1
  set conflicts [held_conflicts $report-held.rpt]
  set keep [dict create]
  dict for {name entry} $::held_wires {
    dict set keep $name 1
  }
  release_wires
  set stream [open $released a]
  foreach name $conflicts {
    dict unset keep $name
    puts $stream "$name [[$block findNet $name] getSigType]"
  }
  close $stream
  puts "HELD WIRES: [llength $conflicts] held nets in conflict after $::held_iterations iterations, free in the second pass"
  hold_wires $block $keep
  detailed_route -output_drc $report -verbose 1
  release_wires
}
