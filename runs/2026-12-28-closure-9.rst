.. ==========================================================================
.. 2026-12-28-closure-9.rst  Re-closure, ninth set of runs
.. ==========================================================================

=========================================
Closure runs, ninth set, 28 December 2026
=========================================

1 Purpose
=========

The routed clock edit at the capturing side (``flow/top/eco9.tcl``, run
2026-12-28-closure-8) left the top +8.44 ps of setup at SS in
``signoff``'s own timing, 0.06 ps short of the 8.5 ps asked, on an input
path (``req0_valid`` into ``u_ingress/g_port[0].u_tail_gate.u_icg_clone_1``)
that the flow timed at +10.1 ps. A second build that gave input paths
12 ps put a port register 55.2 ps past the mean arrival. These runs find
why and build the edit again. The bank is that of run 2026-12-26-closure-2,
unchanged; the top's stages before ``top-eco9`` are those of run
2026-12-27-closure-7.

2 Cause
=======

Two faults of the edit, found by reading its port-register window against
the clock arrivals before and after the first build of run closure-8:

* The window was never applied to registers with a bus index. The edit
  collected the port registers under the database's instance names, which
  keep the escapes of bus indices (``u_axi/axi_araddr\[36\]_reg``), and
  looked up the endpoints under the timer's report names, which drop them
  (``u_axi/axi_araddr[36]_reg``). Every ``axi_araddr`` register, and in
  the second build ``u_axi/fill_data[207]_reg``, therefore counted as a
  register off the ports and moved with no window check. Read in a session
  of its own before the edit, ``fill_data[207]`` lay at 697.8 ps against a
  mean of 675.9 ps: the window (30 ps, 20 ps a buffer) would have refused
  it.
* The delay of one buffer was taken as 20 ps. Measured on the extracted
  wires of the first build (clock arrivals at SS of every register whose
  arrival moved, before against after): 24.3 to 24.7 ps at the nine
  ``u_ingress`` gates and the registers behind them, 25.6 to 26.2 ps at the
  eight ``axi_araddr`` registers; 33.4 ps at ``fill_data[207]`` in the
  second build. The note of run closure-8 that one buffer moves a clock
  pin by 30 to 40 ps is wrong for all but that one register.

3 The edit as changed
=====================

``flow/top/eco9.tcl`` now looks up port registers by the database's name,
counts the buffers at 24 ps each (``insert_step``, the least measured) and
checks the window at 27 ps each (``insert_shift``, above every measured
delay but the one outlier), gives paths from input ports a margin of 12 ps
(``input_margin_ps``) and keeps 10 ps for the others, and lets port
registers move to 42 ps from the mean (``aim_ps``; the sign-off allows 50,
and the rest covers a buffer that moves its sink more than 27 ps).

The edit's mean arrival is that of every ``clk`` flop of the top,
680.2 ps at SS on the database before it, 4.3 ps later than the 675.9 ps
mean of the 13,381 registers that the port-skew reading below (and the
sign-off's figure of run closure-7) count; its window is that much wider
than it reads. Not changed in this run.

4 Build by make (8 threads, scripts of commit e5a5bf5)
======================================================

``make top-final`` in the project's build folder, after ``top-eco8`` of run
closure-7 (log ``build/stc_top/logs/top-eco9.log``):

* ``top-eco9`` 1,538 s: 19 moves (``reports/eco9_setup_skew.txt``): one
  delay buffer in front of each of eleven clock gates of ``u_ingress``
  port 0 (the nine of run closure-8, and ``u_tail_gate.u_icg_clone_1`` at
  +10.1 ps and ``u_head_gate.u_icg_clone_7`` at +10.3 ps, which the input
  margin adds) and in front of each of eight ``axi_araddr`` registers;
  ``u_axi/fill_data[207]_reg`` and ``fill_data[151]_reg`` (+11.2 and
  +11.5 ps from ``axi_rdata``) refused by the window; ``rq_ar_hot_q[26]``
  (+9.8 ps) refused for the setup behind it. 13 hold buffers, 32 cells
  legalized, 60 nets routed again, no marker.
* ``top-extract10`` 78 s, ``top-eco10`` 174 s: no path under the swap
  threshold's reach, no swap.
* ``top-final`` 350 s (``reports/final_slack.txt``)::

     final        slow   setup         9.8          0.0        0
     final        slow   hold          8.6          0.0        0
     final        fast   setup       176.6          0.0        0
     final        fast   hold          4.4          0.0        0

  No slew, capacitance or fanout violation; 77,555 instances, SLVT 18.1%
  of the standard cells, utilization 54.3%. The worst path at SS is
  ``u_axi/rq_push_q[3]_reg`` -> ``u_axi/rq_ar_hot_q[26]_reg`` (+9.8 ps),
  between registers.

Port registers, read in a session of their own on ``10_final`` and its
parasitics (the reading of run closure-8): at SS from 641.1 ps
(``u_return/rsp_data[31]``) to 719.2 ps (``u_axi/axi_araddr[36]``) against
the mean of 676.0 ps, 43.2 ps at most; at FF from 402.9 to 460.5 ps
against 428.7 ps, 31.8 ps at most; against 50.

5 The sign-off's timing on it
=============================

``signoff run signoff/stc_top.toml --only slack,clocks -j 4`` (own
``--out``) on that database: slack PASS, 54 of 54 items, 2,530 s. Its
reports give setup +9.8 ps at SS in ``func`` and ``bist``, at
``u_axi/fill_data[207]_reg`` from ``axi_rdata[207]`` (the flow: +11.2 ps;
the sign-off's input driver again costs an input path about 1.4 ps), next
``u_axi/rq_ar_hot_q[26]_reg`` at +9.8 ps; the ``u_ingress`` gates that held
the margin to +8.44 ps in run closure-8 are no longer among the closest
paths. Hold +4.4 ps at FF. The clocks check of that run had not ended when
these records were written and gave no result; port skew stands on the
reading above, not on the sign-off.

Picture: ``runs/stc_top-closure-9-route.png``, the final top of this
build (``10_final.odb``), drawn by ``flow/route_picture.tcl`` with the
width (1,600 pixels) and the output changed.

6 Open after these runs
=======================

* The edit is not signed off: ``make signoff SIGNOFF_FLAGS=--record`` from
  a clean clone and the release runs are to be run on it.
* The edit's mean arrival counts other registers than the sign-off's
  (section 3).
