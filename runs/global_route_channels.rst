Global route: Metal5 over the SRAMs, and placement by channel
=============================================================

Run on the 37,541-cell base netlist of the global route overflow record
(synthesized from the RTL of commit 393852a), with the flow of this
record from the floorplan on. Global-route figures here are trials of five
congestion iterations at an adjustment of 0.3 on the globally placed design,
as in that record, whose plain placement gave 1,829.

Metal5 over the SRAMs
---------------------

The global router's own resource table on the placed design, with the
adjustment at zero, reads::

   Layer     Direction    Original Resources
   Metal3     Horizontal     499557
   Metal5     Horizontal     494302

Metal3 is obstructed over the SRAMs, so Metal5 was losing the same area
although the macro's LEF obstructs only Metal1 to Metal4. We took the
suspects away one at a time and read the Metal5 resources again:

.. list-table::
   :header-rows: 1

   * - change
     - Metal5 resources
   * - none
     - 494,302
   * - Metal5 straps removed
     - 533,370
   * - every supply shape removed (straps, rails, vias, TopMetal1)
     - 547,981
   * - SRAM power pins taken out of the LEF, no power grid
     - 547,981
   * - SRAMs removed
     - 890,434
   * - TopMetal1 added as the router's top layer
     - 764,038
   * - TopMetal1 and TopMetal2 added
     - 764,038

The block has no routing blockage or obstruction of its own, and the router
counts 2,494 obstructions for each SRAM, exactly its LEF's OBS rectangles
on Metal2 to Metal4 (GRT-0004, 29,928 in all). Neither the straps, the
supply pins, the halos nor the tracks (0.42 um on Metal5, as on Metal3)
account for the loss. The router gives Metal5 no capacity over an SRAM as
long as Metal5 is its top layer, and gives it back once a layer lies above.
The global route stage therefore routes on Metal2 to TopMetal1 with an
adjustment of 1.0 on TopMetal1, which leaves that layer no capacity and no
guide, while detailed routing stays on Metal2 to Metal5. On the placement of
the overflow record this alone took the trial from 1,829 to 1,456
(Metal2 1,216 to 719, Metal4 608 to 737, Metal5 to 0).

Placement by channel
--------------------

The rest of the overflow is vertical, from nets that join two channels of
one column. The placement stage now labels each cell with a region before
placing: registers by their RTL names, registers on an SRAM pin by that
SRAM's channel, and gates by where everything that they drive ends. A cell
that would reach, or take an input from, another channel of its column goes
to the spine. Each region is a placement group, and the spine is one too,
so nothing drifts into a channel. After placement, each net from the spine
into two channels of one column gets an sg13g2_buf_2 at each channel's
mouth (304 of them), so that its trunk runs down the spine.

Placing only the pin logic in the channels, as first planned, gives
14,500 um2 a canceller channel, a density of about 0.10 there and 0.89 in
the spine, which the floorplan check rejects and the placer can't meet at
0.62. Each canceller's own multipliers and adder tree therefore stay in its
channel as far as their fanout allows.

.. list-table::
   :header-rows: 1

   * - region
     - cell area
     - density after global placement
   * - canceller channels
     - 78,291 to 78,594 um2
     - 0.556 to 0.558
   * - history channels
     - 20,550 and 20,568 um2
     - 0.387
   * - spine
     - 432,245 um2
     - 0.564

The floorplan check passes on this placement (plan utilization 0.525).
The first run of the stage left the new buffers' supply pins unconnected,
which the check caught; the stage now calls global_connect after them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - placement
     - router's top layer
     - nets joining two channels of a column
     - trial overflow
   * - plain, overflow record
     - Metal5
     - 215
     - 1,829
   * - plain, overflow record
     - TopMetal1, no capacity
     - 215
     - 1,456
   * - channel groups, no mouth buffers
     - TopMetal1, no capacity
     - 113
     - 1,081
   * - channel groups, mouth buffers, inputs checked
     - TopMetal1, no capacity
     - 13
     - 525
   * - channel and spine groups, mouth buffers
     - TopMetal1, no capacity
     - 2
     - 375

Nets are counted here by the channel that holds each cell's centre, which
gives 215 for the plain placement where the overflow record, counting by
pins, gave 328. The remaining 375 are spread over many nets, with four
overflowing edges at most on any one.

With placement groups the timing-driven mode of global placement stopped in
its trial buffering::

   [CRITICAL RSZ-2008] buffering pin _51102_/Y: wire step options empty

so the stage now places by wirelength alone. The stages after it repair
timing as before.

Full flow
---------

The same netlist, placed by channel, went through the clock tree at
-0.543 ns (TNS -17.82 ns, hold +0.009 ns). The worst path is the recovery
check from ``u_core_reset.stage2`` on the core reset, which reaches 4,271
pins. Global routing with 50 congestion iterations did not converge::

   Metal2          272495        159900           58.68%             0 /  1 /  1
   Metal3          327331        216115           66.02%             1 /  0 / 30
   Metal4          272135         93649           34.41%             0 /  2 / 497
   Metal5          434247        138555           31.91%             1 /  1 / 55
   Total          1306208        608219           46.56%             2 /  4 / 583
   [ERROR GRT-0116] Global routing finished with congestion.

That is 583 against 10,571 for the same netlist before. Of the 576
overflowing edges, 522 still lie over an SRAM, 491 of them with no capacity,
mostly between y = 600 and 800 um around the history channels. The nets with
the most are the history streams' capture registers at the history SRAM pins
(``u_history3.u_previous.capture[29]`` and others, 9 to 12 edges each),
whose loads sit in the spine. Why the router still takes these across an SRAM
rather than out through the channel's mouth is open.

The RTL of commit f2f2d0c (36,526 cells), synthesized and placed the same
way in a slightly narrower outline, went through the clock tree at +0.050 ns
(TNS 0, hold +0.022 ns, area 0.679 by the plan's formula). Its global route
ended at 872 (Metal4 775) after 50 iterations, 801 of the 860 overflowing
edges over an SRAM, 779 of those with no capacity. Detailed routing, fill,
antenna repair and the GDS were therefore not run, and no DRC count exists.
Commit 95c49b6, which came after these runs started, has not been
synthesized.

What is open
------------

The stream logic of the history channels is placed in the spine up to
230 um from the channel's mouth (``u_history3.u_previous.lower[29]`` at
y = 415 um for a capture register at 646 um), and the router sends those
nets straight across the SRAM between. The next steps are to hold the
history streams' spine cells within the mouth's height, and to read the
router's capacity along a channel's edge rows over one SRAM.
