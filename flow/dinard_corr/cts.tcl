source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/corner_rc.tcl
source [file dirname [info script]]/../scripts/top_scan.tcl

read_stage place
read_constraints
scale_corner_rc
set_routing
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# DELAY-LINE CLOCKS
# Left on clk, the delay lines would join the partitions on the macro tree,
# which is built early by the partitions' own insertion delay. Their clock
# pins sit out the build and are joined to a leaf of the register tree.
set ungated {}
foreach iterm [[$block findNet clk] getITerms] {
  dict set ungated [[$iterm getInst] getName] 1
}
set delay_clocks {}
foreach inst [macros_of $::env(DELAY_LINE)] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend delay_clocks $iterm
    $iterm disconnect
  }
}

# LOCKUP LATCHES
# Placement pulls a lockup latch inside a chain toward the first flop of the
# next clock group, up to 750 um from the branch whose clock it takes, and
# that clock wire gave a 0.25 ns edge. Each such latch and its tie go back
# beside the flop that launches into it, found through any buffers on the
# scan wire, so that the tree reaches the latch from that flop's leaf. The
# chain-end latches take the port's clock and stay where they are. A latch's
# own tie cell goes with it; a latch that shares a tie cell takes one within
# TIE_REACH of its new place that has room, or a new one of its own.
proc launching_flop {latch} {
  set net [[$latch findITerm D] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no flop launches into [$latch getName]"
}

set ports [lmap name {clk apb_clk} {$block findNet $name}]
set returned 0
foreach latch [$block getInsts] {
  if {[[$latch getMaster] getName] ne "sg13g2_dllrq_1" || ![string match scan_lockup_* [$latch getName]]} {
    continue
  }
  if {[[$latch findITerm GATE_N] getNet] in $ports} {
    continue
  }
  lassign [[launching_flop $latch] getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set reset [$latch findITerm RESET_B]
  set release [$reset getNet]
  set tie [[$release getFirstOutput] getInst]
  if {[string match scan_lockup_tie_* [$tie getName]] && [llength [$release getITerms]] == 2} {
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  } else {
    lassign $::env(TIEHI_CELL_AND_PORT) cell port
    $reset disconnect
    set near [tie_net_near $cell $port $x $y $::env(TIE_REACH) 8]
    if {$near eq ""} {
      set name [string range [$latch getName] [string length scan_lockup_] end]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "scan_lockup_tie_$name"]
      set near [odb::dbNet_create $block "scan_lockup_release_$name"]
      [$tie findITerm $port] connect $near
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
    }
    $reset connect $near
  }
  incr returned
}
puts "Returned $returned lockup latches beside their launching flops."
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too. The partitions' clk
# pins are macro sinks whose insertion delay comes from their views.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets \
  -dont_use_dummy_load

# The macro tree serves two partitions from one leaf between them, which gave
# their 0.1 pF clk pins a slew of 0.44 ns. Each pin gets a buffer of its own
# in the spine row next to it.
foreach partition [macros_of corr_link] {
  set pin [[$partition findITerm clk] getBBox]
  set y [ord::dbu_to_microns [expr {[$partition getOrient] eq "MX" ? [$pin yMin] - 8000 : [$pin yMax] + 2000}]]
  set name [$partition getName]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns [$pin xMin]] $y] -buffer_name ${name}_clock_buffer \
    -net_name ${name}_clock
}
estimate_parasitics -placement
detailed_placement

# CLOCK FANOUT
# The tree builder clusters the leaves by 8, but its root drove 16 leaf
# buffers of apb_clk, against the kit's fanout limit of 8. A clock buffer
# with more sinks than the limit has them split by position into groups,
# each behind a new buffer of its own master.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    if {[llength $sinks] <= $limit} {
      continue
    }
    set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set sinks [lsort -integer -index 0 $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach entry [lrange $sinks $first [expr {$first + $size - 1}]] {
        set iterm [lindex $entry 1]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set n [llength $pins]
      insert_buffer -buffer_cell [$master getName] -load_pins $pins \
        -buffer_name clock_split_$count -net_name clock_split_$count \
        -location [list [expr {$sum_x / $n / double($dbu)}] [expr {$sum_y / $n / double($dbu)}]]
      incr count
    }
    puts "[$net getName]: [llength $sinks] sinks split behind $groups buffers"
  }
  return $count
}
split_clock_fanout 8
estimate_parasitics -placement
detailed_placement

# REGISTERS ON TRUNKS
source [file dirname [info script]]/../scripts/clock_trunks.tcl
move_trunk_registers

# FAR SINKS
# The tree builder's clustering can leave a register on a leaf whose buffer
# stands far away: one register 620 um from its leaf saw a 0.24 ns clock
# edge, and in the first release 1.1 build a register-file leaf with flops
# 410 and 458 um away reached 234 ps at sign-off (typical corner) where the
# stage's estimate read 121 ps at the slow one. Registers more than 250 um
# from their leaf buffer are grouped by place (up to 8 within 120 um of the
# group's first), and each group gets a leaf buffer of its own beside it,
# of the leaf buffer's master and driven from the same net, so that it
# stands at the leaf's level of the tree. A buffer on the leaf net itself
# would put the leaf's other registers on a trunk. Where the net above the
# leaf already has 8 sinks, the register goes on to the move below.
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc far_groups {registers limit} {
  set registers [lsort -integer -index 1 $registers]
  set groups {}
  while {[llength $registers]} {
    lassign [lindex $registers 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $registers {
      lassign $entry iterm x y
      if {[llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $limit} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set registers $rest
  }
  return $groups
}

set dbu [$block getDbUnitsPerMicron]
set far_leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set far {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkbuf_* [$inst getName]]} {
      set leaf 0
      break
    }
    if {[regexp {^sg13g2_(sdf|df|dll)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {[distance $buffer $x $y] > 250 * $dbu} {
        lappend far [list $iterm $x $y]
      }
    }
  }
  if {$leaf && [llength $far]} {
    lappend far_leaves [list $net $buffer $far]
  }
}

set far_buffers 0
set moved_leaves 0
foreach entry $far_leaves {
  lassign $entry net buffer far
  set parent [[$buffer findITerm A] getNet]
  set groups [far_groups $far [expr {120 * $dbu}]]
  # Where the groups hold every sink of the leaf, the leaf buffer itself
  # moves beside the first group and keeps it: new buffers for all of them
  # would leave the leaf with no sinks.
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {[llength $far] == $sinks} {
    set first [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set x 0
    set y 0
    foreach item $first {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    $buffer setLocation [expr {$x / [llength $first]}] [expr {$y / [llength $first]}]
    $buffer setPlacementStatus PLACED
    puts "[$buffer getName]: moved beside [llength $first] of its $sinks far registers"
    incr moved_leaves
  }
  foreach group $groups {
    set sinks 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks >= 8} {
      puts "[$net getName]: [llength $group] far registers stay, [$parent getName] has $sinks sinks"
      continue
    }
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name far_leaf_$far_buffers
    set new [odb::dbInst_create $block [$buffer getMaster] ${name}_buffer]
    set leaf_net [odb::dbNet_create $block $name]
    $leaf_net setSigType CLOCK
    [$new findITerm A] connect $parent
    [$new findITerm X] connect $leaf_net
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf_net
      puts "[[$iterm getInst] getName]: moved from [$net getName] to $name"
    }
    incr far_buffers
  }
}
puts "Gave $far_buffers groups of far registers leaf buffers of their own, and moved $moved_leaves leaf buffers beside theirs."
estimate_parasitics -placement
detailed_placement

# A register still more than 400 um from its leaf buffer moves to the
# nearest leaf of the same tree that is under the fanout limit and at least
# 100 um nearer.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr sinks
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    dict lappend leaves [clock_root $net] [list $net [$driver getInst] $sinks]
  }
}

set far_limit [expr {400 * [$block getDbUnitsPerMicron]}]
set moved_far 0
dict for {root entries} $leaves {
  foreach entry $entries {
    lassign $entry net buffer sinks
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(sdf|df|dll)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {[distance $buffer $x $y] <= $far_limit} {
        continue
      }
      set best {}
      set best_distance [expr {[distance $buffer $x $y] - 100 * [$block getDbUnitsPerMicron]}]
      foreach other $entries {
        lassign $other other_net other_buffer other_sinks
        if {$other_sinks < 8 && [distance $other_buffer $x $y] < $best_distance} {
          set best $other
          set best_distance [distance $other_buffer $x $y]
        }
      }
      if {$best eq {}} {
        puts "[$inst getName]: [ord::dbu_to_microns [distance $buffer $x $y]] um from its leaf, no nearer leaf with room"
        continue
      }
      $iterm disconnect
      $iterm connect [lindex $best 0]
      puts "[$inst getName]: moved from [$net getName] to [[lindex $best 0] getName], [ord::dbu_to_microns $best_distance] um"
      set entries [lmap other $entries {
        expr {$other eq $best ? [list [lindex $other 0] [lindex $other 1] [expr {[lindex $other 2] + 1}]] : $other}
      }]
      incr moved_far
    }
  }
}
puts "Moved $moved_far far registers to nearer leaves."
estimate_parasitics -placement
detailed_placement

# No clock buffer may be left without sinks: such a leaf carries whatever
# clock its tree had, and in the second release 1.1 build two delay lines
# were hung on emptied leaves of the register file's gated clocks.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    error "clock net [$net getName] drives no sinks"
  }
}

# A leaf takes a delay line if it drives at least one flop, only flops that
# were on the ungated clk, and keeps within the fanout limit with the delay
# line's two pins.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  set usable [expr {[llength $sinks] >= 1 && [llength $sinks] <= 6}]
  foreach sink $sinks {
    if {![dict exists $ungated [$sink getName]] || [$sink findITerm Q] eq "NULL"
        || [$sink findITerm CLK] eq "NULL"} {
      set usable 0
    }
  }
  if {$usable} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}

foreach {a_clk bist_clk} $delay_clocks {
  set pin [$a_clk getBBox]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set net [lindex $best 0]
  $a_clk connect $net
  $bist_clk connect $net
  puts "[[$a_clk getInst] getName] clocked from [$net getName]"
}
estimate_parasitics -placement

# REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists.
set ::clock_tree_built 1
read_constraints
scale_corner_rc
estimate_parasitics -placement

# The partitions' registers see the latency at their clk pins plus the
# insertion delay of their views.
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt

# Nets between the partitions and the west pins run up to 1,900 um, and
# repair_timing left such nets with a single driver. The resizer puts the
# length beyond which a repeater shortens a wire's delay at 1,388 um here
# (RSZ-0065), and a bound of 600 um buffered 497 nets (537 buffers) in the
# first release 1.1 build; at 1,000 um the longest nets still get one.
repair_design -max_wire_length 1000
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose

# Setup repair can string rebuffer cells one after another on a side path
# (27 in a row in the loop engine, which cost 0.07 ns of WNS). The chains are
# removed before hold repair.
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set linked [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]}]
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [string match *rebuffer* [[$load getInst] getName]]} {
      set linked 1
    }
  }
  if {$linked} {
    lappend chained [$inst getName]
  }
}
puts "Removing [llength $chained] chained rebuffer cells."
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.02 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

# Hold repair must not have put a register back on a trunk.
set left [trunk_registers]
if {[llength $left]} {
  error "[llength [concat {*}$left]] registers are on clock trunks after repair"
}

# TIMING AND FIGURES
# The clock-pin slew is read at the slow corner, above the typical one that
# sign-off limits.
estimate_parasitics -placement
report_stage_timing $reports/cts_timing.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency >> $reports/cts_latency.rpt
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
set figures [list placed_cells [placed_cells] cell_area_um2 [cell_area] \
  utilization_pct [expr {100 * ([cell_area] + [macro_area]) / [core_area]}] \
  trunk_registers [llength $left] clock_pin_slew_ns $clock_slew {*}[stage_slacks]]
set summary [open $reports/cts_summary.txt w]
puts $summary [join [lmap {name value} $figures {format "%s %.3f" $name $value}] \n]
close $summary
puts [exec cat $reports/cts_summary.txt]

save_stage cts
