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

2. Hand-off views
=================

The project's Makefile builds every view from the checkout. The views are
listed in the following table.

=============  ===============================================================
View           Content
=============  ===============================================================
GDS            full layout, merged with the macros' layouts
LEF            abstract for the top-level floorplan: outline, pins on their
               edges and layers, obstructions, supply pins on M9
Liberty        timing model of the block, one file for each corner, slow
               (SS, 0.63 V, 100 C) and fast (FF)
netlist        final Verilog netlist, with the scan chains stitched
SPEF           parasitics extracted from the final layout
SDC            one file for each mode, functional (``func``) and scan shift
               (``shift``)
clock report   insertion delay and skew for the flops and for the SRAM clock
               pins, separately and together, at each corner
=============  ===============================================================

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

A counter read keeps ``apb_pready`` low for at most 200 ``clk`` cycles plus
8 ``apb_clk`` cycles. It ends with ``apb_pslverr`` while the core is in reset.
An access ends with ``apb_pslverr``, and changes nothing, when its address is
unmapped, when it writes a read-only register, or when it writes CTRL with
MAX_MERGE of 0 or 7.

5. Scan
=======

The block has full scan in nine chains, listed below. The chains are stitched
in the layout, so their order is that of the final netlist.

=======  ===========  ====================  ===============================
Chains   Clock        Flops a chain (est.)  Pins
=======  ===========  ====================  ===============================
0 to 7   ``clk``      about 1,100           ``scan_in[c]``, ``scan_out[c]``
8        ``apb_clk``  about 200             ``scan_in[8]``, ``scan_out[8]``
=======  ===========  ====================  ===============================

With ``scan_en`` high every chain shifts on each rising edge of its clock, at
up to 100 MHz. Clock gates are transparent while ``scan_en`` is high.
``scan_en`` must be low in functional operation. After a shift the functional
behaviour is undefined until both resets have been applied.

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

The block's grid ends in M8 and M9 straps, which the SoC feeds from its bumps.
The IR analysis of the block assumes VDD and VSS bump sites on a 40 um grid,
alternating along each row and column, each feeding every M9 strap of its own
net under its pad. The pad is taken as 16 um wide. Over the first outline of
280 x 140 um that gives 28 sites, 14 for each net. Each SRAM is counted at
3 mW at 1 GHz. If the SoC places its bumps otherwise, the block's IR result
does not hold and is rerun with the SoC's sites.

The specification allows a static drop of 3% per rail. The drop in the SoC's
supply up to the bump sites adds to the drop inside the block, so the 3% is
shared between the two levels. The block is designed for at most 2% from its
feed points, and the SoC keeps its share within the other 1%.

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
tree to the block's insertion delay, which the clock report and the Liberty
arcs give. Each input is timed with a BUFx4 driver and each output with a load
of 5 fF.

Hold at the west inputs and the spread of the port registers' clock arrivals
around their mean are checked on the block after its clock tree, in the
sign-off timing and the clock report.
