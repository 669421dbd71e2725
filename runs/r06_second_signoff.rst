.. ===========================================================================
.. r06_second_signoff.rst    Second whole sign-off run of rdo_top
.. ===========================================================================

==================================
Run r06: second whole sign-off run
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
b686797, with the fixes of runs r04 and r05 (structure allowances, signals on
M2 to M7, M8 and M9 at 10 um a net). It rebuilt every stage and ran the
whole sign-off in 47 minutes. The verdict was::

    SIGNOFF FAIL rdo_top (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Structure, DRC and IR now pass, and the record of figures was written to
``runs/signoff.csv``. The main figures are given below.

===================================  =================================
Figure                               Value
===================================  =================================
setup slack, func, SS                +26.0 ps
setup slack, shift, SS               +777.7 ps
hold slack, SS / FF                  +21.9 ps / +6.5 ps
IR drop VDD / VSS                    1.98% (13.8 mV) / 1.71% (12.0 mV)
power on the workload (TT)           85.0 mW, of which SRAMs 64.8 mW
DRC and router violations            0 and 0
clock skew, flops and SRAMs (SS)     76.2 ps (project clock report)
insertion delay (SS)                 313.2 ps
hold cells                           3.38% of cell area
SLVT                                 4.37% of cells
===================================  =================================

The one failing check is slew. Eighteen pins exceed the 320 ps limit at SS,
the worst 619 ps at ``rebuffer3/A``::

    rebuffer3/A      0.320000    0.618857   -0.298857 (VIOLATED)
    rebuffer157/A    0.320000    0.618513   -0.298513 (VIOLATED)
    rebuffer284/A    0.320000    0.374132   -0.054132 (VIOLATED)

Setup repair had inserted the delay cell ``HB1xp67`` as a rebuffer
(``rebuffer2``), and that weak cell drives nine buffers. In run r04 the same
tree met the limit (worst 236 ps), so the cell choice moves with the layout.
The fix is to keep delay cells out of setup repair, which is a flow change,
and to resize ``rebuffer2`` by ECO on this database. Neither was done in this
run, and the item is listed in ``signoff/pending``.

The skew of 76.2 ps over flops and SRAM clock pins at SS is within the 80 ps
limit but has only 3.8 ps to spare, against 10 ps in run r04.
