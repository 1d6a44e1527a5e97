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

The final revision as run AE left it (the incremental ECO stage's final
database, RTL of commit 5edb35e, flow of commit 3e70e3f, signed off;
written by scripts/layout_image.tcl): the same
outline, SRAM places and pins as the base. The base revision's picture
(runs/layout.png) is run I's (runs/closure_base.rst, a clean rebuild at
commit f89d9a0 on the RTL of commit 9b6bcac, as judged by its whole
sign-off run): two columns of six SRAMs, the canceller channels between the
coefficient SRAMs of each pair, the history channels in the middle of each
column, and the spine between the columns, with Metal2 to Metal5 and the
TopMetal1 supply straps shown.

## Status

The final revision is signed off at the present RTL (commit 5edb35e) with
the present flow: run AE, `make signoff-revision REVISION=final` with the
flow of commit 3e70e3f, SIGNOFF PASS in a whole run of sign-off 1.6d,
recorded in runs/signoff.csv (runs/closure_final.rst, "Run AE"). Its setup
slack at the slow corner is +0.048 ns (into receive unit 1's history
registers from the ADC valid input register) and its hold slack at the
fast corner +0.064 ns. Run AE went on from the ECO stage's database of run AC, which
`make` built from an empty build folder; its antenna stage and incremental
ECO ran in runs AD and AE. Run V (flow of commit 2d967d1) signed off the
same RTL before; the hand-off views are still run V's.

The base revision is not signed off at the present RTL. Run AD,
`make signoff-revision REVISION=base` on run AB's build folder (built by
`make` from an empty folder) with the flow of commit 98accfd, finished
with SIGNOFF FAIL: setup -0.094 ns at the slow corner (21 endpoints, -0.763
ns in all, on receive unit 2's FFE tap update) and 7 pins over the slew
limit (worst 1.114 ns against 1 ns); DRC, LVS, routing, antenna, hold
(+0.050 ns), IR, power and the function checks passed. Its incremental ECO
cycle had repaired both in its own view, but its antenna passes left two
nets over the antenna ratio, so the cycle was not kept and the antenna
stage's database was signed off as it was (runs/closure_base.rst, "Run
AD"). With commit 3e70e3f the base's incremental ECO stage runs again; that
run (run AE of the base, at the lowest priority beside the final
revision's) put a buffer at three slew drivers, one of them run AD's worst
pin's, read +0.006 ns with no slew pin in its own view after repair,
routed its 1,389 nets clean, and was stopped at landing in its first
antenna pass, whose first round had gone as run AD's (25 violations, 37
nets without wires). Its last signed-off
layout is run I (RTL of commit 9b6bcac, flow of commit f89d9a0), and that
layout still has the four faults that the present RTL mends in both
revisions: a core reset just after the core has answered a ring access
gives status OK with data 0; after an early sample and an immediate
relock, place 1 of the new lock is decided with the old pass's estimate; a
ring reset at the core's capture of a request or of a configuration copy
can leave a mix of launched and cleared bits; and a departure one edge
before a pass start does not stop the pass. Run I's layout is therefore no
hand-off for the present RTL. Release 1.0 has not been declared.

## Targets and results

Figures are sign-off's (sign-off 1.6d; extracted parasitics, 5% OCV, slow
corner 1.08 V and 125 C with 1.12 times the extracted capacitance, fast
corner 1.32 V and -40 C with 0.88 times), from whole sign-off runs with
`--record`. runs/signoff.csv holds both runs' figures; the worst path of
each mode and corner with the IR drop is in runs/signoff_timing_base.rst
(run I) and runs/signoff_timing_final.rst (run AE).

| target | specification | base: run I (RTL of commit 9b6bcac, before the present RTL) | final: run AE (present RTL and flow) |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup +0.101 ns at the slow corner, passes at every corner | setup +0.048 ns at the slow corner (ADC valid input register to receive unit 1's history registers), passes at every corner; +1.910 ns at typ |
| ring clock and scan shift | 25 MHz (40 ns) | passes (shift setup +24.80 ns at slow) | passes (shift setup +24.81 ns at slow) |
| hold | every corner, both modes | +0.030 ns (fast corner), passes at every corner | +0.064 ns (fast corner), passes at every corner |
| electrical | Liberty's and the SDC's limits | passes | passes (worst slew 0.924 ns against 1 ns at slow) |
| clock tree | clock slew 150 ps at typ | passes | passes (worst clock slew 129.2 ps); port registers within 0.151 ns of their mean (2.503 ns) at slow |
| throughput | one decision per pair per upstream symbol (32.0625 cycles) | 32.062 cycles | 32.062 cycles |
| ADC sample to decision | 15 cycles at most | 8 cycles | 8 cycles |
| size | about 31,000 cells (estimate) | 36,533 synthesized, 1,037,900 um2 of cells | 42,508 synthesized (sign-off's count), 1,177,200 um2 of cells |
| utilization | 52% at RTL freeze, near 56% for the final | 0.534 after global placement (runs/closure_base.rst, run H) | 0.605 after global placement, 0.707 after detailed placement (run N) |
| routing, DRC, LVS | no violation, no waiver | DRC, LVS, routing and antenna clean; 4.04 m of wire | DRC, LVS, routing and antenna clean; 4.78 m of wire |
| power, IR drop | 3% per rail | 143.4 mW; IR drop in runs/signoff_timing_base.rst | 148.1 mW; IR drop 0.23% (VDD) and 0.15% (VSS), static with ideal TopMetal1 feeds |
| function | bench on RTL and netlists, coverage, mutants, equivalence | all pass (mutants with five survivors) | bench, coverage, equivalence, gate simulation and mutants pass (one survivor, under Open) |
| verdict | SIGNOFF PASS in both revisions | SIGNOFF PASS | SIGNOFF PASS |

Run I: RTL of commit 9b6bcac, flow of commit f89d9a0, from an empty build
folder. Run AE: RTL of commit 5edb35e; `make` from an empty build folder
through the ECO stage with the flow of commit 16c52fa (run AC), then the
antenna stage (run AD, flow of commit 98accfd, whose stage scripts are
16c52fa's), then the incremental ECO stage and sign-off with the flow of
commit 3e70e3f; every stage's stamp matches commit 3e70e3f. The final
revision routes from its global route stage and takes the ECO's full form
(`CLOCK_SKEW_MARGIN` and `ECO_ROUTE` are set by revision). Records in
runs/closure_base.rst and runs/closure_final.rst; every run is in
runs/runs.rst.

The die, 2,005.92 x 1,345.68 um, is 2,699,326 um2, within the goal on
`die_area_um2` (at most 2,699,330 um2) in both revisions.

## Open

- Base revision at the present RTL: not signed off (see Status; run AD's
  misses: setup -0.094 ns at the slow corner, 21 endpoints, -0.763 ns in
  all; 7 pins over the slew limit, worst 1.114 ns against 1 ns). Then its
  whole sign-off run, the project's own checks, the hand-off views and the
  final revision's placement comparison against it.
- `make signoff` has not been seen to run through from an empty build
  folder in one go with the present flow. The final revision's signed-off
  database came from a folder that `make` built from empty in three runs
  (AC, AD, AE, each started again where the one before stopped), and the
  base's from run AB's folder in run AD. From an empty folder the base
  takes about six hours to its sign-off run and the final revision about
  seven, with sign-off's own run of 40 to 70 minutes after each.
- The global router's incremental mode takes the wires of every net that
  it saw change, even where the net's pins end as they were (shown on run
  AA's routed database). The ECO stages route every net left without a
  wire after that mode, and fail where one is left at their end; run AB's
  ECO found 42 such nets and routed them.
- Within one session the global router's antenna repair takes the wires
  of nets that that session's incremental global route, or its own pass
  before, changed, and where such a net has no guides no route makes it
  again (commit 16c52fa gives the scratch case). The antenna stage
  therefore runs in a session of its own with every net's guides in place;
  run AB's second pass still took the wires of 156 nets for 15 diodes,
  and its route made them all again. The incremental ECO's route sessions
  run the repair after a route in the same session and route only the
  nets whose pins it changed, with every other net's wires fixed: on the
  base's run AD the repair took the wires of 37, 38 and 24 nets in its
  three passes, and the first pass's rounds stood at 25 and 30 violations
  before a third was clean; after three passes two nets were still over
  the antenna ratio, so the cycle was not kept. The check at the end of
  each cycle keeps a cycle only with no net without a wire and none over
  the antenna ratio. A scratch route of run AD's database in a new session
  with every net's guides in place, as the antenna stage routes, was clean
  in four iterations; the route sessions do not work that way yet.
- The clock skew stage repairs in a second session, since every repair
  after its clock steps in the same session stopped with EST-0104, and
  right after the steps the estimate's worst slack read -22.2 ns where no
  path was under -0.23 ns; that figure's source was not found. The
  incremental ECO stage read -2.866 ns right after its clock steps on run
  AB, and +0.070 ns after setup repair of 47 cells; that reading is not
  explained either.
- In the ECO's incremental form setup repair swaps no pins (pin swaps
  stopped the session with GRT-0703), and buffer chains stay.
- The incremental ECO's route sessions each start the next and wait for
  it, so memory grows by about 4 GB a session; on run X the kernel ended
  one at ten sessions (47 GB), in the third cycle. The stage now runs one
  cycle by default.
- The antenna passes put a diode where the legalizer finds room: on run
  Y's net534 that was 95 um or more from the gate, in rows with no free
  three-site gap, and the fault stayed.
- The incremental ECO stage copies the antenna stage's database to its own
  output when it starts, so a run stopped inside it leaves an output that
  make takes for finished; that copy must be deleted by hand before the
  stage runs again (done for run X).
- The final revision meets setup at the slow corner by 0.048 ns (run
  AE); any change to its netlist or layout needs the ECO again. Its
  hand-off views were built from run V's database, not run AE's, and have
  not been built again.
- In the incremental ECO's repair session, repair_design judges nets by
  wire-load models (EST-0027), so it takes a long net for mended where the
  extracted wires still break the slew limit (run AD, final: a NOR2 over
  356 um, 1.366 ns at sign-off). The stage now puts a buffer at each such
  driver that is not a buffer (commit 3e70e3f: one on run AE of the final,
  three on run AE of the base); a buffer driver over the limit is only
  sized up.
- The final revision's area (13% over the base's at synthesis, where the
  plan allows about 8%) is open as before.
- Detailed routing is the longest step: the base's first pass took 1 hour
  at fourteen threads on run AA (1 h 48 min beside the final revision's
  on run AB), the ECO's full reroute about as long again (the final
  revision's took 2 h 18 min at the lowest priority on run AC), and run
  AB's antenna stage 50 minutes.
- Mutants: sign-off's mutation check passes in both revisions with one
  survivor in each, `u_ring.frame_addressed` inverted in the register
  write's quiet time, which changes nothing that the interface specifies
  (doc/verification.rst, Surviving mutants).
- The bench's tests of a ring reset at the core's capture of a request
  take the request as launched at the ring edge after the frame's last
  byte, which the interface does not state, and the final revision's bench
  runs took 50 s together in run V's sign-off on a busy machine, over the
  40 s that sign-off asks for (doc/verification.rst).
- Clock: the aim of under 2 ns of insertion and under 0.2 ns of spread at
  the slow corner is not met (port registers' clock mean 2.50 ns at the
  slow corner on run AE).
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
