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
endpoints. After the ECO the final stage read setup -1.8 ps at SS on 6
endpoints (``u_miss/miss_head[0]_reg`` into plane 7, and
``u_fwd`` lane copies into ``e_line``) and hold -14.1 ps at FF on one
(``d_operands[80]_reg`` to ``out_data[18]_reg``), which the ECO's own
reroute had made. The bank therefore takes a second ECO round on
re-extracted wires, as the top does (``flow/eco2.tcl``, stages
``bank-extract2`` and ``bank-eco2``).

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
