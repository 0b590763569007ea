Top: hold repair on the route's parasitics, and the crossbar trial
===================================================================

Two top runs were stopped in global routing. Both used the bank of
``bank_rebuild`` and its views.

``top_rebuild`` (commit ``aded30e``, 8 threads) took the top from synthesis
with the new grid (``top_ir_grid``, with the second ``VDD_SW`` strap on M7)
and a hold repair added at the end of global routing: once more on the
route's parasitics, then a whole route again, since the repair on the
placement estimate had left the top 45 ps short at FF (``top_fold_copies``).
``crossbar_trial`` (commit ``339f914``, 4 threads) took the RTL of ``crossbar_retime``
from synthesis with the same flow, but without the second M7 strap.

==========================  ==================  ==================
Stage                       ``top_rebuild``     ``crossbar_trial``
==========================  ==================  ==================
3_place setup, hold         -7.1, -6.3 ps       +26.0, -5.9 ps
4_cts setup, TNS            -102.9, -3,377 ps   -83.5, -2,600 ps
4_cts hold                  -17.4 ps            -18.5 ps
first route setup, TNS      -197.0, -54,437 ps  -138.9, -7,786 ps
first route hold            -25.2 ps            -22.3 ps
first route overflow        248 (M7 241)        0
second route overflow       0                   0
==========================  ==================  ==================

With the crossbar registered, the worst paths after the tree are core
request inputs into the port buffers' head flags (``creq8_data[76]`` to
``g_port[8].u_buffer.head_target[2]_reg``, -83.5 ps), no longer a head
through the arbiter into a bank. The port buffer change of ``port_inputs``
answers those.

The added hold repair did not finish in either run:

.. code-block:: text

   [INFO RSZ-0046] Found 1298 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -27.228 | -6754.787 | u_epoch.update_snapshot[53]_reg/SI

``top_rebuild`` showed no second line in 14 minutes and ``crossbar_trial``
(577 endpoints) none in 7, as setup and hold repair on the route's
parasitics had stalled before (``top_fold_copies``). Both runs were stopped,
and the repair was taken out of ``flow/lib/grt.tcl`` again. Hold on the
routed top needs another way, for example an ECO round on the routed
database as the bank has. The second M7 strap was taken out as well
(``top_ir_grid``). No detailed route or sign-off came from either run.
