Dinard-CORR design plan
=======================

Dinard-CORR is a bank of four ranging correlators with successive
interference cancellation, built in IHP SG13G2 for a 133 MHz core clock. One
complex sample stream enters at 33.25 MSps. Each link correlates it against
its own spreading code, and the strongest link's rebuilt signal is subtracted
before the next link sees the samples. The residual leaves for the
acquisition engine. The core clock is four times the sample rate, so every
unit has a four-cycle slot per sample. We use that slot to share single-port
memories and to keep the tap datapath at one sample per slot.

Ports, registers and collision rules are in the Dinard-CORR interface note.
This plan gives the datapath to the bit, the timing, the modes and the
physical design.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - ``dinard_corr``
     - ``smp_front``
     - input registers, overrun check, block counter
   * -
     - ``cancel_stage`` x4
     - delay line (256x32 SRAM), subtraction of link k, saturation
   * -
     - ``loop_engine``
     - shared carrier and code loop filters, one link at a time
   * -
     - ``apb_regs``
     - APB3 slave, clock crossing, register file, link bus masters
   * -
     - ``mbist_ctrl``
     - March C- on the delay lines, start and result of the partitions
   * -
     - ``rst_sync``
     - reset synchronizers of both domains
   * - ``corr_link`` (x4)
     - ``tap_array``
     - code chip line and ``TAPS`` complex taps
   * -
     - ``regenerator``
     - block prompt sum, replay, regenerated sample
   * -
     - ``carrier_nco``
     - carrier phase, sine table, wipe-off mixer
   * -
     - ``code_nco``
     - code phase, chip fetch from the code memory
   * -
     - ``code_mem``, ``dump_mem``
     - SRAM wrappers with slot arbitration
   * -
     - ``link_ctrl``
     - local registers, link bus, root clock gate, reset sequence
   * -
     - ``mbist``
     - March C- on both local memories

``TAPS`` is a parameter of ``corr_link`` and is set in its RTL. SRAMs, clock
gates and synchronizers stand behind the wrappers ``sram_1p``, ``clk_gate``
and ``sync_2ff``.

Datapath
--------

All words are two's complement unless marked unsigned, and all values are
integers in units of the input LSB unless a scale is given. ``>>>`` is an
arithmetic shift right, and ``sat_n`` clamps to the n-bit signed range.

Samples and the chain word
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 12-bit input ``smp_i``, ``smp_q`` is sign-extended to the 16-bit chain
word ``{Q[15:0], I[15:0]}``. The chain keeps the input LSB throughout, so the
residuals have four bits of headroom. Each accepted sample gets a block
position 0 to 247. Position 0 is marked ``first``.

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

The carrier phase ``P`` is 32 bits. Sample j uses table index
``k = P[31:26]``, and then ``P`` advances by the active ``CAR_RATE``. The
table holds ``COS[k] = floor(127 cos(2 pi k / 64) + 0.5)`` and
``SIN[k] = floor(127 sin(2 pi k / 64) + 0.5)``, 8 bits signed. The wipe-off
product is 25 bits:

- ``wI = I * COS[k] + Q * SIN[k]``
- ``wQ = Q * COS[k] - I * SIN[k]``

The taps take the product rounded to 18 bits, ``tI = (wI + 64) >>> 7`` and
``tQ = (wQ + 64) >>> 7``. The block accumulator of the regenerator keeps the
full 25 bits.

Two 16 x 8 multipliers form the four products, each used twice per sample,
and they are paired by result word. In the cycle after the input register
takes a sample (the tap enable ``take``) they form ``I * COS[k]`` and
``Q * SIN[k]``, the two products of ``wI``. In the next cycle (``take_1``)
they form ``Q * COS[k]`` and ``I * SIN[k]``, the two of ``wQ``. ``wI`` is
therefore registered one edge before ``wQ``. The product registers load only
on these two enables, so they hold still between samples and while the link
is stopped. The operand select is a register: it turns to the operands of
``wQ`` after ``take`` and back on the edge at which the input register loads
the next sample, so that the multipliers' inputs change twice per sample and
not three times. It equals ``take_1`` whenever a product register loads. The free-running slot counter plays no part in this schedule,
because after a gap a sample can arrive in any phase of it.

Code NCO
~~~~~~~~

The code phase is a chip index ``C`` (14 bits) and a fraction ``F`` (32 bits,
unsigned). Sample j takes chip ``c(j)`` from bit ``C`` of the code, as +1 for
a 0 and -1 for a 1. Then ``{carry, F} = F + CODE_RATE`` and ``C`` advances by
the carry, wrapping from ``LEN_M1`` to 0. The sample after such a wrap carries
the epoch marker ``e(j) = 1``.

A write of ``CODE_LEN`` acts on the code NCO at once and is not held for a
block start. It must be made only to a disabled link or while no samples
reach the link, and must not set a running link's ``LEN_M1`` below its chip
index ``C``. Written to a running link, it refreshes the prefetched code
word, and the replay of that block switches length at the same code step as
the tracking NCO. At most one such write may be made in a block.

Taps and dumps
~~~~~~~~~~~~~~

A chip line of ``TAPS`` stages holds ``(c, e)`` for the last samples, so tap t
sees ``c(j-t)`` and ``e(j-t)`` for sample j. Tap t has two 32-bit accumulators
(wrapping). For each accepted sample:

- if ``e(j-t)`` = 0, the accumulators add ``c(j-t) * tI`` and
  ``c(j-t) * tQ``;
- if ``e(j-t)`` = 1, the old sums are written to dump memory word
  ``32 b + t`` and the accumulators restart from ``c(j-t) * tI`` and
  ``c(j-t) * tQ``.

Epochs are numbered from 0 at the link's start, and epoch m is dumped to bank
``b = m mod 2``. The marker travels down the chip line with its chip, so tap t
dumps t samples after tap 0 and each sample slot holds one dump write. When
tap ``TAPS-1`` has dumped, ``ep_done`` pulses with ``ep_bank = b``. Epoch 0
is not dumped, because it starts part-way through a code period and the loop
must not act on it.

An epoch shorter than ``TAPS`` samples puts two markers in the chip line, and
then two taps dump in one slot. Only the lower tap is written, and
``ep_done`` pulses only when tap ``TAPS-1`` is written.

At the input's full scale (magnitude 2,047) a tap adds at most
``ceil(2047 x 127 x sqrt(2) / 128) = 2,873`` a sample, so a 32-bit
accumulator holds any epoch of up to 747,000 samples. Links 1 to 3 see stage
outputs of up to 32,767, which still leaves 46,700 samples. The longest code
(16,384 chips at 0.5 chip per sample) takes 32,768.

Each accumulator is built as two 16-bit halves with a registered carry. The
upper half adds the carry in the next cycle of the slot, so a sum is complete
two cycles after its sample.

Link start and stop
~~~~~~~~~~~~~~~~~~~

A rise of ``LCTRL.ENABLE`` arms the link, which starts at the next sample
marked ``first``. At that sample ``P``, ``C``, ``F``, the chip line (chips +1,
no marker) and every accumulator are cleared, the epoch count restarts at 0
and the pending rates become active. Clearing ``ENABLE`` stops the link at
once: no more sums, no dump, and ``rg_valid`` drops in the same cycle.

A rise of ``LCTRL.CANCEL`` on a running link restarts the regenerator at the
next ``first`` and clears the tap accumulators there. The NCOs carry on. Each
tap's next dump is suppressed, because its sum is partial:

- a suppressed dump writes no word, gives no ``ep_done`` and is not counted
  in ``EPOCHS``;
- epoch numbering runs on through it, so the banks keep alternating;
- if the restart sample carries a marker, that marker's dumps are the
  suppressed ones.

If an epoch marker is still in the chip line at that block start, the dumps
of that epoch and the epoch count are undefined.

Rates written by APB or the loop engine are pending until the next sample
marked ``first``, where they become active before that sample's phase step.

Regenerator
~~~~~~~~~~~

For each block the regenerator sums the prompt tap's full-precision product,
``B = sum over j of c(j-p) * w(j)`` (34 bits, I and Q). At the block's end
the amplitude is scaled once:

- ``A = sat_20((B * 8590 + 2^23) >>> 24)``

The constant 8590 is ``round(2^35 / (248 x 127 x 127))``: the block sum
carries 248 samples and the table's gain of 127, the rebuild multiply carries
127 again, and 11 bits of ``A`` stay below the output LSB.

Replay copies of the carrier and code NCOs restart from the state saved at the
block's first sample, chip line included, and step once per slot. The replay
code NCO does not save code words. It fetches the current and the next word
in its first two slots after the block's last sample. The replay chip line
has its own ``TAPS`` stages with the same prompt select, so sample j of the
block is rebuilt with the chip ``c(j-p)`` that tap p saw, and with its table
index k:

- ``vI = c(j-p) * (AI * COS[k] - AQ * SIN[k])``
- ``vQ = c(j-p) * (AQ * COS[k] + AI * SIN[k])``
- ``rg_i = sat_16((vI + 2^10) >>> 11)``, ``rg_q = sat_16((vQ + 2^10) >>> 11)``

Two 20 x 8 multipliers form the rebuild products, paired by amplitude half.
``AI`` is registered one edge before ``AQ`` (see Cancellation timing), so the
products of ``AI`` (``AI * COS[k]``, ``AI * SIN[k]``) are formed first and those
of ``AQ`` in the next cycle, both counted from the release timer. The
operand select is a register: it turns to ``AQ`` for its product and back on
the replay carrier step, so that ``AQ`` stays on the multipliers until the
next product of ``AI``, whose table word changes in the same cycle. The
multipliers' inputs then change twice per sample and not three times. The replay
table word of sample q is loaded once, on the replay carrier step, and held in
its register until the second product. Without that hold, the next block's
replay load, which at the full rate lands between the two products of block
n's last sample, would change the word under it.

A block is regenerated only when it was summed whole with ``ENABLE`` and
``CANCEL`` set. ``PROMPT.TAP`` is sampled at each ``first``. Values 0 to
``TAPS-1`` select that tap, and ``TAPS`` or above selects a chip of +1.

Cancellation chain
~~~~~~~~~~~~~~~~~~

Stage k delays its input by one block on a 256x32 SRAM and subtracts link k's
regenerated sample, ``out = sat_16(d - rg)`` for I and Q, or passes ``d`` where
``rg_valid`` is 0. Stage k's output is the input of stage k+1 and of link
k+1. Stage 3's output is clamped by ``sat_12`` for ``res_data``, with no
rounding.

Loop engine
~~~~~~~~~~~

An ``ep_done`` of a link with ``LOOP_EN`` set asks for an update. The engine
serves pending links in turn, lowest number first. It reads early
(``p-1``), prompt (``p``) and late (``p+1``) from the epoch's bank over the
link bus. ``p`` comes from the top's copy of ``PROMPT`` when the service
starts, and ``p-1`` and ``p+1`` wrap in 5 bits, so a link with its loop
closed must use a prompt of 1 to ``TAPS-2``. The engine then computes, with
32-bit wrapping sums:

- ``ec = PQ`` if ``PI >= 0``, else ``-PQ`` (33 bits)
- ``ed = (|EI| + |EQ|) - (|LI| + |LQ|)`` (34 bits)
- ``e1 = sat_16(ec >>> CAR_SHIFT)``, ``e2 = sat_16(ed >>> CODE_SHIFT)``
- ``car_int = car_int + K2 * e1``
- ``CAR_RATE = car_int + K1 * e1``
- ``CODE_RATE = code_nom + KC * e2``
- ``LOCKED = (|PI| >= THR)``, unsigned

``PROMPT``, ``LOOP_CTRL``, the gains and ``THR`` are used as they stand at the
update, not as they were at the block start. A write of ``LOOP_CTRL``, a
gain, ``THR`` or ``CODE_RATE`` that lands during an update may or may not be
used by it. An update that is pending when ``LOOP_EN`` is cleared is still
served.

The engine writes ``CAR_RATE`` and then ``CODE_RATE`` to the partition, where
they wait for the next block start. With four links pending at once the last
update lands 161 cycles after its ``ep_done``, so an update takes effect at
the first block start of its link that comes at least 50 samples after the
``ep_done`` sample. Test streams are built so that no block starts inside
that window, which makes the reference model exact without modelling
cycles. ``car_int`` is loaded by an APB write of ``CAR_RATE`` and
``code_nom`` by one of ``CODE_RATE``.

An update waits from its ``ep_done`` until its ``CODE_RATE`` write is
acknowledged on the link bus. Another ``ep_done`` of the same link in that
time sets ``LOOP_LATE``, and the new update is dropped. It changes neither
the integrator nor ``UPDATES`` or ``LOCKED``.

Cancellation timing
-------------------

The specification allows at most 11 cycles from the last sample of a block at
a partition's input to the subtraction of that block's first regenerated
sample at the top. We count edges from E, at which the input register of
``corr_link`` takes a sample. The first table follows sample j through the
partition, and the second follows the release of block n, with E at the
block's last sample.

.. list-table:: Partition pipeline of sample j
   :header-rows: 1

   * - edge
     - step
   * - E
     - input register takes sample j
   * - E+1
     - products of ``wI``, pending rates made active and ``PROMPT`` sampled
       on a ``first``
   * - E+2
     - products of ``wQ``, ``wI`` registered, chip line shift
   * - E+3
     - ``wQ`` registered, taps add the in-phase low half, block sum ``BI``
       complete
   * - E+4
     - taps add the in-phase high half, ``BQ`` complete, scale stage 1 of
       ``AI``
   * - E+5
     - taps add the quadrature low half, ``AI`` registered, scale stage 1 of
       ``AQ``
   * - E+6
     - taps add the quadrature high half, ``AQ`` registered
   * - E+5 to E+8
     - dump write in slot cycle 0, with ``ep_done`` on the same edge

.. list-table:: Release of block n, E at its last sample
   :header-rows: 1

   * - edge
     - ``corr_link``
     - ``cancel_stage``
   * - E+4q+5
     - replay sample q, table word registered
     -
   * - E+4q+6
     - rebuild products of ``AI``
     -
   * - E+4q+7
     - rebuild products of ``AQ``
     - delay-line word q at the SRAM pins
   * - E+4q+8
     - ``rg_valid`` and sample q presented
     - word q read
   * - E+4q+9
     -
     - word q and ``rg`` captured
   * - E+4q+10
     -
     - ``sat_16(d - rg)`` registered, sample q leaves stage k

Sample 0 is subtracted at E+10, which leaves one cycle of margin against the
bound of 11. The replay starts from the state saved at the block's first
sample, so it can reach sample 0 while the amplitude is being formed. The
products of ``AI`` are formed in the cycle after ``AI`` is registered, and
those of ``AQ`` in the cycle after ``AQ``. The wipe-off and the block sum are counted from
the accepted sample and the rebuild from the release timer, so a gap before a
block's last sample moves every step of this table with E. Assertions in
``corr_link`` and ``cancel_stage`` hold the capture of sample 0 to E+9 at the
latest, so that the margin is checked and not only the bound.

At the top, ``smp_front`` takes ``smp_valid`` at edge t and registers the
accepted sample at t+1 as the input of stage 0 and of ``u_link0``. The
partition's input register and the stage's write buffer both load one edge
after the stage input. The delay-line write follows one or two edges later,
never in a read cycle. Stage k's output feeds stage k+1 and link k+1 in the
same way, and ``res_valid`` is registered one edge after stage 3.

The delay-line read and the regenerator's output run on one release timer. The
timer starts at the sample with block position 247 and then releases one
sample every four cycles, 248 in all. The top's stage and the partition each
run their own copy from their own block count, so they stay in step without a
port between them. Nothing after E waits for an input sample, so gaps cannot
stretch the bound. Because accepted samples are at least four cycles apart,
the last sample of block n+1 comes no earlier than E+992, and its release
never overlaps the 248 reads of block n. At the full rate the bursts join into
a continuous residual stream.

The delay line is written as samples arrive and read on the timer. At E it
holds the 248 words of block n. Word i of block n is read at E+8+4i, and by
then at most i + 1 samples of block n+1 have been accepted (at E+4, E+8 and so
on). The line therefore never holds more than 248 + (i + 1) - i = 249 words
plus the word in the write buffer, against 256. Gaps only lower this count.

Memories and slot schedule
--------------------------

Every SRAM is single-port and makes at most one access per cycle. Each
client owns one cycle of the four-cycle slot.

.. list-table::
   :header-rows: 1

   * - memory
     - cycle 0
     - cycle 1
     - cycle 2
     - cycle 3
   * - code memory (256x64)
     - tracking fetch
     - replay fetch
     - link bus access
     - spare
   * - dump memory (64x64)
     - tap dump write
     - link bus read
     - spare
     - spare
   * - delay line (256x32)
     - release read
     - buffered write
     - buffered write
     - buffered write

In the partition the cycle is given by a free-running two-bit slot counter.
After a gap a sample can arrive in any phase of that counter, so each client
holds its request in a one-entry register until its own cycle comes round.
No client asks more than once in four cycles, so the wait is at most three
cycles and one entry is enough. The code NCOs keep one word prefetched and
never stall on that wait. A link bus access waits at most one slot, which
keeps its acknowledge within the latency given in the interface note.

The delay line cannot use a free-running counter, because its read must meet
the capture at E+9. Its read cycle is set by the release timer. The write
of an accepted sample goes through a one-word buffer into the next cycle that
is not a read cycle.

Widths and binary points
------------------------

The scale column gives the value of one unit of the word in input LSBs. The
table follows the words of the Datapath section from the input to the
residual. The widths are safe upper bounds, and the Datapath section defines
the values. With 16-bit chain words the values fit in fewer bits (``wI`` and
``wQ`` 24, ``tI`` and ``tQ`` 17, ``B`` 32, ``v`` 28).

.. list-table::
   :header-rows: 1

   * - word
     - signals
     - bits
     - scale
     - formed by
   * - input sample
     - ``smp_i``, ``smp_q``
     - 12
     - 1
     - port
   * - chain word
     - ``in_i``, ``in_q``, ``d``
     - 16
     - 1
     - sign extension, then stage outputs
   * - sine table
     - ``COS[k]``, ``SIN[k]``
     - 8
     - 1/127
     - rounded table
   * - wipe-off product
     - ``wI``, ``wQ``
     - 25
     - 1/127
     - exact
   * - tap input
     - ``tI``, ``tQ``
     - 18
     - 128/127
     - ``(w + 64) >>> 7``
   * - tap accumulator
     - two per tap
     - 32
     - 128/127
     - wrapping sum over an epoch
   * - block sum
     - ``B``
     - 34
     - 1/127
     - sum of ``c(j-p) * w(j)`` over 248 samples
   * - scale product
     - ``B * 8590 + 2^23``
     - 48
     -
     - exact
   * - amplitude
     - ``AI``, ``AQ``
     - 20
     - 127 x 2^-11
     - ``sat_20(... >>> 24)``
   * - rebuild product
     - ``vI``, ``vQ``
     - 29
     - 2^-11
     - exact
   * - regenerated sample
     - ``rg_i``, ``rg_q``
     - 16
     - 1
     - ``sat_16((v + 2^10) >>> 11)``
   * - stage output
     - ``out``
     - 16
     - 1
     - ``sat_16(d - rg)``
   * - residual
     - ``res_data``
     - 12 + 12
     - 1
     - ``sat_12`` of stage 3's output, no rounding
   * - carrier phase and rate
     - ``P``, ``CAR_RATE``
     - 32
     - 2^-32 turn
     - wrapping sum
   * - table index
     - ``k``
     - 6
     - 1/64 turn
     - ``P[31:26]``
   * - code fraction and rate
     - ``F``, ``CODE_RATE``
     - 32, unsigned
     - 2^-32 chip
     - sum with carry out
   * - chip index
     - ``C``, ``CODE_PHASE.CHIP``
     - 14, unsigned
     - 1 chip
     - counts the carries, wraps at ``LEN_M1``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 7.518 ns (133 MHz)
     - 40 ns (25 MHz)
   * - ``apb_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns (25 MHz)

Each partition has one clock tree behind its root gate, an
``sg13g2_slgcp_1`` behind ``clk_gate`` whose test enable is
``scan_en | test_mode``. A small always-on group is clocked ahead of the gate:

- the capture registers of ``lb_*`` and ``bist_start``;
- the link enable and the gate's enable register;
- the reset sequence.

The gate opens for an enabled link, a link bus access, BIST or scan, and
while the tracking NCO fetches code words 0 and 1 again after a reset, a
stop, a code write or BIST. Without the always-on group a closed gate could
never be opened again. The gate is also open during reset, and so are the
gates of the loop engine and of the BIST engines, so that a reset held low
from power-up still clears the gated registers through clock edges.

The top's tree serves the spine and the partitions' ``clk`` pins and is
balanced so that the spine's boundary registers see the same latency as the
partitions' port registers, including each partition's own insertion delay.

The APB slave and the register file meet through a four-phase request and
acknowledge handshake on ``sync_2ff``. The core also returns a busy level,
high from taking a request until its acknowledge has fallen, and the
synchronizer of that level in the ``apb_clk`` domain resets to busy. The
slave raises a request only when the synchronized busy is low. The held
address, write data and direction registers have no reset and load only
while the synchronized busy is low, so an APB reset can never change an
access that the core is still executing. Every path between the domains
passes through the handshake and is bounded by a maximum delay of one
``clk`` period, so the held words are stable before the core sees the
request.

``rst_n`` is synchronized on both edges by two flops with no asynchronous
clear, because an asynchronous assertion could move the SRAM address and
enables inside the macro's setup and hold window and corrupt the code
memories. The partitions receive the synchronizer's output. The APB side
has a core-up synchronizer that ``rst_n`` clears directly, so that even a
short core reset ends the transfer in flight. The slave reads it through a
third flop that the clear does not touch, so that its state, its request and
the held-word enables all see the fall at the same ``apb_clk`` edge. The
reset sequences of both levels and the outcome of each reset are given in
the interface note.

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and
``test_mode`` are 1. ``test_mode`` holds the internal resets released and
every clock gate open, so the chains see a plain clock.

Memory BIST
-----------

A write of ``TEST.BIST_START`` runs March C- on all 12 macros at once, on
``clk`` in ``func`` mode, through their BIST ports. ``mbist_ctrl`` tests the
four delay lines and starts the ``mbist`` engine of each partition. A start
is refused while any link is enabled or BIST runs.

- The test is destructive. Every code and dump memory reads 0 afterwards,
  so the codes must be reloaded.
- BIST keeps every register and the loop engine's state. ``SMP_COUNT`` and
  ``RES_COUNT`` are not cleared.
- Samples are ignored and ``res_valid`` is 0 while BIST runs.
- The kit allows no access in the cycle before or after ``A_BIST_EN``
  changes. Each engine's busy level therefore rises two cycles before
  ``bist_en`` and falls two cycles after it, and it holds the functional
  enables low. The BIST engine makes no access in those cycles either.
- The start flushes the chain and clears the link state, so no residual of a
  sample taken before the start leaves after it.
- After BIST the block counter, the delay-line pointers, the write buffers
  and the release timers restart as after core reset. The next accepted
  sample is marked ``first``.

Scan
----

The design is full scan. Partition chain k joins chain k of the top.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - 0 to 3
     - ``clk``
     - chain k of every partition, then top segment k
   * - 4
     - ``apb_clk``
     - the ``apb_clk`` registers

A lockup latch is placed at each partition boundary of a chain, to avoid a
hold race between the top's clock tree and the partition's own tree in shift.
No chain ends on a synchronizer's first stage. The top segment comes last, so
that every partition input keeps the RTL's wiring (``scan_in`` of
``u_link0`` from the port, each other partition's from the one before) and
sign-off's comparison of the partitions' pins in functional mode sees no
inserted logic.

Within a top segment the flops are ordered by the clock gate that drives
them, so that a chain leaves each gated branch once, through a lockup latch
on the launching branch, and not at every flop. In release 1.0 the chains
were ordered by location alone and crossed between the register file's
per-link gates at many flops, and 576 of the top's 1,132 hold buffers served
scan shift. The latch goes in at every crossing between groups, because the
branches' skew is not known when the chains are stitched after placement.

Power intent
------------

Peak load is the bench's sustained run (``workload``): four links tracking,
cancellation on and full-scale noise-like samples. The idle load is the
``idle`` run, with links disabled, samples arriving and APB live.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - load
   * - static IR drop per rail, top
     - 1.0%
     - measured peak
   * - static IR drop per rail, partition
     - 0.6%
     - measured peak
   * - current density, every stripe and via
     - 70% of the technology LEF's DC limit at 125 C
     - 1.25 x peak
   * - standard-cell power at idle
     - 15% of full load
     - ``idle`` run

The specification's IR limit is 2% per rail at 1.25 times peak power, which
is 1.6% at the measured peak. The drops of the two levels add, so we share
1.6% as 1.0% for the top and 0.6% for each partition. These are the locked
limits of the two levels.

At idle the partitions' root gates are closed and the loop engine and the
BIST engines are gated. The delay lines keep running, so the residual delay
does not change with the link state.

The spine's registers that load only on an enable stand behind gates of
their own, so at idle they are clocked only when they load:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - opens on
   * - ``u_regs.u_file.g_link[k].u_config_gate``
     - link k's LOOP_CTRL, CAR_GAIN, CODE_GAIN, LOCK_THR and MEM_ADDR
     - a registered write strobe of one of them, or a MEM_HI step
   * - ``u_regs.u_file.g_link[k].u_high_gate``
     - link k's held MEM_HI half
     - the link bus response to a MEM_LO read
   * - ``u_regs.u_file.g_link[k].u_bus_gate``
     - link k's bus owner, ``lb_we``, ``lb_addr`` and ``lb_wdata``
     - the start of a link bus access
   * - ``g_stage[k].u_stage.u_input_gate``
     - block position, write pointer and buffered sample
     - a valid sample, or BIST restart
   * - ``g_stage[k].u_stage.u_write_gate``
     - delay line write data
     - a buffered sample written to the SRAM
   * - ``g_stage[k].u_stage.u_delayed_gate``
     - delayed sample
     - a delay line read
   * - ``g_stage[k].u_stage.u_regen_gate``
     - the link's regenerated sample
     - ``rg_valid``, which a disabled link never raises
   * - ``g_stage[k].u_stage.u_out_gate``
     - stage output sample
     - a valid delayed sample

Local register writes take effect one cycle after their decode, from
registered one-hot strobes, which also open the configuration gate. The
handshake leaves at least three core cycles between the acknowledge of one
access and the decode of the next, so the delay is never seen at the APB.

Supply comes from the core ring on TopMetal2 through five taps per rail.
On the 2,650 um die derived below they sit on the TopMetal2 straps nearest
these heights:

.. list-table::
   :header-rows: 1

   * - edge
     - fraction of height
     - height (um)
   * - west
     - 1/4, 1/2, 3/4
     - 662, 1,325, 1,987
   * - east
     - 1/3, 2/3
     - 883, 1,767

Floorplan
---------

Partition
~~~~~~~~~

The partition is square, at 54% utilization of its core by cells and macros
as placed at the end of the flow, fill excluded. Scan, the clock tree and
timing repair add about a quarter to the synthesized area in this kit, so the
side s follows from the synthesized area with a growth factor of 1.24:

- ``0.54 s^2 = 1.24 x (synthesized area) + 143,669 um2``
- macros: code memory 784.48 x 118.78 um (93,181 um2), dump memory
  784.48 x 64.36 um (50,489 um2)

The plan's estimate of 17,000 cells at 20 taps gave a side of about
1,000 um. The first synthesis at 12 taps gave about 344,000 um2 of cells.
With a first growth factor of 1.32 the core was 1,052.6 x 1,050.8 um, and
the first complete build ended at 51.5%, with 425,704 um2 of cells placed
from 344,629 um2 synthesized (a growth of 1.235). With 1.24 the core is
1,028.64 x 1,031.94 um (the width rounded up to the site, the height to the
row) and the die, with 10.08 um margins, 1,048.80 x 1,052.10 um. That is
1.103 mm2, within the outline goal of 1.12 mm2.

Release 1.1 shares the multipliers of the wipe-off and the rebuild, and
synthesizes to 307,236 um2 of cells. With the same growth factor the core
is 985.92 x 986.58 um and the die 1,006.08 x 1,006.74 um (1.013 mm2). Its
first complete build placed 388,149 um2 of cells, a growth of 1.263, and
ended at 54.9%.

- The two SRAMs form a band along the south edge, the code memory outermost
  and the dump memory inboard. Both have their pins facing north, and a
  channel of standard cells between them holds the code memory's logic.
- The tap array fills the middle, next to the input pins, so that the sample
  bus fans out over logic and never over an SRAM, where the grid takes the
  tracks it would need.
- All 194 ports are on the north edge of the partition's own frame and
  alternate between Metal2 and Metal4. On its own layer a pin must be at
  least four tracks (1.92 um) from the next. We place pins 2.5 um apart, 5 um
  on each layer, so the row takes 483 um of the edge. A single layer at 5 um
  would have needed 965 um.
- Signals use Metal1 to Metal5. The grid is on Metal5 and TopMetal1.
  TopMetal1 straps (4 um wide, 75.6 um pitch) cover the partition and take
  the Metal1 rails through via stacks, because Metal5 runs parallel to the
  rails and cannot join them. Metal5 straps lie over the SRAMs, crossing
  their Metal4 supply pins. The TopMetal1 straps are the partition's supply
  pins.

Top
~~~

Four partitions sit in two rows of two around a horizontal spine, with
channels of at most 30 um between them.

.. list-table::
   :header-rows: 1

   * - row
     - orientation
     - west
     - east
   * - upper
     - mirrored about the x axis
     - ``u_link1``
     - ``u_link3``
   * - lower
     - unmirrored
     - ``u_link0``
     - ``u_link2``

The spine holds the four delay lines (416.64 x 118.78 um each) in one row,
west to east in chain order, 80 um apart with 40 um halos. The row takes
4 x 416.64 + 3 x 80 + 2 x 40 = 1,987 um. Cell strips above and below hold the
top's logic, with ``apb_regs`` at the west end and ``loop_engine`` in the
middle. We size the spine for about 50% utilization of those strips. With the
partition's growth factor and average cell, the top's 13,000 cells place as
about 304,000 um2, and two strips of about 150 um across the 2,030 um core
width give 609,000 um2.
With the delay-line row and its halos (199 um) the spine is about 500 um
high. The first synthesis gave 284,000 um2 of the top's own cells, about
355,000 um2 once placed, which gave 136 rows (514 um), and the strips
placed at 49.7%. The closure build then ended at 425,000 um2 of the top's
cells: the clock tree, hold buffers, antenna diodes and ECO rounds added 11
points after placement, and the rows held 61.8% at the end against the 50%
+- 10 points that the floorplan check allows. The spine therefore has 145
rows (548 um), the most that the die-area goal allows; 50% at the end would
need 156 rows and a die of 6.12 mm2.

.. list-table::
   :header-rows: 1

   * - dimension
     - sum
     - um
   * - width
     - 36 + 1,006.1 + 29.8 + 1,006.1 + 36
     - 2,113.9
   * - height
     - 37.8 + 1,006.7 + 6.3 + 548.1 + 3.8 + 1,006.7 + 2.5 + 37.8
     - 2,649.8

The spine starts on the row grid at least one row above the lower
partitions (6.3 um) and the upper partitions start one row above the spine
(3.8 um). The spine's outer Metal1 rails are centred on its edges: on a
partition's edge the last rail shorted VDD to the partition's Metal1
obstruction, and 2.5 um from the lower partitions the first rail got no via
stacks, because the TopMetal1 straps keep their spacing from the partitions'
obstruction. The core is rounded up to whole rows and the channel down to
the site grid. The die is 5,601,386 um2 (the outline goal is 6,030,000
um2; release 1.0, with its larger partitions, had 2,199.4 x 2,740.5 um and
6,027,346 um2), 1.25 times as high as it is wide. The sample, APB and test pins
are on the west edge at the spine and the residual on the east edge. Top
signals use layers up to TopMetal1, and TopMetal2 carries power only.
TopMetal2 straps run east to west from the feed taps. A wide TopMetal1 trunk
along each of those edges spreads tap current across the straps, and TopVia2
arrays join the straps to each partition's TopMetal1 grid.

The specification's 2:1 outline cannot be met together with square
partitions, two rows of two around a horizontal spine and 30 um channels.
That arrangement is always taller than wide, and a 2:1 die would be about
5,100 by 2,540 um, more than half of it empty. We keep the compact outline
that follows from the data flow and list the aspect as unmet.

RTL freeze
----------

The RTL is frozen at commit 09d1fd9. Both levels then placed with
non-negative setup slack at the slow corner, and the bench, coverage and
mutants passed at both levels. A later RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.

One such change followed. Gate simulation from random register values failed
in every run because four RTL assertions judged the design before its reset
had acted. Each assertion now waits until the reset has been seen (the SRAM
wrapper, which has no reset, for four idle cycles). Assertions do not
synthesize, so the netlists keep their logic.

A second change followed from the idle power report of the first complete
build. Idle standard-cell power was 19.2% of full load against 15%, and the
split by unit showed the spine's free-running registers and their clock tree
as most of it: 25.2 of the 29.8 mW at idle, nearly the same as under the
workload. The register file (888 flops, 4.95 mW in its own cells) and the
four cancellation stages (235 flops and about 1.7 mW each) led. The spine's
enable-loaded registers now stand behind the gates listed under power intent.
The same report showed the slowest top path (setup -0.100 ns) in the
register file's write decode, from the held address through the decode into
the enables of 128 gain and threshold bits. Registered write strobes cut
that path and open the configuration gates. Both changes are entered in the
design review as G1 to G5.

A third change followed from the trial synthesis of release 1.0. Its
partition placed 28,654 cells against the planned 17,000, and synthesis put
5,486 cells in ``carrier_nco`` and 8,769 in ``regenerator``, most of them in
eight multipliers that each worked once per four-cycle slot. The wipe-off and
the rebuild now share two multipliers each (see Carrier NCO and wipe-off, and
Regenerator). Every product, sum, rounding and saturation is as before, and
every existing bench case passes unchanged. The regenerated sample leaves the
partition one edge later, so the top's delay-line read moves one edge later
too and the residual's fixed delay grows by one cycle per stage. The change is
entered in the design review as R14 and R15, and the cell counts before and
after are in the trial synthesis record.

A fourth change followed from the first complete release 1.1 build, whose
workload power was 148.55 mW against the release goal of less than
147.2 mW, with each partition at 32.56 mW. Between products the shared
multipliers' operand selects fell back to the first product's operands, so
each multiplier's inputs changed three times per sample where two would
do. Each select is now a register that holds the second product's operands
until the next first product (see Carrier NCO and wipe-off, and
Regenerator); it equals the old select in every cycle in which a product
register loads, and every bench case passes unchanged. On the partition
built from this RTL (sign-off's power check, workload activity, typical
corner) the partition draws 32.13 mW against 32.56 mW, the wipe-off
2.06 to 1.92 mW. The change is entered in the design review as G6.

A fifth change followed from the gate simulation of that partition's
netlist. From one seed of random register values every run stopped at
19 ns on the stage assertion that a regenerated valid meets a delayed
valid: the core reset's synchronizer had started low for an edge and risen
again, which armed the assertion, and the partition's logic, which follows
its reset two edges later, still showed a random valid. The stages'
assertions now arm once the reset has been held for four edges. Assertions
do not synthesize, so the netlists keep their logic.

A sixth change mends four defects that failing tests showed in the release
1.1 RTL:

- The core-up synchronizer of the APB side, which ``rst_n`` clears
  directly, fed the slave's state flops, ``req`` and the held-word enables
  with no ``apb_clk`` flop between, so one edge could see the fall at some of
  them and not at others. A refused write then left ``req`` set, the core
  made the write after its reset, and the slave hung. The slave now reads
  the synchronizer through a third flop that the clear does not touch.
- A ``CANCEL`` rise written in the cycle of a block's first sample was
  consumed by that cycle's clear with no restart, while the block was still
  regenerated. Such a rise now restarts the link at that block start.
- A ``CODE_LEN`` write that met a word crossing of the code NCO invalidated
  the word being entered and dropped its fetch, so the replay rebuilt one
  sample with a stale chip. The crossing's own invalidation of the word left
  now stands alone in that cycle, in both NCOs.
- The held low half of the memory window had no reset, so ``MEM_LO`` did
  not read 0 after a core reset. It now takes the logic reset.

The tests that failed before the mend are listed in Dinard-CORR verification,
RTL defect tests.
