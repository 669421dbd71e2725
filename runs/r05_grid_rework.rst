.. ===========================================================================
.. r05_grid_rework.rst    IR drop: cause and the M8/M9 rework
.. ===========================================================================

====================================
Run r05: IR drop and the grid rework
====================================

Run r04 read a static drop of 8.19% on VDD and 3.97% on VSS against the 3%
limit. This run found where the drop builds up, changed the grid and rebuilt
the layout, then ran the sign-off command's power and IR checks alone
(``--only power,ir``) on the rebuilt layout.

1. Cause
========

The IR analysis of run r04 was repeated with one layer group at a time made
nearly ideal (its resistance scaled by 0.01). The worst and average VDD drop
of each trial are given below.

=================================  =================================
Layers made nearly ideal           VDD worst / average (mV)
=================================  =================================
none (run r04)                     57.3 / 41.4
M9                                 11.3 / 3.0
everything except M9               34.3 / 34.0
M7, M8 and V8                      40.1 / 34.7
M7                                 45.4 / 36.5
M5, M6 and V5                      43.4 / 38.7
rails, stacks, V1 to V4, M4        49.0 / 40.7
=================================  =================================

Nearly all of the drop builds up along the M9 straps. Each bump fed a single
1.6 um M9 strap of its net, and its whole current ran along it to the next
M8 crossing. The bump at (15, 20) sends 7.84 mA over 14 um of strap at
0.25 ohm/um, about 27.5 mV, which matches the 27.7 mV found at the best cell
pin. The earlier reading, that the loss lay between M9 and the rails, was
wrong.

2. Change
=========

M8 and M9 carry no signals, so both got a strap of each net every 10 um
instead of 20, at the same 1.6 um width. Each 16 um pad now covers two M9
straps of its net (28 feed points a net instead of 14), and its centre lies
1.32 um from an M8 strap of its net. The grid generator requires a pitch of
at least twice the width plus spacing, so the two nets' straps alternate at
3 um and 7 um. M7 is unchanged.

3. Result
=========

The rebuilt layout and the power and IR checks give the figures below.

===========================  ==============================  ==============================
Figure                       Before (run r04)                After
===========================  ==============================  ==============================
VDD worst                    57.3 mV, 8.19%                  13.8 mV, 1.98%
VDD average                  41.4 mV                         5.2 mV
VSS worst                    27.8 mV, 3.97%                  12.0 mV, 1.71%
global-route overflow        0                               0
router violations            0                               0
setup at SS (flow's timer)   +23.8 ps                        +20.3 ps
hold at FF (flow's timer)    +5.5 ps                         +7.4 ps
===========================  ==============================  ==============================

The integration notes budget the block at 2% of drop from its feed points,
so VDD at 1.98% meets that with almost no margin. DRC, LVS and the other
checks were not run on this layout in this run; the whole run that follows
the change covers them.
