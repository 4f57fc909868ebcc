set corners {slow typ fast}
source flow/setup.tcl
set ::clock_tree_built 1
set stage_dir build/eco/stages
set report_dir build/eco/reports
read_db $stage_dir/3_route.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc read_names {path} {
  set names [dict create]
  foreach line [split [string trim [read [open $path]]] \n] {
    dict set names [lindex [split $line " "] 0] 1
  }
  return $names
}
set eco_cells [read_names $report_dir/eco_cells.txt]
set touched_nets [read_names $report_dir/touched_nets.txt]

# EXTRACTED PARASITICS
# The routed wires are read as sign-off reads them, from flow/extract.tcl in a
# session of its own.
proc read_extraction {odb tag} {
  set prefix $::report_dir/$tag
  exec env ODB=$odb SPEF=$prefix openroad -exit -no_init -threads 8 flow/extract.tcl > $prefix.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
proc report_slack {label} {
  foreach corner $::corners {
    puts [format "SLACK %s %s setup WNS %.3f TNS %.2f hold WNS %.3f TNS %.2f" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
proc signatures {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}
read_extraction $stage_dir/3_route.odb routed
report_slack routed

# REPAIR
# Electrical limits are repaired on the nets that the ECO touched, setup by
# sizing the new cells, and hold by buffers on the touched nets. Start nets that
# the ECO left alone are dont_touch throughout, and start cells for the setup
# sizing.
remove_fillers
set before [signatures]
set present [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The routed database's wires already count as used, so the reserve that the
# 1.0 global route kept for detailed routing is left out here. With it, new nets
# in the crowded middle of the core went round it by up to 2.4 mm.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0
global_route -start_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
repair_design -slew_margin 10 -cap_margin 10
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -sequence "sizeup"

# The ECO's wires also reach start paths: a start net that lost a load to the
# sweep is routed again, and new wires and clock sinks sit beside old ones. Where
# setup still fails, the start cells on the failing paths may be sized up in
# place, and each one is listed in build/eco/reports/resized.txt.
if {[sta::worst_slack -max] < 0} {
  set failing [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
        dict set failing [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $failing {
    $inst setDoNotTouch 0
  }
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -sequence "sizeup"
}
set stream [open $report_dir/resized.txt a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_cells $name] && [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $stream "$name [dict get $masters $name] [[$inst getMaster] getName]"
  }
}
close $stream
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.03
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# LEGALIZATION AND ROUTING
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_cells $name] && [dict exists $present $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {400 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set after [signatures]
set touched 0
set stream [open $report_dir/touched_nets.txt a]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
  incr touched
}
close $stream
puts "ECO routed repair: $touched nets touched"
global_route -end_incremental -allow_congestion -verbose
set stream [open $report_dir/eco_cells.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]]} {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $stream

detailed_route -output_drc $report_dir/4_repair_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route -output_drc $report_dir/4_repair_drc.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/4_repair_antennas.rpt
save_stage 4_repair

read_extraction $stage_dir/4_repair.odb repaired
report_slack repaired
report_design_area
