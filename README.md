# Jeanel-URX

Jeanel-URX is the four-pair upstream receiver and decimating echo canceller of
an HDBaseT-class extender transmitter. On each pair it cancels the echo of the
transmitter's own downstream PAM16 symbols from the upstream ADC samples with
an LMS-adapted polyphase canceller (eight coefficient sets), equalizes the
residual with an 8-tap adaptive FFE and slices it into PAM16 decisions. It
runs on one 140 MHz core clock in IHP SG13G2 with twelve two-port 256x32 SRAMs,
and is configured over a byte-wide register ring on a 25 MHz clock. The
repository holds both revisions: the base, and the final revision, which
adds a 4-tap decision-feedback equalizer per pair in the same outline
(preprocessor name `URX_FINAL`).

![final revision, routed](runs/layout_final.png)

The final revision as run R left it (the ECO stage's final database, flow
of commit 9a045b8, the one that sign-off judged; not signed off; written by
scripts/layout_image.tcl): the same outline, SRAM places and pins as the
base. The base revision's picture after its ECO stage is runs/layout.png.

The base revision's picture (runs/layout.png) is run I's (runs/closure_base.rst, a
clean rebuild at commit f89d9a0, as judged by its whole sign-off run): two
columns of six SRAMs, the canceller channels between the coefficient SRAMs
of each pair, the history channels in the middle of each column, and the
spine between the columns, with Metal2 to Metal5 and the TopMetal1 supply
straps shown.

## Status

The base revision is signed off: run I, `make gds` in a fresh clone at
commit f89d9a0 with an empty build folder, then `make signoff-revision
REVISION=base SIGNOFF_ARGS="--record -j 12"`, read SIGNOFF PASS (sign-off
1.6d, 28 checks passed; lock, frozen, rebuilt, levels, faults and record
not applicable in the clone). signoff/pending holds no urx_base row, and
runs/signoff.csv is recorded from that run. The project's own checks pass
on its netlists (four-state runs on the RTL and the synthesized, scan and
final netlists; scan shift through all eight chains, 7,699 flip-flops, on
the scan and final netlists; each rejects its bad cases).

What closed it (runs/closure_base.rst, runs H and I):

- The cancellers' estimate datapath (Booth digits, adder tree, accumulator,
  estimate registers) is placed in the spine at its channel's mouth, as the
  plan places it (commit b31cd49): the canceller channels fell from 0.68 to
  0.50 density after global placement, and global route from -0.988 to
  -0.260 ns; routed, -0.008 ns.
- The ECO stage repairs on the extracted parasitics and then, where the
  fresh global route's estimate breaks a slew, capacitance or fanout limit,
  repairs again on that route, with unchanged cells locked and only the
  changed nets routed again; its antenna passes run up to five (commit
  f89d9a0).

The final revision is not signed off, and release 1.0 has not been
declared. Its DFE is specified, reviewed, implemented and passes its bench.
Run R (runs/closure_final.rst) built it from an empty build folder on a
fresh machine through the ECO stage and the new incremental ECO stage in
about three and a half hours, and sign-off's whole run judged its final
database: SIGNOFF FAIL, 28 checks passed, failed slack, electrical and record. It fails on two checks: setup -0.232 ns at
the slow corner on 59 of 20,046 endpoints (total -4.718 ns; the receive
units' FFE tap update, 27 gates from the step register to the tap
register, whose clock comes about 0.3 ns earlier behind a clone of its
clock gate), and four pins at 1.068 ns of slew against 1 ns at the slow
corner. Hold (+0.046 ns at fast), clocks, frozen placement, DRC, LVS,
antenna, routing, IR drop, power, and the function checks (bench,
coverage, mutants, gate simulation, equivalence) pass. The flow's own
extraction reads the same setup figure as sign-off, to the picosecond.

What run R tried (commits 9a045b8 and e5cc5cb): setup and hold repair on
the ECO's fresh global route as well as on the extracted wires, which
cleared hold and slew at the estimate but strung buffer chains on the
paths it could not mend (-0.419 to -0.417 ns, total -25 to -57 ns); and an
incremental ECO stage on the routed database, which keeps every untouched
wire: it took the chains out and repaired the routed database to +0.053
ns with 22 cells, but the detailed router left 17 violations on the 457
nets that it routed again, so the stage kept the ECO's database, as it is
written to. Useful skew (a later clock on registers short at their inputs
whose launched paths have room) is part of that stage and took the global
route's estimate from -0.417 to -0.078 ns in a trial; on the routed
database the repair alone reached the margin.

On run R's final database the project's own checks pass (`make
check-xprop-netlist check-scan check-compare REVISION=final`, after the
incremental stage's last make run left that database in place): the
four-state runs on the scan and final netlists, scan shift through all
eight chains (8,599 flip-flops) on both, and the comparison of its placed
database with the base's (same die and core, 12 SRAMs, 133 pins). Its
hand-off views were built and read back (`make handoff check-handoff
REVISION=final`): setup -0.232 ns at slow and hold +0.046 ns at fast in
the read-back's own timing of the Liberty and SPEF views, as in sign-off;
they are views of a database that is not signed off.

Since run R, the incremental stage routes clean, each detailed route in a
session of its own, but its repair reads the nets it changes without
their new wire, and its cycles have not yet improved on run R's database
(first cycle: no slew pin over, setup -0.275 ns, hold -0.016 ns; the
second stopped in the router); runs/closure_final.rst, "The incremental
stage after run R".

Run P (commit 5fd3d9a), judged on its layout and timing groups, missed
setup by 0.261 ns on three slicer-error endpoints (since restructured,
commit 4abf712) and slew on five pins. On run P's final database the
hand-off views were built and read back, and the project's four-state
runs (scan and routed netlists) and scan shift through all eight chains
(8,599 flip-flops) pass.

Earlier runs of the final revision: run N was routed clean only in 3 h 53
min, with setup -3.342 ns at its detailed-route checkpoint; run O cloned
the clock gates at global placement, which took global route from -2.737
to -0.415 ns and detailed routing to ten iterations, and read -0.157 ns
at its checkpoint. Run N's hand-off views were built and read back, and
the project's four-state run and scan shift pass on its routed netlist.

## Targets and results

The base revision's figures are sign-off's (sign-off 1.6d; extracted
parasitics, 5% OCV, slow corner 1.08 V and 125 C with 1.12 times the
extracted capacitance, fast corner 1.32 V and -40 C with 0.88 times), from
whole sign-off runs with `--record`. runs/signoff.csv and the worst path of
each mode and corner with the IR drop (runs/signoff_timing_base.rst) are
run I's.

| target | specification | base: run I (clean rebuild, after its ECO, sign-off, recorded) | final: run R, the ECO stage's final database (whole sign-off run, not recorded) |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup +0.101 ns at the slow corner, passes at every corner | setup -0.232 ns at the slow corner on 59 of 20,046 endpoints (the receive units' FFE tap update); +1.972 ns at typ |
| ring clock and scan shift | 25 MHz (40 ns) | passes (shift setup +24.80 ns at slow) | passes (shift setup +25.00 ns at slow) |
| hold | every corner, both modes | +0.030 ns (fast corner), passes at every corner | +0.046 ns (fast corner), passes at every corner |
| electrical | Liberty's and the SDC's limits | passes | 4 pins over the slew limit at slow (1.068 ns), none at typ |
| clock tree | clock slew 150 ps at typ | passes | passes (worst clock slew 149.75 ps); port registers within 0.110 ns of their mean at slow |
| throughput | one decision per pair per upstream symbol (32.0625 cycles) | 32.062 cycles | 32.062 cycles |
| ADC sample to decision | 15 cycles at most | 8 cycles | 8 cycles |
| size | about 31,000 cells (estimate) | 36,533 synthesized, 1,037,900 um2 of cells | 42,302 synthesized (sign-off's count), 1,172,300 um2 of cells |
| utilization | 52% at RTL freeze, near 56% for the final | 0.534 after global placement (runs/closure_base.rst, run H) | 0.605 after global placement, 0.707 after detailed placement (run N) |
| routing, DRC, LVS | no violation, no waiver | DRC, LVS, routing and antenna clean; 4.04 m of wire | DRC, LVS, routing and antenna pass; 4.75 m of wire |
| power, IR drop | 3% per rail | 143.4 mW; IR drop in runs/signoff_timing_base.rst | 146.3 mW; IR drop 0.194% (VDD) and 0.103% (VSS), static with ideal TopMetal1 feeds |
| function | bench on RTL and netlists, coverage, mutants, equivalence | all pass (mutants with five survivors, listed under Open) | bench, coverage, equivalence, gate simulation and mutants pass (two survivors, equivalent, under Open) |
| verdict | SIGNOFF PASS in both revisions | SIGNOFF PASS | SIGNOFF FAIL on slack, electrical and record (28 checks pass); with those three in signoff/pending, SIGNOFF OPEN |

Run I: RTL of commit 9b6bcac, flow of commit f89d9a0, from an empty build
folder. Run R: RTL of commit 4abf712, flow of commit 9a045b8 through the
ECO stage and e5cc5cb for the incremental ECO stage (whose cycle was not
kept), from an empty build folder, judged by a whole run of sign-off 1.6d
(SIGNOFF FAIL); with the pending rows for its three failed checks, a run
of those checks reads them OPEN (the whole run was not repeated). Records in runs/closure_base.rst and
runs/closure_final.rst; every run is in runs/runs.rst.

The die, 2,005.92 x 1,345.68 um, is 2,699,326 um2, within the goal on
`die_area_um2` (at most 2,699,330 um2) in both revisions.

## What was done in this pass

- The incremental ECO stage of the final revision was taken through make
  runs on run R's ECO database (runs/closure_final.rst, "The incremental
  stage after run R"). Its last short, between a net routed again and one
  kept as a fixed wire, cleared only in a router session that had not run
  the global router, so each of its detailed routes now runs in a session
  of its own; antenna diodes stay off their nets while it repairs, since
  the flow's timing counts them in a net's fanout and sign-off's does
  not; and each later cycle repairs the one before on its extracted wires.
  Its first cycle then routed clean with no slew pin over but setup at
  -0.275 ns (the repair can't see the wire of the nets it changes), and
  its second stopped in the router (DRT-1010) on tie-net wires. Run R's
  ECO database still stands as the final revision's best; nothing new was
  signed off.

Before, in the same pass:

- The final revision went through the whole flow again from an empty build
  folder (run R) and through a whole sign-off run for the first time since
  run O: DRC, LVS, antenna, frozen placement, clocks, IR drop, power and
  every function check pass; setup (-0.232 ns, 59 endpoints), slew (four
  pins) and record fail, and stand in signoff/pending.
- The ECO stage of the final revision also repairs setup and hold on its
  fresh global route (`ECO_GLOBAL_REPAIR`, commit 9a045b8), and a new
  incremental ECO stage (flow/eco_incremental.tcl, commit e5cc5cb) repairs
  the ECO's routed database on its extracted wires, with useful skew where
  setup repair stops, and routes only the changed nets and their
  neighbours. On run R its route left 17 violations, so the ECO's
  database stands.

- The final revision went through the whole flow with its ECO stage for
  the first time (run P, from an empty build folder): antenna clean, and
  sign-off of its layout and timing groups fails only on three setup
  endpoints and five slew pins (runs/closure_final.rst).
- The slicer's error in the final revision is formed in three parts
  selected by the range of y, since the former chain of 22 gates ended on
  a three-input NAND that no larger kit cell replaces (commit 4abf712).
- The ECO stage's slew margin is set per revision, 25% in the final
  revision, where the full reroute had raised five pins by 14 to 50% over
  the fresh global route's estimate (commit 7a2c418).
- Both surviving mutants were traced to their effect at the pins and found
  to change nothing that the interface specifies (doc/verification.rst).

Earlier in this pass:

- The final revision clones its clock gates at global placement
  (`CLONE_GATES_AT`), where run N's tree stage had added 61,000 um2 of
  clones into a full spine and moved 1,487 cells more than 50 um, some into
  the canceller channels' mouths: run O reads -0.415 ns at global route
  against -2.737 ns, and hold -0.011 against -0.186 ns (runs/closure_final.rst).
- The final revision has its first routed database and whole sign-off run
  (run N, SIGNOFF FAIL, above), its first hand-off views, and the project's
  checks on its routed netlist. The detailed-route stage writes a checkpoint
  before its antenna repair.
- Looked at and not kept: an incremental last repair round at global route
  (run N5, -3.091 ns), grouping tie cells by place (21 ties would change),
  and other logic-mapping scripts for the receive unit (within 0.25 ns of
  the flow's on its worst paths with no wires).

Before this pass:

- The final revision's estimate is completed around its register in two
  halves of 14 and 13 bits (review case C3), where 20-bit carry chains on
  both sides had been the worst paths: after the tree the final revision
  went from -0.297 ns (run L) to +0.002 ns (run N), with the bench,
  coverage and mutants unchanged and the base's netlist byte for byte the
  same.
- Hold mending reads every endpoint before it inserts a cell, in the final
  revision, where run M had stopped on an OpenSTA assertion; run N2 ran
  through it.
- Runs N and N2 compare the channel and mouth placements of the estimate
  registers with the split sum: the channel is the better by 0.5 ns after
  the tree, and at global route in overflow (none against 94 GCells),
  total slack and slew, though the mouth's worst slack after the reroute
  is less bad (-1.829 against -2.737 ns; runs/closure_final.rst).

Earlier:

- The bench catches four of run I's five surviving mutants in both
  revisions and two that the final revision's draw added, and CI runs
  the bench, coverage and mutation checks of the final revision too.
- The DFE has fewer registers and shorter paths at the same arithmetic,
  compared cycle by cycle with the former unit in lockstep simulations of
  5 million cycles, and the final revision places in the base outline with
  the estimate datapath in the canceller channels (runs J to L of
  runs/closure_final.rst).
- The clock trees of `clk` and `ring_clk` are built from the floorplan
  (`flow/clock_tree.tcl`): leaf drivers beside their registers, balanced
  halvings with at most eight loads a buffer, repeaters on the trunk and the
  top levels, one chain of repeaters to each SRAM pair's clock buffer, and
  leaf drivers trimmed to the register mean. On one placement the register
  spread at the slow corner went from 0.762 ns with the tree builder to
  0.255 ns, and clock pins over 150 ps at typ from 98 to 6
  (runs/clock_tree_own.rst). Insertion stays about 2.3 ns.
- Global route repairs in rounds, each followed by a full reroute, until the
  routes leave nothing to repair (three at most), and mends with delay cells
  the hold endpoints that `repair_timing` leaves. Each route may leave up to
  `GLOBAL_ROUTE_OVERFLOW` GCells over capacity for the detailed router.
- Synthesis: the worst paths are adders that ABC maps as carry chains. A
  delay-oriented mapping and prefix trees of kit cells each gained slack
  but broke the floorplan's utilization bound or made global routing
  overflow, so the flow keeps the area-oriented mapping, with a delay target
  of 4.5 ns (runs/synthesis_mapping.rst).
- Earlier in this pass: the cancellers' pass register stages kept apart by
  synthesis, clock gates of at most four registers, the flow's parasitics
  matched to sign-off's, broadcasts buffered by zone, the ECO stage's full
  reroute, the corner-scaled parasitics, the register stage of the pass
  schedule (review case C1), the FFE sign (C2), SRAM output buffers, the
  DFE with its review (D1 to D14), make targets for both revisions, the
  placement comparison, the pin-order table (doc/pin_order.rst), the
  hand-off views with their read-back check and doc/integration.rst.

## Open

- Mutants: sign-off's mutation check passes in both revisions. Of run I's
  five survivors, three are now caught by sharper bench checks (the update
  flag counted exactly across ring resets, pass windows either side of the
  estimate boundary after a core reset, idle f1 to f7 rewrites), and the
  negative saturation bound by comparing all 32 bits of coefficient words,
  since the interface now says what a pass leaves in bits that hold no tap.
  The two that still survive change nothing that the interface specifies
  (doc/verification.rst, Surviving mutants). `u_ring.frame_addressed`
  inverted in the register write delays the answer to a copy request by up
  to 23 ring cycles, which the interface's bound (a copy within 8 ring
  cycles of `core_ready` rising in the ring domain) still allows. In the
  final revision, `pending_data[14]` cleared on a refused access is never
  read, since a refused access cannot meet a pending write.
- Clock: the aim of under 2 ns of insertion and under 0.2 ns of spread at
  the slow corner is not met (register arrivals average about 2.3 ns at
  the slow corner after the tree, 2.21 to 2.60 ns on run I).
- Hand-off views of run I (`make handoff check-handoff` in its clone) built
  and read back: setup +0.101 ns at slow, hold +0.030 ns at fast in the
  read-back's own timing of the Liberty and SPEF views. The final
  revision's were built and read back from run R's final database, which
  is not signed off (setup -0.232 ns at slow, hold +0.046 ns at fast in the
  read-back, as in sign-off).
- The final revision is not signed off (signoff/pending holds its three
  rows). Run R's final database misses setup by 0.232 ns on 59 endpoints
  (the receive units' FFE tap update) and the slew limit on four pins
  (1.068 ns); the record check fails, as no run of the final revision has
  passed to be recorded. The ECO stage's full reroute moves slack and slew
  on nets that it did not repair, and the incremental ECO stage that keeps
  the untouched wires has not yet improved on it (its route now runs
  clean, but its repair can't see the new wires; runs/closure_final.rst);
  the ECO stage's antenna
  passes took five rounds and about an hour (runs/closure_final.rst). Its
  cells take 13% more area than the base's by synthesis (42,401 cells,
  895,400 um2) where the plan allows about 8%.
- A ring reset can copy the reset configuration into the core at its
  assertion, depending on the update flag (review case D14); the interface
  now says so.
- The four-state check runs on the final revision's RTL in CI and passed
  on its synthesized netlist (run N); its scan and routed netlists have not
  been run.
- IR drop is judged with every TopMetal1 pin shape as an ideal supply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off's lock, design, bench, coverage and mutants checks of both revisions, the flow through global placement with the floorplan check, `signoff run --early` on the placed database, and the four-state run on the base's RTL and synthesized netlist and on the final revision's RTL |
| `make place`, `make cts`, `make route`, `make gds` | the flow by stages into `build/urx_base/`, up to the ECO stage and the GDS of the final database |
| `make ... REVISION=final` | the same for the final revision into `build/urx_final/` |
| `make signoff` | every stage of both revisions to GDS, base first, then `signoff run signoff/urx_REVISION.toml` and the project's own checks on each final netlist, and the placement comparison for the final revision (hours, outside CI) |
| `make check-xprop`, `make check-scan` | the four-state run and the scan shift simulation (`REVISION=final` for the final revision; `make check-xprop-rtl-final` runs its RTL alone) |
| `make check-compare REVISION=final`, `make test-compare-check` | the final revision's SRAMs, outline and pins against the base's placement, and the check's bad cases |
| `make pin-order` | doc/pin_order.rst from the base's placed database |
| `make handoff`, `make check-handoff`, `make test-handoff-check` | GDS, LEF abstract, Liberty and SPEF at three corners, netlist and SDC of each mode into `$(BUILD)/handoff/`, their read-back, and its bad cases |

The test command is `make ci`; `.ci/run` installs what it needs and calls it.

Tools needed, as installed on the build machine: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off. `build/` may be a
link to a folder elsewhere; every result rebuilds from the committed files.

## Documents

- `doc/plan.rst`: the specification, with the schedule, the arithmetic, the
  receive pipeline, clocking and the derived sizes.
- `doc/interface.rst`: ports, ring frames, the register map, resets and the
  outcome wherever requests meet.
- `doc/floorplan.rst`: outline, columns and channels, pin order and power grid.
- `doc/design_review.rst`: the review cases and the test or run that covers
  each.
- `doc/verification.rst`: the testbench runs and the project's own checks.
- `doc/integration.rst`: what chip integration needs, and what is not signed off.
- `doc/pin_order.rst`: every pin's edge, layer and position (generated).
- `runs/`: the runs table and a record of each run that decided something.
