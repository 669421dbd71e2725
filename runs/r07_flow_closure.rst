.. ===========================================================================
.. r07_flow_closure.rst    Slew, skew margin, scan enable and ECO closure
.. ===========================================================================

================================================
Run r07: slew, skew margin and the scan enable
================================================

Run r06 failed on slew alone and left the skew across flops and SRAM clock
pins 3.8 ps under its limit. This run rebuilt the layout from synthesis with
the flow changes below, in the build folder of the working checkout, and ran
the sign-off command's layout, logic and timing checks on it (``--only``
without the bench, coverage and mutant checks). The layout was built from
the scripts of commit 1df6fdd, and the checks used the sign-off
configuration of commit 79bf4f7 (3.0 mW per SRAM). It also exercised the
ECO stage on a spoiled copy of the routed database and measured the IR
drop with a coarser feed.

1. Slew
=======

The clock-tree stage freed the delay cells HB1xp67 to HB4xp67 for hold
repair and never barred them again, and the routing and ECO stages freed
them for the whole stage. The setup repair that followed hold repair could
therefore take a delay cell as a rebuffer, which is how ``rebuffer2``
(HB1xp67) came to drive nine buffers in run r06. The r06 record said that
the cell choice moves with the layout. That was wrong, as the cause lay in
the scripts. A shared step now frees the delay cells, runs hold repair and
bars them again, and marks each cell that it inserts with the property
``hold_repair``. Design repair runs after the last timing repair of the
clock-tree and routing stages. The rebuilt layout has no net over a slew,
capacitance or fanout limit, and the sign-off command failed the pending
slew row as one under which nothing fails, so the row was removed.

2. Skew across flops and SRAM clock pins
========================================

The SRAM clock lead was aimed at 32 ps at FF and allowed up to 62 ps at SS,
on top of about 26 ps of spread among the flops. It is now aimed at 25 ps at
FF (21 to 30 ps) and held to 42 ps at SS, and the clock-tree stage stops
above 70 ps of skew across flops and SRAM pins. The project's clock report
on the final layout gave the figures below, against run r06.

==============================  ===========  ===========
Figure (project clock report)   r06          r07
==============================  ===========  ===========
skew, flops and SRAMs, SS       76.2 ps      63.4 ps
skew, flops and SRAMs, FF       46.1 ps      41.0 ps
skew, flops alone, SS           25.3 ps      26.9 ps
insertion, flops, SS            313.2 ps     313.5 ps
SRAM lead at FF, least          27.0 ps      15.0 ps
==============================  ===========  ===========

The clock-tree stage estimated 50.6 ps at SS, and routing and extraction
added 13 ps, most of it to the spread of the flops (9.9 ps estimated, 26.9
ps extracted). Four SRAMs (banks 0, 1, 4 and 5) got a lead at FF below the
21 ps aimed at, as no tap within reach gave more. Hold repair padded their
inputs instead, and hold cells rose from 3.38% to 3.77% of cell area.

3. Scan enable
==============

The shift constraints held ``scan_en`` at 1 by case analysis, so its tree
was timed in neither mode. It is now timed in shift mode as an input on
``clk`` with the 4.0 ns budget. The first try left the arrival at the 154
scan flops of chain 8 on ``apb_clk`` under the 1.0 ns bound between the
clocks, read as -3.6 ns of shift setup, and setup repair answered with
8,105 threshold swaps (SLVT 11.9% of cells). A second try timed the port on
both clocks and cut the two cross-clock views with false paths. The
sign-off command then failed two checks::

    FAIL  exceptions   2 of 3 items passed
        fail paths: 2 of 15 exceptions match no path in any mode:
        set_false_path at constraints/shift.sdc:106, ... :107
    FAIL  constrained  18 of 19 items passed
        fail crossings/shift: clk to apb_clk: no bound on the paths to
        u_apb_regs.alive_settle[0]$_DFF_P_/SE ... and 152 more

A third form timed ``scan_en`` on ``clk`` alone and bounded its crossing to
chain 8 by 6.0 ns from the port, one shift period less the budget. The
layout was rebuilt with it (setup +50.2 ps, hold +3.9 ps), and the timing
checks passed but one::

    FAIL  sdc          22 of 23 items passed
        fail limits/shift: set_max_delay: 6 (at most 1)

The locked limits hold every ``set_max_delay`` to 1.0 ns, and no such bound
holds an input with a 4.0 ns budget, so ``scan_en`` cannot be timed on both
clocks in the sign-off constraints. Shift mode holds it at 1 again, as in run
r06, and the project check ``scripts/check_scan_enable.tcl`` times its tree
on the final layout without that case analysis. On the layout of the third
form it gave setup slack +1,388 ps at SS and +1,636 ps at FF over 16,900
scan flops and clock gates, hold +63.0 and +32.3 ps, and no slew violator.

4. ECO stage
============

The ECO stage now also reads the drivers of nets over the slew,
capacitance or fanout limit, resizes them one size up for up to three
rounds, buffers what is left, and repairs setup or hold only where they
fail. Its repair branch was run once on the routed database of this run,
spoiled by ``tests/cases/eco_faults.tcl``, which turned the buffer of largest
fanout (``rebuffer94``, a BUFx16f with 66 loads on the scan enable tree)
into HB1xp67::

    rebuffer94/Y    320.00 1366.10 -1046.10 (VIOLATED)    max slew
    rebuffer94/Y     23.04   89.45  -66.41 (VIOLATED)     max capacitance
    ECO  resize rebuffer94 HB1xp67_ASAP7_75t_L -> BUFx2_ASAP7_75t_L
    ECO  resize rebuffer94 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
    ECO  resize rebuffer94 BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
    ECO  1 cells added, resized or moved, 2 nets routed again
    ECO  after repair: 0 failing endpoints, 0 drivers of nets over a limit

The first form of the stage also ran setup and hold repair with nothing
failing. The router's timing repair then resized 1,056 cells and added 480
hold cells on paths that met, and 4,875 nets were routed again. Timing
repair now runs only for a check that fails.

5. IR drop and its feed
=======================

The IR check with the regular feed (VDD and VSS bump sites on a 40 um
pitch, 28 feed points a net) and with every other column of sites left out
(16 feed points a net, ``make ir-coarse-feed``) gave the drops below, with
80.3 mW on the workload, of which the SRAMs take 60.0 mW (estimates, from
typical-only SRAM views).

===========================  ===============  ===============
Feed                         VDD              VSS
===========================  ===============  ===============
40 um, 28 points a net       1.98% (13.8 mV)  1.66% (11.6 mV)
80 um columns, 16 points     3.23% (22.6 mV)  3.22% (22.5 mV)
===========================  ===============  ===============

The block's drop therefore depends on the 40 um feed, and the integration
notes state it as a requirement on the SoC.

6. Results
==========

The checks that ran on the layout with the second form of the scan enable
constraints passed but for constrained and exceptions (section 3) and
electrical, which failed only on the stale pending row.
The figures are compared with run r06 in the following table.

=====================================  ===============  ===============
Class                                  r06              r07
=====================================  ===============  ===============
slew, pins over 320 ps at SS           18 (619 ps)      0
setup slack, func, SS                  +26.0 ps         +47.2 ps
setup slack, shift, SS                 +777.7 ps        +790.4 ps
hold slack, SS / FF                    +21.9 / +6.5 ps  +24.4 / +5.7 ps
hold cells, share of cell area         3.38%            3.77%
SLVT, share of cells                   4.37%            6.06%
IR drop VDD / VSS                      1.98% / 1.71%    1.98% / 1.66%
power on the workload                  85.0 mW          80.3 mW
DRC beyond stock markers               0                0 (100 of 496
                                                        windows)
constrained, exceptions                pass             fail (scan_en)
=====================================  ===============  ===============

The bench, coverage, mutant and gate-level checks did not run here, and no
figure was recorded.
