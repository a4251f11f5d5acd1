.. ==========================================================================
.. 2026-12-26-outline.rst    First placements on the 6:1 outline
.. ==========================================================================

===========================================
Outline runs, 26 December 2026
===========================================

1 Purpose
=========

The top of run 2026-12-25-top-route-4 is 669.60 by 174.42 um, 3.84:1
against about 6:1 (Segamat-STC design review, T1). These runs tried the
outline of the specification, section 8: a top of 1,046.52 by 174.42 um, a
bank as wide as the length budget allows and as high as its area asks at
53%, the eight plane SRAMs in four pairs along the bank's south edge, and
the top's link registers placed above the bank pins. They were made on the
netlists of the RTL with the blocking miss (26,270 bank instances), by hand
from the flow's stage scripts in a scratch folder, with 4 threads. None was
routed.

2 Bank
======

Run ``bank-outline-1`` used a core of 218.16 by 59.94 um, sized with the
13% allowance for buffers of the routed bank of run 2026-12-25-bank-route-9,
and was taken through the clock tree and global route. The clock tree stage
as committed stopped at its hold buffer limit::

   [ERROR RSZ-0060] Max buffer count reached.

after 5,563 buffers, most of them on the SI pins of scan neighbours, which
on the wide bank stand farther apart. A copy of the stage with
``-max_buffer_percent 40`` placed 6,309, against 4,884 on the old outline.
The allowance was raised to 18.5% from that count, which gave the chosen
core of run ``bank-outline-2``, 218.16 by 61.56 um, which was placed only.

The figures below are at SS for setup and FF for hold, in ``func``.

============================================ ============ ============
Figure                                       Outline-1    Outline-2
============================================ ============ ============
core (um)                                    218.16 x     218.16 x
                                             59.94        61.56
worst setup slack, placed                    +66.8 ps     +34.4 ps
worst setup slack after the clock tree       +13.7 ps
worst hold slack after the clock tree        +13.9 ps
global route overflow                        0
worst setup slack, global route, repaired    +24.4 ps
worst hold slack, global route, repaired     +15.0 ps
utilization, placed                          49.6%        48.3%
utilization, global route, repaired          54.2%
============================================ ============ ============

The global route used 22% of the M5 and 20% of the M6 tracks, against 44%
and 10% for the bank of two plane columns. The floorplan check passed on the
placed bank of run ``bank-outline-2``, and failed with three findings on a
copy with one plane turned to R0.

.. image:: stc_bank-outline-place.png

3 Top
=====

The top was placed on bank views written from run ``bank-outline-1`` after
global route. Setup is at SS with ideal clocks.

============ =============================== ========== ============ ==============
Run          Difference                      Placed     Global route Repaired at
                                                        (before      global route
                                                        repair)
============ =============================== ========== ============ ==============
top-outline  placer free to place the link   -103.7 ps
-1           registers
top-outline  link registers placed above     +0.03 ps   -342.8 ps    -133.2 ps,
-2           the bank pins                                           1,803 failing
top-outline  return slices 100 um west,      +0.96 ps   -354.5 ps    -126.5 ps,
-3           eviction slices 100 um east                             249 failing
top-outline  committed scripts (commit       +0.30 ps   -380.4 ps    -112.3 ps,
-4           39ed385)                                                1,820 failing
============ =============================== ========== ============ ==============

Global route had no overflow in runs 2 and 4 (about 1.49 m of wire). The
failures lie on runs of 500 to 900 um without a register: the return links
into the reorder buffers, the table links of banks 0 to 2, the eviction
multiplexer, ``axi_rdata`` into a fill register placed midway along the
spine, and the control levels between the two ends. A buffered run cost
about 0.9 ps/um on global-route parasitics, so the crossbar's register
reached bank 3's request slice, 742 um away, at 746 ps. These figures set
the link registers of the specification, section 6.3, and the second return
register raises the hit latency to 11 cycles (section 7.1). The RTL was
changed to that structure afterwards; these runs do not include it.

.. image:: stc_top-outline-place.png

The picture shows the placed top of run ``top-outline-4``: the top's cells
lie in the ends and in the lowest 20 um of the spine, near the bank pins,
and the rest of the spine holds only wires.

4 Open
======

- No bank on this outline has been routed, so its utilization of 53% and its
  IR drop are estimates.
- The RTL for misses under traffic adds about 50% to the bank's area, which
  the floorplan script turns into a taller core. It has not been run here.
- Hold at the top was read only with ideal clocks (+22.8 to +34.4 ps).
