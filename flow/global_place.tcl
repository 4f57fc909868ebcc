source flow/setup.tcl
load_stage 4_pdn

# SRAM REGISTER BANDS
# The read capture and access registers of each SRAM are moved into a band in
# front of its pins, just outside the halo, each in line with its own pins. An
# SRAM's clock-to-output leaves about 1.5 ns for the read path at the slow
# corner, so the long wire belongs after the capture register. The band holds
# its registers at half density. The registers are held there while the rest is
# placed around them, then freed for the legalizer. Fences are left out: the
# global placer diverges with them (GPL-0304), and the legalizer then pushes
# every other cell out of the bands, which scattered the logic around them.
# The FIFO gets no band: its read capture registers sit beside its pins
# already, and a band there drew the engine's nets over the macro, where about
# 200 shorts with its Metal4 supply pins did not route away.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo 20.0
set density 0.5
set banded {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  lassign [sram_registers $macro] capture access
  set area 0.0
  foreach inst [concat $capture $access] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set pin_low ""
  set pin_high ""
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pin_low [expr {$pin_low eq "" ? [$box xMin] : min($pin_low, [$box xMin])}]
    set pin_high [expr {$pin_high eq "" ? [$box xMax] : max($pin_high, [$box xMax])}]
  }
  set x_low [expr {max($pin_low - [um $halo], [$core xMin])}]
  set x_high [expr {min($pin_high + [um $halo], [$core xMax])}]
  set depth [expr {max(10.0, $area / [ord::dbu_to_microns [expr {$x_high - $x_low}]] / $density)}]
  set macro_box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y_low [expr {[$macro_box yMax] + [um $halo]}]
    set y_high [expr {$y_low + [um $depth]}]
  } else {
    set y_high [expr {[$macro_box yMin] - [um $halo]}]
    set y_low [expr {$y_high - [um $depth]}]
  }
  # Registers sorted by the mean position of their pins are dealt over the
  # band's rows in turn, so that held cells do not overlap.
  set pin_map [sram_pin_map $macro]
  set wanted {}
  foreach inst [concat $capture $access] {
    set pins [dict get $pin_map $inst]
    set x 0
    foreach iterm $pins {
      incr x [[$iterm getBBox] xCenter]
    }
    lappend wanted [list $inst [expr {$x / [llength $pins]}]]
  }
  set row_height [um 3.78]
  set site [um 0.48]
  set first_row [expr {int(ceil(double($y_low - [$core yMin]) / $row_height))}]
  set rows [expr {max(1, int(floor(double($y_high - [$core yMin]) / $row_height)) - $first_row)}]
  set index 0
  foreach entry [lsort -integer -index 1 $wanted] {
    lassign $entry inst x
    set x [expr {min(max($x, $x_low), $x_high - [[$inst getMaster] getWidth])}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    set y [expr {[$core yMin] + ($first_row + $index % $rows) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend banded $inst
    incr index
  }
  puts [format "BAND %s %d capture, %d access, %.0f um2 in %.1f x %.1f um" [$macro getName] \
    [llength $capture] [llength $access] $area [ord::dbu_to_microns [expr {$x_high - $x_low}]] $depth]
}

# GLOBAL PLACEMENT
global_placement -density 0.55 -timing_driven
foreach inst $banded {
  $inst setPlacementStatus PLACED
}

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
global_connect

save_stage 5_1_global
