set corners {slow typ fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 8_4_eco
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# CLOCK SLEW ECO
# The tree builder hangs a few registers straight on upper tree nets, up to
# 700 um from their driver, where the clock-pin slew reached 217 ps at the
# typical corner. Each such register gets a buf_8 beside it. Every other cell is
# locked during legalization, so only the new buffers move and only the touched
# nets are routed again.
set far_registers {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  set has_buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      set has_buffers 1
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {!$has_buffers || $driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [um 150]} {
      lappend far_registers $iterm
    }
  }
}
puts "ECO [llength $far_registers] registers far out on upper clock nets"

if {[llength $far_registers]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  foreach iterm $far_registers {
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set buffer [odb::dbInst_create $block $buffer_master clock_slew_buffer_$index]
    set branch [odb::dbNet_create $block clock_slew_net_$index]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO [[$iterm getInst] getName] behind clock_slew_buffer_$index"
    incr index
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 9_final
write_def $stage_dir/9_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} $stage_dir/9_final.v

# EXTRACTED TIMING
# flow/extract.tcl extracts the saved database in a session of its own, as
# sign-off does. The unscaled SPEF is the final one.
exec env ODB=$stage_dir/9_final.odb SPEF=$stage_dir/9_final openroad -exit -no_init -threads 8 flow/extract.tcl > $report_dir/9_final_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $stage_dir/9_final_$corner.spef
}
set prefix $report_dir/9_final
set summary [open $prefix.summary.rpt w]
foreach corner $corners {
  puts $summary [format "SLACK %s setup WNS %.3f TNS %.2f hold WNS %.3f TNS %.2f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $summary
puts [exec cat $prefix.summary.rpt]
check_antennas -report_file $report_dir/9_final_antennas.rpt
report_design_area
