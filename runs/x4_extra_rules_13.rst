X4: the kit's extra DRC rules on release 1.3's layouts
======================================================

Release runs leave out the kit's extra DRC rules above 10,000 cells, so SO10
and R4 did not run them. This run checks them, with the density rules, on
SO10's layouts, as runs X1 to X3 did on the earlier releases.

``signoff run CONFIG --only drc --out DIR`` at each level, where CONFIG was a
scratch copy of the level's sign-off configuration with ``[decks]`` set to
``extra_rules = true`` (density was already on), in SO10's clone, so on its
layouts. The copies are not committed. The sign-off command was at version
1.6d.

Partition ``mvu_stripe`` (47 min, ``-j 3``, beside the release runs of R4)::

    PASS  drc          3 of 3 items passed, 2843 s
            deck: ran 862 KLayout rules, density
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

Each of the six parts of the extra rules ends with "Number of DRC errors for
maximum rule set: 0", and the main and density rules give no marker.

Top ``mvu_top``: a first start with ``-j 2`` beside the top's release run
ran the extra rules as one process, which had not ended after 36 minutes. It
was stopped once the release run had ended and started again alone with
``-j 4`` at 13:09, which splits the extra rules into six parts, four at a
time, in about 4 GB, and passed in 52 minutes::

    PASS  drc          3 of 3 items passed, 3101 s

All six parts end with "Number of DRC errors for maximum rule set: 0", and
the main and density rules give no marker, so the filled top breaks none of
the kit's rules (the partitions are judged by their own run).
