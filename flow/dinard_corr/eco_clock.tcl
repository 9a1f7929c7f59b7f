source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_repairs.tcl

# CLOCK SINKS ON TRUNKS
# The tree builder left a few registers on nets that also drive clock
# buffers. Such a trunk spans a whole branch, and one register 840 um from
# its driver saw a 250 ps clock edge against the 150 ps limit. The registers
# of each trunk move to a leaf buffer of their own, placed at their centre,
# so they are clocked one level later, like the trunk's other sinks. The
# leaves that the trunk already drives are full (Liberty's fanout limit is
# 8). Clock gates on the balancing delay nets stay where the tree builder put
# them.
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

set before [start_eco_round]
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_16]
set moved 0
set leaves 0
foreach entry [trunk_registers] {
  lassign $entry buffers registers
  set trunk [[lindex $registers 0] getNet]
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  # An instance and a net of one name share one entry of a SPEF's name map,
  # and sign-off then reads the net as unannotated.
  incr leaves
  set name $::env(ECO_TO)_clock_leaf_$leaves
  set leaf [odb::dbInst_create $block $leaf_master ${name}_buffer]
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  $leaf setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $trunk
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $registers {
    puts "[[$iterm getInst] getName]: from [$trunk getName] to $name"
    $iterm disconnect
    $iterm connect $leaf_net
    incr moved
  }
}
puts "Moved $moved registers from clock trunks to $leaves new leaves."

# The moved registers are clocked later, so timing is repaired again.
repair_timing -setup_margin 0.02 -hold_margin 0.02 -repair_tns 100 -verbose
finish_eco_round $before
