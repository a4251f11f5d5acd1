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
``stc_top``, 669.60 um by 174.42 um in ASAP7, holding four placed copies of
the bank partition ``stc_bank``. Its outline is long and narrow, with the
depth unit abutting its north edge and the color blender its south edge.
Ports and registers are given in the Segamat-STC interface description, and
the design in the Segamat-STC specification. The sizes below are those of
the first routed top (run 2026-12-25-top-route-2), which is not yet signed
off. Its outline is 3.8:1 rather than the planned 6:1, since the table SRAMs
must stand upright (Segamat-STC design review, T1), so the neighbours'
edges must allow for 174.42 um of height.

2 Placement
===========

Requests enter on the west edge, pass masks leave on the south edge at the
west end, the depth port sits on the north edge above the table, AXI leaves
on the east edge, and ``clk`` and ``rst_n`` enter at the centre of the north
edge. The pin list by edge and layer is in the Segamat-STC specification,
section 8.4. The partitions and the table macros are placed as below, with
the origin at the south-west corner of the outline.

=================== ============== ============ =============== ==========
Instance            Origin (um)    Orientation  Size (um)       Ring node
=================== ============== ============ =============== ==========
``u_bank0``         21.60, 1.10    R0           131.76 x 103.68 1
``u_bank1``         164.16, 1.10   R0           131.76 x 103.68 2
``u_bank2``         306.72, 1.10   R0           131.76 x 103.68 3
``u_bank3``         449.28, 1.10   R0           131.76 x 103.68 4
west table macro    604.26, 1.10   MY           20.33 x 166.6
east table macro    635.39, 1.10   R0           20.33 x 166.6
=================== ============== ============ =============== ==========

The table macros stand on the south edge at the east end, their pin edges
facing the table logic between them, and a channel to the east edge carries
the AXI port wires.

The top routes signals on M1 to M7 and the banks on M1 to M6. M8 and M9
carry only power over the whole outline.

3 Clocks and resets
===================

``clk`` runs at 1.0 GHz, and at 100 MHz while scan shifts. ``ring_clk`` runs
at 100 MHz and is asynchronous to ``clk``. Both resets are active low and may
be asserted and released at any time, because each is synchronized inside.

The L2 port is reset with the core. ``rst_n`` is the reset of the AXI link,
and the L2 side of the link must be reset by the same ``rst_n``, not by a
reset of its own. A core reset abandons every burst in progress on both
sides. The design's AXI valid and ready outputs reach their reset values
within 4 ``clk`` cycles after ``rst_n`` falls, while the L2 is already in
reset, and every output of the port is driven straight from a flip-flop.

The minimum lengths are given in the Segamat-STC specification, section 3.5.
They are 5 ``clk`` cycles (5 ns) for ``rst_n`` and 80 ns for ``ring_rst_n``.
The L2's own minimum reset length applies to ``rst_n`` as well. The request
and depth ports open no later than 2,080 ``clk`` cycles after ``rst_n`` rises,
which ``STATUS.open`` shows. The ring takes bytes from the fifth ``ring_clk``
cycle after ``ring_rst_n`` rises.

4 Register ring
===============

``ring_in`` enters on the west edge and ``ring_out`` leaves on the east edge.
Node 0 is the top and nodes 1 to 4 are banks 0 to 3. Each node holds the
stream for one ``ring_clk`` cycle, so a byte leaves ``ring_out`` five cycles
after it enters. The node number in a header counts only these five nodes.
A packet to node 5, 6 or 7 passes unchanged, so a chip-level ring can go on
from ``ring_out``.

5 Configuration changes
=======================

The rules below keep the core's copy of the configuration consistent.

* Registers 0 to 4 are written only while ``STATUS.open`` is 1,
  ``STATUS.busy`` is 0 and both request ports are idle.
* A flush is run before the base address changes, and before BIST if the
  cached data are to be kept. A clear and a BIST discard every dirty line.
* After a ring reset all five of registers 0 to 4 are written again, because
  the core keeps its old copy until the next write, which copies all five.
* One command is started at a time, while ``STATUS.busy`` is 0, and
  ``STATUS`` is read after busy has fallen.

6 AXI attributes
================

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
W may come before AW. A response other than OKAY sets ``STATUS.axi_error``,
and the data are used as given.

7 Scan and BIST
===============

The 47 chains enter on ``scan_in[46:0]`` at the west edge and leave on
``scan_out[46:0]`` at the east edge, and are mapped as in the Segamat-STC
interface description, section 8. Each chain holds at most 1,200 flip-flops
of one clock. ``test_mode`` is 1 throughout test and gates both ends of every
chain, so ``scan_out`` is 0 while it is 0. ``scan_en`` is 1 to shift and opens
every clock gate. Both clocks run at 100 MHz while shifting. In functional
operation ``scan_en`` and ``test_mode`` are tied to 0. The order and polarity
of every chain are read from the final netlist.

BIST runs March C- over all 38 SRAMs at 1.0 GHz in functional operation. It
is started by ``COMMAND`` bit 2 and read from ``STATUS`` and the banks'
``BIST_STATUS``, and takes about 22,600 ``clk`` cycles with its sweeps.

8 Power
=======

Bumps lie on a 50 um pitch over the whole outline, the first 25 um from the
south-west corner in both axes. The bump in column ``i`` and row ``j``,
counted from 0, is VDD where ``i + j`` is even and VSS elsewhere, which puts
23 VDD and 22 VSS bumps inside the outline. The top's supply pins are its M9
straps. The static drop within Segamat-STC is held to 2.4% at the virus
power, 1.6% in the top and 0.8% in a bank, which is 3% at 1.25 times that
power. The drop outside the bumps is not included. The virus power is
estimated at 200 mW, of which the SRAMs take 112 mW.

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

======================== ============================================== =============================
File                     Content                                        Written by
======================== ============================================== =============================
``stc_top.gds``          top layout with the banks' own layout merged   the top's GDS stage
``stc_bank.lef``         bank abstract, pins and blockages              the bank's abstract stage
``stc_top.lef``          top abstract, pins and blockages               ``make views``
``stc_bank_CORNER.lib``  bank timing model, ``slow``, ``typical`` and   the bank's abstract stage
                         ``fast``
``stc_top_CORNER.lib``   top timing model, the banks by their models,   ``make views``
                         ``slow``, ``typical`` and ``fast``
``stc_bank.v``,          final netlists with scan stitched, the top's   the final stage
``stc_top.v``            banks as ``stc_bank`` instances
``stc_bank.spef``,       extracted parasitics                           the final stage
``stc_top.spef``
``stc_LEVEL_MODE.sdc``   constraints of ``func``, ``shift`` and         ``make views``
                         ``bist`` as read on the routed layout
======================== ============================================== =============================

Each timing model is written in an OpenROAD session in which only its own
corner is loaded, because with several corners loaded the fast model takes
the slow clock-to-output delays. The models are written from an SDC without
``set_driving_cell`` and without case analysis, so that one model serves every
mode of the level above and keeps the scan arcs. The level above holds
``scan_en`` and ``test_mode`` itself. The corners are SS at 0.63 V and 100 C,
TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. The SRAMs have a typical
timing view only, so paths through them are estimates at every corner.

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
#. ``stc_top.spef``.
#. ``stc_top_MODE.sdc``.

A level above ``stc_top`` reads ``stc_top.lef`` and ``stc_top_CORNER.lib``
in the same way. The tap cells have no timing model and stay black boxes,
which is expected. Six reserved request bits (``req0_data[95:93]`` and
``req1_data[95:93]``) have no load and so no parasitics, and neither have 19
nets inside the bank whose drivers have no load.

The timing models list ``VDD`` and ``VSS`` as input pins with no capacitance.
They carry no arc and are left unconnected in the netlists.

In the ``shift`` mode, OpenSTA with the kit's clock-gate model leaves every
register behind a clock gate unclocked, because the model's rising-edge arc
holds only while ``SE`` is 0 and ``scan_en`` is 1 there. Read so, the
``shift`` views show 4,828 unconstrained endpoints in the bank and 8,027 in
the top. The project's flat timing reads a copy of the model without that
condition.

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

The check was run on the final databases of commit ``d571440``, the RTL
with the blocking miss on the 3.84:1 outline (the views of that build, ``make views`` and ``make views-check`` on 26 December 2026)
and passed 53 of 53 items. The top timed on the bank's timing model is
compared with flat timing of both netlists below, in ps.

====== ====== ====== =========== ========== ============
Mode   Corner Check  On model    Flat       Difference
====== ====== ====== =========== ========== ============
func   SS     setup  +0.4        -46.6      +47.0
func   FF     hold   +10.5       +7.7       +2.8
shift  SS     setup  +82.4       +82.5      -0.1
shift  FF     hold   +10.8       +7.7       +3.1
bist   SS     setup  +0.4        -46.6      +47.0
bist   FF     hold   +10.5       +7.7       +2.8
====== ====== ====== =========== ========== ============

The bank's timing model is 47.0 ps optimistic for setup at SS on the paths
from the top into the banks, on which flat timing fails 89 endpoints, and
2.8 ps optimistic for hold at FF. The model's setup constraints are taken at
an ideal input edge, while the top's long nets reach the bank pins with slow
edges (Segamat-STC design review, T9). Until the model carries that edge, a
level that times the top on its views must allow 47 ps of setup on those
paths.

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
