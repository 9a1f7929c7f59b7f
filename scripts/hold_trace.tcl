# HOLD BUFFERS BY WHAT THEY SERVE
# Follows each chain of hold buffers of a database to the pins it ends on,
# and for chains that end on a scan input, back to the module of the flop
# that launches them. Names as in cell_growth.tcl.
read_db $::env(DB)
set hold_pattern {^hold[0-9]|^eco[0-9]*_hold|^(eco|eco2)_.*hold}

proc is_hold {inst} {
  global hold_pattern
  set name [lindex [split [string map {\\/ _} [$inst getName]] /] end]
  expr {![[$inst getMaster] isBlock] && [regexp $hold_pattern $name]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc end_kind {load} {
  set master [[$load getInst] getMaster]
  set pin [[$load getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match A_DIN* $pin] ? "sram_data" : "sram_other"}]
  }
  if {[$master isSequential]} {
    return [expr {$pin eq "SCD" ? "scan_input" : "data_input"}]
  }
  return logic
}

proc launch_module {inst} {
  for {set step 0} {$step < 100} {incr step} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    if {![is_hold $driver]} {
      return [lindex [split [$driver getName] /] 0]
    }
    set inst $driver
  }
  return unresolved
}

# TRACE
set total 0
set ends [dict create]
set scan_launch [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set kinds {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_hold [$load getInst]]} {
        lappend todo [$load getInst]
      } else {
        lappend kinds [end_kind $load]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend kinds port
    }
  }
  set kinds [lsort -unique $kinds]
  dict incr ends [join $kinds +]
  if {"scan_input" in $kinds} {
    dict incr scan_launch [regsub {^u_link[0-3]$} [launch_module $inst] u_linkN]
  }
}

# REPORT
puts "HOLD total $total"
foreach key [lsort [dict keys $ends]] {
  puts [format "HOLD ends %-40s %5d" $key [dict get $ends $key]]
}
foreach key [lsort [dict keys $scan_launch]] {
  puts [format "HOLD scan_launch %-32s %5d" $key [dict get $scan_launch $key]]
}
