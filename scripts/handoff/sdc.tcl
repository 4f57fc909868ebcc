foreach name {MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sdc: $name is not set"
  }
}

# ALL CORNERS
# The budgets' reference registers are chosen near the mean clock arrival at
# every corner, as at sign-off.
set corners {slow typ fast}
source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir $::env(STAGE_DIR)
}
set_thread_count 4
read_db $stage_dir/9_final.odb
foreach corner $corners {
  read_spef -corner $corner $stage_dir/9_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
write_sdc -no_timestamp $::env(OUT)
puts "SDC $::env(MODE) written"
