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

# PARTITION ANTENNAS
# The checker treats a partition output's diffusion as joined at every
# layer, but it joins only on the pin's own layer. Where the pin is on
# Metal4, the top's Metal2 and Metal3 wire to a gate is made before that
# join, so a diode is placed beside each gate that such a pin drives. A
# Metal2 output needs none: its diffusion joins before any top wire that
# reaches the gate.
#
# The checker leaves out the partition's own wire behind an input pin. The
# abstract gives that wire's metal area by layer, and its sum over the
# layers against the pin's gate area is the partition's share of the
# cumulative ratio (limit 200). Repair with its 10% margin holds the top's
# share to 180, so an input whose own share is at most 20 stays within 200
# without a diode, and every other input gets one.
set own_ratio_limit 20
proc partition_input_ratios {lef} {
  set ratios {}
  set file [open $lef]
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
      set metal 0.0
      set gate 0.0
    } elseif {$pin ne "" && [regexp {ANTENNAPARTIALMETALAREA ([0-9.]+)} $line -> area]} {
      set metal [expr {$metal + $area}]
    } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
      set gate [expr {max($gate, $area)}]
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
      if {$gate > 0} {
        dict set ratios $pin [expr {$metal / $gate}]
      }
      set pin ""
    }
  }
  close $file
  return $ratios
}

set lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */corr_link.lef]
set input_ratios [partition_input_ratios $lef]
set inputs_without_diode 0
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "partition_antenna_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  [[lindex [$mpin getGeometry] 0] getTechLayer] getName
}

foreach partition [macros_of corr_link] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $input_ratios $pin]} {
        error "the abstract gives no antenna values for input $pin"
      }
      if {[dict get $input_ratios $pin] <= $own_ratio_limit} {
        incr inputs_without_diode
        continue
      }
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
      continue
    }
    if {[pin_layer $iterm] eq "Metal2"} {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
        lassign [$gate getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "Placed $diodes diodes at the partitions' edges; $inputs_without_diode partition inputs need none."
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
