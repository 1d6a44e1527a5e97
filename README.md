# Jeanel-URX

Jeanel-URX is the four-pair upstream receiver and decimating echo canceller of
an HDBaseT-class extender transmitter. On each pair it cancels the echo of the
transmitter's own downstream PAM16 symbols from the upstream ADC samples with
an LMS-adapted polyphase canceller (eight coefficient sets), equalizes the
residual with an 8-tap adaptive FFE and slices it into PAM16 decisions. It
runs on one 140 MHz core clock in IHP SG13G2 with twelve two-port 256x32 SRAMs,
and is configured over a byte-wide register ring on a 25 MHz clock. This
repository holds the base revision; the final revision adds a 4-tap DFE per
pair in the same outline.

![routed design](runs/layout.png)

The base revision after detailed routing (run B of runs/routed_base.rst):
two columns of six SRAMs, the canceller channels between the coefficient
SRAMs of each pair, the history channels in the middle of each column, and
the spine between the columns, with Metal2 to Metal5 and the TopMetal1
supply straps shown.

## Targets and results

Figures from the whole `signoff run signoff/urx_base.toml` (sign-off 1.6d)
of run B's routed database before the ECO stage (runs/routed_base.rst): RTL
of commit 95c49b6, flow of commit 251aefb (the flow of later commits places
and routes the same way; they change the ECO stage and fix the outline),
configuration of commit add8e70.
Timing is sign-off's: extracted parasitics, 5% OCV, slow corner 1.08 V and
125 C with 1.12 times the extracted capacitance, fast corner 1.32 V and
-40 C, in `func` and `shift`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | setup WNS -1.672 ns at the slow corner, 309 of 15,702 endpoints, TNS -76.95 ns; +1.80 ns at typ, +2.40 ns at fast | sign-off, routed before the ECO |
| ring clock and scan shift | 25 MHz (40 ns) | shift setup +23.38 ns at the slow corner | sign-off |
| hold | every corner, both modes | -0.047 ns at the fast corner on 3 scan inputs, -0.023 ns at typ, -0.010 ns at slow | sign-off |
| throughput | one decision per pair per upstream symbol (32.0625 cycles) | 32.062 cycles mean, every pair | bench `workload` in sign-off |
| ADC sample to decision | 15 cycles at most | 8 cycles | bench `workload` in sign-off |
| size | about 31,000 cells (estimate) | 36,514 after synthesis, 48,303 placed with 749 ties, the tree and repairs | sign-off (runs/sizing.rst) |
| utilization | 52% of the core less the SRAMs, by the plan's formula | 52.0% at the floorplan, 52.6% after global placement, 66.9% after global-route repair | scripts/utilization.tcl, run B |
| sign-off's utilisation_pct | (counts the SRAMs) | 81.3% routed | sign-off |
| outline | 3:2 rectangle | core 1,990.56 x 1,330.56 um, die 2,005.92 x 1,345.68 um | floorplan, sign-off |
| channel density (R4) | no channel or spine far from the rest | canceller channels 0.67, history channels 0.26 (sized for their wires), spine 0.53 after global placement; 0.83, 0.37, 0.68 after repair | scripts/utilization.tcl, run B |
| SRAM clock advance (R8) | about 0.8 ns early at the slow corner | 0.73 to 0.84 ns (mean 0.80) after the tree | scripts/clock_report.tcl, run B |
| clock tree | Liberty's limits, ports near the mean arrival | insertion 2.64 ns, skew 0.97 ns at the slow corner; port registers within 0.30 ns of the mean; slew 167.75 ps at typ on 2 pins against 150 ps | sign-off |
| electrical | Liberty's and the SDC's limits | 279 pins over the 1 ns slew limit at the slow corner; 4 SRAM outputs over 64 fF; 4 clock buffers with fanout 16 against 8 | sign-off |
| routing | Metal1 to Metal5, power on Metal5 and TopMetal1 | no overflow, no router violation, 4.50 m of wire; 1 net over the antenna ratio (221.5 against 200) | sign-off |
| DRC and LVS | the kit's decks, no waiver | DRC clean (density not checked by sign-off), LVS clean with the SRAMs as black boxes | sign-off |
| power | at the workload | 141.8 mW (SRAMs 67.7, clock 22.9) | sign-off, workload activity |
| static IR drop | 3% per rail | 0.14% on VDD, 0.12% on VSS, fed over the 27 TopMetal1 pin shapes of each rail | sign-off |
| function | bench on RTL and netlists, coverage, mutants, equivalence | all pass: lines 99.5%, branches 98.9%, mutants 90% | sign-off |
| SIGNOFF PASS | both revisions | SIGNOFF OPEN: antenna, slack, clocks and electrical fail, each in signoff/pending | sign-off, with `--record` (runs/signoff.csv) |

The design is one flat level, so there is no separate flat timing to run.

## Status

RTL freeze: the base revision's RTL is frozen at commit 95c49b6. Later RTL
changes need a reason from a report, the review or a failing test. Its
outline, set by the plan's 52% utilization of the synthesized netlist:

| item | value |
|---|---|
| standard-cell area of the synthesized netlist | 776,423 um2 (36,514 cells) |
| SRAM area | 1,155,200 um2 (12 x 702.83 x 136.97 um) |
| core | 1,990.56 x 1,330.56 um (352 rows) |
| die | 2,005.92 x 1,345.68 um |
| utilization by the plan's formula (cells over the core less the SRAMs) | 0.520 at the floorplan, 0.526 after global placement |
| sign-off's utilisation_pct (counts the SRAMs) | 81.3 on the routed database |

Closed: the specification and review table, the reference model and the
bench (seven runs, with mutants and coverage under `signoff` in CI), the full
RTL of the base revision with `CANCEL_MULTS` = 3, the constraints of both
modes, and the flow from synthesis to GDS with scan stitching, a clock tree,
global and detailed routing and an ECO stage. The base revision routes with
no violation, and its GDS passes sign-off's DRC and LVS. The project's scan
shift simulation (every chain of 1,015 or 1,016 flip-flops on clk and 369 on
ring_clk) and four-state check pass on its routed netlist, and reject their
bad cases.

Open, and so the design is not signed off (each miss is a row of
signoff/pending with its figure):

- Setup at the slow corner misses by 1.67 ns, on broadcasts from the spine
  into the canceller channels (`pass_set` to `u_cancelN.read_word`) that run
  on weak repair buffers; 279 pins also break the 1 ns slew limit there.
- Four SRAM outputs exceed their 64 fF pin limit, the root buffers of the
  receive units' gated `residual_clock` trees drive 16 leaves against a
  fanout limit of 8, two register clock pins see 168 ps of slew at typ
  against 150, and one net breaks the antenna ratio.
- Hold misses by up to 47 ps on three scan inputs at the fast corner.
- The ECO stage has not given a database yet. Its repairs cleared setup,
  hold and slew in its own view (with margins for sign-off's RC) and its full
  reroute reached no violation, but the antenna pass after it aborted in
  repair_antennas (runs/routed_base.rst). So the whole sign-off run read the
  routed database before the ECO, not make's `final.odb`.
- The IR drop is judged with every TopMetal1 pin shape as an ideal supply;
  the chip's TopMetal2 feed is not modelled.
- The cell count is well above the 31,000-cell estimate (runs/sizing.rst).
- The final revision with the DFE has not been started. Its registers are
  reserved in the map and its slot is in the receive pipeline.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, ties, global placement, scan, repair and detailed placement in `build/urx_base/` |
| `make cts`, `make route` | on to the clock tree, then global and detailed routing with antenna repair and fill |
| `make gds` | extraction, the ECO stage and the GDS of the final database (`final.odb`, `final.gds`) |
| `make signoff` | every stage to GDS, then `signoff run signoff/urx_base.toml` and the project's own checks on the final netlist (hours, outside CI) |
| `make check-xprop`, `make check-scan` | the four-state run and the scan shift simulation |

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
- `runs/`: the runs table and a record of each run that decided something.
