source flow/setup.tcl
set ::clock_tree_built 1
set start_odb build/flow/stages/9_final.odb
set start_chains build/flow/reports/scan_chains.txt
set stage_dir build/eco/stages
set report_dir build/eco/reports
file mkdir $stage_dir $report_dir

read_db $start_odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

# NET SIGNATURES
# A net whose pins change or move loses its wires and is routed again.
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

remove_fillers
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set before [signatures]
# The routed database's wires already count as used, so the reserve that the
# 1.0 global route kept for detailed routing is left out here. With it, new nets
# in the crowded middle of the core went round it by up to 2.4 mm.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0
global_route -start_incremental

# PATCH
# scripts/eco/cones.py lists the new registers, the gates of the changed cones
# and the register pins that move to them. Nets are found by name in this
# database; new:NAME is a net that the patch creates.
set patch [split [string trim [read [open build/eco/patch.txt]]] \n]
set new_nets [dict create]
set new_insts {}
set new_registers {}
set references [dict create]

foreach line $patch {
  set fields [split $line]
  switch [lindex $fields 0] {
    register {
      lassign $fields kind name master
      set scan_master [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master]
      set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
      set net [odb::dbNet_create $block [db_name [regsub {\$.*} $name {}]]]
      [$inst findITerm Q] connect $net
      dict set new_nets "$name/Q" $net
      dict set references $name [lrange $fields 3 end]
      lappend new_registers $inst
      lappend new_insts $inst
    }
    cell {
      lassign $fields kind name master pin output
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block $output]
      [$inst findITerm $pin] connect $net
      dict set new_nets $output $net
      lappend new_insts $inst
    }
  }
}

proc source_net {source} {
  lassign [split $source :] kind name
  if {$kind eq "new"} {
    return [dict get $::new_nets $name]
  }
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

set endpoints 0
set candidates {}
set moved_pins [dict create]
foreach line $patch {
  set fields [split $line]
  switch [lindex $fields 0] {
    connect {
      lassign $fields kind name pin source
      [[$block findInst $name] findITerm $pin] connect [source_net $source]
    }
    endpoint {
      lassign $fields kind name pin source
      set iterm [[find_inst $name] findITerm $pin]
      set left [$iterm getNet]
      if {$left ne "NULL"} {
        foreach other [$left getITerms] {
          if {[$other isOutputSignal]} {
            lappend candidates [[$other getInst] getName]
          }
        }
      }
      $iterm disconnect
      $iterm connect [source_net $source]
      dict set moved_pins "[[find_inst $name] getName]/$pin" 1
      incr endpoints
    }
  }
}
puts "ECO [llength $new_registers] registers and [expr {[llength $new_insts] - [llength $new_registers]}] gates added, $endpoints register pins moved"

# SWEEP
# Gates whose outputs no longer reach a pin are removed, starting from the
# drivers of the nets that the moved pins left, and antenna diodes go with
# their nets.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {sg13g2_*df*} [$master getName]] || [string match {sg13g2_*lgcp*} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [load_count $net] > 0} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
# The global router holds the nets that it must route again, so empty nets are
# destroyed only once it has finished.
set removed {}
set empty_nets {}
while {[llength $candidates]} {
  set inst [$block findInst [lindex $candidates end]]
  set candidates [lrange $candidates 0 end-1]
  if {$inst eq "NULL" || ![sweepable $inst]} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      lappend removed [list [[$iterm getInst] getName] sg13g2_antennanp]
      odb::dbInst_destroy [$iterm getInst]
    }
    lappend empty_nets [$net getName]
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
}
puts "ECO [llength $removed] cells swept"
set stream [open $report_dir/removed.txt w]
foreach item $removed {
  puts $stream [join $item]
}
close $stream

# PLACEMENT
# Each new cell starts at the mean of the cells that drive its inputs and the
# cells that its output drives, in a few rounds so that cells joined only to
# new cells follow. A gate that drives a start register's moved pin starts at
# that register, so that the long wires of a cone stay inside it and the last
# one is short. Every start cell is locked, and the legalizer moves the new
# cells into the free sites nearest their targets.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc neighbours {inst} {
  # The last gate of a cone stands at its register.
  set endpoints {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[dict exists $::moved_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]} {
        lappend endpoints [[$other getInst] getLocation]
      }
    }
  }
  if {[llength $endpoints]} {
    return $endpoints
  }
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      if {[$iterm isOutputSignal]} {
        set weight 1
      } elseif {[$other isOutputSignal]} {
        set weight 1
      } else {
        continue
      }
      for {set copy 0} {$copy < $weight} {incr copy} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set points [neighbours $inst]
    if {[llength $points] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "no placement target for [$inst getName]"
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {400 100}

# FANOUT AND START NETS
# The fanout limit is eight. A new net with more loads drives them through new
# buffers, in groups of up to eight by place. A start net that the patch gives
# loads far from its driver (over 50 um) or over the limit drives its new loads
# through a buffer beside the driver, hung on the shallowest net of its buffer
# tree that has room, so that the start wire and its driver's load barely change.
set fanout_limit 8
set buffer_master [$db findMaster sg13g2_buf_4]
set buffer_index 0
proc tree_depths {net} {
  set depths [dict create $net 0]
  set queue [list $net]
  while {[llength $queue] && [dict size $depths] < 200} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [dict exists $depths $output]} continue
      dict set depths $output [expr {[dict get $depths $current] + 1}]
      lappend queue $output
    }
  }
  return $depths
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}
proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
# A buffer on a start net stands beside that net's driver, so that the start
# path sees only a short stub and the new wire hangs on the new net.
proc driver_location {net fallback} {
  set driver [driver_of $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return $fallback
  }
  return [$driver getLocation]
}
proc buffer_loads {net iterms {place_at_driver 0}} {
  set sorted [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
  }}} $iterms]
  set groups [expr {([llength $sorted] + $::fanout_limit - 1) / $::fanout_limit}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  set buffers {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set name eco_fanout_$::buffer_index
    set buffer [odb::dbInst_create $::block $::buffer_master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [centroid $group] x y
    if {$place_at_driver} {
      lassign [driver_location $net [list $x $y]] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::new_nets ${name}_net $output
    lappend ::new_insts $buffer
    lappend buffers $buffer
    incr ::buffer_index
  }
  return $buffers
}
set new_inst_names [dict create]
foreach inst $new_insts {
  dict set new_inst_names [$inst getName] 1
}
set nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
proc far_loads {net iterms limit} {
  set driver [driver_of $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return 0
  }
  foreach iterm $iterms {
    if {[distance $driver [$iterm getInst]] > $limit} {
      return 1
    }
  }
  return 0
}
dict for {name net} $nets {
  set driver [driver_of $net]
  set is_new [expr {$driver ne "" && ![string match *dbBTerm* $driver] && [dict exists $new_inst_names [$driver getName]]}]
  if {$is_new && [load_count $net] <= $fanout_limit} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    if {$is_new || [dict exists $new_inst_names [$inst getName]] || [dict exists $moved_pins "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      lappend loads $iterm
    }
  }
  # A start net keeps its own loads and wires where the new loads are few and
  # near its driver. Otherwise they hang behind a buffer beside the driver.
  if {!$is_new && [load_count $net] <= $fanout_limit && ![far_loads $net $loads [um 50]]} continue
  if {$is_new} {
    set buffers [buffer_loads $net $loads]
    puts "ECO fanout of new net $name: [llength $loads] loads behind [llength $buffers] buffers"
    continue
  }
  # One group hangs on the tree directly, several behind a buffer of their own.
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  lassign [centroid $loads] x y
  set best ""
  dict for {candidate depth} [tree_depths $net] {
    set room [expr {$fanout_limit - [load_count $candidate]}]
    if {$candidate eq $net} {
      incr room [llength $loads]
    }
    if {$room < 1} continue
    set candidate_driver [driver_of $candidate]
    if {$candidate_driver eq "" || [string match *dbBTerm* $candidate_driver]} {
      set length 0
    } else {
      lassign [$candidate_driver getLocation] dx dy
      set length [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    if {$best eq "" || $depth < [lindex $best 0] || ($depth == [lindex $best 0] && $length < [lindex $best 1])} {
      set best [list $depth $length $candidate]
    }
  }
  if {$best eq ""} {
    error "no net of the buffer tree of $name has room for a new load"
  }
  set attach [lindex $best 2]
  if {$groups > 1} {
    set name_top eco_fanout_$buffer_index
    set top [odb::dbInst_create $block $buffer_master $name_top]
    set top_net [odb::dbNet_create $block ${name_top}_net]
    [$top findITerm A] connect $attach
    [$top findITerm X] connect $top_net
    $top setLocation {*}[driver_location $attach [list $x $y]]
    $top setPlacementStatus PLACED
    dict set new_nets ${name_top}_net $top_net
    lappend new_insts $top
    incr buffer_index
    set attach $top_net
  }
  set buffers [buffer_loads $attach $loads [expr {$groups == 1}]]
  puts "ECO fanout of $name: [llength $loads] new loads behind [llength $buffers] buffers on [[lindex $best 2] getName] (depth [lindex $best 0])"
}
detailed_placement -max_displacement {400 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCK AND RESET
# A new register joins the leaf clock net, among those of the registers that
# share its clock and reset in the new netlist, that has a pin nearest to it and
# room below the fanout limit, and the reset net chosen alike.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
# Distance from a cell to the nearest pin of a net, which the net's wire grows
# by when the cell joins it.
proc net_distance {inst net} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} continue
    set length [distance $inst $other]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  return $nearest
}
# Clock arrivals come from placement estimates of the routed tree.
estimate_parasitics -placement
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  return $::mean_arrival
}
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk_eq -cells] -filter "name == CLK"] {
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
    lappend arrivals $value
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "ECO mean clk_eq arrival %.3f ns over %d registers" $mean_arrival [llength $arrivals]]
foreach inst $new_registers {
  set name [string map {\\ {}} [$inst getName]]
  set clocks {}
  set resets {}
  foreach reference [dict get $references $name] {
    set other [$block findInst [db_name $reference]]
    if {$other eq "NULL"} continue
    foreach pin {CLK RESET_B} {
      set net [[$other findITerm $pin] getNet]
      set driver [driver_of $net]
      if {$driver eq "" || [string match *dbBTerm* $driver]} continue
      lappend [expr {$pin eq "CLK" ? "clocks" : "resets"}] [list [net_distance $inst $net] $net]
    }
  }
  # Among the leaves with room whose nearest pin is at most 60 um farther than
  # the nearest one's, the leaf whose sinks are clocked closest to the mean
  # register clock arrival wins, so that new registers that launch and capture
  # each other (the SWITCHES counter) sit on leaves of like latency.
  set clock ""
  set open {}
  foreach item [lsort -integer -index 0 $clocks] {
    if {[sink_count [lindex $item 1]] < $fanout_limit} {
      lappend open $item
    }
  }
  if {[llength $open]} {
    set reach [expr {[lindex $open 0 0] + [um 60]}]
    set best ""
    foreach item $open {
      lassign $item length net
      if {$length > $reach} break
      set offset [expr {abs([leaf_arrival $net] - $mean_arrival)}]
      if {$best eq "" || $offset < [lindex $best 0]} {
        set best [list $offset $net]
      }
    }
    set clock [lindex $best 1]
  }
  set reset ""
  foreach item [lsort -integer -index 0 $resets] {
    if {[load_count [lindex $item 1]] < $fanout_limit} {
      set reset [lindex $item 1]
      break
    }
  }
  if {$clock eq "" || $reset eq ""} {
    error "no clock or reset net with room for $name"
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm RESET_B] connect $reset
  puts "ECO $name on [$clock getName], reset [$reset getName]"
}

# SCAN
# A new register goes into the chain of its nearest clk_eq flop, between that
# flop and the next one, and never behind a synchronizer's first stage. The
# chain file of the start database is rewritten with it.
set chains {}
set chain {}
foreach line [split [string trim [read [open $start_chains]]] \n] {
  lassign $line kind value
  switch $kind {
    chain { set chain [list $value] }
    scan_in { lappend chain $value }
    flop { lappend chain $value }
    scan_out {
      lappend chain $value
      lappend chains $chain
    }
  }
}
proc scan_enable_near {inst} {
  set ranked {}
  foreach other [$::block getInsts] {
    if {![string match sg13g2_sdf* [[$other getMaster] getName]] || $other eq $inst} continue
    set net [[$other findITerm SCE] getNet]
    if {$net eq "NULL" || [load_count $net] >= $::fanout_limit} continue
    lappend ranked [list [distance $inst $other] $net]
  }
  return [lindex [lsort -integer -index 0 $ranked] 0 1]
}
foreach inst $new_registers {
  set name [string map {\\ {}} [$inst getName]]
  set best ""
  for {set index 1} {$index < [llength $chains]} {incr index} {
    set members [lindex $chains $index]
    # fields: number, scan_in, flops ..., scan_out
    for {set position 2} {$position < [llength $members] - 2} {incr position} {
      set flop [lindex $members $position]
      if {[string match *sync.stage1* $flop]} continue
      set other [$block findInst [db_name $flop]]
      if {$other eq "NULL"} continue
      set length [distance $inst $other]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $index $position]
      }
    }
  }
  lassign $best length index position
  set members [lindex $chains $index]
  set previous [find_inst [lindex $members $position]]
  set next [find_inst [lindex $members [expr {$position + 1}]]]
  set scan_data [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_data
  [$inst findITerm SCE] connect [scan_enable_near $inst]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  lset chains $index [linsert $members [expr {$position + 1}] $name]
  puts "ECO $name in chain [lindex $members 0] after [lindex $members $position]"
}
set stream [open $report_dir/scan_chains.txt w]
foreach members $chains {
  puts $stream "chain [lindex $members 0]"
  puts $stream "scan_in [lindex $members 1]"
  foreach flop [lrange $members 2 end-1] {
    puts $stream "flop $flop"
  }
  puts $stream "scan_out [lindex $members end]"
}
close $stream
global_connect

# GLOBAL ROUTE
# Only the nets whose pins changed or moved are routed again.
set after [signatures]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO $touched nets touched"
global_route -end_incremental -allow_congestion -verbose
foreach name $empty_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ECO CELLS
set stream [open $report_dir/eco_cells.txt w]
foreach inst $new_insts {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
set stream [open $report_dir/touched_nets.txt w]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    puts $stream $name
  }
}
close $stream
save_stage 1_patch

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "SLACK patch %s setup WNS %.3f TNS %.2f hold WNS %.3f TNS %.2f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
