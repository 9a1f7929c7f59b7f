Dinard-CORR integration notes
=============================

Dinard-CORR is delivered as one hard block, ``dinard_corr``, with its four
``corr_link`` partitions and 12 SRAMs inside. Its ports and registers are
given in the Dinard-CORR interface note, and its floorplan and clocking in
the Dinard-CORR design plan.

Hand-off views
--------------

``make handoff`` gathers the views from the final databases and the sign-off
runs into ``build/handoff`` and reads each of them back in a fresh session.

.. list-table::
   :header-rows: 1

   * - view
     - ``dinard_corr``
     - ``corr_link``
   * - GDS
     - the top with the four partitions and the delay-line SRAMs merged
     - the partition with its two SRAMs
   * - LEF
     - abstract with pins, obstructions and the VDD and VSS pins on
       TopMetal2
     - abstract with the supply pins on TopMetal1, as the top reads it
   * - Liberty
     -
     - one model per corner (slow, typical, fast), each written in a session
       of its own
   * - netlist
     - final netlist with scan
     - final netlist with scan
   * - SPEF
     - slow, typical and fast, as sign-off timed them
     - slow, typical and fast
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The read-back times the top's netlist with its SPEF, the partition's Liberty
and each SDC at the slow and fast corners and compares setup and hold with
the sign-off run, within 2% of the period. It also checks each abstract's pins
against the GDS labels. Sign-off turns on the recovery, removal and
clock-gating checks, which an SDC cannot carry, so integration must turn them
on as well. The netlists are those of the final databases and hold the fill
cells.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
   * - ``clk``
     - 133 MHz (7.518 ns)
     - 25 MHz
   * - ``apb_clk``
     - 50 MHz, asynchronous to ``clk``
     - 25 MHz

``rst_n`` is synchronized to ``clk`` on assertion as well as on release, so
that the SRAMs never see an enable or address change inside their setup and
hold window. A core reset therefore takes effect only while ``clk`` runs. We
ask for ``rst_n`` to be held low for at least eight ``clk`` cycles, which
covers the synchronizer and the reset sequence in each partition. The code
memories keep their contents through the reset.

``apb_rst_n`` is asserted asynchronously and released through a synchronizer
on ``apb_clk``. The two resets may be applied in any order and alone. A core
reset alone ends APB transfers with ``apb_pslverr`` = 1, and an APB reset
alone leaves the links tracking.

Sample and residual
-------------------

.. list-table::
   :header-rows: 1

   * - interface
     - rule
     - budget
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - at most one valid in any four ``clk`` cycles, gaps of any length
     - input 3.0 ns
   * - ``res_valid``, ``res_data``
     - bursts of 248 residuals, one every four cycles, no back-pressure
     - output 3.4 ns

A valid that comes sooner than four cycles after the last accepted sample is
dropped and sets ``STATUS.SMP_OVERRUN``. The receiver must take a residual
in every cycle in which ``res_valid`` is 1, because the block has no ready
input. The residual delay is fixed: the first residual of a block is
registered 3,010 ``clk`` edges after the edge at which ``smp_valid`` took the
block's last sample, so at the full rate each sample leaves 3,998 cycles
after it entered. Release 1.0 took 3,006 and 3,994 cycles. A receiver that
aligns the residual with its own copy of the samples must use the figure of
the release it is built against. Samples are ignored during core reset and memory BIST.

APB
---

The slave is APB3 on a 12-bit byte address with 32-bit words. It always
inserts wait states, because every transfer crosses into the ``clk`` domain
and back. Input and output budgets are 9 ns. An error response has no effect
and returns read data 0. The first transfer after an APB reset can wait until
the core has finished an access left from before the reset. The code and
dump memories are reached through the indirect registers of each link page.

Test
----

``scan_en`` and ``test_mode`` must be tied to 0 in functional use. Shift mode
sets both to 1 and drives ``clk`` and ``apb_clk`` with the shift clock
(25 MHz). ``test_mode`` holds the internal resets released and opens every
clock gate.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk``
     - 3,388 (4 x 655 in the partitions, 768 in the top)
   * - 1 to 3
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - 3,393 each (4 x 656 in the partitions, 769 in the top)
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``apb_clk``
     - 91

The lengths are those that the scan check traced and shifted on the final
netlists of the release 1.3 build. Each chain passes chain k of ``u_link0``
to ``u_link3`` and then its top segment, and every segment ends on a lockup latch. Memory BIST is started in
``func`` mode by writing ``TEST.BIST_START``, and is refused while a link is
enabled. It runs March C- on all twelve macros (2,563 cycles of ``clk`` on a
256-word macro, 643 on a 64-word one) and reports in ``TEST.BIST_FAIL``.
BIST is destructive, so the code memories must be loaded again afterwards.

Power
-----

The block is fed from the chip's core ring on TopMetal2 through five taps
per rail. The chip must not route over the block on TopMetal2, which carries
the block's straps, or on TopMetal1 and below, which the block uses. The
taps are the points on TopMetal2 that the top's grid stage gives for the
west and east edges in the release 1.3 build, and sign-off's IR check feeds
the grid there.

.. list-table::
   :header-rows: 1

   * - rail
     - west edge (x = 1.0 um), heights
     - east edge (x = 2,109.08 um), heights
   * - VDD
     - 682.8, 1,342.8, 2,002.8 um
     - 862.8, 1,762.8 um
   * - VSS
     - 652.8, 1,312.8, 1,972.8 um
     - 892.8, 1,792.8 um

Figures and their workloads
---------------------------

Every figure below comes from the release 1.3 build: one ``make signoff``
from a clean checkout of commit b16419c (RTL of commit e2bf771), with the
top's second whole run and ``make handoff`` on the same build (the run
record of release 1.3). The
figures are taken on the final netlists with their extracted parasitics. Peak load is the bench run ``workload`` (four links
tracking, cancellation on, full-scale noise-like samples; 420.1 us of
simulation, 55,880 cycles of ``clk`` at 133 MHz with ``apb_clk`` at 50 MHz).
Idle load is the bench run ``idle`` (links disabled, samples arriving, APB
live; 178 us, 23,676 cycles of ``clk``). Activity comes from simulations
without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - source, corner and activity
   * - static IR drop at peak, top
     - 0.520% (VDD), 0.530% (VSS)
     - 1.0%
     - sign-off's ``ir`` check at the typical corner, fed at the five taps
       per rail, on the ``workload`` activity (100% of 76,410 pins
       annotated)
   * - static IR drop at peak, partition
     - 0.078% (VDD), 0.066% (VSS)
     - 0.6%
     - the partition's own run, fed over its TopMetal1 pins
   * - static IR drop, both levels at 1.25 x peak
     - 0.747% (VDD), 0.744% (VSS)
     - 2%
     - ``scripts/ir_share.py``, the sum of the two levels' drops
   * - current density, worst stripe
     - 27.6% (a Metal1 rail, 0.097 mA); TopMetal2 22.1%, TopMetal1 9.1%,
       the partitions' TopMetal1 straps 10.3%, Metal5 3.0%
     - 70% of the DC limit at 125 C
     - ``scripts/current_density.py`` on the top run's currents at 1.25 x
       peak, every stripe and via of both levels
   * - current density, worst via
     - TopVia2 7.0% (35 cuts, 19.7 mA), Via1 to Via4 4.4%, TopVia1 4.1%
     - 70%
     - as above
   * - current density, partition alone
     - 24.4% (a Metal1 rail)
     - 70%
     - the partition's own run
   * - workload power
     - top 148.0 mW, each partition 32.5 mW of it
     -
     - sign-off's ``power`` check, typical corner
   * - idle standard-cell power
     - 12.9% (18.5 mW at idle against 144.1 mW under the workload)
     - 15% of full load
     - ``scripts/idle_power.py``, typical corner, macros excluded
   * - memory BIST
     - all 12 macros pass March C- started from ``TEST`` (2,563 cycles of ``clk`` with ``A_BIST_EN`` high on a 256-word macro, 643 on a 64-word one); in 12 runs with one stuck bit each, ``BIST_FAIL`` names exactly the macro with the fault
     -
     - ``make handoff`` (``scripts/bist_final.py``, Verilator on the
       hand-off netlists)
   * - scan shift
     - 5 chains, 13,658 of 13,658 flops shifted at their traced lengths
     -
     - ``scripts/check_scan.py`` on the final netlists, zero-delay
       Verilator

At idle the top's own cells draw 13.8 mW, most of it (8.9 mW) in the clock
tree up to the clock gates, and the four partitions 4.8 mW behind their
closed root gates (groups of ``scripts/idle_power.py`` on the release 1.3
build). The split by level, unit and group is in the idle-power
run record.

Outline and pins
----------------

The outline is 2,110.08 um wide by 2,649.78 um high (5.59 mm2). The
partitions are placed in two rows of two, the upper row (``u_link1``,
``u_link3``) mirrored about the x axis so that every partition's pins face the
spine. Sample, APB and test pins are on the west edge at the height of the
spine, and the residual pins are on the east edge.

Open items
----------

- The 2:1 outline is unmet: the die is 1.26 times as high as it is wide
  (design review R10). The die-area goals of both levels are met.
- The top's recorded DRC runs the kit's main rules and an own deck for
  TM2.bR between two wide TopMetal2 lines. The kit's wide-line space rules
  M1.e, M1.f, Mn.e, Mn.f and TM2.bR mark no gap between two wide lines
  (KLayout 0.30.8); only TM2.bR is checked for that case. The extra
  rules run in full on the partition. The kit's density rules are run at neither level
  (fill cells, no metal fill).
