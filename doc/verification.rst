Dinard-CORR verification
========================

Dinard-CORR is verified at its top level by one self-checking testbench,
``tb/dinard_corr_tb.sv``, which replays generated stimulus and compares every
residual and every APB response with values from a bit-exact reference model.
The model and the generator are Python 3 with numpy:

- ``model/dinard_model.py`` holds the model. ``TAPS`` is a constant at its
  top and is 12, as in the RTL.
- ``model/gen_cases.py`` builds the twelve bench runs and the cases
  ``gap_phases``, ``memory_reset`` and ``length_switch``,
  runs them through the model and writes
  ``tests/cases/NAME.stim`` and ``tests/cases/NAME.res``.

The cases are regenerated with ``python3 model/gen_cases.py`` (about 3 s).
Names on the command line select runs. The seeds are fixed, so the committed
files are reproduced exactly.

Reference model
---------------

The model is sample accurate, not cycle accurate. It follows every accepted
sample through ``smp_front``, the four links and the four cancellation
stages, to the bit of the Datapath section of the Dinard-CORR design plan:

- overrun check and blocks of 248 samples, restarted by core reset and BIST;
- carrier and code NCOs, wipe-off, the chip line, the tap accumulators and
  their dumps by bank, with epoch 0 and the epoch after a cancel-on not
  dumped;
- block sum, amplitude, replay with ``c(j-p)``, rounding and ``sat_16``;
- the four stages with ``sat_16`` and the final ``sat_12``;
- link start and stop, cancel on and off, and pending rates taken at the
  link's own block start;
- the loop engine with its integer formulas, ``LOCKED``, ``UPDATES`` and
  ``LOOP_LATE``;
- the register map, the memory windows and the collision outcomes of the
  Dinard-CORR interface note, including BIST and both resets.

Link k sees the chain one stage later than link k-1, so every APB access is
placed against each link's own input stream. The model does this with the
bounds of the Timing section of the Dinard-CORR interface note. It carries
each instant as a range of ``clk`` cycles,
and when an outcome depends on where in that range the instant falls, it
stops with an error instead of guessing. The generator builds streams that
avoid such windows. The one permitted exception is a link stop (``ENABLE`` or
``CANCEL`` cleared), whose instant cannot be placed against the regenerated
stream. The model marks the whole block whose regeneration may be under way
as ``x``, and every link downstream that sums that block regenerates ``x``
for it too.

A loop update takes effect at the block start given in the Loop engine
section of the design plan. The model raises an error when a block start
falls inside the window given there.

The model works on whole blocks with numpy. Before writing any case, the
generator runs four random single-link streams through it and through
``reference_link``, a plain per-sample version of the same link, and stops
when a residual or a dump word differs. The streams use codes of 8 to 300
chips (so that several epochs end in one block), random rates and prompt
taps, and input amplitudes up to 2,047. A wrong tap rounding and a replay
without the prompt delay each make this check fail.

Memory models
-------------

The SRAM macros are simulated by ``tests/models/sram_fault.sv``, which the
sign-off configurations of both levels name as the model of all three
macros. Each module there has the name and ports of the kit's macro and
instantiates the kit's core model ``SRAM_1P_behavioral_bm_bist`` as the
kit's macro file does. Two things are added:

- A stuck-at cell. The bench selects it through the package
  ``sram_faults`` (``tb/sram_faults.sv``) with a site, a word, a bit and a
  value. A model holds the fault when its own instance path contains the
  site, and a read of that word then returns the stuck value in that bit.
  With no site set, the output is that of the kit's model.
- The BIST port rules. From the release of the first core reset, every
  model checks that no access (``A_MEN`` or ``A_BIST_MEN``) falls in the
  cycle before or after a change of ``A_BIST_EN``, and that
  ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` are low while
  ``A_BIST_EN`` is low. A violation is counted in the package, and the bench
  reports the first one as an error in every run.

The ``sram_1p`` assertion checks the first rule too, but mutants are
simulated without assertions. The models carry the rule into those runs.

.. list-table:: Fault sites
   :header-rows: 1

   * - macro
     - site
   * - code memory of link k
     - ``u_linkk.u_code_mem``
   * - dump memory of link k
     - ``u_linkk.u_dump_mem``
   * - delay line k
     - ``g_stage[k]``

A site is matched as a part of the path. Verilator prints an escaped
netlist name such as ``g_stage[2].u_stage`` with the same text, so the sites
also hold for the synthesized netlists.

Case files
----------

The first line of every case file says that it is generated. Lines starting
with ``#`` are comments. Numbers are hexadecimal without prefix, except the
counts marked decimal.

.. list-table:: Stimulus commands (``NAME.stim``)
   :header-rows: 1

   * - command
     - action
   * - ``S iii qqq d``
     - one sample on ``smp_i``, ``smp_q``; the next command starts d cycles
       later (decimal, 4 is the full rate, less makes the next sample an
       overrun)
   * - ``G n``
     - n idle ``clk`` cycles (decimal)
   * - ``W aaa dddddddd``, ``WE aaa dddddddd``
     - APB write that must end without, or with, ``apb_pslverr``
   * - ``R aaa dddddddd mmmmmmmm``, ``RE aaa``
     - APB read checked under the mask, or read that must end with
       ``apb_pslverr``
   * - ``P aaa dddddddd mmmmmmmm n``
     - read repeated until it matches under the mask, at most n times
   * - ``CR n``, ``AR n``
     - ``rst_n`` or ``apb_rst_n`` low for n cycles of its clock
   * - ``AW aaa dddddddd n``
     - APB write cut by an APB reset n ``apb_clk`` cycles after its setup
       cycle
   * - ``RC aaa n``
     - APB read cut by a core reset that falls one ``apb_clk`` cycle after
       the setup cycle and lasts n ``clk`` cycles. The read must end with
       ``apb_pslverr`` and read data 0 within four ``apb_clk`` cycles
   * - ``M``
     - a core reset or a BIST start has just happened; checking moves to the
       next section of ``NAME.res``
   * - ``E n``
     - wait n cycles, then every line of the last section must have been
       seen
   * - ``F site ww bb v``, ``F``
     - bit bb of word ww of the macro at the site stuck at v (all hex), or
       no fault

``NAME.res`` has one line per residual, ``{Q[11:0], I[11:0]}`` in six digits
or ``x``, and a ``mark`` line between sections. Before a marker only a prefix
of the section need appear. Only whole blocks leave the chain, so a block
that is still partial at a reset, a BIST start or the end of the run has no
lines.

Runs
----

All runs start from both resets. Signals are the sum of up to four links,
each with its own random code, code rate, carrier Doppler, amplitude and
carrier phase, plus Gaussian noise, rounded and clipped to 12 bits. Each
link's signal lags its local code by the prompt tap, so that the prompt
correlates. The strongest link is link 0.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checked
   * - ``workload``
     - Four links on codes of 1,023, 124, 511 and 255 chips (epochs of 8, 1,
       4 and 2 blocks), amplitudes 420, 260, 160 and 100, noise sigma 330,
       loops closed, cancellation on, 40 blocks at the full rate. Both dump
       banks of every link are read after the drain.
     - Every residual and every tap of every link. The model asserts that
       each stage lowers the power. The bench prints the throughput, lost
       samples and the power window.
   * - ``idle``
     - Links disabled, 12 blocks of noise. Every 150 samples a register
       write and read-back, ``SMP_COUNT``, and error responses (0x018, page
       5, link offset 0x54, writes to ``ID`` and ``LSTAT``). After the drain
       every register written in the run is read once more.
     - Residual equal to the input, register values, ``RES_COUNT`` after the
       drain. The final reads show that no later write reached a register
       that it does not address.
   * - ``loop``
     - Link 0 on a 124-chip code at 0.5 chip per sample, cancellation on, the
       signal 0.8 sample late and 1e-4 turn per sample (3.3 kHz) off the
       programmed carrier rate, 48 blocks. Link 1 tracks a second signal
       (amplitude 250, prompt 6) with both shifts at 0, ``K1`` = 3,
       ``K2`` = 0, ``KC`` = 2 and ``THR`` at four times its whole prompt
       sum (248,000).
     - ``LOCKED`` (the model asserts it), ``UPDATES``, both rates,
       ``CODE_PHASE``, ``EPOCHS`` and every residual while updates land
       mid-block. Link 1's rates and ``LOOP_STAT`` after updates whose
       carrier and code discriminators both saturate at 16 bits (asserted
       by the generator), with ``LOCKED`` = 0.
   * - ``gaps``
     - Two links with prompts 7 and 11, sample spacing of 4 to 9 cycles, a
       2,500-cycle pause after the last sample of block 3, a 9-cycle spacing
       after the last sample of block 6, and random pauses. In a pause after
       block 0, link 1's 255-chip code is cut to 128 chips while its second
       code word is current.
     - Every residual, which depends on the replay at tap 11 and on the
       prefetched word that the new length replaces.
   * - ``overrun``
     - Two links with prompts 8 and 0, noise sigma 900, valids 1, 2 and 3
       cycles after an accepted sample.
     - Dropped samples absent, ``SMP_OVERRUN`` set and cleared by W1C,
       ``SMP_COUNT``, residuals clamped by ``sat_12`` (asserted by the
       generator).
   * - ``core_reset``
     - Two links tracking (prompts 9 and 4), core reset at position 130 of
       block 6 while an ``ID`` read waits, a write in the first cycle after
       release, then the codes read back and the links restarted without a
       reload.
     - Error for the cut read, error and no effect for the first write,
       reset values, code words, both residual sections.
   * - ``apb_reset``
     - Three links tracking. A link bus write of ``LCTRL`` with its present
       value is cut 3 ``apb_clk`` cycles after setup, followed by a write and
       read-back of link 3's ``CODE_LEN`` and reads of the running links'
       ``CODE_LEN``. In a pause after block 4, link 2's 255-chip code is cut
       to 128 chips while that block, in which the code wrapped, is being
       replayed. Later an APB reset alone, then a write and read-back of
       ``LOOP_CTRL`` and a whole write of link 0's ``LCTRL`` with its present
       value.
     - Every residual and ``EPOCHS`` of each link, so neither write of
       ``LCTRL`` restarted link 0, and the new writes were made. The first
       transfer after each APB reset ends no earlier than 9 ``apb_clk``
       cycles after the release.
   * - ``relink``
     - Four links, link 0 disabled at position 120 of block 3 and enabled
       again at position 60 of block 5. Link 2 tracks without cancellation
       until ``CANCEL`` is set at position 200 of block 7. Links 1 to 3 get
       ``LCTRL`` = 3 again at position 100 of block 10.
     - Every residual except block 2, whose rebuild is cut (``x``). Link 0
       restarts at block 6, and link 2 cancels from block 8. ``EPOCHS`` of
       links 1 to 3, so the repeated writes restarted nothing.
   * - ``bist``
     - BIST from reset, then four links loaded and started and a refused
       start, the links disabled, and BIST started at position 100 of block
       5 with samples flowing. A ``MEM_LO`` read and 40 samples fall inside
       the run, then four whole blocks follow.
     - ``BIST_BUSY``, ``BIST_DONE``, ``BIST_FAIL`` = 0, ``BIST_REFUSED`` and
       its W1C, a code word and the prompt's dump word of every link reading
       0 after the second run, ignored samples not counted, a clean first
       block after BIST.
   * - ``access``
     - First read of each link page, a 16,384-chip code written to link 0
       and all 256 words read back, then link 0 (amplitude 600, 0.5 chip per
       sample) over one whole epoch of 32,768 samples.
     - Code words, dump bank 1 (words 32 to 43), ``EPOCHS`` = 1, every
       residual.
   * - ``cancel``
     - Link 0 alone with the prompt at tap 10, a 124-chip code at 1/3.25
       chip per sample, amplitude 500, noise sigma 200. ``CAR_RATE`` is
       written at position 131 of block 6.
     - Every residual. The model asserts that the power falls by 500^2
       within 20%.
   * - ``bist_fault``
     - For each link in turn, a stuck-at cell in its code memory, its dump
       memory and its delay line, at a random word and bit, each followed by
       a BIST run. The stuck value alternates between 0 and 1. Then the
       fault is removed and BIST runs once more.
     - The whole ``TEST`` register after every run, so ``BIST_FAIL`` holds
       exactly the faulty macro's bit, and 0 after the clean run.

In ``access`` the code length is 8 chips at the start, so that epoch 0 ends
after 16 samples, and is set to 16,384 chips while no samples arrive. Epoch 1
then starts at chip 0 and lasts one whole code period.

.. list-table:: Run sizes (clk cycles as the model's lower and upper bound)
   :header-rows: 1

   * - run
     - samples
     - APB transfers
     - residual lines
     - ``x`` lines
     - clk cycles
   * - ``workload``
     - 9,920
     - 300
     - 9,920
     - 0
     - 50,880 to 72,480
   * - ``idle``
     - 2,976
     - 133
     - 2,976
     - 0
     - 21,768 to 31,344
   * - ``loop``
     - 11,904
     - 38
     - 11,904
     - 0
     - 56,720 to 59,456
   * - ``gaps``
     - 3,472
     - 25
     - 3,472
     - 0
     - 31,420 to 33,220
   * - ``overrun``
     - 1,987
     - 25
     - 1,984
     - 0
     - 16,936 to 18,736
   * - ``core_reset``
     - 3,602
     - 49
     - 3,472
     - 0
     - 19,225 to 22,622
   * - ``apb_reset``
     - 2,480
     - 50
     - 2,480
     - 0
     - 21,156 to 24,705
   * - ``relink``
     - 2,976
     - 54
     - 2,976
     - 248
     - 21,136 to 25,024
   * - ``bist``
     - 2,372
     - 85
     - 2,232
     - 744
     - 14,568 to 84,528
   * - ``access``
     - 32,984
     - 1,067
     - 32,984
     - 0
     - 144,912 to 221,736
   * - ``cancel``
     - 2,976
     - 12
     - 2,976
     - 0
     - 16,400 to 17,264
   * - ``bist_fault``
     - 0
     - 39
     - 0
     - 0
     - 412 to 418,180

The upper bounds assume every transfer at its slowest and every poll at its
limit. At about 10 ``apb_clk`` cycles a transfer, ``access`` takes about
165,000 cycles, most of them in the 32,768-sample epoch and the 1,024 code
transfers.

Design review cases
-------------------

.. list-table::
   :header-rows: 1

   * - id
     - run
     - how it is shown
   * - R1
     - ``cancel``
     - Prompt at tap 10 with 3.25 samples per chip. The residual matches the
       model, and the power falls by the link's power.
   * - R2
     - ``access``, ``bist``
     - The first access to each link page after reset completes. BIST
       starts from reset and finishes.
   * - R3
     - ``access``
     - All 256 words of one code memory written and read back through
       ``MEM_ADDR``, ``MEM_LO`` and ``MEM_HI``.
   * - R4
     - every run
     - Bit-exact residuals. In ``cancel`` a single link's power falls by the
       expected amount.
   * - R5
     - ``gaps``
     - A pause at a block boundary, a short spacing after a block's last
       sample and random spacing, with cancellation on.
   * - R6
     - ``apb_reset``
     - A write and read-back in the first cycles after an APB reset that cut
       a link bus write.
   * - R7
     - ``relink``
     - A strong link disabled and enabled again mid-block, the rest checked
       exactly.
   * - R8
     - ``bist``
     - BIST started mid-block with samples flowing. The wrapper assertions
       run in the same run.
   * - R9 to R12
     - none
     - Floorplan and placement checks, outside the bench.
   * - R13
     - ``cancel``, ``loop``
     - An APB rate write mid-block, and loop updates landing mid-block, with
       cancellation on.
   * - C1
     - ``access``
     - Amplitude 600 over 32,768 samples. The prompt tap's in-phase dump is
       about 18.2 million, which would be 2.3 x 10^9 without the 7-bit
       rounding of the tap input and overflow 32 bits. At the input's full
       scale (2,873 a sample) an epoch of up to 747,000 samples fits.
   * - C2
     - ``core_reset``
     - Core reset in mid-traffic, code words read back, and the links
       restarted on the surviving codes.
   * - C3
     - ``apb_reset``
     - The cut write carries the register's present value, so both permitted
       outcomes leave it unchanged. A write with a changed address or data
       would show in the residuals or in the reads that follow.
   * - C4
     - ``bist``
     - BIST started at position 100 of a block. The section after the marker
       starts on a whole clean block.
   * - R15
     - ``gap_phases``
     - The last sample of a block reaches every cancelling link in each of
       the four phases of its slot counter, and every residual matches the
       model. See the next section.

Slot phases
-----------

The wipe-off and the block sum run from the accepted sample, and the rebuild
from the replay timer. Neither may follow the free-running slot counter of
``link_ctrl``, which serves only the SRAM clients (design review, R15). At
the full rate every sample of a link meets its counter in the same phase, so
the twelve bench runs reach other phases only where a gap or an APB transfer
happens to move them.

The case ``gap_phases`` moves them on purpose. Four links are loaded and
started with cancellation on, and 8 blocks follow at the full rate with
noise sigma 200. The sample before the last sample of block b is followed
by b mod 4 extra cycles, so the last sample of block b comes 0 to 3 cycles
late. The extra cycles add up from block to block.

.. list-table::
   :header-rows: 1

   * - link
     - code, chips
     - chip per sample
     - Doppler, turn per sample
     - amplitude
     - prompt
     - power in
     - power out
   * - 0
     - 124
     - 0.5
     - 1.5e-4
     - 450
     - 3
     - 429,561
     - 245,788
   * - 1
     - 255
     - 0.49
     - -2.0e-4
     - 300
     - 5
     - 245,788
     - 152,440
   * - 2
     - 124
     - 0.5
     - 2.5e-4
     - 220
     - 8
     - 152,440
     - 104,561
   * - 3
     - 190
     - 0.51
     - -1.0e-4
     - 160
     - 2
     - 104,561
     - 80,524

The powers are the model's means over the 8 blocks, and the generator
asserts that every link lowers the power. The run has 1,984 samples, 46 APB
transfers and 1,984 residual lines with no ``x``, in 12,716 to 16,028
``clk`` cycles.

The phases were measured once with a Verilator wrapper around the locked
testbench, on the RTL of the release 1.1 change. It printed
``dut.u_linkK.u_ctrl.slot`` in the cycle in which ``take`` is high at
position 247 of each link. The wrapper is not kept, because the sign-off
testbench may not reach inside the design. Links 1 to 3 receive the
residual stream of the stage before them, in which each block leaves at
the full rate, so their phases move by whole blocks.

.. list-table:: Slot counter at the last sample of each block
   :header-rows: 1

   * - link
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 2
     - 3
     - 1
     - 0
     - 0
     - 1
     - 3
     - 2
   * - 1
     - 2
     - 3
     - 1
     - 0
     - 0
     - 1
     - 3
     - 2
   * - 2
     - 0
     - 1
     - 3
     - 2
     - 2
     - 3
     - 1
     - 0
   * - 3
     - 1
     - 2
     - 0
     - 3
     - 3
     - 0
     - 2
     - 1

Every link meets all four phases in blocks 0 to 3 and again in blocks 4
to 7, with ``keep`` high at each of these samples.

Case check
~~~~~~~~~~

The sign-off bench check runs the twelve plusargs of the design file and no
more, so ``gap_phases`` cannot be a thirteenth bench run. It is run by our
own check instead:

.. code-block:: sh

   make check-cases CHECKS_DIR=build/checks

``scripts/check_cases.py`` builds the locked testbench with Verilator on the
RTL of ``designs/dinard_corr.json``, with ``tb/sram_faults.sv``, the SRAM
models and the clock gate cells, as the clock-gate check does. It runs every
case in ``tests/cases`` that is not a plusarg of the design file, at
``+period_ns=7.518``. A run fails when its last verdict is not ``BENCH
PASS``, when any verdict is ``BENCH FAIL``, when it prints no verdict, and
on a failed assertion or a Verilator error. The check also fails on a build
failure, a case without its ``.stim`` or ``.res``, and when no such case is
left. Each failed run prints ``FAIL NAME:`` with its reason. The check is
part of ``make own-checks`` and of ``make ci``, and takes about 25 s.

Both sign-off configurations name ``gap_phases`` as an extra testbench of
the same files, so that coverage and mutants count it. The sign-off bench
check does not run an extra testbench, and a release run does not count it
for coverage and mutants, so at a release ``gap_phases`` is held only by
``make check-cases``.

Slot schedule fault
~~~~~~~~~~~~~~~~~~~

``tests/faults/slot_schedule.patch`` is a fault of the partition's sign-off
configuration. It runs the wipe-off pair and the block sum in the slot cycle
that the block's first sample set, so a sample that comes late waits up to
three cycles for it. The replay timer still counts from the accepted last
sample. This is the first outcome of R15, with ``BQ`` complete at E+7 and
the amplitude latched at E+5. The rebuild products stay on the replay timer,
so the bound assertions do not fire and only the residuals show it.

.. code-block:: sh

   signoff run signoff/corr_link.toml --only faults --out build/faults

The fault passed (``the command exited with 2 and printed 'FAIL
gap_phases'``). On the patched RTL ``gap_phases`` gives 1,488 residual
mismatches, which are the 248 samples of each of the six blocks of link 0
with 1 to 3 extra cycles. The fault keeps the phase of each block's first
sample, so links 1 to 3, whose blocks arrive without a gap inside, are not
disturbed by it.

We also ran the twelve bench runs on the patched RTL, with the same
Verilator build. Four of them catch the fault as well, because a pause or
an APB transfer inside a block moves the phase there:

.. list-table::
   :header-rows: 1

   * - run
     - result on the patched RTL
   * - ``gaps``
     - 3,368 residual mismatches
   * - ``relink``
     - 225 residual mismatches
   * - ``access``
     - 260 errors, 248 of them residual mismatches
   * - ``cancel``
     - 248 residual mismatches
   * - ``workload``, ``idle``, ``loop``, ``overrun``, ``core_reset``,
       ``apb_reset``, ``bist``, ``bist_fault``
     - ``BENCH PASS``

The sign-off bench check is therefore expected to fail on the patch too,
but we did not run it on the patched RTL. The fault's entry judges
``make check-cases`` alone.

Adding the case left every committed case file as it was, and ``signoff
lock`` passed with 0 of 28 locked files changed. Not run for this change:

- gate-level simulation of ``gap_phases``;
- a variant of the fault in which the replay waits for the slot counter,
  which is the second outcome of R15 (subtraction at E+13);
- a fault that ties the schedule to one fixed phase of the counter instead
  of the phase of the block's first sample.

RTL defect tests
----------------

Four defects of the release 1.1 RTL were mended in commit e2bf771 (see the
design plan, RTL freeze). Each has a test that fails on the RTL before the
mend and passes after it, and a fault in ``tests/faults`` that puts the old
lines back into a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - before the mend
   * - core reset reaches the APB slave's state flops, ``req`` and the
       held-word enables with no ``apb_clk`` flop between
     - sign-off's crossing check, with the core-up synchronizer's reset
       entry at three stages
     - ``stage 2 of 3 (u_regs.u_core_sync.sync) must feed one flip-flop of
       its own clock and nothing else, and feeds
       u_regs.u_slave.hold_addr[0] ... and 79 more``
   * - ``CANCEL`` rise written in the cycle of a block's first sample
     - ``make check-cancel-rise``
     - ``FAIL offset 0: no restart at block 3 or 4, every dump from block 2
       to 6 written``
   * - ``CODE_LEN`` write meeting a word crossing of the replay NCO
     - case ``length_switch``
     - ``residual mismatch at res line 2732: expected 008f64, got 28c14c``
   * - held low half of the memory window without a reset
     - case ``memory_reset``
     - ``read of 184 returned a4ac9c18, expected 00000000`` (stim line 59)

The crossing check ran on the release 1.1 top's floorplan database. The
other three ran on a clone of the commit before e2bf771 with the new tests
copied in.

Core reset at the APB slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released bench cannot show this defect in RTL simulation. Without
delays every flop of the slave sees the cleared synchronizer at the same
edge, so the split that the mend removes cannot occur, and ``core_reset``
passes on the old RTL. The bench cannot cut a write by a core reset either,
only a read (``RC``). So the fault ``core_up_skew.patch`` models the split:
``req`` sees a fall of ``core_up`` one ``apb_clk`` edge after the state
flops. The refused transfer then stays requested, the core makes it after
its reset and holds its acknowledge, and the next transfer never completes.
The ``RC`` of ``core_reset`` hangs in this way, so sign-off's bench check
fails with the fault applied (sign-off's faults check, top level).

CANCEL rise
~~~~~~~~~~~

The bench runs each APB transfer to its end before the next sample, so it
cannot land a write in a chosen cycle against a block start.
``tests/own/cancel_rise_tb.sv`` is a partition testbench (Icarus) that
loads a 124-chip code at half a chip per sample, so that every block start
carries a marker, and lands the link bus write of ``LCTRL`` = 3 at offsets
-4 to +4 cycles from ``first_taken`` of block 3. For every offset it
checks:

- exactly one block start from block 2 on writes no dump word, and it is
  block 3 or block 4
- every other block start writes 12 words and gives one ``ep_done``, and the
  dump bank keeps alternating
- ``rg_valid`` counts 248 for every whole block from the restart block on
  and 0 before, so block 3 is regenerated only if it is the restart block
- ``EPOCHS`` reads 4, the number of ``ep_done`` pulses seen

A write that lands before ``first_taken`` must restart at block 3 and one
after it at block 4, which is stricter than the rule. Only offset 0 may give
either. The test reads ``lctrl_write``, ``cap_wdata`` and ``first_taken``
to confirm the landing cycle and the dump memory's write strobe to count
words, so it runs on RTL only. The regenerated values and the dumped sums
are not compared with a reference, and ``LOOP_EN`` is not covered, since
the loop engine is at the top. ``make check-cancel-rise-negative`` applies
``cancel_rise.patch`` and expects the offset 0 failure.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - checked
   * - ``memory_reset``
     - On every link, ``MEM_ADDR`` = 7, a ``MEM_HI`` write with no
       ``MEM_LO`` write before it, ``MEM_ADDR`` = 7 again, then reads of
       ``MEM_LO`` and ``MEM_HI``. The sequence runs after power-up, after a
       core reset, and after ``MEM_LO`` writes to every link followed by a
       core reset.
     - ``MEM_LO`` reads 0 every time, and ``MEM_ADDR`` reads 0 after the
       reset.
   * - ``length_switch``
     - Link 0 alone with cancellation on, prompt tap 0, 0.5 chip per sample,
       amplitude 400 and noise sigma 150, 14 blocks. A 725-chip length up
       to block 6 puts block 11 on chip 639 with fraction 0, the last chip
       of word 9, and ``LEN_M1`` is 1000 from block 6. In a pause before
       block 11 ``LEN_M1`` is set to 670. Two samples later the link stands
       on chip 640, and ``LEN_M1`` is set to 668 in a second pause.
     - Every residual, ``CODE_PHASE`` and dump bank 1.

In ``length_switch`` chip 640 is -1 and the first chip of every other code
word is +1, so a stale word in place of word 10 always gives the wrong chip.
The generator asserts that block 11 starts on chips 639, 639 and 640 and
that the signal follows the tracked chips. On the old RTL only residual
sample 2 of block 11 differs. The power-up part of ``memory_reset`` passes
on the old RTL, because Verilator starts every register at 0. With
``+verilator+rand+reset+2`` the old RTL fails at stim line 6.

Both cases run under ``make check-cases``, and the faults
``length_crossing.patch`` and ``memory_hold_reset.patch`` are held by
sign-off's faults check at partition level. Coverage and mutants run both
cases through benches of their own at both levels, as they run
``gap_phases``. The fault ``cancel_rise.patch`` is held there too, with
``make check-cancel-rise`` as its test.

Coverage and mutants
--------------------

Both levels are measured with this one testbench by the sign-off coverage
and mutant checks. The partition is measured where it stands in the top,
so its mutants are drawn in ``corr_link`` and must show at the top's ports.

.. list-table:: Sign-off results as the stimulus grew
   :header-rows: 1

   * - level
     - cases
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``dinard_corr``
     - before
     - 99.1 %
     - 97.3 %
     - 25 of 30
     - 12 of 20
   * - ``dinard_corr``
     - after
     - 99.8 %
     - 99.5 %
     - 30 of 30
     - 16 of 20
   * - ``dinard_corr``
     - memory faults
     - 99.8 %
     - 99.5 %
     - 30 of 30
     - 17 of 20
   * - ``dinard_corr``
     - clock gates
     - 99.8 %
     - 99.3 %
     - 28 of 30
     - 17 of 20
   * - ``dinard_corr``
     - final reads
     - 99.8 %
     - 99.3 %
     - 29 of 30
     - 18 of 20
   * - ``dinard_corr``
     - slot phases
     - 99.8 %
     - 99.4 %
     - 29 of 30
     - 18 of 20
   * - ``dinard_corr``
     - registered selects
     - 99.8 %
     - 99.4 %
     - 29 of 30
     - 18 of 20
   * - ``corr_link``
     - before
     - 98.9 %
     - 97.7 %
     - 21 of 30
     - 17 of 20
   * - ``corr_link``
     - after
     - 100 %
     - 100 %
     - 23 of 30
     - 17 of 20
   * - ``corr_link``
     - memory faults
     - 100 %
     - 100 %
     - 27 of 30
     - 18 of 20
   * - ``corr_link``
     - clock gates
     - 100 %
     - 99.7 %
     - 27 of 30
     - 18 of 20
   * - ``corr_link``
     - final reads
     - 100 %
     - 99.7 %
     - 27 of 30
     - 18 of 20
   * - ``corr_link``
     - slot phases
     - 100 %
     - 99.7 %
     - 27 of 30
     - 18 of 20
   * - ``corr_link``
     - registered selects
     - 100 %
     - 99.7 %
     - 27 of 30
     - 18 of 20

The bars are 90 % of lines and branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic, and both levels meet them. The memory faults
catch the partition's BIST fail flags, the fail flag not cleared at a start
and the code memory engines that make no reads. The BIST port rules of the
models catch ``A_BIST_MEN`` and a dump engine read enable stuck at 1,
``bist_en`` falling with the last access, and a delay-line engine whose
``bist_men`` never falls. A change of the loop engine's RTL moved one
control mutant of the top's draw, so that figure is not a like-for-like
comparison.

The clock gates of the register file and the stages, and the registered
write strobes, changed the RTL and with it both draws. The rows from
"clock gates" on are measured on that RTL. The final reads of ``idle``
and the lock threshold of link 1 in ``loop`` catch a ``LOCK_THR`` strobe
that fires on every other access and a ``LOCKED`` that no longer
compares.

The "slot phases" rows are measured on the RTL of the release 1.1 change,
with ``gap_phases`` as an extra testbench. Sign-off prints the same figures
for the twelve bench runs alone, so the case adds no line, branch or mutant
to either level. It guards a timing that only a gap inside a block
shows. Every survivor of both draws falls in a group of the table below.
The "registered selects" rows are the release 1.1 build's whole runs, on
the RTL with the shared multipliers' registered operand selects and the
stage assertions that arm after four edges of reset; the survivors are
those of the rows above.

Exclusions, each with its reason, stand in the sign-off configurations of
both levels. They cover the 16-bit clamps of the stages and of the rebuilt
sample, the 20-bit clamp of the amplitude, the unused March state code and
the partition's register decode for addresses 5 to 7. The March fail flag
is reached by ``bist_fault`` and needs no exclusion.

Three branches of the loop engine stay open at the top: the late word
arriving before the sequencer waits for it, the wait for that word, and the
wait for the previous link's rate writes. Each needs another access on the
link bus during an update, which the cases do not time. At both levels the
restart of the idle count ahead of the ``sram_1p`` assertion stays open,
because every reset sequence leaves a memory idle for its first four
cycles.

The mutants that survive are listed below. None of them changes a
residual, a register value or an APB response that the interface note
defines for a permitted use.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - level
     - mutant
     - why no case catches it
   * - both
     - root gate held open (enable or test enable stuck at 1, BIST
       ``active`` stuck at 1, ``gate_want`` stuck at 1)
     - The gate saves power only. The registers that a closed gate would
       hold while the link is idle (slot counter, block position, active
       rates) are waited out or reloaded when the link starts.
   * - ``dinard_corr``
     - ``read_wait`` stuck at 0 in ``gate_want``
     - The gate closes one cycle early after a memory read, so the
       partition's ``lb_ack`` stays high for a second cycle. The top's
       arbiter has already taken the acknowledge and is idle in that
       cycle.
   * - ``dinard_corr``
     - bit 4 of the loop engine's early tap (``start_tap - 5'd1``) stuck
       at 0
     - Bit 4 of p-1 is set only for a prompt of 0 or of 17 and above. A
       closed loop must use a prompt of 1 to ``TAPS``-2, which the model
       enforces. At a prompt of 0 both words (31 and 15 of the bank) are
       never written by a tap.
   * - ``corr_link``
     - tracking code NCO taking side 1 at a load
     - Equivalent. A load clears both valid bits, and the prefetch fills the
       word registers relative to ``side``, so the NCO is the same with its
       two word registers exchanged.
   * - ``corr_link``
     - dump engine ``done`` inverted while it runs
     - Equivalent. The partition's ``bist_done`` is the AND of both
       engines' levels, both engines start together, and the code memory's
       engine (256 words against 64) is still busy whenever the dump
       engine's level toggles.

The first two groups show only inside the top. Whether a gate is closed
cannot be seen at the top's ports, and the sign-off testbench may not
reach inside the design.

Model rules
-----------

The model applies the rules of these sections:

- design plan: Code NCO, Taps and dumps, Link start and stop, Regenerator,
  Loop engine and Memory BIST;
- interface note: APB slave, Resets, Timing, Link page, Memory windows,
  Collisions and Link bus.

Where the model is narrower than the design, it refuses the case instead of
predicting it, and the streams avoid it:

- reads of memory words never written since power-up;
- a cancel-on whose block start finds an epoch marker in the chip line;
- a ``PROMPT`` of ``TAPS`` or above, and one outside 1 to ``TAPS``-2 on a
  link whose loop is closed;
- a ``CODE_LEN`` write while samples reach a running link;
- samples or memory reads while a memory fault is set.

The model ends the wait of a loop update at the block start that takes it,
not at the acknowledge of its ``CODE_RATE`` write, so its ``LOOP_LATE``
window is longer than that of the RTL. The streams set no ``LOOP_LATE``.
``LSTAT.REGEN`` is not predicted and is masked in every read.

Not checked
-----------

- ``LOOP_LATE`` and a cancel-on with a marker in the chip line are modelled
  but not exercised.
- Clock gates. No check shows that a gate is closed where the plan says
  it must be, or that the partition's ``lb_ack`` is a one-cycle pulse.
- ``LSTAT.REGEN``.
- Dump reads of a bank being written and code loads into an enabled link,
  where the interface note leaves the order free.
- ``RES_COUNT`` after a BIST started with residuals in flight.
- Memory faults other than one stuck-at cell in one macro at a time.
- ``PROMPT`` values of ``TAPS`` and above.
