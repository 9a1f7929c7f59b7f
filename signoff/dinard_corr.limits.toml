# Top level of Dinard-CORR: spine, cancellation chain, loop engine, APB.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 13,000 cells of the top's own logic.
cells = 26000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the measured peak.
# The top's share is 1.0%, each partition's 0.6%.
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
# Longest bound on a crossing between apb_clk and clk: one core period.
max_delay_ns = 7.518

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# PORT BUDGETS

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
# One sample per four cycles through all four links, sustained, from the
# bench's sustained run.

[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_samples_lost"
max = 0

# OUTLINE
# Two rows of two partitions at 54% (1,055.8 x 1,059.1 um dies) with a 29.8 um
# channel, the 514 um spine and the present edge margins:
# 2,213.4 x 2,720.5 um.

[[goal]]
figure = "die_area_um2"
max = 6030000
