.. ==========================================================================
.. 2026-12-26-closure.rst    Re-closure of both levels on the 6:1 outline
.. ==========================================================================

===========================================
Closure runs, 26 December 2026
===========================================

1 Purpose
=========

These runs rebuilt the bank and the top of the RTL for misses under traffic
on the 6:1 outline, with the second link registers of the specification,
section 6.3, and fixed what each run showed at its cause. The bank was built
by make in the project's own build folder with 8 threads for its later
stages, so that the final sign-off run finds its stages up to date. Trials
of the top ran in folders of their own with 4 threads, on the views of the
trial bank of run 2026-12-26-trial (``bank-trial-2``), whose outline is the
bank's.

2 Bank clock tree
=================

The trial sign-off of run 2026-12-26-bank-trial-full failed on port skew,
50.5 ps at SS against 50 ps, on 9 of 5,723 port registers such as
``e_write_plane[2]_reg``, and passed clock slew with 59.66 ps at TT against
60 ps. The registers that came late hung on leaves of one feed net,
``clknet_3_0__leaf_clk_regs``, which also fed the clock copies of planes 0, 1
and 2, up to 87 um from its driver.

The first fix placed each SRAM's copy beside the feed net's driver, so that
the copy drove the long wire itself. The tree stage then read::

   cts          slow   setup       -82.8       -147.4       12

The copies' long wires reached the SRAM clock pins with 170 ps of slew and
clocked plane 2 at 488 ps against 262 ps at the registers, and the hold
repair then put three hold buffers (390 ps) on the setup path into its
write data. That fix was dropped.

The fix kept (``flow/cts.tcl``) puts each copy beside its SRAM's clock pin
again, gives each feed net one copy while another nearby leaf has a free
feed, and builds leaves of at most 16 sinks within 30 um (the defaults were
20 and 50 um). The tree stage then read::

   cts          slow   setup        -0.4         -0.4        1
   cts          slow   hold         21.9          0.0        0
   cts          fast   hold         14.0          0.0        0

with 103 hold buffers in all, against 5,935 on the trial bank. The tree
has only five feed nets at the level above its leaves, so planes 5, 6 and 7
still share a feed net with other copies.

3 Bank build
============

Global route: overflow 0 (M3 57.1%, M5 51.2%), wire 647,582 um; setup after
its repair +10.3 ps at SS, hold +12.9 ps at FF. Detailed route: 0
violations. Extracted before the routed ECO: setup -50.3 ps at SS on 76
endpoints. The ECO's detailed route stopped once on DRT-1231 (no access
point on ``u_fifo/g_entry[5].stored[59]_reg/D``), and its second attempt
routed the whole bank again, from 23,065 markers to 0. The final stage then
read setup -1.8 ps at SS on 6 endpoints (``u_miss/miss_head[0]_reg`` into
plane 7, and ``u_fwd`` lane copies into ``e_line``) and hold -14.1 ps at FF
on one (``d_operands[80]_reg`` to ``out_data[18]_reg``).

A second routed round on re-extracted wires (the top's ``eco2.tcl``) added
2 buffers and 8 hold buffers, stopped on DRT-1231 at
``u_miss/g_fill_buffer[1].g_beat[1].beat[129]_reg/SE``, routed the whole
bank again and ended with 80 router markers after 64 iterations, at setup
-13.0 ps. It was dropped. The second round is now threshold swaps only
(``flow/eco_vt.tcl``), which leave every wire as it is: 6 swaps took setup
from -1.8 to +3.1 ps. A first version also swapped 94 cells on scan paths to
``scan_out``, whose setup it read with the scan controls free at the
functional period; setup is now swapped with the controls held.

The hold miss stayed: its path is the launch register, an RVT inverter and
an RVT hold buffer, and its capture clock arrives 58 ps after the launch
clock (233.3 against 175.1 ps at FF), so no flavour swap covers 14.1 ps. A
hold buffer placed by the repair and routed on its own also stopped on
DRT-1231 at the same flop (scratch run), so the bank's routed ECO needs a
pin-access fix before it can add cells.

Sign-off of this bank (``signoff run signoff/stc_bank.toml -j 6``, own
folder): SIGNOFF FAIL, 24 passed; failed slack (hold -14.1 ps at FF, the one
endpoint above, in every mode), gatesim and record; open clocks. Among the
passes: power 64.19 mW over the virus window, IR drop 0.616% VDD and 0.507%
VSS (limit 0.8%) at ``sram_clock_buffer_5``, DRC (3 of 3 items), LVS,
routing 0 markers, electrical, mutants, coverage, crossings. Gatesim failed
on the sequencer assertion of ``stc_top`` in the first cycle of every run
that starts from random register states, before any reset; the assertions
now hold off until a core reset has been seen, and the bank's gatesim then
passed 18 of 18. Clocks:

* port skew 74.2 ps at SS against 50 (19 of 5,723 port registers,
  ``u_miss/g_evict_group[2].pick[3]_reg`` at 407.6 ps against a mean of
  333.4 ps), 63.8 ps at TT and 57.9 ps at FF;
* clock slew 66.1 ps at TT against 60 (19 pins, on
  ``u_miss/g_fill_buffer[1].g_beat[0]`` registers).

The leaf clustering of section 2 caused both. Each variant of the tree stage
below was run on the same placed bank and measured there on placement
parasitics at SS (latest register arrival less the mean over all registers,
which the trial sign-off showed within 4 ps of its port skew, and the worst
estimated slew at a register clock pin):

======= ============================================= ============ ========== ============
Variant Tree                                          Latest less  Worst slew Hold buffers
                                                      mean (ps)    (ps)
======= ============================================= ============ ========== ============
A       defaults, nearest leaf's feed (trial-full)    47.0         55.8       5,935
B       leaves of 16 within 30 um, one copy a feed    69.8         82.5       103
C       defaults, one copy a feed                     44.5         65.2       5,731
D       leaves of 16 within 30 um, nearest leaf       57.4                    3,470
E       C, and drivers of slow or late nets sized up  46.0         58.9       5,734
======= ============================================= ============ ========== ============

Variant C is in ``flow/cts.tcl`` (commit 02281f2). Its bank was then built
to the final stage by hand, stage by stage with the committed scripts and 4
threads, in a folder of its own (run ``2026-12-26-closure-bank-c``); make
runs these stages with 8 threads, which can place and route differently.
Its tree stage inserted 5,731 hold buffers and ended at setup +3.9 ps (SS)
and hold +13.8 ps (FF); its global route repaired to +11.2 ps and +14.1 ps;
extracted before the ECO, setup -38.1 ps on 54 endpoints. This time the
routed ECO met no DRT-1231 and ended with no router marker. The final stage
read setup +4.2 ps at SS and hold +7.9 ps at FF, 52.5% utilization, and the
registers' latest arrival 38.4 ps after their mean at SS.

A sign-off run of clocks, slack and electrical on that bank (``signoff
run signoff/stc_bank.toml --only clocks,slack,electrical``, own folder)
passed every item: port skew 38.4 ps at SS (at most 50), clock slew 59.6 ps
at TT (at most 60, on ``u_fifo/g_entry[29].stored[53]_reg``), setup +4.2 ps
(``u_fifo/head_ptr[1]_reg`` to ``c_operands[57]_reg``, the FIFO read mux)
and hold +7.9 ps (``e_line[365]_reg`` into plane 5's write data) in every
mode. It failed only on the two pending rows that nothing fails under. No
GDS or views were written from it, and the other checks were not run on
it. The top of section 6 was built on the bank of variant B.

4 Top placement density
=======================

On the earlier trial top (run ``top-trial-3``), the global route did not
converge (GRT-0116, 775 overflows), most in the west end, where the return
unit of 12,777 cells packed into its upper corner at the placement density
of 0.60, while the spine above the banks stayed almost empty. The top's own
cells take 5,494 um2 of movable area in a core whose blocks leave about
90,000 um2 free. The same placement database was placed again:

* at density 0.30 and routability-driven, global placement stopped with
  ``[ERROR GPL-0305] RePlAce diverged during gradient descent calculation``
  after its routability passes had failed to bring the estimated congestion
  under 1.128;
* at density 0.30, timing-driven only, placement gave setup +0.6 ps at SS,
  TNS 0 (it was -51.0 ps), and the global route converged with no overflow
  (M2 34.8%, M3 26.2%, M4 30.3%, M6 28.2%, M7 0.9%; wire 2,119,189 um).

The top is placed at 0.30 (``TOP_PLACE_DENSITY`` in the Makefile). That
global route, on the RTL without the second link registers, showed the
classes of misses that those registers were added for, before any repair::

   -486.0 ps      1  u_tbl_req_slice[2] -> u_ctl_west
   -430.1 ps     36  core_reset_sync_n_reg -> u_axi
   -358.5 ps      5  u_axi -> u_evict_slice[0]
   -332.9 ps     71  u_evict_slice[0] -> u_axi
   -318.1 ps    795  u_axi -> u_axi    (eviction grant into the W entries)
   -294.5 ps     49  u_ctrl -> u_ctl_east
   -158.0 ps     17  u_tbl_req_slice[0] -> u_utt
   -129.0 ps      1  u_fill_credit_reg[0] -> u_axi
    -97.7 ps      6  u_ingress -> u_ingress
    -95.0 ps      8  u_utt -> u_utt

5 Scan chains of the top
========================

With the second link registers the top's own logic synthesized to 42,032
cells and 12,151 flip-flops, 12,026 of them on ``clk``, more than ten chains
of 1,200 hold. The top now has eleven ``clk`` chains and one ``ring_clk``
chain, 48 ports in all (commit cd98521). The bank synthesized to the same
netlist, byte for byte, with the changed package.

6 Top
=====

The top of commit cd98521 (second link registers, 48 chains) was built by
make on the bank of section 3, with 4 threads to placement and 8 after.

Floorplan: core 1,044.36 by 172.26 um, die 1,046.52 by 174.42 um (6.0:1),
west end 46.4 um, east end 95.0 um, AXI column 28.8 um (23.8 um needed),
42,032 cells at synthesis. The macro stage placed every link register by
query, among them the 61 registers in the middle of the spine at x 474.6 to
514.6 um, the reset synchronizer at x 249.4 to 269.4 um and the 1,545
registers of the second eviction slices over x 890.4 to 979.2 um.

Placement at density 0.30: setup +0.2 ps at SS, TNS 0 (ideal clocks), 61,291
instances, utilization 53.0%. Stage time 2,288 s.

Clock tree: after the tree and before its repair, setup -162.9 ps at SS
(446 endpoints) and hold -130.1 ps at SS (560). The leaf balance delayed
every leaf towards the 98th percentile of the leaves' mean arrivals (558.1
ps at SS, 3,277 delay buffers in its first round), so the latest 2% kept
their lateness: after the stage 13,473 of 13,498 register clock pins arrive
between 625 and 775 ps at SS and 25 between 825 and 855.5 ps, all at the
east end (``u_utt/walk_word_q``, ``u_bist``, ``u_axi/axi_awaddr``). The port
budgets count from the mean arrival, so the hold repair put hold buffers on
the AXI inputs into those registers, and the stage ended at::

   cts          slow   setup      -139.3      -1383.1       25
   cts          slow   hold         25.2          0.0        0
   cts          fast   hold         14.7          0.0        0

with the 25 failing endpoints on ``axi_awready`` to ``u_axi/axi_awaddr``
(two hold buffers of 174 and 105 ps on the worst). The leaf balance is to
take the latest leaves as well before the top is routed.

Global route (route stage, layer adjustment 0.25 on M2 to M7): it
converged after 26 of its 30 extra iterations with no overflow (M2 39.9%,
M3 31.6%, M4 35.8%, M5 21.9%, M6 30.6%, M7 4.7%), where the top of the
earlier RTL at density 0.60 had stopped with 775 overflows. Timing on the
global route before its repair::

   groute       slow   setup      -673.6    -181337.3     1733
   groute       slow   hold         -6.4         -6.4        1
   groute       fast   setup      -289.5       -308.0        2
   groute       fast   hold        -56.9       -805.1       76

The run was stopped there, in the repair, since the clock tree above has to
change before the top is routed. A scratch global route of the same RTL on
the trial bank's views (ideal clocks, no repair) read the classes below,
among them the runs between the AXI-end and bank-end eviction slices of
banks 0 and 1, the AXI fill register to the middle fill slice, and paths
inside the table unit and the ingress that the low density spreads::

   -294.4 ps     42  u_ctl_east -> u_ctl_east       (its reset copy to 1,600 loads)
   -262.7 ps     51  u_evict_slice[1] -> u_evict_east[1]
   -258.4 ps      6  u_utt -> u_utt
   -224.3 ps      7  u_axi -> u_fill_slice12        (clock gate enable)
   -178.3 ps      5  u_ingress -> u_ingress
   -165.2 ps     72  u_evict_slice[0] -> u_evict_east[0]
   -155.7 ps     39  u_axi -> u_axi
   -109.2 ps    105  u_ingress -> u_xbar
    -93.1 ps    419  u_utt -> u_axi

7 Open after these runs
=======================

* The bank of the committed scripts built by make with 8 threads and
  signed off in full; its clock slew (59.6 ps against 60) has almost no
  margin; a pin-access fix for the routed ECO, which reroutes the whole
  bank after DRT-1231.
* The top's leaf balance for the latest leaves, then its global-route
  repair and detailed route.
* The second link registers' runs that remain long: the eviction links of
  banks 0 and 1 between their two slices (822 and 591 um), and the AXI fill
  register to the middle fill slice.
