.. ==========================================================================
.. 2026-12-25-bank-route-9.rst   Bank with the routed slew ECO
.. ==========================================================================

========================================
Bank route 9, 25 December 2026
========================================

1 Run
=====

Bank route 8 failed sign-off on one item: 34 loads of one LVT buffer in the
miss unit, ``u_miss/place1650``, which drives 58 pins, reached 353 ps at FF
against 320 ps once routed and extracted. The ECO stage now repairs slew,
setup and hold on the extracted parasitics of the routed database, legalizes
only the new and resized cells, and routes again every net whose pins
changed or moved (``flow/eco_route.tcl``, review T7). The stages before the
ECO are unchanged.

The bank was built within ``make signoff`` on a clean clone of the
repository with 8 threads for the late stages. A trial of the same ECO on
the database of route 8, in a folder of its own, gave the same netlist and
reports.

::

   make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

2 Result
========

The ECO found 6 slew violations on the extracted wires and inserted one
buffer in each net. Detailed routing of the 12 changed nets ended with no
marker. The figures below are in ps where timing is meant, from the final
stage's report, against route 8.

::

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 12 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   electrical violations: slew 0 capacitance 0 fanout 0

============================ ============= =============
Figure                       Route 8       Route 9
============================ ============= =============
setup WNS, SS                +8.5          +8.5
setup TNS, SS                0             0
hold WNS, SS                 +31.5         +31.6
hold WNS, FF                 +8.8          +6.8
slew violations              34            0
router markers               0             0
instances (before fill)      33,168        33,174
standard-cell area           3,992.9 um2   3,993.8 um2
utilization (before fill)    53.1%         53.2%
SLVT share                   26.0%         26.0%
============================ ============= =============

Hold at FF fell by 2 ps, since the changed nets were routed again and their
neighbours moved with them.

3 Sign-off
==========

The sign-off run within ``make signoff`` passed every applicable check and
wrote its figures to ``runs/signoff.csv``. The static drop was 0.30% on VDD
and 0.26% on VSS, the power 53.72 mW on the virus run, and the DRC deck ran
on 36 of 154 windows with no judged marker. The run is described with the
top's in the record of run 2026-12-25-top-route-4.

::

   PASS  electrical   19 of 19 items passed, 108 s
   PASS  slack        54 of 54 items passed, 108 s
   PASS  clocks       24 of 24 items passed, 300 s
   SIGNOFF PASS stc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
