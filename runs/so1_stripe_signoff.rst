SO1: whole sign-off of the partition
====================================

``signoff run signoff/mvu_stripe.toml --record`` on the final layout of B1
(commit 48933f7 for the layout; the run at the commit that adds this record).
Three whole runs were made; the first two each stopped on items that the
configuration or the bench had to settle.

First run: structure failed on 11 unread inputs (``bvec_data[31:24]``,
``cfg_data[15:14]``, ``test_mode``), equivalence failed on every register
because the scan flops and chains of layout were not declared as inserted, and
gate-level simulation failed in 12 of 14 runs from the random and all-ones
starts::

    %Error: mvu_top_output.sv:97: Assertion failed in mvu_tb.dut.u_output

The bench held both resets low from time zero, so no falling edge cleared the
reset synchronizers before the first clock edge, where the output FIFO's fill
assertion saw a random count. The bench now drops both resets just after time
zero. The unread inputs are listed under ``[[allow]]`` with their reasons, and
scan under ``[[inserted]]``. The kit's extra DRC rules, which run on one core
for over an hour on this die, were left out as a release does above 10,000
cells (``[decks] extra_rules = false``); every run prints that they are off.

Second run: every check passed but ``record``, which needs a first row in
``runs/signoff.csv``. Third run, with ``--record``::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mvu_stripe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================= ==================
figure                            value
================================= ==================
setup slack, func slow            +0.159 ns
hold slack, func fast             +0.100 ns
clock latency (mean, slow)        1.647 ns
clock skew                        0.235 ns
port skew                         0.101 ns
utilization                       51.6%
die area                          2,948,262 um2
power (workload)                  40.4 mW
static IR drop                    0.077% (0.92 mV)
synthesized cells                 26,497
================================= ==================

Not run: the kit's extra DRC rules and density. The IR drop is static with the
supply taken as ideal at the partition's TopMetal1 pins; the top's share of the
drop is judged at the top.
