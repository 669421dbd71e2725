.. ===========================================================================
.. r01_first_synthesis.rst    First synthesis of the full design
.. ===========================================================================

=======================================
Run r01: first synthesis at N_LANES = 8
=======================================

The first synthesis of the complete RTL (19 plane banks, the original RAM,
eight lanes and every unit) was run at the slow corner with the project's
constraints. It decides the lane count and corrects the planned size.

1. Result
=========

The cell count by lane count is given in the following table. Counts
exclude the 20 macros only where noted; they are the synthesizer's totals.

=======  ========  =========  ===============================================
Lanes    Cells     Registers  Remark
=======  ========  =========  ===============================================
8        65,363    16,806     chosen
9        69,931    \-         one more lane, no gain for conflict-free CUs
10       75,446    \-         \-
=======  ========  =========  ===============================================

Eight lanes already exceed the planned 50,000 cells, so ``N_LANES`` stays at
8, the least count that meets the 190-cycle latency (seven lanes need a third
batch for 16 candidates). The planned size is corrected to about 65,000
cells. It stays under the ceiling of 100,000 in the limits.

2. Cause of the excess
======================

The units against the plan's estimates are listed below (8 lanes).

=======================  =======  =======
Instance                 Cells    Plan
=======================  =======  =======
each lane                3,935    4,000
``u_plane_write``        9,994    6,000
``u_scheduler``          6,573    1,500
``u_arbiter``            6,300    1,500
top level                5,542    \-
``u_cand_ingest``        1,808    3,000 with ``u_rate``
``u_rate``               1,405
``u_apb_regs``           1,004    800
``u_read_xbar``          687      5,000
``u_org_path``           546      800
=======================  =======  =======

Three causes account for it:

* The kit's scan-ready flops have a QN output only. Registers keep their
  names and polarity, so about 17,000 cells are inverters behind flops.
* The scheduler holds two 16-entry tables (evaluation keys and the best rate
  of each evaluation), and the arbiter a 16-entry SATD table with a copy of
  the rates. The plan reduced batch 1 during batch 2 and had no such tables,
  but a candidate that joins an evaluation after its batch has finished,
  when the candidate source stalls, needs the stored SATD.
* The plane write has nineteen 64-bit 8:1 slot-to-bank multiplexers, about
  6,000 cells.

3. Timing
=========

The synthesizer's layout estimate misses the 1,000 ps clock by 24 ps, in the
lane (alignment select through residual and row transform, a ripple chain of
full adders). A trial that barred the full-adder and half-adder cells met the
clock with 4 ps to spare but cost 9,700 cells (75,096), so it was not
adopted; placement (run r02) brought the path to -6.7 ps.
