.. ==========================================================================
.. 2026-12-27-closure-6.rst  Re-closure, sixth set of runs
.. ==========================================================================

=========================================
Closure runs, sixth set, 27 December 2026
=========================================

1 Purpose
=========

These runs take the second ECO's database of run 2026-12-27-closure-5
(unchanged) through four more ECO stages on the routed top, the final
stage and GDS by make, and then through one ``make signoff`` with
``SIGNOFF_FLAGS=--record`` from a clean clone. The bank is that of run
2026-12-26-closure-2, unchanged. Each stage is named below with what it
found, since each decided the next.

2 What run closure-5 left
=========================

On its final database (``reports/final_slack.txt``): setup -34.4 ps at SS
on 8 endpoints, the worst ``u_axi/fill_valid[3]_reg`` into
``u_bank3/fill_valid``; hold -6.3 ps at FF on the early views; 52 pins
over the 320 ps slew limit. Read on that database in sessions of their
own:

* The fill register's inputs had 54.5 ps of setup to spare at SS and its
  outputs 88.3 ps of hold, and its clock passed three delay buffers of the
  leaf balance (``clk_delay_7`` to ``clk_delay_9``) and its leaf buffer,
  135.2 ps after the branch buffer ahead of them. Setup on its two sides summed to 20.1 ps, so only an
  earlier clock at the register balances them; no data path change was
  left to the repair (RSZ-0075 on both of its buffers in run closure-5).
* The 52 slew pins lay on 16 nets. One was a scan-enable net of 71 clock
  gate pins over 53 by 25 um, behind a buffer that the first ECO's repair
  had added, routed over 294 um, 246 of it on M2 and M3 (680 ps). The
  other 15 had 1 to 5 loads within 1 to 111 um and ran 112 to 291 um,
  most of it on M6 and M7; each was that long already in the route
  stage's database (``9_route.odb``), so the ECOs' repairs had found them
  on the extracted wires but timed their changes without wires (EST-0027)
  and left them.
* Placement estimates made before the SPEF was read left the worst slack
  as it was (-34.43 ps), but a repair on top of them passed the 31 slew
  misses that it found, inserting one buffer, and on new cells the repair
  stopped with EST-0104 (inconsistent parasitics state); the ECO stages
  therefore read the SPEF alone.
* IR drop, ``signoff run --only ir`` (1,785 s, 6 threads): VDD 0.884%
  (6.19 mV at ``clkbuf_2_1_0_clk_trunk_east_east_east_clk``), VSS 0.819%
  (5.73 mV), against 1.6%.

3 Third ECO (flow/top/eco3.tcl)
===============================

``top-eco3`` (commit 24c1ed7, 8 threads, 2,000 s) on ``9_eco2.odb`` and
its extraction (``top-extract3``, 61 s):

Launch skew
   For each top register that launches a path under 10 ps at SS, the
   point of its own clock branch, up through buffers and never through a
   clock gate, that leaves the larger of the slacks at its outputs and its
   inputs as large as it can, if hold from its outputs keeps 10 ps after
   the whole shift (``reports/eco3_launch_skew.txt``). Four registers
   moved: ``u_axi/fill_valid[3]_reg`` by 50.7 ps to the output of
   ``clk_delay_8`` (outputs -34.4, inputs +54.5: both +3.8 or better
   in the choice's own estimate), ``u_utt/s1_op_q[14]_reg`` by 25.4 ps,
   ``u_axi/evict_ready[3]_reg`` by 50.7 ps and
   ``u_axi/wq_aw_hot_q[8]_reg`` by 25.9 ps.

Slew buffers
   The 16 nets over the limit on their extracted wires: the 71 loads of
   the scan-enable net sorted along its longer side into 8 groups, each
   behind a ``BUFx12f`` at its centre; each other net one ``BUFx12f`` at
   its driver that takes its loads (23 buffers,
   ``reports/eco3_slew_buffers.txt``).

Repair
   ``repair_routed`` with its setup repair at a margin of 10 ps: 106
   endpoints under it, from -4.4 ps to +10.2 ps in its own estimate (92
   cells resized, 18 of them up; 6 pin swaps; one clone); hold on 11
   endpoints with 31 hold buffers. 71 cells legalized, 170 nets routed
   again: 3,906, 437, 171, 18, 7, 7, 0 markers; no DRT-1231.

Its final database (``top-final``)::

   final        slow   setup       -73.1       -225.7       30
   final        slow   hold         11.3          0.0        0
   final        fast   setup       174.2          0.0        0
   final        fast   hold          0.6          0.0        0

The fill path and the slew misses were gone but one (338.7 ps), and the
new worst path, ``u_evict_slice[0]/out_data[45]_reg`` into
``u_evict_east[0]``, had met setup before. The repair had sized its first
buffer up (``place28194``, BUFx3 to BUFx4f), which moved it 0.1 to 0.3 um
in legalization, so both its nets were routed again: the register's
output net ran 155 um, 43 um of it on M2, against 125 um, most on M4,
before, and its stage took about 70 ps more. The remaining slew pin is
that buffer's input.

4 Threshold swaps (flow/top/eco4.tcl)
=====================================

A repair with new cells routes nets again, so the next stage swaps
flavours only, which share the cells' layouts and leave every wire as it
is: on each path under 10 ps at SS every LVT or RVT cell of the data path
and the capturing register move to SLVT unless the cell's output, or the
register's D, has less than 15 ps of hold slack; the driver of each pin
over the slew limit moves to SLVT; a hold path under 3 ps at FF slows its
cell with the most setup slack. A first version without the capturing
register made 62 swaps and left -2.2 ps at SS on three
``u_axi/axi_araddr`` registers, whose paths were SLVT throughout; with it,
96 swaps (``top-eco4``, 155 s) gave::

   final        slow   setup         2.5          0.0        0
   final        slow   hold         17.2          0.0        0
   final        fast   setup       174.2          0.0        0
   final        fast   hold          6.0          0.0        0

with one pin over the slew limit, 329.4 ps at the input of
``u_evict_slice[0]/place28194``, behind a register already at its
strongest flavour.

5 Last routed edit (flow/top/eco5.tcl) and swaps again (flow/top/eco6.tcl)
==========================================================================

``top-eco5`` (1,748 s): one ``BUFx12f`` at the driver of that net, which
takes its two loads, and no repair; 2 nets routed again: 98, 20, 17, 3, 3,
0 markers. Its final database had no slew pin but -7.1 ps at SS on
``u_rsp_slice[3]/out_data[17]_reg`` into ``u_rsp_west[3]``, a spine path
that had met setup after the swaps and that the edit did not touch. The
router's passes over the whole block are the likely cause; that path's
wires were not compared between the two databases.

``top-eco6`` (173 s) runs the swaps of ``flow/top/eco4.tcl`` again on the
extracted wires of that edit: 9 swaps. The final database of this run
(``top-final``, 326 s; ``reports/final_slack.txt``, on the bank's views
with the early views for hold)::

   final        slow   setup         2.5          0.0        0
   final        slow   hold         17.2          0.0        0
   final        fast   setup       174.2          0.0        0
   final        fast   hold          6.0          0.0        0

No pin over a slew, capacitance or fanout limit. 77,506 instances (66,915
standard cells), 10,663.6 um2 of cells, SLVT 18.1% of the standard cells,
utilization 54.2%. The setup margin is 2.5 ps at SS, against the bank's
+4.2 ps and the 8.5 ps asked of the top; 18 paths lie under 10 ps with no
cell left to swap under the hold rule.

6 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in a clean clone of
commit fbf46ca, with ``build`` linked to the build folder of these runs,
started at 17:10. Every stage of both levels was up to date, so nothing
was built again. ``signoff`` 1.6d.

stc_bank: SIGNOFF PASS, 27 checks passed (not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record), in about 15 minutes.
Setup +4.2 ps at SS, hold +7.9 ps at FF, port skew 38.4 ps against 50,
clock-pin slew 59.6 ps against 60 at TT, IR drop 0.511% on VDD and 0.424%
on VSS against 0.8% at 64.59 mW over the virus window, utilization 52.5%.
Its 20 figures were written to ``runs/signoff.csv``.

stc_top: SIGNOFF FAIL, 28 checks passed, ``clocks`` failed (not
applicable: frozen, antenna, rebuilt, faults, record), in about 2 hours.
Passed, among others: slack (54 of 54; setup +2.47 ps at SS in func and
bist, ``u_axi/rq_push_q[3]_reg`` to ``u_axi/axi_araddr[7]_reg``; output
setup +12.1 ps; hold +5.99 ps at FF and +17.2 ps at SS, on the bank's
views as given), electrical (19 of 19), drc (3 of 3; 258 rules, 0 judged
markers, 405,348 markers of the rules that stock blocks break too), lvs
(7 of 7, metal traced), ir (VDD 0.884%, 6.19 mV at
``clkbuf_2_1_0_clk_trunk_east_east_east_clk``; VSS 0.819%, 5.73 mV;
against 1.6%, at 321.9 mW of which 274.0 mW in the macros), power,
routing, mutants, coverage, equiv, gatesim, crossings and levels. Failed:
``clocks``, 20 of 24, port skew of ``clk`` at SS (62.5 ps against 50; 42
of the 1,640 port registers over, the worst
``u_utt/g_source[4].tail_q[13]_reg`` at 742.5 ps against the mean of
680.0) and at TT (51.2 ps; 8 over), in func and bist; FF 43.5 ps passed;
clock-pin slew 58.3 ps against 60. Of the 113 ``clk`` registers later than
730 ps at SS, 64 are ``u_evict_slice[2]/out_data``, 15 ``u_utt/g_source``,
12 ``u_utt/read_tile``, 10 and 6 the AXI read and write entries, and 3
``u_utt/dep_spare_data_q``; 27 ``u_return`` registers are earlier than
630 ps (from the sign-off's own arrivals, ``timing/func/SS/sta.tsv``; which
of them are port registers was not separated). Neither the clock tree
stage's leaf balance nor the ECOs' clock moves hold port registers to the
window. The item had not ended on this top before: run closure-5's
sign-off stopped ahead of it.
Its 20 figures were written to ``runs/signoff.csv``.

The project's checks of the same ``make signoff`` run
(``build/scripts/signoff-results.txt``): build PASS, signoff-bank PASS,
signoff-top FAIL, flat-timing PASS, scan-sim PASS, bist-sim PASS,
bist-sim-fault PASS, netlist-sim PASS, targets PASS, ir-report FAIL.

* ``make flat-timing``: setup and hold met in every mode and corner: func
  and bist +2.5 ps at SS and +172.1 ps at FF; hold +15.7 ps at SS and
  +6.0 ps at FF; shift +646.2 ps setup at SS. No unconstrained endpoint.
  The fill path into ``u_bank3``, -19.2 ps flat in run closure-5, meets.
* ``make targets``: aspect ratio 6.00:1, channels 10.82, 10.78 and
  10.82 um, SLVT 19.6% of the bank's and 18.1% of the top's standard
  cells, bank utilization 52.5%, IR drop at 1.25 times 1.74% on VDD
  (1.25 x (0.511 + 0.884)) and 1.55% on VSS (1.25 x (0.424 + 0.819))
  against 3%: pass.
* ``make scan-sim``: 48 chains over 1,350 shift cycles: pass.
  ``make bist-sim``: March C- through the ring over the 38 SRAMs of the
  final netlists: every macro passes; ``make bist-sim-fault``: the three
  planted stuck bits named: pass. ``make netlist-sim``: reset: pass.
* ``make ir-report``: the bank's report was written; the top's stopped
  (``macro3.lib gives no operating conditions``): the power check's views
  at the top include the bank's timing model, which names none, and the
  script required them. With the script corrected (commit 00c22fe) ``make
  ir-report IR_BANK_RUN=2026-12-26-closure-2-bank
  IR_TOP_RUN=2026-12-27-closure-6-top`` wrote both levels' reports from the
  same sign-off runs: ``runs/2026-12-27-closure-6-stc_bank-ir.rst`` and
  ``runs/2026-12-27-closure-6-stc_top-ir.rst``, with the drop maps
  ``runs/stc_bank_ir_VDD.png``, ``runs/stc_bank_ir_VSS.png``,
  ``runs/stc_top_ir_VDD.png`` and ``runs/stc_top_ir_VSS.png``. The top drew
  321.85 mW (274.04 mW in the macros) over its virus window; its activity
  run on the final netlists measured 1.906 blocks and 1.907 AXI beats per
  cycle.
* ``make views VIEWS_RUN=2026-12-27-closure-6`` (commit fbf46ca's
  ``flow/top/view.tcl``): every view was written. ``make views-check``:
  VIEWS PASS, 53 checks; the top timed on the bank's timing model against
  flat timing: setup equal at SS (+2.5 ps) and within 2.3 ps at FF, hold
  within 1.5 ps in func and bist and 10.0 ps (model the later) in shift.
  Both ran on the main checkout's build folder after the ``make signoff``
  run, on its flat-timing results.

7 Layout
========

``runs/stc_top-closure-6-route.png`` is the final top (``10_final.odb``),
drawn by ``flow/route_picture.tcl`` with the width (1,600 pixels) and the
output changed.

8 Open after these runs
=======================

* Top port skew (``clocks``): 62.5 ps at SS, 51.2 ps at TT, against 50 ps.
  The leaf balance and the ECOs' clock moves (gate delays of run
  closure-5, launch skews of this run) must bound port registers to the
  window; then a clock ECO on this database and the top's sign-off again.
* Top setup margin +2.47 ps at SS against the 8.5 ps asked: the AXI
  read-address selection of ``u_axi`` and the clock-gate enables of
  ``u_ingress`` port 0 from ``req0_valid``, with no cell left to swap
  under the 15 ps hold rule.
* A routed ECO's repair that resizes a cell on a long net routes both nets
  again, and they can come out longer (run closure-6: 125 to 155 um, 70 ps);
  the ECOs time the nets that they change without wires (EST-0027).
* The ECO stages repeat their session set-up, and ``flow/top/eco6.tcl``
  runs ``flow/top/eco4.tcl`` with its names replaced: to be one
  parameterized set when the top is next rebuilt, since a change to the
  older scripts sends the top through its ECOs again.
* The release run (``signoff run --release``) of both levels.
