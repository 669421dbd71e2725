.. ===========================================================================
.. integration.rst    Integration of rdo_top into the encoder SoC
.. ===========================================================================

======================================
Mangaloretile-RDO integration notes
======================================

The encoder SoC carries two instances of ``rdo_top``, one for each reference
picture list. Each sits between the fractional motion search on its west side
and mode decision on its east side. It takes original samples, candidates and
interpolated planes from the motion search on three AXI4-Stream inputs, and
gives mode decision one 48-bit decision per 16x16 CU. Software sets lambda and
the enables of each instance over its own APB slave. The two instances share
nothing but their clocks, resets and supplies.

The behaviour at the ports is defined in the interface datasheet, and the
implementation in the implementation datasheet. These notes give what the SoC
must provide and what it can rely on.

The block is built as one layout, and ``make views`` writes the hand-off
views from its final database (section 2). Release 1.3 (commit 1443282, run
r12) was a functional ECO on the release 1.2 layout, and its views were
written from the ECO layout. Its ports, pins, outline and clock tree equal
release 1.2's, and no cell of release 1.2 moved, as the frozen check of its
sign-off confirms. The ECO added one gate (``eco_1``, an SLVT AND2) with two
fill cells beside it, removed one fill cell, changed 15 cells from LVT to
SLVT in place, routed three nets again and moved the wires of a fourth
(``runs/r12_release.rst``, sections 2 and 9). Only ``skipped`` and
``SKIP_COUNT`` behave otherwise (interface datasheet, section 3.2). The
worst internal setup at SS fell from +41.9 to +24.0 ps, and the port timing
of the views is unchanged.

Release 1.4 (commit 048bbfb, run r14) is a new layout, built from the RTL
with that change in it; its views are written from its own final database.
Ports, pins, outline, power grid and the port budgets' rules are those of
release 1.3, while the placement, clock tree and hand-off timing are new.
Figures below name the run that gave them; those of run r14 belong to
release 1.4, and those of earlier runs are kept where the release 1.4 run
was not measured the same way.

1. Instances
============

The instances are listed below.

========  ===============  ==========================  ========================
Instance  Reference list   West neighbour              East neighbour
========  ===============  ==========================  ========================
L0        list 0           fractional motion search    mode decision
L1        list 1           fractional motion search    mode decision
========  ===============  ==========================  ========================

Each instance needs an APB window of 4 KB (``apb_paddr[11:0]``). With eight
lanes, one instance is specified to keep up with 4K at 30 frames/s on the
candidate mix of the interface datasheet (section 5.1). It is also specified
to send a decision at most 190 cycles after the first candidate beat of a CU
whose planes are loaded and whose candidates are free of bank conflicts. Mode
decision is built around that figure.

Both instances are placed in the block's own orientation (R0), side by side
or one above the other, each with its inputs facing the motion search on
the west and its decision facing mode decision on the east. Mirroring about
the vertical axis would put the stream pins on the wrong side, and
mirroring about the horizontal axis would move the APB, scan and clock pins
to the south edge and the block's M9 straps off the bump sites of section 7.
One abstract, one timing model and one IR result therefore serve both
instances.

2. Hand-off views
=================

The hand-off views are written from the final layout into
``build/flow/views`` by ``make views``, which ``make signoff`` runs after
the sign-off command, and ``make check-views`` checks each one. The views
are listed in the following table. The clock report is
``doc/clock_report.rst``.

======================  ================================================================
File                    Content
======================  ================================================================
rdo_top.gds             final layout, with the 20 SRAM macros as black boxes (empty
                        cells placed as in the DEF, with the outline and pins of their
                        LEF)
rdo_top.lef             abstract: outline, signal pins, M1 to M7 obstructions, VDD and
                        VSS pins on the M8 and M9 straps
rdo_top.v               final netlist, without taps, fill and decaps
rdo_top.pg.v            netlist with supply pins for LVS, holding every cell of the layout
rdo_top_ss.spef,        parasitics for SS and FF
rdo_top_ff.spef
rdo_top_func.sdc,       stand-alone constraints of each mode, in ps and fF
rdo_top_shift.sdc
rdo_top_ss.lib,         timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
rdo_top_ff.lib
rdo_top_func_model.sdc  constraints that the timing models were written from
rdo_top_spares.txt      spare cells for metal-only ECOs: name, master, lower-left corner
                        in um and orientation (section 10)
======================  ================================================================

2.1 Layout, netlists, parasitics and abstract
---------------------------------------------

The router reads ``6_final.odb`` in one session. The layout and the plain
netlist are copies of ``6_final.gds`` and ``6_final.v``. The supply netlist
is written with the supply connections of every instance. The kit's
extraction rules hold one RC corner only, with no maximum or minimum RC, so
the SS and FF files hold the same extraction. The abstract takes the
router's abstract of the block. Its obstructions are kept on M1 to M7, cut
to the outline and clear of each signal pin by the layer's spacing, and its
supply pins are the M8 and M9 straps, where the SoC grid lands.

2.2 Constraints
---------------

The port budgets of the project's constraints count from the mean clock
arrival at the registers, which the sign-off procedures find at each corner.
OpenROAD times the final netlist at SS and at FF as sign-off does, and
records the arrival at every register and the register that sign-off takes.
Where a sign-off run is given, as ``make signoff`` does, it times sign-off's
netlist and parasitics, because on the flow's own extraction the register
chosen for release 1.4 came 4.39 ps off sign-off's at SS.
Each hand-off file names one reference register for each clock, the one
whose early and late arrivals come closest to those of sign-off's register
at both corners, and its header gives the mean and the arrivals at each
corner. Every other command stands as in the project's file, with variables
replaced by their values, object queries kept as queries and without the
sourced procedures. OpenROAD writes these files rather than the router,
whose timing of a budget with a reference pin put output slack 36 ps off
sign-off.

In shift mode the constant 1 is held on the ``SE`` pin of every scan flop,
not on ``scan_en``. The pins are found by a query on the cell type::

    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

The hand-off shift file holds the same command, so the SoC reads it as
delivered. A constant on ``scan_en`` itself would also reach the ``SE`` pins
of the clock gates, and OpenSTA passes no clock edge through a gate whose
``SE`` is held at 1, which would leave every register behind a gate without
a clock. ``scan_en`` stays an input on ``clk`` with the 4.0 ns shift budget
and is timed to the clock gates (section 5). The shift-mode slacks with
these constraints are given in the release 1.2 record,
``runs/r11_release.rst``.

2.3 Timing models
-----------------

Each model is written in a session of its own with that corner's libraries
alone, from the functional constraints without a driving cell on the clock
ports. The setup and hold arcs hold the functional derates. The delay arcs
hold none and take the SoC's cell derate. Neither holds clock uncertainty.

2.4 Checks
----------

Each check prints a PASS or FAIL line for each item and a verdict line, and
fails on a view that it cannot read. ``make views-bad`` runs each check on a
spoiled copy of its view from ``tests/cases`` and requires it to fail. The
checks are listed in the following table.

=========  ====================================================================
View       Check
=========  ====================================================================
GDS        one top cell ``rdo_top``, die area as in the DEF, the instances of
           every master as in the DEF, a layout for every master but the SRAMs
LEF        the outline of the floorplan
LEF        a pin for each port of the netlist, with ``s_*`` on the west edge,
           ``m_dec_*`` on the east edge and the APB, scan, clock and reset
           ports on the north edge
LEF        west and east pins on M4 or M6, north pins on M5 or M7, ``clk`` on
           M7
LEF        obstructions on M1 to M7 alone, clear of the pins
LEF        VDD and VSS straps on M8 and M9
netlist    the supply netlist holds the ports, instances and signal
           connections of the final netlist, besides only taps, fill and
           decaps, and ties every instance to VDD and VSS
SPEF       the design name and units, and every driver with a load annotated
Liberty    each model in a wrapper against the flat netlist with the corner's
           parasitics, under the same clocks, drivers, loads and derates: the
           same ports timed, and the setup, hold and clock-to-output slack of
           each port within 5 ps
SDC        a clock at every register, with the hand-off file as delivered
SDC        the worst setup and hold slack at the registers, from the inputs
           and to the outputs, within 2 ps of the project's constraints in
           each mode and corner
SDC        the worst setup, hold, output setup and output hold slack within
           1 ps of the sign-off run's report in shift mode, and within 2 ps in
           functional mode
=========  ====================================================================

The SDC check reads the final netlist with each corner's parasitics, once
with the project's constraints and once with the hand-off file. The
functional file names one reference register for each clock, chosen for
both corners, and in run r10 that choice left its output setup at SS
0.99 ps off the slack of sign-off's own register, so the functional
comparison with sign-off's report allows 2 ps.

3. Clocks and resets
====================

The block needs the clocks listed below. They are asynchronous to each other.

===========  ===========  ==========================================
Clock        Functional   Scan shift
===========  ===========  ==========================================
``clk``      1.0 GHz      up to 100 MHz
``apb_clk``  100 MHz      up to 100 MHz
===========  ===========  ==========================================

Both resets, ``rst_n`` and ``apb_rst_n``, are asynchronous and active low.
They are synchronized inside the block and may be asserted and released in any
order. Each must be held low for at least 50 ns, and both clocks must run
while either reset is low.

The core reset discards every CU in progress, including a decision not yet
accepted. Only the candidate transfer carries a tag, so the block cannot tell
when its three input streams have fallen onto different CUs. After a core
reset the sources must therefore restart all three streams at the first beat
of one CU. In the SoC this means that the motion search is reset with the
block, or drops every transfer it has in flight and starts again at the next
CU.

After a core reset ``s_cand_tready`` stays low until the core has received a
configuration snapshot that the APB side copied after that reset. While
``apb_rst_n`` is low no snapshot is offered, so ``s_cand_tready`` also stays
low until the APB reset has ended. The originals and planes of the first CU
may be accepted in the meantime.

An APB reset alone returns CTRL and LAMBDA to their reset values, and the next
snapshot carries them to the core. Software must write the configuration
again after it.

4. Configuration
================

The registers are listed in the interface datasheet (section 7). A write to
CTRL or LAMBDA takes effect in the APB registers at once and reaches the core
in the next snapshot. A CU takes its copy when its header is accepted, so it
never mixes two configurations. A header accepted 200 ``clk`` cycles or more
after the access cycle of a write uses the written value, and one accepted
earlier may use the old or the new value. Software that must have a setting
apply from a given CU writes it at least 200 ns before that CU's candidates
are sent, for example between pictures.

After a reset the first CU uses the registers as they were when the first
snapshot was copied. If software programs CTRL and LAMBDA after the reset ends,
the candidate source is held back until 200 ns after the last write.

The sequence from power-up is listed below.

#. Run both clocks, hold ``rst_n`` and ``apb_rst_n`` low for at least 50 ns,
   and release them in either order.
#. Read INFO (0x008) for the lane count, if software needs it.
#. Write LAMBDA (0x004), then CTRL (0x000) with the enables and MAX_MERGE
   of 1 to 6.
#. Wait 200 ns after the last write, then let the motion search start all
   three streams at the first beat of one CU.
#. Between pictures, write new settings at least 200 ns before the first
   CU that must use them, and read the counters (0x010 to 0x01C) as needed.

A counter read keeps ``apb_pready`` low for at most 200 ``clk`` cycles plus
8 ``apb_clk`` cycles. It ends with ``apb_pslverr`` while the core is in reset.
An access ends with ``apb_pslverr``, and changes nothing, when its address is
unmapped, when it writes a read-only register, or when it writes CTRL with
MAX_MERGE of 0 or 7.

5. Scan
=======

The block has full scan in nine chains, listed below with their lengths from
the floorplan and scan check of the CI run on commit 1d4063a. The chains are
stitched in the layout, so their order is that of the final netlist.

=======  ===========  ==============  ===============================
Chains   Clock        Flops a chain   Pins
=======  ===========  ==============  ===============================
0 to 7   ``clk``      2,087 or 2,088  ``scan_in[c]``, ``scan_out[c]``
8        ``apb_clk``  154             ``scan_in[8]``, ``scan_out[8]``
=======  ===========  ==============  ===============================

The check printed the lengths in line 84 of the CI log::

    PASS  chains       lengths 2087 2088 2088 2088 2087 2088 2088 2088 154, 16856 of 16856 flops

The chain report of the final layout of run r11 (commit 1d4063a,
``build/flow/reports/scan_chains.txt``) gives the same lengths, from
``chain 0 clock clk length 2087`` in line 1 to
``chain 8 clock apb_clk length 154`` in line 16711.

From release 1.4 the clock-tree stage orders each chain again along the
tree, with the same flops, ports and last flop, and the shift order of the
final layout is ``build/flow/reports/4_cts_scan_chains.txt``, which the
shift test of the final netlist reads.

With ``scan_en`` high every chain shifts on each rising edge of its clock, at
up to 100 MHz. Clock gates are transparent while ``scan_en`` is high.
``scan_en`` must be low in functional operation. After a shift the functional
behaviour is undefined until both resets have been applied.

``scan_en`` drives nothing but the ``SE`` pins of the scan flops and of the
44 clock gates (runs r08 and r10). In shift mode it is an input on ``clk``,
with an input delay of 0 to 4.0 ns counted from the rising ``clk`` edge at
the block's port registers (section 8). Sign-off holds the scan flops'
``SE`` pins at 1 in shift mode (section 2.2) and times ``scan_en`` to the
clock gates alone, which are all on ``clk``. The project's scan enable check
(``make check-scan-enable``) lifts that constant and times ``scan_en`` on the
final layout to every scan flop and clock gate. Its arrivals count from the
rising ``clk`` edge at the clock pin and include the 4.0 ns input delay. It
bounds the paths to the flops of chain 8 to 6.0 ns after that edge, setup
included and the ``apb_clk`` tree left out.

The SoC must meet the arrivals at the ``scan_en`` pin listed below, for
every change of ``scan_en`` in shift mode.

===========  ======================  ============================================
Clock        Endpoints               Arrival at the ``scan_en`` pin
===========  ======================  ============================================
``clk``      chains 0 to 7, the 44   no earlier than a rising ``clk`` edge at the
             clock gates             port registers, and at most 4.0 ns after it
``apb_clk``  chain 8                 at least 1.7 ns before the rising
                                     ``apb_clk`` edge that is to take the new
                                     level, and at least 0.2 ns after the edge
                                     before it
===========  ======================  ============================================

The ``clk`` arrivals are the budgets of the shift constraints. In run r14
(commit 048bbfb) the check found the latest arrival at a scan flop
5,387.4 ps after the ``clk`` edge at SS, a worst setup slack of +568.6 ps
and a hold slack of +34.7 ps at FF (run r11: 5,257.5 ps, +922.2 ps and
+25.1 ps). The 1.7 ns for ``apb_clk`` is what the
check's 6.0 ns bound leaves after the 4.0 ns input delay and the clock
arrival of about 0.3 ns at the register that the delay counts from (SS).
The same check times hold into the 154 flops of chain 8 against the rule
of the table, with ``scan_en`` changing 200 ps after the ``apb_clk`` edge
before: +100.2 ps at SS and +138.9 ps at FF, no endpoint failing (earliest
arrival 246.8 and 224.0 ps), on the release 1.4 layout of run r14
(+97.5 and +138.6 ps on the layouts of runs r11 and r12). In run r10 the shortest path from
the pin to chain 8 took 38.7 ps at SS, against an ``apb_clk`` arrival of up
to 126.0 ps at its flops, so a change within about 0.1 ns of an
``apb_clk`` edge can reach chain 8 on that edge (``runs/r10_release.rst``,
section 2); the 0.2 ns of the rule covers it.

Functional timing holds ``scan_en`` at 0 and checks nothing of its fall. The
last fall before functional operation must therefore meet the same arrivals
while both clocks still run at the shift rate, and the first ``clk`` edge at
1.0 GHz must come no earlier than the shift edge 10 ns after the ``clk`` edge
that the fall counts from. ``apb_clk`` keeps its 10 ns period, so the rule
for chain 8 stays as it is. Both resets are then applied, as after every
shift.

6. Pins
=======

The pins lie on three edges, as listed below. The LEF gives their exact
positions and layers.

======  ====================================  =====  ===============================
Edge    Ports                                 Pins   Position
======  ====================================  =====  ===============================
west    ``s_pln_*``                           515    upper part
west    ``s_cand_*``                          67     middle
west    ``s_org_*``                           163    lower part
east    ``m_dec_*``                           50     middle
north   ``clk``, ``apb_clk``, ``rst_n``,      4      centre
        ``apb_rst_n``
north   ``apb_p*``                            81     centre
north   ``scan_en``, ``scan_in``,             19     centre
        ``scan_out``
======  ====================================  =====  ===============================

The west and east pins are on M4 and M6, and the north pins on M5 and M7.
Signals inside the block use M1 to M7, and M8 and M9 carry its power grid, so
the SoC routes no signal over the block.

7. Power and IR drop
====================

The block's grid ends in M8 and M9 straps of VDD and VSS, with a strap of
each net every 10 um on both layers, and the SoC feeds it from its bumps.
The static drop of the block was computed with the feed below, which the
SoC must therefore provide at these sites or more densely. Coordinates are
in um from the block's lower left corner in its R0 orientation.

======================  ====================================================
Item                    Requirement
======================  ====================================================
bump sites              x = 20 + 40i (i = 0 to 6), y = 20 + 40j (j = 0 to 3)
nets                    VDD and VSS in a checkerboard, VDD at (20, 20)
sites per net           14
connection              each site feeds every M9 strap of its net under a
                        16 um pad, two straps a site, 28 feed points a net
assumed ideal           each feed point, at the nominal supply
SRAM power              3.0 mW per macro at 1 GHz
======================  ====================================================

The specification allows a static drop of 3% per rail. The drop in the SoC's
supply up to the feed points adds to the drop inside the block, so the 3% is
shared between the two levels. Sign-off holds the block to 2% per rail from
its feed points (``ir_drop_pct = 2.0`` in ``signoff/rdo_top.limits.toml``),
the block's share of the 3%, and the SoC keeps its share within the other
1%. Sign-off of run r22 (``runs/r21_release.rst``, section 5, the current
RTL and flow) gave 1.94% on VDD (13.6 mV) and 1.68% on VSS of the 0.7 V
supply at TT, with 80.2 mW on the workload, of which the SRAMs take
60.0 mW (estimates, since the SRAM views are typical only); run r18 gave
1.93% on VDD. Sign-off judges the drop at TT, the corner of its power
check. The VDD drop lies 0.4 mV inside the 2% (14 mV); at the 0.63 V of SS
the same 13.6 mV would be 2.2%, but no drop was computed at SS.

The figure depends on the feed. With every other column of sites left out
(``make ir-coarse-feed``, 16 feed points a net), run r07 read 3.23% on VDD
and 3.22% on VSS, over the whole limit. The VDD margin under the 2%
share is small, so a SoC that cannot place its bumps as listed must rerun
the block's IR check with its own sites.

8. Port timing
==============

The port budgets are listed in the following table. Each is counted from the
mean clock arrival at the block's port registers (``at_mean_arrival`` in the
sign-off constraints), so the block's clock insertion delay does not consume
them. Every minimum delay is 0.

==================================  ===========  ==========  ===========================
Ports                               Clock        Mode        Budget
==================================  ===========  ==========  ===========================
``s_*`` inputs, ``m_dec_tready``    ``clk``      functional  input 450 ps
``s_*_tready``, ``m_dec_tvalid``,   ``clk``      functional  output 500 ps
``m_dec_tdata``
``apb_p*``                          ``apb_clk``  functional  input and output 4.0 ns
``scan_*`` of chains 0 to 7         ``clk``      functional  input 450 ps, output 500 ps
``scan_*`` of chain 8               ``apb_clk``  functional  input 450 ps, output 500 ps
every port                          each clock   scan shift  input and output 4.0 ns
==================================  ===========  ==========  ===========================

A west input must therefore reach its pin no later than 450 ps after the clock
edge reaches the block's port registers, and an east output is valid at its
pin no later than 500 ps before the next such edge. The SoC balances its own
tree to the block's insertion delay at the port registers, given in the
following table. The figures are the mean clock arrivals of sign-off's clock
check in the closing run r14 on commit 048bbfb (the port skew items of its
sign-off report, ``runs/r14_release.rst``). The hand-off constraints write
each budget as a number and give these arrivals in their comments.

===========  =============  =============  =============
Clock        SS             TT             FF
===========  =============  =============  =============
``clk``      264.7 ps       194.3 ps       155.1 ps
``apb_clk``  121.1 ps       87.6 ps        69.3 ps
===========  =============  =============  =============

Each figure is the mean of one port skew item of the functional mode. The
items, name and text, are in lines 1666 to 1698 of
``build/signoff/rdo_top/report.json`` of run r14::

    port_skew/func/SS/clk      0.010578 ns (at most 0.05), u_arbiter.dec_valid$_SDFFE_PP0P_/CLK at 0.2753, mean 0.2647; 0 of 951 port registers over
    port_skew/func/SS/apb_clk  0.0021188 ns (at most 0.5), u_apb_regs.bus_select$_DFF_P_/CLK at 0.119, mean 0.1211; 0 of 122 port registers over
    port_skew/func/TT/clk      0.0088819 ns (at most 0.05), u_arbiter.map_eval[0][27]$_DFFE_PP_/CLK at 0.2031, mean 0.1943; 0 of 951 port registers over
    port_skew/func/TT/apb_clk  0.0020198 ns (at most 0.5), u_apb_regs.bus_select$_DFF_P_/CLK at 0.08561, mean 0.08763; 0 of 122 port registers over
    port_skew/func/FF/clk      0.0078291 ns (at most 0.05), u_arbiter.map_eval[0][27]$_DFFE_PP_/CLK at 0.1629, mean 0.1551; 0 of 951 port registers over
    port_skew/func/FF/apb_clk  0.0019882 ns (at most 0.5), u_apb_regs.bus_select$_DFF_P_/CLK at 0.06728, mean 0.06927; 0 of 122 port registers over

The port registers lie within 10.6 ps of these means (run r14, limit
50 ps). The worst hold slack of the block at FF is +2.1 ps, from the input
``s_cand_tdata[36]`` to its port register, with the minimum input delay of
0 at the reference register. The worst SRAM input hold at FF is +13.8 ps
(bank 0, ``wd_in[23]``), in sign-off's own timing and in the project's
check on sign-off's netlist and parasitics alike. Both are estimates, and
the project's check requires +10 ps. Flat timing of
the SoC with the block's netlist can read inner hold paths a few ps worse
than the block alone, so the SoC's flat timing must include them. Each input
is timed with a BUFx4 driver and each output with a load of 5 fF.

Hold at the west inputs and the spread of the port registers' clock arrivals
around their mean are checked on the block after its clock tree, in the
sign-off timing and the clock report.

9. Estimates and unchecked items
================================

The following figures and checks of the delivered block rest on models or
cover only part of it.

* The SRAM views are typical only and serve both corners with a 10% derate.
  Timing of paths through the SRAMs, the SRAM clock pins' insertion, lead and
  skew, and the SRAM power and the IR drop are therefore estimates.
* The SRAMs are black boxes in the GDS, drawn from their LEF. The kit's DRC
  deck ran on 100 of the die's 496 windows, and LVS traced the metal to the
  cells' pins, since the kit has no LVS deck and no device was extracted.
* One set of RC rules serves the slow and the fast corner.
* The check of the synthesized netlist against the RTL proves the next
  state of 14,107 of the 16,856 registers. For the rest, 2,749 of its
  52,153 compare points rest on 20,000 random cycles, in which 64 random
  runs found no difference. The final netlist is proved equal to the
  synthesized one with ``scan_en`` at 0, so the gap lies in the step from
  the RTL to the synthesized netlist alone (run r11, commit 1d4063a). On
  the ECO layout of run r12 the same check proved 14,100 registers against
  the changed RTL, with 2,756 compare points on random cycles, and on the
  release 1.4 layout of run r14 14,094 registers, with 2,762 compare points
  on random cycles and no difference in 64 random runs.
* Sign-off holds the scan flops' ``SE`` pins at 1 in shift mode, so the
  paths from ``scan_en`` to the scan flops, hold to chain 8 on
  ``apb_clk`` among them, are timed by the project's own check alone
  (section 5).

10. Spare cells
===============

The block holds spare cells for a later functional fix made in the metal
layers alone. They stand in 138 groups on a grid of 20 um squares over the
logic rows: 104 groups on the grid points, moved into the pair channels
where a point falls in a bank's keep-out, and 34 second groups in the
densest third of the squares. No group lies in a macro's keep-out or within
5 um of a port pin. The following table gives the spares by kind. All are
LVT, and the list of ``make views`` gives each one's place.

==========  ===========  =====  ====================================
Kind        Master       Count  Inputs
==========  ===========  =====  ====================================
NAND2       NAND2x1      276    tied low
NOR2        NOR2x1       276    tied high
AND2        AND2x2       138    tied low
OR2         OR2x2        138    tied high
inverter    INVx1        276    one of a group's two tied low, one high
buffer      BUFx2        138    tied low
AOI21       AOI21x1      138    tied low
OAI21       OAI21x1      138    tied high
AOI22       AOI22x1      138    tied low
XOR2        XOR2x2       138    tied low
XNOR2       XNOR2x2      138    tied high
scan flop   SDFHx1       69     D, SI and SE tied low, clock on a leaf of ``clk``
tie low     TIELOx1      138    one beside each group
tie high    TIEHIx1      138    one beside each group
==========  ===========  =====  ====================================

Every spare output is open. An ECO lifts an input off its tie, routes the
signal to it and routes the output to its loads. A spare flop stands
beside a flop of the ungated ``clk``, the one nearest its group or, for the
flops placed for coverage, the one nearest the cells that they cover, and
is clocked by that flop's leaf, so a fix that uses it needs no clock wire. It is on no
scan chain. Every spare and tie cell is kept from repair (``dont_touch``),
and ``make check-spares`` fails on a spare that is missing, unplaced, not
kept, on a net other than its tie (a flop's clock aside) or loaded, and
measures how far every logic cell lies from the nearest spare of each kind
(goal 25 um) and from the nearest spare flop (goal 50 um).
