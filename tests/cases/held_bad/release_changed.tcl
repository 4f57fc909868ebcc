# Bad case of eco/held_wires.tcl: a held net whose wire changes while it is held
# must stop release_wires. The 1.0 database's nets are held. The detached wires
# of two held nets are changed (one is cut to its first path, the other has that
# path moved by one track), and the FIXED copy of a third is cut as a router
# would route it again. release_wires must refuse all three.
source flow/setup.tcl
source eco/held_wires.tcl
read_db build/flow/stages/9_final.odb
set block [ord::get_db_block]
hold_wires $block
set names [lsort [dict keys $::held_wires]]
set copy_name [lindex $names [expr {[llength $names] / 2}]]
foreach wire [list [lindex [dict get $::held_wires [lindex $names 0]] 1] \
                   [lindex [dict get $::held_wires [lindex $names end]] 1] \
                   [[$block findNet $copy_name] getWire]] shift {0 420 0} {
  # The first path of the wire: its layer and up to two points.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH && $layer eq ""} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT && [llength $points] < 2} {
      lappend points [$decoder getPoint]
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  foreach point $points {
    lassign $point x y
    $encoder addPoint $x [expr {$y + $shift}]
  }
  $encoder end
}
if {[catch {release_wires} message]} {
  puts "HELD WIRES BAD CASE PASS: release_wires stopped: $message"
} else {
  puts "HELD WIRES BAD CASE FAIL: release_wires passed three changed wires"
  exit 1
}
