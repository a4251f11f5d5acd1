.. Written by make ir-report (flow/signoff/ir_report.py) from the level's sign-off run;
.. not edited by hand.

stc_bank virus power and static IR drop
=======================================

1 Run
-----

The figures are those of the sign-off run of ``stc_bank`` in ``build/signoff/stc_bank`` (verdict PASS, power check pass, ir check pass). The run's report holds no commit, so the commit is found from the 39 source files whose hashes the report holds.
Those sources equal the files of 38 commits of the history, the newest 65f2fa5 and the oldest bfbf111.
The run is ``2026-12-26-closure-2-bank`` of the run table, which gives its commit as c973224, one of those commits.
The recorded sign-off figures give 64.59 mW for ``stc_bank``, against 64.59 mW in this run.

2 Activity
----------

The power check annotated its activity from ``build/signoff/stc_bank/activity/activity.tcl``, which sets 173,175 pins and ports, written by the bench run ``+verilator+seed+1 +test=virus +period_ns=1`` on the final netlist (100 % (at least 95), of 172447 pins annotated).
That run measured 1.915 blocks and 1.916 AXI beats per cycle over 4,260 cycles of its virus window, 3,821.5 to 8,081.5 ns. Its summary line reads ``test=virus seed=1 cycles=35663 blocks=5249+5153 responses=5249+5153 depth=2 ring=294 l2_reads=2566 l2_writes=2566 commands=1 errors=0``.
The power check reports a workload of 4,260.0 ns on the run test=virus, mode func, corner TT, against a virus window of 4,260.0 ns.

3 Power
-------

The power of the level, as the power check reports it, is listed below.

============= ==========
Component     Power (mW)
============= ==========
total         64.59
internal      31.51
switching     6.31
leakage       1.28
clock         3.08
sequential    3.54
combinational 6.24
macros        51.74
pads          0.00
============= ==========

The instance table of the power check splits as follows. The last column is the power that the drop analysis was given for each group of macros, which adds the configured figure of each macro to its Liberty power.

=================== ======= ============= ============== ============ ========== ===========
Group               Count   Internal (mW) Switching (mW) Leakage (mW) Total (mW) For IR (mW)
=================== ======= ============= ============== ============ ========== ===========
standard cells      346,433 7.21          5.53           0.12         12.86
``fakeram7_128x64`` 8       21.61         0.77           1.03         23.40      47.40
``fakeram_32x46``   1       2.70          0.01           0.13         2.83       4.33
=================== ======= ============= ============== ============ ========== ===========

4 Static IR drop
----------------

The supply is 0.7 V, the setting that the drop analysis gave every power net. The analysis is static and linear in the currents, so the drop at 1.25 times the virus power is 1.25 times the drop at virus power.

The worst drops, as the ir check reports them, are listed below with the level's limit at virus power.

=== ======== ========= ========== =========== ========= =========================== ===============
Net Drop (%) Drop (mV) 1.25 x (%) 1.25 x (mV) Limit (%) Worst instance              At (um)
=== ======== ========= ========== =========== ========= =========================== ===============
VDD 0.511    3.58      0.639      4.47        0.8       ``clkbuf_0_u_tag/hold_clk`` (121.07, 81.27)
VSS 0.424    2.97      0.530      3.71        0.8       ``sram_clock_buffer_5``     (126.63, 22.68)
=== ======== ========= ========== =========== ========= =========================== ===============

The ten instances of the largest drop on VDD are listed below, from ``build/signoff/stc_bank/ir/VDD.voltage.csv`` (346,442 nodes).

================================ ========================== ========= =========== ===============
Instance                         Cell                       Drop (mV) 1.25 x (mV) At (um)
================================ ========================== ========= =========== ===============
``clkbuf_0_u_tag/hold_clk``      ``BUFx12_ASAP7_75t_L``     3.58      4.47        (121.07, 81.27)
``delaybuf_20_clk``              ``BUFx12_ASAP7_75t_L``     3.58      4.47        (121.07, 81.27)
``PHY_EDGE_ROW_297_2_Left_1225`` ``TAPCELL_ASAP7_75t_L``    3.56      4.45        (120.58, 81.27)
``PHY_EDGE_ROW_296_2_Left_1224`` ``TAPCELL_ASAP7_75t_L``    3.56      4.45        (120.58, 81.27)
``FILLER_296_2230``              ``FILLER_ASAP7_75t_L``     3.33      4.16        (121.55, 81.27)
``FILLER_78_2327``               ``FILLERxp5_ASAP7_75t_SL`` 3.28      4.10        (126.77, 22.41)
``sram_clock_buffer_5``          ``BUFx8_ASAP7_75t_L``      3.28      4.10        (126.63, 22.41)
``_09412_``                      ``OAI21x1_ASAP7_75t_SL``   3.26      4.07        (126.52, 22.41)
``PHY_EDGE_ROW_79_6_Left_431``   ``TAPCELL_ASAP7_75t_L``    3.26      4.07        (126.25, 22.41)
``PHY_EDGE_ROW_78_6_Left_430``   ``TAPCELL_ASAP7_75t_L``    3.26      4.07        (126.25, 22.41)
================================ ========================== ========= =========== ===============

The drop map of VDD shows the worst drop of each 4-pixel bin over the die, 214.92 by 92.88 um, on a scale from 0 to 3.58 mV at virus power. Grey bins hold no node.

.. image:: stc_bank_ir_VDD.png
   :width: 1024

The ten instances of the largest drop on VSS are listed below, from ``build/signoff/stc_bank/ir/VSS.voltage.csv`` (346,442 nodes).

=============================== ========================= ========= =========== ===============
Instance                        Cell                      Drop (mV) 1.25 x (mV) At (um)
=============================== ========================= ========= =========== ===============
``sram_clock_buffer_5``         ``BUFx8_ASAP7_75t_L``     2.97      3.71        (126.63, 22.68)
``_09419_``                     ``OAI21x1_ASAP7_75t_SL``  2.95      3.69        (126.52, 22.68)
``PHY_EDGE_ROW_80_6_Left_432``  ``TAPCELL_ASAP7_75t_L``   2.95      3.69        (126.25, 22.68)
``PHY_EDGE_ROW_79_6_Left_431``  ``TAPCELL_ASAP7_75t_L``   2.95      3.69        (126.25, 22.68)
``sram_clock_buffer_8``         ``BUFx8_ASAP7_75t_L``     2.90      3.63        (194.56, 22.68)
``FILLER_79_3588``              ``FILLERxp5_ASAP7_75t_L`` 2.88      3.61        (194.86, 22.68)
``PHY_EDGE_ROW_80_8_Right_696`` ``TAPCELL_ASAP7_75t_L``   2.88      3.61        (194.94, 22.68)
``PHY_EDGE_ROW_79_8_Right_695`` ``TAPCELL_ASAP7_75t_L``   2.88      3.61        (194.94, 22.68)
``_09542_``                     ``AO21x1_ASAP7_75t_R``    2.84      3.56        (126.90, 22.68)
``FILLER_80_2333``              ``FILLERxp5_ASAP7_75t_R`` 2.73      3.41        (127.09, 22.68)
=============================== ========================= ========= =========== ===============

The drop map of VSS shows the worst drop of each 4-pixel bin over the die, 214.92 by 92.88 um, on a scale from 0 to 2.97 mV at virus power. Grey bins hold no node.

.. image:: stc_bank_ir_VSS.png
   :width: 1024

5 Basis of the figures
----------------------

The figures rest on the following, as the run states them.

- Activity comes from a run without cell delays, so glitch power is left out.
- Activity is counted from 3821.5 to 8081.5 ns of the run's 35663.5.
- The power of fakeram7_128x64, fakeram_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates.
- Static, with ideal supplies: VDD over its 18 pin shapes on M6; VSS over its 18 pin shapes on M6.
- The power check read one Liberty view of ``fakeram7_128x64``, operating conditions ``tt_1.0_25.0``, at 0.7 V.
- The power check read one Liberty view of ``fakeram_32x46``, operating conditions ``tt_1.0_25.0``, at 0.7 V.
- The power check read one Liberty view of ``fakeram7_2048x39``, operating conditions ``tt_1.0_25.0``, at 0.7 V.
- Each ``fakeram7_128x64`` carries 3.00 mW beyond its Liberty power in the drop analysis, from the specification's figure of the configuration.
- Each ``fakeram_32x46`` carries 1.50 mW beyond its Liberty power in the drop analysis, from the specification's figure of the configuration.
- Power and drop that rest on an SRAM model with a typical view alone, or on an abstract, are estimates.
