set corners {slow typ fast}
source flow/setup.tcl
set ::clock_tree_built 1
set stage_dir build/eco/stages
set report_dir build/eco/reports
load_stage 4_repair

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 9_final
write_def $stage_dir/9_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} $stage_dir/9_final.v

# EXTRACTED TIMING
exec env ODB=$stage_dir/9_final.odb SPEF=$stage_dir/9_final openroad -exit -no_init -threads 8 flow/extract.tcl > $report_dir/9_final_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $stage_dir/9_final_$corner.spef
}
set summary [open $report_dir/9_final.summary.rpt w]
foreach corner $corners {
  puts $summary [format "SLACK %s setup WNS %.3f TNS %.2f hold WNS %.3f TNS %.2f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $summary
puts [exec cat $report_dir/9_final.summary.rpt]
check_antennas -report_file $report_dir/9_final_antennas.rpt
report_design_area
