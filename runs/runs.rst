Runs
====

Each row is one run that decided something. Setup is at the slow corner and
hold at the fast one, both with 5% derates and the specification's
uncertainty. Area is standard-cell area. The records beside this file give
the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - corr_link, 20 taps, first placement (``trial-synthesis.rst``)
     - before dd46cd1
     - placement
     - -1.92 ns
     - -13.43 ns
     - -0.257 ns (no tree)
     - not routed
     - not run
     - 467,273
   * - corr_link, 12 taps (``trial-synthesis.rst``)
     - 3f10dd7
     - placement
     - -0.173 ns
     - -0.793 ns
     - -0.262 ns (no tree)
     - not routed
     - not run
     - 392,959
   * - dinard_corr, first placement (``dinard_corr-layout.rst``)
     - 3f10dd7
     - placement
     - -7.29 ns (test controls), -1.24 ns functional
     - -5,196 ns
     - -0.184 ns (no tree)
     - not routed
     - not run
     - 354,383
   * - corr_link to GDS, second ECO (``corr_link-layout.rst``)
     - 09d1fd9
     - GDS, whole sign-off run
     - -0.160 ns
     - -0.787 ns
     - +0.040 ns
     - 0
     - 0 (router and KLayout deck)
     - 425,704
   * - dinard_corr, clock tree and global route (``dinard_corr-layout.rst``)
     - 09d1fd9
     - global route
     - -0.27 ns
     - -11.6 ns
     - +0.01 ns
     - 0
     - not run
     - 418,522 (after the tree)
   * - dinard_corr, detailed route and GDS (``dinard_corr-layout.rst``)
     - 09d1fd9
     - GDS
     - -0.286 ns (flow's extraction)
     - -1.101 ns
     - -0.138 ns
     - 0
     - 0 router violations; deck not run
     - 425,059
   * - dinard_corr, partial sign-off run (``dinard_corr-layout.rst``)
     - 397cea7
     - GDS
     - -0.773 ns
     - -12.45 ns
     - -0.183 ns
     - 0
     - 2 supply shorts; deck not run
     - 425,060

   * - corr_link, rebuild to GDS, three ECO rounds (``corr_link-layout.rst``)
     - 397cea7
     - GDS, whole sign-off run: ``SIGNOFF PASS``
     - +0.173 ns
     - 0
     - +0.037 ns (sign-off; flow +0.029 ns)
     - 0
     - 0 (router, KLayout main and extra rules)
     - 426,406

   * - dinard_corr, rebuild to GDS, three ECO rounds (``dinard_corr-layout.rst``)
     - 397cea7
     - GDS, whole sign-off run: ``SIGNOFF OPEN`` (slack, clocks)
     - -0.0996 ns
     - -0.688 ns
     - +0.0295 ns
     - 0
     - 0 (router, KLayout main rules)
     - 418,606

   * - corr_link, closure build at 54% (``corr_link-layout.rst``)
     - 33958a8 (partition RTL as 397cea7)
     - GDS, whole sign-off run and release run: ``SIGNOFF PASS``
     - +0.169 ns
     - 0
     - +0.036 ns
     - 0
     - 0 (router, KLayout main and extra rules)
     - 425,651

   * - dinard_corr, closure build (``dinard_corr-layout.rst``)
     - 33958a8
     - GDS, whole sign-off run and release run: ``SIGNOFF PASS``
     - +0.034 ns
     - 0
     - +0.027 ns
     - 0
     - 0 (router, KLayout main rules)
     - 425,332

   * - corr_link, release build from a clean checkout (``corr_link-layout.rst``)
     - 33958a8 (flow of 9c3d26d)
     - GDS, whole sign-off run and release run: ``SIGNOFF PASS``
     - +0.169 ns
     - 0
     - +0.036 ns
     - 0
     - 0 (router, KLayout main and extra rules)
     - 425,651

   * - dinard_corr, 145-row spine, first final database (``dinard_corr-layout.rst``, release build)
     - 33958a8 (flow of 9c3d26d)
     - GDS, whole sign-off run: ``SIGNOFF FAIL`` (slack)
     - -0.0751 ns
     - -0.315 ns
     - -0.0708 ns
     - 0
     - 0 (router, KLayout main rules)
     - 428,469

   * - dinard_corr, release build (``dinard_corr-layout.rst``)
     - 33958a8 (flow of c699e20)
     - GDS, whole sign-off run and release run: ``SIGNOFF PASS``
     - +0.0557 ns
     - 0
     - +0.0060 ns
     - 0
     - 0 (router, KLayout main rules)
     - 430,020

   * - both levels, one ``make signoff`` from a clean checkout of 7efbf78
     - 33958a8 (flow of c699e20)
     - GDS, whole sign-off runs and release runs of both levels: ``SIGNOFF PASS``
     - +0.169 ns, +0.0557 ns
     - 0
     - +0.036 ns, +0.0060 ns
     - 0
     - 0 (router, KLayout main rules; the partition's extra rules too)
     - 425,651, 430,020

   * - dinard_corr, flow 1.1 from the release ``pdn.odb`` (``top-flow-1.1.rst``)
     - 33958a8 (release partition, flow 1.1 views)
     - global routing and its repair (estimated parasitics)
     - -0.15 ns
     - -3.08 ns
     - +0.02 ns
     - 0
     - not routed
     - 416,472 at the clock tree
   * - corr_link, release 1.2 first build (``release-1.2-first.rst``)
     - e2bf771
     - GDS, whole and release sign-off runs
     - +0.146 ns
     - 0
     - +0.045 ns
     - 0
     - 0 (router and KLayout deck)
     - 386,179
   * - dinard_corr, release 1.2 first build (``release-1.2-first.rst``)
     - e2bf771
     - GDS, whole and release sign-off runs
     - +0.050 ns
     - 0
     - +0.021 ns
     - 0
     - 0 (router and KLayout deck, main rules)
     - 419,956
   * - dinard_corr, release 1.2 build from a clean checkout of 2b95de2 (``release-1.2.rst``)
     - e2bf771
     - GDS, whole sign-off run: ``SIGNOFF FAIL`` (slack, electrical)
     - -0.0646 ns
     - -0.0851 ns
     - +0.0129 ns
     - 0
     - 0 (router and KLayout deck, main rules)
     - 422,449
   * - corr_link, release 1.2 build (``release-1.2.rst``)
     - e2bf771 (flow of 5aa61c7)
     - GDS, whole and release sign-off runs
     - +0.146 ns
     - 0
     - +0.045 ns
     - 0
     - 0 (router and KLayout deck)
     - 386,179
   * - dinard_corr, release 1.2 build (``release-1.2.rst``)
     - e2bf771 (flow of 5aa61c7)
     - GDS, whole and release sign-off runs; own flat timing check fails
     - +0.026 ns (views), -0.102 ns (flat, scan crossing)
     - 0 (views)
     - +0.013 ns
     - 0
     - 0 (router and KLayout deck, main rules)
     - 422,470

The first whole sign-off run of ``corr_link`` (on the database built from
09d1fd9, with the RTL of 397cea7) ended with slack and electrical open. The
rebuild from the synthesis of 397cea7 passed every check of ``signoff run
signoff/corr_link.toml --record`` (28 passed; frozen, rebuilt, levels, goals,
faults and record not applicable), which wrote the figures in
``signoff.csv``: setup +0.173 ns, hold +0.037 ns, 32.3 mW in the workload,
1.29 m of wire. The kit's density rules were not run (the configuration does
not ask for them; the partition has fill cells and no metal fill).


The top's rebuild had two whole runs of ``signoff run signoff/dinard_corr.toml
--record`` on the same final database. The first ended ``SIGNOFF FAIL``: a
pending row for a fanout miss that the flow's check had found was stale
(sign-off does not count antenna diodes as fanout), and the clock slew at
one scan lockup latch was not yet listed. With the pending file corrected,
the second ended ``SIGNOFF OPEN`` (28 passed; slack and clocks open): setup
-0.0996 ns on 10 of 6,968 endpoints, hold +0.0295 ns, IR drop 0.556% on VDD
and 0.59% on VSS against the top's 1.0%, 157.5 mW in the workload with the
four partitions at 32.34 mW each, DRC (main rules) and LVS clean with the
partitions taken from their own run, equivalence and the RTL match passed.
Its figures are in ``signoff.csv``.

The closure build started from commit 33958a8, which added the spine's clock
gates and the registered write strobes, and from the partition at 54%. The
partition's whole run (``signoff run signoff/corr_link.toml --record``) and
its release run (``--release``) both ended ``SIGNOFF PASS``: setup +0.169 ns,
hold +0.036 ns, 32.3 mW, die 1,103,442 um2 within its goal.

The top's closure build took four sign-off runs of ``signoff run
signoff/dinard_corr.toml --record`` on successive final databases. The first
failed only the clock slew limit: ten registers hung on clock trunk nets,
one of them 840 um from its driver (250 ps against 150 ps). The clock-sink
ECO round moved them onto the trunks' own leaves, and the second run failed
only Liberty's fanout limit on two of those leaves (11 and 9 against 8).
With a new leaf buffer for each trunk's registers, the third run failed
parasitics and was stopped there: each new buffer and its net had one name,
which sign-off's SPEF name map could not tell apart. With separate names, the fourth run
(``make`` at commit 346ed40) ended ``SIGNOFF PASS`` with 30 checks passed,
goals included: setup +0.034 ns, hold +0.027 ns, clock slew 138.4 ps, IR drop
0.563% (VDD) and 0.540% (VSS) against 1.0%, 146.9 mW in the workload with
the partitions, DRC (main rules) and LVS clean, die 5,952,524 um2 against
6,030,000 um2. Its figures are in ``signoff.csv``. The release run
(``--release``) of the same database ended ``SIGNOFF PASS`` with 31 checks
passed.

The release build started with ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 9c3d26d, on a new
machine with an empty build folder. The partition came out with the closure
build's figures, and its whole run and release run (``--release``) both
ended ``SIGNOFF PASS`` (29 and 30 checks passed). The top, with the spine at
145 rows, reached a first final database whose whole run ended ``SIGNOFF
FAIL`` on slack alone (29 checks passed); the flat check also failed there.
Four ECO rounds were added to the top's flow, and the build went on from the
stages that they changed (``dinard_corr-layout.rst``, release build). The
whole run on the last database ended ``SIGNOFF PASS`` with 30 checks passed,
goals included: setup +0.0557 ns, hold +0.0060 ns, clock slew 117.1 ps, IR
drop 0.561% (VDD) and 0.570% (VSS), 147.2 mW in the workload, die 6,027,346
um2 against 6,030,000 um2. The release run (``--release``) of the same
database ended ``SIGNOFF PASS`` with 31 checks passed.

The release build was then made again by one ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 7efbf78 (the flow
of c699e20 and its records), on an empty build folder, in 4 h 7 min
including the own checks. Every stage report of both levels and both final
DEFs are byte for byte those of the build above, the whole runs ended
``SIGNOFF PASS`` (partition 29 checks passed, top 30, goals included) with
the same figures, and so did the release runs (30 and 31). ``make
own-checks`` passed with the same figures, and ``make handoff`` and ``make
own-checks-negative`` ran on the same data. ``signoff.csv`` is the one that
this run's ``--record`` wrote, unchanged from the build above.

Release 1.1 first build (``release-1.1-attempt.rst``), commit c431840, one
``make signoff`` from a clean checkout: GDS at both levels, whole sign-off
runs; partition setup +0.143 ns, hold +0.045 ns, area 388,142 um2, signed
off; top setup -0.016 ns (TNS -0.016 ns), hold +0.044 ns, area 424,673 um2,
no overflow, no router violations, not signed off (slack, clocks, and IR on
feed taps since corrected).

Release 1.1 build (``release-1.1.rst``): ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in a clean clone of c92b8c7, continued after each
later flow or assertion commit up to 7a30255 with only the changed stages
redone. The partition's whole run (29 passed) and release run (30 passed)
ended ``SIGNOFF PASS``: 24,736 placed cells, setup +0.152 ns, hold +0.049 ns,
32.13 mW, area 385,553 um2. The top's whole run ended ``SIGNOFF PASS`` with
29 checks passed, goals included: 21,837 placed cells, setup +0.083 ns, hold
+0.027 ns, clock slew 64.9 ps, IR drop 0.526% (VDD) and 0.524% (VSS), 146.43
mW in the workload, area 415,740 um2, die 5,591,200 um2, no router
violations. Its figures are in ``signoff.csv``. On the way the partition's
gate simulation (random start values) and the top's gate simulation and
equivalence (delay lines on emptied gated leaves), setup (-0.119 ns on a
delay-line read) and IR (old feed taps) failed once each; the record gives
each cause and fix.

Release 1.2 first build (``release-1.2-first.rst``): ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in a clean clone of e2bf771 (the four RTL mends),
continued after each later flow commit up to 61e2e93 with only the changed
stages redone. The partition's route stage aborted twice in its antenna
repair (GRT-0183), its sign-off failed clock slew (a register on a trunk,
217 ps) and capacitance (an SRAM output, 64.28 fF) once each, and the top's
sign-off failed setup by 0.001 ns once; the record gives each cause and fix.
Final: the partition's whole run (29 passed) and release run (30 passed)
ended ``SIGNOFF PASS``: 24,736 placed cells, setup +0.146 ns, hold
+0.045 ns, 32.43 mW, area 386,179 um2. The top's whole run (30 passed, goals
included) and release run (31 passed) ended ``SIGNOFF PASS``: 22,227 placed
cells, setup +0.050 ns, hold +0.021 ns, clock slew 52.6 ps, IR drop 0.531%
(VDD) and 0.529% (VSS), 147.87 mW in the workload, area 419,956 um2, die
5,591,248 um2, no router violations. Its figures are in ``signoff.csv``.

Release 1.2 build (``release-1.2.rst``): one ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from a clean checkout of 5aa61c7, on an empty build
folder. The same command on a clean checkout of 2b95de2 had made the
partition with the first build's figures and failed the top's sign-off on
setup (-0.065 ns, a register-file read net lengthened by the third timing
round's reroute) and capacitance (302.3 fF against 300 fF); 5aa61c7 adds
three checked timing rounds. The partition's whole run (29 passed) and
release run (30 passed) ended ``SIGNOFF PASS`` with the first build's
figures. The top's whole run (30 passed, goals included) and release run
(31 passed) ended ``SIGNOFF PASS``: 22,347 placed cells, setup +0.026 ns,
hold +0.013 ns, clock slew 87.5 ps, IR drop 0.531% (VDD) and 0.529% (VSS),
147.97 mW in the workload, area 422,470 um2, die 5,591,248 um2, no router
violations. Its figures are in ``signoff.csv``. The project's flat timing
check fails on this build (setup -0.102 ns at the slow corner in ``func``,
scan chain 1 from ``u_link1`` to ``u_link2``), so release 1.2 is not signed
off; every other own check, the negative runs and ``make handoff`` pass.

Release 1.3 build (``release-1.3.rst``): one ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from a clean checkout of b16419c (release 1.2's
RTL; the supply ring's TopMetal2 sides 5.0 um apart, and diodes beside every
SRAM input and at every join of the top with a partition), on an empty
build folder, ended with exit code 0 after 2 h 5 min, every own check
passing. The partition's whole run (29 passed) and release run (30 passed)
ended ``SIGNOFF PASS``: 25,358 placed cells, setup +0.049 ns, hold
+0.037 ns, clock slew 58.9 ps, IR drop 0.078% (VDD) and 0.066% (VSS),
32.45 mW, area 389,757 um2. The top's whole run in the make (30 passed) and
a second whole run with the TM2.bR own deck of 6c33ab2 (30 passed, goals
included) and its release run (31 passed) ended ``SIGNOFF PASS``: 23,150
placed cells, setup +0.034 ns, hold +0.028 ns, clock slew 76.0 ps, IR drop
0.520% (VDD) and 0.530% (VSS), 148.02 mW in the workload, area
425,016 um2, die 5,591,248 um2, no router violations. Its figures are in
``signoff.csv``. The stricter antenna deck marks nothing on the top's GDS.
