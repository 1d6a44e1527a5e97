RTL timing: carry chains in the receive and canceller pipelines
===============================================================

Runs on the base revision with ``CANCEL_MULTS`` = 3, flow through detailed
placement. Figures are at the slow corner in functional mode, with ideal
clocks and placement parasitics. The comparison runs used one frozen copy of
the placement flow, so that only the RTL changed between them. The final run
was made with the flow of the working tree, and gave the same figures.

What was seen
-------------

With the committed RTL, detailed placement reported::

   legalized: worst slack -1.581 ns, total -165.45 ns
   repaired: worst slack -0.499 ns
   legalized again, func: worst slack -0.439 ns, total -5.93 ns, hold -0.686 ns

The worst endpoint groups after repair were::

   Startpoint: u_history1.u_previous.select_offset[0]$_DFF_PN0_
   Endpoint: u_cancel1.u_spine.increments[16]$_DFF_P_       -0.44   slack (VIOLATED)
   Startpoint: u_receive2.stage2_kind[1]$_DFF_PN0_
   Endpoint: u_receive2.accumulator[31]$_DFF_PN0_           -0.31   slack (VIOLATED)
   Startpoint: current_symbols[12]$_DFF_P_
   Endpoint: u_cancel1.u_spine.products[19]$_DFF_P_         -0.30   slack (VIOLATED)

followed by the FFE product (-0.17 ns), the estimate register (-0.08 ns) and
y(k) (-0.02 ns). Before repair, the stored-error lookup of each pass start
(``pass_set`` into ``context_error`` and into the history launch of the
stream 513 symbols back) read -1.60 ns.

Diagnosis
---------

Every one of these stages ends in a carry-propagate adder, and in the netlist
each adder is a chain of a21oi and o21ai gates, one per bit. Synthesis maps
for area wherever its own delay model says a path fits the period, and that
model has no clock-to-output, setup, uncertainty or wire. The 32-bit
accumulation adder of the receive unit, for example, took 5.8 ns as a chain
of 28 gates, after 0.8 ns of kind decoding. In the canceller, the
estimate product resolved its three Booth rows in the product stage, behind
the symbol alignment and the trip from the history channel, and the update
product did the same. A carry-select version of the accumulation adder (run
r2 below) came out as one adder followed by an incrementer chain, so it did
not help. What works is a carry chain short enough that even the chain fits,
or a register that cuts it.

Changes
-------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - receive, accumulation
     - Selects and clock-gate enables are decoded from the stage 1 kind into
       registers. The adder is split at bit 16 and the carry between the
       halves is registered, so the accumulator and the partial sum stand for
       their upper half plus that carry. A partial sum left with a carry is
       resolved in the next cycle, at least two cycles before a sample adds
       it (asserted).
   * - receive, FFE multiplier
     - Stage 1 forms the radix-4 Booth rows and reduces them to two rows by a
       carry-save tree, and resolves the low byte. Stage 2 adds the upper 21
       bits. This replaced four 13 by 4 partial products and saved about
       1,900 cells over the four pairs.
   * - receive, y(k) and taps
     - The edge 5 register holds y before its saturation, which the slicer
       stage applies. The tap that an adaptive update adds to is read in the
       cycle of its product, with a ring write committed at the same edge
       taken instead.
   * - canceller, estimate products
     - The product stage registers the tap and its decoded Booth digits, and
       one fix-up word per cycle. The rows go straight into the carry-save
       tree of the accumulator (12 rows, five levels).
   * - canceller, update products
     - The product stage registers the decoded digits. The next stage selects
       the rows from the error and its negation, both held for the pass, adds
       and scales them. The tap is added on the way to the write-back
       register, in the stage that used to hold only the saturation.
   * - canceller, estimate
     - The spine gives the sum of the upper 20 bits and the carry out of the
       low seven. The canceller adds the carry and saturates after its
       estimate register, in the cycle before the receive unit takes it.
   * - sample timing and canceller, pass start
     - ``pass_set`` is registered one cycle before ``pass_start``. Each
       canceller registers the valid flag and delay of that set's stored
       error in that cycle (asserted equal at the start), so the history
       launch no longer waits for the lookup.

The arithmetic, the 36-cycle pass lead, the receive pipeline edges and the
ports of ``urx`` are unchanged. The spine's ports changed (negated error in,
estimate as upper sum and carry out), and no wiring in ``urx`` changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells after synthesis
     - placed cells, ties included
     - legalized WNS (ns)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - base
     - committed
     - 38,243
     - 46,043
     - -1.581
     - -0.439
     - -5.93
     - -0.686
   * - r1
     - accumulation selects, estimate rows
     - 37,836
     - 45,369
     - -1.535
     - -0.517
     - -8.17
     - -0.691
   * - r2
     - update digits, carry-select accumulator
     - 37,541
     - 45,230
     - -1.507
     - -0.817
     - -11.84
     - -0.685
   * - r3
     - split accumulator, estimate carry
     - 37,845
     - 45,420
     - -1.569
     - -0.033
     - -0.06
     - -0.685
   * - r4
     - Booth FFE multiplier, error lookup ahead of the pass
     - 35,960
     - 43,488
     - -0.148
     - -0.002
     - 0.00
     - -0.693
   * - r5
     - y saturation in the slicer stage
     - 36,198
     - 43,638
     - -0.578
     - -0.007
     - -0.05
     - -0.691
   * - final
     - tap read a cycle ahead
     - 36,526
     - 44,046
     - -0.169
     - +0.124
     - 0.00
     - -0.688

The legalized WNS is before setup repair. Hold is at ideal clocks and is
repaired after the clock tree. Placement varies from run to run by a few
tenths of a nanosecond before repair (r4 against r5).

.. list-table:: Slack of the worst endpoint of each group, after repair
   :header-rows: 1

   * - endpoints
     - base (ns)
     - final (ns)
   * - ``u_receiveN.accumulator``, ``partial_sum``
     - -0.31
     - +1.01
   * - ``u_cancelN.u_spine.increments`` (now ``scaled``)
     - -0.44
     - +0.50
   * - ``u_cancelN.u_spine.products`` (now the accumulator rows)
     - -0.30
     - +2.49
   * - ``u_receiveN.product``
     - -0.17
     - +1.39
   * - ``u_receiveN.y_value``
     - -0.02
     - +0.77
   * - ``u_cancelN.est_hold``
     - -0.08
     - +0.88
   * - ``u_receiveN.tap``
     - +0.04
     - +0.78
   * - ``u_historyN.u_previous``
     - 0.00
     - +0.57

The worst endpoint is now ``u_status_sync.answer_rdata`` at +0.12 ns, fed
by the canceller's coefficient read-back select ``access_side[2]`` through
nine buffers in series, which fan it out to 32 multiplexers. Next come the
error lookup of the next pass (+0.47 ns), the scaled update products
(+0.50 ns) and the pass context (+0.52 ns).

Checks
------

The self-checking testbench passed all seven tests (workload, core_reset,
ring_reset, limits, phases, offsets, registers) after every change, at
7.142 ns, with no assertion failure. Random comparisons of the new spine
(both values of ``CANCEL_MULTS``) and the new receive unit against the
committed modules, cycle by cycle, showed no difference. Each comparison
was seen to fail on a copy with one fix-up bit, the partial-sum resolution,
the product carry or the tap bypass removed. The bench also failed on the
missing resolution (registers test), and the new lookup assertion fired on a
copy that gave the pass set at the start again.

Not checked
-----------

The clock tree and routing were not run on the new RTL. The shift mode and
the fast corner were not looked at. ``CANCEL_MULTS`` = 4 was synthesized
(39,921 cells) but not placed, and the testbench covers only the default of
3. The random comparisons are simulations, not a formal equivalence check.
