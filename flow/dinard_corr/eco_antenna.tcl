source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_repairs.tcl

# ANTENNA ROUND
# Each round's antenna repair adds a diode where a gate breaks a rule. One
# register input in the spine, at the end of a 257 um Metal2 wire, kept its
# violation (Metal2 ratio 234 against 200) through four diodes. A gate pin
# that still breaks a rule gets a sg13g2_buf_8 beside its cell: the long
# wire then ends on the buffer's input, whose gate is 3.2 times larger, and
# the pin on a short one. Drivers that the timing round's routing left over
# their capacitance limit are repaired here too (in the second release 1.1
# build sign-off found a register-file gate at 321 fF against 300 fF and a
# delay-line output at 65.4 fF against 64 fF after that round). Where no
# net breaks a rule and no driver its limit, the database is saved
# unchanged. The finish stage reads the timing after the route.
proc antenna_violators {report} {
  set found {}
  set pin ""
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$pin eq ""} {
        error "antenna report: a violation without its pin: $line"
      }
      if {[lsearch -exact $found $pin] < 0} {
        lappend found $pin
      }
    }
  }
  return $found
}

set before [start_eco_round]
set reports $::env(BUILD_DIR)/reports
check_antennas -report_file $reports/$::env(ECO_TO)_antenna_before.rpt
set pins [antenna_violators $reports/$::env(ECO_TO)_antenna_before.rpt]
set repaired [repair_capacitance_violators {slow typ fast} 0.2 sg13g2_buf_4]
puts "Repaired $repaired drivers over their capacitance limit."
if {![llength $pins] && $repaired == 0} {
  global_route -end_incremental
  puts "No net breaks an antenna rule, so the database is saved unchanged."
  foreach report {summary.txt drc.rpt} {
    file copy -force $reports/$::env(ECO_FROM)_$report $reports/$::env(ECO_TO)_$report
  }
  save_stage $::env(ECO_TO)
} else {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna report names $pin, which the database does not hold"
    }
    lassign [$inst getLocation] x y
    set name $::env(ECO_TO)_antenna_buffer_$count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta::find_pin $pin] \
      -buffer_name $name -net_name $::env(ECO_TO)_antenna_$count \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "$pin: buffered by $name"
    incr count
  }
  finish_eco_round $before
}
