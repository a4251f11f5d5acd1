.. ==========================================================================
.. 2026-12-25-top-place-1.rst    First top placement at -183.6 ps
.. ==========================================================================

===================================
Top placement 1, 25 December 2026
===================================

1 Run
=====

The first top placement was made by ``make top-report top-check`` from
commit 91f5f8a with the flow and the bank RTL not yet committed, on the bank
views of the placement then current. Figures are at the slow corner in the
``func`` mode with ideal clocks. The bank's timing model then carried the
case analysis of the bank's functional SDC.

2 Result
========

Setup missed by 183.6 ps, and every one of the 200 endpoints in the report
failed. The worst paths start at the core reset register and end at the AXI
valid outputs, or start at ``axi_wready`` and end at the 256 write data
registers. The reset net crosses the outline to the AXI unit and the ready
net fans out to 256 flip-flops, and either takes more than the 420 ps that
the AXI budget of 550 ps and the uncertainty leave. The summary and the
worst path read as follows.

::

   worst setup slack            -183.6 ps
   total negative slack         -29795.6 ps
   worst hold slack             28.3 ps

     2    6.2   48.2   65.8   65.8 ^ core_rst_n_reg/QN (SDFHx2_ASAP7_75t_SL)
    10   19.9   24.5   35.9  526.4 v place14268/Y (BUFx12f_ASAP7_75t_SL)
     1    5.3   20.3   32.1  603.1 v output582/Y (BUFx4_ASAP7_75t_SL)
                     -550.0  420.0   output external delay
                            -183.6   slack (VIOLATED)

The placement checks failed in the ``func`` mode, as below (one line of
each kind shown).

::

   FAIL check_setup in func, unconstrained endpoints: scan_out[8]
   FAIL check_setup in func, unconstrained endpoints: u_core_reset_sync.stage1_reg/D
   FAIL check_power_grid VDD: PSM-0025

3 Fix
=====

The bank chains' outputs were unconstrained because the bank's model had
lost its scan arcs to case analysis. The views are now written without the
SDC's case analysis, so that one model serves every mode of the top. Each
asynchronous reset input got an input delay on the clock of its
synchronizer and a 1 ns bound, and the top grid script was corrected. The
next run, 2026-12-25-top-place-2, passed every placement check. The reset
and ready paths to the AXI port were left to the top RTL.

The figures before and after are given below.

========================= ================== ==================
Figure                    top-place-1        top-place-2
========================= ================== ==================
worst setup slack         -183.6 ps          -3,710.1 ps
worst without scan paths  -183.6 ps          -193.0 ps
placement checks          failed             passed
========================= ================== ==================

4 What went unchecked
=====================

The global placement log of this run was overwritten, so its overflow is
not known. Hold was not repaired, and no clock tree was built.
