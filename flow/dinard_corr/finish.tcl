source [file dirname [info script]]/../scripts/common.tcl

read_stage eco10
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set final $::env(BUILD_DIR)/final
file mkdir $final

# FILL
# Plain fill cells only, since the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply

# FIGURES
# Cells and utilization leave the fill cells out.
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set area [expr {$area / [$block getDbUnitsPerMicron] ** 2}]
set violations [regexp -all -line {^violation type} [exec cat $reports/eco10_drc.rpt]]

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v

# TIMING
# The kit's rules are nominal only; the slow corner is timed with 12% more
# capacitance and the fast one with 12% less, as in sign-off.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $final/final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $final/final_fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/final_$corner.spef
}
report_stage_timing $reports/final_timing.rpt
report_clock_skew > $reports/final_skew.rpt
set summary [open $reports/final_summary.txt w]
puts $summary [format "placed_cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($area + [macro_area]) / [core_area]}]]
puts $summary [format "router_violations %d" $violations]
foreach {name value} [stage_slacks] {
  puts $summary [format "%s %.3f" $name $value]
}
close $summary
puts [exec cat $reports/final_summary.txt]
