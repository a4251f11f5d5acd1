.. ==========================================================================
.. 2026-12-28-closure-8.rst  Re-closure, eighth set of runs
.. ==========================================================================

==========================================
Closure runs, eighth set, 28 December 2026
==========================================

1 Purpose
=========

These runs take the last database of run 2026-12-27-closure-7
(``9_eco8.odb``, the design of release 1.0) through a routed clock edit
for setup, so that the top keeps a setup margin like the bank's: 8.5 ps
at SS is asked, and release 1.0 has +2.39 ps. They come after release 1.0
and are not part of it. The bank is that of run 2026-12-26-closure-2,
unchanged.

2 What limits the margin
========================

At the top's final stage of run closure-7 the 18 endpoints under 10 ps at
SS were of two kinds (``reports/eco9_setup_skew.txt`` below):

* ``req0_valid`` into the enables of nine head and tail clock gates of
  ``u_ingress`` port 0 (+3.9 to +8.1 ps). The gates sit on an early leaf,
  some 50 ps before the mean arrival that the input budget counts from.
* The AXI read-address selection of ``u_axi`` into ``axi_araddr`` registers
  (+2.5 to +10.0 ps), launched by ``u_axi/rq_push_q[3]_reg`` and the other
  registers of its leaf (``clkbuf_4_12__f_clk_trunk_east_east_west_clk_regs``),
  which sits behind six delay buffers of the tree stage's leaf balance.

Neither is long in logic: the paths are as long as their neighbours, and
their clocks place them badly.

3 Trials on a copy of the database
==================================

Both trials ran the edit by hand on a copy of ``9_eco8.odb`` in a scratch
folder, with the parasitics of the clock edit of run closure-7, and
extracted the result again.

Trial 1: ``rq_push_q[3]_reg`` moved one stage earlier (its clock pin onto
its leaf buffer's input, 28.8 ps in the estimate; its input had 402 ps of
setup and its outputs 26.3 ps of hold at FF) and one delay buffer put in
front of each of the nine gates. The gate paths rose to +10.1 ps and more,
but the read-address paths stayed at +2.55 ps: the other registers of the
same leaf launch the same endpoints, so moving one launching register does
not move the endpoint. Setup +2.6 ps at SS, hold +4.4 ps at FF.

Trial 2: the capturing side only: a delay buffer of its own in front of
each of eight ``axi_araddr`` registers, and one in front of each of the
nine gates. Setup +9.8 ps at SS, hold +4.4 ps at FF (11 hold buffers), no
electrical violation. Read in a session of its own, the port registers lay
from 641.1 to 719.2 ps at SS (mean of all ``clk`` registers 676.0 ps) and
from 402.9 to 460.5 ps at FF (mean 428.7 ps): 43.2 ps and 31.8 ps from the
mean, against the sign-off's 50. One buffer delays a clock pin by about
30 ps here, not the 20 ps that the edit estimates.

4 The edit by make (flow/top/eco9.tcl, flow/top/eco10.tcl)
===========================================================

Trial 2 became ``top-eco9`` (``flow/top/eco9.tcl``) with ``top-extract10``
and ``top-eco10`` (``flow/top/eco10.tcl``, the swaps of
``flow/top/eco4.tcl`` on its extracted wires) after it; ``top-final``
reads ``9_eco10``. Each endpoint under its margin at SS takes
ceil((margin - slack) / 20 ps) delay buffers in front of its clock pin: a
clock gate if the port registers behind it stay within 30 ps of the mean
and the setup from those registers keeps 10 ps; a register, on the same
conditions. Hold is repaired alone.

First build, margin 10 ps for every path (8 threads, in a build folder of
its own beside the release runs): ``top-eco9`` 2,194 s, the 17 moves of
trial 2, 11 hold buffers, 28 cells legalized, 52 nets routed again (22, 2,
1, 0 markers); ``top-eco10`` 275 s: one path under 10 ps, no cell to swap.
The final stage: setup +9.8 ps at SS, hold +11.7 ps at SS and +4.4 ps at
FF, no electrical violation, 77,551 instances, utilization 54.3%, SLVT
18.1%. ``signoff run signoff/stc_top.toml --only
slack,clocks,electrical,parasitics`` on it (own ``--out``): slack, electrical and
parasitics passed; setup +8.44 ps at SS at
``u_ingress/g_port[0].u_tail_gate.u_icg_clone_1/ENA`` from ``req0_valid``,
which the flow timed at +10.1 ps, and hold +4.36 ps at FF on the scan input
of ``u_ingress/block_data[15]_reg``.

The sign-off times an input path behind its own input driver, 1.7 ps
slower here than the flow's, so a path from an input port needs more
margin in the flow than a path between registers. The second build gives
paths from input ports a margin of 12 ps (``input_margin_ps``) and keeps
10 ps for the others.

Second build (8 threads, a build folder of its own): ``top-eco9`` 2,079 s,
21 moves (``reports/eco9_setup_skew.txt``): the 17 above, delay in front
of two more gates of ``u_ingress`` port 0 (``u_tail_gate.u_icg_clone_1`` at
+10.1 ps and ``u_head_gate.u_icg_clone_7`` at +10.3 ps) and in front of two
``u_axi/fill_data`` registers captured from ``axi_rdata`` (+11.2 and
+11.5 ps); 13 hold buffers, 34 cells legalized, 64 nets routed again (34,
2, 1, 0 markers). ``top-eco10`` 180 s, no swap. The final stage
(``reports/final_slack.txt``)::

   final        slow   setup         9.8          0.0        0
   final        slow   hold          8.6          0.0        0
   final        fast   setup       176.6          0.0        0
   final        fast   hold          4.4          0.0        0

No pin over a slew, capacitance or fanout limit; 77,557 instances, SLVT
18.1% of the standard cells, utilization 54.3%. The worst
setup slack at SS is +9.8 ps, as in the first build, where it was
``u_axi/rq_ar_hot_q[26]_reg``, a path between registers that the edit left
for lack of setup room behind it; the second build's worst path was not
read apart.

Read in a session of its own, the second build's port registers lay from
641.1 to 731.2 ps at SS against the mean of 676.0 ps: the delay buffer in
front of ``u_axi/fill_data[207]_reg``, a port register that the edit let
move because its estimate put it 20 ps later, within 30 ps of the mean,
put it 55.2 ps past the mean, against the sign-off's 50. The second build
was therefore not kept: ``flow/top/eco9.tcl`` keeps the first build's
10 ps margin for every path, and its figures above are the stage's.
The first build's port registers, read the same way, lay from 641.1 to
719.2 ps at SS against the mean of 676.0 ps (43.2 ps, at
``u_axi/axi_araddr[36]_reg``) and from 402.9 to 460.5 ps at FF against
428.7 ps (31.8 ps), against 50. The flow scripts are those of the commit that adds this
record; the first build ran them with a comment of ``flow/top/eco9.tcl``
that named another run record, so make runs the stage again on them.

5 Layout
========

``runs/stc_top-closure-8-route.png`` is the final top of the second build
(``10_final.odb``; the first build differs from it by four delay buffers
and two hold buffers), drawn by ``flow/route_picture.tcl`` with the width
(1,600 pixels) and the output changed.

6 Open after these runs
=======================

* The edit is not signed off: ``make signoff SIGNOFF_FLAGS=--record`` and
  the release runs are to be run on it. Its first build has +8.44 ps of
  setup in ``signoff``'s timing, 0.06 ps short of the 8.5 ps asked.
* The edit's delay estimate (20 ps a buffer) is short of what a buffer
  delays a clock pin by on these leaves (30 to 40 ps), so the port
  registers that it delays land further from the mean than it aims at; a
  measured delay would let it give the input paths more margin.
