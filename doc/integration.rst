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
input. Samples are ignored during core reset and memory BIST.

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
sets both to 1 and drives ``clk`` and ``apb_clk`` with the shift clock.
``scan_in[4:0]`` and ``scan_out[4:0]`` carry five chains, 0 to 3 on ``clk``
and 4 on ``apb_clk``. Memory BIST is started through the ``TEST`` register
in ``func`` mode and is refused while a link is enabled. It is destructive,
so the code memories must be loaded again afterwards.

Power
-----

The block is fed from the chip's core ring on TopMetal2, through five taps
per rail.

.. list-table::
   :header-rows: 1

   * - edge
     - tap heights from the south edge
   * - west
     - 1/4, 1/2 and 3/4 of the height
   * - east
     - 1/3 and 2/3 of the height

IR drop, current density and idle power are handed over with the bench run
behind each figure (``workload`` for peak, ``idle`` for idle).

Outline and pins
----------------

The outline is 2,248.3 um wide by 2,751.8 um high. Sample, APB and test
pins are on the west edge at the height of the spine, and the residual pins
are on the east edge. The partition side, and with it the outline, is
corrected once after the first full pass, so the final figures come with the
LEF.

Open items
----------

- The specification asks for a 2:1 outline. It cannot be met with square
  partitions in two rows of two around a horizontal spine, so the die stays
  1.22 times as high as it is wide and the item is listed as unmet.
