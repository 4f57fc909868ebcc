# PORT FIGURES
# One line a port: the worst setup and hold slack of the paths through it and,
# for an output, the arrival on the worst path of each kind.
proc worst_path {port direction side} {
  set key [expr {$direction eq "output" ? "-to" : "-from"}]
  set worst ""
  foreach end [find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set points [get_property $end points]
      set worst [list $slack [get_property [lindex $points end] arrival]]
    }
  }
  if {$worst eq ""} {
    return {- -}
  }
  return [list [format %.4f [lindex $worst 0]] [format %.4f [lindex $worst 1]]]
}

if {![info exists port_label]} {
  set port_label PORT
}
set names {}
foreach object [concat [all_inputs] [all_outputs]] {
  lappend names [get_full_name $object]
}
foreach port [lsort -dictionary $names] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  lassign [worst_path $object $direction max] setup late
  lassign [worst_path $object $direction min] hold early
  if {$direction ne "output"} {
    set late "-"
    set early "-"
  }
  puts "$port_label $port $direction $setup $hold $late $early"
}
puts "$port_label DONE"
