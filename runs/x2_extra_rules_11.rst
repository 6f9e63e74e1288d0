X2: the kit's extra DRC rules on release 1.1's layouts
======================================================

Release runs leave out the kit's extra DRC rules above 10,000 cells, so SO7
and R2 did not run them. This run checks them on the layouts of run SO7
(commit 1d52571, the layouts of release 1.1), as run X1 did on release
1.0's.

``signoff run CONFIG --only drc -j 3 --out DIR`` at each level, the partition
first and then the top, beside the release runs of R2, where CONFIG was a
scratch copy of the level's sign-off configuration, at commit 3b9015d, with
``[decks]`` set to ``extra_rules = true``. Density stayed off, since the
block carries no fill and run X1 already gave its figures. The copies are not
committed; the committed configurations are unchanged. The sign-off command
was at version 1.6d.

Results
-------

Both levels: the deck check reports "ran 862 KLayout rules", with the note
"density was not checked", and every part of the extra rules ends with
"Number of DRC errors for maximum rule set: 0" (six parts at each level). At
the top the partitions are black boxes, judged by the partition's own run, as
in every top run.

Partition ``mvu_stripe`` (53 min)::

    PASS  drc          3 of 3 items passed, 3163 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Top ``mvu_top`` (53 min)::

    PASS  drc          3 of 3 items passed, 3187 s
            note: black boxes, not checked inside: mvu_stripe (passed in
              build/signoff/mvu_stripe/report.json)
            note: density was not checked

Reading
-------

The kit's main and extra rules give no marker on release 1.1's layouts at
either level. Density was not measured again: both layouts carry the same
power grids as release 1.0's and no fill, and run X1's figures (every layer
but GatPoly under the kit's minimum) stand as the estimate; the chip's fill
must cover the block.
