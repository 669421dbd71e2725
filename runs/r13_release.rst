.. ===========================================================================
.. r13_release.rst    Release 1.4 runs of rdo_top
.. ===========================================================================

===========================
Run r13: release 1.4 runs
===========================

Release 1.4 rebuilds the layout from the RTL with the release 1.3 change in
the sources (an uncodable AMVP candidate is excluded, interface datasheet,
section 3.2), closes the SRAM clock schedule in the clock-tree stage and
places fewer hold cells at the scan inputs and SRAM inputs. ``make signoff
SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 4b2d4a1, with
``build/`` a link to an empty folder. It built every stage from synthesis to
the GDS, ran the sign-off command, the project's checks, ``make measure``,
the hand-off views with their checks and every check on its bad input.
Make ended with exit status 2 after 73 minutes
(``make signoff exit 2 after 73 min``), because the check of the
stand-alone func constraints at SS failed (section 6); every other check
passed and every bad input failed as it must. The verdict was::

    SIGNOFF OPEN rdo_top (not signed off): 27 passed; open: goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The open goal is the workload power, 80.708 mW against the 80.42 mW of
release 1.3, listed in ``signoff/pending`` (section 5). Every other goal
passed. The run renewed ``runs/signoff.csv``.

1. Targets against release 1.3
===============================

The table gives each figure of the release's targets against release 1.3
(run r12, commit 1443282). Release 1.3's figures are those of its ECO layout
where the release handed that over, and of its base where the release 1.4
plan took its figures from (hold cells and power, measured on the base).
Sign-off figures come from ``build/signoff/rdo_top/report.json``, the hold
cells from ``make measure`` and the skew and insertion from the project's
clock report, all of this run.

===================================  ===========  =================  ===============  =======
Figure                               Target       Release 1.3        Release 1.4      Met
===================================  ===========  =================  ===============  =======
hold cell area                       <= 400 um2   517.0 um2          347.3 um2        yes
scan input hold cells                <= 1,500     3,749              290              yes
SRAM input hold cells                <= 1,033     1,033              723              yes
workload power                       <= 80.42 mW  80.42 mW           80.71 mW         no
setup, func, SS                      >= +30 ps    +24.0 ps (ECO)     +41.7 ps         yes
hold, SS and FF, func and shift      >= 0         +22.9 / +7.4 ps    +29.6 / +8.4 ps  yes
SRAM input hold, FF, sign-off's      >= +10 ps    +12.4 ps (check)   +17.4 ps         yes
parasitics
skew, flops and SRAM pins, SS / FF   <= 70 ps     62.5 / 38.8 ps     70.0 / 43.4 ps   yes
insertion delay, flops, SS           <= 350 ps    317.4 ps           317.3 ps         yes
SLVT cells                           <= 35%       4.65%              8.18%            yes
static IR drop                       <= 3%        1.89%              2.01%            yes
bench latency / interval / mix       183 / 771 /  183 / 771 / 859    183 / 771 / 859  yes
                                     859
DRC and LVS                          as now       0, pass            0, pass          yes
===================================  ===========  =================  ===============  =======

The skew across flops and SRAM pins at SS meets its bound with nothing to
spare (``ss func clk all 16722 247.3 317.3 70.0 PASS``), because each SRAM
is now aimed at the top of its window. The SRAM pins lie 56.9 to 68.3 ps
ahead of the latest flop on sign-off's parasitics, inside the 70 ps of the
window, and the spread of the flops themselves (23.7 ps) adds the rest.

The power of the logic is split below, from the same reports. The 60.0 mW
of the SRAMs is fixed by the power file.

=================  ===========  ===========
Power (mW)         Release 1.3  Release 1.4
=================  ===========  ===========
clock              4.145        4.030
sequential         8.530        8.517
combinational      7.744        8.118
leakage            2.702        2.715
SRAM macros        60.003       60.044
workload           80.422       80.708
=================  ===========  ===========

2. Hold cells
=============

``make measure`` counted the hold cells of the final layout by the
endpoints that each reaches, as for release 1.3 (``doc/plan.rst``, section
6)::

    Class            Cells   Area um2     Share
    SRAM input         723       49.3     14.2%
    scan input         290       17.5      5.0%
    functional D      3634      280.5     80.8%
    total             4647      347.3    100.0%

    PASS  goal: scan input class 290 hold cells, at most 1500
    PASS  goal: SRAM input class 723 hold cells, at most 1033
    PASS  goal: hold cell area 347.3 um2, at most 400.0

Against release 1.3 the scan input class fell from 3,749 to 290 cells and
the SRAM input class from 1,033 to 723, while the functional D class rose
from 2,696 to 3,634. The table of the functional D endpoints by cause gave::

    545 endpoints launched by flops: 0 fails without any margin, 0 tipped by derate, 1 tipped by uncertainty, 195 tipped by the flow margin, 349 not needed
    910 endpoints from input ports: 253 fails without any margin, 485 tipped by derate, 42 tipped by uncertainty, 5 tipped by the flow margin, 125 not needed

against 544 and 900 endpoints on release 1.3. The endpoints are the same
in number, and they take more cells each: the input-port paths of
``u_plane_write``, ``u_org_path`` and ``u_cand_ingest`` capture behind clock
gates, later than the register near the mean arrival from which their
minimum input delay of 0 counts, and the derates of sign-off's constraints
tip most of them. The clock-tree stage does not reach that cause, which is
the input budget. Of the 545 endpoints launched by flops, 349 hold on the
final layout without their cells.

3. SRAM clock schedule
======================

Every tap and size was chosen in the clock-tree stage, and the stage found
every SRAM inside its window on global routes. No later stage moved an SRAM
clock. On sign-off's netlist and parasitics (``make check-sram-window``)
the SRAM clock pins lead their earliest port register by 23.5 ps (bank 11)
to 34.1 ps (bank 4) at FF, and lie 56.9 to 68.3 ps ahead of the latest flop
(319.2 ps) at SS::

    20 of 20 SRAMs in the window: lead at least 21.0 ps at FF over the earliest port register, at most 70.0 ps ahead of the latest flop at SS
    sram window: PASS

On release 1.3's layout the same check found banks 8, 13 and 18 under the
21 ps (18.6, 20.9 and 20.1 ps). The worst SRAM input hold at FF rose from
+12.4 to +17.4 ps (bank 16, ``addr_in[5]``, SRAM hold check), and in
sign-off's own timing (``timing/func/FF/sta.tsv``) from +11.9 to +16.8 ps
at the same pin. ``make
measure`` put the data at the SRAM inputs 42.7 to 52.8 ps after the late
clock of the earliest port register (47.2 to 67.0 ps on release 1.3), and
found that 15 of the 20 SRAMs still have no lead in the window for +10 ps
without hold cells; 647 hold cells (44.8 um2) reach their inputs, against
919 (70.5 um2). Write setup at SS holds 598.7 to 654.4 ps and read setup
430.2 to 719.9 ps (571.6 to 642.2 and 431.9 to 708.5 ps on release 1.3).

4. Scan chains
==============

The clock-tree stage ordered every chain again along the tree
(``cts.log``, totals over the nine chains)::

    Scan order       all             16856  before  11422    4730    4198    695   25029.3
    Scan order       all             16856  after   13828    2789    2741    230   32167.4

The columns give the hops within one leaf, from a later to an earlier
clock at FF, of those also at SS, the other hops, and the length from each
scan source to its input in um. ``make scan-wirelength`` measured the routed
length of the nets that reach scan inputs, counted whole, since most are
functional nets too. The table gives both layouts.

========================================  ===========  ===========
Routed length                             Release 1.3  Release 1.4
========================================  ===========  ===========
nets that reach a scan input (16,856)     127.5 mm     145.3 mm
nets that reach scan inputs alone         1.2 mm       0.5 mm
                                          (2,642)      (264)
========================================  ===========  ===========

Each chain kept its flops, ports and last flop. The shift test passed on the
final netlist with the new order (``scan shift: PASS, 9 chains, 128 bits
each after exactly the chain length``), and shift setup at SS holds
+806.3 ps (+787.9 ps on release 1.3).

5. Attempts
===========

Every trial ran the stages from the placement of the folded RTL on this
machine, and the flow's figures come from its own final stage
(``final.log``, ``reports/6_final_timing.txt``). The sign-off figures of
the trials come from partial runs (``signoff run --only
macros,parasitics,slack,clocks,power``, or ``electrical`` in place of
``clocks`` for the last), which judge the same figures as a whole run.
The table lists them in order.

=====  ===========================================  =============  =========  =========  ========
Trial  Flow                                         Hold cells     Setup SS,  Setup SS,  Power
                                                    (um2)          flow       sign-off   (mW)
=====  ===========================================  =============  =========  =========  ========
0      release 1.3 flow (commit 2947a6b and the     7,098 (487.7)  +25.1 ps   +31.2 ps   80.458
       port buffer of 73404d6), its stop on four
       SRAMs outside the window turned into a note
1      SRAM schedule and hold repair on global      5,516 (426.2)  +22.9 ps   +26.1 ps   80.700
       routes, scan order, margins 4 and 14 ps
       (commit d71960d)
2      1, with the clock-tree stage repairing hold  5,555 (425.3)  +28.8 ps   n.r.       n.r.
       to 0 ps
3      2, with setup repaired to 30 ps (commit      5,388 (415.5)  +48.0 ps   +51.2 ps   80.783
       c62763d)
4      3, with hold repaired to -1 ps on global     4,647 (347.3)  +37.1 ps   +41.7 ps   80.708
       routes and to 4 ps on the extracted layout
       (commit 4b2d4a1, the release)
=====  ===========================================  =============  =========  =========  ========

Trial 0 shows what the folded RTL does to the release 1.3 flow. The
clock-tree stage stopped with four SRAMs outside the window (banks 5 and 6
under the lead at FF, banks 16 and 18 too far ahead at SS), which the
exempt list of that flow did not name.

Trial 1 put the scan hold cells at 238 and the SRAM input class at 771
(``make measure`` on its partial sign-off run), but the functional D class
rose from 2,696 to 4,501 cells (363.6 um2). Hold repair on global routes
padded endpoints that the routed layout did not need, since the flops'
skew on global routes read 25.1 ps at SS and 18.9 ps at FF against 20.6 ps
and 13.9 ps after routing. Of the 574 functional D endpoints launched by
flops, 375 held without their cells on the final layout. Trial 2 left the
clock-tree stage at 0 ps, and the routing stage put the cells back. Trial
4 repairs on global routes to 4 ps less those 5 ps and takes the 4 ps
where they were measured, on the extracted layout, in the ECO stage.

Setup missed the 30 ps held for the release by 3.9 ps in trial 1, whose
worst path was the ripple carry of a lane's partial sum
(``g_lane[2].u_lane.coef[15][14]`` to ``partial[3][14]``, 16 full adders).
With setup repaired to 30 ps the SLVT share rose from 2.8% to 8.5%, and the
workload power by 0.08 mW.

The power of the workload was over the 80.42 mW of release 1.3 in every
trial. Against trial 0, trial 1 spent 0.096 mW more in hold cells with
1,582 fewer of them, because the cells that remain sit on the paths of the
plane and candidate data from the input ports and switch with them, while
most of those removed sat on scan inputs, which do not switch in the
workload. The instance power of sign-off's report gave the split below
(``power/instances.tsv``, summed by the name and master of each cell).

==========================  ========  ========
Cells                       Trial 0   Trial 1
==========================  ========  ========
clock buffers               3.937     3.979
hold cells                  0.462     0.558
port and repair buffers     3.661     3.732
scan flops                  8.497     8.522
other logic                 3.809     3.816
==========================  ========  ========

The second lever for the SRAM inputs, the port registers of an SRAM
clocked later, was tried at the clock-tree stage in five runs and left
out. Behind buffers on the ungated nets alone, 53 port registers moved, but
bank 6's earliest port registers sit behind the bank's write clock gate,
and bank 6 stayed outside the window (21.8 ps at FF, 70.3 ps ahead at SS).
Behind buffers on any clock net, even a BUFx8 clocked them after the
latest flop (349.8 to 356.2 ps at SS), which narrowed every other SRAM's
window by 6.4 ps. On the placement of the release the window was 8 to 17 ps
wide at every SRAM, and the first lever met it.

Eight orders of the scan chains were compared at the clock-tree stage, on
placement estimates, by the hold cells that repair put on scan inputs and
the length from each scan source to its input.

============================================  ==========  ===========
Order                                         Scan hold   Length (mm)
                                              cells
============================================  ==========  ===========
by location, from placement                   2,014       24.2
leaves by arrival, 2 ps apart                 166         34.3
leaves by arrival, 5 ps apart                 238         31.7
along the tree, branches by arrival           5           42.1
along the tree, nearest branch, one leaf      30          34.7
along the tree, sibling leaves grouped        23          31.5
as above, two levels up                       28          31.1
as above, three levels up                     187         29.6
============================================  ==========  ===========

The flow takes sibling leaves grouped one level up. Three levels up passed
the point where hops between distant branches lose hold to the derates.

6. Checks, views and release run
================================

Every project check passed on the final layout (``checks: all project
checks passed``), with the SRAM window and the SRAM input hold on
sign-off's netlist and parasitics, and ``make measure`` passed its goals.
The hand-off views were built and every view check passed but one: the
stand-alone func constraints missed sign-off's input and output setup at SS
by 4.39 ps, against the check's 2 ps::

    FAIL  input_setup            hand-off    46.09 ps, project    41.70 ps, +4.39 ps
    FAIL  output_setup           hand-off   114.01 ps, project   118.40 ps, -4.39 ps

The views step had chosen the register that the budgets count from on the
flow's own extraction, where it came within 1.07 ps of sign-off's
references, but on sign-off's parasitics it came 4.39 ps off. Commit
d95dea4 takes the arrivals on sign-off's netlist and parasitics when a
sign-off run is given. On the same checkout, pulled to d95dea4, and the same
build, ``make -k views check-views views-bad`` with the final inputs then
ended with exit status 0: the register came within 0.42 ps
(``Reference clk g_lane[6].u_lane.partial[3][14]$_DFF_P_/CLK, within 0.42
ps of the sign-off references``), every view passed its check (func at SS
within 0.42 ps) and every view check failed on its bad input as it must.
Every project check had failed on its bad input as it must in the first
call (``check-bad: every check failed on its bad input, as it must``),
among them the three new bad inputs of the SRAM window check and that of
``make measure``.

The release run, ``signoff run signoff/rdo_top.toml --release --out
build/signoff_release`` on the same checkout and build, started before the
checkout was pulled to d95dea4, whose configuration and pending list are
those of 4b2d4a1. It ran with four jobs and ended with exit status 1,
since a release admits no open item::

    FAIL  goals        6 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rdo_top (not signed off): 28 passed; failed: goals; not
    applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and the record check found all 18 figures within
2% of ``runs/signoff.csv``.

7. Flow notes
=============

* A first ``make signoff`` of this release, on commit af2e4ff, stopped in
  the sign-off command with ``SIGNOFF ERROR: signoff/pending:
  rdo_top:measure:hold_cell_area must name one check of this
  configuration``: a row that starts with the configuration's name is read
  as one of sign-off's own. It was stopped, and ``make measure`` reads rows
  named ``measure:NAME`` since commit 1997ff3.

* The ECO stage found 6 hold endpoints under its 4 ps margin on the
  extracted layout (14 in the router's own count), and its hold repair
  inserted 2,070 cells and resized 86, ending at a worst hold of 9.1 ps.
  The router's repair pads endpoints that meet hold narrowly whenever its
  margin is 0 or more, so most of those cells sit on endpoints that met
  4 ps already. Which endpoints took them was not traced.
* The -1 ps of the global-route stages rests on the spread of the flops'
  clock arrivals on global routes against the routed layout (5 ps at FF),
  not on a comparison endpoint by endpoint. The release's hold held at
  sign-off (+8.4 ps at FF), and the ECO stage's 4 ps on the extracted
  layout is what covers it.
* The hand-off constraints now leave the SRAMs out of the mean clock
  arrival by their master, as the flow's port budgets do. Before, the
  SRAM views' ``is_macro`` of false let them in.
* The workload power rose while the hold cells fell (section 5). A lower
  margin at the ECO stage, or hold repair that prefers the capture side of
  the input-port paths, are the next steps; neither was tried.

8. Not checked
==============

* ``make hold-correlation`` was not run on this layout; the margins rest on
  release 1.3's.
* The DRC deck ran on 100 of the die's 496 windows, as for earlier runs.
