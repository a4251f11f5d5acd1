.. ==========================================================================
.. 2026-12-25-bank-route-2.rst   Bank route with a wider slew margin
.. ==========================================================================

========================================
Bank route 2, 25 December 2026
========================================

1 Run
=====

The bank was routed again by ``make bank-final`` with 8 threads from the
clock tree database of run 2026-12-25-bank-route-1, which was up to date
and not rebuilt. The only change is the margin of ``repair_design`` on
global-route parasitics, raised from 10% to 20% for slew and capacitance,
because the extracted slews of run 1 broke the library's 320 ps limit at 37
pins. Modes, corners and views are those of run 1.

2 Result
========

Global routing gave the same congestion as in run 1, with no overflow.
The wider margin made the repair find 66 nets instead of 11.

::

   [INFO RSZ-0034] Found 66 slew violations.
   [INFO RSZ-0038] Inserted 116 buffers in 60 nets.
   [INFO RSZ-0032] Inserted 13 hold buffers.

Detailed routing took 21 min 14 s and again stopped at its 64th iteration
with the six M4 spacing markers at the abutted plane SRAMs described in
run 1. With extracted parasitics no pin breaks a slew, capacitance or
fanout limit. The figures of both runs are given below, in ps where timing
is meant.

============================ ============= =============
Figure                       Route 1       Route 2
============================ ============= =============
setup WNS, SS                +8.4          +5.3
setup TNS, SS                0             0
hold WNS, SS                 +29.8         +29.5
setup WNS, FF                +338.2        +321.0
hold WNS, FF                 +10.4         +11.2
slew violations              37            0
router markers               6             6
instances (before fill)      33,195        33,310
standard-cell area           3,995.1 um2   4,008.6 um2
utilization (before fill)    56.4%         56.5%
SLVT share                   25.9%         25.8%
wire length                  310,510 um    310,511 um
vias                         388,193       389,632
============================ ============= =============

The worst setup path still runs from the tag SRAM's read data to the enable
of the input FIFO's clock gate. The worst hold path at FF ends on a stage C
line register.

The clock arrivals with extracted parasitics are given below (ps). The
SRAMs are clocked 36 ps (SS) and 22 ps (FF) after the registers' mean.

========= ======= ============ ========== ======== ======== ========
Clock     Corner  Sinks        Earliest   Latest   Mean     Spread
========= ======= ============ ========== ======== ======== ========
clk       SS      3,642 flops  281.4      345.9    306.7    64.6
clk       SS      9 SRAMs      336.1      350.6    342.9    14.5
clk       FF      3,642 flops  161.3      198.3    176.4    37.0
clk       FF      9 SRAMs      194.6      205.9    198.7    11.3
ring_clk  SS      62 flops     95.6       97.9     96.7     2.3
ring_clk  FF      62 flops     53.2       54.9     54.2     1.7
========= ======= ============ ========== ======== ======== ========

The final database ``10_final.odb``, its DEF and a GDS streamed by KLayout
with the platform's layer map were written, and ``6_final.odb`` and
``6_final.gds`` link to them for sign-off. The SRAMs have no layout and
stay empty cells in the GDS.

3 What failed or went unchecked
===============================

The six router markers remain, and the routing check of sign-off will fail
on them until the macro placement leaves a gap between the stacked plane
SRAMs. Only the ``func`` mode was timed; shift and BIST were not. The
SRAMs have a typical view only, so every figure that rests on them is an
estimate. The sign-off command was not run on this database, and the GDS
was not run through the KLayout deck.
