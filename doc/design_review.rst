Dinard-CORR design review
=========================

The plan was checked against the specification's targets by working concrete
cases through it, and only faults that a case could show are listed. Every
fault below is fixed in the plan, except R10, which the specification's own
targets do not allow to be fixed.

R14 and R15 come from the review of the release 1.1 change (shared
multipliers in the wipe-off and the rebuild, the top's scan order by
clock-gate group, fanout trees fixed at their cause, and ECO rounds moved
into the stages whose causes they fixed). No fault was shown in the scan
order, the fanout fixes, the ECO rounds or idle power.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the prompt tap at p = 10, tap p sums against ``c(j-p)`` while the
       replay rebuilt ``c(j)``. The replica is uncorrelated and the
       subtraction adds power.
     - high
     - The saved block-start state includes the tap chip line, and the
       replayed chips pass through their own ``TAPS``-stage line with the
       same tap select.
     - bench ``cancel`` (p = 10)
   * - R2
     - After reset every link is gated, so the registers that capture
       ``lb_*`` and ``bist_start`` get no clock. The first APB write to a
       link hangs and partition BIST never starts.
     - high
     - An always-on group ahead of the root gate.
     - bench ``access`` (first access to each link after reset), bench
       ``bist`` (started from reset)
   * - R3
     - The memory windows need 10 KB, and the APB map has 4 KB.
     - high
     - Indirect access through address and data registers in each link page.
     - bench ``access`` (every word of one code memory)
   * - R4
     - A 100 LSB link was rebuilt about 16,000 times too large and ``rg``
       saturated. Stage 3 rounded a chain word that carried no scale.
     - high
     - One constant scale of 1/(248 x 127 x 127). Stage 3 saturates only, and
       the plan gives every binary point.
     - bit-exact residuals in every bench run, bench ``cancel``
   * - R5
     - With delay-line reads driven by accepted samples, samples six cycles
       apart or a pause after a block's last sample put the subtraction
       beyond 11 cycles.
     - high
     - A release timer starts at a fixed cycle after a block's last sample
       and then releases one sample per slot.
     - assertions of the bound in ``cancel_stage`` and of the ``rg`` timing
       in ``corr_link``, bench ``gaps``
   * - R6
     - After an APB reset alone the core finished an old access, and its
       acknowledge completed the next write, which was never made.
     - high
     - The core returns a busy level whose synchronizer resets to busy. A
       request is raised only when busy is low.
     - bench ``apb_reset``
   * - R7
     - A link enabled again mid-block subtracted a block rebuilt from a
       partial sum and stale replay state. Its first dump drove a wrong loop
       update.
     - medium
     - Accumulators clear on enable and on cancel-on, ``rg_valid`` stays low
       until a whole block is summed, and the first dump is suppressed.
     - bench ``relink``
   * - R8
     - Switching an SRAM between its functional and BIST ports made accesses
       next to an ``A_BIST_EN`` change, which the kit forbids and which
       neither sign-off nor the macro model detects.
     - medium
     - The engine drains the slot pipeline and holds the enables low for one
       cycle on each side of the change.
     - assertion in ``sram_1p``, bench ``bist`` on RTL and netlists
   * - R9
     - About 194 partition pins at 5 um need 965 um on an edge of about
       906 um.
     - high
     - Pins alternate between Metal2 and Metal4, at least four tracks apart
       on their own layer.
     - ``scripts/check_floorplan.tcl``
   * - R10
     - Square partitions in two rows of two around a horizontal spine always
       give a die taller than wide, never 2:1.
     - high
     - None, because the specification's targets conflict. The compact outline is kept
       and the aspect is listed as unmet.
     - ``scripts/check_floorplan_top.tcl`` reports the aspect
   * - R11
     - The side ignored the 28 to 36% growth after synthesis, so a
       partition sized at 54% would end near 65% placed.
     - medium
     - Side from the synthesized area x 1.32 plus the macros, corrected once
       from the first full pass.
     - utilization check in ``scripts/check_floorplan.tcl``
   * - R12
     - On a 1,870 um die the four delay lines left 203 um for halos that need
       320 um, and 200 um strips would be 80% full.
     - medium
     - Spine height for 50% strip utilization (about 500 um), 80 um between
       delay lines.
     - placement and global route of the top with no overflow
   * - R13
     - A rate written mid-block made the replay rebuild part of the block at
       the wrong carrier or code rate.
     - medium
     - Rate writes take effect at the next block start.
     - bench ``cancel`` (rate write mid-block)
   * - C1
     - A strong link (amplitude 600) on the longest code (16,384 chips at
       0.5 chip per sample) sums 600 x 127 x 32,768 in one epoch. That
       exceeds 2^31, and the wrapped prompt inverts the Costas error.
     - high
     - Taps take the wipe-off product rounded by 7 bits, and the block
       accumulator keeps full precision. An epoch at full scale may then last
       about 747,000 samples.
     - bench ``access`` (one whole 32,768-sample epoch of a strong link,
       dumps read back)
   * - C2
     - An asynchronous core reset can move the address and enables inside
       the SRAM's setup and hold window and corrupt the code memories, which
       must survive it.
     - medium
     - The assertion is synchronized too. SRAM enables are held low first
       and the logic is reset two cycles later.
     - bench ``core_reset`` (codes read back and used again), static timing
       of the reset path
   * - C3
     - An APB reset changed the address and data of an access that the core
       was still executing.
     - medium
     - The held address, write data and direction registers have no reset
       and load only while the synchronized busy is low.
     - bench ``apb_reset``
   * - C4
     - BIST started during sample traffic left the chain with false or
       misaligned blocks.
     - medium
     - After BIST the block counter, pointers, buffers and release timers
       restart as after core reset, and the next sample is marked first.
     - bench ``bist`` (started mid-block)
   * - G1
     - A write to CAR_GAIN followed at once by a read of it. The write now
       takes effect one cycle after its decode, from a registered strobe.
     - medium
     - None needed. The acknowledge, its fall and the next request each
       pass a two-flop synchronizer, so the next decode comes at least three
       core cycles later.
     - bench ``idle`` (every register written is read back after the
       later writes), ``apb_reset`` (write and read-back at once)
   * - G2
     - BIST started mid-block must restart the block counter and write
       pointer of every stage, whose clock is now gated by the sample valid.
     - high
     - The input gate also opens on restart.
     - bench ``bist`` (started mid-block), clock-gate check
   * - G3
     - A link disabled mid-block leaves its last regenerated sample in a
       register whose clock no longer runs.
     - medium
     - The valid flag stays on the free clock and is cleared, and the
       subtraction uses zero without it.
     - bench ``relink`` (link 0 disabled mid-block), clock-gate check
       (the gate stays closed while its link is disabled)
   * - G4
     - Scan shift with every link disabled and no samples would stop at the
       new gates.
     - high
     - Every new gate takes ``scan_en | test_mode`` as its test enable.
     - scan shift of every chain on the final netlists
   * - G5
     - A loop engine request and a register file request for the same link
       in one cycle. The bus capture registers load only on the gated edge
       at the start of an access.
     - medium
     - The gate opens on the start, and the capture keeps the arbiter's
       order (loop read, loop write, register file).
     - bench ``loop`` and ``access``, clock-gate check (the gate opens
       exactly on the edge that starts an access)
   * - G6
     - A select register of the shared multipliers that is not at the
       second product's operands in a cycle in which that product loads,
       or not at the first product's in a cycle in which the first loads.
       The select now changes on the sample load and the replay carrier
       step instead of following the product enables.
     - high
     - Each select is set by the enable that precedes the second product
       and cleared on the edge that brings the next first product's operands
       (the input register's load, the replay carrier step), so it equals
       the old select in every loading cycle.
     - every bench case (residuals and regenerated samples checked against
       the model), ``gap_phases`` (a gap in each phase of the slot
       counter), the sign-off fault that ties the schedule to the slot
       counter
   * - R14
     - Pairing the shared multipliers' products by the operand that is
       ready first gives (I cos, Q cos) and then (Q sin, I sin), because the
       table word and both sample halves arrive together. ``AI`` and ``AQ``
       then both land at E+6, the rebuild runs at E+7 and E+8, and sample 0
       is subtracted at E+11 with no margin. The old bound assertion
       (capture before 11 cycles) still passes, and the bench checks values,
       not cycles.
     - medium
     - The wipe-off pairs by result word (``wI`` first) and the rebuild by
       amplitude half (``AI`` first), which puts the subtraction at E+10.
       The replay table word is held to the second product. The assertions
       in ``corr_link`` and ``cancel_stage`` hold the capture to E+9.
     - both assertions in every bench run, the cancellation timing tables
       of the plan
   * - R15
     - A schedule tied to the free-running slot counter breaks after a gap.
       A one-cycle gap before a block's last sample moves E against the
       counter, so the first wipe-off pair waits to E+4 and ``BQ`` completes
       at E+7, while both release timers latch the amplitude at E+5. All 248
       regenerated samples of the block are wrong, or, if the replay waits,
       the subtraction comes at E+13.
     - high
     - The wipe-off multiplies at E+1 and E+2 of each accepted sample on the
       tap adds' enables, and the rebuild at E+4q+6 and E+4q+7 on the
       release timer. The slot counter stays with the SRAM clients.
     - case ``gap_phases`` (a gap before a block's last sample in each of
       the four phases of the slot counter, residual checked against the
       model, assertions on), run by ``make check-cases``, and the
       sign-off fault that ties the schedule to the slot counter
