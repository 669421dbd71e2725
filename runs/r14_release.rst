.. ===========================================================================
.. r14_release.rst    Closing runs of release 1.4 of rdo_top
.. ===========================================================================

=====================================
Run r14: closing runs of release 1.4
=====================================

Run r13 (``runs/r13_release.rst``) closed every target of release 1.4 but
the workload power, which stayed 0.29 mW over release 1.3's after four
trials. Run r14 traced that power to hold repair and the port buffers,
changed both (commit 048bbfb, section 5) and signed the release off.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
048bbfb, with ``build/`` a link to an empty folder. It built every stage
from synthesis to the GDS, ran the sign-off command, the project's checks,
``make measure``, the hand-off views with their checks and every check on
its bad input, and ended after 77 minutes with no failed target
(``real 77m29.809s``; make printed no error). The verdict was::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

and the project's checks printed ``checks: all project checks passed``,
``measure: PASS``, ``check-views: every view passed its check``,
``check-bad: every check failed on its bad input, as it must`` and
``views-bad: every view check failed on its bad input, as it must``. The
run renewed ``runs/signoff.csv`` (commit 60f3c7d). The final layout's DEF
is byte for byte that of trial P1 (section 5), built from the same
scripts.

1. Targets against release 1.3
===============================

The table gives each figure of the release's targets against release 1.3
(run r12, commit 1443282), whose figures are taken as in
``runs/r13_release.rst``, section 1. Sign-off figures come from
``build/signoff/rdo_top/report.json``, the hold cells from ``make
measure`` and the skew and insertion from the project's clock report, all
of this run.

===================================  ===========  =================  ===============  =======
Figure                               Target       Release 1.3        Release 1.4      Met
===================================  ===========  =================  ===============  =======
hold cell area                       <= 400 um2   517.0 um2          127.8 um2        yes
scan input hold cells                <= 1,500     3,749              11               yes
SRAM input hold cells                <= 1,033     1,033              479              yes
workload power                       <= 80.42 mW  80.42 mW           80.14 mW         yes
setup, func, SS                      >= +30 ps    +24.0 ps (ECO)     +59.8 ps         yes
hold, SS and FF, func and shift      >= 0         +22.9 / +7.4 ps    +19.7 / +2.1 ps  yes
SRAM input hold, FF, sign-off's      >= +10 ps    +12.4 ps (check)   +13.8 ps         yes
parasitics
skew, flops and SRAM pins, SS / FF   <= 70 ps     62.5 / 38.8 ps     63.7 / 42.4 ps   yes
insertion delay, flops, SS           <= 350 ps    317.4 ps           297.2 ps         yes
SLVT cells                           <= 35%       4.65%              6.44%            yes
static IR drop                       <= 3%        1.89%              1.84%            yes
bench latency / interval / mix       183 / 771 /  183 / 771 / 859    183 / 771 / 859  yes
                                     859
DRC and LVS                          as now       0, pass            0, pass          yes
===================================  ===========  =================  ===============  =======

The power of the logic is split below, from the same reports (``power_mw``
and the clock, sequential, combinational, leakage and macro figures of
``report.json``). The 60.0 mW of the SRAMs is fixed by the power file.

=================  ===========  ===============  ===============
Power (mW)         Release 1.3  Release 1.4 r13  Release 1.4 r14
=================  ===========  ===============  ===============
clock              4.145        4.030            3.795
sequential         8.530        8.517            8.520
combinational      7.744        8.118            7.781
leakage            2.702        2.715            2.703
SRAM macros        60.003       60.044           60.042
workload           80.422       80.708           80.137
=================  ===========  ===============  ===============

Hold at FF holds +2.1 ps at sign-off, at the input-port registers of
``u_cand_ingest`` (``port_data[36]`` from ``s_cand_tdata[36]``), where run
r13 held +8.4 ps. Hold repair now aims at its 4 ps margin on the flow's
extraction instead of about 9 ps; the flow's final stage read the worst
hold at FF as +3.6 ps (section 7).

2. Hold cells
=============

``make measure`` counted the hold cells of the final layout by the
endpoints that each reaches, as for release 1.3 (``doc/plan.rst``, section
6)::

    Class            Cells   Area um2     Share
    SRAM input         479       35.1     27.5%
    scan input          11        0.7      0.6%
    functional D      1080       91.9     72.0%
    output port          0        0.0      0.0%
    other                0        0.0      0.0%
    mixed                0        0.0      0.0%
    total             1570      127.8    100.0%

    PASS  goal: scan input class 11 hold cells, at most 1500
    PASS  goal: SRAM input class 479 hold cells, at most 1033
    PASS  goal: hold cell area 127.8 um2, at most 400.0

Against release 1.3 (run r12) the scan input class fell from 3,749 to 11
cells, the SRAM input class from 1,033 to 479 and the functional D class
from 2,696 to 1,080, and against run r13 from 290, 723 and 3,634. The table
of the functional D endpoints by cause gave::

    0 endpoints launched by flops: 0 fails without any margin, 0 tipped by derate, 0 tipped by uncertainty, 0 tipped by the flow margin, 0 not needed
    810 endpoints from input ports: 396 fails without any margin, 376 tipped by derate, 20 tipped by uncertainty, 18 tipped by the flow margin, 0 not needed

against 545 and 910 endpoints in run r13, and by unit::

    Unit               From     Ends  Cells Area um2    Skew  Fails Derate Uncert Margin Needs0  Apart  Gated
    u_apb_regs         port       25     29      1.8    -2.5      9      1     15      0      0      -      0
    u_cand_ingest      port      112     83      6.7     6.6      0     90      4     18      0      -      0
    u_org_path         port      161    316     25.4    12.2    160      0      1      0      0      -    161
    u_plane_write      port      512    652     58.0     7.7    227    285      0      0      0      -    512

No hold cell is left on a path launched by a flop. Of the 545 such
endpoints of run r13, 349 held without their cells and 195 were tipped
only by the flow's margin, which repair then overshot by about 5 ps. Every
endpoint left starts at an input port, and each one needs its cells. The
cause of most is the input budget: the minimum input delay of 0 counts
from the register nearest the mean clock arrival, and the capture
registers of the plane and original-sample data sit behind clock gates,
whose clocks arrive 7.7 and 12.2 ps after the port's launch at the
median. The clock-tree stage does not reach that cause.

3. SRAM clock schedule
======================

Every tap and size was chosen in the clock-tree stage, which found every
SRAM inside its window on global routes, and no later stage moved an SRAM
clock. On sign-off's netlist and parasitics (``make check-sram-window``)
the SRAM clock pins lead their earliest port register by 21.6 ps (bank 15)
to 34.7 ps (bank 4) at FF, and lie 49.4 to 62.1 ps ahead of the latest
flop (299.1 ps) at SS::

    20 of 20 SRAMs in the window: lead at least 21.0 ps at FF over the earliest port register, at most 70.0 ps ahead of the latest flop at SS
    sram window: PASS

The worst SRAM input hold at FF is +13.8 ps (bank 0, ``wd_in[23]``), by
the SRAM hold check and in sign-off's own timing (``timing/func/FF/sta.tsv``)
alike; release 1.3 had +12.4 ps (check) and +11.9 ps (sign-off). ``make
measure`` put the data at the SRAM inputs 36.8 to 53.4 ps after the late
clock of the earliest port register, and found that 15 of the 20 SRAMs
still have no lead in the window for +10 ps without hold cells; 469 hold
cells (34.5 um2) reach their inputs, against 919 (70.5 um2) on release 1.3.
Write setup at SS holds 599.2 to 661.0 ps and read setup 439.8 to 715.2 ps
(571.6 to 642.2 and 431.9 to 708.5 ps on release 1.3).

4. Scan chains
==============

The clock-tree stage ordered every chain again along the tree
(``cts.log``, totals over the nine chains; columns as in
``runs/r13_release.rst``, section 4)::

    Scan order       all             16856  before  11015    4778    4356   1054   25163.2
    Scan order       all             16856  after   13381    3227    3181    239   32389.9

``make scan-wirelength`` measured the routed length of the nets that reach
scan inputs on the layout of trial P1, which is this run's layout.

========================================  ===========  ===========  ===========
Routed length                             Release 1.3  r13          r14
========================================  ===========  ===========  ===========
nets that reach a scan input (16,856)     127.5 mm     145.3 mm     146.8 mm
nets that reach scan inputs alone         1.2 mm       0.5 mm       1.0 mm
                                          (2,642)      (264)        (22)
========================================  ===========  ===========  ===========

Each chain kept its flops, ports and last flop. The shift test passed on the
final netlist (``scan shift: PASS, 9 chains, 128 bits each after exactly
the chain length``), and shift setup at SS holds +800.2 ps (+787.9 ps on
release 1.3).

5. Attempts
===========

Release 1.4's first closing run (run r13, commit 4b2d4a1) missed the
workload power goal by 0.29 mW in four trials, which are listed in
``runs/r13_release.rst``, section 5. The instance power of its sign-off
report (``power/instances.tsv``, summed by the name of each cell and by
the stage that inserted it) showed where the logic's power went against
release 1.3:

* The hold repair of the ECO stage inserted 2,070 cells (0.201 mW) for 14
  endpoints under its 4 ps margin in the router's count, and ended at a
  worst hold of 9.1 ps.
  The clock-tree stage, at -1 ps, ended at +3.1 ps with 2,387 cells. The
  router's hold repair aims each end it repairs about 5 ps past the margin
  and, at a margin of 0 or more, pads ends that meet it narrowly, so that
  the margins derived from the flow's timing against sign-off's were
  applied 5 ps over. Release 1.3's hold cells took 0.454 mW, r13's 0.484 mW.
* The 673 port buffers of the input data paths were BUFx4 and took
  0.269 mW, where release 1.3's, which repair had sized down to BUFx2,
  took 0.179 mW.

Three trials then ran every stage from the floorplan of the r13 netlist,
each with four threads, from the scripts of commit 2661014 with the change
below. Their sign-off figures come from partial runs (``signoff run --only
macros,parasitics,slack,power``).

=====  ===========================================  =============  =========  =========  ========
Trial  Change                                       Hold cells     Setup SS,  Setup SS,  Power
                                                    (um2)          flow       sign-off   (mW)
=====  ===========================================  =============  =========  =========  ========
P1     hold repair aimed at the margin, ends that   1,570 (127.8)  +51.6 ps   +59.8 ps   80.137
       meet it not padded; port buffers BUFx2
       (commit 048bbfb, the release)
P2     P1, with power recovery after setup repair   1,575 (128.1)  +35.8 ps   +41.8 ps   80.119
       in the clock-tree and routing stages
P3     P1, with slack beyond the setup target       1,871 (148.0)  +56.2 ps   +62.6 ps   80.548
       given to area and power in placement and
       repair
=====  ===========================================  =============  =========  =========  ========

Hold at FF at sign-off was +2.1, +2.3 and +2.6 ps, the worst SRAM input hold
at FF +13.8 ps in P1. In P2 power recovery took back every step at the
clock-tree stage and, at the routing stage, gave up 18 ps of sign-off's
setup at SS for 0.018 mW. In P3 the placement moved, and the clock tree with it: the clock
took 4.081 mW against P1's 3.795 mW, and SLVT cells rose from 6.4% to
10.5%. The release takes P1.

Against r13, P1's logic took 0.571 mW less: hold cells 0.205 against 0.484
mW (1,552 against 4,549 cells by name), port buffers 0.237 against 0.310
mW, and the clock buffers 3.270 against 3.509 mW. The last is not an
effect of either change alone: the smaller port buffers moved the
placement, and the clock tree built on it took 22 fewer buffers. P3 shows
that such a move can cost as much.

6. Checks, views and release run
================================

Every project check passed on the final layout (``checks: all project
checks passed``), with the SRAM window and the SRAM input hold on
sign-off's netlist and parasitics, and ``make measure`` passed its goals.
The hand-off views were built and every view check passed. The register
that the stand-alone constraints count their budgets from was chosen on
sign-off's netlist and parasitics (commit d95dea4), and came within
0.48 ps of sign-off's references (``Reference clk
u_arbiter.copy_rate[1][13]$_DFF_P_/CLK, within 0.48 ps of the sign-off
references``); input and output setup of the func constraints at SS came
within 0.48 ps of the project's and sign-off's. This is the first whole run
on that commit's views step. Every project check and every view check
failed on its bad input as it must.

The release run, ``signoff run signoff/rdo_top.toml --release -j 4 --out
build/signoff_release``, ran on the same checkout, pulled to commit 60f3c7d
for the renewed ``runs/signoff.csv``, and on the same build. It took 42
minutes and passed, and measured each of the 16 figures of
``runs/signoff.csv`` again at the recorded value::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdo_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

CI (``.ci/run`` on a clean clone, with an empty home folder) passed on
commit 60f3c7d (``run: make ci took 668 s``) and on commit 252c93e, after
the documents (``run: make ci took 711 s``).

7. Flow notes
=============

* Hold repair inserted 1,326 cells at the clock-tree stage (13 SRAMs with
  the SRAM margin), 78 at the routing stage (10 SRAMs) and 148 at the ECO
  stage (15 SRAMs), against 2,387, 85 and 2,070 in run r13. Hold repair
  at the clock-tree stage now ends at a worst of -0.5 ps on global routes,
  above its -1 ps margin, where it ended at +3.1 ps.
* ``make hold-correlation`` on this layout (trial P1's build, with its
  partial sign-off run) read the flow's hold at FF over sign-off's by 2.5
  ps at the 99.9th percentile at flops (3.3 ps at worst, 12,172 functional
  D and 31,134 scan endpoints under 30 ps) and by 6.0 ps at worst at SRAM
  inputs (1,506 endpoints)::

      Flow optimism at flops, 99.9th percentile: 2.5 ps, so hold_margin = 3 ps
      Flow optimism at SRAM inputs, worst: 6.0 ps, so sram_hold_margin = 14 ps over hold_margin

  The flow keeps the 4 ps derived from release 1.3, which covers the worst
  reading at flops here too; sign-off's worst hold at FF, +2.1 ps, lies
  1.5 ps under the flow's final +3.6 ps.
* The clock buffers took 0.239 mW less than in run r13 although neither
  change touched the tree's settings. The smaller port buffers moved the
  placement, and the tree built on it took 22 fewer buffers; trial P3 moved
  the placement the other way and the clock took 0.286 mW more than P1's.
  The margin of 0.28 mW to the power goal therefore rests partly on this
  placement.
* Power recovery (trial P2) and slack given to power in placement (trial
  P3) did not pay and are not in the flow.

8. Not checked
==============

* The DRC deck ran on 100 of the die's 496 windows, as for earlier runs.
* The hold margins were not derived again from this layout's correlation
  (section 7); the 3 ps that it reads at flops was not tried.
