Verification
============

Testbench
---------

The testbench ``urx_tb`` drives ``urx`` from its pins alone and checks every
``dec_valid`` and ``dec_symbol`` bit for bit against a reference model. The
model is written from the Arithmetic, Sample timing and Schedule sections of
the plan and works at sample level: it builds the symbol history from the
``tx_sym`` stream, locks to the ``adc_valid`` edges, forms the estimate, the
residual, the FFE output, the decision and the error, and adapts the FFE and
the canceller with the plan's rounding and saturation. It also follows the
error valid bit and its D, training, the coefficient clear after a core reset,
the lock loss that keeps the taps, the 24-cycle acceptance rule, the pass
that starts 36 cycles before the predicted arrival, and the rule that a sample
has an estimate only once the history holds its whole window counted from the
end of the core reset. ``CANCEL_MULTS`` is one constant of the model package
and must equal the design's default.

For the final revision the bench is compiled with the define ``URX_FINAL``.
The model then adds the decision feedback of the plan: four taps, the codes
of the last four decisions, the feedback that each sample leaves for the next
one, and the tap update on samples that had an estimate. The ring master
expects the final revision's REVISION, STEP reset value and CONTROL and STEP
fields, and checks DFE tap reads against the model. Without the define the
DFE state stays at zero, so the model and the seven base runs behave exactly
as before, and the DFE runs are rejected as unknown tests.

The ring crosses into the core asynchronously, so the bench cannot know the
edge at which a configuration copy, an FFE tap write or the end of the
coefficient clear takes effect. For each pair the model keeps one copy of the
state for every order in which such a change can fall among that pair's
passes and samples. Copies that disagree with a decision or with a ring
read-back are dropped, copies that become equal are merged, and the run fails
when no copy agrees. The model runs 320 cycles behind the design, so every
ring access is posted to it before it reaches the first edge at which the
access could act. We assume a copy lands within 64 core cycles after the last
byte of the ring write, within 160 cycles after a ring reset and within 400
cycles after a core reset, and that the clear ends 240 to 320 cycles after the
core leaves reset.

A DFE tap write is served either by edge 6 of a sample, in which case that
sample's update adds to it, or from edge 9 on. We count its window in sample
edges, from 8 cycles before the core cycle of the frame's last byte to
4 cycles before the response slot, and keep a copy for each sample in it. A
tap read is compared with the last write posted before it, or with the
model's tap if there is none. While ``dfe_adapt`` is set every tap access
must return BUSY, so the runs read taps only after clearing it.

The signal generator transmits random PAM16 symbols on all pairs. Each pair
has its own echo, a hybrid pulse with a slow tail and one reflection that
spans 80 symbols after a bulk delay of D + 2, sampled at the eight phases of
the 64.125-symbol spacing. The far end sends PAM16 at 17 ADC codes per level
unit through a channel with 2% of postcursor, with noise of 0.5 codes rms, and
the sum is quantized to 10 bits. Upstream samples come at the real cadence of
fifteen 32-cycle intervals and one of 33, and the bench can drop, add, delay
or advance one of them, or drop ``tx_valid`` for a cycle. For the DFE runs
the far end can add postcursors h1 to h4 on each pair (in units of the main
cursor) or send a constant or alternating symbol, the ADC can be held quiet
for a stretch, and single samples can be placed at chosen edges. The ring
master sends frames on ``ring_in_*``, checks that nothing leaves the node
before the response slot, and checks every response byte in its slot.

The runs, with their wall time on the development machine (about 18 s
together):

.. list-table::
   :header-rows: 1
   :widths: 12 58 18 12

   * - run
     - what it covers
     - review cases
     - time
   * - ``workload``
     - Four pairs at D = 48, 310, 777 and 1234. Training with the far end
       silent from zero taps for 2,600 samples, which must lower the residual
       echo power by a factor of 3 or more, then slicer-directed adaptation of
       the canceller and FFE with the far end on, with fewer than 10% symbol
       errors. In the final revision the DFE adapts as well in the
       slicer-directed part, at ``dfe_step`` 4. Prints ``FIGURE
       decision_interval_cycles`` and ``FIGURE adc_to_decision_cycles`` and
       gives the activity for power.
     - R5, R12, S1
     - 5.2 s
   * - ``core_reset``
     - Core resets in mid-traffic after one and after two ring writes since a
       ring reset, with a write during the reset, and one with none. ``rst_n``
       is held low for several microseconds during STATUS reads, coefficient
       and FFE writes, and one request whose last byte meets the reset edge.
       An access in the first ring cycle after the reset ends gets NOT_READY.
       ACTIVE is compared with the ring's read-back. Pairs at D = 600 and
       1400 run through a reset and are compared with the model, and taps
       preloaded after a reset are used by the first passes.
     - R1, R3, R7, S2
     - 1.3 s
   * - ``ring_reset``
     - Ring resets in mid-traffic after one, two and three writes, with a
       frame during the reset, an access at the first edge that accepts a
       frame, and a frame still running when the node leaves reset. ACTIVE
       must return to the reset values and the core's behaviour must follow.
     - R1
     - 0.7 s
   * - ``limits``
     - Pairs at D = 48 and 1400 (and 300, 900) with one ``adc_valid`` dropped,
       added 4 and 26 cycles after a sample, delayed by 2, delayed by 1 after
       the 33-cycle interval and after a 32-cycle one, advanced by 2, a
       dropped place 0 and one cycle without ``tx_valid``, each with a
       STATUS check and a write-one-to-clear. D is then stepped over eight
       values at each limit, and every word alignment of both history
       windows must occur at both limits. Coefficient words are read back at
       the end.
     - R2, R10, S3
     - 1.6 s
   * - ``phases``
     - Halt and re-enable with the same D until the first pass after the
       enable has fallen on each of the 16 places, with halts shorter and
       longer than eight samples. The residual echo after the re-enable is
       compared with the one before the halt.
     - R2, S3
     - 4.2 s
   * - ``offsets``
     - D, ``cancel_enable``, ``cancel_adapt``, ``ffe_adapt`` and ``train``
       written with the write's last byte at each of the 32 cycle offsets
       within a sample interval, one field per pair, with coefficient and
       FFE read-back to resolve the model's copies.
     - R6
     - 4.5 s
   * - ``registers``
     - REVISION, SCRATCH, reset values, DELAY clamping, STEP and CONTROL
       fields, ADDRESS for unmapped and read-only addresses, DFE registers
       (zero in the base, taps with sign extension in the final revision),
       coefficient words 0, 239 and 255 of every SRAM, FFE sign extension,
       BUSY while the canceller runs or the FFE adapts, canceller and FFE
       taps adapting at the negative limit with a different odd step size on
       each pair, sticky STATUS bits,
       forwarding of frames for other nodes and of responses, frames at 8,
       15, 23 and 24 cycles after a frame to this node, a frame cut short,
       and NOT_READY in and just after a core reset.
     - R3
     - 0.8 s

Every run has a watchdog of 3 ms of simulated time and ends with ``BENCH
PASS`` only when every check passed. A run that prints ``ERROR`` lines ends
with ``BENCH FAIL``.

DFE runs
~~~~~~~~

The final revision's bench has the seven runs above and five more for the
decision feedback, twelve in all, which take about 17 s together. The five
share one channel, which ``dfe_limits`` replaces on pairs 0 and 1. The echo
is zero, the canceller is enabled with zero taps so that every sample after
the lock has an estimate, FFE0 is 0x7878 (one level unit is then 128 in y)
and the FFE does not adapt, so only the DFE can remove the intersymbol
interference. The far end has these postcursors, in units of the main
cursor:

.. list-table::
   :header-rows: 1

   * - pair
     - h1
     - h2
     - h3
     - h4
   * - 0
     - 0.05
     - -0.02
     - 0.01
     - -0.005
   * - 1
     - -0.04
     - 0.02
     - 0
     - 0.01
   * - 2
     - 0.03
     - 0.03
     - -0.015
     - 0
   * - 3
     - 0
     - 0.01
     - 0.02
     - 0.04

A converged tap b_j is then close to 32768 h_j, since the taps have 15
fraction bits in units of the main cursor. Every run also checks every
decision against the model, and every DFE tap read against the model's
copies.

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 22 10

   * - run
     - what it drives
     - what it checks
     - pass figure
     - time
   * - ``dfe_isi``
     - 200 samples with ``dfe_adapt`` clear, then 1,000 samples of
       adaptation with ``dfe_step`` 0, 1, 2 and 3 on pairs 0 to 3, and 256
       more that are measured.
     - The mean of e(k) squared over samples with an estimate, before and
       after adaptation, taken from the model (which the design must match
       in every decision and tap), and the taps read back afterwards.
     - Error power falls by a factor of 10 or more on every pair, and every
       tap read back lies within 200 of 32768 h_j. The model gives 19 to
       23 dB (from 2,500 to 3,700 down to 20 to 32).
     - 1.2 s
   * - ``dfe_off``
     - 200 samples each with ``dfe_adapt`` clear, with ``dfe_adapt`` and
       ``train``, and with ``dfe_adapt`` on a halted canceller (``train``
       stays set until the passes started before the halt have ended). Then
       one tap of 0x1000 per pair for 100 samples, and zero again for 150.
     - Each decision against the base formula (y without feedback), and the
       taps read back as zero.
     - All of about 3,000 decisions with zero taps equal the base's, and at
       least one differs while a tap is written.
     - 0.7 s
   * - ``dfe_limits``
     - Pair 0 gets a constant far-end code 7 and pair 1 codes 7 and -8 in
       turn, with all eight FFE taps at full scale so that y stays far past
       the outer level, at ``dfe_step`` 0. Pair 2 has taps written as
       0x7fff, 0xffff8000, 0xab121234 and 0xfa99 and ``dfe_step`` 15. Pair 3
       starts near both limits at ``dfe_step`` 0 on the shared channel.
       120 samples, then 200 with random data on every pair.
     - Tap read-back with sign extension and bits 31:16 ignored, and the
       model's count of clipped updates.
     - Pair 0 ends with every tap at 32767, pair 1 with b1 and b3 at -32768
       and b2 and b4 at 32767, pair 2 unchanged (a step of
       ``dfe_step`` 15 always rounds to zero), pair 3 off its limits, and
       pairs 0 and 1 off their limits again after the random data.
     - 0.5 s
   * - ``dfe_resets``
     - 300 samples of adaptation, a halt of pair 0 with ``train`` cleared in
       the same write, a dropped sample, a sample 4 cycles after another,
       large preset taps, three ring resets in mid-traffic with the DFE
       adapting, and a core reset in mid-traffic with the ADC stopped at the
       reset edge and taps written before it resumes. The last two ring
       resets follow four and five configuration writes after a ring reset,
       so the update flag stands at each of its two values when one of them
       starts.
     - Decisions, which depend on the decision history through the large
       taps, BUSY for a tap read while ``dfe_adapt`` is set, STATUS, tap
       read-back after each event and ACTIVE after the resets.
     - Taps and history kept over the halt, the lock loss, the discarded
       sample and the ring resets, adaptation on until each ring reset ends
       and off after it, taps 0 and history code 0 after the core reset.
     - 2.0 s
   * - ``dfe_access``
     - Tap reads and writes while ``dfe_adapt`` is set, 32 tap writes with
       the last byte at each cycle offset within a sample interval, a tap
       write at the first ring edge that accepts a frame after a ring reset
       (``dfe_adapt`` was set before it), and after a core reset an ADC
       sample one edge before and one at the first edge at which the core
       acts, with a tap read in the first ring cycle after the reset ends.
     - The status of every access, decisions, tap read-back and ACTIVE.
     - BUSY while adapting, OK at the first ring edge after the ring reset,
       NOT_READY in the first ring cycle after the core reset, a decision for
       the sample at the first edge and none for the one before.
     - 0.6 s

Not covered by this testbench: the four-state run of R7 (unknown values after
reset), the flow runs R4, R8, R9 and R11, and scan.
That no SRAM port pair meets on one address is asserted in the RTL, not here.
The model keeps its copies per pair, so the bench does not check that one
configuration copy reaches all four pairs at the same edge. The case of an
early sample followed by a 33-cycle interval that ends at the edge an earlier
pass predicted is not driven. The phases run aims each re-enable at one pass,
but the crossing can move it by one sample, so it makes up to six attempts
per place and fails if a place is never reached.

The ring crossing moves the edge at which a DFE tap write is served by
several cycles, so the bench cannot aim a write at edge 7 or 8 of a sample.
It checks only that every write falls wholly before or after a sample's DFE
step. The FFE and the DFE never adapt together on a channel with real
postcursors (the workload's far end has 2% of postcursor), so how the two
share the postcursor is not measured.

Own checks
----------

Two short simulations cover what the sign-off command does not: unknown
values after reset, and the scan shift. Both run in Icarus Verilog (version
12 or later with delayed timing-check signals, so 13 here) on the kit's cell
models and on the SRAM model compiled with ``FUNCTIONAL``, write their logs
under ``build/checks/``, and exit non-zero on a failure. A missing tool or
file, a compile error or a time-out is a failure too.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - check
     - input
     - bad input that it must reject
     - time
   * - ``check-xprop``
     - the RTL, the synthesized netlist, the stitched netlist and the final
       netlist (``final.v``, written from the final database)
     - ``tests/cases/xprop_bad.sh``
     - 2 s RTL, 20 to 30 s netlist
   * - ``check-scan``
     - the stitched netlist and the final netlist, against the flow's chain
       report
     - ``tests/cases/scan_broken_chain.sh``
     - 40 to 50 s

The scan shift simulation first failed on the routed netlist of run B in
runs/routed_base.rst, with every chain losing bits from the first shifted-out
bit on, while the stitched netlist passed. The kit's cell models have no
delay, so behind a clock tree a flip-flop whose clock passes fewer buffers
takes its new value before the next flip-flop of the chain samples it.
``tests/scan/run.sh`` therefore simulates a run-time copy of the cell models
in which every flip-flop output has 0.1 ns of delay; with it the routed
netlist passes (72 s), and both bad cases are still rejected on it.

Four-state run
~~~~~~~~~~~~~~

``tests/xprop`` starts ``urx`` with every flip-flop and SRAM word unknown and
both resets asserted, and releases the core reset at 300 ns and the ring
reset at 420 ns. Transmit symbols come every cycle with one gap, ADC samples
at the 32/33-cycle cadence from time zero, and the ring carries twelve frames
after its reset: writes that start three cancellers and change a delay, a
request and a response for other nodes, and reads and writes of REVISION,
STATUS, ACTIVE, an FFE tap and a coefficient word after the clear. The run
lasts 13.6 us.

From the third rising edge of each clock after its reset is released, the
bench checks ``dec_valid``, ``dec_symbol`` and ``scan_out`` in the middle of
every core cycle, and ``ring_out_valid`` and ``ring_out_data`` in the middle
of every ring cycle. MEN and WEN of both ports of all twelve SRAMs, and the
address of an enabled port, are checked in every core cycle from the first,
during the resets as well. The SRAM model skips a write on an unknown enable,
where the macro could write, so only this check sees it. The run must also
give at least 50 decisions and 8 responses and forward one frame, so that a
design that stalls cannot pass.

The bad cases remove the reset value of ``dec_symbol`` from the RTL and from
the netlist flip-flop that drives ``dec_symbol[0]``, and remove the
coefficient clear after a core reset from the RTL (review case R7). Each must
give an unknown ``dec_symbol``.

The run does not check values, which is the testbench's job, and it covers
one power-up with both resets, not a reset of one domain in mid-traffic. RTL
simulation is optimistic where an ``if`` sees an unknown condition, so the
netlist run is the one that counts. Scan mode and timing are not simulated,
and the FFE, training and coefficient paths see one configuration only.

Scan shift
~~~~~~~~~~

``tests/scan`` first traces each chain in the netlist from ``scan_in``
through the SCD and Q pins of the scan flip-flops, across buffers,
inverters and assigns, to ``scan_out``. The trace fails on a chain that
breaks, forks or ends at another port, on a flip-flop clocked from the other
domain (chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``), on a scan
flip-flop that is on no chain, and on a length that differs from the flow's
chain report.

The simulation then holds ``scan_en`` and ``scan_mode`` high and both resets
inactive, runs both clocks at 40 ns with ``ring_clk`` a quarter period
behind, and toggles the functional inputs at random. Every chain gets
0011 0101 followed by a pseudo-random sequence of its own, until the longest
chain has passed 64 bits. Each bit that has passed a whole chain is compared
at ``scan_out`` with ``scan_in`` delayed by the traced length. Because the
flip-flops start unknown, the comparison also shows that the shift flushes
them. With ``ring_clk`` behind, a chain that crossed between the domains
would shift by a wrong number of stages.

The bad cases cut one chain connection, which the trace must report, and tie
the scan enable of one flip-flop low, which only the simulation can find. On
the synthesized netlist, before stitching, the trace fails on all eight
chains.

The check covers the shift only. Capture with ``scan_en`` low, the reset
bypass in capture, fault coverage, the SRAMs (their BIST ports are tied off)
and the timing of the shift paths are not covered here.
