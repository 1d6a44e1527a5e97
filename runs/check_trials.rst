Own checks on bad inputs and on earlier netlists
================================================

What the project's own checks gave on inputs that they must reject, and on
netlists of earlier runs. The checks themselves are described in
Verification; the runs below were made on scratch copies or earlier
databases that are not kept.

Testbench
---------

- Update sign of review case C2 put back into both the RTL and the model of
  a scratch copy: every decision still matched the model, but the base
  workload failed with 28 errors: the error power rose on every pair (7085 to
  11855 on pair 0, 2.2 to 7.3 dB up), f0 ran into its limit at 32767 on three
  pairs and 24 taps ended more than 320 from the inverse. The other six base
  runs passed on that copy.
- The first RTL of the final revision, which adapted f1 to f4 together with
  the DFE, run on a scratch copy with the later bench: the FFE convergence
  phase fails with f1 of pair 0 at -1112 instead of 0, among other checks of
  the later specification.
- The tests of the pass start, the relock, the core reset at the answer and
  the ring reset at a capture (commit e710039) were run on the RTL before the
  mend of commit b015213 and failed there: the RTL's assertion that an
  estimate's set is the sample's set, a coefficient word off the model, OK
  with data 0 from a read of FFE0, a write missing after the core had taken
  its request, and a decision off the model during a ring reset. In the
  ring-reset-at-capture test the RTL before the mend executed a read of
  address 0, which changes no register, so the test saw the fault only as a
  write that should have landed and did not.
- Slicer error assertion (commit 5edb35e): on a scratch copy of that RTL with
  the upper part's 1920 changed to 1919, four of the base's eleven bench runs
  (workload, limits, offsets, registers) stopped on it.

Four-state run
--------------

The final revision's RTL and run N's synthesized netlist: 58 decisions, no
unknown output and no unknown SRAM control in either.

Scan shift
----------

- The shift simulation first failed on the routed netlist of run B
  (Routing, the ECO stage and the first whole sign-off run), every chain
  losing bits from the first shifted-out bit on, while the stitched netlist
  passed. With 0.1 ns of delay on every flip-flop output of the run-time copy
  of the cell models, the routed netlist passed (72 s), and both bad cases
  were still rejected on it.
- The final revision's stitched netlist of run N, the script run on the scan
  netlist alone (``make check-scan REVISION=final`` needs the routed netlist
  too): all eight chains traced complete, 1,172 and six times 1,173
  flip-flops on ``clk`` and 389 on ``ring_clk`` (8,599), and shifted without
  a mismatch; both bad cases were rejected there too.
