.. ==========================================================================
.. 2026-12-25-top-place-4.rst    Top placement with the electrical limits met
.. ==========================================================================

===================================
Top placement 4, 25 December 2026
===================================

1 Run
=====

The top was rebuilt from its power grid checkpoint by ``make top-report
top-check`` (4 threads) from commit 9d12736, whose top RTL is that of
2026-12-25-top-place-3, with the flow and SDC changes of that record not yet
committed, on the views of 2026-12-25-bank-place-4. The top SDC now sets the
kit's 320 ps slew limit for the whole design. Figures are at the slow corner
in the ``func`` mode with ideal clocks. After edits to the scripts' comments
the run was repeated at 09:27 and gave the same figures.

2 Result
========

Every check of ``top-check`` passed, with no electrical violation left. The
worst slew into a bank pin other than a clock is 285.5 ps, against 2.4 ns in
run 3, and the worst scan enable slew is 146.0 ps over 6,503 pins. Only the
clocks and the six reserved request bits, which drive nothing, have no port
buffer. Setup closes by 3.4 ps on the path from ``axi_wready`` to the
eviction handshake register.

::

   [INFO RSZ-0034] Found 103 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 345 buffers in 103 nets.
   [INFO RSZ-0098] No setup violations found
   worst slack max 3.37

   Startpoint: axi_wready (input port clocked by clk)
   Endpoint: u_axi/evict_ready[1]_reg
                               3.4   slack (MET)

   electrical violations by kind: slew 0 capacitance 0 fanout 0
   ci checks passed in func mode
   8541 endpoints behind clock gates held open by scan_en, untimed by OpenSTA
   ci checks passed in shift mode
   floorplan check of stc_top: PASS (0 failures)

The figures before and after the fixes are given below.

========================= ================== ==================
Figure                    top-place-3        top-place-4
========================= ================== ==================
worst setup slack         +3.8 ps            +3.4 ps
total negative slack      0                  0
worst hold slack          +28.6 ps           +28.0 ps
slew violations           17                 0
capacitance violations    3                  0
worst bank input slew     2,370 ps           285.5 ps
instances                 35,076             35,683
standard-cell area        4,426.8 um2        4,517.0 um2
utilization               65.9%              66.0%
SLVT share                16.1%              15.7%
final overflow            0.0984             0.0999
========================= ================== ==================

3 What went unchecked
=====================

The 3.4 ps of setup slack is small against what the clock tree and routing
will change. The 8,541 shift-mode endpoints behind clock gates whose SE is
held at 1 are untimed by OpenSTA and passed by ``top-check``, and sign-off
times them. No fanout limit is set. Hold was not repaired and no clock tree
was built. The bank is timed by its model from a placed bank with a tree
built only for the model, and the SRAMs by their single typical view, so
these figures are estimates.
