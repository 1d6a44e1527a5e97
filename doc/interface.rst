Jeanel-URX interface
====================

This document gives what is seen at the ports and registers of ``urx``. The
arithmetic behind the decisions and the sample schedule are in the plan.

Ports
-----

All core ports are sampled or driven on the rising edge of ``clk``, and the
ring ports on the rising edge of ``ring_clk``. Every input is registered at
its pin and every output leaves a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``tx_sym``
     - in
     - 32
     - clk
     - west
     - two transmit symbols per pair, pair p on bits 8p+7 to 8p, earlier
       symbol in the low nibble
   * - ``tx_valid``
     - in
     - 1
     - clk
     - west
     - ``tx_sym`` holds symbols this cycle
   * - ``adc_sample``
     - in
     - 40
     - clk
     - south
     - one 10-bit two's complement sample per pair, pair p on bits 10p+9 to
       10p
   * - ``adc_valid``
     - in
     - 1
     - clk
     - south
     - ``adc_sample`` holds an upstream sample of all four pairs
   * - ``dec_symbol``
     - out
     - 16
     - clk
     - east
     - one decision per pair, pair p on bits 4p+3 to 4p
   * - ``dec_valid``
     - out
     - 1
     - clk
     - east
     - ``dec_symbol`` holds new decisions this cycle
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - west
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - west
     - ``ring_in_data`` holds a byte
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - west
     - ring byte to the next node, zero while ``ring_out_valid`` is low
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - west
     - ``ring_out_data`` holds a byte
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - test mode, bypasses the reset synchronizers, low in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - north
     - scan chain inputs, chain 7 on ``ring_clk``, chains 0 to 6 on ``clk``
   * - ``scan_out``
     - out
     - 8
     -
     - north
     - scan chain outputs, driven low until the chains are stitched

Symbol code
~~~~~~~~~~~

A 4-bit symbol code c is read as a two's complement number from -8 to 7 and
stands for the PAM16 level L = 2c + 1, from -15 to +15. ``tx_sym``,
``dec_symbol`` and the history use the same code.

Core port behaviour
~~~~~~~~~~~~~~~~~~~

Every cycle out of reset, the history takes the two symbols of each pair from
``tx_sym``. A cycle with ``tx_valid`` low stores code 0 for both symbols and
sets the sticky ``tx_gap`` status bit. At the edge at which the core leaves
reset no input is taken: the history holds code 0 for that edge's two
symbols, which are symbols 0 and 1 of the window rule, and ``tx_gap`` is not
set.

Every accepted ``adc_valid`` gives exactly one ``dec_valid`` pulse, 7 cycles
later. If ``adc_valid`` is sampled high at edge E0, ``dec_valid`` and the four
decisions are driven from the register updated at edge E0 + 7 and are sampled
by the deframer at edge E0 + 8. ``dec_symbol`` holds its value until the next
decision and is zero after a core reset. A pair whose canceller is halted
still gets decisions, formed with an echo estimate of zero.

An ``adc_valid`` that comes fewer than 24 cycles after the previous accepted
one is discarded. It gives no decision, sets the sticky ``sample_overrun``
status bit and drops the sample lock. This only happens with a faulty
``adc_valid``, because upstream samples are 32 or 33 cycles apart.

Ring protocol
-------------

The register ring is a byte-wide daisy chain in the ``ring_clk`` domain.
Frames are exactly 8 bytes on consecutive cycles with ``ring_in_valid`` high.
Frames may follow each other without an idle cycle, subject to the spacing
rule below.

.. list-table:: Frame bytes
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - hop count H, 0 to 254
     - 0xFF
   * - 1
     - bit 7 = 0, bit 0 = write, other bits 0
     - bit 7 = 1, bits 2:1 status, bit 0 = write
   * - 2, 3
     - register address, high byte first
     - the request's address
   * - 4 to 7
     - write data, most significant byte first (any value for a read)
     - read data for a read with status 0, else zero

A node forwards every frame it is not addressed by one cycle later: a byte
sampled at edge c is driven from the output register from edge c + 1, with
the hop count of a request decremented and a response unchanged. A frame whose
first byte is 0xFF is a response, so the first byte alone tells a node what
to do with a frame. A request that arrives with H = 0 is addressed to this
node. The node forwards nothing for
it, executes it and sends the response in a fixed slot. If the request's first
byte is sampled at ring edge c0, the response is driven from the output
register from edge c0 + 16 to edge c0 + 23. The slot covers the round trip to
the core through the crossings (about six ring cycles) with margin.

A frame whose first byte arrives from edge c0 + 8 to edge c0 + 23 after a
frame addressed to this node would collide with the response. It is
discarded, not forwarded, and sets the sticky ``frame_error`` bit. Only a
complete request that the node executes opens this window: a frame for this
node that is cut short or discarded opens none of its own. A RING_STATUS read
returns ``frame_error`` as it stood before any frame that collides with its
response. The ring
master must therefore leave 24 cycles between the first byte of a frame for
this node and the first byte of the next frame. A frame cut short (valid low
before byte 7) sets ``frame_error``. If it is for another node it is forwarded
as far as received, with the hop count of a request decremented. If it is for this node it is neither forwarded nor executed, and
it gets no response. Bytes ignored while the node waits after its reset set
nothing.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - OK
     - done
   * - 1
     - NOT_READY
     - a core register or memory was addressed while the core is in reset,
       its coefficient clear is running, or it did not answer in the slot
   * - 2
     - BUSY
     - a coefficient word of a running canceller or an FFE tap of a pair
       whose FFE adapts was addressed, or a DFE tap of a pair whose DFE
       adapts was written
   * - 3
     - ADDRESS
     - the address is not mapped, or a read-only register was written,
       also while the core is in reset

A request that ends with a status other than 0 changes nothing.

Register map
------------

Addresses are word addresses. Registers marked ring live in the ring domain
and are answered there. Registers marked core are reached through the
request and acknowledge handshake. The map is the same in both revisions. The
final revision's DFE fields read zero in the base, and writes to them are
ignored with status 0. DFE1 to DFE4 are core registers in the base as well, so
there too they answer NOT_READY while the core is in reset or clearing its
coefficients.

.. list-table:: Block registers
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x0000
     - REVISION
     - ring
     - RO
     - 0x55520001 (base), 0x55520002 (final)
     - bits 31:16 block code 0x5552, bits 7:0 revision
   * - 0x0001
     - SCRATCH
     - ring
     - RW
     - 0
     - bits 31:0 free
   * - 0x0002
     - STATUS
     - core
     - RO and W1C
     - 0
     - bit 0 ``locked`` (live), bit 4 ``lock_lost``, bit 5 ``tx_gap``, bit 6
       ``sample_overrun`` (sticky, write 1 to clear)
   * - 0x0003
     - RING_STATUS
     - ring
     - RO and W1C
     - 0
     - bit 0 ``core_ready`` (live), bit 4 ``frame_error`` (sticky, write 1 to
       clear)

Pair p (0 to 3) has its registers at base B = 0x0010 * (p + 1).

.. list-table:: Pair registers
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - fields
   * - B + 0x0
     - CONTROL
     - ring
     - RW
     - 0
     - bit 0 ``cancel_enable``, bit 1 ``cancel_adapt``, bit 2 ``ffe_adapt``,
       bit 3 ``train``, bit 4 ``dfe_adapt`` (final only)
   * - B + 0x1
     - DELAY
     - ring
     - RW
     - 48
     - bits 10:0 bulk delay D in symbols
   * - B + 0x2
     - STEP
     - ring
     - RW
     - 0x00000606 (base), 0x00060606 (final)
     - bits 3:0 ``cancel_step``, bits 11:8 ``ffe_step``, bits 19:16
       ``dfe_step`` (final only)
   * - B + 0x3
     - ACTIVE
     - core
     - RO
     - 48
     - bits 10:0 the delay the core holds, bits 20:16 the CONTROL bits the
       core holds (bit 20 is 0 in the base)
   * - B + 0x4 to B + 0xB
     - FFE0 to FFE7
     - core
     - RW
     - FFE0 0x4000, others 0
     - bits 15:0 FFE tap, read sign-extended
   * - B + 0xC to B + 0xF
     - DFE1 to DFE4
     - core
     - RW
     - 0
     - bits 15:0 DFE tap b1 to b4 (final only), two's complement with 15
       fraction bits, from -16384 to 16383, read sign-extended

A DELAY write stores the written value bits 15:0, read as an unsigned
number, clamped to the range 48 to 1400. Read-back gives the stored value. Bits that no field names read 0, and
writes to them are ignored.

A configuration write reaches the core's copy within 8 ring cycles after the
edge that samples the frame's last byte. After a ring reset the copy of the
reset values lands within 8 ring cycles after the node leaves reset. After a
core reset the coefficient clear starts within 4 cycles after the core leaves
reset and takes 256 cycles. The configuration copy can land at any edge
after the core leaves reset, during the clear included, and lands within 8
ring cycles after ``core_ready`` rises in the ring domain.

Coefficient memory
~~~~~~~~~~~~~~~~~~

Word w (0 to 255) of coefficient SRAM b (0 or 1) of pair p is at address
0x1000 + 0x200 * p + 0x100 * b + w. Set s uses words 30s to 30s + 29. The
layout of taps in words is given in the plan. Words 240 to 255 are not used by
the canceller but can be read and written. Bits that hold no tap (bits 31:16
of coefficient SRAM 1 with three multipliers) read back as last written over
the ring, or as zero after the clear that follows a core reset, and a pass
leaves them unchanged.

A coefficient access is taken only while the pair's ``cancel_enable`` is 0 in
the core (see ACTIVE), the last pass that started before has finished, and no
coefficient clear is running, else it returns BUSY or NOT_READY.

FFE taps
~~~~~~~~

FFE0 to FFE7 hold the taps f0 to f7. An FFE tap read or write returns BUSY and
changes nothing while ``ffe_adapt`` is set in the core's copy. Otherwise a
read returns the tap at once, and a write takes effect at one clock edge.
Sample k, whose ``adc_valid`` is sampled at edge E0, uses the new tap if the
write takes effect at or before its edge E0 + 1, and the old one otherwise.

A write of f0 can take effect at any edge. Taps f1 to f7 enter the partial sum
that is formed in the gap before each sample, so a write of one of them takes
effect either while that partial sum is still to be formed, at an edge from
E0 + 2 to E0 + 6 of the sample in flight (to E0 + 14 if that sample updates
the FFE), or through a correction of the finished partial sum. The correction
starts once the gap's products are done and takes effect five cycles later, at
E0 + 18 at the earliest (E0 + 26 after a sample that updates the FFE). A
sample that arrives while the correction runs cancels it, and the write then
takes effect at that sample's edge E0 + 2. So a write of f1 to f7 never takes
effect at edges E0 + 7 to E0 + 17 of a sample, or E0 + 15 to E0 + 25 of one
that updates the FFE.

A sample updates the FFE if ``ffe_adapt`` is set and ``train`` clear in the
core's copy at its edge E0 + 6, even when a later copy clears ``ffe_adapt``.
Its update of tap f_i is written at edge E0 + 11 + i and adds to the tap as
it stands after edge E0 + 10 + i (in the final revision f1 to f4 take none
while ``dfe_adapt`` is set in the same copy). A write served after such a copy that takes
effect at or before edge E0 + 10 + i therefore gets that update on top, and
one that takes effect later replaces the updated tap.

DFE taps
~~~~~~~~

In the final revision DFE1 to DFE4 hold the taps b1 to b4 of the plan's
decision feedback, and ``dfe_adapt`` (CONTROL bit 4) and ``dfe_step`` (STEP
bits 19:16) control its adaptation. Inside the core each tap has 12 more
fraction bits, which the ring does not see. A read returns OK and the tap,
sign-extended, also while the DFE adapts. A write returns BUSY and changes
nothing while ``dfe_adapt`` is set in the core's copy when the access is
served, whatever ``train`` says. Otherwise it returns OK, stores bits 15:0 of
the data saturated to the range -16384 to 16383, and clears the fraction
bits. As an example, a write of 0x7FFF reads back as 0x00003FFF, and one of
0x8000 as 0xFFFFC000.

Each accepted sample k, whose ``adc_valid`` is sampled at edge E0, keeps the
pair's DFE busy from edge E0 to edge E0 + 20. A DFE tap access is served only
outside that time, and a write then keeps the DFE busy for four more cycles
while it folds the new tap in. So a write or read never takes effect at edges
E0 + 1 to E0 + 20 of any sample, and it waits for the next free edge instead.
The feedback of sample k + 1 is formed from the taps as they stand just after
edge E0 of sample k, and sample k's own update is written after that.

- A write that takes effect at or before edge E0 of sample k is used in the
  feedback of sample k + 1 and after, and the update of sample k adds to it.
- A write that takes effect after edge E0 of sample k, which means at E0 + 21
  or later, is not in the feedback of sample k + 1.
- A read returns the tap as it stands when the read is served, so it shows
  every update of the samples before.
- The first sample after a core reset has no feedback, so a tap written
  before it acts first on the second sample.

An access waits at most 20 core cycles (about 3.6 ring cycles) for a free
edge. With the crossings the answer then reaches the ring node about seven
core cycles before the slot needs it. While no samples arrive, a written tap
takes part from the second sample after the write. The FFE differs here, since
an FFE tap write is used by the next sample. The plan gives the order in which
software enables DFE adaptation.

Resets
------

Each domain has its own reset. Both are asserted asynchronously and released
through a two-stage synchronizer, so a domain leaves reset on the second
rising edge of its clock after its reset pin rises and first acts on its
inputs at the third.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - ring domain
   * - ``rst_n`` low
     - history, sample timing, canceller, receive, FFE taps, DFE taps and
       decision history (final) and sticky status are reset, ``dec_valid``
       stays low, core registers answer NOT_READY
     - configuration registers keep their values, config reads and writes
       work
   * - ``rst_n`` released
     - all coefficient words of every pair are cleared to zero over 256
       cycles, then ``core_ready`` rises; the core asks the ring for a full
       copy of the configuration from the end of the reset on, and runs on
       reset values until the copy arrives, which may be during the clear
     - the ring answers the copy request with an update between frames
   * - ``ring_rst_n`` low
     - runs on its last configuration copy (see below)
     - CONTROL, DELAY and STEP keep their values, SCRATCH and RING_STATUS
       return to reset values, the update flag to 0, ``ring_out_valid``
       stays low, frames are ignored
   * - ``ring_rst_n`` released
     - takes the reset configuration in one copy
     - CONTROL, DELAY and STEP take their reset values at the fourth rising
       edge of ``ring_clk`` after ``ring_rst_n`` rises, the edge after the
       first at which the domain acts, and the update flag changes at that
       edge;
       after leaving reset the node waits until it samples
       ``ring_in_valid`` low, then accepts a frame from the next edge

A core reset alone therefore ends with the core holding exactly what the ring
reads back. A ring reset alone ends with the core holding the reset values.
The number of writes before either reset does not matter.

CONTROL, DELAY and STEP are not reset asynchronously, since the core may be
copying them when ``ring_rst_n`` falls: they keep their values until the reset
ends and then take their reset values in one edge, with the update flag's
change. The update flag is reset asynchronously with the rest of the ring
domain. If it had stood at 1 for at least two ``clk`` periods when
``ring_rst_n`` fell, the core sees that change as an update and copies the
registers, which still hold their values from before the reset. That copy
lands at the third or fourth rising edge of ``clk`` after ``ring_rst_n``
falls, while the ring is still in reset. After a shorter time at 1 the core may
make that copy or not. If the flag stood at 0, the reset makes no copy. In every
case the core copies the reset values after the release, as given under
Register map. Counting from the end of the last ring reset, the flag changes
once at that end, at the edge at which the registers take their reset
values, once for every write of CONTROL, DELAY or STEP, and once for every
answer to a core copy request. While ``rst_n`` is low the core's copy request
stays high, and the ring node answers it again at least 16 ring cycles after
each answer, between frames. After a core reset the flag's value therefore
depends on how long that reset lasted, and the ring master cannot tell which
of the two cases a later ring reset will be.

Neither reset changes what the other domain may be capturing. A ring reset
does not touch the address, data and direction of a core request, so a
request whose synchronized request the core has already seen is executed as
launched. A core reset does not touch the status and read data of the core's
answer, so a ring that takes the answer after the core reset started takes it
as the core gave it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write of CONTROL, DELAY or STEP while the pair runs
     - the core copies the whole register set in one cycle. A pass takes D
       and the enables at its start and holds them for the pass and for its
       sample's stored error. The FFE and the DFE take their bits for a
       sample in the cycle after its edge 5. So one sample can have a
       canceller error from before the write and FFE and DFE updates from
       after it. Which pass and which sample see the new values first
       depends on the crossing delay and is free.
   * - coefficient access while the pair's canceller runs
     - BUSY, nothing changes
   * - coefficient access during the clear after a core reset
     - NOT_READY, nothing changes
   * - FFE tap write while ``ffe_adapt`` is set in the core
     - BUSY, nothing changes
   * - FFE tap write while adaptation is off
     - takes effect at one edge, as in FFE taps above. Sample k uses it if
       that edge is at or before E0 + 1. Which sample is the first depends
       on the crossing delay and is free.
   * - DFE tap write while ``dfe_adapt`` is set in the core
     - BUSY, nothing changes
   * - DFE tap read while ``dfe_adapt`` is set in the core
     - OK, the tap as it stands when the read is served
   * - DFE tap write while ``dfe_adapt`` is clear, near the arrival of a
       sample
     - takes effect by edge E0 of the sample or from edge E0 + 21, as in DFE
       taps above. Which of the two depends on the crossing delay and is
       free.
   * - core access while ``rst_n`` is low, or from a request pending when the
       core reset started
     - NOT_READY. The core takes a request only after it has seen the request
       low since its reset ended, so nothing issued before or during a reset
       is executed afterwards.
   * - frame arriving within the response slot
     - discarded, ``frame_error``
   * - two SRAM ports on one address in one cycle
     - never happens, by the schedule in the plan; the RTL asserts it
   * - ``adc_valid`` early, late, missing or extra
     - the lock drops (``lock_lost``), the canceller stops estimating and
       adapting, every stored error is invalidated, taps are kept, and the
       timing locks again at the next 33-cycle interval
