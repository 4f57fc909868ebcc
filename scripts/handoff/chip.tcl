foreach name {LEF TOP OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "chip: $name is not set"
  }
}

# CHIP AROUND THE BLOCK
# One instance of the abstract on a die with a margin of 100 um or more, every
# signal pin wired to a chip pin of its own.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(LEF)
read_verilog $::env(TOP)
link_design ikaite_eq_top
initialize_floorplan -die_area {0 0 2200 1600} -core_area {60 60 2140 1540} -site CoreSite
set block [ord::get_db_block]
set inst [$block findInst block]
$inst setOrient R0
$inst setLocation [expr {250 * 480}] [expr {358 * 420}]  ;# 120.00, 150.36 um
$inst setPlacementStatus FIRM

# TRACKS
# The block's own tracks of flow/floorplan.tcl, with the block's corner on them.
# The platform's tracks miss its pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

lassign [$inst getOrigin] origin_x origin_y
set off_track {}
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq "Metal2"} {
        set center [expr {$origin_x + ([$geometry xMin] + [$geometry xMax]) / 2}]
        set pitch 480
      } else {
        set center [expr {$origin_y + ([$geometry yMin] + [$geometry yMax]) / 2}]
        set pitch 420
      }
      if {$center % $pitch != 0} {
        lappend off_track [[$iterm getMTerm] getName]
      }
    }
  }
}
puts "TRACKS [llength $off_track] signal pins off the tracks"

# CHIP GRID
# TopMetal2 straps across the whole die, joined to the block's supply pins by a
# macro grid that only connects.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -starts_with POWER
define_pdn_grid -name block -macro -instances block -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# VIAS ON EACH PIN SHAPE
# Every TopMetal1 shape of each supply pin must take at least one TopVia2.
set failed 0
foreach name {VDD VSS} {
  set centers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set shapes 0
  set bare 0
  foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "TopMetal1"} continue
      set x1 [expr {[$geometry xMin] + $origin_x}]
      set y1 [expr {[$geometry yMin] + $origin_y}]
      set x2 [expr {[$geometry xMax] + $origin_x}]
      set y2 [expr {[$geometry yMax] + $origin_y}]
      incr shapes
      set hit 0
      foreach center $centers {
        lassign $center x y
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          incr hit
        }
      }
      if {$hit == 0} {
        incr bare
      }
    }
  }
  puts "GRID $name: [llength $centers] TopVia2 vias, $shapes TopMetal1 pin shapes, $bare without a via"
  if {$shapes == 0 || $bare > 0} {
    set failed 1
  }
}
if {$failed} {
  error "chip: the chip grid does not reach every supply pin shape"
}
puts "GRID every supply pin shape joined to TopMetal2"

# SIGNAL ROUTES
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
set_routing_layers -signal Metal2-TopMetal1
global_route
set report $::env(OUT)/chip_drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 10

# ANTENNA REPAIR
# The block's inputs end on small gates (down to 0.11 um2, the abstract's
# ANTENNAGATEAREA), so a long chip wire into one needs a diode. The chip's
# antenna repair reads those areas and places diodes in the chip's rows, in up
# to three rounds on the detailed routes.
proc diode_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr count }
  }
  return $count
}
set antenna_before [check_antennas]
set rounds 0
while {$rounds < 3 && [check_antennas] > 0} {
  incr rounds
  repair_antennas -diode_only -ratio_margin 10
  detailed_placement
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter 10
}
set diodes [diode_count $block]
set signals 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signals
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set file [open $report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "ROUTE $signals signal nets, [llength $unrouted] unrouted, $violations violations"
if {[llength $unrouted] || $violations || [llength $off_track]} {
  error "chip: the signal pins are not all on tracks and reached cleanly ([lrange [concat $off_track $unrouted] 0 4])"
}

# ANTENNAS ACROSS THE EDGE
# The chip's antenna check reads each block pin's gate and diffusion areas from
# the abstract. Count the inputs that carry a gate area, then check the chip's
# routes after its repair.
set with_gate 0
set inputs 0
foreach mterm [[$inst getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
  incr inputs
  if {[$mterm hasDefaultAntennaModel]} { incr with_gate }
}
set antenna_log $::env(OUT)/chip_antenna.rpt
file delete -force $antenna_log
set antenna_violations [check_antennas -report_file $antenna_log]
puts "ANTENNA $with_gate of $inputs block inputs carry a gate area; $antenna_before chip nets broke the antenna rules,\
  $rounds rounds of repair placed $diodes diodes, $antenna_violations nets break them after"
if {$antenna_violations ne "" && $antenna_violations > 0} {
  error "chip: $antenna_violations nets across the block's edge break the antenna rules"
}
puts "chip: grid and signal routes reach the block"
