include = "signoff/corr_link.limits.toml"
design = "designs/corr_link.json"

[files]
synth = "build/corr_link/synth/1_2_yosys.v"
odb = "build/corr_link/final/final.odb"
gds = "build/corr_link/final/final.gds"

# PORT BUDGETS
# Every port is registered on both sides of the boundary, and each side takes
# half of the period less the setup uncertainty. The test ports leave a
# quarter of the period outside, because each chain ends on a lockup latch.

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
input_ns = [0.0, 3.64]
output_ns = [0.0, 3.64]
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
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 19.88]
output_ns = [0.0, 19.88]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/models/sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tests/models/sram_fault.sv"]

# The delay lines stand in the top's RTL, around the partition that the bench tests.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tests/models/sram_fault.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/corr_link.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/corr_link.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch that holds its last bit against the next segment's clock tree"

# EXTRA BENCH
# The bench check runs only the design's twelve cases, so coverage and
# mutants get the other cases through more benches of the same files.

[[extra_bench]]
top = "dinard_corr_tb"
files = ["rtl/rst_sync.v", "rtl/smp_front.v", "rtl/cancel_stage.v", "rtl/loop_engine.v", "rtl/apb_slave.v",
         "rtl/reg_file.v", "rtl/apb_regs.v", "rtl/mbist_ctrl.v", "rtl/dinard_corr.v", "tb/sram_faults.sv",
         "tb/dinard_corr_tb.sv"]
plusargs = ["+test=gap_phases"]

[[extra_bench]]
top = "dinard_corr_tb"
files = ["rtl/rst_sync.v", "rtl/smp_front.v", "rtl/cancel_stage.v", "rtl/loop_engine.v", "rtl/apb_slave.v",
         "rtl/reg_file.v", "rtl/apb_regs.v", "rtl/mbist_ctrl.v", "rtl/dinard_corr.v", "tb/sram_faults.sv",
         "tb/dinard_corr_tb.sv"]
plusargs = ["+test=memory_reset"]

[[extra_bench]]
top = "dinard_corr_tb"
files = ["rtl/rst_sync.v", "rtl/smp_front.v", "rtl/cancel_stage.v", "rtl/loop_engine.v", "rtl/apb_slave.v",
         "rtl/reg_file.v", "rtl/apb_regs.v", "rtl/mbist_ctrl.v", "rtl/dinard_corr.v", "tb/sram_faults.sv",
         "tb/dinard_corr_tb.sv"]
plusargs = ["+test=length_switch"]

# FAULTS
# The wipe-off and block sum tied to the slot counter, as in design review
# R15. Only a gap inside a block shows it.

[[fault]]
patch = "tests/faults/slot_schedule.patch"
command = "make check-cases CHECKS_DIR=build/checks"
says = "FAIL gap_phases"

# The mended defects, each with its old lines back.

[[fault]]
patch = "tests/faults/length_crossing.patch"
command = "make check-cases CHECKS_DIR=build/checks"
says = "FAIL length_switch"

[[fault]]
patch = "tests/faults/memory_hold_reset.patch"
command = "make check-cases CHECKS_DIR=build/checks"
says = "FAIL memory_reset"

[[fault]]
patch = "tests/faults/cancel_rise.patch"
command = "make check-cancel-rise CHECKS_DIR=build/checks"
says = "FAIL offset 0: no restart at block 3 or 4"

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

