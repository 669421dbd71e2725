.. ===========================================================================
.. r12_release.rst    Release 1.3 runs of rdo_top
.. ===========================================================================

===========================
Run r12: release 1.3 runs
===========================

Release 1.3 is a functional ECO on the release 1.2 layout (interface
datasheet, section 3.2: an uncodable AMVP candidate is excluded, no longer
skipped). ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit 1443282, whose ``rtl/`` is that of commit a14729b and whose ``flow/``
is that of commit 1d4063a apart from the new ``flow/eco_function.tcl``. It
rebuilt the base from synthesis to the GDS, built the ECO on it, signed off
the base and checked its SRAM clock window, signed off the ECO, and ran the
project's checks, the hand-off views with their checks and every check on
its bad input on the ECO layout. Make printed no error, so
the target ended with exit status 0, after 113 minutes (``real
113m4.447s``). The verdicts were::

    SIGNOFF PASS rdo_top: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS rdo_top_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The run renewed ``runs/signoff.csv``: the rows of ``rdo_top`` kept their
values, and those of ``rdo_top_eco`` are new. The release runs of both
configurations followed on the same checkout and build (section 7).

1. The base against release 1.2
===============================

The base rebuilt exactly. Its final DEF has the sha256 of run r11::

    75d08e5b1d0e714cfa2f2140348231765e6e40e65d61dc0303520963b5092d14  build/flow/6_final.def

A clean ``make signoff`` of commit cea6456 on the same machine (flow and RTL
of 1d4063a) had given the same file earlier in the session, with ``SIGNOFF
PASS rdo_top: 28 passed``. The sign-off figures of the base equal r11's in
every row of ``runs/signoff.csv`` (setup +41.9 ps and hold +7.4 ps, 65,328
synthesized cells, 80.42 mW). ``make check-sram-window`` on the base
printed ``sram window: PASS``.

2. The ECO against its plan
===========================

``doc/plan.rst``, section 11, planned the ECO from a trial on run r11's
database. The patch search (``build/eco/patch.txt``) printed::

    endpoints: 18474 in the new synthesis, 18474 in the layout; 5147 built differently from the base synthesis
    endpoints whose function changes (solver): 1
      u_cand_ingest.rec_skip$_SDFF_PP0_/D
    endpoints proved unchanged: 5146
    layout nets searched: 1823, in u_cand_ingest
    gates added: 1, 0.0875 um2
      eco_1 AND2x2_ASAP7_75t_L (A=u_cand_ingest._1639_, B=u_cand_ingest._1293_) -> eco_net1, ...
    pins moved: 1
      u_cand_ingest.rec_skip$_SDFF_PP0_/D: u_cand_ingest.rec_skip$_SDFF_PP0_/D from u_cand_ingest._1639_ to eco_net1
    gates removed: 0, 0.0000 um2
    solver calls: 5149, counterexample patterns: 1

and the ECO stage (``build/eco/flow/eco_route.log``)::

    ECO place        eco_1 at (6.048, 44.820) R0, 0.2 um from the mean of its pins, on 1 fill cells
    ECO              3 cells added, 1 removed, 0 moved, 3 nets to route: eco_net1 u_cand_ingest._1293_ u_cand_ingest._1639_
    Detailed route   call 1, 0 violations
    Routing          0 violations, 0 antenna nets, 0 wiring faults
    ECO              16 threshold swaps written to build/eco/flow/5_eco_swaps.txt

The stage's own count takes in the fill cells (one removed, two added
beside the gate); the sign-off frozen check does not count fill.

=======================  ============  ==================  =================  ======
Figure                   Plan          ECO stage           Sign-off frozen    Goal
=======================  ============  ==================  =================  ======
cells added              1             1 (and 2 fill)      1                  <= 2
cells removed            0             0 (and 1 fill)      0                  <= 0
cells resized            about 16      16 swaps            15                 \-
cells moved              0             0                   0                  <= 0
nets routed again        3             3                   4                  <= 6
=======================  ============  ==================  =================  ======

The frozen check counts 15 resized cells, since one of the 16 swaps is the
new gate itself. Its fourth rerouted net is ``net4514``, a neighbour whose
wires the router moved: a comparison of the NETS sections of the two final
DEFs finds changes in ``eco_net1``, ``net4514``, ``u_cand_ingest._1293_``
and ``u_cand_ingest._1639_`` alone. The frozen check's items were::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    clock_tree 0 changes, placement 0 changes

Sign-off's equivalence check proved the ECO netlist against the new
synthesis (``16856 of 16856 registers' next states proved equal to the
synthesised netlist``), and its RTL check against the patched RTL
(``14100 of 16856 registers' next states proved equal to the RTL``, the
rest on ``0 differences from the RTL in 64 random runs of 20000 cycles``).

3. The changed paths
====================

The worst setup and hold into ``u_cand_ingest.rec_skip$_SDFF_PP0_/D`` on
the flow's extraction, before the change (release 1.2 database) and after
it (final ECO database), in ps:

======  ======  ============  ============  ============  ===========
Mode    Corner  Setup before  Setup after   Hold before   Hold after
======  ======  ============  ============  ============  ===========
func    SS      72.6          15.6          99.3          148.3
func    FF      486.6         453.2         47.2          74.7
shift   SS      9072.6        9015.6        99.3          148.3
shift   FF      9486.6        9453.2        47.2          74.7
======  ======  ============  ============  ============  ===========

Both setup paths start at ``u_cand_ingest.port_data[33]$_DFFE_PP_/QN`` and
both hold paths at ``u_cand_ingest.left_bound[13]$_DFFE_PP_/QN``. Routed,
before the swaps, setup at SS was -35.7 ps; the 16 swaps, the first on
``u_cand_ingest._2726_`` (OA211, stage 57.2 ps) at -35.7 ps and the last on
``u_cand_ingest._2398_`` (XNOR2) at +14.8 ps, brought it to +15.6 ps. On
sign-off's parasitics the path is the block's worst at SS: ``setup/func/SS
0.023977 ns, u_cand_ingest.port_data[33]$_DFFE_PP_/QN to
u_cand_ingest.rec_skip$_SDFF_PP0_/D``.

4. Timing of the ECO layout
===========================

Sign-off's worst slacks, in ns:

======  ======  ========  ========  =============  ============
Mode    Corner  Setup     Hold      Output setup   Output hold
======  ======  ========  ========  =============  ============
func    SS      0.0240    0.0229    0.1212         0.1039
func    TT      0.1881    0.0137    0.2213         0.0711
func    FF      0.2645    0.0074    0.2775         0.0509
shift   SS      0.7879    0.0229    5.4062         0.1039
shift   TT      0.8536    0.0137    5.5750         0.0711
shift   FF      0.8898    0.0074    5.6700         0.0509
======  ======  ========  ========  =============  ============

Only func setup at SS moved (from 0.0419 ns in the base). Port skew is
10.4 ps at SS, no pin is over its slew or capacitance limit, IR drop is
VDD 1.894% and VSS 1.671% of 0.7 V, power 80.42 mW, hold cells 7,603
(4.10%) and SLVT cells 3,670 of 78,886 (4.65%, from 3,654).

5. Directed cases and mutants of the change
===========================================

``make eco-cases`` ran on this run's build after the run. It runs each of
the eleven cases of the group ``skip_rule`` alone (``+test=skip_rule
+case=NAME``) on the patched bench, against the release 1.2 RTL and final
netlist and against the patched RTL and the ECO netlist, the netlists with
the kit's cell models and without timing. A run passes on exit 0 with
``BENCH PASS`` and fails on a ``BENCH MISMATCH`` line; anything else is an
error::

    Case                       1.2 RTL      1.2 netlist  1.3 RTL      ECO netlist
    uncodable_among_codable    FAIL         FAIL         PASS         PASS
    uncodable_only             FAIL         FAIL         PASS         PASS
    uncodable_beside_range     FAIL         FAIL         PASS         PASS
    uncodable_outside          FAIL         FAIL         PASS         PASS
    uncodable_p1_on            FAIL         FAIL         PASS         PASS
    uncodable_p2_on            FAIL         FAIL         PASS         PASS
    uncodable_p3_on            FAIL         FAIL         PASS         PASS
    uncodable_p1_off           FAIL         FAIL         PASS         PASS
    uncodable_p2_off           FAIL         FAIL         PASS         PASS
    uncodable_p3_off           FAIL         FAIL         PASS         PASS
    uncodable_coarse_only      FAIL         FAIL         PASS         PASS
    eco cases: PASS, 11 cases fail on release 1.2 and pass on release 1.3

On release 1.2 a case that clears ``skipped`` fails on the decision, for
example (netlist, ``uncodable_p2_off``)::

    BENCH MISMATCH at 813.5 ns, cycle 813: CU uncodable_p2_off (tag 0x07, header in cycle 714, decision in cycle 813):
      got      cost 65442 bins 2 tag 0x07 index 3 kind 0 sel 0 none 0 skipped 1 conflict 0 framing 0 (0x20307040ffa2)
      expected cost 65442 bins 2 tag 0x07 index 3 kind 0 sel 0 none 0 skipped 0 conflict 0 framing 0 (0x00307040ffa2) with merge_en 1 amvr_en 1011 max_merge 6 lambda 0x0100

and ``uncodable_beside_range``, whose decision word is the same in both
releases, fails on ``SKIP_COUNT`` (RTL)::

    BENCH MISMATCH at 1033.6 ns, cycle 1034: counter 0x014 is 2, not 1
    case uncodable_beside_range: expected decision 0x200dd040ffa2, 1 skipped, SKIP_COUNT now 2

The same cases run in sign-off's bench at the end of ``+test=data_cases``
(bench 16 of 16 items, on RTL and on the netlists in gatesim, 24 of 24).
``make eco-mutants`` patches each of six mutants of the changed lines
(``tests/cases/eco_mutants/``) into a copy of the patched RTL and runs the
group; every one fails::

    mutant exclusion_and: killed, 20 mismatches
    mutant skip_any_excluded: killed, 2 mismatches
    mutant skip_inside: killed, 2 mismatches
    mutant uncodable_evaluated: killed, 20 mismatches
    mutant uncodable_half: killed, 9 mismatches
    mutant uncodable_one_predictor: killed, 2 mismatches
    eco mutants: PASS, 6 of 6 killed

Sign-off's own mutants of the ECO configuration: 27 of 30 caught (90%) and
17 of 20 control (85%); its six survivors lie in ``rdo_scheduler.sv``,
``rdo_lane.sv`` and ``rdo_cfg_cdc.sv``, none on a changed line.

6. Measurements on the release 1.2 layout
=========================================

``scripts/measure_release.tcl`` ran on this run's base with sign-off's
netlist and parasitics of ``build/signoff/rdo_top``. Its report equals that
of run r11 line for line, apart from the path of the database, so the
figures of ``runs/r11_release.rst``, section 11, and ``doc/plan.rst``,
section 6, stand for this run too. The report's summary lines::

    Class            Cells   Area um2     Share
    SRAM input        1033       77.1     14.9%
    scan input        3749      235.4     45.5%
    functional D      2696      196.8     38.1%
    output port          0        0.0      0.0%
    other                0        0.0      0.0%
    mixed              125        7.6      1.5%
    total             7603      517.0    100.0%
    
      mixed  functional D + scan input                       125 cells
    
    Hold cells: 7603, 517.0 of 12606.6 um2 of cells, 4.10% (cell rule on 6_final.odb)
    17 of 20 SRAMs in the window, worst input hold 12.4 ps at FF
    14 of 20 SRAMs have no lead in the window for +10 ps without hold cells; 919 hold cells (70.5 um2) reach their inputs
    Write 571.6 to 642.2 ps, read 431.9 to 708.5 ps over the 20 SRAMs

The window line is on sign-off's parasitics, where banks 8, 13 and 18 lie
under the 21 ps lead; the flow's final extraction, which the window check
of the stages and ``make check-sram-window`` judge, puts all 20 inside.
The whole report from the per-SRAM tables on is quoted in section 8.

7. Project checks, views and release runs
=========================================

On the ECO layout, with the ECO's sign-off run as ``SIGNOFF_RUN``, every
project check passed (``checks: all project checks passed``). Their main
lines::

    Annotation: 87059 of 87059 nets with two or more pins annotated, 291 drivers without a load left out
    u_plane_write.g_bank[8].u_bank.u_ram     fakeram_256x64        12.4      12.4  wd_in[19]
    sram hold: PASS at ff
    20 of 20 SRAMs in the window: lead at least 21.0 ps at FF over the earliest port register, at most 70.0 ps ahead of the latest flop at SS
    sram window: PASS
    ss hold     154 endpoints  worst slack     97.5 ps  earliest arrival  238.0 ps  failing 0  (chain 8 on apb_clk, 200 ps after its edge)
    ff hold     154 endpoints  worst slack    138.6 ps  earliest arrival  221.9 ps  failing 0  (chain 8 on apb_clk, 200 ps after its edge)
    Counts: 16856 flop clock pins and 16876 clock pins in all in sign-off's clock check, func mode
    ss     func   clk      all     16722    254.8    317.4    62.5  PASS
    PASS  hold         7603 cells, 517.0 of 12606.7 um2 of cells, 4.10%           under 10%
    PASS  slvt         3670 of 78886 cells, 4.65% (2.91% of area)                 at most 35%
    scan shift: PASS, 9 chains, 128 bits each after exactly the chain length
    reset X: PASS, 7 control outputs known from 50 ns to 2050 ns
    lane clock: PASS, 12 runs with the lane clock check

The six hand-off views of the ECO layout passed their checks
(``check-views: every view passed its check``), and every bad input failed
as it must (``check-bad: every check failed on its bad input, as it must``,
``views-bad: every view check failed on its bad input, as it must``),
among them the four new ones of this release: an SRAM input at +5.9 ps,
parasitics without every 100th net, a sign-off report with four more flop
clock pins, and a late ``apb_clk`` root for the chain 8 hold.

The release runs followed on the same checkout and build, with the renewed
``runs/signoff.csv``::

    signoff run signoff/rdo_top_eco.toml -j 4 --release --out build/signoff_release_eco
    SIGNOFF PASS rdo_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    real    36m24.731s

and then the base::

    signoff run signoff/rdo_top.toml -j 4 --release --out build/signoff_release
    SIGNOFF PASS rdo_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    real    38m3.281s

CI (``.ci/run`` on a clean clone of commit db7d18a, whose code is that of
commit 1443282, with an empty home folder) passed; the last lines of its
log were::

    eco mutants: PASS, 6 of 6 killed
    ci: all checks passed
    run: make ci took 639 s

8. Measurement report
=====================

The report of ``scripts/measure_release.tcl`` on this run's base, from its
SRAM sections to its last line::

    Path is the delay from the port register's clock pin to the SRAM input
    (clock to output, cells and wire), least over the inputs. Arrival is the
    least data arrival at the inputs less the late clock arrival at the
    earliest port register, the figure that the 21 ps bound of the window
    takes as 42 ps. Cells counts the hold cells on the shortest path, and the
    figures without hold cells drop the delay of the hold cells on each path.
    Hold cells counts the cells whose outputs reach the SRAM's inputs
    (section 1). Times in ps.

                                                          Without hold cells
    SRAM          Regs   Path at pin      Cells  Arrival     Path  Arrival  Hold cells
    original RAM    73   81.2 wd_in[33]       1     58.6     34.6     12.0     99
    bank[0]         74   86.2 addr_in[7]      1     63.4     43.0     21.9     74
    bank[1]         74   83.5 wd_in[51]       1     60.4     44.4     21.5     99
    bank[2]         74   73.0 addr_in[3]      1     50.2     45.4     22.6     74
    bank[3]         74   82.3 wd_in[8]        0     58.2     46.3     23.2     73
    bank[4]         74   66.9 wd_in[45]       0     49.8     49.1     33.1     27
    bank[5]         74   64.6 addr_in[2]      0     51.2     51.5     30.4     41
    bank[6]         74   75.0 we_in           0     57.5     55.5     34.0     54
    bank[7]         74   79.5 wd_in[12]       0     65.4     45.4     24.3     20
    bank[8]         74   68.4 wd_in[19]       0     52.7     68.4     52.7      0
    bank[9]         74   70.5 wd_in[63]       0     57.9     70.5     57.9      0
    bank[10]        74   73.2 ce_in           1     53.1     40.1     18.8     25
    bank[11]        74   87.4 wd_in[63]       1     65.8     35.2     15.2    119
    bank[12]        74   89.3 we_in           2     67.0     34.9     13.5     85
    bank[13]        74   74.8 wd_in[58]       0     51.7     44.1     22.7     68
    bank[14]        74   73.8 wd_in[50]       0     50.2     56.4     34.0     48
    bank[15]        74   76.1 wd_in[2]        0     52.8     53.2     29.9     42
    bank[16]        74   74.2 addr_in[7]      0     53.5     54.0     31.0     52
    bank[17]        74   70.1 wd_in[23]       0     47.2     70.1     47.2      1
    bank[18]        74   85.3 wd_in[35]       0     62.5     63.7     41.3     32

    Path 64.6 to 89.3 ps, arrival 47.2 to 67.0 ps over the 20 SRAMs

    3. SRAM clock lead and input hold at FF
    ---------------------------------------
    Lead is the late clock arrival at the earliest and the latest port register
    less that at the SRAM clock pin, as the flow's window takes it. Hold is the
    worst input hold slack in each mode. Need is the required time of the worst
    input less the SRAM clock arrival: hold time, uncertainty and pessimism
    credit. Ahead is the SRAM pin ahead of the latest flop at SS (section 4).
    Window is the window of the settings, lead at least 21.0 ps at FF and at
    most 70.0 ps ahead at SS, on these parasitics. Times in ps.

    SRAM           Clock Lead e Lead l   Func  Shift  Worst pin    Need  Ahead  Window
    original RAM   151.3   23.9   25.8   23.6   23.6  wd_in[33]    58.9   57.3  in
    bank[0]        152.9   24.6   27.0   29.1   29.1  wd_in[41]    58.9   56.9  in
    bank[1]        155.1   24.3   25.7   34.4   34.4  wd_in[51]    50.3   52.9  in
    bank[2]        153.1   28.1   30.3   19.4   19.4  addr_in[3]   58.9   53.4  in
    bank[3]        150.7   32.4   34.0   31.7   31.7  wd_in[8]     58.9   56.2  in
    bank[4]        152.1   21.5   32.2   16.4   16.4  wd_in[45]    54.9   49.1  in
    bank[5]        149.5   24.2   34.7   22.2   22.2  addr_in[2]   53.2   60.8  in
    bank[6]        152.2   23.6   32.1   24.5   24.5  we_in        58.9   54.9  in
    bank[7]        150.0   23.8   35.7   30.3   30.3  wd_in[12]    58.9   59.0  in
    bank[8]        155.1   18.6   29.4   12.4   12.4  wd_in[19]    58.9   45.3  OUTSIDE
    bank[9]        151.9   22.0   35.8   21.0   21.0  wd_in[63]    58.9   54.0  in
    bank[10]       150.8   24.5   32.5   18.7   18.7  wd_in[46]    58.9   57.7  in
    bank[11]       152.3   25.7   30.0   32.6   32.6  wd_in[63]    58.9   57.0  in
    bank[12]       155.1   23.8   26.4   31.9   31.9  wd_in[6]     58.9   52.3  in
    bank[13]       158.0   20.9   23.8   13.7   13.7  wd_in[58]    58.9   51.7  OUTSIDE
    bank[14]       155.5   23.0   26.1   14.3   14.3  wd_in[50]    58.9   54.9  in
    bank[15]       154.0   21.8   25.0   21.2   21.2  addr_in[7]   58.9   50.8  in
    bank[16]       154.3   23.6   27.2   18.2   18.2  addr_in[7]   58.9   52.2  in
    bank[17]       155.0   24.2   27.3   12.5   12.5  wd_in[23]    58.9   55.8  in
    bank[18]       158.4   20.1   23.4   23.7   23.7  wd_in[35]    58.9   43.7  OUTSIDE

    17 of 20 SRAMs in the window, worst input hold 12.4 ps at FF

    4. SRAM clock window for +10.0 ps of input hold without hold cells
    ------------------------------------------------------------------
    Bare is the least input hold slack at FF with the hold cells' delay taken
    out. Lead +10 is the lead at FF that gives +10.0 ps with bare paths. Ahead is
    the SRAM pin ahead of the latest flop (318.0 ps) at SS, and Ratio its
    insertion delay at SS over FF. Lead max is the lead at FF at which the pin
    would lie 70.0 ps ahead at SS. The window of the settings takes a lead of at
    least 21.0 ps at FF. Times in ps.

    SRAM           Lead e    Bare Lead +10   Ahead  Ratio Lead max  Window for +10   Hold cells
    original RAM     23.9   -22.9     56.9    57.3   1.72     31.3  empty                99
    bank[0]          24.6   -12.4     47.0    56.9   1.71     32.3  empty                74
    bank[1]          24.3    -4.5     38.8    52.9   1.71     34.3  empty                99
    bank[2]          28.1    -8.2     46.3    53.4   1.73     37.7  empty                74
    bank[3]          32.4    -3.3     45.7    56.2   1.74     40.4  empty                73
    bank[4]          21.5    -1.4     32.8    49.1   1.77     33.3  32.8 to 33.3         27
    bank[5]          24.2    -4.3     38.5    60.8   1.72     29.5  empty                41
    bank[6]          23.6     2.7     30.9    54.9   1.73     32.4  30.9 to 32.4         54
    bank[7]          23.8   -10.8     44.6    59.0   1.73     30.2  empty                20
    bank[8]          18.6    12.4     16.3    45.3   1.76     32.7  21.0 to 32.7          0
    bank[9]          22.0    21.0     11.0    54.0   1.74     31.2  21.0 to 31.2          0
    bank[10]         24.5   -15.7     50.2    57.7   1.73     31.6  empty                25
    bank[11]         25.7   -18.1     53.8    57.0   1.71     33.3  empty               119
    bank[12]         23.8   -21.6     55.4    52.3   1.71     34.1  empty                85
    bank[13]         20.9   -15.3     46.2    51.7   1.69     31.8  empty                68
    bank[14]         23.0    -2.0     35.0    54.9   1.69     31.9  empty                48
    bank[15]         21.8    -1.2     33.0    50.8   1.73     32.8  empty                42
    bank[16]         23.6    -4.3     37.9    52.2   1.72     34.0  empty                52
    bank[17]         24.2    12.5     21.7    55.8   1.69     32.6  21.7 to 32.6          1
    bank[18]         20.1     2.5     27.6    43.7   1.73     35.3  27.6 to 35.3         32

    14 of 20 SRAMs have no lead in the window for +10 ps without hold cells; 919 hold cells (70.5 um2) reach their inputs

    5. SRAM write and read path setup at SS, func mode
    --------------------------------------------------
    Write is the worst setup slack of the paths that end at the SRAM's inputs
    (data, address, enables), read that of the paths through its outputs.
    Slacks in ps, from the SS run.

    SRAM            Write at pin            Read  read endpoint
    original RAM    629.0 addr_in[0]       708.5  u_read_xbar.org_sample[1][8]$_DFF_P_/D
    bank[0]         614.2 wd_in[9]         451.2  g_lane[6].u_lane.plane_hold[25]$_DFF_P_/D
    bank[1]         616.7 wd_in[41]        458.1  g_lane[6].u_lane.plane_hold[25]$_DFF_P_/D
    bank[2]         596.3 wd_in[37]        462.6  g_lane[5].u_lane.plane_hold[29]$_DFF_P_/D
    bank[3]         596.8 wd_in[60]        465.9  g_lane[6].u_lane.plane_hold[20]$_DFF_P_/D
    bank[4]         641.7 wd_in[7]         465.9  g_lane[6].u_lane.plane_hold[25]$_DFF_P_/D
    bank[5]         588.0 addr_in[6]       477.3  g_lane[6].u_lane.plane_hold[25]$_DFF_P_/D
    bank[6]         604.8 wd_in[13]        494.8  g_lane[6].u_lane.plane_hold[48]$_DFF_P_/D
    bank[7]         580.3 addr_in[3]       504.3  g_lane[6].u_lane.plane_hold[48]$_DFF_P_/D
    bank[8]         602.1 wd_in[5]         443.6  g_lane[3].u_lane.plane_hold[31]$_DFF_P_/D
    bank[9]         603.2 wd_in[2]         445.8  g_lane[3].u_lane.plane_hold[9]$_DFF_P_/D
    bank[10]        642.2 addr_in[2]       431.9  g_lane[6].u_lane.plane_hold[35]$_DFF_P_/D
    bank[11]        590.8 wd_in[19]        466.6  g_lane[5].u_lane.plane_hold[35]$_DFF_P_/D
    bank[12]        587.0 wd_in[27]        466.4  g_lane[6].u_lane.plane_hold[29]$_DFF_P_/D
    bank[13]        580.3 addr_in[6]       470.8  g_lane[6].u_lane.plane_hold[35]$_DFF_P_/D
    bank[14]        599.5 wd_in[1]         482.9  g_lane[6].u_lane.plane_hold[35]$_DFF_P_/D
    bank[15]        582.5 wd_in[3]         472.0  g_lane[6].u_lane.plane_hold[35]$_DFF_P_/D
    bank[16]        591.3 wd_in[23]        467.4  g_lane[2].u_lane.plane_hold[1]$_DFF_P_/D
    bank[17]        571.6 addr_in[6]       463.3  g_lane[2].u_lane.plane_hold[1]$_DFF_P_/D
    bank[18]        580.3 wd_in[5]         447.4  g_lane[6].u_lane.plane_hold[5]$_DFF_P_/D

    Write 571.6 to 642.2 ps, read 431.9 to 708.5 ps over the 20 SRAMs

    measure: done
