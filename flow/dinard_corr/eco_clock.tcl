source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_repairs.tcl

# CLOCK SINKS ON TRUNKS
# The tree builder left a few registers on nets that also drive clock
# buffers. Such a trunk spans a whole branch, and one register 840 um from
# its driver saw a 250 ps clock edge against the 150 ps limit. Each register
# on a trunk moves to the output of the nearest buffer that the trunk drives,
# so it is clocked one level later, like its neighbours on that leaf. Clock
# gates on the balancing delay nets stay where the tree builder put them.
proc trunk_registers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend buffers $inst
      } elseif {[regexp {^sg13g2_(sdf|df|dll)} $master]} {
        lappend registers $iterm
      }
    }
    if {[llength $buffers] && [llength $registers]} {
      lappend found [list $buffers $registers]
    }
  }
  return $found
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set before [start_eco_round]
set moved 0
foreach entry [trunk_registers] {
  lassign $entry buffers registers
  foreach iterm $registers {
    set inst [$iterm getInst]
    set nearest [lindex $buffers 0]
    foreach buffer $buffers {
      if {[distance $buffer $inst] < [distance $nearest $inst]} {
        set nearest $buffer
      }
    }
    set leaf [[$nearest findITerm X] getNet]
    puts "[$inst getName]: from [[$iterm getNet] getName] to [$leaf getName]"
    $iterm disconnect
    $iterm connect $leaf
    incr moved
  }
}
puts "Moved $moved registers from clock trunks to leaves."

# The moved registers are clocked later, so timing is repaired again.
repair_timing -setup_margin 0.02 -hold_margin 0.02 -repair_tns 100 -verbose
finish_eco_round $before
