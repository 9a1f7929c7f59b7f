Trial synthesis and the tap count
=================================

Run: ORFS synthesis of ``corr_link`` (hierarchical, ``ABC_AREA = 1``) with
``TAPS`` set by parameter only, on the RTL of commit 9f89414; partition placed
at ``TAPS = 12`` by the partition flow (``make link-place``, 4 threads) on the
RTL of commit 3f10dd7. The top synthesized with ``corr_link`` as a black box.

.. list-table::
   :header-rows: 1

   * - TAPS
     - synthesized cells
     - ABC buffers
     - cells without buffers and ties
   * - 12
     - 26,245
     - 1,623
     - 24,607
   * - 20
     - 30,700
     - 2,032
     - 28,654
   * - 28
     - 36,160
     - 2,507
     - 33,639

Each tap costs about 560 synthesized and 620 placed cells. The logic that does
not scale with ``TAPS`` comes to about 18,000 synthesized cells (regenerator
8,800, carrier NCO 5,500, link control 1,500, code NCO 1,300, BIST 650), so no
tap count in the accepted range of 12 to 28 comes near the planned 17,000
cells. We set ``TAPS = 12``, the count nearest the plan. At 28 taps the
partition would place at about 37,000 cells, over the ceiling of 34,000.

Placed at 12 taps: 27,335 cells, 392,959 um2 of cells, 48.5% utilization of a
1,052.6 x 1,050.8 um core that is sized for 54% at the end of the flow, setup
WNS -0.173 ns and TNS -0.793 ns at the slow corner with scan flops, clock
gates, 5% derates and 225 ps of uncertainty.

The top's own logic synthesized to 13,803 cells against the planned 13,000,
and placed at 21,571 cells with placement buffering and scan.

What was not done: the cell count of the largest units was not reduced. The
carrier NCO and the regenerator hold five 16x8 and 20x8 multipliers that a
four-cycle slot could share, which would save an estimated 4,000 cells; that
would change the architecture and needs its own review.

Release 1.1: shared multipliers
-------------------------------

Run: ``make synth-link`` (ORFS synthesis, hierarchical, 8 threads) on the
RTL of commit 6659b05, against the same synthesis of the release 1.0 build
(RTL 33958a8, from the clean checkout of commit 7efbf78), both at
``TAPS = 12``. Cell counts are Yosys's per-module figures in
``synth_stat.txt`` for one instance of each module, macros counted as
cells, and the last row is the hierarchy's total less the rows above.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0 cells
     - release 1.1 cells
     - change
   * - ``regenerator``
     - 8,769
     - 6,779
     - -1,990
   * - ``carrier_nco``
     - 5,486
     - 3,663
     - -1,823
   * - ``tap_array``
     - 6,887
     - 6,887
     - 0
   * - ``link_ctrl``
     - 1,518
     - 1,507
     - -11
   * - ``code_nco``
     - 1,305
     - 1,318
     - +13
   * - the rest: the replay code NCO, memories and wrappers, BIST, clock
       gates, ``corr_link``'s own cells
     - 2,366
     - 2,379
     - +13
   * - ``corr_link``
     - 26,331
     - 22,533
     - -3,798

The four 16 x 8 wipe-off multipliers and the four 20 x 8 rebuild
multipliers became two of each. Cell area fell from 344,629 to 307,236 um2
(-10.9%), and the partition's core, still sized for 54% at the end of the
flow, from 1,028.6 x 1,031.9 um to 985.9 x 986.6 um. The saving is a little
under the plan's estimate of about 4,000 cells, because the operand
multiplexers and the second rebuild product register stage take back about
200 cells. ``TAPS`` stays at 12, the accepted value nearest the planned size.
