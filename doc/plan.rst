.. ===========================================================================
.. plan.rst    Implementation specification of rdo_top
.. ===========================================================================

==========================================
Mangaloretile-RDO implementation datasheet
==========================================

``rdo_top`` is one flat ASAP7 block, clocked at 1.0 GHz, that chooses for each
16x16 CU between the best merge candidate and the best AMVP candidate at four
AMVR precisions. Interpolated planes stream in from the west edge into nineteen
256x64 plane banks, and the original samples into a 128x64 RAM that holds two
CUs. While the planes of a CU load, its candidates are parsed, rounded, costed
in bins and grouped into batches that read each bank at most once. Each batch
then reads the banks for 80 cycles through a central crossbar into
``N_LANES`` SATD lanes that run in lockstep. The arbiter keeps one SATD per
evaluation, adds lambda times bins and sends the least cost east as one 48-bit
decision. The banks stand in two rows along the north and south edges, and the
logic lies in the channel between them in data-flow order from west to east.

The behaviour at the ports is defined in the interface datasheet, which this
plan follows. Every figure below is a derivation or an estimate. Estimates are
marked (est.), and measured values are kept in the run records.

1. Sizing
=========

One parameter sets the size of the block. It is listed in the following table.

=========  =======  ========  ===================================================
Parameter  Default  Accepted  Effect
=========  =======  ========  ===================================================
N_LANES    8        8 to 10   number of SATD lanes, about 4,000 cells each (est.)
=========  =======  ========  ===================================================

With fewer than eight lanes, 16 conflict-free candidates need three batches,
and the latency of section 3.1 grows by 80 cycles to 263, which fails the
specification's 190-cycle limit. A ninth or tenth lane does not shorten a CU
of 16 conflict-free candidates, since two batches are still needed. It helps
only some CUs with bank conflicts, at about 1,000 um2 of outline a lane (est.,
520 um2 of cells at 52%).

2. Units and pipeline
=====================

2.1 Units
---------

The block is split into the units in the following table. The cell counts are
estimates for the first synthesis.

==========================  ==========================================================  ============
Unit                        Function                                                    Cells (est.)
==========================  ==========================================================  ============
``rdo_lane`` x N_LANES      rounding of the prediction to 10 bits, alignment of four    4,000 each
                            samples over five reads a row, residual row transform,
                            three rows buffered per 4-row strip, column transform,
                            SATD accumulation, own clock gate
``rdo_read_xbar``           each bank word carried once to the centre, one-hot 19:1     5,000
                            selection per lane, row transform of the original,
                            formed once and broadcast
``rdo_plane_write``         plane beat register at the west edge, slot-to-bank          6,000
                            selection, 19 bank port registers
``rdo_cand_ingest``,        parse, configuration copy at the header, AMVR rounding,     3,000
``rdo_rate``                bank and offset, exclusion and skip, MVDs and bins,
                            lambda x bins
``rdo_scheduler``           evaluation table, merging of equal (bank, ox, oy),          1,500
                            batches in list order, per-bank request registers,
                            lane assignment, plane and original release
``rdo_arbiter``             per-evaluation SATD table, cost add, least (cost, index),   1,500
                            decision register
``rdo_org_path``            original ingest, two-CU RAM, one read per cycle             800
``rdo_apb_regs``,           APB registers, configuration snapshot, counter copies       800
``rdo_cfg_cdc``
wrappers                    ``rdo_sram_bank``, ``rdo_sram_org``, ``rdo_clock_gate``,    \-
                            ``rdo_sync``, ``rdo_reset_sync``
total at N_LANES = 8                                                                    50,600
==========================  ==========================================================  ============

Scan flops, the clock tree and hold buffers come on top of the table. With
them the block is expected at about 60,000 cells (est.), under the ceiling of
100,000 in the limits.

The block holds the SRAM macros listed below.

===================  =====  ===============  ======================================
Macro                Count  Size (um)        Use
===================  =====  ===============  ======================================
``fakeram_256x64``   19     16.72 x 42.0     plane banks 0 to 18
``fakeram7_128x64``  1      16.72 x 21.6     original samples of two CUs
===================  =====  ===============  ======================================

Both are simulated with the project's own models. The kit's bank model ORs a
write into the old word, and the original RAM comes without a model. In the
project's models a write replaces the word, and the read data is unknown after
a cycle with ``ce_in`` low.

2.2 Read loop
-------------

A plane read takes three cycles after its request, as shown below. Every bank
has one port register stage that takes either a plane write or a read.

=====  =========================================================================
Cycle  Stage
=====  =========================================================================
t      request on the per-bank request register in the scheduler
t+1    bank port register in the pair channel drives the SRAM pins
t+2    SRAM word on ``rd_out``, carried to the crossbar and selected 19 to 1
t+3    lane input register
=====  =========================================================================

2.3 Batch read schedule
-----------------------

All lanes of a batch run in lockstep. Cycle c = 5r + g of a batch (c = 0 to
79) requests word g (0 to 4) of CU row r (0 to 15), so a batch issues 80
reads. The timing of one row is given in the following table, for a lane whose
evaluation has offset (ox, oy).

===============================  ===============================================
Item                             Value
===============================  ===============================================
plane request in cycle c         bank address ((oy + r) x 8 + (ox >> 2) + g)
                                 mod 256
plane word in the lane           cycle c + 3
original word (r, g), g = 0..3   requested in cycle 5r + g + 1, on the RAM output
                                 in cycle 5r + g + 3
aligned group g of row r         formed from plane words g and g + 1, shifted by
                                 ox mod 4
===============================  ===============================================

The original word therefore meets plane word g + 1 of its row, which is the
later of the two words that group g needs. The original RAM is read in four
cycles of every five, and the fifth is free for writes of the next CU's
originals. The next batch issues its first read in the cycle after the last
read of the one before, so the lane tail overlaps the next batch.

2.4 Evaluation table and final reduction
----------------------------------------

The arbiter keeps one entry per evaluation, up to 16 a CU. The fields are
listed below.

==================================  ====  =====================================
Field                               Bits  Range
==================================  ====  =====================================
SATD                                20    at most 16 x 65,472 = 1,047,552
rate term, (lambda x bins) >> 8     15    at most 65,535 x 69 / 256 = 17,663
candidate index                     4     best candidate of the evaluation
bins                                7     at most 69
kind and sel                        4     as in the decision word
valid                               1
==================================  ====  =====================================

An entry keeps the candidate with the least rate term and, on equal terms, the
lower index. The comparison is made on the rate term after the shift, not on
the bins, because two bin counts can give the same term and the lower index
must then win. An entry's SATD is kept until the CU's candidate list has
ended, because a stalled candidate source can add a candidate to an evaluation
whose batch has already finished.

The entries of earlier batches are reduced to one least (cost, index) pair
while the next batch runs, one entry a cycle. Once the list has ended, the
last batch's rates are loaded beside its lanes, and when its SATDs arrive the
cost SATD + rate term of each lane is formed in one cycle. Two comparison
levels a cycle then reduce the eight lanes to groups of four, and the last
two levels, with the earlier batches' pair, load the decision register. The
largest cost is 1,047,552 + 17,663 = 1,065,215, below 2^21 = 2,097,152, so
the 21-bit cost field cannot overflow.

3. Latency and throughput
=========================

3.1 Decision latency
--------------------

The latency budget is shown below for a CU with 16 conflict-free candidates,
sent after its planes' ``tlast`` with the originals loaded and the output
ready, whose candidates 0 to 7 fill batch 1. Candidate beat 0 is accepted in
cycle 0.

===========================================================  ======  ==========
Step                                                         Cycles  In cycles
===========================================================  ======  ==========
header (candidate beat 0) accepted                           \-      0
predictors and candidates 0 to 7 accepted (beats 1 to 9)     9       1 to 9
candidate 7 in the input register: rounding, bank and        1       10
offset
record of candidate 7: evaluation lookup and batch choice    1       11
assignment register: batch 1 full and issued                 1       12
reads of batch 1 and batch 2, 2 x 80                         160     13 to 172
read loop (bank port register, SRAM, lane input register)    3       173 to 175
lane tail (rounding, row transform, column transform,        5       176 to 180
block sums, accumulation)
cost add of the last batch                                   1       181
least of the last batch's lanes, two levels                  1       182
decision register, last two levels with the earlier          1       183
batches' least, ``m_dec_tvalid`` high
total, candidate beat 0 to ``m_dec_tvalid``                  183
===========================================================  ======  ==========

Batch 1 starts when it is full (interface datasheet, section 5), and each
candidate beyond candidate 7 that it waits for adds a cycle. In a
conflict-free list of 16 whose first evaluations repeat, or whose first
candidates are skipped, batch 1 fills as late as candidate 14, the last that
leaves a ninth evaluation for batch 2. That decision comes 190 cycles after
candidate beat 0, at the limit, which leaves no margin for stages that
placement may add on the address and read paths. The bins of the candidates
after the one that fills batch 1 are needed only at the final reduction, so
the rate unit may take a few cycles more than the bank and offset path.

3.2 CU interval
---------------

With every input valid and the output ready, CUs of 16 conflict-free
candidates follow one another at the interval derived below. The candidates
and originals of CU n+1 are accepted and rounded while its planes load, so
only the plane load and the reads lie in series.

==================================================================  ===========
Step                                                                Cycles
==================================================================  ===========
plane load, 608 beats at one a cycle                                608
reads of two batches                                                160
hand-over, from the last read of CU n until ``s_pln_tready``        at most 12
reopens, plus from the ``tlast`` of CU n+1's planes to its first
read
total                                                               at most 780
==================================================================  ===========

The hand-over is planned at about 8 cycles (est.), 4 to reopen the plane port
after the release and 4 to start batch 1 after the last plane beat has passed
its port register. That leaves about 4 cycles under the 780-cycle limit. The
decision of CU n leaves during the plane load of CU n+1 and is not in series.

3.3 Candidate mix
-----------------

A CU of the mix in the interface datasheet (section 5.1) has ten candidates.
Its four-sample and integer AMVP candidates read bank 0, and its zero-MV merge
padding forms one more evaluation on bank 0 (the padding candidates share
their bank and offset). Such a CU commonly needs three batches. Each batch
adds 80 cycles to the 608 of the plane load and the 12 of the hand-over, as
the following table shows against the 4K30 limit of 1,028 cycles
(3840 x 2160 / 256 x 30 = 972,000 CUs/s at 1.0 GHz).

=======  ========  ================
Batches  Interval  Against 1,028
=======  ========  ================
2        780       248 under
3        860       168 under
4        940       88 under
5        1,020     8 under
6        1,100     72 over
=======  ========  ================

The usual three batches give about 860 cycles, 16% under the limit. The mean
holds while the CUs of the mix average fewer than 5.1 batches, which allows up
to five distinct evaluations on one bank in every CU.

4. Outline
==========

The outline follows from a starting utilization of 52% at an aspect ratio of
2:1. The first estimate and the frozen outline are derived in the following
table.

======================================  ====================  ====================
Item                                    First estimate        RTL freeze
======================================  ====================  ====================
standard cells at N_LANES = 8           6,500 um2 (est.)      10,171.9 um2
plane banks, 19 x 16.72 x 42.0          13,342.6 um2          13,342.6 um2
original RAM, 16.72 x 21.6              361.2 um2             361.2 um2
placed area                             20,203.8 um2          23,875.6 um2
outline at 52%                          38,853 um2            45,915 um2
2:1 rectangle                           278.8 x 139.4 um      303.04 x 151.52 um
outline taken                           280 x 140 um          303.48 x 151.74 um
start utilization                       51.5%                 51.85%
central channel, height less 2 x 42.0   56 um                 67.74 um
======================================  ====================  ====================

The first estimate took about 0.13 um2 a cell. The frozen outline uses the
cell area of the frozen RTL (commit a14729b), as the floorplan of run r08
(commit 1f81167, same RTL) reports it::

    Outline          303.48 x 151.74 um
    Cell area        10171.9 um2
    Macro area       13703.7 um2
    Utilization      51.85 %

The height of 151.52 um is rounded up to 562 rows of 0.27 um, 151.74 um, and
the width is twice that, 303.48 um, for a die of 46,050 um2. Both sides are
8% longer than in the first estimate. The bank rows are 42.0 um high, so the
central channel is 151.74 - 2 x 42.0 = 67.74 um high. As placed in run r08,
with their pins on tracks, the macros span y = 0.024 to 42.024 um in the
south row and y = 109.728 to 151.728 um in the north row. That leaves
67.70 um between the rows and 65.70 um inside the 1 um keep-outs. Scan
flops (about 0.07 um2 more each, about 650 um2 in all), the clock tree and
hold buffers then raise the placed density to about 55% (est.).

5. Floorplan
============

5.1 Bank rows
-------------

The banks stand in two rows, flush with the north and south edges, as sketched
below. Each row holds five mirrored pairs on a 45.44 um pitch. The original RAM
takes the west place of the first south pair, next to the ``s_org`` pins.

::

                       north: clk, apb_clk, resets, APB, scan (centre)
      +---------------------------------------------------------------------+
      | B0 : B1    B2 : B3    B4 : B5    B6 : B7    B8 : B9      north row  |
    W | plane write, ingest, rate | lanes | crossbar | lanes | scheduler,   | E
      |                           |       |          |       | arbiter      |
      | ORG: B10   B11: B12   B13: B14   B15: B16   B17: B18     south row  |
      +---------------------------------------------------------------------+
      west: s_pln (upper), s_cand (middle), s_org (lower)   east: m_dec (middle)

Every pin of both macro types lies on M4 along one side edge. The west macro
of a pair is mirrored about its vertical axis, so the two pin edges face one
pair channel of 10 um (shown as a colon). The south row is also flipped about
the horizontal axis. The read-data pins, at one end of the pin edge, then face
the central channel in both rows, and the clock, enable and address pins sit
at the end next to the die edge. Pairs stand 2 um apart, which is the 1 um
keep-out of each macro, so a row is 225.20 um long. The positions as built
are given in the following table.

=============================  =================================================
Item                           Position
=============================  =================================================
pair k (k = 0 to 4)            x = 45.44k + 39.14 to 45.44k + 82.58 um
pair channel k                 x = 45.44k + 55.86 to 45.44k + 65.86 um
north row                      y = 109.728 to 151.728 um
south row                      y = 0.024 to 42.024 um (original RAM to
                               y = 21.624 um)
gaps between pairs             2 um, keep-out only
row ends                       x = 0 to 39.14 and 264.34 to 303.48 um
=============================  =================================================

The macros' pins are put on M4 tracks, which leaves each row up to half a
track (0.024 um) off its die edge. The rows therefore stand 67.70 um apart,
against the 67.74 um of section 4.

The rows are centred on the die because every bank's read word runs to the
crossbar at the centre. Centred, the farthest read data pin lies about
96 um from x = 151.74 um, against about 135 um for a row flush with the west
edge. The four row ends then hold standard cells only. The west ends hold the
input registers of the ``s_pln`` pins above and below the channel, and the
east ends lie beside the ``m_dec`` output registers. The placement density
map shows them nearly empty while the central channel runs at 60 to 70%.
The bank port registers and the SRAM clock drivers are not moved there,
because their pins lie at the die-edge end of each pair channel, up to
112 um from a row end. The write fan-out from the west pins passes through
the west row ends to every pair channel. Fencing it into the row ends was not
tried, so whether that would relieve the central channel is open.

5.2 Central channel
-------------------

The channel (y = 42.024 to 109.728 um, 67.70 um high) holds the logic in
data-flow order. The plane beat register, candidate ingest and rate unit sit
at the west end, and the original path next to the original RAM. The
crossbar sits at the centre (x = 151.74 um), between pair channel 2 of the
two rows, and the lanes spread 74 um to each side of it, over x = 78 to
226 um. Lanes and crossbar hold 37,000 of the 50,600 cells of section 2.1.
At the frozen cell area that is about 37,000 / 50,600 x 10,171.9 = 7,440 um2
(est.), 74% of the 148 x 67.70 = 10,020 um2 band. The scheduler, the arbiter
and the decision register sit at the east end. Over the whole block the
cells fill about 31% of the area left by the macros, 10,171.9 of
303.48 x 151.74 - 13,703.7 = 32,346 um2.

As built, placement is not fenced. The bank port registers, the crossbar and
the lanes go where timing-driven placement puts them, because holding the port
registers in the pair channels raised the overflow of the first global route
from about 55 to between 100 and 155 tracks (run r03).

Each bank's read word travels once toward the centre, over its own row on M6
or along the edge of the channel. West of the centre lie banks 0 to 4 in the
north row and the original RAM and banks 10 to 13 in the south row, and five
words of 64 bits lie on each side in each row. At most 320 wires therefore
cross any cut of a row. The plane beat, the original word, the bank requests
and the crossbar outputs run along the channel on M4 and M6. At the busiest
cut, near x = 112 um just east of pair channel 1, they are counted in the
following table.

=========================================================  ==============
Signals along the channel                                  Wires (est.)
=========================================================  ==============
plane beat, to every bank port register                    512
original word, to the crossbar                             64
original row transform, to the lanes west of the centre    52
bank requests, 19 x (8 address bits + enable)              171
crossbar outputs to the four lanes west of the centre      256
total                                                      about 1,055
=========================================================  ==============

Over its 67.70 um the channel offers 1,410 M4 tracks and 1,057 M6 tracks.
Each VDD and VSS pair of M6 straps, 0.288 um wide every 5.4 um, closes
12 tracks, so about 1,057 - 67.70 / 5.4 x 12 = 907 M6 tracks remain. With
the router's layer adjustment of 0.25 that is about (1,410 + 907) x 0.75 =
1,738 tracks, so the busiest cut uses about 61%. The first global route
checks this count.

5.3 Pins
--------

The pins are placed by edge as listed below. Every input and output is
registered next to its pin, because the port budgets leave no room for logic
or for a crossing of the die.

======  ====================================  =====  ===============================
Edge    Ports                                 Pins   Position
======  ====================================  =====  ===============================
west    ``s_pln_*``                           515    y = 62.72 to 108.74 um
west    ``s_cand_*``                          67     y = 52.86 to 62.72 um
west    ``s_org_*``                           163    y = 22.62 to 52.86 um, above
                                                     the RAM
east    ``m_dec_*``                           50     y = 65.87 to 85.87 um
north   ``clk``, ``apb_clk``, resets          4      x = 121.74 to 181.74 um
north   ``apb_p*``                            81     x = 121.74 to 181.74 um
north   ``scan_en``, ``scan_in``,             19     x = 121.74 to 181.74 um
        ``scan_out``
======  ====================================  =====  ===============================

The west regions are set from the channel inside the macro keep-outs,
y = 43.00 to 108.74 um, which is 65.74 um high. The ``s_org`` pins start
above the original RAM's keep-out and end at 15% of that height,
43.00 + 0.15 x 65.74 = 52.86 um, and the ``s_cand`` pins end at 30%,
62.72 um. The ``s_pln`` pins are the densest, 515 in 46.02 um or about
0.09 um a pin, spread over M4 and M6. The ``m_dec`` pins take 20 um at the
middle of the channel. The north pins lie within 60 um centred on the edge,
over pair 2 (x = 130.02 to 173.46 um) and the inner ends of pairs 1 and 3,
on M5 and M7, about 0.58 um a pin. ``clk`` is placed on M7 over the middle
of pair channel 2, and its wire runs south through that channel.

5.4 Routing layers
------------------

Signals use M1 to M7, and M8 and M9 carry only the power grid, as listed
below. The macros block M1 to M4.

=====  ==========  =====  ========================================================
Layer  Direction   Pitch  Use
=====  ==========  =====  ========================================================
M1     vertical    36 nm  cell pins, supply rails
M2     horizontal  36 nm  local wiring, supply rails
M3     vertical    36 nm  local wiring
M4     horizontal  48 nm  channel buses, macro pins, west and east pins
M5     vertical    48 nm  signals, supply straps, north pins
M6     horizontal  64 nm  read words over the bank rows, channel buses, straps
M7     vertical    64 nm  signals, runs over the macros, north pins
M8     horizontal  80 nm  power mesh
M9     vertical    80 nm  power mesh, feed points
=====  ==========  =====  ========================================================

The read words over a bank row are the tightest count. It is derived in the
following table.

==========================================================  ===========
Item                                                        M6 tracks
==========================================================  ===========
over a 42 um bank row at 64 nm                              656
beside the straps, 656 - 42 / 5.4 x 12                      about 563
after the router's layer adjustment of 0.25, 563 x 0.75     about 422
read wires crossing a cut (five banks x 64)                 320
spare                                                       about 102
==========================================================  ===========

A crossbar with a bus per lane over each row would need 8 x 64 = 512 wires, so
the words are carried once to the centre and selected there.

6. Clocks
=========

The block has two clocks, listed below. Both run at 100 MHz in shift mode.

===========  ======  ===================================  ============
Clock        Period  Sinks                                Entry
===========  ======  ===================================  ============
``clk``      1.0 ns  16,702 flops, 20 SRAM clock pins,    north centre
                     one gate per lane (est.)
``apb_clk``  10 ns   154 flops                            north centre
===========  ======  ===================================  ============

The flop counts are those of the clock report of run r11 (commit 1d4063a),
``ss     func   clk      flops   16702`` and
``ss     func   apb_clk  flops     154`` (``build/checks/clock_report.txt``,
lines 7 and 10).

``clk`` runs south from its pin over pair 2 to the middle of the channel and
is balanced along the channel to the east and west. Branches run up and down
each pair channel to the bank port registers and the SRAM clock pins, which
lie at the die-edge end of each macro. ``apb_clk`` drives a small tree of its
own at the north centre, where the APB registers and the APB side of the
handshake are placed.

The SRAM clock pins are sinks of the tree with their own leaf drivers. Each is
scheduled ahead of its own port registers. An SRAM input holds at FF by the
arrival of its data after the late clock of the earliest port register, with
the hold cells as placed, plus the lead of that register over the SRAM clock
pin, less what the check needs. The estimates of the plan are listed below
beside the figures of the release 1.2 layout (run r11, commit 1d4063a), timed
on sign-off's netlist and FF parasitics.

==========================================================  ===========  ===============
Item at FF                                                  Plan (est.)  Run r11
==========================================================  ===========  ===============
SRAM input hold, typical view                               50 ps        50 ps
with the 10% derate of a typical-only view                  55 ps        55 ps
plus hold uncertainty                                       63 ps        63 ps
less the pessimism credit of the shared clock path          none         50.3 to 58.9 ps
data arrival after the earliest port register's clock       about 42 ps  47.2 to 67.0 ps
the same without the delay of the hold cells                about 42 ps  12.0 to 57.9 ps
lead needed for 0 ps                                        21 ps        \-
lead needed for +10 ps without hold cells                   31 ps        11.0 to 56.9 ps
==========================================================  ===========  ===============

The credit is 4.1 ps at 17 of the 20 SRAMs, which leaves 58.9 ps to be met.
The data path from the port register's own clock pin takes 64.6 to 89.3 ps
with the hold cells and 34.6 to 70.5 ps without them. Some 13 to 24 ps of
it is lost against the lead, because the data leave on the early clock of
their own port register while the lead counts the late clock of the earliest
one (at bank 8, 158.1 ps at the register of ``wd_in[19]`` against 173.7 ps).
Without hold cells the arrival reached the 42 ps of the plan at 3 of the 20
SRAMs only (banks 8, 9 and 17), and that of the original RAM came out at
12.0 ps.

The first window, 21 to 30 ps at FF and at most 42 ps at SS, assumed that
the lead would change little between the corners. It grows by 1.29
(bank 18) to 1.92 (bank 5) from FF to SS instead (lead over the earliest
port register, final layout of run r11, ``reports/6_final_srams.txt``,
lines 12 and 17), because the buffers of the tree slow down more than its
wires. Where it grows by 1.7 or more, only 21 ps to about 25 ps at FF met
both bounds, and at 1.92 only 21 to 22 ps. That range is narrower than the
difference between the clock-tree stage's estimate and the routed layout
(up to 10 ps in run r10). The window is therefore derived from what the
lead protects, as listed below.

===============================  ==========================================
Protected figure                 Bound on the SRAM clock
===============================  ==========================================
SRAM input hold at FF            lead over the earliest port register at
                                 least 21 ps
skew across flops and SRAM       SRAM pin at most 70 ps ahead of the latest
pins at SS                       flop of ``clk``
read path and write path         none, with worst slacks at SS of 431.9
                                 and 571.6 ps in run r11 (390 and 810 ps
                                 est., section 9.1)
===============================  ==========================================

The skew bound is the limit of 80 ps less 10 ps kept for routing and
extraction. It binds an SRAM whose port registers are clocked early in the
tree, and it leaves no separate bound on the lead at FF.

The lower bound does not give the SRAM inputs their +10 ps by itself. A hold
slack moves one for one with the SRAM clock, and a change of the SRAM's own
clock delay is taken to grow from FF to SS as its insertion delay does, by
1.69 to 1.77 in run r11. With the hold cells taken out, 14 of the 20 SRAMs of
run r11 would need a lead at FF at which their pin lies more than 70 ps ahead
of the latest flop at SS. No schedule inside the window gives them +10 ps, so
their inputs keep the 919 hold cells (70.5 um2) that reach them. The other
six (banks 4, 6, 8, 9, 17 and 18) have a lead for +10 ps inside the window,
from 0.5 ps wide at bank 4 to 11.7 ps at bank 8. Hold repair therefore
remains the means of the SRAM input hold. In run r11 the hold cells that
protect SRAM inputs, 1,033 cells of 77.1 um2, take 0.61% of the cell area.

The clock-tree stage times every tap within 90 um of an SRAM's clock pin on
global routes, after legalization, and within 150 um where none of those
brings the SRAM inside the window itself, as at banks 15 and 16 on the
current RTL's placement (lead at FF 11.7 ps at best within 90 um, 34.6 ps
within 150 um). Only those SRAMs take the longer reach: once the design was
routed again with its hold cells, ways of 90 to 146 um moved the SRAM pin
by 2 to 20 ps at SS, against under 8 ps for the shorter ones, in a trial
where every SRAM outside its guarded window took it. Where no tap comes within 3 ps of its aim it sizes the
SRAM's feeder and driver. From the clock-tree stage on, the estimates on
global routes take the platform's extraction rules, which read the SRAM
pins within 6.1 ps of sign-off's parasitics at SS, where the plain layer
values were up to 13.5 ps off (``runs/r18_release.rst``, section 1). The
tries route again only the nets that they change, and after hundreds of
them those routes drift from a whole global route, which the routing stage
starts from: on run r20's tree the whole route read bank 14 4.4 ps shorter
at FF than the last try had. The stage therefore routes the design whole
after the search, sizes again from a whole route each SRAM that misses its
aim there, and judges the window on a whole route
(``runs/r21_release.rst``, section 1). Each
SRAM is aimed at the top of its window, as far ahead of the latest flop as
the skew bound allows less a guard, because every picosecond of lead adds
to its input hold. Each guard adds two changes, rounded up to 0.5 ps: the
largest from the clock-tree stage's report to the routed extraction (trial
B9 of run r21, judged on a whole route: a fall of 1.3 ps of lead at FF, a
rise of 7.1 ps ahead at SS) and the largest from the flow's extraction to
sign-off's parasitics (run r20: 3.7 ps and 0.7 ps). That gives 5.0 ps at FF
and 8.0 ps at SS. An SRAM whose window is narrower than both guards is put between
them. The guard is an aim and not a bound, so no stage stops on
it. The clock-tree, routing and final stages stop when an SRAM lies outside
the window itself, and ``make signoff`` judges the window again on
sign-off's netlist and parasitics (``make check-sram-window``) and the SRAM
input hold at +10 ps at FF (``make check-sram-hold``). An SRAM that ends
inside the guard costs hold cells. The narrowest windows, those of banks
11, 15 and 17, were 4 to 6 ps wide at FF on sign-off's parasitics in run
r18's trials, less than both guards together. Run r18 left bank 14 at a
lead of 20.7 ps, and each of its trials with other guards or feeders left
one or two SRAMs outside by 0.3 to 1.0 ps (``runs/r18_release.rst``). With
the schedule judged on a whole route, runs r21 and r22 put all 20 in their windows
(``runs/r21_release.rst``). Hold repair gives the
inputs of an SRAM that hold less than its aim before repair 11.5 ps of
margin beyond that of the flops (section 6, below). If the schedule cannot
be held, the fallback is one delay cell per SRAM input. That is 19 x 74 +
73 = 1,479 cells of 0.058 um2, or 0.7% of the cell area (86 um2 of
12,607 um2, run r11). The tree cells, SRAM feeders and drivers among
them, are fixed in place and kept from resizing from the clock-tree stage
on, and ``make check-clock-tree`` compares every tree cell and every
clock sink's net between the clock-tree stage and the final layout.

The insertion delay of the flops is expected at about 300 to 320 ps (est.)
against the limit of 350 ps, and that of the SRAM pins about 40 ps less.

The clock report of the project gives insertion delay and skew for the flops
and for the SRAM pins, separately and together, at SS and FF.

Hold buffering is planned from the release 1.3 layout (run r12, the base
layout of commit 1443282), measured on sign-off's netlist and parasitics by
``make measure``. Its 7,603 hold cells (517.0 um2) fall into the classes
below, by the endpoints that each cell reaches.

=================  =====  ========  ==========================================
Class              Cells  Area um2  Cause
=================  =====  ========  ==========================================
scan input         3,749  235.4     chains stitched by location before the
                                    tree, so hops run from earlier to later
                                    leaves
functional D       2,696  196.8     input budgets and gated capture flops,
                                    see below
SRAM input         1,033  77.1      leads under the +10 ps of the check
mixed D and scan   125    7.6       both of the above
=================  =====  ========  ==========================================

The functional D endpoints were timed through their own hold cells at FF
in func mode, without the cells' delay. The cause of each is the first of
the derates, the 8 ps hold uncertainty and the flow's hold margin that takes
its slack under zero. The table gives the units with more than 50 cells.

=================  =========  =========  =====  ===========  ======  ===========  ======  ==========
Unit               Launch     Endpoints  Cells  Area um2     Bare    Derate       Margin  Not needed
                                                             fails   or unc.
=================  =========  =========  =====  ===========  ======  ===========  ======  ==========
``u_plane_write``  input      529        1,158  93.7         320     192          1       16
``u_arbiter``      flop       473        744    43.7         0       1            108     364
``u_org_path``     input      162        324    26.0         143     17           1       1
``u_cand_ingest``  input      180        295    22.8         1       96           14      69
``u_apb_regs``     input      29         86     5.4          23      6            0       0
=================  =========  =========  =====  ===========  ======  ===========  ======  ==========

Of the 1,444 endpoints, 900 are reached from input ports. Their minimum
input delay is 0 from the clock at a register near the mean arrival, and
512 of the 529 in ``u_plane_write`` and 161 of the 162 in ``u_org_path``
capture behind a clock gate, which clocks them later than that mean. Those
cells are owed to the budget and the gate, and no tap order removes them.
Of the 544 endpoints launched by flops, every one lies on another branch
than its launch flop, 466 of the 473 in ``u_arbiter`` behind a gate, but
none fails without margins, 120 fail only by the flow's 5 ps margin, and
422 hold on the final layout without their cells. The stage that inserted
them was not traced. The clock-tree stage repaired hold on placement
estimates, which release 1.4 replaces by global routes.

The hold margins are set from the flow's own timing of release 1.4's
layout (run r14) against sign-off's, endpoint by endpoint (``make
hold-correlation``), in four classes: register inputs launched by
registers, register inputs reached from input ports, scan inputs and SRAM
inputs. The optimism of an endpoint is the flow's slack less sign-off's.
Only endpoints within 30 ps of failing at sign-off are counted, since an
endpoint beyond that holds the release's +2 ps whatever the flow reads. The
rule is the same for every class: the margin is the worst optimism of the
class over both modes at SS and FF, plus a guard of 2.0 ps (the sign-off
hold that the release asks), rounded up to 0.5 ps. SRAM inputs take the
+10 ps of the SRAM hold check on top. The following table gives the
figures on the extracted layout (ps).

=================  =========  =====  =====  ======
Class              Endpoints  99.9%  Worst  Margin
=================  =========  =====  =====  ======
D from registers   5,385      2.5    3.3    5.5
D from ports       701        2.1    2.1    4.5
scan input         15,567     2.3    4.1    6.5
SRAM input         753        6.0    6.0    18.0
=================  =========  =====  =====  ======

Repair takes one margin for every register input, the largest of the three
classes, 6.5 ps, so ``hold_margin`` is 6.5 ps and SRAM inputs are repaired
to 18 ps, 11.5 ps beyond it, wherever they hold less before repair. The
ECO stage repairs on the extracted layout until no end is under its margin,
in up to three rounds, and fails if one is left.

The clock-tree and routing stages repair on global routes, which read an
end's hold apart from the extraction of its final wires. On the routing
stage's netlist of run r14, routed globally afresh, the median excess of
global routes over the extraction at repaired ends was 0.5 ps at register
paths (95 ends), 1.3 ps at input-port paths (694) and 1.5 ps at SRAM
inputs (126), and up to 7.0 ps at port paths and 19.5 ps at SRAM inputs at
the tail. In trials of release 1.5 the stages' own global routes read the
other way: repaired to 8.0 ps there (6.5 ps plus 1.5 ps), 19 ends read
under 6.5 ps on the extraction and the layout kept 160.1 um2 of hold cells;
repaired to 6.5 ps, 35 ends did and it kept 151.6 um2. The stages
therefore repair to the extracted margins themselves, 6.5 ps at register
inputs and 18 ps at SRAM inputs, and the ECO stage, on the extracted
layout, takes up the ends that they leave. The margin of release 1.4 on
global routes, -1 ps, came from the spread of the flops' clock arrivals
over the tree and not from endpoints.

Release 1.4 took these steps, each judged at the clock-tree stage by the
hold cells that it places:

* The chains are ordered again once the tree stands, along the tree (section 7).
* Hold repair, the SRAM margin and the skew check of the clock-tree stage
  run on global routes.
* Each SRAM is aimed at the top of its window, where its lead and so its
  input hold are largest, less a guard for the change of lead between the
  clock-tree stage and the final layout.
* Repair aims each endpoint at its margin and pads none that meets it.

Release 1.5 makes input-port paths take their hold from the port buffer.
Every data input already has a buffer (BUFx2) at its pin. The clock-tree
stage replaces the buffer of an input whose paths miss the margin by the
smallest delay cell (HB1 to HB4) that meets it while the input's setup
slack at SS stays over 30 ps, before hold repair. One cell then delays
every path of the bit, where repair padded each end. The capture registers
are not clocked earlier, because they are the SRAM port registers.

A second lever for the SRAM inputs, clocking an SRAM's 74 port registers
later toward the latest flop, would lengthen the lead without moving the
SRAM, but the paths into those registers would lose the same hold, and it
was not tried.

7. Scan
=======

The block has full scan in nine chains. They are listed in the following
table.

=======  ===========  ====================  ============================
Chains   Clock        Flops a chain (est.)  Shift time at 100 MHz (est.)
=======  ===========  ====================  ============================
0 to 7   ``clk``      about 1,100           about 11 us
8        ``apb_clk``  about 200             about 2 us
=======  ===========  ====================  ============================

Chain 8 holds every flop on ``apb_clk``, so no chain mixes clocks. The flops
are swapped for scan flops after the floorplan and stitched by location after
the first global placement. A chain ends near the north pins, so that its
``scan_out`` path fits the 500 ps output budget of functional mode. No chain
ends on the first stage of a synchronizer, because that stage may feed only
the second stage in functional mode. No ASAP7 scan flop has an asynchronous
reset, so every reset in the block acts synchronously.

``scan_en`` gets its own buffer tree, built to the slew and fanout limits.
It is held at 0 in functional mode. In shift mode it is timed as an input on
``clk`` with the 4.0 ns port budget, so that a change of ``scan_en`` reaches
every scan mux and clock gate within one shift period of 10 ns. Every clock gate has its test enable on ``scan_en`` and is
transparent during shift. A shift simulation through every chain runs on the
final netlist.

7.1 Scan order
--------------

The clock-tree stage orders every chain again once the tree stands, so that
shift hold is met with few hold cells. A hop from one flop to the next keeps
the rule when both flops hang on one leaf of the tree, or when the launch
flop's leaf is clocked later than the capture flop's. A leaf's arrival is
the mean arrival at FF over the chain flops that it clocks, because shift
hold is tightest at FF. Only the flops of the placement's chain report
(``reports/scan_chains.txt``) are ordered, so spare flops on the same
leaves stay off the chains.

Only one order of leaves keeps the rule at every hop: latest first, with
each leaf walked whole. The stage takes that order. Within a leaf the walk
enters at the flop nearest the previous hop and leaves from the flop
nearest the next leaf, nearest neighbour first, and 2-opt then shortens the
path. Each chain keeps its flops, its ports and its last flop, which
placement chose beside ``scan_out`` and off the first stage of every
synchronizer. The leaf of the last flop is therefore walked last, and the
hop into it breaks the rule unless that leaf is the chain's earliest. The
stage stops when more hops break the rule than there are chains (9), and
lists every such hop in ``reports/4_cts_scan_hops.txt``.

On the placement of release 1.4 the stage gave the figures below, against
the order as stitched, the order of release 1.4 (next branch the nearest
within 2 ps of the latest, sibling leaves walked together) and a walk along
the tree with sibling leaves latest first. Hop lengths run from each QN pin
to the next SI pin, Manhattan, without the port legs. Hold is that of the
scan inputs in shift mode at FF on global routes, before hold repair.

======================  ======  ========  =======  ========  =================
Order                   Within  Later to  Against  Hop       Scan inputs under
                        a leaf  earlier   rule     length    0 ps (worst)
======================  ======  ========  =======  ========  =================
as stitched             11,015  2,931     2,901    23.4 mm   not timed
release 1.4             13,381  1,738     1,728    30.3 mm   4 (-17.4 ps)
tree, siblings sorted   16,015  725       107      36.0 mm   3 (-8.8 ps)
leaves latest first     16,015  823       9        53.2 mm   5 (-16.8 ps)
======================  ======  ========  =======  ========  =================

The release 1.4 counts of the rule were taken on its clock-tree database
with placement estimates. The order of leaves changes shift hold little:
the two worst scan inputs of the last order are the first flops of chains 3
and 2, clocked by their chain's latest leaf behind the ``scan_in`` budget,
and hold repair pads them.

The hops load the QN nets, most of which are also functional nets, with
every SI pin and the hop wire. The clock-tree stage and ``make
scan-wirelength`` give this load as the SI pin capacitance of the SS library
plus the hop length at the signal wire capacitance of the estimates
(0.173 fF/um).

================================  ==========  =========  =========
Load on the QN nets               SI pins     Hop wire   Total
================================  ==========  =========  =========
release 1.4, final layout         9,457 fF    5,259 fF   14.7 pF
leaves latest first, tree stage   9,457 fF    9,220 fF   18.7 pF
================================  ==========  =========  =========

Its power is P = C V^2 f a, with a the rising transitions of QN per clock
cycle in functional operation. Sign-off's workload activity of release 1.4
toggles the QN pins of the chain flops 6.3 x 10^7 times a second on
average, so a = 0.0315 at f = 1 GHz. At 0.7 V the load comes to about
0.29 mW (est.), 0.06 mW over release 1.4.

8. Power grid
=============

The grid as built is listed below. The M8 and M9 pitch of 10 um a net is the
result of the first IR run (run r05), which found that one 1.6 um M9 strap
under each pad carried the bump's whole current to the next M8 crossing.

=====  ==========  ==========  =====================  ================================
Layer  Direction   Width       Pitch, VDD/VSS pair    Use
=====  ==========  ==========  =====================  ================================
M1     horizontal  0.018 um    0.54 um                cell rails on row boundaries
M2     horizontal  0.018 um    0.54 um                rails, over M1
M5     vertical    0.12 um     5.4 um                 straps, also over the macros to
                                                      their M4 supply pins
M6     horizontal  0.288 um    5.4 um                 straps
M7     vertical    0.544 um    20 um                  landing straps between M6 and M8
M8     horizontal  1.6 um      10 um                  mesh
M9     vertical    1.6 um      10 um                  mesh, feed points, two straps
                                                      of each net under a pad
=====  ==========  ==========  =====================  ================================

M7 carries signals apart from its landing straps, which take about 5% of its
tracks.

The feed points model the SoC's bumps. VDD and VSS sites stand on a 40 um
grid and alternate along each row and column. Each feeds every M9 strap of its
own net under its pad, taken as 16 um wide. Over the frozen outline of
303.48 x 151.74 um that gives seven columns by four rows, 28 sites, 14 for
each net, and 28 feed points a net. In the IR analysis each SRAM
draws 3 mW at 1 GHz. The sign-off's ``power.macro_mw`` is set so that it makes
up 3 mW per SRAM on the workload, and the power report shows the sum. The
SRAMs alone then draw 60 mW, about 86 mA at 0.7 V, or about 6 mA a VDD site.
The logic's share comes from the workload on the netlist.

The specification allows 3% of static drop per rail. Because the SoC's drop
adds to the block's, the block is designed for at most 2% from its feed points
(14 mV at 0.7 V), and the remaining 1% is left to the SoC.

9. Timing
=========

9.1 Setup at SS
---------------

At SS (0.63 V, 100 C) a ``clk`` path has 1,000 ps less 30 ps of setup
uncertainty, so 970 ps, with 5% late derates on cells and nets and 10% on the
SRAMs. The SRAM access time is 218 ps, or 240 ps derated. The read path is
budgeted below.

===============================================================  ===========
Read path step                                                   ps (est.)
===============================================================  ===========
SRAM clock to ``rd_out``, derated                                240
wire from the farthest bank to the crossbar, about 110 um        150
along the row and 35 um down, with repeaters
fan-out of each bank bit to the lane selections                  30
19:1 one-hot AND-OR selection                                    110
crossbar to the farthest lane input register, about 75 um        60
lane input register setup                                        30
total                                                            620
SRAM clock lead at SS, gained                                    40
slack                                                            about 390
===============================================================  ===========

The address path has two stages. The first carries the request from the
per-bank request register to the bank port register, and the second drives
the SRAM pins inside the pair channel. They are budgeted below.

===============================================================  ===========
Address path step                                                ps (est.)
===============================================================  ===========
request register clock to output                                 50
wire to the farthest bank port register, about 250 um            250
write or read selection                                          30
bank port register setup                                         30
first stage total, slack about 610                               360
bank port register clock to output                               50
wire to the SRAM pins, under 20 um                               15
SRAM setup, 50 ps derated                                        55
SRAM clock lead at SS, lost                                      40
second stage total, slack about 810                              160
===============================================================  ===========

The arbiter path is two levels of (cost, index) comparison in one cycle, as
budgeted below. The cost add before it takes a cycle of its own.

===============================================================  ===========
Arbiter path step                                                ps (est.)
===============================================================  ===========
register clock to output                                         50
first 25-bit comparison and selection of the lesser pair         210
second comparison and selection                                  210
register setup                                                   30
total                                                            500
slack                                                            about 470
===============================================================  ===========

Two further paths cross much of the die. The plane beat runs from its register
at the west edge to the farthest bank port register, about 250 um, through the
slot selection, about 470 ps (est.). The original word runs from the RAM to the
crossbar, about 130 um, about 400 ps (est.). The port paths are short, since
every port is registered at its pin. A west input has 970 - 450 = 520 ps from
the pin to its register, and an east output 970 - 500 = 470 ps from its
register to the pin, both counted from the mean clock arrival at the port
registers.

9.2 Hold
--------

Hold is met at SS and at FF with 8 ps of uncertainty. The SRAM inputs are
covered by the clock lead of section 6 and by hold repair. The west inputs have a minimum input
delay of 0 from the mean arrival, so a port register clocked later than the
mean needs that much more delay on its input. This is checked after the clock
tree. Hold buffers stay under 10% of the standard-cell area and are expected
at about 7% (est.). A project script measures the share.

9.3 Threshold voltage
---------------------

Flops and clock buffers are LVT. SLVT serves the paths that need it and stays
at or under 35% of the cells, counted by a project script. LVT is not
restricted.

10. Resets and clock-domain crossing
====================================

10.1 Resets
-----------

Both resets are asynchronous inputs. Each reaches only a two-flop synchronizer
of its own clock and then acts synchronously, as listed below. Datapath
registers have no reset.

=============  ===========  ====================  ==============================
Reset          Clock        Synchronizer          Clears
=============  ===========  ====================  ==============================
``rst_n``      ``clk``      ``rdo_reset_sync``    control state of the core,
                                                  counters, snapshot, handshake
                                                  side in ``clk``
``apb_rst_n``  ``apb_clk``  ``rdo_reset_sync``    CTRL, LAMBDA, handshake side
                                                  in ``apb_clk``
=============  ===========  ====================  ==============================

Only ``u_core_rst`` samples ``rst_n``. The gates that hold ``s_cand_tready``
and ``m_dec_tvalid`` low in reset take its last stage, as the core does, so
they and the core switch on the same edge. Its first stage feeds its second
alone, as a synchronizer's must.

A two-flop synchronizer passes a change within two periods of its clock, and
the domain has acted on it one period later. The minimum reset length of 50 ns
is derived from that in the following table. Each crossing adds at most the
1.0 ns bound of section 10.3.

==============================================================  ======  =========
Step                                                            rst_n   apb_rst_n
==============================================================  ======  =========
own synchronizer and clearing, three periods of its own clock   3 ns    30 ns
other domain sees the reset, or the withdrawn request           31 ns   4 ns
core sees the request withdrawn by the APB side                 4 ns    \-
total                                                           38 ns   34 ns
minimum length                                                  50 ns   50 ns
==============================================================  ======  =========

The core reset must last until the APB side has withdrawn any snapshot copied
before the reset and the core has seen that. Only then is the first snapshot
after the reset one that was copied after it, as the interface datasheet
requires (section 8.1).

10.2 Configuration handshake
----------------------------

The configuration moves from ``apb_clk`` to ``clk`` over a four-phase request
and acknowledge that runs without a pause. The APB side copies CTRL and
LAMBDA and raises the request. The core takes the copy, copies its counters
and acknowledges. The APB side takes the counter copy and drops the request,
the core drops the acknowledge, and the APB side copies again. The time of one
round is derived below, at three destination periods and 1.0 ns per crossing.

============================================================  ==========
Step                                                          Worst time
============================================================  ==========
request raised with a new copy                                0
core acknowledges                                             4 ns
APB side drops the request                                    35 ns
core drops the acknowledge                                    39 ns
APB side copies again and raises the request                  70 ns
============================================================  ==========

A write therefore reaches the core at most 74 ns after its access cycle, well
inside the 200 ``clk`` cycles that the interface datasheet allows (section 7).
A counter read receives its copy within about 110 ns, inside the 200 ``clk``
plus 8 ``apb_clk`` cycles allowed.

10.3 Crossings
--------------

Every crossing between the clocks is listed in the following table.

=====================  ===========  ===========  ===================================  =====
Signal                 From         To           Scheme                               Bits
=====================  ===========  ===========  ===================================  =====
snapshot request       ``apb_clk``  ``clk``      two-flop synchronizer                1
snapshot (CTRL fields  ``apb_clk``  ``clk``      held data, taken on the              24
and LAMBDA)                                      synchronized request
acknowledge            ``clk``      ``apb_clk``  two-flop synchronizer                1
counter copies         ``clk``      ``apb_clk``  held data, taken on the              64
                                                 synchronized acknowledge
core in reset          ``clk``      ``apb_clk``  two-flop synchronizer                1
``rst_n``              port         ``clk``      reset synchronizer                   1
``apb_rst_n``          port         ``apb_clk``  reset synchronizer                   1
=====================  ===========  ===========  ===================================  =====

Each path between the clocks and from each reset port is bounded by
``set_max_delay 1.0`` (ns) with ``-ignore_clock_latency`` and carries
``set_false_path -hold``. Held data is taken at least two periods of the
receiving clock after its qualifier changes, so a bound of 1.0 ns keeps every
bit settled before it is used. Inside each clock there is no false or
multicycle path.

11. Functional ECO of release 1.3
=================================

Release 1.3 excludes an uncodable AMVP candidate instead of skipping it
(interface datasheet, section 3.2). It reaches the release 1.2 layout as an
ECO on its final database; the RTL, model, bench and directed cases change
only in ``eco/release_1_3.patch``. This section is the plan of that ECO. Its
figures come from a trial of the two scripts below on the final database of
run r11 (commit 1d4063a), before the first ECO run of a build.

After release 1.3 the change was folded into the RTL, model, testbench and
directed cases, and the patch, scripts and sign-off configuration of the
ECO (``eco/release_1_3.patch``, ``scripts/eco_patch.py``,
``flow/eco_function.tcl`` and ``signoff/rdo_top_eco.toml``) were removed.
They remain at commit 1443282, from which release 1.3 is rebuilt. The
section is kept as the plan of release 1.3. The figures of its run, with a
note on the hold figure of section 11.3, are in ``runs/r12_release.rst``.

11.1 Logic
----------

In ``rdo_cand_ingest`` the candidate's exclusion takes in ``uncodable``, and
``skipped`` keeps only the window test. ``rec_eval`` is unchanged in
function, because an uncodable candidate was never evaluated; only the next
state of ``rec_skip`` changes:

=================  ================================================  ===============================================
Register           Release 1.2                                       Release 1.3
=================  ================================================  ===============================================
``rec_skip``       take and not excluded and (outside or uncodable)  take and not excluded and not uncodable and
                                                                     outside
``rec_eval``       take and not excluded and inside and not          the same
                   uncodable
=================  ================================================  ===============================================

The reference is the patched RTL synthesized alone by the same script
(``build/eco/synth``), not a new layout. ``scripts/eco_patch.py`` finds the
changed registers and the nets of the routed netlist by query, not by name:

* Endpoints whose cone the new synthesis builds otherwise than the base
  synthesis (5,147 of 18,474 in the trial) are compared with the routed
  netlist by a SAT solver, cut at registers, macros and ports. One differs:
  ``u_cand_ingest.rec_skip$_SDFF_PP0_/D``.
* From that D pin back through any buffers to the gate of the old next
  state: in the trial ``u_cand_ingest._2935_`` (AOI21) on net
  ``u_cand_ingest._1639_``.
* The new next state is sought, in this order, as a net of the layout, as
  one gate in place of that gate over its inputs and one more net, as one
  two-input gate over the old next state and one net of the module (1,823
  nets), or as a copy of the new cone. Every candidate is proved by the
  solver before it is taken. In the trial the third form holds: the old
  next state AND ``u_cand_ingest._1293_``, the OR5 output that is low
  exactly when the candidate's rounded vector equals both rounded
  predictors at a coarse precision.

The ECO stage, ``flow/eco_function.tcl``, reads these names from the
generated patch and stops if a net or pin of the patch is not in the
database or not connected as the patch says.

11.2 Cells, placement and routing
---------------------------------

============================  =====================================================  ==========
Item                          Plan                                                   Count
============================  =====================================================  ==========
cells added                   one AND2x2 (LVT) after the old next-state gate         1
cells removed                 none; the old gate feeds the new one                   0
cells resized                 threshold swaps on the path into ``rec_skip`` (below)  about 16
cells moved                   none                                                   0
nets routed again             the new net and the two nets whose pins change         3
fill cells                    those under the new gate go, fill of the same          1 or 2
                              threshold takes up the rest of the run
============================  =====================================================  ==========

The gate stands on the run of LVT fill nearest the mean of its pins, in the
trial 0.2 um from it, next to the ``rec_skip`` flop; no other cell moves.
The wires of the three nets are destroyed and the router routes them in an
incremental global and detailed route. The sign-off configuration of the
ECO, ``signoff/rdo_top_eco.toml``, bounds cells moved at 0 and cells added,
removed and nets routed again at twice the counts above. Its frozen check
does not count fill cells.

11.3 Timing
-----------

The path into ``rec_skip`` is the block's deepest in ``rdo_cand_ingest``:
+72.6 ps at SS on the flow's extraction before the change. In the trial
its arrival at D rose from 1,161.9 to 1,265.4 ps at SS once routed, 41.1 ps
of it in the new gate, and setup missed by 35.7 ps. The stage repairs only this: it swaps the LVT
cell of the largest stage delay on the endpoint's worst path for its SLVT
twin, one at a time, until the endpoint holds +15 ps at SS. The twins share
footprint and pins, so no cell moves and no wire changes. The trial took
16 swaps for +15.6 ps. Hold at the endpoint rises with the extra gate
(+99.3 to +154.5 ps at SS). The stage then requires every scene to meet
setup and hold and no slew, capacitance or fanout violation.

12. Spare cells
===============

Release 1.5 places spare cells, so that a later functional fix can be made
in the metal layers alone. This section derives their kinds, count and
placement.

12.1 Kinds
----------

The mix is set from four fixes of the kind that the block has needed or
could need, each made of spare gates near the logic that it changes. The
following table gives the gates that each takes.

=====================================================  ===========================================  =====
Fix                                                    Gates                                        Total
=====================================================  ===========================================  =====
release 1.3: an uncodable candidate is excluded        AND2 after the old next state of             1
(``rdo_cand_ingest``, ``rec_skip``)                    ``rec_skip``
arbiter: an event counter saturates instead of         NAND2 x 2, NOR2, INV on the all-ones          5
wrapping (``ev_skipped``)                              detect, AND2 on the count enable
scheduler: a flag is held one cycle longer             scan flop, AOI21 and INV as its set and      3
(a pending last batch)                                 clear logic
ingest: a framing error on ``tlast`` at a wrong beat   XNOR2 x 3 and XOR2 on the beat compare,      7
                                                       NAND2 and NOR2 to reduce, OR2 into the
                                                       error flag
=====================================================  ===========================================  =====

A group therefore holds NAND2 and NOR2 twice, AND2, OR2, INV twice, a
buffer, AOI21, OAI21, AOI22 (a multiplexer with an inverter), XOR2 and
XNOR2: 14 gates, enough for the largest sample in one group and its two
nearest neighbours. Each function takes the size that synthesis and repair
use most in release 1.4 (``6_final.v`` of run r14): NAND2x1 (1,461),
NOR2x1 (572), AND2x2 (891), OR2x2 (779), INVx1 (15,869), BUFx2 (1,983),
AOI21x1 (56), OAI21x1 (217), AOI22x1 (1), XOR2x2 (965) and XNOR2x2
(1,190), all LVT, the first threshold of the flow. A group is 5.13 um of
row, 1.385 um2, with two tie cells of 0.044 um2 each.

12.2 Count and placement
------------------------

The groups stand on a grid of 20 um squares, 15 columns by 8 rows over the
die. A grid point inside a macro's keep-out, a blockage or within 5 um of a
port pin moves to the nearest free place within half a pitch, and is left
out if there is none. This puts groups into the 10 um pair channels, whose
port registers lie up to 40 um from the central channel. The third of the
squares with the most cell area after global placement (lanes, crossbar,
arbiter and scheduler) take a second group a quarter pitch off the first.
A group takes a spare scan flop (SDFHx1) where no spare flop stands within
25 um of it, and the flop stands beside the flop of the ungated ``clk``
nearest the group (section 12.3). A logic cell still farther than 45 um
from every spare flop then gets one: the nearest group without a flop takes
it, beside the ungated flop nearest the cell, unless a spare flop stands
there already. On this floorplan the grid gives 104 groups and 34 second
groups, and the global placement of the current RTL 59 flops by the first
rule and 10 by the second, 69 in all. The placement stage stops on any
other count.

With a 20 um grid, a cell lies at most 20 um from the nearest grid point
(Manhattan), which leaves 5 um of the 25 um goal for the group's own width
and for legalization. With flops beside ungated flops, 30 um between
groups with a flop left cells at the die's east end up to 65 um from the
nearest in a trial. 25 um left cells up to 54.1 um away on the current
RTL's placement, around the original RAM's row registers, whose nearest
ungated flops lie away from the groups; the second rule brought the worst
to 45.9 um at placement. The spares are inserted after global placement
and before legalization, so that detailed placement puts them on legal sites, and
are kept from repair (``dont_touch``), so that repair neither uses nor
removes them.

===================  =====  ===========  =========
Spare                Count  Master       Area um2
===================  =====  ===========  =========
logic gates          1,932  14 kinds     191.1
tie cells            276    TIEHI/TIELO  12.1
scan flops           69     SDFHx1       25.2
total                2,277               228.4
===================  =====  ===========  =========

The 228.4 um2 are 1.9% of release 1.4's standard-cell area of 12,245 um2
(sign-off's ``cell_area_um2``, which counts every standard cell but fill,
decap and tap cells), inside the 1.0% to 2.5% that the release asks.

12.3 Connections
----------------

Each spare input is tied to one of the group's two tie cells (``TIELOx1``
for NAND2, AND2, AOI21, AOI22, XOR2, one inverter, the buffer and the flop's
D, SI and SE; ``TIEHIx1`` for the rest), which stand beside the group. Every
output is left open. An ECO lifts an input off its tie and routes a signal
to it, and routes the output to its loads, in metal alone.

A spare flop stands beside the flop of the ungated ``clk`` nearest its
group. Its clock pin is tied low at placement and hung on that flop's leaf
net once the tree of ``clk`` stands, before the SRAM clock schedule is
timed. Connected to ``clk`` before the tree, 47 flops spread over the whole
die changed how the tree builder clustered every sink: in a trial it built
1,258 buffers instead of 816, and the clock took 0.78 mW more of the
workload's power. Hung on the leaf nearest their groups, up to 34 um from
its flops, the latest clock arrival at a flop read 374.9 ps at SS on
global routes, against 336.9 ps with the spare flops beside a flop of
their leaf, and every SRAM fell outside its window. Beside a flop of the leaf, each
adds one clock pin and a short wire to a net of a dozen or more sinks, and
its share of clock power is read from the power split of the run. A
flop left with a tied clock would cost no clock power, but the flow's
report of clocked registers refuses a register without a clock, and an ECO
would then route a clock wire of up to 25 um from the nearest leaf and load
that leaf unbalanced. A flop on the tree's net cannot be kept from repair
while the tree builder may still move it to another net, so the flops are
kept from repair once they hang on their leaves.

The spare flops join no scan chain. On a chain each would drive the next
scan input, so its output would not be open, and the 69 flops would add
about 0.4% to the chains' length. A fix that uses a spare flop leaves it out of
scan unless the ECO also stitches it into a nearby hop.

12.4 Checks
-----------

``make check-spares`` counts the spares of the final layout by kind against
this plan and fails where a spare is missing, unplaced or not kept from
repair, has an input on a net other than its group's tie net (a flop's
clock pin on a leaf of ``clk`` aside), or has a loaded output. It measures
the distance from every logic cell to the nearest spare of each kind and to
the nearest spare flop, against 25 um and 50 um. ``make views`` writes the
list of spare cells with their masters and locations.
