.. ==========================================================================
.. 2026-12-25-bank-place-2.rst   Bank placement at +69.4 ps
.. ==========================================================================

=====================================
Bank placement 2, 25 December 2026
=====================================

1 Run
=====

The bank was built through placement by ``make bank-report bank-abstract``
at the slow corner in the ``func`` mode, with ideal clocks, from commit
d69d49a with the bank RTL of 4b1717a and the flow of ca12af9 not yet
committed. Stage D reads pre-cut quadrant registers in this RTL, and every
input of the tag SRAM comes from a register. The first placement of the bank
had closed setup by +0.9 ps. Its log and reports were overwritten by this
run, so only that figure is kept.

2 Result
========

Setup closed with 69.4 ps to spare, and the worst path runs from the tag
SRAM through the way compare to the input FIFO's lookup pointer. The
summary and the end of the worst path read as follows.

::

   worst setup slack            69.4 ps
   total negative slack         0.0 ps
   worst hold slack             37.8 ps
   instances                    26703
   utilization                  52.0 %

     5    4.6    8.8  239.8  239.8 ^ u_tag/u_sram.u_macro/rd_out[28] (fakeram_32x46)
                22.0    0.1  871.0 ^ u_fifo/lookup_ptr[3]_reg/D (SDFHx1_ASAP7_75t_L)
                              69.4   slack (MET)

3 What went unchecked
=====================

The flow reported the electrical limits but did not judge them. The scan
enable pins had slews of 17 to 27.7 ns, because the functional SDC holds
``scan_en`` by case analysis and ``repair_design`` then leaves its net, with
the 3,469 scan enable pins of the flip-flops and clock gates, on one port
buffer. The capacitance check passes over a
held net, so the port buffer's 4.2 pF showed only once the case analysis was
lifted. The electrical check added to ``bank-check`` failed on this database
as follows.

::

   electrical violations by kind: slew 3470 capacitance 1 fanout 0
   FAIL 3470 pins over their max slew limit (reports/electrical_check.txt)
   FAIL 1 pins over their max capacitance limit (reports/electrical_check.txt)

   f_line[454]_reg/SE                    320.00 27662.60 -27342.60 (VIOLATED)
   scan_en_input_buffer695/Y             184.32 4207.02 -4022.70 (VIOLATED)

The fix is recorded in run 2026-12-25-bank-place-3. Neither Liberty nor the
SDC sets a fanout limit, so no fanout violation can be reported.
