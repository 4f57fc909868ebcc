source flow/setup.tcl
source eco/held_wires.tcl
set ::clock_tree_built 1
set stage_dir build/eco/stages
set report_dir build/eco/reports
load_stage 2_repair

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTING
# Nets that kept their wires are held (eco/held_wires.tcl), and the router
# completes only the nets that the patch and the repair left with guides, and
# those held nets that still conflict with them after a first pass.
file delete $report_dir/3_route_released.txt
route_with_held_wires [ord::get_db_block] $report_dir/3_route_drc.rpt $report_dir/3_route_released.txt

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  route_with_held_wires [ord::get_db_block] $report_dir/3_route_drc.rpt $report_dir/3_route_released.txt
}
check_antennas -report_file $report_dir/3_route_antennas.rpt
report_design_area

save_stage 3_route
