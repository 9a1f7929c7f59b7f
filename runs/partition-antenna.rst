Partition antenna values
========================

The top ``dinard_corr`` places the four ``corr_link`` partitions from an
abstract LEF. ``write_abstract_lef`` gives that abstract no antenna values,
so the top's ``check_antennas`` saw no gate behind a partition input and no
diffusion behind a partition output. The route stage therefore placed an
``sg13g2_antennanp`` beside every partition input and beside every top gate
that a partition output drives, before global routing: 813 of the release
build's 924 diodes.

Cause and fix
-------------

We tested OpenROAD 26Q2 on a small block with one input and one output on
Metal2 and a 1 mm Metal2 wire on each:

- ``ANTENNAGATEAREA`` of a block pin is used (ratio 400 against 200, with or
  without ``ANTENNAMODEL``). Its ``LAYER`` is ignored.
- ``ANTENNADIFFAREA`` of a block output is used, and protects the net.
- ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` are read but do
  not change the ratio, so the partition's own wire is not counted.

The partition's abstract now carries LEF 5.8 antenna values on each of its
194 signal pins (``flow/scripts/pin_antenna.tcl``, run by the view rule after
``write_abstract_lef``). They are summed over the pin's net in the
partition's final database, with the cell values from the kit's cell LEF and
the SRAM LEFs: gate area of the inputs behind the pin, diffusion area of the
drivers and diodes, and the net's metal and cut area by layer. Every input
has gate area (87) and every output diffusion area (107). The blanket diodes
are gone from ``flow/dinard_corr/route.tcl``, and ``repair_antennas`` with
its margin of 10% decides every net.

The partition's own wire at an input, summed over all layers, gives a median
ratio of 28 against its gate, 75 or less at 85 of the 87 inputs, and 260 and
417 at ``scan_in[2]`` and ``scan_in[1]``. No margin covers that for every
net without adding diodes across the whole top, so the decks on the merged
GDS remain the judge for nets into the partitions.

Proof on the release data
-------------------------

The release ``final.odb`` was taken with its 813 partition diodes removed
(their wire stubs stay, which errs on the safe side) and streamed with the
partition's GDS merged. ``check_antennas`` ran on it with the old and the
new abstract, and the stricter antenna deck of sign-off's closing notes
(IHP SG13G2 section) ran on the GDS at two threads (24 minutes), beside the
kit's own deck (``run_drc.py --antenna_only``, two threads, 27 minutes). The
kit's deck credits a driver that only a higher metal joins, so it passes
what the stricter deck marks.

.. list-table::
   :header-rows: 1

   * - run
     - nets over the limit
     - into a partition
   * - ``check_antennas``, old abstract
     - 75
     - 0
   * - ``check_antennas``, new abstract
     - 26
     - 7
   * - stricter deck, GDS
     - 297 markers at 46 places
     - 12 places inside partitions
   * - kit's antenna deck, GDS
     - 0
     - 0

The seven partition nets that the check names are ``u_link0`` ``in_q[5]``,
``in_q[9]`` and ``in_i[6]``, ``u_link1`` ``scan_in[0]`` and ``scan_in[1]``,
and ``u_link2`` ``in_i[9]``. The deck's markers inside the partitions fall
in the same three partitions. Its markers on top gates lie on 17 of the 19
top nets that the check names, all of them nets from partition outputs whose
top wire reaches the gate on Metal3 before the partition pin joins on
Metal4. The deck also marks gates on ``rg_q[50]``, ``link_bist_done[2]``,
``ep_bank[2]`` and ``eco7_partition_input_2711847``, which the check passes.
The worst ratio is 444.

.. list-table::
   :header-rows: 1

   * - diodes in the route stage
     - release build
     - this change
   * - at the partitions' edges
     - 813
     - 0
   * - asked for by the check (routed release wires, margin 0)
     - 0
     - 26 nets

What was not run
----------------

- The route stage itself on the release ``cts.odb`` with the new abstract
  (global route, repair at 10%, detailed route at 4 threads), so the diode
  count after ``repair_antennas`` and its ``check_antennas`` are not known.
  The counts above come from the routed release wires.
- The deck markers inside partitions were placed by partition, not matched
  to their pins, and the four top nets that only the deck marks were not
  examined. The margin for nets into the partitions is therefore not
  settled.
- The hand-off read-back was not run on the new abstract. Apart from the
  antenna lines, the abstract is identical to the release one.

Release 1.1 rule
----------------

The proof above left the nets into the partitions to the decks, and commit
65eee58 put diodes back where ``check_antennas`` cannot judge a net: beside
each top gate that a Metal4 partition output drives (its diffusion joins
only at Metal4), and beside every partition input (the check leaves out the
partition's own wire behind the pin). The first release 1.1 build placed 588
of them.

For an input, the abstract gives that wire's metal area by layer and the
gate area behind the pin. The metal layers' rule is cumulative (ratio 200
in the kit's LEF), so the partition's share of a net's ratio is the sum of
its metal areas over the gate area. Route repair at its 10% margin holds the
top's share to 180. In release 1.1 (``flow/dinard_corr/route.tcl``) an input
whose own share is at most 20 therefore gets no diode, since the net stays
within 200; every other input, and every gate behind a Metal4 output, still
gets one. On the release 1.1 partition 69 of the 87 inputs have a share of
20 or less (the largest 441, at ``scan_in[1]``), so 276 of the 348 partition
inputs at the top need no diode. The route stage of the release 1.1 build
placed 375 diodes at the partitions' edges.

Sign-off's antenna check (the kit's rules) passes on the release 1.1 top,
and the top's ``check_antennas`` after the last round reports no net over
the ratio. A net whose top share ends between 180 and 200 after the later
rounds' repair (margin 0) can reach 220 with the partition's share, the
level that sign-off's closing notes let stand.

The stricter antenna deck of those notes ran on the release 1.1 top's GDS
(partition GDS merged, 9 minutes). It marks 76 shapes at 10 places, every
one a cumulative-ratio rule (Ant.b, Metal3 to TopMetal2):

.. list-table::
   :header-rows: 1

   * - where
     - places
     - worst cumulative ratio
   * - ``u_link1``, at its pin edge (a partition input without a diode)
     - 4
     - 213
   * - inside the delay line of stage 1
     - 3
     - 242
   * - inside the delay line of stage 2
     - 3
     - 235

The partition places stay within the 220 that the notes let stand. The six
places inside the delay lines exceed it (205 to 242). Release 1.0's top was
clean under the same deck. The nets behind these marks were not
traced, so whether they are inputs that the timing rounds' buffers or the
new routing lengthened is not known, and they were not repaired: this is
an open item of release 1.1.

Release 1.3 rule
----------------

The release 1.2 top's GDS broke the cumulative ratio at an SRAM input
(``A_BIST_ADDR[0]`` of the delay line of stage 2, Metal3 ratio 234 against
200), once the SRAM's own wire was counted. The SRAM abstracts give an
input's own wire a ratio of up to 72 against its gate (36% of the limit),
which the router's check and repair leave out. Since release 1.3 the route
stages place diodes wherever the flow's wire meets a macro's, whatever the
route (``flow/dinard_corr/route.tcl``, ``add_sram_input_diodes`` in
``flow/scripts/common.tcl``):

.. list-table::
   :header-rows: 1

   * - where
     - diodes in the release 1.3 build
   * - beside each SRAM input pin, partition (2 SRAMs)
     - 560
   * - beside each SRAM input pin, top (4 delay lines)
     - 616
   * - beside each partition input pin, top
     - 348
   * - beside each gate that a partition output drives, on any pin layer
     - 609
   * - added by the router's repair, partition / top
     - 106 / 101

The final databases hold 666 (partition) and 1,674 (top) diodes. The
stricter antenna deck of sign-off's closing notes ran on the release 1.3
top's GDS with the partitions merged (12 minutes) and marks nothing.
Sign-off's antenna check passes at both levels.
