Synthesis: logic mapping and the tap update adders
==================================================

Runs on the base revision (RTL of commit 9b6bcac), each synthesized and taken
through detailed placement with the same flow, so that only synthesis
changed between them. Slack is the flow's figure after detailed placement:
slow corner, functional mode, ideal clocks, placement parasitics. Areas are
Yosys's chip area (standard cells and the twelve SRAMs, 1,155,200 um2 of
it) and ABC's own logic area.

What was seen
-------------

Run E's worst routed path (sign-off, -1.516 ns) ran from
``u_cancel0.u_spine.multiplicands[17]`` to ``u_cancel0.coef0_wdata[21]``:
the tap update ``tap + (scaled >>> 1) + scaled[0]``, a 17-bit add, then
saturation and the write-back select. The add was a chain of fifteen
alternating sg13g2_a21oi and sg13g2_o21ai gates, one per bit, 4.7 ns of the
path's 7.8 ns. Yosys had built it as a Kogge-Stone prefix tree
(``+/choices/kogge-stone.v``). ABC's mapper rebuilt it: its own delay
figure for the whole design was 5.3 ns (one net of fanout 47 from
``u_ring.in_frame``, which placement buffers), and every path under that
figure was mapped for area. Its figure has no clock-to-output, setup,
clock uncertainty or wire. The same add synthesized alone maps to fifteen
levels (2.6 ns in ABC's figure) whatever delay target ABC is given.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - mapping
     - cells
     - chip area (um2)
     - ABC logic area (um2)
     - slack after placement (ns)
   * - syn4500
     - ``&nf`` as before, target 4.5 ns instead of 7.142
     - 36,545
     - 1,945,613
     - 297,291
     - 0.130
   * - syn5500
     - ``&nf``, target 5.5 ns
     - 36,545
     - 1,945,604
     - 297,282
     - not placed
   * - sv1
     - ``dch -f; map -B 0.9``
     - 42,805
     - 1,962,122
     - 313,800
     - 0.475
   * - sv2
     - ``dch -f; map -D 4500``
     - 41,861
     - 1,955,892
     - 307,570
     - 0.387
   * - sv3
     - ``map -B 0.9``, every adder's carry network as kit cells
     - 53,493
     - 2,086,245
     - 
     - not placed
   * - sv4
     - ``&nf``, every adder's carry network as kit cells
     - 45,391
     - 2,057,283
     - 
     - not placed
   * - sv5
     - ``map -B 0.9``, the twelve tap update adders as kit cells
     - 43,623
     - 1,972,900
     - 
     - 0.489
   * - sv6
     - ``&nf``, the twelve tap update adders as kit cells
     - 37,399
     - 1,956,121
     - 
     - 0.086

A tighter target for ``&nf`` gave the same 28,690 gates. ``map`` gave 0.35
ns more slack after placement for 6% more logic area and 17% more cells.
The carry networks of all adders as kit cells (``flow/lcu_cells.v``) cost
124,000 um2, 15% of the standard-cell area, so only the tap update adders
get them: the twelve adders whose output is ``tap_sums`` (four cancellers,
three multiplier taps each), about 10,500 um2. Synthesis stops if it finds
none.

After the clock tree (``flow/cts.tcl`` with the register tree of
``flow/clock_tree.tcl``, placement parasitics, after setup and hold
repair), sv1's netlist read -0.414 ns, total -2.73 ns, on the tap update
(``u_cancel0.u_spine.multiplicands[16]`` to ``u_cancel0.coef0_wdata[20]``,
data path 6.95 ns with the carry chain of fourteen gates). sv5 is the
flow's synthesis now.
