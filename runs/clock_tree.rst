Clock tree: trunk spacing, gated branches and SRAM taps
=======================================================

Run on the 37,836-cell base netlist placed by the repaired placement flow
(detail placement -0.517 ns at ideal clocks). Latencies are late arrivals at
the slow corner with placement parasitics unless a table says otherwise.

Trunk spacing
-------------

With a buffer every 100 um the register tree had 18 levels of sg13g2_buf_16
from the clk pin to the farthest flip-flop, and a mean latency of 2.47 ns.
Every level costs 5% of derate on each side of a path that the common part
does not cancel. A tree built with 200 um between trunk buffers had these
latencies over the 7,075 core registers (same clusters of 8, 60 um):

.. list-table::
   :header-rows: 1

   * - trunk spacing
     - min
     - mean
     - max
     - 1st to 99th percentile
   * - 100 um
     - 2.25 ns
     - 2.48 ns
     - 2.72 ns
     - about 0.40 ns
   * - 200 um
     - 1.97 ns
     - 2.16 ns
     - 2.41 ns
     - 0.36 ns
   * - 300 um
     - 1.80 ns
     - 2.03 ns
     - 2.29 ns
     - 0.30 ns

We took 200 um, the upper end of what has served on this kit, since 300 um
gave the lowest single register (1.80 ns) and no better spread at the top.

Gated branches
--------------

After the tree and repair, the worst setup path read -0.93 ns, and 0.48 ns
of it was clock::

   2.43 ^ u_history0.u_previous.select_offset[1]$_DFF_PN0_/CLK   (free registers, behind 3 delaybuf_*)
   9.09 ^ u_cancel0.u_spine.increments[16]$_DFF_P_/CLK            (behind u_cancel0.u_spine.u_pipe_gate)

Grouping the registers by the clock gate they sit behind showed each gated
group tight (within 0.03 ns) but the groups spread from 1.97 to 2.37 ns of
mean, against 2.42 ns for the 2,118 free registers. The tree builder balances
a gated branch by its own delay estimate, which was up to 0.45 ns off. The
clock tree stage now measures each gate's group after the tree and puts
sg13g2_buf_4 stages (about 0.11 ns each) ahead of the gate's clock input until
the group's mean is within one stage of the free registers' mean, in two
rounds. Groups that come out late are left, since only the free tree could be
delayed to meet them.

SRAM clock taps
---------------

The 24 SRAM clock pins come off the net before the tree. After it, one buffer
per channel drives the four clock pins around that channel, from the tap of
the register tree that brings them nearest the register mean less 0.8 ns. The
first version took taps of any clock net and hung two history SRAMs on the
ring_clk tree, whose arrival happened to fit. The read paths then showed up
as crossings from ring_clk. Taps are now only nets of buffers that lead
back to the clk port through buffers alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree
     - WNS
     - TNS
     - hold
     - hold buffers
   * - 100 um trunk, SRAM taps on any clock net
     - -0.745 ns
     - -12.24 ns
     - 0.044 ns
     - 468
   * - 200 um trunk, clk taps only
     - -0.932 ns
     - -48.58 ns
     - 0.032 ns
     - 929
   * - 200 um trunk, clk taps, gated branches trimmed
     - -0.570 ns
     - -12.18 ns
     - 0.003 ns
     - 565

The first row is not comparable, because two of its history SRAMs were timed
as a crossing with no clock latency. With the gated branches trimmed, the
slow corner read (midpoint of early and late arrival):

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - from the register mean
   * - core registers
     - 7,075
     - mean 2.157 ns, range 1.902 to 2.439 ns
   * - SRAM clock pins
     - 24
     - -0.890 to -0.752 ns, mean -0.851 ns
   * - registers on port paths
     - 105
     - -0.216 to +0.099 ns

At the fast corner the SRAM clock pins are 0.30 to 0.37 ns ahead and the port
registers within -0.125 to +0.108 ns. All figures are from placement
parasitics, and the free tree's own spread (about 0.46 ns end to end) is still
the largest part of the skew.
