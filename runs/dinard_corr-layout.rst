dinard_corr from placement to GDS
=================================

Release build
-------------

The release build is the closure build's RTL (33958a8) and partition with
a spine of 145 rows (548 um) instead of 136, so that the spine's rows end
the flow inside the 50% +- 10 points that the floorplan check allows (the
closure build ended at 61.8%), and with the top's flow of commit c699e20.
The die is 2,199.36 x 2,740.50 um, 6,027,346 um2 against the goal of
6,030,000 um2. The partition was rebuilt by the same make from a clean
checkout with the closure build's figures (setup +0.169 ns, hold
+0.036 ns, 28,654 cells); its whole run and its release run both ended
``SIGNOFF PASS``.

The top ran ``make signoff`` at 8 threads from a clean checkout of commit
9c3d26d. Its first final database failed sign-off on slack alone, and the
flat check failed on one scan crossing. Four ECO rounds were added to the
flow for these (below), one commit at a time, and the build went on in
copies of its folder, where make's content signatures redid only the
stages whose inputs had changed: the timing round after the design-rule
round ran again with its changed script and saved the same database, so
the clock-sink round and every stage before it were kept. The last steps
were ``make top-final``, ``make signoff-top SIGNOFF_FLAGS=--record``,
``make -k -j3 own-checks NUM_CORES=4`` and ``make handoff``; the
partition's whole run is the one that ``make signoff`` made on the same
partition database.

One ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 7efbf78 then built the top again, with the four rounds
in the flow from the start. Every stage report and the final DEF came out
byte for byte as in the build described here, and its whole run and
release run ended ``SIGNOFF PASS`` with the figures below
(``runs.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS
     - setup TNS
     - hold WNS
   * - placed, ideal clock (spine rows at 45.0%)
     - 19,197
     - -0.319 ns
     - -4.42 ns
     - -0.564 ns
   * - clock tree and repair
     - 21,605
     - -0.638 ns
     - -15.32 ns
     - +0.014 ns
   * - global route
     -
     - -1.95 ns
     - -133.35 ns
     - -0.17 ns
   * - global route, repaired
     -
     - -0.12 ns
     - -0.55 ns
     - +0.03 ns
   * - routed, extracted
     - 22,720
     - -0.71 ns
     - -2.54 ns
     - -0.12 ns
   * - after ECO round 1, extracted
     - 22,871
     - -0.02 ns
     - -0.02 ns
     - +0.01 ns
   * - after ECO round 2, extracted
     - 22,880
     - +0.01 ns
     - 0
     - +0.03 ns
   * - after the design-rule round, extracted (the timing round saved it unchanged)
     - 22,880
     - +0.006 ns
     - 0
     - +0.029 ns
   * - after the clock-sink round, extracted (first final database)
     - 22,892
     - -0.075 ns
     - -0.32 ns
     - -0.046 ns
   * - after the new timing round, extracted
     - 22,896
     - +0.01 ns
     - 0
     - +0.02 ns
   * - after the partition-input round, extracted
     - 22,960
     - -0.024 ns
     - -0.03 ns
     - +0.019 ns
   * - after the last timing round, extracted
     - 22,963
     - +0.056 ns
     - 0
     - +0.029 ns
   * - after the antenna round, final
     - 22,964
     - +0.056 ns
     - 0
     - +0.029 ns

Global routing had no overflow and every detailed route ended with 0
violations.

First final database
~~~~~~~~~~~~~~~~~~~~

The clock-sink round moved 11 registers from clock trunks to 8 new leaf
buffers, and then repaired timing before the new leaf nets had wires
(``no estimated parasitics``: the timer used wire load models for them). It
believed +0.048 ns. The finish stage's extraction read setup -0.075 ns on
the loop engine's update path and hold -0.046 ns on loop-engine registers
that the register file feeds, the worst of them ``u_loop/gain_k1[6]``, a
moved register now clocked 0.52 ns after its launch register. The whole sign-off run on that database (``signoff run
signoff/dinard_corr.toml --record``) ended ``SIGNOFF FAIL`` with slack the
only failure and 29 checks passed: setup -0.0751 ns on 7 of 7,048
endpoints, hold -0.0708 ns on 4. Clock slew, the electrical limits, IR drop,
DRC, LVS, equivalence and the die-area goal all passed. The own checks on it
passed except flat timing: the spine's rows held 55.8% (fill left out),
idle power read 12.8%, current density 29.3%, the IR share 0.788%, and all
13,833 flops of the five chains shifted.

Flat timing read -0.236 ns at the slow corner in ``func``, on a path that
sign-off read at +0.324 ns:

::

   7.0720 v u_link0/scan_lockup_1/GATE_N (sg13g2_dllrq_1)
   0.3742    7.4462 ^ u_link0/scan_lockup_1/Q (sg13g2_dllrq_1)
   1.1068    8.5530 ^ u_link0/output9349/X (sg13g2_buf_1)      0.2355 pF, slew 1.4845
   1.2784    9.8314 ^ u_link1/hold9048/X (sg13g2_dlygate4sd3_1)
   -0.2364   slack (VIOLATED)   u_link1/sample_q[10]$_DFFE_PP_/SCD

The scan chain crosses the spine from ``u_link0`` to ``u_link1``, and the
partition's port buffer drives the 0.24 pF crossing with a 1.48 ns edge.
The partition views give each input a scalar setup and hold time, taken
with a sharp edge at the pin, so sign-off cannot see that the first gate
behind ``scan_in[1]``, a hold buffer, takes 1.28 ns on that edge. A survey
of the database found 59 nets that reach a partition input slower than
0.5 ns: the eight scan crossings (1.03 to 1.49 ns) and sample, valid and
write-data nets from the spine's registers (0.50 to 0.91 ns).

The four rounds:

- A timing round after the clock-sink round, on its extracted wires
  (``flow/dinard_corr/eco_timing.tcl``, as after the design-rule round). It
  swapped pins on four gates and added four hold buffers. Its first run
  stopped with RSZ-0074: repair_design, run after repair_timing, could not
  build a net's tree from the incremental global route. Run before
  repair_timing it repaired 9 nets and the round completed; the order was
  changed for both timing rounds.
- A partition-input round (``flow/dinard_corr/eco_inputs.tcl``): every net
  that reaches a partition input slower than 0.5 ns at the slow corner gets
  a ``sg13g2_buf_8`` beside its driver that takes all its loads. It
  buffered the 59 nets and routed 423 changed nets again, since
  legalization moved neighbouring cells.
- A last timing round (``flow/dinard_corr/eco_last.tcl``) on that round's
  extracted wires, which read -0.024 ns on the loop engine's update path:
  its ``xnor2_1`` drives 0.17 pF with a 2.2 ns edge, which repair_timing
  could not rebuffer (RSZ-0075). The round put a ``sg13g2_buf_4`` beside
  that gate for its loads (``buffer_slow_drivers``, as in the first two
  rounds), swapped pins on two gates, added one hold buffer and read +0.056
  ns after the route.
- An antenna round (``flow/dinard_corr/eco_antenna.tcl``). Sign-off runs
  on the partition-input round's database and on the last timing round's
  were stopped once their antenna check had failed (on the first also
  slack, -0.024 ns): the input of
  ``g_stage[2].u_stage/out_i[8]``, at the end of a 257 um Metal2 wire from
  its driver, kept a Metal2 ratio of 234 against 200 through the four
  diodes that antenna repair had put beside it. The round puts
  a ``sg13g2_buf_8`` beside each gate pin that still breaks a rule, so that
  the long wire ends on the buffer's 3.2 times larger gate; after it the
  router's check found no violation.

Sign-off and own checks of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run (``signoff run signoff/dinard_corr.toml --record``) on the
antenna round's final database ended ``SIGNOFF PASS`` with 30 checks
passed, goals included: setup +0.0557 ns (the register file's read data,
``u_regs/u_file/addr[6]`` to ``rsp_rdata[18]``), hold +0.0060 ns at the fast
corner (``car_gain_r[1]`` of link 1 to ``u_loop/gain_k1[1]``), clock slew
117.1 ps, IR drop 0.561% (VDD) and 0.570% (VSS) against 1.0%, 147.2 mW in
the workload with the partitions, DRC (main rules) and LVS clean, die
6,027,346 um2 against 6,030,000 um2. Its figures are in ``signoff.csv``.
The release run (``signoff run signoff/dinard_corr.toml --release``) of the same
database ended ``SIGNOFF PASS`` with 31 checks passed.

The own checks on the same data (``make -k -j3 own-checks NUM_CORES=4``):
all passed. Flat timing read setup +0.0557 ns at the slow corner in
``func`` and hold +0.0060 ns at the fast one, the figures that sign-off
reads; the spine's rows held 56.0% of cells (fill left out) against
50% +- 10 points; all 13,833 flops of the five chains and 2,667 of the
partition's four shifted; idle power read 12.8%; current density 29.2% (a
Metal1 rail) at the top and 19.9% in the partition; the IR share 0.776%
(VDD) and 0.788% (VSS) against 2%; the four-state run and the clock-gate
check passed.

Three more runs read the same data. ``make -k own-checks-negative`` failed
every own check on its damaged input, as each target expects. The top's GDS
(the partition merged) passed DRC with the kit's extra rules as well, 862
rules and no marker, in a DRC-only run through a copy of the configuration
that sets ``extra_rules = true`` (29 minutes at three jobs). The stricter
copy of the kit's antenna deck that sign-off's closing notes give for
IHP SG13G2 (``signoff help closing``, section ihp-sg13g2), which gives a
gate no allowance for a diode that only a higher metal joins, found no
marker on the same GDS (18 minutes, single-threaded).


Closure build
-------------

The top was built again from the RTL of commit 33958a8 (clock gates on the
spine's enable-loaded registers, registered write strobes in the register
file) against the partition views of the 54% build, with ``make top-final``
at 8 threads. The die is 2,199.36 x 2,706.48 um (5.95 mm2 against the goal
of 6.03 mm2). Setup is read at the slow corner and hold at the fast one; from
the routed database on, on extracted wires scaled by corner as sign-off
scales them.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS
     - setup TNS
     - hold WNS
   * - placed, ideal clock
     - 19,295
     - -0.394 ns
     - -2.15 ns
     - -0.565 ns
   * - clock tree and repair
     - 21,416
     - -0.020 ns
     - -0.03 ns
     - +0.005 ns
   * - global route
     -
     - -1.50 ns
     - -81.96 ns
     - -0.10 ns
   * - global route, repaired
     -
     - -0.41 ns
     - -4.36 ns
     - +0.03 ns
   * - routed, extracted
     - 22,425
     - -1.38 ns
     - -24.50 ns
     - -0.39 ns
   * - after ECO round 1, extracted
     - 22,673
     - -0.74 ns
     - -1.92 ns
     - -0.02 ns
   * - after ECO round 2, extracted
     - 22,695
     - -0.19 ns
     - -0.40 ns
     - +0.03 ns
   * - after the design-rule round, extracted
     - 22,707
     - -0.19 ns
     - -0.40 ns
     - +0.03 ns
   * - after the timing round, final
     - 22,710
     - +0.035 ns
     - 0
     - +0.028 ns

Global routing had no overflow (Metal2 24.1%, Metal3 35.8%, Metal4 9.5%,
Metal5 21.8%, TopMetal1 15.9%), and every detailed route ended with 0
violations.

The routed wires showed two slow paths that the estimates had missed. The
enable of link 3's held-half gate comes from the partition's ``lb_ack``
(3.5 ns after the clock) through the register file's response decode, and a
``nor2_1`` drove 0.24 pF to the gate:

::

   2    0.12    0.79    3.51    4.76 ^ u_link0/lb_ack (corr_link)
   1    0.24    2.97    2.39   10.20 ^ u_regs/u_file/_3628_/Y (sg13g2_nor2_1)
                                -1.38   slack (VIOLATED)   u_regs/u_file/g_link[3].u_high_gate/u_gate/GATE

The first ECO round resized and buffered it. The second miss was the delay
line of stage 0, which the tree clocked 0.39 ns after the BIST register that
captures its read data (3.25 ns against 2.86 ns), so its 5.45 ns read left
-0.19 ns after the second round:

::

   3.25 ^ g_stage[0].u_stage/u_delay/genblk1.g_256x32.u_ram/A_CLK
   5.49    8.74 ^ .../A_DOUT[26]
   -0.19   slack (VIOLATED)   u_mbist/g_line[0].u_march/group_bad[3]$_DFF_PN0_/D

The design-rule round left it, so the timing round that now follows it ran.
It gave that SRAM a clock buffer of its own beside its pins, fed two levels
above its branch (``flow/dinard_corr/eco_timing.tcl``), repaired setup and
hold, and routed 76 changed nets again. The finish stage then read setup
+0.035 ns and hold +0.028 ns on its own extraction.

The lockup latches now take the ungated clock at its port net before the
tree is built. In the first build the tail flop of chain 2 was a loop-engine
register, and its latch hung on the gated loop-engine tree 910 um away.

Cell growth
~~~~~~~~~~~

The cells of each final database are counted by the step that added them,
from their names (``scripts/cell_growth.tcl``, which ``make report-cells``
runs on the top's final database; fill and decap cells left out). The synthesized count is after ABC's buffers are removed and tie cells
added at the floorplan, less the tie cells that scan replacement removes.

.. list-table::
   :header-rows: 1

   * - kind
     - first build (397cea7)
     - closure build (33958a8)
     - release build (145 rows)
   * - synthesized logic, at the floorplan
     - 17,973
     - 16,368
     - 16,368
   * - synthesized logic, final
     - 17,541
     - 15,946
     - 15,941
   * - fanout buffer trees of placement repair
     - 2,907
     - 3,138
     - 3,041
   * - other design-rule repair
     - 1,197
     - 755
     - 658
   * - port buffers
     - 140
     - 140
     - 141
   * - clock tree
     - 711
     - 995
     - 999
   * - hold buffers
     - 490
     - 759
     - 1,132
   * - antenna diodes
     - 882
     - 920
     - 924
   * - timing repair
     - 38
     - 47
     - 118
   * - scan lockups and ties
     - 10
     - 10
     - 10
   * - total
     - 23,916
     - 22,710
     - 22,964

In the release build the 59 partition-input buffers, the slow-driver
buffer, the antenna buffer and the eight clock-sink leaves count as timing
repair. Its hold buffers grew by a further 373. By stage, the clock tree's
hold repair inserted 843 (for 626 endpoints), the route stage 173, the first
ECO round 109 and the later rounds 7. By the pins that their chains end on
(``scripts/hold_trace.tcl`` on the final database):

.. list-table::
   :header-rows: 1

   * - chain ends on
     - buffers
   * - a flop's scan input only
     - 326
   * - a scan input and logic
     - 195
   * - a scan input and an SRAM pin
     - 55
   * - logic only
     - 312
   * - an SRAM's data input (one with logic as well)
     - 144
   * - other SRAM pins, mostly BIST address and enables
     - 37
   * - a flop's data input (one with logic as well)
     - 63

Half of them (576) serve scan shift. Of those, 330 are launched in the
register file and 226 in the cancellation stages. The chains are stitched by
location across the register file's per-link clock gates, whose branches the
tree balances only coarsely, so a shift path from one link's configuration
branch to another's needs hold delay. The closure build's database is no
longer on this machine, so the 373 buffers more than it had were not traced
path by path.

The registers behind the new clock gates lost their enable multiplexers, so
the synthesized logic is 1,595 cells smaller. The gated branches add 284
clock-tree cells. The hold buffers grew by 269, which we have not traced to
particular paths. The largest growth in both builds is the buffer trees that
placement repair builds for Liberty's fanout limit of 8, which the closure
changes did not touch.

Flat timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the closure build, the flat check (``scripts/flat_timing.tcl``, both final
netlists with sign-off's SPEF) reads setup +0.017 ns at the slow corner where
the top's sign-off run, which times each partition by its Liberty view, reads
+0.034 ns. The flat check's worst path is ``u_link0/lb_ack`` to
``u_loop/update_count[3][0]``; sign-off reads the same path at +0.041 ns. Both
reports of that path were compared stage by stage (sign-off's inputs read
again in a session of their own, with ``report_checks -through
u_link0/lb_ack``):

- Every stage in the top, clock and data, agrees within 4 ps, and so do the
  capture clock, uncertainty, pessimism removal and setup time.
- The whole difference is in the partition's clock to ``lb_ack``: the view
  gives 3.525 ns from the ``clk`` pin (arrival 4.771 ns), the flat netlist
  4.791 ns at the same point, 20 ps later, and 3 ps more follow from the
  slower edge into the next gate.
- The partition alone, timed on its own SPEF with that load, gives 3.545 ns
  from an ideal edge at ``clk``, and 3.577 ns with the 52 ps slew that the
  top's clock has at the pin. Its first clock buffer takes 123 ps from an
  ideal edge and 154 ps from that slew.

So the view's clock-to-output arcs are characterized from an ideal edge at
the partition's clock pin (their tables have an output-load axis only), and
the top's clock slew at the pin makes every path launched in a partition
about 20 to 30 ps slower than sign-off reads it. The flat check sees it and
is the closer of the two for such paths; both pass. A view written with the
top's clock slew set on ``clk`` would carry it into sign-off; that change was
not made.

First build
-----------


The top was synthesized and placed again on the RTL of commit 09d1fd9
(``make top-place``, 4 threads) and taken through the clock tree and global
routing by ``flow/dinard_corr/cts.tcl`` and ``route.tcl``. The partitions
are timed by the views of the partition's clock-tree database. Setup is read
at the slow corner and hold at the fast one, with the SDC's derates and
uncertainty.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS
     - setup TNS
     - hold WNS
   * - placed, ideal clock
     - 21,544
     - 50.7% of the spine's rows
     - -0.149 ns
     - -0.563 ns
     - -0.464 ns
   * - clock tree and repair
     - 23,581
     - 90.1% of the core
     - -0.266 ns
     - -0.873 ns
     - +0.003 ns
   * - global route
     -
     -
     - -1.06 ns
     - -83.6 ns
     - -0.06 ns
   * - global route, repaired
     -
     -
     - -0.24 ns
     - -7.73 ns
     - +0.03 ns

The core utilization counts the partitions and delay lines with the top's
418,522 um2 of cells. The tree and its repair added 2,037 cells, 680 of them
hold buffers, most on the delay lines' inputs, whose hold time is 0.34 ns at
the fast corner. Repair at global route added 47 more. Global routing ended with no overflow on any layer:

::

   Metal2          272472         64066           23.51%             0 /  0 /  0
   Metal3          313181        106728           34.08%             0 /  0 /  0
   Metal4          273204         20951            7.67%             0 /  0 /  0
   Metal5          320475         61535           19.20%             0 /  0 /  0
   TopMetal1        49619          6620           13.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2401552 um

After the tree the four failing paths run from ``u_link3`` to
``scan_out[0..3]``. The lockup latch at the end of each partition chain
launches on the falling edge, and the net crosses 1,900 um of spine to the
west pins. At global route these paths pass, and the remaining misses are
the loop engine's adder paths (``u_loop/state[15]`` to ``car_rate[26]``,
-0.24 ns). Antenna repair found 79 nets over the ratio and cleared them with
49 diodes, beside the 825 diodes placed at the partitions' edges.

Loop engine paths
~~~~~~~~~~~~~~~~~

The first placement of this pass missed by 1.37 ns on the loop engine, which
holds one shared 34-bit adder behind a four-way link select and a state
decode. The RTL was changed twice while the layout went on, and each change
was taken from synthesis again:

.. list-table::
   :header-rows: 1

   * - RTL
     - worst path after the tree
     - depth
     - WNS placed
     - WNS after the tree
   * - 0f55d12
     - ``u_loop/link[1]`` to ``u_loop/locked_new``
     - 45 cells
     - -1.37 ns
     - -0.65 ns
   * - f635d74
     - ``u_loop/state[13]`` to ``u_loop/locked_new``
     - 45 cells
     - -1.23 ns
     - -0.50 ns
   * - 09d1fd9
     - ``u_link3`` to ``scan_out[2]``
     - 4 cells
     - -0.15 ns
     - -0.27 ns

Repair after the tree strung 143 rebuffer cells on side paths of the loop
engine on the first RTL, 27 of them in one row. They are now removed before
hold repair, which gained 0.07 ns of WNS there and halved TNS.

Clock tree
~~~~~~~~~~

The tree builder took the four partitions' ``clk`` pins as macro sinks with
the insertion delay of their views (1.73 ns at the slow corner) and hung two
partitions 500 um apart on one leaf. Their 0.1 pF pins then saw a slew of
0.44 ns. Each pin now has a ``sg13g2_buf_16`` of its own in the spine row
beside it, and the slew is 0.07 ns. The delay lines sit out the build and
are joined to the nearest register leaf. On the tree of RTL f635d74 the
spine's registers were clocked 2.69 to 3.06 ns after the clock pin at the
slow corner, and the partitions' registers at 3.26 ns.

Global-route resources
~~~~~~~~~~~~~~~~~~~~~~

The partition's routing adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above) starved the top. Every net between the spine's two strips passes
between the delay lines, and global routing detoured a two-pin net of 175 um
in ``u_regs`` to 0.76 pF:

::

   1    0.76   10.28    5.97   12.74 v u_regs/u_file/_6728_/Y (sg13g2_nand3_1)
                                 -7.90   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - adjustment
     - extra passes
     - wirelength
     - WNS at global route
   * - 0.65, 0.5, 0.15
     - 26
     - 2,876,565 um
     - -7.90 ns
   * - 0.3 on every layer
     - 12
     - 2,400,832 um
     - -1.70 ns

Both were run on the clock-tree database of RTL f635d74. The top keeps the
flow's 0.3 on every layer.

Detailed routing
~~~~~~~~~~~~~~~~

The first detailed route cleared Metal2 by its fourth pass but then stalled:

::

   [INFO DRT-0199]   Number of violations = 470.
   Viol/Layer      Metal4   Via4 Metal5 To..l1
   Cut Spacing          0      4      0      0
   Metal Spacing       50      0     30    101
   Short              193      0     24     68

It fell by about 20 violations a pass at four minutes a pass, and was
stopped after the ninth. TopMetal1 wires are 1.64 um wide with 1.64 um
spacing, but the floorplan lays its tracks 2.28 um apart, so neighbouring
wires always collide. The route stage now lays TopMetal1 tracks 3.28 um
apart before global routing. Global routing then counts 29,012 TopMetal1
resources in place of 49,619, and setup after its repair reads -0.27 ns
(TNS -11.6 ns, hold +0.01 ns). The second detailed route lost its TopMetal1
and most of its Metal4 markers from the first pass on, and converged:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - first route, 2.28 um TopMetal1 tracks
     - 11,187
     - 4,341
     - 4,194
     - 634
     - 559
   * - second route, 3.28 um tracks
     - 10,569
     - 3,770
     - 3,477
     - 77
     - 0

Antenna repair on the routed wires then found 23 nets over the ratio and
added 45 diodes, which costs another detailed route.

What was open after the first route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The detailed route after the last diodes, fill, the final database and the
  GDS were still running when this record was written (``make signoff-top``,
  which goes on to the sign-off run). Their figures, the DRC count, the area
  and the layout picture ``runs/dinard_corr.png`` belong in this record once
  the run ends.
- The Metal4 markers of the first route were not located, since that run
  was stopped before it wrote them. They fell from 136 shorts to 13 on the
  second route's first pass, with the TopMetal1 change alone.

Detailed routing and GDS
~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree database of RTL 09d1fd9 was routed again (``route.tcl`` and
``finish.tcl`` run through ``flow/stage.mk`` at 8 threads, outside make,
because a make run would have rebuilt the partition's views first) and
streamed to GDS with the partition's GDS merged (``make
build/dinard_corr/final/final.gds`` with the upstream databases marked old).
Detailed routing converged in five passes, and again after antenna repair:

::

   [INFO DRT-0199]   Number of violations = 10569.
   [INFO DRT-0199]   Number of violations = 3770.
   [INFO DRT-0199]   Number of violations = 3477.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 0.
   ...
   [INFO DRT-0199]   Number of violations = 1077.
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The final database holds 24,615 cells and 425,059 um2 of cells. In the flow's
own extraction the worst setup path is in the register file's read mux
(``u_regs/u_file/addr[6]`` to ``rsp_rdata[17]``, -0.29 ns, TNS -1.10 ns), and
hold misses by 0.138 ns. Sign-off's own extraction and its whole run were not
made in this pass, and the DRC deck has not been run on the GDS yet.

Partial sign-off run of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dinard_corr.toml --only slack,corners,parasitics,clocks,electrical,routing,placement,macros,grid,antenna,structure``
on the final database, with sign-off's own extraction:

::

   FAIL  electrical   5 of 19 items passed
   FAIL  slack        29 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.77323 ns, u_regs/u_file/addr[6] to u_regs/u_file/rsp_rdata[15]; 54 of 6968 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.1829 ns, u_mbist/g_line[3].u_march/bist_addr[4] to g_stage[3].u_stage/u_delay/.../A_BIST_ADDR[4]
   FAIL  routing      5 of 6 items passed
         fail shorts: 2 shorts: VDD to the obstruction of u_link1 on Metal1 at 572.400 1629.290 um, ...
   PASS  placement, structure, grid, antenna, parasitics, corners, macros, clocks

Sign-off reads setup 0.49 ns worse than the flow's extraction on the register
file's read mux, so the flow's last repair on its own parasitics was not
enough; an ECO on sign-off's parasitics, as the partition has, is the next
step. The hold misses sit on one delay line's BIST address. The two shorts are
where the spine's last Metal1 rail ends against the mirrored partitions'
Metal1 obstruction; the spine's rows must stop one row short of the upper
partitions. These are listed in the pending file. Power, IR drop, DRC, LVS,
gate simulation, equivalence and the own checks on final data were not run.

Rebuild at RTL 397cea7
~~~~~~~~~~~~~~~~~~~~~~

The partition was rebuilt first (``runs/corr_link-layout.rst``), and the
top was run again from synthesis with the partition's final views, through
``make top-final`` at 8 threads. Changes against the first pass, each from
a finding of the partial sign-off run or of a trial run:

- Floorplan: the spine starts on the row grid at least one row above the
  lower partitions (6.3 um) and the upper partitions one row above the spine
  (3.8 um). The first pass had two VDD shorts where the spine's last rail
  touched the upper partitions' Metal1 obstruction, and a trial sign-off run
  found 1.63% IR drop on VDD, all of it on the spine's first rail: 2.5 um
  from the lower partitions it got 1 via stack instead of 29, since the
  TopMetal1 straps keep their spacing from the partitions' obstruction. With
  the gaps every outer rail of the grid stage has 28 stacks. The die is
  2,248.3 x 2,751.8 um.
- Scan: chains 0 to 3 run through the four partitions first and then the top
  segment, ending on the top's lockup latch, which stands beside its
  ``scan_out`` port. With the top segment first, the inserted chain drove
  ``u_link0/scan_in``, and sign-off's equivalence and RTL checks failed on
  those four partition pins (they compare partition pins in functional mode
  and accept rewiring only at ports). Timing-driven placement had buffered
  ``u_link3/scan_out`` to the port; those buffers are removed when the
  chain is stitched.
- Estimates: sign-off times the slow corner with 12% more wire capacitance
  and the fast corner with 12% less. The flow's estimates now do the same
  (``flow/scripts/corner_rc.tcl``). In the first pass the flow's final report
  read -0.29 ns on the register file's read mux where sign-off read
  -0.773 ns; the same path timed on sign-off's SPEF in the flow's timer gave
  -0.773 ns, and on the flow's unscaled SPEF -0.213 ns.
- Clock tree: the root of apb_clk drove 16 leaf buffers against the fanout
  limit of 8. A clock buffer over the limit has its sinks split by position
  behind new buffers of its own master (one net, two buffers).
- ECO: three rounds on extracted parasitics, as in the partition, the last
  one for design rules only.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS
     - setup TNS
     - hold WNS
   * - placed, ideal clock
     - 21,207
     - -0.176 ns
     - -1.69 ns
     - -0.478 ns
   * - clock tree and repair
     - 22,880
     - -0.294 ns
     - -4.12 ns
     - +0.016 ns
   * - global route
     -
     - -1.09 ns
     - -62.65 ns
     - -0.11 ns
   * - global route, repaired
     -
     - -0.01 ns
     - -0.02 ns
     - +0.03 ns
   * - routed, extracted (before the first ECO round)
     -
     - -0.67 ns
     - -21.89 ns
     - -0.01 ns
   * - after the first round, extracted
     -
     - -0.14 ns
     - -0.32 ns
     - +0.02 ns
   * - after the second round, extracted
     -
     - -0.10 ns
     - -0.67 ns
     - +0.03 ns
   * - after the last round, final
     - 23,916
     - -0.100 ns
     - -0.688 ns
     - +0.031 ns

Global routing had no overflow (Metal2 23.7%, Metal3 33.4%, Metal4 7.9%,
Metal5 19.5%, TopMetal1 10.2%). The first detailed route converged in
passes of 10,430, 3,533 and 3,206 violations to 0, and every later route
(antenna repair, three ECO rounds) ended with 0. 826 diodes stand beside the
partitions' pins and 47 more came from antenna repair. The ECO rounds
rerouted 759, 202 and 132 nets; the first round buffered 13 delay-line
inputs and two delay-line outputs over 64 fF, the second 2 inputs, and the
last 5 SRAM inputs and 2 nets over the slew limit in the loop engine.

The first round's reroute left the delay line 2 read into the BIST engine
(``A_DOUT[7]`` to ``u_mbist/g_line[2].u_march/group_bad[0]``) at -0.14 ns,
which the second round repaired. The second round's reroute made the
register file's write decode longer:

::

   0.48   3.91 ^ u_regs/u_file/_3839_/Y (sg13g2_nor2_2)
   ...
   1.12   7.61 ^ u_regs/u_file/_4454_/Y (sg13g2_nor2_2, 0.21 pF)
   1.26   8.87 v u_regs/u_file/_4811_/Y (sg13g2_nand2_2, 0.14 pF)
   -0.10   slack (VIOLATED)   u_regs/u_file/car_gain_q[124]$_DFFE_PN0P_/D

The last round repairs design rules only, so this stays. Another timing
round before the last one should take it; it has not been run.
repair_timing could not rebuffer ``_4454_`` and ``_4811_``
(RSZ-0075) in either round; both drive their routed wires at edges over
0.8 ns, so the slow-driver buffers of a further round would take them.

Sign-off and own checks of the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dinard_corr.toml --record`` on the final database
(second of two runs, see ``runs.rst``):

::

   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.099647 ns, u_regs/u_file/addr[7] to
              u_regs/u_file/car_gain_q[124]; 10 of 6968 endpoints miss, by 0.6876 ns in all
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 180.7 ps (at most 150), scan_lockup_core_2/GATE_N
   PASS  drc, lvs, ir, power, equiv, rtl, gatesim, mutants, crossings, routing, electrical, levels, ...
   SIGNOFF OPEN dinard_corr (not signed off): 28 passed; open: slack, clocks

The DRC ran the kit's main rules (the configuration leaves the extra rules
out, as a release run does at this size) with each partition taken as clean
from its own run. A separate ``--only drc`` run on the same GDS, through a
copy of the configuration without that setting, ran the extra rules too and
passed (3 of 3 items, 35 minutes). IR drop is 0.556% on VDD and 0.59% on VSS against the
top's 1.0%, with the worst points over ``u_link2``.

The project's own checks, run on the final netlists, SPEF and IR results of
both levels' runs (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR share (``scripts/ir_share.py``)
     - pass: 0.846% at 1.25 x peak for both levels together, against 2%
   * - four-state run (``scripts/check_xprop.py``)
     - pass: no control output unknown after reset, on the RTL and on both
       final netlists
   * - current density (``scripts/current_density.py``)
     - partition pass (17.4% of the DC limit at 1.25 x peak). Top fail: 7
       VDD and 27 VSS current segments, at the TopVia2 arrays that join the
       top's TopMetal2 straps to the partitions' TopMetal1 pins, lie on no
       supply shape of the top's database, so the script cannot place them;
       the worst segment it could place is at 25.9%
   * - flat timing (``scripts/flat_timing.tcl``)
     - fail: setup -0.294 ns at the slow corner, TNS -6.40 ns, on the same
       register-file write decode (``_4454_``, ``_4811_``); hold +0.014 ns.
       The flat session reads that path 0.19 ns worse than sign-off's run,
       whose cause was not found. The check now passes drivers whose nets
       have no load (the three unread APB inputs, and one unconnected gate
       output in each partition), which the first run had counted as
       missing parasitics
   * - scan shift (``scripts/check_scan.py``)
     - partition pass (4 chains, 2,667 of 2,667 flops). Top fail: every one
       of the five chains reads as 1 flop long, chain 4 too, whose apb_clk
       segment did not change in the rebuild; the netlist's chains are
       stitched as the flow's report says. The cause was not found. A trial
       with a 0.1 ns clock-to-Q delay in the cell models gave the same
       lengths, but Verilator warned that the generated cell models carry no
       timescale, so that trial settles nothing; the check was left as it
       was
   * - idle power (``scripts/idle_power.py``)
     - fail: standard cells of both levels, macros excluded, draw 29.8 mW in
       the idle run against 155.3 mW in the workload, 19.2% against 15%;
       not analysed further
   * - floorplan rules on the final databases
     - pass but utilization, which the checks count with fill cells on a
       final database (partition 97%, spine 100%), and the partition's chain
       trace, which stops at the port buffers of the first ECO round
