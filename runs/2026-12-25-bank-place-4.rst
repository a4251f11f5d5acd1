.. ==========================================================================
.. 2026-12-25-bank-place-4.rst   Bank placement with every port buffered
.. ==========================================================================

===================================
Bank placement 4, 25 December 2026
===================================

1 Run
=====

The bank was rebuilt from its power grid checkpoint by ``make bank-report
bank-check bank-abstract`` (4 threads) from commit 9d12736, with the flow
changes of 2026-12-25-top-place-3 not yet committed: the scan controls are
freed around ``buffer_ports`` and ``repair_design``, every tie load has its
own tie cell, the stitch adds its gate at the chain's input, and the repair
keeps a margin of 10%. The RTL is that of 2026-12-25-bank-place-3. Figures
are at the slow corner in the ``func`` mode with ideal clocks. After edits
to the scripts' comments the run was repeated at 09:24 and gave the same
placed database.

2 Result
========

Every check of ``bank-check`` passed. Every port but the two clocks has a
buffer, and the worst scan enable slew is 124.4 ps over 3,725 pins. The
worst path ends at the input FIFO's lookup pointer, as in runs 2 and 3, and
starts at the tag SRAM, as in run 2.

::

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 76 buffers in 7 nets.
   [INFO RSZ-0098] No setup violations found
   worst slack max 64.89

   electrical violations by kind: slew 0 capacitance 0 fanout 0
   ci checks passed in func mode
   4828 endpoints behind clock gates held open by scan_en, untimed by OpenSTA
   ci checks passed in shift mode
   floorplan check of stc_bank: PASS (0 failures)

The figures of the two runs with the fix are given below.

========================= ================== ==================
Figure                    bank-place-3       bank-place-4
========================= ================== ==================
worst setup slack         +36.6 ps           +64.9 ps
total negative slack      0                  0
worst hold slack          +37.4 ps           +37.4 ps
electrical violations     0                  0
worst scan enable slew    131.5 ps           124.4 ps
instances                 26,893             26,910
standard-cell area        3,453.6 um2        3,456.4 um2
utilization               52.0%              52.0%
SLVT share                32.3%              32.2%
final overflow            0.0984             0.0996
========================= ================== ==================

3 What went unchecked
=====================

The 4,828 shift-mode endpoints behind clock gates whose SE is held at 1 are
untimed by OpenSTA and passed by ``bank-check``, and sign-off times them.
No fanout limit is set. Hold was not repaired, no clock tree was built, and
the timing rests on the single typical view of the SRAMs, so every slack
here is an estimate.
