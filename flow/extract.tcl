# Extraction of a routed database in a session of its own, since
# extract_parasitics drops the router's patches from the wires it reads, and a
# detailed route afterwards in the same session then stops on them (DRT-1010).
# The kit's rules and via resistances are used as at sign-off, and the
# capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one.
# ODB names the database, SPEF the prefix of the files written.
read_db $::env(ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set raw $::env(SPEF).spef
write_spef $raw
foreach corner {slow typ fast} scale {1.12 1 0.88} {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $raw > $::env(SPEF)_$corner.spef
}
puts "EXTRACT $raw"
