set corners {slow typ fast}
source flow/setup.tcl
set ::clock_tree_built 1

# ELECTRICAL ECO
# The last repair of the routed database, between the shift round (8_3_eco)
# and the final stage: every standard cell that drives a pin above 90% of its
# slew limit, or a load above 90% of its own capacitance limit, on the
# extraction of 8_3_eco, is sized up to the next drive of its family, or gets
# an sg13g2_buf_8 beside it that drives all its loads where its family has no
# larger drive. The ECO rounds judge slews only through repair_design, on
# estimated wires: on the release build a nand cell reached 2.532 ns of slew at
# the slow corner, over the Liberty's 2.507 ns, with no round left to see it.
# Only the touched nets are routed again.
set mode electrical
read_db $stage_dir/8_3_eco.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use [get_lib_cells [lmap c $dont_use_cells {string cat */ $c}]]
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_dir $report_dir/eco_electrical
file mkdir $eco_dir
set share 0.9

proc read_extraction {odb tag} {
  set prefix $::eco_dir/$tag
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
read_extraction $stage_dir/8_3_eco.odb before
report_slack before
report_check_types -max_slew -max_capacitance -violators

set cap_limits [dict create]
set cap_default 0.3
set cell ""
set lib_file [open $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach line [split [read $lib_file] \n] {
  if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
    set cap_default $value
  } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
  } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
    if {![dict exists $cap_limits $cell] || $value < [dict get $cap_limits $cell]} {
      dict set cap_limits $cell $value
    }
  }
}
close $lib_file
proc cap_limit {master} {
  if {[dict exists $::cap_limits $master]} {
    return [dict get $::cap_limits $master]
  }
  return $::cap_default
}

# DRIVERS OVER A SHARE OF THEIR LIMITS
# A design limit at the share of the smallest cell limit lists every pin that
# may be over; each driver is then judged against its own cell's limits.
proc violators {kind limit} {
  if {$kind eq "slew"} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set_max_transition 100 [current_design]
  } else {
    set_max_capacitance $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 4
    set text [sta::redirect_string_end]
    set_max_capacitance 100 [current_design]
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+([-0-9.]+)\s+\S+\s+\(VIOLATED\)} $line -> name value]} {
      lappend found $name $value
    }
  }
  return $found
}
set slew_limit 2.5074
set drivers [dict create]
foreach {name value} [violators slew [expr {$slew_limit * $share}]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  if {[sta::pin_direction $pin] ne "output"} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[sta::pin_direction $other] eq "output"} { set driver $other }
    }
    if {$driver eq ""} continue
    set pin $driver
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} continue
  dict set drivers [get_full_name $pin] [list $pin slew $value]
}
foreach {name value} [violators cap [expr {$cap_default * $share}]] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [sta::pin_direction $pin] ne "output"} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} continue
  if {$value <= [cap_limit [[$inst getMaster] getName]] * $share} continue
  dict set drivers [get_full_name $pin] [list $pin load $value]
}
puts "ECO electrical: [dict size $drivers] drivers over [expr {round($share * 100)}]% of a limit"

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
set before [signatures]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
global_route -start_incremental
set index 0
dict for {name entry} $drivers {
  lassign $entry pin kind value
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  set larger ""
  if {[regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    foreach candidate {2 3 4 8 16} {
      if {$candidate <= $drive || [lsearch -exact $dont_use_cells ${family}_$candidate] >= 0} continue
      if {[dict exists $cap_limits ${family}_$candidate]} {
        set larger [lindex [get_lib_cells */${family}_$candidate] 0]
        break
      }
    }
  }
  if {$larger ne ""} {
    replace_cell [get_cells [$inst getName]] $larger
    puts [format "ECO electrical %s %s %.3f: %s to %s" $name $kind $value $master [get_name $larger]]
  } else {
    set sta_net [get_nets -of_objects $pin]
    set loads {}
    foreach other [get_pins -of_objects $sta_net] {
      if {[sta::pin_direction $other] eq "input"} { lappend loads $other }
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer_name electrical_buffer_$index
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -net $sta_net -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "ECO electrical %s %s %.3f: %s" $name $kind $value $buffer_name]
    incr index
  }
}

proc legalize_and_route {locked before label} {
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {200 50}
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }
  # The legalizer can leave a new cell on a locked antenna diode. A second pass
  # with every cell free clears such overlaps; a cell it moves changes the
  # signatures of its nets, which are then routed again.
  detailed_placement -max_displacement {200 50}
  check_placement -verbose
  global_connect

  set after [signatures]
  set touched 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "ECO $label: $touched nets touched"

  global_route -end_incremental -congestion_report_file $::report_dir/${label}_congestion.rpt

  detailed_route -output_drc $::report_dir/${label}_drc.rpt -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route -output_drc $::report_dir/${label}_drc.rpt -verbose 1
  }
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  check_antennas -report_file $::report_dir/${label}_antennas.rpt
}
legalize_and_route $locked $before 8_4_eco
save_stage 8_4_eco
read_extraction $stage_dir/8_4_eco.odb after
report_slack after
report_check_types -max_slew -max_capacitance -violators
puts "ECO electrical after: [expr {[llength [violators slew $slew_limit]] / 2}] pins over the slew limit"
report_design_area
