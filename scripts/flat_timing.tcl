set corner $::env(CORNER)
set mode $::env(MODE)
set name flat_timing_${corner}_$mode
set partitions {u_link0 u_link1 u_link2 u_link3}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc give_up {message} {
  puts "error: $message"
  puts "CHECK $::name FAIL unreadable"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  return $path
}

if {$mode ni {func shift}} {
  give_up "MODE must be func or shift, not $mode"
}

# LIBRARIES
# One corner a session, so that no view takes another corner's delays.
# Standard cells come from the ORFS platform, as in the flow, the partition's
# views and sign-off. The kit's libs.ref holds a later revision (0.1.4 against
# 0.1.3) with wider pin capacitance ranges and other tables, which read the
# register-file decode 0.19 ns slower.
switch $corner {
  slow { set suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
  fast { set suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
  default { give_up "CORNER must be slow or fast, not $corner" }
}
proc read_library {path} {
  if {[catch {read_liberty [need $path]} message]} {
    give_up "read_liberty $path: $message"
  }
}
read_library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
foreach sram $srams {
  read_library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}

# NETLISTS
# The partition's netlist defines corr_link, so the four copies link as
# logic and no timing view of the partition is read.
foreach netlist [list $::env(TOP_NETLIST) $::env(LINK_NETLIST)] {
  if {[catch {read_verilog [need $netlist]} message]} {
    give_up "read_verilog $netlist: $message"
  }
}
if {[catch {link_design dinard_corr} message]} {
  give_up "link_design: $message"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "corr_link"} {
    give_up "$instance is not a corr_link in the linked design"
  }
}

# PARASITICS
# Every net must be annotated, so a SPEF that names no net or misses part of
# the design fails here rather than timing it as ideal wires.
proc read_parasitics {args} {
  if {[catch {read_spef {*}$args} message]} {
    give_up "read_spef $args: $message"
  }
}
read_parasitics [need $::env(TOP_SPEF)]
foreach instance $partitions {
  read_parasitics -path $instance [need $::env(LINK_SPEF)]
}

# A driver whose net has no load has no wire to annotate: the APB inputs
# that the design leaves unread, and gates whose outputs synthesis left
# unconnected. Every other unannotated driver stops the check.
proc has_load {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {[get_ports -quiet $pattern] ne ""} {
    set net [get_nets -quiet $pattern]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
  }
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "report_parasitic_annotation gave no count: $annotation"
}
set loaded {}
set unloaded 0
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
  set driver [string map {\\ {}} [string trim $line]]
  if {$driver eq "" || [string match "Found *" $driver]} {
    continue
  }
  if {[has_load $driver]} {
    lappend loaded $driver
  } else {
    incr unloaded
  }
}
if {$unloaded + [llength $loaded] != $unannotated} {
  give_up "read [expr {$unloaded + [llength $loaded]}] of $unannotated unannotated drivers"
}
puts "$unannotated drivers without parasitics, $unloaded of them on nets with no load"
if {[llength $loaded] > 0} {
  give_up "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}

# CONSTRAINTS
# The SDC takes its mode from SIGNOFF_MODE. Its port budgets are set against
# the mean clock arrival of the registers that the top's own session sees,
# where the partitions and the SRAMs are macros. Their clock inputs are held
# at 0 while the SDC is read, so that the flat session takes the same
# reference registers. Counted in, the partitions' registers moved the
# reference of clk, which cut the sample inputs' hold by 0.12 ns at the slow
# corner and 0.024 ns at the fast one.
set macro_clocks {}
foreach instance $partitions {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {[get_property $pin direction] eq "input"} {
      lappend macro_clocks $pin
    }
  }
}
foreach pin [get_pins -quiet -hierarchical */A_CLK] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $srams} {
    lappend macro_clocks $pin
  }
}
if {[llength $macro_clocks] < [llength $partitions] + 4} {
  give_up "found [llength $macro_clocks] clock inputs of partitions and SRAMs"
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set_case_analysis 0 $macro_clocks
if {[catch {read_sdc [need $::env(SDC)]} message]} {
  give_up "read_sdc: $message"
}
unset_case_analysis $macro_clocks
foreach clock {clk apb_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    give_up "the SDC defines no clock $clock"
  }
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    give_up "the SDC took [llength $chosen] reference registers for $clock"
  }
  puts "port budgets of $clock against [string range [lindex $chosen 0] [string length $clock,] end]"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A register that no clock reaches has no check at all, so every unclocked
# clock pin of a register stops the run unless the mode ties it.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  give_up "[llength $unclocked] register clock pins see no clock, first [lindex $unclocked 0]"
}

# SLACK
proc slack_of {kind} {
  set value [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    give_up "no $kind path was timed"
  }
  return $value
}

set setup_wns [slack_of max]
set hold_wns [slack_of min]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

foreach kind {max min} {
  report_checks -path_delay $kind -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 4
  report_checks -path_delay $kind -through [get_pins u_link*/*] -group_path_count 1 -digits 4
}

puts [format "setup WNS %.4f ns TNS %.4f ns, hold WNS %.4f ns TNS %.4f ns at the %s corner in %s" \
  $setup_wns $setup_tns $hold_wns $hold_tns $corner $mode]
set worst [expr {min($setup_wns, $hold_wns)}]
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "CHECK %s %s %.4fns setup %.4fns hold %.4fns" $name $verdict $worst $setup_wns $hold_wns]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
