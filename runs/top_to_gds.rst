Top to GDS: clock trunk, routing and the clamp ECO
==================================================

The first full pass of the top used the tree builder's own tree from the
southwest pin. After the tree its registers arrived between 325 and 772 ps at
SS (447 ps of skew), and the bank pins at about 300 ps. Its global route then
never ended: the tree builder gives every clock net a soft double-width rule,
and the router, on congestion, took that rule off one net at a time and began
its ten rounds of rip-up again after each (GRT-0273), so it was stopped after
about 95 minutes in its fourth set of rounds.

Trunk
-----

``flow/babax_hn/clock_trunk.tcl`` now builds the trunk in the clock-tree stage,
before the tree builder runs. BUFx12f stages about 150 um apart run from the
pin up the west strip to the spine's middle line, along it to the die's centre,
and then as an H to a tap in the middle of each bank column. Each tap drives
its two bank pins through a BUFx12f of their own and the column's top registers
through one more, whose net the tree builder is given (``-clk_nets``) together
with the nets behind the 33 clock gates and ``reg_clk``. The tree is built with
``-apply_ndr none``.

A first try with four delay buffers in front of every column's registers put
them at 619 to 788 ps; the final settings have none, and two in front of
column 3, whose 331 registers give a shallower tree. Arrivals at SS after the
tree, with estimated parasitics (``reports/4_cts_trunk.rpt``):

.. code-block:: text

   bank pin g_bank[0].u_bank/clk      372.8 ps
   bank pin g_bank[3].u_bank/clk      370.2 ps
   bank pin g_bank[4].u_bank/clk      374.6 ps
   bank pin g_bank[7].u_bank/clk      370.2 ps
   registers column 0   1475  min  506.2  mean  564.9  max  620.7 ps
   registers column 1   3233  min  534.1  mean  571.6  max  647.0 ps
   registers column 2   1626  min  504.6  mean  562.7  max  651.5 ps
   registers column 3    331  min  552.0  mean  565.4  max  579.5 ps

The bank pins are within 4.4 ps of each other, but 20 to 25 ps over their
350 ps budget. Most of the trunk's delay is wire: the stage from the root to
each half of the H takes 76 ps for 148 um. The bank's own tree adds 254 to
343 ps, so its registers arrive at about 625 to 718 ps, over the home's 595 ps.

==========================  ================  ================
After the tree, SS          tree builder      trunk
==========================  ================  ================
top registers, ps           325 to 772        505 to 652
bank pins, ps               about 300         370 to 375
setup WNS, ps               -265              -166
hold WNS, ps                +0.4              +4.5
hold buffers                not recorded      4,744
cells                       65,514            57,660
==========================  ================  ================

Global route
------------

Without the double-width rules the route ran its ten rounds once, about 3.5
minutes each, and ended with 11,036 of overflow (35.1 minutes):

.. code-block:: text

   M2             1867733        916394           49.06%             7 /  0 / 3825
   M4             1721084        874204           50.79%             6 /  1 / 3031
   M6             1731419        646030           37.31%             6 /  1 / 3918
   Total         12050140       4221531           35.03%            22 / 12 / 11036

The same placement routed with no overflow after five rounds when only M2 to
M5 kept the 30% reserve (``make top_congestion``), so M6 and M7 now keep their
whole capacity. The stage then stopped in antenna repair's wake with EST-0005:
the kit has no antenna rules or diode, and the repair left the router without
routes on a congested result. Antenna repair is gone from the stage.

At global route the top's setup WNS was -815 ps and its hold WNS -283 ps
before any repair, against -166 and +4.5 ps after the tree with estimated
parasitics. The top is not repaired at global route in this pass.

Detailed route
--------------

The detailed route (``flow/lib/route.tcl``, 8 threads) took 48.5 minutes and
ended clean, with 2,302,027 um of wire and 936,935 vias:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39565.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 5320.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 671.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.

The GDS merge first stopped on a duplicate ``hn_bank`` macro: KLayout reads
every LEF beside the DEF, and the bank's stand-in outline lay in the top's
folder. The outline now sits in a folder of its own, and the merge takes the
bank's layout from the routed bank.

Clamp orientation ECO
---------------------

The first whole sign-off run of the top found the two supplies shorted on M1
(routing, LVS), 996 supply pins cut off from the grid, and 41 well-width
markers (WELL.W.1), all in the rows just above the south banks. The floorplan
fixes the clamps there with ``setOrient R0``, and 852 of the 1,040 clamp
cells stand on rows whose orientation is MX, so their ``VDD`` pins lie on the
``VSS`` followpins.

A scripted stage on the routed database (``flow/lib/eco.tcl``, stage
``5_3_eco`` of the top, ahead of extraction) flips every cell that stands
against its row's orientation in place, removes the wires of the nets on its
pins and routes them again (incremental global route, then the detailed
router). It flipped 852 cells and routed 1,728 nets again, in 33 minutes, with
0 violations left (2,302,087 um of wire). The floorplan is left as it is, so
that a rebuild from the committed files reproduces this database; the
floorplan's fix and the removal of the stage belong to the next full rebuild
of the top.

Sign-off
--------

Two whole runs of ``signoff run signoff/babax_hn.toml`` were made, in all
three modes. The first, before the ECO, ended SIGNOFF FAIL with 17 checks
passed. Besides the clamp faults it found 76 crossings from the bank's
constant reserved bits (the bank's timing model has no arc to a constant pin),
now listed as a static crossing. The second, on the database after the ECO,
ended:

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  grid         9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 342 of the die's 1708 windows; --seed draws others
   OPEN  slack        27 of 45 items passed
           fail setup/func/SS: -0.61124 ns (at least 0), g_port[14].u_buffer.head_read_reg/QN to g_port[8].u_buffer.u_head_gate.u_icg/ENA; 1431 of 15112 endpoints miss
   OPEN  ir           0 of 3 items passed
           fail drop/VDD: 3.0283 % (at most 1.8), 21.2 mV at g_bank[1].u_bank (228.48, 221.94)
   SIGNOFF OPEN babax_hn (not signed off): 22 passed; open: gatesim, ir, slack, clocks, electrical, constrained, levels

===========================  ==================  ==================
Check                        before the ECO      after the ECO
===========================  ==================  ==================
routing (M1 shorts)          1 short             pass
LVS                          2 shorts, 2 opens   pass
grid, cut-off supply pins    996 a rail          pass
DRC (WELL.W.1)               41 markers          pass
crossings                    76 unlisted         pass
verdict                      FAIL, 17 passed     OPEN, 22 passed
===========================  ==================  ==================

The project's own checks on the final layouts: the scan shift simulation
passes on all 41 chains of the top's final netlist, and the power-off
simulation on it completes 2,006 requests, 978 of them with the rail off,
with no unknown past the clamps. Flat timing over both final layouts gives
-611 ps of setup at SS and -133 ps of hold at FF. The ``clk`` registers of the
home arrive between 539 and 944 ps at SS (310 ps of skew), the bank's last.
Flat and extracted, the trunk reaches the banks' first clock buffers at 460
to 490 ps at SS, about 110 ps later than the estimate after the tree and
over the 350 ps budget (``scripts/bank_clock_pins.tcl``, which passes with a
budget of 600 ps and fails with 350).
By part of the top, the south strip drops 0.10% on ``VDD``, and the banks'
supply pins 2.1 to 3.0%.

``scripts/ir_regions.py`` was seen to fail on the inputs in
``tests/cases/ir_regions``: on ``bad`` (a voltage that is not a number) it
stops with ``IR REGIONS FAIL ... not parsed``, on ``good`` with ``--limit 0.8``
it flags the south strip's 1.0%, and on a missing folder it fails. It needs the
top's floorplan database, so CI does not run it.

Not done in this pass: timing repair of the top after its tree, the
floorplan's fix for the clamps' orientation, and a clean ``make signoff`` from
the committed files.
