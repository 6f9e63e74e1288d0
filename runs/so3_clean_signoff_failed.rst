SO3: the first clean sign-off run, stopped at the partition
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
79ff12d with an empty build folder (8 threads in the flow, 12 cores for the
sign-off command). The partition was built from synthesis to GDS and hand-off
views, reproduced run P5e exactly (setup +0.430 ns, hold +0.077 ns, 829,037
um2 of cells), and its whole run failed on one item, so make stopped before
the top::

    PASS  bench        14 of 14 items passed, 1476 s
    PASS  coverage     3 of 3 items passed, 1478 s
    FAIL  gatesim      21 of 22 items passed, 2396 s
            fail final/test=scan_pause: fails from seed1, seed2, seed3, ones:
            %Error: mvu_top_output.sv:49: Assertion failed in mvu_tb.dut.u_output
    PASS  mutants      2 of 2 items passed, 2420 s
    PASS  ir           2 of 2 items passed, 2632 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL mvu_stripe (not signed off): 28 passed; failed: gatesim

The new ``+test=scan_pause`` run raised ``scan_en`` in mid-traffic with both
resets released, and asserted them 64 cycles later. In the partition's
gate-level run only stripe 0 is a netlist, so its registers shifted while the
three RTL stripes went on, and the top's check that the four lanes run in
step failed. A separate gate-level run of the top failed the same way inside
an RTL partition (``no_overflow`` in the line schedule), fed by the top's
shifted registers. The interface description leaves the registers' values
open while they shift with their reset released, so no run can judge them:
the scan pause now asserts both resets as ``scan_en`` rises (commit c8f587a).
The first attempt at that set the resets on the falling clock edge, where the
bench's output monitor read them before the outputs had fallen, and
``+test=scan_pause`` failed three checks at RTL; the resets now fall just
after a rising edge, as in every other reset of the bench.

Other figures of this run, which the next run repeats: bench 2.0 cycles per
pixel and 9,600 cycles of latency, mutants 29 of 30 (control 20 of 20), lines
99.83% and branches 99.35%, static IR drop 0.047% (0.56 mV), workload power
40.07 mW, die 2,872,293 um2 within its goal.
