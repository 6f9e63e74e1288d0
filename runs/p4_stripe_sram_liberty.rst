P4: SRAM Liberty from the kit's own library
===========================================

Same floorplan, region and constraints as P3, with the kit copy's SRAM Liberty
taken from the kit's library (``flow/kit_setup.sh``). Synthesis reran on the new
Liberty (24,788 logic cells, 1,707 buffers).

============================ ========== ==========
figure                       P1         P4
============================ ========== ==========
WNS (ns)                     -0.658     -0.211
TNS (ns)                     -310.2     -11.9
bank 0 read slack (ns)       -0.452     -0.167
bank 1 read slack (ns)       -0.588     -0.187
bank 2 read slack (ns)       -0.658     -0.049
bank 3 read slack (ns)       -0.649     -0.211
utilization                  50%        50%
============================ ========== ==========

The bank read path (DR-7) now reads, from the report::

    u_store.g_bank[3].u_bank.u_macro/A_DOUT[57]           6.759
    max_cap12584/X (sg13g2_buf_2)                         7.075
    _30874_/Y (sg13g2_a22oi_1), bank mux                  7.365
    and2, four inverters                                  8.054
    rebuffer20774/Y (sg13g2_inv_1), 58 fF                 8.472
    u_frame_window.g_land[0].held[185] D                  8.492
    required (0.5 ns early bank clock, setup 0.442)       8.282   slack -0.211

WNS is 2.5% of the period, inside the 5% asked of placement. What is left is
an undersized last inverter and the long read data route; the clock tree must
now build the early bank branch that the ideal latencies stand in for.

Not checked here: hold, the fast corner, routing. The sign-off command's
Liberty for the banks is the platform's copy, so its electrical check will see
the zero limit on the bank outputs; they are to be listed as macro pins held to
the constraints' limit.
