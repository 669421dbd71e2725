.. ===========================================================================
.. r16_release.rst    Runs r16 and r17: the layout of the mended RTL
.. ===========================================================================

===================================================
Runs r16 and r17: the layout of the mended RTL
===================================================

Two RTL defects were mended after release 1.5: AMVP vectors and predictors
at half-way points of the precision's grid rounded away from zero, where
H.266 (clause 8.5.2.14) rounds toward zero, and ``rst_n`` entered two
separate synchronizers, so that the stream handshake gates and the core
could switch on different edges. The mends need a new layout.

* Run r16 built the first reset mend (commit 45194a1), in which the gates
  took a second stage of their own from the core synchronizer's first
  stage. Sign-off's crossings check failed that structure (section 2), and
  the RTL was changed again.
* Run r17 built the current RTL. Its first attempt (commit e8b8d9c)
  stopped at the clock-tree stage; with a small overflow left to the
  routing stage (commit f6a045f) it went through, and sign-off passed every
  check but a stale pending row (section 3); with the row removed it ended
  ``SIGNOFF PASS rdo_top: 29 passed`` (section 6). The SRAM window of bank
  14 and the hold cell area remain open among the project's targets.

1. The mends and their tests
============================

Rounding. ``amvr_round`` in ``rtl/rdo_cand_ingest.sv`` adds the extra one
for a negative value (commit 6f3f667). The model, the directed cases and
the bench package are the specification's (commit 1248cda), and
``tests/cases/gen_cases.tcl`` writes the cases file byte for byte (154
cases; ``cmp`` against the specification's file gave no difference). ``signoff
run --only lock,design,bench,coverage,mutants`` passed the whole bench on
the mended RTL. ``make rounding-mutants`` (in ``make ci``) patches three
wrong roundings into a copy of the RTL, and the data cases kill each::

    mutant round_away: killed, 20 mismatches
    mutant round_down: killed, 20 mismatches
    mutant round_integer_bias: killed, 4 mismatches
    rounding mutants: PASS, 3 of 3 killed

Reset. The ``rst_n`` crossing of ``signoff/rdo_top.toml`` lists
``u_core_rst.meta`` alone. On a placed netlist of the RTL before the mends
(commit f99db05, ``signoff run --only crossings`` with the new entry) the
check failed as it must::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_port_rst.meta (clk).

The first mend (commit 04c0d10) fed a second-stage flop of the gates from
``u_core_rst.meta``. Sign-off's reset scheme wants a synchronizer's first
stage to feed its second alone, and failed it in run r16 (section 2). The
current RTL (commit af73866) gives the gates ``core_rst_n`` itself, the
last stage of the one chain, so the gates and the core switch on the same
edge. On run r17's layout the crossings check passed::

    PASS  crossings    6 of 6 items passed

2. Run r16
==========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 45194a1 in
``/work``, with ``build/`` a link to an empty folder at the first attempt.
The stages were rebuilt in that folder as the attempts of section 4 changed
the flow; each stage that ran last had inputs equal by content to 45194a1's
(the flow's stamps). Sign-off ended::

    FAIL  crossings    5 of 6 items passed
            fail reset/rst_n: rst_n to u_core_rst.meta: stage 1 of 2 (u_core_rst.meta) must feed one flip-flop of its own clock and nothing else, and feeds port_rst_n, u_core_rst.rst_sync_n
    FAIL  goals        8 of 9 items passed
            fail pending/power_mw: nothing fails under the pending row rdo_top:goals:power_mw: remove the row
    SIGNOFF FAIL rdo_top (not signed off): 26 passed; failed: crossings, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, DRC and LVS among them. Its figures
(``report.json``):

===================================  ============  ======================
Figure                               Target        Run r16
===================================  ============  ======================
setup, func, SS                      >= +30 ps     +48.4 ps
hold, both modes and corners         >= +2.0 ps    +6.6 ps (FF)
workload power                       <= 80.42 mW   80.362 mW (met)
static IR drop, TT                   <= 2%         1.93% VDD, 1.75% VSS
bench latency / interval / mix       190/780/1028  183 / 771 / 859
cells                                <= 100,000    65,368 synth, 75,819
                                                   placed
DRC and LVS                          as now        0, pass
===================================  ============  ======================

Power (mW): clock 3.877, sequential 8.622, combinational 7.821, leakage
2.718; the tree builder made 763 clock buffers, against 1,078 in run r15.
The make was stopped while the project checks ran after sign-off, so no
project check (spares, clock tree, SRAM window and hold, measure, views)
ran on this layout.

3. Run r17
==========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of e8b8d9c (the
current RTL) in ``/work``, with ``build/`` a link to an empty folder,
stopped at the clock-tree stage::

    Overflow         1 tracks over capacity after repair
    Overflow         0 tracks over capacity after a whole global route
    Report           19 of 20 SRAMs in the window: lead at least 21.0 ps at FF over the earliest port register, at most 70.0 ps ahead of the latest flop (356.9 ps) at SS
    Error: cts.tcl, 612 1 SRAMs outside the window after repair

Bank 14 was scheduled on a tap 138.3 um away, 65.2 ps ahead of the latest
flop at SS and with a lead of 28.3 ps at FF; after the whole global route
it lay 45.5 ps ahead with a lead of 18.4 ps at FF. The same placement was
taken on in the same build with the tree stage leaving an overflow of up
to 10 tracks to the routing stage (commit f6a045f): 20 of 20 SRAMs in the
window after repair (skew 69.0 ps at SS), no overflow at the routing
stage's first global route or before detailed routing, 20 of 20 in the
window after detailed routing. ``make signoff SIGNOFF_FLAGS=--record`` on
that checkout then went on from the routing stage; the stages before it
were built from inputs equal by content to f6a045f's. Sign-off ended::

    FAIL  goals        8 of 9 items passed
            fail pending/power_mw: nothing fails under the pending row rdo_top:goals:power_mw: remove the row
    SIGNOFF FAIL rdo_top (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power goal was met, so its row was removed (commit 469b47f), and
sign-off ran again on the same build (section 6). The run renewed
``runs/signoff.csv``. Figures of ``report.json`` and the project checks:

===================================  ============  ======================  ======================
Figure                               Target        Release 1.5 (r15)       Run r17
===================================  ============  ======================  ======================
setup, func, SS                      >= +30 ps     +51.6 ps                +51.6 ps
hold, both modes and corners         >= +2.0 ps    +6.2 ps (FF)            +2.8 ps (FF)
workload power                       <= 80.42 mW   80.55 mW                80.129 mW
hold cell area                       <= 150 um2    153.3 um2               187.2 um2 (2,407 cells)
SRAM input hold, FF, sign-off's      >= +10 ps     +14.7 ps                +14.1 ps (bank 16)
parasitics
SRAMs in the window, sign-off's      20 of 20      20 of 20                19 of 20: bank 14 lead
parasitics                                                                 20.8 ps at FF (>= 21)
skew, flops and SRAM pins, SS / FF   <= 70 ps      65.2 / 39.9 ps          66.1 / 47.5 ps
insertion delay, flops, SS           <= 350 ps     294.2 ps                330.0 ps
SLVT cells                           <= 35%        7.30%                   7.01%
static IR drop, TT                   <= 2%         1.84%                   1.85% VDD, 1.69% VSS
spare cells, share of cell area      1.0 to 2.5%   1.80%                   1.83% (228.4 um2)
spare of each gate kind within       25 um         22.0 um                 22.2 um (NAND2)
spare flop within                    50 um         49.6 um                 45.9 um
bench latency / interval / mix       190/780/1028  183 / 771 / 859         183 / 771 / 859
cells                                <= 100,000    65,422 / 75,637         65,432 synth, 75,618
                                                                           placed
DRC and LVS                          as now        0, pass                 0, pass
===================================  ============  ======================  ======================

Power (mW): clock 4.075, sequential 8.728, combinational 7.320, leakage
2.708, SRAM macros 60.006. Hold cells by class: SRAM inputs 534 (40.1 um2),
scan inputs 59 (3.9), functional D 1,814 (143.3). The clock tree held
(``clock tree held: PASS, 1205 tree cells and 16987 sinks``), scan shifted
through all nine chains, the scan enable and reset X checks passed, and the
spare check passed its seven items (2,277 spares, 69 flops).

Two targets are missed. ``make check-sram-window`` failed bank 14 at a lead
of 20.8 ps at FF on sign-off's parasitics, 0.2 ps short of the window; its
input hold is +14.5 ps, above the +10 ps bound, with the hold cells of its
inputs. Bank 14 hangs on the 138 um way that moved at the tree stage, and
the way's delay on sign-off's extraction lies between the tree stage's
incremental route and its whole route. The hold cell area of 187.2 um2 is
over its goal of 150 um2 (``measure-hold_cell_area`` in
``signoff/pending``); the functional D class rose from 1,348 cells in run
r15 to 1,814.

4. Attempts
===========

Each line is one attempt at the layout of the mended RTL, in order.

=====  =======  ===========================================  ==============================================
Try    Commit   Change                                       Outcome
=====  =======  ===========================================  ==============================================
A1     6d6bfab  the mends (reset copy from the first stage)  placement stopped: the spare grid gave 54
                                                             flops, the plan 61
A2     1465f84  54 spare flops                               tree stage stopped: banks 15 and 16 at a lead
                                                             of 20.6 and 21.0 ps at FF (at least 21), no
                                                             tap within 90 um better
A3     cb7b9d1  taps up to 150 um where 90 um misses the     tree stage stopped on 1 track of overflow
                guarded window                               after repair (incremental route)
A4     3306a4a  a whole global route where the incremental   tree stage stopped: skew of flops and SRAM
                one overflows                                pins 71.0 ps at SS after repair
A5     a89b3e5  SS guard 6 ps                                tree stage stopped: skew 71.1 ps. Trials: SS
                                                             guard 8 ps left 2 SRAMs outside (ten ways of
                                                             90 to 146 um moved 2 to 20 ps at SS after the
                                                             whole route); reach 110 um left 1 track over
A6     60d0f88  the longer reach only where 90 um misses     tree stage passed (20 of 20, skew 67.4 ps);
                the window itself                            routing stopped on 1 M2 track over capacity
A7     45194a1  cells beside a gcell over capacity spread,   run r16 (section 2)
                design routed again
A8     adba0e5  gates on ``core_rst_n``; 59 spare flops      spare flop coverage 54.1 um at placement
                                                             (goal 50); stopped before the tree
A9     e8b8d9c  a spare flop wherever a cell lies over       coverage 45.9 um at placement; tree stage
                45 um from every spare flop (69 flops)       stopped (section 3)
A10    f6a045f  an overflow of up to 10 tracks after repair  run r17 (section 3)
                left to the routing stage
=====  =======  ===========================================  ==============================================

The spare-flop count of the plan follows the placement (61, 54, 59, 69
on the four netlists), and the placement stage stops on any other count,
so each new netlist needed a commit of the count before its layout could
go on.

5. Not checked
==============

* No release run was made: ``signoff/pending`` still lists the hold cell
  area, and the SRAM window check fails at bank 14.
* The window's two bad inputs that need a passing window check
  (``check-sram-window-bad``, ``check-sram-window-ahead-bad``) did not run.
* No project check of run r16's layout ran.
* The SRAM clock ways longer than 90 um move with the global route (up to
  20 ps at SS between the tree stage's incremental and whole routes); the
  schedule times them on the incremental route only. No fix of that was
  tried, and bank 14 misses its window by 0.2 ps.

6. Sign-off of run r17
======================

With the power row gone from ``signoff/pending`` (commit 469b47f, copied
into the checkout of f6a045f, whose other inputs of sign-off it leaves
alone), ``signoff run signoff/rdo_top.toml -j 4 --out
build/signoff_r17b`` on the same build ended::

    PASS  crossings    6 of 6 items passed, 513 s
    PASS  slack        36 of 36 items passed, 504 s
    PASS  power        4 of 4 items passed, 1186 s
    PASS  ir           2 of 2 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 2290 s
    PASS  mutants      2 of 2 items passed, 2455 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdo_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed too (``doc/signoff_excerpts.rst`` lists them).
The project's own open items, the SRAM window of bank 14 and the hold cell
area (``measure-hold_cell_area`` in ``signoff/pending``), are not checks of
sign-off.
