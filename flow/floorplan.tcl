source flow/setup.tcl
read_db build/flow/orfs/results/ihp-sg13g2/ikaite_eq/base/1_synth.odb
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ABC BUFFERS AND TIES
# Synthesis leaves one tie cell of each kind for the whole block.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie] 0]
}
remove_buffers

# OUTLINE
# The outline is frozen. Its derivation from the synthesized area at 54% is in the
# design specification, section Size and floorplan. The cell and macro areas are
# still measured for the floorplan check's utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])**2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width 1880.64
set core_height 1254.96
set margin_x 16.32
set margin_y 15.12
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "OUTLINE cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# TRACKS
# The platform's tracks miss the cells' grid on the lower five metals.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set left $margin_x
set bottom $margin_y
set right [expr {$margin_x + $core_width}]
set top [expr {$margin_y + $core_height}]
set center_x [expr {($left + $right) / 2}]
set center_y [expr {($bottom + $top) / 2}]
set halo 20.0

# Macros are snapped so that their pins meet the Metal2 tracks, which can move
# them up to one pitch right. Right-hand macros start one pitch further in.
set pitch 0.48
set east_edge [expr {$right - $pitch}]

lassign [sram_instances RM_IHPSG13_1P_256x64_c2_bm_bist] bank0 bank1 bank2 bank3
set plan [sram_instances RM_IHPSG13_1P_256x32_c2_bm_bist]
set fifo [sram_instances RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $plan] != 1 || [llength $fifo] != 1 || $bank3 eq ""} {
  error "expected four banks, one plan and one FIFO SRAM"
}
set bank_width [ord::dbu_to_microns [[$bank0 getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank0 getMaster] getHeight]]
set plan_height [ord::dbu_to_microns [[$plan getMaster] getHeight]]

# Every SRAM has its pins on its bottom edge, so R0 faces them south and MX north.
place_macro -macro_name [$bank0 getName] -location [list $left $bottom] -orientation MX
place_macro -macro_name [$bank1 getName] -location [list [expr {$east_edge - $bank_width}] $bottom] -orientation MX
place_macro -macro_name [$bank2 getName] -location [list $left [expr {$top - $bank_height}]] -orientation R0
place_macro -macro_name [$bank3 getName] -location [list [expr {$east_edge - $bank_width}] [expr {$top - $bank_height}]] -orientation R0
place_macro -macro_name [$fifo getName] -location [list $left $center_y] -orientation R0
# The plan stands 60 um below bank3's halo, which leaves bank3 the band for its
# capture and access registers (flow/global_place.tcl).
set plan_x [expr {$center_x + 2 * $halo}]
set plan_y [expr {$top - $bank_height - 2 * $halo - 60.0 - $plan_height}]
place_macro -macro_name [$plan getName] -location [list $plan_x $plan_y] -orientation R0
set north_span [list [expr {$left + $bank_width}] [expr {$right - $bank_width}]]
set south_span $north_span
set west_span [list [expr {$center_y - 200.0}] $center_y]
puts "FLOORPLAN corners"
set core [$block getCoreArea]
foreach inst [list $bank0 $bank1 $bank2 $bank3 $plan $fifo] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}

# The start area is kept with the design for the floorplan check.
odb::dbDoubleProperty_create $block start_cell_area $cell_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area

# KEEP-OUTS
# Rows are removed under each macro and its halo for the legalizer, and a hard
# blockage over each halo keeps the global placer out as well.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [list $bank0 $bank1 $bank2 $bank3 $plan $fifo] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [um $halo], [um $left])}] [expr {max([$box yMin] - [um $halo], [um $bottom])}] \
    [expr {min([$box xMax] + [um $halo], [um $right])}] [expr {min([$box yMax] + [um $halo], [um $top])}]
}

# PINS
# Each edge's ports are spread evenly over a span, in the order given.
proc place_edge {side span names} {
  set ports {}
  foreach name $names {
    set group {}
    foreach port [get_ports $name] {
      lappend group [get_name $port]
    }
    lappend ports {*}[lsort -dictionary $group]
  }
  lassign $span low high
  set step [expr {($high - $low) / ([llength $ports] + 1)}]
  set position $low
  foreach port $ports {
    set position [expr {$position + $step}]
    switch $side {
      north { place_pin -pin_name $port -layer Metal2 -location [list $position $::die_height] -pin_size {0.2 1.0} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer Metal2 -location [list $position 0] -pin_size {0.2 1.0} -force_to_die_boundary }
      west { place_pin -pin_name $port -layer Metal3 -location [list 0 $position] -pin_size {1.0 0.2} -force_to_die_boundary }
      east { place_pin -pin_name $port -layer Metal3 -location [list $::die_width $position] -pin_size {1.0 0.2} -force_to_die_boundary }
    }
  }
}
place_edge west $west_span {smp_tdata[*] smp_tuser[*] smp_tvalid smp_tready clk_fe fe_rst_n}
place_edge east [list [expr {$center_y - 60.0}] [expr {$center_y + 60.0}]] {sym_tdata[*] sym_tuser[*] sym_tvalid sym_tready}
place_edge north $north_span {cfg_in_tdata[*] cfg_in_tvalid cfg_in_tlast cfg_in_tready cfg_out_tdata[*] cfg_out_tvalid cfg_out_tlast cfg_out_tready dwell_strobe dwell_slot[*]}
place_edge south $south_span {scan_in[*] scan_en test_mode scan_clk clk_eq eq_rst_n scan_out[*]}

save_stage 2_floorplan
