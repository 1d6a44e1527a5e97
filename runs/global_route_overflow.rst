Global route: nets that join two channels of one column
=======================================================

Run on the 37,541-cell base netlist (the receive and canceller RTL of the
time), flow through the clock tree with the fixes of the placement and clock
tree records: clock tree stage at -0.674 ns, TNS -11.13 ns, hold +0.032 ns.

What was seen
-------------

Global routing on Metal2 to Metal5 did not converge. With the stage's layer
adjustment of 0.3 it was still in its extra iterations after 8 minutes, and
trial runs with ``-allow_congestion`` gave::

   adjustment 0.30,  5 iterations:  total overflow 10,571  (Metal4 5,097, Metal2 2,591)
   adjustment 0.15,  5 iterations:  total overflow  4,604
   adjustment 0.05,  5 iterations:  total overflow  1,972
   adjustment 0.15, 50 iterations:  total overflow  5,788  (11:18 of routing)

Usage stayed between 35% and 51% of the derated resources, so the design is
not short of tracks. Of the 5,524 overflowing edges in the 50-iteration run,
5,287 had a capacity of zero: they lie over the SRAMs, which block Metal1 to
Metal4. Most (4,115) are vertical, and the hot bins are the SRAM columns at
x = 100 to 200 um and 1,400 to 1,900 um, y = 400 to 800 um. Their sources are
ordinary logic nets::

   u_cancel1.capture[41]  from a flip-flop at (183.8, 162.5), south canceller channel,
                          to an a221oi_1 at (174.7, 635.0), history channel
   current_symbols[13]    from a flip-flop at (168.0, 657.7), history channel,
                          to three gates at y = 306.2, south canceller channel

Diagnosis
---------

328 nets of the placed design join two channels of the same SRAM column. The
placer counts their length straight across the SRAMs between the channels,
but the only way between two channels of one column is out through the
spine and back, up to 1.4 mm, since Metal5 alone crosses an SRAM and it runs
east to west. More congestion iterations made it worse, not better, and a
lower layer adjustment only hid part of it. The plan already puts such
logic in the spine at the channel mouth.

Trials
------

Two things were tried on the same netlist, each with a 5-iteration global
route at an adjustment of 0.3 on the globally placed design (no repair
buffers yet), against 1,829 of overflow for the plain placement
(Metal2 1,216, Metal4 608):

- A second, incremental global placement that kept 2,530 gates out of the
  channels through exclusive regions (gates on nets joining two channels of
  one column that drive or load no SRAM pin). Overflow fell only to 1,645,
  with Metal2 unchanged at 1,216, and 216 such nets were left, against 215
  before. The nets that overflow most are broadcasts into gates that do drive
  SRAM pins, for example ``_02952_`` to ``_02959_``, each with ten loads that
  are address and enable gates in all four canceller channels, and 2-pin nets
  such as ``u_history2.current_aligned[6]`` from a mux in the east history
  channel to ``current_symbols[30]`` in the channel above. The second pass
  was taken out of the flow again.
- With every Metal5 strap removed and no adjustment, the global router still
  gave Metal5 only 533,370 of original resources, against 499,557 on Metal3,
  which the SRAMs do block. The router thus treats Metal5 over the SRAMs as
  blocked as well, although the macro's LEF obstructs only Metal1 to Metal4.
  No net can then cross an SRAM in the global route in either direction.

What is open
------------

The overflow is not solved. The next steps are to find why Metal5 over the
SRAMs has no capacity in the global router, and to place the logic of each
channel pair by region from its registers' names (``u_cancelN.u_channel``,
``u_cancelN.u_spine``, ``u_historyN``), so that no gate without an SRAM pin
sits in a channel. Detailed routing was not started, because of the
overflow, and so no DRC count, GDS or ECO exists for this netlist. The stream
script was checked on the placed DEF of the clock tree stage (234 cells, no
cell without a layout).

Both steps were taken afterwards, as the record "Global route: Metal5 over the
SRAMs, and placement by channel" describes.
