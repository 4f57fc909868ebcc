# Bad case of eco/held_wires.tcl: a held net whose wire changes while it is held
# must stop release_wires. The 1.0 database's nets are held, one held net loses
# its wire and another gets a shorter one, and release_wires must refuse both.
source flow/setup.tcl
source eco/held_wires.tcl
read_db build/flow/stages/9_final.odb
set block [ord::get_db_block]
hold_wires $block
set names [lsort [dict keys $::held_wires]]
set lost [$block findNet [lindex $names 0]]
set cut [$block findNet [lindex $names end]]
odb::dbWire_destroy [$lost getWire]
# The second net's wire is rebuilt from its first path only.
set decoder [odb::dbWireDecoder]
$decoder begin [$cut getWire]
set layer ""
set points {}
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  if {$op == $odb::dbWireDecoder_PATH && $layer eq ""} {
    set layer [$decoder getLayer]
  } elseif {$op == $odb::dbWireDecoder_POINT && [llength $points] < 2} {
    lappend points [$decoder getPoint]
  }
}
odb::dbWire_destroy [$cut getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $cut]
$encoder newPath $layer ROUTED
foreach point $points {
  $encoder addPoint {*}$point
}
$encoder end
if {[catch {release_wires} message]} {
  puts "HELD WIRES BAD CASE PASS: release_wires stopped: $message"
} else {
  puts "HELD WIRES BAD CASE FAIL: release_wires passed two changed wires"
  exit 1
}
