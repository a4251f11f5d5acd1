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
top-eco9   2,687 s  -11.9 ps (2)      +9.2 ps    +5.0 ps
top-eco10  238 s    -11.9 ps (2)      +9.2 ps    +5.0 ps
top-eco11  2,478 s  +8.3 ps (0)       +9.2 ps    +5.0 ps
========== ======== ================= ========== ==========

Each row gives the figures that the next stage read before its edits;
the ``top-eco8`` and ``top-eco10`` rows are their own tables after their
swaps, and the ``top-eco11`` row is the final stage's table on its own
extraction (``reports/final_slack.txt``). ``top-eco2`` put 12 delay
buffers in front of 11 clock gates and 49 hold buffers (186 nets routed
again); ``top-eco3`` moved one register to an earlier tap and put 41 slew
buffers on 22 nets (200 nets); ``top-eco7`` made 14 clock moves of
port-register groups (36 nets). Every routed stage ended with no marker.

After ``top-eco8`` the worst endpoint was ``u_axi/credit_q[0][1]_reg``
from ``axi_rvalid`` (-11.9 ps at SS), for which the routed clock edit for
setup (``reports/eco9_setup_skew.txt``) found no room: the register is a
port register and stays in the sign-off's window. ``top-eco9`` put one
delay buffer in front of each of 14 clock gates (the tail gates of
``u_ingress`` port 1 from ``req1_valid``, -3.0 ps, and the write-entry
gates of ``u_axi``), then 19 hold buffers on 17 endpoints, and routed 66
nets again (markers 76, 12, 8, 0). ``top-eco10`` found no swap to make.
That left ``credit_q[0][1]`` (-11.9 ps) and ``credit_q[0][0]`` (-6.5 ps).

Read on the database of ``top-eco8`` in a session of its own, the path
from ``axi_rvalid`` held three hold buffers: two in front of the port's
input buffer, on the way to every load, whose worst hold path
(``u_axi/fill_valid[3]_reg``) kept 14.1 ps at FF, and ``u_axi/hold40236``
on the branch to the credit logic alone, 23.2 ps at SS, whose worst hold
path, into ``u_axi/r_second_q_reg``, kept 25.8 ps at FF with the buffer's
12.8 ps in it. Its other large delay is a 53 um wire into the AND3x4 that
the three credit endpoints share (45.8 ps, 140 ps slew at SS).
``flow/top/eco11.tcl`` (stage ``top-eco11``, commit e6a384e) takes a hold
buffer (named ``hold<N>``) off a path under 10 ps at SS when at each
corner the worst hold slack through it less its cost on that path keeps
8 ps; the repair's hold margin of 5 ps stays below that, so it puts none
back. Its table (``reports/eco11_hold_buffers.txt``) kept the two shared
buffers (14.1 - 12.9 and 14.1 - 14.2 ps at FF) and took
``u_axi/hold40236`` off (25.8 - 12.8 ps at FF, 86.0 - 21.5 ps at SS). The
hold repair after it found nothing to do, one net was routed again
(markers 1, 0), in 2,478 s.

The final stage (456 s) filled and extracted the top and timed it on its
own SPEF::

   final        slow   setup         8.3          0.0        0
   final        slow   hold          9.2          0.0        0
   final        fast   setup       155.8          0.0        0
   final        fast   hold          5.0          0.0        0

(worst setup ``u_axi/rq_ar_q[2]_reg`` to ``u_axi/axi_araddr[25]_reg``,
worst hold at FF ``u_return`` ``g_port[1].g_entry[61].pass_q[11]_reg`` to
``u_ingress/block_data[105]_reg``), with no slew, capacitance or fanout
violation, 75,765 instances (65,174
standard cells), 18.2% SLVT among them and 54.2% utilization
(``reports/final_area.txt``). The registers' ``clk`` arrivals spread from
608.2 to 750.7 ps at SS (mean 659.5) and the bank pins from 317.8 to
370.5 ps (``reports/final_arrivals.txt``). The picture of the routed top
is ``stc_top-handshake-route.png``.

6 Sign-off and checks
=====================

The record run, 29 and 30 December, ran the steps of ``make signoff`` one
by one, from clean clones with the build folder linked in and every stage
up to date: ``make signoff-bank SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` in
a clone of commit 120e882, then ``make signoff-top SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10`` and the project's checks side by side in a clone of
commit e6a384e, which differs from 120e882 only in the top's ECO stages.

``stc_bank``: ``SIGNOFF PASS``, 27 checks (3,406 s). Setup +3.0 ps at SS
(``u_fifo/head_ptr[3]_reg`` to a plane SRAM's ``ce_in``), output setup
+30.8 ps, hold +7.2 ps at FF (``d_operands[84]_reg`` to
``out_data[22]_reg``), port skew 49.1 ps against 50, clock-pin slew
59.7 ps against 60, IR drop 0.508% VDD and 0.454% VSS at 64.65 mW, routed
utilization 52.5%, mutants 30 of 30 and 19 of 20 in control logic (the
survivor ``u_miss.tag_we`` inverted, as before), coverage 99.68% of lines
and 99.33% of branches, 40,489 cells at synthesis, DRC with 0 judged
markers.

``stc_top`` (from 23:55): the crossings check failed, 9 of 11 items: 39
crossings from ``u_ring_regs.command_code[*]`` into ``u_ctrl``'s
acknowledge, result, open, running and state registers had no
``[[crossing]]`` entry. The handshake mend made the core read the code
while the synchronized request is high to answer code 0 at once, and the
configuration still named only the code register. The code changes only
when a command starts, which the ring side allows only while it is not
busy, and a ring reset clears it with the request, so the scheme stays
qualified by the request; the entry names those registers now (commit
5ce73b9), and ``signoff run --only crossings`` on the same layout with it
passed, 11 of 11 items (339 s). The other checks that had ended by
02:52 passed: lock, design (14 items), bench (14), coverage, RTL,
gate-level simulation (20), mutants (one survivor, the first stage of the
ring toggle's synchronizer, as before), size, structure, equivalence,
placement, LVS, DRC (378 of 1,890 windows), power, electrical (19),
parasitics, slack (54 items, every mode and corner), corners and grid. Its
IR, routing, clocks, SDC and level checks were still running then, and
their figures are not in this record. The ``--record`` figures of both runs
were left out of ``runs/signoff.csv``, which holds release 1.0's record.

Flat timing (``make flat-timing``, 779 s) of both final netlists with
their SPEF:

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     -3.9 ps (3)  +8.7 ps
func   FF     +155.5 ps    +5.0 ps
shift  SS     +599.9 ps    +8.7 ps
shift  FF     +771.0 ps    +5.0 ps
bist   SS     -3.9 ps (3)  +8.7 ps
bist   FF     +155.5 ps    +5.0 ps
====== ====== ============ ============

The three misses run from ``u_bank3/u_miss`` ``g_evict_group[0].pick[2]``
through the bank's output buffer ``output533`` (``evict_data[22]``) into
``beat_q[22]`` of the three W entries of ``u_axi`` (-3.9, -1.4 and
-0.8 ps). That buffer drives 42.7 fF, 33.2 fF of it the top's wire to
``u_axi``, and the wire takes 128.6 ps to a 403 ps edge at the AO22 that
it feeds. On the bank's timing model, as the flow and the sign-off time the
top, the same path has +27.6 ps and a 267.9 ps edge at that pin. Read
in a session on the final top, 153 bank output nets have an edge slower
than 150 ps at a load on the model, 28 of them with less than 60 ps of
setup, all from ``u_bank3`` to ``u_axi``; flat timing found no other miss,
and the next worst bank paths had +4.6 ps (``beat_q[40]``) and +6.8 ps
(``beat_q[163]``), 6.6 and 4.3 ps below the model. The edge of 403 ps is
over the constraints' 320 ps limit, which the sign-off's electrical check
reads on the model only.

The scan shift simulation (``make scan-sim``, 503 s) shifted all 48
chains (62 to 1,094 flops) over 1,350 cycles. ``make bist-sim``: the ports
opened 2,198.3 ns after the core reset, the BIST command ended within
22,675.8 ns of its write with ``STATUS`` 0x0009 and every ``BIST_STATUS``
0x0001; ``make bist-sim-fault``: ``STATUS`` 0x0599, bank 1 0x0023, bank 2
0x0403, the table pair failing, as planted. ``make netlist-sim``: RESET
PASS. ``make targets`` and ``make ir-report`` read the top's sign-off report and were not run.

``make views VIEWS_RUN=2026-12-28-handshake`` and ``make views-check``:
VIEWS PASS, 65 checks. The top's early views lie within 0.00 ps of its
netlist at all 888 arrivals of its 444 outputs at SS and FF; its late
model alone lies up to 239.5 ps behind at SS and 168.8 ps at FF. The top
on the bank's model against flat timing: setup at SS +8.3 against
-3.9 ps, hold at SS +9.2 against +8.7, at FF equal; in shift, hold at SS
+21.7 against +8.7 ps (integration notes, section 9.3).

7 Open after these runs
=======================

* The top misses flat timing by 3.9 ps at SS on the long nets from
  ``u_bank3`` to ``u_axi``, with edges over the slew limit that only flat
  timing sees. The planned mend is a repeater at the bank pin of each bank
  output net whose edge at a load is slower than 150 ps on the model, by a
  routed ECO stage after ``top-eco11``; then the whole ``make signoff
  SIGNOFF_FLAGS=--record``, ``runs/signoff.csv`` and the release runs.
* The bank's port skew margin is 0.9 ps and its clock-pin slew margin
  0.3 ps.
