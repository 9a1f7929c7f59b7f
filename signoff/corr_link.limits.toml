# Link partition of Dinard-CORR, hardened once and placed four times.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 17,000 cells of one partition.
cells = 34000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the measured peak.
# The partition's share is 0.6%, the top's 1.0%.
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# OUTLINE
# Square at 54% utilization: the final 426,406 um2 of cells (2% allowed for
# closure) and 143,669 um2 of macros fill 54% of a 1,035 um core, and the
# die adds the 20.7 and 24.0 um margins of the present floorplan.

[[goal]]
figure = "die_area_um2"
max = 1120000
