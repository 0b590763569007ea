Top: hold repair on the route's parasitics, and trials of the new RTL
=====================================================================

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

Port buffer trial
-----------------

``port_trial`` (commit ``44f725d``, 7 threads, the same bank and views, the
flow without the added hold repair and without the second M7 strap) took the
RTL of ``crossbar_retime`` and ``port_inputs`` together from synthesis:

==========================  ==================
Stage                       ``port_trial``
==========================  ==================
3_place setup, TNS, hold    +74.6, 0, -5.9 ps
4_cts setup, TNS            -25.8, -75.2 ps
4_cts hold                  -155.3 ps
first route setup, TNS      -218.7, -2,206 ps
first route hold            -211.1 ps
first route overflow        0
second route overflow       101
==========================  ==================

After the tree, setup is -25.8 ps on 12 request inputs into head data
registers (``creq9_data[79]`` to ``g_port[9].u_buffer.head_data[79]_reg``),
against -94.4 ps and 3,029 ps of TNS in ``top_fold_copies``. Hold is broken
by one clock gate: ``g_port[8].u_buffer.u_tail_gate.u_icg`` stands 91 um
from the root of its subtree (every other gate within 3 um), its ``GCLK``
net slews 246 ps, and port 8's tail registers are clocked 785 ps after the
root against 273 ps for the earliest register:

.. code-block:: text

      12   84.0  103.3   37.8 1490.8 ^ clkbuf_1_0_0_clktrunk_net_gates1/Y (BUFx12f_ASAP7_75t_L)
       1   15.3  238.1  173.9 1664.7 ^ g_port[8].u_buffer.u_tail_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

Hold repair after the tree put in 5,401 buffers and left -132 ps. The
second route, after the repair at global routing, kept 101 of overflow,
and the final incremental route stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The cause is where the placer put that port's tail: 80 of the 81
``g_port[8].u_buffer.tail_data`` registers lie in the south strip (y 1 to
8 um), beside the ``creq8`` pins, while the gate stood in the spine at
y = 109 um beside its enable logic. A step that moved every clock gate to the
median of its registers before the tree was tried on this trial's placement
(the ``4_cts`` stage run again, not committed). It moved the gate to
(151.6, 9.5) um, but the clock then crossed the same 100 um ahead of the
gate, on the unbuffered branch of the trunk's gate tap that drives 12 gates
over 84 fF, and hold after the tree read -155.3 ps again. The port buffers'
entries have to stay together with their gates in the spine (a placement
group or region), or the tree builder has to buffer the gate tap's branches
by distance; both are for the next run.

Port buffer entries kept in the spine
-------------------------------------

``spine_trial`` (10 threads, the RTL of ``port_trial``, the bank of
``bank_crossbar`` and its views) adds one step to the top's placement: once
global placement is done, every head and tail register of the port buffers
and their clock gates that lies outside the spine is moved to the spine's
nearest row, beside the crossbar step that already keeps each bank's request
cone under the bank (``flow/babax_hn/place.tcl``). The run was made from the
working tree before the step was committed, with the same text.

.. code-block:: text

   babax_hn: 912 port buffer entry cells moved into the spine

==========================  ==================  ==================
Stage                       ``port_trial``      ``spine_trial``
==========================  ==================  ==================
3_place setup, TNS, hold    +74.6, 0, -5.9 ps   +71.7, 0, -0.8 ps
4_cts setup, TNS            -25.8, -75.2 ps     +57.6, 0 ps
4_cts hold                  -155.3 ps           -2.3 ps
hold buffers after the tree 5,401               8,340
insertion, earliest-latest  273 to 785 ps       277 to 605 ps
==========================  ==================  ==================

Setup at SS is met after the tree for the first time at the top, with the
100 ps margin of that stage's repair. The first global route, before its
repair, read setup -222.4 ps (TNS -6,660 ps), hold -61.0 ps and 90 of
overflow (M7 39, M6 28, M2 13, M4 10). The stage's path reports come at its
end, which this record does not reach, so which paths the route's wires cost
is not known yet. The latest register is now a barrier
tracker's acknowledge register (605 ps), and the 8,340 hold buffers are a
cost that the routed top will show.

Paths of the first route
------------------------

A scratch session (``make run-tcl``, 8 threads) ran the stage's first route on
the saved tree of ``spine_trial`` again, with the same result (-222.4 ps, 90
of overflow), and reported its paths on the route's parasitics and on the
placement estimate of the same database:

==========================================  ==========  =============  ==========
Endpoint                                    route       placement      cause
==========================================  ==========  =============  ==========
``g_port[1].u_buffer.head_data[16]_reg/D``  -222.4 ps   +130.7 ps      long net
``l2_0_req_data[5]`` (output)               -181.9 ps   +117.2 ps      long net
``l2_4_req_valid`` (output)                 -134.6 ps                  long net
``g_bank[7].u_bank/req_data[19]``           -33.7 ps                   long net
==========================================  ==========  =============  ==========

The worst path ends in a repair buffer (``place14086``, BUFx12f at
142 x 272 um) that drives one head register 281 um away in the spine; the
route gives the net 433 um of guides, 148 um of them on M2, and the wire takes
397 ps with a 1.2 ns slew at the register. The output paths end the same way:
``wire12225`` drives an output buffer 229 um away over 163 um of M2 (355 ps).
The placement estimate times the top's signal wires on the M4 to M7 average
(``flow/babax_hn/setup.tcl``); the router lays long horizontal runs on M2,
which has 2.4 times M6's resistance. Paths into the banks' request pins (a
head register, the spine, the multiplexer under the bank and an INVx1 at the
pin) miss by up to 33.7 ps; the L2 returns into the bank pins have 341 ps to
spare, which the bank's budget now uses (``hn_bank_budget``).

A trial (``layer_trial``, 5 threads) gave the first route less of M2 and M3
(adjustments 0.6 and 0.45 against 0.3) so that long runs would go up. After
40 minutes it had begun a third round of congestion iterations, where the
unchanged route finished in two rounds and 24 minutes; it was stopped and is
not judged.

Whole global-route stage
------------------------

``spine_route`` (commit ``447f7af``, 10 threads) ran the whole stage from the
saved tree of ``spine_trial``:

==================================================  ======================
Step                                                Result
==================================================  ======================
first route                                         90 overflow, 23 min
slew and capacitance repair on its parasitics       733 buffers, 80 resized
hold repair, placement estimate                     -24.9 to +5.0 ps, 1,150 buffers
second route                                        85 overflow, 18 min
slew repair with margins, incremental route         61 min, one thread
end of the incremental route                        GRT-0232, stage failed
==================================================  ======================

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: grt.tcl, 65 GRT-0232

The incremental route's end does not take the stage's ``-allow_congestion``,
and the same error stopped ``port_trial``. The second route's overflow lies
entirely in horizontal tiles of the spine (``scripts/top_congestion.py``: 40
in 39 tiles of the spine in column 1, 1 over bank 1), in a band from x = 261 to
273 um over the whole height of the spine. The moved port buffer entries (162
cells a port) lie between x = 270 and 340 um for ports 2 to 5 and 10 to 13,
at the spine's top and bottom rows (y = 146 to 179 and 101 to 134 um); the
band is the west edge of that cluster, where the east-west buses of the spine
enter it. The entries are moved after global placement, so the placer's
routability inflation never saw them there.

No top of the current RTL is routed. Next: move the entries before the
placer's last pass (an incremental global placement after the move) and spread
them along the spine; buffer long nets for the layers that the router uses
(the placement estimate on M4 to M7 against M2 in the route); and end the
stage's incremental route with congestion allowed, or route it whole.

Spread entries
--------------

``spread_trial`` (10 threads, from commit ``e995bba`` with a change to
``flow/babax_hn/place.tcl`` that is not committed) gave each port's entries a
slice of the spine's length of its own, 36.1 um, in the order of the entries'
mean x after global placement, scaled into the slice, and then the same move
into the spine's nearest rows (2,592 cells moved). It ran from the floorplan
to the tree (``make cts``) on the bank views of ``bank_crossbar``, and the
first route of the global-route stage in a scratch session with the stage's
settings:

=================================  ====================  ====================
Figure                             ``spine_trial``       ``spread_trial``
=================================  ====================  ====================
3_place setup, TNS, hold           +71.7, 0, -0.8 ps     +61.9, 0, -0.8 ps
4_cts setup, hold                  +57.6, -2.3 ps        +67.7, -10.6 ps
hold buffers after the tree        8,340                 7,330
insertion, earliest-latest         277 to 605 ps         271 to 608 ps
first route overflow               90 (two rounds)       36 (one round)
first route, worst setup           -222.4 ps             -185.7 ps
first route, worst hold            -61.0 ps              -16.3 ps
setup misses among the worst 300   277, -9,711 ps        all 300, -14,952 ps
=================================  ====================  ====================

The first route's figures are on its own parasitics, before repair. The
overflow left is 22 on M6, 11 on M7, 2 on M2 and 1 on M4, in 5 tiles of the
spine (columns 1 and 3) and the rest outside the parts that
``scripts/top_congestion.py`` names. Spreading removed most of the overflow
and the worst hold, and made the setup misses more numerous: the worst paths
now run from a head register in its slice to the arbiters under a bank at the
other end of the spine (``g_port[9].u_buffer.head_data[58]``, -185.7 ps;
``g_cross[0].u_arbiter.req_valid``, -180.4 ps). The change is not taken into
the flow; it is a candidate together with buffering for the router's layers.

``spread_rc_trial`` (10 threads, the change of ``spread_trial`` and, also not
committed, the platform's signal-wire estimate of 32.3 ohm/um in place of the
top's M4 to M7 average) ran from the floorplan. After placement it read setup
+28.6 ps, TNS 0, hold -0.4 ps, with 52,330 cells (48,008 in
``spread_trial``): the stage's repair saw the long nets at about the
resistance that the route gives them and buffered them. The tree stage then
stopped in its placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (5).
    clamp_enable_buffer54 (BUFx12f_ASAP7_75t_SL) overlaps TAP_TAPCELL_ROW_372_5876 (TAPCELL_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

Five of the clamp-enable buffers that the floorplan places by hand overlap
bank 7's clamp gates and a tap cell after the stage's legalization. The trial
was not judged at global route.
