Top: a net ECO stage ahead of the threshold-voltage stage (``top_nets``)
=======================================================================

Run ``top_nets``: the ECO stage's routed database of ``top_clock_eco``
(``5_3_eco``, flow of commit ``f022610``) through the new net ECO stage
``5_4_nets`` and the threshold-voltage stage, now ``5_5_vt``, of commit
``275c58d``, 10 threads, then the final stage, GDS and the whole sign-off in
the project's checkout. Nothing before ``5_4_nets`` ran again. The record
starts from the run before it, ``top_vt_range``, and gives the stage's two
earlier attempts, whose figures decided its settings.

Baseline: ``top_vt_range``
--------------------------

Run ``top_vt_range``: the same routed database (``5_3_eco`` of
``top_clock_eco``) through the threshold-voltage stage of commit
``6b9f767``, 10 threads, then the final stage, GDS and the whole sign-off in
a checkout of its own (so ``lock`` was not applicable there). The stage's
clock-range guard now reads each register's mean of early and late arrival
at SS, as the home's skew limit does, follows each clock cell to the
registers behind later buffers and gates, leaves the banks' clock pins out,
also guards the SLVT clock gates, and moves clocks only in ``func``; a
clock-gate enable's miss may take the gate a flavour faster.

The stage's own figures (``reports/5_4_vt_*.rpt`` of that run; setup SS,
hold SS, setup FF, hold FF in ps):

============ ================================ ================================ ==========
Session      before                           after                            slew pins
============ ================================ ================================ ==========
1 shift      -56.1 / +10.0 / +402.1 / -0.8    +47.2 / +15.8 / +443.2 / +3.9    116 / 68
2 fold       -74.3 / -12.2 / +142.5 / -7.0    +3.0 / -2.4 / +159.1 / -7.0      68
3 func       -55.3 / -2.4 / +122.2 / -7.0     +0.2 / +3.1 / +122.2 / -1.3      68
5 fold       +1.5 / +3.1 / +159.1 / -1.8      +3.3 / +3.1 / +161.7 / -1.8      68
6 func       (end of stage)                   +0.5 / +3.1 / +126.1 / -1.8      68
============ ================================ ================================ ==========

Six tail gates went SLVT and eleven were kept RVT by the guard (their
registers would have left the top registers' clock range). Whole sign-off
(1,906 s): SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical.

.. code-block:: text

   hold/func/FF: -0.001876 ns (at least 0), creq12_data[62] to g_port[12].u_buffer.tail_data[62]_reg/D; 3 of 15078 endpoints miss, by 0.003165 ns in all
   port_skew/func/SS/clk: 0.073954 ns (at most 0.05555), g_port[15].u_barrier.ack_reg/CLK at 0.5388, mean 0.4648; 3 of 3876 port registers over
   port_skew/func/TT/clk: 0.060319 ns (at most 0.05555), g_port[15].u_barrier.ack_reg/CLK at 0.4273, mean 0.3669; 3 of 3876 port registers over
   slew/func/TT: 82.988 ps (at most 60), g_port[15].u_barrier.ack_reg/CLK; 3 of 6736 pins over
   slew/func/SS: 68 pins over; worst l2_6_req_data[32]_reg/D 0.7128 ns (at most 0.32), _44215_/A 0.7003 ns (at most 0.32)

Setup and output setup were met in every mode; hold, SS, IR (``VDD``
1.40%, ``VDD_SW`` 1.56%), DRC, LVS, gate simulation and power (198.1 mW)
passed. Own checks on its final layout: scan shift, XPOWER (588 s),
power faults (9 of 9), UPF, exceptions (0 unproven), layout targets (SLVT
top 10.4%, home 4.1%), IR regions, bank clock cells (304.4 to 319.3 ps
against 350 ps) and views PASS; flat timing FAIL on setup only:

.. code-block:: text

   mode   corner  setup WNS        TNS  fails   hold WNS      TNS  fails  top setup bank setup  top hold bank hold  result
   func   SS          -50.9     -496.2     37        3.1      0.0      0        1.1        0.5       3.1      17.6  FAIL (201 s, 4.2 GB)
   func   FF          140.8        0.0      0        3.1      0.0      0      125.7       62.2      -1.9       4.1  PASS (215 s, 4.3 GB)
   fold   SS          -50.9     -496.2     37        3.1      0.0      0        3.9        0.5       3.1      17.6  FAIL (204 s, 4.2 GB)
   shift  SS           47.2        0.0      0        3.1      0.0      0       47.2     8889.5       3.1      17.6  PASS (197 s, 4.2 GB)
   clock tree insertion_min_ps   414.5  g_port[1].u_buffer.tail_data[56]_reg/CLK
   clock tree insertion_max_ps   574.1  g_port[15].u_barrier.ack_reg/CLK
   clock tree skew_ps             91.1  l2_0_req_data[6]_reg/CLK to g_port[15].u_barrier.ack_reg/CLK

Cause
-----

Every item that ``top_vt_range`` left needs cells, not flavours:

- port 15's three barrier registers sit in the east edge strip behind a
  clock buffer that the ECO round put beside their leaf driver, over 100 um
  away (``flow::eco_far_clock_sinks``): 88.7 ps of clock slew at SS, 574.1 ps
  late, 503.4 ps early;
- the three hold misses are request inputs into port 12's tail registers,
  whose only cell had no slower flavour left;
- the 68 slew pins are nets of 150 to 350 um that the ECO round repaired on
  the placement estimate, which reads the top's long nets 1.3 to 2.1 times
  faster than extraction (``top_route``);
- the flat setup misses end inside the banks behind slow edges at their
  pins: the core reset reached bank 7's ``rst_n`` at 264 ps of slew and took
  233.5 ps in the bank's first buffer, the sweep start reached bank 3 at
  283 ps and took 274.1 ps, a request bit reached bank 3 at 163 ps and took
  94.3 ps. The bank's timing view gives its inputs scalar setup and recovery
  constraints (``rst_n``: setup -81.3 ps, no transition axis), so the top's
  timing reads these paths as met.

Fix
---

A stage ``5_4_nets`` (``flow/lib/net_eco.tcl``, ``flow/lib/extract.tcl``,
``flow/babax_hn/nets.tcl``) between the ECO stage and the threshold-voltage
stage, which is renamed ``5_5_vt``: extraction in a session of its own, then
on the extracted wires hold repair at 3 ps, the drivers of bank inputs whose
top slack is less than what their edge costs inside the bank, (slew -
30 ps)^2 / 240 ps, given the weakest stronger cell that covers it or their
net split, nets with a pin over the slew limit less 10% split by buffers on
the line toward their far loads, and the four far-sink clock buffers moved
to their loads' centroid and fed from one tree level up. New and changed
cells are legalized with all others locked; only the nets that they touch
lose their wires and are routed again (incremental global route, detailed
route). ``make nets LEVEL=babax_hn`` runs it; the final stage of the top now
starts from ``5_5_vt``.

First attempt
-------------

The stage's first version (commit ``54051f1``) repaired slew with the
resizer's ``repair_design`` (10% margins) ahead of the other steps. On
``top_clock_eco``'s database it found 116 pins over the limit on the
extracted wires, inserted 180 buffers in 224 nets and 258 hold buffers,
made 235 drivers of bank inputs stronger and split 91 nets: 777 cells new or
changed, 1,551 nets routed again, detailed route to 0 violations, 1,520 s.
Through the threshold-voltage stage (677 s) the slew pins went to 25 at SS,
but output setup in ``func`` to -54.8 ps (``crsp_n4_data[34]``; 4 endpoints,
TNS -131.0 ps): the resizer, judging the nets by the placement estimate, had
put a BUFx16f (``wire44816``) 9.7 um from the spine buffer that drove the
150 um wire to the output buffer at the north edge, so the slow edge stayed
and a stage was added (the output buffer took 204.1 ps). It had also split
two bank-input nets whose edges were fast (32.7 and 47.3 ps of slew) and
whose misses were the paths'. The run was stopped before its final stage.

Second attempt
--------------

Commit ``d394b61``: the slew step split the nets itself, from the extracted
slews at the limit less 10% (343 nets, 235 pins over the limit with the bank
pins counted), after the hold repair (35 buffers); 236 drivers of bank inputs
made stronger, 49 bank-input nets and 364 nets in all split, 855 cells new or
changed, 1,648 nets routed again, 0 violations, 1,972 s. Through the first
three sessions of the threshold-voltage stage: ``func`` -123.0 -> -88.0 ps
(``l2_0_req_data[58]``; the next endpoint -1.0 ps), ``fold`` -153.5 -> -94.1
ps, hold met at SS and +2.1 ps at FF, 41 slew pins. The split buffers stood
on the line (``split_net21080_1`` at x = 313.7 um, halfway between its driver
at 247.1 and its load at 380.0), but the incremental route laid the new
pieces round the spine's congestion: the 66 um piece into the buffer came
out at 43.2 fF against 18.2 fF for the 66 um after it, and the BUFx8 took
226.7 ps. The run was stopped in the stage's last session. The top now keeps
the bank-input step and the splits off (``flow/babax_hn/nets.tcl``); the
clock moves and the hold repair stay.

This run
--------

The stage on ``top_clock_eco``'s database with the top's settings:

.. code-block:: text

   [INFO FLW-0117] 343 nets over the slew limit less 10% on the extracted wires (235 pins over the limit)
   [INFO RSZ-0046] Found 252 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   [INFO FLW-0113] clock_sink_buffer_3 moved from (174.2, 125.3) to its 1 loads at (177.7, 3.6) um, fed from clknet_3_4_0_clktrunk_net_registers1
   [INFO FLW-0113] clock_sink_buffer_2 moved from (317.1, 119.1) to its 2 loads at (339.8, 163.1) um, fed from clknet_2_0_0_clktrunk_net_registers2
   [INFO FLW-0113] clock_sink_buffer_1 moved from (367.6, 115.8) to its 2 loads at (355.4, 4.3) um, fed from clknet_2_1_0_clktrunk_net_registers2
   [INFO FLW-0113] clock_sink_buffer_0 moved from (315.2, 103.1) to its 1 loads at (305.4, 3.6) um, fed from clknet_2_0_0_clktrunk_net_registers2
   [INFO FLW-0109] 258 cells new or changed, 516 nets to route again, 289 s
   [INFO FLW-0110] net ECO stage: 1496 s

The "pins over the limit" figure (235) is not sign-off's count on the same
database (116 at SS in ``top_clock_eco``): the stage puts the limit back on
the design after its report, not on the libraries' pins, so pins that no
library limits count too (the banks' input pins are the likely ones; not
checked). The list that the stage would split was not used here. The detailed route ended with 0 violations. The
threshold-voltage stage then (``reports/5_5_vt_*.rpt``; setup SS, hold SS,
setup FF, hold FF in ps; 688 s):

============ ==================================== ==================================== ==========
Session      before                               after                                slew pins
============ ==================================== ==================================== ==========
1 shift      -56.3 / +15.8 / +402.0 / -3.9        +47.0 / +15.8 / +443.0 / +3.3        115 / 68
2 fold       -74.3 / +3.1 / +142.6 / -5.7         +3.3 / +3.1 / +159.4 / +3.1          68
3 func       -54.9 / +3.1 / +121.8 / +3.1         -0.0 / +3.1 / +121.7 / +3.1          68
5 fold       +1.6 / +3.1 / +160.0 / +3.1          +3.2 / +3.1 / +161.1 / +3.1          68
6 func       (end of stage)                       +0.4 / +3.1 / +126.1 / +3.1          68
============ ==================================== ==================================== ==========

Hold at FF, -1.8 ps at the end of ``top_vt_range``'s stage, is +3.1 ps: the
hold buffers took the inputs that had no slower flavour. The guard kept
eleven tail gates RVT, port 15's among them. The final stage's own report
(``reports/6_final.rpt``, ``func`` with the scan enable left free, as every
stage reads it) gives -13.3 ps setup (TNS -90.0 ps) and -10.0 ps hold.

Sign-off
--------

``signoff run --record signoff/babax_hn.toml`` on the final layout, whole,
all three modes, on ``bank_signoff``'s views and GDS, in the project's
checkout (1,942 s): SIGNOFF FAIL, 25 passed; failed: routing, slack; open:
clocks, electrical. Then again with the pending rows brought up to date
(below): SIGNOFF OPEN, 27 passed.

========================== ====================================== ======================================
Item                       ``top_vt_range``                       ``top_nets``
========================== ====================================== ======================================
setup, SS, every mode      met (+1.1 ps)                          met (+1.0 ps)
output setup, SS           met                                    met
hold, SS / FF              met / -1.9 ps, 3 (port 12 tail inputs) met / met (+2.3 ps)
port-register skew, SS     74.0 ps, 3 (port 15 barrier)           61.0 ps, 4 (link 1 L2 fill registers)
port-register skew, TT     60.3 ps, 3                             within 55.5 ps
clock-pin slew, TT         83.0 ps, 3 pins                        within 60 ps
slew over 320 ps, SS       68 pins, worst 713 ps                  68 pins, worst 713 ps
routing                    pass                                   6 markers at one spot (below)
IR, VDD / VDD_SW / VSS     1.40 / 1.56 / 1.23%                    1.40 / 1.56 / 1.23%
power, storm activity      198.1 mW                               198.1 mW
DRC                        pass (342 of 1,708 windows)            pass (342 of 1,708 windows)
========================== ====================================== ======================================

The tool's own lines for the items that are not passed:

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 617 s
           fail pending/*: nothing fails under the pending row babax_hn:slack: remove the row
   port_skew/func/SS/clk: 0.061009 ns (at most 0.05555), g_link[1].u_link.high_fill_data[56]_reg/CLK at 0.5263, mean 0.4653; 4 of 3876 port registers over
   slew/func/SS: 68 pins over; worst l2_6_req_data[32]_reg/D 0.7128 ns (at most 0.32), _44215_/A 0.7003 ns (at most 0.32)
   FAIL  routing      5 of 9 items passed, 1934 s
           fail rules/Corner_Spacing/M7: 1 in .../routing/violations.txt: clktrunk_net_corner and crsp_n0_data[64] at 149.488 137.846 um
           fail rules/Lef58SpacingEndOfLine/M7: 1 in .../routing/violations.txt: clktrunk_net_corner and crsp_n0_data[64] at 149.488 137.846 um
           fail rules/Metal_Spacing/M6: 3 in .../routing/violations.txt: clktrunk_net_corner and crsp_n0_data[64] at 148.819 137.840 um, clktrunk_net_corner and net30705 at 148.810 138.032 um, clktrunk_net_west and net31563 at 148.464 138.416 um
           fail rules/Metal_Spacing/M7: 1 in .../routing/violations.txt: clktrunk_net_corner and crsp_n0_data[64] at 149.488 137.846 um

The slack row was removed from ``signoff/pending`` and the routing markers
got a row of their own; the whole run again on the same layout, without
``--record``, in a folder of its own (``signoff run signoff/babax_hn.toml
--out build/so/nets_whole``, 2,042 s): SIGNOFF OPEN, 27 passed; open:
routing, clocks, electrical; slack 54 of 54 items passed, record 19 of 19.
 The routing markers lie
at one spot in the spine where three nets that the net ECO stage routed again
pass the trunk's wide corner and west wires. The stage's detailed route
reported 0 violations there, and the sign-off routing check passed on the
runs without the stage. Read from the final DEF: ``crsp_n0_data[64]``'s M6
wire runs at y = 137.808 um (upper edge 137.824 um), and the trunk corner's
0.16 um M6 wire is centred at 137.936 um (lower edge 137.856 um), so 0.032 um
apart, the narrow-wire spacing, where the kit asks 0.072 um beside a wire
over 0.033 um wide; ``net30705`` and ``net31563`` run the same way past the
corner and west wires. The incremental detailed route held its new wires to
the narrow-wire spacing against the trunk's existing wide wires, which the
whole routes of the earlier stages, routing the trunk too, kept clear. The
item is a pending row. The
port-register skew moved from port 15's barrier registers (now within the
limit) to four L2 fill registers of link 1 at 526.3 ps; they were within the
limit in ``top_vt_range``. Traced on the final database, their leaf buffer
hangs from ``clknet_2_0_0_clktrunk_net_registers2``, which now also feeds two
of the moved far-sink buffers (5 pins, 3 on ``5_3_eco``), with their wires
to the edge strips; that load is the likely cause (not timed apart).

Own checks on the final layout
------------------------------

Each ran on this layout's final netlist and the sign-off folder's layout and
parasitics (bank: ``bank_signoff``):

- ``scripts/flat_timing.sh`` (every mode, SS and FF; 406 s): FAIL on setup
  only.

  .. code-block:: text

     mode   corner  setup WNS        TNS  fails   hold WNS      TNS  fails  top setup bank setup  top hold bank hold  result
     func   SS          -51.1     -474.0     36        3.1      0.0      0        1.0        0.5       3.1      17.6  FAIL (188 s, 4.2 GB)
     func   FF          141.3        0.0      0        3.1      0.0      0      125.5       62.2       2.3       4.1  PASS (193 s, 4.3 GB)
     fold   SS          -51.1     -474.0     36        3.1      0.0      0        3.3        0.5       3.1      17.6  FAIL (183 s, 4.2 GB)
     fold   FF          141.3        0.0      0        3.1      0.0      0      161.7       62.2       2.3       4.1  PASS (195 s, 4.3 GB)
     shift  SS           47.0        0.0      0        3.1      0.0      0       47.0     8889.5       3.1      17.6  PASS (207 s, 4.2 GB)
     shift  FF          443.0        0.0      0        3.1      0.0      0      443.0     8951.2       2.3       4.1  PASS (218 s, 4.3 GB)
     clock tree insertion_min_ps   414.5  g_port[1].u_buffer.tail_data[56]_reg/CLK
     clock tree insertion_max_ps   573.6  g_bank[5].u_bank/g_way[3].u_sram.u_ram/clk
     clock tree skew_ps             86.9  l2_0_req_data[6]_reg/CLK to g_bank[5].u_bank/g_way[3].u_sram.u_ram/clk
     clock tree: PASS (175 s, 4.2 GB)

  The setup misses are the same reset and sweep paths into the banks as in
  ``top_vt_range`` (core reset into bank 7's entry resets -51.1 ps, sweep
  start into bank 3's sweep registers -32.5 ps, a request bit into bank 3
  -25.3 ps). The clock tree passes: port 15's barrier registers are no
  longer the latest sinks.
- ``scripts/bank_clock_pins.tcl``: PASS, 304.5 to 319.5 ps at SS against 350 ps.
- ``make scan-shift LEVEL=babax_hn``: SCAN SHIFT PASS (41 chains).
- ``scripts/xcheck_power.sh``: XPOWER PASS, 10,515 cycles, 0 unknown data bits
  past released clamps (492 s).
- ``make power-faults``: 9 passed, 0 failed.
- ``scripts/check_upf.py``: UPF CHECK PASS.
- ``make exceptions LEVEL=babax_hn EXCEPTIONS_RUN=top_nets``: 0 unproven
  path exceptions, 0 unproven constants (``runs/top_exceptions.rst``
  rewritten for this netlist).
- ``scripts/layout_targets.py``: PASS, 11 checks; SLVT 10.4% at the top, 4.1%
  over the home.
- ``scripts/ir_regions.py``: IR REGIONS PASS, ``VDD_SW`` 1.49 to 1.56% over
  banks 4 to 7, ``VDD`` 1.32 to 1.40% over banks 0 to 3.
- ``make views LEVEL=babax_hn``: CHECK VIEWS PASS.

The routed picture is ``runs/babax_hn_route.png`` (``make route_image
LEVEL=babax_hn``).

Weaknesses found
----------------

- The stage's "pins over the limit" message counts pins that no library
  limits (above).
- The stage sets the slew limit on the design for its report and leaves it
  there, at 320 ps, for the hold repair after it; the libraries' own limit is
  also 320 ps, but pins without a library limit are then limited too.
- The bank-input cost, (slew - 30 ps)^2 / 240 ps, rests on three flat paths
  of one run.
- The first attempt's hold repair inserted 258 buffers where this run's
  inserted 35 on the same database; there it came after the resizer's slew
  repair, which is the likely difference, not read further.

Next
----

- Keep the net ECO stage's new wires clear of the trunk's wide wires, for
  example by obstructions over those wires, widened by the wide-wire
  spacing, on M6 and M7 for the incremental route only, and route the three
  nets again.
- Feed the far-sink buffers from a net that does not also feed other port
  registers' leaves (``clknet_2_0_0`` feeds link 1's L2 fill registers), or
  let the threshold-voltage stage's clock moves count the port-register
  skew.
- The slew pins and the banks' slow input edges need buffers whose new wires
  the incremental route does not lay round the spine's congestion: a layer
  range for the new nets, or a full reroute after the stage with the
  threshold-voltage stage after it.
