Closure of the base revision
============================

This record follows the base revision from the first whole sign-off run
(run B of runs/routed_base.rst, SIGNOFF OPEN) towards sign-off, one class of
miss at a time.

The flow's parasitics against sign-off's
-----------------------------------------

On run B's routed database the flow's own timing read -1.028 ns at the slow
corner and sign-off read -1.672 ns, so every repair aimed at the wrong
figure. The cause was found by timing the same database in the flow's own
session (both corners loaded, the functional constraints, scan held off)
with three sets of parasitics:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup, slow (ns)
     - TNS (ns)
     - hold, fast (ns)
   * - the flow's extraction
     - -1.028
     - -16.55
     - -0.058
   * - the flow's extraction without the platform's via resistances
     - -1.028
     - -16.55
     - -0.058
   * - sign-off's SPEF of each corner
     - -1.672
     - -76.95
     - -0.047
   * - sign-off's own run
     - -1.672
     - -76.95
     - -0.047

The timer and the constraints therefore agree exactly, and the whole
difference lies in the parasitics. Sign-off extracts once with the same
rules and writes each corner's SPEF with its own capacitance unit::

   slow_1p08V_125C.spef:*C_UNIT 1.12 PF
   typ_1p20V_25C.spef:*C_UNIT 1 PF
   fast_1p32V_m40C.spef:*C_UNIT 0.88 PF

so every capacitance is 12% higher at the slow corner and 12% lower at the
fast one. The flow now does the same (``flow/rc.tcl``): its wire estimates
take the platform's layer values with the capacitance scaled by 1.12 and
0.88 per corner and the technology LEF's via resistances (20 ohm a cut, where
the platform's estimate takes 2), and the extracted SPEF is read at each
corner with its capacitance unit set to the corner's scale. On run B's
routed database the flow's ECO session then reads -1.672 ns, TNS -97.89 ns
over both corners' endpoints, hold -0.047 ns, 279 slew and 4 capacitance
violations, the figures of sign-off's run.

Setup: the pass schedule
------------------------

Sign-off's failing endpoints at the slow corner on run B, grouped by start
and end (worst slack of each group, 309 endpoints in all)::

   -1.672  pass_set -> u_cancelN.read_word          (4 groups, one per canceller)
   -0.771  active_delay -> u_historyN.u_current.next_word
   -0.579  u_receive1.tap_base -> u_receive1.tap
   -0.497  u_status_sync.command_address -> u_status_sync.answer_rdata
   -0.424  pass_set -> u_cancel0.next_delay
   -0.402  u_cancel3.u_spine.acc_sum -> u_cancel3.est_hold
   -0.385  u_cancel1.cancel_enable -> u_history1.u_previous.next_word
   -0.382  u_receive3.delta -> u_receive3.tap
   -0.308  u_cancel2.u_spine.update_error -> u_cancel2.u_spine.scaled

The first two groups are broadcasts from the spine into the channels and
were fixed in the RTL (review case C1): the sample timing now issues each pass
a cycle before its start, each canceller starts it from its own register
stage, and the history streams form the window start in the issue cycle. The
other groups start and end inside one unit. Read on run B's routed database
in the flow with sign-off's parasitics, they lose 0.25 to 0.32 ns to clock
skew (the status path launches at 2.729 ns and captures at 2.408 ns, the
estimate path 2.740 and 2.492 ns) and the rest to long carry chains and to
hold buffers on setup paths (a 0.635 ns delay cell after
``command_address``).

Run C (``build/urx_base``, RTL of commit 91c9a43, flow of commit 6e662ce)
is the first run with the register stage and with the corner-scaled
parasitics. At global route, before and after its repairs (functional mode)::

   routed: worst slack -1.080 ns, total -38.78 ns, hold -0.172 ns
   repaired: worst slack -0.337 ns, total -3.80 ns, hold -0.114 ns

The pass schedule no longer appears among the failing paths. What is left is
the canceller spine's update scaling (``update_error``, ``update_negated``
and ``update_minus4`` to ``scaled``), a ripple of about fifteen AOI and OAI
stages after the product's two rows are added.

The ECO stage
-------------

The ECO stage repairs on the extracted parasitics of the routed database,
legalizes only new and resized cells, and routes again only what changed. Its
earlier forms failed in two ways (runs/routed_base.rst), and both causes were
found on run B's routed database (``build/eco_test``):

- The incremental form made the detailed router start at 87,370 violations.
  After ``global_route -end_incremental`` every net carries guides, not only
  the touched ones, and the detailed router routes every net that has guides
  again, over the wires that still stand. With the same repairs (301 cells
  added, 48,222 locked, 806 nets touched) the first pass of that form was at
  24,577 violations after 30% of the die. With the guides of the untouched
  nets cleared, the router took only the 806 nets: 4,714 violations after
  its first pass (2 minutes 20 seconds), then 643, 495, 235, 206 and 203.
- What it left (194 after ten iterations, 182 of them Metal2 shorts) are new
  routes against standing wires, most of them at the pins of new cells. The
  router cannot move a wire of a net without guides, so the stage now routes
  in rounds: the nets of every violation left lose their wires and get their
  saved guides back (177 nets after the first round).
- The second form, which destroyed every wire and routed the whole design
  again, reached no violation, but ``repair_antennas`` then aborted. That
  form is gone; the stage's antenna pass now runs on a database whose nets
  have no guides left, after the routing rounds.

The repairs themselves now see sign-off's figures. On run B they took the
slow-corner setup from -1.672 to -0.018 ns and hold from -0.047 to +0.050 ns,
and left 57 slew and 4 capacitance violations, since the repairs that follow
``repair_design`` undo part of it and the SRAM outputs are not buffered
there.

Cells and area by kind
----------------------

Cell count and area by kind (``scripts/cell_kinds.tcl``, which sorts cells
by the names that each step gives them; resized cells keep their kind). Run B
is the routed database of runs/routed_base.rst; run C after synthesis, after
placement repair (``resize``), after the tree and repair (``cts``), after
global-route repair and after detailed routing:

.. list-table::
   :header-rows: 1

   * - kind
     - run B routed
     - C synthesis
     - C placement
     - C tree
     - C routed
   * - logic
     - 28,895 / 307,913
     - 28,813 / 296,750
     - 28,805 / 307,820
     - 28,805 / 307,913
     - 28,926 / 309,141
   * - registers
     - 7,475 / 482,768
     - 7,651 / 486,000
     - 7,651 / 494,694
     - 7,651 / 494,694
     - 7,651 / 494,703
   * - clock gates
     - 134 / 4,133
     - 134 / 4,130
     - 134 / 4,133
     - 648 / 19,987
     - 648 / 19,987
   * - clock-tree buffers
     - 2,707 / 68,584
     - 0
     - 0
     - 1,205 / 20,898
     - 1,205 / 20,898
   * - buffers of repair_design
     - 6,623 / 105,152
     - 0
     - 6,869 / 109,973
     - 7,020 / 111,281
     - 7,011 / 111,386
   * - buffers of setup repair
     - 26 / 191
     - 0
     - 0
     - 8 / 76
     - 118 / 960
   * - hold buffers
     - 895 / 14,615
     - 0
     - 0
     - 544 / 8,883
     - 851 / 13,955
   * - channel-mouth buffers
     - 327 / 6,938
     - 0
     - 332 / 7,122
     - 332 / 7,122
     - 332 / 7,122
   * - port buffers
     - 129 / 1,546
     - 0
     - 129 / 1,531
     - 129 / 1,531
     - 129 / 1,531
   * - ties
     - 748 / 5,429
     - 2 / 15
     - 748 / 5,429
     - 748 / 5,429
     - 748 / 5,429
   * - antenna diodes
     - 344 / 1,872
     - 0
     - 0
     - 0
     - 337 / 1,834
   * - standard cells in all
     - 48,303 / 999,141
     - 36,600 / 786,895
     - 44,668 / 930,702
     - 47,090 / 977,815
     - 47,956 / 986,947

Each entry is cells / um2. Synthesis counts its buffers and inverters with
the logic. Cloning the clock gates took the clock (gates and tree) from
72,717 um2 in run B to 40,885 um2 in run C, and the hold buffers fell from
895 to 851. The largest item that serves no limit of its own is the gain
buffering of ``repair_design`` at placement (6,869 buffers, 109,973 um2),
which keeps the fanout trees of the broadcasts short. It was not cut in this
pass: without it the worst placement path was about 4 ns longer
(runs/placement_repair_order.rst).

Clock structure
---------------

Run B's tree (the builder's own, with the clock gates as sinks of a separate
tree and a subtree under each gate) put 91 delay buffers at the root of the
register tree to match the deepest gated branch: registers at 2.08 to 2.76 ns
at the slow corner (mean 2.36, placement parasitics), 1,792 clock buffers,
and root buffers with fanout 16 under the receive units' ``residual_clock``
gates. Three attempts on run B's and run C's placements, each read with the
project's clock report:

.. list-table::
   :header-rows: 1

   * - structure
     - clock buffers
     - gates
     - register arrival, slow corner (ns)
     - note
   * - run B: builder's tree, gates with subtrees
     - 1,792
     - 134
     - 2.08 to 2.76, mean 2.36
     - 91 delay buffers at the root; fanout 16 at four gated roots
   * - gates cloned to clusters of at most 8 registers, tree on the two
       clock ports' nets only (run C)
     - 1,205
     - 648
     - 1.91 to 3.06, mean 2.28
     - registers up to 150 um from their gate; clock area 40,885 against
       72,717 um2
   * - the same, clusters also within 60 um (run D)
     - 1,139
     - 1,700
     - 1.96 to 2.68, mean 2.22 (on run C's placement)
     - no delay buffers at the root; no fanout violation

None reaches the aim of under 2 ns of insertion and 0.2 ns of spread. The
cloned gates also fail sign-off's clock slew limit: on run D's routed
database 958 of 7,651 register clock pins see up to 192 ps at the typical
corner against 150 ps, because sg13g2_slgcp_1, the only scan clock gate of
the kit, drives eight registers and their wire itself. The next structure
keeps a leaf buffer after each gate, or clusters of at most four registers,
and is still to be tried; the trunk along the spine that the plan calls for
has not been built.

Run D and sign-off's timing on its routed database
--------------------------------------------------

Run D (``build/urx_base_d``, RTL of commit 1b49985, flow of commit 1fddd4b,
clusters within 60 um) routed with no violation. At global route it read
-0.768 ns before and -0.412 ns after its repairs (functional mode). Sign-off
1.6d timed its routed database before the ECO
(``signoff run ... --only timing``)::

   fail setup/func/slow_1p08V_125C: -0.96577 ns, u_cancel0.pass_set[1]$_DFF_PN0_/Q
        to u_cancel2.next_delay[4]$_DFF_PN0_/D; 54 of 17620 endpoints miss, by 13.02 ns in all
   fail hold/func/slow_1p08V_125C: -0.20074 ns, u_history1.staging[21] to
        u_history1.u_history_ram.a_wdata[21]; 17 endpoints
   fail hold/func/fast_1p32V_m40C: -0.066771 ns, u_receive1.sample_q[1] to u_receive1.sample_q[7]/SCD
   fail slew/func/slow_1p08V_125C: 149 pins over; worst 1.583 ns
   fail clocks slew/func/typ_1p20V_25C: 192.15 ps, 958 of 7651 pins over
   pass capacitance (the SRAM outputs are buffered), fanout, parasitics, corners, sdc, constrained

The worst setup path shows that synthesis had merged the four cancellers'
register stages into one (``u_cancel0.pass_set`` drives ``u_cancel2``), so
the broadcast was back. Synthesis now keeps the four copies (commit
a8e0ffb); no layout has been made with that netlist yet. The flow's own
timing of the same database read -1.498 ns, at the enable pins of cloned
clock gates, where sign-off read -0.966 ns elsewhere; that difference is not
explained yet.

The ECO stage on run D's database repaired to +0.039 ns setup and +0.050 ns
hold in its own view (233 cells added, 716 nets touched, 33 slew violations
left), and its routing rounds went::

   round 1: 4,695 nets (touched nets and those of the cells within 2 um), 64 violations left
   round 2: 527 nets around them, 67 left
   round 3: 565 nets, 71 left
   round 4: 600 nets, 75 left

The violations left are Metal2 shorts, each between two nets at a pin column,
which rerouting the nets of every cell within 3 um, and in a second form also
every net whose guides cover the spot, did not clear. A full detailed route
of the same placement reaches none, so the ECO stage does not give a clean
database yet and no whole sign-off run has judged one in this pass.

Whole sign-off run of run D before the ECO
------------------------------------------

``signoff run signoff/urx_base.toml`` (sign-off 1.6d, 4 jobs, about 48
minutes) on run D's routed database, streamed to GDS by ``flow/stream.py``,
with the pending rows of commit aa53017. The tool's verdicts::

   PASS  lock, design, size, structure, grid, placement, macros, crossings, equiv, bench,
         parasitics, corners, power, lvs, routing, exceptions, constrained, sdc, coverage,
         ir, rtl, gatesim, drc (2,647 s), mutants, goals
   OPEN  antenna      net3824 on Metal3 at _34480_/A2 (ratio 255.53, at most 200.00)
   OPEN  electrical   149 slew pins at the slow corner, worst 1.583 ns
   OPEN  slack        setup -0.96577 ns at the slow corner; hold -0.20074 ns at slow, -0.066771 ns at fast
   OPEN  clocks       slew 192.15 ps at typ on 958 of 7,651 pins
   FAIL  record       figures moved from run B's recorded ones (setup, hold, cell area, bench
                      cycles with the longer workload, wire length, timed endpoints)
   SIGNOFF FAIL urx_base (not signed off): 25 passed

Its figures: 49,286 placed cells, 1,021,803 um2 of standard cells,
utilisation_pct 82.2, 4.67 m of wire and 469,840 vias, 140.1 mW at the
workload (SRAMs 61.9 mW, clock 27.7 mW), static IR drop 0.19% (2.26 mV),
clock insertion 2.43 ns and skew 1.36 ns at the slow corner, port skew
0.69 ns. The capacitance and fanout rows of signoff/pending were removed
before this run, since both pass on run D. The record check fails because
runs/signoff.csv still holds run B's figures; it is to be recorded again
from a database after the ECO.

The ECO stage once more
-----------------------

A last form legalized the new and resized cells with a free site on each
side (``set_placement_padding``), on the view that the shorts sat where a new
cell abutted a standing one. On run D's database its first routing round
(4,627 nets) went 14,170, 1,910, 1,677, 151, 95, 87 and 87 violations, no
better than without the padding, so that view is not confirmed and the cause
of the shorts that the rounds leave is still open. With the router's own
schedule in place of six iterations, the first round on run D's database
went 14,370, 2,048, 1,574, 153, 80, 66, 64, 64, 61 and 61 (the eleventh
iteration took over five minutes and was stopped). The stage therefore
routes every net again from the guides of its incremental global route
(``ECO_ROUTE=full``, the default), and keeps one incremental round of ten
iterations as an option. The final revision's
first placement, which repairs toward the DFE's -4 ns, grew to 56,738 nets
and its global route stopped with 308 overflows.

Run E
-----

Run E (``build/urx_base``, from an empty build folder) is the first layout
with the cancellers' register stages kept apart by synthesis (RTL of commit
9b6bcac, synthesis of commit a8e0ffb) and with each clock gate driving at
most four registers (commit 8014e60). Its stages up to detailed routing ran
with the flow of commit 7e9c206, its ECO stage with that of commit 3eae526.
Synthesis gave 36,545 cells. Placement repair reached +0.220 ns with ideal
clocks.

Clock tree. The 134 gates became 1,870 clones, so the gates take 57,680 um2
and the tree buffers 33,151 um2 (run D: 40,885 um2 for both). The project's
clock report after the tree, placement parasitics::

   corner slow   clk registers 7,330   1.923 to 2.549 ns, mean 2.204, spread 0.626
   corner typ    clk registers 7,330   1.206 to 1.690 ns, mean 1.415, spread 0.484
   corner fast   clk registers 7,330   0.816 to 1.194 ns, mean 0.974, spread 0.378
   SRAM pins 0.829 ns before the register mean at the slow corner

Setup repair after the tree reached -0.000 ns, and hold repair (438 buffers)
with its legalization took the stage to -0.701 ns. Sign-off's setup paths
show where the spread comes from. The builder puts the clock gates on a tree
of their own, as it does macros (1,836 sinks, depth 9 to 10, 2,171 um of
wire from root to sink on average), and delays the tree of the free
registers (2,398 sinks, depth 7 to 8) by four ``delaybuf`` cells of
sg13g2_buf_16 at its root to match. The free registers then arrive after
the gated ones: ``u_core_reset.stage2`` at 2.46 ns against 1.97 ns behind a
gate at the slow corner, and the canceller update path from a free register
into a gated one loses that 0.5 ns. Clustering the gates like registers
(commit 3eae526) changed neither depth nor delay buffers on the final
revision's tree, so this is not fixed, and the aim of under 2 ns of
insertion and 0.2 ns of spread is not met.

Global route. The first form of the stage failed: after 200 antenna diodes
and their legalization the global router's reroute stopped with congestion
(GRT-0232) where the routes before had none. With the congestion allowed,
the detours put 0.47 pF on a leaf clock net (a gate clone's clock at 3.39
ns) and took the stage from -0.765 to -1.601 ns and hold from -0.153 to
-0.613 ns. The diodes are now left to the detailed-route stage. The stage
then read, in functional mode::

   routed    -1.360 ns, total -117.56 ns, hold -0.223 ns
   repaired  -0.765 ns, total -18.21 ns, hold -0.153 ns (one scan input)

Detailed routing (14 threads, about 110 minutes beside other runs) went
from 36,729 to 1 violation in 64 iterations, and after the diodes for 165
antenna violations (198 diodes) from 11,407 to 1 again. The violation left
is a Metal5 short between ``VSS`` and ``mouth_net_23`` at (1519.84, 1201.04),
and 16 antenna nets were left.

Sign-off on the routed database before the ECO (``--only
timing,electrical,clocks``) read exactly what the flow read: setup -1.5157
ns at the slow corner (``u_cancel0.u_spine.multiplicands[17]`` to
``u_cancel0.coef0_wdata[21]``, 112 of 17,886 endpoints, -61.54 ns in all),
hold -0.056 ns at the fast corner on 8 scan inputs, and 125 slew pins (worst
3.763 ns at ``gain1804/A``). Its clock figures: insertion 2.40 ns and skew
0.909 ns at the slow corner (run D: 2.43 and 1.36 ns), clock slew 150.1 ps
at typ on one pin, ``u_history1.staging[7]`` (run D: 192.15 ps on 958). The
flow and sign-off now agree on the same database. Global route predicted -0.765 ns, so the step from global route to
routed is 0.75 ns on this run, against the aim of 0.15 ns. The worst slew
nets are single wires of 300 um or more from small gates in the south-west
canceller channel (``u_cancel1.error_value[5]`` from an sg13g2_o21ai_1 at
x = 708 um to a buffer at x = 400 um, 0.252 pF of extracted wire for 308 um
between its pins, so routed about four times longer than the pins' distance).
A separate session on the same database showed what the ECO's repair does
with it: ``repair_design`` inserts a buffer (``wire8756``), but the driver's
net keeps the extracted parasitics of the old wire, so the slew still reads
3.72 ns, and 39 of 125 slew pins stay in the repair's own view. Their real
figure is known only after the nets are routed and extracted again.

The ECO stage on run E. Its first run stopped in legalization (DPL-0036):
a spine register sized up for setup found no room with every unchanged cell
locked. The stage now frees every cell where that happens, since it routes
every net again anyway. Its repairs then went::

   routed    -1.516 ns, total -321.06 ns, hold -0.056 ns, 125 slew pins
   repaired  -0.627 ns, total -5.86 ns, hold +0.050 ns, 39 slew pins (own view,
             old parasitics on changed nets), 134 cells added, 982 nets changed

and it routed every net again from new guides. That route went 57,153,
34,160 and 31,710 violations over its first three iterations, and 15,978 at
90% of the fourth, at 15 to 28 minutes an iteration on 14 threads, where the
detailed-route stage's own route of the same placement went 36,729, 18,434,
17,410 and 1,828 at 5 to 10 minutes an iteration. At that rate it could not
end within the time left, so it was stopped, and no ECO database of run E
exists. The likely cause, not yet tried: the guides of the untouched nets
come from a global route started incrementally on a database that held only
detailed wires, not from a global route of the repaired placement, as in
the detailed-route stage. A fresh global route after the repairs is the next
form to try.

Whole sign-off run of run E before the ECO
------------------------------------------

``signoff run signoff/urx_base.toml --record`` (sign-off 1.6d, 4 jobs,
about 55 minutes beside other runs) on run E's routed database, streamed to
GDS by ``flow/stream.py``. The tool's verdicts::

   PASS  lock, design, size, structure, grid, bench, placement, macros, crossings, equiv,
         lvs, power, routing, parasitics, corners, coverage, constrained, exceptions, sdc,
         drc, ir, rtl, gatesim, mutants, goals
   OPEN  antenna      16 nets, worst u_cancel2.capture[6] on Metal4 (ratio 431.21, at most 200)
   OPEN  electrical   slew: 125 pins at slow, 13 at typ, 2 at fast, worst gain1804/A 3.763 ns
   OPEN  slack        setup -1.5157 ns at slow (112 endpoints); hold -0.055944 ns at fast (8 endpoints)
   OPEN  clocks       slew 150.1 ps at typ on 1 of 7,699 pins
   FAIL  record       the pending row for the record failed nothing once --record wrote the figures
   SIGNOFF FAIL urx_base (not signed off): 25 passed

Its figures (now in runs/signoff.csv): 36,533 synthesized and 49,739 placed
cells, 1,035,206 um2 of standard cells, utilisation_pct 82.7, 4.62 m of wire
and 476,083 vias, 146.3 mW at the workload (SRAMs 61.9 mW, clock 33.3 mW),
static IR drop 0.14% on VDD (1.66 mV) and 0.11% on VSS, clock insertion
2.40 ns and skew 0.91 ns at the slow corner, port skew 0.42 ns. The Metal5
short that the detailed router reported is not a DRC or LVS finding of
sign-off. The worst path of each mode and corner is in
runs/signoff_timing_base.rst.

The hand-off views built from the same database (``make handoff
check-handoff`` with the build folder of that run) read back in OpenROAD and
OpenSTA: abstract 2,005.92 x 1,345.68 um with 131 signal pins and 27 supply
pins of each rail on TopMetal1, 49,751 instances in the netlist, and at each
corner and mode the timing that sign-off reads (slow func -1.516 ns, fast
hold -0.056 ns, shift +24.312 ns at slow). The scan shift (eight chains,
7,699 flip-flops, no mismatch) and four-state checks pass on its final
netlist, and each rejects its bad cases.

The final revision's DFE timing
-------------------------------

After the first placement of the final revision the DFE's tap accumulator
missed setup by 4.0 ns (``g_dfe[0].u_dfe.shift[0]`` to its accumulator). The
DFE now keeps its 15 by 5 product as two carry-save rows, adds them into the
feedback on an adder split at bit 11 with a registered carry, and pipelines
the update in three stages (taps written at edges 11 to 14 instead of 9 to
12); nothing that the receive unit or the ring sees moves, and the bench
passes unchanged (16 of 16 items, base 11 of 11; the base netlist is
byte-identical). Synthesis: 42,916 cells and 918,034 um2 of standard cells
against 42,128 and 892,022 before. Placed through the tree in a separate
build, the flow read -1.460 ns and -83.80 ns in all, with the DFE's worst
path at -0.011 ns (update stage 2, a tap read mux and a 10-bit adder) and
the rest outside the DFE (receive, history and canceller paths), which the
first placement had at -0.61 ns. Why those paths got worse is not known.

The final revision's global route
---------------------------------

The final revision's first global route with the pipelined DFE (commit
9b6bcac) overflowed 6,969 times (Metal4 5,514) with 8.35 m of wire, against
none and 5.71 m for the base. Of the overflow, 4,400 lay over the south SRAM
pairs, where only the spine carries vertical wires, and the rest in the
spine beside them, where the DFEs of pairs 1 and 3 took the spine's density
after the tree to 0.91 (base 0.70). The DFE's own wiring is ordinary (0.161
pins per um2, against 0.179 for the receive units). The crossings came from
the trees that gain buffering builds on the large broadcasts: it groups a
net's loads by required time, not by place, so each branch spans the die.
Branch nets crossing the south band (final against base): ``scan_en`` 68
and 66, ``core_rst_n`` 45 and 35, ``acc_word[0..2]`` 58 and 10
(``acc_word[0]`` has 273 loads and a tree of 43 buffers).

Each net of 30 loads or more over three zones or more now gets a buffer per
zone ahead of electrical repair (commit 5b7e6b9; 19 nets, 71 buffers). On
the final revision's placement global routing then converged with no
overflow and 6.46 m of wire (-0.913 ns from its parasitics, before repair,
in a separate build), and on the base's with 5.35 m (-0.904 ns against
-1.360 ns). A second form, which also kept one spine row in ten free beside
each SRAM pair, failed: legalization pushed the cells into the rows next to
them, and the overflow rose to 29,068.

In the final revision's own run through the flow (tree of commit 3eae526)
the tree stage reached -0.419 ns, and global route read -1.156 ns before its
repairs and -3.722 ns and hold -0.707 ns after them, on a history stream path
(``u_history1.u_current.offset[1]`` to ``remaining[4]``) whose last gates
drive 0.20 and 0.22 pF. The repairs' legalization or the incremental
reroute made those wires long; which one was not read. Detailed routing was
stopped to leave the machine to the base's ECO.

Run F
-----

Run F (``build/urx_base_f``, RTL of commit 9b6bcac, flow of commit 2220c99)
is the first run of the trees built from the floorplan
(runs/clock_tree_own.rst) and of the global route stage in rounds. Its
synthesis through detailed placement ran in ``build/syn4500`` and its tree
stage in a separate build with the same scripts; the netlist is
byte-identical to what the flow's synthesis now writes (checked by
synthesizing again). Global and detailed routing ran from there by make.
The synthesis experiments that led to it, and why the flow keeps the
area-oriented mapping without the kit-cell adders, are in
runs/synthesis_mapping.rst.

Synthesis gave 36,545 cells (1,945,613 um2 with the SRAMs), detailed
placement +0.130 ns with ideal clocks. The tree stage::

   clk        registers      7330    2.195    2.283    2.474    0.279   (slow)
   clk        SRAM pins, from mean   -0.887   -0.859   -0.817
   clk        registers      7330    1.394    1.462    1.616    0.222   (typ)
   ring_clk   registers       369    1.614    1.726    1.813    0.199   (slow)
   worst slack -0.474 ns, total -5.09 ns, hold 0.041 ns

against run E's 1.923 to 2.549 ns (spread 0.626) and -0.701 ns. The clock
cells are 2,512 (34,597 um2) and the clock gates 1,868 (57,618 um2); all
cells 49,635, 1,029,218 um2 of standard cells. Three clock input pins at
typ are over 150 ps (0.229, 0.177 and 0.161 ns, at inputs of the sixth
halving's buffers, on long wires from the third), so the tree's sizing by
a guessed wire length is not yet enough there. The worst path is the tap
update adder, a carry chain of fourteen gates
(``u_cancel0.u_spine.multiplicands[16]`` to ``u_cancel0.coef0_wdata[30]``).

Global route, now in rounds (``flow/global_route.tcl``): each round repairs
electrical limits, setup and hold on the global routes' parasitics, mends
the hold endpoints that ``repair_timing`` leaves (none here), legalizes,
and routes everything again. The incremental form had each repair update
the routes through the maze router; with GCells left over capacity (on a
netlist of the synthesis experiments) the first electrical repair had not
ended after 35 minutes. A full route with 20 rip-up iterations takes about
seven. Run F's stage report::

   global route: 0 GCells over capacity (no congestion report written)
   routed: worst slack -0.961 ns, total -45.92 ns, hold -0.034 ns
   round 1: worst slack -0.533 ns, total -14.25 ns, hold -0.047 ns, slew violations 0, capacitance violations 0
   round 2: worst slack -0.899 ns, total -8.93 ns, hold -0.024 ns, slew violations 0, capacitance violations 0
   round 3: worst slack -0.794 ns, total -7.11 ns, hold 0.056 ns, slew violations 0, capacitance violations 0

Against run E's global route (-0.765 ns, total -18.21 ns, hold -0.153 ns,
33 slew violations left by its last reroute), run F leaves no slew,
capacitance or overflow and positive hold, and a smaller total; its worst
path is again the tap update adder (``u_cancel0.u_spine.multiplicands[16]``
to ``u_cancel0.coef0_wdata[30]``, -0.79 ns). Each full reroute moves every
wire, so the worst slack moves between rounds (-0.533 ns after the first,
-0.899 ns after the second); the stage keeps the last round, not the best.

Detailed routing of run F (14 threads, alone on the machine) took 54
minutes: 33,115 violations after the first iteration (run E: 36,729),
15,214 after the second, none at the end; 4.17 m of wire (run E: 4.62 m)
and 458,536 vias. The antenna pass left 8 nets over the ratio by the
router's own check. Sign-off on the routed database before the ECO
(``--only timing,electrical,clocks``, ``build/so_fpre_t``)::

   FAIL  parasitics   0 of 3 items passed
   OPEN  electrical   17 of 19 items passed
   FAIL  slack        41 of 43 items passed
   FAIL  clocks       16 of 17 items passed
   setup/func/slow_1p08V_125C: -1.7767 ns, u_cancel2.u_spine.update_plus2[0]/Q to
      u_cancel2.u_spine.scaled[8]/D; 71 of 17884 endpoints miss, by 45.97 ns in all
   slew/func/slow_1p08V_125C: 33 pins over; worst gain1859/A 1.353 ns
   pending/hold/*: nothing fails under the pending row
   pending/slew/* (clocks): nothing fails under the pending row
   parasitics: 1 of 50566 loaded nets have no or partial parasitics: tie_249_net

Against run E: hold and clock slew now pass at every corner, slew is 33
pins (worst 1.353 ns) instead of 125 (3.763 ns), and setup misses on 71
endpoints by 45.97 ns in all instead of 112 by 61.54 ns, but the worst path
is 0.26 ns worse. It is the update product (row selection, the three rows
added, the shift by the step) with a balanced clock (launch 2.475 ns,
capture 2.305 ns, 0.168 ns of it given back as reconvergence pessimism);
its 8.35 ns of data path are weak gates on routed wires of 30 to 66 fF
(sg13g2_a21oi_1 on 52.8 fF, 0.65 ns; sg13g2_xor2_1 on 63.5 fF, 0.99 ns).
Global route had put the design at -0.794 ns, so the step from global
route to routed is about 1 ns on this run, against the aim of 0.15 ns; how
much of it is the wires' length and how much the estimate's layer
resistance and capacitance has not been read net by net yet.

The routed clock, read with the project's clock report on the SPEF::

   clk        registers      7330    2.268    2.450    2.867    0.599   (slow)
   clk        SRAM pins, from mean   -1.054   -0.995   -0.944
   clk        registers      7330    1.419    1.530    1.838    0.419   (typ)
   ring_clk   registers       369    1.642    1.773    1.870    0.228   (slow)

The spread doubled from the tree stage's 0.279 ns and the mean rose by
0.17 ns, so the routed clock wires are slower and less even than the
placement estimate that the tree and its trim were built on; the SRAM pins
came 0.995 ns ahead of the mean instead of 0.8. ``tie_249_net`` ties eight
inputs of ``u_cancel3.u_coef_ram0`` from a tie cell at x = 1,915 um; its
extraction is partial, which the whole sign-off run's LVS is to judge.

Whole sign-off run of run F before the ECO
------------------------------------------

``signoff run signoff/urx_base.toml`` on run F's routed database (copied
to ``final.odb`` of ``build/urx_base_fpre``, its DEF written from it and
streamed to GDS by ``flow/stream.py``), eight jobs, 23 minutes::

   SIGNOFF FAIL urx_base (not signed off): 24 passed; failed: parasitics, slack,
   clocks, record; open: antenna, electrical; not applicable: frozen, rebuilt,
   levels, faults

DRC, LVS, routing, IR drop (static, 1.89 mV or 0.16% on VDD, 1.85 mV on
VSS), power (143 mW), gate-level simulation, equivalence, coverage and
mutants pass. ``clocks`` failed only on the pending row for run E's clock
slew, which nothing fails any more, and ``record`` on run E's recorded
figures (setup, power and wire length moved beyond their tolerances).
``antenna``: 8 nets, worst ``net109`` on Metal3 at ``_53412_/A0``, 369.10
against 200 (run E: 16 nets, 431.21). ``parasitics``: ``tie_249_net``, the
tie of eight BIST and data inputs of ``u_cancel3.u_coef_ram0``, has a
partial extracted network (4.7 fF) at every corner while LVS passes. The
pending rows (signoff/pending) now describe run F. A second whole run with
``--record`` (``build/so_fpre_rec``) then read::

   SIGNOFF OPEN urx_base (not signed off): 25 passed; open: antenna, parasitics,
   slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

and wrote runs/signoff.csv from run F. The worst path of each mode and
corner and the IR drop are in runs/signoff_timing_base.rst.

The global route's estimate against extraction, on the nets of run F's
worst routed path (``report_net`` at the slow corner; the global route
stage's database with ``estimate_parasitics -global_routing``, and the
routed database with its SPEF), total capacitance in pF::

   net of          global route   routed
   _35690_/Y          0.03         0.05
   _35696_/X          0.04         0.06
   _35713_/Y          0.02         0.03
   _35863_/Y          0.03         0.05
   _35864_/Y          0.02         0.04
   _35871_/X          0.05         0.07
   gain2985/X         0.045        0.05
   gain2984/X         0.05         0.06

The routed nets carry 1.2 to 2 times the estimate, which is what turns
-0.794 ns at global route into -1.777 ns. Whether the wires are longer than
their guides or the estimate's capacitance per length is low has not been
separated; the comparison over all nets, by layer, is the next step.

The global-route estimate fitted to extraction
----------------------------------------------

The comparison over all nets and layers is in runs/estimate_calibration.rst:
the platform's Metal5 figure was 2.5 times under the extraction's, long
nets were estimated 1.28 times too light, and with the fitted layer
figures (commit 720d52d) run F's global-route database reads -1.615 ns
against the routed -1.777 ns (0.16 ns, against 0.98 ns before). The flow's
routed figures equal sign-off's on the same database (setup -1.777 ns in
both, hold +0.038 and +0.039 ns).

The global route stage with the fitted figures, on run F's tree (the
netlist and tree of a clean rebuild are byte-identical to run F's, since
the same stage scripts made them)::

   routed: worst slack -1.584 ns, total -260.53 ns, hold -0.092 ns
   round 1: worst slack -0.988 ns, total -31.38 ns, hold -0.011 ns, slew violations 0
   round 2: worst slack -1.062 ns, total -24.45 ns, hold -0.093 ns, slew violations 0
   round 3: worst slack -1.459 ns, total -31.09 ns, hold -0.239 ns, slew violations 7

The third round's worst path is the tap update adder
(``u_cancel0.u_spine.multiplicands[17]`` to ``u_cancel0.coef0_wdata[25]``)
with 20 sg13g2_buf_1 of setup repair in one chain (3.27 ns of the path).
Taking such chains out with ``remove_buffers`` after each round's setup
repair, as the placement and tree stages do, ended the stage in a
segmentation fault inside the global router (``grt::GlobalRouter::removeNet``
called from ``rsz::UnbufferMove::removeBuffer``, on a net that repair had
made after the route). Bypassing the chained buffers by hand (their loads
moved to the input net, the buffer destroyed, the empty net left) worked
on run F's global-route database (41 buffers), but the next
``repair_timing`` stopped with EST-0104 (inconsistent parasitics state).
On both runs with rounds the first round was the best (run F: -0.533,
-0.899, -0.794 ns), so the stage now runs ``GLOBAL_ROUTE_ROUNDS`` rounds,
one by default (commit 780abbe), and the ECO stage takes the chains out
before its own global route, where ``remove_buffers`` is safe.

The ECO stage's full form, tried on run F's routed database
------------------------------------------------------------

The ECO stage's full form now routes the repaired placement from a fresh
global route (commit 0f38ec7), as the route stages do, instead of from the
guides of an incremental route (run E's reroute ran three times slower an
iteration than the detailed-route stage). Tried on run F's routed database
with the extracted parasitics, up to its global route, in a separate
session (``build/eco_test_f``):

- The first try's ``repair_design`` found 17 fanout violations that exist
  only through the antenna diodes of the detailed-route stage (each diode
  is an input pin), and split those nets with sg13g2_buf_1 cells; on the
  new global routes two of them drove 0.34 and 0.41 pF and the worst path
  (``acc_word[7]`` to ``u_status_sync.answer_rdata[31]``) read -1.72 ns.
  The full form now removes the old wires' diodes first (169 on run F);
  the antenna passes place them again for the new wires.
- Its repairs on the extracted parasitics took run F from -1.777 ns to
  -0.984 ns (total -1.57 ns, hold +0.050 ns, 12 slew pins in their own
  view) and stopped there: the worst path is then the tap update adder
  (``u_cancel0.u_spine.multiplicands[16]`` to ``u_cancel0.coef0_wdata[30]``),
  whose last gates drive routed wires of 40 to 60 fF into the canceller
  channel (an sg13g2_xor2_1, the kit's only size, 0.80 ns on 60 fF). A
  second ``repair_timing`` with 20 passes resized 29 cells and inserted
  no buffer: a buffer's new net has no extracted parasitics, and the
  driver's net keeps the old wire's, so a buffer shows no gain in that
  view.
- On the fresh global route of the repaired placement the fitted estimate
  read -1.423 ns (hold +0.003 ns, 8 slew pins). The same estimate on a
  fresh global route of run F's unrepaired placement read -1.302 ns,
  where run F's own global-route database read -1.615 ns: one global
  route against another of nearly the same placement moves the worst
  slack by about 0.3 ns.
- A repair round on those routes (as at global route), legalization and
  another global route then took the estimate to -1.695 ns and hold from
  +0.003 to -0.218 ns. The hold path is a scan shift from
  ``u_cancel3.coef0_wdata[28]`` into ``u_cancel3.capture[29]``, whose
  capture clock gate came 0.38 ns late at the fast corner: the net from
  ``clkbuf_clk_tree_9_439`` to its five clock gates, 0.095 pF as run F
  routed it, was routed to 0.30 pF. The ECO stage therefore keeps no such
  round (commit d1fd492): it repairs on the extracted parasitics, routes
  the repaired placement from a fresh global route, reports that route's
  estimate, and routes in detail.

Clock nets in the global routes. Each full global route places the clock
nets anew, so their lengths move with the signal nets around them; this
is one cause of the rounds' swings and of the routed spread (0.60 ns on
run F against 0.28 ns after the tree). Of the 4,382 nets of the clock
trees, the widest are the nets of the sixth and ninth halvings (6 to 9
pins over about 420 to 510 um) and the last link of each SRAM clock
chain (2 pins, 380 to 400 um apart): on run F's routed database the
widest carried 180 to 360 fF of wire, two to three and a half times
0.2 fF/um of their half-perimeter (17 nets over twice and over 20 fF), and
on the clean rebuild's global route 36 such nets. A 2-pin net of 380 um
routed over about 1.2 mm is a detour, around the SRAMs below Metal5. Not
yet tried: routing the clock nets first and on Metal4 and Metal5 (the
global router's clock layer range or a non-default rule), and repeaters
at 150 to 200 um on the SRAM chains and the upper halvings.

The final revision with the current flow
----------------------------------------

The final revision (RTL of commit 9b6bcac, flow of commit 720d52d, in
``build/urx_final_g`` by make, four threads) went through synthesis
(42,916 cells), placement (repaired to +0.005 ns with ideal clocks, hold
-0.686 ns before the tree) and the tree built from the floorplan: 8,446
registers of ``clk`` between 2.198 and 2.484 ns at the slow corner (spread
0.286 ns), the SRAM pins 0.836 ns ahead of the mean, and -2.020 ns after
the tree (total -53.62 ns, hold +0.045 ns; 57,855 cells). Its worst path
runs from the canceller's estimate register to the receive unit's
(``u_cancel1.est_hold[0]`` to ``u_receive1.estimate_q[0]``, the estimate's
carry and saturation, with 0.09 pF on the register's output). The global
route stage with the fitted figures then stopped: its first route left
3,664 GCells over capacity, 2,444 of them in the south-west quarter (the
channel of canceller 1 and the spine beside it, x under 1,000 um and y
under 500 um), against none for the base on the same outline. The
cells and SRAMs after the tree take 2,349,590 um2, 89% of the core
(``report_design_area``), so the final revision does not fit its outline
with this netlist;
a smaller DFE (its four instances take about 31,800 um2 each, 272 scan
flip-flops each) or canceller is the next step, and it was not taken in
this pass.

Run G: a clean rebuild with the fitted estimate and the new ECO stage
---------------------------------------------------------------------

Run G is ``make gds`` in a fresh clone with an empty build folder (RTL of
commit 9b6bcac, flow of commit d1fd492; four threads, eight at global
route, twelve in detailed routing and the ECO). Its synthesis, placement
and tree are byte-identical to run F's (``synth.v``, ``scan.v`` and
``cts.odb`` compared), so run F's figures up to the tree stand for it:
36,545 cells, -0.474 ns after the tree.

Global route, one round, with the fitted layer figures::

   routed: worst slack -1.584 ns, total -260.53 ns, hold -0.092 ns
   round 1: worst slack -0.988 ns, total -31.38 ns, hold -0.011 ns, slew violations 0, capacitance violations 0

Detailed routing (12 threads) went to no violation; its antenna pass
left 12 nets over the ratio. The ECO stage's report::

   routed: worst slack -1.479 ns, total -26.79 ns, hold -0.013 ns, slew violations 14, capacitance violations 0
   antenna diodes of the old wires removed: 182
   chained buffers removed: 42
   cells locked in legalization: 49877, cells added: 39
   nets routed again: 397
   repaired: worst slack -0.256 ns, total -1.03 ns, hold 0.053 ns, slew violations 8, capacitance violations 0
   global route: 0 GCells over capacity
   global route, estimate: worst slack -0.934 ns, total -29.87 ns, hold 0.030 ns, slew violations 0, capacitance violations 0

The step from global route to routed was 0.49 ns on this run (-0.988 to
-1.479 ns), where the fitted figures had read run F's own databases within
0.16 ns: the layer figures now match on average, and what is left is the
difference between one route and another, the clock nets' among it (see
above). The repairs on the extracted parasitics reached -0.256 ns in their
own view (run F's, in the trial above: -0.984 ns), and the fresh global
route of the repaired placement read -0.934 ns.

The ECO's detailed route ended clean (0 violations after its fifteenth
iteration, 39 minutes for the repairs, the global route and the detailed
route together at 12 threads). Its first antenna pass then added diodes,
and the detailed route of their nets stayed at 32 violations from the
eighth to the twentieth iteration and rose to 58 by the twenty-first,
at two minutes an iteration; it was stopped.

Sign-off of the ECO's routed database before its antenna passes
(``eco_routed.odb`` copied to ``final.odb`` of ``build/urx_base_gpre``,
streamed to GDS by ``flow/stream.py``; ``signoff run`` with six jobs, not
recorded)::

   FAIL  routing      6 nets above Metal5 (short jumpers on TopMetal1)
   OPEN  antenna      134 nets (the ECO's antenna passes had not run)
   OPEN  electrical   3 slew pins, worst 1.022 ns at _35714_/B1
   OPEN  slack        setup/func/slow_1p08V_125C: -1.5957 ns,
                      u_cancel2.u_spine.update_plus1[0] to u_cancel2.u_spine.scaled[6];
                      34 of 17884 endpoints miss, by 24.91 ns in all
   FAIL  parasitics   nothing fails under the pending row for tie_249_net
   FAIL  drc          NW.b 3,628 and pSD.b 861: the database was written
                      with its filler cells taken out, as the ECO keeps it
                      between its routes; the antenna passes put them back

Hold passes at every corner (+0.028 ns), and so do clocks, LVS, IR drop, power and
gate-level simulation. Against run F before its ECO (-1.777 ns on 71
endpoints, -45.97 ns in all, 33 slew pins), the ECO halved the failing
endpoints and the total and cut the slew pins to 3, but the worst path
moved by only 0.18 ns, and it is the same update product: an
sg13g2_xor2_1 and an sg13g2_xnor2_1 (the kit's only sizes) driving 72.7
and 73.5 fF at 0.96 and 1.18 ns, and a second sg13g2_xor2_1 on 65.7 fF at
0.91 ns, between cells of one adder in the north-east canceller channel.
Its global route had read -0.934 ns, so on this path the step from global
route to routed was again 0.66 ns.

The six TopMetal1 jumpers came from the ECO session's detailed route: in
that session the global router's layers reach TopMetal1
(``global_route_layers``), and the detailed router used TopMetal1 although
``set_routing_layers`` had been given Metal2 to Metal5 again before it,
where the detailed-route stage, in a session of its own, never did. Naming
the layers in the detailed router's own arguments (commit 4e5ac57) was
refused (DRT-0509: deprecated, use ``set_routing_layers``), and that ECO
run stopped. The ECO's full form now writes the repaired, globally routed
database and routes it in detail, with its antenna passes, in a session of
its own (``flow/eco_route.tcl``, commit 4ad3d9c), as the route stages do.

Run G after the ECO
-------------------

With the ECO's detailed route in a session of its own (commit 4ad3d9c),
``make gds`` in the same clone ran the ECO again from run G's routed
database. Its repairs and global route repeated the figures above
(-0.256 ns in the repairs' own view, -0.934 ns estimated on the fresh
global route); the detailed route ended at no violation, and each of the
three antenna passes added diodes and routed them to no violation. The
flow's own antenna check left one net (``u_history3.u_previous.capture[3]``,
253.56 against 200 on Metal2). No signal wire lies above Metal5.

Whole sign-off run on the final database (``make signoff-revision
REVISION=base SIGNOFF_ARGS="--record -j 12"`` in the clone; sign-off 1.6d)::

   SIGNOFF FAIL urx_base (not signed off): 24 passed; failed: parasitics; open:
   antenna, slack, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record
   antenna: 1 net, u_history3.u_previous.capture[3] on Metal2 at _47744_/A0 (253.56, at most 200)
   parasitics: nothing fails under the pending row urx_base:parasitics:*: remove the row
   slew/func/slow_1p08V_125C: 6 pins over; worst _35716_/C 1.043 ns
   setup/func/slow_1p08V_125C: -1.6692 ns, u_cancel2.u_spine.update_plus1[0]/Q to
      u_cancel2.u_spine.scaled[6]/D; 39 of 17884 endpoints miss, by 26.27 ns in all
   figures: cell_area_um2=1.0347e+06 wire_length_um=4.1667e+06 power_mw=142.99
      setup_slack_ns=-1.6692 hold_slack_ns=0.036204

DRC, LVS, routing, IR drop (0.15% on VSS, 1.83 mV; 0.14% on VDD), power
(143 mW), clocks (clock slew 140.35 ps at typ; port register skew 0.116
ns at the slow corner), hold (+0.036 ns), gate-level simulation,
equivalence, coverage and mutants pass. ``lock`` is not applicable in the
clone, which has no lock folder beside it; the project's copy of the lock
is unchanged. The pending row for ``tie_249_net`` is removed, since that
net's extraction is whole on this database; the other rows now describe
run G. runs/signoff.csv and runs/signoff_timing_base.rst are from this
run.

Against run F before its ECO, setup moved from -1.777 to -1.669 ns, the
failing endpoints from 71 to 39 and the total from -45.97 to -26.27 ns,
slew from 33 pins to 6, antenna from 8 nets to 1. The worst path is the
update product of canceller 2, as on run F. This is the third recorded
attempt at setup (register stages and zone buffers on run E; trees from
the floorplan and repair at global route on run F; the estimate fitted to
extraction and the ECO on extracted parasitics on run G), and the miss
stays in signoff/pending with this figure. What limits it: carry chains
whose sg13g2_xor2_1 and sg13g2_xnor2_1 (the kit's only sizes) drive routed
wires of 60 to 75 fF between cells of one adder, about 0.6 ns more than
the global route estimates on those nets in each route, in canceller
channels of 0.83 density.

The project's own checks on run G's netlists (``make check-xprop
check-xprop-netlist check-scan test-xprop-check test-xprop-check-final
test-scan-check`` in the clone) pass: the four-state runs on the RTL and
the synthesized, scan and final netlists, and the scan shift through all
eight chains (7,699 flip-flops, none off a chain) on the scan and final
netlists; each rejected its bad cases (a cut chain, a flip-flop without
scan enable, missing resets and clears).
