# HELD WIRES
# The detailed router rips up and reroutes any net near a conflict, the clock
# trunks and the port nets included. It never moves a net whose wire is of type
# FIXED: it marks such a net fixed when it reads the wire, and writes back only
# the nets that are not. So around each detailed_route of the ECO, the nets that
# the hand-off views and the clock tree rest on (WHICH WIRES ARE HELD, below),
# where they kept their wires from the start database, are held: each one's own
# wire is detached and kept aside, and a copy of it with every path of type
# FIXED takes its place for the run. Afterwards the copy, which must come out of
# the router as it went in, gives way to the net's own wire again.

# Nets held by hold_wires, by name: the net, its own (detached) wire, that
# wire's data, and the data of the FIXED copy.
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

# A copy of the wire on its net, each path of type FIXED.
proc held_fixed_copy {net wire} {
  set copy [odb::dbWire_create $net]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin $copy
  # The decoder gives no patch's offsets in Tcl, so they are read from the
  # wire's data: a patch is opcode 14 with its four offsets (the first as its
  # operand, the others as opcode 11), in the decoder's order.
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    set patch {}
    for {set offset 0} {$offset < 4} {incr offset} {
      lappend patch [$wire getData [expr {$index + $offset}]]
    }
    lappend patches $patch
  }
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      $encoder newPath [$decoder getLayer] FIXED
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      $encoder newPath [$decoder getJunctionValue] FIXED
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      $encoder addPoint {*}[$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      $encoder addPoint {*}[$decoder getPoint_ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      $encoder addTechVia [$decoder getTechVia]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      $encoder addVia [$decoder getVia]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      $encoder addRect {*}[lindex $patches 0]
      set patches [lrange $patches 1 end]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      $encoder addITerm [$decoder getITerm]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$decoder getBTerm]
    } else {
      error "held wires: opcode $op of [$net getName] has no copy"
    }
  }
  $encoder end
  return $copy
}

# Hold every plain net that has a wire, or, if only is a dict, those of them
# that it names.
proc hold_wires {block {only ""}} {
  set ::held_wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    if {$only ne "" && ![dict exists $only [$net getName]]} continue
    set data [held_wire_data $wire]
    $wire detach
    set copy [held_fixed_copy $net $wire]
    dict set ::held_wires [$net getName] [list $net $wire $data [held_wire_data $copy]]
  }
  puts "HELD WIRES: [dict size $::held_wires] nets held"
  return [dict size $::held_wires]
}

# Give each held net its own wire back. A FIXED copy that the router changed or
# removed, or an own wire that changed while it was detached, is an error.
proc release_wires {} {
  set changed 0
  dict for {name entry} $::held_wires {
    lassign $entry net wire data copy_data
    set copy [$net getWire]
    if {$copy eq "NULL" || $copy eq ""} {
      incr changed
      puts "HELD WIRES: $name lost its FIXED copy"
    } else {
      if {[held_wire_data $copy] ne $copy_data} {
        incr changed
        puts "HELD WIRES: $name was routed again"
      }
      odb::dbWire_destroy $copy
    }
    $wire attach $net
    if {[held_wire_data $wire] ne $data} {
      incr changed
      puts "HELD WIRES: $name has another wire"
    }
  }
  puts "HELD WIRES: [dict size $::held_wires] nets released, $changed changed"
  if {$changed} {
    error "held wires: $changed held nets changed their wires"
  }
  set ::held_wires [dict create]
}

# DETAILED ROUTING WITH HELD WIRES
# First pass: the chosen nets that kept their wires are held, and the router gets
# held_iterations iterations for the nets without wires. A held net that still
# conflicts with them then (a short or spacing fault, mostly where a new cell's
# pin lies under an old wire) is not held in the second pass, and the router may
# rip it up and route it again, while all other held wires stay held. Those nets
# are listed in the file named by released, one a line, with their signal type.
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
  # The iteration limit of the first pass stays with the router unless given.
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  release_wires
}
