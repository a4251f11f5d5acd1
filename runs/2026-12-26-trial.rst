.. ==========================================================================
.. 2026-12-26-trial.rst      New RTL on the 6:1 outline, to global route
.. ==========================================================================

===========================================
Trial runs, 26 December 2026
===========================================

1 Purpose
=========

These runs took the RTL for misses under traffic (commit d5c0298 and later)
through the flow on the 6:1 outline of commit 39ed385, bank first, to judge
the floorplan at placement and global route before any detailed routing.
They were made in a clone with 4 threads, by make's stages where they exist
and by scratch copies of the global-route part of the route stages. The top
was placed on bank views written from the placed bank with estimated
parasitics, so its clocks into the banks carry no tree latency.

2 Bank
======

The bank synthesized to 40,503 instances with 8,414 flip-flops, against
26,270 on the blocking-miss RTL. The floorplan derived a core of 218.16 by
88.29 um from that area at 53%. The top's floorplan then stopped::

   Error: floorplan.tcl, 106 the AXI logic needs 25.92 um beside bank 3 and has 7.18 um

because the top's own logic synthesized to 38,217 cells against the 30,000
from which the ends' budgets had been derived. With end budgets of 46.44 and
92.18 um the bank core became 212.76 by 90.72 um (run ``bank-trial-2``), and
the top stays 6.00:1.

The first clock tree (run ``bank-trial-1``) hung planes 0 to 3 on one leaf
buffer, up to 74 um from it, and clocked the SRAMs at 517 ps against 149 ps
at the earliest register, which gave 8,119 hold endpoints, most on the SRAM
data inputs (-158.1 ps). Each SRAM now takes a copy of its nearest leaf
buffer beside its clock pin, fed from the net that feeds that buffer, and
the hold repair may use the kit's hold buffers up to 40% of the instances
(``flow/cts.tcl``), since the wide bank's scan neighbours stand farther
apart and the stage had stopped at its default limit (RSZ-0060).

The figures of run ``bank-trial-2`` are given below, at SS for setup and FF
for hold, in ``func``.

============================================ =========== ========== ==========
Stage                                        Setup WNS   Hold FF    Other
============================================ =========== ========== ==========
placed                                       +7.5 ps                47.4%
after the clock tree                         -3.8 ps, 4  +13.8 ps   5,935 hold
                                             failing                buffers
global route, before repair                  -76.1 ps,   -10.7 ps   no
                                             81 failing             overflow
global route, repaired                       +2.6 ps     +12.5 ps   52.6%
============================================ =========== ========== ==========

The worst path runs from the FIFO's head pointer through the read
multiplexer of 32 entries of 90 bits (about 2,900 loads behind six buffers)
to stage C. The global route used 57.3% of M3 and 49.9% of M5, and the area
after repair was within 0.6% of the floorplan's estimate. The floorplan check
failed on the placed bank at 47.4%, outside its window of 5 points under the
53% target, since the hold buffers of the 8,414-flop scan chains add 5.2
points after placement; the window is now 6 points.

.. image:: stc_bank-trial-groute.png

The bank was then built to GDS from a clone whose bank sources equal those
of commit fcb3e62 (run ``bank-trial-full``, ``make bank-final
bank-abstract``, 4 threads to placement and 8 after). It routed with no violation, and its routed ECO resized and
routed 31 nets again. Its figures are given below.

============================================ ==================
Figure                                       bank-trial-full
============================================ ==================
extracted setup before the ECO, SS           -65.0 ps, 104
                                             failing
final setup, SS                              +1.6 ps, TNS 0
final hold, FF                               +8.7 ps
final hold, SS                               +27.5 ps
detailed route violations                    0
utilization, routed                          52.6%
instances                                    50,466
SLVT share                                   19.5%
============================================ ==================

``signoff run signoff/stc_bank.toml -j 10`` on this bank gave ``SIGNOFF
FAIL`` with 24 checks passed, among them slack, electrical, IR drop (0.38%
at 54.7 mW), DRC, LVS, bench, coverage and mutants, and these failures:

- ``clocks``: port skew 50.5 ps at SS against 50 ps, 9 of 5,723 port
  registers, the worst ``e_write_plane[2]_reg``, since the SRAM clock
  copies move the mean.
- ``gatesim``: the bench's fault run plants only the table SRAM's stuck
  cell in the bank's netlists, since the plane and tag instances there do
  not match the RTL's names, so ``STATUS`` reads 0419 against three faults.
- ``structure``: ``in_data[46]``, the face bit that the ingress has already
  applied, is not read by the bank; it is now listed with that reason.
- ``record``: every figure differs from the recorded run of the
  blocking-miss bank, as expected before the next recorded run.

The views' checks were not run on it.

.. image:: stc_bank-trial-route.png

3 Top
=====

============ ======================================= ========== ========== =========
Run          Difference                              Placed WNS TNS        Failing
============ ======================================= ========== ========== =========
top-trial-2  link registers of section 6.3 placed by -75.3 ps   -578.5 ps  14
             query
top-trial-3  sequencer and ring registers placed in  -51.0 ps   -51.0 ps   1
             the west end
============ ======================================= ========== ========== =========

In run ``top-trial-2`` the placer put ``stc_ctrl`` at the east end, 900 um
from the ingress that it reads and from the ring's entry. In run
``top-trial-3`` the one endpoint left is the AXI unit's idle level into the
west end's control register: 274 ps of logic in ``stc_axi`` and then about
1,000 um of wire (724 ps).

The global route of the top did not converge::

   [ERROR GRT-0116] Global routing finished with congestion.

with 775 overflows after 30 iterations, 446 of them in the west end above
the bank row and 273 over the west part of bank 0, where the west end's
wires are forced across the bank. The west end is over-full: ``stc_return``
alone is 12,777 cells, and the placed logic spills east above bank 0 to
about 90 um from the west edge. A second try that allowed congestion left
17,808 overflows, and the timing read on it, -440.8 ps with 955 failing
endpoints, is an indication only. Its worst classes were control levels that
run the whole length with logic at the sending end and a register only at
the receiving end, the sequencer's levels to the east end (-397.5 ps), the
eviction grant and bank 0's eviction link (-294.3 ps), the top's reset to
the east end (-182.4 ps) and bank 0's to 2's table links (-177.5 ps).

.. image:: stc_top-trial-place.png

.. image:: stc_top-trial-west.png

4 What follows
==============

The runs ask for these changes, which are not yet made.

- The west end needs more width or a lower density, or the reorder buffers
  fewer cells. Either changes the 6:1 length budget of the banks.
- Every level that runs the whole length needs a register at its sending
  end or in the middle of the spine, and the top's reset needs one at the
  east end. These are RTL changes of section 6.3.
- Bank 0's eviction link needs a second register, which section 6.3 allows.
- The FIFO read multiplexer meets timing by a few picoseconds only.
- Most of the bank's hold buffers serve the 15 ps hold margin, not real
  misses: 2,096 endpoints missed hold at FF after the tree, 7,818 lay under
  the margin. A run with an 8 ps margin placed 3,884 buffers instead of
  5,935. The margin was kept, since flat timing loses hold inside a bank.
