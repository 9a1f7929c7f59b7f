read_db $::env(SPOIL_FROM)
set block [ord::get_db_block]

# Every sg13g2_fill_8 becomes an unconnected sg13g2_buf_4 of the same width.
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_fill_8"} {
    continue
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set cell [odb::dbInst_create $block $buffer "crowd_$count"]
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  incr count
}
puts "Swapped $count fill cells for buffers."

write_db $::env(SPOIL_TO)
