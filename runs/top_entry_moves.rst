Top: input selects beside their entry registers, and the epoch gate ahead of the taps (``top_entry_moves``)
===========================================================================================================

Run ``top_entry_moves``: the top from the same synthesis netlist as
``top_clamp_buffers``, 10 threads, in a build folder of its own, with two
changes to the top's flow (``flow/babax_hn/place.tcl``,
``flow/babax_hn/clock_trunk.tcl``, ``flow/babax_hn/setup.tcl``).

Cause 1: input selects left behind by the entries' move
-------------------------------------------------------

On ``top_clamp_buffers``' routed database (``5_2_route.odb`` with the ECO
round's extraction, func at SS), the worst setup paths before the round were
request inputs into head registers of the port buffers:

.. code-block:: text

   -170.2  creq15_data[76]@444,2 -> 6 wire buffers -> _34725_ (AO21)@372,108 -> 2 wire buffers -> g_port[15].u_buffer.head_data[76]_reg@525,119
   -116.6  creq1_data[55]@136,274 -> _37242_ (AO21)@139,272 -> place19182@173,272 -> wire29268@177,269
           -> wire29267@233,176 -> place19181@295,162 -> wire43096@284,151 -> g_port[1].u_buffer.head_data[55]_reg@123,161

The AO21 is the entry's input select, the only driver of the register's data
pin. The stages' databases show where it comes from:

.. code-block:: text

   3_1_global_place: g_port[15] head_data[76] register @371,118, its select @372,107
                     g_port[1] head_data[55] register @330,161, place19181 @294,162
   3_2_resize:       g_port[15] head_data[76] register @524,118, its select @372,107
                     g_port[1] head_data[55] register @123,161, place19181 @294,162

Global placement put each select beside its register, and its timing-driven
repair buffered the nets for those places (``place19181`` and the other
``place``/``wire`` buffers exist from ``3_1_global_place`` on). The move of the
port buffers' entries into one slice of the spine per port
(``keep_port_entries_in_spine``, at the start of ``3_2_resize``) then took the
registers up to 207 um away and left the selects and the buffers where they
were.

Fix: each register that the move takes along brings the gate that alone feeds
its data pin (through buffers that each have that one load); the gate is put
at the register's new place, and the buffers between them are removed, so
that the stage's repair buffers the select's inputs from the new place.
Trees stay as they are. 1,280 selects moved, 1,068 buffers removed.

Cause 2: the epoch counters' clock gate fed from a tap
------------------------------------------------------

On the same database, with the ECO round's extraction, at SS: the mean clock
arrival (``mean_clock_arrival clk``, the mean of the late and early
arrivals) is 469.8 ps. The 1,056 registers behind ``u_epoch.u_snapshot_gate``
(the epoch counters) arrive 69.2 to 95.0 ps after it (mean +80.5 ps); the
other register groups arrive between -55.9 and +14.7 ps of it, the banks'
clock pins 158 to 177 ps before it. The gate sits at x 159 um beside the
trunk's west half stage and took its clock from column 1's tap and gate
buffer (x 228 to 230 um), and its tree has more levels than a port's.

Fix: a clock gate with more than 256 registers behind it takes its clock from
its half's stage, through one BUFx4 delay stage
(``flow::trunk_early_gate_sinks``). Fed from the half with no delay stage, the
tree placed those registers about 45 ps before the column means at
``4_cts``, so the stage was added.

Trials
------

``remove_buffers`` given its instances as one Tcl list removed every buffer
of the design (10,943; RSZ-0026 reports a running total). Four trials ran
that way, and repair then rebuilt the 990-load tree of an epoch control
(``_24815_``) as a 13-stage chain of slew buffers: -32 ps at ``3_place`` and
-40.4 ps after the tree, on a reset path into the epoch counters. A first
trial that moved the selects by the register's step and removed nothing read
+22.2 ps at ``3_place``. The run below passes the instances as separate
arguments, as the ECO round does, and removes only the 1,068 buffers.

Figures
-------

Flow's own reports, func, SS, placement estimate before the route:

===================== ====================== ======================
Stage                 ``top_clamp_buffers``  ``top_entry_moves``
===================== ====================== ======================
``3_2_resize`` WNS    -312.4 ps              -312.4 ps
``3_place`` WNS       +11.5 ps               +32.5 ps
``4_cts`` WNS / TNS   -1.8 / -3.4 ps         +39.5 / 0.0 ps
``4_cts`` hold        -13.7 ps               -14.4 ps
``4_cts`` cells       59,642                 57,650
first global route    0 overflow,            0 overflow,
                      -78.6 / -1,417.4 ps    -53.1 / -73.0 ps
second global route   75 overflow (M6 38,    0 overflow,
                      M7 36), -105.4 /       -22.5 / -68.8 ps
                      -1,350.5 ps
``5_1_grt`` WNS / TNS -111.3 / -1,576.5 ps   -22.5 / -63.6 ps
``5_1_grt`` hold      -37.1 ps               -17.1 ps
===================== ====================== ======================

The global-route figures use the route's parasitics (``5_1_grt`` after the
stage's last repair and incremental route). ``top_route``'s were -69.2 ps and
-841.0 ps at ``5_1_grt``. With 0 overflow in both global routes and setup
within 5% of the period (55.5 ps) on the route's parasitics, the run went on
to detailed routing (``make route LEVEL=babax_hn NUM_THREADS=10``).

Clock arrivals after the tree (``reports/4_cts_trunk.rpt``, SS, placement
estimate; registers by column, min / mean / max):

.. code-block:: text

   top_clamp_buffers  column 0  514.0 / 547.2 / 605.4   column 1  505.6 / 538.5 / 604.7
                      column 2  528.6 / 536.0 / 591.8   column 3  526.0 / 532.6 / 548.5
   top_entry_moves    column 0  513.8 / 527.6 / 541.9   column 1  506.3 / 522.3 / 543.2
                      column 2  519.6 / 535.2 / 592.4   column 3  517.8 / 532.0 / 548.5

The bank pins are at 374.5 to 377.5 ps in both.

After the tree the selects sit at their registers (``4_cts.odb``):
``g_port[1]`` head_data[55] register at (123, 161) um with its select at
(123, 161), ``g_port[15]`` head_data[76] register at (524, 119) with its select
at (524, 118).

Detailed route and the routed database
--------------------------------------

Detailed routing (``5_2_route``) converged to 0 violations in 64.5 minutes
(DRT-0198; 2,634,693 um of wire). The ECO stage extracts the routed database
and times it before its round (``reports/5_3_eco_before.rpt``, extracted
wires, both corners):

=========================== ============= ====================== =================
Routed, before the round    ``top_route`` ``top_clamp_buffers``  ``top_entry_moves``
=========================== ============= ====================== =================
setup at SS / TNS           -142.8 ps /   -165.4 ps /            -42.0 ps /
                            -4,470.8 ps   -8,448.9 ps            -454.2 ps
setup at FF                 (not kept)    -7.8 ps                +129.7 ps
hold at SS / FF             (not kept) /  -44.0 / -40.2 ps       -13.7 / -19.0 ps
                            -23.5 ps
hold TNS                    (not kept)    -10,610.3 ps           -934.7 ps
cells                       (not kept)    70,839                 68,805
=========================== ============= ====================== =================

The worst setup endpoints are now clock-gate enables of the port buffers'
head gates (``g_port[6]`` -42.0 ps, ``g_port[7]``, ``g_port[15]``,
``g_port[14]``), the L2 outputs ``l2_0_req_data[3]`` and ``[45]`` (-39.1 and
-36.4 ps), the priority masks of ``g_cross[4]``'s arbiter (-28.3 ps) and
``scan_out[29]`` (-28.0 ps); no request input into a head register is among
the ten worst. The worst hold endpoints are scan-in pins (``creq13_ready_reg``
-19.0 ps at FF), epoch counters' scan-in pins and port 10's tail data registers.

ECO round
---------

First attempt (commit ``0097474``, with the reroute hook of commit
``54a4c27``): the stage stopped in the top's own repair on the extracted
wires, about 4 minutes after the round's first figures:

.. code-block:: text

   [INFO FLW-0080] 0 hold buffers removed from setup misses in 0 passes
   [INFO FLW-0085] 4 clock buffers drive 6 loads over 50 um away; each such group now has a buffer of its own beside the clock buffer
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 65 EST-0104

The same steps ran on ``top_clamp_buffers``' routed database in each of its
ECO attempts without this error; there the round first removed 12 hold
buffers (``remove_buffers``, a resizer edit) before the local clock buffers
were made by direct database edits and repair ran. Here no hold buffer lay on
a setup miss, so the database edits came before any resizer edit. The cause
inside the estimator was not read.

Second attempt (commit ``b9f9373``): the top's hook repairs slew and
capacitance first and makes the local clock buffers after it, so that a
resizer edit comes first as in the runs that passed. The round ran through:

.. code-block:: text

   [INFO FLW-0084] design repair on the extracted wires: 92 slew violations before, 21 after, 18 s
   [INFO FLW-0085] 4 clock buffers drive 6 loads over 50 um away; each such group now has a buffer of its own beside the clock buffer
   [INFO RSZ-0094] Found 39 endpoints with setup violations.
   [INFO RSZ-0051] Resized 41 instances: 14 up, 1 up match, 0 down, 26 VT
   [INFO RSZ-0046] Found 1347 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1056 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0081] 1749 cells new or resized, 3495 nets with new guides

After the round (``reports/5_3_eco_repaired.rpt``; extracted wires, and the
placement estimate for the nets that the round made or changed): setup
+10.4 ps at SS and +146.5 ps at FF, hold +12.0 ps at SS and at FF, no
negative slack, 70,497 cells (``top_clamp_buffers``: -83.3 ps setup, -6.5 ps
hold at SS). The least setup slack is on ``g_cross[5]``'s priority mask, an
L2 output of link 0 and a request pin of bank 3 (+10.4 to +10.8 ps). These are
the round's own figures before its reroute; the whole global route and the
detailed route that follow, the final stage, GDS and sign-off were still to
run when this record was written, and the run's figures at sign-off are not
known.
