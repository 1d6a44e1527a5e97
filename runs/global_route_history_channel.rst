Global route: the history channels' height
==========================================

Run on the base netlist of commit 3c130ee (36,514 cells after synthesis),
through the flow of the global route channels record, and for the trials on
the 80 um channel on the clock-tree database of that record (RTL f2f2d0c).

What was seen
-------------

Global routing with 50 congestion iterations ended at 583 overflowing
edges on the 80 um history channels, 497 of them on Metal4. Of the vertical
ones, 487 had a capacity of zero and a usage of one, and all lay over a
history SRAM within 60 um of its pin edge (y = 569 to 619 um below the lower
history SRAM's edge at 632 um, and y = 713 to 770 um above the upper one's
at 714 um). The nets named are the history streams' capture registers and
the tie nets of the SRAM pins, which run from the channel to the spine.

Diagnosis
---------

A wire over an SRAM can only run east to west on Metal5, so a net that the
router takes over the SRAM needs a vertical step that the SRAM blocks. The
router does that only where the channel's own horizontal tracks are full.
Counting the nets with a cell inside a history channel and a cell outside
it (scripts in the run, not kept) gives the demand on the channel's mouth:

.. list-table::
   :header-rows: 1

   * - history channel
     - nets that leave it
     - horizontal tracks on Metal3 and Metal5, after adjustment
   * - 83.16 um (22 rows), adjustment 0.3 on both layers
     - 339 and 305
     - 139 + 139 = 278
   * - 83.16 um, adjustment 0.3 on Metal3, 0.1 on Metal5
     - 339 and 305
     - 139 + 178 = 317
   * - 120.96 um (32 rows), adjustment 0.3 on Metal3, 0.1 on Metal5
     - 379 and 327
     - 201 + 259 = 460

So the 80 um channel is short of tracks at its mouth whatever the router
does: both SRAMs put their 218 signal pins each along the whole 703 um edge,
and every captured read bit, address and write bit runs out through the
mouth.

Fix
---

The history channel is 32 rows (120.96 um, ``HISTORY_CHANNEL_HEIGHT`` =
120) in the same outline, which leaves the canceller channels 50 rows
(189 um) each, and the global router keeps 0.1 of Metal4 and Metal5 for
the detailed router where it kept 0.3. Trials:

.. list-table::
   :header-rows: 1

   * - history channel
     - adjustment, Metal2 / Metal3 / Metal4 / Metal5
     - overflow after 50 iterations
   * - 83.16 um
     - 0.3 / 0.3 / 0.3 / 0.3
     - 583 (Metal4 497, Metal5 55, Metal3 30, Metal2 1)
   * - 83.16 um
     - 0.3 / 0.3 / 0.1 / 0.1
     - 57 (Metal4 53, Metal3 4)
   * - 120.96 um
     - 0.3 / 0.3 / 0.1 / 0.1
     - 0 (usage Metal2 54%, Metal3 61%, Metal4 33%, Metal5 25%)

Two more trials on the 80 um channel, with 0.2 / 0.2 / 0 / 0 and with
0.4 / 0.3 / 0.15 / 0.15, were stopped before they ended and gave no figure.

The taller channel costs density elsewhere. After global placement
(``scripts/utilization.tcl``): canceller channels 0.672, history channels
0.258, spine 0.528, plan utilization 0.526. The floorplan check now bounds
a history channel's density from above only, since its height is set by
the wires through its mouth and not by its cells; the canceller channels
and the spine keep both bounds.
