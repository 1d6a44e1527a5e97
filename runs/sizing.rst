Sizing run: CANCEL_MULTS from the first synthesis
=================================================

The first synthesis of the complete RTL (commit 1e5c3e4) was made with both
values of ``CANCEL_MULTS``, with the flow's own synthesis script (Yosys,
scan flops, the slow-corner Liberty). The count is of standard cells
without fill, tap or decap, with ties included where they were placed.

.. list-table::
   :header-rows: 1

   * - CANCEL_MULTS
     - taps per set
     - cells after synthesis
     - cells after global placement, ties included
     - cells after repair and detailed placement
   * - 4
     - 120 (430 ns)
     - 41,913
     - 42,678 (767 ties)
     - 49,770
   * - 3
     - 90 (321 ns)
     - 40,810
     - not placed in this run
     -

The synthesis figures leave out the twelve SRAMs that Yosys counts among its
cells. Three multipliers come nearer the 31,000-cell estimate, so
``CANCEL_MULTS`` is 3 from commit 393852a on. Both counts lie well above the
estimate. Flip-flops are more than half the standard-cell area (7,546 scan
flops with four multipliers), and the multipliers themselves are a small part
of each pair, so the choice moves the count by only 2.6%. Nothing was cut or
added to move the count. The specification's ceiling for this revision is
62,000 cells.

About 6,000 pins are tied: 3,052 on the SRAMs (253 to 255 each) and 2,967
reset pins of flops without a reset, since the kit has no scan flop without
one. Sharing ties up to the fanout limit of 8 gives 767 tie cells (R11).
