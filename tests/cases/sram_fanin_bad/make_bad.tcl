# Two clears in the fan-in of bank0's first address pin are made unsafe. The
# register one stage behind the address register takes its RESET_B from the
# eq_rst_n pin, and the address register takes its RESET_B from the clk_fe
# reset synchronizer. The address register alone would also trip sram_inputs,
# so the register behind it carries the case that only the fan-in rule sees.
read_db $::env(ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# First register met backwards from a net, breadth first through gates
proc register_behind {net {skip ""}} {
  set start [$net getName]
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set driver [driver_of $current]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[is_register $inst]} {
      if {$inst ne $skip} {
        return $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  error "no register behind net $start"
}

set bank ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set bank $inst
    break
  }
}
set address [register_behind [[$bank findITerm {A_ADDR[0]}] getNet]]
set behind [register_behind [[$address findITerm D] getNet] $address]

set fe_stage2 ""
foreach inst [$block getInsts] {
  if {[string match fe_reset_sync.stage2* [$inst getName]] && [is_register $inst]} {
    set fe_stage2 $inst
  }
}
if {$fe_stage2 eq ""} {
  error "no stage2 flop of fe_reset_sync"
}

foreach {register net} [list $behind [$block findNet eq_rst_n] $address [[$fe_stage2 findITerm Q] getNet]] {
  set clear [$register findITerm RESET_B]
  if {$clear eq "NULL" || $net eq "NULL"} {
    error "[$register getName] has no RESET_B, or its new source is missing"
  }
  $clear disconnect
  $clear connect $net
  puts "[$register getName] now has RESET_B on [$net getName]"
}

file mkdir build/flow/cases
write_db build/flow/cases/sram_fanin_bad.odb
