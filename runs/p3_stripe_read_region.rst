P3: the read datapath region
============================

The floorplan creates a region east of the bank column, from the bottom of
bank 3 to the top of bank 0, and puts the cells of ``u_store``, the stream
registers and frame n's window in its group. The first try gave WNS -0.324 ns,
but the region held only 864 um2 of cells: the scan swap rebuilds every flop
and the new flops joined no group, so the registers were free again and the
figure was luck. With the swap keeping each flop in its group, the region held
305,810 um2 at 48% and the run gave WNS -0.752 ns, TNS -352.9 ns.

Now the registers sat east of the column, but the worst path began::

    u_store.g_bank[3].u_bank.u_macro/A_DOUT[24]           6.761
    rebuffer2010/X (sg13g2_buf_1), 157 fF, slew 1.0 ns    7.501
    remap25938/X (sg13g2_and2_1)                          8.023

and the report listed a maximum-capacitance violation on every bank output
with a limit of 0.00. The flow platform's copy of the 512x64 Liberty quotes the
outputs' ``max_capacitance`` as the string "6.4e-14", which reads as zero,
where the kit's own library gives 0.064 pF. Repair then drives each bank output
with the smallest buffer it has.

Fix for the next run: the kit set-up takes the SRAM Liberty from the kit's own
library (P4).
