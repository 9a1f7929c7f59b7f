source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_repairs.tcl

# TIMING ROUND
# Runs after the design-rule round, on that round's extracted wires. Where
# setup is at least 0.02 ns and hold at least 0.005 ns, the database is
# saved unchanged. In the first release 1.1 build one register-file path
# ended 16 ps short at sign-off after this round; the margin keeps the
# rounds' own extraction from passing such a path. Otherwise
# the delay lines whose read paths miss setup get an early clock, design
# rules and then timing are repaired, and the changed nets are routed
# again. The finish stage extracts the result and reports its timing.
set before [start_eco_round]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "Extracted timing of %s: setup %.4f ns, hold %.4f ns" $::env(ECO_FROM) $setup $hold]

if {$setup >= 0.02 && $hold >= 0.005} {
  global_route -end_incremental
  puts "Timing passes, so the database is saved unchanged."
  set reports $::env(BUILD_DIR)/reports
  foreach report {summary.txt drc.rpt} {
    file copy -force $reports/$::env(ECO_FROM)_$report $reports/$::env(ECO_TO)_$report
  }
  save_stage $::env(ECO_TO)
} else {
  # EARLY DELAY-LINE CLOCKS
  # The tree clocks the delay lines about 0.4 ns after the BIST and stage
  # registers that capture their data, and the read takes 5.45 ns of the
  # 7.52 ns period. Their inputs have several nanoseconds to spare.
  foreach inst [macros] {
    if {[worst_output_slack $inst A_DOUT*] < 0} {
      early_macro_clock $inst {A_CLK A_BIST_CLK} 2 sg13g2_buf_16
    }
  }
  # Design rules are repaired first: after repair_timing, repair_design
  # failed to build a net's tree from the incremental global route
  # (RSZ-0074) on the round after the clock-sink round.
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup_margin 0.05 -hold_margin 0.02 -repair_tns 100 -verbose
  puts "Buffered [buffer_slow_macro_inputs 0.45 sg13g2_buf_4] delay-line inputs."
  finish_eco_round $before
}
