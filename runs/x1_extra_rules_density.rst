X1: the kit's extra DRC rules and its density rules on the final layouts
========================================================================

The release runs leave out the kit's extra DRC rules above 10,000 cells and
check no density, so both stood as unchecked in release 1.0. This run checks
both on the layouts of run SO6 (commit a367b9d, the layouts of release 1.0).

``signoff run CONFIG --only drc -j 4 --out DIR`` at each level, the two side
by side, where CONFIG was a scratch copy of the level's sign-off
configuration with ``[decks]`` set to ``extra_rules = true`` and ``density =
true``. The copies were deleted after the run and are not committed; the
committed configurations are unchanged. The sign-off command was at version
1.6d.

Results
-------

Both levels ran the kit's 862 KLayout rules (main, extra and density). Every
marker is a density marker: the main and the extra rules gave none at either
level. At the top the partitions are black boxes, judged by the partition's
own run, as in every top run.

Partition ``mvu_stripe`` (45 min)::

    FAIL  drc          3 of 16 items passed, 2710 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [...]
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' [...]
            fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio
              for any 800.0 x 800.0 um2 chip area [%]: 25.00' [...]
            [M2 to M5: .j once each, Fil.h 10, 10, 9 and 12 windows; TM1.c and TM2.c once each]
    Number of DRC errors for maximum rule set: 0      (each of the six extra-rule parts)

Top ``mvu_top`` (110 min, most of it the density deck)::

    FAIL  drc          3 of 16 items passed, 6619 s
            [the same 13 density rules; Fil.h windows: M1 32, M2 70, M3 64, M4 62, M5 75]
            note: black boxes, not checked inside: mvu_stripe (passed in build/signoff/mvu_stripe/report.json)
    Number of DRC errors for maximum rule set: 0      (each of the six extra-rule parts)

Global densities from the density deck's table (the kit's minimum and
maximum in brackets):

============ ================= ================= ==================
layer        mvu_stripe        mvu_top           kit
============ ================= ================= ==================
Activ        31.86%            30.76%            35% to 55%
GatPoly      23.49%            23.21%            at least 15%
Metal1       25.91%            24.55%            35% to 60%
Metal2       13.59%            12.32%            35% to 60%
Metal3       16.11%            15.25%            35% to 60%
Metal4       16.07%            14.44%            35% to 60%
Metal5       13.04%            12.63%            35% to 60%
TopMetal1    5.62%             5.58%             25% to 70%
TopMetal2    0.00%             13.00%            25% to 70%
============ ================= ================= ==================

Reading
-------

The layouts carry no metal or active fill, so every layer but GatPoly is
under the kit's minimum, globally and in most 800 um windows. No layer is
over a maximum. The extra rules, which no run had checked on the final
outlines, pass at both levels. Density stays open: the block is handed over
unfilled, and the chip's fill must bring Activ, Metal1 to Metal5, TopMetal1
and TopMetal2 over the block to the kit's minimums. Fill shapes inside the
block change its wire capacitance, which the sign-off timing does not
include.
