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

Top
---

The spine was widened from 40 to 80 um after the first congestion map (see
``top_spine``), and the placement density lowered to 0.40 with
routability-driven placement. After the tree, setup repair ran over 30
minutes on clock-gate enable checks (``g_port[10].u_buffer.u_tail_gate``,
-220 ps) without progress, so the top repairs hold only after the tree (7,967
hold buffers, hold +0.4 ps, WNS -265 ps), and global routing stops after ten
rounds of rip-up, each over two minutes.

Not checked
-----------

The bank's clock-tree budget (200 ps) and the top's trunk design are not
met; the top's views are from the bank's clock-tree database, not the routed
one.
