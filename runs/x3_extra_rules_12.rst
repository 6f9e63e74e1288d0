X3: the kit's extra DRC rules on release 1.2's filled layouts
=============================================================

Release runs leave out the kit's extra DRC rules above 10,000 cells, so the
clean runs SO8 and SO9 and the release runs R3 did not run them. This run
checks them, with the density rules, on the filled layouts, as runs X1 and X2
did on the earlier releases. The fill must break none of them.

``signoff run CONFIG --only drc --out DIR`` at each level, where CONFIG was a
scratch copy of the level's sign-off configuration with ``[decks]`` set to
``extra_rules = true`` (density was already on). The copies are not
committed; the committed configurations are unchanged. The sign-off command
was at version 1.6d. The layouts were those of the working build, whose DEFs
are byte for byte SO8's (the partition) and SO9's (the top).

Partition ``mvu_stripe`` (21 min, ``-j 3``, beside the top's clean run of
SO8)::

    PASS  drc          3 of 3 items passed, 1255 s
            deck: ran 862 KLayout rules, density
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

Each of the six parts of the extra rules ends with "Number of DRC errors for
maximum rule set: 0", and the main and density rules give no marker, so the
fill breaks none of the kit's rules in the partition.

Top ``mvu_top``: started at 23:01 with ``-j 1``; its density and well parts passed, and its
extra rules had not ended when the release was tagged, so the top is
unchecked against them. Run X2 found no marker on release 1.1's unfilled
top.

A first start at the top with ``-j 4`` was stopped after 10 minutes, because
its three parallel parts of the extra rules took 32 GB beside the partition's
sign-off run of SO8 and left 4 GB of the machine's 47 GB free. It was started
again with ``-j 1``.
