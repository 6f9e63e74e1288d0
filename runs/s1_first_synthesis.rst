S1: first synthesis of both levels
==================================

Both levels were synthesized at full size from the first run, with all 20
macros, at 8.474 ns against the slow corner (``make synth-stripe``,
``make synth-top``; counts by ``scripts/count_cells.py``, logic cells without
buffers and ties).

=========== ============= ======= ======= ==== ======
level       logic cells   flops   buffers ties macros
=========== ============= ======= ======= ==== ======
mvu_stripe  24,788        8,800   1,707   2    5
mvu_top     6,123         2,186   234     2    4 partitions
=========== ============= ======= ======= ==== ======

The first count of the partition was 25,918 logic cells with 1,647 buffers; the
figures above are from the same RTL after the kit copy took the SRAM Liberty
from the kit's own library (record P4). The top's count is its own cells, with
the partitions as black boxes.

EVALUATORS. The plan estimated 15,000 cells per partition and set
``EVALUATORS`` after the first synthesis to come nearest that. At 2 the
partition already has 24,788 logic cells, and a third evaluator would add its
alignment multiplexers, adder tree and penalty lookup, so 2 is nearest and
stays. The partition is 65% over the estimate and under the locked ceiling of
30,000. Most of the excess is storage: the plan's stream registers, frame n
window, write queues and vector queue hold about 6,200 bits, each a 63.5 um2
scan flop, and the remaining 2,600 flops are pipeline and control registers.
The outline is sized from the real area (record P1), not from the estimate.
