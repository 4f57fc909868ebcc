set corners slow
source flow/setup.tcl
set mode $::env(MODE)
read_db $stage_dir/5_1_global.odb
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
# Objects that match nothing show as STA warnings in the log, which make rejects.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report_dir/ci_$mode.check_setup.rpt
# Scan inputs stay unconnected until the chains are stitched, so they are counted
# apart. Any other finding fails.
set findings {}
set unstitched 0
foreach line [split [read [open $report_dir/ci_$mode.check_setup.rpt]] \n] {
  if {[regexp {^\s+(\S+)/(SCD|SCE)$} $line -> inst pin]} {
    set found [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst]]
    if {$found ne "NULL" && [[$found findITerm $pin] getNet] eq "NULL"} {
      incr unstitched
      continue
    }
  }
  # A reset synchronizer's first stage samples an asynchronous pin under a
  # maximum delay alone, which check_setup counts as unconstrained
  if {[regexp {^\s+\S+_reset_sync\.stage1\S*/D$} $line]} continue
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
  if {[string trim $line] ne ""} {
    lappend findings $line
  }
}
puts "ci_checks: $unstitched unstitched scan pins left out"
# The flow's own constraints leave the test pins free and unclocked on purpose,
# so only the signed-off modes are held to a clean check_setup.
if {[llength $findings] && $mode ne "flow"} {
  puts [join [lrange $findings 0 40] \n]
  error "check_setup found [llength $findings] problems in mode $mode"
}

# SUPPLIES
# Every supply pin is on its net, and each net's grid reaches every macro and row.
if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are not connected"
  }
  check_power_grid -net VDD -floorplanning
  check_power_grid -net VSS -floorplanning
}
puts "ci_checks: mode $mode clean"
