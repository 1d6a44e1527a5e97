Design review
=============

The plan was reviewed before design work by reading it against the
requirements in ordinary operation, at limits, errors and mode changes, and
against its budgets. A second reading of the plan added cases S1 to S3. Each
row gives the failing case, its severity, the fix now in the plan and the
test or run that covers it. Test names are runs of the testbench
(``+test=NAME``) or flow runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - The core copied the registers on a toggled update flag. After an even
       number of ring writes a core reset alone left the core on reset values
       while the ring read back "enabled", and a ring reset alone left the
       core on the old set. A copy enabled from a reset synchronizer could
       also tear against a ring write.
     - After its reset the core asks for a full copy by a synchronized level,
       answered by a toggle between frames. The ring node toggles once when
       its own reset ends. Every copy is enabled from the synchronized flag.
     - ``core_reset``, ``ring_reset``
   * - R2
     - high
     - Counting samples from the enable rotated the eight sets after a halt
       and re-enable. One missing or extra ``adc_valid``, or a stalled packer,
       shifted every later window by 64 symbols.
     - Set and symbol base come from the sample's place after the 33-cycle
       interval and the symbol count. Sample timing runs from the core reset,
       predicts arrivals and drops the lock on any departure. The history
       advances every cycle.
     - ``limits``, ``phases``
   * - R3
     - high
     - With ``rst_n`` low a ring status read or coefficient write got no
       acknowledge, the ring sent stale data, and the core executed the
       pending write when its reset ended.
     - A synchronized core-ready level, status NOT_READY, a fixed response
       slot, and requests taken only after being seen low since the core
       reset.
     - ``core_reset``, ``registers``
   * - R4
     - high
     - With the multipliers in the canceller channels the channels would be
       about 76% dense while the spine sat near 35%.
     - Back-to-back SRAMs abut, Metal5 straps stay out of the channels, and
       each cell is placed by region. Logic that would join two channels of
       one column sits in the spine. Pin-bound logic alone would leave the
       canceller channels near 10% and the spine near 89%, so each
       canceller's multipliers and adder tree stay in its own channel where
       their connections allow.
     - channel and spine density by scripts/utilization.tcl, held by the floorplan check in CI: canceller channels 0.67, history channels 0.26 (sized for their wires, runs/global_route_history_channel.rst), spine 0.53 after global placement, and 0.83, 0.37 and 0.68 after repair (runs/routed_base.rst)
   * - R5
     - medium
     - A pass started after sample k-1 gave the estimate at about t(k)+8 and
       a latency of 14 to 15 cycles.
     - Each pass starts 36 cycles before the predicted arrival, so the
       estimate is ready at the arrival.
     - ``workload`` at D = 48 (FIGURE adc_to_decision_cycles: 8 cycles, bench run of sign-off)
   * - R6
     - medium
     - D changed while errors were in flight, and pass k+8 paired an error
       formed with the old D with symbols 100 positions away.
     - D and the enables are held for a whole pass, each error carries its D,
       and a mismatched update is skipped.
     - ``offsets``, with the RTL assertion that each update's window is its error's
   * - R7
     - medium
     - Nothing cleared the coefficient SRAMs, and after a core reset at
       D = 600 the first samples used symbols from before the reset.
     - A clear of every coefficient word after the core reset, and an
       estimate only once the history holds the whole window.
     - ``core_reset`` at D = 600, and the four-state check in tests/
   * - R8
     - medium
     - With the SRAM clock 0.5 ns early, slow-corner hold on DIN and ADDR was
       about 0.2 ns short on some 600 pins.
     - SRAM clocks about 0.8 ns early at the slow corner, and a delay cell per
       driven SRAM input budgeted in the channels.
     - scripts/clock_report.tcl after the tree: SRAM clock pins 0.73 to 0.84 ns before the register mean at the slow corner; sign-off's hold at every corner on the routed design, where no SRAM input is among the hold misses (runs/routed_base.rst)
   * - R9
     - medium
     - The stock utilization counts the SRAMs, so the same outline reads 76%
       there and sizing by it gives a die 46% larger.
     - The flow sets die and core from the plan's formula and reports both
       figures.
     - scripts/utilization.tcl beside sign-off's utilisation_pct: 0.520 at the floorplan and 0.526 after global placement by the plan's formula, 0.732 with the SRAMs (README)
   * - R10
     - medium
     - Both history windows through port B needed all 32 slots in 48 of 64
       cases.
     - The window 513 symbols back is read on port A in the three slots of
       four that its writes leave free.
     - ``limits`` at both delay limits, with the RTL assertions on history reads and SRAM addresses
   * - R11
     - medium
     - About 250 tied SRAM pins per SRAM got one tie cell each, about 3,000
       cells.
     - Tie cells are shared up to the fanout limit of 8.
     - tie count in the ties report of each flow run: 749 tie cells for 5,872 tied pins in run B of runs/routed_base.rst
   * - R12
     - low
     - The latency table stopped at the decision register, one edge short.
     - The table counts to the edge at which ``dec_valid`` is sampled.
     - as R5
   * - S1
     - high
     - The canceller adapted only on the slicer error. From zero taps with
       the far end silent, an echo of 3.0 gives no error and one of 2.6 an
       error of the wrong sign, so LMS stalls once the echo spreads over more
       than a level.
     - A per-pair training mode in which the canceller adapts on the residual
       and FFE adaptation is frozen.
     - ``workload`` (training from zero taps)
   * - S2
     - high
     - Taps preloaded over the ring after a core reset were erased by the
       cold first pass of each set.
     - The cold pass is replaced by a clear of all coefficient words after
       the core reset, before any pass or ring access. Nothing else clears
       taps.
     - ``core_reset`` (taps preloaded after the reset)
   * - S3
     - high
     - After a halt, or a lock loss, an old error of the same D was applied
       to the symbols 513 back, which belonged to another sample.
     - Each error carries a valid bit, cleared when its set's sample passes
       without an estimate and on every lock loss.
     - ``limits``, ``phases`` (bit-exact over each re-enable)

Cases from sign-off
-------------------

The first whole sign-off run of the routed base gave cases that the plan had
not foreseen. They are read and fixed in the same way, and each names its
test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - high
     - The pass schedule (``pass_set``, and through it ``pass_word0`` and the
       stored error of the set) went from the sample timing in the spine to
       all four canceller channels within one cycle, across about 1.2 mm.
       Sign-off's slow corner missed setup by 1.672 ns on ``pass_set`` to
       ``u_cancelN.read_word``, and by 0.771 ns on the pair's delay to the
       history streams' first word.
     - The sample timing issues each pass a cycle ahead of its start, and
       each canceller starts it from its own register stage, which also takes
       the pair's configuration in that cycle. The history streams form the
       window start in the issue cycle from the same base and delay. A lock
       loss in the cycle between issue and start cancels the pass, as before.
     - every bench run with the RTL assertions that the error state looked
       up ahead of a pass is the state at its start and that a pass starts
       only while locked; ``limits`` drives a sample 26 cycles after another,
       ``offsets`` configuration writes at every cycle offset; the slow-corner
       setup of runs/closure_base.rst

   * - C2
     - high
     - The FFE update added e(k) r(k - i) to each tap, with e(k) = y(k) -
       128 L(d(k)), which climbs the error's gradient instead of descending
       it. The bench's channel has no intersymbol interference and its far
       end runs for 512 samples, so the taps barely moved and the fault did
       not show; a bit-exact model with the same sign could not find it. A
       model of the plan on a channel with post-cursors of 1/32 and 1/16
       saturated every tap within 50,000 samples.
     - The update subtracts the rounded product, in the plan, the model and
       the RTL.
     - ``+test=workload``, whose last phase gives each pair post-cursors of
       up to 0.08 and adapts the FFE for 1,500 samples: error power must fall
       by 4 or more (8.7 to 11.9 dB seen) and every tap must end within 320
       of the channel's inverse. With the old sign in the RTL and the model
       the run fails with 28 errors (error power rises on every pair)

   * - C3
     - medium
     - Final revision only, from its layout at global route: the estimate was
       completed around the estimate register with a 20-bit carry chain on
       each side, mapped as ripple adders. With the canceller channels fuller
       than in the base, both sides missed setup (runs L and M of
       runs/closure_final.rst: -0.743 ns from ``acc_carry`` to ``est_hold``
       and -0.854 ns from ``est_hold`` to ``estimate_q``).
     - The final revision splits the sum at bit 14: the lower 14 bits are
       added before the register, the upper 13 bits of both carry-save rows
       and the carry after it, then saturated (the plan, the canceller's
       schedule). The value is the same; the base is unchanged.
     - every bench run (decisions bit for bit against the model, whose
       estimate is sat14(acc >>> 7)), coverage and mutants of the final
       revision; run N of runs/closure_final.rst (after the tree +0.002 ns,
       run L -0.297 ns)
   * - C4
     - medium
     - From the final revision's sign-off after the ECO stage, and later
       the base's global route: the slicer's error, mapped through the
       slice, the level and an 18-bit difference, was a chain of 22 gates
       ending on a three-input NAND of the smallest drive, which the kit has
       in no larger size. It missed setup by 0.261 ns in the final revision
       (run P of runs/closure_final.rst, ``y_wide`` to ``err_value``) and
       by 0.863 ns at the base's global route (run U of
       runs/closure_base.rst).
     - Both revisions form the error in three parts side by side and
       select by the range of y: inside the slicer's range the low byte
       less 128, beyond it y less or plus 1920, saturated to 13 bits. The
       value is the same.
     - an RTL assertion that the three parts equal y less the level,
       saturated, at every decision of every bench run of both revisions;
       the bench's decisions and the taps that the error adapts, against
       the model's own error; coverage and mutants; a SAT proof with
       Yosys that both forms agree on all 2^19 values of ``y_wide`` (a
       scratch file, not kept); run Q of runs/closure_final.rst and run W
       of runs/closure_base.rst

Changes after review
--------------------

Two choices of the plan changed while the cases above were fixed, and were
read again in the same way. A lock loss no longer clears the taps. The set of
a sample follows its physical phase after the 33-cycle interval, so the taps
stay valid, and with S3 fixed no stale error reaches them. Clearing them would
also have needed a new training with the far end silent after every faulty
``adc_valid``. An ``adc_valid`` that comes fewer than 24 cycles after the
previous accepted sample is discarded, because the shared FFE multiplier needs
that gap, and this only happens with a faulty ``adc_valid``.

Final revision: decision feedback
---------------------------------

The DFE plan of the final revision was read in the same way, against the
requirements and the plan alone, and gave cases D1 to D13. D14 was found while
the DFE was being verified.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - D1
     - high
     - Adding the feedback with the first partial product forced eight
       parallel multipliers and four shifters per pair, about 4,650 cells a
       pair, some seven times the DFE's share of the logic.
     - One 15 by 5 multiplier, kept as two carry-save rows, and a pipelined
       update adder per pair do the whole DFE
       in the gap after each decision. An update is first used in fb(k + 2),
       so only b1 L(d(k)) waits for the decision.
     - trial synthesis of both revisions: 41,817 cells against 36,469 in the
       base, and 886,000 um2 of standard cells against 787,400 (12.5% more,
       above the 8% that the requirements estimate, of which the changes for
       D3 to D5 take 1.3 points)
   * - D2
     - high
     - The FFE update climbed the error's gradient.
     - See C2.
     - as C2
   * - D3
     - high
     - With postcursors of 1/32 and 1/16 (ideal b1 = 1024, b2 = 2048), a
       rounded step of e L / 2^t is zero for most samples. The taps stopped at
       918 and 1663 at ``dfe_step`` 6 and never moved from ``dfe_step`` 8 up.
     - Each tap keeps 12 fraction bits below its 15 bits. A ring write clears
       them. A model of the plan then reaches 1024 and 2048 at steps 6 and 8,
       and 1015 and 2036 at step 10, in 300,000 samples.
     - ``+test=dfe_isi``: from zero taps at ``dfe_step`` 6, 7, 8 and 10 each
       tap must cover 0.7 to 1.3 times the expected share of the way in 2,000
       samples. The 1% figure needs about 14,000 samples and is shown by the
       model only
   * - D4
     - medium
     - FFE taps f1 to f4 act on the same postcursors as b1 to b4. With both
       adapting (``ffe_step`` 6, ``dfe_step`` 4) a model of the first plan had
       every DFE tap at 32767 after nine million samples. A model with the
       fraction bits took b1 from 1,518 to 8,833 and f1 from 246 to 3,904
       between 250,000 and two million samples.
     - f1 to f4 are held while ``dfe_adapt`` is set. In the same model b1
       then stayed within 1,014 to 1,037 and b2 within 2,049 to 2,055 over two
       million samples.
     - ``+test=workload`` in the final revision adapts both at step 2, reads
       f1 to f4 back unchanged and requires each b_j within 320 of its ideal.
       The drift itself takes hundreds of thousands of samples and is shown
       by the model only
   * - D5
     - medium
     - With ``dfe_adapt`` set and the far end silent, decision-directed
       updates drove b3 to 32764. At ``dfe_step`` 2 live data afterwards left
       the taps trapped, with about half the decisions wrong.
     - Taps are bounded to -0.5 to 0.5 by saturation, and ring writes are
       saturated the same way. The plan states the software order: set
       ``dfe_adapt`` once the far end is up and the FFE has converged, clear
       it and zero the taps when the link is lost. In a model with the
       fraction bits and the bound, the taps came back near zero within
       20,000 samples of live data at ``dfe_step`` 2, and within 2,000 at
       step 0.
     - ``+test=dfe_limits``: taps driven to the bound and read back
       saturated, 1,500 silent samples with ``dfe_adapt`` set, then live data
       on pairs that follow the software order, with no symbol error
   * - D6
     - medium
     - The receive schedule text changed from 15 products in every gap to
       update products only while the FFE adapts, so either the old text or
       the base was wrong.
     - None needed. The base RTL has always skipped the update products when
       the FFE does not adapt, and the text now says so.
     - base synthesis with the DFE changes in place gives a netlist identical
       to that of the previous base RTL
   * - D7
     - low
     - "The next sample uses the new tap" left open which sample sees an FFE
       tap write that lands in the gap, for example at E0 + 20.
     - The interface gives the rule: sample k uses a write that takes effect
       at or before its edge E0 + 1, and gives the edges at which a write of
       f1 to f7 can take effect.
     - ``+test=offsets`` with an FFE tap write at every cycle offset
   * - D8
     - low
     - A stray ``adc_valid`` a few cycles after sample k drops the lock and
       clears the canceller's stored error, and the plan did not say whether
       the DFE still adapts on sample k.
     - It does. The estimate condition is taken when the sample arrives.
     - ``+test=dfe_resets`` (a sample 4 cycles after another, taps read back
       against the model)
   * - D9
     - low
     - The canceller takes ``train`` at the pass start and the FFE and DFE in
       the cycle after edge 5, so one sample can have a canceller error of
       r(k) and DFE and FFE updates from e(k). The interface claimed one
       consistent set per sample.
     - The plan and the interface now state the two points and the split.
     - ``+test=offsets`` with ``dfe_adapt`` toggled at every cycle offset in
       the final revision
   * - D10
     - low
     - A tap written before the first sample after a core reset gave
       fb = b1 by the formula and 0 by the interface.
     - The first sample after a core reset has fb = 0, because the taps of
       the formula are then the reset taps.
     - ``+test=dfe_resets`` with taps written before the first sample after
       a core reset that sum to a whole level
   * - D11
     - low
     - BUSY was worded once for a DFE that adapts and once for ``dfe_adapt``
       in the core's copy, and a read with ``dfe_adapt`` and ``train`` both set
       was undefined.
     - One rule: a DFE tap write returns BUSY while ``dfe_adapt`` is set in the
       core's copy, whatever ``train``. Reads are always answered, so software
       can watch the taps converge.
     - ``+test=dfe_access``: reads of every tap while adapting, writes
       refused with ``dfe_adapt`` set, also with ``train`` set
   * - D12
     - low
     - The interface did not say what DFE1 to DFE4 answer in the base during a
       core reset.
     - They are core registers in both revisions and answer NOT_READY while
       the core is in reset or clearing its coefficients.
     - ``+test=registers`` (NOT_READY during the reset) and
       ``+test=core_reset`` (NOT_READY during the clear), in both revisions
   * - D13
     - low
     - The plan called 128 in y one level step (neighbouring levels are 256
       apart) and named no clock-gating group for the DFE.
     - Both corrected in the plan.
     - ``+test=dfe_off`` (every adapt bit clear, ring-written taps, decisions
       bit for bit)
   * - D14
     - medium
     - The interface said that the core keeps its configuration while
       ``ring_rst_n`` is low. The update flag is reset asynchronously, so when
       it stood at 1 the core copies the reset values three or four cycles
       after ``ring_rst_n`` falls, and DFE adaptation stops there.
     - CONTROL, DELAY and STEP are kept out of the ring reset and take
       their reset values after the release, with the flag's change, so a
       copy at the assertion takes the configuration from before the reset
       and adaptation stops only after the release. The interface states
       what changes the flag and when each copy lands. Both revisions.
     - ``+test=dfe_resets`` and ``+test=ring_reset``, whose model takes the
       copy of the old values within five cycles of the assertion where the
       flag stood at 1, and the reset values after the release
