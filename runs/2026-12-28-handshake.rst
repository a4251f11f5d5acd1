.. ==========================================================================
.. 2026-12-28-handshake.rst  Rebuild of both levels on the mended handshake
.. ==========================================================================

============================================================
Rebuild on the mended command handshake, 28 and 29 December
============================================================

1 Purpose
=========

The command handshake between ``clk`` and ``ring_clk`` was mended after
release 1.0 (Segamat-STC design review, section 5, H1 to H3; commit
eb543c4). The mend changes ``stc_ctrl`` and ``stc_ring_regs`` in the top
and ``stc_bist``, which both levels hold, so both are built again from
synthesis by make. The build folder of the earlier runs was not on this
machine, so no ECO on release 1.0's routed databases was possible, and
every stage ran from an empty folder. Flow as of commits 3944a30 to
bbaecd6: 8 threads for the bank after placement, 12 for the top.

2 Bank
======

``make bank-early`` from an empty folder (stage times in s): synthesis 118,
floorplan to grid 78, placement 360, clock tree 267, route 3,548, routed
repair 1,073, threshold swaps 166 (5 swaps), final 185. The route took
longer than the 1,912 s of run 2026-12-26-closure-2 while the machine ran
the bench beside it. The floorplan stage gave the same outline, 214.92 by
92.88 um (specification, section 8.1).

The final stage of that build read one pin over the slew limit::

   u_fifo/g_entry[13].stored[16]_reg/SI  320.00  330.32  -10.32 (VIOLATED)

``e_line[136]_reg`` (``SDFHx1``, LVT) drives 23.8 fF: two loads beside it
and the scan input of a FIFO entry 43 um north. The routed repair had
mended 13 such nets on the route's parasitics; this one came out of its
incremental route. The top's routed slew edit became ``flow/eco_slew.tcl``
and the bank runs it as its last routed stage (``bank-eco3``, 1,112 s on
re-extracted ``9_eco2``): one ``BUFx12f`` at the driver, no router marker.
Its first build named the buffer ``9_eco3_slew_1``, which is no Verilog
identifier, and the bank's final netlist could not be read; the names now
begin with a letter (commit bbaecd6) and the stage was run again.

Final stage (``reports/final_slack.txt``)::

   final        slow   setup         3.0          0.0        0
   final        slow   hold         27.8          0.0        0
   final        fast   setup       300.2          0.0        0
   final        fast   hold          7.2          0.0        0

No slew, capacitance or fanout violation, 50,366 instances, 7,113.0 um2 of
cells, SLVT 19.6%, utilization 52.5%.

``signoff run signoff/stc_bank.toml -j 4`` (own ``--out``, not
``--record``) on that database: ``SIGNOFF PASS``, 28 checks passed. Its
figures against release 1.0's bank (run 2026-12-26-closure-2):

============================== =============== ===============
Figure                         Release 1.0     This run
============================== =============== ===============
setup, SS                      +4.2 ps         +3.0 ps
hold, FF                       +7.9 ps         +7.2 ps
port skew, SS                  38.4 ps         49.1 ps
clock-pin slew, TT             59.6 ps         59.7 ps
IR drop at virus power         0.51%           0.51%
power over the virus window    64.59 mW        64.65 mW
utilization                    52.5%           52.5%
synthesized cells              40,494          40,489
============================== =============== ===============

The port skew of 49.1 ps leaves 0.9 ps against the limit of 50.

Picture: ``runs/stc_bank-handshake-route.png`` (``flow/route_picture.tcl``
on ``10_final.odb``, as the flow writes it).

3 Early views
=============

The new check of ``make views-check`` (``flow/signoff/views_early.tcl``),
run on the first build's bank, found its early views up to 42.37 ps at SS
and 18.31 ps at FF behind the bank's earliest arrivals, at 246 and 225 of
678 arrivals, worst at ``evict_data[136]``. The tables had been anchored at
the 5 fF outside load, and a timer reads them at that load plus the pin's
own capacitance, 24.9 fF there. Anchored at the sum (commit 8e7021f), the
rebuilt bank's early views lie within 0.00 ps of its netlist at all 678
arrivals at SS and FF; the late model alone lies up to 365.15 ps (SS) and
218.63 ps (FF) behind. These runs read the ``func`` SDC that
``flow/views.tcl`` had written on the first build's database, since
``make views`` needs the top.

4 Top
=====

``make top-final``: synthesis 109 s (42,589 cells, floorplan report as in
the specification, section 8.2), placement 3,471 s at density 0.30 and 4
threads beside the bank's sign-off run and a CI run, ending with one
endpoint at -50 ps at SS on placement estimates. Clock tree 2,388 s at 12
threads: register arrivals at SS 634.9 to 689.7 ps (54.8 ps, 12,026
registers; 48.8 ps in run 2026-12-26-closure-2), bank pins 322.4 to
355.6 ps, no electrical violation, 54% utilization, and::

   cts          slow   setup       -41.5       -324.1       18
   cts          slow   hold         18.1          0.0        0
   cts          fast   setup       158.8          0.0        0
   cts          fast   hold         14.4          0.0        0

Run closure-2's tree stage had ended at -54.2 ps on 19 endpoints, inputs
that its route stage mended. The route stage was stopped with the session
in which it started and ran again from ``8_cts.odb`` (12,465 s at 12
threads). Its global route had no overflow after 20 of its 30 extra
iterations (M2 35.3%, M3 26.8%, M4 36.0%, M5 17.0%, M6 36.3%, M7 6.3%) and
read, before repair::

   groute       slow   setup       -55.2      -3420.3      169
   groute       slow   hold          7.9          0.0        0
   groute       fast   setup       149.5          0.0        0
   groute       fast   hold         -7.6        -42.6       16

Its repair on the global route: 1,211 slew violations (1,507 buffers in
1,173 nets, 102 cells resized), setup on 280 endpoints to +10.0 ps in its
own estimate (246 cells resized, 25 buffers), hold on 420 endpoints to
+13.2 ps with one hold buffer. Repaired estimate: -153.2 ps setup at SS on
54 endpoints, hold -8.4 ps at SS (1) and -19.7 ps at FF (8). The detailed
route took 74 minutes: 34,401 markers after the first pass, then 9,116,
7,884, 302, 12, 2, 2 and 0; no antenna violation; utilization 54%.

Extracted (``9_route.spef``, 102 s), on the bank's early views for hold::

   extracted    slow   setup      -244.5     -17895.4      418
   extracted    slow   hold        -86.4      -2582.9      119
   extracted    fast   setup       158.8          0.0        0
   extracted    fast   hold        -82.9     -12992.0      734

5 Routed ECO
============

The first ``top-eco`` (787 s) stopped in legalization with DPL-0033, one
overlap and one padding miss, after its threshold swaps (1,416 cells), its
slew repair and a hold repair of 2,270 buffers on 1,059 endpoints. The
hold misses were bank outputs wired straight to the link registers: on the
extracted wires the bank clock pins arrived 52 ps earlier at SS than in the
tree stage's estimate (mean 286.2 against 338.8 ps) while the registers
moved 6 ps later (``reports/eco_before_arrivals.txt``). Each bank lay
ahead of its lead, the bank's own insertion delay before its link
registers, by 79.8, 59.6, 29.2 and 85.7 ps at SS (48.9, 46.8, 33.7 and
56.2 ps at FF; ``reports/eco_before_links.txt``). The tree stage times its
bank trunks, BUFx16f stages up to 150 um apart along the spine, on
placement estimates, which read those wires slower than the router's clock
layers turned out. Read on the same database in a session of its own, the
paths into each bank kept 85 to 120 ps of hold at FF and the bank outputs
of banks 0 to 2 165 to 225 ps of setup at SS; bank 3's outputs to the AXI
unit missed setup by 180.9 ps through an AO22x1 that drives 45.6 fF with
a 737 ps slew. The top's 5,174 link registers are FIRM in their slots of
the spine, and ``repair_routed`` legalizes only PLACED cells, so
a link register that the repair sized up stayed where it was. That was
taken as the cause of the overlap; the failed run's placement check did
not name the cell, and the rerun below legalized two such registers and
passed.

``flow/top/eco.tcl`` (commit 1fe0770) now puts in front of each bank's
clock pin the BUFx4 delay buffers that bring it back to its lead, at
23 ps each (the SS delay of the tree's delay buffers on this database),
inside ``repair_routed``'s incremental window, and legalizes a FIRM cell
whose width changed with the new cells. Run again (3,785 s, 12 threads):
3, 3, 1 and 4 buffers; the same 1,416 swaps; 79 slew violations (32
buffers, 17 cells resized, 7 buffers sized up); setup repair on 86
endpoints (185 cells resized, 23 pin swaps, 3 clones); hold repair on
366 endpoints with 564 buffers; two FIRM registers legalized
(``u_evict_east[2]/out_data[2]_reg``, ``u_evict_slice[1]/out_valid_reg``);
670 cells legalized; 1,253 nets routed again, markers 8,081, 878, 606, 23,
1, 1, 0. The stage's table after the swaps (``eco_after_slack.txt``) reads
-1,567.3 ps at SS with 86 failing endpoints and -1,172.5 ps at FF with
none failing, which the timer's own reports do not bear out; it was not
looked into further. Extracted again (``9_eco.spef``), as the second ECO
reads it::

   extracted    slow   setup       -92.3      -2494.5      138
   extracted    slow   hold         -3.0         -3.0        1
   extracted    fast   setup       129.9          0.0        0
   extracted    fast   hold        -10.4        -10.7        2

The later stages by make, each on the wires extracted after the one
before (``reports/ecoN_before_slack.txt``):

========== ======== ================= ========== ==========
Stage      Time     Setup SS (ep)     Hold SS    Hold FF
========== ======== ================= ========== ==========
top-eco2   3,316 s  -83.7 ps (49)     -14.3 ps   -9.3 ps
top-eco3   3,170 s  -25.7 ps (43)     +9.2 ps    +9.3 ps
top-eco4   284 s    -11.9 ps (6)      +9.2 ps    +7.4 ps
top-eco5   234 s    no net over the slew limit, nothing changed
top-eco6   277 s    -11.9 ps (6)      +9.2 ps    +7.4 ps
top-eco7   2,605 s  -11.9 ps (4)      +9.2 ps    +4.9 ps
top-eco8   266 s    -11.9 ps (4)      +9.2 ps    +4.9 ps
========== ======== ================= ========== ==========

Each row gives the figures that the next stage read before its edits;
the ``top-eco8`` row is its own table after its swaps. ``top-eco2`` put 12
delay buffers in front of 11 clock gates and 49 hold buffers (186 nets
routed again); ``top-eco3`` moved one register to an earlier tap and put
41 slew buffers on 22 nets (200 nets); ``top-eco7`` made 14 clock moves of
port-register groups (36 nets). Every routed stage ended with no marker.
The worst endpoint after ``top-eco8`` is ``u_axi/credit_q[0][1]_reg``
from ``axi_rvalid`` (-11.9 ps), for which the routed clock edit for setup
(``reports/eco9_setup_skew.txt``) finds no room at the capture side.
``top-eco9`` was running when these records were written.

6 Open after these runs
=======================

* The top's last routed ECO stages (``top-eco9``, ``top-eco10``) and final
  stage, the setup miss from ``axi_rvalid`` into ``u_axi/credit_q``, then
  ``make signoff SIGNOFF_FLAGS=--record`` of both levels from a clean
  clone, the views and their check on the top, and the release runs.
* The bank's port skew margin is 0.9 ps and its clock-pin slew margin
  0.3 ps.
