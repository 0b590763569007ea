Port buffers: head flags from the head's registers
===================================================

With the crossbar registered (``crossbar_retime``), a trial layout of the top
fails setup at SS by 83.5 ps after the clock tree (its ``4_cts`` report), and
its 20 worst paths all run from a core request input into a port buffer's
head flags:

.. code-block:: text

   Startpoint: creq8_data[76] (input port clocked by clk)
   Endpoint: g_port[8].u_buffer.head_target[2]_reg
                        546.1  546.1   clock network delay (propagated)
                        610.0 1156.1 ^ input external delay
       1   19.7  159.0   81.5 1237.7 ^ creq8_data[76] (in)
       3   21.5   19.1   26.8 1389.2 v place14098/Y (BUFx12f_ASAP7_75t_SL)
       1   18.5   36.9   26.3 1531.9 ^ place13144/Y (BUFx6f_ASAP7_75t_SL)
                 13.6    0.1 1565.3 ^ g_port[8].u_buffer.head_target[2]_reg/D (SDFHx1_ASAP7_75t_L)
                        426.5 1537.5   clock network delay (propagated)
                              -83.5   slack (VIOLATED)

   creq1_data[78] -> g_port[1].u_buffer.head_target[4]_reg   -61.9 ps
   creq8_data[76] -> g_port[8].u_buffer.head_read_reg        -52.8 ps

The trial layout has no record of its own. The sign-off of the layout before
it (``top_fold_copies``, ``func`` at SS) had the same paths. Its worst setup
path overall ran from ``creq0_data[78]`` into ``creq0_ready_reg`` at
-193.5 ps, the next from ``creq0_data[78]`` into
``g_port[0].u_buffer.head_target[2]_reg`` at -174.5 ps, and 139 endpoints
among ``creqN_ready``, ``head_target`` and ``head_read`` failed there.

Cause
-----

A request arrives 610 ps after the mean clock arrival, its pins are on the
north and south edges, and about 100 um of wire lies between them and the
buffers in the spine. The buffer then decoded the opcode (``legal``), formed
``push``, chose the target vector for both outcomes of the pop (the head
staying or the tail or input moving up) with ``fold``, and selected one with
``pop`` into ``head_target``, ``head_read`` and the barrier flag. ``in_ready``
took ``push`` through ``tail_valid_next``, so the opcode decode also lay in
front of ``creqN_ready``. At synthesis this was about 320 ps of gates behind
the input delay, and the tree clocks the head flag registers early (426.5 ps
here against 546.1 ps at the mean).

Fix
---

``head_target``, ``head_read`` and ``head_barrier`` are now decoded in every
cycle from ``head_valid``, the opcode and bank bits of ``head_data`` and the
buffer's ``fold`` copy, and are no longer registers (160 flip-flops fewer).
Their users, the arbiters and the barrier trackers, see a register-to-register
path that is a few gates longer. ``in_ready`` is computed from ``accept``
instead of ``push``, so it counts a transferred request as an entry whether
the filter keeps it or drops it. Only ``in_valid`` of the request inputs
reaches ``creqN_ready`` now, and the opcode decode ends on ``head_valid``,
``tail_valid`` and ``reserved_error``.

The cost is one cycle of ``creqN_ready``. A reserved opcode transferred while
the head is full and is not popped leaves ``creqN_ready`` at 0 for the next
cycle, although the tail is empty. The interface manual had promised that
``creqN_ready`` is 1 whenever the buffer has room, and now states this
exception. No requirement says more of the ready than that the port is
valid/ready. Legal requests see no change.

The vectors of the waiting requests now follow the buffer's ``fold`` copy at
once, at the first edge after the flip rather than the second. The grant hold
of two cycles is unchanged, so ``port_fold_held`` still holds and the hold
has a cycle to spare on the buffer side. The clock-gate enables still come
from ``head_valid``, ``tail_valid`` and ``pop``, the buffer's assertions
``no_push_when_full`` and ``no_pop_when_empty`` stay, and ``reserved_error``
is still registered from ``accept`` and ``legal``.

Tests
-----

``barrier_registers`` now sends a STORE, a BARRIER and a reserved opcode from
core 6 back to back. The reserved opcode is transferred at the edge after the
BARRIER reaches the head, where the BARRIER cannot leave, and the case checks
that ``creq6_ready`` is 0 in the next cycle and 1 in the one after. The RTL
before the change fails the first check, since its ready stays 1. A copy that
also holds ready low on ``reserved_error`` fails the second.

Results
-------

Before is commit ``94787c7``. After is commit ``7f9f820`` for the RTL and
``8d551ad`` for the new case. ``signoff run signoff/babax_hn.toml -j 3 --only
lock,design,bench,coverage,mutants`` gives SIGNOFF PARTIAL on both, with the
same figures and the same mutant verdicts (out folders ``build/so/top`` and
``build/so/top2``). The second run:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 671 s
           note: survivor 106 (control): rtl/hn_bank.sv:943: '!r_replay' inverted, in the logic of g_bank[2].u_bank.may_park
   figures: bench_cycles=2486 bench_requests_per_cycle=4 bench_random_requests_per_cycle=3.265 bench_max_update_latency_cycles=7

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
bench runs passed                      12 of 12         12 of 12
requests a cycle, ``workload``         4.000            4.000
requests a cycle, ``random``           3.265            3.265
update latency, ``latency``            7                7
FILL beat 7 after beat 6,              9                9
``fill_tail_stream``
top lines and branches covered         99.35%, 98.96%   99.34%, 98.94%
top mutants caught, all and control    30 of 30,        30 of 30,
                                       19 of 20         19 of 20
=====================================  ===============  ===============

The lines and branches left uncovered are the same six and four in the bank
and the power controller as before. The buffer lost lines and branches that
were covered, hence the small drop. Three mutants of the draw fall in the
buffer and are caught by ``workload``. The draw no longer holds a mutant of
``in_ready`` (it had one before), so two faults were planted by hand in
copies of commit ``7f9f820``. With ``accept`` left out of ``in_ready``,
``workload`` fails on ``no_push_when_full``. With ``fold`` ignored in the
head's target vector, ``fold`` fails with STOREs left unanswered. The
survivor is the bank's park rule of ``crossbar_retime``, now numbered 106,
and one mutant in each draw is proved equivalent, as before. The lock is not
applicable from this work tree.

The four-state reset check (``scripts/xcheck_reset.sh``) passes for the bank,
the top and both resets together (XRESET PASS). ``bash scripts/bench_run.sh
latency`` prints an update latency of 7, and ``bash scripts/bench_run.sh
fill_tail_stream`` passes with beat 7 at most 9 cycles after beat 6.

The synthesis-level estimate times the top's netlist from ``make synth
LEVEL=babax_hn`` with OpenSTA at SS in ``func`` as ``crossbar_retime`` did:
the kit's SS libraries, the bank's SS view of the crossbar trial's bank
build, ``constraints/babax_hn/func.sdc``, ideal clocks and no wires. The
before netlist was synthesized from a copy of commit ``94787c7``.

==================================================  ===========  ===========
Worst slack                                         Before       After
==================================================  ===========  ===========
request input to any port buffer register           +118.6 ps    +272.5 ps
request input to a head flag register               +118.6 ps    no path
request data to a ``creqN_ready`` register          +249.8 ps    no path
``creqN_valid`` to its ``creqN_ready`` register     +317.4 ps    +379.3 ps
request input to ``head_valid``, ``tail_valid``     +235.7 ps    +272.5 ps
request input to ``reserved_error``                 +330.8 ps    +336.5 ps
request input to the head and tail data             +347.2 ps    +413.9 ps
head to an arbiter's pointer                        +296.0 ps    +266.2 ps
head to the grant registers                         +375.3 ps    +370.4 ps
head to a barrier tracker register                  +729.8 ps    +789.6 ps
head to a bank's request pins                       +724.7 ps    +706.7 ps
top cells, flip-flops                               31,327,      30,562,
                                                    6,896        6,736
top area at synthesis                               4,442.0 um2  4,343.9 um2
==================================================  ===========  ===========

The worst input path now ends on ``head_valid`` through the opcode decode,
six gates (169 ps) behind the input delay, against eleven (321 ps) into
``head_target`` before. The head's decode costs the arbiter's pointer
30 ps. The barrier tracker row compares unlike endpoints, since synthesis
had named the buffer's barrier flag register after the tracker.

The estimate has no wires, no placement and no clock tree, so it
cannot show the 100 um from the pins to the spine, the repeaters on it, or
the early clock of the buffer registers, which took about 120 ps from these
paths on the trial layout. It shows that 152 ps of logic left the worst
input path, not that the top closes.

The estimate also puts the buffers' clock-gate enables at -63.9 ps before and
-47.1 ps after. That path starts at a bank's isolation register, whose 226
loads are unbuffered here, and runs through ``drained`` and the barrier pop
into ``head_open``. The change does not touch it.

Not run
-------

- The top's layout and its sign-off timing with this RTL.
- Gate simulation of the top, which needs the bank's views and the top's
  layout.
- The bench does not compare ``creqN_ready`` with the buffer's room in
  general. Only the case above tests the exception.
