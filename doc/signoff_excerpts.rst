.. ===========================================================================
.. signoff_excerpts.rst    Excerpts of the sign-off and clock reports
.. ===========================================================================

===========================================
Mangaloretile-RDO sign-off report excerpts
===========================================

Sections 1 to 5 are copied from the first whole sign-off run of ``rdo_top``
(run r04), made by ``make signoff`` on a clean checkout of commit 4c58b01
that rebuilt every stage from synthesis to the GDS. The run took 48 minutes
with four jobs. Its verdict was::

    SIGNOFF FAIL rdo_top (not signed off): 25 passed; failed: structure, ir,
    drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

The causes and what followed are in ``runs/r04_first_signoff.rst``.

1. Slack
========

The worst slack of each mode and corner is listed below, in ns, with
extracted parasitics, 5% derates and the uncertainties of the limits.

======  ======  ========  ========  =============  ============
Mode    Corner  Setup     Hold      Output setup   Output hold
======  ======  ========  ========  =============  ============
func    SS      0.0339    0.0251    0.1407         0.1024
func    TT      0.2225    0.0124    0.2344         0.0702
func    FF      0.2840    0.0056    0.2863         0.0498
shift   SS      0.7806    0.0251    5.4053         0.1024
shift   TT      0.8487    0.0124    5.5745         0.0702
shift   FF      0.8857    0.0056    5.6696         0.0498
======  ======  ========  ========  =============  ============

The worst setup path at SS in ``func`` is::

    setup/func/SS pass 0.03393 ns (at least 0),
      g_lane[1].u_lane.align_select[1]$_SDFFE_PP0P_/QN to
      g_lane[1].u_lane.row_hadamard[50]$_DFF_P_/D

and the worst hold path at FF::

    hold/func/FF pass 0.005611 ns (at least 0),
      apb_pwdata[2] to u_apb_regs.bus_data[2]$_DFF_P_/D

2. Clocks
=========

The sign-off command judged the tree, clock slew and port skew::

    slew/func/TT pass 28.908 ps (at most 60); 0 of 16856 pins over
    port_skew/func/SS/clk pass 0.0091279 ns (at most 0.05); 0 of 950 port registers over
    port_skew/func/FF/clk pass 0.0098596 ns (at most 0.05); 0 of 950 port registers over

The project's clock report on the same final database gives insertion delay
and skew for flops and SRAM clock pins apart and together, in ps (``func``;
``shift`` gives the same figures). The limits are 350 ps of insertion and
80 ps of skew.

======  ========  ======  =====  ========  ========  =====  ======
Corner  Clock     Sinks   Count  Earliest  Latest    Skew   Result
======  ========  ======  =====  ========  ========  =====  ======
SS      clk       flops   16702  286.0     311.8     25.8   PASS
SS      clk       SRAMs   20     242.1     258.3     16.2   PASS
SS      clk       all     16722  242.1     311.8     69.7   PASS
SS      apb_clk   flops   154    122.5     125.5     3.0    PASS
FF      clk       flops   16702  165.1     184.4     19.2   PASS
FF      clk       SRAMs   20     136.6     148.7     12.2   PASS
FF      clk       all     16722  136.6     184.4     47.8   PASS
FF      apb_clk   flops   154    71.0      72.9      1.8    PASS
======  ========  ======  =====  ========  ========  =====  ======

3. Layout and decks
===================

The routing, DRC and LVS items of the run were::

    routing  rules pass 0 violations; opens 0 of 86427 signal nets; shorts 0
    drc      rule/V0.M1.AUX.3 fail 1 of 'V0 must exactly be the same width as
             M1 along the direction perpendicular to the M1 length' at
             (9.96, 69.25); 55322 markers lie in 14 rules that stock blocks
             break too, and are not judged; the deck ran on 100 of 496 windows
    lvs      pass: 0 shorts, 0 of 86429 nets open, 0 of 901 ports unlabelled

The SRAM macros have no layout in the kit and were taken as black boxes
drawn by their LEF pins.

4. Power and IR drop
====================

The workload run of the testbench (``test=workload``, 23.4 us) on the final
netlist, at TT::

    total pass 84.68 mW on the run test=workload, mode func, corner TT
    macro_power_mw 64.75   (3.24 mW per SRAM)
    drop/VDD fail 8.1874 % (at most 3), 57.3 mV at
             u_plane_write_g_bank_13__u_bank_u_ram_clock_driver (148.122, 0.27)
    drop/VSS fail 3.9663 % (at most 3), 27.8 mV at hold6838 (147.987, 0.54)

The feed points are the SoC's VDD and VSS bump sites on a 40 um pitch, each
feeding the M9 strap of its net under its 16 um pad (14 of each net).

5. Project checks
=================

The project's own checks ran on the final layout after the sign-off::

    PASS  hold         6538 cells, 431.1 of 12466.0 um2 of cells, 3.46%   under 10%
    PASS  slvt         2898 of 77963 cells, 3.72% (2.31% of area)          at most 35%
    PASS  utilization  start 51.85% (netlist over core), now 56.83%
    scan shift: PASS, 9 chains, 128 bits each after exactly the chain length
    reset X: PASS, 7 control outputs known from 50 ns to 2050 ns

6. Global route
===============

The first global route of commit e1c9123 (after the grid changes of runs r03
and r05) has no overflow. Its use of each routing layer is::

    Layer    Capacity      Usage  Percent Over gcells Over tracks
    M2        2092356    1493448    71.4%          0          0
    M3        2242380    1347837    60.1%          0          0
    M4        1681703    1027986    61.1%          0          0
    M5        1681918     548026    32.6%          0          0
    M6        1261372     630338    50.0%          0          0
    M7        1261372     343466    27.2%          0          0

Across the bank rows the read words run on M6, where at least 512 tracks
remain after straps and the router's reserve against at most 320 wires of
the plan; one cut is shown (x = 119.66 um)::

    Band         Cut x Layer   Tracks    Free  Adjusted  Capacity   Usage  Spare
    north       119.66 M6         656     580       522       652     427    225
    channel     119.66 M6        1058     916       824      1060     809    251
    south       119.66 M6         657     569       512       659     347    312

The placement picture and density map of the same run are
``doc/images/rdo_top_placed.png`` and ``doc/images/rdo_top_density.png``,
drawn by ``make picture PICTURE_STAGE=3_place PICTURE_WIDTH=600``.
