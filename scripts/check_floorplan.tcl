source [file dirname [info script]]/../flow/scripts/common.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# UTILIZATION
# The core is sized from the synthesized area for the utilization at the end
# of the flow. The clock tree and timing repair are still to come and add
# about 15% of the cell area, so the placed design stands up to 7 points
# under the target, and never more than 2 over it.
set target $::env(PLACED_UTILIZATION)
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
  result sizing 0 "the database does not record the synthesized cell area"
} else {
  set planned [expr {($::env(GROWTH_FACTOR) * [$property getValue] + [macro_area]) / [core_area]}]
  result sizing [expr {abs($planned - $target) <= 0.01}] \
    [format "core sized for %.1f%% against %.1f%%" [expr {100 * $planned}] [expr {100 * $target}]]
}

# The fill and decap cells of a final database are spacers and are left out.
# A final database is held to the same window.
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
set placed [expr {($cells / $dbu / $dbu + [macro_area]) / [core_area]}]
result utilization [expr {$placed >= $target - 0.07 && $placed <= $target + 0.02}] \
  [format "%.1f%% in cells and macros against %.1f%%, 7 points under to 2 over, %d fill cells left out" \
  [expr {100 * $placed}] [expr {100 * $target}] $spacers]

# MACROS
set code [macros_of $::env(CODE_MEMORY)]
set dump [macros_of $::env(DUMP_MEMORY)]
set faults [macro_faults]
result macro_legal [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "[llength [macros]] macros inside the core, on grid, apart"}]
if {[llength $code] != 1 || [llength $dump] != 1} {
  result macro_band 0 "expected one code memory and one dump memory"
} else {
  set code_box [$code getBBox]
  set dump_box [$dump getBBox]
  set faults {}
  foreach inst [list $code $dump] {
    if {[$inst getOrient] ne "MX"} {
      lappend faults "[$inst getName] is [$inst getOrient], its pins do not face north"
    }
  }
  if {[$code_box yMin] != [$core yMin]} {
    lappend faults "the code memory is not on the south edge of the core"
  }
  if {[$dump_box yMin] - [$code_box yMax] < 2 * $::env(MACRO_HALO) * $dbu} {
    lappend faults "no cell channel between the code and dump memories"
  }
  result macro_band [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : \
    [format "code memory south, dump memory %.1f um above it, both MX" [microns [expr {[$dump_box yMin] - [$code_box yMax]}]]]}]
}

# KEEP-OUTS
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set faults {}
foreach macro [macros] {
  set box [$macro getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [lindex $keep_out 0] && [$area yMin] <= [lindex $keep_out 1]
        && [$area xMax] >= [lindex $keep_out 2] && [$area yMax] >= [lindex $keep_out 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "[$macro getName] has no placement blockage over its halo"
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2]
        && [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
      lappend faults "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
result keep_outs [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : \
  "hard blockage and no cell within $::env(MACRO_HALO) um of each macro"}]

# PINS
# Every pin is on the north edge. Neighbours alternate between the pin layers,
# and pins on one layer stand at least four tracks apart.
set pins {}
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend faults "[$bterm getName] has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] != [$die yMax]} {
    lappend faults "[$bterm getName] is not on the north edge"
  }
  if {$layer ni $::env(PIN_LAYERS)} {
    lappend faults "[$bterm getName] is on $layer"
  }
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $layer [$bterm getName]]
}
set pins [lsort -integer -index 0 $pins]
set last_on_layer [dict create]
set previous_layer ""
set closest [dict create]
foreach pin $pins {
  lassign $pin x layer name
  if {$layer eq $previous_layer} {
    lappend faults "$name is on the same layer as its western neighbour"
  }
  set previous_layer $layer
  set spacing [expr {4 * [[$tech findLayer $layer] getPitch]}]
  if {[dict exists $last_on_layer $layer] && $x - [dict get $last_on_layer $layer] < $spacing} {
    lappend faults "$name is closer than four tracks to the previous pin on $layer"
  }
  if {[dict exists $last_on_layer $layer]} {
    set gap [expr {$x - [dict get $last_on_layer $layer]}]
    if {![dict exists $closest $layer] || $gap < [dict get $closest $layer]} {
      dict set closest $layer $gap
    }
  }
  dict set last_on_layer $layer $x
}
set spacings {}
dict for {layer gap} $closest {
  lappend spacings [format "%s %.2f um" $layer [microns $gap]]
}
result pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : \
  "[llength $pins] pins on the north edge, closest on one layer: [join $spacings {, }]"}]

# The sample and regenerated sample pins sit in the middle of the row.
set sample_x {}
foreach pin $pins {
  if {[string match in_* [lindex $pin 2]] || [string match rg_* [lindex $pin 2]]} {
    lappend sample_x [lindex $pin 0]
  }
}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set sample_middle [expr {[llength $sample_x] ? [tcl::mathop::+ {*}$sample_x] / double([llength $sample_x]) : 0}]
result pin_order [expr {[llength $sample_x] && abs($sample_middle - $die_middle) < 0.1 * [$die dx]}] \
  [format "sample pins centred %.1f um from the middle of the edge" [microns [expr {$sample_middle - $die_middle}]]]

# SCAN CHAINS
# Each chain runs from its scan_in port through scan flops to a lockup latch
# that drives its scan_out port. Every scan flop is on exactly one chain.
# Repair and the ECO rounds may put buffers, hold delay cells or inverters
# anywhere along a chain or the scan enable tree. A chain must shift its bits
# unchanged, as the scan bench and the top's chains expect, so its inverters
# must come in pairs.
proc inverts {inst} {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_inv_* $name]} {
    return 1
  }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    return 0
  }
  return ""
}

# Loads behind repeaters, each with the inversions on its way.
proc loads_through_repeaters {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set invert [inverts $inst]
    if {$invert eq ""} {
      lappend found [list $iterm $inversions]
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[loads_through_repeaters [$output getNet] [expr {$inversions + $invert}]]
    }
  }
  return $found
}

# The net ahead of the repeaters that drive a net, and the inversions between.
proc source_through_repeaters {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [inverts [$driver getInst]] eq ""} {
      break
    }
    incr inversions [inverts [$driver getInst]]
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return [list $net $inversions]
}

proc next_stage {net inversions} {
  set found {}
  foreach load [loads_through_repeaters $net $inversions] {
    lassign $load iterm count
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match *dllrq* $master])} {
      lappend found [list [$iterm getInst] $count]
    }
  }
  return $found
}

set chained [dict create]
set lengths {}
set inversion_counts {}
set faults {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  while {1} {
    set next [next_stage $net $inversions]
    if {[llength $next] != 1} {
      lappend faults "chain $chain breaks after $length flops at [$net getName]"
      break
    }
    lassign [lindex $next 0] inst inversions
    if {[string match *dllrq* [[$inst getMaster] getName]]} {
      lassign [source_through_repeaters [$scan_out getNet]] source tail
      incr inversions $tail
      if {$source ne [[$inst findITerm Q] getNet]} {
        lappend faults "chain $chain ends on [$inst getName], not on scan_out\[$chain\]"
      } elseif {$inversions % 2} {
        lappend faults "chain $chain inverts its bits through $inversions inverters"
      }
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend faults "[$inst getName] is on two chains"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  lappend inversion_counts $inversions
}
set scan_flops 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    lassign [source_through_repeaters [[$inst findITerm SCE] getNet]] source inversions
    if {$source ne $scan_enable || $inversions % 2} {
      lappend faults "[$inst getName] has no scan enable"
    }
  }
}
if {[dict size $chained] != $scan_flops} {
  lappend faults "[dict size $chained] of $scan_flops scan flops are on a chain"
}
result chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : \
  "$::env(SCAN_CHAINS) chains of [join $lengths {, }] flops, each ending on a lockup latch, [join $inversion_counts {, }] inverters"}]

# ROUTING LAYERS
set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$lowest eq "NULL" || $highest eq "NULL"} {
  result routing_layers 0 "the database holds no routing layers"
} else {
  set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
  result routing_layers [expr {[$lowest getName] in $allowed && [$highest getName] eq "Metal5"}] \
    "signals on [$lowest getName] to [$highest getName]"
}

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "all floorplan checks passed"
