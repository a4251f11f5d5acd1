.. ==========================================================================
.. 2026-12-25-top-place-3.rst    Top placement at +3.8 ps, electrical misses
.. ==========================================================================

===================================
Top placement 3, 25 December 2026
===================================

1 Run
=====

The top was built by ``make top-report top-check`` from commit 172cd26, with
the top RTL of 89377e9 (bank chains gated by ``test_mode`` at the top's
ports, a reset register per unit) and the flow of 2026-12-25-bank-place-3
not yet committed, on the views of that bank run. Figures are at the slow
corner in the ``func`` mode with ideal clocks.

2 Result
========

Setup closed by 3.8 ps with no failing endpoint, and hold by 28.6 ps.
``top-check`` failed in the ``func`` mode on the electrical limits.

::

   worst setup slack            3.8 ps
   worst hold slack             28.6 ps
   electrical violations by kind: slew 17 capacitance 3 fanout 0
   FAIL 17 pins over their max slew limit (reports/electrical_check.txt)
   FAIL 3 pins over their max capacitance limit (reports/electrical_check.txt)

   place15778/A                          320.00  345.60  -25.60 (VIOLATED)
   _3139_/Y                              320.00  320.23   -0.23 (VIOLATED)
   scan_out_gate_2/Y                      92.16  129.63  -37.47 (VIOLATED)

3 Diagnosis
===========

The faults below were found in scratch sessions on this database.

The capacitance misses are the gates that the scan stitch added at the ends
of the top's own chains, each driving a wire to the east edge. A fresh
``repair_design`` on the saved database buffers them, but in the placement
session it did not, since global placement had already used the resizer. In
a scratch session, a gate added to the database after a resizer command was
left unrepaired by the next ``repair_design``, while the nets into it were
repaired. The stitch now keeps the RTL's gate at the chain's output and adds
the new gate at the input, beside the first flip-flop, which it alone
drives, so every long wire keeps a driver that the repair knows. The same
scan outputs had no port buffer, because ``buffer_ports`` leaves out the
ports that case analysis holds. The scan controls are now freed around
``buffer_ports`` too, which replaces the separate buffers on ``scan_en`` and
``test_mode``.

Of the 17 slew misses, 16 appeared when detailed placement legalized the
repair's buffers (one was left after the repair, 17 after legalization), and
all lie within 26 ps of the limit. ``repair_design`` now keeps a margin of
10% on slew and capacitance.

The bank's timing model gives its pins no slew limit, so the spine wires
into the banks were not held to one. With the kit's 320 ps set for the whole
design, 436 bank pins of this run were over it, up to 2.4 ns on the bank
number inputs, whose single tie cell of each kind fed all four banks. The
top SDC now sets that limit, and the placement script gives every tie load
its own tie cell.

4 What went unchecked
=====================

The bank pins' slews were not judged in this run. Hold was not repaired,
and no clock tree was built. The results of the fixes are recorded in
2026-12-25-bank-place-4 and 2026-12-25-top-place-4.
