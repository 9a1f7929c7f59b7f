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

**Status: release 1.3 is signed off.** Release 1.3 is release 1.2's RTL on
a mended layout (section Release 1.3). One `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` from a clean checkout of commit b16419c, on an
empty build folder, built both levels from synthesis to GDS, and its whole
sign-off runs of the partition `corr_link` (29 checks passed) and of the
top `dinard_corr` (30, goals included) ended `SIGNOFF PASS`, as did every
one of the project's own checks (`make own-checks`); the make ended with
exit code 0 after 2 h 5 min. On the same build, with the checkout at commit 6c33ab2, which
adds the top's TopMetal2 own deck to sign-off and changes no flow stage: a
second whole run of the top (30 passed), whose figures `runs/signoff.csv`
holds, and the release runs of both levels (`signoff run --release`, each
in a folder of its own) ended `SIGNOFF PASS`; the own checks passed again
on that run, every own check failed on its damaged input (`make
own-checks-negative`), and the hand-off views' read-back and memory BIST on
the final netlists passed (`make handoff`). The stricter antenna deck of
sign-off's closing notes, which credits no driver and counts the metal
inside the macros, marks nothing on the top's GDS. `runs/release-1.3.rst`
is the build's record. The 2:1 outline of the specification is unmet
(`signoff/pending`, row `outline`), and release 1.3 misses five of release
1.1's recovery goals (section Release 1.3).

Release 1.2, the build of commit 5aa61c7 (`runs/release-1.2.rst`), was not
signed off: its flat timing failed, and its GDS broke the kit's TM2.bR and,
with the macros' metal counted, the antenna ratio at one SRAM input.
Release 1.1 is the build of commit 7a30255 (`runs/release-1.1.rst`), and
release 1.0 is commit 5acf1b9, built again by `git checkout 5acf1b9 && make
signoff` (`runs/runs.rst`).

Every ECO round of both levels is a stage of the flow and runs in `make
signoff`; no ECO script or metal patch lies outside the build.

## Targets

Figures are from the release 1.3 build above. "Partition run" is its whole
sign-off run of `corr_link` in `make signoff`, and "top run" the second
whole run of `dinard_corr`, with the own deck; their figures are in
`runs/signoff.csv`. The own checks ran on the same build.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4 cycles per sample, no sample lost | 4.0, 0 lost | bench `workload` in both runs |
| partition setup, slow corner, 133 MHz | slack at least 0 | +0.049 ns | partition run |
| partition hold | slack at least 0 | +0.037 ns | partition run |
| top setup, slow corner | slack at least 0 | +0.034 ns with the partition views; +0.0345 ns flat across the hierarchy | top run, `scripts/flat_timing.tcl` |
| top hold | slack at least 0 | +0.028 ns with the partition views; +0.0284 ns flat | top run, `scripts/flat_timing.tcl` |
| clock slew | at most 150 ps at every clock pin (typical corner) | partition 58.9 ps, top 76.0 ps | partition run, top run |
| partition cells | about 17,000 (ceiling 34,000) | 25,358 placed at 12 taps, 666 of them antenna diodes | partition run, `runs/trial-synthesis.rst` |
| top cells | about 13,000 (ceiling 26,000) | 23,150 placed, 1,674 of them antenna diodes, partitions not counted | top run |
| partition utilization | 54%, square | 55.2% (cells and macros over the core, fill excluded); die 1,004.16 x 1,006.74 um | partition run, `scripts/check_floorplan.tcl` |
| partition outline goal | die at most 1,120,000 um2 | 1,010,928 um2 | partition run (goals) |
| top outline goal | die at most 6,030,000 um2 | 5,591,248 um2 (2,110.08 x 2,649.78 um) | top run (goals) |
| top outline | 2:1 | 1.26: unmet, see Open items | design review R10 |
| channels between partitions | at most 30 um | 29.76 um | `scripts/check_floorplan_top.tcl` |
| DRC and LVS | clean | partition clean (main and extra rules); top clean (main rules, the partitions by their own run, and TM2.bR by the own deck `signoff/decks/tm2_space.drc`) | partition run, top run |
| antenna ratio with the macros' metal | at most 200 (the kit's LEF) | no marker on the top's GDS, partitions merged | the stricter antenna deck of sign-off's closing notes |
| IR drop | 2% per rail at 1.25 x peak (partition 0.6%, top 1.0% at peak) | partition 0.078% (VDD) and 0.066% (VSS); top 0.520% (VDD) and 0.530% (VSS), fed at the five taps per rail; both levels 0.747% (VDD) and 0.744% (VSS) at 1.25 x peak against 2% | partition run, top run, `scripts/ir_share.py` |
| current density | under 70% of the DC limit at 125 C, at 1.25 x peak | partition 24.4%, top 27.6% (every stripe and via of both levels, the partitions' straps placed in the top) | `scripts/current_density.py` on each run |
| idle standard-cell power | at most 15% of full load | 12.9% (18.55 mW idle against 144.12 mW in the workload, macros excluded) | `scripts/idle_power.py` on both final netlists |
| power in the workload | | partition 32.45 mW; top 148.02 mW, the four partitions included | partition run, top run |

## Release 1.3

Release 1.3 keeps release 1.2's RTL, ports, registers and timing, and mends
two faults of its GDS that sign-off's top run does not show
(`runs/release-1.3.rst`):

- The supply ring's two TopMetal2 sides, 14 um wide along the die's lower
  and upper edges, were 2.0 um apart, against the kit's TM2.bR (5.0 um
  beside a line wider than 5.0 um over a run of more than 50 um). They are
  now 5.0 um apart, inside the same edge margins, so the die, the straps
  and the feed taps are unchanged. The kit's TM2.bR runs with the main
  rules, but it marks no gap between two wide lines, so an own deck checks
  that case in the top's sign-off drc.
- An SRAM BIST address input of a delay line reached a cumulative Metal3
  antenna ratio of 234 against 200 once the SRAM's own wire was counted,
  which the router's check leaves out. Both levels now place a diode beside
  every SRAM input pin, and the top one beside every partition input pin
  and beside every gate that a partition output drives.

The diodes cost cells. Against release 1.1's recovery goals (release 1.1's
and 1.2's figures from their records):

| figure | release 1.1 | release 1.2 | release 1.3 | release 1.1 goal |
|---|---|---|---|---|
| partition placed cells | 24,736 | 24,736 | 25,358 | at most 25,000: missed |
| top placed cells | 21,837 | 22,347 | 23,150 | at most 21,964: missed |
| workload power | 146.43 mW | 147.97 mW | 148.02 mW | below 147.2 mW: missed |
| idle standard-cell power | 13.0% | 13.0% | 12.9% | at most 15% |
| top setup / hold | +0.083 / +0.027 ns | +0.026 / +0.013 ns | +0.034 / +0.028 ns | at least +0.056 / +0.006 ns: setup missed |
| partition setup / hold | +0.152 / +0.049 ns | +0.146 / +0.045 ns | +0.049 / +0.037 ns | at least +0.100 / +0.030 ns: setup missed |

The release 1.1 goals were the targets of the release 1.1 recovery, not
limits of the specification. The partition's 622 more cells include its
560 SRAM-input diodes, and the top's 803 more include 1,198 more diodes at
the joins (1,573 against release 1.2's 375). The partition's worst setup
path is now inside its regenerator (`u_regen/u_replay_code/index[1]` to
`u_regen/replay_chips[0]`); why it lost 0.097 ns, and where the further
0.05 mW of workload power comes from, was not traced.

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

Its build (commit 5aa61c7, `runs/release-1.2.rst`) was not signed off: flat
timing read -0.102 ns on a scan crossing, and its GDS broke the two rules
that release 1.3 mends.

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

Every row is from the release 1.3 build (`make signoff` from a clean
checkout of commit b16419c, and the runs after it on the same build), and CI
runs the first four rows on each change.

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
| flat timing across the hierarchy, both final netlists with their SPEF, slow and fast corners, `func` and `shift` | pass: setup +0.0345 ns (slow, `func`), hold +0.0284 ns (fast) | `scripts/flat_timing.tcl` |
| four-state run, no unknown control output after reset | pass on the RTL and on both final netlists | `scripts/check_xprop.py` |
| floorplan rules on the final databases | pass: partition 55.2%, 4 chains traced; top spine rows at 59.1% against 50% +- 10 points, channels 29.76 um | `scripts/check_floorplan.tcl`, `scripts/check_floorplan_top.tcl` |
| each own check on a damaged input: a cut scan chain at each level, an unknown reset, an unreadable partition SPEF, an IR sum over 2% and a report without its IR check, damaged, off-grid and over-limit current files, a sign-off folder without its netlist, crowded rows and broken chains in both final databases, a forced-open clock gate, the CANCEL rise testbench on a copy of the RTL with the defect put back, the top's GDS with a TopMetal2 line 1.5 um from each of the ring's lower sides | every check fails as its target expects | `make own-checks-negative` |
| TopMetal2 space beside wide lines (the kit's TM2.bR) on the top's GDS | no marker | top run's drc, own deck `signoff/decks/tm2_space.drc` |
| antenna ratio on the top's GDS with the metal and gates inside the macros, crediting no driver that only a higher metal joins | no marker (12 minutes, partitions merged) | the stricter antenna deck of sign-off's closing notes |
| hand-off read-back and memory BIST on the hand-off netlists | pass (62 items, none failed): setup and hold of both levels at every corner and mode within 0.01 ns of sign-off, 149 and 196 pins against their GDS labels; March C- passes on all 12 macros and each injected fault names its macro | `make handoff` |

## Open items

- The specification asks for a 2:1 outline. Square partitions in two rows of
  two around a horizontal spine are always taller than wide, so the die stays
  about 1.26 times as high as it is wide (design review R10). The die-area
  goals of both levels are met.
- The partition views give each input a scalar setup and hold time, taken
  with a sharp edge. Every data input of the views carries a 0.5 ns
  transition limit that the top's repair meets; the flat check covers the
  rest.
- The top's recorded DRC runs the kit's main rules only, as the configuration
  sets for a design over 10,000 cells, and the own deck for TM2.bR; the
  extra rules run in full on the partition, whose GDS the top merges, and
  not on the top, where they took over 80 minutes a deck. The kit's density
  rules are run at neither level (fill cells, no metal fill).
- The kit's wide-line space rules M1.e, M1.f, Mn.e, Mn.f and TM2.bR mark
  no gap between two wide lines (KLayout 0.30.8). The own deck checks
  TM2.bR; the others are not checked for that case.
- Release 1.3 misses five of release 1.1's recovery goals (section Release
  1.3): 25,358 partition cells (goal at most 25,000), 23,150 top cells
  (goal at most 21,964), 148.02 mW (goal below 147.2 mW), top setup
  +0.034 ns (goal +0.056 ns) and partition setup +0.049 ns (goal +0.100 ns).
  The diodes account for much of the cells; the slack and power losses were
  not traced.
- The stricter antenna deck of sign-off's closing notes is run by hand on
  the top's GDS for each release (its command is in the release record); no
  make target runs it. Sign-off's antenna check, with the kit's rules,
  passes at both levels.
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
