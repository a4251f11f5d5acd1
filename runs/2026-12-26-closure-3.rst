.. ==========================================================================
.. 2026-12-26-closure-3.rst  Re-closure, third set of runs
.. ==========================================================================

==========================================
Closure runs, third set, 26 December 2026
==========================================

1 Purpose
=========

These runs take the top of run 2026-12-26-closure-2 (its placed and
clock-tree databases, on the bank of that run) through the route stage of
commit 9ec15c9, with the resistance-aware global route, and on through the
routed ECO and final stages by make.

2 Route stage by make
=====================

``make top-route`` (scripts of commit 43e5305, 8 threads) ran on the
clock-tree database of run 2026-12-26-closure-2 in 11,589 s:

* global route, 51 minutes, no overflow; before repair -60.9 ps at SS on
  217 endpoints, the same figures as the trial of run
  2026-12-26-closure-2;
* ``repair_design`` on the global route's parasitics, 37 minutes: 1,228
  slew violations at the 20% margin, 1,515 buffers in 1,194 nets, 95 cells
  resized. The resizer prints a row at iteration 0 and then only its final
  row, so the earlier record's "first iteration not finished" meant only
  that the step was still running; on the stock global route of run
  2026-12-26-closure-2 it had in fact ended (1,868 slew violations, 2,405
  buffers) before the stage was stopped in ``repair_timing``;
* ``repair_timing -setup``: 301 endpoints from -60.9 ps to +10.1 ps in its
  own estimate (154 cells resized, 126 of them threshold swaps, 4 buffers
  in, 3 out, 10 pin swaps), about 10 minutes;
* hold repair: 470 endpoints to +5.7 ps at FF with no cell added, then 1
  hold buffer on a scan-enable pin;
* after the incremental global route and legalization (largest move
  9.7 um) the estimate read::

     repaired     slow   setup      -201.3      -5309.6       78
     repaired     slow   hold         22.4          0.0        0
     repaired     fast   setup       182.6          0.0        0
     repaired     fast   hold          4.7          0.0        0

* detailed route: 41,553 markers after the first pass, 9,728 after the
  second, none at the end; no antenna violation; 54% utilization.

3 Trial: no ``repair_design`` on the global route
=================================================

The same stage with ``repair_design`` left out ran beside it in a folder
of its own (8 threads, same clock-tree database), to see whether the
repair on the global route earns its 37 minutes. Its ``repair_timing``
fixed 372 endpoints in 15 minutes, and after the incremental route it read
-38.6 ps at SS on 7 endpoints and +14.7 ps of hold at FF. Extracted after
its detailed route, though, it read -117.1 ps at SS on 473 endpoints with
848 pins over the slew limit, against -264.3 ps on 556 endpoints and 207
pins for the make run (section 4). Neither estimate holds once extracted,
and the repair's slew fixes are kept; the route stage is unchanged.

4 Routed ECO
============

Extracted (``9_route.spef``), before the ECO::

   extracted    slow   setup      -264.3     -24736.2      556
   extracted    slow   hold        -20.9        -52.8        4
   extracted    fast   setup       152.5          0.0        0
   extracted    fast   hold        -48.2       -760.6       56

The worst paths are nets that the extracted wires load far beyond the
estimate: in ``u_evict_east[1]`` an AO21x1 drives 49.1 fF with a 551 ps
slew into ``out_data[37]``, and in ``u_axi`` an OR3x1 drives 44.0 fF with a
704 ps slew on the path from a write entry's tile to
``slice_evict_ready_q``. 207 pins broke the slew limit (worst 1,036.7 ps
on ``u_axi/_10738_/B1``). The hold misses are bank outputs wired straight
to the response slices' registers (``u_rsp_slice[3]/out_data[6]``,
-48.2 ps at FF).

The ECO's threshold swaps (1,757 cells, 1,642 of them in the first round)
took setup to -154.7 ps on 59 endpoints. Its repair on the extracted wires
then fixed 94 slew violations (56 buffers, 19 cells resized), took setup
from -65.1 ps to +0.2 ps in its own estimate (61 cells resized, one
cloned) and hold from -46.0 ps to +10.0 ps with 225 hold buffers; 617 nets
were routed again.

The ECO's detailed route (8 threads) left 5,073 markers on its first pass
over the 617 nets and 321 on its second, and in its third stopped on
DRT-1231: the scan input of ``u_axi/g_write_entry[21].tile_q[1]_reg`` had
no access point. The pin access step at the start of that route had
reported no pin without one. The retry in ``flow/eco_route.tcl`` removed
the wires of that cell's nets and routed again, and its first pass left
43,551 markers, as many as the route stage's first pass over the whole top
(41,553), with as many wires in track assignment. The failed route appears
to leave the database without the wires that it was to keep, so that the
retry routes the whole top again from the global route's guides. That
route took 82 minutes and did not converge: 8,584 markers after its third
pass, 294 after its eighth and 294 after each later pass to its last (138
shorts, 86 end-of-line keep-outs, 36 spacing, the rest cut spacing and
end-of-line spacing). About 160 of them lie at x 900 to 950 um, at the
east end over the AXI unit, on M2 to M4 most; the others are single shorts
on M2 along the spine. The route stage's own route of the same region had
ended with none. ``detailed_route`` returned without error, so the stage
ended (7,616 s) and wrote its database with those markers.

Extracted again (``9_eco.spef``), as the second ECO read it::

   extracted    slow   setup      -139.4      -3475.3      114
   extracted    slow   hold          3.1          0.0        0
   extracted    fast   setup       129.5          0.0        0
   extracted    fast   hold         -2.6         -2.6        1

The second ECO was running when this record was written; its detailed
route is the next chance to clear the markers, since the router then
works where they are.

5 Layout
========

``runs/stc_top-closure-3-route.png`` is the routed top of the route stage
(``9_route.odb``), drawn by ``flow/route_picture.tcl`` with the database
and the width (1,600 pixels) changed: the four banks in a row along the
length, the spine above them, the request logic at the west end, the AXI
unit and the tables at the east end.

6 Open after these runs
=======================

* The routed ECO's retry after DRT-1231: it has to start from the
  database as it was before the failed route (a route in a process of its
  own, on a database written before it), or the cause of the missing
  access point has to be removed before the route. The stage also has to
  fail when its route ends with markers, which it did not here (294).
* The gap between the global route's estimate and the extracted wires at
  the east end (section 4), and the weak cells there that drive 40 to
  50 fF of routed wire.
* The second routed ECO, the final stage, GDS, and then the top's
  sign-off, flat timing, the IR report of both levels and the views.
