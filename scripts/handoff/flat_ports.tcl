foreach name {MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_ports: $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# FLAT TIMING
# The routed block with one corner, its SPEF and the constraints of the views.
# The port load is set before the first timing update: a load set after it did
# not reach the reduced parasitics of the port's net.
set corners [list $corner]
source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir $::env(STAGE_DIR)
}
set_thread_count 4
read_db $stage_dir/9_final.odb
read_spef $stage_dir/9_final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/views/load.sdc
read_sdc constraints/views/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT).sdc

# REFERENCE REGISTERS
# The budgets count from these clock pins, late for -max and early for -min.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  puts [format "REFERENCE %s %.4f %.4f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# MEAN CLOCK ARRIVALS
foreach clock [all_clocks] {
  puts [format "MEAN %s %.4f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

source scripts/handoff/ports.tcl

# ON-CHIP VARIATION
# The views are nominal. The same figures with sign-off's derates show how much
# the chip must allow for.
read_sdc constraints/views/derates.sdc
set port_label DERATED
source scripts/handoff/ports.tcl
