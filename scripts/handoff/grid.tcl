foreach name {LEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grid: $name is not set"
  }
}

# CHIP AROUND THE BLOCK
# One instance of the abstract on a die with a margin of 100 um or more.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(LEF)
set netlist $::env(OUT)/grid_chip.v
set file [open $netlist w]
puts $file "module chip ();\n  ikaite_eq block ();\nendmodule"
close $file
read_verilog $netlist
link_design chip
initialize_floorplan -die_area {0 0 2200 1600} -core_area {60 60 2140 1540} -site CoreSite
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst block]
$inst setLocation [expr {120 * $dbu}] [expr {150 * $dbu}]
$inst setOrient R0
$inst setPlacementStatus FIRM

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
  lassign [$inst getOrigin] origin_x origin_y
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
  error "grid: the chip grid does not reach every supply pin shape"
}
puts "grid: every supply pin shape joined to TopMetal2"
