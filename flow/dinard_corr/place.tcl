source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/corner_rc.tcl
source [file dirname [info script]]/../scripts/scan.tcl
source [file dirname [info script]]/../scripts/top_scan.tcl
source [file dirname [info script]]/../scripts/top_figures.tcl

read_stage pdn
read_constraints
scale_corner_rc
set_routing
set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports

# MODULE GUIDES
# The placer's regions proved unusable here: it ignores the delay lines and
# their halos inside a region's box, and with several regions it diverged
# (GPL-0305). The guides from the floorplan therefore only seed placement. A
# first pass places freely, each guided module is then moved into its guide
# with its cells' order kept, and the second pass starts from there.
set guides {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  lappend guides [list [$box xMin] [$box xMax] [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

global_placement -density $::env(PLACE_DENSITY)

foreach guide $guides {
  lassign $guide left right insts
  set low [[$block getCoreArea] xMax]
  set high [[$block getCoreArea] xMin]
  foreach inst $insts {
    set x [lindex [$inst getLocation] 0]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  set scale [expr {double($right - $left) / max($high - $low, 1)}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$left + round(($x - $low) * $scale)}] $y
  }
}

# TIE CELLS
# Ties are merged before the timing-driven pass sets up the resizer, since
# cells deleted after that crashed repair_design.
foreach {cell port} [list {*}$::env(TIEHI_CELL_AND_PORT) {*}$::env(TIELO_CELL_AND_PORT)] {
  share_tie_cells $cell $port 8 $::env(TIE_REACH)
}

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -skip_initial_place \
  -timing_driven -routability_driven

# SCAN CHAINS
stitch_top_segments $::env(BUILD_DIR)/reports/scan_chains.txt
global_connect

# LEGALIZATION AND REPAIR
detailed_placement
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_supply
check_constraints

# TIMING AND FIGURES
# The partitions are timed by their views. The strips' utilization counts
# the top's own cells against the rows.
estimate_parasitics -placement
report_stage_timing $::env(BUILD_DIR)/reports/place_timing.rpt
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set row_area [expr {$row_area / [$block getDbUnitsPerMicron] ** 2}]
set summary [open $::env(BUILD_DIR)/reports/place_summary.txt w]
puts $summary [format "placed_cells %d" [placed_cells]]
puts $summary [format "cell_area_um2 %.0f" [cell_area]]
puts $summary [format "strip_utilization_pct %.1f" [expr {100 * [cell_area] / $row_area}]]
puts $summary [format "partition_input_slew_ns %.3f" [partition_input_slew]]
foreach {name value} [stage_slacks] {
  puts $summary [format "%s %.3f" $name $value]
}
close $summary
puts [exec cat $::env(BUILD_DIR)/reports/place_summary.txt]

save_stage place
