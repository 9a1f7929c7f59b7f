source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_repairs.tcl

# TIMING ROUND
# Runs after the design-rule round, on that round's extracted wires. Where
# setup, hold and capacitance already pass, the database is saved unchanged
# and nothing is routed again. Otherwise what fails is repaired and the
# changed nets rerouted. The design-rule round's own reroute can push a net
# over its capacitance limit, since that round repairs what it reads before
# routing. The finish stage extracts the result and reports its timing.
set before [start_eco_round]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set over 0
foreach corner {slow typ fast} {
  incr over [llength [capacitance_violators $corner]]
}
puts [format "Extracted timing of %s: setup %.4f ns, hold %.4f ns, %d pins over their capacitance limit" \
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
  puts "Repaired [repair_capacitance_violators {slow typ fast} 0.2 sg13g2_buf_4] drivers over their capacitance limit."
  finish_eco_round $before
}
