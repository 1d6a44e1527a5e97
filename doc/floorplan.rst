Jeanel-URX floorplan
====================

The block is a rectangle of about 3:2 with two columns of six SRAMs, one at
the west edge and one at the east edge, and a logic spine between them. In
each column the SRAMs face each other in pairs across three channels, so
every SRAM has its pins toward a channel and its back against another SRAM
or the core edge. The flow builds all of this by script from the synthesized
netlist (``flow/floorplan.tcl`` and ``flow/pdn.tcl``), and finds the SRAMs by
their master, ``RM_IHPSG13_2P_256x32_c2_bm_bist``, and their instance names.

Outline
-------

Utilization here is the standard-cell area over the core area less the SRAM
area. The base revision's scan netlist at 52% sets the core, and the flow
computes the die and core from that figure rather than from a stock core
utilization, which would count the SRAMs. The same outline reads about 72%
when the SRAMs are counted as cells (73% after global placement).

Synthesis of the base revision at commit 95c49b6, with ``CANCEL_MULTS`` = 3,
gives the sizes below. The flow takes the core height to the nearest whole row for a
3:2 outline and the width to the nearest site.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - standard-cell area
     - 776,423 um2
     - synthesized scan netlist, 36,514 cells
   * - SRAM area
     - 1,155,200 um2
     - 12 x 702.83 x 136.97 um
   * - core area
     - 2,648,560 um2
     - 776,423 / 0.52 + 1,155,200, rounded up to rows and sites
   * - core height
     - 1,330.56 um
     - sqrt(2,648,560 / 1.5), 352 rows of 3.78 um
   * - core width
     - 1,990.56 um
     - core area over the height, in 0.48 um sites
   * - die
     - 2,005.92 x 1,345.68 um
     - 16 sites (7.68 um) and 2 rows (7.56 um) around the core
   * - spine width
     - 584.90 um
     - 1,990.56 - 2 x 702.83

Until the outline is frozen at RTL freeze, it follows the netlist. From then
on ``CORE_WIDTH`` and ``CORE_HEIGHT`` hold it, so that the final revision,
near 56%, is placed in exactly the base outline.

Columns and channels
--------------------

From north to south, each column holds one pair's coefficient sandwich, the
history sandwich of two pairs and the other pair's coefficient sandwich.

.. list-table::
   :header-rows: 1

   * - place in the column
     - west column
     - east column
     - orientation
   * - north edge
     - ``u_cancel0.u_coef_ram0``
     - ``u_cancel2.u_coef_ram0``
     - R0
   * - north channel
     - pair 0 canceller
     - pair 2 canceller
     -
   * - 
     - ``u_cancel0.u_coef_ram1``
     - ``u_cancel2.u_coef_ram1``
     - MX
   * - 
     - ``u_history0.u_history_ram``
     - ``u_history2.u_history_ram``
     - R0
   * - middle channel
     - history of pairs 0 and 1
     - history of pairs 2 and 3
     -
   * - 
     - ``u_history1.u_history_ram``
     - ``u_history3.u_history_ram``
     - MX
   * - 
     - ``u_cancel1.u_coef_ram0``
     - ``u_cancel3.u_coef_ram0``
     - R0
   * - south channel
     - pair 1 canceller
     - pair 3 canceller
     -
   * - south edge
     - ``u_cancel1.u_coef_ram1``
     - ``u_cancel3.u_coef_ram1``
     - MX

The macro's LEF puts every signal pin on its south edge in R0, so the SRAM
above a channel stands in R0 and the one below it in MX. Each SRAM is placed
with its pin edge on a row boundary. An SRAM then takes 37 rows, and two
SRAMs back to back take 73 rows, which leaves a gap of 2.0 um between them
and gives the channels all the other rows. The column's rows are therefore

    352 = 37 + c + 73 + h + 73 + c + 37,

so 2c + h = 132 rows. The history channel's height is set by the wires
through its mouth, not by its cells: its two SRAMs put 218 signal pins each
along their whole 703 um edge, and 327 to 379 nets run from the channel to
the spine. At 22 rows (83.16 um) Metal3 and Metal5 gave the mouth 317
horizontal tracks after the router's adjustment and global routing
overflowed; at 32 rows (120.96 um, ``HISTORY_CHANNEL_HEIGHT`` = 120) they
give 460 and it converges (runs/global_route_history_channel.rst). Each
canceller channel gets the remaining 50 rows (189.00 um). The four canceller
channels are 36% of the core less the SRAMs, the two history channels 11%
and the spine 52%. The floorplan check bounds a history channel's density
from above only.

Nothing vertical crosses an SRAM, so a net that joins two channels of one
column has to leave through one mouth and come back through the other. No
cell in a channel may therefore reach another channel of its column. Global
placement puts the cells of each channel in a placement group over that
channel's rows, found from the netlist as follows.

.. list-table::
   :header-rows: 1

   * - cells
     - placed in
   * - registers whose D or Q pin is on an SRAM pin (read capture, write-back,
       address and enable)
     - the channel that the SRAM faces
   * - registers of the estimate in ``u_cancelN`` (the Booth digits of the
       estimate multipliers, the fix-up word, both accumulator rows and the
       estimate registers ``est_*``)
     - the spine
   * - other registers of ``u_cancelN``
     - canceller channel N, unless their fanout reaches another channel
   * - other registers of ``u_historyN`` outside the streams ``u_current``
       and ``u_previous``
     - the history channel of pairs N
   * - the history streams, the receive units, the sample timing, the ring
       node, the crossings and every register moved out of a channel
     - the spine
   * - a gate or tie cell
     - a channel if everything that it drives ends in that channel, the spine
       otherwise

The pin logic alone is about 14,500 um2 a canceller channel, which would
leave those channels near 0.10 and the spine near 0.89. Each canceller's
updaters, pass schedule and per-set errors therefore stay in its channel as
far as their fanout allows, and its estimate multipliers, adder tree and
accumulator go to the spine at the channel's mouth, as the plan places them,
with the history streams, the errors that fan out to more than one channel
and everything shared. With the whole canceller in its channel, the canceller
channels were at 0.68 after global placement against 0.54 in the spine, and
at 0.83 after routing, where the updaters' carry chains ran on wires three
times their pins' distance (runs/closure_base.rst, run H); with the estimate
in the spine they are at 0.50 and the spine at 0.66. A net from the
spine into two channels of one column gets a buffer at each channel's mouth,
so that its trunk runs down the spine. The groups are
removed after global placement, so that repair and hold buffers can still go
next to the SRAM pins. ``global_place_regions.rpt`` lists the cell area given
to each region.

Before electrical repair, every net with 30 loads or more in at least three
zones gets one buffer per zone at the centre of that zone's loads. The zones
are the channels and the spine cut into five bands (south end, south SRAM
pair, history channels, north SRAM pair, north end). Gain buffering groups
loads by required time, not by place, so without this the branches of
``scan_en``, the core reset and the accumulator word crossed the rows of an
SRAM pair, where only the spine carries vertical wires. In the final
revision the DFE fills the spine beside the south pairs, and global routing
there overflowed (6,969) until the broadcasts were split.

Halos and keep-outs
-------------------

Rows are cut one row (3.78 um) beyond an SRAM's north and south edges and
10 um beyond its east and west edges, so no cell can be placed in the halo.
The halo on the pin edge leaves the router room to reach the Metal2 pins. The
2.0 um gap between back-to-back SRAMs lies inside both halos.

Pins
----

Pins are placed by script in the order below, on the die edge. West and east
pins are on Metal3 at a pitch of three tracks (1.26 um), centred on the middle
height of the history channel in their column. North and south pins are on
Metal2 at a pitch of four tracks (1.92 um), centred on the spine.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - order
   * - west, north to south
     - Metal3
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]``
       to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``,
       ``tx_valid``, ``tx_sym[0]`` to ``[31]``
   * - east, north to south
     - Metal3
     - ``dec_valid``, ``dec_symbol[0]`` to ``[15]``
   * - south, west to east
     - Metal2
     - ``adc_sample[0]`` to ``[19]``, ``adc_valid``, ``adc_sample[20]`` to
       ``[39]``
   * - north, west to east
     - Metal2
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``scan_mode``, ``rst_n``,
       ``clk``, ``scan_out[0]`` to ``[7]``

The transmit symbols of pairs 0 and 1 and the ring enter the west history
channel next to their own units. Those of pairs 2 and 3 cross the spine on
Metal3 and Metal5. The ADC samples of pairs 0 and 1 enter at the west half of
the spine's south end and those of pairs 2 and 3 at the east half. The
decisions leave from the east history channel.

Power grid
----------

Standard cells take their supply on Metal1 rails. Vertical TopMetal1 straps
cover the whole block and are its supply pins. Horizontal Metal5 straps run
over the SRAMs and the spine and stop at the channels, where Metal5 is one of
only two horizontal signal layers. TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - joins
   * - Metal1
     - horizontal
     - 0.44 um
     - 3.78 um (each row)
     - TopMetal1 through via stacks at every crossing
   * - Metal4
     - vertical
     - 4.42 um
     - SRAM pins
     - Metal5 at every crossing, on VDD!, VDDARRAY! and VSS!
   * - Metal5
     - horizontal
     - 2.0 um
     - 30.24 um for each net
     - TopMetal1 at every crossing
   * - TopMetal1
     - vertical
     - 3.0 um
     - 75.6 um for each pair
     - block supply pins

Each Metal5 strap lies over a Metal1 rail of its own net, and the VSS strap
is three rows above the VDD strap. pdngen wants the first strap layer above
the rails to run across them, so the flow draws the Metal5 straps itself and
lets pdngen place the vias to TopMetal1 and to the SRAM pins. In the channels
the rails reach TopMetal1 through the via stacks alone.

Clocking plan
-------------

The SRAM clock pins are not balanced with the registers. Read access is
about 5.3 ns at the slow corner and data and address hold about 1.0 ns, so
we clock the 24 SRAM clock pins about 0.8 ns before the registers' mean
arrival at the slow corner. That helps both the read path and input hold,
and write setup keeps several nanoseconds. With only 0.5 ns, slow-corner hold
on DIN and ADDR is about 0.2 ns short on some 600 pins.

At the clock tree step the SRAM clock pins are taken off the net, and the
trees of ``clk`` and ``ring_clk`` are built from the floorplan
(``flow/clock_tree.tcl``), not by the tree builder, whose binary trees with
a buffer every 200 um had 12 to 13 levels and spread the registers over
0.63 ns with placement parasitics (runs/clock_tree_own.rst):

- Every register is driven by a leaf driver near it: a clock gate clone
  that drives at most four registers within 60 um, or, for the free
  registers, an sg13g2_buf_2 over at most as many within the same diameter.
  So gated and free registers stand at the same depth behind like loads.
- Above the leaf drivers the sinks are halved by count across their longer
  side. A buffer stands at every third halving from the bottom, so no buffer
  drives more than eight (the kit's fanout limit), and at each of the first
  three halvings, whose halves lie far apart and are reached through
  repeaters every 300 um, the same number on both halves. Every buffer
  stands at the centre of what it drives, and every leaf driver at the same
  depth.
- The port drives a buffer beside it, and a trunk of repeaters carries the
  clock to a hub beside the root. The hub also drives one chain of
  repeaters to each channel's SRAM clock buffer, which drives the four
  clock pins around that channel from the channel between their pins.
- After legalization, each leaf driver whose registers arrive early against
  the register mean gets buffers at its clock input, in two measured
  rounds, and each SRAM clock buffer is sized, and given delay buffers
  ahead of it, until its pins arrive 0.8 ns before the register mean at the
  slow corner.

``scripts/clock_report.tcl`` reports, at each corner, the register
latencies, the SRAM clock pins and the registers on port paths against the
register mean. Each SRAM output is captured by a flip-flop placed at its pin,
and the channel area allows one delay cell per driven SRAM input for hold
repair.

Scan
----

The flip-flops are scan flip-flops from synthesis, with ``scan_en`` on every
SCE pin. After global placement ``flow/scan.tcl`` sorts the registers of each
clock into a serpentine over horizontal strips 30.24 um (eight rows) high.
The strips run east to west because only Metal5 crosses the SRAM columns.
The clk registers are cut into chains 0 to 6 of nearly equal length and the
ring_clk registers form chain 7. The last register of a chain drives
scan_out in functional mode as well, so each chain ends on a register with a
reset, and never on the first stage of a synchronizer. The nearest such
register along the chain is moved to its end. ``scan.rpt`` lists each chain's
length and its end registers.

Placement
----------

Synthesis leaves one tie cell of each kind. The flow shares the tied pins out
at most eight to a tie cell, grouped by SRAM in pin order, and places each
new tie cell just outside the halo beside its pins. The base netlist of
commit 3c130ee has 5,872 tied pins, 3,052 of them on SRAMs (253 to 255 per
SRAM) and 2,820 on standard cells, almost all the reset pins of flip-flops
that have no reset, and so 749 tie cells (ties report of run B in
runs/routed_base.rst).

Global placement is driven by wirelength, in the channel and spine groups
above, with a target density of 0.62, and keeps
the synthesized netlist. The resize stage then adds port buffers and repairs
slew, capacitance and fanout at both corners with a 20% margin, against the
1.0 ns transition limit that both mode SDCs set. Detailed placement legalizes
first and repairs setup on the legal placement, then legalizes the repairs.
After every setup repair, buffers of repair_timing that only pass a signal
from one buffer to the next are removed, because repair_timing strings such
chains on side paths and legalization then spreads them. ``scripts/utilization.tcl`` reports the utilization by both
formulas and the cell density of each channel and of the spine, and
``scripts/check_floorplan.tcl`` holds the placed design and the flow
settings to the targets in CI.

.. list-table::
   :header-rows: 1

   * - region
     - density after global placement
   * - canceller channels 0 to 3
     - 0.671 to 0.672
   * - history channels
     - 0.258
   * - spine
     - 0.528
   * - whole core, plan formula
     - 0.526

These are from the run of commit f2b6874 (``build/urx_base``).

Routing
-------

Signals are routed on Metal2 to Metal5 over tracks on the cells' grid (0.48 um
in x, 0.42 um in y). The global router keeps 30% of Metal2 and Metal3, which
carry the cells' pins and most short wires, and 10% of Metal4 and Metal5 for
the detailed router. With Metal5 as its top layer, the global router gives Metal5
no capacity over an SRAM, although the macro's LEF obstructs only Metal1 to
Metal4. It therefore gets TopMetal1 as its top layer with all of that
layer's capacity taken away, and Metal5 then keeps its tracks over the SRAMs.
Detailed routing stays on Metal2 to Metal5. After global routing the flow repairs slew, capacitance,
setup and hold on the routed estimate, adds sg13g2_antennanp diodes where the
wires need them, and places fill cells (sg13g2_fill_1 to sg13g2_fill_8, no
decap cells) before detailed routing. The ECO stage repairs what the
extracted routed design still misses: the base reroutes only the nets it
touches and their neighbours, the final revision every net. The antenna
stage then adds sg13g2_antennanp diodes where the routed wires need them and
routes the nets that they change, in a session of its own, with every other
net's wires and guides in place, and the incremental ECO stage repairs what
is left against the extracted wires.
The GDS is streamed by KLayout from the final DEF with the kit's LEF, GDS and
layer map, read where they lie at run time.
