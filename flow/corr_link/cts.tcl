source [file dirname [info script]]/../scripts/common.tcl

read_stage place
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# SRAM CLOCKS
# The tree builder gives the SRAMs a macro tree of their own, which clocked
# them 0.5 ns after the registers at global route, against their 5.6 ns read
# and their long input hold. Their clock pins leave the gated net while the
# tree is built and join a branch of the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [macros] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_clocks $inst $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most
# eight sinks. The always-on group and the root gate share the ungated net,
# and everything else hangs on the gate's own tree.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets \
  -dont_use_dummy_load
estimate_parasitics -placement
detailed_placement

# The net must lie behind the root gate.
proc behind_gate {net gate} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {$driver eq $gate} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# A branch one level above the leaves clocks the SRAM a buffer earlier than
# the registers, and takes it only within the fanout limit of 8.
proc nearest_branch {x y gate} {
  set best ""
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $sinks] > 6 || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      continue
    }
    set branch 1
    foreach sink $sinks {
      if {[$sink findITerm X] eq "NULL"} {
        set branch 0
        break
      }
      set below [[$sink findITerm X] getNet]
      foreach iterm [$below getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
          set branch 0
        }
      }
    }
    if {!$branch || ![behind_gate $net $gate]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set gate [$block findInst u_ctrl/u_gate/u_gate]
dict for {inst iterms} $sram_clocks {
  set box [[lindex $iterms 0] getBBox]
  set branch [nearest_branch [$box xMin] [$box yMin] $gate]
  foreach iterm $iterms {
    $iterm connect $branch
  }
  puts "[$inst getName] clocked from [$branch getName]"
}
estimate_parasitics -placement

# REGISTERS ON TRUNKS
source [file dirname [info script]]/../scripts/clock_trunks.tcl
move_trunk_registers
estimate_parasitics -placement

# REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists. Both corners are repaired, setup at the slow one and
# hold at the fast one.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup_margin 0.0 -hold_margin 0.03 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

# TIMING AND FIGURES
estimate_parasitics -placement
report_stage_timing $reports/cts_timing.rpt
report_clock_skew > $reports/cts_skew.rpt
set utilization [expr {100 * ([cell_area] + [macro_area]) / [core_area]}]
set summary [open $reports/cts_summary.txt w]
foreach {name value} [list placed_cells [placed_cells] cell_area_um2 [cell_area] \
    utilization_pct $utilization {*}[stage_slacks]] {
  puts $summary "$name [format %.3f $value]"
}
close $summary
puts [exec cat $reports/cts_summary.txt]

save_stage cts
