if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "check_sram_fanin: set ODB to a database of the design"
}

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(ODB)

# FUNCTIONAL MODE
# The constants drop the test-mode bypass of every reset synchronizer and the
# scan clock from the tree roots.
set_case_analysis 0 [get_ports {test_mode scan_en}]

proc startpoints {pin} {
  return [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
}

proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Clock, clear and set pins of a register, read once per cell from the timing
# arcs of its first instance.
proc register_pins {inst} {
  set cell [get_property $inst ref_name]
  if {[dict exists $::register_cells $cell]} {
    return [dict get $::register_cells $cell]
  }
  set clocks {}
  set asyncs {}
  set checked {}
  foreach pin [get_pins -of_objects $inst] {
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} continue
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set from [[$edge from_pin] port_name]
        switch -- [$edge role] {
          "Reg Clk to Q" { lappend clocks $from }
          "Reg Set/Clr" { lappend asyncs $from }
          setup { lappend checked [[$edge to_pin] port_name] }
        }
      }
      $edges finish
    }
  }
  set clocks [lsort -unique $clocks]
  set asyncs [lsort -unique $asyncs]
  set data [lsort -unique [lmap name $checked {expr {$name in $asyncs ? [continue] : $name}}]]
  dict set ::register_cells $cell [list $clocks $asyncs $data]
  return [list $clocks $asyncs $data]
}

proc live_asyncs {inst} {
  lassign [register_pins $inst] clocks asyncs
  return [lmap name $asyncs {
    set pin [$inst find_pin $name]
    expr {[is_constant $pin] ? [continue] : $pin}
  }]
}

# The scan input counts only while the scan enable is not held at 0.
proc data_pins {inst} {
  lassign [register_pins $inst] clocks asyncs data
  set shift_enable [$inst find_pin SCE]
  set shifting [expr {$shift_enable ne "NULL" && [sta::pin_sim_logic_value $shift_enable] ne "0"}]
  return [lmap name $data {
    set pin [$inst find_pin $name]
    expr {[is_constant $pin] || ($name eq "SCD" && !$shifting) ? [continue] : $pin}
  }]
}

proc is_macro {inst} {
  return [string match RM_IHPSG13_* [get_property $inst ref_name]]
}

proc is_register {inst} {
  return [expr {![is_macro $inst] && [llength [lindex [register_pins $inst] 0]]}]
}

# Clock roots are the ports reached backwards from the net on the clock pin,
# through buffers, clock gates and the clock muxes.
proc clock_roots {inst} {
  set clock_pin [$inst find_pin [lindex [register_pins $inst] 0 0]]
  set net [get_nets -of_objects $clock_pin]
  set name [get_full_name $net]
  if {![dict exists $::clock_root_of $name]} {
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      set roots [lmap port [get_ports -of_objects $net] {get_full_name $port}]
    } else {
      set roots [lsort -unique [lmap pin [startpoints $driver] {
        expr {[$pin is_top_level_port] ? [get_full_name $pin] : "[get_full_name [$pin instance]] (not a port)"}
      }]]
    }
    dict set ::clock_root_of $name $roots
  }
  return [dict get $::clock_root_of $name]
}

set register_cells [dict create]
set clock_root_of [dict create]

# SRAM PINS
set sram_pins {}
set constant_pins 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin direction] ne "input" || [string match *_CLK [$pin port_name]]} continue
    if {[get_nets -of_objects $pin] eq ""} continue
    if {[is_constant $pin]} {
      incr constant_pins
    } else {
      lappend sram_pins $pin
    }
  }
}

# FAN-IN
# Registers are followed through their data pins and through the sources of
# their live clears and sets.
set pending $sram_pins
set registers [dict create]
set offenders [dict create]
while {[llength $pending]} {
  set pending [lassign $pending pin]
  foreach source [startpoints $pin] {
    if {[$source is_top_level_port]} continue
    set inst [$source instance]
    set name [get_full_name $inst]
    if {[dict exists $registers $name] || [is_macro $inst]} continue
    if {![is_register $inst]} {
      dict lappend offenders $name "[get_property $inst ref_name] starts a path to [get_full_name $pin] and is no register"
      continue
    }
    dict set registers $name $inst
    lappend pending {*}[data_pins $inst] {*}[live_asyncs $inst]
  }
}

# ASYNCHRONOUS PINS
# A live clear or set must come, through gates only, from registers that share
# the clock of the register they clear. Such a source may have a clear of its
# own (the engine's window flush register has), since it is in the fan-in as
# well and its clear is held to the same rule, so every change still starts at
# an edge of that clock.
set async_pins 0
set causes [dict create]
set cleared_by [dict create]
dict for {name inst} $registers {
  foreach pin [live_asyncs $inst] {
    incr async_pins
    set pin_name [$pin port_name]
    set sources [startpoints $pin]
    if {[llength $sources] == 0} {
      dict lappend offenders $name "$pin_name is live but has no source"
    }
    foreach source $sources {
      if {[$source is_top_level_port]} {
        dict lappend offenders $name "$pin_name reached from input port [get_full_name $source]"
        dict incr causes "input port [get_full_name $source]"
        continue
      }
      set driver [$source instance]
      set driver_name [get_full_name $driver]
      if {[is_macro $driver] || ![is_register $driver]} {
        dict lappend offenders $name "$pin_name driven from $driver_name, which is no register"
      } elseif {[llength [live_asyncs $driver]] && ![dict exists $registers $driver_name]} {
        dict lappend offenders $name "$pin_name driven by $driver_name, whose own [join [lmap p [live_asyncs $driver] {$p port_name}] /] is not checked"
      } elseif {[clock_roots $driver] ne [clock_roots $inst]} {
        dict lappend offenders $name "$pin_name driven by $driver_name on [join [clock_roots $driver] /], not [join [clock_roots $inst] /]"
      } else {
        if {[llength [live_asyncs $driver]]} {
          dict lappend cleared_by $name [list $pin_name $driver_name]
        }
        continue
      }
      dict incr causes $driver_name
    }
  }
}

# A source with a clear of its own passes only if that clear passes, so a
# failure is carried down to every register that the source clears.
set changed 1
while {$changed} {
  set changed 0
  dict for {name sources} $cleared_by {
    if {[dict exists $offenders $name]} continue
    foreach entry $sources {
      lassign $entry pin_name driver_name
      if {[dict exists $offenders $driver_name]} {
        dict lappend offenders $name "$pin_name driven by $driver_name, whose own clear fails"
        dict incr causes $driver_name
        set changed 1
        break
      }
    }
  }
}

# INPUT PORTS ON CLEARS
# Outside the fan-in too, no input port may reach a clear or set in functional mode.
set other_pins 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $registers $name] || [is_macro $inst] || ![is_register $inst]} continue
  foreach pin [live_asyncs $inst] {
    incr other_pins
    foreach source [startpoints $pin] {
      if {[$source is_top_level_port]} {
        dict lappend offenders $name "[$pin port_name] reached from input port [get_full_name $source], outside the SRAM fan-in"
        dict incr causes "input port [get_full_name $source]"
      }
    }
  }
}

# VERDICT
puts "sram_fanin: [llength $sram_pins] SRAM input pins ($constant_pins more held constant), [dict size $registers] registers in their fan-in, $async_pins live asynchronous pins checked there, $other_pins outside"
if {[llength $sram_pins] == 0 || [dict size $registers] == 0} {
  puts "FAIL sram_fanin: no SRAM pin with a register in its fan-in was found"
  error "check_sram_fanin: nothing to check"
}
if {[dict size $offenders]} {
  # Registers that an input port reaches come first, since the rest follow from them
  set first {}
  set rest {}
  foreach name [lsort [dict keys $offenders]] {
    set reasons [lsort -unique [dict get $offenders $name]]
    if {[lsearch -glob $reasons "*input port*"] >= 0} {
      lappend first [list $name $reasons]
    } else {
      lappend rest [list $name $reasons]
    }
  }
  set max_listed 20
  foreach entry [lrange [concat $first $rest] 0 [expr {$max_listed - 1}]] {
    lassign $entry name reasons
    puts "  $name: [join $reasons {; }]"
  }
  dict for {source count} [lsort -stride 2 -index 1 -integer -decreasing $causes] {
    puts "  source $source: $count pins"
  }
  puts "FAIL sram_fanin: [dict size $offenders] registers with a clear or set that is not aligned to their own clock, [llength $first] of them reached from an input port"
  error "check_sram_fanin: failed"
}
puts "PASS sram_fanin: every clear and set in the fan-in comes from registers of its own clock"
