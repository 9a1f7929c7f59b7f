Release 1.1 build
=================

Run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit c92b8c7 on an empty build folder. While it ran, later commits came in
and the same ``make signoff`` (once only ``make signoff-top`` and ``make
own-checks``) was started again in that clone after each; every stage whose
inputs changed was redone and no other:

- c20636c (top timing and antenna rounds) arrived while the top was being
  routed, before any ECO round had run.
- 17a28ab (stage assertions) arrived after the partition's sign-off run had
  failed gate simulation (below). It changes the top's RTL, so the top was
  redone from synthesis; the partition's stages do not read that file and
  were kept.
- 61aba62 and 1a9292b (top clock tree stage) arrived after the top's
  sign-off run had failed and after the stage had stopped on its new sink
  check (below); the top was redone from its clock tree stage.
- b5ad891 and 6ebea87 (second timing round) arrived after the top's
  sign-off run had failed setup (below); the first timing round was redone,
  since both rounds read its script, and the rounds after it.
- 7a30255 (feed taps in the top's sign-off configuration) arrived after the
  top's sign-off run had failed IR; only the top's sign-off run and the own
  checks were run again.

The partition's stages were therefore made once, from c92b8c7, whose
partition files are those of 7a30255, and the top's stages from the commits
above. The documentation commits after 7a30255 change no file that a stage
reads. The build was not repeated by one uninterrupted ``make signoff`` from
a clean checkout.

Runs that failed on the way
---------------------------

- Partition sign-off on c92b8c7: ``FAIL gatesim``, 12 of 24. From one seed of
  random register values every run stopped at 19 ns on the stage assertion
  ``regen_valid`` implies ``delayed_valid``
  (``cancel_stage.v:368``). The core reset's synchronizer had started low for
  an edge and risen again, which armed the assertion before the partition's
  logic reset (two edges behind) had cleared a random valid. The RTL run of
  the same bench from random values passed for seeds 1 to 5. The assertions
  now arm once the reset has been held for four edges (plan, RTL freeze,
  fifth change); the same netlist then passed seeds 1 to 6.
- Top sign-off on 17a28ab: ``FAIL gatesim`` (12 of 24, every final-netlist
  run: residual ``7ff7ff``) and ``FAIL equiv`` (the clock pins of the delay
  lines of stages 0 and 1 differ from the synthesized netlist). The clock
  tree stage's far-sink step had given every register of two register-file
  leaves a new leaf buffer, which left the old leaves without sinks, and the
  delay-line step, which takes a leaf whose sinks are all ungated flops, took
  those empty leaves of gated clocks. The stage now moves such a leaf's
  buffer beside its registers, stops on a clock net without sinks, and gives
  a delay line only a leaf with at least one ungated flop.
- Top clock tree stage on 61aba62: stopped on that new check, on a
  register-file leaf that two groups of far registers had emptied. Since
  1a9292b the leaf buffer moves beside the first group and keeps it.
- Top sign-off on 1a9292b: ``FAIL slack``, setup -0.119 ns from the delay
  line of stage 2 (``A_DOUT[1]``) to its BIST compare register. The first
  timing round had clocked that delay line early from estimated wires, and
  once routed the path missed; no later round repaired timing. A second
  timing round after the antenna round (b5ad891) moves an early delay-line
  clock one level further up the tree (6ebea87, after the round had stopped
  on walking the tree again from its own buffer).
- Top sign-off on 6ebea87: ``ERROR ir``, the configuration's feed taps at
  the first release 1.1 build's ring; corrected in 7a30255 from the grid
  stage's report.

Result
------

Both levels end ``SIGNOFF PASS`` in their whole runs and in their release
runs (``signoff run ... --release``, each in a folder of its own on the same
build):

- ``corr_link``: whole run 29 passed, release run 30 passed. 24,736 placed
  cells (54.7%), setup +0.152 ns, hold +0.049 ns, 32.13 mW in the workload,
  clock slew 105.3 ps, IR drop 0.079%.
- ``dinard_corr``: whole run 29 passed (goals included), release run
  30 passed. 21,837 placed cells, setup +0.083 ns, hold +0.027 ns, 146.43 mW
  in the workload with the four partitions, clock slew 64.9 ps, IR drop
  0.526% (VDD) and 0.524% (VSS) against 1.0%.

The top's whole run ended ``ERROR ir`` once, because the configuration's
feed taps stood at the first release 1.1 build's ring (x 2,112.92 um) and
this build's die is 3.84 um narrower; with the grid stage's points (x
2,109.08 um, commit 7a30255) the run above passed.

``make own-checks`` on this build: every check passes. Scan shift of
2,623 of 2,623 partition flops in 4 chains and 13,657 of 13,657 top flops in
5 chains; the four-state run with no unknown control output; flat timing of
both final netlists with their SPEF (setup +0.083 ns slow ``func``, hold
+0.027 ns fast, both modes); the IR share 0.757% (VDD) and 0.743% (VSS) at
1.25 x peak against 2%; current density 31.5% (top) and 23.6% (partition) of
the DC limit; idle power 13.0%; the floorplan rules of both final databases
(partition 54.7%, top spine rows 57.8%, channels 29.76 um); the clock-gate
check and the gap cases.

``make own-checks-negative`` on this build: every own check fails on its
damaged input as the target expects (cut scan chains at both levels, an
unreadable report for the four-state run, flat timing, IR share, current
density and idle power, an IR sum of 2.062% against 2%, off-grid and
over-limit current files, crowded rows and broken or inverted chains in
both final databases, a forced-open clock gate in all 12 runs), and the
target ends without error. ``make handoff`` on this build: the hand-off
views' read-back passes (0 failed) and memory BIST on the hand-off
netlists passes (0 failed).

Release 1.0 against release 1.1
-------------------------------

Release 1.0 figures are from ``runs/signoff.csv`` of release 1.0 and its
records (``dinard_corr-layout.rst``, ``top-netlist-1.1.rst``,
``idle-power.rst``). Release 1.1 figures are from this run: its sign-off
reports, ``runs/signoff.csv`` as its ``--record`` wrote it, ``make
own-checks`` and ``make report-cells`` on its final databases.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - partition synthesized cells
     - 26,329
     - 22,363
   * - partition placed cells (goal at most 25,000)
     - 28,654
     - 24,736
   * - partition cell area, die
     - 425,651 um2, 1,103,442 um2
     - 385,553 um2, 1,010,930 um2
   * - partition setup / hold (goal +0.100 / +0.030 ns)
     - +0.169 / +0.036 ns
     - +0.152 / +0.049 ns
   * - partition clock slew, IR drop
     - 71.5 ps, 0.061%
     - 105.3 ps, 0.079%
   * - partition workload power
     - 32.34 mW
     - 32.13 mW (combinational 3.64 mW)
   * - top synthesized cells
     - 17,090
     - 17,080
   * - top placed cells (goal at most 21,964)
     - 22,964
     - 21,837
   * - top fanout trees of placement repair (``make report-cells``)
     - 3,041 buffers by growth kind; 3,070 in 956 trees
     - 2,690 by growth kind; 3,280 in 1,095 trees (the trees are read on the
       placed database and count every buffer under a tree's root)
   * - top hold buffers, of them serving scan shift
     - 1,132, 576
     - 537, 24
   * - top clock tree cells
     - 999
     - 1,040
   * - top antenna diodes
     - 924
     - 520 (375 at the partitions' edges)
   * - top other design-rule repair, timing repair
     - 658, 118
     - 767, 91
   * - top cell area
     - 430,020 um2
     - 415,740 um2
   * - top die (goal at most 6,030,000 um2)
     - 6,027,346 um2
     - 5,591,200 um2
   * - top setup / hold (goal at least release 1.0's)
     - +0.056 / +0.006 ns
     - +0.083 / +0.027 ns
   * - top clock slew
     - 117.1 ps
     - 64.9 ps
   * - workload power, four partitions included (goal below 147.2 mW)
     - 147.24 mW
     - 146.43 mW
   * - idle standard-cell power (goal at most 15%)
     - 12.8%
     - 13.0% (18.5 mW idle against 142.6 mW, macros excluded)
   * - IR drop at the top, VDD / VSS (limit 1.0%)
     - 0.561% / 0.570%
     - 0.526% / 0.524%
   * - current density, worst (limit 70% of the DC limit)
     - partition 19.9%, top 29.2%
     - partition 23.6%, top 31.5% (``scripts/current_density.py``)
   * - edge at which sample 0 of a block is subtracted
     - not recorded; the release 1.0 assertion held the capture before
       the bound of 11 cycles
     - E+10 in the RTL (plan, cancellation timing); the stage assertion
       that captures at E+9 at the latest held in every gate simulation of
       the partition's synthesized and final netlists in the top RTL (24 of
       24 runs)

Release 1.0's scan hold figure (576) is from its record's trace of the
chains' ends; release 1.1's (24) is the same script's count of hold buffers
whose chains end on a scan input (21, and 3 that also reach logic).
