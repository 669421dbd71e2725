.. ===========================================================================
.. r08_closing_signoff.rst    Closing whole sign-off run of rdo_top
.. ===========================================================================

===================================
Run r08: closing whole sign-off run
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
1f81167, with the flow, constraints and checks of run r07 and the scan
enable held in shift mode. It rebuilt every stage from synthesis to the GDS
in 7 minutes, ran the whole sign-off in 45 minutes with four jobs,
then the project's checks and the hand-off views with their checks. The
verdict was::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The run renewed ``runs/signoff.csv``. Every project check passed. Of the
hand-off view checks that followed, the check of the stand-alone shift-mode
constraints failed (section 4), so ``make signoff`` ended with an error after
the sign-off command had passed. The check's own session was at fault, and
with it mended the constraints pass on this run's views. The release run that followed on the same
build is recorded in ``r09_release.rst``.

1. Timing
=========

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

The worst setup path at SS runs inside a lane, and the worst hold path at FF
ends at an SRAM input, so it rests on the typical-only SRAM view and is an
estimate::

    setup/func/SS   0.044778 ns, g_lane[3].u_lane.coef[4][14]$_DFF_P_/QN to
                    g_lane[3].u_lane.partial[1][15]$_DFF_P_/D
    hold/func/FF    0.003529 ns, u_plane_write.g_bank[14].port_we$_SDFF_PP0_/QN
                    to u_plane_write.g_bank[14].u_bank.u_ram/we_in

No pin is over its slew or capacitance limit (worst slew 226 ps at SS
against 320), and the port registers lie within 10.9 ps of their mean clock
arrival at SS (limit 50 ps).

2. Clocks
=========

The project's clock report gave the figures below for ``clk``, the same in
both modes. SRAM figures are estimates.

=====================  ==============  ==============
Figure                 SS              FF
=====================  ==============  ==============
flops, insertion       285.1-314.7 ps  168.9-186.9 ps
flops, skew            29.6 ps         18.0 ps
SRAM pins, insertion   249.2-278.7 ps  143.4-158.9 ps
flops and SRAM pins    65.5 ps         43.5 ps
=====================  ==============  ==============

The SRAM clock pins lead their earliest port register by 14.7 ps to 33.9 ps
at FF, and by up to 54.4 ps at SS. The full figures are in
``doc/clock_report.rst``, which the clock report wrote from this run.

3. Other checks
===============

The remaining figures of the run are listed below.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
IR drop VDD / VSS                      1.98% (13.9 mV) / 1.66% (11.6 mV)
power on the workload (TT)             80.4 mW, SRAMs 60.0 mW (estimate)
hold cells (project cell check)        6,949 cells, 3.68% of cell area
SLVT (project cell check)              2,911 of 78,256 cells, 3.72%
cells, synthesis / placed              65,328 / 78,256
DRC beyond stock markers               0, deck run on 100 of 496 windows
LVS, router violations                 clean, 0
scan enable (project check)            setup +557.6 ps SS, hold +93.6 ps FF
bench                                  183 / 771 / 859 cycles
coverage, lines / branches             99.8% / 99.7%
mutants, all / control                 27 of 30 / 17 of 20
=====================================  ====================================

The scan enable check's setup slack fell from +1,388.1 ps on the layout of
run r07 to +557.6 ps here. Run r07's layout was built with ``scan_en``
timed in shift mode, so the flow's setup repair sized its buffer tree, with
SLVT buffers up to BUFx16f and slews of 12 to 78 ps. This layout was built
with ``scan_en`` held in shift mode, so its tree was sized for slew alone,
with LVT BUFx2 to BUFx8 and slews of 100 to 235 ps at SS. The worst path,
to a flop of chain 8, arrives at 4,558.0 ps on r07's layout and 5,396.1 ps
here, against its 6.0 ns bound, and the latest arrival at any scan flop
rose from 4,930.6 to 5,822.7 ps. Both paths were read by
``report_checks -from scan_en`` at SS on each layout's final database and
parasitics, with the check's own constraints.

The scan shift simulation of all nine chains on the final netlist and the
four-state reset simulation passed. The sign-off mutant check builds the
bench without the lane clock check, so it still counts mutants M3 and M4 as
survivors.

4. Hand-off views
=================

``make signoff`` then built the six views from this layout and checked them.
The GDS, LEF, netlist, SPEF (both corners) and Liberty (both corners)
checks passed, as did the constraints of functional mode at SS and FF. The
stand-alone constraints of shift mode failed their check, which stopped
``make signoff`` with exit status 2 after the sign-off command had passed::

    shift SS  FAIL  output_hold      hand-off 107.40 ps, project 100.80 ps, +6.60 ps
              FAIL  sign-off hold    hand-off  27.49 ps, sign-off  19.27 ps, +8.22 ps
                                     (project file +8.05 ps)
              FAIL  sign-off output_hold  hand-off 107.40 ps, sign-off 105.33 ps, +2.07 ps
    shift FF  FAIL  output_hold      hand-off  51.08 ps, project  48.84 ps, +2.24 ps
              PASS  sign-off hold, setup, output setup and output hold within 1.03 ps

The project's own shift constraints, read in the same plain timing session,
miss sign-off's hold at SS by 8.05 ps as well, so the session does not time
shift mode as sign-off does. The cause was confirmed after the run in an
OpenROAD session on the run's netlist and SS parasitics: with the functional
constraints, the hold path of sign-off's worst endpoint
``u_arbiter.copy_sel[2][1]$_DFF_P_/SI`` has 19.27 ps of slack, equal to
sign-off; with the shift constraints its clock pin gets no rising ``clk``
edge and no hold path is found. OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1, so in shift mode the registers behind
the clock gates are untimed, and the mean clock arrival is taken over the
rest.

The check was then changed (commit 462d34e) to put the constant of
``scan_en`` on the scan flops' enables alone in shift mode, for both files,
and ``make check-views-sdc-*`` was rerun on this run's views, netlist and
parasitics. All four constraint checks passed, and both files gave
sign-off's slacks::

    shift SS  PASS  sign-off hold         hand-off 19.76 ps, sign-off 19.27 ps, +0.49 ps
              PASS  sign-off output_hold  hand-off 104.84 ps, sign-off 105.33 ps, -0.49 ps
    shift FF  PASS  sign-off hold         hand-off 3.53 ps, sign-off 3.53 ps, +0.00 ps
              PASS  output_hold           hand-off 51.08 ps, project 50.05 ps, +1.03 ps

A SoC that times the block in shift mode with OpenSTA must do the same, as
the integration notes say.

5. Compared with run r06
========================


The figures of the last whole run before this one are compared below.

=====================================  ===============  ===============
Class                                  r06              r08
=====================================  ===============  ===============
verdict                                FAIL (slew)      PASS
slew, pins over 320 ps at SS           18 (619 ps)      0 (226 ps)
setup slack, func, SS                  +26.0 ps         +44.8 ps
hold slack, FF                         +6.5 ps          +3.5 ps
skew, flops and SRAM pins, SS / FF     76.2 / 46.1 ps   65.5 / 43.5 ps
hold cells                             3.38%            3.68%
SLVT                                   4.37%            3.72%
IR drop VDD                            1.98%            1.98%
power                                  85.0 mW          80.4 mW
=====================================  ===============  ===============

The hold slack at FF fell by 3 ps, because the SRAM clock lead is now
smaller and the worst hold path ends at an SRAM input.
