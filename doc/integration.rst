.. ==========================================================================
.. integration.rst    Segamat-STC chip integration notes
.. ==========================================================================

===============================
Segamat-STC integration notes
===============================

1 Design
========

Segamat-STC is the stencil bit-plane cache of one render-backend slice, and
the GPU carries sixteen of them. Each is one hardened top level,
``stc_top``, 1,046.52 um by 174.42 um in ASAP7, which is 6.00:1. It holds
four placed copies of the bank partition ``stc_bank`` and the two SRAMs of
the uniform-tile table. Its height is set by the table SRAMs, which stand
upright, and its length by the aspect ratio, with the depth unit abutting
the north edge and the color blender the south edge. Ports and registers are
given in the Segamat-STC interface description, and the design in the
Segamat-STC specification.

The outline, placements and pin places below are those of the floorplan,
macro and pin stages of the top of commit cd98521, with 48 scan chains, on
the bank of run 2026-12-26-closure; the later changes to those stages
(commits 52e1b55 and 1466cb6) keep rows open in the channels beside the
banks' ``ring_clk`` pins and move no pin or macro. The top of this RTL was
routed in run 2026-12-26-closure-3, and both levels passed their sign-off
runs in run 2026-12-27-closure-7 and their sign-off and release runs, with
the same figures, in run 2026-12-28-release-1 (release 1.0, commit
7994cf1); the figures that only the routed top gives are of those runs
where no other is named.

2 Outline and pins
==================

2.1 Outline
-----------

The core lies 1.08 um inside the die on every side and is 1,044.36 um by
172.26 um. Its regions are listed below from west to east, with the widths
of report ``floorplan.txt`` of the floorplan stage.

============= ============ ===================================================
Region        Width (um)   Contents
============= ============ ===================================================
west end      46.44        ingress, crossbar, reorder buffers, command
                           sequencer and ring node 0
banks         4 x 214.92   ``u_bank0`` to ``u_bank3``, with the spine of link
                           registers above them
channels      4 x 10.8     between the banks and east of bank 3
east end      95.04        the AXI column (28.78 um), the west table SRAM,
                           the table logic in a 10.8 um gap, the east table
                           SRAM, 2 um keep-outs and a 10.8 um channel to the
                           east edge for the AXI wires
============= ============ ===================================================

The partitions and the table SRAMs are placed as below, with the origin at
the south-west corner of the die, as read from the placed database.

=================== ================ ============ =============== ==========
Instance            Origin (um)      Orientation  Size (um)       Ring node
=================== ================ ============ =============== ==========
``u_bank0``         47.52, 1.10      R0           214.92 x 92.88  1
``u_bank1``         273.26, 1.10     R0           214.92 x 92.88  2
``u_bank2``         498.96, 1.10     R0           214.92 x 92.88  3
``u_bank3``         724.70, 1.10     R0           214.92 x 92.88  4
west table SRAM     981.18, 1.10     MY           20.33 x 166.60
east table SRAM     1,012.31, 1.10   R0           20.33 x 166.60
=================== ================ ============ =============== ==========

The banks stand in a row on the south edge, 10.82 um apart, and the spine
above them is 79.4 um high. The table SRAMs stand on the south edge at the
east end, their pin edges facing the table logic between them. The top
routes signals on M1 to M7 and the banks on M1 to M6. M8 and M9 carry only
power over the whole outline.

2.2 Pins
--------

The pins are listed below by edge, as placed by the pin stage. Places are in
um along the edge from the south-west corner, as y on the west and east
edges and as x on the north and south edges. West and east pins are on M4,
north and south pins on M5.

====== ================================================= ===== =============== =====
Edge   Pins                                              Count Place (um)      Layer
====== ================================================= ===== =============== =====
west   ``scan_en``, ``test_mode``, ``scan_in[47:0]``     50    2.0 to 34.5     M4
west   ``rst_n``, ``ring_rst_n``, ``ring_clk``           3     35.1 to 36.5    M4
west   ``ring_in_valid``, ``ring_in_data[7:0]``          9     37.2 to 42.4    M4
west   ``req0_*``                                        98    43.1 to 107.4   M4
west   ``req1_*``                                        98    108.1 to 172.4  M4
south  ``rsp0_*``                                        26    2.0 to 23.8     M5
south  ``rsp1_*``                                        26    24.7 to 46.5    M5
north  ``clk``                                           1     523.3           M5
north  ``dep_req_*``, ``dep_rsp_*``                      23    983.2 to        M5
                                                                1,030.6
east   ``axi_aw*``                                       36    2.0 to 11.2     M4
east   ``axi_w*``                                        259   11.4 to 78.8    M4
east   ``axi_b*``                                        4     79.1 to 79.9    M4
east   ``axi_ar*``                                       36    80.2 to 89.3    M4
east   ``axi_r*``                                        261   89.5 to 157.5   M4
east   ``ring_out_valid``, ``ring_out_data[7:0]``        9     157.7 to 159.9  M4
east   ``scan_out[47:0]``                                48    160.1 to 172.4  M4
====== ================================================= ===== =============== =====

Requests therefore enter on the west edge, pass masks leave on the south edge
under the west end, the depth port sits on the north edge above the table,
and the AXI port, the ring output and the scan outputs leave on the east
edge. The depth pins of requests and answers are interleaved over their
range. The pin stage places 987 pins in all.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` runs at 1.0 GHz, and at 100 MHz while scan shifts. ``ring_clk`` runs
at 100 MHz in every mode and is asynchronous to ``clk``. ``clk`` enters at
the centre of the north edge, where the top's register tree and the trunk
to the banks' ``clk`` pins begin, and ``ring_clk`` enters on the west edge
beside the ring input. The top's trees hold the transition at each bank's
``clk`` and ``ring_clk`` pins within 60 ps, the edge at which the bank's
timing model is written (Segamat-STC specification, section 2.5). Both
clocks are timed with 30 ps of setup and 8 ps of hold uncertainty and 5%
on-chip variation.

The insertion delays below are those of the final routed top of run
2026-12-27-closure-7, with the banks in place, from the clock port to the
clock pins, on the extracted wires of its final stage
(``reports/final_arrivals.txt``). The port budgets of section 4 count from
the mean arrival at the registers, so a level above aligns its own clock to
that arrival. The bank pins see ``clk`` early by the bank's own insertion
delay, which its timing model carries (section 9). The registers spread
over 172.8 ps at SS. Besides the leaf balance, the routed ECOs move some
away from the mean for setup: delay buffers in front of eight clock gates
(run 2026-12-27-closure-5) and four registers moved to earlier points of
their branches (run 2026-12-27-closure-6). The registers on port paths
are held closer: in the top's sign-off run of run 2026-12-27-closure-7
they lie within 39.5 ps of the mean at SS, 31.7 ps at TT and 27.9 ps at
FF, against the 50 ps that the sign-off allows, after a clock edit that
moved 26 groups of them (run 2026-12-27-closure-7).

========================================= ================= =================
Clock and sinks                           SS (ps)           FF (ps)
========================================= ================= =================
``clk``, mean at the 12,026 registers     680.2             430.8
``clk``, earliest and latest register     630.5 and 803.3   395.6 and 500.5
``clk``, the two table SRAMs              638.0 and 659.1   409.5 and 424.2
``clk``, the four bank pins               248.9 to 345.5    161.7 to 208.5
``ring_clk``, mean at the 125 registers   677.7             405.4
========================================= ================= =================

3.2 Resets
----------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low,
enter on the west edge, and may be asserted and released at any time,
because each is synchronized inside. The delay from each pin to its
synchronizer is bounded to 1 ns. The core enters and leaves reset up to 5
``clk`` cycles after ``rst_n`` changes, two synchronizer stages and two
distribution stages after the capture, and the ring up to 4 ``ring_clk``
cycles after ``ring_rst_n`` changes.

The L2 port is reset with the core. ``rst_n`` is the reset of the AXI link,
and the L2 side of the link must be reset by the same ``rst_n``, not by a
reset of its own. A core reset abandons every burst in progress on both
sides. The design's AXI valid and ready outputs reach their reset values
within 5 ``clk`` cycles after ``rst_n`` falls, while the L2 is still in
reset, and every output of the port is driven straight from a flip-flop.

The minimum lengths are derived in the Segamat-STC specification, section
3.5, and are listed below. The L2's own minimum reset length applies to
``rst_n`` as well.

================ ================================= ==========================
Reset            Minimum length                    Set by
================ ================================= ==========================
``rst_n``        5 ``clk`` cycles, 5 ns at 1.0 GHz the L2 side, still in reset
                 and 50 ns at 100 MHz              when the AXI port registers
                                                   clear
``ring_rst_n``   8 ``ring_clk`` cycles, 80 ns      the ring registers and the
                                                   core's ring reset flag
================ ================================= ==========================

The request and depth ports open no later than 2,080 ``clk`` cycles after
``rst_n`` rises, once the tag and table sweeps have ended, which
``STATUS.open`` shows. A ``COMMAND`` write that node 0 stores 6 ``clk``
cycles and 3 ``ring_clk`` cycles (36 ns with ``clk`` at 1.0 GHz) or more
after ``rst_n`` rises is a new command and runs after the sweeps. The ring
takes every byte from the fifth ``ring_clk`` cycle after ``ring_rst_n``
rises. A ring reset alone leaves traffic and the core's configuration copy
untouched.

4 Port budgets
==============

Each interface's budget below is the time that the logic outside the port
may take of the cycle, for inputs and outputs alike, counted from the mean
clock arrival at the port registers (section 3.1). Every input is timed
behind a ``BUFx4_ASAP7_75t_R`` and every output with a 5 fF load. The
minimum delay outside every port is 0, so hold is checked with no delay
outside. Three modes are signed off, with the values below held by case
analysis.

========= =========== =========== ============= =====================================
Mode      ``clk``     ``scan_en`` ``test_mode`` Also held
========= =========== =========== ============= =====================================
``func``  1.0 GHz     0           0
``shift`` 100 MHz     1           1
``bist``  1.0 GHz     0           0             the BIST select register, so that
                                                every SRAM is timed from its engine
========= =========== =========== ============= =====================================

The budgets of the three modes are listed below.

============ ====================================== ======== ======== ========
Clock        Ports                                  ``func`` ``bist`` ``shift``
============ ====================================== ======== ======== ========
``clk``      ``req*``                               450 ps   450 ps   4 ns
``clk``      ``rsp*``                               400 ps   400 ps   4 ns
``clk``      ``dep_*``                              400 ps   400 ps   4 ns
``clk``      ``axi_*``                              550 ps   550 ps   4 ns
``ring_clk`` ``ring_in_*``, ``ring_out_*``          4 ns     4 ns     4 ns
``clk``      ``scan_en``, ``test_mode``, and        4 ns     4 ns     4 ns
             ``scan_in`` and ``scan_out`` of every
             chain but the five below
``ring_clk`` ``scan_in`` and ``scan_out`` of chains 4 ns     4 ns     4 ns
             11, 20, 29, 38 and 47
============ ====================================== ======== ======== ========

In ``func`` and ``bist`` the scan paths are removed, since ``test_mode`` at 0
gates both ends of every chain. Crossings between ``clk`` and ``ring_clk``
inside the design are bounded to 1 ns and have no hold check.

5 AXI port
==========

5.1 Use
-------

Every transfer is one 64-byte line in a burst of two beats with ID 0, so the
L2 returns read data and write responses in request order. At most 32 writes
and 32 reads are outstanding. A read of a line is never issued while a write
of that line waits for its response, and W may come before AW. A response
other than OKAY sets ``STATUS.axi_error``, and the data are used as given.
``axi_rready`` may be low between reads while a bank has no free fill
buffer, never within a burst, and ``axi_bready`` and ``axi_rready`` are low
during a core reset and the sweeps after it.

The port carries one read beat and one write beat in every cycle under the
virus load when the L2 returns the first R beat within 32 cycles of the AR
handshake and the write response within 32 cycles of the last W beat
(Segamat-STC specification, section 12.5). The testbench's virus run, whose
L2 model draws each read latency from 8 to 32 cycles, reaches 1.916 AXI
beats per cycle (specification, section 7.2). At a longer read latency
``L`` the reorder buffers bound each request port to about 64 / (``L`` + 31)
blocks per cycle, and the AXI rate falls in proportion.

5.2 Attributes
--------------

The AXI signals that never change are left out of the port list. The
interconnect ties them to the values below.

============================== =========================================
Signal                         Value
============================== =========================================
``AWID``, ``ARID``             0, at the width the interconnect needs
``AWLEN``, ``ARLEN``           1 (two beats)
``AWSIZE``, ``ARSIZE``         5 (32 bytes a beat)
``AWBURST``, ``ARBURST``       1 (INCR)
``WSTRB``                      all 32 bits 1
``AWLOCK``, ``ARLOCK``         0
``AWCACHE``, ``ARCACHE``       0
``AWPROT``, ``ARPROT``         2 (unprivileged, non-secure, data)
``AWQOS``, ``ARQOS``           0
``AWREGION``, ``ARREGION``     0
address bits 5 to 0            0, as every address is 64-byte aligned
============================== =========================================

The L2 must return every read and write response with ID 0 in request order.

6 Register ring, BIST and scan
==============================

6.1 Ring
--------

``ring_in`` enters on the west edge and ``ring_out`` leaves on the east edge.
Node 0 is the top and nodes 1 to 4 are banks 0 to 3. Each node holds the
stream for one ``ring_clk`` cycle, so a byte leaves ``ring_out`` five cycles
after it enters. A packet is three bytes, the header ``{write, node[2:0],
address[3:0]}`` and data bits 15:8 and 7:0. The node number in a header
counts only these five nodes. A packet to node 5, 6 or 7 passes unchanged,
so a chip-level ring can go on from ``ring_out``.

6.2 Configuration changes
-------------------------

The rules below keep the core's copy of the configuration consistent.

* Registers 0 to 4 are written only while ``STATUS.open`` is 1,
  ``STATUS.busy`` is 0 and both request ports are idle.
* A flush is run before the base address changes, and before BIST if the
  cached data are to be kept. A clear and a BIST discard every dirty line.
* After a ring reset all five of registers 0 to 4 are written again, because
  the core keeps its old copy until the next write, which copies all five.
* One command is started at a time, while ``STATUS.busy`` is 0, and
  ``STATUS`` is read after busy has fallen.

6.3 BIST
--------

BIST runs March C- over all 38 SRAMs at 1.0 GHz in functional operation and
ends with the sweeps of a core reset, so that afterwards every line is
invalid, every tile non-uniform and every depth state 0. It takes about
22,600 ``clk`` cycles with its sweeps. It is run through the ring as below.

#. Wait for ``STATUS.open`` at 1 and ``STATUS.busy`` at 0 (read header
   ``0x06``). Run a flush first if the cached data are to be kept.
#. Write ``0x0004`` to ``COMMAND`` (header ``0x85``). The request and depth
   ports close, and the blocks already accepted complete first.
#. Read ``STATUS`` until ``busy`` is 0.
#. Read ``bist_done``, ``bist_fail``, ``bank_fail`` and ``table_fail`` in
   ``STATUS``. A fault names its bank or the pair of table SRAMs.
#. For a failing bank ``k``, read its ``BIST_STATUS`` (header ``0x10`` +
   ``0x10 * k``), which names the plane SRAM or the tag SRAM.

6.4 Scan
--------

The 48 chains enter on ``scan_in[47:0]`` at the west edge and leave on
``scan_out[47:0]`` at the east edge, and are mapped as in the Segamat-STC
interface description, section 8. Each chain holds at most 1,200 flip-flops
of one clock. ``test_mode`` is 1 throughout test and gates both ends of every
chain, so ``scan_out`` is 0 while it is 0. ``scan_en`` is 1 to shift and opens
every clock gate. Both clocks run at 100 MHz while shifting. In functional
operation ``scan_en`` and ``test_mode`` are tied to 0. The order and polarity
of every chain are read from the final netlist.

7 Power
=======

Bumps lie on a 50 um pitch over the whole outline, the first 25 um from the
south-west corner in both axes. The bump in column ``i`` and row ``j``,
counted from 0, is VDD where ``i + j`` is even and VSS elsewhere. The
outline holds 21 columns, at x = 25 to 1,025 um, and 3 rows, at y = 25, 75
and 125 um, which is 32 VDD and 31 VSS bumps. The top's supply pins are its
M9 straps, 2.0 um wide, which run north-south with the straps of each net
6.102 um apart, as read from the grid stage's database. The layers of the
top's grid are listed below.

====== ========== ================================== ======================
Layer  Direction  Use                                Width, pitch (um)
====== ========== ================================== ======================
M9     vertical   mesh fed at every bump             2.0, 6.102
M8     horizontal mesh, on the bank pin pitch        1.7, 5.4
M7     vertical   to the top's M6 and the banks' M6  0.544, 10.8, and more
                  supply pins                        over each bank's
                                                     centre
M6     horizontal top cells and table SRAMs          0.288, 5.4
====== ========== ================================== ======================

The static drop limit is 3% on VDD and on VSS at 1.25 times the virus power.
The drop is linear in current, so the limit is 2.4% at the virus power that
sign-off simulates, and the drops of the two levels add. The shares are
listed below with the drops of the sign-off runs of run 2026-12-27-closure-7
(``make signoff``, commit a3c751c; the sign-off and release runs of run
2026-12-28-release-1 gave the same drops): the bank at 64.59 mW and the top, with
its four banks in place, at 321.89 mW, each over the window of the
full-rate virus run on its final netlists (reports
``runs/2026-12-27-closure-7-stc_bank-ir.rst`` and
``runs/2026-12-27-closure-7-stc_top-ir.rst``, with the drop maps).

================================ ============ ================ ================
Level                            Share        Drop, VDD        Drop, VSS
================================ ============ ================ ================
bank                             0.8%         0.51%            0.42%
top, banks in place              1.6%         0.88%            0.82%
total at virus power             2.4%         1.40%            1.24%
total at 1.25 times virus power  3.0%         1.74%            1.55%
================================ ============ ================ ================

The top's worst drop lies at the east end, at a clock buffer of the trunk's
east branch on VDD (``clkbuf_2_1_0_clk_trunk_east_east_east_clk``, 6.19 mV)
and a leaf buffer of the same branch on VSS (5.73 mV).
The drop outside the bumps is not included. The SRAMs are counted at 3 mW
for each plane SRAM, 1.5 mW for each tag SRAM and 5 mW for each table SRAM,
112 mW in all, which are estimates at one access per cycle.

8 Open items
============

The items below are open on release 1.0 (commit 7994cf1, the design of run
2026-12-27-closure-7; sign-off and release runs of run
2026-12-28-release-1). Both levels passed their sign-off and release runs.

* The top's setup margin is +2.39 ps at SS (the bank's +4.2 ps), against
  the 8.5 ps that the top is to keep: the enables of the clock gates of
  ``u_ingress`` port 0 from ``req0_valid``, and the AXI read-address
  selection of ``u_axi``, captured early by the clock tree. A port whose
  path lies that close to its budget leaves the level above no margin on
  it. A routed clock edit after the release delays those capturing gates
  and registers (+9.8 ps at SS at the flow's final stage, run
  2026-12-28-closure-8); it is not in release 1.0 and not yet signed off.
* No single ``make signoff`` run has yet passed every project check on this
  top: the scan shift simulation stopped on Verilator build faults in runs
  2026-12-27-closure-7 and 2026-12-28-release-1 (the BIST simulations too
  in the latter), and each passed on the same netlists once its build was
  fixed.

9 Hand-off views
================

9.1 Contents
------------

``make views`` writes the views of both levels into one folder,
``build/views/``, from the final routed databases and their extracted
parasitics. The folder is rebuilt from empty on every run, and
``MANIFEST.txt`` names the commit (``git describe``), the run, the source
folder of each level and the size and SHA-256 of every file. The views are
listed below.

============================== ============================================== =============================
File                           Content                                        Written by
============================== ============================================== =============================
``stc_top.gds``                top layout with the banks' own layout merged   the top's GDS stage
``stc_bank.lef``               bank abstract, pins and blockages              the bank's abstract stage
``stc_top.lef``                top abstract, pins and blockages               ``make views``
``stc_bank_CORNER.lib``        bank timing model, ``slow``, ``typical`` and   the bank's abstract stage
                               ``fast``
``stc_bank_CORNER_early.lib``  the bank's earliest clock-to-output arcs,      the bank's early view stage
                               ``slow`` and ``fast``, for hold checks only
``stc_top_CORNER.lib``         top timing model, the banks by their models,   ``make views``
                               ``slow``, ``typical`` and ``fast``
``stc_top_CORNER_early.lib``   the top's earliest clock-to-output arcs,       ``make views``
                               ``slow`` and ``fast``, for hold checks only
``stc_bank.v``,                final netlists with scan stitched, the top's   the final stage
``stc_top.v``                  banks as ``stc_bank`` instances
``stc_bank.spef``,             extracted parasitics                           the final stage
``stc_top.spef``
``stc_LEVEL_MODE.sdc``         constraints of ``func``, ``shift`` and         ``make views``
                               ``bist`` as read on the routed layout
============================== ============================================== =============================

Each timing model is written in an OpenROAD session in which only its own
corner is loaded, because with several corners loaded the fast model takes
the slow clock-to-output delays. The models are written from an SDC without
``set_driving_cell`` and without case analysis, so that one model serves every
mode of the level above and keeps the scan arcs. The level above holds
``scan_en`` and ``test_mode`` itself. The corners are SS at 0.63 V and 100 C,
TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. The SRAMs have a typical
timing view only, so paths through them are estimates at every corner.

Each early view is written from its level's timing model in an OpenROAD
session of its own corner, on the routed database and its extracted
parasitics, at SS and FF, where hold is signed off. Every clock-to-output
table of the model is moved down to the earliest arrival that the session
times at that output, at the 5 fF load of the constraints plus the output's
own capacitance, which the model gives each output pin and a timer adds to
the load outside. The top's session reads the bank's early view of the same
corner with ``read_liberty -min``, so that the top's earliest arrivals
through the banks (``scan_out`` of the bank chains, for one) are the banks'
earliest.

ASAP7 has one set of extraction rules, so one SPEF of each level serves all
three corners. The SDC of each mode is the project's constraint file read on
the routed database and written back by OpenSTA. Its port budgets are then
given against the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), which needs no other script, and its values are in ps
and fF, as its ``set_units`` line states.

9.2 Reading the views
---------------------

The top is timed on its own netlist with the bank's timing model of the same
corner. The files are read in the order below, in OpenSTA or OpenROAD.

#. The kit's standard-cell Liberty of the corner and the SRAMs' Liberty.
#. ``stc_bank_CORNER.lib``.
#. ``stc_top.v``, then ``link_design stc_top``.
#. At SS and FF, ``stc_bank_CORNER_early.lib`` with ``read_liberty -min``
   (with ``-corner`` where several corners are defined).
#. ``stc_top.spef``.
#. ``stc_top_MODE.sdc``.

The timing model gives each output one clock-to-output arc, that of the
latest path, so hold checks on a level's outputs read from it alone are
optimistic. On the bank of run ``2026-12-28-handshake`` the model's arc lies
up to 365.2 ps at SS and 218.6 ps at FF behind the bank's earliest arrival,
on ``evict_data`` and ``tbl_req_data`` (section 9.3). The early view is the
same model with each clock-to-output table moved down to the earliest
arrival that the level times at that output. Read as the minimum library,
it serves the hold checks and leaves setup on the model.

A level above ``stc_top`` reads ``stc_top.lef`` and ``stc_top_CORNER.lib``
in the same way, and at SS and FF ``stc_top_CORNER_early.lib`` with
``read_liberty -min``. The top's models are written for a 60 ps edge at every
input and clock pin, which covers the edges that its constraints' ``BUFx4``
drivers give (up to 41 ps at SS on ``clk``), and carry that as the inputs'
``max_transition``; the bank's are written for 150 ps on data inputs and
60 ps on clocks. The tap cells have no timing model and stay black boxes,
which is expected. Six reserved request bits (``req0_data[95:93]`` and
``req1_data[95:93]``) have no load and so no parasitics, and neither have 19
nets inside the bank whose drivers have no load.

The timing models list ``VDD`` and ``VSS`` as input pins with no capacitance.
They carry no arc and are left unconnected in the netlists.

In the ``shift`` mode, OpenSTA with the kit's clock-gate model leaves every
register behind a clock gate unclocked, because the model's rising-edge arc
holds only while ``SE`` is 0 and ``scan_en`` is 1 there. Read so, the
``shift`` views show 9,476 unconstrained endpoints in the bank and 14,569
in the top (``make views-check`` of run 2026-12-27-closure-7). The
project's flat timing reads a copy of the model without that condition.

The abstracts block every metal layer that the level uses over the whole
outline. The bank's abstract blocks M1 to M6 and has its pins on M4 to M6,
and nothing above M6. The top's abstract blocks M1 to M9, with signal pins
on M4 and M5 and its supply pins on the M9 straps. The bank's M6 supply
straps are written as abutting 10.8 um segments, which meet 2.7 um off
multiples of 5.4 um from the bank's centre line, so that a drop analysis at
the level above draws the bank's current along the straps. Supply straps of
the level above that cross the bank stand on multiples of 5.4 um from its
centre line, so that no via lands on a joint.

9.3 Checks of the views
-----------------------

``make views-check`` reads every view back as an integrator reads it. It
compares each abstract with its routed database (outline, pin names,
directions and use, pin layers and boxes, supply straps as merged shapes,
and blockages over every routed shape), compares the pins of the abstract,
the Liberty models and the netlist, and checks the corner of each model. It
reads the GDS for its top cell, its extent, and the banks' own layout under
the four ``stc_bank`` instances, with 8 plane SRAMs and 1 tag SRAM a bank and
2 table SRAMs. It times both levels from the views alone in every mode at SS
and FF and sets the top's figures beside those of ``make flat-timing`` on the
same databases, which must have run before.

It also times each level's outputs for hold from its early view against its
own netlist, at SS and FF. The netlist side reads ``stc_LEVEL.v`` and
``stc_LEVEL.spef`` with the cells' Liberty of the corner (for the top, the
bank's model and its early view at ``-min``) and the ``func`` SDC of the
views folder, without its driving cells and case analysis, as the views
were written. The view side times the level as one cell in a wrapper
netlist, with the model as the maximum library and the early view at
``-min``, under the same clocks, output loads and input edges. Both sides
take the earliest arrival at every output for each clock and output edge.
The early view passes when no arrival lies more than 1.0 ps behind the
netlist's, and an arrival on one side only, a line that cannot be read or a
missing file fails the check. On the bank of run ``2026-12-28-handshake``
(``flow/signoff/views_early.tcl`` run on the bank's final files, outside
``make views``, which needs the top) every one of the 678 arrivals at its
339 outputs lay within 0.00 ps of the netlist at SS and at FF, and the late
model alone lay up to 365.2 ps behind at SS (mean 256.6) and 218.6 ps at FF
(mean 143.2). With its tables anchored at the 5 fF outside load alone, the
bank's early view had lain up to 42.4 ps behind at SS on ``evict_data[136]``,
whose own net carries 24.9 fF. On the top of the same run (``make
views-check`` after ``make views VIEWS_RUN=2026-12-28-handshake``) every
one of the 888 arrivals at its 444 outputs lay within 0.00 ps of the
netlist at SS and at FF, and the late model alone lay up to 239.5 ps behind
at SS (mean 151.3) and 168.8 ps at FF (mean 93.6), most on ``axi_wdata``
(160.5 ps at FF), ``axi_wlast`` (122.7 ps) and the chains' ``scan_out``
(168.8 ps); the other outputs lay 46 to 67 ps behind at FF.

The check was run on the final databases of run 2026-12-28-handshake
(``make views VIEWS_RUN=2026-12-28-handshake`` and ``make views-check`` in a
clean clone of commit e6a384e, after the flat timing of the same run) and
passed 65 of 65 items. The top timed on the bank's timing model is compared
with flat timing of both netlists below, in ps.

====== ====== ====== =========== ========== ============
Mode   Corner Check  On model    Flat       Difference
====== ====== ====== =========== ========== ============
func   SS     setup  +8.3        -3.9       +12.2
func   SS     hold   +9.2        +8.7       +0.5
func   FF     setup  +155.2      +155.5     -0.3
func   FF     hold   +5.0        +5.0       +0.0
shift  SS     setup  +599.9      +599.9     +0.0
shift  SS     hold   +21.7       +8.7       +13.0
shift  FF     setup  +771.0      +771.0     +0.0
shift  FF     hold   +7.4        +5.0       +2.4
bist   SS     setup  +8.3        -3.9       +12.2
bist   SS     hold   +9.2        +8.7       +0.5
bist   FF     setup  +155.2      +155.5     -0.3
bist   FF     hold   +5.0        +5.0       +0.0
====== ====== ====== =========== ========== ============

The check compares the worst figures; it sets no bound on their
difference. In func and bist the top on the bank's model is 12.2 ps
optimistic for setup at SS. The flat misses are three paths from
``u_bank3`` ``evict_data[22]`` into the W entries of ``u_axi``: the bank's
output buffer drives 42.7 fF through 128.6 ps of the top's wire to a 403 ps
edge at its load, where the top on the model reads a 267.9 ps edge, and the
path is 31.6 ps slower flat than on the model. The model's arc takes the
top's wire as a lumped load at the pin, which a long, resistive net does
not behave as. A level that drives long nets from a model's outputs should
time them flat or keep a repeater near the pin. In shift the model is
optimistic for hold, by 13.0 ps at SS and 2.4 ps at FF: a level that times
shift on the views should keep that much hold margin on the scan paths
into the banks. On the top of run 2026-12-27-closure-7 (release 1.0) the
model had given the flat figures for setup at SS and for hold at FF.

9.4 BIST on the final netlists
------------------------------

``make bist-sim`` simulates the final netlists of both levels, the top with
four instances of the bank, in Verilator with the bank built once as a
hierarchical block, the cells' behaviour taken from their Liberty and the
project's SRAM models. The testbench drives only the ports. It checks the
ring order by ``BANK_ID``, waits for ``STATUS.open``, writes the BIST command,
reads ``STATUS`` until ``busy`` falls, and then reads each bank's
``BIST_STATUS``, and it reports every one of the 38 SRAMs by its instance
name. ``make bist-sim-fault`` plants one stuck cell in a plane SRAM of bank
1, the tag SRAM of bank 2 and the second table SRAM through the models'
``+NAME_stuck`` plusargs, and passes only if exactly those fail. The ring has
one fault bit for both table SRAMs (``STATUS.table_fail``), so a table fault
names the pair.

On the final netlists of commit ``d571440``, the RTL with the blocking miss,
both runs passed. The BIST
command ended within 22,676 ns of its write at 1.0 GHz, and every SRAM passed
without a planted fault. With the three stuck cells, ``STATUS`` read
``0x0599``, bank 1's ``BIST_STATUS`` ``0x0023`` (plane SRAM 3) and bank 2's
``0x0403`` (tag SRAM), and every other SRAM passed. The build takes about
2 minutes and each run 4 seconds.
