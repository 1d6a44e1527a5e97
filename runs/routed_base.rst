Routing, the ECO stage and the first whole sign-off run
=======================================================

The base netlist of commit 3c130ee (RTL of commit 95c49b6, 36,514 cells
after synthesis) in two flow runs from the same synthesis and floorplan:

- run A, flow of commit f2b6874 (``build/urx_base``);
- run B, flow of commit 251aefb (``build/urx_base2``): leaf clock buffers
  sg13g2_buf_4 and tree buffers buf_4 or buf_8, where run A's tree used
  sg13g2_buf_16 for all 1,792 of its buffers. The error-store rule of that
  commit matched no register and changed nothing, and commit 081e23b took
  it out again.

Both ran with 4 threads a stage and 8 (A) or 7 (B) in detailed routing.

Stage by stage
--------------

WNS, TNS and hold are at the slow corner and hold at both corners, from each
stage's own report: propagated clocks, placement parasitics after the tree,
global-route parasitics after global routing, and extracted parasitics (the
flow's own OpenRCX run, nominal) on the routed database, with scan_en free
as the flow has it. The global route rows are in ``func`` (scan_en = 0).

.. list-table::
   :header-rows: 1

   * - stage
     - run A
     - run B
   * - clock tree: WNS / TNS / hold (ns)
     - -0.032 / -0.15 / +0.032
     - +0.039 / 0.00 / +0.029
   * - SRAM clock pins from the register mean, slow corner
     - -0.869 to -0.634 ns
     - -0.844 to -0.728 ns (mean -0.800)
   * - global route overflow, 50 iterations
     - 0
     - 0
   * - global route, repaired, func: WNS / TNS / hold (ns)
     - -0.185 / -6.81 / -0.012
     - -0.093 / -0.75 / +0.021
   * - standard-cell area after global-route repair
     - 1,024,597 um2 (plan utilization 0.686)
     - 998,994 um2 (0.669)
   * - density after repair: canceller channels / history / spine
     - 0.834 to 0.860 / 0.37 to 0.38 / 0.698
     - 0.825 to 0.837 / 0.37 to 0.38 / 0.679
   * - detailed route violations by iteration
     - 36,075, 18,631, 17,051, 2,520, 531, 103, 32, 13, 13, 0
     - 35,342, 17,580, 16,754, 1,940, 261, 89, 12, 12, 0
   * - antenna repair after detailed routing
     - 25 violations, none left
     - 21 violations, one net left (ratio 221.5 on Metal4, limit 200)
   * - detailed routing, wall time with the antenna pass
     - 79 min
     - 78 min
   * - routed and extracted: WNS / TNS / hold (ns)
     - -0.908 / -29.40 / -0.108
     - -1.028 / -21.18 / -0.055
   * - slew and capacitance violations, routed
     - 87 and 2
     - 106 and 3

Run B was taken on, for its smaller tree and better global-route timing.

The worst routed path of both runs is a broadcast from the spine into the
canceller channels (``pass_set[1]`` to ``u_cancelN.read_word[3]``), on
repair buffers of drive 1 and 2 that global routing had judged adequate:
``gain4975`` (sg13g2_buf_1) drives 0.14 pF with a 0.73 ns slew, and a
sg13g2_nor2_2 after it 0.12 pF with 0.79 ns.

The ECO stage, first form
-------------------------

The ECO stage first kept the routed wires and rerouted only the nets whose
pins the repairs changed or moved (incremental global route, the touched
nets' wires destroyed, detailed route). On run A, with nothing locked in
legalization, the detailed router's first iteration ended at 106,113
violations; on run B, with every unchanged cell locked and 338 cells added,
at 87,370 (Metal2 shorts 39,404, Metal3 shorts 22,501), against 35,342 for
the first routing of the same placement. Both were stopped. Why the router
did not keep the old wires was not found. The stage now routes every signal
net again on guides from a new global route, after repairs made with a 20%
slew and capacitance margin and a 0.15 ns setup margin, since sign-off times
the slow corner with 1.12 times the extracted capacitance.

The ECO stage, second form
--------------------------

On run B, with 197 buffers from repair_design, 29 cells resized for setup
and 141 hold buffers (338 cells added, 48,231 locked in legalization), its
own view went from WNS -1.028 ns, hold -0.055 ns, 106 slew violations to
setup +0.048 ns against a 0.15 ns margin and hold +0.050 ns. It then routed
all 47,765 signal nets again. Detailed routing went 36,949, 18,207, 17,727,
1,863, 273, 51, 49, 49, 0 over nine iterations, in about 60 minutes beside
a sign-off run. The antenna pass that followed found 106 violations,
inserted 151 diodes and aborted::

   [INFO GRT-0012] Found 106 antenna violations.
   [INFO GRT-0015] Inserted 151 diodes.
   .../stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
   Signal 6 received

so no ECO database was written and sign-off has not judged one. The
stage now places diodes on the new global route before detailed routing,
as the global route stage does (which left 21 violations after routing),
and writes the routed database before its last antenna pass. It has not
been run since.

Whole sign-off run of run B before the ECO
------------------------------------------

``signoff run signoff/urx_base.toml -D build=...`` (sign-off 1.6d, 6 cores,
about 35 minutes, half of it in DRC) on run B's routed database before the
ECO: the detailed route stage's database, streamed to GDS by
``flow/stream.py``, with the synthesized netlist of the same run. The
tool's lines, in the order it printed them::

   PASS  lock, design, size, structure, bench, crossings, equiv, coverage
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net3890 on Metal4 at _34942_/C1 (ratio 221.53, at most 200.00)
   PASS  grid, macros, placement, parasitics
   FAIL  electrical   5 of 19 items passed
           fail slew/func/slow_1p08V_125C: 279 pins over; worst _52907_/A1 1.773 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_history1.u_history_ram.u_macro/A_DOUT[8] 77.67 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_receive0.residual_clock/X 16 (at most 8)
   PASS  corners
   FAIL  slack        35 of 42 items passed
           fail setup/func/slow_1p08V_125C: -1.6717 ns (at least 0), pass_set[1]$_DFFE_PN0P_/Q to
                u_cancel2.read_word[3]$_DFFE_PN0P_/D; 309 of 15702 endpoints miss, by 76.95 ns in all
           fail hold/func/fast_1p32V_m40C: -0.047412 ns (at least 0), u_cancel0.coef1_wdata[30]$_DFF_PN0_/Q
                to u_cancel0.tail_train$_DFF_PN0_/SCD; 3 of 15603 endpoints miss
   PASS  exceptions, constrained
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 167.75 ps (at most 150), u_cancel0.coef_b_addr[4]$_DFFE_PN0P_/CLK; 2 of 7475 pins over
   PASS  sdc, routing, power, lvs, gatesim, ir, rtl, mutants, drc (1,898 s), goals
   N/A   frozen, rebuilt, levels, faults
   ERROR record       runs/signoff.csv has no row for urx_base: run once with --record, and commit it

Its figures: 48,303 placed cells, 999,141 um2 of standard cells,
utilisation_pct 81.3, 4.50 m of wire and 447,992 vias, 141.8 mW at the
workload (SRAMs 67.7 mW, clock 22.9 mW), static IR drop 0.14% (1.64 mV),
clock insertion 2.64 ns and skew 0.97 ns at the slow corner, port skew
0.66 ns, 0 DRC violations, lines 99.5% and branches 98.9% covered, mutants
90% and 90%. Hold and setup slack by mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - -1.672
     - -0.010
   * - func, typ
     - +1.804
     - -0.023
   * - func, fast
     - +2.399
     - -0.047
   * - shift, slow
     - +23.382
     - -0.010
   * - shift, typ
     - +26.064
     - -0.023
   * - shift, fast
     - +27.493
     - -0.047

The run was repeated with ``--record`` and gave the same figures and
SIGNOFF OPEN (every failing item has its row in signoff/pending), and
runs/signoff.csv holds its figures. Each miss stands in signoff/pending. The flow's own timing of the same
database read -1.028 ns where sign-off reads -1.672 ns: sign-off's slow
corner scales the extracted capacitance by 1.12, which the broadcast nets
above feel most. The IR drop is small because sign-off feeds each rail
over all 27 of its TopMetal1 pin shapes as ideal supplies.
