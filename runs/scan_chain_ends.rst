Scan: chain ends and scan_out after reset
=========================================

The four-state run on the stitched netlist failed on scan_out. In functional
mode each scan_out follows the Q of its chain's last register. On the
placement of the overflow record chains 0 to 3 ended on registers without a
reset (``u_cancel1.u_spine.update_minus2[1]``, ``u_cancel1.u_spine.taps[18]``,
``u_history3.u_current.lower[24]`` and ``u_history0.u_previous.capture[2]``),
so their outputs stayed unknown after reset::

   unknown cycles: dec_valid 0, dec_symbol 0, scan_out 1860, ring_out_valid 0, ring_out_data 0
   XPROP FAIL (1860 errors)

The scan stage now moves the register with a reset that lies nearest the end
of each chain to its end, skipping the first stage of a synchronizer as
before. A register counts as without a reset when a tie cell drives its
RESET_B pin. Chain lengths stay at 1,002 (chains 0 to 6) and 369 (chain 7).
Gating scan_out with scan_mode would also have served, but the chain trace
of the scan shift check passes only buffers and inverters.

.. list-table::
   :header-rows: 1

   * - netlist
     - four-state run
     - scan shift
   * - stitched by the earlier scan stage, global placement of the overflow record
     - FAIL, scan_out unknown for 1,860 cycles
     - not run
   * - same placement, chains ending on reset registers
     - PASS
     - PASS, 8 chains
   * - placement by channel (``make check-xprop-netlist check-scan``)
     - PASS
     - PASS, 8 chains
