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

The final revision as run V left it (the ECO stage's final database, RTL of
commit 5edb35e, signed off; written by scripts/layout_image.tcl): the same
outline, SRAM places and pins as the base. The base revision's picture
(runs/layout.png) is run I's (runs/closure_base.rst, a clean rebuild at
commit f89d9a0 on the RTL of commit 9b6bcac, as judged by its whole
sign-off run): two columns of six SRAMs, the canceller channels between the
coefficient SRAMs of each pair, the history channels in the middle of each
column, and the spine between the columns, with Metal2 to Metal5 and the
TopMetal1 supply straps shown.

## Status

The final revision is signed off at the present RTL (commit 5edb35e): run
V, SIGNOFF PASS in a whole run of sign-off 1.6d, recorded in
runs/signoff.csv (runs/closure_final.rst, "Whole sign-off run"). Its setup
slack at the slow corner is +0.001 ns, on receive unit 1's FFE tap update:
met, with no margin beyond sign-off's own.

The base revision is not signed off at the present RTL. Run I signed off
the base at commit f89d9a0; since then the RTL mends four faults in both
revisions (a departure one edge before a pass start stops the pass, an
estimate is used only under the lock that predicted its pass, the core's
answer is kept out of the core reset, and the request fields and the
copied configuration registers out of the ring reset), and the base forms
the slicer error in three parts as the final revision does, with an RTL
assertion against the form through the slicer's level. Run X lays the base
out on the present RTL: its detailed route is clean and reads -0.518 ns
extracted by the flow, its ECO stage's full reroute -0.711 ns, all of it on
u_receive2's FFE tap update (a ripple carry spread over 130 um in a region
86% full, launched late from clock_delay branches and captured early behind
clock gates). The incremental ECO now moves those clocks: run Y took the
flow's extraction to +0.080 ns, but its whole sign-off run failed, with 243
nets left without wires by the incremental route, one net over the antenna
ratio and nine slew pins (runs/closure_base.rst, "Runs Y and Z"). Run Z
repeats it with checks for each of those faults; it had not ended when
this pass closed, so the base is not signed off at the present RTL.
Release 1.0 has
not been declared.

## Targets and results

Figures are sign-off's (sign-off 1.6d; extracted parasitics, 5% OCV, slow
corner 1.08 V and 125 C with 1.12 times the extracted capacitance, fast
corner 1.32 V and -40 C with 0.88 times), from whole sign-off runs with
`--record`. runs/signoff.csv holds both runs' figures; the worst path of
each mode and corner with the IR drop is in runs/signoff_timing_base.rst
(run I) and runs/signoff_timing_final.rst (run V).

| target | specification | base: run I (RTL of commit 9b6bcac, before the present RTL) | final: run V (present RTL) |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup +0.101 ns at the slow corner, passes at every corner | setup +0.001 ns at the slow corner (receive unit 1's FFE tap update), passes at every corner; +1.925 ns at typ |
| ring clock and scan shift | 25 MHz (40 ns) | passes (shift setup +24.80 ns at slow) | passes (shift setup +24.87 ns at slow) |
| hold | every corner, both modes | +0.030 ns (fast corner), passes at every corner | +0.066 ns (fast corner), passes at every corner |
| electrical | Liberty's and the SDC's limits | passes | passes (worst slew 0.960 ns against 1 ns at slow) |
| clock tree | clock slew 150 ps at typ | passes | passes (worst clock slew 135.3 ps); port registers within 0.161 ns of their mean (2.504 ns) at slow |
| throughput | one decision per pair per upstream symbol (32.0625 cycles) | 32.062 cycles | 32.062 cycles |
| ADC sample to decision | 15 cycles at most | 8 cycles | 8 cycles |
| size | about 31,000 cells (estimate) | 36,533 synthesized, 1,037,900 um2 of cells | 42,508 synthesized (sign-off's count), 1,177,500 um2 of cells |
| utilization | 52% at RTL freeze, near 56% for the final | 0.534 after global placement (runs/closure_base.rst, run H) | 0.605 after global placement, 0.707 after detailed placement (run N) |
| routing, DRC, LVS | no violation, no waiver | DRC, LVS, routing and antenna clean; 4.04 m of wire | DRC, LVS, routing and antenna clean; 4.78 m of wire |
| power, IR drop | 3% per rail | 143.4 mW; IR drop in runs/signoff_timing_base.rst | 148.1 mW; IR drop 0.23% (VDD) and 0.15% (VSS), static with ideal TopMetal1 feeds |
| function | bench on RTL and netlists, coverage, mutants, equivalence | all pass (mutants with five survivors) | bench, coverage, equivalence, gate simulation and mutants pass (one survivor, under Open) |
| verdict | SIGNOFF PASS in both revisions | SIGNOFF PASS | SIGNOFF PASS |

Run I: RTL of commit 9b6bcac, flow of commit f89d9a0, from an empty build
folder. Run V: RTL of commit d6a4632, whose final netlist is byte-identical
at commit 5edb35e; from an empty build folder through global route; its
detailed route's first pass was written by that stage before it lost its
antenna pass, and its ECO stage ran with the flow of commit 2d967d1. Records in
runs/closure_base.rst and runs/closure_final.rst; every run is in
runs/runs.rst.

The die, 2,005.92 x 1,345.68 um, is 2,699,326 um2, within the goal on
`die_area_um2` (at most 2,699,330 um2) in both revisions.

## What was done in this pass

- The incremental ECO stage moves the clocks of failing paths instead of
  adding a useful-skew cell per register: launching registers lose the
  clock_delay buffer in front of their leaf or move up to the leaf's input
  net, and the clock gates of failing capture registers get a slower cell
  in front of them from a ladder of equal-footprint delay cells. On the
  base (run Y) that took the flow's extraction from -0.711 to +0.080 ns.
- Sign-off of run Y found what the stage had not checked: 243 nets without
  wires after its route sessions, an antenna fault on a long net that it
  had routed again, and slew on buffers that repair had sized without
  wires. The stage now routes and counts nets without wires after every
  detailed route, keeps a cycle only without antenna violations and open
  nets, and sizes new buffers to the span of their pins (commits ed2c462,
  4f64461).
- One incremental cycle by default, since the route sessions nest.

Earlier passes are in the run records (runs/) and the commit history.

## Open

- Base revision at the present RTL: not signed off. Run X's ECO stage
  stands at -0.711 ns in the flow's extraction; run Y's incremental cycle
  met setup (+0.080 ns) but failed sign-off with 243 open nets, one antenna
  net and nine slew pins; run Z, with the stage's new checks, had not ended
  when this pass closed (runs/closure_base.rst, "Runs Y and Z"). Then a
  whole sign-off run, the project's own checks and hand-off views.
- The incremental route sessions run the router with every unchanged net's
  guides taken away, and some nets come out of it without wires (243 in
  run Y, 134 after run Z's first round); the stage now routes them in
  further rounds, but why the router drops them was not found. 115 of run
  Z's 134 carry an antenna diode, which the stage takes off its net during
  repair and puts back; a scratch route of five such nets after the same
  steps dropped none.
- The incremental ECO's route sessions each start the next and wait for
  it, so memory grows by about 4 GB a session; on run X the kernel ended
  one at ten sessions (47 GB), in the third cycle. The stage now runs one
  cycle by default.
- The antenna passes put a diode where the legalizer finds room: on run
  Y's net534 that was 95 um or more from the gate, in rows with no free
  three-site gap, and the fault stayed.
- The incremental ECO stage copies the ECO stage's database to its own
  output when it starts, so a run stopped inside it leaves an output that
  make takes for finished; that copy must be deleted by hand before the
  stage runs again (done for run X).
- The final revision meets setup at the slow corner by 0.7 ps; any change
  to its netlist or layout needs the ECO again.
- The ECO's antenna passes read the repair's return as "diodes added"
  where the router's check found no violation, so run V's passes 4 and 5
  routed for nothing (about 15 minutes).
- The final revision's area (13% over the base's at synthesis, where the
  plan allows about 8%) is open as before.
- Detailed routing is the longest step: a first pass takes about 2 to 3
  hours at five to eight threads beside another run, the ECO's full
  reroute about as long again with its antenna passes.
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
  slow corner on run V).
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
