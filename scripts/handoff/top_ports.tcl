foreach name {LIB TOP SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_ports: $name is not set"
  }
}

# BLOCK AS A CELL
read_liberty $::env(LIB)
read_verilog $::env(TOP)
link_design ikaite_eq_top
read_sdc $::env(SDC)

source scripts/handoff/ports.tcl
