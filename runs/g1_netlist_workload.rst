G1: the sustained workload on the final netlists
================================================

The sign-off command's gate-level simulation runs every bench run on the
synthesized and on the final netlist of a level, from three random starts and
from all ones. In the partition's runs, stripe 0 is the netlist and the rest
of the block is RTL. The lines below are the workload run's own output in the
clean sign-off runs SO4 and SO5 (commit c8f587a), the same on every start; its
activity gave the power figure.

Partition ``mvu_stripe``, final netlist (``gatesim/final/run.test=workload``,
from seed1, seed2, seed3 and ones alike)::

    FIGURE cycles_per_pixel 2.0000
    FIGURE latency_cycles 9600
    BENCH PASS

The synthesized netlist printed the same three lines. The power check then
read 40.07 mW for one partition on the workload run (func mode, typical
corner, 100% of 137,662 pins annotated with the workload's activity).

Top ``mvu_top``, final netlist in run SO5 (``gatesim/final/run.test=workload``)::

    FIGURE cycles_per_pixel 2.0000
    FIGURE latency_cycles 9600
    BENCH PASS

The power check of SO5 read 170.1 mW for the whole block on the workload run,
an estimate, since the partitions enter by their views.
