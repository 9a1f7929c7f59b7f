Release 1.2 first build
=======================

This is the first build of the release 1.2 RTL, made in steps. Its layout
is not the delivered one: the release build, one ``make signoff`` from a
clean checkout, is recorded in ``release-1.2.rst``.

Release 1.2 is release 1.1 with four RTL defects mended (commit e2bf771, the
sixth change of the plan's RTL freeze section). The ports, the register map
and the residual's delay are those of release 1.1. Both levels were laid
out again, from synthesis.

Run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit e2bf771 on an empty build folder. The same command was started again
in that clone after each flow commit that a failed run called for, and every
stage whose inputs changed was redone:

- 8175af3 and 9d7ec7e (partition route) after the partition's route stage
  stopped in its antenna repair (below). Neither helped.
- 0e86b44 (partition route, new session after an aborted reroute): the
  route stage passed.
- 50195a7 (registers on clock trunks, partition clock tree) after the
  partition's sign-off run failed clock slew. The partition was redone from
  its clock tree stage.
- 8dcbcdb and e702a9a (partition timing round) after the next partition
  sign-off run failed capacitance. The partition was redone from its last
  ECO round. Its Liberty views changed (by up to 2.9 ps at the slow corner)
  and its LEF did not. The top's floorplan came out identical, and since
  only the floorplan's signature held the views, the top's placement,
  clock tree and route stages were kept from the earlier views. Its ECO
  rounds, finish and sign-off read the final views. Commit 516e5d1 records
  that gap and its fix, every top signature holding the views; 9a6cc0c
  reverted the fix until after this build, and 9f394aa restored it.
- 61e2e93 (a third top timing round, eco7) after the top's sign-off run
  failed setup by 0.001 ns (below). The top was redone from eco7.

The synthesis of both levels and the partition's floorplan and placement
are those of e2bf771. The other commits change tests, sign-off
configurations, own checks and documents, which no stage reads. The build
was not repeated by one uninterrupted ``make signoff``.

Runs that failed on the way
---------------------------

- Partition route stage on e2bf771. The antenna repair at global route
  inserted jumpers and diodes, and the incremental route of the changed
  nets aborted:

  .. code-block:: text

     [INFO GRT-0015] Inserted 71 diodes.
     [ERROR GRT-0183] Net mem_ok: heap underflow during 3D maze routing.

  A diode-only repair (8175af3) aborted the same way (89 diodes). Routing
  every net again in the same session (9d7ec7e) crashed in the 3D maze
  (``Assertion '__n < this->size()' failed`` in
  ``mazeRouteMSMDOrder3D``). A probe that read the saved database in a new
  session, routed every net from scratch and repeated the repair converged
  (14, then 5, then 0 violations, 9 diodes). The stage now does that on
  GRT-0183 (0e86b44). On the final build the stage did not meet the abort.
- Partition sign-off on 0e86b44: ``FAIL clocks``, 1 of 2,627 clock pins at
  217.14 ps against 150 ps (``u_mbist/u_code/addr[0]``). The register hung
  on a branch net whose other sinks were five leaf buffers, about 150 um
  from the branch buffer. The top's clock tree stage already moves such
  registers behind a leaf buffer of their own; the procedure now serves
  both levels (``flow/scripts/clock_trunks.tcl``). At the partition it moved
  the registers of five trunks.
- Partition sign-off on 50195a7: ``FAIL electrical``, capacitance at the
  slow corner, ``u_dump_mem/u_ram/genblk1.g_64x64.u_ram/A_DOUT[61]``
  64.28 fF against 64 fF. The design-rule round repaired what it read
  before its own reroute, which then pushed this SRAM output over, and the
  timing round saved the database unchanged because setup and hold passed.
  The timing round now checks capacitance too (8dcbcdb), but
  ``report_check_types -violators`` found no pin in its three-corner
  session, while the verbose report of the worst pin did. The round reads
  the worst pin of each corner and repairs it while it is over (e702a9a):

  .. code-block:: text

     Extracted timing of eco3: setup 0.1459 ns, hold 0.0335 ns, 1 corners with a pin over its capacitance limit
     u_dump_mem/u_ram/genblk1.g_64x64.u_ram/A_DOUT[61]: 64.28 fF against 64.00 fF at slow, repaired

- Top sign-off on e702a9a: ``FAIL slack``, setup -0.00118 ns at the slow
  corner on one of 7,111 endpoints, ``u_regs/u_file/addr[6]`` to
  ``u_regs/u_file/rsp_rdata[7]``. A register-file read mux (a nand4_1
  driving 0.11 pF with a 1.93 ns edge) after the second timing round's
  reroute. A third round of the same script (eco7) read it at -0.0012 ns
  and repaired it; the flow's final report then read +0.050 ns.
- ``make own-checks`` on 61e2e93: ``CHECK idle_power FAIL unreadable``,
  ``read_vcd: stoll``. The bench's 64-bit variables holding negative values
  were in the VCD; the check now keeps only the variables under ``dut``.

Result
------

Both levels end ``SIGNOFF PASS`` in their whole runs and in their release
runs (``signoff run ... --release``, each in a folder of its own on the same
build):

- ``corr_link``: whole run 29 passed, release run 30 passed. 24,736 placed
  cells (54.8%), setup +0.146 ns, hold +0.045 ns, 32.43 mW in the workload,
  clock slew 66.0 ps, IR drop 0.077% (VDD) and 0.079% (VSS), die
  1,010,928 um2. Faults 4 of 4, mutants 27 of 30 and 18 of 20.
- ``dinard_corr``: whole run 30 passed (goals included), release run 31
  passed. 22,227 placed cells, setup +0.050 ns, hold +0.021 ns, 147.87 mW
  in the workload with the four partitions, clock slew 52.6 ps, IR drop
  0.531% (VDD) and 0.529% (VSS), die 5,591,248 um2. Crossings pass with the
  core reset's narrowed entry, and the fault ``core_up_skew`` is caught.

``signoff lock`` passes (0 of 28 locked files changed).

Own checks on this build: scan shift of 2,623 of 2,623 partition flops in 4
chains and 13,658 of 13,658 top flops in 5 chains; the four-state run on the
RTL and both final netlists with no unknown control output; flat timing of
both final netlists with their SPEF (setup +0.0499 ns slow ``func``, hold
+0.0211 ns fast, both modes); the IR share 0.761% at 1.25 x peak against 2%;
current density 35.1% (top, a Metal1 rail) and 22.6% (partition) against
70%; idle power 12.9% (18.56 mW idle against 143.92 mW under the workload,
macros excluded) against 15%; the floorplan rules of both final databases
(partition 54.8%, top spine rows 58.4%, channels 29.76 um); the clock-gate
check; the cases outside the bench runs (``gap_phases``, ``memory_reset``,
``length_switch``) and the CANCEL rise testbench. The idle power check, the
floorplan rules, the clock-gate check, the cases and the CANCEL rise
testbench ran as separate make targets after the idle power check's fix,
on the same build.

Not run on this build: ``make own-checks-negative`` and ``make handoff``.
The stricter antenna deck of sign-off's closing notes was not run on this
build's GDS either.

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
     - 22,227
   * - top synthesized cells
     - 17,080
     - 17,082
   * - top setup / hold
     - +0.083 / +0.027 ns
     - +0.050 / +0.021 ns
   * - top power, workload
     - 146.43 mW
     - 147.87 mW
   * - top clock slew
     - 64.9 ps
     - 52.6 ps
   * - top IR drop (VDD)
     - 0.526%
     - 0.531%
   * - idle standard-cell power
     - 13.0%
     - 12.9%

The top's 390 more placed cells, its 1.4 mW more power (1.2 mW of it in
the four partitions) and its smaller setup slack were not traced to a
cause. Release 1.1's goals of at most 21,964 top cells and below 147.2 mW
are not met by this build.
