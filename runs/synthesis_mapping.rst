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
got them in sv5 and sv6: the twelve adders whose output is ``tap_sums``
(four cancellers, three multiplier taps each), about 10,500 um2.

After the clock tree (``flow/cts.tcl`` with the register tree of
``flow/clock_tree.tcl``, placement parasitics, after setup and hold
repair), sv1's netlist read -0.414 ns, total -2.73 ns, on the tap update
(``u_cancel0.u_spine.multiplicands[16]`` to ``u_cancel0.coef0_wdata[20]``,
data path 6.95 ns with the carry chain of fourteen gates), and sv5's
-0.739 ns, total -18.24 ns, on the update product
(``u_cancel3.u_spine.update_plus1[2]`` to ``u_cancel3.u_spine.scaled[32]``:
row selection, the three rows added with a carry chain of twenty gates, and
the shift by the step). The update product's adders (the rows reduced to
two by full adders, then one adder into ``scaled``) therefore joined the
tap update's: 28 adders in all.

.. list-table::
   :header-rows: 1

   * - run
     - mapping
     - cells
     - chip area (um2)
     - slack after placement (ns)
     - after the tree (ns)
     - floorplan check
   * - sv7
     - ``map -B 0.9``, update product and tap update adders as kit cells
     - 44,349
     - 1,983,903
     - 0.415
     - -0.550, total -11.96, 116 endpoints
     - fails: utilization 0.560 against 0.52 +- 0.03; channels 0.735
   * - sv8
     - ``&nf``, the same adders as kit cells
     - 38,260
     - 1,967,262
     - 0.080
     - -1.864, total -33.38
     - fails: channels 0.717 against 0.549 (bound 0.15)
   * - sv9
     - as sv8, the adders' prefix cells placed in the spine
     - 38,278
     - 1,967,208
     - 0.078
     - -0.107, total -0.47, hold 0.041
     - passes: utilization 0.549, channels 0.670, spine 0.575

sv7's failing endpoints after the tree, by start and end: the update
product (31 of the first 70 endpoints), the clock gate enables of the
write-back (``token_run`` to 24 gate clones), the estimate's carry add
(``acc_sum`` to ``est_hold``), the error's negation (``context_error`` to
``update_negated``) and the tap update (2). sv8's worst path is the
estimate's carry-save tree (``u_cancel1.u_spine.invert0[1]`` to
``acc_carry[17]``), fourteen gates of 0.3 to 0.76 ns each, every net 20 to
60 fF for a fanout of one to three, so spread out rather than deep.

The delay-oriented mapping costs the utilization that the specification
sets: 52% with the base netlist, the final revision near 56%, as the high
end. With sv7's netlist the base alone stands at 0.560, which is where the
final revision was to be. On sv1's netlist the first global route left 13
GCells over capacity after 50 rip-up iterations; on sv7's each iteration
took about a minute, and with 20 iterations 9,627 GCells stayed over.

sv9, with the area-oriented mapping and the update adders' prefix cells in
the spine, passed the floorplan check, and its clock tree stage reached
-0.107 ns, total -0.47 ns, hold +0.041 ns. Its global route, however, left
5,069 GCells over capacity (6,337 overflows, 5,016 of them on Metal4) with
6.49 m of wire and 694,706 units of demand, against none, 5.35 m and
612,138 on run E. The overflow lay in the east column, over the SRAMs and
in the channels, on ``current_symbols``, the SRAM read captures
(``u_cancelN.capture``) and ``est_hold``. Three global routes alone
(``global_route`` with 20 iterations on the tree stage's database, no
repair) sorted out the cause:

.. list-table::
   :header-rows: 1

   * - database
     - overflow
     - wire (m)
     - slack before repair (ns)
   * - sv8: update adders as kit cells, in the channels; own clock tree
     - 10,185 GCells
     - 
     - -27.9
   * - sv9 placement with the tree builder's clock tree (commit 5c704df)
     - 5,118 (Metal4 3,962)
     - 6.29
     - -3.47
   * - the area-oriented netlist without the kit-cell adders (the netlist
       of syn4500, which is the flow's at ``SYNTH_DELAY_PS`` = 4500); own
       clock tree
     - none
     - 5.21
     - -1.03

So the prefix trees of kit cells, not the clock tree, made the routes
long: with them the update adders' cells, whichever region they were
given, pulled the read captures, the symbols and the estimate apart. How
they did so was not read. The flow therefore keeps the area-oriented
mapping without them (``flow/lcu_cells.v`` is gone), with the mapper's
delay target at 4.5 ns, the period less about 2.6 ns that its own figure
leaves out (clock-to-output, setup, uncertainty, skew and wire); on this
netlist that changes only sizing. The tap update and the update product
stay carry chains, and they are the worst paths again (the tree stage on
this netlist: -0.474 ns, total -5.09 ns, ``u_cancel0.u_spine.multiplicands[16]``
to ``u_cancel0.coef0_wdata[30]``). Run F (runs/closure_base.rst) is this
flow.
