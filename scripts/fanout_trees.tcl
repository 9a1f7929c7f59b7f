# FANOUT BUFFER TREES
# Groups the buffers of placement repair by the driver at the root of their
# tree, and counts the loads that each tree serves and where they lie: the
# partition for a partition pin, otherwise the spine module of the cell.
# The placement stage's repair names its tree buffers place or fanout, and
# cell_growth.tcl counts the second kind as design-rule repair. A root in a
# port buffer is followed to its port, and a root in a plain buffer or
# inverter to the cell before it.
read_db $::env(DB)
set block [ord::get_db_block]
set tree_pattern {^(place|fanout)[0-9]+$}
set minimum [expr {[info exists ::env(MIN_BUFFERS)] ? $::env(MIN_BUFFERS) : 1}]

proc leaf_name {inst} {
  lindex [split [string map {\\/ _} [$inst getName]] /] end
}

proc is_tree {inst} {
  global tree_pattern
  expr {![[$inst getMaster] isBlock] && [regexp $tree_pattern [leaf_name $inst]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Spine cells are placed by their module, partition pins by their partition.
proc load_place {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "corr_link"} {
    return [$inst getName]
  }
  set parts [split [string map {\\ {}} [$inst getName]] /]
  set module [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
  if {$module eq "u_regs" && [llength $parts] > 2} {
    set module [join [lrange $parts 0 1] /]
  }
  return [expr {[$master isBlock] ? "$module (sram)" : $module}]
}

# The register, port or cell that a root stands for.
proc root_source {root} {
  global block
  for {set step 0} {$step < 8} {incr step} {
    if {[string match *BTerm* $root]} {
      return "port [$root getName]"
    }
    set inst [$root getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isSequential]} {
      return "register [regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {}]"
    }
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
      return "logic [string map {\\ {}} [$inst getName]] ($cell)"
    }
    set input [input_iterm $inst]
    if {$input eq "NULL"} {
      return "tie [$inst getName]"
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      set root [lindex [$net getBTerms] 0]
      continue
    }
    set root [driver_of $net]
    if {$root eq "NULL"} {
      return undriven
    }
  }
  return unresolved
}

# GROUP BY ROOT
set trees [dict create]
foreach inst [$block getInsts] {
  if {![is_tree $inst]} {
    continue
  }
  set current $inst
  set root NULL
  while {1} {
    set input [input_iterm $current]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set root [lindex [$net getBTerms] 0]
      break
    }
    if {![is_tree [$driver getInst]]} {
      set root $driver
      break
    }
    set current [$driver getInst]
  }
  if {$root eq "" || $root eq "NULL"} {
    continue
  }
  dict lappend trees $root $inst
}

# LOADS OF EACH TREE
set rows {}
set total_buffers 0
foreach root [dict keys $trees] {
  set buffers [dict get $trees $root]
  incr total_buffers [llength $buffers]
  set net [$root getNet]
  set places [dict create]
  set loads 0
  set low ""
  set high ""
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree $inst]} {
        set next [output_iterm $inst]
        if {$next ne "NULL"} {
          lappend todo [$next getNet]
        }
        continue
      }
      incr loads
      dict incr places [load_place $iterm]
      set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
      set low [expr {$low eq "" ? $x : min($low, $x)}]
      set high [expr {$high eq "" ? $x : max($high, $x)}]
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
        dict incr places port
      }
    }
  }
  set driver [expr {[string match *BTerm* $root] ? "port [$root getName]" : [pin_name $root]}]
  set where {}
  foreach place [lsort [dict keys $places]] {
    lappend where "$place [dict get $places $place]"
  }
  lappend rows [list [llength $buffers] $loads [string map {\\ {}} $driver] [root_source $root] \
    [join $where ", "] $low $high]
}

# REPORT
puts [format "FANOUT total %d buffers in %d trees" $total_buffers [dict size $trees]]
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row buffers loads driver source where low high
  if {$buffers < $minimum} {
    continue
  }
  puts [format "FANOUT %4d buffers %5d loads  x %4.0f-%4.0f um  %s  <%s>  %s" \
    $buffers $loads $low $high $driver $source $where]
}
