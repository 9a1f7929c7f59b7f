Top flow 1.1: fixes moved into their stages
============================================

The release 1.0 top (``dinard_corr``, four ``corr_link`` partitions as
macros, ``clk`` at 7.518 ns) needed nine ECO rounds after routing. Two of
them repaired causes that belong to earlier stages: registers that the tree
builder left on clock trunks (the clock-sink round), and slow edges at
partition inputs that the partition views could not see (the
partition-input round). Each of these also needed a timing round after it.
In flow 1.1 the clock tree stage and the partition views take these over,
and the top's sequence after routing is five rounds again.

What moved
----------

.. list-table::
   :header-rows: 1

   * - cause
     - release 1.0
     - flow 1.1
   * - registers on clock trunks (one saw a 250 ps clock edge against
       150 ps)
     - ``eco5``, ``flow/dinard_corr/eco_clock.tcl``, then a timing round
       (``eco6``)
     - clock tree stage (``flow/dinard_corr/cts.tcl``), before the delay
       lines are joined to leaves and before repair. The stage stops if a
       register is on a trunk after repair.
   * - slow edges at partition inputs (1.489 ns at ``u_link1/scan_in[1]``)
     - ``eco7``, ``flow/dinard_corr/eco_inputs.tcl``, then a timing round
       (``eco8``, ``flow/dinard_corr/eco_last.tcl``)
     - every data input of the views carries ``max_transition : 0.5``
       (``VIEW_INPUT_MAX_TRANSITION``, ``flow/corr_link/views.mk``), which
       repair_design meets at placement, after global routing and in every
       ECO round
   * - ideal clock edge at the partition's ``clk`` in the views
     - paths launched in a partition read 20 to 25 ps early at sign-off
     - the views are written with an edge at ``clk`` (``VIEW_CLOCK_SLEW``)

The rounds after routing are now ``eco`` and ``eco2`` (extracted
parasitics), ``eco3`` (design rules), ``eco4`` (timing, which saves the
database unchanged when timing passes) and ``eco5`` (antenna, which saves it
unchanged when no rule is broken). The finish stage reads ``eco5``.

Because the views carry the input limit, sign-off's electrical check now
holds the partition inputs to 0.5 ns too. Read with the flow 1.1 views, the
release top breaks it on two inputs at the slow corner that ``eco7`` did
not buffer:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   u_link2/in_i[3]                         0.50    0.60   -0.10 (VIOLATED)
   u_link3/in_q[14]                        0.50    0.51   -0.01 (VIOLATED)

The release database must therefore not be signed off with the new views.

Clock edge in the views
-----------------------

Sign-off reads the top's clock at the partition pins of the release top
with 58, 38 and 26 ps (slow, typ and fast, rising, at ``u_link0``). We first
wrote the views with these figures at the ``clk`` port. Paths launched in a
partition then read 12 ps late against the flat netlist instead of 24 ps
early. The timer adds the partition's own ``clk`` wire to the edge at the
port (37 ps at the root buffer ``clkbuf_0_clk`` from an ideal edge), while
the flat reading gives the root buffer 79, 62 and 52 ps. The views are
therefore written with the difference, 41, 26 and 18 ps.

Partition-launched paths on the release top were compared between a timing
session on sign-off's inputs (the release sign-off folder's layout, SPEF and
libraries, with only the partition view changed) and the flat check's
session on the same build (``scripts/flat_timing.tcl``, each path taken
through the same partition output to the same endpoint). For each corner the
six worst setup and hold endpoints of each partition were taken. The table
gives the flat slack less the sign-off slack.

.. list-table::
   :header-rows: 1

   * - corner and check
     - paths
     - release views
     - pin slew at ``clk``
     - flow 1.1 views
   * - slow, setup
     - 24
     - -23.7 ps mean, 24.6 ps worst
     - +12.1 ps mean, 12.7 ps worst
     - +1.6 ps mean, 2.2 ps worst
   * - slow, hold
     - 24
     - +20.3 ps mean, 21.7 ps worst
     - -12.0 ps mean, 19.8 ps worst
     - -2.5 ps mean, 10.3 ps worst
   * - fast, setup
     - 12
     - -6.3 ps mean, 7.9 ps worst
     - +4.4 ps mean, 4.9 ps worst
     - +1.1 ps mean, 1.6 ps worst
   * - fast, hold
     - 24
     - +5.2 ps mean, 6.1 ps worst
     - -4.5 ps mean, 6.7 ps worst
     - -1.5 ps mean, 3.8 ps worst

Setup of the slow corner (``u_link0/lb_ack`` to
``u_regs/u_file/g_link[3].u_high_gate/u_gate/GATE``) reads +0.2010 ns with
the release views, +0.1757 ns with the flow 1.1 views and +0.1764 ns flat.
One slow hold path (``u_link3/rg_i[6]`` to ``g_stage[3].u_stage/regen_i[6]``)
stays 10.3 ps apart. It was already 8 ps off the other paths of its
partition with the release views, so the rest lies in its data path and
not in the clock edge.

Stage runs on release data
--------------------------

Each stage was run at 4 threads in a copy of the release build, with its
script run directly on the database named.

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - release 1.0
     - flow 1.1
   * - clock tree from the release ``place.odb`` (release views)
     - registers on nets that also drive clock buffers
     - 11 on 8 trunks
     - 0 (11 moved from 8 trunks)
   * -
     - worst register clock-pin slew, slow corner, estimated
     - 0.276 ns (``g_stage[0].u_stage/pin_first``)
     - 0.143 ns
   * -
     - setup WNS, hold WNS
     - -0.638 ns, +0.014 ns
     - -0.644 ns, +0.014 ns
   * - placement from the release ``pdn.odb`` (flow 1.1 views)
     - worst slew at a partition input after placement repair
     - 1.841 ns
     - 0.401 ns
   * -
     - setup WNS, hold WNS, cells
     - -0.319 ns, -0.564 ns, 19,197
     - +0.213 ns, -0.589 ns, 19,350
   * - clock tree on that placement
     - registers on trunks, worst clock-pin slew
     - no run
     - 0 (11 moved from 9 trunks), 0.127 ns
   * - routing stage on that tree, after global routing's repair
     - worst slew at a partition input
     - 1.489 ns on extracted wires before ``eco7``
     - 0.433 ns (estimated parasitics)
   * -
     - setup WNS, hold WNS, estimated
     - -0.12 ns, +0.03 ns
     - -0.15 ns, +0.02 ns

The clock-pin slew is read at the slow corner, above the typical one that
sign-off limits to 150 ps. The clock tree on the new placement was written
with the first views (58 ps at ``clk``), and the routing stage read the
final ones.

Not done
--------

- The detailed route and the five ECO rounds were not completed on the new
  placement, so there are no extracted or sign-off figures for flow 1.1.
- The partition was not rebuilt. The views were written from the release
  partition's ``final.odb`` with ``flow/corr_link/views.tcl``.
- ``make check-flat-timing`` was not run as a target. Its script's session
  was used for the path comparison above.

Release 1.1 build
-----------------

The release 1.1 build (``release-1.1.rst``) added a sixth round, ``eco6``: a
second timing round after the antenna round, which the finish stage now
reads, because a delay-line read path that the first timing round had
clocked early read -0.119 ns once routed. Both timing rounds always repair
(setup margin 0.05 ns), give registers that a data input reaches with less
than 0.08 ns of fast-corner hold a delay cell, and repair capacitance
violators; the antenna round repairs capacitance violators too.

