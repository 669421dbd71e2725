.. ===========================================================================
.. design_review.rst    Review findings of rdo_top and their fixes
.. ===========================================================================

===================================
Mangaloretile-RDO design review
===================================

Each failing case found in the plan (R1 to R12) and in the interface
datasheet (S1 to S4) is listed below with its fix and the testbench run
(``+test=NAME``, see ``tb/README.rst``) or the layout run of ``runs/`` that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Two or three candidates of a normal CU read bank 0, so batches fixed
       in list order need a third batch.
     - high
     - Equal bank and offset share one evaluation, and a conflict waits for
       a later batch. Conflict-free CUs are held to 190 and 780 cycles, the
       mix to 1,028.
     - ``+test=scheduler``, ``+test=workload`` (mix)
   * - R2
     - After two APB writes a toggle synchronizer is back at its reset value,
       so after a core reset the core runs on its reset lambda while APB
       reads the new one.
     - high
     - The configuration crosses as one snapshot over a four-phase
       handshake, reloaded after either reset and copied at each header.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=apb``,
       ``+test=reset_sweep``
   * - R3
     - The kit's bank model ORs a write into the old word, and the original
       RAM has no model.
     - high
     - The project's own SRAM models replace the word on a write.
     - ``+test=data_cases`` on the RTL and both netlists
   * - R4
     - Latency from candidate beat 0 and the CU interval cannot both hold on
       one CU.
     - high
     - Latency counts CUs whose candidates follow their planes, the
       interval counts streamed CUs.
     - ``+test=workload``
   * - R5
     - A 24-bit cost with the other decision fields needs 49 bits.
     - medium
     - A 21-bit cost, 7-bit bins and 4-bit status fill 48 bits.
     - ``+test=data_cases``
   * - R6
     - Half-sample filtering overflows signed 14 bits, and MV div 4 maps
       MV = -5 to offset -1.
     - high
     - Samples are signed 16-bit intermediate values (16 x sample - 8192 at
       an integer position), and the offset uses an arithmetic shift.
     - ``+test=data_cases``
   * - R7
     - Originals sent with the candidates are read before their row is
       written.
     - high
     - Batch 1 waits for the original ``tlast``, and the next CU's originals
       go to the other half of the RAM.
     - ``+test=late_originals``
   * - R8
     - The final reduction takes 9 cycles, not 5, which leaves 2 cycles of
       the latency budget.
     - medium
     - Earlier batches are reduced while the next one runs, the last at two
       levels a cycle. A list whose batch 1 fills at candidate 7 takes 183
       cycles; one whose batch 1 fills at candidate 14 takes 190, at the
       limit (plan, section 3.1).
     - ``+test=workload``
   * - R9
     - A bus per lane puts 512 wires over a bank row that offers about 408
       tracks.
     - high
     - A central crossbar takes each bank word once, at most 320 wires a
       cut.
     - runs r02 and r03
   * - R10
     - A bank port register gives about 42 ps of the 63 ps of SRAM hold at
       FF.
     - medium
     - SRAM clock pins get their own drivers, at least 21 ps ahead of
       their port registers at FF and at most 70 ps ahead of the latest
       flop at SS, chosen at the clock-tree stage. Hold repair adds 11.5 ps
       of margin where an SRAM's inputs still hold less than 18 ps, and
       project checks ask +10 ps of them and the window on sign-off's
       parasitics.
     - run r15 (release 1.5), ``doc/clock_report.rst``,
       ``make check-sram-hold``, ``make check-sram-window``; in run r22
       every SRAM input holds +11.8 ps or more, and all 20 SRAMs lie in
       their windows on sign-off's parasitics, the least lead 21.3 ps at
       FF (``runs/r21_release.rst``, section 5)
   * - R11
     - Eight lanes fill the middle third of the first outline's channel to
       80%.
     - medium
     - The lanes are not confined, and placement at density 0.6 spreads
       them over the whole channel.
     - run r02
   * - R12
     - The largest bin count may be 70 rather than 69 (half precision,
       MV 32767).
     - low
     - None. Under the standard's rounding (H.266, clause 8.5.2.14) a
       half-way value rounds toward zero, and the largest count is 69, as
       the plan gives. It fits the 7-bit field.
     - ``+test=data_cases``
   * - S1
     - A coarse AMVP candidate with zero MVD can win but cannot be coded.
     - high
     - Above quarter precision a predictor with zero difference is unusable,
       and a candidate without a usable predictor is excluded: it neither
       sets ``skipped`` nor counts in ``SKIP_COUNT`` (interface datasheet,
       section 3.2).
     - ``+test=data_cases``, ``+test=skip_rule``
   * - S2
     - A CU can be evaluated after a core reset before its configuration is
       reloaded.
     - high
     - ``s_cand_tready`` stays low until a snapshot copied after the reset
       has arrived.
     - ``+test=reset_core``, ``+test=reset_both``, ``+test=apb``
   * - S3
     - A core reset can leave the three streams on different CUs.
     - medium
     - None in the block, which cannot detect it. The sources must restart
       all three streams at one CU.
     - ``+test=reset_core``
   * - S4
     - The port budgets leave nothing for clock insertion delay.
     - medium
     - Budgets count from the mean clock arrival at the port registers.
     - run r08 (1f81167), port skew and hold

In run r14 (commit 048bbfb, release 1.4) the SRAM clock pins lead their
earliest port registers by 21.6 to 34.7 ps at FF on sign-off's parasitics,
and 20 of 20 lie in the window there (``make check-sram-window``). Every
SRAM input holds at least +13.8 ps at FF on sign-off's parasitics (bank 0,
``wd_in[23]``). On the flow's extraction the clock report gives::

    The least lead at FF is 22.1 ps (``u_plane_write.g_bank[15].u_bank.u_ram``),
    and 0 of 20 SRAMs lead by less than 21 ps there.

In run r11 (commit 1d4063a, release 1.2) the SRAM clock pins lead their
earliest port registers by 22.3 to 33.7 ps at FF, and every SRAM lies in
the window of ``doc/plan.rst``, section 6, on the flow's final extraction.
Every SRAM input holds at least +12.4 ps at FF on sign-off's parasitics,
an estimate on the typical-only SRAM views. The least lead is given by the
clock report of the final layout and the worst SRAM input hold by the SRAM
input hold check::

    The least lead at FF is 22.3 ps (``u_plane_write.g_bank[13].u_bank.u_ram``),
    and 0 of 20 SRAMs lead by less than 21 ps there.

    u_plane_write.g_bank[8].u_bank.u_ram     fakeram_256x64        12.4      12.4  wd_in[19]

In run r10 (release 1.1) four SRAMs led by less than 21 ps at FF (14.5 ps
at least) and the worst SRAM input hold was +15.3 ps at FF. In run r08
(release 1.0) it was +3.5 ps, with the same four short leads
(``runs/r10_release.rst``, section 3, and ``runs/r11_release.rst``,
section 3).
