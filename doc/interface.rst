Dinard-CORR interface
=====================

Dinard-CORR takes one complex sample stream, correlates it against four
links' spreading codes, subtracts each tracked link's rebuilt signal in turn
and sends the residual on. This note gives what is seen at the ports of the
top level ``dinard_corr`` and of the hardened partition ``corr_link``, and the
register map. Timing is counted in ``clk`` cycles unless a clock is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 133 MHz (7.518 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - sample strobe, at most once in any four cycles
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - ``clk``
     - sample, two's complement
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - residual strobe
   * - ``res_data``
     - out
     - 24
     - ``clk``
     - residual ``{Q[11:0], I[11:0]}``, two's complement
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable, test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - shift clock
     - scan chains 0 to 4

Sample input
~~~~~~~~~~~~

A sample is taken in each cycle in which ``smp_valid`` is 1 at the rising
edge of ``clk``, provided at least four cycles have passed since the last
accepted sample (a valid in cycle ``t`` and the next in ``t+4`` are both
accepted). A valid in ``t+1`` to ``t+3`` is an overrun: the sample is dropped
and ``STATUS.SMP_OVERRUN`` is set. Gaps of any length are allowed.

Accepted samples are counted in blocks of 248. The first accepted sample after
core reset, and the first after BIST ends, starts a block. Block boundaries are
the same for all four links.

Residual output
~~~~~~~~~~~~~~~

``res_valid`` is 1 for one cycle for each residual sample. Residuals leave in
bursts of one block, one sample every four cycles. Each residual is
registered once more after stage 3 releases it, and stage 3 releases a block
a fixed time after the block's last sample entered it (see Timing). The order
of samples is kept. ``res_data`` holds the stage 3 output saturated to 12
bits. It is 0 whenever ``res_valid`` is 0.

Each of the four cancellation stages adds a fixed delay of one block plus a
few cycles, so a sample leaves about four blocks after it entered. If
``smp_valid`` takes the last sample of a block at edge t, ``res_valid`` and
the block's first residual are registered at edge t+3010 and residual j at
t+3010+4j. At the full rate every sample therefore leaves 3,998 cycles after
it entered. Each stage takes 999 of these cycles from the last sample at its
input to the last sample at its output, one more than in release 1.0 (t+3006
and 3,994 cycles), because the shared rebuild multipliers present the
regenerated sample one edge later. Gaps in the input do not change the delay
from a block's last sample to its first residual.

APB slave
~~~~~~~~~

The slave is APB3: a transfer has its setup cycle (``apb_psel`` = 1,
``apb_penable`` = 0) and one or more access cycles, and ends in the access
cycle with ``apb_pready`` = 1. Every transfer takes wait states, since it is
carried into the ``clk`` domain and back. ``apb_pslverr`` = 1 marks a transfer
that had no effect, except a write cut by a core reset (see below).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core domain in reset
     - ``apb_pslverr`` = 1 after one wait state, or two when the setup comes
       within four ``apb_clk`` cycles after an APB reset ends, read data 0,
       no register or memory changes
   * - transfer in flight when ``rst_n`` falls
     - ends with ``apb_pslverr`` = 1, or normally if the core had finished
       the access before its reset acted. A write that ends with
       ``apb_pslverr`` = 1 may still have been made, which shows only in the
       code memory.
   * - setup cycle in the first ``apb_clk`` cycle after ``rst_n`` rises
     - ``apb_pslverr`` = 1, no effect
   * - setup cycle six or more ``apb_clk`` cycles after ``rst_n`` rises
     - taken normally
   * - APB reset asserted
     - ``apb_pready`` = 0, no transfer is taken
   * - first ``apb_clk`` cycle after APB reset ends
     - a transfer's setup cycle may begin at the first rising edge of
       ``apb_clk`` after ``apb_rst_n`` rises. It is held in wait states
       until the core has finished any access left from before the reset,
       then completes normally.
   * - address not in the map below, including link offset 0x1C
     - ``apb_pslverr`` = 1, read data 0, no effect, nothing goes over the
       link bus
   * - write to a read-only register (``LSTAT`` and ``CODE_PHASE`` included)
     - ``apb_pslverr`` = 1, no effect
   * - ``MEM_LO`` or ``MEM_HI`` access while BIST runs
     - ``apb_pslverr`` = 1, read data 0, no effect (``MEM_ADDR`` is accessed
       normally)

Resets
~~~~~~

``rst_n`` is synchronized on assertion as well as on release, so it must be
held low for at least 8 ``clk`` cycles with ``clk`` running. ``apb_rst_n``
is asserted asynchronously and released through a synchronizer. The memories power up
with unknown contents, and both resets must be applied before use.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - core (``rst_n``)
     - The delay-line enables go low at the first edge that sees the
       synchronized reset low, and the core logic is reset two cycles later.
       On release the logic leaves reset one cycle before the memory enables
       return. Every register of the map takes its reset value, and the loop
       engine's integrators, ``UPDATES`` and ``LOCKED`` are cleared and its
       nominal code rates are set to 0x80000000. Samples are ignored and
       ``res_valid`` is 0. The code and dump memories keep their contents.
   * - APB (``apb_rst_n``)
     - The core keeps running and the links keep tracking. An access that
       the core had taken before the reset is completed as issued, with the
       address, data and direction that were presented, and its response is
       dropped. A transfer started after the reset is never completed by the
       old access's acknowledge.

Test ports
~~~~~~~~~~

``scan_en`` and ``test_mode`` are 0 in functional use. With ``test_mode`` = 1
the reset synchronizers' outputs are held released and every clock gate is
open, so the scan chains see a plain clock. In shift mode both ``clk`` and
``apb_clk`` carry the 25 MHz shift clock. Chains 0 to 3 are clocked by
``clk``. Chain 4 holds the ``apb_clk`` registers.

Timing
~~~~~~

The design stays within these bounds, and a testbench may rely on them.

.. list-table::
   :header-rows: 1

   * - interval
     - ``clk`` cycles
   * - APB transfer that completes normally, setup cycle to ``apb_pready``
     - 8 to 80
   * - APB transfer refused because the core is in reset
     - 4 to 12
   * - ``rst_n`` rising until the APB side takes transfers
     - 5 to 17
   * - last sample of a block at a stage input until the block's first
       sample leaves the stage (11 in this release)
     - 6 to 14
   * - ``ep_done`` until the loop update is in the partition
     - at most 208
   * - BIST run, ``BIST_BUSY`` high
     - at least 2,560

Register map
------------

The map covers 4 KB. ``apb_paddr[11:8]`` selects the page: page 0 is global,
pages 1 to 4 belong to links 0 to 3. Every register is 32 bits wide.
Unlisted bits read 0 and ignore writes. Access types: RW read-write, RO read
only, W1C write 1 to clear, WO write only (reads 0), W1S write 1 to start.

Global page
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - 31:0
     - ``ID``
     - RO
     - 0x44430100
     - identity ("DC") and version 1.0
   * - 0x004
     - ``CONFIG``
     - 7:0
     - ``TAPS``
     - RO
     - TAPS
     - taps per link
   * - 0x008
     - ``STATUS``
     - 0
     - ``SMP_OVERRUN``
     - W1C
     - 0
     - a sample arrived within four cycles of the last accepted one
   * -
     -
     - 7:4
     - ``LOOP_LATE``
     - W1C
     - 0
     - per link: an ``ep_done`` came while the link's previous loop update
       was still waiting, and the new update was dropped
   * - 0x00C
     - ``TEST``
     - 0
     - ``BIST_START``
     - W1S
     - 0
     - starts memory BIST on all twelve macros; reads 0
   * -
     -
     - 1
     - ``BIST_BUSY``
     - RO
     - 0
     - BIST runs in the top or in any partition
   * -
     -
     - 2
     - ``BIST_DONE``
     - RO
     - 0
     - the last BIST run has finished; cleared by a start
   * -
     -
     - 3
     - ``BIST_REFUSED``
     - W1C
     - 0
     - a start was refused because a link was enabled or BIST was running;
       a refused start changes no other bit. A refused start sets the bit
       even when the same write clears it.
   * -
     -
     - 27:16
     - ``BIST_FAIL``
     - RO
     - 0
     - per macro, captured at the end of the last run: bits 19:16 delay
       lines 0 to 3, then for link k bit 20+2k its code memory and bit 21+2k
       its dump memory
   * - 0x010
     - ``SMP_COUNT``
     - 31:0
     - ``COUNT``
     - RO
     - 0
     - accepted samples since core reset, wrapping
   * - 0x014
     - ``RES_COUNT``
     - 31:0
     - ``COUNT``
     - RO
     - 0
     - residual samples sent since core reset, wrapping

Link page
~~~~~~~~~

Link k uses page k+1, so its registers sit at 0x100 x (k+1) plus the
offset. Registers at offsets 0x00 to 0x18 are held in the partition and are
reached over its link bus. Those from 0x40 are held at the top.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - description
   * - 0x00
     - ``LCTRL``
     - 0
     - ``ENABLE``
     - RW
     - 0
     - link tracks; a rise takes effect at the next block start, a fall at
       once
   * -
     -
     - 1
     - ``CANCEL``
     - RW
     - 0
     - the link's regenerated signal is subtracted in its stage
   * - 0x04
     - ``CODE_LEN``
     - 13:0
     - ``LEN_M1``
     - RW
     - 0x3FFF
     - code length in chips minus 1
   * - 0x08
     - ``PROMPT``
     - 4:0
     - ``TAP``
     - RW
     - 1
     - prompt tap p; early is p-1, late p+1
   * - 0x0C
     - ``CAR_RATE``
     - 31:0
     - ``RATE``
     - RW
     - 0
     - carrier phase step per sample, in turns x 2^32 (two's complement)
   * - 0x10
     - ``CODE_RATE``
     - 31:0
     - ``RATE``
     - RW
     - 0x80000000
     - chips per sample x 2^32 (unsigned, below 1)
   * - 0x14
     - ``LSTAT``
     - 0
     - ``RUNNING``
     - RO
     - 0
     - set from the link's first sample, cleared at once when ``ENABLE``
       is cleared
   * -
     -
     - 1
     - ``REGEN``
     - RO
     - 0
     - 1 while a block's replay runs, from the block's last input sample to
       its last regenerated sample, each edge to within 12 cycles
   * -
     -
     - 31:16
     - ``EPOCHS``
     - RO
     - 0
     - ``ep_done`` pulses since the link started, wrapping
   * - 0x18
     - ``CODE_PHASE``
     - 13:0
     - ``CHIP``
     - RO
     - 0
     - chip index of the last sample the link took while running
   * - 0x40
     - ``LOOP_CTRL``
     - 0
     - ``LOOP_EN``
     - RW
     - 0
     - the loop engine closes this link's loops
   * -
     -
     - 12:8
     - ``CAR_SHIFT``
     - RW
     - 0
     - right shift of the carrier discriminator
   * -
     -
     - 20:16
     - ``CODE_SHIFT``
     - RW
     - 0
     - right shift of the code discriminator
   * - 0x44
     - ``CAR_GAIN``
     - 15:0
     - ``K1``
     - RW
     - 0
     - carrier loop proportional gain, signed
   * -
     -
     - 31:16
     - ``K2``
     - RW
     - 0
     - carrier loop integral gain, signed
   * - 0x48
     - ``CODE_GAIN``
     - 15:0
     - ``KC``
     - RW
     - 0
     - code loop gain, signed
   * - 0x4C
     - ``LOCK_THR``
     - 31:0
     - ``THR``
     - RW
     - 0
     - lock threshold on the prompt in-phase magnitude
   * - 0x50
     - ``LOOP_STAT``
     - 0
     - ``LOCKED``
     - RO
     - 0
     - the last update's prompt in-phase magnitude was at least ``THR``
   * -
     -
     - 31:16
     - ``UPDATES``
     - RO
     - 0
     - loop updates made, wrapping
   * - 0x80
     - ``MEM_ADDR``
     - 7:0
     - ``WORD``
     - RW
     - 0
     - word address in the selected memory
   * -
     -
     - 8
     - ``DUMP``
     - RW
     - 0
     - 0 selects the code memory, 1 the dump memory
   * - 0x84
     - ``MEM_LO``
     - 31:0
     - ``DATA``
     - RW
     - 0
     - see below
   * - 0x88
     - ``MEM_HI``
     - 31:0
     - ``DATA``
     - RW
     - 0
     - see below

Writes to ``CAR_RATE`` and ``CODE_RATE`` go to the partition's pending rate
and take effect at the next block start, so that every sample of a block
uses one rate. A write to ``CAR_RATE`` also loads the loop engine's carrier
integrator for the link, and a write to ``CODE_RATE`` its nominal code rate.
Reads return the pending rate.

Memory windows
~~~~~~~~~~~~~~

The code and dump memories are reached through ``MEM_ADDR``, ``MEM_LO`` and
``MEM_HI``. A code memory word holds chips 64w to 64w+63 of the code, chip 64w
in bit 0, ``MEM_LO`` carrying bits 31:0. A chip bit of 0 is +1 and a bit of 1
is -1. A dump memory word holds tap sums, in-phase in bits 31:0 and
quadrature in bits 63:32. Word 32b+t holds tap t of the last epoch written to
bank b.

A code is loaded by writing ``MEM_LO`` and then ``MEM_HI`` for each word, and
a word is read by reading ``MEM_LO`` and then ``MEM_HI``. Each link has its
own held low half for writes and its own held high half for reads. ``WORD``
wraps at 256, and word addresses above 63 wrap in the dump memory.

.. list-table::
   :header-rows: 1

   * - access
     - ``DUMP`` = 0
     - ``DUMP`` = 1
   * - ``MEM_LO`` write
     - loads the held low half, no memory changes
     - the same
   * - ``MEM_HI`` write
     - writes ``{DATA, held low half}`` to code word ``WORD``, then
       increments ``WORD``
     - ``apb_pslverr`` = 1, no effect, ``WORD`` unchanged
   * - ``MEM_LO`` read
     - reads code word ``WORD``, returns bits 31:0 and holds bits 63:32
     - the same on dump word ``WORD``
   * - ``MEM_HI`` read
     - returns the bits held by the link's last ``MEM_LO`` read, then
       increments ``WORD``
     - the same

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - APB and the loop engine write one link's rate
     - both go over the link bus, one after the other; when both ask in one
       cycle the loop engine goes first. The later write stands, in the
       partition and in the loop engine's integrator. Either takes effect at
       the next block start. An update is computed from the integrator as it
       stood when its service started, so an APB write that lands during the
       update is overwritten by the update's write.
   * - a code load while the code NCO fetches
     - fetch and load use separate slots; the order within a sample is free.
       Codes must be loaded only into a disabled link.
   * - dump reads while taps dump
     - a read of the bank being written returns the old or the new sum of a
       tap (order free); the bank of the last finished epoch is stable for one
       whole epoch after ``ep_done``
   * - BIST start while a link is enabled or BIST runs
     - refused, ``BIST_REFUSED`` is set and nothing runs
   * - link enable while BIST runs
     - the write is taken; BIST keeps the link's memories until it ends, and
       the link starts at the first block after BIST
   * - sample while BIST runs or the core is in reset
     - ignored, not counted in ``SMP_COUNT`` and not an overrun. A sample
       taken within six cycles of a BIST start may or may not be counted in
       ``SMP_COUNT``, and it never leaves as a residual.
   * - ``ENABLE`` or ``CANCEL`` cleared while a block is being regenerated
     - ``rg_valid`` drops at once, so that block is cancelled only in part.
       Its residual, and what every downstream link sums from it, depend on
       the instant of the write. Setting the bit again does not resume that
       block's regeneration.

Partition ``corr_link``
-----------------------

Every port is registered inside the partition. All ports face the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top, active low, asserted and released in step with
       ``clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - partition scan chains 0 to 3
   * - ``in_valid``, ``in_first``
     - in
     - 1 each
     - stage input sample strobe, first sample of a block
   * - ``in_i``, ``in_q``
     - in
     - 16 each
     - stage input sample
   * - ``rg_valid``
     - out
     - 1
     - regenerated sample strobe
   * - ``rg_i``, ``rg_q``
     - out
     - 16 each
     - regenerated sample; 0 when ``rg_valid`` is 0
   * - ``lb_req``, ``lb_we``
     - in
     - 1 each
     - link bus request (one-cycle pulse) and direction
   * - ``lb_addr``
     - in
     - 10
     - link bus word address
   * - ``lb_wdata``
     - in
     - 32
     - link bus write data
   * - ``lb_ack``
     - out
     - 1
     - link bus acknowledge (one-cycle pulse)
   * - ``lb_rdata``
     - out
     - 64
     - link bus read data, valid with ``lb_ack``
   * - ``ep_done``
     - out
     - 1
     - one-cycle pulse: every tap has dumped an epoch
   * - ``ep_bank``
     - out
     - 1
     - bank of that epoch, valid with ``ep_done``
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: run March C- on both local memories
   * - ``bist_done``
     - out
     - 1
     - level: the last run has finished; cleared by ``bist_start``
   * - ``bist_fail``
     - out
     - 2
     - bit 0 code memory, bit 1 dump memory; valid with ``bist_done``

Link bus
~~~~~~~~

The top issues at most one access per link at a time and waits for
``lb_ack`` before the next. A register access is acknowledged 2 or 3 cycles
after its request, and a memory access at most 7 cycles after it.

.. list-table::
   :header-rows: 1

   * - ``lb_addr``
     - target
     - access
   * - ``00_0000_0xxx``
     - partition register ``xxx`` (``LCTRL`` 0 to ``CODE_PHASE`` 6), the byte
       offset divided by 4; read data in bits 31:0
     - read, write
   * - ``01_00ww_wwww``
     - dump memory word ``w``, read data in bits 63:0
     - read
   * - ``10_wwww_wwww``
     - write: holds ``lb_wdata`` as the low half of the next code word
     - write
   * - ``11_wwww_wwww``
     - code memory word ``w``: a write stores ``{lb_wdata, held low half}``, a
       read returns the word
     - read, write

An access to an address not listed is acknowledged with no effect and read
data 0.

Regenerated samples
~~~~~~~~~~~~~~~~~~~

If the partition's input register takes the last sample of block n at clock
edge E, the output register presents regenerated sample 0 of block n from
edge E+8, and sample j from edge E+8+4j, each for one cycle. The stage at the
top releases the same block from its delay line on the same timer, so the
subtraction of sample 0 lands at edge E+10.
``rg_valid`` is 1 only for a block that the link summed whole with
``ENABLE`` and ``CANCEL`` both set, and is dropped at once when either is
cleared.

Reset
~~~~~

The partition receives the top's synchronized core reset and repeats the
top's sequence:

- the memory enables go low from the first edge that sees ``rst_n`` low;
- the logic is reset two edges later;
- on release the logic leaves reset first, and the memory enables return one
  edge after it.

A pulse on ``rst_n`` shorter than three cycles does not reset the logic. Both
memories keep their contents.
