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

Neither revision is signed off at the present RTL (commit 5edb35e), and
release 1.0 has not been declared. Against the base signed off by run I,
the RTL mends four faults in both revisions: a departure one edge before a
pass start now stops the pass, an estimate is used only under the lock
that predicted its pass, the core's answer is kept out of the core reset,
and the request fields and the copied configuration registers out of the
ring reset. The base now also forms the slicer error in three parts, as the
final revision did, since that path was the base's worst at global route;
an RTL assertion checks at every decision that the value is the one through
the slicer's level. The bench has a test of each fault that fails on the
RTL before the mend; bench, coverage and mutants pass in both revisions,
and CI passed at commit cec7b0c.

Layout of the present RTL (runs/closure_base.rst and
runs/closure_final.rst):

- Final revision, run V (its netlist is byte-identical at commit 5edb35e):
  the detailed route's first pass is clean, and the flow's extraction of
  it reads -0.152 ns at the slow corner on two endpoints (the core
  answer's read data), hold -0.046 ns and 36 slew pins, before the
  antenna route and the ECO stage; the FFE tap update that failed run R's
  sign-off meets there (+0.02 ns). The detailed-route stage is now that
  one pass, since the ECO stage routes every net again with its own
  antenna diodes, and the ECO stage was started on it: its repair met
  setup and hold on the extracted wires (+0.108 ns), and its full reroute
  was still running when this was written.
- Base revision, run W: -0.678 ns at global route after its repair round,
  on receive unit 2's FFE tap update (0.2 ns of clock skew against it);
  the slicer error is gone from the worst paths. Its detailed route stood
  at five violations (two Metal2 shorts in receive unit 2) from its
  fifteenth iteration on, and was stopped in its twentieth to give the
  machine to the final revision's ECO stage.

Earlier RTL: the base revision at commit f89d9a0 was signed off by run I
(SIGNOFF PASS, sign-off 1.6d, runs/signoff.csv recorded from it), and the
final revision's best, run R (RTL of commit 4abf712), failed sign-off on
setup (-0.232 ns, the receive units' FFE tap update), four slew pins and
record; signoff/pending holds those three rows. The table below and the
pictures are of those runs.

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

- The four RTL faults above mended in both revisions, with a bench test of
  each (the departure at and one edge before a pass start, the relock after
  an early sample, a core reset at each cycle of the ring's capture of an
  answer, a ring reset at each cycle of the core's capture of a request and
  of a configuration copy), and the bench's model of a ring reset brought
  to the new behaviour (doc/verification.rst). Sign-off's crossing reasons
  and the plan's crossing text describe the kept-out registers.
- The interface and plan now state the forwarding edge, frames cut short,
  the collision window, RING_STATUS against a colliding frame, DELAY as an
  unsigned number, ADDRESS while the core is in reset, the coefficient
  access after the last pass, the configuration copy after a core reset,
  the core's first edge out of reset, the FFE update edges against a tap
  write, the update flag at a ring reset and the departure at a pass start.
- The base's slicer error formed in three parts as the final revision's
  (review case C4), with an RTL assertion against the form through the
  slicer's level, which a changed constant makes fail (doc/verification.rst).
- Both revisions laid out again from an empty build folder on the mended
  RTL (runs S and T, then U to W, in runs/closure_base.rst and
  runs/closure_final.rst); the placement comparison of the final revision
  with the base passes on them (same die and core, 12 SRAMs, 133 pins), and
  the pin order is unchanged.

Earlier passes are in the run records (runs/) and the commit history.

## Open

- Sign-off of both revisions at the present RTL: each revision's layout
  through the ECO stage, then a whole sign-off run, the project's own
  checks and the hand-off views. The base's FFE tap update (-0.678 ns at
  run W's global route) is not yet seen routed. The final revision's area
  (13% over the base's at synthesis, where the plan allows about 8%) is
  open as before.
- Detailed routing is the longest step: each revision's first pass took
  over two hours at seven or eight threads beside the other (runs V and
  W).
- Mutants: sign-off's mutation check passes in both revisions with one
  survivor in each, `u_ring.frame_addressed` inverted in the register
  write's quiet time, which changes nothing that the interface specifies
  (doc/verification.rst, Surviving mutants).
- The bench's tests of a ring reset at the core's capture of a request
  take the request as launched at the ring edge after the frame's last
  byte, which the interface does not state, and the final revision's bench
  runs took 48.5 s together on a busy machine, over the 40 s that sign-off
  asks for (doc/verification.rst).
- Clock: the aim of under 2 ns of insertion and under 0.2 ns of spread at
  the slow corner is not met (register arrivals average about 2.3 ns at
  the slow corner after the tree, 2.21 to 2.60 ns on run I).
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
