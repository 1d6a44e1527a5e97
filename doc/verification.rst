Verification
============

This document gives the checks and what each one checks. What they gave on
bad inputs and on the netlists of earlier runs is in the run record "Own
checks on bad inputs and on earlier netlists" (runs/check_trials.rst).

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
The model then adds the decision feedback of the plan. Each tap is kept as its
27-bit accumulator, and the feedback and the ring see the upper 15 bits. The
feedback of sample k + 1 is formed from the taps as they stood before the
update of sample k, and the first sample after a core reset has none. The
model updates the taps only on samples that had an estimate, saturates them
to -16384 to 16383, and holds f1 to f4 of the FFE while ``dfe_adapt`` is set.
A ring write of a tap is saturated to the same range and clears the fraction
bits. The ring master expects the final revision's REVISION, STEP reset value
and CONTROL and STEP fields. Without the define the DFE state stays at zero,
so the model and the seven base runs behave as the plan's base, and the DFE
runs are rejected as unknown tests.

The ring crosses into the core asynchronously, so the bench cannot know the
edge at which a configuration copy, an FFE tap write or the end of the
coefficient clear takes effect. For each pair the model keeps one copy of the
state for every order in which such a change can fall among that pair's
passes and samples. Copies that disagree with a decision or with a ring
read-back are dropped, copies that become equal are merged, and the run fails
when no copy agrees. The model runs 320 cycles behind the design, so every
ring access is posted to it before it reaches the first edge at which the
access could act. The model handles each sample at its edge 0, while the FFE
and the DFE take their configuration bits in the cycle after edge 5, so every
window below starts early enough to cover that. The windows are:

.. list-table::
   :header-rows: 1

   * - change
     - window in core cycles
   * - configuration copy after a CONTROL, DELAY or STEP write
     - from 27 before to 64 after the frame's last byte
   * - copy of the reset values at a ring reset
     - 5 before to 5 after the fall of ``ring_rst_n`` if the update flag
       stood at 1, else from 27 before to 72 after the release
   * - configuration copy after a core reset
     - within 400 after the release
   * - end of the coefficient clear
     - 240 to 320 after the release
   * - FFE tap write
     - from 2 before the frame's last byte to 40 after the response slot
   * - DFE tap write
     - from 2 before the frame's last byte to 6 after the response slot

At a ring reset the bench counts the update flag as the interface gives it,
from the CONTROL, DELAY and STEP writes since the last ring reset. After a
core reset the flag is open until the next ring reset, and the model then
keeps a copy that takes the reset values at the fall and one that takes them
after the release. The FFE window reaches one sample interval past
the response, because a write of f1 to f7 whose correction is cut short by a
sample takes effect at that sample's edge 2. A DFE tap write is never served
at edges 1 to 20 of a sample, so a write served by edge 0 of sample k enters
the model at k and adds k's update, and one served later enters at k + 1.

A DFE tap read is answered also while the taps adapt, with the tap as it
stood when the read was served. The bench cannot know that edge either, so a
model copy agrees with a read if its tap had the read value at one of the
sample boundaries between the frame's last byte and the response slot. A
write posted before the read counts as served before it.

The signal generator transmits random PAM16 symbols on all pairs. Each pair
has its own echo, a hybrid pulse with a slow tail and one reflection that
spans 80 symbols after a bulk delay of D + 2, sampled at the eight phases of
the 64.125-symbol spacing. The far end sends PAM16 at 17 ADC codes per level
unit through a channel with 2% of postcursor, with noise of 0.5 codes rms, and
the sum is quantized to 10 bits. Upstream samples come at the real cadence of
fifteen 32-cycle intervals and one of 33, and the bench can drop, add, delay
or advance one of them, or drop ``tx_valid`` for a cycle. The far end can
also add postcursors h1 to h4 on each pair (in units of the main cursor) or
send a constant or alternating symbol. The ADC can be held quiet for a
stretch, and single samples can be placed at chosen edges. The ring
master sends frames on ``ring_in_*``, checks that nothing leaves the node
before the response slot, and checks every response byte in its slot.

The runs, with their wall time in the base, run one after another on a
shared machine with a load average of 3 to 5 (18.1 s together):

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
       gives the activity for power. The run ends with the FFE phase below.
     - R5, R12, S1, C2, D4
     - 5.0 s
   * - ``core_reset``
     - Core resets in mid-traffic after one and after two ring writes since a
       ring reset, with a write during the reset, and one with none. ``rst_n``
       is held low for several microseconds during STATUS reads, coefficient
       and FFE writes, and one request whose last byte meets the reset edge.
       An access in the first ring cycle after the reset ends gets NOT_READY,
       and so does a DFE tap read during the clear that follows, in both
       revisions. ACTIVE is compared with the ring's read-back. Pairs at
       D = 600 and 1400 run through a reset and are compared with the model,
       and taps preloaded after a reset are used by the first passes. Two
       more resets end 10 and 18 cycles before a place 15, and each pair's D
       starts the window of one pass 8 symbols before the history's first
       symbol or 8 after it, which the taps of that set show after its next
       pass. Frames for other nodes then run back to back while the core
       leaves reset, and ACTIVE read just after ``core_ready`` must equal the
       ring's configuration. Last, ``rst_n`` falls once in each core cycle
       from the ring access's last byte to past the ring's capture of the
       answer, for reads of FFE0, ACTIVE, STATUS and a coefficient word:
       every answer must be NOT_READY or OK with the register's value, and
       both must occur.
     - R1, R3, R7, S2, D12
     - 2.5 s
   * - ``ring_reset``
     - Ring resets in mid-traffic after one, two and three writes, with a
       frame during the reset, an access at the first edge that accepts a
       frame, and a frame still running when the node leaves reset. ACTIVE
       must return to the reset values and the core's behaviour must follow,
       with a copy of the values from before the reset at the fall of
       ``ring_rst_n`` when the update flag stood at 1, and the reset values
       after the release. Four more resets, with large taps preloaded and the
       cancellers enabled, meet each value of the flag at an even and at an
       odd number of ring cycles after the release. Then ``ring_rst_n`` falls
       once in each core cycle around the core's capture of a request (FFE0
       of pair 2 and coefficient word 0x1434 written), which must land whole
       or not at all with FFE0 of pairs 0 and 1 and word 0x1034 unchanged,
       and around the core's copy of a CONTROL, DELAY or STEP write of pair
       1, where the decisions and taps during the reset must fit the whole
       old or the whole new configuration.
     - R1, D14
     - 1.8 s
   * - ``limits``
     - Pairs at D = 48 and 1400 (and 300, 900) with one ``adc_valid`` dropped,
       added 4 and 26 cycles after a sample, delayed by 2, delayed by 1 after
       the 33-cycle interval and after a 32-cycle one, advanced by 2, a
       dropped place 0 and one cycle without ``tx_valid``, each with a
       STATUS check and a write-one-to-clear. D is then stepped over eight
       values at each limit, and every word alignment of both history
       windows must occur at both limits. Coefficient words are read back at
       the end. Pair 0 at D = 48, adapting in training, then gets a sample 5
       cycles early, one edge before the pass start of the place after it,
       and one 4 cycles early, at that start edge, with the set's 30 words
       read back against the model. Last, a sample 3, 4 or 5 cycles early
       (2 to 4 at place 15) is followed by one 33 cycles later that locks
       again: place 1 of the new lock must be decided without an estimate on
       every pair, and in the final revision the DFE must treat it so.
     - R2, R10, S3
     - 1.7 s
   * - ``phases``
     - Halt and re-enable with the same D until the first pass after the
       enable has fallen on each of the 16 places, with halts shorter and
       longer than eight samples. The residual echo after the re-enable is
       compared with the one before the halt.
     - R2, S3
     - 3.2 s
   * - ``offsets``
     - D, ``cancel_enable``, ``cancel_adapt``, ``ffe_adapt``, ``train`` and
       one FFE tap of pair 1 (f0 to f7 in turn, 0x0c00 and 0) written with
       the write's last byte at each of the 32 cycle offsets within a sample
       interval, with coefficient and FFE read-back to resolve the model's
       copies. In the final revision the write that sets ``ffe_adapt`` sets
       ``dfe_adapt`` too, and the DFE taps are read back as well. Last, f1
       to f7 of every pair are rewritten over nonzero values at 16 offsets
       per pair, so that writes taken after the partial sum is complete go
       through its correction. Then pair 1, halted, gets a constant far end
       and no echo, so that r(k) stays near 1040, and its taps are set so
       that y lies 9 to 23 below the boundary between codes 1 and 2. Its
       f1 to f7 are written between -256 and -320 fourteen times, each write
       ending 2 to 15 cycles after an arrival, so that every correction takes
       out a negative product whose upper bits are all set. A correction
       that got bit 19 of it wrong would move the next decision up a code.
     - R6, D7, D9
     - 4.5 s
   * - ``registers``
     - REVISION, SCRATCH, reset values, DELAY clamping, STEP and CONTROL
       fields, ADDRESS for unmapped and read-only addresses, DFE registers
       (zero in the base, taps with sign extension in the final revision),
       coefficient words 0, 239 and 255 of every SRAM, FFE sign extension,
       BUSY while the canceller runs or the FFE adapts, canceller and FFE
       taps adapting at the negative limit with a different odd step size on
       each pair, canceller taps preset within 16 of the negative limit and
       moved by at most four per update, whose sums must fall on both sides
       of the limit on every pair and which are read back, together with
       bits 31:16 of SRAM 1, preset to 0x8001 to 0x800F, which hold no tap
       and must read back as written after the passes, sticky STATUS bits,
       forwarding of frames for other nodes and of responses, frames at 8,
       15, 23 and 24 cycles after a frame to this node, a frame cut short,
       and NOT_READY in and just after a core reset, for DFE tap reads and
       writes too.
     - R3, D12
     - 2.2 s

Every run has a watchdog of 3 ms of simulated time and ends with ``BENCH
PASS`` only when every check passed. A run that prints ``ERROR`` lines ends
with ``BENCH FAIL``.

The times of ``offsets`` here and of ``offsets`` and ``dfe_access`` below are
estimates, scaled by the cycles that their last checks added (3% and 19%),
because the machine was too busy to time them again in the same conditions.
The times of ``core_reset``, ``ring_reset`` and ``limits`` were taken with
their latest tests on a machine busy with two layout runs (the workload took
5.4 s there), so they read high against the rest. Together the final
revision's runs took 48.5 s on that machine, over the 40 s that sign-off
asks for its benches (the bench check does not time them and passed).

FFE convergence
~~~~~~~~~~~~~~~

A bit-exact model that shares a fault of the RTL cannot find it, and the FFE
update once had the wrong sign (case C2). So the workload ends with a phase in
which the taps must settle on a channel that needs them. The canceller is
halted for a few samples while the coefficient and FFE reads settle the
model's copies, then runs on. The far end gains these postcursors:

.. list-table::
   :header-rows: 1

   * - pair
     - h1
     - h2
     - h3
     - h4
   * - 0
     - 0.08
     - 0.03
     - 0
     - 0
   * - 1
     - -0.06
     - 0.04
     - -0.02
     - 0
   * - 2
     - 0.05
     - -0.05
     - 0
     - 0.02
   * - 3
     - 0.03
     - 0.02
     - 0.02
     - 0.02

We measure the mean of e(k) squared over 256 samples with the FFE held, let
the FFE adapt at ``ffe_step`` 2 for 1,500 samples and measure again over the
last 256. The error power must fall by a factor of 4 or more, and every tap
read back must lie within 320 of its ideal value. In the base that is the
inverse of 1 + h1 z^-1 + ... + h4 z^-4 with f0 = 0x7878, truncated to eight
taps (pair 0: 30840, -2467, -728, 132, 11, -5, 0, 0). In the final revision
the DFE adapts in the same phase at ``dfe_step`` 2, so f1 to f4 must read
back exactly as before the phase, f0 within 320 of 30840, f5 to f7 within 320
of 0, and b_j within 320 of 32768 h_j.

.. list-table::
   :header-rows: 1

   * - revision
     - error power before and after, per pair
     - largest tap deviation
   * - base
     - 6561 to 428, 5495 to 529, 4855 to 541, 3132 to 423 (8.7 to 11.9 dB)
     - 64 (FFE3 of pair 1)
   * - final
     - 5974 to 439, 5932 to 623, 4553 to 620, 2774 to 455 (7.9 to 11.3 dB)
     - 68 (FFE7 of pair 2), 58 (b2 of pair 2); f1 to f4 held at 0

The symbol errors fall from 4 to 56 of 256 to none.

DFE runs
~~~~~~~~

The final revision's bench has the seven runs above and five more for the
decision feedback, twelve in all, which took 33.6 s together in the same
conditions before the latest tests of ``core_reset``, ``ring_reset`` and
``limits`` were added (the workload alone 7.3 s, and offsets 5.1 s). The five share one
channel, which ``dfe_limits`` replaces on pairs 0 and 1 for a while. The echo
is zero, the canceller is enabled with zero taps so that every sample after
the lock has an estimate, FFE0 is 0x7878 (a level L then gives y = 128 L) and
the FFE does not adapt, so only the DFE can remove the intersymbol
interference. The far end has these postcursors, in units of the main cursor:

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
copies. With random decisions a tap closes the fraction
1 - exp(-85 N / 2^(t + 8)) of its distance to the optimum in N samples, which
is what ``dfe_isi`` compares with.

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
       more that are measured. Then every tap is written to zero, and the
       pairs adapt for 2,000 samples at ``dfe_step`` 6, 7, 8 and 10, where a
       single step is mostly far below one tap unit.
     - The mean of e(k) squared over samples with an estimate, before and
       after adaptation, taken from the model, the taps read back while they
       adapt, and the fraction of the way to 32768 h_j that each tap with
       a magnitude of 32768 h_j of 480 or more has come at the small steps.
     - Error power falls by a factor of 10 or more on every pair (19 to
       23 dB), every tap lies within 100 of 32768 h_j (largest deviation 40),
       and every fraction lies within 0.7 to 1.3 times the expected one
       (0.43 to 0.48 for 0.477 at step 6, 0.282 to 0.302 for 0.277, 0.141
       to 0.151 for 0.150, 0.040 to 0.046 for 0.040 at step 10).
     - 3.2 s
   * - ``dfe_off``
     - 200 samples each with ``dfe_adapt`` clear, with ``dfe_adapt`` and
       ``train``, and with ``dfe_adapt`` on a halted canceller (``train``
       stays set until the passes started before the halt have ended). Then
       one tap of 0x1000 per pair for 100 samples, and zero again for 150.
     - Each decision against the base formula (y without feedback), and the
       taps read back as zero.
     - All 2,992 decisions with zero taps equal the base's, and 128 of 400
       differ while a tap is written.
     - 0.9 s
   * - ``dfe_limits``
     - Pair 0 gets a constant far-end code 7 and pair 1 codes 7 and -8 in
       turn, with all eight FFE taps at full scale so that y stays far past
       the outer level, at ``dfe_step`` 0. Pair 2 has taps written as
       0x7fff, 0xffff8000, 0xab121234 and 0xfa99 and ``dfe_step`` 15. Pair 3
       starts near both limits at ``dfe_step`` 0 on the shared channel.
       120 samples, then 200 with random data on every pair. Then 1,500
       samples with the far end silent, 8 ADC codes of noise and every pair
       adapting at ``dfe_step`` 0, and 1,500 with live data again. Pairs 0
       and 1 follow the plan's order when the data returns (adaptation off,
       taps written to zero, adaptation on), and pairs 2 and 3 adapt on.
     - Tap read-back of the written values, saturated, sign-extended and
       with bits 31:16 ignored, the model's count of clipped updates, the
       taps after the silence, and symbol errors over the last 256 samples.
     - Pair 2 reads back 0x00003fff, 0xffffc000, 0x00001234 and 0xfffffa99.
       Pair 0 ends with every tap at 16383, pair 1 with b1 and b3 at -16384
       and b2 and b4 at 16383, pair 2 with at least one tap moved and none by
       more than 15 (all four moved, by 1 or 2), pair 3 off its limits, and
       pairs 0 and 1 off their limits again after the random data. The
       silence must take b1 or b2 of every pair past 4096 in magnitude (up to
       14518 seen). Pairs 0 and 1
       then end with under 1% symbol errors and every tap within 100 of
       32768 h_j (no errors seen).
     - 3.6 s
   * - ``dfe_resets``
     - 300 samples of adaptation, a halt of pair 0 with ``train`` cleared in
       the same write, a dropped sample, a sample 4 cycles after another,
       large preset taps, three ring resets in mid-traffic with the DFE
       adapting, and a core reset in mid-traffic with the ADC stopped at the
       reset edge and taps written before it resumes, on pairs 0 and 1 taps
       that add up to a whole level. The last two ring resets follow four and
       five configuration writes after a ring reset, so the update flag
       stands at each of its two values when one of them starts.
     - Decisions, which depend on the decision history through the large
       taps, a tap read and a refused write while ``dfe_adapt`` is set, the
       taps read back just after the stray sample, STATUS, tap read-back
       after each event and ACTIVE after the resets.
     - Taps and history kept over the halt, the lock loss, the discarded
       sample and the ring resets, the update of the sample before the stray
       one kept, adaptation off from the copy of the reset values, taps 0
       and history code 0 after the core reset, and no feedback in the first
       sample after it.
     - 1.8 s
   * - ``dfe_access``
     - Tap reads of every tap while ``dfe_adapt`` is set, writes then and
       with ``train`` set as well, 32 tap writes with the last byte at each
       cycle offset within a sample interval, a tap write at the first ring
       edge that accepts a frame after a ring reset (``dfe_adapt`` was set
       before it), and after a core reset an ADC sample one edge before and
       one at the first edge at which the core acts, with a tap read in the
       first ring cycle after the reset ends. Before the ring reset, pair 3
       adapts its FFE at ``ffe_step`` 0, and ``dfe_adapt`` is set and
       cleared six times, each write ending from 6 cycles before to 5 after
       an arrival, so that the copies land while f1 to f4 are updated.
     - The status of every access, decisions, tap read-back and ACTIVE, and
       after the toggles b1 to b4 and then f1 to f4 of pair 3, which show
       whether the DFE and the hold of f1 to f4 took ``dfe_adapt`` at the
       same edge.
     - Reads OK and writes BUSY while adapting, OK at the first ring edge
       after the ring reset, NOT_READY in the first ring cycle after the core
       reset, a decision for the sample at the first edge and none for the
       one before.
     - 1.3 s

The receive unit asserts at every decision that the error register's input,
formed in three parts by the range of y, equals y less the slicer's level,
saturated.

Not covered
~~~~~~~~~~~

Not covered by this testbench: the four-state run of R7 (unknown values after
reset), the flow runs R4, R8, R9 and R11, and scan.
That no SRAM port pair meets on one address is asserted in the RTL, not here.
The model keeps its copies per pair, so the bench does not check that one
configuration copy reaches all four pairs at the same edge. The phases run aims each re-enable at one pass,
but the crossing can move it by one sample, so it makes up to six attempts
per place and fails if a place is never reached.

The ring crossing moves the edge at which a tap write or read is served by
several cycles, so the bench cannot aim one at a given edge of a sample. The
offset sweeps put writes on every side of the DFE's busy time and of the
FFE's partial sum, and the model accepts either outcome where the window
allows both, but the bench does not record which edge each write met. After
a core reset, which of the two copies of the reset values a ring reset takes
is likewise left to the model's copies. The edge at which the node answers a
copy request is checked only against the interface's bound, a copy by 8 ring
cycles after ``core_ready`` rises (see Surviving mutants below).

The tests of a ring reset at the core's capture of a request take the
request as launched at the ring edge after the one that samples the frame's
last byte, and as seen by the core two core edges later, which the interface
does not state. A ring read cannot run during
a ring reset, so the copy test judges whole old or whole new configurations
through decisions and taps, and reads ACTIVE only after the release.

At the edge at which the core leaves reset the history holds code 0 for both
symbols, as the interface states, and a window that starts there gets an
estimate. The model starts its history one edge later, so the bench keeps
the windows it aims at at least 8 symbols away from that start, and that
edge's symbols are not checked.

The FFE and the DFE adapt together for 1,500 samples in the workload. The
drift of case D4 takes hundreds of thousands of samples, so the bench only
checks that f1 to f4 are held and that all taps settle near their ideal. The
DFE at ``dfe_step`` 6 is not run to within 1% of its ideal, which would take
about 14,000 samples from zero. The bench instead checks the rate at which
the taps move at steps 6 to 10, where a step rounded to whole tap units
would mostly be zero. The return of live data with the DFE left adapting (pairs 2
and 3 of ``dfe_limits``) is printed but not judged, because the plan promises
only the bound there. In that run pair 2 still had 29 symbol errors in its
last 256 samples.

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's mutation check passes in both revisions, but two of its draws
survive this bench. Neither changes anything that the interface specifies,
so no check written from it can catch them.

In the final revision, bit 14 of a receive unit's ``pending_data`` is stuck
at 0 in the branch that refuses an FFE tap access with BUSY. A refused access
then clears that bit of the held write data. The held data is only read while
``pending`` is set, and an accepted write loads all 16 bits as it sets
``pending``. A refused access cannot meet a pending write, because the core
serves one ring access at a time and waits for the receive unit's answer,
which a write gives only when it commits. So no sequence at the pins shows
this mutant, and it is equivalent in the design itself. Sign-off's own proof
ends undecided on the whole design. A k-induction proof of the core's side of
that handshake, with one receive unit, the DFE cut to its handshake and the
ring side free, held in a scratch run and failed at once when the handshake
answered a write before its commit. That proof is not kept in the
repository, so the argument above is what stands here.

In both revisions, ``frame_addressed`` inverted in ``write_near`` adds bytes
1 to 7 of every frame for another node (forwarded, or discarded in a response
slot) to the node's quiet time for configuration updates. A frame for this
node keeps its own quiet time through the age count. That quiet time only
holds back the answer to a core copy request, so the mutant answers later,
never earlier. An answer due inside such a frame waits for the next byte 0 or
idle cycle, which is at most 7 ring cycles. If a frame for this node follows
directly, the answer also waits through that frame's own quiet time. With
frames discarded in its response slot after it, we measured 39 ring cycles
between two answers where the RTL gives 16.

At the pins this moves the copy that follows a core reset. A sample near the
copy can then be handled with the reset configuration instead of the ring's.
As an example, with ``ffe_adapt`` set before the reset, FFE0 read back after
``core_ready`` as 0x407e on the mutant and 0x4082 on the RTL, because one
sample fewer adapted it. During a core reset the mutant can also change the number of answers,
and with it the update flag's value at a later ring reset. The interface
allows all of this. It asks only that answers during a core reset come at
least 16 ring cycles apart, and it leaves the flag's value after a core reset
open. It bounds the copy by 8 ring cycles after ``core_ready`` rises in the
ring domain, which is about 48 ring cycles after the core leaves reset
because of the 256-cycle coefficient clear. The first answer that the core
takes comes at most about 40 ring cycles after the release with the mutant,
and about 26 with the RTL. In the worst case we drove, an answer just before
the release followed by the frame sequence above, the mutant's copy landed
1.56 us after the release and ``core_ready`` rose in the ring domain 1.94 us
after it. Only a tighter bound in the interface, for example on the copy
counted from the end of the core reset, would make this mutant a fault.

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

The kit's cell models have no delay, so behind a clock tree a flip-flop
whose clock passes fewer buffers would take its new value before the next
flip-flop of the chain samples it. ``tests/scan/run.sh`` therefore simulates
a run-time copy of the cell models in which every flip-flop output has 0.1 ns
of delay.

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

The RTL is read with the defines of the revision's design file, so the final
revision's run (``make check-xprop-rtl-final``, in CI, and ``make check-xprop
REVISION=final``) includes the DFEs.

The bad cases remove the reset value of ``dec_symbol`` from the RTL and from
the netlist flip-flop that drives ``dec_symbol[0]``, remove the
coefficient clear after a core reset from the RTL (review case R7), and
remove the reset value of the DFE taps from the final revision's RTL. Each
must give an unknown ``dec_symbol``. The last passes the check when the
design file's defines are dropped, since the DFEs are then not built, so it
also shows that the defines are read.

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
