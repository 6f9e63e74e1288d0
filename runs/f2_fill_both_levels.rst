F2: fill at both levels, and timing with the fill
=================================================

Release 1.2 fills the block at both levels. This run built both levels with
the fill stages from an empty build folder (``make handoff final-top
flat-timing``, ``THREADS=8``, at commit 0ab54c2 and the commits before it),
and compared the timing with release 1.1's layouts, which ``make`` rebuilt
from the tag ``release-1.1`` in a second folder. That rebuild gave run SO7's
figures exactly (flat timing +0.563 ns setup, +0.043 ns hold; sign-off
+0.462 and +0.092 ns in the partition, +1.784 and +0.048 ns at the top), so
the comparison below is against SO7's layouts.

The fill stages
---------------

In the partition the filler stage (``flow/fill.tcl``) leaves 480 windows of
eight rows by 30.24 um without filler cells, and the metal fill stage
(``flow/metal_fill.tcl``) fills Metal1 to TopMetal1 and the TopMetal2 bands
between the top's straps, as in run F1. The GDS step adds Activ squares
outside every cell outline. At the top, a new stage after routing
(``flow/mvu_top/fill.tcl``) fills Metal1 to TopMetal1 with the partition's
rules and removes every shape within 2 um of a partition (3 um on the top
metals), since each partition keeps its own fill that far inside its edge.
It then lays TopMetal2 rows of 10 x 7.5 um between the grid's straps, 4 um
clear of them, outside the partitions and 3 um inside the die edge. The top's
GDS step adds Activ squares outside every cell, 2 um clear of the
partitions. GatPoly gets no fill at either level, since it meets the kit's
15% without it (23.5% in run X1).

========================= ==================== ====================
share of the die          partition            top, own area
========================= ==================== ====================
Metal1 fill               18.01%               1.41%
Metal2 fill               23.99%               3.47%
Metal3 fill               21.30%               2.19%
Metal4 fill               26.00%               3.93%
Metal5 fill               36.01%               2.16%
TopMetal1 fill            39.64%               2.82%
TopMetal2 fill            37.42%               3.04%
Activ fill                224,978 um2          213,617 um2
========================= ==================== ====================

The top's shares are of its whole die, of which the partitions cover 89%.
The fill stages are quick: in run SO8 the partition's filler and metal fill
stages took 6 and 5 s, its GDS step 43 s, and the top's fill and ECO stages
and its GDS step a few seconds each (the top's whole layout, synthesis to
GDS, took about half a minute). The router's check found no marker after fill at either level.

The top's power grid
~~~~~~~~~~~~~~~~~~~~

The partition's abstract now obstructs TopMetal2 over its 64 fill bands. The
grid builder then cut the top's TopMetal2 straps at every partition, and the
partitions were left unconnected (PDN-0233, "Failed to generate full power
grid"). The partitions' own grid now draws the TopMetal2 straps over them, at
the core grid's pitch and offset, in the lanes that the abstract leaves open;
it is not trimmed, so the straps reach the partition edges, and a short
piece of the same net closes each 2 um gap to the core grid's straps in the
channels (390 of them). The straps lie where release 1.1 had them, and the
grid check finds every shape of both nets connected. The grid stage then
makes each strap one supply pin from end to end, as release 1.1's were; run
SO8 shows what happened without that step.

Parasitics with the fill
------------------------

The fill is in the database and the DEF (``FILLS`` section, 271,921 shapes at
the top), and the sign-off command's layout export carries it. Its
extraction does not see it: ``signoff run --only slack`` on the filled
partition and on the same partition before its metal fill (``5_3_fill.def``)
gave the same SPEF, 459.896 pF of net capacitance at slow in both, and the
same slack (+0.462 ns setup, +0.092 ns hold, release 1.1's figures). So
sign-off's timing carries no fill capacitance at either level. This stands
as a pending row of each level (``parasitics:fill``) whose reason starts
with 'tool:'. The flow's own extraction, which writes the hand-off SPEF, does
see the fill, and flat timing on those SPEFs stands in:

=================================== =============== =============== ===============
total net capacitance, flow SPEF    release 1.1     1.2, no fill    1.2, filled
=================================== =============== =============== ===============
partition                           465.8 pF        465.8 pF        497.7 pF
top, own nets                       234.3 pF        243.9 pF        256.7 pF
=================================== =============== =============== ===============

The partition's routing is release 1.1's, so the 6.8% is the fill alone. The
top was rebuilt on the new partition views and grid: 4.1% more capacitance
before fill, and 5.2% from the fill and the ECO's 43 buffers.

Timing with the fill
--------------------

Flat timing across both netlists with the flow's SPEFs, func mode:

=========================== =============== =========================== ===============
figure                      release 1.1     1.2 before the ECO          release 1.2
=========================== =============== =========================== ===============
setup, slow                 +0.563 ns       +0.526 ns                   +0.526 ns
hold, fast                  +0.043 ns       -0.031 ns                   +0.087 ns
hold, slow                  +0.288 ns       +0.168 ns                   +0.322 ns
=========================== =============== =========================== ===============

The ten worst setup endpoints are the same in both releases, the four lanes
of ``g_stream[2].u_stream.next_second[1][56]`` and ``[1][36]`` and
``g_stream[0]...next_second[1][36]``, each 35 to 37 ps worse (+0.563 to
+0.526 ns for the first four), from the fill capacitance inside the
partition. The ten worst hold endpoints at fast changed: release 1.1's were
``u_ring_node.address[0]`` (+0.043 ns), two ``u_input`` registers (+0.087
ns), ``m_vout_tdata[63]`` and six partition scan inputs (+0.094 to +0.096
ns). In release 1.2 they are five ring node registers (+0.087 to +0.093 ns)
and partition scan inputs (+0.093 ns).

Before the ECO, flat hold at fast failed on five of the top's data inputs
into ``u_input`` (``s_luma_tdata[20]`` at -0.031 ns, ``[10]``, and
``s_bvec_tdata[26]``, ``[21]``, ``[25]``), while the top's own sign-off read
the same paths at +0.047 ns. Flat timing takes the core clock's mean arrival
over the registers of both levels as the ports' launch, which lies 0.23 ns
before the clock at ``u_input``. Taking the fill out of either level's SPEF
showed where the loss came from:

========================= ====================== ======================
flat hold at fast         partition filled       partition not filled
========================= ====================== ======================
top filled                -0.031 ns              -0.058 ns
top not filled            -0.010 ns              -0.037 ns
========================= ====================== ======================

The top's fill costs these paths about 21 ps, the partition's fill gives
27 ps back (it delays the partition's registers, which moves the mean
arrival later), and the rebuilt top itself reads -0.037 ns without any
fill, against release 1.1's +0.043 ns: its clock tree was built again on
the filled partition's views.

The hold ECO
~~~~~~~~~~~~

A scripted stage on the routed and filled top (``flow/mvu_top/eco.tcl``,
``5_4_eco``) mends this. It extracts the filled layout, takes the fill and
the filler cells out, lowers the minimum input delay of the top's data and
scan inputs by 0.15 ns for the repair alone (the flat reading lies 0.13 ns
below the top's own), repairs hold with the flow's 0.05 ns margin, reroutes
the nets whose pins changed and fills again with the same stage code. It
added 43 hold buffers on 68 endpoints and rerouted 94 nets, with no router,
antenna or wiring fault. Flat hold at fast rose to +0.087 ns and no setup
figure moved. The netlist change is these 43 buffers.

Sign-off's own timing, which carries no fill, is the same in the partition
(+0.462 and +0.092 ns). At the top, before the ECO, it read +1.309 ns setup
(``u_input.bvec_data[16]`` into ``u_stripe3``, 0.475 ns less than release
1.1's worst, through the filled partition's input timing) and +0.047 ns
hold; run SO8 has the figures after the ECO.

Density
-------

Release 1.1's partition, rebuilt from the tag, was measured with the same
deck (``signoff run --only drc`` on a scratch copy of its configuration with
``density = true``, 8 minutes): it failed on Activ, Metal1 to Metal5 and
TopMetal1 and TopMetal2 globally (Metal2 13.52%, Activ 31.89%) and on 2, 10,
10, 9 and 12 of the 800 um windows of Metal1 to Metal5, and passed every main
rule. The density deck of the sign-off runs (SO8 and SO9) passes at both
levels:
global Metal2 rose from 13.52% to 37.51% in the partition and from 12.32%
(run X1) to 37.06% at the top, Activ from 31.89% to 36.17% and from 30.76% to
36.23%, and no 800 um window is left under its minimum. Run SO8's record
has the table of every layer at both levels, before and after fill.

Not checked here
----------------

- Sign-off timing with the fill capacitance: the command's extraction leaves
  the fill out (the 'tool:' rows above).
- A strip of about 9 um between the partitions' north edges and the band
  carries almost no Metal2 fill (``runs/mvu_top_fill_metal2.png``), and the
  cause was not looked into; it is 0.5% of the die.
