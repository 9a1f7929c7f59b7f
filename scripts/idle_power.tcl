proc give_up {message} {
  puts "error: $message"
  exit 1
}

foreach name {DB SPEF VCD SCOPE SDC} {
  if {![info exists ::env($name)] || ($name ne "SCOPE" && ![file readable $::env($name)])} {
    give_up "cannot read $name [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
}

# DESIGN
read_db $::env(DB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Sign-off and the flow read the platform's copy of the cell library, which
# is an older revision than the kit's.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_*x*_c2_bm_bist_typ_1p20V_25C.lib] {
  read_liberty $lib
}
foreach lib [split $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} message]} {
  give_up "read_spef: $message"
}

# ACTIVITY
if {[catch {read_vcd -scope $::env(SCOPE) $::env(VCD)} message]} {
  give_up "read_vcd: $message"
}

report_activity_annotation

# POWER
# Standard cells are the total less macros and pads.
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
puts $report
foreach group {Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    give_up "report_power has no $group row"
  }
  set power($group) $total
}
puts "STDCELL_W [expr {$power(Total) - $power(Macro) - $power(Pad)}]"

# SPLIT BY INSTANCE
# Every standard cell's power goes to INSTANCES, which the script groups by
# unit. SRAMs and partitions are left out, as in the total above.
set cells {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {![string match RM_IHPSG13_* $reference] && $reference ne "corr_link"} {
    lappend cells $cell
  }
}
sta::redirect_file_begin $::env(INSTANCES)
report_power -instances $cells -digits 8
sta::redirect_file_end
