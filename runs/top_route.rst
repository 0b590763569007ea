Top routed on the signed-off bank
=================================

``top_route`` is the first top of the current RTL that reached detailed
routing. It ran at commit ``cc4989f``, 10 threads, on the bank views of
``bank_signoff`` (``make top_views LEVEL=babax_hn``, one corner a session),
from synthesis: ``make grt LEVEL=babax_hn NUM_THREADS=10``, then ``make gds``.

What changed from ``spine_trial`` and ``spine_route`` (record
``top_grt_hold``), each at the cause that record shows:

- Port buffer entries: each of the 16 ports' head and tail registers and
  their clock gates get a 36.1 um slice of the spine, in the order of their
  mean x after global placement (2,592 cells moved). ``spine_trial`` piled
  eight ports' entries within 70 um and overflowed at the pile's edge.
- Signal wires are estimated with the platform's average instead of the
  M4 to M7 average, so placement's repair sees the long nets at about the
  resistance that the router gives them on M2.
- The clamp-enable buffers are inserted at the floorplan as BUFx12f, the
  size that repair chose for five of them on the new estimate; BUFx4 upsized
  in place overlapped bank 7's clamps (DPL-0033 in ``spread_rc_trial``).
  Making them dont_touch instead stopped placement's repair of the isolation
  nets (RSZ-3006), so that was not kept.
- M2 to M5 keep 20% of their tracks for the detailed router (30% before);
  the router proposed 18% (GRT-0704) when its overflow sat on M6 and M7.
- The top's global-route stage is its own script
  (``flow/babax_hn/stage_grt.tcl``): the last incremental route starts with
  congestion allowed, and a route end that still fails is followed by a full
  route. Here the incremental route ended without error.
- The top's ECO stage gets the timing round that the bank has (sizing on
  extracted wires, setup margin 10 ps, hold 5 ps).

Figures by stage
----------------

From the stage reports in ``build/babax_hn/reports`` (setup and hold at the
worst scene, placement estimate up to the tree, global-route parasitics from
the first route):

==========================  ========  =========  =======  ========  ======
Stage                       Setup ps  TNS ps     Hold ps  Overflow  Cells
==========================  ========  =========  =======  ========  ======
3_place                     +35.7     0          -6.7               52,572
4_cts                       -12.8     -12.8      -12.4              60,648
first route, before repair  -95.6     -759.8     -39.8    0         60,648
second route                -75.5     -1,014.9   -31.1    0         61,512
5_1_grt                     -69.2     -841.0     -31.0    0         62,311
==========================  ========  =========  =======  ========  ======

The first route took 637 s (``spine_trial``: 1,527 s with 90 of overflow);
repair on it 566 s (285 hold buffers on the placement estimate); the second
route 409 s; the slew and capacitance repair on the second route's wires
875 s (701 slew violations, 799 buffers in 582 nets, 172 resized), and its
incremental route ended without error. Synthesis to the end of global
routing took 59 min 43 s.

The clock after the tree (``4_cts_trunk.rpt``, ``4_cts_latency.rpt``, SS):
the trunk reaches the eight bank clock pins at 374.4 to 377.4 ps (limit
350 ps), and the top's registers at 453.1 to 610.7 ps (flat limit 595 ps).

Setup at the end of global routing (SS, 40 endpoints under 0): the port
buffers' head clock-gate enables (``g_port[15].u_buffer.u_head_gate``,
-69.2 ps), bank request pins (``g_bank[6].u_bank/req_data[75]``, -50.4 ps),
head data registers (-49.2 ps) and the response outputs of bank 7's ports
(``crsp_s7_data[114]``, -41.4 ps against the output budget). Hold at FF:
scan-in pins of the L2 link registers (-19.8 ps) and the tail data registers
of port 8 (-10.5 ps).

Slew at the end of global routing
---------------------------------

``report_check_types -max_slew -violators`` on the saved stage, global-route
parasitics, listed 24 pins over 320 ps. Nine of the ten worst are driven by
the clamps of banks 4 to 7, which are dont_touch; repair neither sizes them
nor buffers their nets, and their nets run from the south banks' spine edge
to the response logic at the south edge:

.. code-block:: text

   PIN _44345_/A net crsp_n4_data[111] dont_touch 0 driver {g_bank[4].g_clamp.u_clamp_low.g_low.g_bit[205].u_and} AND2x2_ASAP7_75t_R loads 1 942.522644
      driver dont_touch 1 at 76356 100710
      load _44345_/A at 143802 3240

The others are single-load nets that the route laid longer than repair saw
(``l2_6_req_data[32]_reg/D``, 666 ps from an AO21 191 um away; a repair
buffer ``wire8168`` driving 153 um, 479 ps). ``top_clamp`` below tries
the first class; both stay open.

``top_clamp``: a buffer at each long clamp net
----------------------------------------------

``top_clamp`` (5 threads, the same synthesis and bank views, with a change to
``flow/babax_hn/place.tcl`` that is not in the flow) adds one change to ``top_route``: once global placement is done,
each clamp of banks 4 to 7 whose net spans more than 30 um gets a BUFx4 at
the clamp, inserted before the loads since a buffer after a dont_touch
driver is refused (RSZ-3003); repair then sizes and buffers it like any
driver. 515 of the 968 clamp nets got one.

==========================  ========  =========  =======  ========  ======
Stage                       Setup ps  TNS ps     Hold ps  Overflow  Cells
==========================  ========  =========  =======  ========  ======
3_place                     +28.5     0          -6.7               53,060
4_cts                       +7.4      0          -8.8               60,903
first route, before repair  -77.9     -2,020.1   -42.9    0         60,903
second route                -63.5     -2,106.5   -12.8    43        61,906
5_1_grt                     -63.5     -1,784.6   -21.9              62,712
==========================  ========  =========  =======  ========  ======

The slew and capacitance repair on the second route took 1,935 s (875 s in
``top_route``), with 43 of overflow on that route, and its incremental route
ended without error. The worst clamp slew went from 942 ps to 389 ps, but 14
of the 21 pins still over 320 ps at the end of global routing are the new
buffers' inputs: the clamp rows are packed, and the buffers were legalized
away from their clamps, so the clamp still drives a wire to them. The two
single-load nets of ``top_route`` are over as before (670 ps and 498 ps).
Setup is 5.7 ps better at the worst and twice as bad in total, with scan
outputs (-63.5 ps) and the port buffers' clock-gate enables leading. Not
taken into the flow: the buffer needs a place beside its clamp that the
legalizer keeps.

Detailed route, ECO and final
-----------------------------

The detailed route of ``top_route`` ended with 0 violations after 14
iterations in 68 minutes (2,670,176 um of wire, 1,029,704 vias; M2 495,378 um,
M4 555,855 um, M6 498,239 um, M7 465,690 um). The ECO stage found no cell
against its row's orientation and ran the timing round on the extracted
wires (``5_3_eco_before.rpt`` and ``5_3_eco_repaired.rpt``):

==========================  ==========  ============  ==========  ==========
Round                       Setup SS    TNS           Hold SS     Hold FF
==========================  ==========  ============  ==========  ==========
before                      -142.8 ps   -4,470.8 ps   -14.3 ps    -23.5 ps
repaired                    -75.3 ps    -127.0 ps     +5.6 ps     +5.0 ps
==========================  ==========  ============  ==========  ==========

It removed 14 hold buffers from setup misses, sized cells and added hold
buffers (1,000 cells new or resized, 2,074 nets with new guides), then routed
every net again in detail: 0 violations after 13 iterations, 63 minutes; the
round took 4,144 s in all. Five endpoints were left under 0 after the round,
led by ``creq1_data[17]`` into ``g_port[1].u_buffer.head_data[17]_reg``
(-75.3 ps): 409 ps of buffered wire from the input pin to the head register
in port 1's slice, captured 104 ps before the clock's mean arrival. The
stages from synthesis to GDS took 59 min 43 s (to the end of global routing)
and 144 min 24 s (detailed route, ECO, final, GDS) at 10 threads.

Sign-off
--------

``signoff run signoff/babax_hn.toml --record`` on the final layout, whole, all
three modes, in the project checkout (42 min 45 s), reading the bank's
``bank_signoff`` views, GDS and verdict:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 1004 s
           fail slew/func/SS: 146 pins over; worst _44345_/A 1.435 ns (at most 0.32), _43958_/A 1.122 ns (at most 0.32)
   OPEN  slack        42 of 54 items passed, 1007 s
           fail setup/func/SS: -0.07273 ns (at least 0), creq1_data[17] to g_port[1].u_buffer.head_data[17]_reg/D; 18 of 15078 endpoints miss, by 0.3574 ns in all
           fail output_setup/func/SS: -0.020997 ns (at least 0), g_bank[7].g_clamp.u_clamp_high.isolation_reg/QN to crsp_n7_data[102]; 4 of 2755 endpoints miss, by 0.04315 ns in all
           fail hold/func/SS: -0.004175 ns (at least 0), creq9_data[77] to g_port[9].u_buffer.tail_data[77]_reg/D; 1 of 15078 endpoints miss, by 0.004175 ns in all
           fail hold/func/FF: -0.003118 ns (at least 0), creq9_data[77] to g_port[9].u_buffer.tail_data[77]_reg/D; 3 of 15078 endpoints miss, by 0.004918 ns in all
   OPEN  clocks       15 of 24 items passed, 2102 s
           fail port_skew/func/SS/clk: 0.084032 ns (at most 0.05555), g_bank[7].g_clamp.u_clamp_high.isolation_reg/CLK at 0.5756, mean 0.4916; 96 of 3883 port registers over
           fail slew/func/TT: 138.79 ps (at most 60), g_port[10].u_barrier.ack_reg/CLK; 10 of 6736 pins over
   FAIL  ir           3 of 4 items passed, 2327 s
           fail pending/*: nothing fails under the pending row babax_hn:ir: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row babax_hn:levels: remove the row
   SIGNOFF FAIL babax_hn (not signed off): 24 passed; failed: ir, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, design, structure, placement, equiv, bench, coverage,
crossings, gatesim (the final netlist with the bank's inside), rtl, grid,
mutants, macros, lvs (traced, the kit has no deck), parasitics, corners,
power (197.4 mW at TT, each bank at its own run's 23.17 mW), exceptions,
constrained, sdc, drc (342 of the 1,708 windows), routing, goals. The two
failures are pending rows whose checks now pass: IR drop at storm power is
``VDD`` 1.40%, ``VDD_SW`` 1.56% and ``VSS`` 1.23% (limit 1.8%), and the bank
that the top reads passed its own run. Both rows were removed, and
``signoff run signoff/babax_hn.toml --only ir,levels`` on the same layout, in
a folder of its own, then gave ``PASS ir 3 of 3`` and ``PASS levels 1 of 1``
(SIGNOFF PARTIAL). The whole run was not repeated.

Own checks on the final layout
------------------------------

Each ran alone on ``top_route``'s final layout with ``bank_signoff``'s inside,
after the sign-off run:

- scan shift through the 41 chains of the final netlists: SCAN SHIFT PASS.
- UPF against the final database: UPF CHECK PASS.
- power-off simulation of the final netlists: XPOWER PASS, no unknown data
  bit past the 968 clamps in 10,515 cycles, the outputs of banks 4 to 7
  unknown in 3,214 of them (854 s).
- exceptions by endpoint (``runs/top_exceptions.rst``): 18 exceptions, 7,506
  excepted endpoints, none unproven.
- layout targets: PASS, 11 checks (SLVT top 7.9%, home 3.5%).
- IR by part of the top: IR REGIONS PASS, ``VDD_SW`` banks 4 to 7 at 1.49
  to 1.56%, ``VDD`` banks 0 to 3 at 1.32 to 1.40%.
- flat timing over both levels' sign-off folders: FAIL, setup -106.2 ps at SS
  in ``func`` and ``fold`` (the input path above against the flat mean
  clock arrival of 562.2 ps; head registers into the banks' request
  registers at -35.1 ps), hold +0.3 ps at FF; ``shift`` passes. Clock tree:
  ``clk`` 380.3 to 622.1 ps, skew 172.3 ps.
- bank clock cells, flat and extracted: FAIL, 347.6 to 368.0 ps at SS
  against 350 ps, 13 of 16 after it.
- hand-off views (``make views``): CHECK VIEWS PASS at both levels (top 7 min
  11 s, bank 2 min 22 s).
