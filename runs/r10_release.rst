.. ===========================================================================
.. r10_release.rst    Release 1.1 runs of rdo_top
.. ===========================================================================

===========================
Run r10: release 1.1 runs
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
998909e, with the RTL of commit a14729b unchanged. It rebuilt every stage
from synthesis to the GDS in 11 minutes, ran the whole sign-off in 39
minutes with four jobs, then the project's checks and the hand-off views
with their checks, and ended with exit status 0 after 59 minutes. The
sign-off verdict was::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every project check and every view check passed. The run renewed
``runs/signoff.csv``. ``signoff run signoff/rdo_top.toml --release`` then
ran on the same checkout and build and passed (section 7). Release 1.1 is
commit 998909e.

1. Timing
=========

The worst slack of each mode and corner is listed below, in ns, from the
sign-off command with extracted parasitics, 5% derates and the
uncertainties of the limits.

======  ======  ========  ========  =============  ============
Mode    Corner  Setup     Hold      Output setup   Output hold
======  ======  ========  ========  =============  ============
func    SS      0.0329    0.0198    0.1596         0.1025
func    TT      0.1854    0.0121    0.2481         0.0693
func    FF      0.2647    0.0067    0.2983         0.0495
shift   SS      0.7858    0.0198    5.4122         0.1025
shift   TT      0.8517    0.0121    5.5796         0.0693
shift   FF      0.8881    0.0067    5.6734         0.0495
======  ======  ========  ========  =============  ============

The worst setup path at SS runs inside a lane, from
``g_lane[3].u_lane.coef[9][14]`` to ``g_lane[3].u_lane.partial[2][14]``.
The worst hold path at FF now ends at a scan input,
``u_arbiter.cu_skips[2]$_DFF_P_/SI`` (+6.7 ps), no longer at an SRAM input.
No pin is over its slew or capacitance limit (worst slew 221 ps at SS
against 320 ps), and the port registers lie within 9.8 ps of their mean
clock arrival at SS (limit 50 ps).

Setup at SS is 11.9 ps below run r08's. The worst paths are the same lane
paths as in r08, and the layout moved around them: the clock-tree stage now
inserts 4,895 hold cells where it inserted 4,638, and every later stage
places and routes from there. The route stage's setup repair aims at 5 ps
and stopped with +25.2 ps in the flow's own timing.

2. Shift mode
=============

The shift constraints of run r08 held ``scan_en`` at 1 on the port. In a
plain OpenSTA session a clock gate whose ``SE`` is held at 1 passes no
clock edge. The sign-off command timed the registers behind the gates
regardless, but read in a plain OpenROAD session on run r08's final
netlist, as the hand-off check and an SoC read them, those constraints left
14,131 of the 16,876 register clock pins without an arrival. The constant
now sits on the scan flops' ``SE`` pins, found by a query on the cell type,
in ``constraints/shift.sdc`` and in the hand-off file alike. ``scan_en``
drives nothing but those pins and the ``SE`` pins of the 44 clock gates,
which are all on ``clk``, so in shift mode it reaches no ``apb_clk`` logic.
Sign-off now times it to the clock gates with its 4.0 ns budget. The
project's scan enable check times it to the scan flops, at SS with +1,060.4
ps of setup slack and at FF with +41.8 ps of hold slack.

The router's timer passed the clock through the gates even with the
constant on the port, so the flow's shift scenes had clocked every
register in run r08 too. The figures are compared below.

==========================================  ===============  ===============
Figure                                      r08              r10
==========================================  ===============  ===============
registers clocked, flow, func / shift       16,876 / 16,876  16,876 / 16,876
registers clocked, plain OpenSTA, shift     2,745            16,876
shift hold SS, flow / sign-off              \-               +20.3 / +19.8 ps
shift hold FF, flow / sign-off              \-               +7.3 / +6.7 ps
==========================================  ===============  ===============

The flow figures come from ``reports/6_final_clocked.txt`` and
``reports/6_final_timing.txt`` of the final stage. The r08 flow count was
taken by the same procedure on run r08's database with run r08's shift
constraints. The plain OpenSTA count of r08 is the number of register
clock pins with a rising arrival in an OpenROAD session on run r08's views.

The hand-off shift file, read unchanged in the plain OpenROAD session of
``scripts/check_views_sdc.tcl`` on sign-off's netlist and parasitics, gave
sign-off's slacks within 0.17 ps at SS and 0.28 ps at FF. The lines at SS
read::

    PASS  clocked registers      16876 of 16876 registers have a clock
    PASS  sign-off setup         hand-off   785.83 ps, sign-off   785.83 ps, -0.00 ps
    PASS  sign-off hold          hand-off    19.82 ps, sign-off    19.82 ps, -0.00 ps
    PASS  sign-off output_setup  hand-off  5412.15 ps, sign-off  5412.20 ps, -0.05 ps
    PASS  sign-off output_hold   hand-off   102.37 ps, sign-off   102.54 ps, -0.17 ps

The project's scan enable check found its worst setup slack of +1,060.4 ps
at SS on a flop of chain 8, under its 6.0 ns bound from the ``clk`` edge.
This was seen after the run, in a session of the router that read the
check's constraints on the run's final database and parasitics and split the
paths from ``scan_en`` by endpoint. Its lines at SS were::

    ss clk_flops max: 16702 paths, worst slack   4950.5 (arrival   5231.1 required  10181.5 at g_lane[0].u_lane.coef[3][8]$_DFF_P_/SE), arrival   4464.9 to   5231.8
    ss apb_flops max:   154 paths, worst slack   1060.4 (arrival   4896.4 required   5956.8 at u_apb_regs.u_cdc.counter_hold[14]$_DFFE_PP_/SE), arrival   4352.6 to   4896.4
    ss gates     max:    44 paths, worst slack   5260.5 (arrival   4838.2 required  10098.7 at u_org_path.u_wd_gate.u_icg/SE), arrival   4475.5 to   4838.2

The arrival at the ``scan_en`` pin was 4,318.6 ps at SS, of which 4,000 ps
are the input delay and 308.1 ps the late clock arrival at the register
that the delay counts from. Hold at chain 8 is not timed, because the
clocks are asynchronous. In the same session the shortest path from the
pin to chain 8 took 38.7 ps at SS and 22.6 ps at FF, against ``apb_clk``
arrivals at its flops of 104.9 to 126.0 ps and 60.4 to 73.0 ps. The
integration notes derive the SoC's arrivals at ``scan_en`` from these
figures (``doc/integration.rst``, section 5).

The check no longer redefines ``set_case_analysis``, and it fails when a
register has no clock. Its new bad input,
``tests/cases/views_sdc_scan_faults.tcl``, holds ``scan_en`` on the port
again, and ``make views-bad`` saw the check fail on it (section 6).

3. SRAM input hold
==================

Run r08's worst hold was +3.5 ps at FF, at ``we_in`` of bank 14, and four
SRAMs led their port registers by less than the 21 ps planned at FF. The
clock-tree stage's choice of taps was left as it was. Hold repair instead
gives every SRAM input 10 ps more margin, as a clock uncertainty on the
SRAM clock pins while it runs. The table gives each SRAM's lead over its
earliest port register and the worst hold at its inputs, both at FF. The
lead comes from the flow's final stage (``reports/6_final_srams.txt``, for
r08 the same procedure on run r08's database), the hold from the sign-off
timing of each run, both modes alike.

==============  ===========  ===========  ===========  ===========
SRAM            Lead, r08    Lead, r10    Hold, r08    Hold, r10
                (flow, ps)   (flow, ps)   (sign-off)   (sign-off)
==============  ===========  ===========  ===========  ===========
bank 0          16.6         16.4         +12.9        +23.2
bank 1          16.0         15.9         +11.6        +23.9
bank 2          27.2         25.0         +17.3        +24.2
bank 3          30.7         29.0         +19.1        +33.1
bank 4          17.3         16.7         +9.8         +18.9
bank 5          14.7         14.5         +14.9        +23.8
bank 6          31.0         29.6         +24.3        +29.4
bank 7          27.7         26.5         +18.2        +21.4
bank 8          28.0         26.8         +21.1        +20.6
bank 9          24.4         23.3         +21.9        +18.9
bank 10         23.5         22.8         +14.0        +18.0
bank 11         30.5         31.2         +15.8        +37.9
bank 12         21.6         21.8         +13.5        +22.9
bank 13         30.8         32.1         +14.0        +19.7
bank 14         22.7         22.9         +3.5         +15.3
bank 15         29.8         30.9         +9.7         +23.9
bank 16         30.1         29.8         +13.7        +17.9
bank 17         33.6         33.2         +19.9        +19.2
bank 18         31.6         31.2         +17.4        +19.2
original RAM    22.3         22.0         +7.0         +22.2
==============  ===========  ===========  ===========  ===========

Every SRAM input now holds at least +15.3 ps at FF, against the aim of
+10 ps, and the figures rest on the typical-only SRAM view as before. The
four short leads remain (14.5 to 16.7 ps). Hold cells rose from 3.68% to
4.06% of cell area, skew and insertion stayed within their limits (section
5), and setup fell as section 1 gives.

4. Port budgets at FF
=====================

The flow's sessions load both corners. Its timer counts a budget with a
reference pin from the pin's late arrival for ``-min`` and its early
arrival for ``-max``, the reverse of sign-off's timer. On run r08's layout
this put the flow's output hold at FF 18 ps under sign-off's (31.96 ps
against 50.05 ps, with one corner loaded). The 101.5 ps mean arrival at FF
given in release 1.0's notes was not reproduced: with both corners loaded
and the parasitics read after the corners were defined, the mean was
164.2 ps, as with one corner. It is reproduced (103.8 ps) when the
parasitics are read before the fast corner's scene is defined, which leaves
that scene without wire delays.

Each scene now has a mode of its own, and its port budgets count from the
clock edge plus the arrival at the register nearest that corner's mean,
early for ``-min`` and late for ``-max``. Each stage reads the constraints
again once its parasitics are set. The worst port slacks at FF are
compared below, in ps. The flow's figures are the final stage's, with the
flow's own extraction and, in the last column, with sign-off's parasitics
read into the same session.

=====================  ==========  ==========  ============  ============
Path                   Sign-off    Flow        Difference    Flow, sign-off
                                                             parasitics
=====================  ==========  ==========  ============  ============
inputs, setup          264.7       262.4       -2.3          265.4 (+0.7)
inputs, hold           11.1        11.8        +0.7          11.9 (+0.8)
outputs, setup         298.3       294.5       -3.8          297.4 (-0.9)
outputs, hold          49.5        50.5        +1.0          48.6 (-0.9)
=====================  ==========  ==========  ============  ============

With the same parasitics the flow's port slacks at FF lie within 0.9 ps of
sign-off's. With its own extraction, input and output setup lie 2.3 and
3.8 ps under sign-off's, beyond the 2 ps asked for. The flow's extractor
and sign-off's give different wire capacitance: over the 87,424 nets in
both files of this run, the median ratio of sign-off's total net
capacitance to the flow's is 0.84, and the ratio of the sums is 0.92.
Three changes to the flow's extraction were tried on this layout, and
none moved its capacitance: sign-off's via resistances set on the
technology layers (the parasitics file came out unchanged byte for byte,
so the setting was taken out again), and, after the run, the extractor's
coupling model and context depth set to OpenROAD's defaults, or its
resistance taken from the LEF (median ratio 0.845 and ratio of sums 0.923
in every case). The difference lies on the pessimistic side for setup, and
it stays open.

5. Flow corrections
===================

The route stage now stops when antennas or wiring faults remain. Router
violations that it leaves go to the ECO stage, whose router calls take
them up. The ECO stage times again after its extraction and stops when any
endpoint fails, any driver is over a limit or router violations remain.
Its stop was seen once on the routed database of this layout, spoiled by
``tests/cases/eco_faults.tcl`` with ``KEEP`` set, which turns the buffer of
largest fanout into a delay cell and marks it and its net dont-touch::

    ECO              resize round 1: 0 cells resized, 1 drivers still over a limit
    Error: eco.tcl, 220 the ECO left 0 failing setup endpoints, 0 failing
    hold endpoints, 1 drivers over the slew, capacitance or fanout limit and
    0 router violations

Hold cells are counted by one procedure, by master and by the
``hold_repair`` property, in the clock-tree and final stages and in the
cell check. Overflow is read by one procedure in both routing stages.

6. Checks and views
===================

The figures of the project's checks on this layout are listed below.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
skew, flops and SRAM pins, SS / FF     65.3 / 40.8 ps (limit 70 ps)
skew, flops alone, SS / FF             28.9 / 16.4 ps
insertion, flops, SS                   284.4 to 313.3 ps
insertion, SRAM pins, SS (est.)        248.0 to 277.7 ps
hold cells (cell check)                7,552 cells, 4.06% of cell area
SLVT (cell check)                      2,979 of 79,251 cells, 3.76%
scan enable, setup SS / hold FF        +1,060.4 ps / +41.8 ps
scan shift, reset X                    nine chains pass, outputs known
=====================================  ====================================

All six hand-off views were built and passed their checks in ``make
signoff``. ``make check-bad`` and ``make views-bad`` were run afterwards on
the same build. The first attempt stopped at two faults of the bad inputs
themselves, not of the checks: the shift constraints fault found no line
to edit, because its pattern's bracket was read as a character class, and
the cell check's bad input looked for a count that the check no longer
prints. Both were mended in commit 1d4ee05, and the rerun on the same build
saw every check fail on its bad input, the new one of the shift constraints
among them::

    FAIL  clocked registers      2745 of 16876 registers have a clock
    views-bad-sdc: the check failed on shift constraints that hold scan_en on the port, as it must
    views-bad: every view check failed on its bad input, as it must
    check-bad: every check failed on its bad input, as it must

7. Release run
==============

``signoff run signoff/rdo_top.toml --release`` ran on the checkout and
build of the run above, with the ``runs/signoff.csv`` that the run had
renewed. It took 39 minutes with four jobs, and its verdict was::

    SIGNOFF PASS rdo_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check passed with all 18 figures within their tolerance::

    PASS  record       18 of 18 items passed

Every other check gave the same result as in the run above. The hand-off
views of release 1.1 are those built from this layout.

8. Compared with run r08
========================

The figures of run r08 (release 1.0, commit 1f81167) and of this run are
compared below. Sign-off's figures come from each run's report, the rest
from the project's checks and the flow's final reports.

=============================================  ===============  ===============
Class                                          r08              r10
=============================================  ===============  ===============
registers clocked in shift, plain OpenSTA      2,745            16,876
registers clocked in shift, flow               16,876           16,876
worst SRAM input hold, FF (sign-off)           +3.5 ps          +15.3 ps
SRAMs under +10 ps of input hold at FF         4                0
output hold at FF, flow / sign-off             32.0 / 50.1 ps   50.5 / 49.5 ps
output setup at FF, flow / sign-off            265.6 / 286.6    294.5 / 298.3
input hold at FF, flow / sign-off              6.5 / 6.4 ps     11.8 / 11.1 ps
setup, func SS (sign-off)                      +44.8 ps         +32.9 ps
hold, FF (sign-off)                            +3.5 ps          +6.7 ps
skew, flops and SRAM pins, SS / FF             65.5 / 43.5 ps   65.3 / 40.8 ps
insertion, flops, SS                           314.7 ps         313.3 ps
hold cells                                     3.68%            4.06%
SLVT                                           3.72%            3.76%
IR drop VDD / VSS, 0.7 V at TT                 1.98% / 1.66%    1.89% / 1.67%
power on the workload (TT)                     80.4 mW          80.4 mW
=============================================  ===============  ===============

The r08 flow port figures are those of the flow's timer with release 1.0's
way of reading the constraints, with one corner loaded, on run r08's
database and parasitics.

9. Figures traced to the run's output
=====================================

The figures below are given in ``README.rst`` and the integration notes
and were traced to the output of ``make signoff``.

The RTL check of sign-off proves 14,106 of the 16,856 registers' next
states and leaves 2,750 of 52,153 compare points to random simulation. The
note is printed in the run's output, and the counts of registers and random
runs stand in the check's items of ``build/signoff/rdo_top/report.json``::

    PASS  rtl          7 of 7 items passed, 1210 s
            note: not a full proof: 2750 of 52153 compare points rest on 20000 random cycles (g_lane[0].u_lane.coef[0][10], g_lane[0].u_lane.coef[0][11], g_lane[0].u_lane.coef[0][12] and 2747 more)

    "text": "14106 of 16856 registers' next states proved equal to the RTL"
    "text": "0 differences from the RTL in 64 random runs of 20000 cycles"

``build/signoff/rdo_top/rtl/points.txt`` lists the same 2,750 points as
``undecided registers``. The proof of the final netlist against the
synthesized one is sign-off's equivalence check, whose output line, note and
register item read::

    PASS  equiv        6 of 6 items passed, 423 s
            note: compared only with scan_en = 0

    "text": "16856 of 16856 registers' next states proved equal to the synthesised netlist"

The release run gave the same items and notes.

The mean clock arrivals at the port registers at TT, 207.0 ps on ``clk`` and
84.7 ps on ``apb_clk``, are the figures of sign-off's clock check in
``report.json``::

    "clock_arrival_clk_func_TT_ns": 0.20698403939647947,
    "clock_arrival_apb_clk_func_TT_ns": 0.0846527012987013,

Its port skew items at TT give the same means (``mean 0.207`` and ``mean
0.08465``), and the shift mode figures are equal.

The README gave 622 s for ``make ci`` on a clean checkout of commit
d8e68d8. The local CI log of that checkout holds the line
``run: make ci took 622 s``, but no record quoted it, so the figure was
taken out of the README, which now gives the time of release 1.2's CI run
from its record.

10. Not checked
===============

* The flow's own extraction leaves its port setup at FF up to 3.8 ps under
  sign-off's (section 4).
* Four SRAMs still lead their port registers by less than 21 ps at FF.
* SRAM figures rest on typical-only views, and the DRC deck ran on 100 of
  the die's 496 windows.
