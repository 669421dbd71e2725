.. ===========================================================================
.. README.rst    Table of implementation runs of rdo_top
.. ===========================================================================

====================
rdo_top run records
====================

Each run that decided something has a record in this folder. The table gives
the furthest stage that each run reached and its main figures. Slack is the
worst at SS in the functional mode, in ps; hold is the worst over SS and FF.
Area is the standard-cell area of the stage's database, in um2.

======  ==========  ==========  =============  ========  =======  ========  ====  ======
Run     Commit      Stage       WNS            TNS       Hold     Overflow  DRC   Area
======  ==========  ==========  =============  ========  =======  ========  ====  ======
r01     5baefba     synthesis   -24 (est.)     \-        \-       \-        \-    10,153
r02     e1cca60     groute      -6.7 (ideal)   -10.2     +18.4    85        \-    10,153
r03     8e60598     route       +23.8          0         +5.5     0         0     12,466
r04     4c58b01     sign-off    +33.9          0         +5.6     0         1     12,466
r05     b686797     route, IR   +20.3          0         +7.4     0         0     \-
r06     b686797     sign-off    +26.0          0         +6.5     0         0     12,450
r07     1df6fdd     sign-off    +47.2          0         +5.7     0         0     12,567
                    (part)
r08     1f81167     sign-off    +44.8          0         +3.5     0         0     12,539
r09     1f81167     release     +44.8          0         +3.5     0         0     12,539
======  ==========  ==========  =============  ========  =======  ========  ====  ======

Run r01 synthesized the RTL at commit 5baefba with the flow's scripts of the
time, run r02 placed that netlist. Run r03 used the scripts of commit
8e60598 on the RTL of commit e23f809.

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

Run r07 ran the sign-off command's layout, logic and timing checks alone;
its figures are the command's. The message of commit e1c9123 quotes a
slack that no recorded run gave.
Run r05's slack and hold are the flow's timer's on the rebuilt layout. Run
r04's slack and hold are the sign-off command's, from extracted
parasitics; its DRC count is of the sign-off deck, beyond the markers that
stock blocks also have.
