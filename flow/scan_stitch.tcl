source flow/setup.tcl
load_stage 5_place
set block [ord::get_db_block]

# SCAN FLOPS BY DOMAIN
set fe_flops {}
foreach cell [all_registers -clock clk_fe -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set fe_flops [$inst getName] 1
  }
}
set fe_list {}
set eq_list {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[dict exists $fe_flops [$inst getName]]} {
    lappend fe_list $inst
  } else {
    lappend eq_list $inst
  }
}
puts "STITCH [llength $fe_list] clk_fe flops, [llength $eq_list] clk_eq flops"

# SYNCHRONIZER PAIRS
# A synchronizer's first stage drives only its second stage, so the chain takes
# each second stage straight after its first stage and never ends on a first stage.
set follower [dict create]
set followed [dict create]
foreach inst [concat $fe_list $eq_list] {
  if {![string match *sync.stage1* [$inst getName]]} continue
  set next ""
  foreach sink [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} {
      set next [$sink getInst]
    }
  }
  if {$next eq ""} {
    error "no second stage behind [$inst getName]"
  }
  dict set follower [$inst getName] $next
  dict set followed [$next getName] 1
}
puts "STITCH [dict size $follower] synchronizer first stages"

# CHAIN ORDER
# Each chain climbs the left half of its region and comes back down the right
# half, in rows of 30 um that alternate direction, so it starts and ends near
# the scan ports on the south edge.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc serpentine {insts descending} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / 30.0)}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$descending} {
      set row [expr {-$row}]
      set along [expr {-$along}]
    }
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

proc u_order {insts} {
  set by_x [lsort -real -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set left [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set right [lmap item [lrange $by_x $half end] {lindex $item 1}]
  return [concat [serpentine $left 0] [serpentine $right 1]]
}

proc with_followers {insts} {
  set ordered {}
  foreach inst $insts {
    if {[dict exists $::followed [$inst getName]]} continue
    lappend ordered $inst
    while {[dict exists $::follower [$inst getName]]} {
      set inst [dict get $::follower [$inst getName]]
      lappend ordered $inst
    }
  }
  return $ordered
}

# A chain ends on a flop with a reset, so that scan_out is known after reset. The
# last such flop that is not part of a synchronizer pair moves to the end.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || $pin eq ""} { return 0 }
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq ""} { return 0 }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

proc end_on_reset {insts} {
  for {set i [expr {[llength $insts] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $insts $i]
    set name [$inst getName]
    if {[dict exists $::follower $name] || [dict exists $::followed $name]} continue
    if {![has_reset $inst]} continue
    return [concat [lreplace $insts $i $i] [list $inst]]
  }
  error "no flop with a reset to end the chain on"
}

set chains [list [end_on_reset [with_followers [u_order $fe_list]]]]

# The clk_eq flops are cut into seven bands of equal count from west to east.
set eq_by_x [lmap item [lsort -real -index 0 [lmap inst $eq_list {list [lindex [location $inst] 0] $inst}]] {lindex $item 1}]
set band_count 7
set total [llength $eq_by_x]
for {set band 0} {$band < $band_count} {incr band} {
  set first [expr {$band * $total / $band_count}]
  set last [expr {($band + 1) * $total / $band_count - 1}]
  lappend chains [end_on_reset [with_followers [u_order [lrange $eq_by_x $first $last]]]]
}

# STITCHING
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set scan_enable [odb::dbNet_create $block scan_enable_flops]
set enable_buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer]
[$enable_buffer findITerm A] connect [$block findNet scan_en]
[$enable_buffer findITerm X] connect $scan_enable
lassign [[[$block findBTerm scan_en] getBBox] ll] port_x port_y
$enable_buffer setLocation $port_x [expr {$port_y + [um 20]}]
$enable_buffer setPlacementStatus PLACED

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  # Port buffers sit at the scan ports and are legalized below.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set in_net [odb::dbNet_create $block scan_in_flop_$chain]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm X] connect $in_net
  lassign [[$in_port getBBox] ll] x y
  $in_buffer setLocation $x [expr {$y + [um 20]}]
  $in_buffer setPlacementStatus PLACED

  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [[$flop findITerm Q] getNet]
  }

  # The RTL ties each scan_out low until the chain reaches it.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  lassign [[$out_port getBBox] ll] x y
  $out_buffer setLocation $x [expr {$y + [um 20]}]
  $out_buffer setPlacementStatus PLACED
  puts "STITCH chain $chain [llength $flops] flops"
}

# CHAIN CHECKS
set stitched 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set names [lmap flop $flops {$flop getName}]
  set domain [expr {$chain == 0 ? "fe" : "eq"}]
  foreach flop $flops {
    if {[dict exists $fe_flops [$flop getName]] != ($domain eq "fe")} {
      error "chain $chain mixes clock domains at [$flop getName]"
    }
  }
  if {[string match *sync.stage1* [lindex $names end]]} {
    error "chain $chain ends on a synchronizer first stage"
  }
  if {![has_reset [lindex $flops end]]} {
    error "chain $chain ends on a flop without reset"
  }
  incr stitched [llength $flops]
}
if {$stitched != [llength $fe_list] + [llength $eq_list]} {
  error "$stitched flops stitched of [expr {[llength $fe_list] + [llength $eq_list]}]"
}

# SCAN ENABLE TREE AND CHAIN WIRES
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
global_connect

# CHAIN FILE
# Names are written as in the Verilog netlist, without the database's escapes.
set stream [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  puts $stream "chain $chain"
  puts $stream "scan_in scan_in\[$chain\]"
  foreach flop [lindex $chains $chain] {
    puts $stream "flop [string map {\\ {}} [$flop getName]]"
  }
  puts $stream "scan_out scan_out\[$chain\]"
}
close $stream

estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage 5_2_stitch
