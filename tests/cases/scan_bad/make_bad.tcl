# The reset pin of the ninth flop of chain 3 is taken off its reset net and
# joined to the output of the chain's fifth flop, so that flop is cleared
# whenever a 0 passes the fifth one during shift. The chain's wiring is
# unchanged: the trace must name the clearing flop, and the simulated shift of
# chain 3 must fail.
read_db $::env(ODB)
set block [ord::get_db_block]
set flops {}
set chain -1
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> number]} {
    set chain $number
  } elseif {$chain == 3 && [regexp {^flop (\S+)} $line -> name]} {
    # The database escapes the brackets of bus bits in instance names.
    lappend flops [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  }
}
close $file
if {[llength $flops] < 10} {
  error "chain 3 has [llength $flops] flops in $::env(CHAINS)"
}
set source [$block findInst [lindex $flops 4]]
set victim [$block findInst [lindex $flops 8]]
set reset [$victim findITerm RESET_B]
if {$source eq "NULL" || $victim eq "NULL" || $reset eq "NULL"} {
  error "chain 3 flops not found with a reset pin"
}
$reset disconnect
$reset connect [[$source findITerm Q] getNet]
puts "[$victim getName]/RESET_B now on [[[$source findITerm Q] getNet] getName]"

file mkdir build/flow/cases
write_db build/flow/cases/scan_bad.odb
