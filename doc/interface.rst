.. ===========================================================================
.. interface.rst    Ports, formats and registers of rdo_top
.. ===========================================================================

=====================================
Mangaloretile-RDO interface datasheet
=====================================

``rdo_top`` decides, for each 16x16 coding unit (CU) of one reference picture
list, between the best merge candidate and the best AMVP candidate at four AMVR
precisions. It takes original samples, candidates and interpolated planes on
three AXI4-Stream slaves on its west edge, and sends one 48-bit decision per CU
on an AXI4-Stream master on its east edge. An APB slave on its own clock holds
lambda, the enables and read-only counters.

This document is the bit-exact definition that the reference model and the
testbench are written from. All values are two's complement where signed.
``>>>`` is an arithmetic shift right, ``>>`` a logical one.

1. Ports
========

The ports are listed in the following table. Directions are seen from the block.

=====================  =====  ======  =================  ============================================
Port                   Dir    Width   Clock              Function
=====================  =====  ======  =================  ============================================
clk                    in     1       \-                 core clock, 1.0 GHz
rst_n                  in     1       async              core reset, active low
apb_clk                in     1       \-                 APB clock, 100 MHz, asynchronous to clk
apb_rst_n              in     1       async              APB reset, active low
s_org_tvalid           in     1       clk                original samples, valid
s_org_tready           out    1       clk                original samples, ready
s_org_tdata            in     160     clk                one CU row of sixteen 10-bit samples
s_org_tlast            in     1       clk                last row of a CU
s_cand_tvalid          in     1       clk                candidates, valid
s_cand_tready          out    1       clk                candidates, ready
s_cand_tdata           in     64      clk                header, predictors or one candidate
s_cand_tlast           in     1       clk                last beat of a CU's candidate list
s_pln_tvalid           in     1       clk                interpolated planes, valid
s_pln_tready           out    1       clk                interpolated planes, ready
s_pln_tdata            in     512     clk                eight 64-bit plane words
s_pln_tlast            in     1       clk                last beat of a CU's planes
m_dec_tvalid           out    1       clk                decision, valid
m_dec_tready           in     1       clk                decision, ready
m_dec_tdata            out    48      clk                decision word
apb_psel               in     1       apb_clk            APB select
apb_penable            in     1       apb_clk            APB enable
apb_pwrite             in     1       apb_clk            APB write
apb_paddr              in     12      apb_clk            APB byte address
apb_pwdata             in     32      apb_clk            APB write data
apb_prdata             out    32      apb_clk            APB read data
apb_pready             out    1       apb_clk            APB ready
apb_pslverr            out    1       apb_clk            APB error
scan_en                in     1       \-                 scan shift enable, 0 in functional mode
scan_in                in     9       \-                 scan chain inputs
scan_out               out    9       \-                 scan chain outputs
=====================  =====  ======  =================  ============================================

Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``apb_clk``. The chains are
stitched during layout, so in the RTL ``scan_in`` is not read and ``scan_out``
is driven low. ``scan_en`` is held low in functional operation. The parameter
``N_LANES`` (default 8, accepted range 8 to 10) sets the number of SATD lanes.

All four streams follow the AXI4-Stream handshake: a beat moves in a cycle in
which ``tvalid`` and ``tready`` are both high, and a source that raises
``tvalid`` holds it and its data until the beat moves. The block may drive any
``tready`` low at any time, and makes no ``tready`` depend combinationally on
``tvalid``.

2. Coding units and streams
===========================

Each CU consumes exactly one transfer on each of the three input streams and
produces exactly one decision. The n-th original transfer, the n-th candidate
transfer and the n-th plane transfer after a core reset belong to CU n, and
decisions leave in the same order. The streams are independent: a source may
run ahead of the others, within the buffering described in section 5.

2.1 Original samples
--------------------

An original transfer is 16 beats, one per CU row, with ``tlast`` on the 16th.
Beat r holds row r. Sample c of the row (c = 0 to 15) occupies bits
``10c+9 : 10c`` as an unsigned 10-bit value.

2.2 Candidates
--------------

A candidate transfer is a header beat, a predictor beat and 1 to 16 candidate
beats, with ``tlast`` on the last candidate. The candidate index is the
position in the candidate list (0 for the beat after the predictors) and breaks
cost ties. The beats are laid out as follows.

========  ========  ==========  ====================================================
Beat      Bits      Field       Meaning
========  ========  ==========  ====================================================
header    7:0       tag         CU tag, returned in the decision
header    23:8      wx          window origin x, signed, integer samples
header    39:24     wy          window origin y, signed, integer samples
header    63:40     \-          ignored
pred      15:0      p0x         AMVP predictor 0, x, signed, quarter samples
pred      31:16     p0y         AMVP predictor 0, y
pred      47:32     p1x         AMVP predictor 1, x
pred      63:48     p1y         AMVP predictor 1, y
cand      15:0      mvx         motion vector x, signed, quarter samples
cand      31:16     mvy         motion vector y, signed, quarter samples
cand      32        kind        0 merge, 1 AMVP
cand      35:33     sel         merge: merge index (0 to 5); AMVP: bits 34:33 precision
cand      36        hpel        merge only: alternative half-sample filter flag
cand      63:37     \-          ignored
========  ========  ==========  ====================================================

The AMVR precision codes are 0 quarter sample, 1 half sample, 2 integer sample
and 3 four samples. For an AMVP candidate, bit 35 and the ``hpel`` bit are
ignored. The window origin is the top-left integer sample of the 32x32 plane
window, relative to the top-left sample of the CU.

The recommended candidate order is AMVP four-sample, integer, half and quarter,
then merge 0 to 5. Any order is accepted and gives the same least cost.

2.3 Interpolated planes
-----------------------

A plane transfer is 608 beats with ``tlast`` on the 608th. Beat i carries plane
words ``k = 8i + s`` for slots s = 0 to 7, slot s in bits ``64s+63 : 64s``.
Word k is written to bank ``k mod 19`` at address ``k div 19``. A bank address
a holds row ``a div 8`` and word column ``a mod 8`` of that bank's 32x32
window, and a word holds the four samples of columns ``4(a mod 8) + q`` for
q = 0 to 3, sample q in bits ``16q+15 : 16q``. Samples are signed 16-bit
intermediate values, 16 x sample - 8192 at an integer position.

The nineteen banks hold the phases listed below. Phase (fx, fy) is in quarter
samples.

=======  ======================================================
Bank     Content
=======  ======================================================
0 - 15   standard filter, phase (fx, fy) in bank ``4 fy + fx``
16       alternative half-sample filter, phase (2, 0)
17       alternative half-sample filter, phase (0, 2)
18       alternative half-sample filter, phase (2, 2)
=======  ======================================================

2.4 Decision
------------

Each decision is one beat of ``m_dec_tdata``, laid out as follows.

=========  ==========  ===========================================================
Bits       Field       Meaning
=========  ==========  ===========================================================
20:0       cost        winning cost, SATD + lambda x bins
27:21      bins        bins of the winning candidate
35:28      tag         the CU's header tag
39:36      index       candidate index of the winner
40         kind        0 merge, 1 AMVP
43:41      sel         merge: merge index; AMVP: bits 42:41 precision, bit 43 predictor
44         none        no candidate could be chosen
45         skipped     at least one candidate was skipped (section 3.2)
46         conflict    bank conflicts needed at least one extra batch (section 4)
47         framing     a transfer of this CU was framed wrongly (section 6)
=========  ==========  ===========================================================

When ``none`` is set, cost is ``0x1FFFFF`` and bins, index, kind and sel are 0.

3. Evaluation
=============

3.1 Rounding, offset and bank
-----------------------------

An AMVP candidate at precision p uses the shift s = 0, 1, 2 or 4 for p = 0, 1,
2 or 3. Its motion vector and both predictors are rounded by VVC's rounding
process for motion vectors, component by component:

``round(v, s) = v`` for s = 0, else with ``o = 1 << (s-1)``:
``round(v, s) = ((v + o - 1) >>> s) << s`` for v >= 0 and
``((v + o) >>> s) << s`` for v < 0.

A half-way value therefore rounds toward zero (H.266, clause 8.5.2.14).

The result needs 17 bits. A merge candidate keeps its motion vector. With the
rounded vector (mx, my), the integer offset and phase are

``ox = (mx >>> 2) - wx``, ``oy = (my >>> 2) - wy``,
``fx = mx & 3``, ``fy = my & 3``.

The candidate reads bank ``4 fy + fx``, except in two cases that use the
alternative filter: an AMVP candidate at half precision, and a merge candidate
with ``hpel`` set. Such a candidate at phase (2,0), (0,2) or (2,2) reads bank
16, 17 or 18. At any other phase it reads the standard bank, which for a merge
candidate at a mixed phase such as (2,1) approximates its prediction.

3.2 Excluded and skipped candidates
-----------------------------------

A candidate is excluded, and has no effect on the decision or the status, when

* its kind is disabled (``MERGE_EN`` for merge, the precision's ``AMVR_*_EN``
  for AMVP),
* it is a merge candidate whose index is at least ``MAX_MERGE``, or
* it is an AMVP candidate that cannot be coded (section 3.3).

Of the remaining candidates, one is skipped, sets the decision's ``skipped``
bit and counts in ``SKIP_COUNT``, when ox or oy lies outside 0 to 16. The bit
and the count tell mode decision that the plane window missed a candidate,
so that it can fetch a wider one.

A skipped candidate is never chosen. Every other candidate is evaluated.

3.3 Rate
--------

The bins of a merge candidate with index m are ``1 + tu(m)``, where with
``c = MAX_MERGE - 1`` the truncated unary length ``tu(m)`` is 0 if c = 0,
``m + 1`` if m < c and c if m = c.

For an AMVP candidate at precision p, each predictor j is tried. With rounded
predictor (qx, qy), the coded differences are ``dx = (mx - qx) >>> s`` and
``dy = (my - qy) >>> s``, which are exact. VVC sends the AMVR flag only for a
non-zero difference and otherwise infers quarter precision, so at p > 0 a
predictor with dx = dy = 0 cannot be used. The bins of a usable predictor are

``2 + b(dx) + b(dy) + a(p)``

with ``b(0) = 1``, ``b(d) = 3 + 2 floor(log2 |d|)`` for d != 0, and the AMVR
bins ``a(0) = 1`` (0 when dx = dy = 0), ``a(1) = 2``, ``a(2) = 3`` and
``a(3) = 3``. The two fixed bins are the merge flag and the predictor flag. The
candidate takes the usable predictor with fewer bins, predictor 0 on a tie. An
AMVP candidate with no usable predictor cannot be coded and is excluded
(section 3.2).

The largest bin count is 69 (quarter precision, MV (32767, 32767), both
predictors at (-32768, -32768)). It fits the 7-bit field.

3.4 Distortion
--------------

The prediction sample at CU column i and row j (0 to 15) is taken from the
candidate's bank at window column ``ox + i`` and row ``oy + j``:

``pred = clip((v + 8200) >>> 4, 0, 1023)``

where v is the stored 16-bit sample. The residual is the original sample
minus the prediction. The CU is split into sixteen 4x4 blocks. For each block
the residual D is transformed as ``T = H D H`` with

``H = [[1,1,1,1], [1,-1,1,-1], [1,1,-1,-1], [1,-1,-1,1]]``

and the block's SATD is the sum of ``|T|`` over its sixteen coefficients, with
no normalisation. The candidate's SATD is the sum over the sixteen blocks, at
most 16 x 65,472 = 1,047,552.

3.5 Cost and choice
-------------------

``cost = SATD + ((lambda x bins) >> 8)``, with lambda the unsigned Q8.8 value
of ``LAMBDA``. The cost is below 2^21. The decision carries the candidate with
the least cost among the evaluated ones, and on equal cost the one with the
lower candidate index. When no candidate is evaluated, ``none`` is set.

4. Scheduling
=============

An evaluation is one (bank, ox, oy) triple. Evaluated candidates with the same
triple share one evaluation and keep their own bins and cost. Evaluations are
numbered in the order in which their first candidate appears in the list.

Evaluations are grouped into batches of at most ``N_LANES``, with at most one
evaluation of a bank in a batch. Batch 1 takes evaluations in their order,
passing over any whose bank it already holds, until it is full or the list
ends. Batch 2 does the same with the evaluations left, and so on. With E
evaluations, the decision's ``conflict`` bit is set, and ``CONFLICT_COUNT`` is
incremented, when the number of batches exceeds ``ceil(E / N_LANES)``.

The grouping depends on the list alone, so it is the same at any arrival
timing. Each batch reads the planes for 80 cycles, and the batches of a CU
follow one another without a gap.

Each SATD lane has a clock gate of its own. A lane's clock runs only in the 80
cycles of each batch in which the lane has an evaluation and in the six cycles
after the last read of that batch, so a CU of B batches clocks a lane for at
most 80 B + 6 cycles. Outside the first three ``clk`` edges after ``rst_n``
falls, a lane clock runs only while some CU has ended its plane transfer and its
decision is not yet valid on ``m_dec``.

5. Timing of a CU
=================

Batch 1 of CU n starts when all of the following hold: its candidates have
filled batch 1 or ended, its plane transfer has ended, its original transfer
has ended, and the last read of CU n-1 has been issued. Originals that arrive
late therefore delay the evaluation and never mix with it.

The plane banks hold one CU. After the ``tlast`` of CU n's planes,
``s_pln_tready`` stays low until the last read of CU n has been issued, and
reopens within 12 cycles of it. The original RAM holds two CUs, so the
originals of CU n+1 can be accepted while CU n is evaluated. The candidates of
CU n+1 can be accepted once the last batch of CU n has started. While a
decision waits for ``m_dec_tready``, the block may stop any input; no decision
is lost or reordered.

The bench reports three figures, measured in ``clk`` cycles at 1.0 GHz.

============================  ==========================================================  ======
Figure                        Definition                                                  Target
============================  ==========================================================  ======
decision_latency_cycles       from the cycle that accepts candidate beat 0 to the first    190
                              cycle of ``m_dec_tvalid`` for that CU, largest over CUs
                              with 16 conflict-free candidates sent after their planes'
                              ``tlast``, originals loaded and the output ready
cu_interval_cycles            largest interval between decisions over streamed CUs        780
                              with 16 conflict-free candidates, all inputs always valid
                              and the output always ready
mix_cu_interval_cycles        mean interval between decisions over streamed CUs of the    1028
                              mix of section 5.1
============================  ==========================================================  ======

A CU is conflict-free when no batch passes over an evaluation (section 4).

5.1 Candidate mix
-----------------

A CU of the mix has ten candidates in the recommended order: AMVP at
four-sample and integer precision (both on bank 0), at half precision and at
quarter precision, then six merge candidates, of which those past the first
available ones are zero-MV padding. Its motion vectors are drawn so that the
two coarse AMVP candidates and the zero-MV merge candidates land on bank 0.

6. Framing errors
=================

A transfer that is framed wrongly sets the decision's ``framing`` bit and
counts once in ``FRAME_ERR_COUNT`` for the CU that it belongs to.

* Originals: a ``tlast`` before the 16th beat ends the transfer there, and the
  rows not sent keep stale contents. A 16th beat without ``tlast`` ends the
  transfer, and the following beats up to and including the next ``tlast``
  are accepted and dropped.
* Planes: the same with 608 beats.
* Candidates: a ``tlast`` on the header or the predictor beat ends a transfer
  with no candidates, and the decision has ``none`` set. A 16th candidate
  without ``tlast`` ends the list, and the following beats up to and including
  the next ``tlast`` are accepted and dropped. The 16 candidates are evaluated
  as usual.

After a framing error on originals or planes, only ``tag`` and ``framing`` of
that decision are defined. ``SKIP_COUNT`` and ``CONFLICT_COUNT`` count the CU
as any other. After a framing error on candidates the decision is exact.

7. APB registers
================

The APB slave decodes ``apb_paddr[11:2]``; bits 1:0 are ignored. Every access
ends in the first access cycle (``apb_pready`` high) except a counter read,
which waits as described below. The registers are listed in the following
table.

=======  ===============  ====  ==========  ===============================================
Offset   Name             Type  Reset       Fields
=======  ===============  ====  ==========  ===============================================
0x000    CTRL             RW    0x0000061F  0 MERGE_EN, 1 AMVR_Q_EN, 2 AMVR_H_EN,
                                            3 AMVR_I_EN, 4 AMVR_F_EN, 10:8 MAX_MERGE
0x004    LAMBDA           RW    0x00000100  15:0 lambda, unsigned Q8.8
0x008    INFO             RO    N_LANES     7:0 number of lanes
0x010    CU_COUNT         RO    0           15:0 decisions that have moved on ``m_dec``
0x014    SKIP_COUNT       RO    0           15:0 candidates skipped outside the
                                            window (section 3.2)
0x018    CONFLICT_COUNT   RO    0           15:0 CUs with an extra batch
0x01C    FRAME_ERR_COUNT  RO    0           15:0 CUs with a framing error
=======  ===============  ====  ==========  ===============================================

Unused bits read 0 and ignore writes. The counters count in ``clk``, wrap at
16 bits and are cleared by the core reset. An access ends with
``apb_pslverr`` high, and changes nothing, when

* the address is not in the table,
* it writes a read-only register,
* it writes CTRL with MAX_MERGE of 0 or 7, or
* it reads a counter while the core is in reset.

A write to CTRL or LAMBDA takes effect in the APB registers at once. The
configuration reaches the core as one snapshot: the APB side copies CTRL and
LAMBDA, offers the copy over a four-phase request and acknowledge, and starts
the next copy as soon as the previous one has been taken. The core keeps the
last snapshot it took, and each CU copies it when its header beat is accepted,
so a CU never mixes two configurations. A header accepted 200 ``clk`` cycles or
more after the access cycle of a write uses the written value; one accepted
earlier may use the old or the new value.

The core copies its counters each time it acknowledges a snapshot. A counter
read keeps ``apb_pready`` low until the APB side has received a counter copy
made after the read's access phase began, which takes at most 200 ``clk``
cycles plus 8 ``apb_clk`` cycles, and then returns it. If the core is in
reset at the start of the read or while it waits, the read ends with
``apb_pslverr`` and ``apb_prdata`` of 0. The APB side sees each edge of
``rst_n`` within 3 ``apb_clk`` plus 4 ``clk`` cycles, and a read that starts
or waits within that time of an edge may end either way.

8. Resets
=========

Both resets are asynchronous inputs, synchronized inside the block by two
flip-flops of their own clock, and act synchronously. Both clocks must run
while either reset is asserted. Outside the resets either clock may stop, and
a counter read then waits for ``clk``. Each reset must be held low for at least
50 ns, which covers its synchronizer, the clearing of its own domain and the
time for the other domain to see it.

8.1 Core reset
--------------

From the second ``clk`` edge after ``rst_n`` falls until the reset ends,
``s_org_tready``, ``s_cand_tready``, ``s_pln_tready`` and ``m_dec_tvalid``
are low. Beats accepted in those two cycles are dropped. The core reset
discards every CU in progress, including decisions not yet accepted, clears
the counters and the core's configuration snapshot, and restarts the framing
of all three input streams. Plane banks and the original RAM keep their
contents, which no later CU reads before writing.

The sources must restart all three streams at the first beat of one CU, since
only the candidate transfer carries a tag and the block cannot detect streams
that run on different CUs.

After ``rst_n`` rises, ``s_org_tready`` and ``s_pln_tready`` may rise from the
third ``clk`` edge. ``s_cand_tready`` stays low until the core has taken a
configuration snapshot that the APB side copied after the core reset ended,
so the first CU uses the settings held in the APB registers. While the APB
side is itself in reset no snapshot is offered, and ``s_cand_tready`` stays
low until that reset has ended as well. It rises at most 200 ``clk`` plus 11
``apb_clk`` cycles after the later of the two resets ends, and ``apb_clk``
must run until it has risen.

During the core reset, APB writes and reads of CTRL, LAMBDA and INFO work as
usual, and counter reads end with ``apb_pslverr``.

8.2 APB reset
-------------

From the second ``apb_clk`` edge after ``apb_rst_n`` falls until it ends,
``apb_pready`` and ``apb_pslverr`` are low and no access completes. The reset
returns CTRL and LAMBDA to their reset values and abandons a snapshot in
flight. The core keeps its current snapshot and goes on. After the APB reset
ends, the next snapshot carries the reset values, and headers accepted 200
``clk`` plus 8 ``apb_clk`` cycles or more after ``apb_rst_n`` rises use them.
An access whose access phase is on the bus when the reset ends completes as
usual from the third ``apb_clk`` edge after ``apb_rst_n`` rises, and a counter
read is handled as one that starts at that edge.

8.3 Both resets
---------------

With both resets asserted together, each domain clears as above, in any order
of release. ``s_cand_tready`` opens once both have ended and a snapshot has
arrived.

9. Scan
=======

In shift mode ``scan_en`` is high and each chain shifts on every rising edge
of its clock, from ``scan_in[c]`` to ``scan_out[c]``, at up to 100 MHz. Clock
gates are transparent while ``scan_en`` is high. Functional behaviour after a
shift is undefined until both resets have been applied.
