if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "check_floorplan: set ODB to a placed database, and GLOBAL=1 before legalization"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {check message} {
  incr ::failures
  puts "FAIL $check: $message"
}

proc pass {check message} {
  puts "PASS $check: $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# TARGETS
set start_utilization 54.0
# The outline was rounded up to whole sites and rows and then frozen, so a
# netlist changed after freeze may start up to one point either side of 54%.
# Scan flops (15 um2 more per flop), the buffers that replace ABC's and setup
# repair then add cells. At placement we allow 14 points above the start, which
# leaves room for the clock tree and hold buffers below 75%.
set start_tolerance 1.0
set placed_allowance 14.0
set aspect_target 1.5
set halo 20.0
set max_layer TopMetal1
set grid_layer TopMetal2
set pin_sides {
  west {smp_tdata* smp_tuser* smp_tvalid smp_tready clk_fe fe_rst_n}
  east {sym_tdata* sym_tuser* sym_tvalid sym_tready}
  north {cfg_in_* cfg_out_* dwell_strobe dwell_slot*}
  south {clk_eq eq_rst_n scan_clk test_mode scan_en scan_in* scan_out*}
}
set flop_pattern {sg13g2_*df*}
set scan_flop_pattern {sg13g2_sdf*}
set pass_through_pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set tie_pattern {sg13g2_tie*}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > 0.01} {
  fail outline [format "core %.2f x %.2f um is %.3f:1, not %.1f:1" $core_width $core_height $aspect $aspect_target]
} else {
  pass outline [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set start_cell [odb::dbDoubleProperty_find $block start_cell_area]
set start_macro [odb::dbDoubleProperty_find $block start_macro_area]
if {$start_cell eq "NULL" || $start_macro eq "NULL"} {
  fail utilization "the design carries no start area from the floorplan"
} else {
  set start [expr {100.0 * ([$start_cell getValue] + [$start_macro getValue]) / $core_area}]
  if {abs($start - $start_utilization) > $start_tolerance} {
    fail utilization [format "start %.2f%% is not within %.0f point of %.0f%%" $start $start_tolerance $start_utilization]
  } elseif {$utilization < $start || $utilization > $start + $placed_allowance} {
    fail utilization [format "%.1f%% placed, start %.2f%%, allowance %.0f points" $utilization $start $placed_allowance]
  } else {
    pass utilization [format "start %.2f%%, placed %.1f%% (cells %.0f um2, macros %.0f um2)" $start $utilization $cell_area $macro_area]
  }
}
if {$unplaced > 0} {
  fail placement "$unplaced instances are not placed"
}

# MACROS
set expected_macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist 4
  RM_IHPSG13_1P_256x32_c2_bm_bist 1
  RM_IHPSG13_2P_256x32_c2_bm_bist 1
}
dict for {name count} $expected_macros {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      incr found
    }
  }
  if {$found != $count} {
    fail macros "$found instances of $name, expected $count"
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    fail macros "$name is in [$inst getOrient], not R0 or MX"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macros "$name is off the manufacturing grid"
  }
}

# HALOS
# Macros keep their halos clear of each other and of every cell.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list [$inst getName] \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < 2 * $halo_dbu} {
      fail halos [format "%s and %s are %.2f um apart, under two halos" [$first getName] [$second getName] [microns [expr {max($gap_x, $gap_y)}]]]
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach halo_box $halo_boxes {
    lassign $halo_box macro x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {[incr intruders] <= 5} {
        puts "  [$inst getName] lies in the halo of $macro"
      }
    }
  }
}
if {$intruders > 0 && [info exists ::env(GLOBAL)]} {
  puts "NOTE halos: $intruders cells inside macro halos before legalization"
} elseif {$intruders > 0} {
  fail halos "$intruders cells inside macro halos"
} else {
  pass halos "[llength $macros] macros, ${halo} um halos clear"
}

# PIN SIDES
set die [$block getDieArea]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || [llength $pins] == 0} {
    fail pins "$name has no expected side or no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set actual ""
  if {[$box xMin] == [$die xMin]} { set actual west }
  if {[$box xMax] == [$die xMax]} { set actual east }
  if {[$box yMax] == [$die yMax]} { set actual north }
  if {[$box yMin] == [$die yMin]} { set actual south }
  incr counted
  if {$actual ne $expected} {
    incr misplaced
    puts "  $name is on the [expr {$actual eq {} ? {inside} : $actual}] edge, expected $expected"
  }
  if {$layer in [list $grid_layer]} {
    fail pins "$name is on $layer"
  }
}
if {$misplaced > 0} {
  fail pins "$misplaced of $counted ports on the wrong edge"
} else {
  pass pins "$counted ports on their edges"
}

# SCAN
# Chains are stitched after placement, so only the scan flops and scan ports are held here.
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $flop_pattern $master]} {
    incr flops
    if {[string match $scan_flop_pattern $master]} {
      incr scan_flops
    }
  }
}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_[io]*}]]
if {$flops == 0 || $scan_flops != $flops} {
  fail scan "$scan_flops of $flops flops are scan flops"
} elseif {$scan_ports != 16} {
  fail scan "$scan_ports scan_in and scan_out ports, expected 16"
} else {
  pass scan "$scan_flops of $flops flops are scan flops, 8 chains of ports present"
}

# ROUTING LAYERS
# Signals stop at TopMetal1, and TopMetal2 carries nothing of this block.
set flow_text [read [open flow/setup.tcl]]
if {![regexp {set max_routing_layer (\S+)} $flow_text -> flow_max] || $flow_max ne $max_layer} {
  fail layers "flow/setup.tcl does not set max_routing_layer to $max_layer"
}
set grid_shapes 0
set high_wires 0
set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] eq $grid_layer} {
        incr grid_shapes
      }
    }
  }
  # A routed wire is read path by path, with the layer that each path starts on
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
  }
}
if {$grid_shapes > 0 || $high_wires > 0} {
  fail layers "$grid_shapes supply shapes on $grid_layer, $high_wires signal shapes above $max_layer"
} else {
  pass layers "nothing above $max_layer"
}

# SRAM INPUT REGISTERS
# No register with a live asynchronous clear or set may drive an SRAM input,
# through buffers, inverters or any other logic.
proc driver_of {iterm_or_net} {
  foreach iterm [$iterm_or_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_constant {net} {
  set driver [driver_of $net]
  return [expr {$net eq "NULL" || ($driver ne "" && [string match $::tie_pattern [[[$driver getInst] getMaster] getName]])}]
}
set sram_pins 0
set bad_drivers {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[$net getSigType] ne "SIGNAL" || [$iterm isClocked] || [string match *_CLK [[$iterm getMTerm] getName]]} continue
    if {[is_constant $net]} continue
    incr sram_pins
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      set driver [driver_of $current]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match $::flop_pattern $master]} {
        foreach pin {RESET_B SET_B} {
          set async [$inst findITerm $pin]
          if {$async ne "NULL" && ![is_constant [$async getNet]]} {
            dict set bad_drivers [$inst getName] "$master drives [$macro getName]/[[$iterm getMTerm] getName] with $pin on [[$async getNet] getName]"
          }
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![is_constant [$input getNet]]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}
if {$sram_pins == 0} {
  fail sram_inputs "no driven SRAM input pins found"
} elseif {[dict size $bad_drivers]} {
  dict for {name reason} $bad_drivers {
    puts "  $name: $reason"
  }
  fail sram_inputs "[dict size $bad_drivers] registers with a live asynchronous clear or set drive SRAM inputs"
} else {
  pass sram_inputs "$sram_pins SRAM input pins, none behind an asynchronously cleared register"
}

if {$failures > 0} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
