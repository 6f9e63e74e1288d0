M1: mutants and coverage at both levels
=======================================

The sign-off command's mutant and coverage checks were run on the RTL with the
seven-run bench, at both levels (``--only lock,design,bench,mutants,coverage``,
4 cores). The first draw left five survivors at each level, two short of the
bar of 26 in 30. Each was answered with a better bench case, never by a change
of the RTL or the model.

============ =============== =============== ===================== =====================
level        all, before     control, before all, after            control, after
============ =============== =============== ===================== =====================
mvu_top      25 of 30        18 of 20        27 of 30              20 of 20
mvu_stripe   25 of 30        18 of 20        27 of 30              19 of 20
============ =============== =============== ===================== =====================

Coverage, lines and branches: 99.05% and 98.47% at the top, 99.49% and 98.71%
in the partition, with no exclusion. The bench's simulation time rose from 11
to 13.2 s.

The cases added: 32-row frames in the workload, so that a block row shares its
field slot with an older one and the next frame's first row must wait for it;
a long idle and a whole frame after the core reset; both resets released in
test mode; a ring reset inside the commit's four-cycle confirmation; a held
back block row, so that every stripe starts row 4 without it; and a 600-cycle
gap that leaves only one candidate's newest line late. That last case is
timing-sensitive: only gaps of about 575 to 625 cycles show the fault.

Survivors left, each a known weakness of the bench:

- top 16 and partition 14 show only while ``scan_en`` is high, which the
  specification gives no port behaviour for in RTL.
- top 27 moves the row-start field reads within their window; only the timing
  of ``s_bvec_tready`` under a held-back source changes, which the bench does
  not model cycle by cycle.
- top 29 is a branch of stripe 2's word packing that no beat reaches.
- partition 2 (``token_two`` loses its reset) is reloaded at the first edge of
  any reset, and all it feeds is held in reset.
- partition 21 changes the modulo-3 step that needs frames of 136 rows or
  more, beyond the bench's time.
- partition 93 (a bank enabled on idle cycles) adds reads whose data no
  register takes.

Uncovered lines that no test reaches yet: two modulo-3 cases that need 40 and
48-row frames, two ``default`` arms, the block-row counter's hold at 255, and
a ring reset during the commit's 18-cycle apply (now specified in the
interface description, not yet tested).
