Jeanel-URX plan
===============

Jeanel-URX is the upstream receiver of a four-pair HDBaseT-class extender
transmitter. On each pair it cancels the echo of the transmitter's own
downstream symbols from the upstream ADC samples, equalizes what is left and
slices it into PAM16 decisions for the upstream deframer. It runs on one
140 MHz core clock in IHP SG13G2, with twelve two-port 256x32 SRAMs
(``RM_IHPSG13_2P_256x32_c2_bm_bist``) in one flat standard-cell level. The
ports, registers and ring protocol are in the interface document.

Data flow
---------

The transmit DSP hands over two PAM16 symbols per pair every cycle, 280 MBd
per pair. An upstream sample arrives every 64.125 downstream symbols, that is
every 32.0625 cycles, so 16 samples take 15 intervals of 32 cycles and one of
33 (513 cycles, 1026 symbols).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instances
     - function
   * - history
     - ``urx_history``
     - ``u_history0`` to ``u_history3``
     - packs symbols into words, writes the history SRAM, reads the current
       window and the window 513 symbols back
   * - canceller
     - ``urx_canceller``
     - ``u_cancel0`` to ``u_cancel3``
     - reads both coefficient SRAMs, forms the echo estimate, updates each tap
       by LMS and writes it back
   * - receive
     - ``urx_receive``
     - ``u_receive0`` to ``u_receive3``
     - subtracts the estimate, 8-tap FFE, PAM16 slicer, error, FFE adaptation
   * - DFE
     - ``urx_dfe``
     - ``g_dfe[0].u_dfe`` to ``g_dfe[3].u_dfe``, final revision only
     - 4-tap decision feedback with its own adaptation
   * - sample timing
     - ``urx_sample_timing``
     - ``u_timing``
     - locks to ``adc_valid``, predicts arrivals, gives set, symbol base and
       pass start
   * - ring
     - ``urx_ring_node``, ``urx_regs``
     - ``u_ring``, ``u_regs``
     - ring frames and the configuration registers (ring domain)
   * - crossings
     - ``urx_config_sync``, ``urx_status_sync``
     - ``u_config_sync``, ``u_status_sync``
     - configuration copy into the core, core access handshake
   * - wrappers
     - ``urx_sram_2p``, ``urx_clock_gate``, ``urx_sync``,
       ``urx_reset_sync``
     - many
     - the only modules that name kit cells or macros

``CANCEL_MULTS`` (M) is the number of canceller multipliers per pair, a
parameter of ``urx`` equal to 3 or 4. A pass lasts 30 cycles, so a set has
T = 30 M taps (120 taps spanning 430 ns, or 90 spanning 321 ns). The value is
chosen from the first synthesis, as recorded in runs/.

Both revisions come from the same RTL. The preprocessor define ``URX_FINAL``
sets the local parameter ``REVISION`` of ``urx`` to 2 (final) instead of 1
(base), which turns on the register fields of the final revision. The same
define adds the DFE units, their nets and their connections to the receive
units and the core access, so that without it the base elaborates exactly as
before and synthesizes to the same netlist. The top module, its ports, the
SRAM instances and their hierarchy are the same in both, so the floorplan
scripts serve both.

Arithmetic
----------

This section defines every decision bit for bit. The reference model and the
RTL both follow it. ``sat_n(v)`` clamps v to the range of an n-bit two's
complement number, ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), and ``L(c) = 2c + 1`` is the level of symbol code c.

Symbol index
~~~~~~~~~~~~

The history numbers the symbols of each pair in arrival order. At each clock
edge the two symbols of a pair are sampled from ``tx_sym`` (code 0 for both if
``tx_valid`` is low). If the pair sampled at edge E gets the indices 2E and
2E + 1 (low nibble first), the symbol base of a sample is defined from the
edge E0 at which its ``adc_valid`` is sampled.

Sample places and sets
~~~~~~~~~~~~~~~~~~~~~~

Once locked (see Sample timing), each sample has a place j from 0 to 15, with
place 0 for the sample that ends the 33-cycle interval. Its coefficient set is
p = j mod 8, and its symbol base is

    n = 2 E0(place 0) + 64 j + floor(j / 8)

taking the most recent sample with place 0. So n advances by 64 symbols per
sample and by 65 once in eight, and n(k) - n(k - 8) = 513 for every sample.

Echo estimate
~~~~~~~~~~~~~

Tap m (0 to T - 1) of set p multiplies the symbol s[n - D - (T - 1) + m], so
tap 0 is the oldest and tap T - 1 the newest symbol of the window. With the
taps c_p[m] (16-bit two's complement) as read at the start of the pass:

    acc = sum over m of c_p[m] * L(s[n - D - (T - 1) + m])

    est = sat14(acc >>> 7)

A sample that has no estimate (see Schedule) uses est = 0.

Receive path
~~~~~~~~~~~~

With x the 10-bit ADC sample of the pair:

    r(k) = sat13(4 x - est)

    y(k) = sat16((f0 r(k) + f1 r(k-1) + ... + f7 r(k-7)) >>> 14)

    d(k) = min(max(y(k) >>> 8, -8), 7)

    e(k) = sat13(y(k) - 128 L(d(k)))

r(k - i) are the residuals of the previous accepted samples, zero after a core
reset. The FFE taps f0 to f7 are 16-bit two's complement with 14 fraction bits
(reset value f0 = 1.0 = 0x4000). d(k) is the code driven on ``dec_symbol``. The
slicer expects y = 128 L for a symbol of level L, so neighbouring levels lie
256 apart in y, which is 64 ADC codes with f0 = 1.0.

FFE adaptation
~~~~~~~~~~~~~~

The FFE takes ``ffe_adapt``, ``train`` and ``ffe_step`` for sample k as the
core's configuration copy holds them in the cycle after edge 5 of that sample,
so a copy made at edge 5 counts. If ``ffe_adapt`` is set and ``train`` is
clear, after sample k every FFE tap is updated, and sample k + 1 uses the new
taps:

    f_i = sat16(f_i - ((e(k) r(k - i) + 2^(s - 1)) >>> s)),  i = 0 to 7,
    s = ffe_step + 10

In the final revision f1 to f4 are held, and only f0 and f5 to f7 are updated,
while ``dfe_adapt`` is set in the same copy. f1 to f4 act on r(k - 1) to
r(k - 4), which carry the same four postcursors that the DFE taps remove. With
both adapting there is a direction in which the error does not change, and
rounding walks the FFE and DFE taps along it until one saturates. The FFE taps
keep the values they had, so software can let the FFE converge first and the
DFE then takes what remains.

Decision feedback (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision takes the postcursor of the last four decisions out of y.
Each pair has four DFE taps b1 to b4 and a history of the codes of its last
four decisions d(k-1) to d(k-4). Each tap is the upper part of a 27-bit
accumulator a_j, b_j = a_j >>> 12, in units of 2^-15 of the main cursor. So a
tap ranges from -16384 to 16383 (-0.5 to just under 0.5), and the 12 fraction
bits below it let small update steps add up. The FFE output of the final
revision is

    y(k) = sat16((f0 r(k) + ... + f7 r(k-7) - 64 fb(k)) >>> 14)

    fb(k) = b1 L(d(k-1)) + b2 L(d(k-2)) + b3 L(d(k-3)) + b4 L(d(k-4))

where the taps are those held just after edge 0 of sample k - 1, the edge that
samples its ``adc_valid``. For the first sample after a core reset these are
the reset taps, so its fb is 0 whatever was written before it. The slicer and
error follow from y(k) as above. The sum inside the brackets stays below 2^31
in magnitude for any taps and residuals, so it is exact and only sat16 clips.
The base is the same formula with every b_j = 0. As an example, b1 = 0x0400
(1/32) takes 4 L(d(k-1)) off y, which is 1/32 of the 128 per level unit that y
carries at the slicer.

The history holds the decision of every accepted sample, whatever the
settings, including samples without an estimate. After a core reset all four
entries are code 0 (level +1), the value ``dec_symbol`` also resets to, and
the accumulators are 0.

The DFE takes ``dfe_adapt``, ``train`` and ``dfe_step`` at the same point as
the FFE, in the cycle after edge 5 of sample k. If ``dfe_adapt`` is set,
``train`` is clear and sample k had an echo estimate (see Schedule), every
accumulator is updated after sample k:

    a_j = sat27(a_j + ((e(k) L(d(k - j)) 2^12 + 2^(t - 1)) >>> t)),  j = 1 to 4,
    t = dfe_step + 4

Up to ``dfe_step`` 8 the step is exact, e L times 2^(8 - dfe_step) in units of
the accumulator, and above that it is rounded to the accumulator's last bit.
sat27 keeps every tap within its range. The d(k - j) here are the decisions
that fed the feedback of sample k, before d(k) enters the history. The update
is written after edge 0 of sample k, so fb(k + 1) still uses the taps from
before it, and fb(k + 2) is the first feedback that contains it. This
one-sample delay is what lets one multiplier do the whole DFE (see Receive
pipeline). The FFE has no such delay. Note that the update adds e L, the same
sign as the canceller's update, because the feedback is subtracted.

With random PAM16 decisions (the mean of L^2 is 85) a tap moves by
85 / 2^(t + 8) of its distance to the optimum per sample on average. The reset
``dfe_step`` of 6 gives t = 10 and about 1/3000, and each step lower doubles
it. One step changes b_j by e L / 2^t, which for most samples is well below
one tap unit once the error is small. Without the fraction bits such steps
would round to zero, and from ``dfe_step`` 6 up the taps would stop short of
the optimum or not move at all.

The estimate condition is what sets the DFE apart from the FFE. A sample
without an estimate (canceller halted, lock lost, the first samples after a
lock, or a history not yet filled after a core reset) still carries the whole
echo, so most of its decisions are wrong. Updates from them would pull the
taps toward whatever the echo has in common with past decisions, and wrong
taps then feed wrong decisions back. So the DFE adapts only on samples that
the canceller has worked on. Note that the condition is the estimate's valid
bit and not its value, because with little echo a converged canceller gives
an estimate of zero for many samples. The condition is taken when the sample
arrives. A lock loss after that, for example from a stray ``adc_valid`` a few
cycles later that is discarded, clears the canceller's stored error of the
sample but leaves its DFE update in place. The feedback runs in every case.

.. list-table::
   :header-rows: 1

   * - event
     - DFE taps
     - decision history
     - adaptation
   * - core reset
     - 0, fraction bits too
     - code 0
     - off until the configuration copy arrives
   * - ring reset
     - kept
     - kept, and shifts on
     - off once the core has copied the reset value of ``dfe_adapt``,
       after the release (the interface document gives when)
   * - ring write of a tap
     - b_j from the written value, saturated to its range, fraction bits
       cleared
     - kept
     - refused while ``dfe_adapt`` is set
   * - ``dfe_adapt`` clear or ``train`` set
     - kept
     - shifts on
     - frozen
   * - canceller halted (``cancel_enable`` clear)
     - kept
     - shifts on
     - frozen, because no sample has an estimate
   * - lock loss
     - kept
     - shifts on
     - frozen from the first sample without an estimate until samples have
       one again
   * - sample discarded (less than 24 cycles after the last)
     - kept
     - unchanged
     - no update, since there is no decision

The coefficient clear after a core reset does not touch the DFE. DFE taps
change only by adaptation and by ring writes.

Decision-directed adaptation needs decisions that are mostly right. With the
far end silent, y is noise around zero, and every error is about half the
distance between two levels and points away from its decision, so the taps
run off in whatever direction the feedback favours. The bound of 0.5 limits how far they go, and how much
the feedback can take from y (at most 30 level units), but it cannot tell a
good tap from a runaway one. So software sets ``dfe_adapt`` only once the far
end is up and the FFE has converged, and when the link is lost it clears
``dfe_adapt`` and writes the taps to zero before the next start. In a model of
this section, 100,000 silent samples with 8 ADC codes of noise at
``dfe_step`` 0 took b3 to 16383. Live data with 1 code of noise then brought
every tap back near zero within 2,000 samples, with 729 symbol errors. Without
the bound b3 reached 32718, and the same data gave 1,380 symbol errors on the
way back.

Canceller adaptation
~~~~~~~~~~~~~~~~~~~~

The error stored for sample k in its set p is

    err_p = r(k) if ``train`` is set, else e(k)

together with ``err_valid_p`` = 1 and ``err_delay_p`` = D, if sample k had an
estimate. If it had none, ``err_valid_p`` is cleared. A lock loss clears
every ``err_valid``, including that of a sample whose error is still being
formed in the receive pipeline.

The pass for sample k (set p) updates every tap of the set, and the new taps
replace the old ones in the SRAM, if ``cancel_adapt`` is set, ``err_valid_p``
is 1 and ``err_delay_p`` equals the D of this pass. The symbols are those of
the set's previous use, 513 symbols back:

    c_p[m] = sat16(c_p[m] + ((err_p L(s[n - 513 - D - (T - 1) + m])
             + 2^(u - 1)) >>> u)),  u = cancel_step + 4

The estimate of sample k uses the taps as read, before this update.

Training
~~~~~~~~

With the far end silent and zero taps, y is pure echo and the slicer error
carries no information about it, so LMS on e(k) cannot start from zero taps.
While ``train`` is set the canceller adapts on the residual r(k) instead, and
FFE and DFE adaptation are frozen. Software sets ``train`` with the far end
silent, waits for the residual to settle, and then clears it to switch to the
slicer error.

The canceller takes ``train`` at the start of the pass, 36 cycles before the
sample arrives, and the FFE and DFE take it in the cycle after edge 5. A
CONTROL write whose copy lands between those two points therefore gives one
sample a canceller error of r(k) and FFE and DFE updates from e(k), or the
other way round. Each unit still sees one value for the sample, and which
sample is split depends on the crossing delay.

Sample timing
-------------

``urx_sample_timing`` runs from the end of the core reset whatever the
enables. It measures the interval from each accepted sample to the next.

- Unlocked, a sample that arrives exactly 33 cycles after the previous
  accepted sample locks the timing and gets place 0.
- Locked, the sample after place j is predicted 32 cycles later, or 33 cycles
  later after place 15. A sample at any other edge, or no sample at the
  predicted edge, is a departure. The lock drops at that edge, ``lock_lost``
  is set and every ``err_valid`` is cleared. A departing sample cannot lock
  the timing itself, and neither can the first sample after a missed
  prediction, which is a late sample (a sample one cycle late after a
  32-cycle interval would otherwise lock on the wrong phase).
- The set and symbol base follow from the place and the edge of place 0, so
  halting and re-enabling a pair never rotates its sets.

Schedule
--------

Pass
~~~~

The pass for a predicted sample starts 36 cycles before the sample's predicted
arrival edge, so the pass for place j + 2 starts during the interval after
place j. At its start the pass takes D, ``cancel_enable``, ``cancel_adapt``,
``train`` and ``cancel_step`` from the core's configuration copy and holds them for the pass and
for the error of its sample. A pass starts at edge P, 36 cycles before the
predicted edge, only while the timing is locked, ``cancel_enable`` is set and
no coefficient clear runs: a departure at edge P - 1 or earlier stops it. A
departure at edge P itself does not stop the pass, which uses the stored
errors as they were before it. Once started a pass always finishes, including
its updates, even if the lock drops during it. Its estimate is used only if
the lock that predicted the sample still holds when the sample arrives at the
predicted edge: any lock loss between the pass's start and its sample voids
the estimate, even if the timing has locked again.

A sample has an estimate if its pass ran and the history held its whole
window, that is n - D - (T - 1) >= 0 counting symbols from the end of the
core reset. Because the first pass starts 36 cycles before its arrival, the
first sample with an estimate after a lock is place 2 after the locking
sample.

The pass reads word 30p + i of both coefficient SRAMs on port A in pass
cycle i, i = 0 to 29, oldest taps first. With M = 4, word i of SRAM 0 holds
taps 4i (bits 15:0) and 4i + 1 (bits 31:16), and word i of SRAM 1 holds taps
4i + 2 and 4i + 3. With M = 3, SRAM 0 holds taps 3i and 3i + 1, SRAM 1 holds
tap 3i + 2 in bits 15:0, and its bits 31:16 are not used. Updated words are
written back on port B a fixed number of cycles after they are read. The
write-back address always lies in another set than the words being read, or
in the same pass at a word already read, so the two ports never meet on one
address.

History ports
~~~~~~~~~~~~~

The history SRAM word w holds symbols 8w to 8w + 7, symbol 8w + i in bits
4i + 3 to 4i, at address w mod 256. Below, cycle t is the clock period that
begins at edge t, and a port "reads word w in cycle t" when its address
register holds w during cycle t, so the SRAM reads at edge t + 1 and the word
is in its capture register from edge t + 2. The history takes the pair
registered at the pins at edge t, symbols 2t and 2t + 1, in cycle t.

Port A writes word w, whose last pair is taken in cycle 4w + 3, in the first
cycle from 4w + 4 on in which the window 513 symbols back does not read. That
window never reads in four consecutive cycles, so the write always happens by
cycle 4w + 7, before word w + 1 is complete.

A pass for the sample predicted at edge E0, with symbol base n and delay D,
takes its configuration at edge P = E0 - 36. Both windows are read in the same
pattern, the current window on port B and the window 513 symbols back on
port A. A window starts at symbol x0, which is n - D - (T - 1) for the current
window and 513 less for the other, in word w0 = floor(x0 / 8) at offset
o0 = x0 mod 8. Pass cycle i uses the M symbols from offset
o_i = (o0 + i M) mod 8 of the word pair in hand, and the pair moves on by one
word after every pass cycle with o_i + M >= 8. The reads follow this pattern
exactly.

.. list-table::
   :header-rows: 1

   * - cycle
     - history reads (each port)
     - coefficient SRAMs
   * - P
     - word w0
     -
   * - P + 1
     - word w0 + 1
     - port A reads word 30p
   * - P + 2 + i, i = 0 to 28
     - the next word, if o_i + M >= 8 and the window's newest word is not
       yet read
     - port A reads word 30p + i + 1
   * - P + 3 + i
     - the symbols of pass cycle i are selected from the capture register
       (upper word) and the word before it
     -
   * - P + 4 + i
     - the current symbols are registered beside the taps of word 30p + i,
       the window 513 back enters the update products
     -
   * - P + 6 + i
     -
     - port B writes word 30p + i back, while port A reads word 30p + i + 5
   * - P + 35
     -
     - the accumulator holds the whole sum
   * - P + 36 = E0
     -
     - the estimate register is loaded, valid from the arrival

Each window thus takes 12 or 13 words (M = 3) or 15 or 16 words (M = 4), read
in cycles P to P + 30. The next pass starts at P + 32 at the earliest, so
passes never share a read cycle. As an example with M = 4 and o0 = 5, pass
cycle 0 uses offsets 5 to 8 and so needs both first words, and the third word
is read in cycle P + 2, the fourth in P + 4 and so on every second cycle. With
o0 = 3 the third word is read in cycle P + 3. A window is read only when the
pass uses it, the current one when the pass estimates and the other when it
updates. On port A the window 513 back reads in cycles P, P + 1 and possibly
P + 2, so a word completed in cycle P - 1 is written in cycle P + 3 at the
latest, and at other times a write waits at most one cycle.

The accumulator stays in carry-save form, so the estimate register at E0 takes
a sum that is resolved around it. In the base revision the upper 20 bits are
added before the register and the carry out of the seven bits below is added,
with the saturation, after it. In the final revision the sum is split at bit
14 instead: the lower 14 bits are added before the register, which keeps their
bits 13 to 7 and the carry out of bit 13, and both rows of bits 26 to 14 are
registered as they are. After the register the upper rows and that carry are
added, giving acc[26:14], and the estimate saturates when acc[26:20] are not
all equal. The value is the same; no carry chain on either side of the
register is longer than 14 bits, where the base has 20 on each. The change
follows the final revision's layout, in which the estimate paths on both sides
of the register were the worst at global route.

Delay bounds
~~~~~~~~~~~~

D must lie from 48 to 1400 symbols. The ring clamps a written DELAY into this
range. We write n = 2 E0 + f, where f is 1 for places 8 to 15 and 0 otherwise,
and d for the cycles that a write waits for port A (0 to 3).

The lower bound comes from the newest symbol x = n - D of the current window.
Let r = x mod 8 be its place in word W = floor(x / 8). The window moves into
the word before W after pass cycle i, where i + 1 = 30 - floor((9 + r) / M),
so W is read in cycle E0 - 5 - floor((9 + r) / M). W is written in cycle
4W + 4 + d, and 4W = E0 + (f - D - r) / 2. The read must come at least one
cycle after the write, which gives

    D >= 20 + 2 d + 2 floor((9 + r) / M) + f - r

The worst case over r, with d = 3 and f = 1, is D >= 31 for M = 4 (at r = 0)
and D >= 33 for M = 3. At D = 48 the newest word is therefore read at least 7
cycles after its write. An enumeration of the schedule above, with the actual
write delays at every word alignment and arrival phase, gives 25 (M = 4) and
26 (M = 3) as the smallest working D, and at least 11 cycles to spare at
D = 48.

The upper bound comes from the oldest symbol y = n - 513 - D - (T - 1) of the
window 513 back, in word W0 = floor(y / 8) at place s = y mod 8. W0 is read in
cycle E0 - 36, and its address is written again with word W0 + 256 in cycle
4W0 + 1028 + d at the earliest. The read must come at least one cycle before
that write, which gives

    D <= 1614 - T + 2 d + f - s

With d = 0, f = 0 and s = 7 this is D <= 1487 for M = 4 (T = 120) and
D <= 1517 for M = 3 (T = 90). At D = 1400 the oldest word is read at least 43
cycles (M = 4) or 58 cycles (M = 3) before it is overwritten. The later words
of that window are read faster than they are overwritten, and the current
window lies 513 symbols nearer, so neither binds. The enumeration gives 1490
(M = 4) and 1520 (M = 3) as the largest working D.

Both windows lie wholly between the last word written and the word 256 words
before it, so a read never meets the write of port A on one address. The RTL
asserts at every history read that the word was written after the core reset
and not yet overwritten.

Coefficient clear
~~~~~~~~~~~~~~~~~

After a core reset the canceller writes zero to all 256 words of both
coefficient SRAMs of every pair on port B, one word per cycle, before any pass
or ring access. Nothing else clears taps. A lock loss keeps them, because the
set of a sample follows its physical phase. Halting and re-enabling a pair
keeps its taps, so they can be read and preloaded over the ring and are used
by the first pass after the enable.

Receive pipeline
----------------

The ADC sample to decision latency must be at most 15 cycles in both
revisions. It is counted from the edge that samples ``adc_valid`` to the edge
at which ``dec_valid`` for that sample is sampled. Edges below are counted
from that edge (edge 0) of sample k.

.. list-table::
   :header-rows: 1

   * - edge
     - both revisions
     - final revision only
   * - 0
     - ``adc_valid`` and the samples are registered at the south pins
     -
   * - 1
     - each sample reaches its pair's receive unit in the spine
     - the DFE notes whether the sample has an estimate
   * - 2
     - the estimate, ready since the arrival, is subtracted, r(k)
     -
   * - 3 and 4
     - f0 r(k), two stages
     -
   * - 5
     - the partial sum is added, y(k)
     - the partial sum already holds -64 fb(k)
   * - 6
     - slicer, decision d(k) and error e(k)
     - the DFE takes ``dfe_adapt``, ``train`` and ``dfe_step`` as the
       core's copy holds them after edge 5
   * - 7
     - the output register drives ``dec_symbol`` and ``dec_valid``
     - product b1 L(d(k))
   * - 8
     - the deframer samples ``dec_valid``
     - the feedback register takes -fb(k + 1) and holds it until the
       receive unit has taken it

That is 8 cycles of the 15 in both revisions, because the DFE works in the gap
after the decision and adds no stage. Each pair's FFE has one 16 by 13
multiplier. In the gap after sample k it forms the eight update products
e(k) r(k - i) (only while the FFE adapts) and then the seven products
f_i r(k + 1 - i) of the next partial sum. The accumulator takes the first of
them together with the DFE feedback register times 64, which is zero in the
base.

.. list-table::
   :header-rows: 1

   * - step after sample k
     - FFE adapting
     - FFE not adapting
   * - operands of the update products registered
     - edges 7 to 14
     -
   * - operands of the partial products f1 r(k) to f7 r(k - 6) registered
     - edges 15 to 21
     - edges 7 to 13
   * - first product and DFE feedback added into the accumulator
     - edge 18
     - edge 10
   * - partial sum complete
     - edge 24
     - edge 16

The partial sum is complete by edge 24, which is why accepted samples must be
at least 24 cycles apart, and sample k + 1 adds it at its own edge 5.

The DFE has one 15 by 5 multiplier of its own, because the FFE multiplier's
15 products already fill the gap. The multiplier takes a tap or the error and
a level, forms the radix-4 Booth rows of the product (the factor itself and
two Booth rows, since L(c) = 1 + 2c), reduces them by two carry-save levels
together with the register it adds into, and resolves the sum in an adder cut
into three parts of 7 bits. It adds straight into its destination: the 21-bit
feedback register or the 26-bit step register of the update. The carries at
bits 7 and 14 stay in flip-flops beside the feedback register and in spare
bits of the step register. The feedback register resolves them in the next
cycle by adding nothing, with the carry out of its middle part found from that
part's all-ones bits. Carries left by the last product of a sequence stay
until the next decision's product adds them. The feedback for sample k + 1
needs d(k), which leaves the slicer at edge 6, and the feedback register is
read at edge 10 at the earliest. There is no time for eight products in between, so the DFE forms
the three products that do not need d(k) in the gap before, and only
b1 L(d(k)) after the decision.

In the cycle after a product, the step register resolves its carries and
shifts it by ``dfe_step``, so the tap's adders start from the finished step.
The step is then added to its tap in place in thirds of 9 bits, the low two
thirds in one cycle and the high third in the next. The carries out of the two
lower thirds, and whether the middle third came out all ones, are kept in the
low bits of the step register, which are no longer needed. In the second cycle
the middle third takes the low carry, and the high third takes the middle
carry, or the low carry if the middle third was all ones. Those never occur
together. An overflow of the high third is kept in the top bit of the step
register, and in the third cycle the tap takes the limit opposite to the sign
of the wrapped sum. The taps are updated in the order b2, b3, b4 and b1, one
every three cycles, because b1 is the one tap that the products of the next
feedback do not need. Synthesis maps adders as ripple chains, so no carry
chain in the DFE is longer than 10 bits, and the operand selects, the level
code and the shift are registered so that every stage starts from
flip-flops. The one-hot tap select also serves ring reads.

.. list-table::
   :header-rows: 1

   * - edge
     - multiplier
     - feedback register
     - update
   * - 7
     - e(k) L(d(k-2))
     -
     - product for b2
   * - 8
     - b1 L(d(k))
     - takes -(b1 L(d(k)) + P), possibly with carries pending
     - product resolved and shifted
   * - 9
     -
     - carries resolved, holds -fb(k + 1)
     - low two thirds of b2
   * - 10
     - e(k) L(d(k-3))
     -
     - high third of b2, product for b3
   * - 11
     -
     -
     - b2 limited if it overflowed, product for b3 resolved and shifted
   * - 12 to 14
     - e(k) L(d(k-4)) at 13
     -
     - b3 as b2 at edges 9 to 11, product for b4 at 13
   * - 15 to 17
     - e(k) L(d(k-1)) at 16
     -
     - b4 likewise, product for b1 at 16, d(k) enters the history at 16
   * - 18
     - b2 L(d(k))
     - takes b2 L(d(k))
     - low two thirds of b1
   * - 19 and 20
     - b3 L(d(k-1)), b4 L(d(k-2))
     - adds them, P complete with carries pending
     - high third of b1, then b1 limited if it overflowed

P is the part of fb(k + 2) that does not need d(k + 1), formed with the taps
just updated. It is collected in the feedback register itself. The receive
unit takes the feedback with its first partial product, at edge 10, or at
edge 18 while the FFE adapts, so the collection of P waits until edge 18.
Every product is formed with the negated level, so the sums come out
negated. The negation is free, because -L(c) = L(~c) for a 4-bit code c.

An update step forms s = (p 2^9) >>> ``dfe_step`` from the product p = e L and
adds a_j + (s >>> 1) + s[0], which is (2 a_j + s + 1) >>> 1 and equals the
formula above. The sum saturates to 27 bits. With the update off, the step
register takes no clock and the taps are not written.

When a DFE tap is written over the ring, P is formed again from the new taps
in the next four cycles, as at edges 17 to 20. The write is taken only
between the sequences of two samples, so P is complete before the multiplier
is needed for the next decision (a sample that arrives in the cycle after the
write reaches its decision six cycles later). Accesses wait for those four
cycles, and the next decision's product adds the carries that P leaves. The
update steps use the same
phases as this collection, so the DFE clears its update enable at the end of
each sequence.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - clk
     - ``clk``
     - 7.142 ns (140 MHz)
     - core
   * - ring_clk
     - ``ring_clk``
     - 40 ns (25 MHz)
     - register ring, asynchronous to clk
   * - shift
     - ``clk`` and ``ring_clk``
     - 40 ns (25 MHz)
     - scan shift, both clocks from the tester

Each domain has its own reset, asserted asynchronously and released through
``urx_reset_sync``. Configuration is written in the ring domain. After each
write, and once after a ring reset ends, the ring node toggles an update flag,
which is synchronized into the core. The core then copies the whole register
set in one cycle. The registers that the core copies are kept out of the ring
reset and take their reset values at the edge that toggles the flag after
that reset, so a ring reset never changes them while a copy may be under
way. After a core reset ends the core raises a copy request level,
which is synchronized into the ring domain. The ring answers it with a toggle
between frames, and the core drops the request at the copy. Every copy is
enabled from the synchronized flag, never from a reset synchronizer.

Core registers and the coefficient memory are reached by a four-phase request
and acknowledge handshake. The ring holds address, data and direction stable
while its request is high, and the core holds status and read data stable
while its acknowledge is high. The request fields are kept out of the ring
reset and the answer out of the core reset, since a reset of one side clears
only its own request or acknowledge and may land while the other side takes
the fields or the answer. A core-ready level, synchronized into the ring
domain, tells the ring node whether to issue a request at all. The response
slot of 16 ring cycles covers two synchronizer delays each way and the core
access.

Clock gates are ``urx_clock_gate`` around ``sg13g2_slgcp_1``, with the test
enable driven by ``scan_en``. The gated groups are each pair's canceller
pipeline and history packer, each receive unit's adaptation, and the register
banks. In the final revision each DFE adds its own. The decision history and
the feedback register are clocked only in the cycles of the sequence after a
decision or a tap write, the step register only while the taps adapt, and
each tap accumulator only when it is updated or written, so with
``dfe_adapt`` clear the taps take no clock.

The SRAM clock pins are clocked about 0.8 ns ahead of the registers at the
slow corner. Read access is about 5.3 ns there and data and address hold
about 1.0 ns, so an early clock helps both. Every SRAM output is registered
in a flip-flop placed at its pin.

Scan
----

The design has full scan with eight chains. Chains 0 to 6 are on clk and
chain 7 is on ring_clk, so no chain crosses a domain, and no chain ends on a
synchronizer's first stage. In ``scan_mode`` the reset synchronizers are
bypassed. The modes are ``func`` (``scan_en`` and ``scan_mode`` low) and
``shift`` (both high, both clocks at 40 ns).

Floorplan
---------

The floorplan, pin order and power grid are in the floorplan document.
