source flow/setup.tcl
set ::clock_tree_built 1
set stage_dir build/eco/stages
set report_dir build/eco/reports

read_db $stage_dir/1_patch.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set block [ord::get_db_block]

proc read_names {path} {
  set names [dict create]
  foreach line [split [string trim [read [open $path]]] \n] {
    # Names keep their backslashes, so they are not read as lists.
    dict set names [lindex [split $line " "] 0] 1
  }
  return $names
}
set eco_cells [read_names $report_dir/eco_cells.txt]
set touched_nets [read_names $report_dir/touched_nets.txt]

proc report_slack {label} {
  foreach corner {slow fast} {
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

# The routed database's wires already count as used, so the reserve that the
# 1.0 global route kept for detailed routing is left out here. With it, new nets
# in the crowded middle of the core went round it by up to 2.4 mm.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0
global_route -start_incremental

# The global routes of a database read back from disk cover only the nets that
# the patch routed, so timing here uses placement estimates for every net, as
# the 1.0 repair stage did.
estimate_parasitics -placement
report_slack "before repair"

# CONFINEMENT
# Every start net whose pins the patch left alone is dont_touch, so that the
# repair buffers only nets of the new cells. Start cells stay free to take a
# buffer in front of a pin, but are never resized: the setup repair sizes only
# new cells, which are the only ones it may change below.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set before [signatures]
set present [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc is_new {inst} {
  return [expr {[dict exists $::eco_cells [$inst getName]] || ![dict exists $::present [$inst getName]]}]
}

# ELECTRICAL LIMITS
# Slew, load and the fanout of eight on the touched nets, with the margins of
# the 1.0 repair. A start cell that drives a touched net may be sized here.
repair_design -slew_margin 20 -cap_margin 20

# HOLD
# The new registers' scan outputs reach the next flop of their chain directly.
# The margin is the 1.0 repair's.
repair_timing -hold -hold_margin 0.03

# SETUP
# Sizing only, on the new cells.
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -sequence "sizeup"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Start cells are locked, so only new and resized cells move.
set stream [open $report_dir/resized.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_new $inst] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $stream "$name [dict get $masters $name] [[$inst getMaster] getName]"
  }
}
close $stream
set locked {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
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
puts "ECO repair: $touched nets touched"
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/2_repair_congestion.rpt

# ECO CELLS
set stream [open $report_dir/eco_cells.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]]} {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $stream
save_stage 2_repair

estimate_parasitics -placement
report_slack "after repair"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -through [get_pins -of_objects [get_cells {eco_cell_* eco_fanout_*}]] -format full_clock_expanded -digits 3
report_design_area
