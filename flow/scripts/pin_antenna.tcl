# CELL ANTENNA AREAS
# The Tcl binding of dbMTerm returns no antenna values, so they are read from
# the cell LEF files. A pin with values on several layers keeps the largest.
proc read_cell_antennas {lef_files} {
  set areas [dict create]
  foreach lef $lef_files {
    set file [open $lef]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
          set key $macro/$pin/$kind
          set value [lindex $words 1]
          if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
            dict set areas $key $value
          }
        }
      }
    }
    close $file
  }
  return $areas
}

proc cell_area {areas iterm kind} {
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]/$kind
  if {[dict exists $areas $key]} {
    return [dict get $areas $key]
  }
  return 0.0
}

# NET METAL
# Metal and cut area of a net's routed wire by layer, in um2. Segments and via
# enclosures that overlap are counted twice, which errs on the safe side.
proc add_area {name layer dx dy} {
  upvar $name sums
  set key [list [$layer getType] [$layer getName]]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {double($dx) * $dy / $units / $units}]
  if {[dict exists $sums $key]} {
    set area [expr {$area + [dict get $sums $key]}]
  }
  dict set sums $key $area
}

proc net_wire_areas {net} {
  set sums [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $sums
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        add_area sums [$shape getTechLayer] [$shape getDX] [$shape getDY]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        add_area sums [$box getTechLayer] [$box getDX] [$box getDY]
      }
    }
  }
  return $sums
}

# PIN ANTENNA STATEMENTS
# LEF 5.8 antenna statements for each signal pin of the block: the gate and
# diffusion area that the pin's net reaches inside the block, and the block's
# own wire on that net by layer.
proc pin_antenna_lines {block areas} {
  set lines [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set gate [expr {$gate + [cell_area $areas $iterm gate]}]
      }
      set diff [expr {$diff + [cell_area $areas $iterm diff]}]
    }
    set pin_layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_layer [[$box getTechLayer] getName]
      }
    }
    set wire_areas [net_wire_areas $net]
    set text {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
      set key [list [$layer getType] [$layer getName]]
      if {[dict exists $wire_areas $key]} {
        set statement [dict get {ROUTING ANTENNAPARTIALMETALAREA CUT ANTENNAPARTIALCUTAREA} [lindex $key 0]]
        lappend text [format "    %s %.4f LAYER %s ;" $statement [dict get $wire_areas $key] [lindex $key 1]]
      }
    }
    if {$diff > 0} {
      lappend text [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
    }
    if {$gate > 0} {
      lappend text "    ANTENNAMODEL OXIDE1 ;"
      lappend text [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
    }
    dict set lines [$bterm getName] $text
  }
  return $lines
}

# The statements follow each pin's USE line in the abstract that
# write_abstract_lef wrote.
proc write_pin_antennas {lef_path} {
  set areas [read_cell_antennas [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]]
  set lines [pin_antenna_lines [ord::get_db_block] $areas]
  set file [open $lef_path]
  set abstract [split [read -nonewline $file] \n]
  close $file
  set pin ""
  set written 0
  set output {}
  foreach line $abstract {
    lappend output $line
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^    USE } $line] && [dict exists $lines $pin]} {
      lappend output {*}[dict get $lines $pin]
      incr written
      set pin ""
    }
  }
  if {$written != [dict size $lines]} {
    error "antenna values for [dict size $lines] pins, but $written pins found in $lef_path"
  }
  set file [open $lef_path w]
  puts $file [join $output \n]
  close $file
  puts "Antenna values written for $written pins."
}
