Top assertions guarded by the raw reset
=======================================

The RTL was frozen at ``0645199`` with the bank's gate simulation still open.
That check runs the bench with the top's RTL around the bank's netlist, on the
synthesized and on the final bank netlist, from three random starts and from
all ones. All 24 items failed at the first clock edge (1 ns), on assertions of
the top:

.. code-block:: text

   synth/seed1  [1000] %Error: hn_top_port_buffer.sv:138: Assertion failed in babax_hn_tb.dut.g_port[0].u_buffer.no_pop_when_empty: 'assert' failed.
   final/seed1  [1000] %Error: babax_hn.sv:447: Assertion failed in babax_hn_tb.dut.g_port[7].one_grant_per_head: 'assert' failed.
   final/seed2  [1000] %Error: hn_top_port_buffer.sv:138: Assertion failed in babax_hn_tb.dut.g_port[8].u_buffer.no_pop_when_empty: 'assert' failed.

The check cannot pass without a change to the assertions, so the change was
made after the freeze. It is limited to the ``disable iff`` terms of the top's
assertions and the wiring that feeds them.

Cause
-----

Every assertion was disabled by its module's synchronized reset alone. The
``clk`` reset synchronizer starts random like every other register, so
``core_rst_n`` can read 1 at the first two edges while the ``rst_n`` pin is
already low, and the checks then judge random queue and grant state. The
hold-copy assertion in ``hn_top_power`` has the same form. A guard register
cannot help because it starts random as well, and the next-cycle implication
tried earlier on the hold-copy assertion is refused by ``read_slang``.

Fix
---

The top's assertions are now also disabled while the ``rst_n`` pin is low.
``babax_hn`` reads the pin directly. ``hn_top_port_buffer``,
``hn_top_arbiter`` and ``hn_top_power`` take a new input ``rst_in_n``, which is
wired to the pin and read only in their ``disable iff`` terms.

========================  =========================  =========================
Module                    Assertions                 Disabled while low
========================  =========================  =========================
``babax_hn``              ``one_grant_per_head``     ``core_rst_n``, ``rst_n``
``hn_top_port_buffer``    ``no_push_when_full``,     ``rst_n``, ``rst_in_n``
                          ``no_pop_when_empty``
``hn_top_arbiter``        ``valid_only_when_ready``  ``rst_n``, ``rst_in_n``
``hn_top_power``          ``hold_copies_agree``      ``rst_n``, ``rst_in_n``
========================  =========================  =========================

The bench holds ``rst_n`` low from time 0, so no assertion is judged before the
pin is released, and the synchronized reset stays low for two more edges after
that. Out of reset the assertions are as strict as before. When a reset comes
later, they stop up to two cycles before the synchronized reset arrives.

The bank's eleven assertions keep the bank's own reset, and ``hn_bank`` keeps
its ports. A raw reset input on the bank would change its LEF, its Liberty
views, its GDS and the top's netlist, all of which are already built. In the
bank's gate simulation these assertions are absent, since the bank is a
netlist there. In the top's gate simulation the bank is RTL under the top's
synchronizer netlist, and there they fire from the all-ones start:

.. code-block:: text

   synth/ones  [1000] %Error: hn_bank.sv:958: Assertion failed in babax_hn_tb.dut.u_g_bank[0].u_bank.read_write_apart: 'assert' failed.

On the top's synthesized netlist this happens in all 12 tests, while the three
random starts pass. It stays open for the top. It can be closed by simulating
the bank's netlist inside the top, or by a raw reset port at the bank's next
release.

Results
-------

Tests that passed out of 12 in the bank's gate simulation:

==============  ======  ======  ======
Bank netlist    Start   Before  After
==============  ======  ======  ======
synthesized     seed1   0       12
synthesized     seed2   12      12
synthesized     seed3   12      12
synthesized     ones    12      12
final           seed1   0       12
final           seed2   0       12
final           seed3   12      12
final           ones    12      12
==============  ======  ======  ======

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 199 s
           fail pending/*: nothing fails under the pending row hn_bank:gatesim: remove the row

The one item left is the open row for this failure, which has to be removed.
Both levels lint clean with ``verilator --lint-only -Wall``. The top's lock,
design and bench checks pass (2, 14 and 16 items), and the four-state reset
check ends ``XRESET PASS`` for the bank, the top and both resets together.

Synthesis
---------

The bank's netlist cannot change, since none of the files it reads has
changed. The top's netlist is not bit-identical, although every flip-flop,
clock gate, clamp cell and bank instance keeps its name:

=====================  ============  ============
Figure                 Before        After
=====================  ============  ============
Cells                  31,163        31,124
Area                   4,410.5 µm²   4,402.1 µm²
Sequential area        1,967.7 µm²   1,967.7 µm²
Flip-flops             6,748         6,748
=====================  ============  ============

Assertions are elaborated before ``chformal -remove``. The logic of their
``disable iff`` terms and the new port wires stay in the design until after
flattening, and removing them there changes the order in which the later
passes and ABC see the logic. An added comment line keeps the netlist
identical, but the new ports alone (31,210 cells) or the extra term in
``one_grant_per_head`` alone (31,115 cells) each change it, so no guard that
reaches the RTL keeps the top's netlist bit-identical. The two netlists were
compared in Yosys (``equiv_make``, ``equiv_simple``) with the flip-flops
matched by name and the banks as black boxes, and all 38,577 compare points
were proven equal. The top's synthesis is keyed on the hash of its RTL files,
so its flow runs again from synthesis in any case.

Bank assertions
---------------

The top's gate simulation of run ``top_fold_copies`` (the top's final netlist
with the bank's RTL inside) failed 12 of its 24 runs at the first clock edge,
from the all-ones start and from random starts:

.. code-block:: text

   [1000] %Error: hn_bank.sv:970: Assertion failed in babax_hn_tb.dut.u_g_bank[0].u_bank.read_write_apart: 'assert' failed.
   [1000] %Error: hn_bank_l2.sv:115: Assertion failed in babax_hn_tb.dut.u_g_bank[2].u_bank.u_l2.one_beat_per_entry: 'assert' failed.

Cause: the bank's eleven assertions were disabled by the bank's reset stage
``reset_n`` alone. In this simulation the top's reset synchronizer is a kit
cell model, which takes the asynchronous set at time 0, so the bank's
``rst_n`` pin is low from time 0. The bank's reset stage is RTL, and Verilator
does not act on the pin's fall at time 0; the stage clears at the first edge,
and the assertions sample it at that edge while it still holds its start
value.

Fix: each bank assertion is also disabled while the bank's ``rst_n`` pin is
low, the same form as the top's. ``hn_bank`` reads its pin directly;
``hn_bank_l2``, ``hn_bank_drain``, ``hn_bank_rsp`` and ``hn_bank_sweep`` take
a new input ``rst_in_n``, wired to the pin and read only in their
``disable iff`` terms. The bank's ports do not change.

Checks run on this RTL: ``signoff run signoff/babax_hn.toml --only gatesim``
over the top's layout of run ``top_fold_copies`` passed all 24 runs (synthesized
and final netlist, three random starts and all ones, three tests each);
``--only lock,design,bench`` of the bank (2, 14, 15 items) and
``--only design,bench`` of the top (14, 16 items) pass. The bank's flow is
keyed on its RTL files, so the bank is built again from synthesis.
