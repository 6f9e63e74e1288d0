F1: metal fill of the partition, first trial
============================================

Release 1.1 is handed over unfilled, and run X1 measured every layer but
GatPoly under the kit's minimum density. This run tries the new metal fill
stage (``flow/metal_fill.tcl`` with the rules in ``flow/metal_fill.json``)
on the routed partition of run SO7, in a scratch folder: the filler cell
stage, then the metal fill stage, each as ``make`` runs it, from SO7's
``5_2_route.odb``. Nothing of it was signed off yet.

The fill shapes keep 0.6 um from each other and from every wire, pin and
obstruction (the kit asks 0.42 um), 3.5 um on TopMetal1 (the kit asks 3.0 um),
and 2 um from the die edge (3 um on TopMetal1). They are written into the
database, so the flow's extraction and the DEF that sign-off reads carry them.

Results
-------

================== ================ ============ =========================
layer              drawn, run X1    fill added   together (estimate)
================== ================ ============ =========================
Metal1             25.91%           18.01%       43.9%
Metal2             13.59%           23.99%       37.6%
Metal3             16.11%           21.30%       37.4%
Metal4             16.07%           26.00%       42.1%
Metal5             13.04%           36.01%       49.1%
TopMetal1          5.62%            39.64%       45.3%
================== ================ ============ =========================

The drawn figures are release 1.0's (X1), the fill's are this run's share of
the die. The kit asks 35% to 60% on Metal1 to Metal5 and 25% to 70% on
TopMetal1. The fill took 1.2 s and the whole stage 11 s. The router's check
found no marker after fill. The flow's extraction sees the fill: the total
net capacitance of the partition rose from 465.8 pF to 497.2 pF (6.7%), and
the flow's worst setup slack fell from +0.560 to +0.495 ns and hold from
+0.095 to +0.093 ns.

Open
----

- Activ (31.86% against 35%): outside every cell and filler outline the
  partition has 226,651 um2 free (7.9% of the die), mostly the core margin
  and the macros' halos. The GDS step now fills it with 4 um Activ squares
  1 um apart, 1.2 um clear of every cell outline (the kit asks 1.1 um to
  GatPoly and Contact, 1.0 um to NWell) and 2 um inside the die: 53,104 um2,
  or 1.85 points, too little. So the filler stage now leaves windows of 8 rows
  by 30.24 um that hold no logic cell without filler cells (400 of the 480
  such windows, spread over the core; 20,487 filler cells fewer), and the
  GDS fills them too: 162,560 um2 of Activ fill in all, 5.66 points.
  ``signoff run`` with ``--only drc`` and ``density = true``, in a scratch
  copy of the partition's configuration that named these trial files (19
  minutes), then failed on Activ alone::

      FAIL  drc          3 of 4 items passed, 1124 s
              fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
      layer_area_um2    : 994137.858
      ratio_percent     : 34.600

  Every other density rule (global and 800 um windows, Metal1 to TopMetal2,
  GatPoly) and every main rule passed, so the metal fill breaks none. The
  filler cells carry Activ of their own, so a window gained less than its
  fill. The Activ squares are now 4.5 um, 0.5 um apart, laid from the corner
  of each free piece, and every one of the 480 empty windows is used (24,545
  filler cells fewer): 224,978 um2 of Activ fill. The same density run on
  that version (15 minutes) passed every main and density rule::

      PASS  drc          3 of 3 items passed, 896 s Neither the windows nor the
  Activ fill changed the flow's slack (+0.494 ns setup, +0.093 ns hold). The
  GDS step takes 3.5 minutes with the fill. GatPoly (23.49% against 15%) and
  its 400 um no-fill rule pass without fill, so it gets none.
- TopMetal2 was left to the top, whose straps (4 um wide) cross the
  partition every 30 um, so the partition's own density run would read 0%
  against the kit's 25%. The stage now also fills TopMetal2 in the 18 um bands
  between the lanes of those straps, 4 um clear of each, with 10 x 7.5 um
  shapes 3 um apart: 37.42% of the die in a second trial on the same
  database, whose setup slack read +0.494 ns. The partition's abstract
  obstructs TopMetal2 over those 64 bands alone, and is otherwise the same as
  release 1.1's (checked by a diff of the two LEF files). The top's straps
  keep their lanes; the top has not been rebuilt on the new abstract.
- The kit's density and fill rules have not been run on the filled layout;
  nor have sign-off timing and DRC.
