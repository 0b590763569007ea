Bank rebuilt on the current flow
================================

The bank was built again from synthesis to GDS (``make gds LEVEL=hn_bank`` at
8 threads, commit ``72d6e66``, 61 minutes with the ECO stage), because its RTL
changed (the assertions' reset guard, ``rtl_assertion_guard``) and the flow
had changed since its third run (``stacks_third``). The ECO round's setup
margin went from 3 ps to 6 ps, since the full detailed route after the round
had moved repaired paths by up to 3.6 ps (``hn_bank_eco``). Rows
``bank_rebuild`` of ``runs/runs.csv`` give the flow's figures by stage.

Sign-off, whole, three modes:

.. code-block:: text

   OPEN  slack        61 of 72 items passed
           fail setup/func/SS: -0.007044 ns (at least 0), l2_fill_data[69] to own_fill_entry[0]_reg/D; 5 of 10551 endpoints miss
           fail hold/func/SS: -0.00167 ns (at least 0), l2_fill_data[68] to own_fill_entry[2]_reg/D; 3 of 10551 endpoints miss
           fail hold/func/FF: -0.004211 ns (at least 0), l2_hi_fill_data[68] to u_l2.upper_fill_entry[1]_reg/D; 9 of 10551 endpoints miss
   PASS  gatesim      24 of 24 items passed
   SIGNOFF OPEN hn_bank (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` reads N/A, as in ``bank_eco``, because both runs were made in a
second checkout, where the locked limits are not found; the limits committed
in ``signoff/`` were used. The one check more than in ``bank_eco`` is
``record``, N/A there. Against the ECO round on the third run
(``hn_bank_eco``):

==========================  ====================  ====================
Figure                      ``bank_eco``          ``bank_rebuild``
==========================  ====================  ====================
Setup at SS                 -2.7 ps (15)          -7.0 ps (5)
Hold at SS                  +2.1 ps               -1.7 ps (3)
Hold at FF                  -0.7 ps (1)           -4.2 ps (9)
IR drop                     0.24% / 0.25%         0.28%
Power                       23.1 mW               23.1 mW
Port registers from mean    15.8 ps               12.5 ps
Clock-pin slew at TT        29.9 ps               31.9 ps
==========================  ====================  ====================

The larger setup margin did not help: every miss is again an L2 fill input
into an ungated fill select register, now on both sides of the window.

Cause
-----

Sign-off times the capture clock with early wires for setup and late wires
for hold. The ungated registers' tree is mostly wire, and the same net reads
very differently in the two. The level-2 net ``clknet_2_2__f_clk_regs`` (16
leaf buffers) carries 44.0 fF in the setup path at SS and 62.4 fF in the
hold path at FF, so ``own_fill_entry[0]_reg`` is clocked at 214 ps at SS
against the reference register's 249 ps, and the fill selects at FF later
than the reference. The gated subtrees, mostly cells, barely move. The
flow's own extraction of the same layout gives the ungated and gated
registers the same mean arrival within 2 ps at both corners, so the flow
cannot see the window close.

Bank of the registered crossbar
-------------------------------

``bank_crossbar`` built the bank of ``crossbar_retime`` (commit ``94787c7``,
4 threads, the same flow) from synthesis to GDS, and it was signed off whole
in the project's own checkout (``lock`` compared) with ``--record``:

.. code-block:: text

   OPEN  slack        67 of 72 items passed
           fail setup/func/SS: -0.014263 ns (at least 0), l2_hi_fill_data[67] to u_l2.upper_fill_entry[0]_reg/D; 16 of 10557 endpoints miss, by 0.05076 ns in all
           fail hold/func/FF: -0.004242 ns (at least 0), l2_hi_fill_data[68] to u_l2.upper_fill_entry[4]_reg/D; 15 of 10557 endpoints miss, by 0.01982 ns in all
   PASS  gatesim      24 of 24 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF OPEN hn_bank (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The misses are the same class as in ``bank_rebuild``: L2 fill inputs into the
fill select registers, setup at SS in ``func`` and ``fold`` and hold at FF in
every mode; hold at SS and TT passes. The slot logic of the new RTL does not
appear among them. IR drop 0.24%, power 23.2 mW, port registers within
23.2 ps of the mean arrival, skew 39.5 ps, clock-pin slew 29.3 ps at TT.

Clock trial
-----------

A trial (``bank_cts_trial``, 4 threads, settings not committed) built the
same bank with clusters of at most 30 um and ``-distance_between_buffers 30``
for the tree builder. It
did not shorten the wire that matters: the ungated level-2 net
``clknet_2_2_0_clk_regs`` still drives 16 leaf buffers over 42.9 fF, and the
fill select ``u_l2.upper_fill_entry[0]_reg`` is clocked 24 ps before the
reference register at SS. Its sign-off (slack and the layout checks only)
read setup -14.9 ps (6 endpoints) and hold -4.8 ps at FF (11), worse than
``bank_rebuild``, so the settings were not kept.

Next
----

The fill selects and the request registers take their inputs through three
hold buffers (about 50 ps at SS) in front of 60 ps of decode, and the window
between setup at SS and hold at FF is what their clock arrival leaves. The
level-2 stage of the ungated tree has to become short (the registers with
port inputs clustered apart, or a buffer stage of their own at the mean
arrival), or those registers clocked from a gated-style subtree that scales
as the reference does.
