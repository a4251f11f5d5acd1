.. ==========================================================================
.. 2026-12-27-closure-7.rst  Re-closure, seventh set of runs
.. ==========================================================================

===========================================
Closure runs, seventh set, 27 December 2026
===========================================

1 Purpose
=========

These runs take the last database of run 2026-12-27-closure-6
(``9_eco6.odb``, unchanged) through a routed clock edit that brings the
top's port registers into the sign-off's skew window, the threshold swaps
after it, the final stage and GDS by make, and then through one ``make
signoff`` with ``SIGNOFF_FLAGS=--record`` and one ``signoff run
--release`` of each level, from clean clones. The bank is that of run
2026-12-26-closure-2, unchanged.

2 What run closure-6 left
=========================

The top's sign-off failed ``clocks`` alone: the ``clk`` registers on port
paths spread from 618.0 to 742.5 ps at SS against a mean of 680.0 (62.5 ps
against 50; 42 of 1,640 over) and 51.2 ps at TT. Read on its final
database in a session of its own, with the port registers found as the
flops that an input port reaches through logic or that reach an output
port (1,651 flops; the sign-off counts 1,640), the arrivals agreed with the
sign-off's to 0.1 ps (742.5 ps at ``u_utt/g_source[4].tail_q[13]_reg``,
mean 680.0 ps), and the outliers fell into groups behind one clock gate or
buffer each:

* Late: the 15 tail-pointer registers of ``u_utt``'s fifth source queue
  (732.0 to 742.5 ps), behind four clones of its tail clock gate, each of
  which the clock tree stage had put behind a chain of five delay buffers
  (``clk_delay_3226`` to ``clk_delay_3250``). Their inputs had 159 to 241
  ps of setup to spare.
* Early: the 27 response registers of ``u_return`` (618.0 to 622.5 ps),
  behind the output clock gates of both ports on two early leaves
  (``clkbuf_leaf_79`` and ``clkbuf_leaf_80`` of the west trunk), with 390
  ps or more of setup at their outputs.

3 Clock edit (flow/top/eco7.tcl)
================================

``top-eco7`` (commit a3c751c, 8 threads, 1,706 s) on ``9_eco6.odb`` with
the parasitics of run closure-6's last routed edit (``9_eco5.spef``; its
swaps changed no wire). It finds the port registers as above and acts on
those more than 38 ps from the mean at SS or FF, by group, aiming at 30 ps
(``reports/eco7_port_skew.txt``):

* late behind a clock gate: delay buffers in front of the gate taken out,
  nearest first: two of the five in front of two tail-gate clones (50.6
  and 50.9 ps in its estimate), one in front of the other two (26.2 ps);
* late on a buffer: five registers of ``u_utt`` and ``u_axi`` (719.8 to
  726.6 ps) moved to their buffer's input net, 22.7 to 29.5 ps earlier;
* early behind a clock gate: 20 delay buffers (``BUFx4_ASAP7_75t_L``, 20 ps
  each in its estimate) in front of 17 gates of ``u_return`` and
  ``u_ingress``, two in front of the three gates whose registers lay
  earliest.

A move is made only where the setup that it shortens keeps 10 ps at SS;
every one of the 26 qualified. ``repair_routed`` then ran its hold repair
alone (setup and slew repairs held off): 5 endpoints under 5 ps, 3 hold
buffers. 23 cells legalized, 53 nets routed again: 31, 31, 2, 2, 0
markers; no DRT-1231.

``top-eco8`` (``flow/top/eco8.tcl``, the swaps of ``flow/top/eco4.tcl`` on
the edit's extracted wires, 166 s): 18 paths under 10 ps at SS, no cell
left to swap under the 15 ps hold rule, 0 swaps. The final database of
this run (``top-final``; ``reports/final_slack.txt``, on the bank's views
with the early views for hold)::

   final        slow   setup         2.5          0.0        0
   final        slow   hold         11.7          0.0        0
   final        fast   setup       174.2          0.0        0
   final        fast   hold          5.4          0.0        0

No pin over a slew, capacitance or fanout limit. 77,523 instances, SLVT
18.1% of the standard cells, utilization 54.2%. Read again in a session of
its own, the port registers lay from 640.7 to 713.5 ps at SS against the
mean of 680.2 (-39.5 and +33.3 ps) and from 402.9 to 457.3 ps at FF
against 430.8 (-27.9 and +26.5 ps). The register arrivals as a whole
(``reports/final_arrivals.txt``): 630.5 to 803.3 ps at SS, 395.6 to
500.5 ps at FF.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in a clean clone of
commit a3c751c, with ``build`` linked to the build folder of these runs,
started at 21:36. Every stage of both levels was up to date, so nothing
was built again. ``signoff`` 1.6d. (``SIGNOFF_FLAGS="--record --release"``
was tried first and refused: the record is written in a run of its own.)

stc_bank: SIGNOFF PASS, 27 checks passed (not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record), in about 15 minutes, with
the figures of run closure-6 to the digit: setup +4.2 ps at SS, hold
+7.9 ps at FF, port skew 38.4 ps against 50, clock-pin slew 59.6 ps against
60 at TT, IR drop 0.511% on VDD and 0.424% on VSS against 0.8% at
64.59 mW, utilization 52.5%. Its figures in ``runs/signoff.csv`` did not
change.

stc_top: SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna,
rebuilt, faults, record), in about 2 hours 30 minutes:

* clocks (24 of 24): port skew of ``clk`` 39.5 ps at SS
  (``u_return/rsp_data[32]_reg`` at 640.7 ps against the mean of 680.2),
  31.7 ps at TT and 27.9 ps at FF in func and bist, against 50; 0 of 1,640
  port registers over; clock-pin slew 58.3 ps against 60 at TT.
* slack (54 of 54): setup +2.39 ps at SS in func and bist, ``req0_valid``
  to ``u_ingress/g_port[0].u_tail_gate.u_icg_clone_5/ENA``; output setup
  +13.5 ps (``u_axi/g_w_entry[0].beat_q[174]_reg`` to
  ``axi_wdata[174]``); hold +5.36 ps at FF and +11.7 ps at SS, both on scan
  inputs of ``u_ingress/block_data`` registers; on the bank's views as
  given.
* electrical (19 of 19), drc (3 of 3; 258 rules on 378 of the 1,890
  windows, 0 judged markers, 405,359 markers of the 16 rules that stock
  blocks break too), lvs (7 of 7), routing (6 of 6), ir (VDD 0.884%,
  6.19 mV at ``clkbuf_2_1_0_clk_trunk_east_east_east_clk``; VSS 0.819%,
  5.73 mV; against 1.6%, at 321.9 mW, 274.0 mW of it in the macros),
  power, mutants (29 of 30, control 20 of 20), coverage (99.7% lines,
  99.7% branches), equiv, gatesim, crossings, levels and goals (virus
  1.915 blocks and 1.916 AXI beats per cycle, peak 2.0, hit latency 11).

Its 20 figures were written to ``runs/signoff.csv`` (commit 65f2fa5):
setup, hold, cell area, power and wire length moved.

The project's checks of the same ``make signoff`` run
(``build/scripts/signoff-results.txt``): build PASS, signoff-bank PASS,
signoff-top PASS, flat-timing PASS, scan-sim FAIL, bist-sim PASS,
bist-sim-fault PASS, netlist-sim PASS, targets PASS, ir-report PASS; the
run ended non-zero on scan-sim.

* ``make flat-timing``: setup and hold met in every mode and corner: func
  and bist +2.4 ps at SS and +173.3 ps at FF; hold +11.7 ps at SS and
  +5.4 ps at FF; shift +646.2 ps setup at SS. No unconstrained endpoint; 80
  drivers without parasitics (79 in run closure-5).
* ``make scan-sim``: the Verilator build failed. Its log holds two calls
  of the bank's verilation (``Vstc_bank__hierMkArgs.f``), and the compiler
  stopped on the bank's root header cut short (``unterminated #ifndef``):
  Verilator's makefile for a hierarchical build makes two targets with one
  rule, which a parallel make may run twice at once, and the compile read
  the header while the second run rewrote it. With the builds compiling
  with one job (commit ad4fe57), ``make scan-sim`` on the same netlists
  passed: 48 chains over 1,350 shift cycles, the bank verilated once.
  ``make bist-sim`` and ``make bist-sim-fault``, built again with the
  change, passed as well.
* ``make bist-sim``: March C- through the ring over the 38 SRAMs of the
  final netlists: every macro passes; ``make bist-sim-fault``: the three
  planted stuck bits named: pass. ``make netlist-sim``: reset: pass.
* ``make targets``: aspect ratio 6.00:1, channels 10.82, 10.78 and
  10.82 um, SLVT 19.6% of the bank's and 18.1% of the top's standard
  cells, bank utilization 52.5%, IR drop at 1.25 times 1.74% on VDD and
  1.55% on VSS against 3%: pass.
* ``make ir-report`` wrote both levels' reports; written again with the
  run names (``make ir-report IR_BANK_RUN=2026-12-26-closure-2-bank
  IR_TOP_RUN=2026-12-27-closure-7-top``) they are committed as
  ``runs/2026-12-27-closure-7-stc_bank-ir.rst`` and
  ``runs/2026-12-27-closure-7-stc_top-ir.rst`` with the drop maps. The
  top drew 321.89 mW over its virus window; its activity run on the final
  netlists measured 1.906 blocks and 1.907 AXI beats per cycle.

Release runs: ``signoff run signoff/stc_bank.toml --release -j 4`` and
``signoff run signoff/stc_top.toml --release -j 10`` in a clean clone of
commit 65f2fa5 (the record of the run above committed), each with an
``--out`` folder of its own, started at 00:21. stc_bank: SIGNOFF PASS, 28
checks passed (not applicable: frozen, antenna, rebuilt, levels, goals,
faults); the release bars added the record check, which compared 22 of 22
figures with ``runs/signoff.csv`` (each within its 2%), and found nothing
open. The top's release run had not ended when this record was written, and
is not recorded here.

``make views VIEWS_RUN=2026-12-27-closure-7`` and ``make views-check`` in the
same clean clone after the ``make signoff`` run: VIEWS PASS, 53 checks. The
top on the bank's timing model against flat timing: equal at SS and for
hold at FF in func and bist, 9.1 ps pessimistic for setup at FF, and in
shift 14.0 ps (SS) and 3.5 ps (FF) optimistic for hold.

5 Layout
========

``runs/stc_top-closure-7-route.png`` is the final top (``10_final.odb``),
drawn by ``flow/route_picture.tcl`` with the width (1,600 pixels) and the
output changed.

6 Open after these runs
=======================

* Top setup margin +2.39 ps at SS against the 8.5 ps asked. The worst
  paths are clock placement: ``req0_valid`` into clock gates of
  ``u_ingress`` port 0 captured some 50 ps before the mean arrival, and
  ``u_axi/rq_push_q[3]_reg`` behind six delay buffers of the tree stage
  with 402 ps of setup to spare at its input (26.3 ps of hold at FF at its
  outputs). A routed clock edit for setup, with hold repair, is the next
  step.
* No ``make signoff`` run has passed every step on this top: scan-sim
  failed here on the Verilator build race and passed once the build was
  fixed.
* The tree stage's leaf balance still leaves port registers outside the
  window; this run's routed clock edit moves them afterwards.
* The ECO stages repeat their session set-up, and ``flow/top/eco6.tcl`` and
  ``flow/top/eco8.tcl`` run ``flow/top/eco4.tcl`` with its names
  replaced: to be one parameterized set when the top is next rebuilt.
