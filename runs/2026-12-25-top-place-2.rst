.. ==========================================================================
.. 2026-12-25-top-place-2.rst    Top placement at -3,710 ps, scan paths
.. ==========================================================================

===================================
Top placement 2, 25 December 2026
===================================

1 Run
=====

The top was built through placement by ``make top-report top-check`` from
commit d69d49a with the flow and the bank RTL not yet committed, on the
views of bank placement 2026-12-25-bank-place-2. The bank's timing model now
keeps its scan arcs. Figures are at the slow corner in the ``func`` mode with
ideal clocks.

2 Result
========

Setup missed by 3,710 ps. All 40 of the worst endpoints are scan paths
through the banks, from ``scan_in[8]`` to ``scan_in[27]`` into the banks and
from the banks to ``scan_out[8]`` to ``scan_out[27]``. The top connected the
bank chains straight to its ports, so case analysis on ``test_mode`` removed
none of these paths, and the 4 ns scan budgets were timed against the 1 ns
clock and the 1 ns bound between clocks. The worst path reads as follows.

::

   Startpoint: u_bank0 (rising edge-triggered flip-flop clocked by ring_clk)
   Endpoint: scan_out[12] (output port clocked by clk)
      0.0    0.0 ^ u_bank0/ring_clk (stc_bank)
    260.5  260.5 v u_bank0/scan_out[4] (stc_bank)
    143.9  707.2 v output911/Y (BUFx6f_ASAP7_75t_SL)
   1000.0 1000.0   max_delay
   -4000.0 -3000.0   output external delay
          -3710.1   slack (VIOLATED)

Without the endpoints on scan ports, 547 endpoints failed by 193.0 ps at
worst and 34,510 ps in total. The worst of them was still the core reset
register to ``axi_awvalid``, as in 2026-12-25-top-place-1. Every placement
check passed. The electrical limits were reported but not judged: 4,958
pins were over their slew limit, 4,878 of them scan enable pins.

3 Fix
=====

The top RTL now gates each bank chain with ``test_mode`` at the top's ports
(commit 89377e9), so the functional and BIST modes hold these paths at a
constant. The same RTL change gave each unit its own reset register and put
slices on the fill and eviction links of banks 0 and 1, for the reset and
AXI paths. The figures before and after are given below.

========================= ================== ==================
Figure                    top-place-2        top-place-3
========================= ================== ==================
worst setup slack         -3,710.1 ps        +3.8 ps
total negative slack      -172,013.7 ps      0
worst hold slack          +30.5 ps           +28.6 ps
instances                 30,888             35,076
utilization               65.1%              65.9%
========================= ================== ==================

4 What went unchecked
=====================

Hold was not repaired, and no clock tree was built. Slew and capacitance
were not judged by ``top-check`` in this run.
