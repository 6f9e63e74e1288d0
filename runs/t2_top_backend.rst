T2: the top from placement to GDS, and flat timing
==================================================

The top's clock tree, routing, fill, GDS with the four partitions merged, and
hand-off views, on the partition's final views from B1 (``make handoff-top
final-top flat-timing``).

============== ========== ========== ================== ======== ===== ============
stage          setup WNS  setup TNS  hold WNS slow/fast overflow DRC   cells
============== ========== ========== ================== ======== ===== ============
placed         +1.486     0          not run            no       no    8,029
tree           +1.679     0          0.269 / 0.076      no       no    8,530
global route   +1.704     0          0.252 / 0.055      0        no    9,369
routed, final  +1.689     0          0.250 / 0.072      no       0     9,369
============== ========== ========== ================== ======== ===== ============

The tree builder counted the partitions' insertion delay from their views but
balanced against the longest, which left the partitions' registers 0.5 to
0.8 ns ahead of the top's, and cost -0.28 ns on scan inputs into the
partitions. A buffer now drives each partition's clock pin, with small delay
stages ahead of it, until the partition's mean register latency meets the
top's at the slow corner:

====== ====================== =================== ==========================
corner top registers (ns)     partition mean vs   skew, top registers / with
       least, mean, most      top mean (ns)       the partitions' (ns)
====== ====================== =================== ==========================
slow   2.103, 2.189, 2.253    -0.015 to +0.029    0.150 / 0.623
fast   0.942, 0.976, 1.000    +0.047 to +0.089    0.058 / 0.291
====== ====================== =================== ==========================

Flat timing (``scripts/flat_timing.tcl``): both final netlists linked, each
partition's SPEF read by path, one session a mode and corner.

====== ====== ========== ==========
mode   corner setup WNS  hold WNS
====== ====== ========== ==========
func   slow   +0.251     +0.238
func   fast   +2.987     +0.008
shift  slow   +19.276    +0.238
shift  fast   +25.554    +0.008
====== ====== ========== ==========

The worst setup path is the partition's own bank read; the worst hold path is
the top's output port ``m_vout_tdata``, with 8 ps to spare at the fast corner.
The figures are from the layout with both reset ports buffered (see SO2).
Die 6,115.20 x 2,165.94 um (13,245,106 um2), 2.8:1, channels of 40 um.
