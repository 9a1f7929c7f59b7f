# Procedures of the ECO stages, which repair a routed database on its
# extracted parasitics and route again only the nets that changed.
source [file dirname [info script]]/corner_rc.tcl

# ROUND
# A round reads the routed stage ECO_FROM with all three corners, since some
# SRAM pins have their tightest capacitance limit at the typical one, and
# the SPEF of each corner from a separate extraction session, scaled as
# sign-off scales it. Nets that the repair changes are estimated until they
# are routed. Returns the net keys before any change.
proc start_eco_round {} {
  read_db $::env(BUILD_DIR)/$::env(ECO_FROM).odb
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  set ::clock_tree_built 1
  read_constraints
  scale_corner_rc
  set_dont_use $::env(DONT_USE_CELLS)
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/$::env(ECO_FROM)_$corner.spef
  }
  report_stage_timing $::env(BUILD_DIR)/reports/$::env(ECO_TO)_before_timing.rpt
  set keys [net_keys]
  global_route -start_incremental
  return $keys
}

# The round legalizes, routes again the nets whose keys differ from BEFORE,
# repairs antennas and saves the stage ECO_TO.
proc finish_eco_round {before} {
  set reports $::env(BUILD_DIR)/reports
  set to $::env(ECO_TO)
  detailed_placement
  check_placement -verbose
  puts "Routing [unroute_changed_nets $before] changed nets again."
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $reports/${to}_drc.rpt -droute_end_iter 64 -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $reports/${to}_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $reports/antenna.rpt
  set summary [open $reports/${to}_summary.txt w]
  puts $summary "router_violations [drt::detailed_route_num_drvs]"
  close $summary
  save_stage $to
}

# NET KEYS
# Each net is keyed by its pins and the places and masters of their cells,
# so that a net whose key changes is routed again.
proc net_keys {} {
  set keys {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set keys [$net getName] [lsort $pins]
  }
  return $keys
}

# The wires of every net whose key differs from BEFORE are removed, so that
# the incremental global route and the detailed route take them again.
# Returns their number.
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_keys] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  return $changed
}

# The point GAP um off the edge of macro INST that holds its pin ITERM, in
# microns: below a pin on the lower half, above one on the upper half.
proc beside_pin {inst iterm gap} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  if {[$box yMin] < $middle} {
    set y [expr {[$box yMin] / double($dbu) - $gap}]
  } else {
    set y [expr {[$box yMax] / double($dbu) + $gap}]
  }
  return [list [expr {[$box xMin] / double($dbu)}] $y]
}

# The timer's pins of a net's loads. The database's names are looked up
# whole, since it escapes the brackets of generate blocks.
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# SRAM INPUTS
# The SRAM views give their inputs no transition limit, so repair_design
# leaves them alone, while sign-off holds them to the range of the SRAM's
# tables (0.595 ns at the slow corner). A buffer goes in front of each input
# slower than LIMIT at the slow corner. Without its own names, insert_buffer
# crashes in a hierarchical netlist. Returns the number of buffers.
proc buffer_slow_macro_inputs {limit buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [macros] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
          -buffer_name $::env(ECO_TO)_macro_input_buffer_$count -net_name $::env(ECO_TO)_macro_input_$count \
          -location [beside_pin $inst $iterm 12]
        incr count
      }
    }
  }
  return $count
}

# CAPACITANCE
# repair_design sizes and buffers changed nets by wire load, and some routed
# nets stay over their limits; those are repaired by name.

# Driver pins over their capacitance limit at a corner, as a list of
# {pin limit capacitance}. The report is parsed; a line that cannot be read
# stops the stage.
proc capacitance_violators {corner} {
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators -scenes $corner -digits 5
  set text [utl::redirectStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max capacitance|Pin |-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit cap]} {
      error "unread line in the capacitance report: $line"
    }
    if {[lsearch -index 0 $found $pin] < 0} {
      lappend found [list $pin $limit $cap]
    }
  }
  return $found
}

# A cell of the same function and the smallest drive that carries CAP with
# MARGIN below a limit that grows with the drive, or "" if none does.
proc stronger_cell {master limit cap margin} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib_cell [get_lib_cells ${base}_*] {
    set name [get_name $lib_cell]
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)$" $name -> other]} {
      continue
    }
    if {[get_property $lib_cell dont_use]} {
      continue
    }
    if {$other > $drive && $other < $best_drive && $limit * $other / $drive >= $cap * (1 + $margin)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# Each driver over its limit at any corner: a standard cell is replaced by a
# stronger one of the same function; a macro output gets a buffer beside its
# pin that drives the former loads. Returns the number of repairs.
proc repair_capacitance_violators {corners margin buffer_cell} {
  set block [ord::get_db_block]
  set repaired 0
  set seen {}
  foreach corner $corners {
    foreach violator [capacitance_violators $corner] {
      lassign $violator pin_name limit cap
      if {[dict exists $seen $pin_name]} {
        continue
      }
      dict set seen $pin_name 1
      # Objects are taken from the timer, since the database escapes the
      # brackets of generate blocks in instance names.
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        puts "$pin_name: a port, left to its buffer"
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        set loads [load_pins [$iterm getNet]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
          -buffer_name $::env(ECO_TO)_macro_output_buffer_$repaired -net_name $::env(ECO_TO)_macro_output_$repaired \
          -location [beside_pin $inst $iterm 8]
        puts [format "%s: %.1f fF against %.1f fF, buffered at the pin" $pin_name [expr {$cap * 1000}] [expr {$limit * 1000}]]
      } else {
        set stronger [stronger_cell $master $limit $cap $margin]
        if {$stronger eq ""} {
          puts "$pin_name: no stronger cell than $master"
          continue
        }
        replace_cell [get_cells -of_objects $pin] $stronger
        puts [format "%s: %.1f fF against %.1f fF, %s replaced by %s" $pin_name [expr {$cap * 1000}] [expr {$limit * 1000}] $master $stronger]
      }
      incr repaired
    }
  }
  return $repaired
}

# SLOW DRIVERS
# A gate on a failing setup path that drives its routed wire with an output
# slew over SLEW_LIMIT gets a buffer beside it that takes all its loads.
# repair_timing could neither rebuffer these nets (RSZ-0075) nor upsize an
# o21ai_1, the kit's only o21ai. Returns the number of buffers.
proc buffer_slow_drivers {slew_limit buffer_cell paths} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done {}
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $paths -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne "output" || [dict exists $done $name]} {
        continue
      }
      dict set done $name 1
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set loads [load_pins $net]
      lassign [$inst getLocation] x y
      set prefix $::env(ECO_TO)_slow_driver
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
        -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_$count \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      puts [format "%s: slew %.2f ns, buffered" $name [get_property $pin slew_max]]
      incr count
    }
  }
  return $count
}

# The worst setup slack through a macro's outputs that match PATTERN.
proc worst_output_slack {inst pattern} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A macro's clock pins leave their branch for a clock buffer of their own
# beside the macro, fed from LEVELS buffers above that branch, so that the
# macro is clocked earlier and with a sharp edge. Returns the new buffer.
proc early_macro_clock {inst pins levels buffer_cell} {
  set block [ord::get_db_block]
  set first [$inst findITerm [lindex $pins 0]]
  set net [$first getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      error "[$driver getName] above [$inst getName] is no buffer"
    }
    set net [$input getNet]
  }
  set name [string map {/ _ . _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${name}_buffer]
  set clock [odb::dbNet_create $block $name]
  $clock setSigType CLOCK
  lassign [beside_pin $inst $first 6] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $clock
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $clock
  }
  puts "[$inst getName] clocked by ${name}_buffer from [$net getName]"
  return $buffer
}
