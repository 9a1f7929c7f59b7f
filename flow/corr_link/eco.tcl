source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_repairs.tcl

# Each round repairs the routed stage ECO_FROM on its extracted parasitics
# and writes ECO_TO.
set before [start_eco_round]
set first_round [expr {$::env(ECO_FROM) eq "route"}]

# EARLY SRAM CLOCKS
# The SRAM read takes 5.6 ns of the 7.5 ns period at the slow corner, and
# the tree clocks an SRAM from a loaded branch with a slow edge (0.38 ns),
# after the registers that capture its data. In the first round, an SRAM
# whose read paths miss setup gets a clock buffer of its own beside its
# pins, fed two levels above its branch. Its inputs had 1.7 ns of setup to
# spare, and their hold gains.
if {$first_round} {
  foreach inst [macros] {
    if {[worst_output_slack $inst A_DOUT*] < 0} {
      early_macro_clock $inst {A_CLK A_BIST_CLK} 2 sg13g2_buf_16
    }
  }
}

# REPAIR
# Long routed wires on weak drivers break slew and capacitance limits and
# setup. Sign-off wants a buffer at every port that switches; the first
# round puts them in.
if {$first_round} {
  buffer_ports -inputs -outputs
}
repair_design -slew_margin 20 -cap_margin 20

# Each SRAM input slower than 0.45 ns at the slow corner gets a buffer, which
# keeps the other corners inside the SRAM tables' ranges too. Drivers that
# repair_design left over their capacitance limit on the extracted wires get
# a stronger cell, or a buffer at an SRAM output, with a 20% margin for the
# reroute.
puts "Buffered [buffer_slow_macro_inputs 0.45 sg13g2_buf_4] SRAM inputs."
puts "Repaired [repair_capacitance_violators {slow typ fast} 0.2 sg13g2_buf_4] drivers over their capacitance limit."
repair_timing -setup_margin 0.15 -hold_margin 0.03 -repair_tns 100 -verbose

# What repair_timing left on failing paths behind gates with slow edges gets
# a buffer beside the gate. The driver's extracted wire stays on it until the
# net is routed again, so the effect shows only in the next round.
puts "Buffered [buffer_slow_drivers 0.8 sg13g2_buf_4 200] slow drivers on failing paths."

finish_eco_round $before
