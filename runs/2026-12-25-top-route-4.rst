.. ==========================================================================
.. 2026-12-25-top-route-4.rst    Top with regrouped clock leaves and routed ECO
.. ==========================================================================

========================================
Top route 4, 25 December 2026
========================================

1 Changes
=========

The sign-off of top route 3 left setup, hold, slew and clock slew open. The
top was rebuilt from synthesis on the views of bank route 9 with the changes
below, listed with the finding of the Segamat-STC design review that each
answers.

- Every clock leaf that breaks the clock gates' groups, at most 16 sinks
  within 24 um, is replaced by one copy of its driver at the centre of each
  group, and long clock wires are buffered after that. The smallest clock
  gate is ICGx2 (T8).
- The route stage reads the SDC again over the global route's parasitics,
  and the ECO and final stages over the extracted ones, so that the port
  budgets follow the registers' mean clock arrival as sign-off takes it.
- The ECO keeps the threshold swaps and adds a repair of slew, setup and
  hold on the extracted parasitics with incremental routing, in two rounds
  with an extraction between them (T7).

Both levels were built within ``make signoff`` on a clean clone of the
repository, with 4 threads up to placement and 8 after it. The clone was
made at commit 8d02741 and brought to the commits named in section 4 while
the bank was being built, before any stage that reads the changed files
had run.

::

   make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

2 Development runs
==================

The leaf groups were tried on the placement of route 3 in a folder of its
own. After the tree stage no clock pin was over 60 ps at TT, worst 40.6 ps
on placement estimates and 42.8 ps on global-route estimates, against
221.8 ps before. The routed ECO was tried on the database of route 3:
setup went from -12.1 to +0.9 ps at SS, hold from -8.0 to +10.0 ps at FF,
and the slew violations from 49 to 0, with no router marker. A sign-off
run of the slack item on that trial still missed four ``axi_wdata``
outputs by up to 7.2 ps, which the flow's report did not show, since it
had read the SDC before the SPEF.

3 Result
========

The tree replaced 58 leaves by 128 buffers and buffered 6 long clock
wires. Global routing ended with no overflow (1,090,416 um), and detailed
routing with no marker after 37 minutes of the route stage. The slacks of
each stage are given below, in ps.

========================= ========== ========== ========== ==========
Stage                     Setup, SS  Failing    Hold, FF   Failing
========================= ========== ========== ========== ==========
clock tree (placement)    +0.6       0          +14.4      0
global route              -204.2     1,497      -8.0       11
global route, repaired    -0.2       1          -5.8       1
routed, extracted         -42.9      55         -4.0       1
after threshold swaps     -13.0      5          +3.2       0
after ECO round one       +0.4       0          +10.0      0
after ECO round two       +0.4       0          +10.0      0
========================= ========== ========== ========== ==========

The first ECO round moved 119 cells to another threshold, inserted 21
buffers for 18 slew violations and 20 hold buffers, resized 3 cells for
setup, and routed 88 nets again with no marker. The second round, on the
re-extracted database, found nothing to repair.

::

   eco: 119 threshold swaps
   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0038] Inserted 21 buffers in 18 nets.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 88 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   electrical violations: slew 0 capacitance 0 fanout 0

The register arrivals of the final database, in ps, are given below.

========== ====== ============ ======= ======= =======
Clock      Corner Sinks        Mean    Spread  Count
========== ====== ============ ======= ======= =======
clk        SS     registers    508.3   93.5    6,224
clk        SS     bank pins    223.2   32.0    4
clk        FF     registers    306.5   62.2    6,224
ring_clk   SS     registers    619.4   288.8   125
========== ====== ============ ======= ======= =======

============================ ================== ==================
Figure                       Route 3            Route 4
============================ ================== ==================
outline                      669.60 x 174.42 um 669.60 x 174.42 um
instances (before fill)      43,833             43,801
standard-cell area           5,545.9 um2        5,559.8 um2
utilization                  58.4%              58.4%
SLVT share                   14.1%              13.2%
register spread, SS          91.0 ps            93.5 ps
router markers               0                  0
============================ ================== ==================

4 Sign-off
==========

``make signoff`` ran once in one piece, from 23:15 on 25 December to 02:36
on 26 December, in a clean clone of the repository with its own empty build
folder. The clone was made at commit 8d02741. While the bank was being
built, it was brought to commit 3876b03, whose changes (the SDC read again
in the top's route, ECO and final stages) lie in files that no stage had
read yet, and to commits 3e12314 and aa11a7c, which change only
``signoff/pending`` and documents.

The pending rows were settled as follows. The bank's database equalled the
trial of its ECO, whose electrical item had passed, so the bank's row was
removed before its sign-off ran. After the bank's sign-off, the step loop of
``make signoff`` was held while ``signoff run`` with ``--only
slack,electrical,clocks`` ran on the top's built database in a folder of
its own. All three items passed, and ``signoff run`` fails a pending row
under which nothing fails, so the three rows were removed before the loop
went on to the top's sign-off. No stage was run again.

::

   make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

   SIGNOFF PASS stc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS stc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   make signoff results
   build          PASS
   signoff-bank   PASS
   signoff-top    PASS
   flat-timing    FAIL
   scan-sim       PASS
   netlist-sim    PASS
   targets        FAIL

The figures of both levels are below, timing in ps, from the two sign-off
runs, which wrote them to ``runs/signoff.csv``. Setup and hold are the
worst over the modes ``func``, ``shift`` and ``bist``, with TNS 0 in each.

=============================== =================== ===================
Figure                          stc_bank            stc_top
=============================== =================== ===================
setup slack, SS                 +8.5                +0.4
hold slack, FF                  +6.8                +9.8
clock-pin slew, TT              pass                43.9 (at most 60)
port skew, clk, SS              pass                27.5 (at most 50)
static drop, VDD and VSS        0.30% and 0.26%     1.07% and 0.90%
power on the virus run          53.72 mW            242.3 mW
DRC windows run, judged markers 36 of 154, 0        242 of 1206, 0
LVS                             pass                pass
cell area                       3,993.8 um2         5,559.8 um2
=============================== =================== ===================

::

   PASS  ir           2 of 2 items passed, 2661 s
   PASS  clocks       24 of 24 items passed, 3192 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS stc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

5 Project checks
================

The project's checks ran on the final netlists and SPEF files of both
levels in the same run.

::

   func   slow   setup  WNS     -44.8 ps  TNS     -1438.9 ps  failing endpoints     83
   func   fast   hold   WNS       7.7 ps  TNS         0.0 ps  failing endpoints      0
   shift  slow   setup  WNS      82.8 ps  TNS         0.0 ps  failing endpoints      0
   bist   slow   setup  WNS     -44.8 ps  TNS     -1438.9 ps  failing endpoints     83
   SCAN PASS 28 chains over 1167 shift cycles
   RESET PASS
   FAIL  top aspect ratio            3.84:1, 669.60 by 174.42 um (about 6:1, within 0.5)
   PASS  IR drop VDD                 1.71% = 1.25 x (bank 0.297% + top 1.072%) (at most 3%)
   PASS  IR drop VSS                 1.46% = 1.25 x (bank 0.262% + top 0.903%) (at most 3%)

Of the 83 endpoints that miss setup in flat timing, 80 lie inside the
banks on paths from the top, the worst from ``u_ctrl/bank_bist_reg`` to
``u_bank0/bist_fail_reg``, and 3 in ``u_axi``. The top's own run passes the
paths into the banks, since the bank's timing model gives each input a
scalar setup constraint taken at an ideal input edge. In the routed top,
922 of the 1,544 bank input pins see more than 100 ps at SS, up to 296 ps
at ``u_bank3/fill_data[36]``, which slows the banks' input buffers
(review T9). On the trial database of section 2, one such
path read +21.0 ps on the model and -50.4 ps flat. Hold passes in every
mode. The other failing target is the aspect ratio (review T1).
