# The clock port behind a flop, traced back through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      if {[$source findITerm $pin] ne "NULL"} {
        set input [$source findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [$inst getName]"
}

# The clock gate behind a flop, or its clock port where it is ungated. The
# chains are stitched before the clock tree, so a gated flop's clock net is
# driven by its gate.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [clock_port $inst]
  }
  return [[$driver getInst] getName]
}

proc is_first_stage {inst} {
  regexp {(^|/)meta(\$|$)} [string map {\\ {}} [$inst getName]]
}

# Flops of one band grouped by clock gate, so that a chain leaves each gated
# branch once. The groups follow one another in the mean position of their
# flops along the band's snake, and each keeps its flops in snake order.
proc group_order {flops strip} {
  set members [dict create]
  set position [dict create]
  set index 0
  foreach inst [snake_order $flops $strip] {
    set group [clock_group $inst]
    dict lappend members $group $inst
    dict incr position $group $index
    incr index
  }
  set keyed {}
  dict for {group insts} $members {
    lappend keyed [list [expr {double([dict get $position $group]) / [llength $insts]}] $insts]
  }
  set groups {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend groups [lindex $item 1]
  }

  # No chain ends on a synchronizer's first stage.
  set last [lindex $groups end]
  set keep {}
  set moved {}
  foreach inst $last {
    if {[is_first_stage $inst]} {
      lappend moved $inst
    } else {
      lappend keep $inst
    }
  }
  if {[llength $keep] == 0} {
    error "the last clock group of a band holds synchronizer first stages only"
  }
  lset groups end [concat $moved $keep]
  return $groups
}

# The net of the nearest tie cell of the given kind within reach (um, along
# both axes) of a point in database units, which serves fewer than fanout
# loads, or an empty string.
proc tie_net_near {cell port x y reach fanout} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set best ""
  set best_distance [expr {2 * $reach + 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    lassign [$inst getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] - 1 >= $fanout} {
      continue
    }
    set best $net
    set best_distance $distance
  }
  return $best
}

# A lockup latch after tail, open while the clock is low, from data to out.
# Its clock is the named net. Its RESET_B is held high by a tie cell of its
# own, or with share set, by a tie cell within TIE_REACH that serves fewer
# than 8 loads, where there is one.
proc lockup_latch {tail data out clock name {share 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$name"]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  [$latch findITerm Q] connect $out
  set box [$tail getBBox]
  place_at $latch [$box xMax] [$box yMin]
  lassign $::env(TIEHI_CELL_AND_PORT) cell port
  set release [expr {$share ? [tie_net_near $cell $port [$box xMax] [$box yMin] $::env(TIE_REACH) 8] : ""}]
  if {$release eq ""} {
    set tie [odb::dbInst_create $block [$db findMaster $cell] "scan_lockup_tie_$name"]
    set release [odb::dbNet_create $block "scan_lockup_release_$name"]
    [$tie findITerm $port] connect $release
    place_at $tie [$box xMax] [$box yMin]
  } else {
    incr ::shared_lockup_ties
  }
  [$latch findITerm RESET_B] connect $release
}
set ::shared_lockup_ties 0

# Threads the flops from first_net on, group by group, to last_net. Where
# the chain passes from one clock group to the next, a lockup latch on the
# launching branch holds the bit for half a cycle: before the tree is built
# the skew between two branches is not known, and the release tree needed
# hold delay across every pair of the register file's gates. The last latch
# takes the ungated clock at its port, so that the tree hangs it on a leaf
# near the latch. On the tail flop's net it could land behind a clock gate
# whose other sinks lie across the die.
proc stitch_segment {flops first_net last_net name} {
  set block [ord::get_db_block]
  set strip [expr {20 * [$block getDbUnitsPerMicron]}]
  set groups [group_order $flops $strip]
  set previous $first_net
  set crossing 0
  foreach group $groups {
    if {$crossing} {
      set net [odb::dbNet_create $block "scan_cross_${name}_$crossing"]
      lockup_latch $tail $previous $net [[$tail findITerm CLK] getNet] ${name}_$crossing 1
      set previous $net
    }
    foreach inst $group {
      [$inst findITerm SCD] connect $previous
      set previous [output_net [$inst findITerm Q] "scan_q_[$inst getId]"]
      set tail $inst
    }
    incr crossing
  }
  lockup_latch $tail $previous $last_net [[$block findBTerm [clock_port $tail]] getNet] $name
  return [llength $groups]
}

# A chain's last lockup latch stands at the core's point nearest to its
# scan_out port, so that the long wire from the segment's last flop is timed
# from that flop's edge, not from the latch's half cycle, as in the
# partitions.
proc place_beside_port {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$port getBBox]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [$master getHeight]))}]
  place_at $inst $x $y
}

# The top's flops on apb_clk make chain 4. Those on clk are cut into four
# bands by location, and band k runs from u_link3's scan_out[k] to the
# scan_out[k] port, so chains 0 to 3 pass the four partitions and then a top
# segment. Every partition input stays wired as in the RTL, which keeps the
# inserted scan out of the functional comparison of the partitions' pins.
# The procs of scan.tcl must be loaded.
proc stitch_top_segments {report_file} {
  set block [ord::get_db_block]
  set core_flops {}
  set apb_flops {}
  foreach inst [scan_flops] {
    switch [clock_port $inst] {
      clk {lappend core_flops [list [lindex [inst_center $inst] 0] $inst]}
      apb_clk {lappend apb_flops $inst}
      default {error "[$inst getName] is clocked by neither clk nor apb_clk"}
    }
  }
  set report [open $report_file w]

  # Chain 4
  set scan_in [$block findBTerm "scan_in\[4\]"]
  set scan_out [$block findBTerm "scan_out\[4\]"]
  set groups [stitch_segment $apb_flops [$scan_in getNet] [free_output_port $scan_out] apb]
  puts $report "chain 4: [llength $apb_flops] apb_clk flops in $groups clock groups, scan_in\[4\] to scan_out\[4\]"

  # Chains 0 to 3
  set core_flops [lsort -integer -index 0 $core_flops]
  set total [llength $core_flops]
  set link_exit [$block findInst u_link3]
  for {set chain 0} {$chain < 4} {incr chain} {
    set band {}
    foreach item [lrange $core_flops [expr {$chain * $total / 4}] [expr {($chain + 1) * $total / 4 - 1}]] {
      lappend band [lindex $item 1]
    }
    # Timing-driven placement may have buffered the partition's scan_out to
    # the port. Those buffers go, and the lockup latch drives the port's net.
    set exit [$link_exit findITerm "scan_out\[$chain\]"]
    set first [$exit getNet]
    set net $first
    set removed 0
    while {[llength [$net getBTerms]] == 0} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
      if {$buffer eq "NULL" || ![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
        error "u_link3/scan_out\[$chain\] reaches its port through more than buffers"
      }
      set next [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne $first} {
        odb::dbNet_destroy $net
      }
      set net $next
      incr removed
    }
    set port_net $net
    $exit disconnect
    if {$first ne $port_net} {
      odb::dbNet_destroy $first
    }
    set segment_net [odb::dbNet_create $block "scan_segment_$chain"]
    $exit connect $segment_net
    set groups [stitch_segment $band $segment_net $port_net core_$chain]
    place_beside_port [$block findInst scan_lockup_core_$chain] [$block findBTerm "scan_out\[$chain\]"]
    place_beside_port [$block findInst scan_lockup_tie_core_$chain] [$block findBTerm "scan_out\[$chain\]"]
    puts $report "chain $chain: [llength $band] clk flops in $groups clock groups, u_link3/scan_out\[$chain\] to scan_out\[$chain\] ($removed placement buffers removed)"
  }
  puts $report "lockup latches inside chains on a tie cell they share: $::shared_lockup_ties"
  close $report
}
