Magdalena-MVU release 1.0
=========================

Magdalena-MVU is the per-pixel motion vector upsampler of a 1080p frame-rate
converter, delivered as one hard block, ``mvu_top``, on IHP SG13G2 at
118 MHz. It takes 8x8 block vectors and two luma frames and gives one vector
per pixel, at one output beat (a pixel of each of the four stripes) every two
cycles and exactly 9,600 cycles after the input row that completes it. Four
identical partitions (``mvu_stripe``), each with four 512x64 line-store SRAMs
and a 256x32 candidate field, sit in a row under the top's band of logic.

Release 1.0 is prepared at commit c8f587a, and is not yet released. Its
layouts were built from a clean checkout with an empty build folder by ``make
signoff SIGNOFF_FLAGS=--record``, which gave SIGNOFF PASS on the partition
(run SO4) and on the top (run SO5). The release runs (``signoff run
--release`` on those layouts, which allow nothing open) had not passed at both
levels when these notes were written. Until both pass, this is a release
candidate and not release 1.0.

Targets and results
-------------------

Figures are from run SO4 for the partition and run T3 for the top (the same
layout that the clean run rebuilt) unless another run is named. Timing is the
worst over the modes and the slow, typical and fast corners.

================================ ========================= ==============================================
target                           required                  candidate (SO4, T3)
================================ ========================= ==============================================
core clock 118 MHz, setup        slack >= 0                partition +0.430 ns, top +1.318 ns
                                                           (the partitions by their views, an estimate);
                                                           flat across both levels +0.491 ns (T3)
hold                             slack >= 0                partition +0.077 ns, top +0.052 ns;
                                                           flat +0.047 ns (T3)
throughput                       <= 2.0 cycles per pixel   2.0, on RTL and on the partition's final
                                                           netlist (G1)
latency                          exactly 9,600 cycles      9,600 on every row, RTL and partition
                                                           netlist (G1)
static IR drop                   2.0% partition, 1.0% top  0.047% partition; top not yet measured on
                                                           this layout (0.109% on the earlier one, SO2)
partition outline                <= 2,875,000 um2, 53%     1,469.76 x 1,954.26 um, 2,872,293 um2, 52.8%
top outline                      <= 12,950,000 um2, ~3:1   6,040.32 x 2,139.48 um, 12,923,144 um2, 2.82:1
partition cells                  ceiling 30,000            24,788 logic cells
top's own cells                  ceiling 20,000            6,832 logic cells
DRC, LVS, antennas               clean                     clean at the partition (SO4); the top's
                                                           wait for SO5
mutants, coverage                26 of 30, 14 of 20, 90%   partition 29 of 30, control 20 of 20, lines
                                                           99.83%; top 27 of 30 on the earlier bench (M1)
workload power                   measured                  40.07 mW a partition (SO4); the block's
                                                           waits for SO5
================================ ========================= ==============================================

Hand-off views
--------------

``make handoff`` builds every view of both levels from the final layouts
into ``build/mvu_stripe/handoff`` and ``build/mvu_top/handoff``: GDS, LEF
abstract, Liberty at the slow, typical and fast corners (each written in a
session of its own), netlist, SPEF and the SDC of each mode. ``make
check-withdrawn`` finds the withdrawn 1024x64 SRAM in none of them. The
integration notes describe the views, the pins, clocks, resets, scan
protocol, power connection and start-up sequence.

What is open or was not checked
-------------------------------

- The release runs of both levels.
- The scan shift and four-state reset simulations on the final netlists of
  runs P5e and T3, which ``make signoff`` runs after the top's sign-off. They
  passed on the earlier layouts (runs B1 and T2).
- The kit's extra DRC rules were left out at the partition, as a release does
  above 10,000 cells, and density was checked at neither level.
- The top's sign-off timing rests on the partition's Liberty views and is an
  estimate; flat timing across both netlists is the project's own run (T3).
- The SRAM fast view is characterized at -55 C and stands in for -40 C, so
  fast-corner hold on bank paths is an estimate.
- The partition's view writes a mean register latency of 1.638 ns at slow,
  against 1.770 ns from the hand-off SPEF (run P5e). The top balances its
  clock against the view's figure, so the two levels' registers agree less
  closely in flat timing than in the top's own analysis (run T3).
- One mutant survives at the partition (a lost reset of ``token_two`` in the
  sequencer, reloaded by the first edge of any reset).

Rebuilding
----------

On a machine with the installed tools that ``tools/README.rst`` names and
the IHP SG13G2 kit under ``$PDK_ROOT``::

    git checkout c8f587a
    make signoff
    signoff run signoff/mvu_stripe.toml --release --out build/release/mvu_stripe
    signoff run signoff/mvu_top.toml --release --out build/release/mvu_top

rebuilds both levels from synthesis to GDS and hand-off views, signs them off
against the figures in ``runs/signoff.csv``, and runs the release bars on the
same layouts. The flow runs at 8 threads, at which every stage repeats
exactly.
