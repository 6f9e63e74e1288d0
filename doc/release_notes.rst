Magdalena-MVU release 1.0
=========================

Magdalena-MVU is the per-pixel motion vector upsampler of a 1080p frame-rate
converter, delivered as one hard block, ``mvu_top``, on IHP SG13G2 at
118 MHz. It takes 8x8 block vectors and two luma frames and gives one vector
per pixel, at one output beat (a pixel of each of the four stripes) every two
cycles and exactly 9,600 cycles after the input row that completes it. Four
identical partitions (``mvu_stripe``), each with four 512x64 line-store SRAMs
and a 256x32 candidate field, sit in a row under the top's band of logic.

Release 1.0 is commit 5e20f8d. Its layouts were built from an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit c8f587a, which gave SIGNOFF PASS on the partition (run SO4) and on the
top (run SO5) and passed the project's own checks after them. The release runs
(``signoff run --release`` at both levels, run R1) judged the same layouts,
netlists and views at commit 5e20f8d, which changes none of their inputs, and
gave SIGNOFF PASS at both levels, with nothing open, both planted faults
caught and every main figure equal to the recorded one. The RTL is frozen at
commit 3119522.

Targets and results
-------------------

Timing is the worst over the modes and the slow, typical and fast corners.
SO4, SO5 and the clean run's project checks are at commit c8f587a, R1 at
5e20f8d.

================================ ========================= ============================================== ===============
target                           required                  release 1.0                                    run
================================ ========================= ============================================== ===============
core clock 118 MHz, setup        slack >= 0                partition +0.430 ns; top +1.318 ns (the        SO4, SO5, R1
                                                           partitions by their views, an estimate)
setup, flat across both levels   slack >= 0                +0.491 ns (func, slow)                         clean run
hold                             slack >= 0                partition +0.077 ns; top +0.052 ns             SO4, SO5, R1
                                                           (estimate); flat +0.047 ns (func, fast)        and clean run
throughput                       <= 2.0 cycles per pixel   2.0, on RTL and on the final netlists of       G1
                                                           both levels
latency                          exactly 9,600 cycles      9,600 on every row, RTL and final netlists     G1
static IR drop                   2.0% partition, 1.0% top  0.047% partition; 0.104% top (on the           SO4, SO5, R1
                                                           partitions' abstracts, an estimate)
partition outline                <= 2,875,000 um2, 53%     1,469.76 x 1,954.26 um, 2,872,293 um2, 52.8%   SO4, R1
top outline                      <= 12,950,000 um2, ~3:1   6,040.32 x 2,139.48 um, 12,923,144 um2, 2.82:1 SO5, R1
partition cells                  ceiling 30,000            24,788 logic cells                             SO4, R1
top's own cells                  ceiling 20,000            6,832 logic cells                              SO5, R1
DRC, LVS, antennas               clean                     clean at both levels (the kit's extra rules    SO4, SO5, R1
                                                           left out, see below)
mutants, coverage                26 of 30, 14 of 20, 90%   partition 29 of 30, control 20 of 20, lines    SO4, SO5, R1
                                                           99.83%, branches 99.35%; top 28 of 30,
                                                           control 20 of 20, lines 99.69%, branches
                                                           98.92%
workload power                   measured                  40.07 mW a partition; 170.1 mW the block       SO4, SO5, R1
                                                           (the partitions by their own runs)
withdrawn 1024x64 SRAM           in no hand-off view       in none, at either level                       clean run
scan shift, four-state reset     pass                      19 chains; no unknown control output           clean run
================================ ========================= ============================================== ===============

Hand-off views
--------------

``make handoff`` builds every view of both levels from the final layouts
into ``build/mvu_stripe/handoff`` and ``build/mvu_top/handoff``: GDS, LEF
abstract, Liberty at the slow, typical and fast corners (each written in a
session of its own, from the functional SDC without the port drivers),
netlist, SPEF and the SDC of each mode, and for the partition a ``.clock``
file with its registers' mean clock latency at each corner. ``make
check-withdrawn`` finds the withdrawn 1024x64 SRAM in none of them. The
integration notes describe the views, the pins, clocks, resets, scan
protocol, power connection and start-up sequence.

What is open or was not checked
-------------------------------

Nothing is on a pending list, and no locked limit was found to misstate the
requirements. Left unchecked or weak:

- The kit's extra DRC rules were left out at both levels, as a release does
  above 10,000 cells (the top has 105,984 cells with its partitions). They last
  ran, and passed, at the top on its first outline (run SO2). Density was
  checked at neither level. A run after the release on the same layouts
  (run X1) found no marker of the extra rules at either level, and every
  layer but GatPoly under the kit's minimum density, since the block carries
  no fill.
- The top's sign-off timing, IR drop and power rest on the partition's
  Liberty views and abstract, and are estimates. Flat timing across both
  netlists and both SPEF files is the project's own run, and passed in both
  modes at slow and fast.
- The SRAM fast view is characterized at -55 C and stands in for -40 C, so
  fast-corner hold on bank paths is an estimate.
- The partition's ``.clock`` figure (1.638 ns at slow) is the registers' mean
  latency from an ideal edge at the clock pin; the functional SDC's figure
  (1.770 ns) also counts the clock port's driving cell (run R1). At the top the
  partitions' registers come 0.13 to 0.17 ns before the top's at slow and
  0.006 to 0.032 ns after them at fast (clean run); flat timing covers both.
- The global route's margin at the partition column's corners is one track
  (run P5e).
- Mutants: one survives at the partition (a lost reset of ``token_two``,
  reloaded by the first edge of any reset) and two at the top (stripe 2's
  field-read cycles, which no allowed input makes visible, and an arm of
  stripe 2's word packing that only stripe 3 uses), with the reasons in run
  M2.
- Bench weaknesses (run M2): the interface description has no row for a ring
  reset while a confirmed commit waits; a frame cut short after a ring reset
  is undefined; raising FRAME_ROWS against a vector frame that has started
  early is not tested; two branches of the ring node are not covered.
- IR drop is static only; dynamic drop and electromigration were not
  checked. Only scan shift is constrained and simulated; capture timing,
  test patterns and fault coverage are left to the chip's test flow.

Rebuilding
----------

On a machine with the installed tools that ``tools/README.rst`` names and
the IHP SG13G2 kit under ``$PDK_ROOT``::

    git checkout 5e20f8d
    make signoff
    signoff run signoff/mvu_stripe.toml --release --out build/release/mvu_stripe
    signoff run signoff/mvu_top.toml --release --out build/release/mvu_top

rebuilds both levels from synthesis to GDS and hand-off views, signs them off
and runs the project's checks, and then runs the release bars on the same
layouts against the figures in ``runs/signoff.csv``. The flow runs at 8
threads, at which every stage repeats exactly; the clean run took 71 minutes
and the release runs 36 and 33 minutes on 15 cores.
