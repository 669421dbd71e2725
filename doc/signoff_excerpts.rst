.. ===========================================================================
.. signoff_excerpts.rst    Excerpts of the sign-off and clock reports
.. ===========================================================================

===========================================
Mangaloretile-RDO sign-off report excerpts
===========================================

Run r22 (the current RTL and flow)
==================================

Run r22, ``make signoff SIGNOFF_FLAGS=--record`` on a checkout of commit
db8ff8b (``runs/r21_release.rst``, section 5), printed these check lines
and verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  crossings    6 of 6 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  parasitics   3 of 3 items passed, 564 s
    PASS  electrical   13 of 13 items passed, 565 s
    PASS  slack        36 of 36 items passed, 565 s
    PASS  corners      11 of 11 items passed, 565 s
    PASS  macros       11 of 11 items passed, 598 s
    PASS  bench        16 of 16 items passed, 716 s
    PASS  power        4 of 4 items passed, 872 s
    PASS  coverage     3 of 3 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  rtl          7 of 7 items passed, 1296 s
    PASS  routing      6 of 6 items passed, 1345 s
    PASS  exceptions   3 of 3 items passed, 1557 s
    PASS  constrained  19 of 19 items passed, 1557 s
    PASS  clocks       16 of 16 items passed, 1557 s
    PASS  sdc          23 of 23 items passed, 1557 s
    PASS  gatesim      24 of 24 items passed, 1693 s
    PASS  drc          3 of 3 items passed, 2077 s
    PASS  mutants      2 of 2 items passed, 2244 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's SRAM window check passed (20 of 20), and the hold cell area
of 171.9 um2 is over its goal, the project's own open item. Run r21
(commit 3ed60cc), on the same layout before the ECO stage's margin for
captures across a clock gate, ended ``SIGNOFF FAIL rdo_top (not signed
off): 27 passed; failed: goals`` on ``hold_slack_ns: 0.000645 (at least
0.002)``.

Run r18
=======

Run r18, ``make signoff SIGNOFF_FLAGS=--record`` on a
checkout of commit e8828a6 (``runs/r18_release.rst``, section 3),
printed these check lines and verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  lvs          7 of 7 items passed, 159 s
    PASS  crossings    6 of 6 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 349 s
    PASS  parasitics   3 of 3 items passed, 479 s
    PASS  electrical   13 of 13 items passed, 479 s
    PASS  slack        36 of 36 items passed, 480 s
    PASS  corners      11 of 11 items passed, 480 s
    PASS  macros       11 of 11 items passed, 639 s
    PASS  coverage     3 of 3 items passed, 847 s
    PASS  routing      6 of 6 items passed, 987 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  bench        16 of 16 items passed, 1090 s
    PASS  power        4 of 4 items passed, 1146 s
    PASS  ir           2 of 2 items passed, 1372 s
    PASS  exceptions   3 of 3 items passed, 1603 s
    PASS  clocks       16 of 16 items passed, 1604 s
    PASS  constrained  19 of 19 items passed, 1604 s
    PASS  sdc          23 of 23 items passed, 1604 s
    PASS  gatesim      24 of 24 items passed, 1773 s
    PASS  drc          3 of 3 items passed, 2043 s
    PASS  mutants      2 of 2 items passed, 2200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The SRAM window check of the project failed bank 14 (lead 20.7 ps at FF,
at least 21), and the hold cell area of 167.0 um2 is over its goal; both
are the project's own open items.

Run r17
=======

Sign-off of run r17's layout (commit f6a045f, ``runs/r16_release.rst``,
section 6), ``signoff run signoff/rdo_top.toml -j 4 --out
build/signoff_r17b`` on the build of ``make signoff
SIGNOFF_FLAGS=--record``, printed these check lines and verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  lvs          7 of 7 items passed, 202 s
    PASS  grid         7 of 7 items passed, 396 s
    PASS  equiv        6 of 6 items passed, 437 s
    PASS  electrical   13 of 13 items passed, 502 s
    PASS  parasitics   3 of 3 items passed, 502 s
    PASS  corners      11 of 11 items passed, 503 s
    PASS  slack        36 of 36 items passed, 504 s
    PASS  crossings    6 of 6 items passed, 513 s
    PASS  macros       11 of 11 items passed, 680 s
    PASS  routing      6 of 6 items passed, 1006 s
    PASS  bench        16 of 16 items passed, 1092 s
    PASS  power        4 of 4 items passed, 1186 s
    PASS  rtl          7 of 7 items passed, 1406 s
    PASS  coverage     3 of 3 items passed, 1415 s
    PASS  ir           2 of 2 items passed, 1621 s
    PASS  exceptions   3 of 3 items passed, 1661 s
    PASS  clocks       16 of 16 items passed, 1661 s
    PASS  constrained  19 of 19 items passed, 1661 s
    PASS  sdc          23 of 23 items passed, 1662 s
    PASS  gatesim      24 of 24 items passed, 1870 s
    PASS  drc          3 of 3 items passed, 2290 s
    PASS  mutants      2 of 2 items passed, 2455 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

    SIGNOFF PASS rdo_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The SRAM window check of the project failed bank 14 (lead 20.8 ps at FF,
at least 21), and the hold cell area of 187.2 um2 is over its goal; both
are the project's own open items.

Release 1.5 (run r15)
=====================

The closing run of release 1.5, ``make signoff SIGNOFF_FLAGS=--record`` on
a clean checkout of commit f02f70b (``runs/r15_release.rst``), printed
these check lines and verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  crossings    6 of 6 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  macros       11 of 11 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 879 s
    PASS  electrical   13 of 13 items passed, 880 s
    PASS  slack        36 of 36 items passed, 881 s
    PASS  corners      11 of 11 items passed, 881 s
    PASS  coverage     3 of 3 items passed, 993 s
    PASS  rtl          7 of 7 items passed, 1000 s
    PASS  power        4 of 4 items passed, 1009 s
    PASS  routing      6 of 6 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  bench        16 of 16 items passed, 1320 s
    PASS  gatesim      24 of 24 items passed, 1755 s
    PASS  exceptions   3 of 3 items passed, 1876 s
    PASS  constrained  19 of 19 items passed, 1876 s
    PASS  clocks       16 of 16 items passed, 1877 s
    PASS  sdc          23 of 23 items passed, 1877 s
    PASS  drc          3 of 3 items passed, 2224 s
    PASS  mutants      2 of 2 items passed, 2357 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF OPEN rdo_top (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open goal is ``power_mw`` (80.55 mW against 80.42 mW), listed in
``signoff/pending``.

Release 1.4 (run r14)
=====================

The closing run of release 1.4, ``make signoff SIGNOFF_FLAGS=--record`` on
a clean checkout of commit 048bbfb (``runs/r14_release.rst``), printed
these check lines and verdict::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  crossings    6 of 6 items passed, 340 s
    PASS  macros       11 of 11 items passed, 834 s
    PASS  parasitics   3 of 3 items passed, 852 s
    PASS  electrical   13 of 13 items passed, 852 s
    PASS  slack        36 of 36 items passed, 853 s
    PASS  corners      11 of 11 items passed, 853 s
    PASS  coverage     3 of 3 items passed, 882 s
    PASS  power        4 of 4 items passed, 943 s
    PASS  bench        16 of 16 items passed, 1191 s
    PASS  ir           2 of 2 items passed, 1262 s
    PASS  rtl          7 of 7 items passed, 1310 s
    PASS  routing      6 of 6 items passed, 1330 s
    PASS  clocks       16 of 16 items passed, 1940 s
    PASS  exceptions   3 of 3 items passed, 1940 s
    PASS  constrained  19 of 19 items passed, 1940 s
    PASS  sdc          23 of 23 items passed, 1941 s
    PASS  gatesim      24 of 24 items passed, 2204 s
    PASS  drc          3 of 3 items passed, 2397 s
    PASS  mutants      2 of 2 items passed, 2594 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The release run on the same build is quoted in ``runs/r14_release.rst``,
section 6. The sections below are those of earlier runs and are kept as
history.

Release 1.4, first closing run (run r13)
========================================

The first closing run of release 1.4, ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit 4b2d4a1 (``runs/r13_release.rst``), printed
these check lines and verdict::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  crossings    6 of 6 items passed, 97 s
    PASS  lvs          7 of 7 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  macros       11 of 11 items passed, 545 s
    PASS  parasitics   3 of 3 items passed, 566 s
    PASS  electrical   13 of 13 items passed, 566 s
    PASS  slack        36 of 36 items passed, 568 s
    PASS  corners      11 of 11 items passed, 568 s
    PASS  coverage     3 of 3 items passed, 1157 s
    PASS  power        4 of 4 items passed, 1231 s
    PASS  bench        16 of 16 items passed, 1307 s
    PASS  routing      6 of 6 items passed, 1583 s
    PASS  exceptions   3 of 3 items passed, 1687 s
    PASS  clocks       16 of 16 items passed, 1687 s
    PASS  constrained  19 of 19 items passed, 1687 s
    PASS  sdc          23 of 23 items passed, 1688 s
    PASS  ir           2 of 2 items passed, 1789 s
    PASS  rtl          7 of 7 items passed, 1949 s
    PASS  gatesim      24 of 24 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 2447 s
    PASS  mutants      2 of 2 items passed, 2626 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        6 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF OPEN rdo_top (not signed off): 27 passed; open: goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The open goal was the workload power, closed by run r14.

Release 1.2 (run r11)
=====================

Sections 1 to 5 are copied from the closing whole sign-off run of ``rdo_top``
(run r11), made by ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 1d4063a that rebuilt every stage from synthesis to the
GDS. The run's log gives the times below. It gives none for the stages from
synthesis to the GDS, so their time was not measured.

=====================================  =========  ====  ========================================================
Item                                   Time       Line  Log line
=====================================  =========  ====  ========================================================
sign-off command, four jobs            \-         41    ``signoff run signoff/rdo_top.toml -j 4 --record``
sign-off command, last timed check     2,211 s    98    ``PASS  mutants      2 of 2 items passed, 2211 s``
whole target                           4,054 s    551   ``4054.05 s``
=====================================  =========  ====  ========================================================

The sign-off command thus ran about 37 minutes and the whole target about
68 minutes. The sign-off verdict was::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The run is recorded in ``runs/r11_release.rst``.

1. Slack
========

The worst slack of each mode and corner is listed below, in ns, with
extracted parasitics, 5% derates and the uncertainties of the limits.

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

The worst setup path at SS in ``func`` is::

    setup/func/SS pass 0.041892 ns (at least 0),
      g_lane[4].u_lane.coef[3][14]$_DFF_P_/QN to
      g_lane[4].u_lane.partial[0][15]$_DFF_P_/D

and the worst hold path at FF, which ends at a scan input::

    hold/func/FF pass 0.007355 ns (at least 0),
      g_lane[3].u_lane.strip_rows[10][0]$_DFF_P_/QN to
      g_lane[3].u_lane.strip_rows[10][30]$_DFF_P_/SI

The electrical items at SS were::

    slew/func/SS pass 0 pins over; worst u_plane_write.g_bank[7].u_bank._086_/Y
      0.2141 ns (at most 0.32)
    capacitance/func/SS pass 0 pins over; worst hold7184/Y 5.777 fF (at most 23.04)

2. Clocks
=========

The sign-off command judged the tree, clock slew and port skew::

    tree/func pass 16876 clock pins
    slew/func/TT pass 28.973 ps (at most 60),
      g_lane[6].u_lane.strip_rows[10][41]$_DFF_P_/CLK; 0 of 16856 pins over
    port_skew/func/SS/clk pass 0.010381 ns (at most 0.05),
      u_plane_write.g_bank[9].port_we$_SDFF_PP0_/CLK at 0.2923, mean 0.2819;
      0 of 950 port registers over
    port_skew/func/FF/clk pass 0.0077792 ns (at most 0.05),
      u_scheduler.best_index[13][2]$_DFFE_PP_/CLK at 0.175, mean 0.1672;
      0 of 950 port registers over

The project's clock report on the same final database gives insertion delay
and skew for flops and SRAM clock pins apart and together, in ps (``func``;
``shift`` gives the same figures). The limits are 350 ps of insertion and
70 ps of skew, the specification's 80 ps less 10 ps of margin. SRAM figures
are estimates. The full datasheet of the same database is
``doc/clock_report.rst``.

======  ========  ======  =====  ========  ========  =====  ======
Corner  Clock     Sinks   Count  Earliest  Latest    Skew   Result
======  ========  ======  =====  ========  ========  =====  ======
SS      clk       flops   16702  288.3     317.4     29.0   PASS
SS      clk       SRAMs   20     254.8     268.5     13.7   PASS
SS      clk       all     16722  254.8     317.4     62.5   PASS
SS      apb_clk   flops   154    120.3     125.5     5.3    PASS
FF      clk       flops   16702  168.4     186.3     17.9   PASS
FF      clk       SRAMs   20     147.5     155.5     7.9    PASS
FF      clk       all     16722  147.5     186.3     38.8   PASS
FF      apb_clk   flops   154    69.0      72.7      3.7    PASS
======  ========  ======  =====  ========  ========  =====  ======

3. Layout and decks
===================

The routing, DRC and LVS items and notes of the run were (the path of the
DRC marker file is shortened)::

    routing  rules pass 0 violations
    routing  opens pass 0 of 87349 signal nets open
    routing  shorts pass 0 shorts
    drc      deck pass ran 258 rules; markers in .../drc/violations.txt
    drc      note: 61591 markers lie in 11 rules that stock blocks break too,
             and are not judged
    drc      note: the deck ran on 100 of the die's 496 windows; --seed draws
             others
    lvs      ports pass 0 of 901 ports lack their label on their pin
    lvs      shorts pass 0 shorts
    lvs      opens pass 0 of 87351 nets open

The SRAM macros have no layout in the kit and were taken as black boxes
drawn by their LEF pins. The kit has no LVS deck, so the GDS's metal and
vias were traced to the cells' pins and no device was extracted.

4. Power and IR drop
====================

The workload run of the testbench (``test=workload``) on the final netlist,
at TT, with 3.0 mW per SRAM (estimates, from typical-only SRAM views)::

    total pass 80.42 mW on the run test=workload, mode func, corner TT
    drop/VDD pass 1.894 % (at most 3), 13.3 mV at
             u_plane_write_g_bank_10__u_bank_u_ram_clock_driver (64.476, 0.27)
    drop/VSS pass 1.6709 % (at most 3), 11.7 mV at
             u_plane_write_g_bank_14__u_bank_u_ram_clock_driver (155.142, 0.54)

The SRAMs account for 60.0 mW of the total (the report's figure
``macro_power_mw``, 60.003 mW).

The feed points are the SoC's VDD and VSS bump sites on a 40 um pitch, each
feeding the two M9 straps of its net under its 16 um pad (28 feed points a
net), as ``doc/integration.rst`` section 7 requires of the SoC.

5. Project checks
=================

The project's own checks ran on the final layout after the sign-off. The
cell check, the scan shift and reset simulations, the scan enable check
(setup at SS, hold at FF) and the SRAM input hold check gave::

    PASS  hold         7603 cells, 517.0 of 12606.6 um2 of cells, 4.10%           under 10%
    PASS  slvt         3654 of 78885 cells, 4.63% (2.90% of area)                 at most 35%
    PASS  utilization  start 51.85%, placed 57.13%, die 303.48 x 151.74 um        start 51% to 53%, die 303.48 x 151.74 um
    scan shift: PASS, 9 chains, 128 bits each after exactly the chain length
    reset X: PASS, 7 control outputs known from 50 ns to 2050 ns
    ss setup  16900 endpoints  worst slack    922.2 ps  latest arrival  5257.5 ps  failing 0
    ff hold   16746 endpoints  worst slack     25.1 ps  latest arrival   628.7 ps  failing 0
    u_plane_write.g_bank[8].u_bank.u_ram     fakeram_256x64        12.4      12.4  wd_in[19]
    sram hold: PASS at ff

6. Global route
===============

The global route of run r11 that precedes detailed routing has no
overflow. Its use of each routing layer is::

    Layer    Capacity      Usage  Percent  Over gcells  Over tracks
    M2        2092356    1500846    71.7%            0            0
    M3        2242380    1357872    60.6%            0            0
    M4        1681703    1035804    61.6%            0            0
    M5        1681918     553567    32.9%            0            0
    M6        1261372     634175    50.3%            0            0
    M7        1261372     343659    27.2%            0            0

Across the bank rows the read words run on M6, where at least 512 tracks
remain after straps and the router's reserve against at most 320 wires of
the plan. Run r11 made no track count, so the cut shown (x = 119.66 um)
comes from the global route of commit e1c9123, whose power grid later runs,
r11 included, leave unchanged. Its usage is that of the earlier
placement::

    Band         Cut x Layer   Tracks    Free  Adjusted  Capacity   Usage  Spare
    north       119.66 M6         656     580       522       652     427    225
    channel     119.66 M6        1058     916       824      1060     809    251
    south       119.66 M6         657     569       512       659     347    312

The placement picture and density map of commit e1c9123 are
``doc/images/rdo_top_placed.png`` and ``doc/images/rdo_top_density.png``,
drawn by ``make picture PICTURE_STAGE=3_place PICTURE_WIDTH=600``.

7. Release 1.3 ECO
==================

This section is kept as the record of release 1.3. It is copied from run
r12, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
1443282, which signed off the release 1.2 base and then the ECO layout
(``signoff/rdo_top_eco.toml``, ``build/signoff/rdo_top_eco/report.json``).
That configuration and the ECO targets of the Makefile exist only at
commit 1443282 and were removed once the change was folded into the RTL.
The verdicts::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rdo_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen check against the release 1.2 final DEF, and the ECO's goals::

    frozen | ports 0 changes | pins 0 changes | pin_order 0 changes | outline 0 changes
    frozen | clock_tree 0 changes | placement 0 changes
    goals | cells_moved | 0 (at most 0)
    goals | cells_added | 1 (at most 2)
    goals | cells_removed | 0 (at most 0)
    goals | nets_rerouted | 4 (at most 6)

Equivalence with the synthesized patched RTL, and the RTL check::

    equiv | registers | 16856 of 16856 registers' next states proved equal to the synthesised netlist
    equiv | macros | 1499 of 1499 macro inputs proved equal to the synthesised netlist
    rtl | registers | 14100 of 16856 registers' next states proved equal to the RTL
    rtl | random | 0 differences from the RTL in 64 random runs of 20000 cycles

The only slack that the ECO moved, and the path that now sets it::

    setup/func/SS | 0.023977 ns (at least 0), u_cand_ingest.port_data[33]$_DFFE_PP_/QN to u_cand_ingest.rec_skip$_SDFF_PP0_/D

The other slacks, the clock figures, IR drop and power equal those of
sections 1 to 4. The run is recorded in ``runs/r12_release.rst``.
