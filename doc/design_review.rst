.. ===========================================================================
.. design_review.rst    Review findings of rdo_top and their fixes
.. ===========================================================================

===================================
Mangaloretile-RDO design review
===================================

The plan was reviewed before design work, with only the requirements beside it.
Each finding below was shown with a concrete failing case, and the
implementation and interface datasheets carry its fix. Findings R1 to R12
concern the plan. Findings S1 to S4 come from a second reading of the interface
datasheet, in which nothing was run.

In the last column, ``+test=NAME`` is a run of the testbench, and the names in
parentheses are its directed cases or phases. The other entries are runs of
the layout flow or of sign-off, recorded in ``runs/``.

1. Findings
===========

The findings and their fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Several candidates of a normal CU read bank 0. With merge 0 to 5 on
       banks 1, 2, 5, 6, 9 and 13 and AMVP quarter, half, integer and
       four-sample on banks 7, 16, 0 and 0, a batch 1 fixed from candidates
       0 to 7 leaves the two bank-0 candidates to batches 2 and 3, for 264
       cycles of latency and an 860-cycle interval. A zero-MV merge candidate
       is a third reader of bank 0 in any order.
     - high
     - Candidates with equal bank and offset share one evaluation. The
       recommended order sends the bank-0 AMVP candidates first, and the
       scheduler defers a conflicting evaluation to a later batch. The 190-
       and 780-cycle figures hold for conflict-free CUs, as the requirements
       state them, and the typical mix is held to the 4K30 rate of 1,028
       cycles.
     - ``+test=workload`` (mix phase), ``+test=scheduler`` (cases
       ``duplicates``, ``bank0_two``, ``bank0_three``, ``one_bank``,
       ``r1_listed``, ``r1_shared``, ``r1_ordered``, ``deferral``)
   * - R2
     - Two APB writes (lambda 0x0100, then 0x0200) leave a toggle
       synchronizer at its reset value, so a core reset alone leaves the core
       at its reset lambda while APB reads 0x0200. A shared shadow register
       also lets one CU take new enables with the old lambda.
     - high
     - The configuration moves as one snapshot over a four-phase handshake
       that runs without a pause. The core reloads it after either reset, each
       CU copies it at its header, and a counter read during a core reset ends
       with ``apb_pslverr``.
     - ``+test=reset_core`` and ``+test=reset_apb`` (each alone in
       mid-traffic, after an odd and an even number of writes),
       ``+test=apb`` (a write during a CU), ``+test=reset_sweep``
   * - R3
     - The kit's bank model ORs a write into the old word. CU 1 writes 0x00F0
       and CU 2 writes 0x0F00 to one word, and CU 2 reads 0x0FF0. The
       original RAM has no model.
     - high
     - The project's own SRAM models stand behind the wrappers. A write
       replaces the word, and the read data is unknown after a cycle with
       ``ce_in`` low.
     - ``+test=data_cases`` (cases ``complement_first`` and
       ``complement_second``), on the RTL and on the netlists
   * - R4
     - With candidates sent during the plane load, the latency from beat 0 is
       about 780 cycles. With candidates sent after the planes, the interval
       is at least 781 cycles. The two figures cannot both hold on one CU.
     - high
     - ``decision_latency_cycles`` counts CUs whose candidates follow their
       planes' ``tlast``, and ``cu_interval_cycles`` counts streamed CUs.
     - ``+test=workload`` (both figures)
   * - R5
     - A 24-bit cost with tag, index, kind, sel, 7-bit bins and two status
       bits needs 49 bits.
     - medium
     - A 21-bit cost, 7-bit bins and a 4-bit status fill 48 bits. The largest
       cost is 1,065,471, below 2^21.
     - ``+test=data_cases`` (cases ``max_bins_half``, ``max_bins_quarter``,
       ``max_satd_lambda_zero``)
   * - R6
     - The half-sample filter on samples 0, 1023, 0, 1023, 1023, 0, 1023, 0
       gives 14,314 in VVC's offset form, outside signed 14 bits, and a lane
       that reads 14 bits gets 383 for 1,023. Taking MV div 4 maps MV = -5 to
       offset -1 instead of -2.
     - high
     - Samples are signed 16-bit values in VVC's intermediate form, and the
       prediction is clip((v + 8200) >>> 4, 0, 1023). The offset is
       (MV >>> 2) - w and the phase MV & 3.
     - ``+test=data_cases`` (cases ``edges_standard``,
       ``edges_standard_b``, ``edges_alternative``, ``negative_mv``)
   * - R7
     - With planes loaded, originals and candidates start together. Four
       writes per original beat against four reads in every five cycles leave
       row 4 written in cycles 32 to 47 but read at about cycle 33.
     - high
     - Batch 1 waits for the CU's original ``tlast``, and the originals of
       CU n+1 are sent during CU n into the other half of the RAM.
     - ``+test=late_originals`` (originals late, and the next CU's originals
       during an evaluation)
   * - R8
     - The cost add, a 9-input minimum at one level a cycle, the best of four
       precisions, merge against AMVP and the output register take 9 cycles,
       not 5, which leaves 2 spare cycles.
     - medium
     - One reduction over the evaluation table, with the rate term formed
       early, finds the least (cost, index) at two levels a cycle. The budget
       is 183 cycles, 7 under the limit.
     - ``+test=workload`` (``decision_latency_cycles``)
   * - R9
     - A bus per lane gives 8 x 64 = 512 wires over each bank row, against 656
       M6 tracks in 42 um, about 544 beside the straps and 408 after the
       router's adjustment of 0.25.
     - high
     - A central crossbar, to which each bank's word travels once, so that at
       most 320 wires cross any cut of a row.
     - run r02 (first global route: at least 426 free tracks over a bank
       row against 320 wires) and run r03 (no overflow after the grid fix)
   * - R10
     - The SRAM needs 50 ps x 1.1 + 8 ps = 63 ps of hold, and a bank port
       register gives about 42 ps at FF. An offset of 20 ps at SS shrinks to
       about 12 ps at FF, and SRAM clock pins of 25 fF attached after tree
       synthesis add about 32 ps.
     - medium
     - The SRAM clock pins are tree sinks with their own drivers, at least
       25 ps ahead of their own port registers at FF. The fallback is one
       delay cell per SRAM input.
     - run r08: the SRAM clock leads its earliest port register by 14.7 to
       33.9 ps at FF, four SRAMs under the 21 ps aimed at; SRAM input hold
       met at FF (+3.5 ps, an estimate) with hold cells at 3.68% of cell
       area; skew across flops and SRAM pins 65.5 ps at SS;
       ``doc/clock_report.rst``
   * - R11
     - The middle third of the channel is 93 x 56 = 5,227 um2, and eight
       lanes of 4,160 um2 fill it to 80%.
     - medium
     - The lanes are not confined to the middle third. Timing-driven global
       placement at a target density of 0.6 spreads them over the whole
       central channel, which the outline of run r02 makes 303 um long.
     - run r02 (placement picture and density map; 56% utilization after
       placement)
   * - R12
     - The largest bin count is 70, not 69. Half precision, MV (32767, 32767)
       and both predictors at (-32768, -32768) give 1 + 1 + 33 + 33 + 2 bins.
     - low
     - No change of a field. 70 fits the 7-bit field, and the cost stays
       below 2^21 (at most 1,065,471). The figure is corrected in the
       interface datasheet (section 3.3).
     - ``+test=data_cases`` (case ``max_bins_half``)
   * - S1
     - A coarse-precision AMVP candidate with zero MVD can win, but VVC sends
       ``amvr_flag`` only for a non-zero MVD and the decoder infers quarter
       precision, so the decision cannot be coded.
     - high
     - At a precision above quarter, a predictor with zero difference is
       unusable, and a candidate with no usable predictor is skipped. Quarter
       precision with zero MVD counts no AMVR bin (interface datasheet,
       sections 3.2 and 3.3).
     - ``+test=data_cases`` (cases ``zero_mvd``, ``zero_mvd_coarse``,
       ``zero_mvd_quarter``, ``zero_mvd_none``)
   * - S2
     - After a core reset a CU could be evaluated before its configuration
       has been reloaded.
     - high
     - ``s_cand_tready`` stays low until a snapshot copied after the core
       reset has arrived, also while ``apb_rst_n`` is still low (interface
       datasheet, section 8.1).
     - ``+test=reset_core``, ``+test=reset_both``, ``+test=apb`` (a CU
       right after a core reset)
   * - S3
     - A core reset in mid-traffic can leave the three input streams on
       different CUs, which the block cannot detect, since only the
       candidates carry a tag.
     - medium
     - Fixed by specification. The core reset discards every CU in progress,
       and the sources must restart all three streams at the first beat of
       one CU (interface datasheet, section 8.1, and the integration notes,
       section 3).
     - ``+test=reset_core`` (all streams restarted at one CU)
   * - S4
     - The port budgets have no allowance for the clock insertion delay.
     - medium
     - The budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the sign-off constraints), so the insertion
       delay does not consume them. Hold at the west inputs
       and the insertion delay of the port registers remain to be checked
       after the clock tree.
     - whole sign-off run r04: slack, clocks (port skew) and sdc items
       pass in both modes at SS and FF
