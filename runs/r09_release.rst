.. ===========================================================================
.. r09_release.rst    Release 1.0 run of rdo_top
.. ===========================================================================

=========================
Run r09: release 1.0 run
=========================

Release 1.0 of ``rdo_top`` is commit 1f81167. After ``make signoff
SIGNOFF_FLAGS=--record`` had built it from a clean checkout and signed it
off (run r08), ``signoff run signoff/rdo_top.toml --release`` ran on the same
checkout and build, with the ``runs/signoff.csv`` that run r08 had renewed
(committed in commit 710192f). A release runs every check and allows no
pending item. It took 48 minutes with four jobs, and its verdict was::

    SIGNOFF PASS rdo_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check, which run r08 could not make because it wrote the record,
passed here with all 18 figures within their tolerance of the record::

    PASS  record       18 of 18 items passed

Every other check gave the same result as in run r08. The notes of the run
are those listed as estimates and limits in ``doc/integration.rst``,
section 9: typical-only SRAM views, SRAMs as black boxes in the GDS, the DRC
deck on 100 of 496 windows, no device extraction in LVS, one set of RC rules
for both corners, and 2,751 of 52,153 compare points of the RTL check resting
on random cycles.

The hand-off views delivered with the release are those built from the
layout of run r08. Their checks pass, the shift-mode constraints with the
check of commit 462d34e (``r08_closing_signoff.rst``, section 4).
