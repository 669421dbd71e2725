.. ===========================================================================
.. README.rst    Table of implementation runs of rdo_top
.. ===========================================================================

====================
rdo_top run records
====================

Each run that decided something has a record in this folder. The table gives
the furthest stage that each run reached and its main figures. Slack is the
worst at SS in the functional mode, in ps, and hold is the worst over SS and
FF (SS alone for r02). TNS is 0 wherever the worst slack is positive or the
slack check passed. DRC counts the sign-off deck's markers beyond those that
stock blocks also have. Area is the standard-cell area in um2, of the
synthesized netlist for r01 and r02 and of the final database for the
others. A dash marks a figure that the stage does not have or a check that
did not run, and n.r. a figure that no record or kept report gives.

======  =======  ==========  ============  =====  =====  ========  ===  ======
Run     Commit   Stage       WNS           TNS    Hold   Overflow  DRC  Area
======  =======  ==========  ============  =====  =====  ========  ===  ======
r01     5baefba  synthesis   -24 (est.)    \-     \-     \-        \-   10,153
r02     e1cca60  groute      -6.7 (ideal)  -10.2  +18.4  85        \-   10,153
r03     8e60598  route       +23.8         0      +5.5   0         \-   n.r.
r04     4c58b01  sign-off    n.r. (pass)   0      n.r.   0         1    n.r.
r05     b686797  route, IR   +20.3         0      +7.4   0         \-   n.r.
r06     b686797  sign-off    +26.0         0      +6.5   0         0    12,450
r07     1df6fdd  sign-off    +47.2         0      +5.7   0         0    12,567
                 (part)
r08     1f81167  sign-off    +44.8         0      +3.5   0         0    12,539
r09     1f81167  release     +44.8         0      +3.5   0         0    12,539
r10     998909e  sign-off,   +32.9         0      +6.7   0         0    12,623
                 release
r11     1d4063a  sign-off,   +41.9         0      +7.4   0         0    12,607
                 release
r12     1443282  ECO,        +24.0         0      +7.4   0         0    12,607
                 sign-off,
                 release
r13     4b2d4a1  sign-off,   +41.7         0      +8.4   0         0    12,482
                 release
r14     048bbfb  sign-off,   +59.8         0      +2.1   0         0    12,245
                 release
r15     f02f70b  sign-off    +51.6         0      +6.2   0         0    12,492
r16     45194a1  sign-off    +48.4         0      +6.6   0         0    12,483
r17     f6a045f  sign-off    +51.6         0      +2.8   0         0    12,488
r18     e8828a6  sign-off    +40.1         0      +2.4   0         0    12,467
r19     e5fd9df  route       +40.7         0      +3.4   0         \-   \-
r20     86fa258  sign-off    +40.1         0      +2.4   0         0    12,467
r21     3ed60cc  sign-off    +49.9         0      +0.6   0         0    12,455
r22     db8ff8b  sign-off    +49.9         0      +2.8   0         0    12,463
======  =======  ==========  ============  =====  =====  ========  ===  ======

The figures come from the records and report lines below. Where a report was
not kept, the record's own table is the source.

* r01: slack from the record, section 3 (the synthesizer's estimate). Area
  from the floorplan log of run r02, which read this netlist:
  ``Cell area        10153.3 um2``.
* r02: the placement timing summary, ``worst slack max -6.7``,
  ``tns max -10.2`` and ``worst slack min 18.4``. Overflow from the record,
  section 3. Area as for r01.
* r03: the record, section 3 (the flow's timer, routed and extracted) and
  section 4 (overflow). Its partial sign-off did not run the DRC deck.
* r04: DRC from the record, section 1 (one ``V0.M1.AUX.3`` marker). The
  slack check passed, but no slack or hold of this layout was recorded.
  The +26.2 ps and +6.7 ps of the record, also quoted by commit e1c9123,
  are the flow's timer on the layout rebuilt with signals on M2 to M7.
* r05: the record, section 3 (the flow's timer). DRC did not run.
* r06: the record, and ``runs/signoff.csv`` as the run wrote it (commit
  f8e0c82): ``setup_slack_ns,0.025997``, ``hold_slack_ns,0.006535``,
  ``cell_area_um2,12450.5``.
* r07: the record, section 6, and the run's sign-off report:
  ``"setup_slack_ns": 0.047199``, ``"hold_slack_ns": 0.005725``,
  ``"cell_area_um2": 12566.66238``, ``"drc_violations": 0``.
* r08 and r09: ``runs/signoff.csv`` (commit 710192f),
  ``setup_slack_ns,0.044778``, ``hold_slack_ns,0.003529`` and
  ``cell_area_um2,12538.6``, and ``"drc_violations": 0`` in both runs'
  reports.
* r10: ``runs/signoff.csv`` as the run renewed it,
  ``setup_slack_ns,0.032931``, ``hold_slack_ns,0.006724`` and
  ``cell_area_um2,12623.2``, and ``"drc_violations": 0`` in its report.
* r11: ``runs/signoff.csv`` as the run renewed it,
  ``rdo_top,setup_slack_ns,0.041892``, ``rdo_top,hold_slack_ns,0.007355``
  and ``rdo_top,cell_area_um2,12606.6``, and ``"drc_violations": 0`` in its
  report.
* r12: ``runs/signoff.csv`` as the run renewed it, the ECO layout's rows
  ``rdo_top_eco,setup_slack_ns,0.023977``,
  ``rdo_top_eco,hold_slack_ns,0.007355`` and
  ``rdo_top_eco,cell_area_um2,12606.7``, and ``"drc_violations": 0`` in its
  report. The base's rows kept r11's values. The ECO stage routed three
  nets on the routed base (``Routing 0 violations``) and ran no global
  route from scratch, so the overflow column repeats the base's. The ECO
  configuration ``signoff/rdo_top_eco.toml`` was removed after release 1.3,
  and its rows stay in ``runs/signoff.csv`` as run r12 wrote them, read by
  no configuration of later commits.
* r13: ``runs/signoff.csv`` as the run renewed it,
  ``rdo_top,setup_slack_ns,0.0417``, ``rdo_top,hold_slack_ns,0.008373``
  and ``rdo_top,cell_area_um2,12482``, and ``"drc_violations": 0`` in its
  report.
* r14: ``runs/signoff.csv`` as the run renewed it (commit 60f3c7d),
  ``rdo_top,setup_slack_ns,0.059759``, ``rdo_top,hold_slack_ns,0.002052``
  and ``rdo_top,cell_area_um2,12245.3``, and ``"drc_violations": 0`` in
  its report.
* r15: ``runs/signoff.csv`` as the run renewed it (commit f99db05),
  ``rdo_top,setup_slack_ns,0.051578``, ``rdo_top,hold_slack_ns,0.00621``
  and ``rdo_top,cell_area_um2,12492.5``, and DRC 0 from the record,
  section 1. Its sign-off ended ``SIGNOFF OPEN`` on the power goal, and no
  release run was made.
* r16: its ``report.json``, ``setup_slack_ns`` 0.048429, ``hold_slack_ns``
  0.006565, ``cell_area_um2`` 12482.8 and ``drc_violations`` 0
  (``r16_release.rst``, section 2). Its sign-off failed crossings and a
  stale pending row; it did not renew ``runs/signoff.csv``.
* r17: ``runs/signoff.csv`` as the run renewed it (commit 730c0cd),
  ``rdo_top,setup_slack_ns,0.051606``, ``rdo_top,hold_slack_ns,0.002786``
  and ``rdo_top,cell_area_um2,12487.6``, and DRC 0 (``r16_release.rst``,
  section 3). Its first attempt (commit e8b8d9c) stopped at the clock-tree
  stage with one track over capacity after repair and one SRAM outside its
  window.
* r18: its ``report.json``, ``setup_slack_ns`` 0.040065, ``hold_slack_ns``
  0.002445, ``cell_area_um2`` 12466.6 and ``drc_violations`` 0
  (``r18_release.rst``, section 3). It did not renew ``runs/signoff.csv``
  in the repository.
* r19: the routing stage's log on its extraction, ``func_ss setup 40.7``
  and ``func_ff hold 3.4``, before it stopped on a skew of 71.1 ps at SS
  across flops and SRAM pins (``r18_release.rst``, section 2, try B7).
* r20: its ``report.json``, equal to run r18's in every figure but the RTL
  simulation's run time (``r18_release.rst``, section 7).
* r21: its ``report.json``, ``setup_slack_ns`` 0.049925, ``hold_slack_ns``
  0.000645 (the goal failed), ``cell_area_um2`` 12454.5 and
  ``drc_violations`` 0 (``r21_release.rst``, section 4). It wrote its
  figures into the clone's ``runs/signoff.csv``, which was not committed.
* r22: its ``report.json`` and ``runs/signoff.csv`` as the run renewed it,
  ``rdo_top,setup_slack_ns,0.049925``, ``rdo_top,hold_slack_ns,0.002773``
  and ``rdo_top,cell_area_um2,12462.8`` (``r21_release.rst``, section 5).
* Overflow of r04, r06 to r11 and r13 to r22: since commit 8e60598 the route stage
  stops on any overflow before detailed routing, as run r08's log shows:
  ``Overflow         0 tracks over capacity before detailed routing``.

The releases, their commits and the runs that signed them off are listed
below.

=======  =======  ===========  =================================================
Release  Commit   Runs         Note
=======  =======  ===========  =================================================
1.0      1f81167  r08, r09     Run r08's ``make signoff`` ended with exit
                               status 2 in the check of the stand-alone shift
                               constraints, mended afterwards in commit
                               462d34e.
1.1      998909e  r10          ``make signoff`` with exit status 0 and its
                               release run.
1.2      1d4063a  r11          ``make signoff`` with exit status 0, the bad
                               inputs included, and its release run.
1.3      1443282  r12          Functional ECO on the release 1.2 layout, with
                               the sign-off of base and ECO and the release
                               runs of both. The change was folded into the
                               RTL afterwards, and release 1.3 is rebuilt from
                               its own commit.
1.4      048bbfb  r13, r14     Rebuilt from the RTL with the release 1.3
                               change, the SRAM schedule closed in the
                               clock-tree stage and scan chains ordered along
                               the tree. Run r13 (commit 4b2d4a1) missed the
                               workload power goal; run r14, with hold
                               repair aimed at its margins, passed sign-off
                               and the release run.
=======  =======  ===========  =================================================

Run r01 synthesized the RTL at commit 5baefba with the flow's scripts of the
time, run r02 placed that netlist. Run r03 used the scripts of commit
8e60598 on the RTL of commit e23f809. Run r07 ran the sign-off command's
layout, logic and timing checks alone, on a layout built from the scripts of
commit 1df6fdd.

The records are:

* ``r01_first_synthesis.rst``: cell count against the planned size, and the
  lane count.
* ``r02_first_placement.rst``: outline, placed timing and the first global
  route's overflow and track counts.
* ``r03_clock_tree_and_route.rst``: the overflow's cause and fix, the clock
  tree with the SRAM clock schedule, timing by stage and detailed routing.
* ``r04_first_signoff.rst``: the first whole sign-off run, its four failing
  checks and the IR drop.
* ``r05_grid_rework.rst``: where the IR drop builds up, the M8 and M9
  rework, and the power and IR checks on the rebuilt layout.
* ``r06_second_signoff.rst``: the second whole sign-off run, which fails
  only on slew.
* ``r07_flow_closure.rst``: the causes and fixes of the slew failure and
  the thin skew margin, three forms of the scan enable constraints, the
  first run of the ECO stage's repair branch and the IR drop with a
  coarser feed.
* ``r08_closing_signoff.rst``: the closing whole sign-off run, SIGNOFF
  PASS, with the project checks and the hand-off views; ``signoff.csv``
  holds its recorded figures.
* ``r09_release.rst``: the release 1.0 run on the build of run r08, which
  passes the release bars.
* ``r10_release.rst``: the release 1.1 runs, a whole ``make signoff`` that
  ends with exit status 0 and the release run on its build, with the shift
  constraints, SRAM input hold and port budgets compared with run r08;
  ``signoff.csv`` holds its recorded figures.
* ``r11_release.rst``: the release 1.2 runs, with the SRAM clock window
  derived again, the schedule on global routes and its trim in the ECO
  stage, the SRAM input hold check and the checks that can no longer pass
  silently; ``signoff.csv`` holds its recorded figures.
* ``r12_release.rst``: the release 1.3 runs, the base rebuilt exactly and
  the functional ECO on it with its sign-off, directed cases and mutants,
  the open findings of the flow, and corrections.
* ``r13_release.rst``: the release 1.4 runs, the targets against release
  1.3, hold cells by class and cause, the SRAM window on sign-off's
  parasitics, the scan order and its wire, and the trials that did not
  serve.
* ``r14_release.rst``: the closing runs of release 1.4, the power traced to
  hold repair and the port buffers, the trials of the fix, and the targets,
  hold cells, SRAM window and scan wire against release 1.3.
* ``r15_release.rst``: the closing run of release 1.5, with spare cells,
  the clock tree held and hold margins by endpoint class; power and hold
  cell area open, the checks corrected on its build, and the trials.
* ``r16_release.rst``: the layouts of the RTL with half-way rounding toward
  zero and one ``rst_n`` synchronizer: run r16 on the first reset mend,
  whose crossings check failed, run r17 on the current RTL, signed off
  with bank 14 outside its SRAM clock window by 0.2 ps, and the attempts
  between.
* ``r18_release.rst``: the SRAM clock schedule on estimates from the
  extraction rules, the long-way feeder and the guards: run r18, its
  trials with sign-off's parasitics, run r19 on the flow of the trials, and
  run r20, which rebuilt run r18's layout from an empty folder.
* ``r21_release.rst``: the SRAM clock schedule judged on a whole global
  route and its guards, trials B8 to B11 with sign-off's parasitics, run
  r21, whose hold goal failed at a register that captures across a clock
  gate, and run r22 with that end repaired by the ECO stage.
