Bank placement: repair on global-route parasitics
=================================================

With the port paths met at placement, global routing showed the bank 295 ps
short (TNS -4.06 ns) with no overflow. The worst paths ran from ``e_write``
and ``t_hit`` through the tag compare to ``t_new_way``, ``e_*`` and the
response queue:

.. code-block:: text

   7   43.2  425.5  165.3  165.3 v e_write_reg/QN (SDFHx1_ASAP7_75t_L)
   1   23.7  300.9  103.7 1224.6 ^ _27107_/Y (NOR2x1_ASAP7_75t_L)
                             -295.3   slack (VIOLATED)

Cause
-----

The tag compare is placed in the west pair's channel, and the registers that
it feeds sit east of the pair. M2 and M4 are blocked over the SRAMs and
signals stop at M5, so a net that leaves the channel eastward goes around the
south end of the SRAM. The placement estimate takes the straight wire. The
net to ``t_new_way[3]`` is about 25 um apart, estimated at 4.9 fF, and its
route came to 23.7 fF.

Fix
---

The placement stage of the bank now routes globally once after the first
repair, and runs ``repair_design`` and ``repair_timing`` again on the routed
parasitics before legalizing. The step is set per level and is off for the
top.

.. code-block:: text

   [INFO RSZ-0034] Found 96 slew violations.
   [INFO RSZ-0094] Found 87 endpoints with setup violations.
   [INFO RSZ-0051] Resized 96 instances: 4 up, 0 up match, 0 down, 92 VT

======================  ==================  ==================
Figure                  Before              After
======================  ==================  ==================
WNS, TNS placed         +0.1 ps, 0          +0.2 ps, 0
WNS, TNS global route   -295 ps, -4.06 ns   -53 ps, -0.31 ns
Hold (ideal clocks)     +6.8 ps             +6.8 ps
Cells, area             24,876, 6,796 um2   25,053, 6,839 um2
Utilization             59.1%               59.5%
Threshold voltage       3.2% RVT, 96.5%     3.6% RVT, 95.8%
                        LVT, 0.2% SLVT      LVT, 0.6% SLVT
Overflow, wire length   0, 313,530 um       0, 312,317 um
======================  ==================  ==================

Usage after the repair is 58.5% on M2, 54.8% on M3, 48.1% on M4 and 22.8% on
M5.

Not checked
-----------

The clock tree, hold repair, detailed routing and DRC are the next stage's.
In shift mode the top of the scan enable tree breaks the 320 ps slew limit
(459 ps at the trunk buffers' inputs), because the port's BUFx4 drives 16
trunk buffers spread over the bank.
