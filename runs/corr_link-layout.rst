corr_link from placement to GDS
===============================

Release build
-------------

``make signoff NUM_CORES=8`` from a clean checkout of commit 9c3d26d, on a
new machine with an empty build folder, built the partition again from
synthesis. Every stage reported the figures of the build at the 54%
outline below (placed 27,454 cells at 50.8%, setup +0.090 ns; clock tree
28,216 cells, setup +0.110 ns, hold +0.024 ns), and the final database gave
the same sign-off figures: setup +0.169 ns, hold +0.036 ns, 28,654 cells,
53.8%, 32.3 mW. Its whole run (``signoff run signoff/corr_link.toml
--record``) ended ``SIGNOFF PASS`` with 29 checks passed, and its release
run (``--release``) with 30. One ``make signoff`` from a clean checkout of
commit 7efbf78 built it a third time, with every stage report, the final
DEF and both verdicts the same.

Build at the 54% outline
------------------------

The partition's core was sized again with a growth factor of 1.24, from the
first build's 1.235 (425,704 um2 of cells placed from 344,629 um2
synthesized). The core is 1,028.64 x 1,031.94 um and the die
1,048.80 x 1,052.10 um (1.103 mm2 against the goal of 1.12 mm2). The RTL is
unchanged for the partition. The whole flow ran with ``make link-views`` at
8 threads, from the floorplan on.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS
     - setup TNS
     - hold WNS
   * - placed, ideal clock
     - 27,454
     - 50.8%
     - +0.090 ns
     - 0
     - -0.257 ns
   * - clock tree and repair
     - 28,216
     - 53.4%
     - +0.110 ns
     - 0
     - +0.024 ns
   * - global route
     -
     -
     - -0.51 ns
     - -14.30 ns
     - -0.12 ns
   * - global route, repaired
     -
     -
     - -0.06 ns
     - -0.20 ns
     - -0.07 ns
   * - routed, extracted
     -
     -
     - -1.68 ns
     - -3.72 ns
     - -0.02 ns
   * - after ECO round 1, extracted
     -
     -
     - -0.03 ns
     - -0.06 ns
     - +0.01 ns
   * - after ECO round 2, extracted
     -
     -
     - +0.17 ns
     - 0
     - +0.03 ns
   * - after the design-rule round, final
     - 28,654
     - 53.8%
     - +0.169 ns
     - 0
     - +0.031 ns

Global routing had no overflow (Metal2 52.2%, Metal3 45.2%, Metal4 19.6%,
Metal5 10.2% of the derated resources), and 70 diodes cleared the antenna
rule. The router ended every round with 0 violations. The extracted wires
after routing showed one slow path that the estimates had missed, through
placement buffers (``sg13g2_buf_1``) driving 0.2 pF in the replay code
generator:

::

   7    0.22    1.40    1.28    3.19 ^ u_regen/u_replay_code/index[1]$_DFFE_PN0P_/Q
   6    0.20    1.26    1.08    4.94 ^ u_regen/u_replay_code/place8025/X (sg13g2_buf_1)
   1    0.17    1.68    1.93    6.87 v u_regen/u_replay_code/_1514_/Y (sg13g2_a21oi_1)
                                 -1.68   slack (VIOLATED)

The first ECO round's repair_design and resizing took it to -0.03 ns, and the
second round to +0.17 ns. The design-rule round then read setup +0.169 ns and
hold +0.031 ns on its own extracted wires, so the timing round that follows
it saved the database unchanged.

First build (51.5%)
-------------------

The placed partition (27,335 cells, 48.5% utilization) was taken through the
clock tree, global and detailed routing, an ECO on extracted parasitics and
fill, with ``make link-final`` at 4 threads. The flow's setup figures are at
the slow corner and hold at the fast one. From the routed database on, the
slow corner has 12% more and the fast corner 12% less capacitance than the
kit's nominal extraction rules, as in sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS
     - setup TNS
     - hold WNS
   * - placed, ideal clock
     - 27,335
     - 48.5%
     - -0.173 ns
     - -0.793 ns
     - -0.262 ns
   * - clock tree and repair
     - 28,121
     - 51.1%
     - +0.024 ns
     - 0
     - +0.018 ns
   * - global route
     -
     -
     - -0.73 ns
     - -35.80 ns
     - -0.15 ns
   * - global route, repaired
     -
     -
     - -0.08 ns
     - -0.28 ns
     - +0.03 ns
   * - routed, extracted
     -
     -
     - -1.04 ns
     - -1.16 ns
     - +0.01 ns
   * - after the first ECO
     - 28,327
     - 51.3%
     - -0.097 ns
     - -0.342 ns
     - +0.033 ns
   * - after the second ECO, final
     - 28,516
     - 51.5%
     - -0.160 ns
     - -0.787 ns
     - +0.033 ns

Global routing had no overflow at any point (Metal2 49.7%, Metal3 42.6%,
Metal4 18.5%, Metal5 8.5% of the derated resources). The router ended with 0
violations in both routing runs, and 86 antenna diodes left check_antennas
clean. The core holds 425,704 um2 of cells in 1.106 mm2, and the die is
1.153 mm2.

SRAM clocks
~~~~~~~~~~~

The tree builder put both SRAMs on a macro tree of their own, apart from the
2,621 registers behind the root gate. At global route that tree clocked the
dump SRAM at 2.55 ns against 2.03 ns for the link bus read registers:

::

   2.55 ^ u_dump_mem/u_ram/genblk1.g_64x64.u_ram/A_CLK
   5.63   8.18 ^ .../A_DOUT[15]
   -0.28   slack (VIOLATED)   u_ctrl/lb_rdata[15]$_DFFE_PN0P_/D

The late SRAM clock also cost 200 hold buffers on the SRAM inputs at global
route. The SRAM clock pins are now taken off the gated net while the tree is
built, and joined afterwards to the nearest branch of the gated tree one level
above the register leaves, with at most six other sinks.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - worst setup after repair at global route
     - TNS
     - hold buffers at global route
   * - macro tree of the tree builder
     - -0.28 ns
     - -1.08 ns
     - 200
   * - a register leaf
     - -0.30 ns
     - -0.73 ns
     - 5
   * - a branch above the leaves
     - -0.08 ns
     - -0.28 ns
     - 43

The leaf variant moved the miss to the code SRAM, whose branch of the tree
reached it 0.37 ns after the read registers. The branch clocks both SRAMs one
buffer earlier, which helps the read paths and the input hold at once, at the
cost of setup on the SRAM inputs.

ECO
~~~

Extraction after routing showed one path that the estimates had not, a long
routed wire on a weak gate in the replay code generator:

::

   1    0.13    2.57    2.08    7.53 ^ u_regen/u_replay_code/_1480_/Y (sg13g2_nor3_1)
   -1.04   slack (VIOLATED)   u_regen/replay_chips[0]$_DFFE_PP_/D

A trial sign-off run of the routed database failed the same path (-1.037 ns)
and the electrical check on 20 slow-corner slews at SRAM inputs (worst
``A_ADDR[5]``, 1.098 ns against 0.595 ns) and on capacitance at SRAM outputs
(``A_DOUT[16]``, 92.5 fF against the typical corner's 64 fF). The flow had
loaded only the slow and fast corners, so the typical limits were never
repaired.

The ECO stage (``eco.tcl``) reads the routed database with all three corners,
takes scaled SPEF from a separate extraction session (extraction rewrites the
router's wires, and detailed routing then stopped on DRT-1010), repairs
design rules with 20% margins and setup with 0.15 ns, and routes again the
244 nets whose pins changed. The repaired nets are timed by wire load until
they are routed, which is why the margins are wide.

Sign-off
~~~~~~~~

The whole run of ``signoff/corr_link.toml`` (``make signoff-link``, -j 4) on
the database of the first ECO took 30 minutes, DRC 28 of them, and ended
``SIGNOFF FAIL``. Every other check passed, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - check
     - first ECO, whole run
     - second ECO, timing only
   * - slack
     - -0.0968 ns, 8 of 5,635 endpoints, -0.342 ns in all
     - -0.160 ns, 13 endpoints, -0.787 ns in all
   * - electrical, SRAM input slew
     - 16 pins over the SRAM tables' range (worst 1.079 ns, range 0.595 ns)
     - passes
   * - electrical, capacitance
     - 2 outputs over 300 fF (310.9 fF)
     - 6 outputs over 300 fF (341 fF)
   * - electrical, port buffers
     - 141 ports without a buffer
     - passes
   * - gatesim
     - 24 of 24 runs fail at 11 ns on the top's BIST_EN assertion
     - not run
   * - record
     - no recorded run in ``runs/signoff.csv``
     - not run

The flow's slack matched sign-off's to the picosecond on the worst setup path
and on the endpoint count. At sign-off, hold is +0.032 ns, the skew 0.33 ns,
power 32.2 mW in the workload and the routed wire 1.27 m.

The SRAM views give their inputs no transition limit, so repair_design left
them alone, while sign-off holds them to the range of the SRAM's tables. The
second ECO puts a buffer at every port and at each SRAM input slower than
0.45 ns at the slow corner (18 of them), which cleared both items. Its
reroute made the read paths longer, and six outputs came out over 300 fF.
The gate simulation fails on the synthesized netlist as well, and only from
some initial register values, so it does not come from the layout.

Open items of the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were the open items of the first pass; the rebuild below closes them.

The final database misses setup by 0.160 ns at the slow corner, on link bus
read registers and code word registers fed by the code SRAM:

::

   1.87 ^ u_code_mem/u_ram/g_256x64.u_ram/A_CLK
   5.57   7.45 ^ .../A_DOUT[43]
   0.40   7.85 ^ max_cap10247/X (sg13g2_buf_1)
   0.44   8.29 ^ wire10007/X (sg13g2_buf_4)
   0.30   8.59 ^ wire9695/X (sg13g2_buf_4)
   -0.16   slack (VIOLATED)   u_ctrl/lb_rdata[43]$_DFFE_PN0P_/D

The path is the SRAM read, three buffers from the SRAM band up to ``u_ctrl``,
and two gates of the read multiplexer. The capturing registers are clocked
0.16 ns before the SRAM. A later leaf for these registers, or the read
registers placed at the SRAM band, should close it. Neither was tried.

The six capacitance misses come from nets that the ECO repaired by wire
load and then routed longer. A second repair round on the extracted final
database would take them, at the price of another detailed route.

No whole sign-off run of the second ECO's database was finished at the time
of writing, and the gate simulation was not run on it. The views for the top
were first written from the clock tree database and then from the final one.
They use the flow's extraction, scaled by corner as sign-off scales it.

Rebuild at RTL 397cea7
~~~~~~~~~~~~~~~~~~~~~~

Commit 397cea7 changed only assertions, but the synthesized netlist is not
the same (ABC maps the renumbered design differently; 43 more cells in the
partition), so every stage was run again from synthesis with ``make
link-views`` at 8 threads. The flow to the routed database is unchanged;
the ECO became three rounds on extracted parasitics (``eco.tcl`` twice,
then ``flow/scripts/eco_final.tcl``), each in a session of its own after a
separate extraction, scaled by corner as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS
     - setup TNS
     - hold WNS
   * - placed, ideal clock
     - 27,456
     - 48.5%
     - -0.166 ns
     - -0.574 ns
     - -0.257 ns
   * - clock tree and repair
     - 28,225
     - 51.1%
     - +0.050 ns
     - 0
     - +0.028 ns
   * - global route
     -
     -
     - -0.64 ns
     - -33.04 ns
     - -0.06 ns
   * - global route, repaired
     -
     -
     - -0.10 ns
     - -0.43 ns
     - -0.16 ns
   * - routed, extracted (before the first ECO round)
     -
     -
     - -1.57 ns
     - -2.36 ns
     - -0.05 ns
   * - after the first round, extracted
     -
     -
     - +0.11 ns
     - 0
     - -0.00 ns
   * - after the second round, extracted
     -
     -
     - +0.17 ns
     - 0
     - +0.03 ns
   * - after the last round, final
     - 28,682
     - 51.5%
     - +0.173 ns
     - 0
     - +0.029 ns

Global routing had no overflow (Metal2 50.2%, Metal3 42.6%, Metal4 18.8%,
Metal5 8.9%). Every detailed route ended with 0 violations.

The first rebuild, with one ECO round, ended at -0.268 ns. Its worst paths
were two the first round had not settled:

::

   5.48   7.24 ^ u_code_mem/u_ram/g_256x64.u_ram/A_DOUT[50]
   1.10   8.71 ^ u_regen/u_replay_code/_1602_/Y (sg13g2_o21ai_1, 0.09 pF)
   -0.27   slack (VIOLATED)   u_regen/u_replay_code/word_0[50]$_DFFE_PP_/D

   1.84   6.98 v u_regen/u_replay_code/_1502_/Y (sg13g2_nand3_1, 0.17 pF)
   -0.12   slack (VIOLATED)   u_regen/replay_chips[0]$_DFFE_PP_/D

repair_timing could neither upsize ``o21ai_1`` (the kit has no other size)
nor rebuffer the net (RSZ-0075). The rounds now end with a buffer beside
each gate on a failing path whose output edge is slower than 0.8 ns, taking
all its loads; its effect shows in the next round's extraction. The first
round also gives the code SRAM, whose reads missed setup, a clock buffer of
its own beside its pins, fed two levels above its branch of the tree (the
branch had 288 fF and a 0.38 ns edge at the SRAM), which clocks it 0.3 ns
earlier; its inputs had 1.7 ns of setup to spare.

The second round's hold repair put delay cells on four code-SRAM data
inputs, with edges up to 1.33 ns against the 0.595 ns range of the SRAM's
tables, and one ``a221oi_1`` in the replay code generator drove its routed
net at 2.89 ns against the 2.51 ns limit, which repair_design reported and
did not repair. The last round touches design rules only: a buffer in front
of each SRAM input slower than 0.45 ns (5), a buffer beside each driver of a
net over the slew limit (1), repair_design and capacitance by name (0), and
no setup repair. It rerouted 28 nets.

The three rounds were run a second time from the same routed database at
8 threads, after their procedures had been changed to take instances from
the timer (a change that the top needed and the partition's names do not
exercise); the ECO databases of all three rounds came out byte-identical
(md5 of ``eco.odb``, ``eco2.odb`` and ``eco3.odb``).

Sign-off of the rebuild: see ``runs/runs.rst`` and ``runs/signoff.csv``.
