# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 8

# The SRAMs have no -40 C view; their -55 C one stands in at the fast corner.
set corner_suffix {
  slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_suffix $corner] cells macros
  read_liberty -corner $corner $platform_dir/lib/sg13g2_$cells.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$macros.lib
  }
}

# STAGE FILES
set stage_dir build/flow/stages
set report_dir build/flow/reports
file mkdir $stage_dir $report_dir

# ROUTING LAYERS
# Signals use Metal2 to TopMetal1. TopMetal2 belongs to the chip grid.
set min_routing_layer Metal2
set max_routing_layer TopMetal1

proc load_stage {name} {
  read_db $::stage_dir/$name.odb
  read_sdc constraints/flow.sdc
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
  # The platform keeps these out of mapping and repair. The RTL's own clock gates stay.
  set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc sram_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# SRAM REGISTERS
# A read capture register takes an SRAM output on its D pin through buffers,
# inverters and delay cells only. An access register reaches the SRAM's inputs
# through logic alone and no other SRAM's. Both belong to the unit that holds
# the SRAM, so that the tap file's save copies stay beside the update logic.
proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

proc is_register {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[pass_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[net_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc logic_sources {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    set inst [net_driver $current]
    if {$inst eq "" || [[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend pending [$input getNet]
      }
    }
  }
  return $found
}

proc macros_reached {register} {
  set found {}
  set pending {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend found $inst
      } elseif {![is_register $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc sram_registers {macro} {
  set unit [lindex [split [$macro getName] .] 0]
  set capture {}
  set candidates {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      foreach load [net_loads $net] {
        if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D" && [string match $unit.* [[$load getInst] getName]]} {
          lappend capture [$load getInst]
        }
      }
    } elseif {[$iterm isInputSignal] && ![string match *_CLK [[$iterm getMTerm] getName]]} {
      lappend candidates {*}[logic_sources $net]
    }
  }
  set access {}
  foreach register [lsort -unique $candidates] {
    if {[string match $unit.* [$register getName]] && [macros_reached $register] eq [list $macro]} {
      lappend access $register
    }
  }
  return [list [lsort -unique $capture] $access]
}

proc sram_pin_map {macro} {
  set pins [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      foreach load [net_loads $net] {
        dict lappend pins [$load getInst] $iterm
      }
    } elseif {[$iterm isInputSignal]} {
      foreach source [logic_sources $net] {
        dict lappend pins $source $iterm
      }
    }
  }
  return $pins
}
