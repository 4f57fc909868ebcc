source flow/setup.tcl
set ::clock_tree_built 1
set stage_dir build/eco/stages
set report_dir build/eco/reports
load_stage 2_repair

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTING
# Nets that kept their wires stay as they are, and the router completes the
# nets that the patch and the repair left with guides only.
detailed_route \
  -output_drc $report_dir/3_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route \
    -output_drc $report_dir/3_route_drc.rpt \
    -verbose 1
}
check_antennas -report_file $report_dir/3_route_antennas.rpt
report_design_area

save_stage 3_route
