.. ==========================================================================
.. specification.rst  Segamat-STC design specification
.. ==========================================================================

=========================
Segamat-STC specification
=========================

1 Design
========

1.1 Function
------------

Segamat-STC is the stencil bit-plane cache of one render-backend slice. It
takes 4x4-pixel blocks from the raster stage on two request ports, tests and
updates their stencil values, and returns a 16-bit pass mask for every block
on the response port of the same number, in request order. It is built in
ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with hold also
closed at the fast corner. The ports, packing and registers are given in the
Segamat-STC interface description, which this document follows.

The stencil values of an 8x8-pixel tile are held as eight bit planes of 64
bits, so a write mask touches only the planes it names. Blocks go to four
identical banks by ``tile[1:0]``. Each bank caches 128 tile lines in eight
plane SRAMs and a four-way tag SRAM, and its pipeline tests and updates every
covered pixel with all eight stencil operations. A uniform-tile table at the
top holds a uniform flag and value for every tile and a depth-clear state for
every group of four tiles, which the depth unit reads and writes over its own
port. A miss looks its tile up in the table first, and a uniform tile is
filled from the table without an L2 read. Lines are filled from and written
back to the L2 over a 256-bit AXI4 master port. A byte-wide register ring on
its own clock sets the surface layout and starts flush, clear and BIST.

1.2 Levels
----------

The design has two levels. The top level ``stc_top`` holds the ingress,
crossbar, return, table, AXI, command and ring logic and the two table
macros. The partition ``stc_bank`` is hardened once and placed four times,
as ``u_bank0`` to ``u_bank3`` from west to east. The planning estimates are
24,000 instances for a bank and 14,000 for the top's own logic, with 38
macros in all. The package constant ``LANES`` sets the bank's pixel lanes. The
plan allows 8 to 16, chosen at the first synthesis to bring the bank nearest
its estimate. The first synthesis gave 24,006 bank instances at 16 lanes and
22,357 at 8, so 16 lanes were chosen, and the RTL is built with 16. The
RTL with a blocking miss synthesized to 26,270 bank instances at 16 lanes
and 24,740 at 8, and the choice stood as made (Segamat-STC design review,
L1). The RTL for misses under traffic synthesizes to 40,503 bank instances
with 8,414 flip-flops, and to 38,217 cells of the top's own logic with
10,374 flip-flops, against the top's planned 30,000 (run 2026-12-26-trial).
Its 32-entry bank FIFO, eviction and fill buffers, 64-entry reorder buffers,
AXI queues and link registers take most of the growth. The second link
registers of section 6.3 leave the bank unchanged and bring the top's own
logic to 42,032 cells with 12,151 flip-flops (``make top-synth`` on the RTL
of commit 799a8a6), of which the second eviction slices of banks 0 to 2
take 1,545 flip-flops.

1.3 Units
---------

The units are listed below, one module to a file. SRAMs, clock gates and
synchronizers are used only through their wrappers. The table and the bank
write no field of a table or tag word through a part-select with a variable
base, because Yosys writes that construct back as a select at a negative
offset, which Verilator reads wrongly.

======================= ====== ==================================================
Module                  Level  Function
======================= ====== ==================================================
``stc_ingress``         top    skid buffers, face rewrite, sequence numbers,
                               reorder-buffer credits
``stc_xbar``            top    routing by ``tile[1:0]``, round-robin arbitration,
                               bank input credits
``stc_spine_slice``     top    register slice of a spine link
``stc_handshake_slice`` top    two-entry slice of a link with a handshake
``stc_link_reg``        top    register of a one-bit link
``stc_control_reg``     top    reset copy and control levels above a bank or at
                               an end
``stc_return``          top    one 64-entry reorder buffer per port
``stc_utt``             top    uniform-tile table, depth port, table sweeps and
                               walks
``stc_axi``             top    fill and write queues, read-after-write hold,
                               AXI4 bursts
``stc_ctrl``            top    reset sweeps, port opening, command sequencing,
                               command handshake
``stc_ring_node``       both   ring node, one byte stage, with a bank's registers
``stc_ring_regs``       top    registers of node 0, ring side of the command
                               handshake
``stc_bist``            both   March C- engine over the level's SRAMs
``stc_bank_fifo``       bank   input FIFO of 32 entries, holding each block and
                               its line until it leaves stage P
``stc_bank_tag``        bank   tag lookup, victim pointers, tag sweep
``stc_bank_fwd``        bank   in-flight line tracking and forward select
``stc_pixel_lane``      bank   per-pixel test, stencil operation, write-mask
                               merge
``stc_bank_miss``       bank   miss queue, eviction and fill buffers, bank
                               commands, uniform detection
``stc_sram_plane``      bank   wrapper of ``fakeram7_128x64`` with BIST mux
``stc_sram_tag``        bank   wrapper of ``fakeram_32x46`` with BIST mux
``stc_sram_utt``        top    wrapper of ``fakeram7_2048x39`` with BIST mux
``stc_clock_gate``      both   wrapper of ``ICGx1_ASAP7_75t_R``
``stc_sync``            both   two-stage synchronizer
======================= ====== ==================================================

2 Clocks and modes
==================

2.1 Clocks
----------

The design has the two clocks below. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both, in every mode and at both corners, with 5% on-chip
variation on cells and nets.

============ ==================================== ===========================
Clock        Rate                                 Clocks
============ ==================================== ===========================
``clk``      1.0 GHz in ``func`` and ``bist``,    every pipeline, SRAM and
             100 MHz in ``shift``                 BIST engine
``ring_clk`` 100 MHz in every mode, asynchronous  the ring nodes and their
             to ``clk``                           registers
============ ==================================== ===========================

2.2 Timing modes
----------------

Three modes are signed off. Each holds the values below by case analysis.
``bist_select`` is the output pin of the BIST engine's select register, so
that in ``bist`` every SRAM is timed from its engine. Every chain's scan input
and output is gated by ``test_mode`` at each level's ports, so the scan paths
are removed in ``func`` and ``bist``. The top gates the bank chains 12 to 47
at its own ports as well, because the bank's timing model carries no gate.

========= ============ =========== ============= =============== ==============
Mode      Period       ``scan_en`` ``test_mode`` ``bist_select`` Paths timed
========= ============ =========== ============= =============== ==============
``func``  1.0 ns       0           0             0               functional
``shift`` 10 ns        1           1             free            scan shift
``bist``  1.0 ns       0           0             1               BIST engines
                                                                 to the SRAMs
========= ============ =========== ============= =============== ==============

2.3 Port budgets
----------------

Each interface's budget below applies to inputs and outputs alike and counts
from the mean clock arrival at the port registers. In ``shift`` every timed
port has 4 ns. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
5 fF.

============================== ======================= ======================
Ports                          Budget                  Modes
============================== ======================= ======================
``req*``                       450 ps                  ``func``, ``bist``
``rsp*``                       400 ps                  ``func``, ``bist``
``dep_*``                      400 ps                  ``func``, ``bist``
``axi_*``                      550 ps                  ``func``, ``bist``
``ring_in_*``, ``ring_out_*``  4 ns on ``ring_clk``    every mode
``scan_*``, ``test_mode``      4 ns                    every mode
============================== ======================= ======================

2.4 Crossings
-------------

Signals cross between ``clk`` and ``ring_clk`` only through ``stc_sync`` or
as data held stable while a synchronized level qualifies it. Every crossing
and both asynchronous resets are bounded by a maximum delay of 1.0 ns, with
the hold check removed. The crossings are listed below.

============================== ================ ==============================
Signal                         Direction        Scheme
============================== ================ ==============================
``rst_n``                      pin to clk       reset synchronizer, then the
                                                distribution registers
``ring_rst_n``                 pin to ring_clk  reset synchronizer, then the
                                                distribution register
``ring_rst_n``                 pin to clk       synchronizer, the core's ring
                                                reset flag (section 3.3)
configuration toggle           ring_clk to clk  synchronizer
configuration registers 0 to 4 ring_clk to clk  qualified by the toggle
command request                ring_clk to clk  synchronizer
command code                   ring_clk to clk  qualified by the request
acknowledge, running           clk to ring_clk  synchronizer
top aborted and BIST results   clk to ring_clk  qualified by the acknowledge
open, AXI error request        clk to ring_clk  synchronizer
AXI error acknowledge          ring_clk to clk  synchronizer
bank BIST done                 clk to ring_clk  synchronizer, in each bank
bank BIST faults               clk to ring_clk  qualified by the bank's done
============================== ================ ==============================

2.5 Bank timing views
---------------------

The top is closed on the bank's timing model, which ``write_timing_model``
writes from the routed bank and its extracted parasitics, one corner to a
session. The model gives every bank input a scalar setup and hold constraint
and every output a clock-to-output table, each taken at a stated edge at the
bank's pins. The stated late edges are listed below. The early edge is
ideal at every pin, which is the safe side for hold. The top must hold every
net into a bank pin within its late edge at every corner.

================================= ================= ===========================
Bank pins                         Late edge         Binds in the model
================================= ================= ===========================
every input but the clocks        150 ps            setup constraints
``clk``, ``ring_clk``             60 ps             clock-to-output arcs and
                                                    the latest clock tree path
================================= ================= ===========================

Both edges are stated in the bank's SDC as late input transitions. The
views are written from a session that leaves out the SDC's driving cells,
so that the transitions set the edges at the pins there. In the bank's own
sessions every input keeps the ``BUFx4_ASAP7_75t_R`` driver of section 2.3,
which the sign-off command requires on every input at both edges, and OpenSTA
times a port behind its driving cell wherever it has one. The bank's own
slack at the stated edge is therefore measured on its final database with
the data inputs' late driver replaced by the transition.

After ``write_timing_model`` each view receives a ``max_transition`` of the
stated edge on the same pins. The top's electrical repair and the slew check
of sign-off read these limits from the views and take them in place of the
kit's 320 ps, which remains the limit for every other pin.

The data edge follows from the spine. On the flow's wire estimate at the
slow corner, a repeated spine wire has its lowest delay per micron, about
1.0 ps/um with ``BUFx12`` and ``BUFx16f`` repeaters, when the repeaters
stand 125 to 150 um apart, and the edge at the end of such a segment is 110
to 155 ps. A limit of 150 ps therefore costs the top repeaters but no delay.
A tighter limit adds delay on the spine as well, and a looser one slows the
bank's input buffers by about 0.15 ps for each picosecond of edge without
shortening the spine. The clock edge follows from the top's clock tree,
whose last delay buffer in front of each bank's ``clk`` pin gives 49 ps at
SS. Behind that edge the bank's first clock buffer is 14 ps slower than
behind an ideal edge, and every clock-to-output arc with it.

The effect of the stated edges on the model at the slow corner is given
below, against a model written at ideal edges, both from the bank of run
2026-12-26-baseline.

===================================== ============ ============
Figure, SS                            Ideal edges  Stated edges
===================================== ============ ============
bank input buffer delay, 3 fF load    33.5 ps      77.5 ps
setup constraints, mean change        0            +34.8 ps
latest ``clk`` tree path              312.5 ps     328.4 ps
clock-to-output, largest change       0            +15.9 ps
===================================== ============ ============

The bank's own slack at the stated data edge is given below, from the
same database, in ps.

========= ====================== ========================= ===============
Mode      Setup, SS, whole bank  Setup, SS, from inputs    Hold, FF
========= ====================== ========================= ===============
``func``  +8.5                   +67.7 (+96.7 behind the   +6.8
                                 driver)
``bist``  +8.5                   +67.7                     +11.3
``shift`` +761.2                 +5358.6                   +14.9
========= ====================== ========================= ===============

2.6 Flat timing
---------------

Flat timing reads the final netlists and extracted parasitics of both
levels into one OpenSTA session, the bank's under each of its four instance
names, and times every mode at the slow and fast corners with the top's SDC.
It covers what neither level's sign-off covers, the paths between the top
and the banks through their real gates and wires. The port budgets count
from the mean clock arrival at the top's own registers, as in the top's
sign-off, in which the banks are macros. The banks' clock inputs are
therefore cut while the SDC is read, and the check fails if the reference
register lies in a bank. Counted over the banks' registers as well, the
mean moved 2.4 ps earlier at SS in run 2026-12-26-baseline, which failed ``axi_wdata[17]`` by 1.2 ps where the top's sign-off passes it.

Flat timing showed two faults of models written at ideal edges. Paths from
the top into the banks missed setup by up to 46.6 ps at SS, on nets that
reached the bank pins at up to 296 ps, because the setup constraints took no
account of the slower input buffers. Paths from the banks' eviction outputs
into ``stc_axi`` (``u_axi/g_w_entry[*].beat_q[115]_reg``, from
``u_bank2/u_miss/evict_data[115]_reg``) and into the top's eviction register
``axi_evict_data[106]_reg`` missed by 3.2 and 10.6 ps, because the bank's
clock arrived 12 to 14 ps later behind the top's 49 ps clock edge than the
model's clock-to-output arcs allowed. Both are closed by the stated edges of
section 2.5, and the second needs no change of the RTL.

The results of flat timing on the final databases before the stated edges
are given below, in ps, from run 2026-12-26-baseline, whose final slacks
equal those of runs 2026-12-25-bank-route-9 and 2026-12-25-top-route-4.

========= ====== ============ =========== ============ ===========
Mode      Corner Setup WNS    Failing     Hold WNS     Failing
========= ====== ============ =========== ============ ===========
``func``  SS     -46.6        89          +23.1        0
``func``  FF     +185.5       0           +7.7         0
``bist``  SS     -46.6        89          +23.1        0
``bist``  FF     +185.5       0           +7.7         0
``shift`` SS     +82.5        0           +23.1        0
``shift`` FF     +381.8       0           +7.7         0
========= ====== ============ =========== ============ ===========

The top's nets into the bank pins at SS, extracted, are counted below. The
second column is the top rebuilt on views with the stated edges, after
global-route repair and detailed routing and before the ECO, whose repair on
the extracted wires takes up the pins still over the limit. The worst pins
are ``u_bank3/fill_data[36]`` before and ``u_bank0/fill_valid`` after.

================================== ================ =================
Bank input pins (1,528), SS        Before           Stated edges
================================== ================ =================
over 100 ps                        923              189
over 150 ps                        556              3
worst                              295.6 ps         342.1 ps
``clk`` pins                       48.5 to 49.3 ps  48.5 to 49.1 ps
================================== ================ =================

Flat timing with the stated edges on a final top has not been measured: the
top rebuilt on the new views stopped in its routed ECO on DRT-1231, a pin
without an access point, in both attempts (run 2026-12-26-baseline).

3 Resets
========

3.1 Distribution
----------------

The raw ``rst_n`` passes a two-stage ``stc_sync`` on ``clk`` and then two
distribution stages, so that no run between two reset registers is longer
than about half the core (section 6.3). The first stage is a register at the
west end, which loads the copies of the west end, a register in the middle
of the spine, which loads the copies of the east end and of the middle of
the spine, and the middle command register of each bank, which loads the
command register above that bank. The second stage is the copy in each top
unit (``stc_ingress``, ``stc_xbar``, ``stc_return`` and ``stc_ctrl`` at the
west end, ``stc_utt`` and ``stc_axi`` at the east end), the copies that
reset the link registers at each end and in the middle of the spine, and the
command register above each bank, whose copy resets the link registers above
the bank and drives the bank's ``rst_n`` port. Every reset reaches its
registers through exactly two stages, so the banks, the link registers and
every unit leave reset on the same edge. The port registers of a unit clear
from the first stage, which is the unit's reset input, as well as from the
unit's copy, so they clear one cycle ahead of the unit's other registers and
leave reset with them. They are the ready registers of the request and depth
ports, the valid registers of the response and depth ports, and the valid
and ready registers of the AXI port. Every output of these ports is driven
straight from a flip-flop, with no gate. The levels of the middle command
registers clear and leave reset with the first stage, one cycle early, but
the registers that feed them are still in reset then, so they keep their
reset values until the rest of the core leaves reset. Equal depth matters
because the crossbar's credits and the bank input FIFOs must be cleared on
the same edge. If the flow copies a distribution register further, every
copy of a stage is loaded from the stage before it.

The raw ``ring_rst_n`` passes a two-stage ``stc_sync`` on ``ring_clk`` and
one distribution register, which reaches the top's ring node and each bank's
``ring_rst_n`` port. Every reset is synchronous. Every control register is
reset. Wide data registers are not, where a reset valid bit guards them, and
no register behind a clock gate has a reset. Every gate's enable is decoded
from reset control state and from the valid inputs of the level
(``in_valid`` and ``fill_valid`` in a bank), so no gate needs a cycle of its
own to clear.

3.2 Core reset alone
--------------------

A core reset ends every transfer on the core's ports and clears the core
without touching the ring's registers.

* Blocks accepted and not yet returned are dropped without a response, and
  ``rspN_valid`` falls. Depth requests not yet answered are dropped.
* The L2 port is reset with the core, because ``rst_n`` is also the reset of
  the AXI link and of its L2 side. Bursts in progress and unanswered
  transfers are abandoned on both sides.
* After the internal reset ends, each bank sweeps its tag SRAM and ``stc_utt``
  sweeps both table macros (section 4.4). Every line is then invalid, with
  dirty data lost, every tile is non-uniform and every depth state is 0.
* The request and depth ports stay not ready, and ``axi_bready`` and
  ``axi_rready`` stay low, until the sweeps end. The ports open no later
  than 2,080 ``clk`` cycles after ``rst_n`` rises.
* The core copies registers 0 to 4 of the top node once at the end of the
  sweep, before its ports open, and takes the synchronized configuration
  toggle as already seen.
* A running command ends. Because the acknowledge resets to 1, a pending
  request is acknowledged without being run. Both are recorded as
  ``STATUS.aborted`` alone, while a command whose acknowledge is still high
  keeps its result (section 6.7).

3.3 Ring reset alone
--------------------

A ring reset clears the ring without disturbing traffic.

* Every ring register goes to its reset value (``STENCIL_CTRL`` to 3, the
  other RW registers to 0, the sticky ``STATUS`` bits to 0).
* The core keeps its configuration copy. While the core's synchronized copy
  of ``ring_rst_n`` is asserted, its last-seen toggle level follows the
  synchronized toggle and no copy is made, so the toggle's return to 0 makes
  no edge. The next write to any of registers 0 to 4 copies all five,
  including the reset values of those not rewritten.
* A command that has started finishes and then acknowledges. Its outcome is
  recorded in ``STATUS`` only if the ring node sees it still running after
  the ring reset, and then always, since the node raises its request with
  code 0 for it (section 6.7). ``STATUS.busy`` stays 1 until that
  acknowledge has fallen.
* Bytes in the ring are dropped, and so are bytes that arrive while the
  reset is asserted. Bytes in the first four ``ring_clk`` cycles after it
  ends can be dropped, and every byte from the fifth cycle on is taken, but
  none before the fourth. Cycle 1 is that of the first ``ring_clk`` edge
  that samples ``ring_rst_n`` high. ``ring_out_valid`` is low from the fifth
  ``ring_clk`` edge after ``ring_rst_n`` falls until bytes that entered after
  the reset reach the output.
* The core drops its AXI error request while its synchronized copy of
  ``ring_rst_n`` is asserted (section 6.7).

With both resets asserted, as at power-up, both sets of effects apply.

3.4 Reset timeline
------------------

A reset pin is sampled on the first edge of its clock after it changes, and
that edge can miss it, so each change takes up to one cycle to be captured
and two cycles in the synchronizer. ``rst_n`` then takes two cycles in the
distribution stages, so the core enters reset up to five cycles after the
pin falls and leaves it up to five cycles after the pin rises. ``ring_rst_n``
takes one cycle in its distribution register, so the ring enters and leaves
reset up to four cycles after its pin changes. The port registers clear on
the edge on which the second stage falls. Transfers in the cycles before
the internal reset takes effect are ended by it. No port accepts or offers a
transfer while the logic behind it is in reset.

3.5 Minimum lengths
-------------------

Each reset must be held long enough to be captured, pass the synchronizer
and the distribution stages, and clear every register and handshake behind
it. The steps of ``rst_n`` are listed below, counted from the fall of the
pin. Because no gated register has a reset (section 3.1), the clock gates
add no step.

======================================================= ============
Step                                                    ``clk``
                                                        cycles, at
                                                        most
======================================================= ============
capture of the asynchronous assertion                   1
synchronizer output low                                 3
first distribution stage low                            4
second stage low, port registers cleared                5
every other register cleared                            6
======================================================= ============

The two distribution stages are plain registers of the reset level, with no
other input (``stc_link_reg`` and the reset copy of ``stc_control_reg``),
and each unit's copy is one more such register. They pass a low pulse on
with its length, one cycle later at each stage. Once the synchronizer has
captured the fall, every register behind it is therefore cleared, whatever
the pin does afterwards, and no step after the capture needs the pin still
low for the core's own sake. The pin must be held for the L2 side of the AXI
link, which the same pin resets. The L2 must still be in reset when the AXI
port's valid and ready registers clear, so that no transfer begun before the
reset reaches an L2 that has already left it. Those registers clear from the
first stage, in step 5 of the table. The minimum length of ``rst_n`` is
therefore 5 ``clk`` cycles, which is 5 ns with ``clk`` at 1.0 GHz and 50 ns
with ``clk`` at 100 MHz. The second stage adds one cycle to the reset's
latency but not to its minimum length. The other registers of ``stc_axi``
clear in step 6, when the L2 may have left reset, but the port registers
stay cleared from the unit's copy until it rises, and the port then stays
quiet until the sweeps end (section 3.2), so the L2 sees no transfer in
between. While a command is requested, the acknowledge that the core reset
sets stays high until the ring has seen it and dropped the request, so the
ring always sees it. With no request high, the ring need not see it. The
core's synchronizers of the ring's levels are not cleared by the core reset
and keep sampling through it, so the levels are valid when the reset ends.
The L2's own minimum reset length applies as well.

``test=reset`` of the testbench holds every core reset for exactly 5
``clk`` cycles, with the L2 model reset by ``rst_n``: alone and in
mid-traffic, together with the ring reset and overlapping it, in an open
write burst with fills outstanding, with fills and evictions outstanding in
every bank, and at each offset around a command write and a configuration
write. The testbench samples the pin without metastability, so it captures
the fall on the first edge and does not exercise the missed capture of the
first step.

The ring reset must clear the ring, which takes the same steps as above on
``ring_clk``, and the core's ring reset flag must still hold while the
toggle's return to 0 reaches the core. The toggle is
cleared at most 5 ``ring_clk`` cycles after ``ring_rst_n`` falls (capture,
two synchronizer stages, distribution register, clearing edge). The core's
last-seen level follows it at most 4 ``clk`` cycles later (capture, two
stages, last-seen register), and the core's flag holds for at least one
``clk`` cycle after ``ring_rst_n`` rises. The requirements are listed below.

==================================================== ========== ==========
Requirement                                          ``clk`` at ``clk`` at
                                                     1.0 GHz    100 MHz
==================================================== ========== ==========
ring registers cleared, 5 ``ring_clk`` cycles        50 ns      50 ns
toggle followed, 5 ``ring_clk`` + 3 ``clk`` cycles   53 ns      80 ns
minimum length of ``ring_rst_n``                     80 ns      80 ns
==================================================== ========== ==========

The minimum of ``ring_rst_n`` is 8 ``ring_clk`` cycles, or 80 ns, which
covers both rates of ``clk``. The testbench applies each reset at exactly its
minimum length.

4 Memories
==========

4.1 Macros
----------

The design uses the 38 macros below. Each is single-ported with no bit mask,
so a plane read and a plane write cannot share a cycle, and tag and table
updates are read-modify-write. Every simulation uses the project's own
behavioural model of each macro, with a plain write, a read of the old word
and unknown read data after a cycle with ``ce_in`` low. The RTL never uses
read data after such a cycle.

==================== ===== ===================== ========= ========= ========
Macro                Count Size (um)             Area      Use       Power
                                                 (um2)               (mW)
==================== ===== ===================== ========= ========= ========
``fakeram7_128x64``  32    16.72 x 21.60         361.2     planes,   3.0
                                                           8 a bank
``fakeram_32x46``    4     6.08 x 11.20          68.1      tags,     1.5
                                                           1 a bank
``fakeram7_2048x39`` 2     20.33 x 166.60        3,387     table     5.0
==================== ===== ===================== ========= ========= ========

The power figures are estimates at one access per cycle, used for the IR
analysis. All macro pins are on M4 along one long edge.

4.2 Word layouts
----------------

A tile's set index is ``tile[6:2]`` and its tag ``tile[13:7]``. Line
``4*set + way`` is the address of all eight plane SRAMs, and bit ``p`` of
plane ``k``'s word is bit ``k`` of pixel ``p``. The tag word of a set is laid
out as below.

=========== ============================================
Bits        Field
=========== ============================================
9w+6:9w     tag of way ``w`` (``w`` = 0 to 3)
9w+7        valid of way ``w``
9w+8        dirty of way ``w``
37:36       victim pointer of the set
45:38       0
=========== ============================================

The table word of group ``g`` (tiles ``4g`` to ``4g+3``, ``g`` =
``tile[13:2]``) is held in macro ``g[0]`` at address ``g[11:1]`` and laid out
as below. Field ``k`` belongs to tile ``4g+k``, which lives in bank ``k``.

=========== ============================================
Bits        Field
=========== ============================================
9k+7:9k     uniform value of tile ``4g+k`` (``k`` = 0 to 3)
9k+8        uniform flag of tile ``4g+k``
38:36       depth-clear state of group ``g``
=========== ============================================

4.3 Line data on the L2
-----------------------

The line of tile ``t`` lies at ``BASE + 64*t``. Byte ``j`` of beat 0 holds
pixel ``j`` and byte ``j`` of beat 1 pixel ``32 + j``, as in the Segamat-STC
interface description, section 6.2.

4.4 Sweeps and walks
--------------------

The SRAMs are written in whole passes at the times below. A pass over the
table writes both macros in parallel, one word each per cycle.

================ ================================ ===========================
Pass             When and length                  Writes
================ ================================ ===========================
tag sweep        after a core reset, for clear    every tag word 0
                 and at the end of BIST, 32
                 cycles
bank flush walk  flush, 11 cycles a set and the   every dirty line evicted,
                 evictions, 352 cycles with none  then the set's tag word 0
table sweep      after a core reset and at the    every table word 0
                 end of BIST, 2,048 cycles
table clear walk clear, 2,048 cycles              every flag 1, every value
                                                  ``CLEAR_VALUE.stencil``,
                                                  every state
                                                  ``CLEAR_VALUE.depth``
table flush walk flush, after the banks' flush,   each uniform tile to the L2
                 one operation a tile, two in     as a full line of its
                 three cycles, about 24,600       value, then its flag 0
                 cycles, and 2 more for each
                 uniform tile
================ ================================ ===========================

After a clear every one of the 16,384 tiles is uniform, so a flush then takes
at least 32,768 cycles for its W beats.

5 Bank pipeline
===============

5.1 Stages
----------

A block passes the stages below. Stages A and B look its tile up as it
arrives, and stage P issues it into the pixel pipeline once its line holds
the tile. The input FIFO keeps a block's entry until the block leaves P, so
its 32 entries, and the crossbar's 32 credits, cover the lookup, the wait for
a fill and stage P.

===== ========================================================================
Stage Work
===== ========================================================================
I     bank input FIFO of 32 entries, credited by the crossbar
A     tag SRAM read at the set of the oldest block not yet looked up
B     own copy of the block and its tag word, way compare, hit or miss, victim
      allocation after a miss (section 5.3), line index written into the
      block's FIFO entry
P     the oldest looked-up block, once its line is ready, in-flight compare
      against C and D, plane read unless the line is in flight or the port
      is taken; with no looked-up block waiting, the block in B is in P in
      the same cycle
C     plane read data registered as a whole line and as the block's quadrant,
      quadrant of the line in E registered for a forward from F
D     forward mux, ``LANES`` test-and-operate lanes, merge, quadrant of the
      merged line registered for the block in C
E     line, pass mask and ``out_*`` registers, planes written under the
      write mask, except those that the next block on the line writes too
F     copy of every line that was in E
===== ========================================================================

A block writes plane ``k`` when ``wmask[k]`` is 1 and any of its pixels is
covered. Such a block sets the dirty bit of a clean line. Its write-back of
plane ``k`` from E is left out when the next block to reach E is on the same
line and writes plane ``k`` too by that same rule, because that block's
merged line already holds the result and is written after it. One write
enable per plane is registered as the block leaves D, from its own write
rule and from the tile, write mask and coverage of the block then in C, which
is the next to reach E since C to E never stall. Only those enables count as
a write from E, for the plane port and for the hold of P. Blocks on one tile
that leave P back to back therefore write their planes once, from the last
of them, and a block whose every plane is left out takes no port cycle.

The lanes never take a quadrant select in the loop through E. They read the
quadrant of the block in D from three registers loaded one cycle earlier:
the block's own read data, the quadrant of the line then in E (for a forward
from F), and the quadrant of the merged line of the block then in D (for a
forward from E). When the two blocks are on one quadrant, the lane results
of the older block go into that last register directly, ahead of the merge.
The forward mux makes the same choice for the whole line, which is merged
with the lane results and written in E.

When the block in B is also in P, its plane read is issued before the hit is
known, and the data are dropped if the block misses or its line is not
ready. The plane write enables and the fill data selects are registered, one
per plane. ``out_valid`` and ``out_data`` are driven from the stage E
registers, so a hit on a ready line that finds no block waiting leaves the
bank on ``out_valid`` 5 cycles after it arrives on ``in_valid`` with 16
lanes, and 6 cycles with 8 lanes. ``in_credit`` is a register, and pulses in
the cycle after a block leaves P.

5.2 Hazards, forwarding and stalls
----------------------------------

A line is in flight while a block on it is in C or D. The rules below are the
only stalls and bypasses of the bank. The forward mux and the lanes form the
one-cycle loop that limits the clock.

============================ =================================================
Case                         Rule
============================ =================================================
block on a line in flight    No plane read is issued. In P the block's tile is
                             compared with the tiles in C and D. Two cycles
                             later, in D, the registered result selects the
                             line in E if the block that was in C matched,
                             else the line in F if the block that was in D
                             matched, else the block's own read data.
read meets a write in E      The write has priority, and no read is issued.
                             P holds for as long as a plane write enable of
                             E is set, which is up to three cycles behind
                             blocks that write back to back. P compares again
                             in every cycle, reads in the first cycle in which
                             the port is free, and sees the written data.
line not ready               A block whose line is being filled waits in P
                             until the fill has been written, and the blocks
                             behind it wait too, because P takes looked-up
                             blocks in order.
dirty bit                    The first writing block that B finds on a clean
                             line writes the tag word that it compared, with
                             the dirty bit set, in the cycle after it leaves
                             B. The line cannot be a victim until every block
                             on it has left E, the last of them writing its
                             planes back, so it is never evicted before the
                             data that made it dirty are written.
allocation                   A miss writes the tag word with the new tag,
                             valid, dirty if the block writes, and the
                             pointer moved past the victim, in the cycle
                             after the block leaves B.
tag port                     Each tag write takes the tag port for its cycle,
                             so no set is read in A in that cycle.
tag word bypass              A block that read its set in the cycle in which
                             a tag writer left B takes the written word
                             instead of its read data, if the set is the
                             same. The outcome equals a read of the set after
                             the write.
B holds                      A miss that cannot allocate stays in B and
                             compares again in every cycle, with the tag word
                             it holds, which nothing else writes meanwhile.
                             A reads the set of the block behind it again in
                             every cycle in which the tag port is free, so
                             that its word is never older than the last tag
                             write but one, which the bypass covers.
stages C to F                never stall
``LANES`` below 16           D takes two cycles, and P passes a block to C
                             only while C is empty. A line is then in flight
                             while a block on it is in D. The block in its
                             first pass of D is the one found in E two cycles
                             later, and the block in its second pass the one
                             found in F.
============================ =================================================

The tag writes are issued one cycle after their block leaves B, and not from
B, so that every input of the tag SRAM is driven from registers. Written from
B, behind the way compare, its data pins missed timing by 81 ps in a trial
placement. The bypass gives the block behind the writer the word that a read
after the write would give.

5.3 Misses under traffic
------------------------

A miss does not stop the bank. B chooses a victim way and writes the new tag
as the block arrives, the victim's data are read into an eviction buffer, and
one miss request with the victim and the missing tile goes to ``stc_utt``.
The block then waits in the FIFO for its line, while B goes on looking up the
blocks behind it, so several fills and evictions are outstanding at once.
Blocks leave P in the order in which they arrived, so a block never overtakes
an older block of its bank, and blocks on one tile are served in order.

Each line has the states below. The users are found by comparing the line
with the looked-up blocks in the FIFO and the blocks in C to E, the filling
state from the miss queue, and the table flag is held in one flip-flop a
line.

============== ==============================================================
State          Meaning
============== ==============================================================
users          looked-up blocks on the line that have not left E
filling        set by the allocation, cleared in the cycle in which the fill
               is written
table flag     the tile's uniform flag as the table answered at the fill,
               kept until the line's next fill is written
============== ==============================================================

A way is in use while its line has users or is filling. After a miss, B
takes as victim the first way not in use, in pointer order from the set's
pointer, and the pointer moves past it. B holds the block while any of the
following is true: every way of the set is in use, the victim is valid and
dirty and both eviction buffers are full, or the eight-entry miss queue is
full. A way in use holds lines that blocks ahead of the one in B are waiting
for or writing, so the hold always ends.

When B allocates, the line is marked filling, the missed block's FIFO entry
gives the line a user from then on, and the miss enters the bank's eight-entry miss queue, which holds the
fields of its request and, later, its answer. The victim's tile and dirty
bit are copied into the entry at the allocation, which overwrites them in the
tag word before the victim is read. Its table flag stays in place until the
line's next fill is written, which comes after the victim's request. A valid dirty victim is read
into a free eviction buffer, and all 64 pixels are compared. The request at
the head of the unsent entries leaves on the table link once its victim has
been read and compared, so requests leave in allocation order. Its fields
are given in the Segamat-STC interface description, section 10, and its
eviction part is chosen as below.

=============================== ==============================================
Victim                          Eviction part
=============================== ==============================================
invalid or clean                none
dirty, all pixels equal         evict uniform, with the value. The table sets
                                the flag and value, and the L2 is not written.
dirty, not uniform, table flag  evict line with flag clear. The table clears
1                               the flag, and the L2 gets the two beats.
dirty, not uniform, table flag  evict line. The table word is not touched,
0                               and the L2 gets the two beats.
=============================== ==============================================

The last row saves the table a read-modify-write on most evictions. It is
exact because a tile's flag changes only through an eviction of its own
bank, a clear, a flush and a core reset, and the last three also invalidate
every line, so while a line is valid its tile's flag is the one that the
fill answered. A flush walk sends requests with the eviction part alone,
through the same miss queue, and such an entry leaves the queue when its
request is sent.

Only a line eviction offers beats. The eviction buffer of an evict line or
evict line with flag clear offers its two beats on ``evict_*`` when
``stc_axi`` grants them, in request order, and is free again once both have
been taken. The buffer of an evict uniform is free in the cycle after its
compare, and its data never leave the bank.

Answers come back on ``tbl_rsp`` in request order and are written into the
miss queue, whose entries stay in allocation order. A uniform answer fills the line with the value in every pixel. Any other answer
is followed by exactly two fill beats for this bank, in the order of its
non-uniform answers. Two fill buffers, one line each, take the beats.
``stc_axi`` holds two fill credits for each bank, spends one on the first
beat of each read for that bank, and lets a read's beats through only while
the bank has a credit. The bank returns a credit on ``fill_credit`` in the
cycle after it writes a buffer's line. The head of the miss queue is written
when it has a uniform answer or its fill buffer holds both beats. The write
takes the plane port for one cycle, writes all eight planes, clears the
line's filling state and records its table flag, and the blocks waiting on
the line leave P from the next cycle on.

The plane port serves one access a cycle, in the order of priority below.

===== ========================= =============================================
Order Access                    Condition
===== ========================= =============================================
1     write-back from E         a plane write enable of E is set
2     fill write                the head of the miss queue is ready
3     victim read               B has allocated a valid dirty victim
4     plane read from P         the block in P needs its line read
===== ========================= =============================================

While a fill write or a victim read waits, P passes no block to C, so the
port is free three cycles later at the latest. The victim read comes after
the last write of the victim's old tile, because a line in use is never a
victim, and before the fill write of its new tile, because the request
leaves only after the read and the answer follows the request.

A bank's requests leave in allocation order, and ``stc_utt`` serves each
link in order, the eviction part of a request before its lookup part. A
write that an eviction queues at ``stc_axi`` therefore comes before any later
lookup of its tile, and ``stc_axi`` holds that lookup's read until the
write's response (section 6.6). A miss on a tile that the bank has evicted
reads the data as evicted, whether or not the eviction's beats have left the
bank.

5.4 Miss rate and sizes
-----------------------

The queues and buffers are sized for one missing tile every eight cycles in
each bank, which is two AXI beats a cycle across the design, with an L2
read latency of up to 32 cycles from the AR handshake to the first R beat
and a write response within 32 cycles of the last W beat. The round trip of a
miss, from the block's first cycle in B to the block in P, is listed below
for that latency and the virus pattern, for bank 0, whose links are the
longest (section 6.3). A miss allocates in its second cycle in B, from the
ways in use registered in its first, which keeps the match against every
looked-up block off the path from B's compare to its advance.

================================================================= ==========
Step                                                              Cycles
================================================================= ==========
allocation in the second cycle of B                               1
victim read, behind the one write-back of the tile before         2
victim compare, request sent from the miss queue                  1
request slices above the bank and in the middle of the spine      2
table link register in ``stc_utt``                                1
selection, table read, answer and read queued at ``stc_axi``      3
read queue to the AR register, AR handshake                       1
L2 read latency, AR handshake to the first R beat                 32
second beat                                                       1
fill slices for bank 0, fill buffer register                      3
fill write, behind a write-back                                   2
block in P                                                        1
round trip                                                        50
================================================================= ==========

The round trip of banks 1 and 2, with one request slice and one fill slice,
is two cycles shorter, and that of bank 3, with neither, four cycles
shorter, as the lone misses of ``test=miss`` check. At one missing tile
every eight cycles a bank therefore has at most seven misses outstanding,
which the eight-entry miss queue holds. Selection in ``stc_utt`` can add up
to three cycles when all four banks send at once, and reads of other banks
can wait ahead on R, which the eighth entry covers. About 26 blocks wait
between B and P at 0.5 blocks per cycle. With the two cycles of A and B and
the eight cycles of the credit loop of section 6.2, the crossbar needs 30
credits, and the FIFO has 32 entries. Two eviction buffers and two fill
buffers each cover one miss while the next one's victim or beats arrive. The
W channel then carries one beat in every cycle, and it bounds the rate,
since every missing tile of the virus run evicts a dirty line of two beats.

The ports of the plane and tag SRAMs are counted below for one missing tile
of the virus run of section 13.1, in which each tile takes four
full-coverage blocks, one for each quadrant, all writing. The four blocks
arrive within eight cycles, before the line is filled, so they leave P back
to back, only the first one reads its line, and only the last one writes it
back (section 5.1).

=============================================== ========== ==========
Access for one missing tile                     Plane port Tag port
=============================================== ========== ==========
tag reads in A, one for each block                         4
allocation tag write, dirty set with it                    1
victim read                                     1
fill write                                      1
plane read of the first block                   1
write-back from E of the last block             1
total, against 8 cycles                         4          5
=============================================== ========== ==========

A bank therefore sustains one missing tile every eight cycles in that
pattern, with four plane port cycles and three tag port cycles to spare.
The read that A could not issue in the cycle of the tag write is issued in
the next cycle and is counted among the four. Without the combined
write-backs the plane port would need seven cycles a tile, and the P cycles
lost to the fill write and the victim read behind four write-backs in a row
would stretch a tile to nine cycles. With 8 lanes P passes a block every two
cycles, so passing the four blocks of a tile and waiting for the lanes
take eight cycles. Because P passes a block only while C is empty and holds
while a fill write or victim read waits (sections 5.2 and 5.3), each
missing tile also loses about 1.8 cycles to its fill write, 0.8 to its
victim read and 0.2 behind a write-back in E. A tile then takes about 11
cycles, and an 8-lane bank sustains about 4/11 (0.36 to 0.37) blocks per
cycle in this pattern, about 1.45 for the design.

5.5 Bank commands
-----------------

The top gives a bank command only while the bank is idle, which follows from
the command sequencer's wait (section 6.7): with both reorder buffers empty
every block has left E, so every fill has been written, and with ``stc_axi``
idle every eviction's beats have been taken. Each command ends with one
``ctl_done`` pulse.

=============== ==============================================================
Command         Work in the bank
=============== ==============================================================
``ctl_flush``   The sets are walked in order. Every valid dirty way of a set
                is read into an eviction buffer and sent with an eviction part
                alone (section 5.3), and the set's tag word is then cleared,
                so each set is invalid as soon as the walk has passed it.
                ``ctl_done`` follows the clear of the last set, the send of
                the last request and the last line eviction's beats, so that
                the table flush walk starts only after every evict uniform
                has set its flag.
``ctl_clear``   the tag sweep, so every line is invalid without write-back
``ctl_bist``    March C- over the bank's nine macros (section 11.2), then the
                tag sweep. ``bist_fail`` holds the result until the next
                command or core reset.
=============== ==============================================================

Every line state of section 5.3 is cleared by a core reset and by each tag
sweep, and the table flags also at the end of a flush. No fill is written
during a command, so the flags need not be cleared line by line.

5.6 Pixel lane
--------------

``stc_pixel_lane`` computes one pixel's test, operation and merge as in the
Segamat-STC interface description, section 3.4. It has no state. The face
rule is applied by ``stc_ingress``, which rewrites a block whose face's test
is disabled to ALWAYS with all three operations KEEP.

The lane is checked against the testbench's reference model by the method of
the report "Formal proof of correspondence between the specification of a
hardware module and its gate level implementation" (RSRE Report 85012). An
input bit is irrelevant to a case when no change of it, together with any
change of the bits already found irrelevant, can change ``result`` or
``pass``. The bits are taken in the order ``zpass``, the three operations,
the ``ref_value`` and ``stored`` bits grouped by their ``cmask`` and
``wmask`` bits, then ``cmask``, ``func``, ``wmask`` and ``covered``, so all
irrelevant bits of a case can be unknown at once. The compare and the
increment and decrement operations are taken whole, so an unknown bit at
their input makes their whole output unknown. The check drives every
irrelevant bit unknown and fails on any unknown output. The main cases are
listed below.

================================ ============================ ===============
Condition                        Irrelevant inputs            Output
================================ ============================ ===============
pixel not covered                all but ``stored``           ``result``
pixel not covered                all                          ``pass``
stencil test fails               ``zpass``, ``op_zfail``,     both
                                 ``op_zpass``
stencil test passes              ``op_sfail``                 ``result``
test passes, ``zpass`` = 1       ``op_zfail``                 ``result``
test passes, ``zpass`` = 0       ``op_zpass``                 ``result``
``func`` is NEVER or ALWAYS      ``ref_value``, ``cmask``     ``pass``
``cmask`` = 0                    ``ref_value``                ``pass``
``wmask`` = 0                    all three operations,        ``result``
                                 ``ref_value``
operation taken is not REPLACE   ``ref_value``                ``result``
================================ ============================ ===============

6 Top units
===========

6.1 Ingress
-----------

Each port has a two-entry skid buffer behind a registered ready. The ingress
applies the face rule as a block enters the skid buffer, gives each accepted
block the port's next 6-bit sequence number and reserves its reorder-buffer
entry. The buffer's head takes the tail whenever the tail holds a block, so
the head chooses its data by the tail's valid bit and the crossbar's grant
reaches only the enables. ``reqN_ready`` is low unless the core is open, a
skid entry is free and fewer than 64 blocks of the port are outstanding.

6.2 Crossbar and credits
------------------------

The crossbar sends each block to bank ``tile[1:0]`` from a registered output,
takes the two ports in round-robin order when both want one bank, and holds
one credit for each entry of every bank's input FIFO. A port whose head block
has no credit waits, and the other port goes on. A credit is spent when a
block is launched and returns when the block leaves stage P, since the FIFO
keeps its entry until then. The credit loop is listed below, counted from a
launch to the next launch on the same credit.

================================================================= ==========
Step                                                              Cycles
================================================================= ==========
crossbar output register                                          1
request slice above the bank                                      1
bank input FIFO written                                           1
stages A and B, tag read and compare                              1
stage P, block leaves, ``in_credit`` registered                   1
``in_credit`` register above the bank                             1
credit return register in the crossbar                            1
credit counter updated                                            1
round trip                                                        8
================================================================= ==========

The loop is counted for a hit that finds no block waiting, which is in B and
P in the same cycle. The 32 credits exceed the 8-cycle round trip, so they
never limit a bank that takes one block per cycle on hits, and they cover
the wait for fills at the miss rate of section 5.4.

6.3 Spine slices
----------------

The registers of the links are placed by wire length along the 1,044 um
core (section 8.2). A bank's port budget leaves the top 300 ps between its
own register and a bank pin, which covers about 215 um of buffered spine
wire, and a buffered run costs about 0.9 ps/um at SS on global-route
parasitics. Every link whose far end lies more than 215 um from a bank's
pins therefore has a register in the spine above those pins. A run between
two registers is kept below about 600 um, or about 450 um where logic sits
at either end, so a link to the far end takes a second register there or in
the middle of the spine. The floorplan's macro stage places every link
register and keeps it FIRM. The distances from each bank's pins to the far
end of each link, in um, and the registers are listed below. The far ends
are the west end for the request, credit and return links, the AXI column
for the fill, fill credit and eviction links, the table logic for the table
links, and ``stc_ctrl`` for the commands, status and bank reset.

============================== ======== ======== ======== ======== ============
Link                           Bank 0   Bank 1   Bank 2   Bank 3   Registers
============================== ======== ======== ======== ======== ============
request, ``in_*``              48       280      511      742      1, every
                                                                   bank
``in_credit``                  49       280      511      742      1, every
                                                                   bank
return, ``out_*``              55       286      517      748      2, every
                                                                   bank
fill, ``fill_*``               896      665      434      202      2, 1, 1, 0
``fill_credit``                896      665      434      202      2, 1, 1, 0
eviction, ``evict_*``          822      591      360      129      2, 2, 2, 0
table request, ``tbl_req_*``   766      535      304      73       3, 2, 2, 0
table answer, ``tbl_rsp_*``    766      535      304      73       2, 2, 1, 0
commands, status, reset                                            2, every
                                                                   bank
============================== ======== ======== ======== ======== ============

The request link has one ``stc_spine_slice`` above each bank's ``in_*``
pins, which the crossbar's output register reaches in one cycle, and bank 0
keeps its slice for the equal latency. The return link has a slice above
each bank's ``out_*`` pins and a second register at the west end in front of
the reorder buffers, because the write of a pass mask into the buffers takes
about 650 ps of logic. Every bank therefore sees two cycles to the bank and
three back. ``in_credit`` takes one register above each bank, which adds one
cycle to the credit loop of section 6.2.

The fill data are one 256-bit bus for all banks, driven by the fill data
register of ``stc_axi`` in the AXI column. Bank 3 takes the bus from it
directly. Banks 1 and 2 take it through a 258-bit ``stc_spine_slice``
midway between them, which carries the two bank bits of each beat with its
data, and bank 0 through a second slice above its own fill pins, loaded from
the first. The beats of banks 1 and 2 therefore arrive one cycle after those
of bank 3, and those of bank 0 two cycles after. Each ``fill_credit`` but
bank 3's passes one register above its bank, and bank 0's a second one in
the middle of the spine, because its run ends in the credit logic of
``stc_axi``. Bank 0's credits therefore return one cycle later than before.
Its two credits still cover its fill buffers at the rate of section 5.4, and
the virus run reaches the same rate with and without the second register
(section 7.2).

The eviction links of banks 0, 1 and 2 each pass two two-entry slices with a
handshake, one above the bank's eviction pins and one in the AXI column. The
first takes both beats of an eviction at once, with its registered free
space as the bank's ``evict_ready``. The second takes them from the first in
the same way, and the grant of ``stc_axi`` takes the beats out of it, so the
grant, the bus multiplexer and the W entries see registers of the AXI column
only. Bank 3 connects its eviction link straight to ``stc_axi``, which takes
the bus of the bank that holds its registered grant, with the multiplexer of
the four buses in the AXI column. The grant is kept in one copy for each 32
bits of the beat, beside the W entries of those bits, so that no grant
register drives more than 32 multiplexer inputs. An OR of the buses would not
serve, because several banks can offer eviction beats at once, in a flush of
all banks or with misses in several banks. With ``axi_wready`` held low,
banks 0 to 2 therefore take five line evictions before their lookups stop,
and bank 3 takes three (section 6.8).

The table links of banks 0, 1 and 2 take a register at each end. Above the
bank, ``tbl_req_*`` passes a two-entry slice with a handshake, whose
registered free space is the bank's ``tbl_req_ready``, and ``tbl_rsp_*`` a
plain register. At ``stc_utt`` the link queue of each bank is the register
at that end, so that the queue's head, the arbitration and the table read
stay in the east end. Bank 0's requests pass a second two-entry slice in
the middle of the spine, since a run of its whole length would end in
clock-gate enables at both ends. This adds one cycle to bank 0's miss round
trip of section 5.4. The answers of banks 0 and 1 pass a register midway
between the table logic and the register above the bank, whose clock gate
would otherwise end their runs. A bank's answer still reaches it ahead of
its fill beats (section 5.3). An answer and the read that follows it leave
``stc_utt`` in the same cycle. At the shortest L2 latency the first beat
reaches bank 3 three cycles later, banks 1 and 2 four and bank 0 five,
while the answer takes two cycles to banks 0 and 1, one to bank 2 and none
to bank 3. A uniform answer of banks 0 and 1 arrives one cycle later than
before. Bank 3's table link is direct.

The commands ``ctl_flush``, ``ctl_clear`` and ``ctl_bist``, the bank reset,
and ``ctl_done`` and ``bist_fail`` pass two registers between ``stc_ctrl``
and each bank, one midway and one above the bank, so every bank's reset has
the same depth. The top's reset passes two register stages after its
synchronizer on every path. The first stage is a copy at the west end for
the west units, a copy in the middle of the spine for the east units and
the end registers, and the middle command register of each bank. The
second stage is the copy in each unit, at each end and above each bank, so
the banks, the link registers and every unit still leave reset on the same
edge, one cycle later than with a single stage. The middle copy stands
above the west end of bank 2, so that no run of the reset between two
stages is planned longer than about 470 um.

Every control level that runs between the west end and the east end passes
a register in the middle of the spine and one at its receiving end. The
levels of ``stc_utt``, ``stc_axi`` and the table BIST engine that go west
also pass a register right behind their logic at the east end.
``stc_ctrl`` drives the levels that go east from its own registers. The
sequencer therefore sees the east end's levels three cycles late, and the
east end sees the sequencer's two cycles late. All levels of one direction
pass the same registers, so the sequencer sees the east end's levels as they
stood together in one cycle, and a pulse such as the end of a walk arrives
together with the idle levels of that cycle.

Two rules keep the sequencer's waits of section 6.7 from acting on a stale
idle level. First, an action of the sequencer that can make an east unit
busy, which is the opening of the ports, the start of a table walk or the
start of the table BIST, reaches the unit's registers three cycles later,
and the unit's level of that cycle reaches the sequencer three cycles after
that. The sequencer therefore reads an idle level of the east end only once
six cycles have passed since its last such action. Without this wait a
command requested while the ports open could start while the depth port of
``stc_utt`` was still ready. Second, an event outside the sequencer that can
make a unit busy must show in the unit's idle level before the sequencer
learns of the event that it waits for. The banks' table requests are the
only such events. A bank's ``ctl_done`` of a flush follows its last request
by at least two cycles and takes three cycles to reach the sequencer, which
then reads ``stc_utt``'s level of the cycle after the ``ctl_done``. The
request shows in that level one cycle after it leaves the bank, two for bank
0 with its second slice, so the read is at least one cycle later than
needed. A lookup's answer and reads are followed by the return of its block,
which the ingress sees, so a command never starts ahead of them.

Two assertions in ``stc_top`` check these rules in every testbench run. A
bank command must start with ``stc_utt`` and ``stc_axi`` idle in that cycle
and the four before it, which covers the cycle that the sequencer read, and
the table flush walk must start with every table link empty. With the wait
shortened to five cycles the first assertion fails in ``test=reset``, where
a command that is already requested when the ports open is taken in the
first open cycle.

6.4 Reorder buffers
-------------------

``stc_return`` has one 64-entry reorder buffer per port, indexed by sequence
number. It stores the request tag at acceptance and the pass mask at return,
and pops in order to ``rspN``. Since an entry is reserved at acceptance, the
return links need no credits and a bank never waits on them. ``rspN`` is
driven from an output register with a spare register behind it. The head
entry leaves the buffer whenever the spare is free, so ``rspN_ready`` reaches
only the enables and valid bits of the two registers. The ingress counts a
response in the cycle in which it is taken, where ``rspN_ready`` reaches only
the last OR into the ready register. The depth of 64 is derived below for a
port that takes one block per cycle while every tile misses at the rate of
section 5.4.

================================================================= ==========
Step                                                              Cycles
================================================================= ==========
ingress, crossbar and slice registers                             3
lookup in A and B                                                 2
wait for the line, the miss round trip of section 5.4             50
stages C to E, return slice and register, reorder buffer output   6
entry freed and counted by the ingress                            1
longest time a block is outstanding, without waits                62
================================================================= ==========

The table leaves out the wait of a block behind older blocks of its port,
which return in order while the L2 latency varies. In the virus run on the
RTL of commit d5c0298, with the first link registers of section 6.3, a block
was outstanding for 65.5 cycles on average and 70 at most, both ports held
63 or 64 blocks for 98% of the window, and each port took about 0.96 blocks
per cycle, so the 64 entries bound the rate there (run of section 7.2). Bank
0's second request slice adds one cycle to its blocks' time outstanding,
which costs the virus run about 0.003 blocks per cycle (section 7.2). With
``rspN_ready`` low, a port stops at 64 and never stops the other port.

6.5 Table unit
--------------

``stc_utt`` takes one request a cycle from the four bank links, the depth
port and its own walks, in round-robin order among the links and the depth
port and each in its own order. A request is carried out as one or two
operations on table words, listed below. A bank's miss request whose
eviction part changes the table is two operations, the eviction first. Any
other request is one, so an evict line without a table change and the
lookup of the same request share one operation.

================ ========= ================== ================================
Operation        Source    Table change       Other effect
================ ========= ================== ================================
lookup           bank      none               answers flag and value, and for
                                              a non-uniform tile queues a read
                                              at ``stc_axi``
evict uniform    bank      flag 1, value      none
evict line with  bank      flag 0             queues a write at ``stc_axi``,
flag clear                                    with the bank's two beats as
                                              data
evict line       bank      none, no access    queues a write at ``stc_axi``
depth read       depth     state              returns the state
depth write      depth     state              returns the state written
================ ========= ================== ================================

An operation reads its word in the cycle after it is taken and, where the
word changes, writes it two cycles later. The two table macros work in
parallel, and a write takes its macro's port for that cycle. An operation
waits while an older operation that has not yet written holds the same word,
so each word sees its operations in the order in which they were taken, and
a depth write and an eviction update on one word both take effect, each on
its own fields. The table flush and clear walks wait on a word in the same
way, since an empty link does not mean that its last operation has written.
A write to the L2 is queued at ``stc_axi`` in the cycle in
which its operation is taken, and a lookup's read in the cycle after its
read data, so a write always comes before the read of any later lookup. An
operation that can need an entry of an ``stc_axi`` queue reserves it when it
is taken, and waits to be taken while no entry is free, counting the entries
reserved by operations still in the unit. A lookup's reserved read entry is
released unused when the tile is uniform. Depth operations reserve their
entry of the depth response queue in the same way.

In the virus run every request is one operation, a lookup with an evict line
or alone, so the unit takes one request in two cycles from the four banks,
half its rate. The sweeps and walks of section 4.4 run only while the ports
are closed and every link is empty. ``dep_req_ready`` is low while the depth
response queue is full, and while the core is in reset, in a sweep or in a
command.

6.6 AXI unit
------------

``stc_axi`` issues every transfer as one line in a burst of two beats with ID
0 at address ``BASE[39:6] + tile``, and may present W before AW. It holds up
to 32 writes and 32 reads. Each write is held from the time it is queued
until its B response, and the response frees its entry one cycle later. A
read whose tile matches any held write waits until no held write matches it.
AW and AR each carry one address per cycle, from a register with a spare
behind it, so that ``axi_awready`` and ``axi_arready`` reach only enables
and valid bits. A read pushed into an empty read queue loads the AR register
in the same cycle, with the read-after-write compare applied to the pushed
tile, which saves a cycle of every miss while the queue is short.

Write data come from the eviction buffer of the bank whose queued write is
the oldest without its beats, where ``evict_ready`` is the grant, or from a
flush walk's value repeated over the line, which joins the four bank buses as
a fifth source. The flush walk's values wait in a four-entry queue of their
own, in write order, and the walk waits while it is full. W therefore carries the beats in the order of AW. Every beat
is written into one of three W entries under a registered write select and
leaves under a registered read select, which is kept in eight copies, one for
each 32 bits of the beat. A source is granted for the next cycle only when
its beat would find an entry free with no beat leaving in the current cycle,
so no grant depends on ``axi_wready``, and W carries a beat in every cycle
while ``axi_wready`` is high. Write data reach W at the earliest one cycle
after the bank's beat is taken, two for banks 0 to 2, whose beats pass the
eviction slice first.

Reads are issued in order, and a read ends with its second beat by the
unit's own count, so ``axi_rlast`` is not used. The two R beats of each go out on
``fill_data`` with ``fill_valid`` to the bank at the head of a 32-entry
queue of bank numbers, because ID 0 keeps read data in order. The unit holds
two fill credits for each bank (section 5.3), spends one on the first beat of
a read and gets it back on the bank's ``fill_credit``. ``axi_rready`` is
driven from a register whose next value is computed from the R handshake of
the current cycle. It stays high while the open read has a beat to come after
this cycle, and otherwise goes high only if the bank of the next read in the
queue has a credit after this cycle's spend and return. Each read's first
beat is therefore taken only with a credit, and back-to-back reads for
different banks pass without an idle cycle. Every AXI input
reaches only the data inputs of registers with ungated clocks, and none
reaches a clock-gate enable. The last beat of a read is registered before
the read pointer counts it, and the fill data register loads in every cycle
in which a read is open. A finished read frees its queue entry one cycle
after its last beat. A response other than OKAY sets the AXI error level,
and the data are used as given. ``axi_bready`` and ``axi_rready`` are low
during a core reset and the sweeps. The unit reports idle when it holds no
write and no read, for the end of a flush.

The sizes follow from the rate of section 5.4. One read and one write are
queued every two cycles, a read is held for at most 32 cycles of L2 latency
and about 4 more in the queue and on R, and a write for its wait for W, two
beats and at most 32 cycles to its response, so fewer than 24 of each are
outstanding at once.

6.7 Command sequencer and handshake
-----------------------------------

``stc_ctrl`` opens the ports after the sweeps of a core reset and runs the
ring's commands. A command first closes the request and depth ports and
waits until both reorder buffers are empty, every depth request has been
answered, every table link is empty and ``stc_axi`` is idle. It then runs as
below, acknowledges and reopens the ports.

=========== ==================================================================
Command     Sequence
=========== ==================================================================
flush       ``ctl_flush`` to every bank, then, after every ``ctl_done`` and
            with the table links empty, the table flush walk, then the wait
            until ``stc_axi`` is idle
clear       ``ctl_clear`` to every bank and the table clear walk, in parallel
BIST        ``ctl_bist`` to every bank and the top's March C- over both table
            macros, then the table sweep
=========== ==================================================================

The command crosses between the clocks as the levels below.

===================== ========= ====== =======================================
Level                 Driven by Reset  Meaning
===================== ========= ====== =======================================
request               ring node 0      a command is requested, its code held
                                       while the level is high; code 0 asks
                                       only for the result of a command seen
                                       running
acknowledge           core      1      the request has been served, falls
                                       once the request has been seen low
running               core      0      a command is being run
aborted               core      1      cleared when the core takes a command
AXI error request     core      0      set by a response other than OKAY,
                                       dropped on the error acknowledge and
                                       while the core's ring reset flag is
                                       asserted
error acknowledge     ring node 0      follows the synchronized AXI error
                                       request
===================== ========= ====== =======================================

The ring node accepts a ``COMMAND`` write only while ``STATUS.busy`` is 0,
where busy is the request or the synchronized acknowledge or running level.
When it sees the acknowledge with its request high, it drops the request and
records ``aborted`` and the BIST results into ``STATUS``. After a ring reset
the node has no request, so when it sees a command running without an
acknowledge it raises the request with code 0. The core acknowledges the end
of a command only while it sees the request high, and answers a request with
code 0 in its open state by raising the acknowledge alone, so the node
records the result of every command that it saw running. The core takes a
command only in its open state, after its sweeps, and only while its
acknowledge is low. After the ring reset, the ring-side synchronizers hold
the core's levels again before any write can complete, since no byte is
taken before the fourth cycle and a packet takes three. The ring node sets
``STATUS.axi_error`` when it sees the AXI error request.

The result holds from the rise of the acknowledge until its fall. A core
reset therefore loads the aborted code only while the acknowledge is low,
together with its rise, or while the core's ring reset flag is asserted. A
core reset just after a command has acknowledged leaves that command's whole
result in ``STATUS``. One that comes while a request with code 0 waits for
its acknowledge records the command as aborted.

6.8 Queue and credit depths
---------------------------

The depths of the links are listed below.

============================ ====================== ======== ==================
Link                         Receiver               Depth    Flow control
============================ ====================== ======== ==================
``reqN``                     ingress skid buffer    2        registered ready
crossbar to bank             bank input FIFO        32       32 credits a
                                                             bank, 8-cycle
                                                             loop
bank to return               reorder buffer         64 a     entry reserved at
                                                    port     acceptance
``rspN``                     ``stc_return`` output  2 a      ``rspN_ready``
                             register and spare     port
table request, bank 0        bank miss queue,       8, 2, 2, valid/ready,
                             request slices above   then 2   registered free
                             the bank and in the             space of each
                             middle of the spine,            slice
                             ``stc_utt`` link queue
table request, banks 1 and 2 bank miss queue,       8, 2,    valid/ready,
                             request slice above    then 2   registered free
                             the bank, ``stc_utt``           space of the
                             link queue                      slice
table request, bank 3        bank miss queue,       8, then  valid/ready
                             ``stc_utt`` link queue 2
table answer                 bank miss queue        8        the bank sends at
                                                             most 8 misses
fill                         bank fill buffers      2 lines  2 fill credits a
                                                             bank in
                                                             ``stc_axi``
eviction, banks 0 to 2       bank eviction          2 lines, registered free
                             buffers, eviction      2 beats, space of each
                             slices above the bank  2 beats, slice, then grant
                             and in the AXI column, then 3
                             W buffer               beats
eviction, bank 3             bank eviction          2 lines, valid/ready, grant
                             buffers, W buffer      then 3
                                                    beats
AXI writes                   ``stc_axi`` write      32       the table unit
                             queue                           waits
AXI reads                    ``stc_axi`` read queue 32       the table unit
                                                             waits
depth response               depth response queue   2        entries reserved
                                                             when taken, then
                                                             ``dep_req_ready``
============================ ====================== ======== ==================

These depths set what is seen at the ports when a far side is held. A port
whose blocks all go to one bank whose lines are not ready takes 34 blocks
before ``reqN_ready`` falls, 32 for the credits and 2 in its skid buffer.
With ``axi_wready`` held low, bank 3 takes three line evictions before its
lookups stop, two in its eviction buffers and one in the W buffer, and banks
0 to 2 take five, with one more in each of their two eviction slices. The
request slices add no depth that the request ports see, because a miss keeps
its entry of the miss queue until its line is filled.

6.9 Ring
--------

The ring passes node 0 in the west end, then the bank nodes 1 to 4 (node
``1 + bank_id``), and leaves on the east edge. Each node holds every byte for
one ``ring_clk`` cycle, so a byte leaves ``ring_out`` five cycles after it
enters ``ring_in``. The top node holds registers 0 to 6 and the request side
of the command handshake, and changes its configuration toggle after each
write to registers 0 to 4. A bank node holds ``BANK_ID`` and
``BIST_STATUS``, which holds the result of the bank's last BIST from the end
of that BIST until the next one starts or a core reset. A core reset drops
only the valid bit and leaves the fault bits, which have no reset, so the
register reads either the whole result or 0. After a ring reset
the node takes the result again within four ``ring_clk`` cycles, because the
result is a level held in the core domain and qualified by a synchronized
valid bit. Registers 0 to 4 are written only while ``STATUS.open`` is
1, ``STATUS.busy`` is 0 and the request ports are idle, so that every copy
the core takes is of stable registers.

7 Latency and throughput
========================

7.1 Hit latency
---------------

Hit latency is counted from acceptance to ``rspN_valid`` for a hit that
finds no older block of either port in its bank and none outstanding on its
own port, with ``rspN_ready`` high. A hit behind other blocks waits for them
as well, because a bank serves both ports through one SRAM port and returns
follow request order. The budget is listed below against the 12 cycles
allowed. The bank has no output register of its own, because ``out_*`` is
driven from the stage E registers.

================================================================= ==========
Step                                                              Cycles
================================================================= ==========
ingress skid buffer register                                      1
crossbar output register                                          1
request slice above the bank                                      1
bank, ``in_valid`` to ``out_valid`` (section 5.1)                 5
return slice above the bank                                       1
return register at the west end, before the reorder buffers       1
reorder buffer output register, ``rspN_valid``                    1
total, with 16 lanes                                              11
total, with 8 lanes                                               12
================================================================= ==========

With 8 lanes the budget meets the 12 cycles with nothing to spare. The
testbench records the latency of every hit in that class and reports the
maximum as ``bench_hit_latency_max_cycles``, which must not exceed 12.

7.2 Throughput
--------------

The rates below follow from section 5.2, in blocks per cycle.

=============================================== =============== ============
Case                                            ``LANES`` = 16  ``LANES`` = 8
=============================================== =============== ============
one bank, lines in flight                       1               0.5
one bank, lines that must be read, writing      0.5             0.4
one bank, lines that must be read, no writes    1               0.5
stream on one tile                              1               0.5
peak, each port on two banks, one tile each     2               2
virus, every tile a miss, section 5.4           2               about 1.45
=============================================== =============== ============

Peak is two blocks, 32 pixels, per cycle. The peak run must reach at least
1.98 blocks per cycle (``bench_peak_blocks_per_cycle``). The virus run, in
which every tile misses, must reach at least 1.9 blocks and 1.9 AXI beats
per cycle (``bench_virus_blocks_per_cycle`` and
``bench_axi_beats_per_cycle``, R and W beats together). Both are measured
over a window that begins once every bank has sent a write on AW, since the
misses that fill an empty cache evict nothing, and ends with the last block
accepted. With 8 lanes a bank takes about 11 cycles for the four blocks of
a tile (section 5.4), so the goals are held only with 16 lanes. On the RTL
for misses under traffic the bench reached 1.0 blocks per cycle in
``test=stream``, 2.0 in ``test=peak``, and 1.924 blocks and 1.924 AXI beats
per cycle in ``test=virus``, with a hit latency of 11 cycles
(``signoff run --only lock,design,bench,mutants,coverage`` on both levels at
commit d5c0298). With the second link registers of section 6.3 the bench
reached 1.0, 2.0, 1.915 blocks and 1.916 AXI beats per cycle, and 11 cycles
(``signoff run --only lock,design,bench`` on the top at commit 7c87801).
Bank 0's second table request slice costs about 0.003 of these, since it
lengthens the longest miss round trip by one cycle, and the RTL without it
reached 1.918 blocks and beats per cycle at commit db8a062. A ``test=virus``
run of that RTL without bank 0's second fill credit register reached 1.918
as well. The bench figures of the blocking miss that these rules
replace were 1.0 blocks per cycle in ``test=stream``, 2.0 in ``test=peak``, and
0.769 blocks and 0.163 AXI beats per cycle in ``test=virus``, in the
sign-off runs 2026-12-25-bank-route-9 and 2026-12-25-top-route-4.

8 Floorplan
===========

8.1 Bank outline
----------------

The bank is as wide as the top's length budget allows and as high as its
area asks at the 53% utilization of the specification, where utilization is
standard cells and taps plus macros over the core, measured on the routed
partition. The top is six times as long as it is high (section 8.2), which
is 1,044.36 um of core. The bank's floorplan stage takes the two ends as
46.44 um and 92.18 um. These are the widths that the top's floorplan gives
its west end and, with an AXI column of 25.92 um, its east end, for the top
synthesized with misses under traffic (run 2026-12-26-top-trial-1). The four
channels east of each bank take 10.8 um each, and the four banks share the
rest.

=============================================== ================
Item                                            Length (um)
=============================================== ================
top core, 6 x 174.42 - 2 x 1.08                 1,044.36
west end                                        46.44
east end, budget                                92.18
channels, 4 x 10.8                              43.20
bank, a quarter of the rest                     215.63
bank core, rounded down to 20 sites             212.76
bank, with a margin of 1.08 um on every side    214.92
=============================================== ================

Rounding the bank down leaves 2.86 um more for the east end, which the top
builds 95.04 um wide. The height follows from the synthesized area. Clock,
repair and hold buffers are allowed 18.5% of the standard-cell area, the
growth that a bank of this width showed from synthesis to global routing
with 65 um2 added after its clock tree (runs 2026-12-26-bank-outline-1 and
2026-12-25-bank-route-9), and each flip-flop gains 0.0729 um2 in the scan
swap. The figures below are those of the bank's floorplan stage in run
2026-12-28-handshake (report ``floorplan.txt``), with 40,498 instances, 9
of them macros, and 8,414 flip-flops.

=============================================== ================
Item                                            Area (um2)
=============================================== ================
standard cells at synthesis                     5,507.7
hold and clock buffers, 18.5%                   1,018.9
scan flops, 8,414 x 0.0729                      613.4
taps and end caps, estimated                    106.5
plane macros and tag macro                      2,957.3
placed area                                     10,203.8
core at 53%                                     19,252.5
chosen core, 212.76 x 90.72 um, 336 rows        19,301.6 (52.9%)
=============================================== ================

With a margin of 1.08 um on every side the bank is 214.92 um by 92.88 um.
The routed bank of run 2026-12-26-closure-2 fills 52.5% of this core.

The eight plane macros stand in one row along the south edge, in four pairs,
planes 0 and 1 at the west end. The west plane of each pair is mirrored (MY)
and the east one is R0, so both pin edges face the channel between them,
19.71 um wide, where the read data are registered and the write data driven.
The backs of neighbouring pairs abut, and the outer planes stand at the
core's west and east edges. The lanes and the rest of stages C to F lie
above the row, where every pixel takes one bit from every plane within half
the bank's width. The tag macro sits near the north edge, 8 um east of the
middle, its pins facing west towards the way compare. All bank ports are on
M5 on the north edge, with ``clk`` at its centre, except the ring, which
enters on the west edge and leaves on the east on M4, above the plane row.
The pins are spread over the north edge in the order of the spine, as
listed below, in um from the bank's west edge, as placed by the bank's pin
stage in run 2026-12-28-handshake.

=============================================== ================
Pins                                            Place (um)
=============================================== ================
scan inputs, ``rst_n``, controls                2.0 to 6.3
``in_valid``, ``in_data``                       6.6 to 30.7
``in_credit``                                   30.9
``out_valid``, ``out_data``                     31.2 to 37.4
``fill_valid``, ``fill_data``, ``fill_credit``  37.6 to 106.4
``clk``                                         107.5
``evict_*``                                     108.5 to 193.7
``tbl_req_*``, ``tbl_rsp_*``                    194.0 to 209.2
``ctl_done``, ``bist_fail``, scan outputs       209.6 to 212.9
=============================================== ================

8.2 Top outline
---------------

The table macros stand upright, since turned they give the router no access
to any pin (Segamat-STC design review, T1). The core is as tall as a table
macro, 166.6 um, and a 5.4 um passage above it, which is 172.26 um or 638
rows, and the die is 174.42 um high. The requirements ask for about 6:1, so
the die is 6 x 174.42 = 1,046.52 um long, a core of 1,044.36 um. The four
banks stand in a row along the south edge and fill that length along the
data flow, and the top's units lie at the two ends. Requests enter at the
west end, where the ingress, crossbar and return lie, and misses leave at
the east end, where the table and the AXI port lie. The floorplan script takes
the core's length from the ratio, the ends from the synthesized netlist and
the banks from the bank's abstract (report ``floorplan.txt`` of the top's
floorplan stage in run 2026-12-28-handshake). The regions are listed below
from west to east.

============= ============ ===================================================
Region        Width (um)   Contents
============= ============ ===================================================
west end      46.44        ingress, crossbar and return, 4,206.5 um2 with
                           their growth (53% of the region)
banks         4 x 214.92   ``u_bank0`` to ``u_bank3``, orientation R0
channels      4 x 10.8     between the banks and east of bank 3
east end      95.04        the AXI logic beside bank 3 in 28.78 um (24.84 um
                           needed for 2,211.7 um2), the west table macro (MY,
                           pins east), the table logic in a 10.8 um gap
                           (565.5 um2), the east table macro (R0, pins west),
                           2 um keep-outs and a 10.8 um channel to the east
                           edge
total         1,044.36     core
============= ============ ===================================================

Each end is sized at the target utilization over the full core height for
its units, with 44% for the port, repair, hold and clock buffers by which
the routed top grew beyond its scan netlist (run 2026-12-25-top-route-4).
The plan sized the ends for the top's limit of 30,000 cells, but the top
synthesizes to 42,589 cells, so the areas are taken as synthesized. The
script sizes the west end from its units, gives the east end what the banks
leave, and stops if the AXI column is then narrower than its units need,
which leaves the AXI column a margin of 3.94 um (16%). The rest of the top's
logic, the slices, the command sequencer, the ring node and the BIST engine,
lies in the spine.

The outline is 1,046.52 um by 174.42 um, 6.00:1. The banks leave a spine of
172.26 - 92.88 = 79.38 um above them, which the wiring of section 8.3 fills
to 29% of its tracks. The top's cells lie in the spine near the bank pins
and in the ends.

Both table macros face the table logic with their pin edges, so that the
read-modify-write loop through either macro stays within one column. The
AXI port wires reach the east edge through the channel east of the tables.

8.3 Spine height
----------------

Every east-west wire of the top runs in the spine, because the banks own M1
to M6 and M7 runs north-south. With the registers of section 6.3, the
busiest boundary is the channel between banks 1 and 2, which the fill bus
crosses twice, from ``stc_axi`` to the fill slice of banks 1 and 2 and from
that slice to bank 2, and the eviction buses of banks 0 and 1 cross once.
Its wires are counted below.

=================================================== ======= ====== ========
Group                                               Per     Banks  Wires
                                                    bank
=================================================== ======= ====== ========
request links and ``in_credit``                     92      2      184
return links, ``out_valid``, ``out_data``           23      2      46
table links, ``tbl_req_*`` and ``tbl_rsp_*``        34      2      68
fill bus to the slice, and from it to bank 2                       516
eviction buses and ``evict_ready``                  258     2      516
bank commands, ``ctl_*`` and ``bist_fail``          5       3      15
bank scan chains                                    5       3      15
top scan, scan control, resets, clocks, controls                   30
total                                                              1,390
=================================================== ======= ====== ========

The spine holds 59.5 free tracks per um on M2, M4 and M6, counted as
before, so its 79.38 um hold 4,723 tracks, of which these wires take 29%.
The global route of the top on this outline ended with no overflow, using
39.7% of M2, 36.1% of M4 and 30.4% of M6 over the whole top (route stage of
run 2026-12-26-closure-2). The spine keeps its M2, M4 and M6 tracks free of
macros along its whole length.

8.4 Pin sides
-------------

The pins are placed as below, spread over the tracks of one layer between
the given places. West and east pins are on M4, north and south pins on M5.
The places are those that the pin stage gave the RTL of commit 799a8a6
(``make top-pins``).

====== ============================================ ===== ================ =====
Edge   Pins                                         Count Place (um)       Layer
====== ============================================ ===== ================ =====
west   ``scan_en``, ``test_mode``, ``scan_in``,     61    2.0 to 42.0      M4
       ``rst_n``, ``ring_rst_n``, ``ring_clk``,
       ``ring_in_*``
west   ``req0_*``, ``req1_*``                       196   42.6 to 172.4    M4
south  ``rsp0_*``, ``rsp1_*``, at the west end      52    2.0 to 46.5      M5
north  ``clk``, at the centre                       1     523.3            M5
north  ``dep_req_*``, ``dep_rsp_*``, above the      23    983.2 to 1,030.6 M5
       table
east   ``axi_*``                                    596   2.0 to 157.7     M4
east   ``ring_out_*``, ``scan_out``                 56    158.0 to 172.4   M4
====== ============================================ ===== ================ =====

The 596 AXI pins take 18% of the 3,250 M4 tracks of the east edge below the
ring and scan outputs.

9 Power
=======

9.1 Bumps
---------

Bumps lie on a 50 um pitch over the whole outline, the first 25 um from the
south-west corner in both axes. A bump in column ``i`` and row ``j``,
counted from 0, is VDD where ``i + j`` is even and VSS elsewhere. The outline
holds 21 columns by 3 rows, at x = 25 to 1,025 um and y = 25, 75 and
125 um, which is 32 VDD and 31 VSS bumps. For the IR analysis each bump
feeds the M9 straps of its own net under a 16 um square centred on it. The
feed points follow the straps, whose places follow the banks, so they are
generated again for each outline (``make top-power-sources``). The sign-off
configuration holds 425 VDD and 400 VSS points, generated on the current
grid, with a bank pitch of 225.74 um and M9 straps on a 6.102 um pitch.

9.2 Grid
--------

The grid is built as below by ``flow/top/pdn.tcl`` and ``flow/bank/pdn.tcl``.
Pitches are those of one net's straps, with the VDD and VSS straps of a
pair side by side.

======== ===== ========== =============================== ====================
Layer    Level Direction  Use                             Width, pitch (um)
======== ===== ========== =============================== ====================
M9       top   vertical   mesh, at the deck's limits      2.0, 6.102
M8       top   horizontal mesh, on the bank pin pitch     1.7, 5.4
M7       top   vertical   to the top's M6                 0.544, 10.8
M7       top   vertical   to the banks' M6 pins, on       0.544, 10.8
                          multiples of 5.4 from each
                          bank's centre line
M7       top   vertical   more over each bank's centre,   0.544, 2.3 (VDD);
                          five VDD and eight VSS straps   0.288, 1.15 (VSS)
M6       top   horizontal to the rails                    0.288, 5.4
M5       top   vertical   to the rails                    0.12, 5.4
M6       bank  horizontal supply pins                     0.288, 5.4
M5       bank  vertical   to the rails                    0.12, 5.4
M5       bank  vertical   macro grid over every SRAM      0.216, 1.35
M5       top   vertical   macro grid over the table       0.216, 1.35
                          SRAMs
M6       top   horizontal macro grid over the table       0.288, 5.4
                          SRAMs
M1, M2   both  rows       followpin rails                 0.018, 0.54
======== ===== ========== =============================== ====================

The bank's M6 pins first stood 10.8 um apart, to leave tracks for the plane
data between the columns. The drop then reached 2.0% at the tag SRAM and
1.2% at the planes, because an SRAM's current ran up to 5.4 um along a thin
M5 strap to the nearest pin, while M6 carried only 9% of the routing demand
(run 2026-12-25-bank-route-4). At 5.4 um, with the wider macro straps, the
bank's drop is 0.33% (run 2026-12-25-bank-route-5). The table macros stand
upright, so their M4 supply rails run east-west, as in the bank's SRAMs.
Their macro grid crosses the rails with M5 straps and carries them up to M7
with M6 straps at the core's pitch.

On the wide bank of section 8.1 the plane data leave each SRAM's pin edge on
M4 into the channel of its pair and rise there on M3 and M5, and only the
wires to the lanes run east-west. The M5 straps of the core cross a 21.06 um
channel four times in 5.4 um pairs and take 6% of its M5 tracks, and the M6
supply pins take 12% of the M6 tracks over the whole bank. The global route
of the bank used 22% of M5 and 20% of M6 with no overflow (run
2026-12-26-bank-outline-1), so the pitches of the bank's grid are kept. The
drop of the wide bank has not been analysed, since no bank on it has been
routed.

The first routed top dropped 12.1% on VDD and 8.2% on VSS, with 31 mA along
a single 1.6 um M9 strap beside a bump over a bank (run
2026-12-25-top-route-2). The banks draw about 4 W/mm2, so M8 and M9, which
carry power only, are drawn at the deck's limits of 2.0 um width and 1.0 um
spacing. The M9 pitch is the bank pitch over the number of 6 um pairs of
straps that fit, so that every bank sees the same straps. With the bank
pitch of 225.74 um of the current outline that is 37 pairs and 6.102 um, as
the grid stage of the RTL of commit 799a8a6 drew it. The bank's abstract
writes its supply straps as 10.8 um segments (Segamat-STC integration notes,
section 9), since the drop analysis draws a block's current at the middle of
each pin shape. A study of this grid on the routed top of run
2026-12-25-top-route-2, with the segments added beside the whole straps,
gave 1.05% on VDD and VSS, and the sign-off of run 2026-12-25-top-route-4
gave 1.07% on VDD and 0.90% on VSS at 242.3 mW. Every via between M7 and M8,
and between M8 and M9, is an array at the deck's pitch, about 2.7 million
cuts in all.

9.3 IR drop
-----------

The limit is 3% static drop on VDD and on VSS at 1.25 times the virus power.
The drop is linear in current, so the limit is 3 / 1.25 = 2.4% at the virus
power that sign-off simulates. The drops of the two levels add, and the
shares below are fixed for sign-off.

================================ ============= ==============================
Level                            Share         At the 0.70 V typical supply
================================ ============= ==============================
top, banks in place              1.6%          11.2 mV
bank                             0.8%          5.6 mV
total at virus power             2.4%          16.8 mV
total at 1.25 times virus power  3.0%          21.0 mV
================================ ============= ==============================

The top gets the larger share because its current passes the thin M9 and the
long M8 and M7 straps, while a bank's grid is short and dense. The virus
power is estimated at 200 mW, which is 2.0 W/mm2 over the outline.

9.4 SRAM power
--------------

The SRAM powers used for the IR analysis are listed below, at one access per
cycle.

==================== ========== ========== ==========
Macro                Each (mW)  Count      Total (mW)
==================== ========== ========== ==========
``fakeram7_128x64``  3.0        32         96.0
``fakeram_32x46``    1.5        4          6.0
``fakeram7_2048x39`` 5.0        2          10.0
total                                      112.0
==================== ========== ========== ==========

10 Clock tree
=============

``clk`` enters at the centre of the north edge and feeds two trees at the
top. The register tree begins with a trunk along the middle of the spine,
which splits in two at each of three levels and ends in eight taps one
eighth of the core apart, so that every tap is the same wire length and
the same number of buffers from the port. The tree builder grows a local
tree from each tap over the sinks of its eighth of the core. A clock gate
drives its registers directly, so that its enable keeps its time, and is
cloned once for each group of at most 16 registers within 24 um. Every leaf
is then delayed, one buffer at a time, towards the 98th percentile of the
leaves' mean arrivals. The second tree is the bank trunk, one branch a bank
along the spine with a repeater at least every 150 um, which ends at each
bank's ``clk`` pin at the centre of its north edge. Each bank's pin leads
the top's registers on its links by the bank's own insertion delay, the
middle of the clock tree path in its timing model. Buffers in front of the
pin set that lead, and where a pin is late even without them, the register
tree's trunk is delayed as a whole. SRAM clock pins hang on the register
tree of their level, not on a separate macro tree. The top's clocks route
on M6 and M7, where they detour least. ``ring_clk`` enters on the west edge
and has its own small tree to the five ring nodes and the ring registers.

At the top, every leaf of either clock must fit the clock gates' groups, at
most 16 sinks within 24 um with the driver near their centre. A leaf that
the tree builder made wider is replaced by one copy of its driver at the
centre of each group, and long clock wires are buffered after that. In run
2026-12-25-top-route-4 the worst clock pin had 43.9 ps at TT against the
60 ps limit. The smallest clock
gate is ICGx2. Clock gates come from the RTL's wrapper, one per pipeline
stage register group and per buffer, with enables decoded from registered
control state and incoming valid signals, and all are open while
``scan_en`` is 1.

11 Test
=======

11.1 Scan
---------

Every flip-flop is scanned. Flops are swapped to ``SDFHx*`` and stitched by
location in the project's scripts, in chains of one clock each and of at
most 1,200 flops. No chain ends on a synchronizer's first stage. Each bank
stitches its own chains behind its scan ports, and the top stitches its own
and connects the banks' chains to its ports. The chains are as in the
Segamat-STC interface description, section 8, and are listed below.

==================== ====== ============ ===============
Chains               Level  Clock        Capacity (flops)
==================== ====== ============ ===============
0 to 10              top    ``clk``      13,200
11                   top    ``ring_clk`` 1,200
12+9k to 19+9k       bank k ``clk``      9,600
20+9k                bank k ``ring_clk`` 1,200
==================== ====== ============ ===============

The chain counts were set from the flip-flops of the RTL for misses under
traffic, 8,414 in a bank and 10,374 in the top's own logic at synthesis,
which eight and ten ``clk`` chains hold at about 1,050 each. With the second
link registers of section 6.3 the top's own logic has 12,151 flip-flops at
synthesis, 12,026 of them on ``clk`` and 125 on ``ring_clk`` (``make
top-synth`` on the RTL of commit 799a8a6). That is more than the 12,000
that ten chains of 1,200 hold, so the top takes an eleventh ``clk`` chain,
which gives about 1,093 flops a chain, and the ports widen to 48 chains.
A scan shift simulation through every chain of the final
netlists runs in ``make signoff`` (``make scan-sim``).

11.2 BIST
---------

Each level's ``stc_bist`` runs March C- over all its macros in parallel at
1.0 GHz: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). It
drives the select register, address, enables, pattern bit and compare
strobe of every wrapper. Each wrapper repeats the pattern bit over its width,
disables addresses beyond its own depth, and returns a fail bit one cycle
after a read. The engine keeps a fail bit per macro until its next start
and gives one done pulse. From the start pulse to the done pulse it takes
10 x 2^ADDR_BITS + 3 cycles, because the last compare lands two cycles after
the last read and the done pulse is registered. That is 1,283 cycles in a
bank (``ADDR_BITS`` = 7) and 20,483 at the top (``ADDR_BITS`` = 11), so a
BIST command lasts about 22,600 cycles with the table sweep.
BIST is started and read through the ring and must pass on the final
netlist.

12 Rules settled by the second review of the plan
=================================================

The second review of the plan raised five cases, S1 to S5. The rules below
settle them, and sections 3, 4.4 and 6.7 apply them.

12.1 Flush and uniform tiles (S1)
---------------------------------

A flush writes every dirty line of every bank to the L2, uniform lines going
to the table as uniform tiles. The table flush walk then writes every uniform
tile to the L2 as a full line of its value and clears its flag. Every line
is invalidated, and the flush ends after the last write response. A flush is
required before the base address changes, and before BIST if the data are to
be kept.

12.2 Commands and the ring reset (S2)
-------------------------------------

Every command, BIST included, first closes and drains the request and depth
ports. BIST ends with the tag and table sweeps, so no March pattern is left
as a valid tag or table entry. A command that has started always finishes,
even if the ring reset is asserted meanwhile.

12.3 Commands and the core reset (S3)
-------------------------------------

The core's acknowledge resets to 1. A request still high during or after a
core reset is therefore acknowledged without being run, and
``STATUS.aborted`` is set. The core takes a new command only after it has
seen the request low, and only once its sweeps have ended.

The outcome of a ``COMMAND`` write is set by the ``ring_clk`` edge Tw on
which node 0 stores it, against the fall F and rise R of ``rst_n``, as listed
below. The window W is 6 ``clk`` cycles for the end of the reset to reach
the acknowledge, which are the capture, the two synchronizer stages, the
two distribution stages and the acknowledge register of ``stc_ctrl``, and 3
``ring_clk`` cycles for the acknowledge to reach the ring, which is 36 ns
with ``clk`` at 1.0 GHz.

============================== ==============================================
Tw                             Outcome
============================== ==============================================
before F                       runs, or is ended by the reset and reported
                               aborted
from F to R                    never runs: ignored while busy reads 1, else
                               acknowledged and reported aborted
from R to R + W                ignored, aborted or run
R + W or later                 a new command, run after the sweeps end
============================== ==============================================

The ``reset`` run of the testbench sweeps the write over these windows and
checks each outcome.

12.4 Depth-clear state (S4)
---------------------------

The depth port writes a group's state and reads it back. A clear sets every
state to ``CLEAR_VALUE.depth``, and a core reset or BIST sets every state to
0. The codes are the depth unit's own, and nothing else changes a state.

12.5 Misses under traffic and the virus AXI rate (S5)
-----------------------------------------------------

The first pass kept a blocking miss, in which a miss stalled the bank until
its line was filled, and its virus run reached 0.769 blocks and 0.163 AXI
beats per cycle. Misses now proceed under traffic as in sections 5.3 and
5.4, so that the virus run can hold the AXI port at its full rate of one
read beat and one write beat a cycle.

That rate is held for an L2 read latency of up to 32 cycles from the AR
handshake to the first R beat and a write response within 32 cycles of the
last W beat. The L2 model of the virus run draws each read's latency from 8
to 32 cycles and never holds ``axi_awready``, ``axi_wready`` or
``axi_arready`` low. Since R returns data in order at one beat a cycle, a
read can also wait behind the beats of earlier reads, so the first beats in
that run come 28 to 33 cycles after their AR handshakes. At a
longer read latency ``L`` the reorder buffers bound each port to about
64 / (``L`` + 31) blocks per cycle, and the rate falls in proportion.

The power and static drop of the virus run count the AXI unit, the table and
the fill and eviction links at the rate that the run measures.

13 Verification plan
====================

13.1 Checks
-----------

The checks below make up the verification plan. Bench runs are selected by
the plusarg ``test`` and are run by the sign-off command's bench check, whose
figures are quoted where they are used (section 7.1). The Murphi models have
been run (section 13.2). Every bench run checks each pass mask, depth
response and L2 write against the testbench's reference model, and each
counterexample of a model becomes a bench case, listed against its finding.

========================== ================================================ =========
Run or model               Content                                          Covers
========================== ================================================ =========
``test=random``            random mixed traffic on both ports, all          R1, R2
                           functions and operations, misses, depth
                           requests, hit latency of every hit in the class
``test=stream``            one tile in bank 3 at one block per cycle,       R5, P2,
                           increment-wrap over overlapping quadrants, a     P3
                           block that must read its line behind three
                           writing blocks, a block forwarded from F behind
                           a block that does not write
``test=peak``              each port over two banks with one tile in each   R12
``test=virus``             every tile a miss, in visits of four             R2, S5,
                           full-coverage blocks, one per quadrant, on both  V7
                           ports in all banks, one missing tile every eight
                           cycles in each bank, increment-wrap and invert
                           alternating, every victim dirty and not
                           uniform, L2 model at full rate with a read
                           latency of 8 to 32 cycles, activity for power,
                           block and AXI rates over the window of section
                           7.2
``test=miss``              misses, evictions and uniform tiles with AW      R1, R8,
                           back-pressure, an evicted tile requested again,  P6, M5,
                           a write to a clean line then at once a miss in   V1, V2,
                           its set, which skips the written line, a miss    V4, V5,
                           then blocks in its set and on the victim's       F2, F4,
                           tile, fills at the L2 model's shortest read      V10
                           latency; each queue of section 6.8 at full and
                           at empty: the miss queue, the AXI read queue
                           with AR held, the AXI write queue and the table
                           links with B held, the bank input queue behind
                           one fill, the eviction buffers with W held, the
                           fill buffers behind reads back to back for one
                           bank while its E stage writes, and a reorder
                           buffer full of misses; uniform victims with W
                           held, every way of a set in use, a miss on a
                           tile whose eviction waits on W or on B; the
                           bench cases of section 13.2 for F2, R8, R1, F4
                           and V10, and F2 again over two banks whose
                           evictions change one table word; a lone miss in
                           every bank at one L2 latency, whose round trips
                           differ by the link registers of section 6.3; a
                           writing hit waiting behind a miss in P while a
                           miss in its set takes a victim, at every FIFO
                           entry and way
``test=depth``             depth reads and writes with eviction updates on  S4
                           the same words, after clear and reset
``test=ring``              configuration writes, flush with a base change,  R10, S1,
                           clear then flush, BIST, a ring reset during each S2, V2,
                           command, flush, BIST and clear each written      F1, F3
                           while fills and evictions are outstanding,
                           flushes whose last request is an evict uniform
                           of the last set walked, in every bank and in
                           one bank behind line evictions held by B; a
                           miss answered without an L2 read right after a
                           clear, so that no table walk runs on
``test=reset``             each reset alone and both together at the        R7, R10,
                           minimum length, from a random start, in          R11, S3
                           mid-traffic, in each cycle of a crossing and of
                           the command handshake, after odd and even
                           numbers of ring writes and after a clear, fills
                           and an open write burst with the L2 model reset
                           by ``rst_n``, each reset alone and both together
                           with fills and evictions outstanding in every
                           bank, an access in the first cycle after each
                           reset ends, a ring reset during a BIST with its
                           result read in ``STATUS``
``test=handshake``         a core reset in each cycle from just before a    H1, H2
                           clear's acknowledge to 40 ns after it, a ring
                           reset released in steps around a clear's end,
                           ``STATUS`` either the whole result or aborted
                           alone
``test=fault``             scan shift through every chain in                scan,
                           ``test_mode``, each output matched against its   BIST,
                           input at any chain length up to 1,200 flops;     H1 to H3
                           BIST with a stuck cell planted in a plane SRAM,
                           a tag SRAM and a table SRAM through the macro
                           models, each fault read in ``STATUS`` and
                           ``BIST_STATUS``; the same BIST with a ring
                           reset during it, with a core reset just after
                           its acknowledge and with both, and a core reset
                           while a bank's node takes its result
macro model test           short write and read pattern on each macro       R3
                           model, seen to fail on an OR-write model
lane four-state check      ``stc_pixel_lane`` in Icarus with the inputs of  lane
                           section 5.6 driven unknown                       function
reset four-state check     the top in Icarus, no control output unknown     R7
                           after reset
Murphi message model       two bank links, ``stc_utt``, ``stc_axi`` and     R8, M5
                           the L2, at the smallest size where requests
                           collide
Murphi pipeline model      stages I to F cycle by cycle with the tag table  R1, P2,
                           and only the stalls and bypasses of section 5.2  P3, P6
gate-level BIST            ``test=ring`` BIST on the final netlist          R3
flow runs                  global route of the top, floorplan check,        R4, R6,
                           routed bank utilization, timing in ``func`` and  R9, L1
                           ``bist`` at both corners, synthesis at both
                           ``LANES`` values
========================== ================================================ =========

13.2 Models
-----------

Both models are kept at the smallest size at which misses under traffic
collide, with tiles that share one set, and both check ownership, data, order
and deadlock. The message model holds one bank with one set of two ways and
three tiles, up to two outstanding misses, two eviction buffers and two fill
buffers, ``stc_utt`` with two operations in flight and the same-word hold of
section 6.5, and ``stc_axi`` with two held writes, two reads, the
read-after-write hold, W in the order of the queued writes and two fill
credits. The L2 takes and answers every transfer after any delay and answers
reads in order. A message that a state does not expect is an error. The
pipeline model follows stages I to F cycle by cycle with the tag word, the
line states of section 5.3, victim selection over the ways not in use, the
allocation and dirty-bit tag writes with their bypass, the miss queue, the
combined write-backs of section 5.1, and the fill writes and victim reads on
the plane port in the order of section 5.3. Each of its blocks carries one
write mask bit and one covered bit, so that a block with its mask set that
covers no pixel is among the cases. The targets ``model-stc_messages`` and
``model-stc_pipeline`` ran the two models as below, on four threads, and
neither found an error.

================= ============ ============= ========
Model             States       Rules fired   Time
================= ============ ============= ========
``stc_messages``  88,315       381,667       1 s
``stc_pipeline``  972,142      7,328,807     86 s
================= ============ ============= ========

The models settle the points below, which sections 5.3, 5.5 and 6.5 leave
open, and the RTL follows them.

=============================== ==============================================
Point                           Rule
=============================== ==============================================
uniform victim                  Its eviction buffer is free once the pixels
                                have been compared, since no beat of it is
                                ever taken.
victim state                    The victim's tile and dirty bit are copied
                                into the miss entry at the allocation, which
                                rewrites them in the tag word before the
                                victim is read. The table flag stays in the
                                line state until the line's next fill is
                                written, which comes after the victim read.
lookup                          A lookup takes its entry of the ``stc_axi``
                                read queue when it is started, uniform or not.
table flush walk                The walk waits, on each word, while a started
                                operation on that word has not written it.
end of the bank flush           ``ctl_done`` waits until the bank has sent
                                its last request as well as the beats of its
                                eviction buffers (5.5).
=============================== ==============================================

Each rule of the plan that a model found wrong, and each rule that was
checked for need, was run with the rule replaced. The replacements and the
errors that the models then report are listed below. Row F1 is a fault of the
plan, fixed as in the table above, rows R1 and R8 show the design review's
findings of those numbers for misses under traffic, and rows V9 and V10 its
findings on the combined write-backs.

===== ============================================ ===========================
No.   Replacement                                  Error in the model
===== ============================================ ===========================
F1    ``ctl_done`` after the walk and the last     a uniform tile is left
      eviction's beats, with an evict uniform      after the flush, its data
      not yet sent on the table link               only in the table
F2    ``stc_utt`` starts an operation while an     the lookup reads the flag
      older one on its word has not written        before the eviction writes
                                                   it, and the fill takes a
                                                   stale L2 line
F3    the table flush walk passes a word with an   a uniform tile is left
      operation in flight                          after the flush
R8    a read is issued while a write of its tile   the fill takes a stale L2
      waits for its response                       line
R1    no tag word bypass after an allocation       a second block on the
                                                   missing tile allocates the
                                                   other way for the same tile
F4    the victim is the way at the pointer         a line whose block is in
      whether or not it is in use                  C, D or E is evicted and
                                                   its write is lost
V9    a block whose write-back is left out still   none
      takes the plane port and holds P
V10   the next block on the line counts as         a block covering no pixel
      writing by its write mask alone, without a   leaves out the write-back
      covered pixel                                of the writer ahead of it,
                                                   and the line keeps its old
                                                   value
===== ============================================ ===========================

Each row is a bench case of ``test=miss`` or ``test=ring``, as below.

===== ========================================================================
No.   Bench case
===== ========================================================================
F1    flush in which the only dirty line of a bank, in the last set walked,
      has all pixels equal, with the table link of that bank held busy by
      line evictions of every bank so that its request is still queued when
      the walk ends.
      No uniform flag is left, and the L2 image equals the model's.
F2    a block writes tile X to one value in every pixel, a miss on Y of the
      same set evicts X, and a block on X follows within two cycles, with the
      L2 model at its shortest read latency.
F3    flush with a uniform dirty line whose eviction is started by the table
      in the cycle in which the table walk reaches its word.
R8    as F2 but with X not uniform, and the L2 model holding B for 32 cycles
      after the last W beat.
R1    tile X not cached, a writing block on X followed in the next cycle by a
      second block on X.
F4    a writing block on cached, clean tile X, and in the next cycle a block
      that misses on tile Y of the same set with X's way at the pointer.
V10   tile X not cached, a block on X that writes every pixel, followed by a
      block on X with the same write mask that covers no pixel, so that both
      wait for the fill and leave P back to back. The L2 image after a flush
      equals the model's.
===== ========================================================================

The V9 replacement loses no data at the pipeline model's size, so that
finding concerns the rate alone and is held by the rate of ``test=virus``.

Sending every dirty victim that is not uniform as evict line with flag clear
also passes, so the table flag rule saves table writes and is not needed for
correctness. The hold of P while a fill write or a victim read waits cannot be
shown needed at the pipeline model's size, where at most one looked-up block
stands ahead of the block in B. The model checks that neither waits more than
three cycles. With that bound set to one cycle it also passes, with the
combined write-backs and with the V9 replacement, so the model does not show
the plane port cycles that the combined write-backs save.

The message model holds one bank because two banks of its size, with one or
two misses each, passed 10 million states without ending within 400 s. It
therefore leaves out two links in round-robin order, two banks' fields of one
table word changed together, and the W grant and R order between banks. It
also leaves out the clear and BIST commands, the depth port, the surface
change and the order of responses, and moves both beats of a line in one
step. The pipeline model holds a bank input FIFO of two entries, because with
three it passed 11 million states without ending within 380 s, and values
counted modulo 2 in a line of one pixel. It leaves out the two-cycle stage D
of ``LANES`` below 16, quadrants, merges and pass masks, the bank commands
and the messages of the miss path, which the message model and the
transaction-level reference model cover. The models, their counterexamples
and their runs are described in the Segamat-STC reference models, sections 2
to 5.

13.3 RTL status
---------------

The RTL was frozen after the first full pass, with a blocking miss (runs
2026-12-25-bank-route-9 and 2026-12-25-top-route-4). The freeze is lifted
for misses under traffic (sections 5.3, 5.4, 6.4 to 6.6 and 12.5), which
the Segamat-STC design review, S5 and V1 to V12, gives as the reason, and
for the link registers of the 6:1 outline (section 6.3). The bench,
coverage and mutants pass on the RTL of commit d5c0298, which synthesizes
to 40,503 bank instances and 38,217 cells of the top's own logic (section
1.2). The trial runs of section 6.3 asked for second registers on the runs
of the whole length, which commits db8a062 and 7c87801 add without changing
the bank. The bench passes on them (section 7.2). The RTL is frozen
again from commit 02281f2, the last change to it, on which both levels were
built to GDS and passed their sign-off runs (run 2026-12-27-closure-7). At
synthesis it gives 40,494 bank cells and 42,033 cells of the top's own
logic (the synthesized cell counts of that run's sign-off runs; 37,285 and
38,126 with buffers and ties aside). A change to the RTL after
that commit needs its reason in the Segamat-STC design review, as the
lifted freeze had. The command handshake across the resets was changed
after release 1.0 for that review's H1 to H3: the node's request after a
ring reset, the core's acknowledge and its reset of the result in
``stc_ctrl`` and ``stc_ring_regs``, and the BIST fault bits of
``stc_bist``, which lost their reset. The bench passes on that RTL
(``signoff run --only bench``).
