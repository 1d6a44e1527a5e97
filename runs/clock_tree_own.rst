Clock trees built from the floorplan
====================================

The tree builder's trees on run E had 12 to 13 buffer levels from the port,
2.3 to 2.5 ns of insertion at the slow corner, and spread the registers
over 0.63 ns with placement parasitics and 0.95 ns routed (the gated
registers 2.15 to 3.11 ns, the free ones 2.25 to 2.65 ns, read on run E's
routed database with its SPEF). It builds a binary tree with a buffer
every 200 um, puts the clock gates on a tree of their own, and matches the
two trees by delay buffers at the root. ``flow/clock_tree.tcl`` builds the
trees instead:

- every register is driven by a leaf driver near it: a clock gate clone
  (at most ``CLOCK_GATE_LOADS`` = 4 registers within
  ``CTS_CLUSTER_DIAMETER`` = 60 um) or, for the free registers, an
  sg13g2_buf_2 over at most as many within the same diameter;
- above the leaf drivers the sinks are halved by count across their longer
  side; a buffer stands at every third halving from the bottom (at most
  eight loads) and at each of the first three, whose halves lie far apart
  and are reached through repeaters every ``CLOCK_REPEATER_DISTANCE`` =
  300 um, as many on both halves; every leaf driver stands at the same
  depth;
- the port drives a buffer beside it, and a trunk of repeaters carries the
  clock to a hub beside the root; the hub also drives one chain of
  repeaters to each SRAM pair's clock buffer;
- ``flow/cts.tcl`` then delays each leaf driver whose registers arrive
  early against the mean by sg13g2_buf_4 steps (two rounds), and sizes each
  SRAM clock buffer and adds delay buffers ahead of it until its pins are
  ``SRAM_CLOCK_ADVANCE`` = 0.8 ns ahead of the register mean.

Runs
----

All on one placement: sv1's netlist (runs/synthesis_mapping.rst) after
detailed placement, each a whole clock tree stage (tree, then setup and
hold repair). Register arrivals are the project's clock report
(``scripts/clock_report.tcl``, midpoint of early and late arrival) with
placement parasitics; clock slew is every input pin on a clock net at the
typical corner against 150 ps; slack is the stage's own report after
repair (slow corner, functional mode).

.. list-table::
   :header-rows: 1

   * - tree
     - clk registers, slow (ns)
     - spread, typ (ns)
     - SRAM pins from the mean (ns)
     - clock pins over 150 ps at typ
     - after repair (ns)
   * - the tree builder (commit 5c704df's ``flow/cts.tcl``)
     - 1.978 to 2.740, mean 2.250, spread 0.762
     - 0.526
     - -0.920
     - 98, up to 0.46 ns
     - -0.149, total -0.29, hold 0.040
   * - own tree, eight children at the root, SRAM buffers tapped on the
       tree's nets
     - trim-time figures only: 1.657 to 2.039
     - 
     - tap errors up to +0.46 ns
     - root net 0.8 pF, fanout 11
     - -0.079, hold -0.012
   * - own tree, binary top, SRAM branches on the port buffer's net
     - spread 0.219, mean 2.264
     - 0.182
     - -1.135
     - 15; the root's input 0.61 ns
     - +0.129, hold 0.048
   * - own tree, trunk and hub, SRAM chains (the flow's)
     - 2.211 to 2.466, mean 2.308, spread 0.255
     - 0.175
     - -0.782
     - 6: two at the tree builder's ring_clk roots (0.45 ns), four up to
       0.17 ns
     - -0.414, total -2.73, hold 0.033

In the second row the SRAM branches loaded the port buffer's net, so every
register came 0.3 ns later than the trim had measured and the SRAMs 1.1 ns
ahead of them instead of 0.8: the better slack came from the SRAM read
paths, at the cost of that slew. The last row is the flow's tree; its
worst path is the tap update adder (runs/synthesis_mapping.rst).

With the ring clock's tree built the same way (sv7's netlist and
placement), ring_clk's registers arrive at 1.611 to 1.804 ns at the slow
corner, spread 0.193 ns, and clk's at 2.172 to 2.413 ns, spread 0.242 ns
(0.184 at typ), SRAM pins 0.844 ns ahead of the mean. The clock cells:
2,556 cells and 35,303 um2 (725 and 71 leaf buffers, 591 and 31 tree
buffers, 1,091 delay buffers, the repeaters and the SRAM buffers), against
1,790 cells and 29,085 um2 of the tree builder's on sv1's placement; the
1,887 clock gate cells stay. Insertion stays about 2.3 ns: the aim of under
2 ns is not met, the aim of under 0.2 ns of spread is met at typ and not
at the slow corner. Neither has been measured routed yet.
