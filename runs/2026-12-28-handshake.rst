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
that its route stage mended. The route stage had started when these
records were written and was stopped with the session; it starts again
from ``8_cts.odb``.

5 Open after these runs
=======================

* The top's route, routed repairs and final stage, then ``make signoff
  SIGNOFF_FLAGS=--record`` of both levels from a clean clone, the views and
  their check on the top, and the release runs.
* The bank's port skew margin is 0.9 ps and its clock-pin slew margin
  0.3 ps.
