Top netlist 1.1: fanout trees and scan order
============================================

The top of Dinard-CORR places about 16,000 synthesized cells in its spine,
and in the release build the placement stage added 3,041 buffers to them.
The release also needed 1,132 hold buffers, half of them for scan shift.
We looked at both figures on the release databases and changed what the
data supported.

Runs
----

Every run used 4 threads and the partition views of the release build.

.. list-table::
   :header-rows: 1

   * - run
     - netlist and scripts
     - stages
   * - release
     - release build, top flow of c699e20
     - the release's own place.odb
   * - release tree
     - release place.odb, clock tree script unchanged
     - cts
   * - trial
     - RTL of 6659b05 with the core reset copies described below, scan
       stitching by clock-gate group
     - synthesis, floorplan, pdn, place, cts

The release tree run repeats the release's clock tree stage exactly (843
hold buffers inserted there, as in the release record), so the two clock
tree runs differ only in what they were given.

Fanout trees
------------

The new report (``scripts/fanout_trees.tcl``, run by ``make report-cells``
on the placed database) follows each repair buffer back to the driver at
the root of its tree. The placement stage's repair names these buffers
``place`` or ``fanout``, and the cell growth report counts the second kind
as design-rule repair, so the report finds 3,070 buffers in 956 trees where
the growth count gives 3,041. The largest groups on the release place.odb:

.. list-table::
   :header-rows: 1

   * - root driver
     - source
     - loads
     - where
     - buffers
   * - ``scan_en`` port buffer
     - port ``scan_en``
     - 3,170
     - every spine module, x 37 to 2,124 um
     - 520
   * - ``u_rst/_10_`` (nand2b)
     - ``u_rst.core_q`` or ``test_mode``
     - 2,792
     - register file 912, loop engine 654, each stage 235, BIST 188,
       front 70, residual 25
     - 454
   * - ``u_loop/_06781_``
     - register ``u_loop/state[8]``
     - 287
     - loop engine, x 547 to 1,678 um
     - 51
   * - ``u_mbist/running`` Q
     - register ``u_mbist/running``
     - 303
     - the four stages (73 or 74 each), front 5
     - 48
   * - four ``u_regs/u_file`` write decodes (nor2, nand2)
     - address decode of the link registers
     - 150 to 156 each
     - register file, x 234 to 992 um
     - 25 to 31 each
   * - ``u_loop`` state decodes (nor2)
     - one-hot state of the loop engine
     - 101 to 217 each
     - loop engine
     - 16 to 35 each
   * - ``u_regs/u_file/code_load[0..3]``
     - registers
     - 65 or 66 each
     - loop engine
     - 9 to 11 each

By source, the loop engine roots 969 buffers, the register file 693, the
core reset 463 and ``scan_en`` 520.

The fanout limit of 8 sets a floor. A tree with L loads needs at least
(L - 8) / 7 buffers, rounded up, however it is built and wherever its root
sits. Summed over the release trees that floor is 2,010 of the 3,070. A
further 651 buffers sit on 641 nets of at most 8 loads, which are slew and
wire repairs of weak drivers (322 of them on loop-engine gates), not fanout.
The two die-wide trees are close to their floor: 520 against 452 for
``scan_en`` and 454 against 398 for the reset.

What drives the large groups:

- ``scan_en`` is a primary input from the tester, on the west edge. The
  floorplan stage connects it to the scan-enable pin of every scan flop
  when the flops are swapped in. It cannot be registered without changing
  the shift protocol at the port.
- The core reset comes from ``rst_n`` through the synchronizer and sequence
  of ``rst_sync`` to ``core_q``, and is forced released by ``test_mode``.
  It clears every core flop of the top.
- ``test_mode`` also forms ``test_en`` with ``scan_en``, which reaches only
  the clock gates and the BIST, so it roots no large tree.
- The loop-engine and register-file groups are the select lines of a
  time-shared datapath and the write strobes of the per-link registers.
  Their loads lie in one module, so a copy of their register only moves a
  buffer's place in the tree.

Core reset copies
~~~~~~~~~~~~~~~~~

We tried the fix that the report suggested for the reset: one copy of
``core_q`` per spine segment (register file, front, each stage, loop
engine, BIST with the residual), each with its own ``test_mode`` gate, so
that no reset net crosses the die. The bench passed. Copies declared as a
``(* keep *)`` register vector were merged back into one flop by Yosys,
which merges equal flops within a module whatever the attribute. Each copy
therefore became an instance of a small module marked ``keep_hierarchy``,
and synthesis kept all eight.

The trial placement then built the eight reset trees with 461 buffers
against 463 for the single tree of the release (both counts take in the
small trees on the synchronizer outputs). The copies and their gates
cost 14 cells, so the change lost 12 cells and was reverted. The other
groups have no die-wide register behind them, except ``u_mbist/running``,
whose four local trees would need 40 buffers and four copies against 48.
We left it.

The one saving in sight is the ``scan_en`` tree built in chain order at
stitching, eight consecutive flops to a leaf buffer. At best it reaches the
floor of 452, about 70 buffers fewer. It has not been written. The trial's
``scan_en`` tree took 570 buffers, split in two by a wire repair, so the
figure moves by that much from placement alone.

Scan order
----------

The chains are stitched after global placement. Each clock chain still takes
one quarter of the spine by x and runs through it in a snake, but its flops
are now grouped by the clock gate that drives their clock pin (or the
``clk`` port for ungated flops), and the groups follow one another in the
mean position of their flops along the snake. A chain therefore leaves each
gated branch once. Before the tree is built the skew between two branches is
not known, and the release tree needed hold delay between every pair of
the register file's gates, so every passage from one group to the next goes
through a lockup latch clocked by the launching branch.

The rest is unchanged:

- five chains on the same ports, chain 4 on ``apb_clk``;
- the partition boundary latches, and each chain's last latch on the
  ungated clock beside its ``scan_out`` port;
- no chain ends on a synchronizer's first stage. The stitching moves such
  flops to the front of the last group, and in the trial no latch follows
  one.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clock groups
   * - 0
     - 770
     - 18
   * - 1
     - 771
     - 18
   * - 2
     - 770
     - 16
   * - 3
     - 771
     - 14
   * - 4
     - 90
     - 1

That is 62 latches and 62 tie cells in the chains. Hold buffers inserted by
the clock tree stage, by the pins that their chains end on
(``scripts/hold_trace.tcl`` on each cts.odb):

.. list-table::
   :header-rows: 1

   * - chain ends on
     - release tree
     - trial
   * - a scan input only
     - 263
     - 6
   * - a scan input and logic
     - 154
     - 0
   * - a scan input and an SRAM pin
     - 39
     - 0
   * - logic only
     - 227
     - 80
   * - an SRAM's data input
     - 121
     - 164
   * - other SRAM pins
     - 14
     - 87
   * - a flop's data input
     - 25
     - 3
   * - total
     - 843
     - 340

The scan hold buffers fell from 456 to 6, and those launched in the
register file from 267 to 2. The clock tree stage of the trial closed with
setup +0.029 ns and hold +0.019 ns, against -0.638 ns setup (TNS -15.3 ns)
in the release tree run. The floorplan check of the top passes on the
trial's place.odb (utilization 45.3%, guides at x 678 um and 1,240 um).

Cells at the end of placement:

.. list-table::
   :header-rows: 1

   * - kind
     - release
     - trial
   * - synthesized
     - 15,937
     - 15,889
   * - placement and fanout repair
     - 3,109
     - 3,149
   * - port buffers
     - 141
     - 140
   * - scan lockups and ties
     - 10
     - 134
   * - total
     - 19,197
     - 19,312

Open items
----------

- The trial carried the partition RTL of 6659b05 and the reset copies, so
  its figures are not those of the committed RTL alone. A placement of the
  committed netlist has not been run.
- The hold buffers at SRAM pins rose from 135 to 251 in the trial. We have
  not traced them, nor told the RTL's part from the placement's.
- The trial stopped at the clock tree. Route, the ECO rounds and sign-off
  were not run, so neither the own scan check on the final netlist nor the
  crossings check has seen the new chains.
- Whether the mid-chain latches could be dropped where two branches share
  a parent buffer needs the skews of a built tree.
