.. ===========================================================================
.. r02_first_placement.rst    First floorplan, placement and global route
.. ===========================================================================

=============================================
Run r02: first placement and global route
=============================================

The netlist of run r01 was taken through floorplan, scan flop swap, global
placement, chain stitching, detailed placement and a first global route.

1. Floorplan and placement
==========================

The outline follows from 52% starting utilization at an aspect ratio of 2:1.

======================  =================================================
Item                    Value
======================  =================================================
Cell area               10,153 um2
Macro area              13,704 um2 (19 x 16.72 x 42 + 16.72 x 21.6)
Outline                 302.94 x 151.47 um
Start utilization       52.0%
After placement         56.4% (port buffers and repair)
Scan chains             0 to 7 on ``clk``, 2,081 or 2,082 flops each;
                        8 on ``apb_clk``, 152 flops
======================  =================================================

The outline is larger than the plan's first estimate of 280 x 140 um
because the cell area is 10,153 um2 against the estimated 6,500 (run r01).

2. Timing after placement
=========================

Timing at SS with ideal clocks, derates and uncertainty:

=============  ==========
Figure         Value
=============  ==========
Setup WNS      -6.7 ps
Setup TNS      -10.2 ps
Hold WNS       +18.4 ps
=============  ==========

Two endpoints fail, in lanes 1 and 0 (-6.7 and -3.5 ps). The worst path
is abridged below from the placement timing report. The clock edge less
30 ps of uncertainty is at 970.0 ps, and the library setup time of the
capturing flop brings the required time to 931.8 ps::

    Startpoint: g_lane[1].u_lane.align_select[3]$_SDFFE_PP0P_
    Endpoint: g_lane[1].u_lane.row_hadamard[37]$_DFF_P_
    ... 12 FAx1 full adders, 10 of them through the carry ...
                             938.5   data arrival time
                      -30.0  970.0   clock uncertainty
                      -38.2  931.8   library setup time
                             931.8   data required time
                              -6.7   slack (VIOLATED)

The path is logic, not wire. It is within the 50 ps allowed at this stage,
and is left to timing repair after the clock tree.

3. Global route
===============

The first global route overflowed by 85 tracks on 82 gcell edges (M4 58, M6
23, M2 4), all in the channel of the B2/B3 pair and where it opens into the
central channel. The track counts per layer across the bank rows are given
below against the long-wire counts of the plan.

===============  ==========  =====================  =================
Band             Long wires  Free tracks after      Least spare after
                 (plan)      straps and adjustment  the route
===============  ==========  =====================  =================
North bank row   320         435                    124
Central channel  728         2,862                  432
South bank row   320         426                    116
===============  ==========  =====================  =================

The bank rows carry their read words with room to spare, as the plan's
estimate of 430 tracks after adjustment said. The overflow is local to a pair
channel, where the bank port registers and the pin access of two macros meet;
it is treated before detailed routing.
