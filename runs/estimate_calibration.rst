The global-route estimate against extraction
============================================

On run F the global route stage ended at -0.794 ns in functional mode at
the slow corner, and the routed database read -1.777 ns, both in the flow
(``flow/extract.tcl``'s parasitics, read at the corner's scale) and in
sign-off 1.6d's whole run on the same database. The flow therefore
repaired toward a figure about 1 ns too good. This record compares the
estimate with the extraction net by net on run F and says how the global
route stage's layer capacitances were corrected.

How it was measured
-------------------

``scripts/wire_cap.tcl`` writes each signal net's wire and pin capacitance
at the slow corner and its half-perimeter, from the global-route database
with the estimate (``PLATFORM_RC=1`` for the platform's layer figures,
else the stage's own) or from the routed database with its extracted
parasitics. ``scripts/fit_layer_cap.py`` reads those lists and the routed
DEF, compares the two in bands of half-perimeter, and fits each net's
extracted wire capacitance to its routed length on each layer by least
squares. Both ran on run F's ``global_route.odb``, ``detail_route.odb``,
``detail_route.spef`` and routed DEF (37,342 signal nets, all matched).

Before: the platform's layer figures
------------------------------------

Extracted over estimated wire capacitance, by half-perimeter::

   half-perimeter     0 to    10 um:  11508 nets,    32.40 pF estimated,    14.97 pF extracted, ratio 0.462
   half-perimeter    10 to    30 um:  12507 nets,    65.90 pF estimated,    46.51 pF extracted, ratio 0.706
   half-perimeter    30 to   100 um:   5667 nets,    82.67 pF estimated,    76.29 pF extracted, ratio 0.923
   half-perimeter   100 to   300 um:   5634 nets,   239.07 pF estimated,   260.26 pF extracted, ratio 1.089
   half-perimeter   300 to  1000 um:   1928 nets,   166.26 pF estimated,   212.36 pF extracted, ratio 1.277
   half-perimeter  1000 to   inf um:     98 nets,    23.62 pF estimated,    30.78 pF extracted, ratio 1.303

The long nets, which carry the broadcasts and the wires of the worst paths,
were estimated about 1.28 times too light; the short ones, which the global
router counts in whole GCells, too heavy. The fit of extracted capacitance
to routed length::

   Metal2: 0.207 fF/um, 25.3% of the routed length
   Metal3: 0.214 fF/um, 36.4% of the routed length
   Metal4: 0.195 fF/um, 17.8% of the routed length
   Metal5: 0.211 fF/um, 20.5% of the routed length

against the platform's 0.169, 0.183, 0.166 and 0.086 fF/um. The platform's
Metal5 figure is about 2.5 times below the extraction's, and long nets run
mostly on Metal4 and Metal5 (65% of the routed length of nets over 300 um).

Taken whole, the fitted figures estimate the same nets 1.16 times too
heavy over 300 um (ratio 0.863) and read run F's global-route database at
-2.278 ns, since the global router puts more of a long net on Metal5 than
the detailed router does. The estimate is linear in each layer's figure, so
the band over 300 um matches at six tenths of the way from the platform's
figures to the fitted ones.

After: the stage's layer figures
--------------------------------

``flow/route_layers.tcl`` (``set_global_route_rc``, called by the global
route stage after the constraints) sets Metal2 to Metal5 to 0.192, 0.202,
0.184 and 0.161 fF/um, times sign-off's capacitance scale at each corner
(1.12 slow, 0.88 fast); resistances stay the platform's. On the same
database::

   half-perimeter     0 to    10 um:  11508 nets,    36.56 pF estimated,    14.97 pF extracted, ratio 0.410
   half-perimeter    10 to    30 um:  12507 nets,    74.14 pF estimated,    46.51 pF extracted, ratio 0.627
   half-perimeter    30 to   100 um:   5667 nets,    93.40 pF estimated,    76.29 pF extracted, ratio 0.817
   half-perimeter   100 to   300 um:   5634 nets,   278.61 pF estimated,   260.26 pF extracted, ratio 0.934
   half-perimeter   300 to  1000 um:   1928 nets,   214.49 pF estimated,   212.36 pF extracted, ratio 0.990
   half-perimeter  1000 to   inf um:     98 nets,    30.44 pF estimated,    30.78 pF extracted, ratio 1.011

Timing of run F's databases in functional mode (``scripts/wire_cap.tcl``'s
last line, slow corner for setup, both corners for hold):

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - worst slack (ns)
     - total (ns)
     - hold (ns)
   * - global route, platform's layer figures
     - -0.794
     - -7.11
     - +0.056
   * - global route, fitted figures taken whole
     - -2.278
     - -204.31
     - +0.024
   * - global route, the stage's figures
     - -1.615
     - -85.67
     - +0.041
   * - routed, extracted (flow)
     - -1.777
     - -45.97
     - +0.038
   * - routed, sign-off's whole run
     - -1.777
     - -45.97
     - +0.039

The step from global route to routed falls from 0.98 ns to 0.16 ns on the
same database, against the aim of about 0.15 ns; the flow's routed figures
equal sign-off's to the picosecond in setup and within 1 ps in hold. What
is left: the short nets stay estimated too heavy (their share of a path's
delay is small, since their pins outweigh them), the total negative slack
reads pessimistic (-85.67 against -45.97 ns) for the same reason, and the
placement-stage estimate (``set_wire_rc``, 0.173 fF/um) is not corrected.
The figures are fitted on one run's routing; a run whose layer use differs
should be measured again with the same two scripts.
