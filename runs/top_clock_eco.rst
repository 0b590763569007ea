Top: clock steps in the ECO round (``top_clock_eco``)
=====================================================

Run ``top_clock_eco``: the routed database of ``top_entry_moves``
(``5_2_route``, flow of commit ``0d0fb81``) through the ECO stage of commit
``f022610``, 10 threads, in a build folder of its own, then the final stage,
GDS and the whole sign-off. The only change against ``top_entry_moves``'
ECO stage is in the top's hook (``flow/babax_hn/eco.tcl``).

Cause
-----

Flat over both levels, ``top_entry_moves`` read ``clk`` insertion 413.9 to
608.4 ps against 595 ps and skew 120.7 ps against 100 ps
(``scripts/flat_timing.sh``, func at SS; record ``top_entry_moves``,
section Flat clock). The latest sinks are the banks' SRAM clock pins, 261 ps
after the trunk's bank buffer; the earliest are the port buffers' gated
groups nearest the ends of the spine (``g_port[0]``'s head registers), and
the top's own registers span 109.0 ps. The trunk's stages take 24 to 76 ps
each.

Fix
---

Three steps in the round, after its slew repair and before its setup and
hold repair, so that the round's own repair and route see them:

- the ten trunk stages that every sink shares (pin, corner, root, halves,
  taps) are made SLVT, the same footprint (FLW-0087); every sink comes
  earlier by the same amount, so no two sinks move apart;
- one delay stage (BUFx2, about 28 ps at SS into one buffer input) ahead of
  each of the nine trunk stages that feed only the top's registers (column
  trees, tap-fed gate stages, the half-fed epoch gate; FLW-0088), which
  brings the top's registers towards the banks' sinks;
- one delay stage ahead of each leaf clock driver whose registers' mean late
  arrival at SS is more than half a stage below the top registers' mean, one
  stage per stage of deficit, at most two (FLW-0090).

The round's log:

.. code-block:: text

   [INFO FLW-0084] design repair on the extracted wires: 92 slew violations before, 21 after, 25 s
   [INFO FLW-0087] 10 shared trunk stages made SLVT
   [INFO FLW-0085] 4 clock buffers drive 6 loads over 50 um away; each such group now has a buffer of its own beside the clock buffer
   [INFO FLW-0088] 9 top register paths of the trunk got 1 delay stage(s) each
   [INFO FLW-0090] top registers' mean clock arrival 491.4 ps at SS; 29 clock drivers of 462 registers got 29 delay stages
   [INFO RSZ-0094] Found 49 endpoints with setup violations.
   [INFO RSZ-0051] Resized 50 instances: 20 up, 0 up match, 0 down, 30 VT
   [INFO RSZ-0046] Found 1429 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1222 hold buffers.
   [INFO FLW-0081] 2070 cells new or resized, 4120 nets with new guides
   [INFO FLW-0086] whole global route after the round: 643 s
   [INFO FLW-0082] timing round: 5777 s

Figures
-------

=============================== ====================== ======================
Func, SS unless stated          ``top_entry_moves``    ``top_clock_eco``
=============================== ====================== ======================
round's estimate, setup / hold  +10.4 / +12.0 ps       +3.7 / +12.1 ps
round's cells                   70,497                 70,799
whole global route              647 s, 1 overflow      643 s, 4 overflow
detailed route                  71.7 min, 0 violations 75.7 min, 0 violations
final stage setup / TNS         -85.0 / -1,393.6 ps    -74.3 / -1,825.1 ps
final stage hold                -45.0 ps               -12.2 ps
=============================== ====================== ======================

The final stage's figures are the flow's own report (``reports/6_final.rpt``,
extracted).

Sign-off
--------

``signoff run --record signoff/babax_hn.toml`` on this layout, whole, all three
modes, on ``bank_signoff``'s views and GDS (2,577 s, in the run's own
checkout, where ``lock`` has nothing to compare and is not applicable):
SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical.

========================== ====================================== ======================================
Item                       ``top_entry_moves``                    ``top_clock_eco``
========================== ====================================== ======================================
setup, func SS             -85.0 ps, 37 endpoints (TNS -800.6 ps) -74.3 ps, 61 endpoints (TNS -1,668 ps)
setup, fold SS             -30.6 ps, 18                           -74.3 ps, 43
setup, shift SS            -9.4 ps, 2                             -56.1 ps, 10
output setup, func SS      -16.0 ps, 10                           -44.5 ps, 9
hold, SS / FF              -23.5 / -29.2 ps (38 / 49)             -12.2 / -7.5 ps (128 / 35)
port-register skew, SS     79.9 ps, 3 of 3,876                    72.4 ps, 3 of 3,876
clock-pin slew, TT         80.7 ps, 3 pins                        83.0 ps, 3 pins
slew over 320 ps, SS       144 pins, worst 834 ps                 116 pins, worst 793 ps
IR drop, worst rail        1.56%                                  1.56%
power, storm activity      198.0 mW                               198.1 mW
========================== ====================================== ======================================

The tool's own lines for the worst items:

.. code-block:: text

   setup/func/SS  -0.074259 ns, g_port[0].u_buffer.head_data[47]_reg/QN to g_bank[7].u_bank/req_data[47]; 61 of 15078 endpoints miss
   output_setup/func/SS  -0.044491 ns, l2_4_req_data[17]_reg/QN to l2_4_req_data[17]; 9 of 2755 endpoints miss
   hold/func/SS  -0.012226 ns, u_epoch.update_count[364]_reg/QN to u_epoch.update_snapshot[302]_reg/SI; 128 of 15078 endpoints miss
   hold/func/FF  -0.007487 ns, creq2_data[46] to g_port[2].u_buffer.tail_data[46]_reg/D; 35 of 15078 endpoints miss
   setup/shift/SS  -0.056069 ns, access_address[0]_reg/QN to u_reg_port.read_hold[14]_reg/D; 10 of 15066 endpoints miss
   port_skew/func/SS/clk  0.07238 ns, g_port[15].u_barrier.ack_reg/CLK at 0.5388, mean 0.4664; 3 of 3876 port registers over
   slew/func/TT  82.988 ps, g_port[15].u_barrier.ack_reg/CLK; 3 of 6736 pins over
   slew/func/SS  116 pins over; worst l2_6_req_data[32]_reg/D 0.7927 ns, _44215_/A 0.7239 ns

The worst setup path is now a head register of port 0 into bank 7's request
pin, a path that the delay stage ahead of the top's registers shortens
against the banks' clock; the timing of that path before and after the stage
was not compared endpoint by endpoint.

Own checks on the final layout
------------------------------

Each ran on this layout's final netlist and the sign-off folder's layout and
parasitics (bank: ``bank_signoff``):

- ``scripts/flat_timing.sh`` (every mode, SS and FF; 487 s): FAIL on timing,
  PASS on the clock tree.

  .. code-block:: text

     clock tree insertion_min_ps   416.2  l2_0_req_data[18]_reg/CLK
     clock tree insertion_max_ps   574.1  g_port[15].u_barrier.ack_reg/CLK
     clock tree skew_ps             91.1  l2_0_req_data[6]_reg/CLK to g_port[15].u_barrier.ack_reg/CLK
     clock tree: PASS (219 s, 4.2 GB)

  By group: each bank 434.1 to 573.4 ps (55.4 ps of skew inside), the top
  416.2 to 574.1 ps (91.1 ps; ``top_entry_moves`` 109.0 ps). Setup -98.3 ps
  at SS in func (122 endpoints, TNS -3,385.3 ps) and fold (104), -56.1 ps in
  shift; hold -12.2 ps at SS and -6.5 ps at FF, both on the top's own paths
  (across a bank boundary the least hold is +34.1 ps at FF). The worst setup
  path across the boundary runs from ``g_port[0].u_buffer.head_data[47]_reg``
  (clock at 496.4 ps) through six wire buffers and an INVx2 into bank 7's
  ``x_line[5]_reg`` (clock at 461.3 ps): -98.3 ps (``top_entry_moves``:
  -43.5 ps on the same kind of path, launched at 498.3 ps and captured at
  501.2 ps).
- ``scripts/bank_clock_pins.tcl``: PASS, the banks' first clock cells at 304.4
  to 319.3 ps at SS against 350 ps (``top_entry_moves``: 343.8 to 354.2 ps,
  7 of 16 after it).
- ``make scan-shift LEVEL=babax_hn``: SCAN SHIFT PASS (41 chains).
- ``scripts/xcheck_power.sh``: XPOWER PASS, 10,515 cycles, 0 unknown data bits past released clamps (714 s).
- ``scripts/check_upf.py``: UPF CHECK PASS.
- ``make exceptions LEVEL=babax_hn EXCEPTIONS_RUN=top_clock_eco``: 0
  unproven path exceptions, 0 unproven constants (``runs/top_exceptions.rst``
  rewritten for this netlist).
- ``scripts/layout_targets.py``: PASS, 11 checks; SLVT 9.7% at the top, 3.9%
  over the home.
- ``scripts/ir_regions.py``: IR REGIONS PASS, ``VDD_SW`` 1.49 to 1.56% over
  banks 4 to 7, spine 0.47% on ``VDD``.
- ``make views LEVEL=babax_hn``: CHECK VIEWS PASS.
- ``make power-faults`` was not run on this netlist.

The clock steps close the home's flat insertion and skew and bring the banks'
first clock cells within their budget; they leave the request paths into
the banks 35 ps shorter in clock against the top's head registers, and those
paths are the worst of the flat timing. The routed picture
``runs/babax_hn_route.png`` is this run's final database
(``make route_image LEVEL=babax_hn``).
