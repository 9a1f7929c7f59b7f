include = "signoff/dinard_corr.limits.toml"
design = "designs/dinard_corr.json"

[files]
synth = "build/dinard_corr/synth/1_2_yosys.v"
odb = "build/dinard_corr/final/final.odb"
gds = "build/dinard_corr/final/final.gds"

# SUPPLY
# Five feed taps a rail on the TopMetal2 ring, as the grid stage writes them
# to reports/power_sources.toml.

[power]
sources.VDD = [["TopMetal2", 1.00, 682.80], ["TopMetal2", 1.00, 1342.80], ["TopMetal2", 1.00, 2002.80], ["TopMetal2", 2109.08, 862.80], ["TopMetal2", 2109.08, 1762.80]]
sources.VSS = [["TopMetal2", 1.00, 652.80], ["TopMetal2", 1.00, 1312.80], ["TopMetal2", 1.00, 1972.80], ["TopMetal2", 2109.08, 892.80], ["TopMetal2", 2109.08, 1792.80]]

# DECKS
# The top has over 10,000 cells, so its drc runs the kit's main rules, as a
# release run does. The extra rules took over 80 minutes a deck on this die,
# single-threaded and flat; they run in full on the partition, whose GDS the
# top merges four times.
# TM2.bR between two wide lines, which the kit's TM2.bR does not mark, runs
# as an own deck (items own/tm2_space/TM2.bR).
[decks]
extra_rules = false
own = ["signoff/decks/tm2_space.drc"]

# TEST PORTS AND SHIFT
# The tester gets a quarter of the period on each side of a test port. Shift
# keeps the functional budgets of the other ports.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.87]
output_ns = [0.0, 1.87]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 1.87]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tests/models/sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/models/sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tests/models/sram_fault.sv"]

[[macro]]
name = "corr_link"
lef = "build/corr_link/views/corr_link.lef"
gds = "build/corr_link/final/final.gds"
lib = { slow = "build/corr_link/views/corr_link_slow.lib", typical = "build/corr_link/views/corr_link_typ.lib", fast = "build/corr_link/views/corr_link_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/dinard_corr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dinard_corr.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain segment ends on a lockup latch that holds its last bit against the next segment's clock tree"

# APB PORTS

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, and the slave takes a transfer from its setup cycle, so PENABLE is only checked by an assertion"

# CLOCK CROSSINGS AND RESETS

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.req", "u_regs.u_file.ack", "u_regs.u_file.busy"]
reason = "request, acknowledge and busy of the four-phase APB handshake, each through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.hold_addr", "u_regs.u_slave.hold_wdata", "u_regs.u_slave.hold_write"]
to = ["u_regs.u_file.addr", "u_regs.u_file.wdata", "u_regs.u_file.write"]
reason = "the held request loads only while the synchronized busy is low and is taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.rsp_rdata", "u_regs.u_file.rsp_err"]
to = ["u_regs.u_slave.prdata", "u_regs.u_slave.pslverr"]
reason = "the response is held from before the acknowledge rises and is taken by the APB side on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.meta"]
modes = ["func"]
reason = "the core reset is synchronized on both edges by two flops with no asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_core_sync.meta", "u_regs.u_core_sync.sync"]
stages = 3
modes = ["func"]
reason = "the core reset clears the APB side's core-up synchronizer directly, so that a short reset is caught, and the slave reads it only through a third flop that the clear does not touch, so that every decision of the slave sees the fall at one apb_clk edge"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "the APB reset is released through its own synchronizer in the apb_clk domain"

[[crossing]]
scheme = "reset"
from = ["u_rst.core_q"]
modes = ["func"]
reason = "the release of the synchronized core reset reaches the APB side through the core-up synchronizer"

# EXTRA BENCH
# The bench check runs only the design's twelve cases, so coverage and
# mutants get the other cases through more benches of the same files.

[[extra_bench]]
top = "dinard_corr_tb"
files = ["tb/sram_faults.sv", "tb/dinard_corr_tb.sv"]
plusargs = ["+test=gap_phases"]

[[extra_bench]]
top = "dinard_corr_tb"
files = ["tb/sram_faults.sv", "tb/dinard_corr_tb.sv"]
plusargs = ["+test=memory_reset"]

[[extra_bench]]
top = "dinard_corr_tb"
files = ["tb/sram_faults.sv", "tb/dinard_corr_tb.sv"]
plusargs = ["+test=length_switch"]

# FAULTS
# req sees a fall of core_up one apb_clk edge after the state flops, the
# split that the core-up synchronizer allowed before it had a flop of its
# own. The RC of core_reset then hangs.

[[fault]]
name = "core_up_skew"
patch = "tests/faults/core_up_skew.patch"
fails = "bench"

# COVERAGE EXCLUSIONS

[[coverage.exclude]]
module = "regenerator"
text = ["wire [19:0] clamped = fits ?"]
reason = "The amplitude is at most 16.2 times the mean input magnitude of its block, and a 12-bit input keeps that mean at 2,896 or below at every stage, so |A| stays under 47,000 and never reaches the clamp at 2^19."

[[coverage.exclude]]
module = "regenerator"
text = ["wire [15:0] sample_i = fits_i ?", "wire [15:0] sample_q = fits_q ?"]
reason = "A regenerated sample is |A| x 127.5 / 2^11, at most about 2,920 for a 12-bit input, far inside the 16-bit clamp."

[[coverage.exclude]]
module = "link_ctrl"
text = ["default: ;"]
reason = "The register file refuses writes to LSTAT, CODE_PHASE and offset 0x1C at the APB, and the loop engine writes only the two rates, so no register write with address 5 to 7 reaches a partition."

[[coverage.exclude]]
module = "march_cm"
text = ["default: state <= IDLE;"]
reason = "The state register is loaded only with the seven codes of the March sequence, so code 7 never occurs."

[[coverage.exclude]]
module = "cancel_stage"
text = ["wire [15:0] sat_i = (diff_i[16] == diff_i[15])", "wire [15:0] sat_q = (diff_q[16] == diff_q[15])"]
reason = "Each link subtracts its own estimate of the block it summed, so no stage raises a block's power, and a regenerated sample is at most about the mean magnitude of its block (2,896 for a 12-bit input). A stage output stays within 2,047 + 4 x 2,920 = 13,727 of zero, so the 16-bit clamp never acts."
