source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_repairs.tcl

# TIMING ROUND
# Runs three times, each on the previous round's extracted wires: as eco4
# after the design-rule round, as eco6 after the antenna round, and as eco7
# after eco6. The delay lines whose read paths miss
# setup get an early clock, design rules and then timing are repaired with
# a margin, port inputs get hold delay where their margin is thin, drivers
# still over their capacitance limit are repaired, and the changed nets are
# routed again. The finish stage extracts the result and reports its timing.
set before [start_eco_round]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "Extracted timing of %s: setup %.4f ns, hold %.4f ns" $::env(ECO_FROM) $setup $hold]

# EARLY DELAY-LINE CLOCKS
# The tree clocks the delay lines about 0.4 ns after the BIST and stage
# registers that capture their data, and the read takes 5.45 ns of the
# 7.52 ns period. Their inputs have several nanoseconds to spare.
# A delay line that an earlier round already clocks early has its clock
# buffer moved one level further up the tree.
foreach inst [macros] {
  if {[worst_output_slack $inst A_DOUT*] >= 0} {
    continue
  }
  set early [[[$inst findITerm A_CLK] getNet] getFirstOutput]
  if {$early ne "NULL" && [string match *_clock_buffer [[$early getInst] getName]]} {
    set input [[$early getInst] findITerm A]
    set above [[$input getNet] getFirstOutput]
    if {$above eq "NULL" || [[$above getInst] findITerm A] eq "NULL"} {
      puts "[$inst getName]: no clock buffer above [[$input getNet] getName]"
      continue
    }
    set net [[[$above getInst] findITerm A] getNet]
    $input disconnect
    $input connect $net
    puts "[$inst getName]: early clock buffer moved up to [$net getName]"
  } else {
    early_macro_clock $inst {A_CLK A_BIST_CLK} 2 sg13g2_buf_16
  }
}

# Design rules are repaired first: after repair_timing, repair_design
# failed to build a net's tree from the incremental global route
# (RSZ-0074) on the round after the clock-sink round. In the first release
# 1.1 build one register-file path ended 16 ps short at sign-off after
# this round had passed it unchanged, so it now always repairs with a
# margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup_margin 0.05 -hold_margin 0.02 -repair_tns 100 -verbose

# PORT HOLD
# The port budgets count from the register nearest the mean clock arrival,
# which sign-off picks in a session of one corner. With three corners in
# this session the flow read hold at the sample inputs 0.046 ns better than
# sign-off did (+0.021 against -0.025 ns at smp_i[2], second release 1.1
# build). A register that a data input reaches with less than 0.08 ns of
# hold at the fast corner gets a delay cell at its pin; the inputs have
# over 3 ns of setup to spare.
proc port_hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes fast \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input" && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

set delayed 0
foreach pin [port_hold_endpoints 0.08] {
  set name [get_full_name $pin]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name $::env(ECO_TO)_port_hold_$delayed -net_name $::env(ECO_TO)_port_hold_net_$delayed \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "$name: delay cell for port hold"
  incr delayed
}
puts "Gave $delayed registers a delay cell for port hold."

puts "Buffered [buffer_slow_macro_inputs 0.45 sg13g2_buf_4] delay-line inputs."
puts "Repaired [repair_capacitance_violators {slow typ fast} 0.2 sg13g2_buf_4] drivers over their capacitance limit."
finish_eco_round $before
