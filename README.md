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

![routed design](runs/layout.png)

The base revision after its ECO stage (run G of runs/closure_base.rst,
flow of commit 4ad3d9c, as judged by the whole sign-off run): two columns of
six SRAMs, the canceller channels between the coefficient SRAMs of each
pair, the history channels in the middle of each column, and the spine
between the columns, with Metal2 to Metal5 and the TopMetal1 supply straps
shown.

## Status

Neither revision is signed off, and release 1.0 has not been declared.

Run G is the first whole rebuild of the base revision by `make gds` from an
empty build folder with the current flow (RTL of commit 9b6bcac; its stages
through the ECO ran at commits d1fd492 to 4ad3d9c, which differ only in the
ECO stage). Its synthesis, placement and clock tree are byte-identical to
run F's. What changed in this pass (runs/estimate_calibration.rst,
runs/closure_base.rst):

- The global-route estimate's layer capacitances are fitted to the
  extraction: the platform's Metal5 figure was 2.5 times under it, and
  long nets were estimated 1.28 times too light. On run F's own databases
  the step from global route to routed fell from 0.98 ns to 0.16 ns, and
  the flow's routed figures equal sign-off's (setup -1.777 ns in both).
- Global route repairs in one round: on both runs with three, the later
  rounds made the worst slack worse, each full reroute moving the clock
  nets as well.
- The ECO stage repairs on the extracted parasitics, removes the old
  antenna diodes and setup repair's buffer chains first, routes the
  repaired placement from a fresh global route, and routes in detail in a
  session of its own.

Run G's whole sign-off run after its ECO (sign-off 1.6d, twelve jobs,
`make signoff-revision` with `--record`; runs/signoff.csv now holds its
figures) read SIGNOFF FAIL with 24 checks passing (DRC, LVS, routing, IR
drop, power, clocks, hold at every corner, function, equivalence,
coverage, mutants, crossings). `parasitics` failed only because its
pending row (a tie net of run F) had nothing left to fail, and that row
is removed; what stays open, each a row of signoff/pending: setup at the
slow corner -1.669 ns on 39 endpoints (-26.27 ns in all; run F before its
ECO: -1.777 ns on 71, -45.97 ns), 6 slew pins (worst 1.043 ns; run F: 33)
and one antenna net (253.56 against 200; run F: 8). The setup miss has
now had three recorded attempts (runs E, F and G) and stays open. The
project's own checks pass on run G's netlists (`make check-xprop
check-xprop-netlist check-scan` and their bad cases: every one of the
7,699 scan flip-flops shifts through its chain on the final netlist, and
the four-state runs pass on the RTL, synthesized, scan and final
netlists). The setup miss's worst paths are the cancellers' update
product and tap update adders, carry chains whose sg13g2_xor2_1 and sg13g2_xnor2_1 cells (the kit's only
sizes) drive routed wires of 60 to 75 fF in the canceller channels.

The step from global route to routed is still 0.5 to 0.66 ns on run G's
worst paths, where the fitted estimate matched run F's own databases
within 0.16 ns: one route against another of the same placement moves the
worst slack by about 0.3 ns, the clock nets' lengths among it.

The final revision (the DFE) is specified, reviewed, implemented and
passes its bench. With the current flow it reaches -2.02 ns after the tree
and its global route leaves 3,664 GCells over capacity (2,444 in the
south-west quarter), where the base leaves none on the same outline: the
cells and SRAMs take 89% of the core after the tree. It has not been
routed in detail, and it does not fit its outline with this netlist.

## Targets and results

The base revision's figures are sign-off's (sign-off 1.6d; extracted
parasitics, 5% OCV, slow corner 1.08 V and 125 C with 1.12 times the
extracted capacitance, fast corner 1.32 V and -40 C with 0.88 times).
Runs B, D, E and F each had a whole sign-off run on their routed
databases before their ECO, and run G (a clean rebuild) one after its ECO,
with `--record`; runs/signoff.csv and the worst path of each mode and
corner with the IR drop (runs/signoff_timing_base.rst) are now run G's.
None ends with SIGNOFF PASS.

| target | specification | run E (before its ECO) | run F (before its ECO) | run G (after its ECO, recorded) |
|---|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup -1.516 ns, 112 endpoints; +1.89 ns at typ, +2.44 ns at fast | setup -1.777 ns, 71 endpoints (-45.97 ns in all); +1.83 ns at typ, +2.43 ns at fast | setup -1.669 ns, 39 endpoints (-26.27 ns in all); see runs/signoff_timing_base.rst for typ and fast |
| ring clock and scan shift | 25 MHz (40 ns) | shift setup +24.31 ns | shift setup +24.55 ns | passes (runs/signoff_timing_base.rst) |
| hold | every corner, both modes | -0.056 ns at fast (8 scan inputs) | +0.039 ns | +0.036 ns, passes at every corner |
| electrical | Liberty's and the SDC's limits | 125 slew pins | 33 slew pins (worst 1.353 ns) | 6 slew pins (worst 1.043 ns); capacitance and fanout pass |
| clock tree | clock slew 150 ps at typ | insertion 2.40 ns, skew 0.91 ns; slew 150.1 ps on 1 pin | registers 2.27 to 2.87 ns routed at slow; clock slew passes | clock slew 140.35 ps at typ, passes; port register skew 0.116 ns at slow |
| throughput | one decision per pair per upstream symbol (32.0625 cycles) | 32.062 cycles | 32.062 cycles | 32.062 cycles |
| ADC sample to decision | 15 cycles at most | 8 cycles | 8 cycles | 8 cycles |
| size | about 31,000 cells (estimate) | 36,533 synthesized (sign-off's count), 49,739 placed | 36,533 synthesized, 1,034,000 um2 of cells (sign-off) | 36,533 synthesized, 1,034,700 um2 of cells (sign-off) |
| utilization | 52% at RTL freeze, near 56% for the final | 62.2% after placement repair | 52.9% synthesized, 68.9% after the tree | as run F up to the tree (byte-identical) |
| routing, DRC, LVS | no violation, no waiver | DRC and LVS clean, 4.62 m of wire; 16 antenna nets | DRC and LVS clean, 4.17 m of wire; 8 antenna nets; one tie net with partial parasitics | DRC, LVS and routing clean, 4.17 m of wire; 1 antenna net (253.56 against 200) |
| power, IR drop | 3% per rail | 146.3 mW, 0.14% | 143 mW, 0.16% (1.89 mV) | 143 mW, 0.15% (1.83 mV on VSS, 1.72 mV on VDD) |
| function | bench on RTL and netlists, coverage, mutants, equivalence | all pass | all pass | all pass |
| verdict | SIGNOFF PASS in both revisions | SIGNOFF FAIL | SIGNOFF OPEN (recorded) | SIGNOFF FAIL only on the stale parasitics row, since removed; open: setup, slew, antenna |

Run E: RTL of commit 9b6bcac, flow of commit 7e9c206. Run F: RTL of commit
9b6bcac, flow of commit 2220c99. Run G: RTL of commit 9b6bcac, flow of
commit 4ad3d9c, from an empty build folder. Runs B and D are in
runs/runs.rst and runs/closure_base.rst.

The die, 2,005.92 x 1,345.68 um, is 2,699,326 um2, within the goal on
`die_area_um2` (at most 2,699,330 um2) in both revisions.

## What was done in this pass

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

Each of the base revision's misses is a row of signoff/pending with its
figure, from run G after its ECO:

- Setup at the slow corner: -1.669 ns on 39 endpoints, after three
  recorded attempts (runs/closure_base.rst). The worst paths are the
  cancellers' update product and tap update adders, carry chains whose
  xor2 and xnor2 cells of size 1 drive routed wires of 60 to 75 fF. The
  ECO's repairs on the extracted parasitics read -0.256 ns in their own
  view, its fresh global route -0.934 ns, and the route -1.669 ns: the
  step from global route to routed on these paths is still 0.5 to 0.7 ns.
  Not yet tried: keeping each update product's cells together, buffering
  the xor outputs ahead of the reroute, routing the clock nets first on
  Metal4 and Metal5, and a register in the update product.
- Slew: 6 pins (worst 1.043 ns), on the same update products.
- Antenna: 1 net (253.56 against 200 on Metal2), left after the ECO's
  three antenna passes.
- Clock: the aim of under 2 ns of insertion and under 0.2 ns of spread at
  the slow corner is not met (about 2.3 ns and 0.28 ns after the tree;
  routed, the spread doubles, as the global router lays the clock nets
  among the signal nets: runs/closure_base.rst).
- Hand-off views: `make handoff check-handoff` built run G's views (GDS,
  LEF abstract, Liberty and SPEF at three corners, netlist, SDC of both
  modes) and read each back; they carry its setup miss (-1.669 ns at the
  slow corner in the read-back) and are not sign-off views.
- The final revision: -2.02 ns after the tree and 3,664 GCells over
  capacity at global route with the current flow; not routed in detail and
  not signed off. Its cells take 16.1% more area than the base's by
  synthesis against about 8%: the four DFEs take about 31,800 um2 each,
  over half of it in their 272 scan flip-flops each, which the specified
  tap and fraction widths need. In separate syntheses of the DFE alone,
  adding the product's two rows before its register, dropping one update
  stage and sharing the taps' next-value select saved about 3,900 um2 a
  pair, with the same results in 400,000 random cycles against the
  present RTL; none of it is applied.
- A ring reset can copy the reset configuration into the core at its
  assertion, depending on the update flag (review case D14); the interface
  now says so.
- The four-state check runs on the base's RTL and netlists only.
- IR drop is judged with every TopMetal1 pin shape as an ideal supply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make gds` | the flow by stages into `build/urx_base/`, up to the ECO stage and the GDS of the final database |
| `make ... REVISION=final` | the same for the final revision into `build/urx_final/` |
| `make signoff` | every stage of both revisions to GDS, base first, then `signoff run signoff/urx_REVISION.toml` and the project's own checks on each final netlist, and the placement comparison for the final revision (hours, outside CI) |
| `make check-xprop`, `make check-scan` | the four-state run and the scan shift simulation |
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
