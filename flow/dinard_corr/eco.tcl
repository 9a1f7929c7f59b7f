source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_repairs.tcl

# Each round repairs the routed stage ECO_FROM on its extracted parasitics
# and writes ECO_TO.
set before [start_eco_round]

# REPAIR
# The routed wires of the register file's read multiplexer and of the loop
# engine are longer than the estimates before routing, and weak gates drive
# them. Delay-line inputs slower than 0.45 ns get a buffer (sign-off holds
# them to the SRAM tables' range), and drivers still over their capacitance
# limit a stronger cell, or a buffer at a delay-line output, with a 20%
# margin for the reroute.
repair_design -slew_margin 20 -cap_margin 20
puts "Buffered [buffer_slow_macro_inputs 0.45 sg13g2_buf_4] delay-line inputs."
puts "Repaired [repair_capacitance_violators {slow typ fast} 0.2 sg13g2_buf_4] drivers over their capacitance limit."
repair_timing -setup_margin 0.1 -hold_margin 0.02 -repair_tns 100 -verbose

# What repair_timing left on failing paths behind gates with slow edges gets
# a buffer beside the gate. The driver's extracted wire stays on it until the
# net is routed again, so the effect shows only in the next round.
puts "Buffered [buffer_slow_drivers 0.8 sg13g2_buf_4 200] slow drivers on failing paths."

finish_eco_round $before
