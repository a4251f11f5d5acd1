.. ==========================================================================
.. 2026-12-25-bank-place-3.rst   Bank placement with the scan controls repaired
.. ==========================================================================

===================================
Bank placement 3, 25 December 2026
===================================

1 Cause and fix
===============

Every mode's SDC holds ``scan_en`` and ``test_mode`` by case analysis, and
``repair_design`` leaves a held net alone, so in 2026-12-25-bank-place-2 the
3,469 scan enable pins of the flip-flops and clock gates hung on one port
buffer, with slews up to 27.7 ns. Timing repair in the ``func`` mode still needs the case
analysis, because with ``test_mode`` free the 4 ns scan budgets are timed
against the 1 ns clock. The placement script therefore lifts the case
analysis on both ports around ``repair_design`` only, and sets it again
before timing repair. The report stage counts the electrical violations of
each kind with both ports free, and ``bank-check`` fails on any of them.

2 Run
=====

The bank was rebuilt by ``make bank-report bank-check bank-abstract`` from
commit 402eb56 with the fix not yet committed. Its RTL drives the eviction
bus from flip-flops (256 more than in run 2) and writes the fill tag word at
fixed bit positions, as committed next in 172cd26. To separate the fix from
the RTL, the same database at its power grid stage was also placed by the
script as it stood before the fix (run 2026-12-25-bank-place-3-base, in a
scratch folder). The repair log of this run reads as follows.

::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 61 buffers in 2 nets.
   [INFO RSZ-0098] No setup violations found
   worst slack max 36.59

   electrical violations by kind: slew 0 capacitance 0 fanout 0
   ci checks passed in func mode

3 Before and after
==================

The table gives the three runs. The fix costs 61 buffers and 25 um2 and
leaves setup and hold as they were. The drop from run 2 comes with the
new RTL, since the base run on the same netlist gives the same slack.

========================= ============== =================== ==============
Figure                    bank-place-2   bank-place-3-base   bank-place-3
========================= ============== =================== ==============
worst setup slack         +69.4 ps       +36.5 ps            +36.6 ps
total negative slack      0              0                   0
worst hold slack          +37.8 ps       +37.4 ps            +37.4 ps
slew violations           3,470          3,726               0
capacitance violations    1              1                   0
worst scan enable slew    27,663 ps      not measured        131.5 ps
instances                 26,703         26,833              26,893
standard-cell area        3,336.1 um2    3,428.7 um2         3,453.6 um2
utilization               52.0%          51.8%               52.0%
SLVT share                30.9%          32.3%               32.3%
========================= ============== =================== ==============

4 What failed or went unchecked
===============================

This form of the fix passed at the bank and failed at the top
(2026-12-25-top-place-3). In the shift mode 4,828 endpoints behind clock
gates whose SE is held at 1 are untimed by OpenSTA, and ``bank-check``
counts and passes them as before, since sign-off times them. Neither
Liberty nor the SDC sets a fanout limit. Hold was not repaired, and no
clock tree was built.
