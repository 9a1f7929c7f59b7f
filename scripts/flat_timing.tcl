set corner $::env(CORNER)
set name flat_timing_$corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partitions {u_link0 u_link1 u_link2 u_link3}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc give_up {message} {
  puts "error: $message"
  puts "CHECK $::name FAIL unreadable 0.000ns"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  return $path
}

# LIBRARIES
# One corner a session, so that no view takes another corner's delays.
switch $corner {
  slow { set suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
  fast { set suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
  default { give_up "CORNER must be slow or fast, not $corner" }
}
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib]
foreach sram $srams {
  read_liberty [need $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib]
}

# NETLISTS
# The partition's netlist defines corr_link, so the four copies link as
# logic and no timing view of the partition is read.
read_verilog [need $::env(TOP_NETLIST)]
read_verilog [need $::env(LINK_NETLIST)]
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
# A development run before the top is placed names no top SPEF, and its
# result carries the word standin.
if {$::env(TOP_SPEF) eq "none"} {
  set name flat_timing_${corner}_standin
  puts "note: the top's own nets are not annotated"
} else {
  read_parasitics [need $::env(TOP_SPEF)]
}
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
if {[llength $loaded] > 0 && $::env(TOP_SPEF) ne "none"} {
  give_up "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc [need $::env(SDC)]} message]} {
  give_up "read_sdc: $message"
}
# A placed stand-in has no clock tree yet, so its clocks stay ideal.
if {$::env(TOP_SPEF) ne "none"} {
  set_propagated_clock [all_clocks]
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

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_checks -path_delay max -through [get_pins u_link*/*] -group_path_count 1
report_checks -path_delay min -through [get_pins u_link*/*] -group_path_count 1

puts [format "setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns at the %s corner" \
  $setup_wns $setup_tns $hold_wns $hold_tns $corner]
set worst [expr {min($setup_wns, $hold_wns)}]
puts [format "CHECK %s %s %.3fns 0.000ns" $name [expr {$worst >= 0 ? "PASS" : "FAIL"}] $worst]
exit [expr {$worst >= 0 ? 0 : 1}]
