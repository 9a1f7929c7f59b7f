set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set handoff $::env(HANDOFF)

proc give_up {message} {
  puts "error: $message"
  exit 1
}

# KIT AND PARTITION VIEWS
# The SRAMs have no fast view at -40 C, so their fast corner is the -55 C one.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top [expr {$design eq "dinard_corr"}]
set macros [expr {$top ? {RM_IHPSG13_1P_256x32_c2_bm_bist}
                       : {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $srams/lef/$macro.lef
}
if {$top} {
  read_lef $handoff/corr_link.lef
}

define_corners slow typ fast
foreach {corner cells memory} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
                               fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros {
    read_liberty -corner $corner $srams/lib/${macro}_$memory.lib
  }
  if {$top} {
    read_liberty -corner $corner $handoff/corr_link_$corner.lib
  }
}

# NETLIST AND PARASITICS
read_verilog $handoff/$design.v
link_design $design
foreach corner {slow typ fast} {
  read_spef -corner $corner $handoff/${design}_$corner.spef
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival on the built tree. With
# all three corners loaded, the SDC picks the register nearest the mean at
# every corner, and write_sdc keeps it as the reference pin. Sign-off loads
# one corner a session and may pick a neighbour, a few picoseconds away.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $::env(SDC_SOURCE)} message]
set warnings [utl::redirectStringEnd]
puts -nonewline $warnings
if {$failed} {
  give_up "read_sdc $::env(SDC_SOURCE): $message"
}
if {[regexp {WARNING STA-} $warnings]} {
  give_up "$::env(SDC_SOURCE) names objects that do not exist in $design.v"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(OUTPUT)
