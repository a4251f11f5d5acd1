.. ==========================================================================
.. 2026-12-25-bank-route-1.rst   First clock tree and route of the bank
.. ==========================================================================

========================================
Bank clock tree and route 1, 25 December
========================================

1 Run
=====

The bank was taken from its placed database (run 2026-12-25-bank-place-4,
unchanged) through ``make bank-cts bank-route bank-final`` with 8 threads,
from commit 98c176a with the new stage scripts not yet committed. Both the
SS and the FF corner were loaded in every stage, with the single typical
view of the SRAMs at each. The ``func`` mode was used throughout.

The clock tree was built with the nine SRAM clock pins taken off the clock
net. Each was joined afterwards to the nearest leaf of the register tree,
5 to 26 um from its driver. Clock wires were estimated with M5's
resistance. The SDC was then read again with ``clock_tree_built`` set, so
that the port budgets count from the registers' mean clock arrival.

Three script faults stopped earlier attempts, and each was fixed before
this run. The tree builder found no layout for its dummy load cell
(``CTS-0118``), so dummy loads are left out. The detailed router refuses
layer options (``DRT-0509``) and takes the layers of
``set_routing_layers``. Fill of the LVT flavour alone left RVT gaps unfilled
(``DPL-0050``), so fill of all three flavours is offered.

2 Clock tree and repair
=======================

The tree has 604 buffers. Hold repair then inserted 5,071 buffers
(cell area 3,456 to 3,950 um2), almost all of them on scan inputs, whose
chains run flop to flop with no logic between. The repair keeps a hold
margin of 15 ps and a setup margin of 10 ps.

::

   [INFO RSZ-0046] Found 3194 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5071 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The warning comes from the pass with the scan controls freed. Its 31
endpoints are scan enable pins (worst -20.3 ps) whose paths start at the
``scan_en`` port, which every mode holds constant. The clock arrivals at
the registers and at the SRAMs were measured afterwards on the same
database, as the SDC's port budgets measure them. They are given below
(ps, placement estimate, after repair).

========= ======= ============ ========== ======== ========
Clock     Corner  Sinks        Earliest   Latest   Mean
========= ======= ============ ========== ======== ========
clk       SS      3,642 flops  269.2      329.2    288.0
clk       SS      9 SRAMs      321.7      334.4    327.9
clk       FF      3,642 flops  154.7      188.9    165.2
clk       FF      9 SRAMs      186.2      199.2    191.0
ring_clk  SS      62 flops     92.7       94.9     93.8
========= ======= ============ ========== ======== ========

``report_clock_skew`` gives 237 ps of setup skew on ``clk``, which is
measured to the clock pin of a clock gate (``u_f_gate``), not between
registers. Between registers the arrivals spread over 60 ps at SS.

3 Routing
=========

Global routing ended with no overflow after three extra iterations, with
M3 the fullest layer at 53.5%. Repair on global-route parasitics fixed 11
slew violations, one setup and 578 hold endpoints within the margin.
``check_antennas`` found no violation (the kit's LEF has no antenna
rules). Detailed routing took 20 min 35 s and stopped at its 64th
iteration with six markers.

::

   violations by iteration: 14289 2942 2550 126 16 6 6 ... 6
   violation type: Metal Spacing
     srcs: net:g_plane\[0\].u_sram.rdata\[0\] inst:g_plane\[1\].u_sram.u_macro
     bbox = (17.7760, 65.9040) - (17.8000, 65.9520) on Layer M4

All six are the same case. The plane SRAMs of each column abut with no
gap, and the pin ``rd_out[0]`` of each upper SRAM lies 0.048 um above its
bottom edge, so any wire on it breaks M4 spacing to the obstruction of the
SRAM below. The router cannot clear them. The fix belongs to the macro
placement, which must leave a gap between the stacked SRAMs.

4 Result
========

Timing after routing is taken from parasitics extracted by OpenRCX with the
kit's rules, read once for each corner. The figures are given below in ps.

=================== =========== =========== ===========
Figure              Tree        Global rt.  Extracted
=================== =========== =========== ===========
setup WNS, SS       +10.5       -12.0       +8.4
setup TNS, SS       0           -12.0       0
hold WNS, SS        +33.1       +17.3       +29.8
setup WNS, FF       +348.7      +333.9      +338.2
hold WNS, FF        +14.8       -3.1        +10.4
=================== =========== =========== ===========

The global-route column is before the repair at that stage. The worst
setup path runs from the tag SRAM's read data to the enable of the input
FIFO's clock gate. The extracted slews broke the library's 320 ps limit at
37 pins (worst 357.7 ps), in the pixel lanes' fan-out nets and on two scan
inputs, which the global-route estimate had passed with its 10% margin.
The next run therefore repairs with a margin of 20%.

============================ =================
Figure                       Value
============================ =================
instances (before fill)      33,195
standard-cell area           3,995.1 um2
utilization (before fill)    56.4%
SLVT share                   25.9%
wire length                  310,513 um
vias                         388,193
router markers               6 (Metal Spacing, M4)
============================ =================

5 What went unchecked
=====================

Only the ``func`` mode was timed; shift and BIST were not. The SRAMs have
a typical view only, so every figure that rests on them is an estimate.
The sign-off command was not run on this database.
