# Dinard-CORR

Dinard-CORR is a bank of four ranging correlators with successive interference
cancellation for a phased-array navigation crosslink terminal, built in IHP
SG13G2 for a 133 MHz core clock. One complex sample stream (12-bit I and Q at
33.25 MSps) enters, each of four identical link partitions (`corr_link`)
correlates it against its own spreading code, and each tracked link's rebuilt
signal is subtracted before the next-weaker link sees the samples. The
residual leaves as a 24-bit stream. A shared loop engine closes every link's
code and carrier loops, and a 32-bit APB3 register file controls the bank. The
top level (`dinard_corr`) holds the cancellation chain on four 256x32 SRAMs;
each partition holds a 256x64 code memory and a 64x64 dump memory.

![dinard_corr layout](runs/dinard_corr.png)

The picture is the top level as streamed to GDS: four partitions in two rows
around the spine, the upper row mirrored, and the four delay lines in chain
order along the spine.

**Status: release 1.2 is not signed off.** One `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` from a clean checkout of commit 5aa61c7, on an empty
build folder, built both levels from synthesis to GDS. The whole sign-off
run of the partition `corr_link` ended `SIGNOFF PASS` (29 checks passed) and
so did that of the top `dinard_corr` (30, goals included); their release
runs (`signoff run --release`, each in a folder of its own) on the same
build ended `SIGNOFF PASS` as well (30 and 31). But one of the project's own
checks fails on that build, and the make stopped there after 2 h 8 min:
flat timing across the hierarchy reads setup -0.102 ns at the slow corner in
`func` mode, on scan chain 1's crossing from `u_link1` to `u_link2`
(`signoff/pending`, row `flat_timing`; Open items). Every other own check
passes on the same build, run after the stop (scan shift, the four-state run, IR share, current density, idle power, the floorplan rules, the clock-gate check, the cases and the CANCEL rise testbench), every own check fails
on its damaged input (`make own-checks-negative`), and the hand-off views'
read-back and memory BIST on the final netlists pass (`make handoff`: March
C- on all 12 macros, and each injected stuck bit named by its macro).
`runs/signoff.csv` holds the figures that this run's `--record` wrote, and
`runs/release-1.2.rst` is its record. The 2:1 outline of the specification
is unmet too (`signoff/pending`, row `outline`).

The last signed-off release is release 1.1, the build of commit 7a30255
(`runs/release-1.1.rst`), without the four RTL mends of release 1.2. Release
1.0 is commit 5acf1b9, built again by `git checkout 5acf1b9 && make signoff`
(`runs/runs.rst`).

Every ECO round of both levels is a stage of the flow and runs in `make
signoff`; no ECO script or metal patch lies outside the build.

## Targets

Figures are from the release 1.2 build above. "Partition run" and "top run"
are its whole sign-off runs of `corr_link` and `dinard_corr`, whose figures
are in `runs/signoff.csv`; the own checks ran on the same build (`make
own-checks`, and after its stop the checks that it had not reached).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4 cycles per sample, no sample lost | 4.0, 0 lost | bench `workload` in both runs |
| partition setup, slow corner, 133 MHz | slack at least 0 | +0.146 ns | partition run |
| partition hold | slack at least 0 | +0.045 ns | partition run |
| top setup, slow corner | slack at least 0 | +0.026 ns with the partition views; -0.102 ns flat across the hierarchy, on a scan crossing in `func` mode: unmet, see Open items | top run, `scripts/flat_timing.tcl` |
| top hold | slack at least 0 | +0.013 ns | top run |
| clock slew | at most 150 ps at every clock pin (typical corner) | partition 66.0 ps, top 87.5 ps | partition run, top run |
| partition cells | about 17,000 (ceiling 34,000) | 24,736 placed at 12 taps | partition run, `runs/trial-synthesis.rst` |
| top cells | about 13,000 (ceiling 26,000) | 22,347 placed, partitions not counted | top run |
| partition utilization | 54%, square | 54.8% (cells and macros over the core, fill excluded); die 1,004.16 x 1,006.74 um | partition run, `scripts/check_floorplan.tcl` |
| partition outline goal | die at most 1,120,000 um2 | 1,010,928 um2 | partition run (goals) |
| top outline goal | die at most 6,030,000 um2 | 5,591,248 um2 (2,110.08 x 2,649.78 um) | top run (goals) |
| top outline | 2:1 | 1.26: unmet, see Open items | design review R10 |
| channels between partitions | at most 30 um | 29.76 um | `scripts/check_floorplan_top.tcl` |
| DRC and LVS | clean | partition clean (main and extra rules); top clean (main rules, the partitions by their own run) | partition run, top run |
| IR drop | 2% per rail at 1.25 x peak (partition 0.6%, top 1.0% at peak) | partition 0.077% (VDD) and 0.079% (VSS); top 0.531% (VDD) and 0.529% (VSS), fed at the five taps per rail; both levels 0.761% (VDD and VSS) at 1.25 x peak against 2% | partition run, top run, `scripts/ir_share.py` |
| current density | under 70% of the DC limit at 125 C, at 1.25 x peak | partition 22.6%, top 29.0% (a Metal1 rail) (every stripe and via of both levels, the partitions' straps placed in the top) | `scripts/current_density.py` on each run |
| idle standard-cell power | at most 15% of full load | 13.0% (18.66 mW idle against 144.02 mW in the workload, macros excluded) | `scripts/idle_power.py` on both final netlists |
| power in the workload | | partition 32.43 mW; top 147.97 mW, the four partitions included | partition run, top run |

## Release 1.2

Release 1.2 keeps every port, register and timing of release 1.1 and mends
four defects of its RTL, each with a test that failed before the mend
(`doc/verification.rst`, RTL defect tests):

- A core reset reached the APB slave's state flops, its request and the
  held-word enables through the core-up synchronizer's asynchronous clear,
  with no `apb_clk` flop between. The slave now reads the synchronizer
  through a third flop that the clear does not touch. Sign-off's crossing
  check, with the core reset's entry for that synchronizer at three stages,
  fails on the release 1.1 RTL and passes now.
- A `CANCEL` rise written in the cycle of a block's first sample now
  restarts the link at that block start (`make check-cancel-rise`).
- A `CODE_LEN` write that meets a word crossing of the code NCO no longer
  drops the word being entered (case `length_switch`).
- The held low half of the memory window takes the core reset, so `MEM_LO`
  reads 0 after it (case `memory_reset`).

Release 1.1 was a recovery of area and power, with goals of its own. Against
them (release 1.1's figures from its record):

| figure | release 1.1 | release 1.2 | release 1.1 goal |
|---|---|---|---|
| partition placed cells | 24,736 | 24,736 | at most 25,000 |
| top placed cells | 21,837 | 22,347 | at most 21,964: missed |
| workload power | 146.43 mW | 147.97 mW | below 147.2 mW: missed |
| idle standard-cell power | 13.0% | 13.0% | at most 15% |
| top setup / hold | +0.083 / +0.027 ns | +0.026 / +0.013 ns | at least +0.056 / +0.006 ns: setup missed |
| partition setup / hold | +0.152 / +0.049 ns | +0.146 / +0.045 ns | at least +0.100 / +0.030 ns |

The release 1.1 goals were the targets of the release 1.1 recovery, not
limits of the specification. Release 1.2 misses three of them, and the
causes were not traced: the top holds 510 more placed cells than release 1.1
and draws 1.54 mW more, 1.2 mW of it in the four partitions (0.3 mW each),
and its setup slack is 0.057 ns smaller.

## RTL freeze

The RTL is frozen at commit 09d1fd9 (see the plan's RTL freeze section). Later
RTL changes need a reason from a report, a review or a failing test. Two
followed in release 1.0. Commit 397cea7 lets four assertions wait for the reset, because
gate simulation from random register values failed every run. Commit 33958a8
puts the spine's enable-loaded registers behind clock gates of their own and
registers the register file's write strobes, because the idle power report
read 19.2% against 15% (most of it in the spine's free-running registers and
their clock tree) and the top's worst path (-0.100 ns) was the write decode.
The gating plan is entered in the design review as G1 to G5. Release 1.1
added three: the shared multipliers of the wipe-off and the rebuild (trial
synthesis of release 1.0, review R14 and R15), their registered operand
selects (the first release 1.1 build's workload power, review G6), and stage
assertions that arm after four edges of reset (gate simulation from random
values). Release 1.2 adds one, commit e2bf771, which mends the four defects
listed under Release 1.2 (failing tests). The plan's RTL freeze section gives
each reason.

## Verification

Every row is from the release 1.2 build (`make signoff` from a clean
checkout of commit 5aa61c7), and CI runs the first four rows on each change.

| check | result | run |
|---|---|---|
| bench, 12 runs against the reference model | all pass at both levels | partition run, top run, CI |
| coverage, lines and branches | partition 100% and 99.7%, top 99.8% and 99.4% | partition run, top run, CI |
| mutants | partition 27 of 30 and 18 of 20, top 29 of 30 and 18 of 20 (survivors in `doc/verification.rst`) | partition run, top run, CI |
| clock gates: each gate closed where the plan says, and opening on its enable, in all 12 runs | pass (a forced-open gate fails every run) | `scripts/check_gates.py`, CI |
| tests of the mended defects: cases `gap_phases`, `memory_reset`, `length_switch`, the CANCEL rise testbench at offsets -4 to +4 | pass | `make check-cases`, `make check-cancel-rise` |
| faults: each deliberate bug in `tests/faults` is caught | partition 4 of 4, top 1 of 1 | partition run, top run |
| gate simulation | 24 of 24 runs on the synthesized and final netlists of each level | partition run, top run |
| equivalence, RTL match and crossings of the final netlists | pass at both levels | partition run, top run |
| scan shift, final netlists | partition 2,623 of 2,623 flops in 4 chains; top 13,658 of 13,658 flops in 5 chains | `scripts/check_scan.py` |
| flat timing across the hierarchy, both final netlists with their SPEF, slow and fast corners, `func` and `shift` | fail: setup -0.102 ns at the slow corner in `func`, on scan chain 1 from `u_link1`'s lockup latch to `u_link2`'s first chain flop; `shift` at both corners and `func` at the fast one pass (hold +0.013 ns) | `scripts/flat_timing.tcl` |
| four-state run, no unknown control output after reset | pass on the RTL and on both final netlists | `scripts/check_xprop.py` |
| floorplan rules on the final databases | pass: partition 54.8%, 4 chains traced; top spine rows at 58.8% against 50% +- 10 points, channels 29.76 um | `scripts/check_floorplan.tcl`, `scripts/check_floorplan_top.tcl` |
| each own check on a damaged input: a cut scan chain at each level, an unknown reset, an unreadable partition SPEF, an IR sum over 2% and a report without its IR check, damaged, off-grid and over-limit current files, a sign-off folder without its netlist, crowded rows and broken chains in both final databases, a forced-open clock gate, the CANCEL rise testbench on a copy of the RTL with the defect put back | every check fails as its target expects | `make own-checks-negative` |
| hand-off read-back and memory BIST on the hand-off netlists | pass (62 items, none failed): setup and hold of both levels at every corner and mode within 0.01 ns of sign-off, 149 and 196 pins against their GDS labels; March C- passes on all 12 macros and each injected fault names its macro | `make handoff` |

## Open items

- Flat timing across the hierarchy, one of the project's own checks, fails
  on the release 1.2 build: setup -0.102 ns at the slow corner in `func`, on
  scan chain 1's half-cycle crossing from `u_link1`'s lockup latch to
  `u_link2`'s first chain flop (1.23 ns of port and top buffers and wire,
  then a 0.85 ns hold delay cell inside `u_link2`). Sign-off, which times
  the top with the partition's views, passes it. The path was not traced
  further or repaired, so release 1.2 is not signed off
  (`signoff/pending`, row `flat_timing`; `runs/release-1.2.rst`).
- The specification asks for a 2:1 outline. Square partitions in two rows of
  two around a horizontal spine are always taller than wide, so the die stays
  about 1.26 times as high as it is wide (design review R10). The die-area
  goals of both levels are met.
- The partition views give each input a scalar setup and hold time, taken
  with a sharp edge. Every data input of the views carries a 0.5 ns
  transition limit that the top's repair meets; the flat check covers the
  rest.
- The top's recorded DRC runs the kit's main rules only, as the configuration
  sets for a design over 10,000 cells; the extra rules run in full on the
  partition, whose GDS the top merges. The kit's density rules are run at
  neither level (fill cells, no metal fill).
- Release 1.2 misses three of release 1.1's recovery goals (section Release
  1.2): 22,347 top cells (goal at most 21,964), 147.97 mW (goal below
  147.2 mW) and top setup +0.026 ns (goal +0.056 ns). The causes were not
  traced.
- The stricter antenna deck of sign-off's closing notes, which credits no
  driver, marks the release 1.2 top's GDS at 6 places (30 shapes, the
  cumulative-ratio rule Ant.b from Metal3 to TopMetal2), all inside the
  SRAMs of the delay lines of stages 1 (ratios 200.6 and 205.8) and 2
  (233.6), against 200, of which the notes let 220 stand. The nets behind
  them were not traced or repaired (`runs/release-1.2.rst`). Sign-off's
  antenna check, with the kit's rules, passes.
- The ECO rounds before the last (the partition's rounds up to eco3, the
  top's rounds up to eco7) count capacitance violators from
  `report_check_types -violators`, which once missed an SRAM output 0.28 fF
  over its limit. The last round of each level (the partition's timing
  round, the top's checked rounds) reads the verbose report of each
  corner's worst pin instead, so what the earlier rounds miss is repaired
  there.
- Placement repair still builds about 2,700 buffers at the top for Liberty's
  fanout limit of 8; the scan enable and the core reset, which reach every
  spine module, take about 1,030 of them (`runs/top-netlist-1.1.rst`).
- The port budgets count from the register that sign-off finds nearest the
  mean clock arrival, one corner at a time, and the flow reads them with
  three corners in one session: it read hold at the sample inputs 0.046 ns
  better than sign-off. The timing rounds give inputs with under 0.08 ns of
  hold a delay cell, so the margin, not the flow's reading, closes them.
- Mutants: the top's survivors (bit 4 of the early tap, which only a prompt
  the plan forbids would show, and two root-gate mutants that change power
  only) and the partition's are explained in `doc/verification.rst`. The
  root-gate mutants are caught by the clock-gate check, not by the bench.
- The partition has about 7,700 more cells than planned, even at the
  smallest accepted tap count (`runs/trial-synthesis.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only `SIGNOFF PASS` is signed off), with OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
(with its Python module in `$PYTHON_EXE`), Python 3 with NumPy, and the IHP
SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels, the clock-gate check, the flow through placement of both levels with the floorplan checks, and early sign-off of both levels |
| `make link-place`, `make top-place` | the flow to placement of the partition and of the top |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the project's own checks (`make own-checks`) |
| `make own-checks`, `make own-checks-negative` | the project's own checks on the final data, and their runs on damaged inputs, which must fail |
| `make handoff` | after `make signoff`: the hand-off views in `build/handoff`, each read back in a fresh session, and memory BIST on the hand-off netlists |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds every result and is not committed.

## Documents

- `doc/plan.rst`: the specification, with the datapath to the bit, timing,
  modes, power intent, floorplan and its derivation.
- `doc/interface.rst`: ports, register map and collision outcomes.
- `doc/verification.rst`: the test plan.
- `doc/design_review.rst`: the review of the plan and what covers each case.
- `doc/integration.rst`: notes for chip integration, with every hand-off
  figure and the workload behind it.
