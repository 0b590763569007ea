First full pass: clock tree, routing and GDS
============================================

Both levels were taken past placement for the first time: scan stitching,
clock tree, global route with repair, detailed route, extraction and GDS.
The bank reached GDS; the figures below are from ``make gds`` at 8 threads
and from the sign-off run that followed (run ``bank_first_pass``). The top
was built with bank views written from the bank's clock-tree database, since
the routed bank was not ready when the top had to start (run
``top_first_pass``).

Bank clock tree
---------------

The first tree put the four SRAM clock pins on a macro tree of their own,
100 ps apart from the registers, and ``-balance_levels`` added six delay
buffers (110 ps) in front of the ungated registers:

.. code-block:: text

     1    3.4   14.2   33.2   84.2 ^ delaybuf_10_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
     1    2.7    8.6   17.7  193.8 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)
   240.8   344.6 latency  (ss)

The SRAM clock pins are now taken off the root before the tree is built, and
each gets a BUFx8 of its own beside its pin, fed from the input of the
nearest register leaf. ``-balance_levels`` is off. At SS the registers then
arrive between 254 and 343 ps (mean 273 ps, 80% within 260 to 280 ps), still
over the bank's 200 ps budget.

Hold repair after the tree inserted only 7 buffers and stopped with
RSZ-0064 on input-port paths that had about 100 ps of setup slack. With
``-allow_setup_violations`` it repaired all of them (371 buffers), and a
setup pass that may not remove buffers follows it. With the chains stitched,
hold repair adds about 1,500 buffers, nearly all on scan-in paths between
registers of different leaves.

Bank global route
-----------------

Global routing converges with no overflow, but only after about 30 rounds of
rip-up, and the detours that it takes cost the bank most of its slack:

.. code-block:: text

   stage 5_1_grt_before_repair
   wns_ps -466.4
   hold_ps -317.1

One net (``way_pick[1]``), 24 um from driver to load, was routed from the SRAM
channel down to the bank's south edge and back, 41.6 fF against 4.2 fF
estimated at placement. The tag compare sits in the channels between the SRAM
pairs, and only M5 crosses the SRAMs, so a net leaving a channel eastward goes
round the SRAM row; the space below the row is then full. The incremental
global route inside hold repair stopped with GRT-0228 (an edge usage of
65535), so the stage now repairs on the first route's parasitics and routes
again from scratch.

============================  ==============  =============
Figure                        before repair   after repair
============================  ==============  =============
WNS at SS, ps                 -466.4          -364.9
TNS at SS, ps                 -37,560         -52,398
hold at FF, ps                -317.1          -191.3
cells                         27,018          29,166
============================  ==============  =============

Bank detailed route
-------------------

Detailed routing went from 20,177 violations after its first pass to 0 after
the ninth, in about 27 minutes. The first run was lost: filler placement
found no LVT filler (DPL-0050) and the stage saved nothing. The stage now
saves the routed database before the fillers, and the filler list holds all
three thresholds.

Bank sign-off
-------------

The first whole ``signoff run signoff/hn_bank.toml`` failed routing (15,456
M2 minimum-area and 6,051 corner-spacing markers), DRC and LVS (6 M2 wires
missing from the GDS). The final stage had saved the database after
``extract_parasitics``, which drops the router's patches. It also failed the
netlist checks: the scan-enable buffers that the scan stage inserts were
named like their nets, and Yosys refused the netlist (``Cannot add cell
scan_enable_0_04193``). The final stage now saves the database and DEF before
extraction and renames the 270 nets, and the scan stage names its nets apart.
The structure check then listed the reserved response and request bits, now
under ``[[allow]]`` with their reason. Gate simulation fails on the top's RTL
assertions, which fire from the random start before the synchronised reset
arrives. A guard by a next-cycle implication fixed the hold-copy assertion in
simulation, but synthesis (``read_slang``) refused it, so it was taken back;
the assertions need a qualifier from the raw reset.

.. code-block:: text

   OPEN  slack        37 of 54 items passed
         fail setup/func/SS: -0.27621 ns, t_hit[1]_reg/QN to u_rsp.head[73]_reg/D; 449 of 10551 endpoints miss
         fail hold/func/FF: -0.13259 ns, e_sharers[10]_reg/QN to g_entry[1].u_entry.waiters[11]_reg/SI
   OPEN  clocks       port_skew/func/SS/clk: 0.10248 ns (at most 0.05555); slew/func/TT: 498.27 ps (at most 60)
   PASS  ir           drop/VDD 0.56057 % (at most 0.6)
   SIGNOFF OPEN hn_bank (not signed off): 23 passed; open: gatesim, slack, clocks, electrical

==============================  ===============  ===============
Check                           first run        after the fixes
==============================  ===============  ===============
routing, DRC, LVS               fail             pass
equiv, rtl, crossings           error            pass
power, IR                       error            pass (23.2 mW)
structure                       error            pass
verdict                         FAIL (13 pass)   OPEN (23 pass)
==============================  ===============  ===============

The bank's databases were built stage by stage across several runs of the
session, with stage keys renewed by hand where only later stages' scripts
had changed. A clean ``make gds`` of the committed files has not yet run end
to end.

Top
---

The spine was widened from 40 to 80 um after the first congestion map (see
``top_spine``), and the placement density lowered to 0.40 with
routability-driven placement. After the tree, setup repair ran over 30
minutes on clock-gate enable checks (``g_port[10].u_buffer.u_tail_gate``,
-220 ps) without progress, so the top repairs hold only after the tree (7,967
hold buffers, hold +0.4 ps, WNS -265 ps), and global routing stops after ten
rounds of rip-up, each over two minutes. The router still had overflow after
those ten rounds and began new ones after taking the non-default rule off the
clock trunk nets (GRT-0273); it was stopped in its fourth set of ten, after
about 95 minutes, with no routed database saved. The top therefore has no
detailed route, GDS or sign-off run yet.

Not checked
-----------

The bank's clock-tree budget (200 ps) and the top's trunk design are not
met; the top's views are from the bank's clock-tree database, not the routed
one.
