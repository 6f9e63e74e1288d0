Runs
====

Every run that decided something, in order. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 250 ps setup uncertainty; placed figures
come from the placement estimate of parasitics with ideal clocks. Hold,
overflow and DRC count are not measured before the clock tree and routing.
Area is the core area; utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2), utilization
     - commit
   * - `S1 <s1_first_synthesis.rst>`_
     - both
     - synthesis
     - (estimate) met
     - 0
     - not run
     - not run
     - not run
     - partition 24,788 logic cells, top 6,123
     - d7a9d74
   * - `P1 <p1_stripe_first_placement.rst>`_
     - partition
     - placement, repair
     - -0.658
     - -310.2
     - not run
     - not run
     - not run
     - 2,887,171, 50%
     - a9a6745
   * - `P2 <p2_stripe_early_bank_clock.rst>`_
     - partition
     - placement, repair
     - -0.804
     - -49.7
     - not run
     - not run
     - not run
     - 2,887,171, 49%
     - working tree after a9a6745
   * - `P3 <p3_stripe_read_region.rst>`_
     - partition
     - placement, repair
     - -0.752
     - -352.9
     - not run
     - not run
     - not run
     - 2,887,171, 50%
     - working tree after a9a6745
   * - `P4 <p4_stripe_sram_liberty.rst>`_
     - partition
     - placement, repair
     - -0.211
     - -11.9
     - not run
     - not run
     - not run
     - 2,887,171, 50%
     - d7a9d74
   * - `T1 <t1_top_first_placement.rst>`_
     - top
     - placement, repair
     - +0.912
     - 0
     - not run
     - not run
     - not run
     - die 6,115 x 2,166 um, band 25%
     - d7a9d74
   * - `B1 <b1_stripe_backend.rst>`_
     - partition
     - routed, GDS, views
     - +0.251 (sign-off +0.193)
     - 0
     - +0.096 (sign-off +0.100)
     - 45
     - 0
     - 2,875,000, 51.6%
     - 48933f7
   * - `T2 <t2_top_backend.rst>`_
     - top
     - routed, GDS, views, flat timing
     - +1.689 (flat +0.251)
     - 0
     - +0.072 (flat +0.007)
     - 0
     - 0
     - die 13,245,106
     - 48933f7
   * - `P5a <p5_stripe_outline.rst>`_
     - partition
     - placement, repair
     - +0.028
     - 0
     - not run
     - not run
     - not run
     - 2,800,018, 51%
     - working tree after 2dc869a
   * - `P5b <p5_stripe_outline.rst>`_
     - partition
     - global route (stopped by the overflow gate)
     - +0.375
     - 0
     - +0.100
     - 10
     - not run
     - 2,800,018, 52.8%
     - working tree after 2dc869a
   * - `P5c <p5_stripe_outline.rst>`_
     - partition
     - routed, GDS, views
     - +0.498
     - 0
     - +0.120
     - 0
     - 0
     - 2,800,018, 53.1%
     - working tree after 2dc869a
   * - `P5d <p5_stripe_outline.rst>`_
     - partition
     - global route (stopped by the overflow gate)
     - +0.311
     - 0
     - +0.067
     - 2
     - not run
     - 2,800,018, 52.6%
     - working tree after 2dc869a
   * - `P5e <p5_stripe_outline.rst>`_
     - partition
     - routed, GDS, views
     - +0.491 (sign-off +0.430)
     - 0
     - +0.074 (sign-off +0.077)
     - 0
     - 0
     - 2,800,018, 52.8%
     - dc96678
   * - `T3 <t3_top_rebuild.rst>`_
     - top
     - routed, GDS, views, flat timing
     - +1.545 (sign-off +1.318, flat +0.491)
     - 0
     - +0.064 (sign-off +0.052, flat +0.047)
     - 0
     - 0
     - die 12,923,144
     - 9064326
   * - `SO3 <so3_clean_signoff_failed.rst>`_
     - partition (clean run)
     - sign-off, failed on gatesim
     - +0.430
     - 0
     - +0.077
     - 0
     - 0
     - 2,800,018, 52.8%
     - 79ff12d
   * - `SO4 <so4_clean_signoff.rst>`_
     - partition (clean run)
     - sign-off, SIGNOFF PASS
     - +0.430
     - 0
     - +0.077
     - 0
     - 0
     - 2,800,018, 52.8%
     - c8f587a
   * - `SO5 <so4_clean_signoff.rst>`_
     - top (clean run)
     - sign-off, SIGNOFF PASS
     - +1.318
     - 0
     - +0.052
     - 0
     - 0
     - die 12,923,144
     - c8f587a
   * - `R1 <r1_release.rst>`_
     - both (release runs)
     - sign-off ``--release``, SIGNOFF PASS at both levels
     - +0.430, +1.318
     - 0
     - +0.077, +0.052
     - 0
     - 0
     - as SO4 and SO5
     - 5e20f8d
   * - `SO6 <so6_clean_signoff_m3.rst>`_
     - both (clean run, M3 bench)
     - sign-off, SIGNOFF PASS at both levels
     - +0.430, +1.318
     - 0
     - +0.077, +0.052
     - 0
     - 0
     - as SO4 and SO5
     - a367b9d
   * - `X1 <x1_extra_rules_density.rst>`_
     - both
     - the kit's extra and density rules on SO6's layouts
     - not run
     - not run
     - not run
     - not run
     - 0 outside density; density under the minimum
     - as SO4 and SO5
     - a367b9d
   * - `M4 <m4_frame_recovery.rst>`_
     - both
     - frame recovery: bench runs on both RTLs, layouts to GDS, slack and
       electrical sign-off
     - +0.560, +1.624 (routed, flow's figures)
     - 0
     - +0.095, +0.075
     - 0
     - 0
     - 2,873,231, 52.9% (partition)
     - eca94f8
   * - `SO7 <so7_clean_signoff_11.rst>`_
     - both (clean run, release 1.1)
     - sign-off, SIGNOFF PASS at both levels; project checks pass
     - +0.462, +1.784
     - 0
     - +0.092, +0.048
     - 0
     - 0
     - 2,873,231, 52.9% (partition)
     - 1d52571
   * - `R2 <r2_release_11.rst>`_
     - both (release runs, release 1.1)
     - sign-off ``--release``, SIGNOFF PASS at both levels
     - +0.462, +1.784
     - 0
     - +0.092, +0.048
     - 0
     - 0
     - as SO7
     - 3b9015d
   * - `X2 <x2_extra_rules_11.rst>`_
     - both
     - the kit's extra rules on SO7's layouts
     - not run
     - not run
     - not run
     - not run
     - 0
     - as SO7
     - 3b9015d
   * - `F1 <f1_metal_fill_trial.rst>`_
     - mvu_stripe
     - metal fill stage on SO7's routed partition, flow figures only
     - +0.495
     - 0
     - +0.093
     - 0
     - 0
     - as SO7
     - the commit that adds the stage
   * - `M5 <m5_bench_build.rst>`_
     - both
     - function checks before and after the bench's build change; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - the commit that forks the bench's cases
   * - `F2 <f2_fill_both_levels.rst>`_
     - both
     - fill stages at both levels, top hold ECO, flat timing with the fill
       against release 1.1's rebuilt layouts
     - flat +0.526
     - 0
     - flat +0.087
     - 0
     - 0
     - as SO7
     - 0ab54c2
   * - `SO8 <so8_clean_signoff_12.rst>`_
     - both (clean run, release 1.2)
     - sign-off with density, SIGNOFF PASS at both levels; project checks
       pass; top supply pins found split afterwards
     - +0.462, +1.309
     - 0
     - +0.092, +0.111
     - 0
     - 0
     - as SO7
     - b7e7794
   * - `SO9 <so8_clean_signoff_12.rst>`_
     - both (clean run, release 1.2)
     - sign-off with density, SIGNOFF PASS at both levels; project checks
       pass; supply pins as in release 1.1
     - +0.462, +1.309
     - 0
     - +0.092, +0.111
     - 0
     - 0
     - as SO7
     - 34422ea
   * - `R3 <r3_release_12.rst>`_
     - both (release runs, release 1.2)
     - sign-off ``--release`` with density, SIGNOFF PASS at both levels
     - +0.462, +1.309
     - 0
     - +0.092, +0.111
     - 0
     - 0
     - as SO7
     - b9185d7, c43fd82
   * - `X3 <x3_extra_rules_12.rst>`_
     - both
     - the kit's extra and density rules on the filled layouts
     - not run
     - not run
     - not run
     - not run
     - 0
     - as SO7
     - 34422ea
   * - `M6 <m6_cut_rows_in_progress.rst>`_
     - both
     - bench cases for rows in progress at a cut, the schedule's assertion
       and the underrun flag, on the previous and the mended RTL; partition
       latency run; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 4e989af, c4457ca
   * - `B2 <b2_stripe_global_route_13.rst>`_
     - partition
     - global route of release 1.3's RTL, overflow 2, then two trials and
       the flow to its views with Metal4 at 10%
     - +0.464 (flow)
     - 0
     - +0.086 (flow)
     - 0
     - 0
     - 833,225, 52.9%
     - b3a8dfb
   * - `SO10 <so10_clean_signoff_13.rst>`_
     - both (clean run, release 1.3)
     - sign-off with density, SIGNOFF PASS at both levels; project checks
       pass, the reset simulation on the final netlists and the partition
       latency among them
     - +0.429, +1.806
     - 0
     - +0.052, +0.093
     - 0
     - 0
     - 2,874,169, 52.9%; top 12,931,359
     - c4457ca
   * - `R4 <r4_release_13.rst>`_
     - both (release runs, release 1.3)
     - sign-off ``--release`` with density, SIGNOFF PASS at both levels
     - +0.429, +1.806
     - 0
     - +0.052, +0.093
     - 0
     - 0
     - as SO10
     - d664242
   * - `X4 <x4_extra_rules_13.rst>`_
     - both
     - the kit's extra and density rules on SO10's layouts
     - not run
     - not run
     - not run
     - not run
     - 0 at both levels
     - as SO10
     - d664242

Verification runs: `M1 <m1_mutants.rst>`_ and `M2 <m2_mutants.rst>`_
(mutants and coverage at both levels), `G1 <g1_netlist_workload.rst>`_ (the
workload on the final netlists) and, after release 1.0, `M3
<m3_frame_rows_early.rst>`_ (the early vector frame under a raised
``FRAME_ROWS``, and a probe of a never-written field slot) and `M4
<m4_frame_recovery.rst>`_ (the recovery from frames cut short, release 1.1's
change, with its bench runs on both RTLs and the rebuilt layouts), and after
release 1.1 `M5 <m5_bench_build.rst>`_ (the bench's run time and build),
and after release 1.2 `M6 <m6_cut_rows_in_progress.rst>`_ (the cases and
fixes of release 1.3, and the partition latency).

Sign-off runs: `SO1 <so1_stripe_signoff.rst>`_ (the partition, SIGNOFF PASS)
and `SO2 <so2_top_signoff.rst>`_ (the top) on the first outlines, and the
clean runs on the final outlines, `SO3 <so3_clean_signoff_failed.rst>`_
(stopped at the partition) and `SO4 and SO5 <so4_clean_signoff.rst>`_. The
recorded figures are in ``signoff.csv``, which the sign-off command writes
with ``--record``. The release runs of release 1.0, on the layouts of SO4 and
SO5, are `R1 <r1_release.rst>`_. After the release, `SO6
<so6_clean_signoff_m3.rst>`_ rebuilt both levels from an empty build folder
with the bench of M3 and gave the same figures. `SO7
<so7_clean_signoff_11.rst>`_ is the clean run of release 1.1, and wrote both
levels' new figures into ``signoff.csv``; `R2 <r2_release_11.rst>`_ are
release 1.1's release runs on SO7's layouts, and `X2 <x2_extra_rules_11.rst>`_
ran the kit's extra rules on them. Release 1.2 fills both levels (`F2
<f2_fill_both_levels.rst>`_); `SO8 and SO9 <so8_clean_signoff_12.rst>`_ are
its clean runs with the density rules, SO9 the one whose top is released and
whose figures are in ``signoff.csv``, `R3 <r3_release_12.rst>`_ its release
runs, and `X3 <x3_extra_rules_12.rst>`_ the kit's extra rules on its filled
layouts. Release 1.3 changes the partition's RTL (run M6) and lays both levels
out again (`B2 <b2_stripe_global_route_13.rst>`_); `SO10
<so10_clean_signoff_13.rst>`_ is its clean run, whose figures are now in
``signoff.csv``, `R4 <r4_release_13.rst>`_ its release runs, and `X4
<x4_extra_rules_13.rst>`_ the kit's extra rules on its layouts, clean at both
levels.

Pictures: ``mvu_stripe_placed.png`` (P4) and ``mvu_top_placed.png`` (T1), made
by ``scripts/picture.py`` from the placed DEFs, and ``mvu_stripe_routed.png``
and ``mvu_top_routed.png`` (SO10, release 1.3), made by ``make pictures``
from the final DEFs of the clean run, with ``mvu_top_fill_metal2.png``, a
window of the top's GDS around the first channel with Metal2 (blue) and its
fill (orange). Macros and partitions are dark, standard cells
are shaded by density, fill is left out.
