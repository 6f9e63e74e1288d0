P1: first placement of the partition
====================================

The partition's first pass through floorplan, scan swap, grid, global
placement, chain stitching, placement and repair (``make place-stripe``). The
core is sized from the netlist for 53% after 20% growth, with flops counted at
the scan flop's size: 1,471.68 x 1,961.82 um, about 3 wide by 4 tall. The bank
column stands on the west side under the field, as in the plan's figure.

Result: WNS -0.658 ns, TNS -310.2 ns, 1,111 failing endpoints, every one
starting at a bank. The bank read path, from the report::

    u_store.g_bank[2].u_bank.u_macro/A_DOUT[12]           6.804
    rebuffer1918/X (sg13g2_buf_1), 130 fF, slew 0.83 ns   7.472
    remap14279, remap14281, remap14302 (bank mux)          7.989
    five inverters to u_frame_window.g_land[1].held[12]    8.538
    required (setup 0.345)                                 7.879   slack -0.658

Diagnosis. Two causes. First, the plan's early bank clock (banks clocked about
0.5 ns ahead) is not there before the clock tree, so the read cycle is 0.5 ns
shorter than planned. Second, each bank output drives a ``sg13g2_buf_1`` into
130 fF, which repair never upsized. Centring the column vertically was tried on
three seeds and was no better (-0.64 to -0.81 ns).

Fix for the next run: stand in for the early bank clock with ideal latencies
in the flow's constraints until the tree is built (P2).
