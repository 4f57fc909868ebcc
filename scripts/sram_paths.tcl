set corners {slow}
source flow/setup.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  set box [$iterm getBBox]
  return [expr {([ord::dbu_to_microns [expr {abs($x - [$box xCenter])}]] + [ord::dbu_to_microns [expr {abs($y - [$box yCenter])}]])}]
}

proc worst {pins direction} {
  if {![llength $pins]} {
    return "-"
  }
  if {$direction eq "from"} {
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  }
  if {![llength $paths]} {
    return "-"
  }
  set path [lindex $paths 0]
  return [format "%.3f %s" [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

# READ AND ACCESS PATHS
# Slow corner, functional mode. Distances run from a register to the SRAM pin
# that it serves, in um along x and y.
puts [format "%-28s %8s %8s %8s %8s  %s" macro capture far access far "worst read path / worst input path (ns, endpoint)"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [sram_registers $inst] capture access
  set capture_far 0.0
  set access_far 0.0
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
      foreach load [net_loads $net] {
        if {[lsearch -exact $capture [$load getInst]] >= 0} {
          set capture_far [expr {max($capture_far, [distance [$load getInst] $iterm])}]
        }
      }
    } elseif {[$iterm isInputSignal] && ![string match *_CLK [[$iterm getMTerm] getName]]} {
      lappend inputs $pin
      foreach source [logic_sources $net] {
        if {[lsearch -exact $access $source] >= 0} {
          set access_far [expr {max($access_far, [distance $source $iterm])}]
        }
      }
    }
  }
  puts [format "%-28s %8d %8.0f %8d %8.0f  %s / %s" [$inst getName] [llength $capture] $capture_far \
    [llength $access] $access_far [worst $outputs from] [worst $inputs to]]
}
