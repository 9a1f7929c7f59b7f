source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_repairs.tcl

# TIMING ROUND
# Runs on the previous round's extracted wires: at the partition after the
# design-rule round, at the top three times after its last timing round. Where
# setup, hold and capacitance already pass, the database is saved unchanged
# and nothing is routed again. Otherwise what fails is repaired and the
# changed nets rerouted. The design-rule round's own reroute can push a net
# over its capacitance limit, since that round repairs what it reads before
# routing. The finish stage extracts the result and reports its timing.
# CAPACITANCE
# report_check_types with -violators missed an SRAM output 0.28 fF over its
# limit at the slow corner (64.28 against 64 fF), which the verbose report
# of the worst pin shows. So the worst pin of each corner is read, and
# repaired while it is over its limit: an SRAM output gets a buffer at the
# pin, a standard cell a stronger cell. A line that cannot be read stops the
# stage.
proc worst_capacitance_pin {corner} {
  utl::redirectStringBegin
  report_check_types -max_capacitance -scenes $corner -digits 5 -verbose
  set text [utl::redirectStringEnd]
  if {![regexp {Pin (\S+) } $text -> pin]} {
    return {}
  }
  if {![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)\s+-+\s+Slack\s+(-?[0-9.]+)} $text -> limit cap slack]} {
    error "unread capacitance report: $text"
  }
  if {$slack >= 0} {
    return {}
  }
  return [list $pin $limit $cap]
}

proc repair_worst_capacitance {corners buffer_cell} {
  set repaired 0
  foreach corner $corners {
    while {[set worst [worst_capacitance_pin $corner]] ne {}} {
      lassign $worst pin_name limit cap
      if {$repaired >= 20} {
        error "$pin_name still over its capacitance limit after $repaired repairs"
      }
      set pin [get_pins $pin_name]
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [load_pins [$iterm getNet]] \
          -buffer_name $::env(ECO_TO)_macro_output_buffer_$repaired -net_name $::env(ECO_TO)_macro_output_$repaired \
          -location [beside_pin $inst $iterm 8]
      } else {
        set stronger [stronger_cell [[$inst getMaster] getName] $limit $cap 0.2]
        if {$stronger eq ""} {
          error "$pin_name: no stronger cell than [[$inst getMaster] getName]"
        }
        replace_cell [get_cells -of_objects $pin] $stronger
      }
      puts [format "%s: %.2f fF against %.2f fF at %s, repaired" $pin_name [expr {$cap * 1000}] [expr {$limit * 1000}] $corner]
      incr repaired
    }
  }
  return $repaired
}

set before [start_eco_round]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set over 0
foreach corner {slow typ fast} {
  if {[worst_capacitance_pin $corner] ne {}} {
    incr over
  }
}
puts [format "Extracted timing of %s: setup %.4f ns, hold %.4f ns, %d corners with a pin over its capacitance limit" \
  $::env(ECO_FROM) $setup $hold $over]

if {$setup >= 0 && $hold >= 0 && $over == 0} {
  global_route -end_incremental
  puts "Timing passes, so the database is saved unchanged."
  set reports $::env(BUILD_DIR)/reports
  foreach report {summary.txt drc.rpt} {
    file copy -force $reports/$::env(ECO_FROM)_$report $reports/$::env(ECO_TO)_$report
  }
  save_stage $::env(ECO_TO)
} else {
  if {$setup < 0 || $hold < 0} {
    repair_timing -setup_margin 0.05 -hold_margin 0.02 -repair_tns 100 -verbose
  }
  puts "Repaired [repair_worst_capacitance {slow typ fast} sg13g2_buf_4] pins over their capacitance limit."
  finish_eco_round $before
}
