foreach name {MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# ONE CORNER
# With several corners loaded, the fast view gets the slow corner's
# clock-to-output. LOAD_CORNERS exists only to write such a view for the bad
# case of the check.
set corners [list $corner]
if {[info exists ::env(LOAD_CORNERS)] && $::env(LOAD_CORNERS) ne ""} {
  set corners $::env(LOAD_CORNERS)
}
source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir $::env(STAGE_DIR)
}
set_thread_count 4
read_db $stage_dir/9_final.odb
foreach loaded $corners {
  read_spef -corner $loaded $stage_dir/9_final_$loaded.spef
}
set ::clock_tree_built 1
read_sdc constraints/views/$mode.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -scene $corner -library_name ikaite_eq_${mode}_$corner -cell_name ikaite_eq $::env(OUT)
puts "VIEWS $mode $corner written"
