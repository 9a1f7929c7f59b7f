set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF)

proc give_up {message} {
  puts "error: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  return $path
}

# Runs a read command and fails on any warning it gives, because OpenSTA
# only warns about a missing cell, module or object and then goes on.
proc quietly {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    give_up "[lindex $args 0]: $message"
  }
  if {[regexp -line {^Warning.*$} $text warning]} {
    give_up "[lindex $args 0]: $warning"
  }
}

# LIBRARIES
# One corner a session. The kit gives the standard cells and SRAMs, the
# hand-off the partition's timing model.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top [expr {$design eq "dinard_corr"}]
set macros [expr {$top ? {RM_IHPSG13_1P_256x32_c2_bm_bist}
                       : {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}}]
switch $corner {
  slow { set cells slow_1p08V_125C; set memory slow_1p08V_125C }
  typ { set cells typ_1p20V_25C; set memory typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set memory fast_1p32V_m55C }
  default { give_up "no corner $corner" }
}
quietly read_liberty [need $platform/lib/sg13g2_stdcell_$cells.lib]
foreach macro $macros {
  quietly read_liberty [need $srams/lib/${macro}_$memory.lib]
}
if {$top} {
  quietly read_liberty [need $handoff/corr_link_$corner.lib]
}

# NETLIST
quietly read_verilog [need $handoff/$design.v]
quietly link_design $design

# PARASITICS
# A driver without parasitics is allowed only where its net has no load,
# which leaves the unread APB inputs and unconnected gate outputs.
quietly read_spef [need $handoff/${design}_$corner.spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "report_parasitic_annotation gave no count"
}
set loaded {}
set listed 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set name [string map {\\ {}} $name]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    give_up "unannotated driver $name not found"
  }
  if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  give_up "report_parasitic_annotation listed $listed of $unannotated unannotated drivers"
}
puts "$unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  give_up "[llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]"
}

# CONSTRAINTS
quietly read_sdc [need $handoff/${design}_$mode.sdc]
if {[llength [all_clocks]] == 0} {
  give_up "${design}_$mode.sdc defines no clock"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SLACK
foreach {kind word} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    give_up "no $word path was timed"
  }
  report_checks -path_delay $kind -group_path_count 1 -digits 4
  puts [format "SLACK %s %.6f" $word $slack]
}
