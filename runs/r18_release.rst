.. ===========================================================================
.. r18_release.rst    Run r18: the SRAM clock schedule on estimates from the
..                    extraction rules
.. ===========================================================================

==========================================================
Run r18: the SRAM clock schedule on extraction estimates
==========================================================

Run r17 (``runs/r16_release.rst``) signed off the layout of the current RTL,
but bank 14 ended 0.2 ps short of its clock window on sign-off's
parasitics. Run r18, its trials and run r19 change only the flow: the RTL, the
constraints and the netlist are run r17's, and every trial started from the
same placement (``3_place.def`` equal byte for byte to run r17's).

1. Cause
========

The clock-tree stage times each SRAM's clock on global routes and places it
in a window: a lead of at least 21 ps at FF over its earliest port
register, and at most 70 ps ahead of the latest flop at SS. In run r17 it
placed bank 14 at a lead of 28.3 ps at FF; sign-off's parasitics read
20.8 ps. The estimates of the global routes took the plain resistance and
capacitance of each layer. On run r17's routed netlist, routed globally
afresh in one session (``/tmp`` scripts, not kept), the SRAM pins read
against sign-off's parasitics of run r17:

=====================================  ====================  ====================
Estimate                               Lead at FF, estimate  Ahead at SS, estimate
                                       less sign-off         less sign-off
=====================================  ====================  ====================
plain layer values (set_layer_rc)      -8.3 to +3.9 ps       -4.4 to +13.5 ps
extraction rules of the platform       -0.6 to +4.0 ps       -6.1 to +4.5 ps
=====================================  ====================  ====================

The latest flop read 363.8 ps with the plain values and 328.2 ps with the
rules, against 332.2 ps at sign-off. From the clock-tree stage on, the
estimates therefore take the extraction rules (commits 3ffd17b and
4559eb3).

2. Attempts
===========

Each line is one layout from the same placement, in order. Leads and
places ahead are sign-off's parasitics (``signoff run --only parasitics``
for the trials, whole sign-off for r18), read by ``scripts/check_sram_window.tcl``.
Change is the largest change from the clock-tree stage's report to sign-off's
parasitics over the 20 SRAMs: the fall of the lead at FF, and the rise of the
place ahead at SS.

=====  =======  =========================  =====================================  ==============
Try    Commit   Change                     Outcome                                Change FF / SS
=====  =======  =========================  =====================================  ==============
B1     4559eb3  estimates from the rules   run r18's first attempt: routing       \-
                                           stage stopped, skew of flops and SRAM
                                           pins 70.5 ps at SS (the original-
                                           sample SRAM 5.0 ps further ahead
                                           than at the tree stage)
B2     e8828a6  guards 8.0 ps FF, 8.5 SS   run r18: bank 14 at a lead of 20.7 ps  7.8 / 4.4
                                           (BUFx3 feeder on a 138 um way)
B3     1eccc3f  feeder BUFx6f or stronger  banks 11 and 17 at 20.0 and 21.0 ps    5.2 / 3.4
                on ways over 90 um,
                guards as B2 (B4 to B7
                keep the feeder)
B4     f062284  guards 8.0 ps FF, 4.5 SS   bank 10 70.3 ps ahead at SS; every     5.7 / 5.4
                                           lead 24.0 ps or more
B5     d32301b  guards 6.0 ps FF, 5.5 SS   bank 15 at a lead of 20.5 ps           5.3 / 2.0
B6     2c8113c  skew bound of the tree     the tree came out the same (1,110      \-
                12 ps among the flops      buffers of ``clk``, the builder's own
                                           skew 8.9 ps at either bound); stopped
                                           at the tree stage and reverted
                                           (ab785c4)
B7     e5fd9df  guards 8.0 ps FF, 5.5 SS   run r19: routing stage stopped, skew   \-
                (largest changes of B2     71.1 ps at SS (the original-sample
                to B5)                     SRAM 5.0 ps further ahead than at
                                           the tree stage, as in B1)
=====  =======  =========================  =====================================  ==============

The narrowest windows are those of banks 11, 15 and 17, 4 to 6 ps wide at FF
on sign-off's parasitics, less than the two guards together. Their SRAMs are
placed between the guards, and from the tree stage to sign-off the lead at
FF moved by -5.7 to +2.9 ps and the place ahead at SS by -7.4 to +5.4 ps
over the trials with the long-way feeder. Each of the trials B2 to B5 left
one SRAM (two in B3) outside its window by 0.3 to 1.0 ps, on the FF side or
the SS side as the guards moved. The skew of the flops, 24 ps at SS, which
sets the top of every window, is one that the tree builder does not see
(its own skew 8.9 ps); B6 showed that the builder's skew bound does not
reach it. Run r21 found the latest flops on an ungated branch, not behind
clock gates (``runs/r21_release.rst``, section 1). A further trial in a scratch checkout, not committed, evened the
standing tree after it was built, with the layout tool's own tree repair
bounded to 12 ps of skew and blind to data paths: its one round was undone, at a skew of 26.4 ps
for ``clk`` against 26.0 ps before, so that does not reach the spread
either.

The long-way feeder held where it was used: bank 15 on a 131 um way with a ``BUFx6f`` feeder
lost 1.4 ps (B3) and 2.7 ps (B5) of lead from the tree stage to sign-off,
where bank 14 on a ``BUFx3`` had lost 7.8 ps (B2) and 7.5 ps (run r17).

3. Run r18
==========

``make signoff SIGNOFF_FLAGS=--record`` on a checkout of e8828a6 in
``/work``, pulled from 4559eb3 after the first attempt, with ``build/`` a
link to a folder that held run r17's synthesis and the first attempt's
stages. The synthesis stamp matched, so the netlist was run r17's, and the
stamps redid every stage from the floorplan on, since the settings had
changed. Sign-off ended::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``report.json`` and the project's checks):

===================================  ============  ======================  ======================
Figure                               Target        Run r17                 Run r18
===================================  ============  ======================  ======================
setup, func, SS                      >= +30 ps     +51.6 ps                +40.1 ps
hold, both modes and corners         >= +2.0 ps    +2.8 ps (FF)            +2.4 ps (FF)
workload power                       <= 80.42 mW   80.129 mW               80.126 mW
static IR drop, TT                   <= 2%         1.85%                   1.93%
skew, flops and SRAM pins, SS / FF   <= 80 ps      66.1 / 47.5 ps          65.9 / 45.1 ps
insertion delay, flops, SS           <= 350 ps     330.0 ps                333.0 ps
hold cell area                       <= 150 um2    187.2 um2               167.0 um2 (2,192 cells)
SRAM input hold, FF                  >= +10 ps     +14.1 ps                +14.1 ps
SRAMs in the window                  20 of 20      19 of 20 (bank 14)      19 of 20 (bank 14,
                                                                           20.7 ps)
===================================  ============  ======================  ======================

Power (mW): clock 4.083, sequential 8.736, combinational 7.295, leakage
2.698, SRAM macros 60.012. Hold cells by class: SRAM inputs 470 (35.0 um2),
scan inputs 70 (4.4), functional D 1,652 (127.6). The cell, scan shift,
reset X, scan enable, clock tree (1,205 tree cells, 16,987 sinks), spare
cell and SRAM input hold checks passed, the views passed their checks and
every view failed on its bad input. ``make check-sram-window`` failed bank
14, so the project's bad inputs that follow the checks (``check-bad``) did
not run, and make ended with exit status 2. ``make -k check-bad`` on the
same build afterwards failed 20 of the 22 checks on their bad inputs, as
they must (cells, clock report and counts, clock tree, hold correlation in
both stages, lane clock, measure goals and inputs, reset X, scan, scan
enable, scan order, scan wire length, spares, SRAM hold in three forms, and
the SRAM window without flops or with nets missing from its parasitics).
``check-sram-window-bad`` and ``check-sram-window-ahead-bad`` need the
window check to pass on the layout first, and did not run.

The README's picture, ``doc/clock_report.rst`` and ``runs/signoff.csv`` are
this run's (``make picture PICTURE_STAGE=6_final PICTURE_WIDTH=600``, the
clock report's datasheet, and the figures that ``--record`` wrote).

4. The flow of record
=====================

No schedule after run r18 brought all 20 SRAMs into their windows on
sign-off's parasitics, and none of B3 to B7 was signed off. Commit 09022a0
returns the flow to e8828a6's settings and clock-tree script, so that the
flow's stage inputs equal those of run r18 by content and the README's
figures are run r18's: estimates from the extraction rules from the clock
tree on, guards of 8.0 ps at FF and 8.5 ps at SS, and the ``BUFx4`` feeder
sized among all buffers. The commits of B3 to B7 stay in the history with
their figures. The SRAM clock window stays open: bank 14's lead of 20.7 ps
at FF is the best of the signed-off layouts, 0.3 ps short, beside B4's
70.3 ps ahead at SS, 0.3 ps over.

5. Hold cell area
=================

The goal of 150 um2 (``signoff/pending``) was missed in run r18 at
167.0 um2, against 187.2 um2 in run r17, and the flow's final stage read
154.5 and 157.8 um2 in trials B4 and B5. The estimates from the extraction
rules are the third attempt at the goal, after the port delay cells and
the global-route margin of release 1.5 (``runs/r15_release.rst``,
section 4). ``make measure`` of run r18 gives the cells by the start of
their endpoints' worst bare path::

    292 endpoints whose worst bare path starts at a flop or SRAM: 0 fails without any margin, 0 tipped by derate, 31 tipped by uncertainty, 261 tipped by the flow margin, 0 not needed
    859 endpoints whose worst bare path starts at an input port: 701 fails without any margin, 93 tipped by derate, 44 tipped by uncertainty, 1 tipped by the flow margin, 20 not needed

The input-port endpoints hold 110.0 um2 of cells (``u_plane_write``
74.8, ``u_org_path`` 26.4, ``u_cand_ingest`` 6.3, ``u_apb_regs`` 2.5), owed
to the input budget and the clock gates in front of the capture registers
(``doc/plan.rst``, section 6). With the SRAM inputs (35.0 um2) and scan
inputs (4.4 um2) they make 149.4 um2. The 17.7 um2 of the flop-launched
endpoints, nearly all ``u_arbiter`` copy registers behind a clock gate with
a median skew of 9.4 ps, come from the flow's hold margin of 6.5 ps. The
hold correlation of run r18 asks more, not less::

    So hold_margin = 11.0 ps, the largest register class, and SRAM inputs 10.5 ps over it
    Settings: hold_margin 6.5 ps, SRAM inputs 11.5 ps over it

so the goal would need a margin under the one that the flow's own
correlation with sign-off supports, and the area stays open with its cause.

6. Not checked
==============

* No release run was made: the SRAM window and the hold cell area are
  open.
* Trials B3 to B5 ran sign-off's parasitics alone (``signoff run --only
  parasitics``) and the window check; no other check of sign-off or of the
  project ran on their layouts.
* The SRAM clock ways are timed on global routes; their extraction
  differs by up to 7.8 ps of lead at FF on a long way with a weak feeder,
  which the flow of record keeps.
* The flops spread over about 24 ps at SS on the timer's reading, which
  the tree builder does not see; that spread narrows every SRAM window. The
  latest flops sit on an ungated branch (``runs/r21_release.rst``,
  section 1). No fix of it was tried.

7. Run r20: the flow of record rebuilt
======================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 86fa258
(the flow of record, section 4) in ``/work``, with ``build/`` a link to an
empty folder, so that synthesis and every stage ran afresh. The routed and
final DEF, the final netlist and the GDS were equal byte for byte to run
r18's (``cmp``), and sign-off ended::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure of ``report.json`` equal to run r18's but the run time of
the RTL simulation, and ``runs/signoff.csv`` as committed. The project
checks gave the same verdicts as on run r18: every check passed but
``make check-sram-window`` (``FAIL  u_plane_write.g_bank[14].u_bank.u_ram:
lead 20.7 ps at FF over the earliest port register, at least 21.0 ps``),
``make measure`` ended ``measure: OPEN, pending: hold cell area``, every
view passed its check and failed on its bad input, 20 of the project's 22
bad inputs failed as they must, and the two window bad inputs that need a
passing window did not run. Make ended with exit status 2 after 78 minutes
(``real 78m7.838s``).
