.. ==========================================================================
.. 2026-12-26-baseline.rst   Rebuild of the signed-off design, checks on it
.. ==========================================================================

===========================================
Baseline rebuild, 26 December 2026
===========================================

1 Build
=======

The design signed off in runs 2026-12-25-bank-route-9 and
2026-12-25-top-route-4 (RTL with the blocking miss, 3.84:1 outline) was
rebuilt from a clean clone at commit d571440, whose sources differ from
those runs only in the top's locked limits, so that the checks below had
final databases to read::

   make bank-abstract top-final

The stages are repeatable at a fixed thread count, and the final slacks of
both levels equal those of the signed-off runs.

======== ========= =========== =========== ========== ==========
Level    Setup SS  Hold SS     Setup FF    Hold FF    Failing
======== ========= =========== =========== ========== ==========
bank     +8.5 ps   +31.6 ps    +311.0 ps   +6.8 ps    0
top      +0.4 ps   +23.1 ps    +188.6 ps   +10.5 ps   0
======== ========= =========== =========== ========== ==========

2 Flat timing and the bank's views
==================================

``make flat-timing`` on this build gave func and bist setup -46.6 ps at SS
on 89 endpoints, against -44.8 ps on 83 in run 2026-12-25-top-route-4, since
the script now counts the port budgets from the top's own registers and no
longer from a mean that includes the banks' (specification, section 2.6).
Hold passed in every mode, +7.7 ps at FF.

Views written from this bank at the stated late edges of section 2.5 raised
the setup constraints by 34.8 ps on average at SS. Read over this top's
placement, they listed 576 bank pins over the new 150 ps limit, and
``repair_design`` then left none over it (790 nets, 800 buffers, worst
134.7 ps). The top was rebuilt from its power grid on those views, in a
folder of its own with 4 to 8 threads. After detailed routing 3 bank pins
were over 150 ps and 189 over 100 ps, against 556 and 923 on the baseline,
and flat timing before the ECO found 7 failing endpoints inside the banks,
against 145 on the baseline at the same stage. The ECO then stopped twice on

::

   [ERROR DRT-1231] Pin u_axi/g_w_entry[1].beat_q[97]_reg/SI does not have access point.

so there is no final top on these views, and no flat timing after the
change. The routed ECO now removes the wires of such a cell's nets and
routes them again (``flow/eco_route.tcl``). That recovery has not yet run
to the end.

3 Hand-off checks
=================

The new checks of the hand-off were first run on this build.

================================== ======== ==========================================
Check                              Result   Notes
================================== ======== ==========================================
``make bist-sim``                  pass     38 SRAMs, BIST ended 22,676 ns after the
                                            command write
``make bist-sim-fault``            pass     stuck cells in bank 1's plane SRAM 3, bank
                                            2's tag SRAM and table SRAM 1 named, every
                                            other SRAM passed
``make views``                     pass     19 views and the manifest, 434 s
``make views-check``               pass     53 of 53; the top on the bank's model is
                                            47.0 ps more optimistic for setup at SS
                                            than flat timing
================================== ======== ==========================================

Each check was also seen to fail: ``bist-sim`` on an unplanned stuck cell,
``bist-sim-fault`` with one planted cell left out, and ``views-check`` on a
copy of the views with one pin moved and a blockage removed.

4 Not run
=========

Sign-off was not run on this build, which reproduces the signed-off runs.
The scan shift simulation, the four-state reset simulation and the targets
were not run again.
