proc give_up {message} {
  puts "error: $message"
  exit 1
}

# ABSTRACT
# The kit's technology LEF first, then the abstract as a P&R tool reads it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
if {![file readable $::env(LEF)] || [catch {read_lef $::env(LEF)} message]} {
  give_up "read_lef $::env(LEF) failed"
}
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  give_up "$::env(LEF) holds no macro $::env(DESIGN_NAME)"
}

# PINS AND OBSTRUCTIONS
# One line a shape, in database units.
puts "UNITS [[ord::get_db_tech] getDbUnitsPerMicron]"
puts "SIZE [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts [list PIN [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    puts [list OBS [[$box getTechLayer] getName]]
  }
}
