Jeanel-URX integration
======================

Jeanel-URX (top module ``urx``) is delivered as one flat hard block in IHP
SG13G2. It contains twelve two-port 256x32 SRAMs and routes its signals on
Metal2 to Metal5 above the cells' own Metal1. Its supply straps on TopMetal1
are its supply pins, and TopMetal2 over the block is left free for the
chip. The die is 2,005.92 by 1,345.68 um with a core of 1,990.56 by
1,330.56 um, and both revisions keep exactly this outline. What each port
means is given in the interface document.

The final revision is signed off at the present RTL (commit 5edb35e) and
the present flow by run AE (SIGNOFF PASS in sign-off 1.6d; the run record
"Closure of the final revision", "Run AE"): 148.1 mW at the workload, a
static drop of 0.23% on VDD (2.75 mV) and 0.15% on VSS (1.84 mV), setup
+0.048 ns at the slow corner and hold +0.064 ns at the fast one (runs/signoff_timing_final.rst). Its hand-off
views were built from run V's database (the same RTL, signed off with the
flow of commit 2d967d1) and have not been built again from run AE's. The
base revision is not signed off at the present RTL. Against the RTL of commit f89d9a0 the
present RTL gates the pass start by the sample input register, ties an
estimate to the lock that predicted its pass, keeps the core access and
the configuration copy out of the resets of the other domain, and forms
the base's slicer error in three parts as the final revision's is. These
changes leave the ports, the outline and the pin order as they were
(doc/pin_order.rst, regenerated from run S's placement). The base revision
at commit f89d9a0 was signed off by run I (SIGNOFF PASS in sign-off 1.6d;
the run record "Closure of the base revision"): 143.4 mW at the workload,
a static drop of 0.14% on VDD (1.72 mV) and 0.16% on VSS (1.91 mV), setup
+0.101 ns at the slow corner and hold +0.030 ns at the fast one
(runs/signoff_timing_base.rst). Where a figure below names an earlier run,
it has not been taken again from runs I or V.

Figures below come from run B of the base revision (RTL of commit 95c49b6,
flow of commit 251aefb) and from the whole sign-off run on its routed
database before the ECO stage (sign-off 1.6d), as recorded in the run record
"Routing, the ECO stage and the first whole sign-off run". Run E's whole
sign-off run, on its routed database before its ECO (RTL of commit 9b6bcac,
flow of commit 7e9c206), read 146.3 mW at the workload, a static drop of
0.14% on VDD (1.66 mV) and 0.11% on VSS, and a clock insertion of 2.40 ns
with 0.91 ns of skew at the slow corner. The latest, on run F's routed
database before its ECO (RTL of commit 9b6bcac, flow of commit 2220c99,
with the clock trees built from the floorplan), read 143 mW, a static drop
of 0.16% on VDD (1.89 mV) and 1.85 mV on VSS, and registers clocked at
2.27 to 2.87 ns at the slow corner (the project's clock report on its
extracted parasitics); both records are in "Closure of the base revision".

Supplies
--------

The block has one power net and one ground net. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are joined to ``VDD`` and their ``VSS!`` pins to ``VSS``
inside the block, so the array supply cannot be fed separately.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width
     - pitch
     - first and last centre (x)
     - extent (y)
   * - ``VDD``
     - TopMetal1
     - 27
     - 3.0 um
     - 75.6 um
     - 27.28 to 1,992.88 um
     - 7.34 to 1,338.34 um
   * - ``VSS``
     - TopMetal1
     - 27
     - 3.0 um
     - 75.6 um
     - 21.28 to 1,986.88 um
     - 7.34 to 1,338.34 um

The straps are vertical and run over the whole core. Below them the block
has horizontal Metal5 straps over the SRAMs and the spine, joined to
TopMetal1 at every crossing, and Metal1 rails that reach TopMetal1 through
via stacks. The chip's TopMetal2 straps should cross every TopMetal1 strap
of both nets, because the block's own IR figure assumes that every strap is
fed.

IR drop budget
~~~~~~~~~~~~~~

The specification's limit is 3% static drop per rail, and the drops of the
chip's grid and the block's grid add. Sign-off measured the block's own
share with each of the 27 TopMetal1 shapes of a rail held at the ideal
supply, at the power of the testbench workload.

.. list-table::
   :header-rows: 1

   * - rail
     - block drop (run B, sign-off)
     - left for the chip's grid
   * - ``VDD``
     - 0.14% (1.64 mV)
     - 2.86%
   * - ``VSS``
     - 0.12%
     - 2.88%

The block drew 141.8 mW in that run (SRAMs 67.7 mW, clock tree 22.9 mW),
which is about 118 mA from the 1.2 V supply, or about 4.4 mA per strap.
Note that the block's figure treats each strap as fed along its whole
length. The chip feeds the straps only where TopMetal2 crosses them, so the
drop along TopMetal1 between crossings is in neither figure. A chip-level
analysis that includes the block's grid is needed to close the 3%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - edge
     - functional mode
     - scan shift
     - sinks
   * - ``clk``
     - ``clk``
     - north
     - 7.142 ns (140 MHz)
     - 40 ns from the tester
     - every core register, the 24 SRAM clock pins, chains 0 to 6
   * - ``ring_clk``
     - ``ring_clk``
     - west
     - 40 ns (25 MHz)
     - 40 ns from the tester
     - the ring node and register file, chain 7

The two clocks are asynchronous. The chip may drive them from unrelated
sources with any phase between them. Every crossing goes through a
two-stage synchronizer (``urx_sync``) or carries data that is held until a
synchronized flag selects it. The constraints bound each crossing by one
core period (``set_max_delay 7.142 -ignore_clock_latency`` in both
directions) and drop the hold check. In shift mode the bound is 40 ns. The
ring's fixed response slot is sized for this ratio of 140 MHz to 25 MHz, so
a faster ring clock or a slower core clock must be checked against the
interface document first.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``urx_clock_gate``, with
their test enable on ``scan_en``. The SRAM clock pins are deliberately not
balanced with the registers. They are driven about 0.8 ns ahead of the
register mean at the slow corner, which helps the SRAM read path and the
hold time of its inputs.

.. list-table::
   :header-rows: 1

   * - clk tree, slow corner
     - value
     - from
   * - insertion delay to the registers
     - 2.64 ns
     - sign-off, run B
   * - skew over the registers
     - 0.97 ns
     - sign-off, run B
   * - port registers against the register mean
     - within 0.30 ns
     - sign-off, run B
   * - SRAM clock pins ahead of the register mean
     - 0.73 to 0.84 ns (mean 0.80)
     - ``scripts/clock_report.tcl``, run B

The run records give no insertion delay for ``ring_clk``.

Resets
------

Each domain has its own active-low reset. Both are asserted asynchronously
and released through a two-stage reset synchronizer, so the chip may drive
them from any source without synchronizing them first. The clock of a domain
must run while its reset is released. The documents give no minimum pulse
width.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - synchronizer
     - release
     - bound in the constraints
   * - ``rst_n``
     - north
     - ``u_core_reset``, on ``clk``
     - the domain leaves reset at the second rising edge of ``clk`` after
       the pin rises and acts on its inputs at the third
     - 7.142 ns from the pin, no hold check
   * - ``ring_rst_n``
     - west
     - ``u_ring_reset``, on ``ring_clk``
     - the same count on ``ring_clk``, then the ring node waits until it
       samples ``ring_in_valid`` low
     - 40 ns from the pin, no hold check

Either reset may be applied alone at any time, and the two need no order
between them. While a domain is in reset its ports take nothing, and
``dec_valid`` or ``ring_out_valid`` stays low. After ``rst_n`` rises the
core clears its coefficient SRAMs for 256 cycles, and until then the ring
gets NOT_READY for every core register. A ring reset leaves the
configuration in force until it ends, and the core then takes the reset
values. The interface document gives the full behaviour of each reset. In ``scan_mode`` both synchronizers are
bypassed and the pins drive the domain resets directly.

Port timing
-----------

Every input is captured in a register at its pin and every output leaves a
register. The budgets below are what the block assumes of its neighbours,
as set in ``constraints/urx_func.sdc``. They are counted from the mean
arrival of the clock at the block's own registers, not from the clock pin.
As an example, if the clock reaches the block's registers 2.64 ns after the
``clk`` pin (the insertion delay of run B at the slow corner), ``tx_sym``
must be stable at the block's pins 2.64 + 2.9 = 5.54 ns after the rising
edge at ``clk``, and must not change before 2.64 ns. The hand-off Liberty
models carry these windows against the clock pin at each corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - direction
     - max delay (ns)
     - min delay (ns)
   * - ``tx_sym[31:0]``, ``tx_valid``
     - west
     - clk
     - in
     - 2.9
     - 0.0
   * - ``adc_sample[39:0]``, ``adc_valid``
     - south
     - clk
     - in
     - 3.9
     - 0.0
   * - ``dec_symbol[15:0]``, ``dec_valid``
     - east
     - clk
     - out
     - 3.2
     - 0.0
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - west
     - ring_clk
     - in
     - 20.0
     - 0.0
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - west
     - ring_clk
     - out
     - 20.0
     - 0.0
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``
     - north
     - clk
     - in
     - 1.786 (a quarter period)
     - 0.0
   * - ``scan_out[6:0]``
     - north
     - clk
     - out
     - 1.786
     - 0.0
   * - ``scan_in[7]``
     - north
     - ring_clk
     - in
     - 10.0
     - 0.0
   * - ``scan_out[7]``
     - north
     - ring_clk
     - out
     - 10.0
     - 0.0

In shift mode (``constraints/urx_shift.sdc``) every port, the resets
included, has 10 ns (a quarter of the 40 ns shift period) in and out,
against ``clk`` for the core ports and chains 0 to 6 and against
``ring_clk`` for the ring ports and chain 7.

Both modes share these settings:

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - driving cell on every input
     - ``sg13g2_buf_4``, pin X
   * - load on every port
     - 10 fF
   * - clock uncertainty
     - 0.2 ns setup, 0.05 ns hold
   * - on-chip variation
     - 5% early and late, on cells and nets
   * - maximum transition
     - 1.0 ns
   * - maximum fanout
     - 8

``scan_out`` follows the last register of its chain in functional mode as
well, so these pins toggle during normal operation. They can be left
unconnected outside test.

Scan and test mode
------------------

The block has full scan with eight chains, stitched after global placement
in a serpentine over horizontal strips. Chains 0 to 6 are on ``clk`` and
chain 7 is on ``ring_clk``, so no chain crosses between the domains. The
core registers are cut into seven chains of nearly equal length. Lengths
follow the placement, so each run's scan report lists its own.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - flip-flops (run B)
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 1,015 or 1,016 each
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``ring_clk``
     - 369

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` at 140 MHz, ``ring_clk`` at 25 MHz
   * - shift
     - 1
     - 1
     - both at 25 MHz from the tester

In shift, ``scan_en`` drives the scan enable of every flip-flop and the
test enable of every clock gate, and ``scan_mode`` bypasses both reset
synchronizers. The project's scan shift simulation passes every chain of
run B's routed netlist. In sign-off's timing of run B, shift setup has
23.38 ns to spare at the slow corner, and shift hold misses by 0.047 ns at
the fast corner (the same three scan inputs as in functional mode).

Only the two modes above are constrained and checked. Capture (``scan_mode``
high, ``scan_en`` low) is neither timed nor simulated, and no fault coverage
has been measured.

SRAM BIST and delay pins
------------------------

The macro's BIST port is not used. ``urx_sram_2p`` ties its pins as below on
every one of the twelve SRAMs, through tie cells shared up to eight pins
each (run B has 749 tie cells in all, with 253 to 255 tied pins per SRAM).

.. list-table::
   :header-rows: 1

   * - pins, both ports A and B
     - tied to
   * - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
       ``*_BIST_REN``
     - 0
   * - ``*_BIST_ADDR[7:0]``, ``*_BIST_DIN[31:0]``, ``*_BIST_BM[31:0]``
     - 0
   * - ``*_DLY``
     - 1
   * - ``*_BM[31:0]``
     - all 1, so every write writes the whole word

The chip therefore has no BIST access to these memories. The eight
coefficient SRAMs can be written and read back word by word over the
register ring while their pair's canceller is halted (addresses from
0x1000, in the interface document). The four history SRAMs have no access
from outside the function.

Revisions
---------

Both revisions come from the same RTL. The final revision is elaborated
with the define ``URX_FINAL`` and built by the same make targets with
``DEFINES=URX_FINAL BUILD=build/urx_final``. Its own sign-off configuration
has the same limits apart from the cell ceiling.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - final
   * - decision feedback
     - none
     - 4-tap DFE per pair with its own adaptation (``g_dfe[0].u_dfe`` to
       ``g_dfe[3].u_dfe``)
   * - REVISION register
     - 0x55520001
     - 0x55520002
   * - STEP reset value
     - 0x00000606
     - 0x00060606 (adds ``dfe_step``)
   * - CONTROL bit 4 and DFE1 to DFE4
     - read zero, writes ignored
     - ``dfe_adapt`` and taps b1 to b4
   * - ADC sample to decision
     - 8 cycles (measured in sign-off's workload run)
     - 8 cycles (measured in sign-off's bench run of the final revision)
   * - outline, pins, SRAMs, register map
     - as in this note
     - the same
   * - cells
     - 36,514 after synthesis, 48,303 placed (run B)
     - 42,401 after synthesis (run N)
   * - utilization by the plan's formula
     - 52.0% at the floorplan (run B), 62.3% after placement repair (run D)
     - 60.5% after global placement, 70.7% after placement repair (run N),
       against near 56% planned

The comparison of the two placed revisions (``make check-compare
REVISION=final``) passed on the final revision's first placement against run
D's, on run V's placement against the base's of run W, and, in run AE's
``make signoff-revision``, on run AC's placement (the one that run AE
signed off) against the base's of run AB: the same die, core, 12 SRAMs in
the same places and orientations, and 133 pins. Run AE of the final
revision, signed off, has 42,508 cells after synthesis (sign-off's count)
and 1,177,200 um2 of cells.

Hand-off views
--------------

``make handoff`` builds the views of one revision into the ``handoff``
folder of its build folder, from the final database after the ECO stage.
Timing views are written for the three corners that sign-off uses.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners or modes
   * - layout
     - ``urx.gds``, a copy of the streamed GDS
     -
   * - abstract
     - ``urx.lef``, pins and obstructions on Metal1 to Metal5, TopMetal1
       supply straps as pins
     -
   * - timing model
     - ``urx_slow.lib``, ``urx_typ.lib``, ``urx_fast.lib``
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
   * - netlist
     - ``urx.v``, the Verilog of the final database
     -
   * - parasitics
     - ``urx_slow.spef``, ``urx_typ.spef``, ``urx_fast.spef``
     - capacitance scaled 1.12, 1.0 and 0.88
   * - constraints
     - ``urx_func.sdc``, ``urx_shift.sdc``
     - functional and scan shift

The committed constraints find the mean register arrival at run time, so
the hand-off SDC of each mode is the one that the timer writes back after
reading them on the routed block. Its port delays then refer to the
register clock pin nearest that mean. Each Liberty model is written in a
session with only its own corner loaded, because the writer otherwise gives
every model the slow corner's clock-to-output times. The models are written
from a copy of the functional constraints without the driving cell on the
clock ports, since the writer would add that cell's delay to every arc.
``make check-handoff`` reads every view back and fails on one that is
missing or unreadable.

The final revision's views were built from run V's signed-off database
with ``make handoff check-handoff REVISION=final`` and read back: abstract
2,005.92 x 1,345.68 um with 131 signal pins and 27 supply pins on
TopMetal1 for each rail, netlist of 58,195 instances, and the read-back's
own timing of the Liberty and SPEF views under each mode: setup +0.001 ns
and hold +0.147 ns at the slow corner, setup +1.924 ns and hold +0.111 ns
at typical, and hold +0.066 ns at the fast corner in the functional mode.
No set of views has been built for the base at the present RTL.

Pin order
---------

There are 131 signal pins on the die edge. The floorplan script places them,
and it places them the same way for both revisions. The pin order document
lists every pin with its layer and position, and is generated by
``scripts/pin_order.tcl`` from a placed database.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - pitch
     - span along the edge
   * - west, north to south
     - 53 (ring, then ``tx_valid`` and ``tx_sym``)
     - Metal3
     - 1.26 um
     - y 705.60 to 640.08 um
   * - east, north to south
     - 17 (``dec_valid``, ``dec_symbol``)
     - Metal3
     - 1.26 um
     - y 682.92 to 662.76 um
   * - south, west to east
     - 41 (``adc_sample``, ``adc_valid`` in the middle)
     - Metal2
     - 1.92 um
     - x 964.80 to 1,041.60 um
   * - north, west to east
     - 20 (scan, resets and ``clk``)
     - Metal2
     - 1.92 um
     - x 984.96 to 1,021.44 um

The west and east pins are centred on the history channel of their SRAM
column, and the south and north pins on the spine between the columns.
``clk`` is on the north edge at x 1,006.08 um and ``ring_clk`` on the west
edge at y 705.60 um.

What is not signed off
----------------------

The base revision is not signed off at the present RTL. Its last
signed-off layout is run I (RTL of commit 9b6bcac, flow of commit
f89d9a0, SIGNOFF PASS), and that layout still has the four faults that the
present RTL mends in both revisions (a core reset just after an answered
ring access gives status OK with data 0; place 1 after an early sample and
an immediate relock is decided with the old pass's estimate; a ring reset
at the core's capture of a request or configuration copy can leave a mix
of launched and cleared bits; a departure one edge before a pass start
does not stop the pass), so it is no hand-off for the present RTL. The
present RTL's base layout (runs AB and AD) is routed, repaired by the ECO
stage and antenna-clean, and failed sign-off in run AD on setup (-0.094
ns at the slow corner, 21 endpoints) and slew (7 pins, worst 1.114 ns
against 1 ns), with DRC, LVS, hold and the rest passing; its incremental
ECO cycle was not kept, since its antenna passes left two nets over the
antenna ratio. On run I the clock aim of under 2 ns of insertion and under
0.2 ns of register spread at the slow corner is not met (2.21 to 2.60 ns),
which costs setup margin but no sign-off check. Sign-off's DRC does not
check density, and its LVS takes the SRAMs as black boxes. The IR figures
assume ideal TopMetal1 feeds, as above.

The final revision is signed off (run AE, SIGNOFF PASS; the pending list
holds no row of it). Its setup slack at the slow corner is +0.048 ns: it
meets the 140 MHz target with little margin beyond sign-off's 5% OCV, so
any change to its netlist or layout needs the ECO stage and sign-off
again. Its hand-off views are run V's, as above. Its clock aim is not met either (port
registers' clock mean 2.50 ns at the slow corner). Sign-off's DRC and LVS
and the IR figures are limited as for the base.
