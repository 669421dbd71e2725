.. ===========================================================================
.. r03_clock_tree_and_route.rst    Overflow fix, clock tree and routing
.. ===========================================================================

==============================================
Run r03: overflow fix, clock tree and routing
==============================================

The placed design of run r02 was taken through the clock tree, timing
repair, global and detailed routing, the ECO stage and the final database.
The run first removed the 85-track overflow of the first global route.

1. Global-route overflow
========================

The overflow sat at the mouth of the B2/B3 pair channel (M4 58, M6 23, M2 4).
The M2-to-M5 via stacks of the grid stood off the M3 and M4 tracks, so every
stack blocked two tracks of M4 where the channel meets the central channel.
Removing the M2-M5 connection in a trial took the M4 overflow from 40-65 to
1-8 tracks, which confirmed the cause. Moving the logic instead made it
worse, as the table shows (three placement seeds each).

==============================================  ===========================
Trial                                           Overflow (tracks)
==============================================  ===========================
bank port registers held in the pair channels   100, 143, 155
slot selection in boxes at the channel mouths   362, 366, 538
routability-driven placement                    107, 134, 144
M5 strap pitch 10.8 um                          48, 80, 101
stacks on the M3/M4 tracks                      37, 38, 39
stacks on grid, M4-M7 reserve 0.10              0 (six seeds)
==============================================  ===========================

Two fixes were kept. The grid's M2-M5 stacks are placed on the M3 and M4
tracks, and the router reserves 0.25 of M2 and M3 (pin access and rails) but
0.10 of M4 to M7, which have no cell pins and whose straps and vias the
router already counts as blockages. Detailed routing confirmed the setting
with no violation. The bank port registers stay where placement puts them,
not in the pair channels as the plan proposed, because holding them there
raised the overflow.

2. Clock tree
=============

The SRAM clock pins are taken off ``clk`` before the tree is built, and each
gets its own driver fed from a tap of the ungated tree chosen for a lead of
about 32 ps at FF over its port registers. The trunk has double spacing on
its first three levels. The clock figures after routing, with extracted
parasitics and the constraints' derates, are given below.

====================  ============  =========  ============  =========
Sinks                 Insertion SS  Skew SS    Insertion FF  Skew FF
====================  ============  =========  ============  =========
``clk`` flops         286 - 312     25.8       165 - 184     19.2
``clk`` SRAM pins     242 - 258     16.2       137 - 149     12.2
``clk`` all           242 - 312     69.7       137 - 184     47.8
``apb_clk`` flops     123 - 126     3.0        71 - 73       1.8
====================  ============  =========  ============  =========

The SRAM clock leads its own port registers by 41 to 55 ps at SS and 27 to
33 ps at FF, against the planned 25 ps at FF. Skew has 10 ps to spare at SS.

3. Timing
=========

Worst slack in ps by stage, at SS and FF (TNS 0 wherever the slack is
positive):

==========================  ==========  =========  ==========  =========
Stage                       SS setup    SS hold    FF setup    FF hold
==========================  ==========  =========  ==========  =========
placement (ideal clocks)    -6.7        +18.4      \-          \-
tree only                   -24.4       -33.4      +239.4      -28.6
after repair                +22.8       +17.5      +240.4      +5.3
routed, extracted           +23.8       +25.1      +270.2      +5.5
==========================  ==========  =========  ==========  =========

Hold cells take 431 um2, 3.5% of the standard-cell area (limit 10%), and
SLVT cells are 3.7% of cells (limit 35%). 258 of the 1,479 SRAM data,
address and enable inputs still carry a delay cell where the lead left less
than the repair margin of 5 ps, so the clock schedule removes five sixths of
the plan's fallback of one delay cell per input, not all of it.

4. Routing
==========

The global route has no overflow before and after repair. Detailed routing
on M1 to M7 ended with no violation after one pass, once the seven-input
AO33 and OA33 cells of the crossbar and slot selection were padded; without
the padding one V4 cut-spacing fault remained at 75% local density. The ECO
stage found no failing endpoint and no router violation and made no edit,
so its repair branch is not yet exercised.

A partial sign-off of this layout (placement, grid, macros, parasitics,
routing, slack, clocks, electrical) passed, after the first try failed
electrical because setup repair had removed the buffer of ``rst_n``; repair
now keeps port buffers and the final stage checks for them.
