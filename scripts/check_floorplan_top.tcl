source [file dirname [info script]]/../flow/scripts/common.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Prints a PASS line with the detail, or a FAIL line with the first faults.
proc result {name faults detail} {
  global failures
  if {[llength $faults]} {
    puts [format "FAIL %-14s %s" $name [join [lrange $faults 0 4] ", "]]
    incr failures
  } else {
    puts [format "PASS %-14s %s" $name $detail]
  }
}

proc microns {value} {
  return [ord::dbu_to_microns [expr {round($value)}]]
}

# The signal pins of a macro instance, as boxes in the die's frame.
proc signal_pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend boxes [$iterm getBBox]
    }
  }
  return $boxes
}

# SPINE
# The spine is the band of rows. Its edges are those of the lowest and the
# highest row.
set spine_bottom [$die yMax]
set spine_top [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
  set spine_top [expr {max($spine_top, [$box yMax])}]
}
if {$spine_top <= $spine_bottom} {
  result spine {"the database has no rows"} ""
  exit 1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# PARTITIONS
# Lower row R0, u_link0 west of u_link2. Upper row MX, u_link1 west of
# u_link3. Each partition's signal pins lie on its edge that faces the spine,
# less than two rows from it: the spine's outer rails need a gap.
set faults {}
set partitions [dict create]
foreach {name orient row column} {u_link0 R0 lower west u_link2 R0 lower east u_link1 MX upper west u_link3 MX upper east} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "corr_link"} {
    lappend faults "$name is not a corr_link"
    continue
  }
  dict set partitions $name [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$inst getOrient] ne $orient} {
    lappend faults "$name is [$inst getOrient], not $orient"
  }
  set box [$inst getBBox]
  if {$row eq "lower"} {
    set facing [$box yMax]
    if {$facing > $spine_bottom || $spine_bottom - $facing >= 2 * $row_height} {
      lappend faults "$name does not meet the spine from below"
    }
  } else {
    set facing [$box yMin]
    if {$facing < $spine_top || $facing - $spine_top >= 2 * $row_height} {
      lappend faults "$name does not meet the spine from above"
    }
  }
  foreach pin [signal_pin_boxes $inst] {
    if {abs(([$pin yMin] + [$pin yMax]) / 2 - $facing) > 2 * $dbu} {
      lappend faults "$name has pins off its spine edge"
      break
    }
  }
}
if {[dict size $partitions] == 4} {
  foreach {west east} {u_link0 u_link2 u_link1 u_link3} {
    if {[[dict get $partitions $west] xMax] > [[dict get $partitions $east] xMin]} {
      lappend faults "$west is not west of $east"
    }
  }
  foreach {lower upper} {u_link0 u_link1 u_link2 u_link3} {
    if {[[dict get $partitions $lower] xMin] != [[dict get $partitions $upper] xMin]} {
      lappend faults "$lower and $upper are not in one column"
    }
  }
}
result partitions $faults "lower row R0, upper row MX, port edges on the spine"

# CHANNELS
set faults {}
set widths {}
if {[dict size $partitions] == 4} {
  foreach {west east} {u_link0 u_link2 u_link1 u_link3} {
    set gap [microns [expr {[[dict get $partitions $east] xMin] - [[dict get $partitions $west] xMax]}]]
    lappend widths [format "%.2f" $gap]
    if {$gap > 30.0 || $gap <= 0} {
      lappend faults [format "the channel between %s and %s is %.2f um" $west $east $gap]
    }
  }
}
result channels $faults "[join $widths { and }] um, at most 30 um"

# DELAY LINES
# One row in the spine, west to east in stage order, 80 um apart, with the
# pins of stages 0 and 2 facing south and those of stages 1 and 3 north.
set faults {}
set delay_lines {}
foreach inst [macros_of $::env(DELAY_LINE)] {
  regexp {[0-9]+} [$inst getName] stage
  lappend delay_lines [list [[$inst getBBox] xMin] $stage $inst]
}
set delay_lines [lsort -integer -index 0 $delay_lines]
set stages [lmap entry $delay_lines {lindex $entry 1}]
if {$stages ne {0 1 2 3}} {
  lappend faults "west to east the stages are {$stages}"
}
set gaps {}
set previous ""
foreach entry $delay_lines {
  lassign $entry x stage inst
  set box [$inst getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    lappend faults "[$inst getName] is outside the spine"
  }
  if {$previous ne ""} {
    if {[$box yMin] != [$previous yMin]} {
      lappend faults "[$inst getName] is out of the row"
    }
    set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
    lappend gaps [format "%.1f" $gap]
    if {abs($gap - 2 * $::env(DELAY_HALO)) > 1.0} {
      lappend faults [format "[$inst getName] is %.1f um from its neighbour" $gap]
    }
  }
  set facing [expr {$stage % 2 ? [$box yMax] : [$box yMin]}]
  foreach pin [signal_pin_boxes $inst] {
    if {abs(([$pin yMin] + [$pin yMax]) / 2 - $facing) > 1 * $dbu} {
      lappend faults "the pins of stage $stage do not face its link"
      break
    }
  }
  set previous $box
}
set halo [ord::microns_to_dbu $::env(DELAY_HALO)]
foreach entry $delay_lines {
  set box [[lindex $entry 2] getBBox]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {![[$inst getMaster] isBlock]
        && [$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend faults "[$inst getName] lies in the halo of stage [lindex $entry 1]"
      break
    }
  }
}
result delay_lines $faults "stages 0 to 3 west to east, [join $gaps {, }] um apart, pins toward their links, halos clear"

# PINS
# Samples, APB, test, clocks and resets on the west edge at the spine, the
# residual on the east edge at the spine.
set faults {}
set west_pins [ports_like {clk rst_n apb_clk apb_rst_n smp_* apb_p* scan_en test_mode scan_in* scan_out*}]
set east_pins [ports_like {res_*}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {$name in $west_pins} {
    set edge [$die xMin]
    set x [$box xMin]
  } elseif {$name in $east_pins} {
    set edge [$die xMax]
    set x [$box xMax]
  } else {
    lappend faults "$name belongs to neither side"
    continue
  }
  if {$x != $edge} {
    lappend faults "$name is not on its edge"
  }
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    lappend faults "$name is beside a partition, not the spine"
  }
}
if {$signal_ports != [llength $west_pins] + [llength $east_pins]} {
  lappend faults "$signal_ports signal ports against [llength $west_pins] west and [llength $east_pins] east"
}
result pins $faults "[llength $west_pins] on the west edge and [llength $east_pins] on the east edge, all at the spine"

# ROUTING LAYERS
# Signals go up to TopMetal1, and TopMetal2 carries power alone.
set tech [ord::get_db_tech]
set faults {}
set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$lowest eq "NULL" || $highest eq "NULL"} {
  lappend faults "the database holds no routing layers"
} elseif {[$highest getName] ne "TopMetal1"} {
  lappend faults "signals are routed up to [$highest getName]"
}
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {![dict exists $supply_layers TopMetal2]} {
  lappend faults "no supply straps on TopMetal2"
}
result routing_layers $faults "signals up to TopMetal1, supply up to TopMetal2"

# UTILIZATION
# The spine's height is set for half its rows to hold the top's own cells.
# The fill and decap cells of a final database are spacers and are left out.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cells 0.0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    incr spacers
  } elseif {![$master isBlock]} {
    set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
  }
}
set strips [expr {$cells / $row_area}]
set detail [format "%.1f%% of the spine's rows against 50%% +- 10 points, %d fill cells left out" \
  [expr {100 * $strips}] $spacers]
result utilization [expr {abs($strips - 0.5) <= 0.1 ? {} : [list $detail]}] $detail

# MODULE GUIDES
# apb_regs must sit in the west third of the spine and the loop engine in
# its middle third, judged by the mean position of their cells.
proc module_center {module_name} {
  global block
  set file [open $::env(CHECK_NETLIST)]
  set text [read $file]
  close $file
  set sum 0.0
  set count 0
  foreach {line instance} [regexp -all -inline -line "^\\s*$module_name\\s+(\\S+)\\s*\\(" $text] {
    set prefix [string trimleft $instance "\\"]/
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} {
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : -1}]
}

set core [$block getCoreArea]
set third [expr {[$core dx] / 3.0}]
set apb [module_center apb_regs]
set loop [module_center loop_engine]
set apb_ok [expr {$apb >= [$core xMin] && $apb < [$core xMin] + $third}]
set loop_ok [expr {$loop >= [$core xMin] + $third && $loop < [$core xMin] + 2 * $third}]
set detail [format "apb_regs at x %.0f um, loop_engine at x %.0f um, thirds of the core at %.0f and %.0f um" \
  [microns $apb] [microns $loop] [microns [expr {[$core xMin] + $third}]] [microns [expr {[$core xMin] + 2 * $third}]]]
result guides [expr {$apb_ok && $loop_ok ? {} : [list $detail]}] $detail

# OUTLINE
# The two rows of partitions around the spine cannot reach the 2:1 outline
# of review item R10, which stays an unmet item.
set aspect [expr {double([$die dy]) / [$die dx]}]
puts [format "UNMET outline        die %.2f x %.2f um, height to width %.2f against R10's 2:1" \
  [microns [$die dx]] [microns [$die dy]] $aspect]

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "all floorplan checks passed"
