source [file dirname [info script]]/../scripts/common.tcl

set view $::env(VIEW)
set database $::env(VIEW_DB)
read_db $database

# ABSTRACT
# Every layer that holds a shape is obstructed whole, so the top reaches the
# partition only at its pins. The supply pins stay on TopMetal1.
# write_abstract_lef gives the pins no antenna values, and without them the
# top's antenna check passes every net into the partition. They are added
# from the partition's own cells and wires.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/corr_link.lef
  source [file dirname [info script]]/../scripts/pin_antenna.tcl
  write_pin_antennas $::env(BUILD_DIR)/corr_link.lef
  exit
}

# TIMING MODEL
# Exactly one corner is loaded in this session. With several, every view gets
# the slow clock-to-output, which hides hold at the top.
foreach lib $::env([string toupper $view]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints

# PARASITICS
# A routed database is extracted with the capacitance scaled for the corner,
# as sign-off does it.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $view]
if {[file tail $database] ne "final.odb"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(BUILD_DIR)/corr_link_$view.spef
  read_spef $::env(BUILD_DIR)/corr_link_$view.spef
}

# CLOCK EDGE
# The clock's source latency belongs to the top. An ideal edge at clk read
# the partition's insertion delay and clock-to-output arcs shorter than the
# flat netlist does, so clk takes the edge that gives the root clock buffer
# the flat netlist's slew.
set_clock_latency -source 0 [all_clocks]
set_input_transition [dict get $::env(VIEW_CLOCK_SLEW) $view] [get_ports clk]

set library $::env(BUILD_DIR)/corr_link_$view.lib
write_timing_model -library_name corr_link_$view -cell_name corr_link $library

# INPUT SLEW LIMIT
# The view's setup and hold are scalars taken with a sharp edge at each
# input, which hides what a slow edge costs the gates behind the pin. Every
# data input gets a max_transition, so that the top's repair keeps its edges
# within the range where the view holds.
set limit $::env(VIEW_INPUT_MAX_TRANSITION)
set lines {}
set pin ""
foreach line [split [exec cat $library] "\n"] {
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
  lappend lines $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "clk"} {
    lappend lines "${indent}max_transition : $limit;"
  }
}
set file [open $library w]
puts -nonewline $file [join $lines "\n"]
close $file
