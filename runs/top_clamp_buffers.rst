Top with buffers beside the clamps and a rebalanced trunk
========================================================

``top_clamp_buffers`` is the second top of the current RTL taken to detailed
routing. It ran to the routed database at commit ``4b8bfac`` and its ECO
stage at the commits named below, 10 threads, on the bank views of ``bank_signoff``,
from synthesis: ``make grt LEVEL=babax_hn NUM_THREADS=10``, then ``make gds``,
in a build folder of its own (the synthesis netlist is the same file as
``top_route``'s, md5 ``fde2a137``).

What changed from ``top_route`` (record ``top_route``), each at a cause that
its sign-off run or a read of its final layout showed:

- Clamp outputs. Of the 146 pins over the slew limit at SS, 16 were on nets
  driven by the dont_touch clamps of banks 4 to 7 (up to 1.435 ns), each from
  the spine to one load in the south strip, 311 to 355 um between their
  pins. Every clamp output except the 16 scan outputs (which had one already)
  now drives a BUFx12f of its own, placed at the floorplan in the free rows
  nearest its clamp and held there through global placement; after global
  placement ``flow/babax_hn/place.tcl`` frees the 952 buffers, so that repair
  sizes them and buffers their nets like any other driver. ``top_clamp``
  inserted such buffers after global placement, and the legalizer put them
  away from their clamps.
- Trunk delay stages ``{1 0 2 1}`` (were ``{0 0 0 2}``). Read on
  ``top_route``'s layout with sign-off's SS parasitics, the column trees
  reached their registers at 473 ps (column 0, 1,072 registers), 519 ps
  (column 1), 444 ps (column 2, 82 registers) and 556 ps (column 3, behind its
  two delay buffers) on average, against 487 to 544 ps at the gated port-buffer
  subtrees; each delay buffer adds 31 to 34 ps.
- ECO hold margin 12 ps (was 5): the round left +5.0 ps at FF and the full
  reroute after it ended at -3.1 ps at FF and -4.2 ps at SS.
- A level's own repair in the ECO round (``flow::eco_level_repair``, called
  after the round's incremental route starts). The top's, in
  ``flow/babax_hn/eco.tcl``, repairs slew and capacitance on the extracted
  wires with 10% margins: on ``top_route``'s final layout the other 130 pins
  over the limit, on nets of 78 to 347 um between their pins behind scan
  flops (40), BUFx2 to BUFx4 drivers (62), bank outputs (6) and others, read
  mostly 1.3 to 2.1 times slower extracted than on the global route's
  parasitics, where 24 pins were over. It first gives each
  group of clock loads over 50 um from their clock buffer a BUFx12f beside
  that buffer: ``g_port[10].u_barrier.ack_reg``, 116 um from its leaf in the
  south strip, had 138.8 ps of clock slew at TT against 60 ps. A trial on
  ``top_route``'s global-route database found 5 such groups, 11 loads.
  ``insert_buffer`` with a location stopped there with SIGFPE in the
  legalizer (``pointOffMacro``), so the buffer is made in the database and the
  round's detailed placement legalizes it.

The hook is in ``flow/lib/eco_timing.tcl``, which the bank's ECO stage also
reads. The bank defines no repair of its own, and its ECO and final stages
were run again on ``bank_signoff``'s routed database (5 threads, a copy of its
build folder) to show that: the final DEF, netlist and SPEF are the same as
``bank_signoff``'s, byte for byte apart from the SPEF's date line.

Figures by stage
----------------

From the stage reports (setup and hold at the worst scene, placement estimate
up to the tree, global-route parasitics from the first route), with
``top_route``'s for comparison:

==========================  ====================  =====================  ================  ===========  ===============
Stage                       Setup ps              TNS ps                 Hold ps           Overflow     Cells
==========================  ====================  =====================  ================  ===========  ===============
3_place                     +11.5 (+35.7)         0 (0)                  -6.6 (-6.7)                    53,738 (52,572)
4_cts                       -1.8 (-12.8)          -3.4 (-12.8)           -13.7 (-12.4)                  59,642 (60,648)
first route, before repair  -78.6 (-95.6)         -1,417.4 (-759.8)      -45.4 (-39.8)     0 (0)        59,642 (60,648)
second route                -105.4 (-75.5)        -1,350.5 (-1,014.9)    -19.9 (-31.1)     75 (0)       60,473 (61,512)
5_1_grt                     -111.3 (-69.2)        -1,576.5 (-841.0)      -37.1 (-31.0)                  61,233 (62,311)
==========================  ====================  =====================  ================  ===========  ===============

The first route took 541 s with 0 overflow; repair on it 508 s (346 slew
violations, 556 buffers in 342 nets, 57 resized; 275 hold buffers on the
placement estimate). The second route took 381 s and left 75 of overflow
(M6 38, M7 36, M2 1; one two-dimensional hot spot in the spine at 261.6,
162.5 um); the slew and capacitance repair on its wires took 792 s (709
violations, 760 buffers in 556 nets, 206 resized), and the incremental route
after it ended with congestion (GRT-0115). Synthesis to the end of global
routing took 51 minutes. Detailed routing went ahead against the
0-overflow rule, as ``top_route``'s did against the setup rule.

After the tree (``4_cts_trunk.rpt``, SS, placement estimate) the column means
are 547.2, 538.5, 536.0 and 532.6 ps (``top_route``: 530.9, 537.0, 528.0,
548.8), and the columns' earliest registers 514.0, 505.6, 528.6, 526.0 ps
(483.6, 502.9, 453.1, 509.3). The trunk reaches the bank pins at 374.5 to
377.1 ps, as before.

Setup at the end of global routing: request inputs into the head registers
(``creq15_data[76]``, -111.3 ps, whose head register is clocked 58 ps before
the mean arrival that the input budget counts from, and whose input wire
ends in a 51 fF net before an AO21 at 211.6 ps), port 0's head register into
bank 3's request pins (-90.2 ps), bank 4's isolation register into port 6's
head clock-gate enable (-80.5 ps), and L2 request outputs of bank 4
(-68.5 ps).

Slew at the end of global routing, on its parasitics: 17 pins over 320 ps
(``top_route``: 24). The clamps now drive only their buffers, but the worst
pins are still on the clamp nets of the south copies, now behind the
buffers: ``crsp_n7_data[111]`` from ``clamp_net_buffer_846`` (BUFx12f,
1.6 um from its clamp) to its load in the south strip, 751.9 ps (942.5 ps
behind the clamp in ``top_route``), and ``crsp_n4_data[110]``, 669.0 ps. Repair
does not buffer these nets: on its own estimate a BUFx12f drives their
150 um between pins, while the route takes the wire around the bank on the
lower layers. The two single-load nets into ``l2_6_req_data[32]`` and
``l2_2_req_data[32]`` (about 600 ps) are as before.

Detailed route
--------------

0 violations after 13 iterations in 56 minutes (2,663,269 um of wire,
965,063 vias; M2 496,784 um, M3 428,416, M4 549,777, M5 224,251, M6 501,706,
M7 462,333), 0 antenna violations.

ECO stage
---------

First attempt (commit ``4b8bfac``). On the extracted wires of the detailed
route, before the round: setup -165.4 ps at SS (``creq15_data[76]`` into its
head register; the L2 request outputs of bank 4, -136.6 ps), TNS -8,448.9 ps,
hold -44.0 ps at SS and -40.2 ps at FF (hold TNS -10,610.3 ps), 70,839 cells
(``top_route``: -142.8 ps and -23.5 ps at FF). The round's steps, from its log:

.. code-block:: text

   [INFO FLW-0080] 12 hold buffers removed from setup misses in 2 passes
   [INFO FLW-0085] 4 clock buffers drive 6 loads over 50 um away; each such group now has a buffer of its own beside the clock buffer
   [INFO RSZ-0034] Found 249 slew violations.
   [INFO RSZ-0039] Resized 15 instances.
   [INFO RSZ-0038] Inserted 224 buffers in 242 nets.
   [INFO FLW-0084] design repair on the extracted wires: 107 slew violations before, 24 after, 15 s
   [INFO RSZ-0051] Resized 352 instances: 45 up, 1 up match, 0 down, 306 VT
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   [INFO FLW-0083] 8 hold buffers on the remaining hold paths made SLVT
   [INFO FLW-0081] 3753 cells new or resized, 7565 nets with new guides

After the round, on the extracted wires with the placement estimate for new
and changed nets: setup -83.3 ps at SS on 4 endpoints (``creq15_data[76]``
into ``g_port[15]``'s head register, then three head registers of ports 0
and 1 at -26.5 to -13.7 ps), TNS -149.1 ps; hold -6.5 ps at SS on one
endpoint and +9.3 ps at FF; 74,224 cells. The "after" count of slew
violations (24) mixes extracted wires with estimated ones. The incremental
route that ends the round then ran 46 minutes on one thread and stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 65 GRT-0232

The round's incremental route had started without the level's route options,
and congestion is allowed only when the incremental mode starts with it (the
same cause as ``spine_route``'s stop in the global-route stage).

Second attempt (commit ``afb714a``): the round starts its incremental route
with ``flow::route_options`` (``-allow_congestion`` at both levels). The round
repeated the first attempt's figures to the tenth of a picosecond (-83.3 ps,
-6.5 ps, 74,224 cells), and its incremental route ended with the same
GRT-0232 after its congestion rounds, since the route's end was still called
without the options and with the default 50 rounds.

Third attempt (commit ``ee0df48``): the route's end also takes the level's
options and its number of congestion rounds (10 at the top, as its global
routes have; 50 at the bank, the default). The round gave the same figures
again, and the route's end passed with a warning (GRT-0115, congestion left)
about 2 minutes after the round's placement, where the first attempt had
spent 46 minutes in its rounds. The full detailed route after it converged to 0 violations (the round took
5,486 s from extraction to fillers at 10 threads, beside other runs), and the
final stage and GDS followed (``make gds LEVEL=babax_hn NUM_THREADS=10``, same
commit).

Final stage (``reports/6_final.rpt``, extracted after the route, SS):

.. code-block:: text

   stage 6_final
   wns_ps -660.8
   tns_ps -58574.3
   hold_ps -36.3
   cells 278610

``top_route``'s final stage read -58.1 ps, TNS -3,218.2 ps. The worst path is
an L2 output, ``l2_0_req_data[49]``, through ``place21062`` (BUFx3) and
``place21061`` (BUFx3, 707 ps); 73 pins are over the slew limit (worst
1,538 ps at ``place21061/A``). The nets behind the worst figures are detoured
by the round's route, read from the final database:

.. code-block:: text

   place21062 BUFx3 @254,172 -> place21061 @358,173: 501.8 um routed (M2 154, M3 118, M4 78, M5 57, M7 91)
   wire43972 BUFx16f @269,170 -> place21502 @366,170: 138.2 um routed (M2 42, M3 42, M4 55)
   wire43910 BUFx12f @239,168 -> g_port[3] head_data[43] register @166,165: 94.9 um routed (M2 73, M3 22)

Cause, as far as it was read: the round removes every wire and routes the
whole top again from its guides, and its incremental global route ends with
congestion left (GRT-0115; the stage's second global route had left 75
overflow on M6 and M7). The 7,565 nets that the round touched get new guides
in what capacity is left, and along the spine's north edge (y 165 to 175 um)
the three nets above run long detours on M2 and M3. Which of the 73 slew pins
sit on touched nets was not counted.
The round's own figures (-83.3 ps) used the placement estimate for those nets
and did not see this.

Sign-off was not run on this layout: its slack is far below ``top_route``'s,
and the cause is known from the flow's own report. ``top_route`` stays the
layout of every sign-off figure in the README. The congestion of the top's
global route is the class to fix before another ECO round on the top, as the
0-overflow rule says.

Fourth attempt (commit ``54a4c27``): after the round's incremental route
ends, the top routes every net globally again (``flow::eco_level_reroute``
in ``flow/babax_hn/eco.tcl``, called by the round when a level defines it; the
bank defines none), so that the touched nets do not take only the capacity
that the others left. Rerun from this run's routed database in a build folder
of its own (``make gds LEVEL=babax_hn NUM_THREADS=10``). The round gave the
same figures as before (-83.3 ps, -6.5 ps, 74,224 cells); the whole global
route took 614 s and ended with one overflow left (GRT-0115; its congestion
report lists one box, capacity 25, usage 26, at (256.5, 162.5) um); the
detailed route converged to 0 violations; the round took 5,943 s.

.. code-block:: text

   stage 6_final
   wns_ps -136.5
   tns_ps -7850.5
   hold_ps -34.8
   cells 278610

107 pins are over the slew limit in the final stage's report (worst 670.8 ps
at ``_44344_/A``; third attempt: 73 pins, worst 1,538 ps). The worst setup
path is port 8's head register into bank 7's request pin, where two wire
buffers (BUFx16f) take 136.7 ps and 206.6 ps into 11 fF and 20 fF, still long
routes. Setup is 524 ps better than the third attempt's final stage and
78 ps worse than ``top_route``'s (-58.1 ps), so sign-off was not run on this
layout either.

The bank reads the same round. Its ECO and final stages were run again from
``bank_signoff``'s routed database after each of the three changes to the
round (the hook, the route's start, the route's end; 5 threads, a copy of its
build folder): each time the final DEF and netlist are the same as
``bank_signoff``'s, and so is the SPEF apart from its date line. The bank
build's stage keys were set to those runs'.
