source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/corner_rc.tcl
source [file dirname [info script]]/../scripts/top_figures.tcl

read_stage cts
set ::clock_tree_built 1
read_constraints
scale_corner_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# PARTITION AND SRAM ANTENNAS
# The router's antenna check and repair see a partition or an SRAM only
# through its abstract, so the wire inside the macro is not held within the
# limit together with the top's: the SRAM abstracts alone give an input's own
# wire up to 36% of the cumulative limit of 200, and the repair's margin is
# 10%. A diode is therefore placed wherever the two levels join, whatever the
# route: beside every partition input pin; beside every gate that a
# partition output drives, since the partition's own wire may reach its
# output pin from a higher metal and so join its driver only there; and
# beside every SRAM input pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set partitions [macros_of corr_link]
set input_diodes [add_pin_diodes [macro_signal_inputs $partitions] partition_antenna]
set gates {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ![$master isBlock] && $master ne $diode} {
        lappend gates $load
      }
    }
  }
}
set gate_diodes 0
foreach load $gates {
  set inst [odb::dbInst_create $block $diode "output_antenna_$gate_diodes"]
  [$inst findITerm A] connect [$load getNet]
  $inst setLocation {*}[[$load getInst] getLocation]
  $inst setPlacementStatus PLACED
  incr gate_diodes
}
puts "Placed $input_diodes diodes beside partition inputs and $gate_diodes beside gates that partition outputs drive."
add_sram_input_diodes
global_connect
detailed_placement
check_placement -verbose

# TOPMETAL1 TRACKS
# A TopMetal1 wire is 1.64 um wide with 1.64 um spacing, so wires on the
# floorplan's 2.28 um tracks collided. Its tracks are laid again 3.28 um
# apart, which global routing also counts as the layer's capacity.
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "TopMetal1"} {
    odb::dbTrackGrid_destroy $grid
  }
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ROUTING RESOURCES
# Every layer keeps the flow's adjustment of 0.3. Traffic between the spine's
# strips passes between the delay lines, and with Metal2 and Metal3 held back
# further (0.65 and 0.5) global routing took 26 extra passes and detoured a
# 175 um net to 0.76 pF (WNS -7.9 ns against -1.7 ns with 0.3).
set_routing

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/groute_timing.rpt

# REPAIR AFTER GLOBAL ROUTE
global_route -start_incremental
repair_design
# Buffer removal is left out, and the passes are bounded. With both, the
# repair removed and put back the same buffers in a 51-iteration cycle at
# -0.40 and -0.55 ns for 700 iterations, and the incremental global route
# after it stopped on an edge usage of 65,535 (GRT-0228). Extraction reads
# about 0.6 ns better than this stage, and the ECO rounds repair the rest.
repair_timing -setup_margin 0.0 -hold_margin 0.02 -repair_tns 100 -skip_buffer_removal -max_iterations 300 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ANTENNAS
# The partition's abstract gives each pin the gate and diffusion area behind
# it, so the check also judges the nets across its edge.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage_timing $reports/groute_repair_timing.rpt
set summary [open $reports/groute_summary.txt w]
puts $summary [format "partition_input_slew_ns %.3f" [partition_input_slew]]
close $summary
puts [exec cat $reports/groute_summary.txt]

# DETAILED ROUTE
# The markers are written every fourth pass, to see where a slow run stalls.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1

# Diodes added now cost another detailed route.
if {[repair_antennas]} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

save_stage route
