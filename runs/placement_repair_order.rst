Placement: repair order, buffer chains and slew limit
=====================================================

Run on the base netlist of the time (41,925 cells, then 37,836 after the
receive pipeline changed), flow through detailed placement. Figures are at the
slow corner, ideal clocks, placement parasitics.

What was seen
-------------

The old flow repaired setup before legalization. Setup repair ended at
-0.648 ns and detailed placement then read -1.00 ns. The worst path after
legalization ran through 23 single-load buffers in series::

     2    0.01    0.29    0.38    4.65 ^ _50545_/Y (sg13g2_a221oi_1)
     1    0.00    0.05    0.20    4.85 ^ rebuffer37653/X (sg13g2_buf_1)
     1    0.01    0.06    0.12    4.98 ^ rebuffer37652/X (sg13g2_buf_1)
     ...
     1    0.01    0.05    0.11    7.32 ^ rebuffer37598/X (sg13g2_buf_1)
                                 -1.00   slack (VIOLATED)

Before legalization all 23 stood on one spot (1267.8, 221.0 um) and the same
path read -0.55 ns. Legalization spread them about 10 um apart, which cost
0.45 ns. Every other path moved by less than 0.08 ns, so the chain was the
whole legalization loss. repair_timing had strung the chain on a side branch
of the critical net, one buffer per pass.

A second path ended in a nor4_2 driving 0.09 pF with a 1.23 ns slew and a
setup time of 0.61 ns. The SDC set no transition limit, so the Liberty
default of 2.5 ns applied and repair_design had nothing to fix.

Fix
---

- Setup repair moved after legalization, on the legal placement, followed by
  a second legalization of the repairs only.
- After every repair_timing, buffers of repair_timing that drive only a
  buffer, behind a buffer that drives only them, are removed by name.
  repair_design's buffers along long wires are kept.
- ``set_max_transition 1.0`` in both mode SDCs, and repair_design with a 20%
  slew and capacitance margin.

A variant that kept buffering out of setup repair altogether
(``-sequence unbuffer,sizeup,swap,clone,split``) lost no time in
legalization either, but ended 0.31 ns worse, because it could not buffer a
nand3_1 driving 0.05 pF at 0.78 ns slew.

Results
-------

.. list-table::
   :header-rows: 1

   * - flow
     - netlist
     - after repair
     - after legalization
     - TNS
     - hold (ideal clocks)
   * - repair before legalization
     - 41,925 cells
     - -0.648 ns
     - -1.00 ns
     - -29.09 ns
     - -0.68 ns
   * - repair after legalization, no buffering moves
     - 37,836 cells
     - -0.853 ns
     - -0.825 ns
     - -20.67 ns
     - -0.69 ns
   * - repair after legalization, chains removed
     - 37,836 cells
     - -0.553 ns
     - -0.517 ns
     - -8.17 ns
     - -0.69 ns

The last flow removed 120 chained buffers and left no slew, capacitance or
fanout violation. The remaining paths are arithmetic chains of 28 to 32 gates
in the canceller spine and the receive accumulators, which the RTL has to
shorten. The netlist changed between the first row and the others, so only
the loss in legalization compares directly across them.
