foreach name {LEF LVS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract: $name is not set"
  }
}
read_db [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "build/flow/stages"}]/9_final.odb

# LAYOUT ABSTRACT
# Every layer that holds a shape is obstructed over the whole block. Nothing of
# the block is on TopMetal2, so that layer stays free for the chip grid.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# LVS NETLIST
write_verilog -include_pwr_gnd $::env(LVS)
puts "ABSTRACT written"
