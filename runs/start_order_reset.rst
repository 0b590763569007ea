FILL start order and the register port across a core reset
===========================================================

Two faults of the RTL were mended at commit ``a4b9825`` (and ``ed45a78`` for
the register port's core-reset synchronizer), each with a directed test that
fails on the RTL before the mend (``fc7b74d``) and passes on the mended RTL.
Both levels are laid out anew from the mended RTL with the flow of this
commit; the top's layout runs at 12 threads from this change on.

FILL start order
----------------

The bank's fill engine chose an entry in the first cycle in which any entry
was ready and kept it until its beat 7 left. When that entry's beat 0 was held
by the block check (a STORE of its line in the pipeline) or by the queue, an
entry that became ready later was never considered, and the round robin
counted from the entry chosen rather than the entry started. The choice is now
made again in every cycle among the ready entries until beat 0 leaves,
counted from a register of the entry started last, and the line and the block
check follow the choice. The block check and the starvation guard act on the
entry that finally starts, since both read the registered choice of the cycle
in which beat 0 leaves.

The test ``fill_choice`` (run ``resources``) sends a lone FILL through entry 0
of bank 0, then READs of lines P, B and A into entries 0, 1 and 2, with A's
beats in four cycles before B's and STOREs to A in every acceptance slot. On
``fc7b74d``:

.. code-block:: text

   ERROR [resources] cycle 4985 (5543320): fill choice: bank 0 started entry 2 (line A, held by
   STOREs) at cycle 4967 and entry 1 (line B, ready since cycle 4956) only at cycle 4985; after
   entry 0, entry 1 should start first

On the mended RTL B's beat 0 leaves 5 cycles after its last beat reaches the
pins, between UPDATEs of A, and A starts 26 cycles after B.

Register port across a core reset
---------------------------------

A core reset cleared the ``clk`` side of the register port's handshake (the
request synchronizer, the edge register and the acknowledge level), so an
acknowledge already raised was cut short and the access was made again after
the reset. The repeated access reloaded ``read_hold`` while ``reg_clk`` could
be loading ``reg_rdata`` from it, and a write made before the reset took effect
after it. The handshake is now reset by the register port's reset alone, as
its pin arrives through the ``clk`` side's own synchronizer, and the access
takes the core reset through a two-stage synchronizer, so that the access,
the edge register and the acknowledge level see the same value in a cycle
(the reset asserts at any phase of ``clk``). A transfer whose access was made
before the reset reached the port is acknowledged once with the data it read,
and the reset clears what it wrote; any other is made after the reset.

The ``resets`` run now judges each transfer across a core reset by its access
edge, and sweeps 168 reads and writes of THRESHOLD with the reset 0.2 to
11.3 ns after the access, 8 to 20 cycles long, at three phases of ``clk``
against ``reg_clk``. On ``fc7b74d`` it ends with 10 errors, the first and the
last:

.. code-block:: text

   ERROR [resets] cycle 7084 (7883700): register write of 00000005 met rst_n in clk cycle 30,
   5.8 ns after its access: THRESHOLD reads 00000005 afterwards, expected 00000000
   ERROR [resets] cycle 43895 (48983700): register reset sweep: of 168 transfers made before a
   core reset, 61 reads returned other than the value before it, 84 writes survived it and 0
   were not acknowledged once

Function checks on the mended RTL
---------------------------------

=================  ==================================  ==================================
Check              Bank (``signoff run``)              Top (``signoff run``)
=================  ==================================  ==================================
bench              12 runs pass                        12 runs pass
coverage           99.34% of lines, 98.78% of          99.34% of lines, 98.94% of
                   branches                            branches
mutants            29 of 30, 17 of 20 in control       30 of 30, 19 of 20 in control
four-state reset   XRESET PASS (``scripts/xcheck_reset.sh``, both levels and both resets)
=================  ======================================================================

The resets run went from 11,215 to 45,339 cycles; the whole bench simulates
in about 13 to 16 s.

Weaknesses
----------

- When the choice moves from an entry whose beat 0 is held to a free one, the
  starvation guard's count runs on, so the guard can withhold acceptance for
  a few cycles for an entry that is not blocked. It costs cycles only.
- The sweep places the access edge from the port's timing (the request's
  ``reg_clk`` edge and three ``clk`` edges) rather than observing it, and
  checks that placement itself; resets that start before the access are
  covered only by the three cases of the rewritten part.

Bank layout (``bank_start_order``)
----------------------------------

``make gds LEVEL=hn_bank`` at 5 threads rebuilt the bank from synthesis with
the mended RTL (commit ``a4b9825``; the bank's inputs are the same at every
later commit of this record), and ``signoff run --record signoff/hn_bank.toml``
ran on the result:

.. code-block:: text

   SIGNOFF PASS hn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==================  ========================
Figure                     ``bank_signoff``    ``bank_start_order``
=========================  ==================  ========================
cells at synthesis         22,574              22,606
setup at SS, ps            +0.5                +5.3
hold at FF, ps             +4.1                +2.7
hold at SS, ps             +17.6               +13.3
clock arrival at SS, ps    239.9               229.7
clock skew, ps             35.1                29.5
port-register skew, ps     21.3                15.7
IR drop                    0.24%               0.29%
power at TT, mW            23.2                23.2
=========================  ==================  ========================

The flow's own stage figures (setup and hold WNS at SS on the flow's
parasitics): 3_place +1.9 / -2.7 ps, 4_cts -10.0 / +4.9 ps, 5_1_grt -5.1 /
-5.7 ps with no overflow, detailed route 0 violations in 45.7 minutes; the ECO
stage found -9.5 ps setup at SS and -4.0 ps hold at FF on the extracted routed
database and ended at +10.1 ps and +3.5 ps (62 hold buffers, 299 cells new or
resized), routed again in detail to 0 violations; the whole stage took
3,381 s. Scan shift through the 4 chains and the exceptions list (4
constants, no path exception, none unproven) pass on the final netlist.

Top layout (``top_start_order``)
--------------------------------

``make top_views LEVEL=babax_hn`` wrote the bank's views from
``bank_start_order``'s final database (one corner a session), and
``make gds LEVEL=babax_hn`` started from synthesis at 12 threads with the flow
of commit ``f327d36``. Its first call was stopped in detailed routing, at one
violation left after the 13th iteration, by the end of a session, before the
stage saved its database. A second call of the same target, from the saved
``5_1_grt`` database, ran detailed routing to its end and then the ECO stage's
round, and was stopped in the stage's reroute by the end of that session. A
third call, from the saved ``5_2_route`` database, ran the ECO stage, the net
ECO stage, the threshold-voltage stage, the final stage and GDS.

=====================  ==============  ==============  ===============
Stage (flow, SS)       setup WNS, ps   setup TNS, ps   hold WNS, ps
=====================  ==============  ==============  ===============
1_synth                30,634 cells
3_place                +33.7           0.0             -3.0
4_cts                  +59.5           0.0             -0.9
5_1_grt, first route   -23.8           -73.2           -36.3
5_1_grt, second route  -31.6           -61.4           -9.5
5_1_grt                -56.5           -90.0           -9.3
5_3_eco (routed)       -72.1           -1,875.8        -6.8
5_5_vt, before (func)  -18.6           -30.2           -4.7 (FF)
5_5_vt (func)          -11.8           -19.6           -4.7 (FF)
6_final                +3.0            0.0             -15.5
=====================  ==============  ==============  ===============

Global route ended with no overflow (2,796,910 um). The design repair on the
first route took 2,031 s and on the second 960 s. The worst endpoint at
5_1_grt runs from ``g_port[8].u_buffer.head_data[49]_reg`` through about
750 ps of buffered spine wire into ``g_bank[3].u_bank/req_data[49]``, which the
ECO stage repairs on the extracted wires. Detailed routing went from 44,425
violations after the first iteration to 1 after the 13th, in about 104
minutes at 12 threads (first call).

Second call of detailed routing (same inputs, 12 threads): 1 violation after
the 12th iteration (about 66 minutes), then the same single violation through
the 64th iteration, the last that the stage allows; the 49th iteration alone
took about three hours, with three threads busy. The stage ended after
4 h 31 min with one violation: metal spacing on M3 between net ``_14333_`` and
``VDD`` at (272.625, 141.193) to (272.628, 141.227) um, and no antenna
violation. The ECO stage routes every wire again in detail after its round,
so this violation did not reach the final database.

The ECO stage's round on the extracted routed database (12 threads, the same
figures in the second and third calls):

=====================  ==============  ==============  ===============
ECO round (SS; FF)     setup WNS, ps   setup TNS, ps   hold WNS, ps
=====================  ==============  ==============  ===============
before                 -102.5; +110.7  -477.4          -19.6; -17.0
repaired               +10.7; +139.3   0.0             +12.0; +12.0
=====================  ==============  ==============  ===============

Before the round the worst setup endpoints were the register port's
``read_hold`` registers (-33.3 ps at ``read_hold[14]``, eight below zero, on
the path-delay group) and, in ``clk``, bank 3's ``req_data[49]`` pin at
-102.5 ps and bank 6's at -59.7 ps, the spine paths of ``5_1_grt``. The round's design
repair on the extracted wires took the slew violations from 155 to 26 (16 s),
made 4 shared trunk stages SLVT, gave 2 far clock loads a buffer of their own,
put one delay stage on 9 top register paths of the trunk and 60 delay stages
ahead of 60 clock drivers of 867 registers (mean arrival 483.0 ps at SS), and
left 1,985 cells new or resized and 3,842 nets with new guides (68,705 cells
before, 70,599 after).

Third call (12 threads): the whole global route after the round took 660 s,
detailed routing 70.5 minutes to 0 violations and no antenna violation; the
ECO stage took 5,566 s. On the net ECO stage's extraction the routed database
read -72.1 ps of setup at SS (TNS -1,875.8 ps) and -6.8 ps of hold, with
261 pins over the slew limit. The net ECO stage (hold repair and clock-buffer
moves only, as at ``top_nets``) moved two far-sink clock buffers beside their
loads, changed 41 cells, routed 84 nets again to 0 violations, 1,469 s. The
threshold-voltage stage swapped flavours by each mode (func: 185 cells a step
faster, 13 a step slower, 4 clock drivers), took back 5 swaps that would have
moved registers out of the clock range or made setup worse, and ended with
-11.8 ps of setup in func (2 endpoints, ``creq15_data[77]`` into port 15's
head) and -4.7 ps of hold at FF, 897 s. The final stage's report reads +3.0 ps
and -15.5 ps with both corners in one session.

Top sign-off (``top_start_order``)
----------------------------------

``signoff run --record signoff/babax_hn.toml`` ran whole on the final layout,
all three modes, with ``bank_start_order``'s views and GDS (2,767 s):

.. code-block:: text

   SIGNOFF FAIL babax_hn (not signed off): 25 passed; failed: routing, slack, clocks; open: electrical

Routing and clocks failed only on their pending rows, under which nothing
fails any more: routing has 0 violations, 0 opens and 0 shorts; the port
registers' clock arrivals lie within 34.0 ps of their mean at SS (limit
55.5 ps) and the clock-pin slew within 55.1 ps at TT (limit 60 ps). Both rows
were removed. Slack failed on setup -11.0 ps at SS in func and fold (2 of
15,082 endpoints: ``creq15_data[77]`` into port 15's ``head_valid`` and
``tail_valid``; every cell on the path is SLVT, and a wire buffer of 124.5 ps
and an OR3x1 of 127.4 ps carry the input's long wires) and hold -4.0 ps at FF
in every mode (3 endpoints: ``l2_2_fill_data[33]`` into link 2's
``low_fill_data[33]``, clocked 62.7 ps after the register that sets the
input's budget; port 12's ``granted_last`` into link 1's
``high_fill_data[63]``; port 10's head into port 12's ``tail_valid``); these
went onto a pending row of their own. Electrical stays open on its row: 79
pins over the 320 ps slew limit at SS (worst 668.5 ps at
``l2_6_req_data[32]_reg/D``), 66 at TT, 59 at FF.

Other figures of the run: DRC pass (342 of 1,708 windows), LVS pass, IR drop
``VDD_SW`` 1.56%, ``VDD`` 1.41%, ``VSS`` 1.24% (limit 1.8%), power 198.5 mW at
TT on the workload (each bank at its own run's 23.22 mW), 30,634 cells at
synthesis, 2,685,864 um of wire, 18 exceptions over 7,506 endpoints.

A second whole run on the same layout, with the pending rows changed as
above (``signoff run signoff/babax_hn.toml`` in a folder of its own, without
``--record``; its record check compared its figures with the first run's,
19 of 19 equal; 2,570 s):

.. code-block:: text

   SIGNOFF OPEN babax_hn (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Own checks on ``top_start_order``
---------------------------------

Each ran alone on the final layouts of ``top_start_order`` and
``bank_start_order``:

=======================  ==============================================================
Check                    Result
=======================  ==============================================================
scan shift               SCAN SHIFT PASS, 41 chains, 14 power checks
power-off simulation     XPOWER PASS (832 s)
UPF                      UPF CHECK PASS
exceptions               18 (8 path exceptions, 10 constants), 7,506 excepted
                         endpoints, none unproven
layout targets           PASS, 11 checks; SLVT 9.4% at the top, 2.4% in the bank,
                         4.0% over the home
flat timing              FAIL: setup -38.2 ps at SS in func and fold (29 endpoints:
                         port 0's head registers into the request registers of banks
                         6 and 7, an RVT register and RVT wire buffers; the core reset
                         synchronizer into bank 7's entry resets, -26.2 ps), shift met;
                         hold -3.8 ps at FF (2 endpoints, top paths)
flat clock tree          PASS: ``clk`` 392.7 to 537.1 ps at SS, skew 76.0 ps;
                         ``reg_clk`` 116.5 to 142.8 ps
bank clock cells         PASS: 16 within 350 ps (297.5 to 303.7 ps at SS)
IR by region             IR REGIONS PASS: ``VDD_SW`` banks 1.49 to 1.56%, ``VDD`` banks
                         1.32 to 1.41%, ``VSS`` banks 1.14 to 1.24%
hand-off views           CHECK VIEWS PASS
=======================  ==============================================================

``make power-faults`` on the same final netlists: each of the 9 planted
faults failed the UPF check or the power-off simulation, as it must.
