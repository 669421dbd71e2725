.. ===========================================================================
.. r04_first_signoff.rst    First whole sign-off run of rdo_top
.. ===========================================================================

=================================
Run r04: first whole sign-off run
=================================

``make signoff`` ran on a clean checkout of commit 4c58b01. It rebuilt every
stage from synthesis to the GDS (about 10 minutes), ran the whole sign-off
in both modes (48 minutes with four jobs) and then the project's checks.
Excerpts of the reports are in ``doc/signoff_excerpts.rst``.

1. Result
=========

The verdict was ``SIGNOFF FAIL``: 25 checks passed and four failed. Slack,
clocks, electrical, equivalence with the RTL and the synthesized netlist,
gate-level simulation of all twelve runs on both netlists, crossings, power,
routing, LVS and the bench checks passed. The project's checks passed.

=============  =========================================================  ===============================
Check          Failure                                                    Action
=============  =========================================================  ===============================
structure      16 constant outputs (``apb_prdata[31:16]``) and 18         listed under ``[[allow]]`` with
               unread inputs (``apb_paddr[1:0]``, ``apb_pwdata[31:16]``)  the interface's reason
drc            one ``V0.M1.AUX.3`` marker at (9.96, 69.25): a router      signals routed on M2 to M7,
               wire on M1 over a cell's contact                           M1 left to pin access
ir             VDD 8.19% (57.3 mV), VSS 3.97% (27.8 mV), against 3%       M8/M9 rework, run r05
record         no ``runs/signoff.csv`` yet                                recorded by run r06
=============  =========================================================  ===============================

The structure items are bits that the interface datasheet leaves unused:
registers are at most 16 bits wide, and the APB slave ignores address bits
1:0. With detailed routing on M2 to M7 the DRC deck passed on a rebuilt
layout. On that layout the flow's timer gave setup at SS of +26.2 ps and
hold at FF of +6.7 ps, against +23.8 and +5.5 ps in run r03, so the change
costs no timing. They are not sign-off figures, and no slack of this run's
own layout was recorded.

2. IR drop
==========

At 84.7 mW on the workload the average VDD drop is 41 mV and the smallest,
at a cell right under a bump, 28 mV. The worst point lies in the bottom row
of the pair channel between banks 13 and 14, at the south edge. The first
reading put the loss between the M9 straps and the cell rails; run r05
showed that it builds up along the M9 straps themselves, and fixed it.

The workload gives 3.24 mW for each SRAM, because the added macro power of
0.31 mW was set against the clock-pin energy alone (2.69 mW at 1 GHz) while
the Liberty view also charges the data pins. The drop above is therefore
slightly pessimistic; the added power should be 0.07 mW.
