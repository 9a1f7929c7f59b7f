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

**Status: not signed off.** The partition `corr_link` is signed off: its
whole sign-off run ends `SIGNOFF PASS`. The top `dinard_corr` is routed and
streamed to GDS, and its whole sign-off run ends `SIGNOFF OPEN`: it misses
setup by 0.100 ns on 10 register-file endpoints and the clock slew limit
at one scan lockup latch; every other check passes, DRC, LVS and IR drop
included. Every miss stands in `signoff/pending` with its cause.

## Targets

Each figure names the run behind it; the runs and their records are in
`runs/` (`runs/runs.rst`). "Partition run" is the whole sign-off run of
`corr_link` and "top run" the whole sign-off run of `dinard_corr`, both on
the rebuild of RTL 397cea7; their figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4 cycles per sample, no sample lost | 4.0, 0 lost | bench `workload` in the partition run |
| partition setup, slow corner, 133 MHz | slack at least 0 | +0.173 ns | partition run |
| partition hold | slack at least 0 | +0.037 ns | partition run |
| top setup, slow corner | slack at least 0 | -0.100 ns on 10 of 6,968 endpoints (register file write decode) | top run |
| top hold | slack at least 0 | +0.030 ns | top run |
| partition cells | about 17,000 (ceiling 34,000) | 28,682 placed at 12 taps | partition run, `runs/trial-synthesis.rst` |
| top cells | about 13,000 (ceiling 26,000) | 23,916 placed, partitions not counted | top run |
| partition utilization | 54%, square | 51.5%, 1,073.3 x 1,074.8 um | partition run |
| DRC and LVS | clean | partition clean (main and extra rules); top clean (main rules, the partitions by their own run) | partition run, top run |
| IR drop | 2% per rail at 1.25 x peak (partition 0.6%, top 1.0% at peak) | top 0.556% (VDD) and 0.59% (VSS) fed at the five taps per rail, partition within its 0.6%; both levels 0.846% at 1.25 x peak against 2% | partition run, top run, `scripts/ir_share.py` |
| current density | under 70% of the DC limit at 1.25 x peak | partition 17.4% (pass); top 25.9% where read, but the check fails: 34 current segments at the TopMetal2-to-partition vias lie on no supply shape of the top's database | `scripts/current_density.py` on each run |
| idle standard-cell power | at most 15% of full load | 19.2% (29.8 mW idle against 155.3 mW in the workload, macros excluded): unmet | `scripts/idle_power.py` on both runs' final netlists |
| power in the workload | | partition 32.3 mW; top 157.5 mW, the four partitions included | partition run, top run |
| top outline | 2:1 | 1.22 (2,248.3 x 2,751.8 um) | unmet, see below |
| channels between partitions | at most 30 um | 29.76 um | `scripts/check_floorplan_top.tcl` |

## RTL freeze

The RTL is frozen at commit 09d1fd9 (see the plan's RTL freeze section). Later
RTL changes need a reason from a report, a review or a failing test. One has
followed: commit 397cea7 lets four assertions wait for the reset, because
gate simulation from random register values failed every run. Its synthesis
differs from that of 09d1fd9 (ABC maps the renumbered design differently),
so both levels were rebuilt from it; the layouts in `runs/` are of 397cea7.

## Verification

| check | result | run |
|---|---|---|
| bench, 12 runs against the reference model | all pass at both levels | partition run, top run, CI |
| coverage, lines and branches | partition 100% and 99.7%, top 99.8% and 99.3% | partition run, top run, CI |
| mutants | partition 27 of 30 and 18 of 20, top 29 of 30 and 17 of 20 (survivors in `doc/verification.rst`) | partition run, top run |
| gate simulation | 24 of 24 runs on the synthesized and final netlists of each level | partition run, top run |
| equivalence and RTL match of the final netlists | pass at both levels | partition run, top run |
| scan shift, final netlists | partition: 4 chains, 2,667 of 2,667 flops (pass). Top: fails, every one of the 5 chains reads as 1 flop long, chain 4 (top flops only) too; cause not found | `scripts/check_scan.py` |
| flat timing across the hierarchy, both final netlists with their SPEF | fails: setup -0.294 ns at the slow corner (TNS -6.40 ns) on the same register-file write decode that the top run reads at -0.100 ns; hold +0.014 ns | `scripts/flat_timing.tcl` |
| four-state run, no unknown control output after reset | pass on the RTL and on both final netlists | `scripts/check_xprop.py` |
| floorplan rules on the final databases | pass but utilization, which counts the fill cells on a final database (partition 97%, top's spine 100%); the partition's chain trace stops at the port buffers of the first ECO round | `scripts/check_floorplan.tcl`, `scripts/check_floorplan_top.tcl` |

## Open items

- Top setup misses by 0.100 ns on 10 endpoints of the register file's write
  decode, whose nets the second ECO round's reroute made longer; the last
  ECO round repairs design rules only. A further timing round ahead of the
  last one has not been run.
- Top clock slew: the last lockup latch of scan chain 2 stands beside its
  `scan_out` port, far from the clock leaf of the segment's last flop, and
  its clock pin sees 180.7 ps against 150 ps at the typical corner.
- Own checks that fail on the top's final data (details in
  `runs/dinard_corr-layout.rst`): flat timing reads setup -0.294 ns on the
  same register-file path; the scan-shift bench reads every top chain as one
  flop long, cause not found; the current-density script cannot place 34
  current segments at the vias between the top's straps and the partitions'
  pins (25.9% where it can). The floorplan checks count fill cells as
  utilization on a final database.
- Idle standard-cell power is 19.2% of full load against 15%
  (`scripts/idle_power.py`); the split of the idle power by clock tree and
  logic has not been analysed.
- The top's recorded DRC runs the kit's main rules only, as a release run
  does for a design over 10,000 cells. A separate DRC-only run of the same
  GDS with the extra rules passed as well (`runs/dinard_corr-layout.rst`);
  the partition's own run includes them. The kit's density rules are run at neither level: the blocks
  have fill cells and no metal fill.
- The 2:1 outline of the top cannot be met with square partitions in two rows
  of two around a horizontal spine: that arrangement is always taller than it
  is wide. We keep the compact outline that follows from the data flow.
- The partition has about 10,000 more cells than planned, even at the
  smallest accepted tap count (`runs/trial-synthesis.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only `SIGNOFF PASS` is signed off), with OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels, the flow through placement of both levels with the floorplan checks, and early sign-off of both levels |
| `make link-place`, `make top-place` | the flow to placement of the partition and of the top |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff`: GDS, abstracts, the partition's Liberty per corner, netlists with SPEF, and the SDC of each level |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` holds every result and is not committed.

## Documents

- `doc/plan.rst`: the specification, with the datapath to the bit, timing,
  modes, floorplan and its derivation.
- `doc/interface.rst`: ports, register map and collision outcomes.
- `doc/verification.rst`: the test plan.
- `doc/design_review.rst`: the review of the plan and what covers each case.
- `doc/integration.rst`: notes for chip integration.
