.. ===========================================================================
.. signoff_excerpts.rst    Excerpts of the sign-off and clock reports
.. ===========================================================================

===========================================
Mangaloretile-RDO sign-off report excerpts
===========================================

Sections 1 to 5 are copied from the closing whole sign-off run of ``rdo_top``
(run r08), made by ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 1f81167 that rebuilt every stage from synthesis to the
GDS. The sign-off took 45 minutes with four jobs. Its verdict was::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The run is recorded in ``runs/r08_closing_signoff.rst``.

1. Slack
========

The worst slack of each mode and corner is listed below, in ns, with
extracted parasitics, 5% derates and the uncertainties of the limits.

======  ======  ========  ========  =============  ============
Mode    Corner  Setup     Hold      Output setup   Output hold
======  ======  ========  ========  =============  ============
func    SS      0.0448    0.0193    0.1336         0.1053
func    TT      0.2270    0.0141    0.2318         0.0713
func    FF      0.2966    0.0035    0.2866         0.0501
shift   SS      0.7780    0.0193    5.4011         0.1053
shift   TT      0.8485    0.0141    5.5717         0.0713
shift   FF      0.8861    0.0035    5.6679         0.0501
======  ======  ========  ========  =============  ============

The worst setup path at SS in ``func`` is::

    setup/func/SS pass 0.044778 ns (at least 0),
      g_lane[3].u_lane.coef[4][14]$_DFF_P_/QN to
      g_lane[3].u_lane.partial[1][15]$_DFF_P_/D

and the worst hold path at FF, into an SRAM input (an estimate, since the
SRAM view is typical only)::

    hold/func/FF pass 0.003529 ns (at least 0),
      u_plane_write.g_bank[14].port_we$_SDFF_PP0_/QN to
      u_plane_write.g_bank[14].u_bank.u_ram/we_in

The electrical items at SS were::

    slew/func/SS pass 0 pins over; worst rebuffer3/A 0.2263 ns (at most 0.32)
    capacitance/func/SS pass 0 pins over; worst hold7033/Y 5.864 fF (at most 23.04)

2. Clocks
=========

The sign-off command judged the tree, clock slew and port skew::

    slew/func/TT pass 28.985 ps (at most 60); 0 of 16856 pins over
    port_skew/func/SS/clk pass 0.010892 ns (at most 0.05); 0 of 950 port registers over
    port_skew/func/FF/clk pass 0.0094624 ns (at most 0.05); 0 of 950 port registers over

The project's clock report on the same final database gives insertion delay
and skew for flops and SRAM clock pins apart and together, in ps (``func``;
``shift`` gives the same figures). The limits are 350 ps of insertion and
70 ps of skew, the specification's 80 ps less 10 ps of margin. SRAM figures
are estimates. The full report is ``doc/clock_report.rst``.

======  ========  ======  =====  ========  ========  =====  ======
Corner  Clock     Sinks   Count  Earliest  Latest    Skew   Result
======  ========  ======  =====  ========  ========  =====  ======
SS      clk       flops   16702  285.1     314.7     29.6   PASS
SS      clk       SRAMs   20     249.2     278.7     29.4   PASS
SS      clk       all     16722  249.2     314.7     65.5   PASS
SS      apb_clk   flops   154    119.6     125.1     5.5    PASS
FF      clk       flops   16702  168.9     186.9     18.0   PASS
FF      clk       SRAMs   20     143.4     158.9     15.6   PASS
FF      clk       all     16722  143.4     186.9     43.5   PASS
FF      apb_clk   flops   154    68.6      72.5      3.9    PASS
======  ========  ======  =====  ========  ========  =====  ======

3. Layout and decks
===================

The routing, DRC and LVS items of the run were::

    routing  rules pass 0 violations; opens 0 of 86720 signal nets; shorts 0
    drc      deck pass, 258 rules; 61940 markers lie in 11 rules that stock
             blocks break too, and are not judged; the deck ran on 100 of
             the die's 496 windows
    lvs      pass: 0 shorts, 0 of 86722 nets open, 0 of 901 ports unlabelled

The SRAM macros have no layout in the kit and were taken as black boxes
drawn by their LEF pins. The kit has no LVS deck, so the GDS's metal and
vias were traced to the cells' pins and no device was extracted.

4. Power and IR drop
====================

The workload run of the testbench (``test=workload``, 23.4 us) on the final
netlist, at TT, with 3.0 mW per SRAM (estimates, from typical-only SRAM
views)::

    total pass 80.41 mW on the run test=workload, mode func, corner TT
    macro_power_mw 60.00   (3.0 mW per SRAM)
    drop/VDD pass 1.9797 % (at most 3), 13.9 mV at
             u_plane_write_g_bank_10__u_bank_u_ram_clock_driver (64.476, 0.27)
    drop/VSS pass 1.6566 % (at most 3), 11.6 mV at
             u_plane_write_g_bank_5__u_bank_u_ram_clock_driver (155.358, 151.74)

The feed points are the SoC's VDD and VSS bump sites on a 40 um pitch, each
feeding the two M9 straps of its net under its 16 um pad (28 feed points a
net), as ``doc/integration.rst`` section 7 requires of the SoC.

5. Project checks
=================

The project's own checks ran on the final layout after the sign-off::

    PASS  hold         6949 cells, 461.0 of 12538.6 um2 of cells, 3.68%   under 10%
    PASS  slvt         2911 of 78256 cells, 3.72% (2.68% of area)          at most 35%
    PASS  utilization  start 51.85%, placed 56.99%, die 303.48 x 151.74 um
    scan shift: PASS, 9 chains, 128 bits each after exactly the chain length
    reset X: PASS, 7 control outputs known from 50 ns to 2050 ns
    ss setup  16900 endpoints  worst slack    557.6 ps   (scan enable)
    ff hold   16746 endpoints  worst slack     93.6 ps   (scan enable)

6. Global route
===============

The global route of run r08 has no overflow. Its use of each routing layer
is::

    Layer    Capacity      Usage  Percent  Over gcells  Over tracks
    M2        2092356    1501366    71.8%            0            0
    M3        2242380    1357651    60.5%            0            0
    M4        1681703    1035340    61.6%            0            0
    M5        1681918     553870    32.9%            0            0
    M6        1261372     634438    50.3%            0            0
    M7        1261372     343269    27.2%            0            0

Across the bank rows the read words run on M6, where at least 512 tracks
remain after straps and the router's reserve against at most 320 wires of
the plan. One cut is shown (x = 119.66 um), from the global route of commit
e1c9123, which the grid of later runs leaves unchanged::

    Band         Cut x Layer   Tracks    Free  Adjusted  Capacity   Usage  Spare
    north       119.66 M6         656     580       522       652     427    225
    channel     119.66 M6        1058     916       824      1060     809    251
    south       119.66 M6         657     569       512       659     347    312

The placement picture and density map of the same run are
``doc/images/rdo_top_placed.png`` and ``doc/images/rdo_top_density.png``,
drawn by ``make picture PICTURE_STAGE=3_place PICTURE_WIDTH=600``.
