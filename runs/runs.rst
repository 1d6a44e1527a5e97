Runs
====

Each row is one run of the flow on the base revision, or on the final
revision where the row says so. WNS, TNS and hold are at the slow corner
(hold at both corners) in functional mode, from the stage's own report: ideal clocks before the tree, propagated clocks after it, and
placement or global-route parasitics until the routed database is extracted.
Area is the standard-cell area over the core less the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - repair before legalization
     - 41,925 cells
     - detailed placement
     - -1.00
     - -29.09
     - -0.68 (ideal)
     - not routed
     - not routed
     - 0.603
     - placement_repair_order
   * - repair after legalization, no buffering moves
     - 37,836 cells
     - detailed placement
     - -0.825
     - -20.67
     - -0.69 (ideal)
     - not routed
     - not routed
     - 0.606
     - placement_repair_order
   * - repair after legalization, chains removed
     - 37,836 cells
     - detailed placement
     - -0.517
     - -8.17
     - -0.69 (ideal)
     - not routed
     - not routed
     - 0.607
     - placement_repair_order
   * - clock tree, 200 um trunk, clk taps
     - 37,836 cells
     - clock tree
     - -0.932
     - -48.58
     - 0.032
     - not routed
     - not routed
     - 0.675
     - clock_tree
   * - clock tree, gated branches trimmed
     - 37,836 cells
     - clock tree
     - -0.570
     - -12.18
     - 0.003
     - not routed
     - not routed
     - 0.675
     - clock_tree
   * - latest RTL, full flow to the clock tree
     - 37,541 cells
     - clock tree
     - -0.674
     - -11.13
     - 0.032
     - 10,571 (5 iterations, not converged)
     - not routed
     - 0.679
     - global_route_overflow
   * - second placement pass with channel regions
     - 37,541 cells
     - global placement
     - not timed
     - not timed
     - not timed
     - 1,645 against 1,829 (5 iterations, before repair)
     - not routed
     - 0.52
     - global_route_overflow
   * - TopMetal1 above Metal5 in the global router
     - 37,541 cells
     - global placement
     - not timed
     - not timed
     - not timed
     - 1,456 (5 iterations, before repair)
     - not routed
     - 0.52
     - global_route_channels
   * - placement by channel, spine group, mouth buffers
     - 37,541 cells
     - global placement
     - not timed
     - not timed
     - not timed
     - 375 (5 iterations, before repair)
     - not routed
     - 0.525
     - global_route_channels
   * - placement by channel, full flow
     - 37,541 cells
     - clock tree, global route not converged
     - -0.543
     - -17.82
     - 0.009
     - 583 (50 iterations, Metal4 497, not converged)
     - not routed
     - 0.680
     - global_route_channels
   * - RTL of commit f2f2d0c, placement by channel
     - 36,526 cells
     - clock tree, global route not converged
     - 0.050
     - 0.00
     - 0.022
     - 872 (50 iterations, Metal4 775, not converged)
     - not routed
     - 0.679
     - global_route_channels
   * - RTL timing fixes, runs r1 to r6
     - 36,526 cells
     - detailed placement
     - 0.124
     - 0.00
     - -0.688 (ideal)
     - not routed
     - not routed
     - 0.608
     - rtl_timing
   * - commit 95c49b6 from a fresh clone, CI and placement
     - 36,526 cells
     - detailed placement
     - 0.124
     - 0.00
     - -0.688 (ideal)
     - not routed
     - not routed
     - 0.608
     - base_placement
   * - history channels of 22 rows, adjustment 0.1 on Metal4 and Metal5 (trial)
     - 36,526 cells
     - global route trial on the clock-tree database of RTL f2f2d0c
     - not timed
     - not timed
     - not timed
     - 57 (50 iterations, Metal4 53)
     - not routed
     - 0.679
     - global_route_history_channel
   * - run A: history channels of 32 rows, commit f2b6874
     - 36,514 cells
     - detailed routing
     - -0.908 (routed, extracted)
     - -29.40
     - -0.108
     - 0 (50 iterations)
     - 0 after 10 iterations
     - 0.686
     - routed_base
   * - run B: smaller clock buffers, commit 251aefb
     - 36,514 cells
     - detailed routing
     - -1.028 (routed, extracted)
     - -21.18
     - -0.055
     - 0 (50 iterations)
     - 0 after 9 iterations
     - 0.669
     - routed_base
   * - run B, whole sign-off run before the ECO
     - 48,303 placed
     - GDS of the routed database
     - -1.672 (sign-off)
     - -76.95
     - -0.047
     - 0
     - sign-off DRC and LVS clean
     - 0.669 (81.3% by sign-off)
     - routed_base
   * - run B, ECO stage (repairs, full reroute)
     - 338 cells added
     - detailed routing of the ECO; aborted in the antenna pass
     - +0.048 (own view, before rerouting)
     - 0.00
     - +0.050
     - not reported
     - 0 after 9 iterations, then 106 antenna violations
     - not measured
     - routed_base
   * - run C: pass register stage, sign-off's parasitics, cloned clock gates, commit 6e662ce
     - 36,612 cells
     - detailed routing; ECO stopped in its routing rounds
     - -0.337 (global route, repaired)
     - -4.34
     - -0.114
     - 0
     - 0 after the detailed-route stage
     - 0.623 after placement repair
     - closure_base
   * - run D: clock gate clusters within 60 um, commit 1fddd4b
     - 36,469 cells
     - detailed routing; ECO routing rounds leave 64 to 75 shorts
     - -0.966 (sign-off's timing, before the ECO)
     - -13.02
     - -0.201
     - 0
     - 0 after the detailed-route stage
     - 0.623 after placement repair
     - closure_base
   * - run D, whole sign-off run before the ECO
     - 49,286 placed
     - GDS of the routed database
     - -0.966 (sign-off)
     - -13.02
     - -0.201
     - 0
     - sign-off DRC and LVS clean, 1 antenna net
     - 0.623 after placement repair (82.2% by sign-off)
     - closure_base
   * - run E: four pass stages kept, gates of four registers, flow of commit 7e9c206
     - 36,545 cells
     - detailed routing (1 Metal5 short, 16 antenna nets)
     - -1.516 (sign-off's timing, before the ECO; global route -0.765)
     - -61.54
     - -0.056
     - 0
     - 1 short after the detailed-route stage
     - 0.62 after placement repair
     - closure_base
   * - run E, whole sign-off run before the ECO
     - 49,739 placed
     - GDS of the routed database
     - -1.516 (sign-off)
     - -61.54
     - -0.056
     - 0
     - sign-off DRC and LVS clean, 16 antenna nets
     - 0.622 after placement repair (82.7% by sign-off)
     - closure_base
   * - final revision, first placement, commit 26a7702
     - 41,817 cells
     - global route, stopped with congestion
     - -4.00 (after the tree, placement parasitics)
     - -630.18
     - +0.043
     - 308 (56,738 nets)
     - not routed
     - 0.702 after placement repair
     - closure_base
   * - final revision, DFE pipelined (carry-save product, three update stages)
     - 42,916 cells
     - clock tree
     - -1.460 (after the tree, placement parasitics; DFE worst -0.011)
     - -83.80
     - +0.037
     - not routed
     - not routed
     - 0.61 after placement repair
     - closure_base
   * - final revision, broadcasts split by zone, commit 5b7e6b9 (tree of commit 3eae526)
     - 42,916 cells
     - global route; repairs there took it to -3.722
     - -1.156 (global route before its repairs; -0.419 after the tree)
     - -147.24
     - -0.355
     - 0 (6.46 m of wire)
     - not routed
     - not measured
     - closure_base
   * - sv1: delay-oriented mapping, tree builder (commit 5c704df's tree stage)
     - 42,805 cells
     - clock tree
     - -0.149 (after the tree, placement parasitics)
     - -0.29
     - +0.040
     - not routed
     - not routed
     - not measured
     - clock_tree_own
   * - sv1: the same placement, own clock tree (trunk, hub, SRAM chains)
     - 42,805 cells
     - global route, stopped in its first electrical repair after 35 minutes
     - -0.414 (after the tree)
     - -2.73
     - +0.033
     - 13 GCells after 50 iterations
     - not routed
     - not measured
     - clock_tree_own, synthesis_mapping
   * - sv7: delay-oriented mapping, update adders as kit cells
     - 44,349 cells
     - global route, stopped on overflow
     - -0.550 (after the tree)
     - -11.96
     - +0.034
     - 9,627 GCells after 20 iterations
     - not routed
     - 0.560 synthesized
     - synthesis_mapping
   * - sv9: area-oriented mapping, update adders as kit cells in the spine
     - 38,278 cells
     - global route, stopped on overflow
     - -0.107 (after the tree)
     - -0.47
     - +0.041
     - 5,069 GCells (6,337 overflows, 6.49 m)
     - not routed
     - 0.549 at global placement, 0.709 after the tree
     - synthesis_mapping
   * - run F: area-oriented mapping, own clock trees, global route in rounds (commit 2220c99)
     - 36,545 cells, 49,635 after the tree
     - global route
     - -0.794 (global route; -0.474 after the tree)
     - -7.11
     - +0.056
     - 0 (every route of the stage)
     - not routed
     - 0.689 after the tree
     - closure_base
   * - run F, routed, sign-off timing before the ECO
     - 36,545 cells
     - detailed route
     - -1.777 (sign-off)
     - -45.97
     - +0.039
     - 0
     - router: none, 8 antenna nets
     - 0.689 after the tree
     - closure_base
   * - run F, whole sign-off run before the ECO (recorded)
     - 36,533 (sign-off's count)
     - GDS of the routed database
     - -1.777 (sign-off)
     - -45.97
     - +0.039
     - 0
     - sign-off DRC and LVS clean, 8 antenna nets
     - 0.689 after the tree (1,034,000 um2 of cells by sign-off)
     - closure_base
   * - final revision with the current flow (flow of commit 720d52d)
     - 42,916 cells, 57,855 after the tree
     - global route, stopped on overflow
     - -2.020 (after the tree, placement parasitics)
     - -53.62
     - +0.045
     - 3,664 GCells (2,444 in the south-west quarter)
     - not routed
     - cells and SRAMs 89% of the core after the tree
     - closure_base
   * - run G: clean rebuild, fitted global-route estimate, one round (flow of commit d1fd492)
     - 36,545 cells (run F's netlist and tree, byte-identical)
     - global route
     - -0.988 (global route)
     - -31.38
     - -0.011
     - 0
     - not routed
     - 0.689 after the tree
     - closure_base, estimate_calibration
   * - run G, routed (flow's extraction)
     - 36,545 cells
     - detailed route
     - -1.479
     - -26.79
     - -0.013
     - 0
     - router: none, 12 antenna nets
     - 0.689 after the tree
     - closure_base
   * - run G, ECO's full reroute before its antenna passes (sign-off, not recorded)
     - 36,545 cells, 39 cells added by the ECO
     - ECO, detailed route of the repaired placement
     - -1.596 (sign-off; the ECO's own repairs read -0.256, its global route -0.934)
     - -24.91
     - passes
     - 0
     - 6 nets on TopMetal1, 134 antenna nets (before the antenna passes)
     - 0.689 after the tree
     - closure_base
   * - run G after the ECO, whole sign-off run (recorded; flow of commit 4ad3d9c)
     - 36,533 (sign-off's count)
     - GDS of the ECO's final database
     - -1.669 (sign-off)
     - -26.27
     - +0.036
     - 0
     - sign-off DRC, LVS and routing clean, 1 antenna net
     - 0.689 after the tree (1,034,700 um2 of cells by sign-off)
     - closure_base
   * - run H: canceller estimate in the spine, global route, one round (commit b31cd49 on run G's netlist)
     - 36,545 cells (run G's netlist)
     - global route
     - -0.260 (global route; -1.197 as routed before its round)
     - -15.75
     - -0.007
     - 0
     - not routed
     - channels 0.503, spine 0.658 after global placement
     - closure_base
   * - run H, routed (flow's extraction, equal to sign-off's)
     - 36,545 cells
     - detailed route
     - -0.008
     - not read
     - +0.012
     - 0
     - router: none, 8 antenna nets, 11 slew pins
     - as above
     - closure_base
   * - run H after the ECO, whole sign-off run (recorded then; superseded)
     - 36,533 (sign-off's count)
     - GDS of the ECO's final database
     - +0.010 (sign-off)
     - 0
     - +0.034
     - 0
     - sign-off DRC, LVS, routing and antenna clean; 2 slew pins (1.202 ns)
     - 1,037,900 um2 of cells by sign-off
     - closure_base
   * - run I: clean rebuild at commit f89d9a0, whole sign-off run (recorded)
     - 36,533 (sign-off's count)
     - GDS of the ECO's final database
     - +0.101 (sign-off)
     - 0
     - +0.030
     - 0
     - sign-off DRC, LVS, routing and antenna clean; SIGNOFF PASS
     - 1,037,900 um2 of cells by sign-off
     - closure_base
   * - run J: final revision with run I's flow (RTL 9b6bcac, flow f89d9a0)
     - 42,916 cells
     - clock tree, stopped in legalization (142 cells not placed)
     - -2.272 (placement, ideal clocks)
     - -116.87
     - -0.685 (ideal)
     - not routed
     - not routed
     - 0.724 after placement repair, spine 0.955
     - closure_final
   * - run K: smaller DFE (commit 793d99c), estimate datapath in its channel
     - 41,748 cells
     - global route, one round
     - -0.621 (global route)
     - -37.83
     - -0.254
     - 3 GCells
     - not routed
     - spine 0.67 and channels 0.67 after global placement
     - closure_final
   * - run K, detailed routing (stopped after its eighth iteration)
     - 41,748 cells
     - detailed route, not finished
     - as at global route
     - 
     - 
     - 0
     - router: 40,407 after the first pass, 113 after the eighth
     - 4.84 m of wire (base 4.04 m)
     - closure_final
   * - run L: DFE update path shortened (commit bb820b5)
     - 42,396 cells
     - global route, one round
     - -0.873 (global route; -0.297 after the tree)
     - -37.13
     - -0.050
     - 0
     - not routed
     - spine 0.67 and channels 0.67 after global placement
     - closure_final
   * - run M: estimate registers at the channel's mouth (``ESTIMATE_PLACE`` = mouth)
     - 42,396 cells
     - global route, stopped by an OpenSTA assertion in hold mending
     - -0.246 (global route repairs before the reroute; -0.197 after the tree)
     - -8.8
     - +0.043 (after the tree)
     - 4 GCells
     - not routed
     - channels 0.65, spine 0.69 after global placement
     - closure_final
   * - run L, detailed routing (stopped in its second iteration for run N)
     - 42,396 cells
     - detailed route, not finished
     - as at global route
     - 
     - 
     - 0
     - router: 43,297 after the first pass
     - 4.90 m of wire
     - closure_final
   * - run N: estimate sum split at bit 14 (commit 5749ca6)
     - 42,401 cells
     - global route, one round
     - -2.737 (global route after its reroute; -0.664 after its repairs; +0.002 after the tree)
     - -63.16
     - -0.186 (after the tree +0.042)
     - 0
     - not routed
     - 0.605 after global placement, 0.707 after detailed placement
     - closure_final
   * - run N, detailed routing (14 threads; stopped in the route after the antenna diodes)
     - 42,401 cells
     - detailed route: clean after its thirtieth iteration, then the route after 164 antenna diodes
     - as at global route
     - 
     - 
     - 0
     - router: 44,293 after the first pass, 42 after the twenty-second, 0 after the thirtieth; 145 antenna violations, 164 diodes, 791 after five iterations of the route over them (stopped)
     - 4.96 m of wire
     - closure_final
   * - run N2: as run N with ``ESTIMATE_PLACE`` = mouth (commit 3a4d089)
     - 42,401 cells
     - global route, one round
     - -1.829 (global route after its reroute; -0.511 after the tree)
     - -234.52
     - -0.454
     - 94 GCells
     - not routed
     - channels 0.65, spine 0.70 after global placement
     - closure_final
   * - run N3: run N's clock-tree database, global route with 0.65 and 0.5 kept on Metal2 and Metal3
     - 42,401 cells
     - global route, stopped on its overflow bound
     - not timed
     - 
     - 
     - 1,302 GCells (973 on Metal4, 345 on Metal5)
     - not routed
     - as run N
     - closure_final
   * - run N, detailed routing again (commit 40a3728, 10 threads), sign-off on its checkpoint before the antenna repair, no ECO stage
     - 42,389 cells (sign-off's count)
     - detailed route (clean after its thirtieth iteration, 3 h 53 min); sign-off 1.6d, SIGNOFF FAIL
     - -3.342 (sign-off, slow corner, 167 endpoints)
     - -39.72
     - -0.086 (fast), -0.005 (typ)
     - 0
     - sign-off: DRC, LVS and routing pass; 145 antenna violations, 125 slew violations at slow, 2 clock pins at 154 ps at typ
     - 1,172,900 um2 (sign-off), 4.95 m of wire, 149.43 mW
     - closure_final, signoff_timing_final
   * - run N5: run N's clock-tree database with an incremental last repair round at global route (not kept)
     - 42,401 cells
     - global route, one round and the incremental round
     - -3.091 (after the incremental round; -2.737 before it)
     - -123.35
     - -0.325
     - 0
     - not routed
     - as run N
     - closure_final
   * - run O: run N's tie-cell database, clock gates cloned at global placement (commit 1ce5934)
     - 42,401 cells
     - detailed route (clean after ten iterations), before antenna repair
     - -0.415 (global route after its reroute; -1.024 before its repairs; +0.005 after the tree)
     - -13.72
     - -0.011 (after the tree +0.034)
     - 0
     - router: clean after its tenth iteration, 1 h 10 min (run N: thirtieth, 3 h 53 min), 4.66 m of wire; antenna repair not run
     - 1,164,444 um2 after the tree (run N 1,165,933)
     - closure_final
   * - run O, sign-off on its detailed-route checkpoint before the antenna repair, no ECO stage
     - 42,389 cells (sign-off's count)
     - sign-off 1.6d, SIGNOFF FAIL (antenna, slack, electrical, record)
     - -0.157 (sign-off, slow corner, 10 endpoints)
     - -0.505
     - +0.037 (fast)
     - 0
     - sign-off: DRC, LVS and routing pass; 151 antenna violations, 30 slew violations at slow
     - 1,169,300 um2 (sign-off), 4.66 m of wire, 146.93 mW
     - closure_final, signoff_timing_final
   * - run P: final revision from an empty build folder at commit 5fd3d9a, with the ECO stage
     - 42,401 cells
     - ECO stage's final database (detailed route 47 min, antenna route 24 min, ECO 1 h 28 min)
     - -0.261 (sign-off, slow corner, 3 endpoints; flow's extraction -0.30)
     - -0.317
     - +0.030 (fast)
     - 0
     - sign-off without function checks: DRC, LVS, antenna, routing, clocks, IR and power pass; 5 slew violations at slow (1.034 ns)
     - 1,170,752 um2 (sign-off), 4.67 m of wire, 146.96 mW
     - closure_final
   * - run Q: final revision at commit 7a2c418 (slicer error in three parts, ECO slew margin 25%), from an empty build folder
     - 42,314 cells
     - detailed route with its antenna route (first pass clean after 17 iterations); ECO stage's reroute unfinished at this record
     - -1.330 (flow's extraction of the first routed database; -1.248 after the antenna route; ECO repair -0.059; global route -1.108)
     - -12.36
     - +0.003 (fast)
     - 0
     - not judged
     - not measured
     - closure_final
   * - run R: final revision from an empty build folder, flow of commit 9a045b8 (repair at the ECO's global route) and e5cc5cb (incremental ECO stage)
     - 42,314 cells
     - ECO stage's final database (detailed and antenna route 62 min, ECO 2 h 11 min); the incremental ECO's cycle not kept (17 routing violations)
     - -0.232 (sign-off and flow's extraction, slow corner, 59 endpoints; ECO's global route -0.419, -0.417 after its repair; incremental ECO repaired +0.053 before its route)
     - -4.718
     - +0.046 (fast)
     - 0
     - whole sign-off 1.6d, SIGNOFF FAIL (slack, electrical, record; 28 pass): DRC, LVS, antenna, routing, frozen, clocks, IR and power pass; 4 slew violations at slow (1.068 ns)
     - 1,172,300 um2 (sign-off), 4.75 m of wire, 146.3 mW
     - closure_final, signoff_timing_final
   * - run S: base, RTL of commit b015213 (lock loss and reset crossings mended), from an empty build folder
     - 36,796 cells
     - ECO stage's repair on the extracted wires; stopped in its full reroute
     - -0.336 routed, -0.255 after the ECO's repair (flow's extraction, slow corner; global route -0.367)
     - -1.21 routed, -0.30 repaired
     - +0.056 after repair (-0.022 routed)
     - 0
     - router: clean after nine iterations, antenna route clean; 2 slew pins after repair
     - 4.04 m of wire
     - closure_base
   * - run T: final, RTL of commit b015213, from an empty build folder
     - 42,395 cells
     - detailed route, stopped after eight iterations
     - -0.873 (global route after its round; +0.006 after the tree)
     - -35.76
     - -0.056 (global route)
     - 0
     - router: 86 violations after its eighth iteration, stopped
     - not measured
     - closure_final
   * - run U: base, RTL of commit d6a4632 (lock-loss gate from the sample input register), from an empty build folder
     - 36,570 cells
     - global route; stopped in detailed route
     - -0.863 (global route after its round; -0.193 after the tree, +0.035 after placement)
     - -35.34
     - +0.014 (global route)
     - 0
     - not routed
     - not measured
     - closure_base
   * - run V: final, RTL of commit d6a4632 (netlist identical at 5edb35e), from an empty build folder; detailed route started again on its global route database, ECO stage on its first pass
     - 42,520 cells (sign-off's count 42,508)
     - sign-off: SIGNOFF PASS (sign-off 1.6d, whole run, recorded). First pass clean (14 iterations); ECO: repaired +0.108 on the extracted wires, -0.393 at its fresh global route, full reroute clean after 14 iterations, five antenna passes; incremental ECO found it clean
     - +0.001 (sign-off, slow corner; flow's extraction +0.001; first pass -0.152)
     - 0.00
     - +0.066 (fast corner, sign-off)
     - 0
     - routing, DRC, LVS and antenna clean
     - 4.78 m of wire
     - closure_final
   * - run W: base, RTL of commit 5edb35e (slicer error in three parts), from run U's build folder, every stage again
     - 36,613 cells
     - detailed route's first pass, at 5 violations from its fifteenth iteration; stopped in its twentieth
     - -0.678 (global route after its round; -0.052 after the tree, +0.071 after placement)
     - -49.25
     - -0.022 (global route)
     - 0
     - router: 5 violations (two Metal2 shorts) after 19 iterations
     - not measured
     - closure_base
   * - run X: base, RTL of commit 5edb35e, from run W's global route database with the one-pass detailed-route stage
     - 36,613 cells
     - detailed route clean after 22 iterations (five threads); ECO stage: repaired +0.099 on the extracted wires, -0.857 at its fresh global route after repair, full reroute clean after 10 iterations, -0.711 extracted (9 slew pins); incremental stage (commit e36307f): three cycles, none kept (setup -0.247, -0.034, -0.846 with hold -0.455, -0.547, -0.061 extracted), so the ECO stage's database stands; not signed off
     - -0.518 (flow's extraction of the detailed route, slow corner)
     - -25.50
     - -0.003
     - 0
     - router: clean; 126 nets over the antenna ratio before the ECO
     - 4.04 m of wire
     - closure_base
   * - run Y: base, RTL of commit 5edb35e, incremental ECO stage alone from run X's ECO database (clock steps of commit ed2c462 without its checks)
     - 36,613 cells
     - incremental ECO, one cycle kept: 4 clock_delay buffers taken out, 4 registers moved, 190 ladder steps and 36 delay cells at clock gates; route clean in one round, three antenna passes; sign-off 1.6d whole run: SIGNOFF FAIL (243 open nets, net534 over the antenna ratio, 9 slew pins)
     - +0.080 (flow's extraction, slow corner, with the 243 nets unwired)
     - 0.00
     - -0.001 (flow); +0.008 (sign-off)
     - 0
     - sign-off's DRC clean; 243 opens; 1 antenna net
     - not measured
     - closure_base
   * - run Z: base, RTL of commit 5edb35e, incremental ECO stage alone from run X's ECO database (commit 4f64461; a first attempt with ed2c462 was stopped in its route)
     - 36,613 cells
     - incremental ECO, one cycle: same clock steps as run Y; 13 new buffers sized to their span; first route round clean with 134 nets left without wires; ended with its session in the second round, never extracted
     - -0.003 (after repair, with the extracted wires read again; not extracted)
     - -0.01
     - +0.051 (after repair)
     - 0
     - not checked
     - not measured
     - closure_base
   * - run AA: base, RTL of commit 5edb35e, from an empty build folder, with the clock skew stage (commit 69c912a) and the ECO's incremental form (commits 52c87ea, ebd4eb5)
     - 36,613 cells
     - clock skew stage: 18 clock_delay buffers taken out, 14 registers moved, 219 ladder steps and 119 delay cells at clock gates, -0.247 ns at its global route after repair; detailed route clean after 11 iterations (1 hour at fourteen threads); ECO, incremental form: repaired +0.032 in its own view, round of 854 nets clean after 28 iterations, no net without a wire; first antenna pass at 22 violations from its 8th to its 14th iteration, stopped; not signed off
     - -0.142 (flow's extraction of the detailed route, slow corner)
     - -0.75
     - +0.020 (flow's extraction)
     - 0
     - router: clean; 135 nets over the antenna ratio before the ECO
     - 4.05 m of wire (detailed route)
     - closure_base
   * - run AB: base, RTL of commit 5edb35e, from an empty build folder, flow of commit 16c52fa (antenna stage)
     - 36,613 cells
     - up to the ECO stage as run AA; ECO round of 854 nets clean after 28 iterations, no net without a wire; antenna stage: 181, 15 and 5 diodes in three passes, each route clean, no net over the antenna ratio, no net without a wire (50 min); incremental ECO, cycle 1: repaired to -0.005 in its own view, round of 1,336 nets clean after 27 iterations, no net without a wire; stopped in its antenna pass's route of six nets; not signed off
     - -0.094 (flow's extraction of the antenna stage's database, slow corner)
     - -1.14
     - +0.050 (flow's extraction)
     - 0
     - router: clean after each antenna pass; 0 nets over the antenna ratio
     - 4.06 m of wire (antenna stage)
     - closure_base
   * - run AC: final, RTL of commit 5edb35e, from an empty build folder, flow of commit 16c52fa
     - 42,520 cells
     - detailed route and the ECO stage's repair as run V, figure for figure; the ECO's full reroute clean after 14 iterations (2 h 18 min at the lowest priority); make, started before the antenna stage was in the Makefile, then stopped at the incremental ECO stage (no antenna.odb)
     - -0.152 (flow's extraction of the detailed route, slow corner)
     - -0.24
     - -0.046 (flow's extraction)
     - 0
     - router: detailed route and full reroute clean after 14 iterations each
     - not measured
     - closure_final
   * - run AD: base, RTL of commit 5edb35e, ``make signoff-revision`` from run AB's antenna stage database, flow of commit 98accfd
     - 36,613 cells
     - incremental ECO, cycle 1 as run AB to its clean round of 1,336 nets; three antenna passes (6, 3 and 2 nets changed; the first took three rounds, 25 and 30 violations before clean) left two nets over the antenna ratio, so the cycle was not kept (extracted -0.051, 4 slew pins) and the antenna stage's database stands; sign-off 1.6d whole run: SIGNOFF FAIL (setup and slew)
     - -0.094 (sign-off, slow corner; 21 endpoints, -0.763 in all)
     - -0.76
     - +0.050 (fast corner, sign-off)
     - 0
     - sign-off: DRC, routing, LVS and antenna pass; 7 pins over the slew limit (worst 1.114 ns against 1 ns)
     - 4.06 m of wire
     - closure_base
   * - run AD: final, RTL of commit 5edb35e, ``make signoff-revision`` from run AC's ECO database, flow of commit 98accfd
     - 42,520 cells
     - antenna stage: 186 and 9 diodes in two passes, each route clean, no net over the antenna ratio or without a wire (46 min); incremental ECO, cycle 1: 57 chained buffers removed, 2 clock_delay buffers taken out, 309 nets routed clean, one antenna pass (1 net), kept (extracted +0.045, 3 slew pins); sign-off 1.6d whole run: SIGNOFF FAIL (slew only)
     - +0.045 (sign-off, slow corner)
     - 0.00
     - +0.063 (fast corner, sign-off)
     - 0
     - sign-off: DRC, routing, LVS and antenna pass; 3 pins on one net over the slew limit (1.366 ns against 1 ns)
     - 4.78 m of wire
     - closure_final
   * - run AE: base, RTL of commit 5edb35e, incremental ECO stage again with the flow of commit 3e70e3f on run AD's folder
     - 36,613 cells
     - incremental ECO, cycle 1: 3 buffers at slew drivers, +0.006 with no slew pin in its own view after repair; 1,389 nets routed clean in two rounds; first antenna pass as run AD's (25 violations, 37 nets without wires after its first round); stopped in its second round; not signed off
     - +0.006 (after repair, in the cycle's own view; not extracted)
     - 0.00
     - +0.051 (after repair)
     - 0
     - not checked
     - not measured
     - closure_base
