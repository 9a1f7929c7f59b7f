Release 1.1: first build attempt
================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit c431840, on an empty build folder, 1 h 17 min. It is not a release:
the top failed sign-off, so ``runs/signoff.csv`` still holds release 1.0's
figures and release 1.0 (5acf1b9) stays the signed-off release.

Result
------

- ``corr_link``: ``SIGNOFF PASS`` in the whole run (29 passed). The release
  run (``--release``) was not run on this build.
- ``dinard_corr``: ``SIGNOFF FAIL``, 26 passed; failed ``ir``, ``slack``,
  ``clocks``. The own checks, their negative runs and the hand-off were not
  run, since ``make signoff`` stops at the failed top run.

The tool's lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.015575 ns (at least 0), u_regs/u_file/addr[8]$_DFFE_PN0P_/Q to u_regs/u_file/rsp_rdata[18]$_DFFE_PN0P_/D; 1 of 7110 endpoints miss
   fail slew/func/typ_1p20V_25C: 233.96 ps (at most 150), u_regs/u_file/g_link[0].car_gain_r[6]$_DFFE_PN0P_/CLK; 11 of 3232 pins over
   error drop/VSS: power.sources: ['TopMetal2', 2198.36, 892.8] lies on no wire of VSS

Causes, as far as they were read:

- ``ir``: the sign-off configuration still named release 1.0's feed taps
  (x 2,198.36 um); the new die's ring is at x 2,112.92 um. Commit "Top
  sign-off configuration: feed taps at the release 1.1 die's ring" takes the
  points from the grid stage's report; ``signoff run --only ir`` on this
  build's final database then passed (2 of 2 items).
- ``clocks``: the worst pin hangs on a ``sg13g2_buf_16`` leaf of the register
  file's link-0 configuration clock gate with 7 flops. Where those flops sit
  against their leaf was not read; the clock tree stage's far-sink move
  (registers over 400 um from their leaf) is the first suspect.
- ``slack``: one register-file path, address to read data, 16 ps short; the
  flow's own extraction read -0.016 ns after the last round as well, so the
  five ECO rounds did not reach it.

Figures, release 1.0 against this attempt
-----------------------------------------

Release 1.0 figures are from ``runs/signoff.csv`` as committed (release
build). Attempt figures are from this run's sign-off reports and the flow's
stage summaries.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - 1.1 attempt
   * - partition synthesized cells
     - 26,329
     - 22,531
   * - partition placed cells (final)
     - 28,654
     - 24,977 (goal at most 25,000)
   * - partition cell area
     - 425,651 um2
     - 388,142 um2
   * - partition die
     - 1,103,442 um2
     - 1,012,861 um2 (utilization 54.9%)
   * - partition setup / hold
     - +0.169 / +0.036 ns
     - +0.143 / +0.045 ns
   * - partition power (workload)
     - 32.34 mW
     - 32.56 mW
   * - top synthesized cells
     - 17,090
     - 17,113
   * - top placed cells (final)
     - 22,964
     - 22,575 (goal at most 21,964: missed)
   * - top placed cells at placement / after the clock tree
     - (see ``dinard_corr-layout.rst``)
     - 19,525 / 21,527
   * - top cell area
     - 430,020 um2
     - 424,673 um2
   * - top die
     - 6,027,346 um2
     - 5,601,420 um2
   * - top setup / hold
     - +0.056 / +0.006 ns
     - -0.016 / +0.044 ns (setup missed)
   * - top clock slew
     - 117.1 ps
     - 234.0 ps (missed)
   * - workload power, four partitions included
     - 147.24 mW
     - 148.55 mW (goal below 147.2: missed)

Not measured on this attempt: idle power, current density, the scan hold
buffers and fanout trees by kind on the final netlist, and the edge at which
sample 0 is subtracted on the final netlist (the RTL's is E+10,
``doc/plan.rst``).
