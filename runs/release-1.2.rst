Release 1.2 build
=================

Release 1.2 is release 1.1 with four RTL defects mended (commit e2bf771, the
sixth change of the plan's RTL freeze section). The ports, the register map
and the residual's delay are those of release 1.1.

Run: one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 5aa61c7, on an empty build folder. In 2 h 8 min it built
both levels from synthesis to GDS, ran the whole sign-off run of each level
(``--record`` wrote ``signoff.csv``) and ``make own-checks``, which stopped
on the flat timing check (below). Then, on the same build folder: the
remaining own checks (``make -k check-ir-share check-current-density
check-idle-power check-floorplan-final check-gates check-cases
check-cancel-rise NUM_CORES=8``), the release run of each level (``signoff
run ... --release``, each in a folder of its own), ``make -k
own-checks-negative NUM_CORES=8``, ``make handoff NUM_CORES=8`` and the
stricter antenna deck of sign-off's closing notes on the top's GDS. The
commits after 5aa61c7 change documents, run records and ``signoff/pending``
(the outline row's figures and a project row for the flat timing miss),
which no flow stage reads.

The build before it
-------------------

The same command on a clean checkout of commit 2b95de2 (every top signature
holding the partition's views, restored in 9f394aa) made the partition as
the first build did (``release-1.2-first.rst``): every figure of its
``signoff.csv`` rows came out the same, and its whole run and its release
run ended ``SIGNOFF PASS`` (29 and 30 checks passed). The top, laid out
this time from the final views at every stage, ended ``SIGNOFF FAIL`` (28
passed) after 1 h 56 min:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs/u_file/place9270/X 302.3 fF (at most 300)
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.064639 ns (at least 0), u_link0/lb_ack to u_regs/u_file/prompt_shadow[2]$_DFFE_PN0P_/D; 2 of 7111 endpoints miss, by 0.08514 ns in all

The failing path read +0.0875 ns on the second timing round's extracted
wires (eco6), so the third round (eco7) left it alone. Between the two, the
net from ``u_regs/u_file/place7977`` (a buf_1) to a nor4 grew from 137.7 to
165.6 fF at the slow corner, and the buffer's delay from 0.739 to 0.859 ns.
Neither cell moved and no pin of the net changed, but its wire came out of
the round's routing different, with 76 fF to ground (84 before) and 87 fF of
coupling to other nets (51 before). The flow's
own final report read the same -0.065 ns. Commit 5aa61c7 adds up to three
checked rounds after eco7 (eco8 to eco10), each the shared timing round on
the previous round's extracted wires, which saves its input unchanged where
setup, hold and every capacitance limit pass.

On that build's eco7 database, the three rounds, the finish stage, the GDS
and a top sign-off run in a folder of its own were run before the clean
build: eco8 repaired the path and the buffer (setup +0.0256 ns, hold
+0.0183 ns on its extracted wires, no pin over a capacitance limit), eco9
and eco10 saved it unchanged, and the sign-off run ended ``SIGNOFF PASS``.

Result
------

Both levels end ``SIGNOFF PASS`` in their whole runs and in their release
runs:

- ``corr_link``: whole run 29 passed, release run 30 passed. 24,736 placed
  cells (54.8%), setup +0.146 ns, hold +0.045 ns, 32.43 mW in the workload,
  clock slew 66.0 ps, IR drop 0.077% (VDD) and 0.079% (VSS), die
  1,010,928 um2. Faults 4 of 4, mutants 27 of 30 and 18 of 20, coverage
  100% of lines and 99.7% of branches. Every figure of its ``signoff.csv``
  rows is that of the first build.
- ``dinard_corr``: whole run 30 passed (goals included), release run 31
  passed. 22,347 placed cells, setup +0.026 ns, hold +0.013 ns, 147.97 mW in
  the workload with the four partitions, clock slew 87.5 ps, IR drop 0.531%
  (VDD) and 0.529% (VSS), die 5,591,248 um2, no router violations. Faults 1
  of 1, mutants 29 of 30 and 18 of 20, coverage 99.8% and 99.4%.

``signoff lock`` passes.

``make own-checks`` on this build fails on flat timing, and on nothing else:

.. code-block:: text

   CHECK flat_timing_slow_func FAIL -0.1019ns setup -0.1019ns hold 0.1727ns
   CHECK flat_timing_slow_shift PASS 0.1727ns setup 3.1984ns hold 0.1727ns
   CHECK flat_timing_fast_func PASS 0.0129ns setup 1.3260ns hold 0.0129ns
   CHECK flat_timing_fast_shift PASS 0.0129ns setup 5.6771ns hold 0.0129ns

The failing path is scan chain 1's crossing between partitions, timed in the
``func`` mode at 133 MHz: it starts at ``u_link1``'s lockup latch
``scan_lockup_1`` on the falling edge of ``clk`` and ends at ``u_link2``'s
first chain flop (``sample_i[9]``, pin SCD) on the next rising edge. It takes
1.23 ns from the latch's output to ``u_link2/scan_in[1]`` through
``u_link1``'s port buffer and three top buffers (a ``sg13g2_buf_8`` drives
0.29 pF), and 0.85 ns more through the hold delay cell inside ``u_link2``.
Sign-off times the top with the partition's views, which give
``scan_in[1]`` one setup time, and passes it. The first build's layout
passed the same check (+0.0499 ns). The path was not traced further or
repaired, and ``signoff/pending`` lists the miss.

The other own checks pass on this build: scan shift of 2,623 of 2,623
partition flops in 4 chains and 13,658 of 13,658 top flops in 5 chains; the
four-state run on the RTL and both final netlists with no unknown control
output; flat timing in ``shift`` mode at both corners and in ``func`` at the
fast one (hold +0.0129 ns); the IR share 0.761% (VDD and VSS) at 1.25 x peak
against 2%; current density 29.0% (top, a Metal1 rail) and 22.6% (partition)
against 70%; idle power 13.0% (18.66 mW idle against 144.02 mW under the workload, macros excluded) against 15%; the floorplan rules of both final databases (partition 54.8%, 4 chains of 655 and 656 flops; top spine rows 58.8%, channels 29.76 um); the clock-gate check; the cases
outside the bench runs (``gap_phases``, ``memory_reset``, ``length_switch``)
and the CANCEL rise testbench.

``make -k own-checks-negative`` on this build: every own check fails on its
damaged input as the target expects, and the target ends without error.

``make handoff`` on this build: 62 items pass and none fails. The hand-off
views are the signed-off files; the read-back times both levels at every
corner and mode within 0.01 ns of sign-off (top ``func`` slow setup 0.0256
ns read and signed off), and finds 149 and 196 pins against their GDS
labels. Memory BIST on the hand-off netlists: March C- from ``TEST`` passes
on all 12 macros, and in 12 runs with one stuck bit each ``BIST_FAIL`` names
exactly the macro with the fault.

The stricter antenna deck of sign-off's closing notes (10 minutes on the
top's GDS) marks 30 shapes at 6 places, every one a cumulative-ratio rule
(Ant.b, Metal3 to TopMetal2), and all inside the delay-line SRAMs: four in
stage 1's (ratios 200.6 and 205.8) and two in stage 2's (233.6). Release
1.1's four places at ``u_link1``'s inputs are gone. The nets were not traced
or repaired. Sign-off's antenna check, with the kit's rules, passes.


Release 1.1 against release 1.2
-------------------------------

Release 1.1 figures are from its record (``release-1.1.rst``), release 1.2
figures from this build's runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition placed cells
     - 24,736
     - 24,736
   * - partition setup / hold
     - +0.152 / +0.049 ns
     - +0.146 / +0.045 ns
   * - partition power, workload
     - 32.13 mW
     - 32.43 mW
   * - partition clock slew
     - 105.3 ps
     - 66.0 ps
   * - top placed cells
     - 21,837
     - 22,347
   * - top synthesized cells
     - 17,080
     - 17,082
   * - top setup / hold
     - +0.083 / +0.027 ns
     - +0.026 / +0.013 ns
   * - top power, workload
     - 146.43 mW
     - 147.97 mW
   * - top clock slew
     - 64.9 ps
     - 87.5 ps
   * - top IR drop (VDD)
     - 0.526%
     - 0.531%
   * - idle standard-cell power
     - 13.0%
     - 13.0%

Release 1.1's recovery goals were at most 21,964 top cells, below 147.2 mW
and top setup and hold at least +0.056 and +0.006 ns. This build misses
the first three: the top holds 510 more placed cells than release 1.1 and
draws 1.54 mW more, 1.2 mW of it in the four partitions (0.3 mW each), and
its setup slack is 0.057 ns smaller. The causes were not traced.
