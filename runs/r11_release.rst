.. ===========================================================================
.. r11_release.rst    Release 1.2 runs of rdo_top
.. ===========================================================================

===========================
Run r11: release 1.2 runs
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
1d4063a, with the RTL of commit a14729b unchanged. It rebuilt every stage
from synthesis to the GDS, ran the whole sign-off with four jobs, then the
project's checks, the hand-off views with their checks and every check on
its bad input, and ended with exit status 0 after 68 minutes. The
sign-off verdict was::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every project check, every view check and every bad input behaved as it
must. The run renewed ``runs/signoff.csv``. ``signoff run
signoff/rdo_top.toml --release`` then ran on the same checkout and build and
passed (section 8). Release 1.2 is commit 1d4063a. CI (``.ci/run`` on a
clean clone of the same commit, with an empty home folder) passed and
printed ``run: make ci took 622 s``.

1. Timing
=========

The worst slack of each mode and corner is listed below, in ns, from the
sign-off command with extracted parasitics, 5% derates and the
uncertainties of the limits.

======  ======  ========  ========  =============  ============
Mode    Corner  Setup     Hold      Output setup   Output hold
======  ======  ========  ========  =============  ============
func    SS      0.0419    0.0229    0.1212         0.1039
func    TT      0.1882    0.0137    0.2213         0.0711
func    FF      0.2645    0.0074    0.2775         0.0509
shift   SS      0.7879    0.0229    5.4062         0.1039
shift   TT      0.8536    0.0137    5.5750         0.0711
shift   FF      0.8898    0.0074    5.6700         0.0509
======  ======  ========  ========  =============  ============

The worst setup path at SS runs inside a lane, from
``g_lane[4].u_lane.coef[3][14]`` to ``g_lane[4].u_lane.partial[0][15]``,
9.0 ps better than r10's. The worst hold path at FF ends at a scan input,
``g_lane[3].u_lane.strip_rows[10][30]$_DFF_P_/SI`` (+7.4 ps). Output setup
at SS fell from +159.6 to +121.2 ps (``s_org_tready`` from the core reset
synchronizer), and the port registers lie within 10.4 ps of their mean
clock arrival at SS (limit 50 ps). No pin is over its slew or capacitance
limit (worst slew 214 ps at SS against 320 ps).

2. SRAM input hold check
========================

``make check-sram-hold`` times the SRAM inputs on sign-off's netlist and
FF parasitics in both modes and fails when any holds less than +10 ps. In
this run it printed::

    SRAM input hold of build/signoff/rdo_top/layout/final.v with build/signoff/rdo_top/parasitics/FF.spef at FF, limit 10.0 ps
    SRAM                                     Master             Func ps  Shift ps  Worst pin
    u_org_path.u_ram.u_ram                   fakeram7_128x64       23.6      23.6  wd_in[33]
    u_plane_write.g_bank[0].u_bank.u_ram     fakeram_256x64        29.1      29.1  wd_in[41]
    u_plane_write.g_bank[1].u_bank.u_ram     fakeram_256x64        34.4      34.4  wd_in[51]
    u_plane_write.g_bank[2].u_bank.u_ram     fakeram_256x64        19.4      19.4  addr_in[3]
    u_plane_write.g_bank[3].u_bank.u_ram     fakeram_256x64        31.7      31.7  wd_in[8]
    u_plane_write.g_bank[4].u_bank.u_ram     fakeram_256x64        16.4      16.4  wd_in[45]
    u_plane_write.g_bank[5].u_bank.u_ram     fakeram_256x64        22.2      22.2  addr_in[2]
    u_plane_write.g_bank[6].u_bank.u_ram     fakeram_256x64        24.5      24.5  we_in
    u_plane_write.g_bank[7].u_bank.u_ram     fakeram_256x64        30.3      30.3  wd_in[12]
    u_plane_write.g_bank[8].u_bank.u_ram     fakeram_256x64        12.4      12.4  wd_in[19]
    u_plane_write.g_bank[9].u_bank.u_ram     fakeram_256x64        21.0      21.0  wd_in[63]
    u_plane_write.g_bank[10].u_bank.u_ram    fakeram_256x64        18.7      18.7  wd_in[46]
    u_plane_write.g_bank[11].u_bank.u_ram    fakeram_256x64        32.6      32.6  wd_in[63]
    u_plane_write.g_bank[12].u_bank.u_ram    fakeram_256x64        31.9      31.9  wd_in[6]
    u_plane_write.g_bank[13].u_bank.u_ram    fakeram_256x64        13.7      13.7  wd_in[58]
    u_plane_write.g_bank[14].u_bank.u_ram    fakeram_256x64        14.3      14.3  wd_in[50]
    u_plane_write.g_bank[15].u_bank.u_ram    fakeram_256x64        21.2      21.2  addr_in[7]
    u_plane_write.g_bank[16].u_bank.u_ram    fakeram_256x64        18.2      18.2  addr_in[7]
    u_plane_write.g_bank[17].u_bank.u_ram    fakeram_256x64        12.5      12.5  wd_in[23]
    u_plane_write.g_bank[18].u_bank.u_ram    fakeram_256x64        23.7      23.7  wd_in[35]
    sram hold: PASS at ff

``make check-sram-hold-bad`` swaps the clock drivers of the original RAM
and bank 14 for the delay cell HB4xp67 and must see exactly their four
FAIL lines::

    FAIL  u_org_path.u_ram.u_ram: hold -82.4 ps at .../wd_in[33] in func mode, limit 10.0 ps
    FAIL  u_org_path.u_ram.u_ram: hold -82.4 ps at .../wd_in[33] in shift mode, limit 10.0 ps
    FAIL  u_plane_write.g_bank[14].u_bank.u_ram: hold -94.8 ps at .../wd_in[50] in func mode, limit 10.0 ps
    FAIL  u_plane_write.g_bank[14].u_bank.u_ram: hold -94.8 ps at .../wd_in[50] in shift mode, limit 10.0 ps

The same check, run after release 1.1 on run r10's sign-off netlist and FF
parasitics (paths shortened), gave the figures of the table in section 3
for r10::

    SRAM input hold of .../layout/final.v with .../parasitics/FF.spef at FF, limit 10.0 ps
    SRAM                                     Master             Func ps  Shift ps  Worst pin
    u_org_path.u_ram.u_ram                   fakeram7_128x64       22.2      22.2  wd_in[20]
    u_plane_write.g_bank[0].u_bank.u_ram     fakeram_256x64        23.3      23.3  wd_in[51]
    u_plane_write.g_bank[1].u_bank.u_ram     fakeram_256x64        24.6      24.6  wd_in[53]
    u_plane_write.g_bank[2].u_bank.u_ram     fakeram_256x64        24.1      24.1  addr_in[3]
    u_plane_write.g_bank[3].u_bank.u_ram     fakeram_256x64        33.7      33.7  wd_in[34]
    u_plane_write.g_bank[4].u_bank.u_ram     fakeram_256x64        18.8      18.8  addr_in[4]
    u_plane_write.g_bank[5].u_bank.u_ram     fakeram_256x64        24.5      24.5  we_in
    u_plane_write.g_bank[6].u_bank.u_ram     fakeram_256x64        30.1      30.1  wd_in[62]
    u_plane_write.g_bank[7].u_bank.u_ram     fakeram_256x64        22.1      22.1  ce_in
    u_plane_write.g_bank[8].u_bank.u_ram     fakeram_256x64        20.5      20.5  wd_in[18]
    u_plane_write.g_bank[9].u_bank.u_ram     fakeram_256x64        19.5      19.5  wd_in[63]
    u_plane_write.g_bank[10].u_bank.u_ram    fakeram_256x64        18.6      18.6  wd_in[38]
    u_plane_write.g_bank[11].u_bank.u_ram    fakeram_256x64        37.8      37.8  wd_in[32]
    u_plane_write.g_bank[12].u_bank.u_ram    fakeram_256x64        23.6      23.6  wd_in[40]
    u_plane_write.g_bank[13].u_bank.u_ram    fakeram_256x64        19.7      19.7  wd_in[51]
    u_plane_write.g_bank[14].u_bank.u_ram    fakeram_256x64        15.9      15.9  wd_in[49]
    u_plane_write.g_bank[15].u_bank.u_ram    fakeram_256x64        23.9      23.9  wd_in[1]
    u_plane_write.g_bank[16].u_bank.u_ram    fakeram_256x64        18.5      18.5  wd_in[1]
    u_plane_write.g_bank[17].u_bank.u_ram    fakeram_256x64        19.1      19.1  wd_in[36]
    u_plane_write.g_bank[18].u_bank.u_ram    fakeram_256x64        19.9      19.9  wd_in[41]
    sram hold: PASS at ff

Sign-off's own timing of run r10 gave +15.3 ps at the same pin of bank 14.

3. SRAM clock schedule
======================

The clock-tree stage planned each SRAM clock pin 21 to 30 ps ahead of its
earliest port register at FF and at most 42 ps ahead at SS. Run r10 met
that window at 6 of the 20 SRAMs. Two causes were found.

* The lead grows by 1.4 to 1.9 from FF to SS, because the tree's buffers
  slow down more than its wires. A lead of 21 ps at FF is 30 to 40 ps at
  SS, so only about 21 to 25 ps at FF met both bounds.
* The stage chose the taps on placement estimates. On run r10's layout
  those leads came out up to 10 ps off the routed layout's at FF, and the
  same taps timed on global routes came within 6 ps at FF and 8 ps at SS.

The window was therefore derived again from what it protects
(``doc/plan.rst``, section 6): a lead of at least 21 ps at FF over the
earliest port register for the SRAM's input hold, and no SRAM pin more
than 70 ps ahead of the latest flop at SS for the skew across flops and
SRAM pins. The read and write paths through the SRAMs have 390 and 810 ps
of slack (est.) and bound neither. Three schedules were tried after r10's.
The table counts the SRAMs inside the window on global routes of the
clock-tree database, without the stage's guards (r10's database timed in
the same way).

==========================================================  ============
Schedule                                                    In window
==========================================================  ============
r10: taps ranked and timed on placement estimates           15 of 20
1: the same, then the SRAMs outside chosen again among      16 of 20
their ranked taps, timed on global routes
2: every tap timed on global routes, the buffers            16 of 20
legalized once at the end
3: every tap timed on global routes, legalized in each      18 of 20
try
==========================================================  ============

In schedule 2, legalizing the buffers at the end moved leads by up to 7 ps
(bank 8, from 29.7 to 22.8 ps at FF), so schedule 3 legalizes before it
times each tap.

Schedule 3 is the stage as built. Banks 1 and 11 stay outside on global
routes (16.9 ps at FF, and 71.1 ps ahead at SS) and are listed in
``sram_window_misses``. The routed layout then put six SRAMs under 21 ps at
FF, up to 10 ps under their leads on global routes. The ECO stage therefore
times every pair of buffer sizes for the feeder and driver of each SRAM
outside the window on the extracted layout, keeps the pair nearest 25 ps at
FF, and repeats for SRAMs that a shared tap moved (``eco.log``, names
shortened)::

    SRAM trim        round 1: 6 SRAMs outside the window
    SRAM trim        bank[13]  lead  20.2 ps at FF,  38.8 ps ahead at SS; BUFx12 and BUFx12 give  25.0 and  58.4 ps
    SRAM trim        bank[14]  lead  18.2 ps at FF,  37.6 ps ahead at SS; BUFx8 and BUFx12f give  25.0 and  59.6 ps
    SRAM trim        bank[15]  lead  15.7 ps at FF,  38.4 ps ahead at SS; BUFx6f and BUFx6f give  24.7 and  56.1 ps
    SRAM trim        bank[16]  lead  19.8 ps at FF,  41.6 ps ahead at SS; BUFx6f and BUFx8 give  24.9 and  54.4 ps
    SRAM trim        bank[1]   lead  16.0 ps at FF,  40.3 ps ahead at SS; BUFx6f and BUFx6f give  25.0 and  57.1 ps
    SRAM trim        bank[7]   lead  17.7 ps at FF,  45.6 ps ahead at SS; BUFx6f and BUFx10 give  25.0 and  63.6 ps
    SRAM trim        round 2: 2 SRAMs outside the window
    SRAM trim        bank[17]  lead  20.5 ps at FF,  40.9 ps ahead at SS; BUFx12 and BUFx12 give  24.9 and  57.4 ps
    SRAM trim        bank[6]   lead  20.7 ps at FF,  45.1 ps ahead at SS; BUFx12f and BUFx5 give  25.0 and  57.6 ps
    SRAM trim        round 3: 0 SRAMs outside the window
    SRAM trim        14 clock buffers of the SRAMs resized

The table gives each SRAM's lead over its earliest and latest port
register at SS and FF, from the final stage's report
(``reports/6_final_srams.txt``; for r10 the same procedure of commit
1d4063a on run r10's final database and parasitics), and the worst hold at
its inputs at FF, from the SRAM input hold check on sign-off's netlist and
parasitics (section 2). Leads are in ps, earliest / latest.

============  ===========  ===========  =========  ===========  ===========  =========
SRAM          SS, r10      FF, r10      Hold, r10  SS, r11      FF, r11      Hold, r11
============  ===========  ===========  =========  ===========  ===========  =========
bank 0        24.6 / 28.7  16.4 / 18.4  +23.3      43.1 / 46.7  25.2 / 27.4  +29.1
bank 1        23.3 / 27.0  15.9 / 17.1  +24.6      40.1 / 44.3  25.1 / 26.6  +34.4
bank 2        34.1 / 49.0  25.0 / 27.5  +24.1      39.7 / 54.9  27.9 / 31.3  +19.4
bank 3        45.0 / 46.9  29.0 / 30.5  +33.7      51.9 / 53.7  33.7 / 35.3  +31.7
bank 4        30.2 / 40.0  16.7 / 24.6  +18.8      38.6 / 47.2  23.3 / 33.3  +16.4
bank 5        26.0 / 30.7  14.5 / 22.2  +24.5      48.7 / 57.2  25.3 / 35.0  +22.2
bank 6        52.0 / 57.5  29.6 / 34.8  +30.1      44.8 / 53.3  25.3 / 33.7  +24.5
bank 7        43.5 / 59.1  26.5 / 37.3  +22.1      38.9 / 57.0  22.9 / 35.8  +30.3
bank 8        45.0 / 50.6  26.8 / 34.9  +20.5      37.4 / 46.3  22.4 / 32.6  +12.4
bank 9        37.1 / 53.0  23.3 / 36.2  +19.5      37.2 / 54.7  23.2 / 37.5  +21.0
bank 10       30.5 / 49.5  22.8 / 35.0  +18.6      31.4 / 47.4  23.5 / 33.7  +18.7
bank 11       55.3 / 58.3  31.2 / 36.2  +37.8      49.8 / 53.4  28.7 / 33.2  +32.6
bank 12       33.8 / 37.5  21.8 / 24.3  +23.6      44.1 / 47.0  26.5 / 29.3  +31.9
bank 13       44.4 / 45.9  32.1 / 34.9  +19.7      40.4 / 41.9  22.3 / 24.9  +13.7
bank 14       29.5 / 32.3  22.9 / 25.3  +15.9      44.3 / 46.2  24.7 / 27.6  +14.3
bank 15       48.8 / 50.0  30.9 / 33.7  +23.9      37.6 / 39.3  22.7 / 25.9  +21.2
bank 16       43.9 / 46.1  29.8 / 33.3  +18.5      39.4 / 41.5  24.1 / 27.5  +18.2
bank 17       45.7 / 51.2  33.2 / 36.2  +19.1      43.8 / 49.6  25.6 / 28.4  +12.5
bank 18       39.6 / 50.3  31.2 / 36.2  +19.9      30.5 / 38.7  23.7 / 26.9  +23.7
original RAM  29.1 / 34.3  22.0 / 24.4  +22.2      31.4 / 36.2  23.4 / 25.6  +23.6
============  ===========  ===========  =========  ===========  ===========  =========

By the window as now derived, 16 of 20 SRAMs of r10 and 20 of 20 of r11 lie
inside it on the flow's final extraction. By the first window (21 to 30 ps
at FF, at most 42 ps at SS) the counts are 6 and 12. The least lead at FF
rose from 14.5 to 22.3 ps, and the SRAM pins at SS now span 13.7 ps instead
of 29.7 ps. The worst SRAM input hold fell from +15.9 to +12.4 ps (bank 8,
``wd_in[19]``), since the margin of hold repair now reaches fewer SRAMs.
Bank 8 held 17.1 ps before the routing stage's hold repair on global routes
and took no margin. It holds +16.3 ps on the flow's extraction and +12.4 ps
on sign-off's, above the +10 ps that the check asks.

Hold repair now gives the SRAM margin of 10 ps only to the SRAMs whose
inputs hold less than 15 ps at FF before repair. At the clock-tree stage
that was 15 of 20 SRAMs and at the routing stage 4 of 20 (names
shortened)::

    cts.log:   SRAM hold        15 of 20 SRAMs get the SRAM margin of 10.0 ps
    route.log: SRAM hold        u_org_path.u_ram.u_ram                         11.8 ps at FF before repair, margin added
    route.log: SRAM hold        bank[16]          14.3 ps at FF before repair, margin added
    route.log: SRAM hold        bank[18]          10.2 ps at FF before repair, margin added
    route.log: SRAM hold        bank[4]            8.7 ps at FF before repair, margin added
    route.log: SRAM hold        4 of 20 SRAMs get the SRAM margin of 10.0 ps

The shortest path from a port register into an SRAM input takes between
21 and 76 ps at FF (est., from the clock-tree stage's leads and hold
before repair), against the 42 ps of the plan, so a lead inside the window
does not give 15 ps of hold at most SRAMs. The figures of the block before
and after are listed below.

==============================================  ==============  ==============
Figure                                          r10 (998909e)   r11 (1d4063a)
==============================================  ==============  ==============
setup, func, SS (sign-off)                      +32.9 ps        +41.9 ps
hold, FF (sign-off)                             +6.7 ps         +7.4 ps
worst SRAM input hold, FF (SRAM hold check)     +15.9 ps        +12.4 ps
SRAMs in the window as derived                  16 of 20        20 of 20
SRAMs in the first window                       6 of 20         12 of 20
skew, flops and SRAM pins, SS / FF              65.3 / 40.8 ps  62.5 / 38.8 ps
skew, flops alone, SS / FF                      28.9 / 16.4 ps  29.0 / 17.9 ps
insertion, flops, SS                            313.3 ps        317.4 ps
insertion, SRAM pins, SS (est.)                 248.0 to 277.7  254.8 to 268.5
hold cells (cell check)                         7,552, 4.06%    7,603, 4.10%
SLVT (cell check)                               3.76%           4.63%
cells after placement and repair                79,251          78,885
==============================================  ==============  ==============

The skew and insertion rows come from the project's clock report
(``build/checks/clock_report.txt``) and the hold cells and SLVT from the
cell check, both on the final layout. Hold cells did not fall: the SRAM
margin still applies at 15 SRAMs in the clock-tree stage, where it places
most of them.

4. Checks that cannot pass silently
===================================

The changes below were each seen to stop or fail on a bad input.

=======================================  ====================================
Check                                    Now
=======================================  ====================================
ECO stage, drivers over a limit          counts from the timer
                                         (``sta::max_slew_violation_count``
                                         and the like), and stops when the
                                         report's pins disagree
scan enable check, slew                  the same, as a FAIL line
clock-tree stage, skew                   compares the number, and stops when
                                         the figure is missing
timing report of every stage             stops on a scene without a timed
                                         setup or hold path
hold uncertainty of hold repair          ``constraints/clock_margins.tcl``,
                                         read by both constraint files and
                                         the flow
``check-cells-bad``                      asserts the 200 marked buffers
``make signoff``                         runs ``check-bad`` and ``views-bad``
                                         in one ``make -k`` call
=======================================  ====================================

A session on the clock-tree database of this layout saw the flow's stops
as follows (the checks' own procedures, with a lowered limit, a missing
label, a budget line spoiled with ``-clock_fall`` and a scene without
clocks)::

    STOPPED: skew across flops and SRAM clock pins is 50.5 ps at SS after repair, over 40.0 ps
    STOPPED: no skew across flops and SRAM clock pins of clk after routing at SS
    STOPPED: port budget not understood in .../sdc/bad_read.sdc: set_input_delay 450.0000 -clock [get_clocks {clk}] -clock_fall -max ...
    STOPPED: seen_fail: no setup path is timed in scene empty

The clock-tree stage's stop on the window was seen in the trial of
schedule 3, before bank 11 was listed::

    Error: cts.tcl, 365 1 SRAMs outside the window on global routes (lead at least
    21.0 ps at FF, at most 70.0 ps ahead of the latest flop at SS):
    u_plane_write.g_bank[11].u_bank.u_ram (lead 56.6 ps at SS and 30.7 ps at FF,
    71.1 ps ahead of the latest flop at SS)

The count checks were seen on run r10's routed database, spoiled by
``tests/cases/eco_faults.tcl``: the timer counted 67 slew and 1
capacitance pin and the procedure gave the one driver, and with the
report's wording changed the ECO stage stopped with ``report_check_types
-max_slew lists 0 violating pins, the timer counts 67``. The scan enable
check printed ``FAIL  slew: the report lists 0 pins over their limit, the
timer counts 176950`` in the same test on a copy with a tightened limit.

5. Port budgets
===============

``read_modes`` reads each mode's constraints as written, writes them back
as the timer holds them, and reads a file of plain port delays for the
scene from ``build/flow/sdc/``, which gives each budget with a reference
pin from the clock edge plus that scene's reference arrival. On run r10's
final database and parasitics the flow's port report came out the same
with both forms, and equal to r10's ``reports/6_final_ports.txt``::

    func_ff    inputs       262.4       11.8
    func_ff    outputs      294.5       50.5

On this run's layout the flow's final report gives input and output setup
at FF of +261.0 and +275.8 ps, against sign-off's +264.5 and +277.5 ps, so
the flow's own extraction leaves them 3.5 and 1.7 ps under sign-off's (r10:
2.3 and 3.8 ps). Output hold at FF is +51.7 ps in the flow and +50.9 ps in
sign-off. The extraction difference stays open with its cause (run r10,
section 4).

6. Checks and views
===================

Every project check passed on the final layout, and every view passed its
check. ``check-bad`` and ``views-bad`` ran in the same ``make signoff`` and
each bad input failed its check as it must, among them::

    check-sram-hold-bad: the check failed on the two SRAMs clocked late, as it must
    check-bad: every check failed on its bad input, as it must
    views-bad: every view check failed on its bad input, as it must

The scan enable check gave setup +922.2 ps at SS (latest arrival
5,257.5 ps after the ``clk`` edge) and hold +25.1 ps at FF. The sign-off
RTL check proved 14,107 of 16,856 registers' next states and noted ``not a
full proof: 2749 of 52153 compare points rest on 20000 random cycles``
over which 64 random runs found no difference. Power was 80.42 mW at TT
on the workload, and the IR drop 1.894% (VDD) and 1.671% (VSS) of 0.7 V.

7. Documents
============

The integration notes give the arrivals that the SoC must meet at
``scan_en`` for each clock, in shift mode and before functional mode
starts, and both tolerances of the hand-off constraint check. The
equivalence and TT insertion figures of release 1.1 now name the report
lines behind them in ``runs/r10_release.rst``, section 9, and those of
this release come from this record (section 6) and the port skew items of
its sign-off report. The CI time of release 1.1, which no record held, was
removed from the README, which now gives this release's. The clock
report gives sign-off's clock-pin slew limit at the typical corner with
the measured slew. The README picture hides routing and the grid and
outlines the macros. The don't-use list gives a reason for each group of
cells, from the kit.

8. Release run
==============

``signoff run signoff/rdo_top.toml --release`` ran on the same checkout
and build, with the ``runs/signoff.csv`` that the run had renewed, in
37 minutes with four jobs. Its record check and verdict were::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdo_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

9. Not checked
==============

* The window is judged on the flow's own extraction. The SRAM input hold
  itself is checked on sign-off's parasitics, the leads are not.
* Banks 1 and 11 stay outside the window on global routes and are listed
  in the settings. The routed layout is trimmed by the ECO stage, which
  resized 14 of the 40 SRAM clock buffers in this run.
* Hold repair's SRAM margin applies where an SRAM holds less than 15 ps
  before repair: 15 SRAMs at the clock-tree stage and 4 at the routing
  stage. No lead inside the window gives 15 ps at those SRAMs.
* Hold from ``scan_en`` to chain 8 on ``apb_clk`` is timed by no check.
* The SRAM figures rest on typical-only views, the kit has one RC corner,
  and its DRC deck ran on 100 of the die's 496 windows.

10. Corrections
===============

The notes below correct this record after the release. The text of
sections 1 to 9 is left as it was written.

**2026-12-25, cause of the SRAM input hold (section 3).** Section 3 says
that the worst SRAM input hold fell from +15.9 to +12.4 ps since the margin
of hold repair now reaches fewer SRAMs. That cause is wrong. The two figures
belong to different SRAMs (bank 14 in r10, bank 8 in r11). Bank 8 took no
margin in this run, and under the code of release 1.1, which gave the margin
to every SRAM, repair would have padded none of its inputs either. It held
32.7 ps at FF before the clock-tree stage's hold repair and 17.1 ps before
the routing stage's. With 10 ps added, 17.1 ps becomes 7.1 ps, which is
still above the hold margin of 5 ps. The figure is bank 8's own hold on
this layout, read on sign-off's extraction.
It holds +16.3 ps on the flow's final extraction and +12.4 ps on sign-off's
parasitics, 3.9 ps less. In run r10 the same SRAM held +23.5 ps in the flow,
at a lead of 26.8 ps at FF against 22.4 ps in this run. The lines are (run
r11 unless marked)::

    cts.log, line 12184
    SRAM hold        u_plane_write.g_bank[8].u_bank.u_ram           32.7 ps at FF before repair, no margin
    route.log, line 211
    SRAM hold        u_plane_write.g_bank[8].u_bank.u_ram           17.1 ps at FF before repair, no margin
    reports/6_final_srams.txt, line 20
    bank[8].u_bank.u_ram                     37.4   46.3   22.4   32.6   50.8    16.3    16.3  in
    build/checks/sram_hold.log, line 83
    u_plane_write.g_bank[8].u_bank.u_ram     fakeram_256x64        12.4      12.4  wd_in[19]
    reports/6_final_srams.txt of run r10, line 20
    u_plane_write.g_bank[8].u_bank.u_ram             26.8       23.5       23.5

**2026-12-25, SRAM margin of hold repair (sections 3 and 9).** Sections 3
and 9 say that hold repair now gives the SRAM margin only to the SRAMs that
need it. The selection changes nothing. ``repair_hold`` in
``flow/settings.tcl`` picks, through ``sram_margin_pins``, the SRAMs whose
inputs hold less than the hold margin plus the SRAM margin at FF (5 + 10 =
15 ps at the clock-tree and routing stages, 10 ps in the ECO stage, which
did not repair hold in this run), adds 10 ps to the hold uncertainty of
their clock pins and runs ``repair_timing -hold`` with the hold margin. An
SRAM that holds at least the hold margin plus 10 ps still meets the hold
margin with the 10 ps added, so repair pads none of its paths whether its
pin carries the uncertainty or not. The SRAMs picked are exactly those that
repair pads anyway with the uncertainty on every SRAM, as in release 1.1,
and the same cells are inserted. The hold cells did not fall
(``final.log``, line 127 of each run)::

    r10  Hold cells       7552, 512.2 um2, 4.06% of 12623.2 um2 of cells (limit 10%)
    r11  Hold cells       7603, 517.0 um2, 4.10% of 12606.6 um2 of cells (limit 10%)

The selection reads the FF scenes alone, while repair also works on SS. An
SRAM input that held less than 15 ps at SS and more at FF would be padded at
SS under release 1.1 and not now. No log of this run gives the SRAM input
hold at SS before repair, so that case was not checked.

**2026-12-25, growth of the lead (section 3).** Section 3 says that the
lead grows by 1.4 to 1.9 from FF to SS. Over the earliest port register it
grows by 1.27 (bank 18) to 1.81 (bank 4) on run r10's final layout and by
1.29 (bank 18) to 1.92 (bank 5) on this run's, the extremes of the table in
section 3. A lead of 21 ps at FF was therefore 27 to 38 ps at SS in run r10,
not 30 to 40 ps. The lines of the clock report data
(``build/checks/clock_report_ss_func.data`` and
``clock_report_ff_func.data``, leads at SS and FF, earliest and latest)
are::

    r10, SS, line 24   lead {u_plane_write.g_bank[18].u_bank.u_ram} 74 39.6 50.3
    r10, FF, line 24   lead {u_plane_write.g_bank[18].u_bank.u_ram} 74 31.2 36.2
    r10, SS, line 28   lead {u_plane_write.g_bank[4].u_bank.u_ram} 74 30.2 40.0
    r10, FF, line 28   lead {u_plane_write.g_bank[4].u_bank.u_ram} 74 16.7 24.6
    r11, SS, line 24   lead {u_plane_write.g_bank[18].u_bank.u_ram} 74 30.5 38.7
    r11, FF, line 24   lead {u_plane_write.g_bank[18].u_bank.u_ram} 74 23.7 26.9
    r11, SS, line 29   lead {u_plane_write.g_bank[5].u_bank.u_ram} 74 48.7 57.2
    r11, FF, line 29   lead {u_plane_write.g_bank[5].u_bank.u_ram} 74 25.3 35.0

**2026-12-25, run times.** The 68 minutes of the introduction and the
37 minutes of section 8 are the last lines of the two runs' logs,
``4054.05 s`` (``make signoff``, line 551) and ``2201.66 s`` (release run,
line 69). The ``make signoff`` log shows the sign-off command run with
``-j 4`` (line 41). The release run's log does not show its number of jobs.

11. Measurements of the release layout
======================================

``scripts/measure_release.tcl`` measured the release 1.2 layout of this run
(commit 1d4063a) without changing it. The command was::

    make measure FLOW_DIR=/var/cache/so11_build/flow SIGNOFF_RUN=/var/cache/so11_build/signoff_release

``make measure`` runs the script once at SS and once at FF with one corner
loaded in each session, and the FF run reads the SS figures and writes the
report. It timed sign-off's netlist ``layout/final.v`` with
``parasitics/SS.spef`` and ``parasitics/FF.spef`` of the sign-off release
run, the project's Liberty files of each corner and ``constraints/func.sdc``
(both corners) and ``constraints/shift.sdc`` (FF).
The hold cells were taken from the flow's final database (``6_final.odb``)
by the cell check's rule and found in the netlist by name and master. The
report opens with the files read::

    Files read
      netlist                /var/cache/so11_build/signoff_release/layout/final.v (sha256 aa244524aca0)
      parasitics, SS run     /var/cache/so11_build/signoff_release/parasitics/SS.spef (sha256 e18446e9fd52)
      parasitics, FF run     /var/cache/so11_build/signoff_release/parasitics/FF.spef (sha256 e18446e9fd52)
      hold cell marks        /var/cache/so11_build/flow/6_final.odb (sha256 41f01b4dac20)

After the constraints and the Liberty files it counts the drivers that the
parasitics leave out::

    Drivers without a load, and so without parasitics: 291 in the SS run, 291 in the FF run.

Both runs took 12 s together. The SS and FF parasitics are the same file,
because the kit has one RC corner, so the corners differ in their Liberty
files alone.

11.1 Hold cells
---------------

Each hold cell is counted once, by the endpoints that its output reaches
through combinational cells up to the next flop, SRAM or output port, and a
cell that reaches several classes is counted as mixed. The classes are listed
below, as the report gives them::

    Class            Cells   Area um2     Share
    SRAM input        1033       77.1     14.9%
    scan input        3749      235.4     45.5%
    functional D      2696      196.8     38.1%
    output port          0        0.0      0.0%
    other                0        0.0      0.0%
    mixed              125        7.6      1.5%
    total             7603      517.0    100.0%

      mixed  functional D + scan input                       125 cells

    Hold cells: 7603, 517.0 of 12606.6 um2 of cells, 4.10% (cell rule on 6_final.odb)

The total equals the cell check of this run (7,603 cells, 4.10%). No hold
cell protects an output port or a clock gate enable. The scan inputs take
the largest share, 45.5% of the hold area, and the SRAM inputs 14.9%. The
classes were also found with the timer's fan-out search, by hand in a
separate session, and came out the same for every one of the 7,603 cells.

11.2 SRAM port paths, leads and hold at FF
------------------------------------------

Every SRAM input is driven by exactly one port register (1,479 inputs, each
with one start point). The report's summary lines were::

    Path 64.6 to 89.3 ps, arrival 47.2 to 67.0 ps over the 20 SRAMs
    17 of 20 SRAMs in the window, worst input hold 12.4 ps at FF

The path is timed from the port register's clock pin, and the arrival from
the late clock of the earliest port register, as the window counts the lead.
Without the delay of the hold cells on them, the paths take 34.6 to 70.5 ps
and the arrivals 12.0 to 57.9 ps, against the plan's 42 ps. The worst input
hold per SRAM equals that of the SRAM hold check (section 2) at every SRAM,
and lies within 0.7 ps of sign-off's own timing (``timing/func/FF/sta.tsv``),
whose worst SRAM input holds 11.9 ps (bank 17, ``wd_in[23]``).

On sign-off's parasitics three SRAMs lie under the window's 21 ps at FF,
which the final stage's report placed inside it on the flow's extraction, as
listed below. Their inputs still hold more than +10 ps.

========  ==================  =====================  =================
SRAM      Lead, flow's (ps)   Lead, sign-off's (ps)  Input hold (ps)
========  ==================  =====================  =================
bank 8    22.4                18.6                   +12.4
bank 13   22.3                20.9                   +13.7
bank 18   23.7                20.1                   +23.7
========  ==================  =====================  =================

A session by hand on the flow's final database and its own parasitics, with
the FF corner alone, gave 22.4, 22.3 and 23.7 ps as well, so the difference
lies in the extraction. Sign-off's parasitics put every SRAM clock pin 1.8
to 4.9 ps later at FF (bank 8 at 155.1 ps against 150.4 ps), and the leads
change by 3.8 ps less to 1.0 ps more.

11.3 +10 ps by the clock schedule alone
---------------------------------------

Each SRAM's lead for +10 ps without hold cells is its present lead plus
10 ps less the least input hold slack with the hold cells' delay taken out.
The window allows it where it lies between 21 ps and the lead at which the
pin would sit 70 ps ahead of the latest flop at SS, with the change of the
SRAM's clock delay scaled from FF to SS by its insertion delay. The report
gave::

    SRAM           Lead e    Bare Lead +10   Ahead  Ratio Lead max  Window for +10   Hold cells
    original RAM     23.9   -22.9     56.9    57.3   1.72     31.3  empty                99
    bank[0]          24.6   -12.4     47.0    56.9   1.71     32.3  empty                74
    bank[1]          24.3    -4.5     38.8    52.9   1.71     34.3  empty                99
    bank[2]          28.1    -8.2     46.3    53.4   1.73     37.7  empty                74
    bank[3]          32.4    -3.3     45.7    56.2   1.74     40.4  empty                73
    bank[4]          21.5    -1.4     32.8    49.1   1.77     33.3  32.8 to 33.3         27
    bank[5]          24.2    -4.3     38.5    60.8   1.72     29.5  empty                41
    bank[6]          23.6     2.7     30.9    54.9   1.73     32.4  30.9 to 32.4         54
    bank[7]          23.8   -10.8     44.6    59.0   1.73     30.2  empty                20
    bank[8]          18.6    12.4     16.3    45.3   1.76     32.7  21.0 to 32.7          0
    bank[9]          22.0    21.0     11.0    54.0   1.74     31.2  21.0 to 31.2          0
    bank[10]         24.5   -15.7     50.2    57.7   1.73     31.6  empty                25
    bank[11]         25.7   -18.1     53.8    57.0   1.71     33.3  empty               119
    bank[12]         23.8   -21.6     55.4    52.3   1.71     34.1  empty                85
    bank[13]         20.9   -15.3     46.2    51.7   1.69     31.8  empty                68
    bank[14]         23.0    -2.0     35.0    54.9   1.69     31.9  empty                48
    bank[15]         21.8    -1.2     33.0    50.8   1.73     32.8  empty                42
    bank[16]         23.6    -4.3     37.9    52.2   1.72     34.0  empty                52
    bank[17]         24.2    12.5     21.7    55.8   1.69     32.6  21.7 to 32.6          1
    bank[18]         20.1     2.5     27.6    43.7   1.73     35.3  27.6 to 35.3         32

    14 of 20 SRAMs have no lead in the window for +10 ps without hold cells; 919 hold cells (70.5 um2) reach their inputs

The original RAM shows the cause. Its worst input without hold cells,
``wd_in[11]``, is driven through one inverter after the port register
(``u_org_path.u_ram._112_``) and took two delay cells, HB4xp67 and HB1xp67,
of 55.6 ps together. Without them it would need a lead of 56.9 ps, where the
skew bound allows 31.3 ps.

11.4 Setup of the SRAM paths at SS
----------------------------------

The worst setup slack into each SRAM's inputs and through its outputs was
timed at SS in func mode. The report's summary line was::

    Write 571.6 to 642.2 ps, read 431.9 to 708.5 ps over the 20 SRAMs

The measured slacks are compared with the plan's estimates (``doc/plan.rst``,
section 9.1)
below.

==========================  ============  ==========================================
Path                        Plan (est.)   Run r11
==========================  ============  ==========================================
read, bank to lane          about 390 ps  431.9 ps (bank 10, ``rd_out[44]`` to
                                          ``g_lane[6].u_lane.plane_hold[35]``)
read, original RAM          \-            708.5 ps
write, port register to     about 810 ps  571.6 ps (bank 17, ``addr_in[6]``)
SRAM
==========================  ============  ==========================================

The write path falls 240 ps short of its estimate. A report of bank 17's
path, by hand in the same setup, shows the port register's output running
210 ps through three inverters (two of them repeaters inserted at
placement) where
the plan had 15 ps of wire. The SRAM clock arrives at 229.0 ps against the
port register's 304.4 ps, so the path loses 75 ps of lead where the plan
took 40 ps::

    304.36 ^ u_plane_write.g_bank[17].port_addr[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    580.28 ^ u_plane_write.g_bank[17].u_bank.u_ram/addr_in[6] (fakeram_256x64)
   1229.00 ^ u_plane_write.g_bank[17].u_bank.u_ram/clk (fakeram_256x64)
    571.63   slack (MET)

Both paths keep over 430 ps, so neither bounds the SRAM clock.

11.5 Not checked
----------------

* The paths without hold cells leave out the cells' own delay and keep
  their wires. The change in the register's load and in the route without
  them is not timed.
* The scaling of an SRAM clock change from FF to SS rests on the pin's
  insertion delay. The narrowest windows for +10 ps would close at a ratio
  of 1.85 instead of 1.77 (bank 4) and 2.07 instead of 1.73 (bank 6).
* Setup was timed in func mode only, and hold at FF in func and shift mode,
  which gave the same figures.
* The figures come from the project's timer and Liberty files, not from
  sign-off's. The worst SRAM input hold of each SRAM differs from sign-off's
  by up to 0.7 ps, and the worst write slack by up to 0.9 ps.
