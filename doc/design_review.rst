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
