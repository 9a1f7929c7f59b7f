source [file dirname [info script]]/../scripts/common.tcl

read_stage eco4
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set final $::env(BUILD_DIR)/final
file mkdir $final

# Cell figures leave the fill out.
set cells [placed_cells]
set area [cell_area]
set utilization [expr {100 * ($area + [macro_area]) / [core_area]}]

# FILL
# Decap cells next to routed wires break Metal1 spacing, so only plain fill
# is used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply

# FINAL DATABASE
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v

# GDS
# KLayout finds the LEFs relative to the DEF, so its technology file is
# written beside it.
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $final/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $final --map-files $::env(PLATFORM_DIR)/sg13g2.map
set gds_files $::env(GDS_FILES)
foreach inst [macros] {
  lappend gds_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/[[$inst getMaster] getName].gds
}
file delete $final/final.gds
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$final/final.def \
  -rd in_files=[join [lsort -unique $gds_files]] -rd seal_file= -rd layer_map= \
  -rd out_file=$final/final.gds -rd tech_file=$final/klayout.lyt \
  -rm $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
if {![file exists $final/final.gds]} {
  error "KLayout wrote no GDS"
}

# PARASITICS
# As in the ECO, the slow and fast corners take 12% more and less
# capacitance than the kit's nominal rules.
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

# TIMING AND FIGURES
report_stage_timing $reports/final_timing.rpt
report_clock_skew > $reports/final_skew.rpt
set summary [open $reports/final_summary.txt w]
foreach {name value} [list placed_cells $cells cell_area_um2 $area utilization_pct $utilization \
    {*}[exec cat $reports/eco4_summary.txt] {*}[stage_slacks]] {
  puts $summary "$name [format %.3f $value]"
}
close $summary
puts [exec cat $reports/final_summary.txt]
