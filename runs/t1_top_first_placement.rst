T1: first placement of the top
==============================

The top was placed on the partition's views from P4's placed database: an
abstract LEF and a slow-corner timing view, each written in a session with
only that corner loaded, from the functional constraints without
``set_driving_cell`` (``flow/mvu_top/views.tcl``). The four partitions stand
west to east, R0, with 40 um channels, under a north band of 128.5 um that
holds the top's own 8,076 cells (after repair).

============================= ====================
figure                        T1
============================= ====================
die                           6,115.20 x 2,165.94 um (2.8:1)
band area                     780,744 um2
band utilization              25.0%
cells outside the band        2 (repair buffers)
WNS, slow corner (ns)         +0.912
TNS (ns)                      0
============================= ====================

The worst path is the core reset's release into the histogram's overrun flag
(recovery), 4.0 ns along the band. Paths into and out of the partitions are
timed against the partition's timing view, so they leave out the partition's
own insertion delay until its tree is built. Not checked: hold, the fast
corner, flat timing across the levels.
