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

![placed design](runs/layout.png)

The base revision after detailed placement (commit 95c49b6): two columns of
six SRAMs, the canceller channels between the coefficient SRAMs of each pair,
the history channels in the middle of each column, and the spine between the
columns. Metal5 straps run over the SRAMs and the spine only, and TopMetal1
straps are the supply pins.

## Targets and results

Figures from the run of commit 95c49b6 in a fresh clone (`make ci`, then
`make place`), recorded in runs/runs.rst, unless the row names another run.
Timing is at the slow corner (1.08 V, 125 C) in `func`, with 5% OCV, 200 ps
setup uncertainty, ideal clocks and placement parasitics, so it is not a
sign-off figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 140 MHz (7.142 ns) | WNS +0.124 ns, TNS 0 after detailed placement | 95c49b6 placement |
| core clock after the clock tree | 140 MHz | WNS +0.050 ns, TNS 0, hold +0.022 ns (placement parasitics) | RTL f2f2d0c with the channel placement, runs/global_route_channels.rst |
| ring clock | 25 MHz | 18.6 ns of slack or more on the ring output ports | 95c49b6 placement |
| hold | slow and fast corner | +0.022 ns after repair at both corners, placement parasitics | RTL f2f2d0c, runs/global_route_channels.rst |
| throughput | one decision per pair per upstream symbol (32.0625 cycles) | 32.062 cycles mean, worst pair | bench `workload`, 95c49b6 |
| ADC sample to decision | 15 cycles at most | 8 cycles | bench `workload`, 95c49b6 |
| size | about 31,000 cells (estimate) | 36,514 after synthesis, 44,046 placed with 748 ties | 95c49b6, runs/sizing.rst |
| utilization | 52% of core less SRAMs, by the plan's formula | 52.0% at the floorplan, 52.4% after global placement, 60.8% after repair | 95c49b6 (52.6% after global placement in the CI run of 3e2bf75) |
| sign-off's utilisation_pct | (counts SRAMs) | 77.9% on the detailed-placed database | signoff --only placement, 95c49b6 |
| outline | 3:2 rectangle | core 1,990.56 x 1,330.56 um, die 2,005.92 x 1,345.68 um | 95c49b6 floorplan |
| pins | transmit and ring west, ADC south, decisions east | held by the floorplan check | make ci |
| channel density (R4) | similar in every channel and the spine | cancellers 0.61, histories 0.39, spine 0.53 after global placement by region | CI run of 3e2bf75 (0.51, 0.63, 0.56 without regions at 95c49b6) |
| SRAM clock advance (R8) | about 0.8 ns early at the slow corner | 0.67 to 0.85 ns | older RTL, runs/clock_tree.rst |
| scan | full scan, 8 chains, chain 7 on ring_clk | 7 chains of 1,015 or 1,016 flops on clk, 369 on ring_clk | 95c49b6 placement |
| routing | Metal1 to Metal5, power on Metal5 and TopMetal1 | not routed: global route overflow 872 after 50 iterations | RTL f2f2d0c, runs/global_route_channels.rst |
| static IR drop | 3% per rail | not run | |
| SIGNOFF PASS | both revisions | not reached | |

## Status

Closed: the specification and review table, the reference model and the
bench (seven runs, all passing, with mutants and coverage under `signoff` in
CI), the full RTL of the base revision with `CANCEL_MULTS` = 3, the
constraints of both modes, and the flow through detailed placement with scan
stitching and a clock tree. Placed timing meets the period before and after
the clock tree, and the four-state and scan shift checks pass on the stitched
netlist (`make check-xprop-netlist check-scan`, runs/scan_chain_ends.rst).

Open, and so the design is not signed off:

- Global routing does not converge. Placing each channel's logic by region
  and letting the global router see TopMetal1 (without which it gives Metal5
  over an SRAM no capacity) took the overflow from 10,571 to 872, most of it
  still over the SRAMs beside the history channels, where spine loads of the
  history capture registers sit up to 230 um from the channel mouth. There is
  no routed database, GDS, ECO, whole sign-off run, power, IR drop, DRC or
  LVS result yet.
- The timing after the clock tree is from the flow's own report with
  placement parasitics, not from extracted parasitics.
- The cell count is well above the 31,000-cell estimate (runs/sizing.rst).
- The final revision with the DFE has not been started. Its registers are
  reserved in the map and its slot is in the receive pipeline.

The design is one flat level, so there is no separate flat timing run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, ties, global placement, scan, repair and detailed placement in `build/urx_base/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/urx_base.toml` and the project's own checks (hours, outside CI) |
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
