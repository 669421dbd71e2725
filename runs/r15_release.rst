.. ===========================================================================
.. r15_release.rst    Closing run of release 1.5 of rdo_top
.. ===========================================================================

=====================================
Run r15: closing run of release 1.5
=====================================

Release 1.5 rebuilds the release 1.4 layout from the same RTL with spare
cells for metal-only ECOs, the clock tree held from its stage on, hold
margins derived endpoint by endpoint and an ECO stage that repairs in
rounds until no end is under its margin (``doc/plan.rst``, sections 6, 7.1
and 12). The release is not signed off: the workload power and the hold
cell area miss their goals and stand in ``signoff/pending``.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
f02f70b in a folder beside the specification, with ``build/`` a link to an
empty folder, and ended after 76 minutes (``real 75m53.497s``). The verdict
was::

    SIGNOFF OPEN rdo_top: 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

``goals`` is open on ``power_mw`` alone (80.55 mW against 80.42 mW), which
``signoff/pending`` lists. The lock was compared (``lock`` passed). The
views passed their checks (``check-views: every view passed its check``)
and every view check failed on its bad input. Three project checks and
four bad inputs failed on the spare cells and the held tree, and make
ended with errors (section 6). They were corrected in commits 318c65e,
9c3bcd7 and 7e77558 and run again on the same build. The run renewed
``runs/signoff.csv``. The release run was not made, because its bars allow
no open item.

1. Targets against release 1.4
===============================

The table gives the figures of the release's targets (the goals written in
``signoff/rdo_top.toml`` and the project's checks) against release 1.4
(run r14, commit 048bbfb). Sign-off figures come from
``build/signoff/rdo_top/report.json``, hold cells from ``make measure``,
skew and insertion from the clock report and the spares from ``make
check-spares``, all on the build of this run.

===================================  ============  =================  ======================  =======
Figure                               Target        Release 1.4        Release 1.5             Met
===================================  ============  =================  ======================  =======
spare cell area, share of cells      1.0 to 2.5%   none               225.5 um2, 1.80%        yes
spare of each logic kind within      25 um         none               22.0 um worst (NAND2)   yes
spare flop within                    50 um         none               49.6 um worst           yes
workload power                       <= 80.42 mW   80.14 mW           80.55 mW                no
hold, both modes and corners         >= +2.0 ps    +2.1 ps            +6.2 ps (FF)            yes
hold cell area                       <= 150 um2    127.8 um2          153.3 um2               no
setup, func, SS                      >= +30 ps     +59.8 ps           +51.6 ps                yes
SRAM input hold, FF, sign-off's      >= +10 ps     +13.8 ps           +14.7 ps (bank 8)       yes
parasitics
SRAMs in the window                  20 of 20      20 of 20           20 of 20                yes
skew, flops and SRAM pins, SS / FF   <= 70 ps      63.7 / 42.4 ps     65.2 / 39.9 ps          yes
insertion delay, flops, SS           <= 350 ps     297.2 ps           294.2 ps                yes
SLVT cells                           <= 35%        6.44%              7.30%                   yes
static IR drop                       <= 3%         1.84%              1.84%                   yes
bench latency / interval / mix       183/771/859   183 / 771 / 859    183 / 771 / 859         yes
DRC and LVS                          as now        0, pass            0, pass                 yes
cells                                <= 100,000    73,453 placed      75,637 placed           yes
===================================  ============  =================  ======================  =======

The power of the logic is split below (``report.json``). The spares' own
share is summed from sign-off's instance table (``power/instances.tsv``),
nearly all of it the clock pins of the 61 spare flops.

=================  ===========  ===========
Power (mW)         Release 1.4  Release 1.5
=================  ===========  ===========
clock              3.795        4.081
sequential         8.520        8.641
combinational      7.781        7.765
leakage            2.703        2.712
SRAM macros        60.042       60.064
workload           80.137       80.550
of which spares    none         0.078
=================  ===========  ===========

The clock took 0.29 mW more. For this placement the tree builder built
1,078 clock buffers (873 leaves) where a trial placement with 47 spare
flops got 792 (686 leaves) from the same settings, and release 1.4 816.
The trials of that placement met the power goal (80.246 and 80.268 mW,
section 5). Fixed cluster sizes (24 sinks, and 24 within 60 um) gave 905
to 1,167 buffers on the two placements, so no setting held the tree
steady, and the goal stays open with its figure.

2. Spare cells
==============

``make check-spares`` on the final layout::

    PASS  count       2269 spares in 138 groups
    PASS  placed      2269 spares
    PASS  dont_touch  2269 spares, 276 tie nets
    PASS  inputs      4246 spare inputs, CLK on the ungated clk tree, the others on their tie nets
    PASS  outputs     1993 spare outputs, 0 on nets
    PASS  ties        276 tie nets
    PASS  coverage    70245 logic cells; 25 um to every gate kind, 50 um to a flop

The counts by kind are those of ``doc/integration.rst``, section 10: 276
each of NAND2, NOR2 and inverters, 138 of each other gate kind and of each
tie, and 61 scan flops. The worst distance from a logic cell to a spare
ranged from 20.8 um (XOR2) to 22.0 um (NAND2) for the gates and was 49.6 um
for the flops. Logic cells are the standard cells of the function: clock
tree cells and hold cells are left out, since a fix changes neither. With
them counted, the SRAM clock drivers at the east banks lay up to 65 um from
a spare flop in a trial. Every fault of ``check-spares-bad`` failed the
check on its own item.

3. Clock tree held
==================

``make check-clock-tree`` compared the clock-tree stage's database with the
final one: ``clock tree held: PASS, 1178 tree cells and 16981 sinks as in
build/flow/4_cts.odb``, with no cell added, removed, resized or moved and
no sink on another net. The routing and final stages passed their skew and
SRAM window stops. The ECO stage closed after one round: 59 ends under
their margin on the extraction got 62 cells, and the second extraction
left none.

4. Hold margins and hold cells
==============================

The margins of this release were derived on release 1.4's layout
(``doc/plan.rst``, section 6): 6.5 ps at register inputs (scan inputs, 4.1
ps of optimism plus 2.0 ps) and 18 ps at SRAM inputs, the same on global
routes. ``make hold-correlation`` on this layout gave::

    D from registers  worst   3.3 ps in func_ff   so margin =  5.5 ps
    D from ports      worst   4.6 ps in func_ff   so margin =  7.0 ps
    scan SI           worst   3.7 ps in func_ff   so margin =  6.0 ps
    SRAM input        worst   8.8 ps in func_ff   so margin = 21.0 ps
    So hold_margin = 7.0 ps, the largest register class, and SRAM inputs 14.0 ps over it

The port paths, which now start at delay cells, read up to 4.6 ps above
sign-off, and the SRAM inputs 8.8 ps, both over the optimism of release
1.4 that the settings carry. Sign-off's hold still held +6.2 ps at FF and
the SRAM inputs +14.7 ps, because few ends sit at the margin, but the rule
applied to this layout asks 0.5 ps more at register inputs and 3 ps more
at SRAM inputs for the next release. On the routing stage's netlist the
median excess of a fresh global route over the extraction at repaired ends
was -7.0 ps at register paths, -5.4 ps at port paths, 0.2 ps at scan inputs
and 2.2 ps at SRAM inputs.

``make measure`` counted the hold cells by class against release 1.4::

    Class              r14   Cells  Change   r14 um2 Area um2   Change
    SRAM input         479     500     +21      35.1     36.1     +1.0
    scan input          11      61     +50       0.7      3.7     +3.0
    functional D      1080    1348    +268      91.9    113.4    +21.5
    total             1570    1909    +339     127.8    153.3    +25.5

The 767 port buffers that became delay cells count in full (75.8 um2 of
HB cells where the BUFx2 buffers took 55.9 um2). Of the 854 endpoints of
the functional D cells, the worst bare path starts at an input port for
843 (8 of them also reached from a flop) and at a flop for 11; none is
untimed. The margin rose from 4 to 6.5 ps, and the area goal of 150 um2
was missed in every trial (section 5); it stands in ``signoff/pending`` as
``measure-hold_cell_area``.

5. Attempts
===========

Each trial ran the layout stages from the same floorplan in a build of its
own; sign-off figures come from ``signoff run --only
macros,parasitics,slack,power`` on its layout, hold cells from the flow's
final count.

=====  ============================================  ===========  ========  ========  ======  ============================================
Trial  Change                                        Hold cells   Power mW  Setup ps  Hold    Outcome
=====  ============================================  ===========  ========  ========  ======  ============================================
T1     spares, spare flops on ``clk`` before the     1,829        80.875    +41.9     +4.0    tree of 1,258 buffers instead of 816, clock
       tree, port delay cells, ECO rounds            144.1 um2                                +0.78 mW; flops hung after the tree from here
T2     spare flops hung on the leaf nearest their    -            -         -         -       latest flop 374.9 ps at SS on global routes,
       group                                                                                  all 20 SRAMs outside; flops moved beside the
                                                                                              nearest ungated flop
T3     as T2, flops beside ungated flops,            -            -         -         -       stopped at the clock-tree stage on 1 track
       margins 6.5 / 8.0 ps                                                                   of overflow after repair
T4     port delay cells off                          2,224        80.268    +61.7     +7.2    passed; 172.4 um2 of hold cells
                                                     172.4 um2
T5     scan leaves latest first, port cells off      -            -         -         -       stopped at routing: bank 11 lead 20.9 ps at
                                                                                              FF, 8.8 ps under the tree stage's
T6     scan leaves latest first, port cells on       2,013        80.246    +78.7     +5.6    passed; 161.4 um2
                                                     161.4 um2
T7     SRAM guard 10 ps at FF                        1,993        -         -         -       flow only; 19 ends left to the ECO stage
                                                     160.1 um2
T8     global-route hold margin 6.5 ps               1,865        -         -         -       flow only; 35 ends to the ECO; one cell
                                                     151.6 um2                                50.1 um from a spare flop
T9     61 spare flops, 25 um apart; aim kept         1,909        80.55     +51.6     +6.2    this release (run r15); tree of 1,078
       inside the window when its guard is empty     153.3 um2                                buffers
T10    as T9 with guard 8 ps / with global-route     -            -         -         -       both stopped at routing: the original RAM's
       margin 5.0 ps                                                                          lead 20.9 ps at FF
=====  ============================================  ===========  ========  ========  ======  ============================================

Setup and hold are sign-off's worst slack where sign-off ran, else blank.
The guard of 10 ps and the global-route margin of 6.5 ps are the settings
that passed every stop. The hold cell area was attacked by the port delay
cells (T4 to T6, 172.4 to 161.4 um2) and by the global-route margin (T7 to
T8, 160.1 to 151.6 um2); the margin itself comes from the rule and was not
lowered.

6. Checks and bad inputs
========================

In the closing run these project targets failed:

* ``check-sram-hold`` and ``check-sram-window`` stopped while reading the
  timer's annotation report, which lists the spare cells' open outputs; a
  pin with no net has no net name (``STA-2200``). Their bad inputs
  ``check-sram-window-no-flop-bad`` and ``check-sram-window-spef-bad``
  failed for the same reason, not on their faults.
* ``check-scan-enable`` expected ``scan_en`` at the spare flops, whose
  enables are tied.
* ``check-cells-bad`` and ``check-clock-tree-bad`` could not spoil the
  layout, since the tree cells are now kept untouched (``ODB-0370``,
  ``ODB-0368``).

Commits 318c65e and 9c3bcd7 corrected the checks and the two fault scripts
without touching the flow. ``make -k checks check-sram-hold check-bad`` on
the same build, from a clean checkout of 9c3bcd7 (6 minutes, no stage
rebuilt), then passed every check, among them::

    scan enable: PASS at ss
    scan enable: PASS at ff
    sram window: PASS
    checks: all project checks passed

and every bad input failed as it must, but two: the late ``apb_clk`` of
``check-scan-enable-bad`` and the moved buffer of ``check-clock-tree-bad``
could not be applied to the held tree cells. Commit 7e77558 corrected both
fault scripts, and the two targets then ended::

    check-scan-enable-bad: the check failed on the late and cut scan enable and on the late apb_clk, as it must
    check-clock-tree-bad: the check failed on the spoiled trees, as it must

The SRAM input hold check reported +14.7 ps at bank 8 (as ``make measure``,
section 3), and the window 20 of 20 SRAMs with the least lead 22.3 ps at FF
(the original RAM).

7. Not checked
==============

* The release run (``signoff run signoff/rdo_top.toml --release``) was not
  made, so release 1.5 is not signed off.
* No whole ``make signoff`` ran on commit 7e77558; its checks ran on the
  build of f02f70b, whose layout they do not change.
* No metal-only ECO was tried on the spares.
* The margins derived on this layout (section 4) are not applied.
