B2: the partition's global route on release 1.3's RTL
=====================================================

The stripe's RTL changed in commit 4e989af (run M6): a register per luma frame
number for the block rows written, and a line slot kept after a cut. Built
with ``make handoff-stripe gds-stripe THREADS=8`` on that RTL, the partition
came out one site wider (1,470.72 um, from the synthesized area) and stopped
at its global route gate::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    figures of 5_1_global_route: setup_wns_ns 0.322 ... overflow 2 ...
    Error: global_route.tcl, 85 global route: overflow 2 and setup 0.322 ns, ...

The first routes ended with no overflow. The two edges came from the
incremental route after repair (281 repair and 134 hold buffers), one track
each over their vertical capacity of 19, at 835 to 842 um east and 1,080 to
1,094 um north: 36 um east of the SRAM column, beside bank 1, where every
vertical wire of the stripe passes, since the column blocks Metal1 to Metal4.

From the same clock-tree database we routed twice, each with one layer's
reserve lowered, with 4 threads. The flow's own run with Metal4 at 10% and 8
threads later gave the same figures.

=============================== ========== ============ ===========
trial                           overflow   setup (ns)   hold (ns)
=============================== ========== ============ ===========
as before, Metal4 at 15%        2          +0.322       +0.069
Metal2 at 20% (from 25%)        0          +0.434       +0.068
Metal4 at 10% (from 15%)        0          +0.424       +0.069
=============================== ========== ============ ===========

Both routed clean globally. We kept Metal4 at 10% (commit b3a8dfb), since
Metal2 also carries the cells' pin access and the detailed router finds its
shortfalls there. The whole flow then gave:

=================================== ======================
figure (flow)                       partition, release 1.3
=================================== ======================
global route overflow               0
setup, hold after detailed routing  +0.494, +0.081 ns
DRC markers, antenna violations     0, 0
final setup, hold (with fill)       +0.464, +0.086 ns
utilization                         52.9%
layout time, synthesis to views     4 min 43 s
=================================== ======================

The Metal2 trial was not routed in detail.
