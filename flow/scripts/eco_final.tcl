source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_repairs.tcl

# LAST ECO ROUND
# The timing rounds end with hold repair, whose delay cells drove some SRAM
# inputs with edges over the SRAM tables' range (1.33 ns against 0.595 ns),
# and their reroute left a few slews over the limit. This round touches only
# design rules on the extracted wires: a buffer in front of each SRAM input
# slower than 0.45 ns (which adds delay on paths that needed hold), then
# slew and capacitance. It runs no setup repair.

# Nets over the slew limit at a corner whose driver is a standard cell, as
# driver pins. repair_design found such nets on single-size gates
# (a221oi_1, 2.89 ns against 2.51 ns) and repaired none of them. The report
# is parsed; a line that cannot be read stops the stage.
proc slow_nets {corner} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scenes $corner -digits 5
  set text [utl::redirectStringEnd]
  set drivers {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin |-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      error "unread line in the slew report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "$name: a port, left to its buffer"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isOutputSignal]} {
      set iterm [[$iterm getNet] getFirstOutput]
    }
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
  }
  return [dict values $drivers]
}

# Each such driver gets a buffer beside it that takes all its loads.
proc buffer_slow_nets {corners buffer_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set done {}
  foreach corner $corners {
    foreach iterm [slow_nets $corner] {
      set inst [$iterm getInst]
      if {[dict exists $done [$inst getName]]} {
        continue
      }
      dict set done [$inst getName] 1
      set loads [load_pins [$iterm getNet]]
      lassign [$inst getLocation] x y
      set name $::env(ECO_TO)_slow_net_[dict size $done]
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name ${name}_buffer \
        -net_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      puts "[$inst getName]/[[$iterm getMTerm] getName]: over the slew limit at $corner, buffered"
    }
  }
  return [dict size $done]
}

set before [start_eco_round]
puts "Buffered [buffer_slow_macro_inputs 0.45 sg13g2_buf_4] SRAM inputs."
repair_design -slew_margin 20 -cap_margin 20
puts "Buffered [buffer_slow_nets {slow typ fast} sg13g2_buf_4] nets over the slew limit."
puts "Repaired [repair_capacitance_violators {slow typ fast} 0.2 sg13g2_buf_4] drivers over their capacitance limit."
finish_eco_round $before
