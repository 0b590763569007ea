Babax-HN integration
====================

Babax-HN is the write-update coherence home of one 16-core DSP cluster, built
in ASAP7 for 900 MHz. The cluster places it as one hard block, ``babax_hn``,
which holds eight ``hn_bank`` blocks in two rows, the spine with the port
buffers, crossbar and power controller, and the L2 link registers. Banks 4 to
7 sit on the switchable rail ``VDD_SW``. Messages, registers, port budgets
and the power commands are defined in the interface manual, and these notes
cite it by section. They give what the cluster needs besides: the block's
outline and pins, its clocks, resets, supplies and test access, and the views
that describe it.

The figures below come from the clean rebuild (run ``clean_rebuild``, commit
``a7fdedf``) with the previous bank, or from the views that ``make views``
wrote from its final database (run ``handoff_views``), unless a row names
another run. The top of the current RTL was laid out anew on the bank of
``bank_start_order`` and run through sign-off whole (run
``top_start_order``, flow of commit ``f327d36``): its outline and pin edges
are the same, and its clock, IR and pending figures below come from that
run. ``make views`` passed its read-back check on that layout; the view rows
below were not yet rewritten from it and stay those of ``handoff_views``.
Bank figures come from ``bank_start_order``. Every run is recorded in ``runs/``.

Outline and pins
----------------

The abstract marks every layer from M1 to M9 as obstructed over the whole
outline, so nothing of the cluster can be routed across the block.

==========================  =====================  ==============================
Item                        Value                  Run
==========================  =====================  ==============================
``babax_hn`` outline        604.368 x 277.020 um   ``handoff_views``
``hn_bank`` outline         137.808 x 86.940 um    ``handoff_views``
signal pins                 4,781 on M4 to M7      ``handoff_views``
supply pins                 ``VDD``, ``VDD_SW``,   ``handoff_views``
                            ``VSS``, straps on M9
==========================  =====================  ==============================

Inside the outline, banks 0 to 3 form the north row and banks 4 to 7 the
south row, west to east, and both face the 80 um spine between the rows. The
floorplan is in the specification, section Floorplan. Each interface has its
pins on one edge.

=====  ===========================================================  =======
Edge   Interfaces                                                   Pins
=====  ===========================================================  =======
North  ``creq0`` to ``creq7``, ``crsp_n0`` to ``crsp_n7``,          1,696
       ``crsp_bar_ack[7:0]``
South  ``creq8`` to ``creq15``, ``crsp_s0`` to ``crsp_s7``,         1,697
       ``crsp_bar_ack[15:8]``, ``clk`` at the west end
East   ``l2_0`` to ``l2_7``                                         1,224
West   ``reg_*``, ``rst_n``, ``pwr_sw_off``, ``pwr_sw_good``,        164
       ``scan_*``
=====  ===========================================================  =======

The pin counts are those of the clean rebuild's abstract (``handoff_views``).
In that layout all eight L2 links have their pins on the east edge beside the
spine. The current floorplan puts the links of each bank row on the east edge
beside that row, ``l2_0`` to ``l2_3`` north and ``l2_4`` to ``l2_7`` south
(run ``top_closure``), so the east edge's pin positions will move with the new
layout.

Port budgets
------------

Every port is timed against the mean clock arrival at the home's registers,
with the delays, drivers and loads of the interface manual, section
Electrical budgets. A core request arrives 610 ps after that arrival, and a
response or ``creqN_ready`` must be at its pin 555 ps before the next edge,
which leaves the home 501 ps and 556 ps of the 1,111 ps cycle. The derivation
is in the specification, section Port budgets. The register port and chain 40
are timed in ``reg_clk``, and ``rst_n``, ``reg_rst_n`` and ``pwr_sw_good`` are
asynchronous.

In the timing model the same ports carry arcs against the ``clk`` and
``reg_clk`` pins of the block. The worst arc of each interface in the clean
rebuild's model is below (``handoff_views``), in ps. Setup is how long before
the clock pin's edge a pin must be stable and hold how long after it, and
clock to output is the delay from that edge into the tables' first load
(2.88 fF).

==========================================  ===============  ======  ======  ======
Ports                                       Arc              SS      TT      FF
==========================================  ===============  ======  ======  ======
``creqN_valid``, ``creqN_data``             setup            54.6    27.2    57.2
                                            hold             620.2   481.6   436.8
``creqN_ready``                             clock to output  1018.1  789.6   658.8
``crsp_nB_*``                               clock to output  1295.3  1021.7  857.6
``crsp_sB_*``                               clock to output  1243.8  983.3   831.3
``crsp_bar_ack``                            clock to output  930.1   720.7   608.3
``l2_B_fill_*``, ``l2_B_req_credit``        setup            -49.2   7.0     36.7
                                            hold             548.1   435.7   376.4
``l2_B_req_*``                              clock to output  1320.0  1068.2  917.6
``reg_req``, ``reg_we``, ``reg_addr``,      setup            174.8   123.9   101.6
``reg_wdata`` (``reg_clk``)                 hold             38.6    33.1    30.4
``reg_ack``, ``reg_rdata`` (``reg_clk``)    clock to output  251.5   176.2   133.3
``pwr_sw_off``                              clock to output  857.9   663.3   551.8
``scan_mode`` to ``pwr_sw_off``             combinational    274.1   211.3   174.4
``scan_en``, ``scan_mode``, ``scan_in``     setup            859.5   728.5   671.2
                                            hold             544.5   435.5   375.3
``scan_out``                                clock to output  1661.8  1296.7  1082.7
``rst_n``                                   setup            -529.7  -433.1  -377.9
``pwr_sw_good``                             setup            -490.4  -399.3  -346.5
``reg_rst_n``                               setup            -17.7   -16.9   -14.9
==========================================  ===============  ======  ======  ======

The three asynchronous inputs have a setup arc from their bound of one clock
period into the first synchronizer stage, and no hold arc. The arcs describe
the clean rebuild's layout as built, which is not signed off, and will change
with the new layout.

Clocks
------

``clk`` runs at 1.111 ns in operation and at 10 ns in scan shift. ``reg_clk``
runs at 10 ns and is asynchronous to ``clk``. The ``clk`` pin lies at the west
end of the south edge, and a designed trunk runs from it up the west strip to
the die's centre and on as an H to the eight bank pins. The home's cap on
insertion is 595 ps at SS over every register of both levels, split into 350
ps from the pin to a bank's clock pin and 200 ps inside the bank, with 100 ps
of skew. The trunk is derived in the specification, section Clocking.

=========================================  =========  ========================  ========================
Figure, SS unless stated                   Limit      Measured                  Run
=========================================  =========  ========================  ========================
``clk`` insertion, flat, every register    595 ps     392.7 to 537.1 ps         ``top_start_order``
``clk`` skew, flat                         100 ps     76.0 ps                   ``top_start_order``
``clk`` pin to bank clock cell, extracted  350 ps     297.5 to 303.7 ps         ``top_start_order``
bank registers after the bank's pin        200 ps     229.7 ps mean, pin slope  ``bank_start_order``
skew inside the bank                                  29.5 ps                   ``bank_start_order``
port-register skew, top                    55.5 ps    34.0 ps                   ``top_start_order``
clock-pin slew at TT, top                  60 ps      55.1 ps                   ``top_start_order``
``reg_clk`` insertion, flat                           116.5 to 142.8 ps         ``top_start_order``
``clk`` pin to bank pin, estimate                     374.5 to 377.5 ps         ``top_entry_moves``
top registers after the tree, estimate                506.3 to 592.4 ps         ``top_entry_moves``
=========================================  =========  ========================  ========================

The last two rows come from the current flow after its clock tree, on
placement parasitics, and are not signed off. The trunk of the clean rebuild
ran on minimum-width wire. The current flow routes it on M6 and M7 under a
wide rule, which put the bank pins at 304 to 311 ps on the global route of
run ``top_closure``. The routed top's ECO round then makes the trunk's ten
shared stages SLVT and puts a delay stage ahead of the top's own register
paths and of leaf clock drivers whose registers come early, which gave 416.2
to 574.1 ps flat and 91.1 ps of skew (``top_clock_eco``). The
threshold-voltage stage after it makes clock gates SLVT: with every gate
(``top_vt``) port 15's head registers came to 402.0 ps and the flat skew to
104.1 ps, with the tail and snapshot gates only (``top_vt_skew``) port 15's
tail registers to 401.9 ps and the skew to 104.2 ps. The stage now keeps a
gate RVT where SLVT would take its registers out of the top registers' clock
range (``top_vt_range``: 414.5 to 574.1 ps, 91.1 ps), and the net ECO stage
before it moves the far-sink clock buffers beside port 15's and port 13's
edge-strip registers (``top_nets``). The extracted rows above are of a
layout after these steps (``top_start_order``).

The timing model gives its own clock tree path at the ``clk`` pin: 549.5 ps
least and 465.3 ps greatest at SS, 384.4 ps and 354.8 ps at FF
(``handoff_views``). The least is above the greatest, and the cause was not
traced. A cluster that balances its own tree against the home should
therefore take the flat figures above until the new layout is measured.

Resets
------

Both resets are asserted and released asynchronously by the cluster. Each
enters a two-stage synchronizer in its own clock, which puts the logic into
reset as soon as the pin is low and releases it at the second edge after the
pin rises. The contract is in the interface manual, section Clocks and resets.

=============  ======================  ==============================================
Reset          Minimum length          What the cluster must do
=============  ======================  ==============================================
``rst_n``      8 ``clk`` cycles        run ``clk`` through the minimum, expect
                                       ``creqN_ready`` at 0 until the banks have
                                       cleared their directories (about 270 cycles)
``reg_rst_n``  4 ``reg_clk`` cycles    run ``reg_clk`` through the minimum, repeat a
                                       register transfer that the reset cut
=============  ======================  ==============================================

Both pins are held high through scan shift and capture. The two resets may
end in either order at power-up. In the clean rebuild's RTL the synchronizers
took the pin only at clock edges. Asynchronous assertion came with run
``top_reset_sync`` and is in the current RTL, so the new layout's views will
carry it.

Fold, unfold and the rail switch
--------------------------------

The home boots folded onto banks 0 to 3, with isolation on, the rail
requested on and banks 4 to 7 in reset. Software brings banks 4 to 7 up and
takes them down through ``POWER_CMD`` and ``POWER_STATUS`` in the register
port. The commands and their conditions are in the interface manual, section
Register port, and the hardware fold sequence in the specification, section
Power and fold sequences.

The switch of ``VDD_SW`` is outside the home. The home asks for the rail with
``pwr_sw_off`` and learns that it is good from ``pwr_sw_good``.

====================  ======  ===================================================
Signal                Dir     Rule
====================  ======  ===================================================
``pwr_sw_off``        out     From a ``clk`` register, 1 asks for ``VDD_SW`` off.
                              It is 0 after ``rst_n`` and while ``scan_mode`` is 1.
``pwr_sw_good``       in      1 while ``VDD_SW`` is good. Asynchronous, it passes
                              a two-stage synchronizer.
====================  ======  ===================================================

Power-down runs during traffic, since requests wait in the port buffers
while the fold runs:

1. Write ``FOLD`` and wait for ``POWER_STATUS[6]`` to clear. The home sweeps
   banks 4 to 7 and maps every line to banks 0 to 3.
2. Write ``ISO_SET``. The clamps hold every output of banks 4 to 7.
3. Write ``SW_OFF_SET``. ``pwr_sw_off`` rises, banks 4 to 7 are put back in
   reset, and the switch turns ``VDD_SW`` off and drops ``pwr_sw_good``.

Power-up:

1. Write ``SW_OFF_CLEAR``. ``pwr_sw_off`` falls and the switch turns
   ``VDD_SW`` on.
2. Wait for ``POWER_STATUS[3]``, the synchronized ``pwr_sw_good``.
3. Write ``BANK_RESET`` and wait for ``POWER_STATUS[5]``. Banks 4 to 7 are
   held in reset for 16 cycles on a good rail.
4. Write ``ISO_CLEAR`` and wait for ``POWER_STATUS[23:20]``, the banks'
   ``init_done``.
5. Write ``UNFOLD`` and wait for ``POWER_STATUS[6]`` to clear.

A boot runs the power-up from step 1. The home takes a fall of
``pwr_sw_good`` only as the loss of its bank reset completed bit, which
refuses ``ISO_CLEAR`` until a new ``BANK_RESET`` has ended on a good rail. It
neither folds nor isolates on its own, so the switch must keep ``VDD_SW`` on
while ``pwr_sw_off`` is 0. The power-off simulation of the clean rebuild's
final netlist drove unknowns out of banks 4 to 7 with
the rail off and found none past the clamps, over 2,006 requests, 978 of them
with the rail off (``clean_rebuild``). The isolation of every output of banks
4 to 7 and the two supply domains are described in ``power/babax_hn.upf``.

Supplies and grid
-----------------

Both rails are 0.7 V, so no signal between the domains needs a level shifter.
``VSS`` is shared and joined in metal. Each rail has its own bumps on a 50 um
pitch, landing on the top's M9 straps, except the south strip's ``VDD``
bumps, which land on an M8 strap of its own. The bump map is
``flow/babax_hn/bumps.toml``, generated from the top's floorplan. The counts
are the same in the clean rebuild's map and in the current one
(``top_closure``).

==========  ===================================  =====  ============  =========================
Rail        Supplies                             Bumps  IR limit      IR at storm power
==========  ===================================  =====  ============  =========================
``VDD``     top logic, clamps, banks 0 to 3      48     1.8% top,     top 1.40%, bank 0.24%
                                                        0.6% bank
``VDD_SW``  banks 4 to 7                         24     1.8% top,     top 1.56%
                                                        0.6% bank
``VSS``     every cell and bank                  72     1.8% top,     top 1.23%, bank 0.25%
                                                        0.6% bank
==========  ===================================  =====  ============  =========================

Twelve of the 48 ``VDD`` bumps lie along the south strip, which is always-on
but sits beyond the switched region. The top's drops come from sign-off on the
clean rebuild and the bank's from ``hn_bank_stacks``. The current grid feeds
each bank through M6 straps at the bank's own pitch, which the estimates of
run ``top_closure`` put at 1.4 to 1.8% on ``VDD`` at the worst bank. That is
not signed off. At storm activity the home took 194.8 mW at TT in the clean
rebuild, and the current bank takes 23.2 mW (``hn_bank_stacks``).

=====  ==================================================  ======================
Layer  Top grid                                            Bank grid
=====  ==================================================  ======================
M1     rails under the top's cells                         rails
M2     rails under the top's cells                         rails
M4                                                         ring in the core margin
M5     0.12 um straps at 5.4 um over the top's cells       0.12 um straps at 5.4 um,
                                                           the bank's supply pins,
                                                           and the ring
M6     0.288 um straps at 8.64 um, at 5.4 um over every
       bank with a ``VDD`` and ``VSS`` pair across its
       middle
M7     0.544 um straps at 12.8 um
M8     1.6 um straps, pairs across each bank row's
       middle at 6.18 um
M9     1.6 um straps at 12.5 um, the block's supply pins
=====  ==================================================  ======================

The table gives the current flow's grid. In the clean rebuild M6 ran at
8.64 um over the banks too and M8 at 12.5 um, which left each bank's M5 straps
up to 5.3 um from a via, where most of the bank's drop lay (``top_closure``).
M8 went from 12.836 um to 6.18 um after run ``top_fold_copies``
(``top_ir_grid``).

Scan and test
-------------

The home has 41 scan chains, each within one clock and one power domain.
Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. In the chain reports of
both runs below every chain has an odd number of flip-flops that pass the bit
on inverted, so ``scan_out`` gives the inverse of the bit shifted in. A new
layout's chain report gives its own count.

======  ==================  ===========  =========  ==========================
Chains  Where               Clock        Length     Run
======  ==================  ===========  =========  ==========================
0-31    bank B holds        ``clk``      1,287      ``hn_bank_stacks``
        4B to 4B+3
32-39   top                 ``clk``      829        ``clean_rebuild``
40      top, register port  ``reg_clk``  79         ``clean_rebuild``
======  ==================  ===========  =========  ==========================

``scan_mode`` is a static input, held at 1 through shift and capture and at 0
in operation. ``scan_en`` selects shift, during which ``clk`` runs at 10 ns
and the scan ports have the 555 ps budgets of the interface manual. While
``scan_mode`` is 1 the power controller's outputs read rail on, isolation off,
banks 4 to 7 out of reset and grants not held, whatever its registers hold,
and its registers are on no chain. ``pwr_sw_off`` is then 0, so ``VDD_SW`` is
on in test, and both resets are held high. The reset synchronizers are not on
the chains. The scan shift simulation passed on every chain of the clean
rebuild's final netlist with the bank's inside it (``clean_rebuild``).

Views
-----

``make views LEVEL=babax_hn`` writes the block's views from its final
database into ``build/babax_hn/handoff/``, and ``make views LEVEL=hn_bank``
those of the bank into ``build/hn_bank/handoff/``. None of them is committed.

======================  ==============================================================
File                    Content
======================  ==============================================================
``babax_hn.gds``        the final layout, with the banks' layout merged in
``babax_hn.lef``        the abstract: outline, pins, supply straps, obstructions
``babax_hn_SS.lib``     timing model at SS, 0.63 V and 100 C
``babax_hn_TT.lib``     timing model at TT, 0.70 V and 25 C
``babax_hn_FF.lib``     timing model at FF, 0.77 V and 0 C
``babax_hn.v``          gate netlist without fillers, taps and decaps, banks as
                        ``hn_bank`` instances
``babax_hn_SS.spef``    parasitics of the final layout
``babax_hn_TT.spef``    the same extraction under the TT name
``babax_hn_FF.spef``    the same extraction under the FF name
``babax_hn_func.sdc``   constraints of ``func`` as read on the final layout
``babax_hn_fold.sdc``   constraints of ``fold`` as read on the final layout
``babax_hn_shift.sdc``  constraints of ``shift`` as read on the final layout
======================  ==============================================================

Each timing model is written in a session with only its own corner's
libraries, from the block's clocks, derates and 4 fF output loads with
propagated clocks and the extracted parasitics, and without driving cells on
the inputs, which the cluster's own drivers replace. The banks inside the top
are timed by their own models of the same corner. The kit's extraction rules
hold one process corner, so the three SPEF files are the same extraction
under each corner's name, and only the libraries differ between corners. The
SDC of each mode has its port budgets resolved against a named reference
register, chosen at SS on the extracted clock tree.

The clean rebuild's views read back in a session of their own (``make views``
ends with that check, ``handoff_views``):

=======================================  ==========================================
Figure, each of SS, TT and FF            Clean rebuild's top
=======================================  ==========================================
inputs, outputs                          1,962, 2,819 (every LEF pin in each model)
setup, hold arcs                         1,962, 1,958
clock-to-output arcs                     2,787
combinational arcs                       1 (``scan_mode`` to ``pwr_sw_off``)
clock tree path arcs                     ``clk``, ``reg_clk``
outputs with no arc                      32, bits 64, 65, 110 and 111 of
                                         ``crsp_n0`` to ``crsp_n3`` and ``crsp_s0``
                                         to ``crsp_s3``
=======================================  ==========================================

The outputs with no arc are reserved response bits that banks 0 to 3 tie to
0. Those of banks 4 to 7 pass the clamps and are timed from the isolation
register. ``scan_en`` and ``reg_rst_n`` have a setup arc in each clock.

Limits
------

- The SRAMs have a typical-only, abstract model, taken at every corner with
  twice the usual derate. Every timing figure through an SRAM, the bank's
  power and the IR drops built on it are estimates.
- The top is not signed off. Its last whole sign-off run
  (``top_start_order``, with the pending rows brought to that layout) ended
  SIGNOFF OPEN, 28 checks passed; slack (setup -11.0 ps at SS, hold -4.0 ps
  at FF, five endpoints) and electrical are open. Routing, DRC, LVS, clocks
  and IR drop pass.
  The bank is signed off: SIGNOFF PASS in all three modes (``bank_start_order``).
- The pending list holds the items below, each with the figure of its run.

=======================  ==============================================================
Pending item             Figure
=======================  ==============================================================
top slack                setup -11.0 ps at SS on 2 endpoints (an input into port
                         15's head), hold -4.0 ps at FF on 3 (``top_start_order``)
top electrical           79 pins over 320 ps of slew at SS, worst 668.5 ps on an L2
                         request register (``top_start_order``)
flat timing              setup -38.2 ps at SS (port 0's head registers and the core
                         reset into banks 6 and 7), hold -3.8 ps at FF on top paths
                         (``top_start_order``)
=======================  ==============================================================
