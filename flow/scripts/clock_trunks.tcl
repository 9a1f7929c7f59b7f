# REGISTERS ON TRUNKS
# The tree builder leaves a few registers on nets that also drive clock
# buffers. Such a trunk spans a whole branch, and one register 840 um from
# its driver saw a 250 ps clock edge against the 150 ps limit. The registers
# of each trunk move behind a leaf buffer of their own, placed at their
# centre, because the trunk's own leaves are full. The buffer and its net
# are named apart, since an instance and a net of one name share an entry of
# a SPEF's name map and sign-off then reads the net as unannotated.
proc trunk_registers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        incr buffers
      } elseif {[regexp {^sg13g2_(sdf|df|dll)} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {$buffers && [llength $registers]} {
      lappend found $registers
    }
  }
  return $found
}

proc move_trunk_registers {} {
  set trunks 0
  foreach registers [trunk_registers] {
    set trunk [[lindex $registers 0] getNet]
    set x 0
    set y 0
    set pins {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      puts "[[$iterm getInst] getName]: moved from [$trunk getName]"
    }
    set count [llength $registers]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -buffer_name trunk_leaf_${trunks}_buffer -net_name trunk_leaf_$trunks \
      -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    set leaf [[lindex $registers 0] getNet]
    $leaf setSigType CLOCK
    puts "[$leaf getName]: [[[$leaf getFirstOutput] getInst] getName] drives $count registers"
    incr trunks
  }
  puts "Moved the registers of $trunks clock trunks to leaves of their own."
}
