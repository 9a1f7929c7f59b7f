source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_repairs.tcl

# LAST ECO ROUND
# The timing rounds end with hold repair, whose delay cells drove some SRAM
# inputs with edges over the SRAM tables' range (1.33 ns against 0.595 ns),
# and their reroute left a few slews over the limit. This round touches only
# design rules on the extracted wires: a buffer in front of each SRAM input
# slower than 0.45 ns (which adds delay on paths that needed hold), then
# slew and capacitance. It runs no setup repair.
set before [start_eco_round]
puts "Buffered [buffer_slow_macro_inputs 0.45 sg13g2_buf_4] SRAM inputs."
repair_design -slew_margin 20 -cap_margin 20
puts "Repaired [repair_capacitance_violators {slow typ fast} 0.2 sg13g2_buf_4] drivers over their capacitance limit."
finish_eco_round $before
