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

The base revision after detailed routing (run F of runs/closure_base.rst,
before its ECO stage, as judged by the whole sign-off run): two columns of
six SRAMs, the canceller channels between the coefficient SRAMs of each
pair, the history channels in the middle of each column, and the spine
between the columns, with Metal2 to Metal5 and the TopMetal1 supply straps
shown.

## Status

Neither revision is signed off, and release 1.0 has not been declared. The
base revision's routed database of record is now run F's (the current
flow): a whole sign-off run of it before the ECO, with its figures recorded,
gives 25 passing checks (DRC, LVS, routing, IR drop, power, clocks,
function, equivalence, coverage, mutants, crossings) and SIGNOFF OPEN:
setup misses by 1.777 ns at the slow corner on 71 endpoints, 33 slew pins
and 8 antenna nets are open, and one tie net has partial extracted
parasitics, each a row of signoff/pending. Hold and clock
slew, open on run E, pass. The ECO stage has not been run on it. Run E
(setup -1.516 ns on 112 endpoints, 125 slew pins, hold -0.056 ns, 16
antenna nets) stays in the records.

Since run E the flow builds its clock trees from the floorplan instead of
with the tree builder (registers spread over 0.28 ns at the slow corner with
placement parasitics, against 0.63 ns on run E; runs/clock_tree_own.rst),
repairs at global route in rounds of full reroutes, and mends the hold
endpoints that repair leaves. Run F (runs/closure_base.rst) is the first
run of this flow: its global route stage ends at -0.794 ns (run E's:
-0.765 ns) with no overflow, no slew or capacitance violation and hold at
+0.056 ns. Its worst paths there are still the cancellers' tap update
adders, which synthesis maps as carry chains; the experiments with other mappings
and with prefix trees of kit cells (runs/synthesis_mapping.rst) either
broke the floorplan's utilization bound or made the global route overflow.
Run F routes clean in the detailed router (54 minutes, 4.17 m of wire);
routed, its worst path is the update product, whose weak gates drive
routed wires of 30 to 66 fF that global route estimated about a third
lighter, so the global route's -0.794 ns became -1.777 ns. Run F's
synthesis through the tree stage ran in separate build folders with the
same scripts (its netlist is byte-identical to the flow's), and global and
detailed routing by make; a whole `make signoff` from an empty build folder
has not been run with this flow. The final
revision (the DFE) is specified, reviewed, implemented and passes its
bench; it routes globally in the base outline without overflow, but its
repairs at global route took it to -3.7 ns, and it has not been routed in
detail.

## Targets and results

The base revision's figures are sign-off's (sign-off 1.6d; extracted
parasitics, 5% OCV, slow corner 1.08 V and 125 C with 1.12 times the
extracted capacitance, fast corner 1.32 V and -40 C with 0.88 times). Run B
(RTL of commit 95c49b6, flow of commit 251aefb; runs/routed_base.rst) and run D
(RTL of commit 1b49985, flow of commit 1fddd4b) each had a whole sign-off
run on their routed databases before the ECO, and so did run E (RTL of commit 9b6bcac,
flow of commit 7e9c206) and run F (RTL of commit 9b6bcac, flow of commit
2220c99; runs/closure_base.rst), whose figures runs/signoff.csv now records.
All four end without SIGNOFF PASS. The worst path of each mode and corner
and the IR drop of run F are in runs/signoff_timing_base.rst.

| target | specification | run B | run D | run E | run F |
|---|---|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup -1.672 ns at the slow corner, 309 endpoints | setup -0.966 ns, 54 endpoints (the cancellers' register stages merged by synthesis) | setup -1.516 ns, 112 endpoints; +1.89 ns at typ, +2.44 ns at fast | setup -1.777 ns, 71 endpoints (-45.97 ns in all); +1.83 ns at typ, +2.43 ns at fast |
| ring clock and scan shift | 25 MHz (40 ns) | shift setup +23.38 ns | shift setup +23.57 ns | shift setup +24.31 ns | shift setup +24.55 ns |
| hold | every corner, both modes | -0.047 ns at fast | -0.201 ns at slow, -0.067 ns at fast | +0.044 ns at slow, -0.056 ns at fast (8 scan inputs) | +0.039 ns, passes at every corner |
| electrical | Liberty's and the SDC's limits | 279 slew pins, 4 SRAM outputs over 64 fF, fanout 16 at 4 clock roots | 149 slew pins | 125 slew pins; capacitance and fanout pass | 33 slew pins (worst 1.353 ns); capacitance and fanout pass |
| clock tree | clock slew 150 ps at typ | insertion 2.64 ns, skew 0.97 ns; slew 167.75 ps on 2 pins | insertion 2.43 ns, skew 1.36 ns; slew 192.15 ps on 958 pins | insertion 2.40 ns, skew 0.91 ns; slew 150.1 ps on 1 pin | registers 2.27 to 2.87 ns routed at slow (spread 0.60 ns); clock slew passes |
| throughput | one decision per pair per upstream symbol (32.0625 cycles) | 32.062 cycles | 32.062 cycles | 32.062 cycles | 32.062 cycles |
| ADC sample to decision | 15 cycles at most | 8 cycles | 8 cycles (8 in the final revision's bench too) | 8 cycles | 8 cycles |
| size | about 31,000 cells (estimate) | 36,514 synthesized, 48,303 placed | 36,457 synthesized, 49,286 placed, 1,021,803 um2 of cells | 36,533 synthesized (sign-off's count), 49,739 placed, 1,035,206 um2 of cells | 36,533 synthesized (sign-off's count), 49,635 after the tree, 1,034,000 um2 of cells (sign-off) |
| utilization | 52% at RTL freeze, near 56% for the final | 52.0% at the floorplan | 62.3% after placement repair (final revision: 70.2%) | 62.2% after placement repair (82.7% by sign-off) | 52.9% synthesized, 68.9% after the tree |
| routing, DRC, LVS | no violation, no waiver | clean; 1 antenna net | clean, 4.67 m of wire; 1 antenna net (255.5 against 200) | DRC and LVS clean, 4.62 m of wire; 16 antenna nets (worst 431.2) | DRC and LVS clean, 4.17 m of wire; 8 antenna nets (worst 369.1); one tie net with partial parasitics |
| power, IR drop | 3% per rail | 141.8 mW, 0.14% | 140.1 mW (clock 27.7 mW), 0.19% (2.26 mV) | 146.3 mW (clock 33.3 mW), 0.14% (1.66 mV) | 143 mW, 0.16% (1.89 mV) |
| function | bench on RTL and netlists, coverage, mutants, equivalence | all pass | all pass (lines 99.5%, branches 98.9%, mutants 90%) | all pass | all pass |
| verdict | SIGNOFF PASS in both revisions | SIGNOFF OPEN | SIGNOFF FAIL: antenna, slack, clocks and electrical open, `record` failed on run B's recorded figures | SIGNOFF FAIL: antenna, slack, clocks and electrical open, `record` failed on the void pending row | SIGNOFF OPEN with the pending rows of run F (recorded): antenna, parasitics, slack and electrical open |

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
figure:

- Setup at the slow corner: -1.777 ns on 71 endpoints on run F before the
  ECO (run E: -1.516 ns on 112). The worst paths are the cancellers'
  update product and tap update, whose adders synthesis maps as carry
  chains, on weak gates driving routed wires that global route estimates
  too light (about 1 ns between global route and routed). Run F's routed
  clock spreads the registers over 0.60 ns at the slow corner (0.28 ns
  after the tree). The ECO stage has not been run on run F.
- Slew: 33 pins on run F (worst 1.353 ns), against 125 on run E; global
  route's own estimate left none.
- Antenna: 8 nets on run F (worst 369.1 against 200 on Metal3), left by the
  detailed-route stage's own antenna pass; the ECO stage repeats it.
- Parasitics: `tie_249_net` (eight SRAM BIST and data inputs tied low) has
  a partial extracted network on run F while LVS passes; not yet read.
- Hold and clock slew, open on run E, pass on run F.
- The ECO stage has not yet written a database of run E: its full reroute
  went 57,153, 34,160 and 31,710 violations over its first three iterations
  at up to 28 minutes each and was stopped. Its guides come from a global
  route started incrementally on the routed database; a fresh global route
  after the repairs is the next form.
- Global route predicted -0.765 ns where the routed database read -1.516 ns
  on run E, and -0.794 ns against -1.777 ns on run F, against the aim of
  0.15 ns. On run F's worst path the extracted nets are 1.2 to 2 times the
  global route's estimate (runs/closure_base.rst); the estimate's layer
  values are not yet corrected.
- The clock trees miss the aim of under 2 ns of insertion (about 2.3 ns at
  the slow corner) and, at the slow corner, of 0.2 ns of spread (0.28 ns on
  run F after the tree; 0.22 ns at typ). Three tree-internal clock pins are
  over 150 ps at typ on run F, and none of this has been measured routed.
- The final revision: after the tree -0.419 ns, at global route -1.156 ns
  before and -3.722 ns after its repairs (a history stream path whose cells
  drive 0.2 pF each); not routed in detail and not signed off. Its cells
  take 16.1% more area than the base's by synthesis against about 8%: the
  four DFEs take about 31,800 um2 each, over half of it in their 272 scan
  flip-flops each, which the specified tap and fraction widths need. In
  separate syntheses of the DFE alone, adding the product's two rows
  before its register, dropping one update stage and sharing the taps'
  next-value select saved about 3,900 um2 a pair, with the same results in
  400,000 random cycles against the present RTL; none of it is applied.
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
