Base revision placed from a fresh clone
=======================================

Commit 95c49b6, built in a fresh clone with an empty HOME by ``bash .ci/run``
(14 min 36 s, closing ``ci: 1 passed, 0 failed``) and then ``make place`` with
six threads. It is the first placement of the RTL with the timing fixes of
runs/rtl_timing.rst and the flow of runs/placement_repair_order.rst.

Report lines
------------

From ``detail_place.rpt``::

   legalized: worst slack -0.169 ns, total -0.76 ns
   chained buffers removed: 0
   repaired: worst slack 0.120 ns
   legalized again, func: worst slack 0.124 ns, total 0.00 ns, hold -0.688 ns

From ``utilization_global.rpt`` and ``utilization_detail.rpt``::

   standard cells (ties included)   37261  (global)    44046  (detailed)
   utilization, plan                0.524              0.608
   utilization, cells and SRAMs     0.731              0.779

   region    density, global   density, detailed
   cancel0   0.511             0.578
   history01 0.629             0.724
   spine     0.561             0.664

From the synthesis statistics: 36,526 cells with the twelve SRAMs, of which
7,475 are scan flip-flops (``sg13g2_sdfrbpq_1``) and 134 clock gates
(``sg13g2_slgcp_1``). Ties: 5,872 tied pins on 749 tie cells.

The sign-off command's placement and macros checks on the detailed-placed
database (``--only placement,macros``) passed, with ``utilisation_pct`` =
77.9, ``placed_cells`` = 44,046 and a core of 1,990.56 x 1,330.56 um.

What it shows
-------------

Placed timing meets the period at the slow corner with ideal clocks, so the
RTL needs no further change for timing at this stage. The channel densities
stay below the spine's after global placement, as the plan wants (R4). The
history channels are the densest region, and they are also where global
routing overflows (runs/global_route_overflow.rst).

Not run here: the clock tree, routing, the fast corner and shift mode.
