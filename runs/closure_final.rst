Closure of the final revision
=============================

This record follows the final revision (the base with one DFE per pair) in
the base's outline, pins and SRAM places, with the flow that signed off the
base (run I of runs/closure_base.rst).

Run J: the final revision with run I's flow
-------------------------------------------

Run J is ``make cts REVISION=final`` from an empty build folder, RTL of
commit 9b6bcac and flow of commit f89d9a0, four threads. Synthesis gave
42,916 cells and 918,166 um2 of standard cells (8,835 scan flip-flops),
against 36,545 cells and 790,413 um2 for the base, so the DFEs cost 6,371
cells and 16.2% of area where the plan allows about 8% (about 39,500
cells). The four DFEs take about 31,800 um2 each, 284 flip-flops each.

The placement groups of global placement put the DFEs and the receive units
in the spine with the cancellers' estimate datapath and everything shared:

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - base, global placement (um2)
     - final, global placement (um2)
     - base, detailed placement
     - final, detailed placement
   * - canceller channels (each)
     - 127,521
     - 64,001 to 64,271
     - 63,812 to 64,368
     - 0.58
     - 0.59 to 0.61
   * - history channels (each)
     - 79,701
     - 20,573
     - 20,572
     - 0.30
     - 0.31 to 0.33
   * - spine
     - 760,390
     - 498,116
     - 626,226
     - 0.77
     - 0.96

The spine at 0.82 before repair was beyond the placer's density target
(0.62), and the placed netlist read -8.244 ns when legalized, against
+0.098 ns for the base. Placement repair added 100,000 um2, most of it in the
spine::

   legalized: worst slack -8.244 ns, total -415.15 ns
   repaired: worst slack -1.384 ns
   legalized again, func: worst slack -2.272 ns, total -116.87 ns, hold -0.685 ns

The detailed placement held 1,081,422 um2 of standard cells (0.724 by the
plan's formula, 0.844 with the SRAMs; the base 0.623 and 0.787). The clock
tree stage then stopped in its legalization, since the spine had no room
left for the tree's buffers::

   [INFO DPL-0034] Detailed placement failed on the following 142 instances:
   [ERROR DPL-0036] Detailed placement failed.

The history channels have spare rows (about 59,000 um2 each), but their
mouths already carry 327 to 379 nets to the spine on about as many tracks
(doc/floorplan.rst), and a DFE would add about 85 nets there. The cause is
the DFE's size: it must come close to the plan's budget before the final
revision can be placed in this outline.

Run K: the smaller DFE, and the estimate datapath in its channel
----------------------------------------------------------------

Two changes went into run K, ``make gds REVISION=final`` from an empty
build folder (RTL of commit 793d99c, four threads, eight at global route
and fourteen in detailed routing and the ECO).

The DFE (commit 793d99c) now adds the multiplier's rows straight into the
feedback register or a 17-bit product register, and adds each update step to
its tap in place, in two halves on two cycles, where it had registered the
carry-save product and run a three-stage update pipeline. In a synthesis of
the unit alone with the flow's settings it went from 272 to 191 flip-flops
and from 31,244 to 23,981 um2, with its worst logic between registers from
3.14 to 3.91 ns at the slow corner (no wires). A lockstep simulation of the
old and the new unit (5.5 million cycles, random traffic with ring accesses,
every step size, resets in mid-traffic and taps driven into saturation;
scratch testbench, not kept) found no difference at the outputs in the
cycles where the receive unit and the register bank read them, and caught
both bugs put into the new unit on purpose. The whole revision synthesizes
to 41,748 cells against 42,916.

That alone left the spine at 0.92 after detailed placement, and the tree
stage failed in legalization as before (14 cells not placed). The final
revision therefore keeps the cancellers' estimate datapath in its channel
(``ESTIMATE_PLACE`` = channel, the base keeps it in the spine; the base's
global placement database stays byte-identical, since its later stages did
not rerun):

.. list-table::
   :header-rows: 1

   * - region
     - estimate in the spine, global placement (um2)
     - in the channel, global placement (um2)
   * - canceller channels (each)
     - 63,822 to 64,121
     - 85,712 to 86,037
   * - history channels (each)
     - 20,550 to 20,572
     - 20,550 to 20,572
   * - spine
     - 597,235
     - 509,560

The placed netlist then met timing with ideal clocks, and the tree was
built::

   legalized: worst slack 0.079 ns, total 0.00 ns
   legalized again, func: worst slack 0.150 ns, total 0.00 ns, hold -0.683 ns
   register mean at the slow corner 2.357 ns, SRAM target 1.557 ns
   worst slack -0.389 ns, total -1.53 ns, hold 0.024 ns

The 8,122 registers of ``clk`` arrive between 2.212 and 2.574 ns at the slow
corner (spread 0.363 ns, placement parasitics). Global routing left no GCell
over capacity, and its one round of repair::

   routed: worst slack -1.237 ns, total -279.40 ns, hold -0.148 ns
   global route 1: 3 GCells over capacity
   round 1: worst slack -0.621 ns, total -37.83 ns, hold -0.254 ns, slew violations 20, capacitance violations 0

The base's global route stood at -0.260 ns at the same point (run H). The
failing paths at global route, grouped by start and end register (a fresh
global route of the stage's database, slow corner):

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ns)
     - what the path does
   * - ``u_cancel3.u_spine.multiplicands`` to ``u_cancel3.coef1_wdata``
     - 15
     - -0.604
     - the canceller update's carry chain, 16 stages, now in a fuller channel
   * - ``g_dfe.u_dfe.shift`` and ``product_high`` to ``g_dfe.u_dfe.accumulator``
     - 24
     - -0.580
     - the DFE step's shifter and a 14-bit ripple adder, 6.5 ns of logic and
       wire, and 0.3 ns of clock skew against the tap's gated clock
   * - ``u_cancel1.token_run`` to the write-back clock gates
     - 14
     - -0.432
     - one register driving the cloned gates across the channel
   * - ``u_receiveN.delta`` to ``u_receiveN.tap``
     - 155
     - -0.325
     - the FFE update, as in the base

Detailed routing of run K ran on 14 threads from the global-route
database. Its first pass left 40,407 violations, most of them Metal2 shorts
and spacing at pin access in the dense rows (9,987 shorts and 6,370 spacing
faults on Metal2 after the first repair iteration), and 4.84 m of wire
against 4.04 m for the base (run I). The count then fell to 799 after the
fourth iteration and 113 after the eighth, where the later iterations took
13 to 19 minutes each with little parallel work left. The run was stopped
there, since the changes below had already moved the worst paths, and its
ECO stage was not reached.

Run L: the DFE's update path shortened
--------------------------------------

The DFE of run K held the worst endpoints at global route: the step's shift
and a 14-bit ripple adder into the tap, with the shift register's fanout
buffered through three levels. Commit bb820b5 registers the scaled step
before the add, adds it in thirds as the former unit did, splits the
multiplier's final adder in three and makes the tap select one-hot. In the
unit's own synthesis its worst logic went from 3.74 to 2.81 ns on the update
and from 3.91 to 3.58 ns on the multiplier, for 200 flip-flops and
24,714 um2 (191 and 23,981 before). The same lockstep comparison against the
original unit ran 5 million cycles without a mismatch.

Run L is ``make build/urx_final_l/global_route.odb REVISION=final
BUILD=build/urx_final_l`` from an empty folder at commit bb820b5, four
threads and eight at global route. Its synthesis has 42,396 cells (8,547
flip-flops). After placement repair it read +0.112 ns with ideal clocks, and
-0.297 ns after the tree (hold +0.044 ns, registers of ``clk`` from 2.231 to
2.502 ns at the slow corner after trimming). Global route left no GCell
over capacity::

   routed: worst slack -2.270 ns, total -590.42 ns, hold -0.255 ns
   round 1: worst slack -0.873 ns, total -37.13 ns, hold -0.050 ns, slew violations 19, capacitance violations 0

No DFE path is among the failing groups now. What fails is the canceller
with its estimate datapath in the channel (a fresh global route of the
stage's database, slow corner):

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ns)
   * - ``u_cancel1.est_hold`` to ``u_receive1.estimate_q``
     - 13
     - -0.854
   * - ``u_cancelN.u_spine.multiplicands`` to ``u_cancelN.coef0_wdata`` and ``coef1_wdata``
     - 48
     - -0.853
   * - ``u_cancel1.u_spine.acc_carry`` to ``u_cancel1.est_hold``
     - 4
     - -0.743
   * - ``u_receive2.y_wide`` to ``err_value``
     - 12
     - -0.497
   * - ``u_cancelN.u_spine.update_*`` to ``u_cancelN.u_spine.scaled``
     - 59
     - -0.384

The estimate leaves the channel at its register and crosses the mouth to
the receive unit in the spine, which is the path that moving the datapath
to the spine had cured in the base (run H), and the coefficient updates
share the channel with it at about 0.78 after detailed placement. Between
run K and run L the worst group moved from one canceller to another, so one
run's path list is not a firm ranking. The comparison of the placed
database with the base's (``make check-compare REVISION=final``) passes on
run L: same die and core, 12 SRAMs in their places, 133 pins. Its early
sign-off run (``--early`` on the global placement) passes lock,
constrained, exceptions and sdc.

Run M: the estimate register at the channel's mouth
---------------------------------------------------

Run M repeats run L with ``ESTIMATE_PLACE`` = mouth, which puts only the
cancellers' estimate registers (``est_*``) in the spine and leaves the rest
of the datapath in the channel (RTL of commit bb820b5, eight threads, twelve
at global route, in ``build/urx_final_m``). The channels held 82,054 to
82,708 um2 after global placement against 85,571 to 86,257 for run L, and
the spine 527,446. Placement read +0.029 ns with ideal clocks, and the tree
-0.197 ns (total -1.07 ns, hold +0.043 ns), against -0.297 ns for run L.

Global route left 4 GCells over capacity, and its repairs on that route
reached -0.246 ns (run L: -0.315 ns at the same point), still worst at
``u_cancel1.est_hold[19]``. The stage then stopped in the hold mending that
follows, with an assertion in OpenSTA's graph while a delay buffer was
inserted, so run M has no figure after its reroute::

   mend_hold: u_cancel1.coef0_wdata[30]$_DFF_PN0_/D short by 0.115 ns, setup slack 0.534 ns, sg13g2_buf_1
   stl_vector.h:1149: ... operator[] ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]: Assertion '__n < this->size()' failed.
   Signal 6 received

The cause of the assertion was not looked into. The flow keeps
``ESTIMATE_PLACE`` = channel for the final revision, which runs through
global route, and the mouth setting stays available for the next run.

Run L, detailed routing (stopped)
---------------------------------

Run L's global-route database went on to detailed routing on eight threads
(``make`` with the global-route database held as it was, commit d121b82).
Its first pass took 32 minutes and left 43,297 violations (15,473 of them
Metal3 shorts), with 4.90 m of wire. It was stopped in its second iteration,
once run N below had reached global route with a better netlist, to give
run N the cores.

Run N: the estimate sum split at bit 14
---------------------------------------

The paths through the estimate register were the worst in runs L and M on
both sides of it: 20-bit carry chains mapped as ripple adders (22 cells on
``acc_carry`` to ``est_hold``, 17 on ``est_hold`` to ``estimate_q``, each
about 6.7 ns of logic and wire at the slow corner), since the logic mapping
restructures the parallel-prefix adders of synthesis for area. A synthesis of
the final revision at logic-mapping delay targets of 4.0, 3.2 and 2.6 ns gave
the same area to 0.01%, so the target is not a lever; the carry chains are
shortened in the RTL instead, as the DFE's are. Commit 5749ca6 (final
revision only, behind ``URX_FINAL``) adds the lower 14 bits of the
accumulator before the estimate register and keeps the upper 13 bits of both
carry-save rows, and adds those and saturates after it (doc/plan.rst,
the canceller's schedule). The bench and coverage pass with the same figures
(decision interval 32.062 cycles, ADC to decision 8 cycles), the mutants
leave the same two survivors as before (#23 and #92), and the base's
synthesized netlist is the same byte for byte.

Run N is ``make REVISION=final BUILD=build/urx_final_n`` from an empty
folder at commit 5749ca6, four threads, eight at global route and fourteen
in detailed routing and the ECO. Synthesis gave 42,401 cells, 895,444 um2 of
standard cells and 8,599 scan flip-flops::

   legalized: worst slack -0.355 ns, total -0.95 ns
   repaired: worst slack 0.042 ns
   legalized again, func: worst slack 0.084 ns, total 0.00 ns, hold -0.690 ns
   register mean at the slow corner 2.364 ns, SRAM target 1.564 ns
   worst slack 0.002 ns, total 0.00 ns, hold 0.042 ns

After the tree the slow corner reads +0.002 ns, against -0.297 ns in run L
and -0.197 ns in run M. The 8,210 registers of ``clk`` arrive between 2.220
and 2.502 ns at the slow corner (placement parasitics). Global route left no
GCell over capacity::

   routed: worst slack -1.884 ns, total -354.41 ns, hold -0.107 ns
   (repairs on that route: worst slack -0.664 ns at err_value[36], hold +0.050 ns)
   round 1: worst slack -2.737 ns, total -63.16 ns, hold -0.186 ns, slew violations 64, capacitance violations 0

The repairs on the first route reached -0.664 ns, worst on the receive
unit's slicer (``y_wide`` to the error register). The reroute after them,
with the repair's cells legalized, then gave some nets long detours: the
worst path, from ``u_cancel0.pass_delay`` to the history stream's
``outputs_left``, has one gate driving 0.19 pF through 2.49 ns of slew
between cells about 200 um apart. That is the kind of net that the ECO
stage's electrical repair on the extracted wires takes up, so run N went on
to detailed routing from this database.

Run N's detailed routing (fourteen threads, started at 04:12 from the
global-route database) was stopped before its end, at the session's end. Its
first iteration took 16 minutes and left 44,293 violations, and the count
went 22,807, 22,531, 3,327, 1,130, 725, 585, 491, 443, 280, 192, 115,
110, 110, 79, 68, 61, 262, 57, 45, 42, 42, 8, 8, 7, 7, 7, 3, 3 and 0 over
the next twenty-nine iterations, at 6 to 14 minutes each for most of them,
with 4.96 m of wire: clean after about four and a half hours. The router's
antenna repair then found 145 violations and inserted 164 diodes, and the
second detailed route of the stage, over those nets, went 14,193, 3,582,
3,044, 1,076 and 791 over its first five iterations. It was stopped there
(09:08), so the stage wrote no database, and run N has no routed database,
ECO or sign-off run. The violations of the fifth iteration (725) were Metal2 shorts
(398) and spacing (185), then Metal3 to Metal5 shorts, most of them in
clusters where the channels of cancellers 1 and 0 open into the spine beside
the pin edges of their coefficient SRAMs (x 700 to 900 um, y 300 and
1000 um; the left column ends at x 710.5 um): pin access in the densest
rows, 0.80 in the spine and 0.78 in the canceller channels after detailed
placement. Run K's routing went the same way (113
after eight iterations).

The comparison of run N's placed database with the base's (the project's
script, as ``make check-compare`` runs it) passes: same die and core, 12
SRAMs in their places, 133 pins. Sign-off's early run on its global
placement (``--early``) passes lock, exceptions, constrained and sdc (47,484
timed endpoints, 16 exceptions over 812 endpoints).

By the plan's formula run N stands at 0.605 after global placement (the
base 0.534, the plan's expectation for the final revision near 0.56) and
0.707 after detailed placement with the repairs, and at 0.777 and 0.835 with
the SRAMs counted. Standard-cell area grew from 895,444 um2 at synthesis to
1,055,090 um2 after detailed placement (18%).

Run N's cells by kind (``scripts/cell_kinds.tcl`` on the stage databases;
area in um2, SRAMs left out):

.. list-table::
   :header-rows: 1

   * - kind
     - global placement
     - detailed placement
     - clock tree
   * - registers
     - 8,599 / 546,071
     - 8,599 / 555,702
     - 8,599 / 555,702
   * - logic
     - 33,626 / 344,473
     - 33,618 / 357,428
     - 33,618 / 357,489
   * - buffers of repair_design (gain, wire, fanout)
     - 0
     - 7,732 / 122,461
     - 8,397 / 127,523
   * - clock gates
     - 162 / 4,997
     - 162 / 4,997
     - 2,139 / 65,977
   * - clock-tree buffers
     - 0
     - 0
     - 2,782 / 38,449
   * - channel-mouth and zone buffers
     - 242 / 2,195
     - 335 / 7,557
     - 335 / 7,557
   * - hold cells
     - 0
     - 0
     - 382 / 6,238
   * - ties, ports, setup repair
     - 755 / 5,479
     - 882 / 6,945
     - 889 / 6,998
   * - all
     - 43,384 / 903,216
     - 51,328 / 1,055,090
     - 57,141 / 1,165,933

The registers are 48% of the area after the tree, and the clock gates,
cloned so that each drives at most four registers (the kit's one gate with
a test enable broke the clock slew limit at eight, run D), 5.7%. After the
tree the cells stand at 1,165,933 um2, 0.78 by the plan's formula.

Run N2: the split sum with the estimate registers at the mouth
--------------------------------------------------------------

Run N2 repeats run N with ``ESTIMATE_PLACE`` = mouth (commit 3a4d089, whose
only other change is the hold mending's, below; four threads, eight at
global route, in ``build/urx_final_n2``). The canceller channels held 82,434
to 82,838 um2 after global placement and the spine 529,248 (run N: 86,175 to
86,561 and 514,303). Placement read +0.159 ns with ideal clocks, but the
tree -0.511 ns (total -6.71 ns, hold +0.034 ns), worst from
``u_receive0.estimate_q`` to ``operand_b`` and from
``u_cancel0.est_upper_carry`` to ``u_receive0.estimate_q``: with the
registers at the mouth, the estimate's second half and the receive unit's
residual stage stand apart in the spine. Global route::

   global route: 4 GCells over capacity
   routed: worst slack -5.963 ns, total -526.07 ns, hold -0.515 ns
   round 1: hold cells where repair_timing left endpoints: 4
   global route 1: 94 GCells over capacity
   round 1: worst slack -1.829 ns, total -234.52 ns, hold -0.454 ns, slew violations 240, capacitance violations 8

With the sum split, the mouth setting is the worse of the two by 0.5 ns
after the tree, and at global route in overflow (94 GCells against none),
total slack (-234.52 against -63.16 ns) and slew violations (240 against
64); only its worst slack after the reroute is less bad (-1.829 against
-2.737 ns). The final revision keeps the channel setting. The hold mending now reads every endpoint by name before
it inserts a cell (``HOLD_MEND`` = names, commit 6b5b8b2, the final
revision's default; the base keeps its order, with which it was signed
off). Run M stopped with an OpenSTA assertion in the graph's edge table
right after its first insertion, where the loop went on reading path ends
that the insertion had changed; that this was the cause is inferred, not
shown. With the change, run N2's mending inserted four cells over three
rounds and the stage ran to its end.

Run N3: more of Metal2 and Metal3 kept for pin access
-----------------------------------------------------

Since Metal2 shorts and spacing faults held run N's detailed routing, run N3
repeats run N's global-route stage on its clock-tree database with layer
adjustments of 0.65 on Metal2 and 0.5 on Metal3 (0.3 and 0.3 before; Metal4
and Metal5 at 0.1 as before), through a trial setting of the route-layer
procedure that was not kept. The global router then left 1,302 GCells over
capacity, 973 of them on Metal4 and 345 on Metal5, where the traffic moved
up meets the channels' mouths, and the stage stopped on its bound of 100::

   Metal2   135740  93781  69.09%   0 /  2 /   53
   Metal3   237322 185445  78.14%   4 /  0 /  155
   Metal4   351295 182354  51.91%   0 /  7 /  973
   Metal5   570472 250681  43.94%   4 /  1 /  345
   Error: global_route.tcl, 42 global route left 1302 GCells over capacity, more than 100

So the final revision's routing has no slack of layers to trade at this
density: what eases its detailed routing is less cell area in the spine and
the canceller channels, not other layer figures.

Run N5: a last incremental repair round at global route (not kept)
------------------------------------------------------------------

Run N5 repeats run N's global-route stage on its clock-tree database
(``build/urx_final_n5``, four threads) with one more round after the full
reroute: ``global_route -start_incremental``, repair_design, setup and hold
repair, legalization, ``global_route -end_incremental``, so that only what
repair touched is routed again. Up to the reroute it repeats run N to the
figure; repair on the rerouted wires read -0.595 ns while it ran, but the
incremental reroute of its changes detoured again::

   round 1: worst slack -2.737 ns, total -63.16 ns, hold -0.186 ns, slew violations 64, capacitance violations 0
   finish: hold cells where repair_timing left endpoints: 6
   global route finish: 0 GCells over capacity (no congestion report written)
   finish: worst slack -3.091 ns, total -123.35 ns, hold -0.325 ns, slew violations 132, capacitance violations 1

The round was taken out of the flow again. The worst nets after it are
detours into the mouths of canceller channels 0 and 1, not long nets: on
run N5's routes, ``_65190_/Y`` (HPWL 184 um) carries 0.304 pF,
``_59142_/Y`` (205 um) 0.270 pF, ``_33297_/Y`` (146 um) 0.207 pF and
``_63082_/Y`` (200 um) 0.186 pF, five to eight times what their length
needs; each has a pin inside channel 0 or 1 near its mouth (x 648 to 709
um), and each drives one or two loads.

The channels' mouths, counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A net from a canceller channel to the spine crosses the channel's mouth on
the horizontal layers (Metal3 and Metal5): the SRAMs above and below leave
it no other way. A mouth of 189 um has 450 tracks a layer. Nets with
standard-cell pins on both sides of each channel's edge (a scratch script
over the cell pins' places; SRAM pins left out, since they lie on the
channel's edge):

.. list-table::
   :header-rows: 1

   * - channel
     - base, detailed placement (commit f89d9a0)
     - final, run N global route
   * - cancel0 (left)
     - 506
     - 551
   * - cancel1 (left)
     - 468
     - 582
   * - cancel2 (right)
     - 484
     - 474
   * - cancel3 (right)
     - 499
     - 495

The final revision's left mouths carry 15 to 20% more nets than its right
ones and than the base's. The difference is mostly logic that straddles
the edge: at channel 0, 86 nets driven by logic outside it go in and 53
driven by logic inside go out (channel 2: 59 and 30), and run N placed
cells of ``u_receive0`` inside channel 0's mouth (x 681 to 686 um). Why
the receive units 0 and 1 spill into their channels and 2 and 3 do not has
not been found. A first count that took the SRAM pins as outside the
channels (about 66 tie-cell nets a channel to the SRAMs' BIST and delay
pins) overstated the crossings and is not used; grouping the standard
cells' tie pins by place after global placement would have changed 21
ties in all, so it was not pursued.

The detailed router's time
~~~~~~~~~~~~~~~~~~~~~~~~~~

On run N's detailed routing the first four iterations took about an hour
with the threads busy (CPU time eleven to fourteen times the elapsed
time); from the fifth on, CPU time stood near the elapsed time (iteration
9: 18 minutes of CPU in 14 elapsed), so that one worker held each
iteration on the last violations, at the left mouths (x 750 to 850 um, y
250 to 350 and 950 to 1,050 um), where small logic cells of the receive
units' tap update and residual stage abut in full rows with no filler
between them (Metal2 shorts between their pins and the rails). Its second
attempt (below) runs at ten threads and repeats the first's counts
(44,293 after the first iteration).

Logic mapping of the receive unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tap update path (``tap_base`` to ``tap``) of run N is a ripple chain of
sixteen cells, and ABC's own figure (``stime``) for the whole design is
4,483 ps, set by a control net of fanout 39 that ABC leaves unbuffered.
To see whether the mapping costs the receive unit its slack, the unit was
synthesized alone in the final revision's form with three ABC scripts and
timed at the slow corner with no wires, after repair_design had buffered
its fanout (a scratch run; slack in ns, cell area in um2 with the
flip-flops):

.. list-table::
   :header-rows: 1

   * - script
     - tap_base to tap
     - sample_q to operand_b
     - y_wide to err_value
     - area
   * - the flow's (``&nf``)
     - +2.480
     - +3.182
     - +3.091
     - 68,325
   * - ``map`` with structural choices
     - +2.331
     - +3.111
     - +3.158
     - 69,695
   * - ``&nf -R 10``, then ``buffer -p`` and sizing
     - +2.571
     - +3.128
     - +3.028
     - 69,302

The scripts differ by 0.25 ns at most on these paths, so the mapping is not
what takes the receive unit's slack: the same tap path reads -0.690 ns on
run N's global routes, where its sixteen cells lie over 140 by 70 um and
each of its nets carries 10 to 35 fF, and its launch register's clock
arrives 0.35 ns after the capture register's.

Run N, routed: the first sign-off of the final revision
-------------------------------------------------------

Run N's global-route database was routed again at commit 40a3728, which
writes ``detail_route_first.odb`` before the antenna repair (ten threads,
in ``build/urx_final_n``). The router repeated its first run's counts
(44,293 after the first iteration) and came clean after thirty iterations
in 3 h 53 min. Its antenna repair and the route over the diodes went as
before (14,193, 3,582, 3,044 violations after three iterations) and were
stopped for run O's routing. The whole sign-off run (sign-off 1.6d, eight
jobs) judged the checkpoint, written as ``final.odb`` with its DEF and a
GDS streamed from it, without the antenna repair and without the ECO
stage, in ``build/urx_final_nd``. It is SIGNOFF FAIL; what passed and what
did not:

- Passed: lock, design, size, structure, placement, crossings, grid,
  bench, equiv, frozen, parasitics, corners, sdc, power, routing, lvs, ir,
  rtl, gatesim and mutants (the same two survivors as the base's, 23 and
  92).
- slack: setup -3.342 ns at the slow corner on 167 of 19,955 endpoints
  (total -39.72 ns), worst ``u_cancel0.pass_delay[2]`` to
  ``u_history0.u_previous.outputs_left[2]``, the detour of global route's
  reroute above; hold -0.086 ns at the fast corner on 20 endpoints (worst
  ``acc_wdata[19]`` to ``u_cancel0.coef1_wdata[19]``), -0.005 ns at typ on
  ``adc_sample[3]``, and removal -0.033 ns in shift mode at the fast corner
  on ``rst_n`` to the core reset synchronizer.
- electrical: 125 pins over the 1 ns slew limit at the slow corner and 12
  at typ, worst ``_65190_/B`` at 2.905 ns, on the detoured nets.
- antenna: 145 nets over the ratio (worst 211.31 against 200), the ones
  the stopped antenna repair had found.
- clocks: two clock pins at 154.04 ps of slew at typ against 150
  (``u_cancel0.token_last[0]``).
- DRC passes (density not checked, SRAMs as black boxes), as do goals
  (die area within the frozen outline); record fails, since the final
  revision has no recorded sign-off run in runs/signoff.csv yet.

Verdict: SIGNOFF FAIL, 26 checks passed; failed antenna, slack, clocks,
electrical and record. Power 149.43 mW (base: 143.4), 4.95 m of wire,
1,172,900 um2 of standard cells.

The sign-off's figures agree with the flow's: the slow corner's worst path
is the one global route's estimate had at -2.737 ns, 0.6 ns better. The
project's own checks on the routed netlist pass: the four-state run
(``tests/xprop/run.sh``, 64 s) and scan shift through all eight chains,
8,599 flip-flops (``tests/scan/run.sh``, 141 s). The hand-off views were
built from this database and read back (``make handoff check-handoff``
with ``BUILD=build/urx_final_nd``): GDS, abstract (131 signal pins, 27
TopMetal1 pins of each supply, obstructions on Metal1 to Metal5), netlist
(57,667 instances), Liberty and SPEF at three corners and both modes'
SDCs; the slow functional setup read from them is -3.342 ns, as
sign-off's. Its worst paths by mode and corner are no longer kept: runs/signoff_timing_final.rst
holds run O's.

Run O: the clock gates cloned at global placement
-------------------------------------------------

Between detailed placement and the tree, run N's cells moved far: the
tree stage's clock-gate clones (1,977 cells, about 61,000 um2) and tree
buffers came into a spine at 0.80 after its repairs, and its legalization
moved 4,221 cells more than 20 um, 1,487 more than 50 um (the farthest 674
um), 78 of them from the spine into a canceller channel (a scratch
comparison of the cells' places in ``detail_place.odb`` and ``cts.odb``;
mean 6.14 um). The cells at the ends of the worst detours above are among
them: ``_33297_`` went from (721, 427) to (646, 318) um and ``_63083_``
from (799, 964) to (685, 1064) um at global route, into the mouths of
channels 1 and 0.

So the final revision clones its clock gates at global placement
(``CLONE_GATES_AT`` = place; the base keeps cloning them ahead of the tree,
as it was signed off): the registers are clustered on a first placement as
the tree stage clusters them (four to a gate, within 60 um), each clone
joins its registers' region, and the design is placed again with them. The
incremental placement (``global_placement -incremental``) diverged at its
first iteration (GPL-0304), so the second placement is a full one. Run O is
run N from its tie-cell database with this change (``build/urx_final_c``,
six threads, eight at global route):

.. list-table::
   :header-rows: 1

   * - figure
     - run N
     - run O
   * - clock gates after the tree (clones made at the tree)
     - 2,139 (1,977)
     - 2,175 (46)
   * - cells moved by the tree stage: mean, more than 20 um, more than 50 um, into a channel
     - 6.14 um, 4,221, 1,487, 78
     - 2.25 um, 1,678, 506, 29
   * - setup after detailed placement (ideal clocks)
     - +0.084 ns
     - +0.091 ns
   * - setup and hold after the tree (placement parasitics)
     - +0.002 ns, +0.042 ns
     - +0.005 ns, +0.034 ns
   * - register arrivals at the slow corner (clock report)
     - 2.220 to 2.502 ns
     - 2.211 to 2.461 ns
   * - global route: slack before repair
     - -1.884 ns (total -354.41)
     - -1.024 ns (total -148.27)
   * - after repair and reroute: setup, hold, slew violations
     - -2.737 ns (total -63.16), -0.186 ns, 64
     - -0.415 ns (total -13.72), -0.011 ns, 10
   * - GCells over capacity (first route, reroute)
     - 0, 0
     - 0, 0
   * - standard-cell area after the tree
     - 1,165,933 um2
     - 1,164,444 um2

The area is the same; what changed is where the tree's cells found room.
Run O's global-route report::

   global route: 0 GCells over capacity (no congestion report written)
   routed: worst slack -1.024 ns, total -148.27 ns, hold -0.134 ns
   round 1: hold cells where repair_timing left endpoints: 1
   global route 1: 0 GCells over capacity (no congestion report written)
   round 1: worst slack -0.415 ns, total -13.72 ns, hold -0.011 ns, slew violations 10, capacitance violations 0

Its detailed routing (fourteen threads, shared with other runs) came
clean after ten iterations in 1 h 10 min, with 4.66 m of wire (run N:
thirty iterations, 3 h 53 min at ten threads, 4.95 m): 38,892, 19,912,
19,707 and 1,789 violations after the first four iterations (run N:
44,293, 22,807, 22,531 and 3,327), 21 after the ninth, none after the
tenth. With the logic no longer pushed into the left mouths, the router's
last violations went with it. The antenna repair and the route over the diodes
were not run, to leave the cores to sign-off, which judged the checkpoint
before them as it judged run N's (``build/urx_final_od``, twelve jobs):

- SIGNOFF FAIL, 27 checks passed; failed antenna, slack, electrical and
  record.
- slack: setup -0.157 ns at the slow corner on 10 of 19,991 endpoints
  (total -0.505 ns), worst ``u_receive3.y_wide[15]`` to ``err_value[50]``
  (the slicer to the error register); hold +0.037 ns at the fast corner,
  and every other mode and corner passes (run N: -3.342 ns on 167
  endpoints, hold -0.086 ns).
- electrical: 30 pins over the 1 ns slew limit at the slow corner (worst
  ``gain254/A`` at 1.421 ns), none at typ (run N: 125 and 12).
- antenna: 151 nets over the ratio (worst 277.04 against 200): the antenna
  repair was not run.
- clocks pass (run N: two pins at 154 ps at typ); DRC, LVS, routing, IR
  drop (0.12% on VDD, 0.13% on VSS), power (146.93 mW), bench,
  equivalence, gate simulation and mutants pass; record fails, as no run of
  the final revision is recorded.

runs/signoff_timing_final.rst held this run's worst paths and IR drop until run P.
What is left for SIGNOFF PASS: the antenna repair and its route, and the ECO
stage for the ten setup endpoints and 30 slew pins.

Run P: the whole flow with its ECO stage
----------------------------------------

Run P is the final revision built from an empty build folder at commit
5fd3d9a (``make eco REVISION=final``, eight threads, fourteen in detailed
routing) on a fresh machine. Up to the routed checkpoint it repeats run O
exactly: +0.005 and +0.034 ns after the tree, -1.024 ns before the repairs
at global route and -0.415 ns after them. Its stages took:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global route
     - 18 min
     - as run O
   * - global route with its round of repair
     - 13 min
     - -0.415 ns, no overflow
   * - detailed route
     - 47 min
     - clean after its tenth iteration, 4.67 m of wire
   * - antenna repair and its route
     - 24 min
     - 151 nets given diodes, clean, 9 nets still over the ratio
   * - ECO: repairs on the extracted wires, fresh global route
     - 6 min
     - -0.134 to +0.010 ns (flow's slow corner), 14 cells added
   * - ECO: detailed route of every net
     - 35 min
     - clean after twelve iterations
   * - ECO: antenna passes
     - 50 min
     - five passes, each adding diodes and routing clean; none left

The ECO stage's report::

   routed: worst slack -0.134 ns, total -3.53 ns, hold 0.037 ns, slew violations 25, capacitance violations 0
   antenna diodes of the old wires removed: 203
   repaired: worst slack 0.010 ns, total 0.00 ns, hold 0.053 ns, slew violations 8, capacitance violations 0
   global route, estimate: worst slack -0.691 ns, total -19.71 ns, hold 0.002 ns, slew violations 21, capacitance violations 0
   global route, electrical repair: worst slack -0.401 ns, total -11.04 ns, hold 0.002 ns, slew violations 0, capacitance violations 0
   full reroute: 0 violations left

Sign-off of the final database, without the function checks and the decks
(``--only`` on the layout and timing groups, so SIGNOFF FAIL as a partial
run, ``/var/cache/so_final_p``): placement, grid, antenna, frozen, macros,
parasitics, corners, routing, constrained, clocks, exceptions, sdc, power
(146.96 mW) and IR drop (0.128%) pass. Two checks fail:

- slack: setup -0.261 ns at the slow corner on 3 of 19,991 endpoints, all
  ``u_receive3.y_wide[15]`` to ``err_value[50]``, ``[46]`` and ``[44]``;
  hold +0.030 ns at the fast corner.
- electrical: 5 pins over the 1 ns slew limit at the slow corner, worst
  ``_63629_/C`` at 1.034 ns.

A run of the decks alone (``--only drc,lvs``) passes DRC (40 min) and LVS
(20 min). The function checks were not run on this database; at commit
4abf712 they pass on the restructured RTL and its synthesized netlist.
runs/signoff_timing_final.rst now holds this run's worst paths and IR drop.
The hand-off views were built from the final database and read back
(``make handoff check-handoff``; the read-back's timing gives setup -0.261
ns at slow and hold +0.030 ns at fast, as sign-off does), and the
four-state runs on the scan and routed netlists and the scan shift through
all eight chains pass.

The setup path is the slicer's error in receive unit 3: 22 gates from
``y_wide`` through saturation, the slice, the level and the 18-bit
difference to the 13-bit saturation, ending on an ``sg13g2_nand3_1`` that
drives 48 fF at 0.72 ns of slew. The kit has no stronger three-input NAND,
and ``repair_timing`` could not buffer its net (RSZ-0075, makeBufferedNet
failed), so the ECO's repair stopped at +0.010 ns and the reroute took the
path back to -0.30 ns by the flow's own extraction of the rerouted
database (sign-off -0.261). The function does not need that depth. Inside
the slicer's range the error is the low byte of y less 128, and beyond it
y less or plus 1920, saturated. The final revision now forms the three
parts side by side and selects by the range of y (rtl/urx_receive.sv,
under ``URX_FINAL``, so the base's netlist stays byte-identical). The new
expression was compared with the former one on all 2^19 values of
``y_wide`` in a scratch simulation, which found one mismatch when a bound
was moved by one. At synthesis, with ideal clocks and no wires, the path's
arrival fell from 4.31 to 1.88 ns. Bench (16 runs), coverage, gate
simulation of the synthesized netlist and mutants pass with it (same
survivors), with 87 fewer cells.

The slew misses come from the reroute. The fresh global route's estimate
put the five pins at 0.67 to 0.91 ns, and the new wires brought them to
1.01 to 1.03 ns, so the ECO's electrical repairs in the final revision now
work to 25% below the limit (``ECO_SLEW_MARGIN``), and the repair on the
fresh global route also runs where a pin is within that margin. The base
keeps 5%, with which it was signed off.

Run Q: the restructured slicer error and the ECO's slew margin
--------------------------------------------------------------

Run Q is the whole flow again at commit 7a2c418 (``build/urx_final_q``,
eight threads, fourteen in detailed routing), with the slicer error of
case C4 and the ECO's 25% slew margin. The new RTL has 87 fewer cells, and
the placement that follows differs from run P's throughout:

.. list-table::
   :header-rows: 1

   * - figure
     - run P
     - run Q
   * - setup and hold after the tree
     - +0.005, +0.034 ns
     - +0.000, +0.042 ns
   * - global route before its repair
     - -1.024 ns (total -148.27)
     - -1.329 ns (total -447.56)
   * - after the repair and reroute: setup, hold, slew violations
     - -0.415 ns, -0.011 ns, 10
     - -1.108 ns, +0.015 ns, 19
   * - detailed route, first pass
     - clean after 10 iterations, 47 min
     - clean after 17 iterations, about 45 min
   * - flow's extraction of that database, slow corner
     - -0.134 ns (after the antenna route)
     - -1.330 ns, 120 endpoints under 0, total -12.36 ns

The slicer error no longer appears among the worst paths. Run Q's worst
is a placement that the global route stage's repair left behind: from
``u_cancel1.pass_delay[6]`` to ``u_history1.u_previous.remaining[4]``,
through ``_62903_`` (an ``sg13g2_o21ai_1`` at (772, 488) um driving 0.16
pF at 1.56 ns of slew), ``_62904_`` at (712, 310) and ``_62907_`` at
(779, 450), a detour of about 360 um for two gates. Behind it come the FFE
tap updates of receive unit 3 (``tap`` at -0.20 to -0.27 ns), which the
base meets with the same RTL. The ECO stage's repair on the extracted wires of
the database after the antenna route took the flow's figure from -1.248 to
-0.059 ns (143 cells added, 731 nets to route again), and its fresh global
route read -0.419 ns, hold -0.030 ns at the estimate, with 126 cells added
or resized for slew at the 25% margin. Its full reroute had not finished
when this was written.


What is open
------------

The final revision's best database (run P, after the ECO stage) fails
sign-off only on setup (-0.261 ns on three slicer-error endpoints) and
slew (five pins at up to 1.034 ns); its function checks were not part of
that run. What the runs above leave:

- The ECO stage routes every net again from a fresh global route, so it
  repairs on wires that it then replaces. On run P its repair took the
  flow's slack from -0.134 to +0.010 ns, and the new wires left -0.30 ns
  on the path that the repair could not buffer and raised five pins from
  0.67 to 0.91 ns at the estimate to over 1 ns. An ECO that keeps the
  untouched wires would keep what the repair bought; the detailed router
  here routes every net again in its first iteration whatever it is
  given (the stage's comments), so each ECO round costs a full route.
- The ECO's antenna passes took five rounds and 50 minutes on run P, each
  adding diodes for nets that the previous round's route had changed.
- Global route's reroute after its repairs leaves nets with long detours
  and zig-zag placements, which only the ECO's repair on the extracted
  wires takes up: the same flow on the restructured RTL (run Q) read
  -1.108 ns after that reroute (run P -0.415 ns), worst
  ``u_cancel1.pass_delay`` to ``u_history1.u_previous.remaining`` through
  an ``sg13g2_o21ai_1`` driving 0.16 pF, with one cell of the path placed
  180 um away from its neighbours.
- The clock tree's register arrivals spread by 0.28 ns at the slow corner
  on placement parasitics (run N), and sign-off reads a skew of 0.46 ns on
  run P.
