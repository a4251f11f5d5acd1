.. ==========================================================================
.. 2026-12-28-release-1.rst  Sign-off and release runs of release 1.0
.. ==========================================================================

============================================
Release 1.0 sign-off runs, 28 December 2026
============================================

1 Purpose
=========

These runs sign off the design of run 2026-12-27-closure-7 as release
1.0: one ``make signoff`` with ``SIGNOFF_FLAGS=--record`` from a clean
clone, in which every step is to pass, and ``signoff run --release`` of
both levels from a clean clone of the same commit, with the hand-off views
built and checked after them. No stage was built again: the databases are
the bank's of run 2026-12-26-closure-2 and the top's of run
2026-12-27-closure-7.

The commit is 7994cf1. Its flow scripts are those of commit a3c751c, on
which run closure-7 built the top, and commit ad4fe57, which makes the
Verilator builds of ``make scan-sim`` and ``make bist-sim`` compile with
one job; no stage's input changed between them.

2 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in a clean clone of
commit 7994cf1, with ``build`` linked to the build folder of run
closure-7, from 03:18. Every stage of both levels was up to date.
``signoff`` 1.6d.

stc_bank: SIGNOFF PASS, 27 checks passed (not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record): setup +4.2 ps at SS,
hold +7.9 ps at FF, port skew 38.4 ps against 50, clock-pin slew 59.6 ps
against 60 at TT, IR drop 0.511% on VDD and 0.424% on VSS against 0.8% at
64.59 mW, 40,494 cells at synthesis.

stc_top: SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna,
rebuilt, faults, record), in 3 hours 6 minutes beside the release run
below:

* clocks (24 of 24): port skew of ``clk`` 39.5 ps at SS
  (``u_return/rsp_data[32]_reg`` at 640.7 ps against the mean of 680.2),
  31.7 ps at TT and 27.9 ps at FF in func and bist, against 50; 0 of 1,640
  port registers over; clock-pin slew 58.3 ps against 60 at TT.
* slack (54 of 54): setup +2.39 ps at SS, hold +5.36 ps at FF; on the
  bank's views as given.
* ir: VDD 0.884% (6.19 mV at ``clkbuf_2_1_0_clk_trunk_east_east_east_clk``),
  VSS 0.819% (5.73 mV), against 1.6%, at 321.89 mW.
* drc (the deck on 378 of the 1,890 windows, 0 judged markers), lvs,
  routing, electrical, power, mutants (29 of 30; the survivor is the first
  stage of the ring toggle's synchronizer inverted), coverage, equiv,
  gatesim, rtl, crossings, levels and goals (virus 1.915 blocks and 1.916
  AXI beats per cycle, peak 2.0, hit latency 11 cycles).

Both levels wrote their figures to ``runs/signoff.csv``, and the file did
not change: every figure equals that of run closure-7.

The project's checks of the same run (``build/scripts/signoff-results.txt``):

build PASS, signoff-bank PASS, signoff-top PASS, flat-timing PASS,
scan-sim FAIL, bist-sim FAIL, bist-sim-fault FAIL, netlist-sim PASS,
targets PASS, ir-report PASS; the run ended non-zero.

* ``make flat-timing``: setup and hold met in every mode and corner: func
  and bist +2.4 ps setup at SS and +173.3 ps at FF, hold +11.7 ps at SS and
  +5.4 ps at FF; shift +646.2 ps setup at SS. No unconstrained endpoint; 80
  drivers without parasitics.
* ``make scan-sim``: the build failed. Started on the object folder of an
  earlier build, Verilator's makefile for a hierarchical build
  verilated the bank from no sources ("0 modules") and launched the top's
  verilation again, over and over, until make failed at level 10,772
  (``Error 127``; ``build/scripts/scan/build.log``).
* ``make bist-sim`` and ``make bist-sim-fault``: the BIST build, started on
  an earlier object folder as well, went the same way; it was stopped by
  hand after 7 minutes at about 11,000 processes, and the fault run's
  build, which had begun the same recursion, with it. Both checks failed.
* ``make netlist-sim``: reset: pass. ``make targets``: aspect ratio
  6.00:1, channels 10.82, 10.78 and 10.82 um, SLVT 19.6% of the bank's and
  18.1% of the top's standard cells, bank utilization 52.5%, IR drop at
  1.25 times 1.74% on VDD and 1.55% on VSS against 3%: pass. ``make
  ir-report``: both reports written, with the figures of run closure-7's.

Each Verilator build now starts from an empty object folder (commit
f40dd7f). With that commit pulled into the same clone, ``make scan-sim``,
``make bist-sim`` and ``make bist-sim-fault`` ran again on the same
netlists and passed: 48 chains over 1,350 shift cycles; March C- through
the ring over the 38 SRAMs, every macro passing (``STATUS 0009``); with one
stuck bit planted in a plane SRAM of ``u_bank1``, the tag SRAM of
``u_bank2`` and a table SRAM, the BIST named those two bank macros and the
table SRAMs' shared fail bit, and every other macro passed.

3 Release runs
==============

``signoff run signoff/stc_top.toml --release -j 4`` and ``signoff run
signoff/stc_bank.toml --release -j 2`` in a second clean clone of commit
7994cf1, each with an ``--out`` folder of its own, from 03:18 and 05:53,
beside the run above. The release bars are every check with nothing on the
pending list, and the record check, which compares the run's main figures
with ``runs/signoff.csv`` (there, the figures of run closure-7, equal to
those of the run above).

stc_top: SIGNOFF PASS, 30 checks passed (not applicable: frozen, antenna,
rebuilt, faults), in 3 hours 19 minutes. The record check compared 22 of
22 figures, each within its 2%; nothing was pending. Its figures equal
those of the run above: setup +2.385 ps, hold +5.36 ps, 321.89 mW, 83,006
timed endpoints, 13 exceptions over 408 endpoints.

stc_bank: SIGNOFF PASS, 28 checks passed (not applicable: frozen, antenna,
rebuilt, levels, goals, faults), in about 1 hour 30 minutes at two jobs.
The record check compared 22 of 22 figures, each within its 2%; nothing
was pending. Its figures equal those of the run above.

4 Views
=======

``make views VIEWS_RUN=2026-12-28-release-1`` and ``make views-check`` in
the release runs' clone, after the ``make signoff`` run above had written
its flat-timing results: VIEWS PASS, 53 checks. ``MANIFEST.txt`` names
commit 7994cf1 and this run. The top timed on the bank's timing model
against flat timing of both netlists, in ps (worst slack):

====== ====== ====== ========= ======= ==========
Mode   Corner Check  On model  Flat    Difference
====== ====== ====== ========= ======= ==========
func   SS     setup  +2.4      +2.4    +0.0
func   SS     hold   +11.7     +11.7   +0.0
func   FF     setup  +164.2    +173.3  -9.1
func   FF     hold   +5.4      +5.4    +0.0
shift  SS     setup  +646.2    +646.2  +0.0
shift  SS     hold   +25.7     +11.7   +14.0
shift  FF     setup  +789.9    +789.9  +0.0
shift  FF     hold   +8.9      +5.4    +3.5
bist   SS     setup  +2.4      +2.4    +0.0
bist   SS     hold   +11.7     +11.7   +0.0
bist   FF     setup  +164.2    +173.3  -9.1
bist   FF     hold   +5.4      +5.4    +0.0
====== ====== ====== ========= ======= ==========

The same figures as the views of run closure-7: the model is exact for setup
at SS and for hold at FF in func and bist, pessimistic for setup at FF, and
optimistic for hold in shift (integration notes, section 9.3).

5 Open after these runs
=======================

* Top setup margin +2.39 ps at SS against the 8.5 ps asked. A routed clock
  edit for setup at the capturing side (``flow/top/eco9.tcl``, run
  2026-12-28-closure-8) gives +9.8 ps at the flow's final stage; it comes
  after this release and has not been through ``make signoff``.
