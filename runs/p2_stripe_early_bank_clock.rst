P2: the early bank clock stands in before the tree
==================================================

The flow's constraints (``constraints/mvu_stripe.flow.sdc``) give the clock an
ideal latency of 0.5 ns and the four banks' clock pins none, until the tree is
built. On P1's placement this alone gave WNS -0.17 ns. Placed again from the
floorplan, the run gave WNS -0.804 ns and TNS -49.7 ns: far fewer failing
endpoints, but a worse bank 0.

The worst path left bank 0 (the top bank, at y = 1,606 um), ran through the
bank mux in channel B (y = 1,062 um) and ended at a stream register at
y = 393 um, about 2.5 ns of wire and inverters after the macro. The placer had
put the stream registers and frame n's window in the open core south of the
column (their centroids at y = 325 to 700 um), where the alignment logic that
reads them also sat.

Fix for the next run: hold the read datapath (bank mux, stream registers,
frame n window) in a region east of the column, level with its channels (P3).
