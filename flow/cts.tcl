source flow/setup.tcl
load_stage 5_2_stitch
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# CLK_EQ ROOT
# The clk_eq mux is moved to the die center, so the tree starts there and the
# port registers at the four edges sit on branches of similar length. A buf_16
# beside it drives the tree, because the mux2_2 alone took 0.44 ns into the
# first wire at the slow corner.
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root [$block findInst clk_eq_mux.mux_cell]
$root setLocation $center_x $center_y
$root setPlacementStatus PLACED

set tree_net [[$root findITerm X] getNet]
set mux_net [odb::dbNet_create $block clk_eq_mux_out]
[$root findITerm X] disconnect
[$root findITerm X] connect $mux_net
set root_buffer [odb::dbInst_create $block $buffer_master clk_eq_root_buffer]
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm X] connect $tree_net
$root_buffer setLocation [expr {$center_x + [um 5]}] $center_y
$root_buffer setPlacementStatus PLACED

# PORT TO MUX WIRES
# The tree builder skips a net with one sink, which leaves the wires from the
# clock ports to the muxes unbuffered. Each gets a buf_16 at the port, and one
# more for every 1,000 um.
proc buffer_wire {port sink} {
  set block [ord::get_db_block]
  lassign [[[$block findBTerm $port] getBBox] ll] from_x from_y
  lassign [$sink getAvgXY] found to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {1 + int($length / [um 1000])}]
  set net [$sink getNet]
  $sink disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [string map {. _} "[[$sink getInst] getName]_[[$sink getMTerm] getName]_wire_$stage"]
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    set next [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    set x [expr {round($from_x + ($to_x - $from_x) * double($stage) / $stages)}]
    set y [expr {round($from_y + ($to_y - $from_y) * double($stage) / $stages)}]
    $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $sink connect $net
  puts "WIRE $port to [[$sink getInst] getName]/[[$sink getMTerm] getName]: [format %.0f [ord::dbu_to_microns $length]] um, $stages buffers"
}
# The scan clock port kept the buf_1 that buffer_ports gave it as a data input.
# It is removed, since the wire buffers below sit at the port.
foreach iterm [[$block findNet scan_clk] getITerms] {
  set port_buffer [$iterm getInst]
  if {[string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    remove_buffers [$port_buffer getName]
  }
}
buffer_wire clk_eq [$root findITerm A0]
buffer_wire scan_clk [$root findITerm A1]
buffer_wire scan_clk [[$block findInst clk_fe_mux.mux_cell] findITerm A1]

# CLOCK GATES AT THE ROOT
# The engine's lane gate alone clocks 1,879 registers over the whole die, so
# every gated tree is about as deep as the free one. The gates are gathered
# around the root, which keeps the tree above them short and the delay chain
# that balances the free branch against them short as well.
#
# Each gate drives a buf_16 beside it. The gate's own output is weak: on the
# routed database of f8395f0 a gate driving the 0.14 pF wire to its tree's
# first buffer took 0.62 ns at the slow corner with a 0.72 ns slew, and that
# buffer took 0.35 ns more, on the deepest branch of the clk_eq tree.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[[$inst findITerm CLK] getNet] getName] eq [$tree_net getName]} {
    lappend gates $inst
  }
}
set index 0
foreach gate $gates {
  set column [expr {$index % 6}]
  set row [expr {$index / 6}]
  set x [expr {$center_x - [um 72] + $column * [um 24]}]
  set y [expr {$center_y - [um 12] + $row * [um 3.78]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated_net [[$gate findITerm GCLK] getNet]
  set name clkgate_buffer_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set gate_net [odb::dbNet_create $block ${name}_net]
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $gated_net
  $buffer setLocation [expr {$x + [um 8.64]}] $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "GATES [llength $gates] clock gates moved to the root, each with a buf_16 on its output"

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on the gates' macro tree, where they came out
# up to 0.6 ns behind the registers. They are taken off here and joined to the
# register tree after it is built.
set sram_pins {}
foreach iterm [$tree_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "SRAM [llength $sram_pins] clock pins taken off the tree"
detailed_placement -max_displacement {1000 200}

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaves take 8 sinks at
# most. Trunk buffers 400 um apart keep the gated trees, which span the die
# below one clock gate, inside the insertion budget.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 400 \
  -repair_clock_nets \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 60 \
  -apply_ndr none

# SRAM CLOCK TAPS
# Each SRAM clock pin joins the nearest net one level above the register
# leaves, which leads the registers by about one buffer (0.1 to 0.25 ns) and
# eases the SRAMs' input hold. Nets with 8 loads are left alone for the fanout limit.
set taps {}
set pending [list $tree_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set leaves 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match clkbuf_leaf_* [$inst getName]]} { incr leaves }
    set next [[$inst findITerm X] getNet]
    if {$next ne "NULL"} { lappend pending $next }
  }
  if {$leaves > 0 && $loads < 8} {
    lappend taps $net
  }
}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $taps {
    if {[llength [$net getITerms]] > 8} continue
    set nearest ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$best eq "" || $nearest < [lindex $best 0]} {
      set best [list $nearest $net]
    }
  }
  if {$best eq ""} {
    error "no register tree net for [[$iterm getInst] getName]"
  }
  lassign $best distance net
  $iterm connect $net
  puts [format "SRAM %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns $distance]]
}

# FANOUT SPLIT
# The tree builder left some top buffers of the smaller trees driving 16 or 32
# loads, over the kit's limit of 8. Their loads are cut into groups along the
# longer side of their spread, each behind a new buf_16 at its center.
set clock_nets {}
set pending [list $tree_net [[[$block findInst clk_fe_mux.mux_cell] findITerm X] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf_|slgcp_)} $master]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
set split 0
foreach net $clock_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  if {$groups > 8} {
    error "[$net getName] has [llength $loads] loads, too many for one split"
  }
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "clksplit_${split}_$group"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "SPLIT [$net getName]: [llength $loads] loads in $groups groups"
  incr split
}

# SHIFT-MODE BALANCE
# In shift mode scan_clk drives both trees. The clk_fe tree is shorter than the
# clk_eq tree, which put the clk_fe port registers 1.34 ns ahead of the mean of
# all port registers on the routed database of c6e7f10, where sign-off allows
# 1.2 ns. A chain of buf_4 cells on the scan clock's wire into the clk_fe mux
# delays that tree in shift mode alone; the functional clocks never pass it.
# Both trees are reached from their ports over wires of about the same length
# in either mode, so the chain takes the difference of the two trees' mean
# register arrivals in functional mode, at the slow corner and placement
# parasitics. Ten stages added 1.63 ns at the slow corner on the routed
# database of f8395f0, about 0.163 ns a stage.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property $pin name] ne "CLK"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { error "no registers on $clock" }
  return [expr {$sum / $count}]
}
# The test pins are free in the flow constraints, and their data arrivals reach
# the clock pins through the muxes and the gates' test enables; they are held
# in their functional state while the clock arrivals are read.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set eq_mean [mean_arrival clk_eq]
set fe_mean [mean_arrival clk_fe]
unset_case_analysis [get_ports {test_mode scan_en}]
set stages [expr {max(0, round(($eq_mean - $fe_mean) / 0.163))}]
puts [format "BALANCE clk_eq mean %.3f ns, clk_fe mean %.3f ns: %d delay stages" $eq_mean $fe_mean $stages]
set mux_pin [[$block findInst clk_fe_mux.mux_cell] findITerm A1]
set chain_net [$mux_pin getNet]
lassign [[$mux_pin getInst] getLocation] chain_x chain_y
$mux_pin disconnect
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
for {set stage 0} {$stage < $stages} {incr stage} {
  set name scan_clk_fe_delay_$stage
  set buffer [odb::dbInst_create $block $delay_master $name]
  set next [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $next
  $buffer setLocation $chain_x [expr {$chain_y + [um 3.78] * (1 + $stage % 4)}]
  $buffer setPlacementStatus PLACED
  set chain_net $next
}
$mux_pin connect $chain_net

# LEGALIZATION
estimate_parasitics -placement
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 6_cts
