Crossbar: the grant registered before the bank
===============================================

The top's sign-off in ``func`` and ``fold`` at SS (run ``top_fold_copies``,
third run) left 785 failing setup endpoints, and 552 of them run from a port
buffer's head register through a bank's round robin, the grant's fanout to
the 16-to-1 multiplexer and the spine into the bank's ``req_data`` pins:

.. code-block:: text

   Startpoint: g_port[6].u_buffer.head_target[1]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[1].u_bank (rising edge-triggered flip-flop clocked by clk)
        0.5448 ^ g_port[6].u_buffer.head_target[1]_reg/CLK (SDFHx2_ASAP7_75t_SL)
        0.7078 v place20019/Y (BUFx2_ASAP7_75t_SL)
        1.1508 ^ _34944_/Y (AOI21x1_ASAP7_75t_L)
    39  1.2706 ^ wire35863/Y (BUFx16f_ASAP7_75t_R)
        1.4988 v _35399_/Y (INVx1_ASAP7_75t_L)
        1.6806 v g_bank[1].u_bank/req_data[38] (hn_bank)
        1.4274 ^ g_bank[1].u_bank/clk (hn_bank)
        0.0781    1.4980   library setup time
       -0.1826   slack (VIOLATED)

Cause
-----

The round robin takes 0.44 ns from the head's buffer to the grant, its fanout
0.12 ns, the multiplexer 0.23 ns and the wire to the pin 0.18 ns. The heads,
the arbiter and the multiplexer are spread along up to 570 um of spine, and
the arbiter, the multiplexer and the wire do not fit in one cycle together.

Fix
---

The grant now ends in the arbiter's registers, ``taken`` and a registered
``req_valid``. In the next cycle the bank is driven from registers only:
``req_valid`` from its register and ``req_data`` from the heads through the
multiplexer, selected by ``taken``. The heads are still present in that
cycle, because the buffers pop from ``taken`` at its end, as before. The bank
takes each request one edge later.

Each bank therefore offers its slot one edge earlier. ``req_ready`` and
``rd_ok`` are decided two edges before X, so the bank counts the requests
that hold no resource yet: the one in T, its own replay about to enter
(``replay_enter``, one edge after ``replay_go``, so that a replay enters X on
the edges of granted requests), and the slot that it offered in the cycle
before. That slot is counted as taken whether or not the top used it, and as
a READ when ``rd_ok`` offered it. A first version selected between the two
outcomes by ``req_valid`` at the pin, and synthesis put three gates between
the pin and ``rd_ok`` (58.6 ps of slack against the pin's 900 ps budget,
unplaced, where the pin to ``x_valid`` has 137 ps). Counting the offered slot
leaves one gate behind the pin (136.6 ps), and every run takes the same
number of cycles as with the pin counted. A READ in T whose set has every
way pinned withholds the next slot, since it may park after that slot was
offered, which keeps the replay queue at two. The park condition of E no
longer stops a slot, since the slot it could stop was offered an edge
earlier.

The power controller's 4-cycle hold before it looks at ``idle`` still
covers a request granted at the edge at which the hold begins: it enters X
one edge later and clears ``idle`` at the second edge. The barrier tracker
is unchanged. A STORE granted at edge k clears ``drained`` at edge k+2,
which is the first cycle in which the tracker looks at it, with no cycle to
spare.

The specification's pipeline tables, acceptance rules, replay queue depth,
beat 7 bound, ``drained``, ``idle``, crossbar, barrier tracker, fold hold,
update latency, L2 credit loop and crossbar reach are changed to match, and
review row C5 records the change. No port changes.

Checks
------

New assertions, each seen to fail on a planted fault:

================================  =======================================  ============================================
Assertion                         Checks                                   Planted fault, run that fails
================================  =======================================  ============================================
``request_in_offered_slot``       a request only one edge after            the arbiter before the change, ``workload``
(bank)                            ``req_ready``
``read_in_offered_slot`` (bank)   a READ only one edge after ``rd_ok``     the arbiter ignores ``rd_ok``, ``resources``
``request_not_with_replay``       no request beside a replay               slots offered while the replay queue holds
(bank)                                                                     READs, ``directed_reads``
``no_request_in_sweep`` (bank)    no request at the pins or in X to E      the power controller looks at ``idle`` after
                                  when a sweep starts or runs              one cycle of hold, ``fold``
``request_in_granted_slot``       ``req_valid`` and ``taken`` agree        ``req_valid`` registered for READ grants
(arbiter)                                                                  only, ``resources``
================================  =======================================  ============================================

An assertion that no request reaches bank 4 to 7 while isolated or in reset
was written and taken out again, because no planted fault made it fire: the
clamp holds ``req_ready`` at 0 and a bank in reset offers no slot, so every
fault tried ended in a stalled port instead, which the testbench reports.

New testbench cases: ``fold`` sends STOREs to otherwise idle banks two cycles
apart around the edge at which the hold of a FOLD or UNFOLD begins, at three
delays of the command, and ``power`` does the same for the FOLD of a
power-down followed by ISO_SET, SW_OFF_SET and a power-up. In a copy with a
trace of the hold, a STORE is granted at the hold's first edge in two FOLD
and three UNFOLD cases and one power-down. ``directed_reads`` now parks two
READs in a pinned set of every bank, sends a third READ of the set right
behind them, queues three STOREs and a READ of four other cores behind those,
and checks that the STOREs are answered after the last replay's L2 READ.
``barrier_registers`` sends two STOREs without a response back to back ahead
of a BARRIER, from every core to every bank. ``latency`` alternates its gap
between an even and an odd number of cycles, so it sends STOREs in and off
each bank's phase; before, all its STOREs met one phase. The beat 7 bound of
the testbench is 12 edges after beat 6 (11 before).

The pipeline model gained G, the grant register, between the slot and X. It
passes (2,892,956 states, 54 s), its starvation bound is 29 edges (26 before),
and a copy that leaves the request between grant and X out of ``rd_ok``
fails. At its size no third READ can park, so a copy without the park rule
passes too.

Results
-------

Before is commit ``72d6e66``. After is commit ``e4ebe10``, with ``signoff run
signoff/hn_bank.toml --only lock,design,bench,coverage,mutants`` and the same
for ``babax_hn`` (out folders ``build/so/bank`` and ``build/so/top``), which
give SIGNOFF PARTIAL with design, bench, coverage and mutants passed and the
lock not applicable from this work tree.

=================================================  =============  =============
Figure                                             Before         After
=================================================  =============  =============
bench runs passed                                  12 of 12       12 of 12
requests a cycle, update storm (``workload``)      4.000          4.000
requests a cycle, random lines (``random``)        3.20           3.265
update latency, ``latency`` as it was              5              7
update latency, in and off the bank's phase        6              7
update latency in the bank's phase                 5              6
FILL beat 7 after beat 6, ``fill_tail_stream``     7              9
top lines and branches covered                     99.35%, 98.73% 99.35%, 98.96%
bank lines and branches covered                    99.3%, 98.4%   99.34%, 98.78%
top mutants caught, all and control                30 of 30,      30 of 30,
                                                   20 of 20       19 of 20
bank mutants caught, all and control               29 of 30,      29 of 30,
                                                   17 of 20       17 of 20
=================================================  =============  =============

The bank's survivors are the four it had before, renumbered: the L2 request
register's clock gate opened (6), the response queue's second entry (96,
103) and ``sweep_busy`` left out of the slot condition (104), which the top
cannot see because it holds every grant while a sweep runs. The top's first
run after the change left two new control survivors. Mutant 103 of the top
inverts a bit of the drain count when a STORE enters the pipeline in the
cycle in which the same core's previous STORE is decided without a response.
``barrier_registers`` now sends two such STOREs back to back ahead of a
BARRIER, in every bank, and fails on that mutant (BARRIER of core 8
acknowledged before its STORE's response). Mutant 107 applies the park rule
of T to replays instead of new READs. ``directed_reads`` now sends a third
READ into the pinned set of every bank and still passes with it, because
with six PFT entries two parked READs and the four pinning fills take every
entry, and ``rd_ok`` stops the third READ before the rule matters. That
mutant cannot be caught at this entry count. The top's final run leaves it as
its only survivor, and proves one mutant in each draw equivalent, as before.

The latency run counted from the transfer edge to the edge at which its
monitor sees the response, which is one edge after the edge that loads the
response register. The specification (section Update latency) and the
requirement count to the edge at which the update leaves on the bus, that
is the loading edge, so the run printed one cycle more than the
specification said it did: its 6 before this change was 5 by the
specification's count. The monitor's count now takes that edge off, and the
table above gives every latency by the corrected count. An uncontended
STORE that reaches its bank off the bank's phase now takes 7 cycles, the
limit, and 6 in phase. By the monitor's own count those are 8 and 7, and the
first run after the change printed 8 before the count was corrected
(``bash scripts/bench_run.sh latency`` prints 7 now).

The synthesis-level estimate times the top's netlist from ``make synth
LEVEL=babax_hn`` with OpenSTA at SS in ``func`` (the kit's SS libraries, the
bank's SS view of an earlier bank layout, ``constraints/babax_hn/func.sdc``),
with ideal clocks and no wires, and reports the worst path between the named
groups of registers and pins. The bank's netlist from ``make synth`` is timed
the same way with its own constraints. The netlists are not buffered, so
large fanouts are slow, but both sides are timed alike.

==================================================  ===========  ===========
Worst slack                                         Before       After
==================================================  ===========  ===========
head register to a bank's request pins              -91.4 ps     +736.0 ps
any register to a bank's request pins               -609.3 ps    +481.4 ps
head register to the grant registers                +162.2 ps    +375.3 ps
head register to an arbiter's pointer               +21.3 ps     +296.0 ps
top cells, flip-flops                               31,329,      31,327,
                                                    6,888        6,896
top area at synthesis                               4,450.8 um2  4,442.0 um2
bank pin ``req_valid`` to a register                +137.1 ps    +136.6 ps
bank cells, flip-flops                              22,606,      22,574,
                                                    5,149        5,152
==================================================  ===========  ===========

Before, the worst path into the bank's pins ran from the isolation register
of bank 5's clamps through its ``req_ready`` into the arbiter and the
multiplexer. After, it starts at ``taken``, whose 82 loads are unbuffered.
The estimate cannot show the spine's wire, about 0.18 ns and its repeaters on
the routed top, which is now split between two cycles, nor placement, the
clock tree or the top's repair. It says that the arbiter and the multiplexer
no longer share a cycle, not that the top closes.

The four-state reset check passes (XRESET PASS for the bank, the top and both
resets together), and ``fill_tail_stream`` passes. ``signoff run
signoff/hn_bank.toml --only gatesim`` passes all 12 runs on the bank's
synthesized netlist from three random starts and from all ones, and fails
only for want of the bank's final layout.

Not run
-------

- The layout of either level, so no sign-off timing of the new RTL. The bank
  changed, so its views and the top must be rebuilt.
- Gate simulation on the final netlists, and the top's gate simulation
  altogether, which needs the bank's views and the top's layout.
- The scan shift, power-off and layout scripts, which need the layouts.
- ``make signoff``.
