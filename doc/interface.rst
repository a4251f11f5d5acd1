.. ==========================================================================
.. interface.rst      Segamat-STC ports, packing and register map
.. ==========================================================================

=================================
Segamat-STC interface description
=================================

1 Overview
==========

Segamat-STC is the stencil bit-plane cache of one render-backend slice. The
top level ``stc_top`` accepts 4x4-pixel blocks on two request ports, tests and
updates their stencil values in four bank partitions (``stc_bank``, instances
``u_bank0`` to ``u_bank3``), and returns one 16-bit pass mask per block on the
response port of the same number, in request order. The uniform-tile table
and the depth-clear states are held at the top and read by the depth unit.
Lines are filled from and written back to the L2 over an AXI4 master port.
Configuration, commands and BIST are reached over a byte-wide register ring
on its own clock.

All ports except the ring and scan ports are synchronous to the rising edge
of ``clk``. Every valid/ready port transfers one item in each cycle in which
both ``valid`` and ``ready`` are high. A valid item is held, unchanged, until
it is transferred.

2 Clocks and resets
===================

The clock and reset ports are listed below.

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
``clk``        in    core clock, 1.0 GHz (100 MHz while shifting scan)
``rst_n``      in    core reset, active low, asynchronous to ``clk``
``ring_clk``   in    ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n`` in    ring reset, active low, asynchronous to ``ring_clk``
============== ===== ========================================================

Both resets are synchronized inside the design. The lengths that each reset
must be held, and what a reset of one domain alone does, are given in the
specification, section 3. The L2 port is reset with the core, so ``rst_n`` is
also the reset of the AXI link and of the L2 side of it.

3 Request ports
===============

3.1 Signals
-----------

The two request ports are identical. Port ``N`` is 0 or 1.

=================== ===== ===================================================
Port                Dir   Description
=================== ===== ===================================================
``reqN_valid``      in    a block is offered
``reqN_ready``      out   the block is accepted in this cycle
``reqN_data[95:0]`` in    the block, packed as in section 3.2
=================== ===== ===================================================

3.2 Block packing
-----------------

A request is packed as follows. Bit 0 is the least significant bit.

========= ============= ======================================================
Bits      Field         Meaning
========= ============= ======================================================
13:0      ``tile``      tile number; ``tile[1:0]`` selects the bank
15:14     ``quad``      4x4 quadrant of the 8x8 tile
31:16     ``cover``     coverage, one bit per pixel of the block
47:32     ``zpass``     depth test result, 1 where the depth test passed
48        ``face``      0 front-facing, 1 back-facing
56:49     ``ref``       stencil reference value
64:57     ``cmask``     compare mask
72:65     ``wmask``     write mask, one bit per bit plane
75:73     ``func``      compare function (section 3.4)
78:76     ``op_sfail``  operation where the stencil test fails
81:79     ``op_zfail``  operation where the stencil test passes and depth fails
84:82     ``op_zpass``  operation where both tests pass
92:85     ``tag``       request tag, returned with the pass mask
95:93     reserved      ignored
========= ============= ======================================================

3.3 Pixel order
---------------

Bit ``i`` of ``cover``, ``zpass`` and of the pass mask belongs to pixel
``i`` of the block, at row ``i[3:2]`` and column ``i[1:0]`` of the quadrant.
Quadrant ``quad`` covers rows ``4*quad[1]`` to ``4*quad[1]+3`` and columns
``4*quad[0]`` to ``4*quad[0]+3`` of the tile. The pixel of the tile at row
``y`` and column ``x`` has index ``p = 8*y + x``, from 0 to 63.

3.4 Stencil test and operation
------------------------------

The stencil test of a covered pixel with stored value ``s`` compares
``ref & cmask`` with ``s & cmask`` by the function below. With ``face`` equal
to 1 and the back test disabled, or ``face`` equal to 0 and the front test
disabled (register ``STENCIL_CTRL``), the block is treated as ``func`` =
ALWAYS with all three operations KEEP.

===== ========== ==================================
Code  Function   Passes when
===== ========== ==================================
0     NEVER      never
1     LESS       ``(ref & cmask) <  (s & cmask)``
2     EQUAL      ``(ref & cmask) == (s & cmask)``
3     LEQUAL     ``(ref & cmask) <= (s & cmask)``
4     GREATER    ``(ref & cmask) >  (s & cmask)``
5     NOTEQUAL   ``(ref & cmask) != (s & cmask)``
6     GEQUAL     ``(ref & cmask) >= (s & cmask)``
7     ALWAYS     always
===== ========== ==================================

A covered pixel takes ``op_sfail`` where the stencil test fails,
``op_zfail`` where it passes and ``zpass`` is 0, and ``op_zpass`` where both
pass. The operation gives a result ``r`` from the table below, and the stored
value becomes ``(s & ~wmask) | (r & wmask)``. An uncovered pixel keeps its
value.

===== ============ ============================================
Code  Operation    Result ``r``
===== ============ ============================================
0     KEEP         ``s``
1     ZERO         0
2     REPLACE      ``ref``
3     INCR_SAT     ``s + 1``, held at 255
4     DECR_SAT     ``s - 1``, held at 0
5     INVERT       ``~s``
6     INCR_WRAP    ``s + 1`` modulo 256
7     DECR_WRAP    ``s - 1`` modulo 256
===== ============ ============================================

Bit ``i`` of the pass mask is 1 where pixel ``i`` is covered and both the
stencil test and the depth test passed.

4 Response ports
================

The two response ports are identical. Port ``N`` returns the pass masks of
the blocks accepted on request port ``N``, in the order they were accepted.

=================== ===== ===================================================
Port                Dir   Description
=================== ===== ===================================================
``rspN_valid``      out   a pass mask is offered
``rspN_ready``      in    the pass mask is taken in this cycle
``rspN_data[23:0]`` out   ``[15:0]`` pass mask, ``[23:16]`` request tag
=================== ===== ===================================================

At most 64 blocks of one port are outstanding. A port whose responses are
held by ``rspN_ready`` stops accepting requests once 64 are outstanding, and
never stops the other port.

5 Depth port
============

5.1 Signals
-----------

The depth unit reads and writes the 3-bit depth-clear state of a tile group.
Group ``g`` holds tiles ``4g`` to ``4g+3``. The ports are listed below.

======================= ===== ===============================================
Port                    Dir   Description
======================= ===== ===============================================
``dep_req_valid``       in    a request is offered
``dep_req_ready``       out   the request is accepted in this cycle
``dep_req_data[15:0]``  in    ``[11:0]`` group, ``[14:12]`` state to write,
                              ``[15]`` 1 to write, 0 to read
``dep_rsp_valid``       out   a state is offered
``dep_rsp_ready``       in    the state is taken in this cycle
``dep_rsp_data[2:0]``   out   the group's state after the request
======================= ===== ===============================================

5.2 Behaviour
-------------

Every request gives exactly one response, in request order. A read returns
the stored state. A write stores the given state and returns it. The codes
are the depth unit's own, except that every group holds 0 after a core reset
and the value of ``CLEAR_VALUE.depth`` after a clear command. Nothing else
changes a state. Requests are not accepted while a core reset, the sweep
after it, or a ring command (section 7.4) is in progress.

6 AXI4 master port
==================

6.1 Signals
-----------

The port is an AXI4 master with a 256-bit data bus. Signals whose value
never changes are left out of the port list, and the L2 must take them as
the fixed values of section 6.2.

========================== ===== ============================================
Port                       Dir   Description
========================== ===== ============================================
``axi_awvalid``            out   write address valid
``axi_awready``            in    write address ready
``axi_awaddr[39:6]``       out   write address, 64-byte aligned
``axi_wvalid``             out   write data valid
``axi_wready``             in    write data ready
``axi_wdata[255:0]``       out   write data
``axi_wlast``              out   last beat of the burst
``axi_bvalid``             in    write response valid
``axi_bready``             out   write response ready
``axi_bresp[1:0]``         in    write response
``axi_arvalid``            out   read address valid
``axi_arready``            in    read address ready
``axi_araddr[39:6]``       out   read address, 64-byte aligned
``axi_rvalid``             in    read data valid
``axi_rready``             out   read data ready
``axi_rdata[255:0]``       in    read data
``axi_rlast``              in    last beat of the burst
``axi_rresp[1:0]``         in    read response
========================== ===== ============================================

6.2 Use of AXI
--------------

Every transfer is one 64-byte tile line in a burst of two beats: ID 0,
``LEN`` 1, ``SIZE`` 5, ``BURST`` INCR, every write strobe set, normal
non-secure data access, no lock, cache or QoS attributes. Because every
transaction has ID 0, the L2 returns read data and write responses in
request order. The AXI unit counts the beats of each read and does not read
``axi_rlast``.

The line of tile ``t`` lies at byte address ``BASE + 64*t``, taken modulo
2^40, where ``BASE`` is the surface base address of the configuration
registers. Byte ``j`` of
beat 0 holds the stencil value of pixel ``j``, and byte ``j`` of beat 1 that
of pixel ``32 + j``.

A write burst may begin on W before AW, and W carries the beats of the
bursts in the order of AW. At most 32 writes and 32 reads are outstanding. A
read of a line is never issued while a write of the same line waits for its
response. The port carries one read beat and one write beat in every cycle
under the virus load for an L2 read latency of up to 32 cycles, from the AR
handshake to the first R beat, and a write response within 32 cycles of the
last W beat. ``axi_rready`` may be low between reads while a bank has no free
fill buffer, and never within a burst. A response other than
OKAY sets ``STATUS.axi_error``, and the data is used as given.
``axi_bready`` and ``axi_rready`` are low during a core reset and the sweep
after it.

7 Register ring
===============

7.1 Signals
-----------

The ring ports are synchronous to ``ring_clk``.

========================= ===== =============================================
Port                      Dir   Description
========================= ===== =============================================
``ring_in_valid``         in    a byte is offered
``ring_in_data[7:0]``     in    the byte
``ring_out_valid``        out   a byte leaves the ring
``ring_out_data[7:0]``    out   the byte
========================= ===== =============================================

7.2 Protocol
------------

A packet is three bytes with ``ring_in_valid`` high in three consecutive
cycles, followed by at least one cycle with it low. The first byte is the
header ``{write, node[2:0], address[3:0]}``, and the second and third bytes
are data bits 15:8 and 7:0.

The ring passes node 0 (the top), then nodes 1 to 4 (banks 0 to 3), and
leaves at ``ring_out``. Each node delays the stream by one ``ring_clk`` cycle
and passes every packet on. A node named in a header acts on the
packet: for a write it stores the data and passes the packet unchanged, and
for a read it replaces the two data bytes with the register's value. Node 0
stores a write on the ``ring_clk`` edge after the one that samples the
packet's third byte, and the outcomes of section 7.4 are taken against that
edge. A
packet to node 5, 6 or 7 returns unchanged. A write to a read-only register,
or to an address that is not listed, changes nothing. A read of an address
that is not listed returns 0.

The ring reset is synchronized before it acts. ``ring_out_valid`` is low
from the fifth ``ring_clk`` edge after ``ring_rst_n`` falls until the reset
has ended. Bytes that arrive in that time, or in the first four cycles after
``ring_rst_n`` rises, may be dropped, and every byte from the fifth cycle on
is taken. These cycles are counted from the first ``ring_clk`` edge that
samples ``ring_rst_n`` high, which is cycle 1.

7.3 Registers of node 0
-----------------------

The top's registers are listed below. Registers marked RW reset to 0 on the
ring reset, except ``STENCIL_CTRL``, which resets to 3. Bits outside the
listed fields read 0.

======= ================ ====== ==============================================
Address Name             Access Fields
======= ================ ====== ==============================================
0       ``BASE_LO``      RW     ``[15:0]`` base address bits 21:6
1       ``BASE_MID``     RW     ``[15:0]`` base address bits 37:22
2       ``BASE_HI``      RW     ``[1:0]`` base address bits 39:38
3       ``STENCIL_CTRL`` RW     ``[0]`` front test enable, ``[1]`` back test
                                enable
4       ``CLEAR_VALUE``  RW     ``[7:0]`` stencil value, ``[10:8]`` depth
                                state, used by the clear command
5       ``COMMAND``      RW     ``[0]`` flush, ``[1]`` clear, ``[2]`` BIST;
                                read back as the pending request, 0 while
                                none is pending
6       ``STATUS``       R      section 7.5
======= ================ ====== ==============================================

The core takes a copy of registers 0 to 4 after every write to any of them,
and once after each core reset, before its ports open. A write has
completed once its packet has left ``ring_out``. A request accepted before
a write has completed uses the old or the new configuration, so
software changes the configuration only while the request ports are idle,
``STATUS.open`` is 1 and ``STATUS.busy`` is 0, and after a flush. After a
ring reset, the next write to any of registers 0 to 4 copies all five,
reset values included.

7.4 Commands
------------

Writing ``COMMAND`` with exactly one bit set starts that command while
``STATUS.busy`` is 0. Any other write is ignored. While a command runs, the
request ports and the depth port are not ready. Blocks accepted before the
command are completed first, and their responses are sent.

=========== =================================================================
Command     Effect
=========== =================================================================
flush       every dirty line is written to the L2, every uniform tile of the
            table is written to the L2 as a full line and made non-uniform,
            every line is invalidated, and the command ends after the last
            write response
clear       every tile becomes uniform with ``CLEAR_VALUE.stencil``, every
            group's depth state becomes ``CLEAR_VALUE.depth``, and every line
            is invalidated without write-back
BIST        March C- on all 38 SRAMs, then the sweeps of a core reset, so
            that every tile is non-uniform, every line invalid and every
            depth state 0; the result is in ``STATUS``
=========== =================================================================

A command that has started always runs to its end, even if the ring reset is
asserted meanwhile, and its result reaches ``STATUS`` whenever node 0 sees
it running after the ring reset. A core reset ends a running command, and
leaves the result of a command that has just ended. A command still
requested when a core reset ends is acknowledged without being run, and
``STATUS.aborted`` is set. Taken against the ``ring_clk`` edge on which
node 0 stores the ``COMMAND`` write, a write stored while ``rst_n`` is low
never runs, and is either ignored or acknowledged with ``STATUS.aborted``
set. A write stored 6 ``clk`` cycles and 3 ``ring_clk`` cycles (36 ns with
``clk`` at 1.0 GHz) or more after ``rst_n`` rises is a new command, which
runs once the sweeps of the reset have ended. In the time between,
the write can be ignored, aborted or run, and ``COMMAND`` reads the code
afterwards only if the command will run. A flush is required before the base address
changes and before BIST, if the data in the cache is to be kept.

7.5 ``STATUS`` fields
---------------------

The fields of ``STATUS`` are listed below. The sticky bits are cleared by
the ring reset and by the start of the next command.

====== ============== =======================================================
Bit    Name           Meaning
====== ============== =======================================================
0      ``open``       the request ports are open (not in reset, sweep or
                      command), synchronized, so it follows the ports by
                      up to three ``ring_clk`` cycles
1      ``busy``       a command is pending or running
2      ``aborted``    the last command was ended by a core reset, sticky
3      ``bist_done``  the last BIST has completed, sticky
4      ``bist_fail``  the last BIST found a fault in any SRAM, sticky
5      ``axi_error``  an AXI response other than OKAY was seen, sticky
9:6    ``bank_fail``  BIST fault in bank 0 to 3
10     ``table_fail`` BIST fault in a table SRAM
====== ============== =======================================================

7.6 Registers of nodes 1 to 4
-----------------------------

Each bank's node holds the registers below, all read-only. Bits outside
the listed fields read 0.

======= =============== ======================================================
Address Name            Fields
======= =============== ======================================================
0       ``BIST_STATUS`` ``[0]`` done, ``[1]`` fail, ``[9:2]`` fault in plane
                        SRAM 0 to 7, ``[10]`` fault in the tag SRAM
1       ``BANK_ID``     ``[1:0]`` bank number
======= =============== ======================================================

8 Scan ports
============

Scan ports are used only in the ``shift`` mode and in capture with
``test_mode`` high.

===================== ===== ==================================================
Port                  Dir   Description
===================== ===== ==================================================
``scan_en``           in    1 to shift every chain
``test_mode``         in    1 in test; gates every chain's input and output
``scan_in[47:0]``     in    chain inputs
``scan_out[47:0]``    out   chain outputs, 0 while ``test_mode`` is 0
===================== ===== ==================================================

Chains 0 to 10 hold the top's ``clk`` flip-flops and chain 11 its
``ring_clk`` flip-flops. Chains ``12 + 9k`` to ``20 + 9k`` are those of bank
``k``, with the bank's chains 0 to 7 on ``clk`` and chain 8 on
``ring_clk``. Every chain
holds at most 1,200 flip-flops of one clock. Clock gates are open while
``scan_en`` is 1.

9 Ordering
==========

A bank serves its blocks in the order in which they reach it, so blocks on
one tile are served in order, and a miss delays the blocks behind it in its
bank but never reorders them. The outcome where requests meet on one address
or resource is given below.

============================================ ================================
Case                                         Outcome
============================================ ================================
one port, blocks on one tile back to back    each block sees the results of
                                             every earlier block of its port
both ports, blocks on one tile at once       each block is applied whole;
                                             the order between the ports is
                                             free, each port's own order
                                             holds
both ports on one bank                       served one block per cycle in
                                             round-robin order; neither port
                                             can block the other's
                                             responses
blocks on a tile whose fill is outstanding   each waits for that fill, in
                                             order; the tile is filled once
a miss on a tile whose eviction is           the miss returns the data as
outstanding, before or after its beats have  evicted
left the bank
an eviction and a fill of the same tile      the read waits for the write's
at ``stc_axi``                               response; the fill holds the
                                             data as evicted
every way of a set in use                    the bank stops looking up
                                             blocks until a way is free;
                                             blocks keep their order
a depth write and an eviction update on one  both take effect, each on its
table word                                   own fields; the order is free
flush, clear or BIST during traffic, with    blocks accepted before the
fills and evictions outstanding              command complete first, every
                                             fill is written and every
                                             write has its response; no
                                             block is accepted until the
                                             command ends
core reset with fills and evictions          every block not yet returned,
outstanding                                  fill and write is dropped; a
                                             write whose response has not
                                             come may or may not have
                                             reached the L2
ring reset with fills and evictions          no effect on blocks, fills or
outstanding                                  evictions
depth requests during traffic                served in their own order,
                                             independent of blocks
============================================ ================================

10 Partition ports
==================

The bank partition ``stc_bank`` is hardened once and placed four times. Its
ports are listed below. ``rst_n`` and ``ring_rst_n`` at the bank are the
synchronized resets from the top, already registered, and are sampled on
the clock edge.

=========================== ===== ===========================================
Port                        Dir   Description
=========================== ===== ===========================================
``clk``, ``ring_clk``       in    clocks
``rst_n``, ``ring_rst_n``   in    synchronous resets from the top
``bank_id[1:0]``            in    bank number, tied at the top
``in_valid``                in    a block enters the bank's input FIFO
``in_data[89:0]``           in    ``{seq[5:0], port, req[84:2]}``, the
                                  request without ``tile[1:0]``, tag and
                                  reserved bits
``in_credit``               out   one pulse for each entry leaving the FIFO
``out_valid``               out   a pass mask leaves the bank
``out_data[22:0]``          out   ``{seq[5:0], port, pass[15:0]}``
``tbl_req_valid``           out   a table request is offered
``tbl_req_ready``           in    the table request is taken
``tbl_req_data[34:0]``      out   ``{lookup, evict[1:0], value[7:0],
                                  victim[13:2], tile[13:2]}``; ``lookup``
                                  asks for ``tile``; ``evict`` 0 none, 1
                                  evict uniform with ``value``, 2 evict line
                                  with flag clear, 3 evict line, each of
                                  ``victim``
``tbl_rsp_valid``           in    the answer to a lookup
``tbl_rsp_data[8:0]``       in    ``{uniform, value[7:0]}``
``fill_valid``              in    a fill beat for this bank
``fill_data[255:0]``        in    fill data, shared by all banks
``fill_credit``             out   one pulse for each fill buffer written
``evict_valid``             out   an eviction beat is offered
``evict_ready``             in    the eviction beat is taken
``evict_data[255:0]``       out   eviction data
``ctl_flush``               in    one-cycle pulse: write back and invalidate
``ctl_clear``               in    one-cycle pulse: invalidate
``ctl_bist``                in    one-cycle pulse: BIST, then invalidate
``ctl_done``                out   one-cycle pulse at the end of a command
``bist_fail``               out   the last BIST found a fault
``ring_in_valid``,          in    ring input
``ring_in_data[7:0]``
``ring_out_valid``,         out   ring output
``ring_out_data[7:0]``
``scan_en``, ``test_mode``  in    scan control
``scan_in[8:0]``            in    chain inputs
``scan_out[8:0]``           out   chain outputs
=========================== ===== ===========================================

The input FIFO holds 32 entries and has no ready signal. The crossbar keeps
one credit for each entry and sends only with a credit. A bank sends its
miss requests in allocation order, each with its eviction part ahead of its
lookup, and sends a request only after its victim has been read. A lookup
answered non-uniform is followed by exactly two fill beats, in the order of
the bank's non-uniform answers, and ``stc_axi`` sends a read's beats only
while the bank has one of its two fill credits. Only line evictions offer
beats, two each, in the order of the bank's requests.
