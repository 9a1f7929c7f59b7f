# KIT AND DESIGN
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc read_netlist {netlist} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_corners
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
}

proc read_stage {stage} {
  read_db $::env(BUILD_DIR)/$stage.odb
  read_corners
}

proc save_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb
}

# CONSTRAINTS
# A constraint that names nothing only warns in OpenSTA, so the warnings of
# read_sdc are caught and any of them stops the stage.
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set warnings [utl::redirectStringEnd]
  puts -nonewline $warnings
  if {$failed} {
    error "reading $::env(SDC_FILE) failed: $message"
  }
  if {[regexp {WARNING STA-} $warnings]} {
    error "$::env(SDC_FILE) names objects that do not exist"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# ROUTING LAYERS
proc set_routing {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
}

# PORTS
# Port names that match each pattern in turn, buses in index order.
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# MACROS
proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macros_of {master} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# PIN DIODES
# A diode goes beside a macro pin, just outside the macro's edge that holds
# the pin, on the pin's net; detailed placement then legalizes it. Returns
# the number placed.
proc add_pin_diodes {iterms prefix} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    set edge [[$iterm getInst] getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    if {[$pin yMin] <= [$edge yMin]} {
      set y [expr {[$edge yMin] - [$diode getHeight]}]
    } elseif {[$pin yMax] >= [$edge yMax]} {
      set y [$edge yMax]
    } elseif {[$pin xMin] <= [$edge xMin]} {
      set x [expr {[$edge xMin] - [$diode getWidth]}]
    } elseif {[$pin xMax] >= [$edge xMax]} {
      set x [$edge xMax]
    }
    set inst [odb::dbInst_create $block $diode "${prefix}_$count"]
    [$inst findITerm A] connect [$iterm getNet]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}

# The signal inputs of the given macros that a net reaches.
proc macro_signal_inputs {insts} {
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]
          && [$iterm getSigType] ni {POWER GROUND}} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# SRAM INPUT DIODES
# An SRAM's abstract gives each input the metal of the SRAM's own wire behind
# it, up to a ratio of 72 against the pin's gate, and the router's antenna
# check and repair leave that wire out. Every signal input of an SRAM
# therefore gets a diode beside its pin, which joins the flow's wire to
# diffusion on the pin's own layer.
proc add_sram_input_diodes {} {
  set srams {}
  foreach inst [macros] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
  set placed [add_pin_diodes [macro_signal_inputs $srams] sram_antenna]
  puts "Placed $placed diodes beside the inputs of [llength $srams] SRAMs."
  return $placed
}

# Each macro must lie inside the core on the manufacturing grid and overlap
# no other macro. Returns the faults found.
proc macro_faults {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set placed [macros]
  foreach inst $placed {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[string compare [$other getName] $name] > 0
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

# SUPPLY
# The SRAMs' array supply VDDARRAY! shares VDD.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

proc unconnected_supply_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc check_supply_pins {} {
  set unconnected [unconnected_supply_pins]
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
  }
}

# The grid check needs every cell placed.
proc check_supply {} {
  check_supply_pins
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# TIE CELLS
# repair_tie_fanout gives every load its own tie cell, and every flop without
# a reset needs one on RESET_B. After global placement, neighbouring ties of
# one kind are merged so that each serves up to the kit's fanout limit within
# a short reach.
proc share_tie_cells {cell port fanout reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      set box [$inst getBBox]
      lappend ties [list [expr {[$box yMin] / $reach}] [$box xMin] $inst]
    }
  }
  set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
  set removed 0
  set keeper ""
  foreach tie $ties {
    lassign $tie strip x inst
    set net [[$inst findITerm $port] getNet]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {$keeper ne "" && $strip == $keeper_strip && $x - $keeper_x <= $reach
        && $served + [llength $loads] <= $fanout} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr served [llength $loads]
      incr removed
    } else {
      set keeper $net
      set keeper_strip $strip
      set keeper_x $x
      set served [llength $loads]
    }
  }
  puts "Merged $removed $cell cells into their neighbours."
}

# TIMING
# Setup at the slow corner and hold at the fast one, with the SDC's derates
# and uncertainty.
proc report_stage_timing {report} {
  report_checks -scenes slow -path_delay max -group_path_count 10 -fields {fanout cap slew} > $report
  report_checks -scenes fast -path_delay min -group_path_count 3 >> $report
  report_tns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
}

proc stage_slacks {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list \
    setup_wns_ns [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_wns_ns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
}

# FIGURES
proc placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

proc cell_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc macro_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [macros] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  return [expr {[[$block getCoreArea] area] / $dbu / $dbu}]
}
