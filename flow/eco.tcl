set corners {slow typ fast}
source flow/setup.tcl
set ::clock_tree_built 1

# ROUNDS
# The routed database is repaired in one round for each sign-off mode, with that
# mode's own constraints: func (8_route to 8_2_eco) for electrical limits, setup
# and hold, then shift (8_2_eco to 8_3_eco) for hold on the scan paths and the
# scan outputs.
set mode $::env(ECO_MODE)
set rounds {func {8_route 8_2_eco} shift {8_2_eco 8_3_eco}}
lassign [dict get $rounds $mode] input_stage output_stage
# A trial round can read and write another folder
if {[info exists ::env(ECO_STAGE_DIR)]} {
  set stage_dir $::env(ECO_STAGE_DIR)
  set report_dir $::env(ECO_STAGE_DIR)
}
read_db $stage_dir/$input_stage.odb
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use [get_lib_cells [lmap c $dont_use_cells {string cat */ $c}]]
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_dir $report_dir/eco_$mode
file mkdir $eco_dir

# EXTRACTED PARASITICS
# The repair reads the routed wires as sign-off does, from flow/extract.tcl in a
# session of its own.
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
read_extraction $stage_dir/$input_stage.odb before
report_slack before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# NET SIGNATURES
# A net whose pins change, move or change their cell's master loses its wires
# and is routed again.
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

# SRAM PINS
# repair_design sizes against wires that it estimates, and reads no SPEF, so it
# leaves long routed wires at SRAM pins near or over their limits, and the
# final routing of new cells can push a pin over. Each SRAM input whose slew
# is above a share of its limit gets a buffer beside it, and each SRAM output
# whose load is above that share of its limit a buffer that drives all its
# former loads. The limits are the SRAM views' own: 0.5952 ns of input slew and
# 0.064 pF on an output. A design limit at the share is set only while the
# violators are listed, since the tightest limit holds; a large one then leaves
# the views' limits in force again.
# A buffered output keeps its net's name and with it the parasitics read from
# the SPEF until the next extraction, so it would read as over its limit again
# and get a second buffer in series on the SRAM's read path: a pin is buffered
# once between extractions.
set sram_buffer_index 0
set sram_buffered [dict create]
proc sram_pin_violators {share} {
  set_max_transition [expr {0.5952 * $share}] [current_design]
  set_max_capacitance [expr {0.064 * $share}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  set macro_pins [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    dict set macro_pins $name $pin
  }
  return $macro_pins
}
proc buffer_sram_pins {share} {
  set macro_pins [sram_pin_violators $share]
  set inserted 0
  dict for {name pin} $macro_pins {
    if {[dict exists $::sram_buffered $name]} continue
    dict set ::sram_buffered $name 1
    incr inserted
    set iterm [sta::sta_to_db_pin $pin]
    set sta_net [get_nets -of_objects $pin]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[$iterm isInputSignal]} {
      set loads [list $pin]
    } else {
      set loads {}
      foreach other [get_pins -of_objects $sta_net] {
        if {[sta::pin_direction $other] eq "input" && [get_full_name $other] ne $name} {
          lappend loads $other
        }
      }
    }
    set name_base sram_pin_buffer_${::mode}_$::sram_buffer_index
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -net $sta_net -load_pins $loads \
      -location $location -buffer_name $name_base -net_name ${name_base}_net
    puts "ECO $name: $name_base"
    incr ::sram_buffer_index
  }
  return $inserted
}

# LOADS OF STANDARD CELLS
# repair_design judges loads on wires that it estimates, which read lower than
# the extracted ones (the slow corner's capacitance is scaled by 1.12), so on
# the route of 1e444a1 it left five long nets over the 0.3 pF limit of their
# X1 drivers at the slow corner, up to 0.353 pF (run closure). Each standard
# cell whose extracted load is above a share of its own limit is sized up to
# the next drive of its family, whose limit is twice as large; a cell without
# a larger drive gets a buffer beside it that drives all its loads. The
# limits are the slow Liberty's, the same at every corner.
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
set cap_buffer_index 0
proc repair_loads {share} {
  # The design limit below the smallest cell limit lists every pin that may be
  # over its share; each is then judged against its own cell's limit.
  set_max_capacitance [expr {$::cap_default * $share}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set_max_capacitance 100 [current_design]
  set sized 0
  set buffered 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+([-0-9.]+)\s+\S+\s+\(VIOLATED\)} $line -> name load]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst isFixed]} continue
    set limit [cap_limit $master]
    if {$load <= $limit * $share} continue
    set larger ""
    if {[regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
      foreach candidate {2 3 4 8 16} {
        if {$candidate <= $drive || [lsearch -exact $::dont_use_cells ${family}_$candidate] >= 0} continue
        set found [get_lib_cells -quiet */${family}_$candidate]
        if {$found ne "" && [cap_limit ${family}_$candidate] * $share >= $load} {
          set larger [lindex $found 0]
          break
        }
      }
    }
    if {$larger ne ""} {
      replace_cell [get_cells [$inst getName]] $larger
      puts [format "ECO load %s %.3f pF over %.2f of %.2f pF: %s to %s" $name $load $share $limit $master [get_name $larger]]
      incr sized
    } else {
      set sta_net [get_nets -of_objects $pin]
      set loads {}
      foreach other [get_pins -of_objects $sta_net] {
        if {[sta::pin_direction $other] eq "input"} {
          lappend loads $other
        }
      }
      lassign [$iterm getAvgXY] found x y
      set buffer_name load_buffer_${::mode}_$::cap_buffer_index
      insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -net $sta_net -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      puts [format "ECO load %s %.3f pF over %.2f of %.2f pF: %s" $name $load $share $limit $buffer_name]
      incr ::cap_buffer_index
      incr buffered
    }
  }
  puts "ECO loads over [expr {round($share * 100)}]% of their limit: $sized sized up, $buffered buffered"
  return [expr {$sized + $buffered}]
}
proc loads_over {share} {
  set_max_capacitance [expr {$::cap_default * $share}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set_max_capacitance 100 [current_design]
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+([-0-9.]+)\s+\S+\s+\(VIOLATED\)} $line -> name load]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {$load > [cap_limit [[$inst getMaster] getName]] * $share} {
      incr count
    }
  }
  return $count
}

# WEAK DRIVERS
# On the closure route the worst setup paths at the slow corner, from the
# engine's lane 0 to tap_store, spend 0.53 ns in one nand2_2, the largest
# drive of its family, that drives 0.126 pF of placement buffers spread over
# 420 um. repair_timing would buffer such a net, but its trees from the
# incremental global routes fail there (RSZ-0075), and sizing has nothing
# larger. A logic cell on a path under the given slack whose own delay is over
# a bound, and that has no larger drive, gets an sg13g2_buf_8 beside it that
# drives all its loads, one or many: on the route of bf4a595 the worst path
# ended in a nand3_1 that took 0.67 ns to drive one register 0.054 pF away.
set weak_buffer_index 0
proc has_larger_drive {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    return 0
  }
  foreach candidate {2 3 4 8 16} {
    if {$candidate > $drive && [lsearch -exact $::dont_use_cells ${family}_$candidate] < 0 \
        && [dict exists $::cap_limits ${family}_$candidate]} {
      return 1
    }
  }
  return 0
}
proc buffer_weak_drivers {slack_limit delay_limit} {
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $slack_limit -sort_by_slack] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm ""
      catch {set iterm [sta::sta_to_db_pin $pin]}
      if {$previous ne "" && [sta::pin_direction $pin] eq "output" && $iterm ne "" && $iterm ne "NULL"} {
        set delay [expr {$arrival - $previous}]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$delay > $delay_limit && ![[$inst getMaster] isBlock] && ![regexp {^sg13g2_(buf|inv|dly|clkbuf|clkinv)} $master] \
            && ![has_larger_drive $master]} {
          dict set drivers [get_full_name $pin] [list $pin $delay $master]
        }
      }
      set previous $arrival
    }
  }
  dict for {name entry} $drivers {
    lassign $entry pin delay master
    set sta_net [get_nets -of_objects $pin]
    set loads {}
    foreach other [get_pins -of_objects $sta_net] {
      if {[sta::pin_direction $other] eq "input"} {
        lappend loads $other
      }
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer_name weak_buffer_${::mode}_$::weak_buffer_index
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -net $sta_net -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "ECO weak driver %s (%s, %.3f ns, %d loads): %s" $name $master $delay [llength $loads] $buffer_name]
    incr ::weak_buffer_index
  }
  return [dict size $drivers]
}

# REPAIR
# Electrical limits first, then setup, then hold at every corner with a margin
# for what the final routing of the new cells adds.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
global_route -start_incremental
if {$mode eq "func"} {
  # CLOCK LEAVES
  # The tree builder places the last buffers of a small gated tree at the branch
  # points of its H-tree rather than at their registers. In the clean build of
  # commit 0b48029, 11 of the 16 last buffers of decoder.payload_clock stood 220 to
  # 380 um from the center of their five registers each. Five of those registers
  # saw 204 ps of slew at typ (sign-off limit 150 ps), and they were the latest of
  # clk_eq, 0.615 ns after the earliest at the slow corner (limit 0.6 ns). A buffer
  # in front of them (commit d616b18) cured the slew and added 27 ps to the skew.
  # Instead, each clock buffer that drives only register clock pins is moved to
  # the center of its registers when it stands more than 150 um from it, or more
  # than 60 um where one of its registers is above 90% of the slew limit at typ on
  # the extraction of 8_route. Its input wire grows as its output wire shrinks,
  # and then carries one pin instead of several at the end of a long wire. This
  # runs in the func round ahead of every repair, so that the round and its
  # later passes repair the setup and hold that the moves change.
  set clock_slew_limit 0.150
  proc clock_slew_violators {limit} {
    set found {}
    foreach pin [all_registers -clock_pins] {
      # slew_max is the worst over the corners, never below the typical one.
      if {[get_property $pin slew_max] <= $limit} continue
      sta::redirect_string_begin
      report_slews -scenes typ -digits 4 $pin
      set text [sta::redirect_string_end]
      if {![regexp {\^\s+([0-9.]+):([0-9.]+)\s+v\s+([0-9.]+):([0-9.]+)} $text -> a b c d]} {
        error "unparsed slew report for [get_full_name $pin]: $text"
      }
      set worst [tcl::mathfunc::max $a $b $c $d]
      if {$worst > $limit} {
        lappend found $pin $worst
      }
    }
    return $found
  }
  set slow_nets [dict create]
  set slow_pins [clock_slew_violators [expr {$clock_slew_limit * 0.9}]]
  foreach {pin value} $slow_pins {
    set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {![dict exists $slow_nets $net_name] || $value > [dict get $slow_nets $net_name]} {
      dict set slow_nets $net_name [format %.3f $value]
    }
  }
  puts "ECO clock leaves: [dict size $slow_nets] clock nets with a register clock pin over 90% of [expr {round($clock_slew_limit * 1000)}] ps at typ"
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        set loads 0
        break
      }
      # An SRAM clock pin on the net counts only where its slew is over.
      if {[[[$iterm getInst] getMaster] isBlock] && ![dict exists $slow_nets [$net getName]]} {
        set loads 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      incr loads
      incr sum_x $x
      incr sum_y $y
    }
    if {$loads == 0} continue
    set center_x [expr {$sum_x / $loads}]
    set center_y [expr {$sum_y / $loads}]
    lassign [$output getAvgXY] found out_x out_y
    set distance [ord::dbu_to_microns [expr {abs($center_x - $out_x) + abs($center_y - $out_y)}]]
    set slow [dict exists $slow_nets [$net getName]]
    if {$distance <= 150 && !($slow && $distance > 60)} {
      if {$slow} {
        puts [format "ECO clock leaves %s %s: %.0f um from its registers, left" [$inst getName] [dict get $slow_nets [$net getName]] $distance]
      }
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$center_x - $width / 2}] $center_y
    set locked [lsearch -all -inline -not -exact $locked $inst]
    puts [format "ECO clock leaves %s (%d registers%s): moved %.0f um to their center" [$inst getName] $loads \
      [expr {$slow ? ", slew [dict get $slow_nets [$net getName]] ns" : ""}] $distance]
    incr moved
  }
  puts "ECO clock leaves: $moved buffers moved"
  # A register over 90% of the limit on a net that also drives buffers, far
  # from the net's driver, joins the nearest leaf net below that net with fewer
  # than 8 loads, as its neighbours are clocked: in the build of 0fb3e69,
  # decoder.answer_left[1] hung 327 um from its driver, beside four leaf buffers
  # of its tree, with 157 ps of slew at typ.
  set hopped 0
  foreach {pin value} $slow_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= [um 60]} continue
    # An SRAM clock pin keeps its level, one above the register leaves, and
    # joins the sibling net whose driver stands nearest.
    set candidates {}
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {$parent ne "NULL"} {
        foreach load [$parent getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne [$driver getInst]} { lappend candidates $load }
        }
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend candidates $load }
      }
    }
    set best ""
    foreach load $candidates {
      set child [$load getInst]
      if {![string match sg13g2_buf_* [[$child getMaster] getName]]} continue
      set child_net [[$child findITerm X] getNet]
      if {$child_net eq "NULL"} continue
      set count 0
      foreach other [$child_net getITerms] {
        if {[$other isInputSignal]} { incr count }
      }
      if {$count >= 8} continue
      lassign [[$child findITerm X] getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $child_net]
      }
    }
    if {$best eq ""} {
      puts [format "ECO clock leaves %s %.3f: no net with room, left" [get_full_name $pin] $value]
      continue
    }
    lassign $best distance child_net
    if {$distance >= abs($pin_x - $driver_x) + abs($pin_y - $driver_y)} {
      puts [format "ECO clock leaves %s %.3f: no nearer net with room, left" [get_full_name $pin] $value]
      continue
    }
    $iterm disconnect
    $iterm connect $child_net
    puts [format "ECO clock leaves %s %.3f: from %s to %s, %.0f um from its driver" [get_full_name $pin] $value \
      [$net getName] [$child_net getName] [ord::dbu_to_microns $distance]]
    incr hopped
  }
  puts "ECO clock leaves: $hopped clock pins joined another net"
}
if {$mode eq "func"} {
  # The resizer counts antenna diodes as fanout, and sign-off does not: on a
  # net that antenna repair gave many diodes it inserted weak fanout buffers
  # whose routed wires then broke setup by 1.1 ns. The diodes leave their nets
  # during electrical repair and join the driver's net again after it.
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend diodes [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  foreach pair $diodes {
    lassign $pair iterm net
    $iterm connect $net
  }
  puts "ECO [llength $diodes] antenna diodes kept out of electrical repair"

  repair_loads 0.85
  buffer_sram_pins 0.85
  buffer_weak_drivers 0.05 0.3
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap
} else {
  repair_loads 0.85
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
# Hold buffers land at SRAM inputs too, on wires that are not routed yet.
buffer_sram_pins 0.85

# LEGALIZATION AND ROUTING
# Cells that were there before are locked, so only new and resized cells move.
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
legalize_and_route $locked $before $output_stage
save_stage $output_stage

# RESULT
read_extraction $stage_dir/$output_stage.odb after
report_slack after
report_check_types -max_slew -max_capacitance -max_fanout -violators

# LATER PASSES
# What the final wires still leave open is repaired again on their own
# extraction, in up to three more passes: SRAM pins over their limits get
# their buffers, and setup (func) or hold is repaired where it fails at any
# corner. On the route of 249e719 the first round ended 0.021 ns short of setup
# at the slow corner, on an SRAM read path that its new output buffer had
# lengthened. Only the nets that a pass touches are routed again.
proc worst {kind} {
  set worst ""
  foreach corner $::corners {
    set slack [sta::worst_slack $kind -corner $corner]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
for {set pass 2} {$pass <= 4} {incr pass} {
  set left [dict size [sram_pin_violators 1.0]]
  set loads_open [loads_over 0.95]
  set setup_open [expr {$mode eq "func" && [worst -max] < 0.0}]
  set hold_open [expr {[worst -min] < 0.0}]
  puts [format "ECO before pass %d: %d SRAM pins over their limits, %d cell loads over 95%% of theirs, setup WNS %.3f, hold WNS %.3f" \
    $pass $left $loads_open [worst -max] [worst -min]]
  if {!($left > 0 || $loads_open > 0 || $setup_open || $hold_open)} break
  set before [signatures]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set sram_buffered [dict create]
  buffer_sram_pins 0.95
  repair_loads 0.95
  # Sizing only: buffering here builds trees from the first pass's global
  # routes, and one that missed a pin stopped the pass (RSZ-0074).
  if {$setup_open} {
    buffer_weak_drivers 0.05 0.3
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap -sequence "sizeup"
  }
  if {$hold_open} {
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
  }
  legalize_and_route $locked $before ${output_stage}_pass$pass
  save_stage $output_stage
  read_extraction $stage_dir/$output_stage.odb after_pass$pass
  report_slack after_pass$pass
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {$mode eq "func"} {
  puts "ECO clock leaves at the end: [expr {[llength [clock_slew_violators $clock_slew_limit]] / 2}] register clock pins over [expr {round($clock_slew_limit * 1000)}] ps at typ"
}
puts [format "ECO at the end: %d SRAM pins over their limits, %d cell loads over theirs, setup WNS %.3f, hold WNS %.3f" \
  [dict size [sram_pin_violators 1.0]] [loads_over 1.0] [worst -max] [worst -min]]
report_design_area
