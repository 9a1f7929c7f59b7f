# CELL GROWTH BY KIND
# Counts the standard cells of a final database by the kind of step that
# added them, read from the last part of the instance names that each step
# gives. Fill and decap cells are left out.
read_db $::env(DB)
set kinds {
  {clock_tree {^(clkbuf|clkload|clone|clock_split|delaybuf)_|_clock_buffer$}}
  {hold {^hold[0-9]|^eco[0-9]*_hold|^(eco|eco2)_.*hold}}
  {antenna {^ANTENNA|antenna}}
  {timing_repair {^(rebuffer|split|gate_clone|sizing)[0-9_]|^eco[0-9]*_}}
  {design_rule_repair {^(wire|max_cap|max_length|load_slew|fanout)[0-9]|^partition_antenna}}
  {port_buffers {^(input|output)[0-9]+$}}
  {placement_repair {^place[0-9]+$}}
  {scan {^scan_}}
  {tie {^tie_?|TIE}}
}
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  incr total
  set name [lindex [split [string map {\\/ _} [$inst getName]] /] end]
  set kind synthesized
  foreach entry $kinds {
    lassign $entry label pattern
    if {[regexp $pattern $name]} {
      set kind $label
      break
    }
  }
  dict incr counts $kind
}
foreach kind [lsort [dict keys $counts]] {
  puts [format "GROWTH %-20s %7d" $kind [dict get $counts $kind]]
}
puts [format "GROWTH %-20s %7d" total $total]
