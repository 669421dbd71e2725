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
could switch on different edges. The mends need a new layout. Neither run
of this record closed one: the layout of the current RTL is open.

* Run r16 built the first reset mend (commit 45194a1), in which the gates
  took a second stage of their own from the core synchronizer's first
  stage. Every stage passed and sign-off ran, but its crossings check
  failed that structure (section 2). The RTL was changed again.
* Run r17 built the current RTL (commit e8b8d9c) and stopped at the
  clock-tree stage with one SRAM outside its window (section 3).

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
edge. The crossings check has not run on a layout of it.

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

The same command on a clean checkout of e8b8d9c (the current RTL), with
``build/`` a link to an empty folder, stopped at the clock-tree stage::

    Overflow         1 tracks over capacity after repair
    Overflow         0 tracks over capacity after a whole global route
    Report           19 of 20 SRAMs in the window: lead at least 21.0 ps at FF over the earliest port register, at most 70.0 ps ahead of the latest flop (356.9 ps) at SS
    Error: cts.tcl, 612 1 SRAMs outside the window after repair

Bank 14 was scheduled on a tap 138.3 um away, 65.2 ps ahead of the latest
flop at SS and with a lead of 28.3 ps at FF; after hold repair and the
whole global route it lay 45.5 ps ahead with a lead of 18.4 ps at FF. On
this placement six SRAMs needed the longer reach (ways of 106 to 138 um);
the tree builder made 1,110 clock buffers.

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
A9     e8b8d9c  a spare flop wherever a cell lies over       run r17 (section 3): coverage 45.9 um at
                45 um from every spare flop (69 flops)       placement, tree stage stopped
=====  =======  ===========================================  ==============================================

The spare-flop count of the plan follows the placement (61, 54, 59, 69
on the four netlists), and the placement stage stops on any other count,
so each new netlist needed a commit of the count before its layout could
go on.

5. Not checked
==============

* No layout of the current RTL passed the clock-tree stage, so the
  crossings check has not passed on it, and no project check, view or
  sign-off figure exists for it.
* The SRAM clock ways longer than 90 um move with the global route of the
  design with its hold cells (up to 20 ps at SS); the schedule times them on
  routes of the design without those cells. No fix of that was tried.
* The release 1.5 figures of the README (run r15) belong to the RTL before
  the mends.
