.. Written by make ir-report (flow/signoff/ir_report.py) from the level's sign-off run;
.. not edited by hand.

stc_top virus power and static IR drop
======================================

1 Run
-----

The figures are those of the sign-off run of ``stc_top`` in ``build/signoff/stc_top`` (verdict PASS, power check pass, ir check pass). The run's report holds no commit, so the commit is found from the 39 source files whose hashes the report holds.
Those sources equal the files of 38 commits of the history, the newest 65f2fa5 and the oldest bfbf111.
The run is ``2026-12-27-closure-7-top`` of the run table, which gives its commit as a3c751c, one of those commits.
The recorded sign-off figures give 321.89 mW for ``stc_top``, against 321.89 mW in this run.

2 Activity
----------

The power check annotated its activity from ``build/signoff/stc_top/activity/activity.tcl``, which sets 226,838 pins and ports, written by the bench run ``+verilator+seed+1 +test=virus +period_ns=1`` on the final netlist (100 % (at least 95), of 225851 pins annotated).
That run measured 1.906 blocks and 1.907 AXI beats per cycle over 4,279 cycles of its virus window, 3,831.5 to 8,110.5 ns. Its summary line reads ``test=virus seed=1 cycles=35673 blocks=5249+5153 responses=5249+5153 depth=2 ring=294 l2_reads=2566 l2_writes=2566 commands=1 errors=0``.
The power check reports a workload of 4,279.0 ns on the run +test=virus, mode func, corner TT, against a virus window of 4,260.0 ns.

3 Power
-------

The power of the level, as the power check reports it, is listed below.

============= ==========
Component     Power (mW)
============= ==========
total         321.89
internal      28.27
switching     24.76
leakage       0.48
clock         16.69
sequential    7.74
combinational 23.42
macros        274.04
pads          0.00
============= ==========

The instance table of the power check splits as follows. The last column is the power that the drop analysis was given for each group of macros, which adds the configured figure of each macro to its Liberty power.

==================== ========= ============= ============== ============ ========== ===========
Group                Count     Internal (mW) Switching (mW) Leakage (mW) Total (mW) For IR (mW)
==================== ========= ============= ============== ============ ========== ===========
standard cells       2,686,217 22.88         24.75          0.22         47.85
``fakeram7_2048x39`` 2         5.39          0.02           0.26         5.66       15.66
``stc_bank``         4         0.00          0.00           0.00         0.00       258.38
==================== ========= ============= ============== ============ ========== ===========

4 Static IR drop
----------------

The supply is 0.7 V, the setting that the drop analysis gave every power net. The analysis is static and linear in the currents, so the drop at 1.25 times the virus power is 1.25 times the drop at virus power.

The worst drops, as the ir check reports them, are listed below with the level's limit at virus power.

=== ======== ========= ========== =========== ========= ============================================================ =================
Net Drop (%) Drop (mV) 1.25 x (%) 1.25 x (mV) Limit (%) Worst instance                                               At (um)
=== ======== ========= ========== =========== ========= ============================================================ =================
VDD 0.884    6.19      1.105      7.74        1.6       ``clkbuf_2_1_0_clk_trunk_east_east_east_clk``                (978.59, 104.49)
VSS 0.819    5.73      1.024      7.16        1.6       ``clkbuf_leaf_46_clk_trunk_east_east_east_clk_regs_group_4`` (1009.85, 165.78)
=== ======== ========= ========== =========== ========= ============================================================ =================

The ten instances of the largest drop on VDD are listed below, from ``build/signoff/stc_top/ir/VDD.voltage.csv`` (2,686,223 nodes).

============================================= ========================== ========= =========== ================
Instance                                      Cell                       Drop (mV) 1.25 x (mV) At (um)
============================================= ========================== ========= =========== ================
``clkbuf_2_1_0_clk_trunk_east_east_east_clk`` ``BUFx12_ASAP7_75t_L``     6.19      7.74        (978.59, 104.49)
``clkbuf_2_0_0_clk_trunk_east_east_east_clk`` ``BUFx12_ASAP7_75t_L``     6.19      7.74        (978.59, 104.49)
``FILLER_383_18093``                          ``FILLERxp5_ASAP7_75t_SL`` 6.07      7.59        (978.13, 104.49)
``FILLER_383_18091``                          ``FILLER_ASAP7_75t_SL``    6.07      7.59        (978.05, 104.49)
``FILLER_383_18089``                          ``FILLER_ASAP7_75t_SL``    6.05      7.56        (977.94, 104.49)
``input15``                                   ``BUFx4_ASAP7_75t_R``      6.05      7.56        (977.97, 104.49)
``u_axi/wire39020``                           ``BUFx16f_ASAP7_75t_SL``   5.97      7.46        (977.29, 104.49)
``u_axi/fill_data[139]_reg``                  ``SDFHx2_ASAP7_75t_R``     5.88      7.36        (977.08, 104.49)
``u_axi/u_fill_gate.u_icg_clone_11``          ``ICGx4_ASAP7_75t_R``      5.88      7.35        (965.98, 108.27)
``FILLER_396_17859``                          ``FILLER_ASAP7_75t_L``     5.87      7.33        (965.52, 108.27)
============================================= ========================== ========= =========== ================

The drop map of VDD shows the worst drop of each 4-pixel bin over the die, 1046.52 by 174.42 um, on a scale from 0 to 6.19 mV at virus power. Grey bins hold no node.

.. image:: stc_top_ir_VDD.png
   :width: 1024

The ten instances of the largest drop on VSS are listed below, from ``build/signoff/stc_top/ir/VSS.voltage.csv`` (2,686,223 nodes).

============================================================ ========================= ========= =========== =================
Instance                                                     Cell                      Drop (mV) 1.25 x (mV) At (um)
============================================================ ========================= ========= =========== =================
``FILLER_609_18682``                                         ``FILLER_ASAP7_75t_L``    5.73      7.17        (1009.96, 165.78)
``FILLER_609_18680``                                         ``FILLER_ASAP7_75t_L``    5.73      7.17        (1009.85, 165.78)
``clkbuf_leaf_46_clk_trunk_east_east_east_clk_regs_group_4`` ``BUFx8_ASAP7_75t_L``     5.73      7.17        (1009.85, 165.78)
``FILLER_609_18686``                                         ``FILLERxp5_ASAP7_75t_L`` 5.71      7.14        (1010.15, 165.78)
``FILLER_609_18684``                                         ``FILLER_ASAP7_75t_L``    5.71      7.14        (1010.07, 165.78)
``PHY_EDGE_ROW_610_2_Right_2666``                            ``TAPCELL_ASAP7_75t_L``   5.71      7.14        (1010.23, 165.78)
``PHY_EDGE_ROW_609_2_Right_2665``                            ``TAPCELL_ASAP7_75t_L``   5.71      7.14        (1010.23, 165.78)
``FILLER_609_18678``                                         ``FILLER_ASAP7_75t_L``    5.61      7.01        (1009.75, 165.78)
``FILLER_609_18676``                                         ``FILLER_ASAP7_75t_L``    5.61      7.01        (1009.64, 165.78)
``FILLER_610_18674``                                         ``FILLERxp5_ASAP7_75t_L`` 5.50      6.87        (1009.50, 165.78)
============================================================ ========================= ========= =========== =================

The drop map of VSS shows the worst drop of each 4-pixel bin over the die, 1046.52 by 174.42 um, on a scale from 0 to 5.73 mV at virus power. Grey bins hold no node.

.. image:: stc_top_ir_VSS.png
   :width: 1024

5 Basis of the figures
----------------------

The figures rest on the following, as the run states them.

- Activity comes from a run without cell delays, so glitch power is left out.
- Activity is counted from 3831.5 to 8110.5 ns of the run's 35673.5.
- Each stc_bank counts with the 64.59 mW of its own run.
- The power of fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates.
- Static, with ideal supplies: VDD at the 425 points of power.sources; VSS at the 400 points of power.sources.
- The power check read one Liberty view of ``fakeram7_2048x39``, operating conditions ``tt_1.0_25.0``, at 0.7 V.
- The power check read one Liberty view of ``fakeram7_128x64``, operating conditions ``tt_1.0_25.0``, at 0.7 V.
- The power check read one Liberty view of ``fakeram_32x46``, operating conditions ``tt_1.0_25.0``, at 0.7 V.
- The power check read one Liberty view of ``stc_bank_typical``, no operating conditions named, at 0.70 V.
- Each ``fakeram7_2048x39`` carries 5.00 mW beyond its Liberty power in the drop analysis, from the specification's figure of the configuration.
- Each ``stc_bank`` carries 64.59 mW beyond its Liberty power in the drop analysis, from the configured figure, by default the block's own sign-off run.
- The hardened blocks (``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``) are single instances of the level's netlist, and the solved grids hold nodes of their own cells: 0 on VDD, 0 on VSS.
- Power and drop that rest on an SRAM model with a typical view alone, or on an abstract, are estimates.
