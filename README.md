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

The base revision after detailed routing (run D of runs/closure_base.rst,
before its ECO stage): two columns of six SRAMs, the canceller channels
between the coefficient SRAMs of each pair, the history channels in the
middle of each column, and the spine between the columns, with Metal2 to
Metal5 and the TopMetal1 supply straps shown.

## Status

Neither revision is signed off. The base revision routes without violation,
and 25 of sign-off's checks pass on run D's routed database (DRC, LVS, IR
drop, power, function, equivalence, crossings, routing), but setup and hold
at the slow corner, slew, clock slew and one antenna net are open, and the
ECO stage that should close them leaves Metal2 shorts in its routing. The final revision
(the DFE) is specified, reviewed, implemented and passes its bench, and is
placed in the base outline, but its first placement missed setup by about 4 ns in the DFE after the
clock tree and it has not been routed. Release 1.0 has not been declared.

## Targets and results

The base revision's figures are sign-off's (sign-off 1.6d; extracted
parasitics, 5% OCV, slow corner 1.08 V and 125 C with 1.12 times the
extracted capacitance, fast corner 1.32 V and -40 C with 0.88 times). Two
whole sign-off runs are quoted, each on a routed database before its ECO
stage: run B (RTL of commit 95c49b6, flow of commit 251aefb;
runs/routed_base.rst, recorded in runs/signoff.csv) and run D (RTL of commit
1b49985, flow of commit 1fddd4b, configuration of commit aa53017;
runs/closure_base.rst). Both end without SIGNOFF PASS.

| target | specification | run B | run D |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup -1.672 ns at the slow corner, 309 endpoints | setup -0.966 ns at the slow corner, 54 endpoints (the cancellers' register stages merged by synthesis, kept apart since commit a8e0ffb); +2.05 ns at typ, +2.40 ns at fast |
| ring clock and scan shift | 25 MHz (40 ns) | shift setup +23.38 ns | shift setup +23.57 ns |
| hold | every corner, both modes | -0.047 ns at the fast corner | -0.201 ns at the slow corner (history write registers), -0.067 ns at fast |
| electrical | Liberty's and the SDC's limits | 279 slew pins, 4 SRAM outputs over 64 fF, fanout 16 at 4 clock roots | 149 slew pins; capacitance and fanout pass |
| clock tree | clock slew 150 ps at typ | insertion 2.64 ns, skew 0.97 ns; slew 167.75 ps on 2 pins | insertion 2.43 ns, skew 1.36 ns; slew 192.15 ps on 958 pins (cloned clock gates) |
| throughput | one decision per pair per upstream symbol (32.0625 cycles) | 32.062 cycles | 32.062 cycles |
| ADC sample to decision | 15 cycles at most | 8 cycles | 8 cycles (8 in the final revision's bench too) |
| size | about 31,000 cells (estimate) | 36,514 synthesized, 48,303 placed | 36,457 synthesized, 49,286 placed, 1,021,803 um2 of cells |
| utilization | 52% at RTL freeze, near 56% for the final | 52.0% at the floorplan | 62.3% after placement repair (final revision: 70.2%) |
| routing, DRC, LVS | no violation, no waiver | clean; 1 antenna net | clean, 4.67 m of wire; 1 antenna net (255.5 against 200) |
| power, IR drop | 3% per rail | 141.8 mW, 0.14% | 140.1 mW (clock 27.7 mW), 0.19% (2.26 mV) |
| function | bench on RTL and netlists, coverage, mutants, equivalence | all pass | all pass (lines 99.5%, branches 98.9%, mutants 90%) |
| verdict | SIGNOFF PASS in both revisions | SIGNOFF OPEN | SIGNOFF FAIL: antenna, slack, clocks and electrical open (pending), and `record` failed because runs/signoff.csv holds run B's figures (a pending row was added for it after the run) |

The die, 2,005.92 x 1,345.68 um, is 2,699,326 um2, within the goal on
`die_area_um2` (at most 2,699,330 um2) in both revisions.

## What was done in this pass

- The flow's parasitics now equal sign-off's: on run B's routed database its
  own timing reads sign-off's -1.672 ns and -0.047 ns exactly (it read -1.028
  and -0.058 before), since sign-off scales the extracted capacitance by 1.12
  at the slow corner and 0.88 at the fast one (runs/closure_base.rst).
- The pass schedule reaches each canceller through the canceller's own
  register stage (review case C1), and the FFE adapts with the correct sign
  (C2, found by the DFE plan's review, with a bench phase that fails on the
  old sign).
- The clock gates are cloned per cluster of registers and the tree is built
  on the clock ports' nets: no root delay chain, no fanout violation, and
  40,885 um2 of clock cells against 72,717, but a wider spread and clock slew
  misses at typ.
- SRAM read-data pins with far loads get a buffer at the pin; the four
  capacitance misses are gone.
- The ECO stage repairs on sign-off's parasitics and routes only what
  changed; its first-form failure (87,370 violations) is explained, but its
  rounds stop at 64 to 75 Metal2 shorts.
- The final revision: DFE specification with its review (D1 to D14), RTL,
  model and five DFE runs, make targets for both revisions, the placement
  comparison, the pin-order table (doc/pin_order.rst), hand-off views with a
  read-back check (`make handoff`, `make check-handoff`), and
  doc/integration.rst.

## Open

Each of the base revision's misses is a row of signoff/pending with its
figure:

- Setup at the slow corner (run D: the merged register stage, fixed in
  synthesis but not laid out again), hold at the slow corner on the history
  write registers, 149 slew pins, clock slew at typ on the cloned gates, and
  one antenna net.
- The ECO stage's routing rounds leave Metal2 shorts at pin columns; until it
  gives a clean database, `make signoff` judges a database with shorts.
- The clock structure misses the aim of under 2 ns of insertion and 0.2 ns of
  spread; the trunk along the spine has not been built.
- The flow's own timing of run D's routed database read -1.498 ns at the
  cloned gates' enable pins where sign-off read -0.966 ns; not explained yet.
- The final revision's first placement missed setup by 4.0 ns in the DFE
  after the tree. The DFE now stores its product as carry-save rows and
  pipelines its update (commit after 8ad5875): on a placement of that RTL
  through the tree the DFE's worst path is -0.011 ns and the design's -1.46 ns,
  on paths outside the DFE that were -0.61 ns in the first placement; not
  explained, and not routed or signed off. Its cells take 16.1% more area than
  the base's (918,034 against 790,401 um2 by synthesis at commit a8e0ffb's flow) against about 8%.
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
