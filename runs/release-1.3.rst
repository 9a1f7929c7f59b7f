Release 1.3 build
=================

Release 1.3 is release 1.2's RTL on a mended layout. Release 1.2's GDS
broke two of the kit's rules that sign-off's top run does not show:

- TM2.bR (TopMetal2 lines at least 5.0 um apart where one is wider than
  5.0 um over a parallel run of more than 50 um): the supply ring's two
  14 um TopMetal2 sides ran 2.0 um apart along the die's lower and upper
  edges, marked at (1055.04, 20.80) and (1055.04, 2628.98).
- The cumulative antenna ratio, measured with the metal and gates inside
  the macros: an SRAM BIST address input of the delay line of stage 2
  (``A_BIST_ADDR[0]``) reached 234 on Metal3 against 200.

The changes (commit b16419c):

- The ring's two sides are 5.0 um apart (``TRUNK_SPACING``); the edge
  margins hold the wider ring, so the die, the straps and the feed taps are
  unchanged.
- Both levels' route stages place a diode beside every SRAM input pin (560
  in the partition, 616 at the top). The top also places one beside every
  partition input pin (348) and beside every gate that a partition output
  drives (609), on any pin layer; release 1.2 placed 375 at partition
  inputs whose own wire took more than 20 of the ratio and at gates behind
  Metal4 outputs. The router's own repair then added 106 diodes in the
  partition and 101 at the top, so the final databases hold 666 and 1,674
  ``sg13g2_antennanp``.

The checks added (commits f171f04 and 6c33ab2): sign-off's top drc runs
``signoff/decks/tm2_space.drc`` as an own deck, and ``make
check-tm2-space-negative`` must see it mark two gaps on the top's GDS with
a TopMetal2 line put in the ring's gap. The kit's own TM2.bR, run here with
``run_drc.py --table=topmetal2`` (KLayout 0.30.8, deep and flat), marks
nothing even on a layout of two 14 um TopMetal2 lines 2 um apart over
200 um, so it is no evidence either way; the own deck marks that layout.

Run
---

One ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit b16419c, on an empty build folder, ended with exit code
0 after 2 h 5 min: both levels from synthesis to GDS, the whole sign-off
run of each level, and ``make own-checks``, every one of which passed.

Then, on the same build folder, with the checkout moved to commit 6c33ab2
(which changes only ``signoff/dinard_corr.toml``, ``scripts/checks.mk``,
the own deck and its damaged input, none of them read by a flow stage):

- the stricter antenna deck of sign-off's closing notes on the top's GDS,
  the partitions merged (12 minutes);
- the kit's ``topmetal2`` table (above);
- ``signoff run signoff/corr_link.toml --release`` in a folder of its own;
- ``make signoff-top NUM_CORES=8 SIGNOFF_FLAGS=--record``, a second whole
  run of the top, now with the own deck, whose figures ``signoff.csv``
  holds; then ``signoff run signoff/dinard_corr.toml --release`` in a folder
  of its own;
- ``make -k own-checks``, ``make -k own-checks-negative`` and ``make
  handoff``, all at ``NUM_CORES=8``, on the second whole run.

Result
------

Both levels end ``SIGNOFF PASS`` in their whole runs and in their release
runs:

- ``corr_link``: whole run 29 passed, release run 30 passed. 25,358 placed
  cells (55.2%), setup +0.049 ns, hold +0.037 ns, 32.45 mW in the workload,
  clock slew 58.9 ps, IR drop 0.078% (VDD) and 0.066% (VSS), die
  1,010,928 um2, 0 antenna nets by sign-off's check. Faults 4 of 4, mutants
  27 of 30 and 18 of 20, coverage 100% of lines and 99.7% of branches.
- ``dinard_corr``: whole run in the make 30 passed; second whole run, with
  the own deck (``own/tm2_space`` among the drc items), 30 passed, goals
  included; release run 31 passed. 23,150 placed cells, setup +0.034 ns,
  hold +0.028 ns, 148.02 mW in the workload with the four partitions, clock
  slew 76.0 ps, IR drop 0.520% (VDD) and 0.530% (VSS), die 5,591,248 um2,
  no router violations. Faults 1 of 1, mutants 29 of 30 and 18 of 20,
  coverage 99.8% and 99.4%.

``signoff lock`` passes.

``make own-checks`` passes, in the make and again on the second whole run
(26 minutes), with the same figures:

.. code-block:: text

   CHECK scan_corr_link PASS 2623/2623_flops 4_chains
   CHECK scan_dinard_corr PASS 13658/13658_flops 5_chains
   CHECK xprop PASS 0_unknown 0_unknown
   CHECK xprop PASS 0_unknown 0_unknown
   CHECK flat_timing_slow_func PASS 0.0345ns setup 0.0345ns hold 0.0625ns
   CHECK flat_timing_slow_shift PASS 0.0625ns setup 3.2834ns hold 0.0625ns
   CHECK flat_timing_fast_func PASS 0.0284ns setup 1.3016ns hold 0.0284ns
   CHECK flat_timing_fast_shift PASS 0.0284ns setup 5.7132ns hold 0.0284ns
   CHECK ir_share PASS 0.747% 2.0%
   CHECK current_density PASS 27.6% 70%
   CHECK current_density PASS 24.4% 70%
   CHECK idle_power PASS 12.9% 15%
   CHECK gates PASS 0_runs_failed 0_runs_failed
   CHECK cases PASS 0_of_3_runs_failed
   CHECK cancel_rise PASS 0_assertions

The floorplan rules pass on both final databases: partition 55.2% in cells
and macros, 4 chains of 655, 656, 656 and 656 flops, no cell within 10 um
of either SRAM; top spine rows 59.1%, channels 29.76 um. The flat timing
miss of release 1.2 (scan chain 1 from ``u_link1`` to ``u_link2``) is gone
on this layout; the flow was not changed for it.

``make -k own-checks-negative``: every own check fails on its damaged input
as the target expects, the TopMetal2 deck with both gaps marked, and the
target ends without error.

``make handoff``: 62 items pass and none fails. The read-back times both
levels at every corner and mode within 0.003 ns of sign-off (top ``func``
slow setup 0.0345 ns read and signed off) and finds 149 and 196 pins
against their GDS labels. Memory BIST on the hand-off netlists: March C-
from ``TEST`` passes on all 12 macros, and in 12 runs with one stuck bit
each ``BIST_FAIL`` names exactly the macro with the fault.

The stricter antenna deck of sign-off's closing notes, made from the kit's
``antenna.drc`` by the substitution those notes give, ran on the top's GDS
with the partitions merged (``klayout -b -r strict.drc -rd
input=build/dinard_corr/final/final.gds -rd topcell=dinard_corr -rd
report=antenna.lyrdb``, 703 s) through every rule (Ant.a to Ant.i,
cumulative ratios after Metal2 to TopMetal2 and Via1 to TopVia2) and
writes no marker. Release 1.2's GDS, with the same deck, had 6 places
inside the delay lines' SRAMs (up to 233.6).

The kit's ``topmetal2`` table on the top's GDS writes no marker either, but
it writes none on the two-line test layout, so only the own deck judges
TM2.bR.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - partition placed cells
     - 24,736
     - 25,358
   * - partition setup / hold
     - +0.146 / +0.045 ns
     - +0.049 / +0.037 ns
   * - partition power, workload
     - 32.43 mW
     - 32.45 mW
   * - partition clock slew
     - 66.0 ps
     - 58.9 ps
   * - top placed cells
     - 22,347
     - 23,150
   * - top setup / hold
     - +0.026 / +0.013 ns
     - +0.034 / +0.028 ns
   * - top power, workload
     - 147.97 mW
     - 148.02 mW
   * - top clock slew
     - 87.5 ps
     - 76.0 ps
   * - flat timing, slow ``func`` setup
     - -0.102 ns
     - +0.0345 ns
   * - idle standard-cell power
     - 13.0%
     - 12.9%

The partition's worst setup path moved into its regenerator
(``u_regen/u_replay_code/index[1]`` to ``u_regen/replay_chips[0]``, +0.049
ns); the cause of the 0.097 ns loss was not traced. Release 1.1's recovery
goals missed by this build are listed in the README (section Release 1.3).
