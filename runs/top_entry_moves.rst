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
the round's own figures before its reroute.

Reroute, final stage and GDS
----------------------------

``make gds LEVEL=babax_hn NUM_THREADS=10`` at commit ``7ede990`` (flow of
``b9f9373``) resumed at ``5_3_eco`` from the routed database above. The round
ran as in its second attempt (same log lines, 1,749 cells new or resized,
3,495 nets with new guides); the whole global route after it took 647 s and
left 1 overflow (horizontal, at 256, 162 um in the spine); detailed routing
converged to 0 violations in 71.7 minutes (2,672,356 um); the whole ECO stage
took 5,451 s. The final stage's own report (``reports/6_final.rpt``, func,
SS, extracted): setup -85.0 ps, TNS -1,393.6 ps, hold -45.0 ps, 273,741
cells with fillers and decaps. The round's estimate of +10.4 ps did not hold
through the reroute, as in ``top_clamp_buffers`` (-83.3 ps in its round,
-136.5 ps final).

Sign-off
--------

``signoff run --record signoff/babax_hn.toml`` on this layout, whole, all three
modes, on ``bank_signoff``'s views and GDS (2,567 s): SIGNOFF OPEN, 26 checks
passed; open: slack, clocks, electrical (all on pending rows); not applicable:
frozen, antenna, rebuilt, faults, record. ``top_route``'s whole run gave
SIGNOFF FAIL with 24 passed.

========================== ====================================== ======================================
Item                       ``top_route``                          ``top_entry_moves``
========================== ====================================== ======================================
setup, func SS             -72.7 ps, 18 endpoints                 -85.0 ps, 37 endpoints (TNS -800.6 ps)
setup, fold SS             -72.7 ps, 11 endpoints                 -30.6 ps, 18 endpoints
output setup, func SS      -21.0 ps, 4                            -16.0 ps, 10
hold, SS / FF              -4.2 / -3.1 ps                         -23.5 / -29.2 ps (38 / 49 endpoints)
port-register skew, SS     84.0 ps, 96 of 3,883 over 55.5 ps      79.9 ps, 3 of 3,876
clock-pin slew, TT         138.8 ps, 10 pins over 60 ps           80.7 ps, 3 pins
slew over 320 ps, SS       146 pins, worst 1.435 ns               144 pins, worst 0.834 ns
IR drop, worst rail        1.56%                                  1.56%
power, storm activity      197.4 mW                               198.0 mW
========================== ====================================== ======================================

The tool's own lines for the worst items:

.. code-block:: text

   setup/func/SS  -0.085005 ns, g_bank[7].g_clamp.u_clamp_high.isolation_reg/QN to u_reg_port.read_hold[23]_reg/D; 37 of 15078 endpoints miss
   output_setup/func/SS  -0.016026 ns, g_bank[4].u_bank/rsp_data[34] to crsp_n4_data[34]; 10 of 2755 endpoints miss
   hold/func/FF  -0.029151 ns, creq10_data[40] to g_port[10].u_buffer.tail_data[40]_reg/D; 49 of 15078 endpoints miss
   setup/fold/SS  -0.030647 ns, l2_4_fill_data[46] to g_link[0].u_link.high_fill_data[46]_reg/D; 18 of 14938 endpoints miss
   port_skew/func/SS/clk  0.079917 ns, g_port[13].u_barrier.ack_reg/CLK at 0.5557, mean 0.4758; 3 of 3876 port registers over
   slew/func/TT  80.685 ps, g_port[13].u_barrier.ack_reg/CLK; 3 of 6736 pins over
   slew/func/SS  144 pins over; worst l2_6_req_data[32]_reg/D 0.8343 ns, _26305_/Y 0.7335 ns

The worst setup path runs from bank 7's clamp isolation register through the
clamp-enable buffers and a clamp AND to the register port's read-hold
register, 250 ps of it in one wire buffer (``wire1119``, BUFx16f into
21.5 fF) behind four others; the routed length of that net was not read. The
clock items are now three barrier registers of port 13 in the east edge strip.
The worst slew pin is the data pin of an L2 request register of link 6
(``l2_6_req_data[32]_reg/D``, 834 ps).

Own checks on the final layout
------------------------------

Each ran on this layout's final netlist and the sign-off folder's layout and
parasitics (bank: ``bank_signoff``):

- ``make scan-shift LEVEL=babax_hn``: SCAN SHIFT PASS.
- ``scripts/xcheck_power.sh`` (power-off with four-state outputs, top and
  bank final netlists): XPOWER PASS, 10,515 cycles, 0 unknown data bits past
  released clamps (704 s).
- ``scripts/check_upf.py``: UPF CHECK PASS.
- ``make exceptions LEVEL=babax_hn EXCEPTIONS_RUN=top_entry_moves``: 0
  unproven path exceptions, 0 unproven constants (``runs/top_exceptions.rst``
  rewritten for this netlist).
- ``scripts/layout_targets.py``: PASS, 11 checks; SLVT 9.7% at the top, 3.9%
  over the home, channels 11.66 um at most, top signals to M7.
- ``scripts/flat_timing.sh`` (both levels' final netlists and SPEF, every
  mode, SS and FF; 540 s): FAIL. Setup -85.0 ps at SS in func (115
  endpoints, TNS -2,374.0 ps), -75.4 ps in fold (96), -9.4 ps in shift; hold
  -11.1 ps at SS and -3.6 ps at FF. ``top_route``: -106.2 ps setup, +0.3 ps
  hold at FF. The worst paths across the boundary are head registers of the
  port buffers into the banks' request registers:

  .. code-block:: text

     -43.5 ps  g_port[8].u_buffer.head_data[47]_reg -> 6 wire buffers (532 ps) -> crossbar select
               -> INVx1 (136 ps, 280 ps slew out) -> g_bank[2].u_bank hold buffers (115 ps) -> x_line[5]_reg
               launch clock 498.3 ps, capture 501.2 ps

- Clock insertion and skew, flat (part of ``scripts/flat_timing.sh``): FAIL,
  ``clk`` 413.9 to 608.4 ps against 595 ps, skew 120.7 ps against 100 ps
  (``top_route``: 380.3 to 622.1 ps, 172.3 ps); ``reg_clk`` 131.1 to 159.5 ps.

Flat clock: where the insertion and the skew go
-----------------------------------------------

By group (``scripts/clock_tree.tcl``, func at SS, early arrival for the least,
late for the greatest, skew over the mean of early and late):

.. code-block:: text

   group   sinks  min (ps)  max (ps) skew (ps)
   bank 0   5156     468.1     601.6      55.4
   bank 6   5156     474.5     608.4      55.4
   top      6657     413.9     592.0     109.0

The latest sink is an SRAM clock pin of bank 6: the trunk reaches the bank's
buffer at 347.1 ps, and the bank's own tree (five delay buffers, the register
tree, then the SRAM's own buffer, 78.2 ps) adds 261 ps. The trunk's stages,
late arrival at each output, extracted:

.. code-block:: text

   clk 9.6  pin 33.9  corner 77.5  root_1 133.9  root 199.5  east 275.7  tap2 318.5  bank6 347.1

Each stage takes 24 to 76 ps, the buffer's own delay 24 to 44 ps of it (LVT
BUFx12f and BUFx16f), against about 19 ps into no load that the
specification's trunk estimate assumed. The top's registers, grouped by the
clock driver above them (``5_2_route`` with the round's extraction, SS, mean
of early and late), spread by place rather than inside a group: the port
buffers' gated groups are each within 2 to 7 ps, and their means run from
460.1 ps (``g_port[0]`` head) to 507.3 ps (``g_port[10]`` tail) against the
top's mean of 482.7 ps.

Two trials on the trunk alone (a build folder of their own, 4 threads, to
``4_cts``; not recorded runs). Bank stages fed from the halves instead of the
taps put the bank pins at 365.6 to 369.0 ps after the tree (374.5 to 377.5 ps
here), since the halves then drove four more stages, and the top's column
means 13 ps later. SLVT repeaters and bank stages with one LVT delay stage
more ahead of every top register path put the bank pins at 319.2 to
321.5 ps after the tree (375 to 378 ps here) and the top's column means at
505.9 to 517.5 ps (522.3 to 535.2 ps). It was not carried on: the top's
registers are not later than the banks' registers (the head register and
the bank register of the path above are clocked at 498.3 and 501.2 ps), only
the SRAM clock pins are, so moving the banks earlier against the top costs
the request paths into the banks as much as it gains in skew.


Worst paths read on the final database
--------------------------------------

Read with the sign-off folder's SS parasitics and SS libraries (OpenROAD, one
corner):

- Hold at SS, ``creq10_data[40]`` into ``g_port[10].u_buffer.tail_data[40]_reg``
  (-23.5 ps): the input's budget counts from the register nearest the mean
  arrival (441.2 ps early), while port 10's tail registers are clocked at
  553.9 ps late, 85.9 ps of it in their clock gate (``ICGx1_ASAP7_75t_R``,
  61.8 ps of slew out) behind the column's gate tree. Before the round the
  same register was clocked at 544.5 ps late (``5_2_route``, extracted).
- Setup at SS, bank 7's isolation register into ``u_reg_port.read_hold[23]``
  (-85.0 ps): the net ``bank_init_done[7]`` runs from the clamp buffer at
  (570.6, 101.0) um west through buffers at x 501, 438, 394 and 350 um to
  ``wire1119`` at (205.7, 132.6) um, which drives its two loads at x 120 um
  in 249.5 ps. The routed length of that last net was not read (the
  database call returned no number).
