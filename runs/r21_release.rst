.. ===========================================================================
.. r21_release.rst    Run r21: the SRAM clock schedule judged on a whole
..                    global route
.. ===========================================================================

===============================================================
Run r21: the SRAM clock schedule judged on a whole global route
===============================================================

Runs r18 and r20 (``runs/r18_release.rst``) signed off the layout of the
current RTL, but bank 14 ended 0.3 ps short of its clock window on
sign-off's parasitics. Run r21 and its trials change only the clock-tree
stage's SRAM schedule and its guards: the RTL, the constraints, the netlist
and the placement are run r20's, and every trial started from run r20's
``3_place.odb``.

1. Cause
========

The clock-tree stage places each SRAM's clock in a window: a lead of at
least 21 ps at FF over its earliest port register, and at most 70 ps ahead
of the latest flop at SS. It chooses taps and buffer sizes by hundreds of
tries (2,253 legalizations in run r20's stage log), each of which routes
again only the nets that it changed. Bank 14's clock on run r20's tree,
read in one session of the layout tool each (``/tmp`` scripts, not kept):

==============================================  ===========  ============
Reading                                         Lead at FF   Ahead at SS
==============================================  ===========  ============
last try of the clock-tree stage (its report)   28.5 ps      58.2 ps
whole global route of the same tree             24.1 ps      49.8 ps
routed, flow's extraction (``5_route``)         22.7 ps      48.5 ps
sign-off's parasitics                           20.7 ps      47.4 ps
==============================================  ===========  ============

The whole route, which the routing stage also starts from, put the SRAM
pin 7.4 ps later at SS than the last try had, 6.2 ps of it in the feeder
(a ``BUFx3`` on a 138 um way) and the driver and 1.5 ps on the way, and the
routed layout followed the whole
route within 2 ps. From a whole route, a try that resizes one buffer and
routes again only its nets read within 0.7 ps of a whole route of the same
change (bank 14's feeder as ``BUFx3``, ``BUFx4`` and ``BUFx5``: leads of
23.9, 21.4 and 26.1 ps against 24.4, 21.4 and 26.8 ps). A feeder's delay
does not fall with its size: at bank 14 a ``BUFx4`` gave 2.5 to 3.0 ps
less lead than a ``BUFx3``, and a ``BUFx8`` less than a ``BUFx6f``.

The latest flops, which set the top of every window, are not the
registers behind clock gates, as ``runs/r18_release.rst``, section 6,
stated. On run r20's routed layout (flow extraction, SS), 84% of the
16,769 flops are behind a clock gate, but only 134 of the 525 flops clocked
after 330 ps; the 31 latest, traced one by one, all sit under an ungated
branch whose sixth buffer from the port is a ``BUFx4`` (37 ps), and the 45
flops clocked before 310 ps are all behind clock gates.

2. Attempts
===========

Each line is one layout from run r20's placement, in order, with the
stages after the placement run by hand on a scratch copy of the build.
Leads and places ahead are sign-off's parasitics (``signoff run --only
parasitics``), read by ``scripts/check_sram_window.tcl``.

=====  =======  ===========================  ====================================
Try    Commit   Change                       Outcome
=====  =======  ===========================  ====================================
B8     \-       whole route after the        routing stage stopped, skew of flops
                search; sizes stepped one    and SRAM pins 70.8 ps at SS; the
                at a time on whole routes    step stopped at the first size that
                while each step came         read worse, since sizes are not
                nearer the aim; guards       monotonic (bank 14 kept its
                8.0 / 8.5 ps                 ``BUFx3``)
B9     \-       whole route after the        routing stage stopped, skew 70.8 ps
                search; each SRAM that       at SS (bank 18); on sign-off's
                misses its aim there sized   parasitics, run by hand past the
                again from a whole route,    stop, 20 of 20 in the window, leads
                all sizes; guards 8.0 /      21.2 ps (bank 15) and more, at most
                8.5 ps                       67.3 ps ahead
B10    3ed60cc  B9 with guards of 5.0 ps     routing stage 20 of 20, skew
                FF and 8.0 ps SS from B9's   69.2 ps; on sign-off's parasitics
                drift (section 3)            20 of 20, leads 21.3 ps (bank 11)
                                             and more, at most 68.6 ps ahead
                                             (bank 10)
B11    \-       B10 with a ``BUFx6f`` floor  routing stage stopped, skew 70.6 ps
                on ways over 90 um (B3 of    at SS; bank 15 at a lead of 21.5 ps
                run r18) and guards 7.0 /    at FF already at the tree stage
                7.5 ps from B9's sign-off
=====  =======  ===========================  ====================================

B8, B9 and B11 were not committed; their scripts differ from commit 3ed60cc
as the table says. B10's scripts are those of commit 3ed60cc but for two
comments.

3. Drift of the schedule judged on a whole route
================================================

Lead at FF and place ahead at SS (ps) of B9 and B10 at the clock-tree
stage and on sign-off's parasitics, for the SRAMs that came within 5 ps of
either end of the window:

=========  ==============  ==============  ==============  ==============
SRAM       B9 tree         B9 sign-off     B10 tree        B10 sign-off
=========  ==============  ==============  ==============  ==============
original   26.7 / 63.2     26.7 / 67.3     26.2 / 61.3     26.4 / 67.9
bank 7     32.9 / 58.7     35.4 / 63.8     32.8 / 58.6     35.5 / 66.3
bank 10    30.5 / 61.5     30.7 / 66.2     30.6 / 61.4     30.2 / 68.6
bank 11    28.7 / 62.8     26.9 / 60.8     25.5 / 59.6     21.3 / 58.3
bank 13    27.3 / 59.7     28.8 / 64.9     26.9 / 60.6     25.8 / 65.2
bank 14    26.3 / 60.9     22.5 / 58.8     26.1 / 60.1     22.0 / 61.8
bank 15    27.8 / 60.8     21.2 / 55.2     28.2 / 60.5     22.8 / 61.0
bank 17    27.0 / 63.1     23.5 / 63.3     27.4 / 63.1     24.1 / 66.5
bank 18    25.7 / 65.2     23.3 / 65.7     24.9 / 59.0     21.6 / 62.8
=========  ==============  ==============  ==============  ==============

The other eleven SRAMs led by 24.0 ps or more at FF and lay at most
64.7 ps ahead on sign-off's parasitics in both trials. Over the 20 SRAMs,
from the tree stage to sign-off the lead at FF moved by -6.6 to +2.5 ps
(B9) and -5.4 to +2.7 ps (B10), and the place ahead by -5.6 to +5.2 ps and
-2.4 to +7.7 ps. From the tree stage to the routing stage, B9's leads moved
by -1.3 to +3.2 ps and its places ahead by -0.2 to +7.1 ps, 3.0 ps of which
was the latest flop (331.2 to 334.2 ps); these and run r20's changes from
the flow's extraction to sign-off (-3.7 ps of lead, +0.7 ps ahead) give the
guards of 5.0 and 8.0 ps. B9's own sign-off later showed a larger fall at
FF, 6.6 ps at bank 15, whose ``BUFx3`` feeder drives a 117 um way; B11's
stronger feeder on such ways could not bring bank 15 inside its guard at
the tree stage. At B9's tree stage, the earliest port registers of banks
6 to 18 and of the original-sample RAM were clocked 13 to 20 ps before the
latest flop at SS (banks 0 to 5: 4 to 6 ps), which narrows their windows; where a window is
narrower than both guards together, the SRAM is placed between them.

4. Run r21
==========

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3ed60cc
in ``/work``, with ``build/`` a link to an empty folder. The placement
(``3_place.def``) was equal byte for byte to run r20's, and the final DEF
and netlist to trial B10's. Sign-off ended::

    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: 0.000645 (at least 0.002)
    SIGNOFF FAIL rdo_top (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check of sign-off passed (setup +49.9 ps at SS, workload power
80.155 mW). The worst hold end, ``u_arbiter.cu_skips[4]`` at +0.6 ps at FF,
is a register behind ``u_arbiter``'s copy gate that captures from
``u_scheduler``; the flow's extraction had read it at +6.8 ps. ``make
check-sram-window`` passed: 20 of 20 SRAMs in the window on sign-off's
parasitics, as in trial B10. All other project checks passed, ``make
measure`` ended ``measure: OPEN, pending: hold cell area`` (2,131 hold
cells, 163.6 um2), every view passed its check, and every project bad input
failed as it must, the two window bad inputs included, but for
``views-bad-sdc``: the hand-off SDC of this layout names its output
reference register without braces, which the fault script did not
remove, so make ended with exit status 2 after 72 minutes. Commits a13882a
(the ECO stage) and db8ff8b (the fault script) mend the two.

5. Run r22
==========

``make signoff SIGNOFF_FLAGS=--record`` on the clone of run r21, pulled to
commit db8ff8b, with ``build/`` holding run r21's stages. The stamps
matched up to the routing stage, so synthesis, placement, clock tree and
routing were run r21's, and the ECO and final stages ran again. The ECO
stage found 144 registers behind a clock gate that capture from outside it
within 10.0 ps at FF, and repaired 175 ends in one round with 178 cells
added or resized (36 in run r21). The final DEF was equal byte for byte to
that of the trial on run r21's routed database. Sign-off ended::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``report.json`` and the project's checks):

===================================  ============  ======================  ======================
Figure                               Target        Run r18                 Run r22
===================================  ============  ======================  ======================
setup, func, SS                      >= +30 ps     +40.1 ps                +49.9 ps
hold, both modes and corners         >= +2.0 ps    +2.4 ps (FF)            +2.8 ps (FF; r21 +0.6)
workload power                       <= 80.42 mW   80.126 mW               80.155 mW
static IR drop, TT                   <= 2%         1.93%                   1.94%
skew, flops and SRAM pins, SS / FF   <= 80 ps      65.9 / 45.1 ps          69.2 / 47.0 ps
insertion delay, flops, SS           <= 350 ps     333.0 ps                335.6 ps
hold cell area                       <= 150 um2    167.0 um2               171.9 um2
                                                   (2,192 cells)           (2,273 cells)
SRAM input hold, FF                  >= +10 ps     +14.1 ps                +11.8 ps (bank 6)
SRAMs in the window                  20 of 20      19 of 20 (bank 14,      20 of 20 (least lead
                                                   20.7 ps)                21.3 ps, bank 11)
===================================  ============  ======================  ======================

Power (mW): clock 4.095, sequential 8.740, combinational 7.305, leakage
2.704, SRAM macros 60.016. Hold cells by class: SRAM inputs 459
(34.5 um2), scan inputs 86 (5.3), functional D 1,728 (132.1); the
endpoints from input ports hold 108.6 um2 and those launched by flops
23.5 um2, of which 23.0 um2 at ``u_arbiter`` registers behind a clock
gate. The hold correlation of run r22 derives 10.0 ps for register inputs,
the margin that the ECO stage now gives captures across a clock gate, and
the flow keeps 6.5 ps for the rest. On sign-off's parasitics the SRAMs
lead by 21.3 ps (bank 11) to 35.5 ps (bank 7) at FF, and lie 53.8 ps
(bank 6) to 68.6 ps (bank 10) ahead of the latest flop (338.9 ps) at SS.
The skew of 69.2 ps at SS across flops and SRAM pins is the clock
report's, under the specification's 80 ps and the flow's 70 ps.

The cell, scan shift (nine chains), reset X, scan enable, clock tree
(1,205 tree cells and 16,987 sinks as at the tree stage), spare cell, SRAM
input hold and SRAM window checks passed (``checks: all project checks
passed``), ``make measure`` ended ``measure: OPEN, pending: hold cell
area``, every view passed its check, every bad input of the project failed
as it must, the two window bad inputs that need a passing window included
(``check-bad: every check failed on its bad input, as it must``), and every
view failed on its bad input (``views-bad: every view check failed on its
bad input, as it must``). Make ended with exit status 0 after 58 minutes
(``real 57m46.606s``).

The README's picture, ``doc/clock_report.rst`` and ``runs/signoff.csv`` are
this run's (``make picture PICTURE_STAGE=6_final PICTURE_WIDTH=600``, the
clock report's datasheet, and the figures that ``--record`` wrote).

6. Not checked
==============

* No release run was made: the hold cell area is open
  (``signoff/pending``).
* Trials B9 and B10 and the ECO trial on run r21's routed database ran
  sign-off's parasitics (and, for the ECO trial, its slack) alone, with the
  window check; no other check of sign-off or of the project ran on their
  layouts. B8 and B11 stopped at the routing stage.
* The margin of 10.0 ps for captures across a clock gate was derived on run
  r21's layout and applied to the same layout's ECO stage; it has not been
  derived again on run r22 or tried on another placement.
* A whole global route is not quite repeatable: two in a row on run r20's
  tree read the latest flop 0.3 ps apart and bank 14's feeder 0.9 ps apart.
  The windows of banks 11, 14, 15 and 18 are narrower than both guards
  together: in run r22 banks 11 and 18 end 0.3 and 0.6 ps over the lead of
  21 ps at FF, and bank 14 1.0 ps over it.
* The hand-off SDC takes its port reference register from the tree, and in
  this layout that is a spare flop (``spare_82_flop``), which a metal-only
  ECO could take over; the views were not rebuilt with another reference.
* The flops' spread of about 25 ps at SS on an ungated branch
  (section 1) was traced, not mended.
