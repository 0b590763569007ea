Bank: budget of the L2 returns
==============================

``bank_budget`` built the bank of the current RTL again from its floorplan to
GDS (``make gds LEVEL=hn_bank`` at 5 threads, commit ``c0d7a50``; synthesis
kept), with one change: the bank's constraints give the L2 returns (fill data,
fill valid and the credits) 800 ps from the link register's edge to the bank
pin, where they gave 900 ps.

Cause
-----

Every miss of ``bank_crossbar`` (16 setup endpoints at SS, 15 hold endpoints
at FF) was an L2 return into the fill select or fill data registers. Those
registers are on the ungated part of the bank's tree, whose level-2 nets are
long (``clkbuf_2_2__f_clk_regs``: 15 leaf buffers over a quarter of the bank).
Sign-off times each corner on its own with on-chip variation: a capture clock
on the early side sees each load's smallest pin capacitance from the
library's range, on the late side the largest. The same net carries 39.9 fF
in the setup check at SS and 57.1 fF in the hold check at FF (BUFx16f input
1.64 to 2.25 fF at SS and 2.09 to 2.71 fF at FF), and the wire's RC delay does
not shrink at FF as the cells do. So the fill registers are clocked 27 ps
before the reference register at SS (setup) and 38 ps after it at FF (hold).
With 900 ps of input delay, 33 ps of setup uncertainty and the decode of the
entry index (an OR5 and an inverter, 58 ps at SS), the window between setup at
SS and hold at FF was narrower than the repair's margins (6 ps and 5 ps):
the ECO round itself ended at -7.8 ps setup and -4.0 ps hold.

An earlier explanation (``hn_bank_rebuild``: early and late *wires*) named the
wrong term: both checks read the same extraction, and the difference is the
pin capacitance range. A trial that gave each cut layer the kit's resistance
per cut before the flow's extraction (as sign-off sets it) wrote a SPEF equal
to the flow's own byte for byte apart from its date, so the extractor takes
via resistance from its rules file, and the flow's and sign-off's wires are
the same; the trial was not kept.

The budget
----------

The 900 ps dated from before the crossbar was registered, when the top's
L2 links were placed farther out. At the top's first global route of
``spine_trial`` (bank views of ``bank_crossbar``), every L2 return reached the
bank pins at least 341 ps before the bank's own view needed it at SS (worst
``g_bank[2].u_bank/l2_hi_fill_data[34]``, +341.2 ps), and hold into the same
pins had +11.4 ps at FF. 800 ps leaves the top 241 ps of that and gives the
bank 311 ps, which the hold delay of the fill selects needs at FF. The hold
budget (0 ps) is unchanged. The top's request paths into the bank pins, by
contrast, missed by up to 33.7 ps at the same route (head register, spine
wire, the multiplexer under the bank, an INVx1 driving the pin), so the
request budget (900 ps) stays.

Flow
----

The flow's own figures (rows ``bank_budget`` of ``runs/runs.csv``), against
``bank_crossbar``:

==========================  ====================  ====================
Stage                       ``bank_crossbar``     ``bank_budget``
==========================  ====================  ====================
After the tree              -22.4 / -3.0 ps       -20.1 / +4.9 ps
First route, before repair  -26.7 / -10.8 ps      -22.2 / -8.4 ps
Global route stage          -55.3 / -4.2 ps       -9.9 / +0.9 ps
ECO round, before           -63.0 / -2.0 ps       -14.8 / -0.8 ps
ECO round, repaired         -7.8 / -4.0 ps        +6.0 / +4.9 ps
Final stage                 -7.7 / -8.0 ps        -2.6 / -1.8 ps
==========================  ====================  ====================

(setup at SS / hold, worst of SS and FF). The fill inputs are gone from the
worst paths; what is left are request inputs (900 ps) into the request
registers, the reset's recovery, and response outputs.

Sign-off of ``bank_budget``, whole, in the project's checkout (``lock``
compared, ``--record``):

.. code-block:: text

   OPEN  slack        70 of 72 items passed
           fail setup/func/SS: -0.001878 ns (at least 0), req_data[43] to x_line[1]_reg/D; 2 of 10557 endpoints miss, by 0.002742 ns in all
   FAIL  sdc          26 of 29 items passed
           fail input_delay/func: l2_fill_data[0], l2_fill_data[10], l2_fill_data[11] and 141 more: [0, 0.8] ns against the mean clock arrival at SS (min at most 0, max at least 0.9)
   SIGNOFF FAIL hn_bank (not signed off): 26 passed; failed: sdc; open: slack

Hold passes at every corner (+2.3 ps). ``sdc`` failed because the bank's
sign-off configuration still declared 900 ps for the L2 inputs; it now
declares 800 ps. The two setup misses are request inputs that the ECO round
had repaired to +6 ps: the full detailed route after it moved them by 8.6 ps.

Second ECO margin
-----------------

``bank_signoff`` ran the ECO round and the final stage again on the routed
database of ``bank_budget`` with a setup margin of 10 ps (commit ``300c8e8``,
5 threads; ``flow/hn_bank/eco.tcl``). The round repaired setup to +10.0 ps and
hold to +3.5 ps at FF (its 5 ps hold margin was not reached), and the final
stage read -3.3 ps and +0.7 ps after the full detailed route.

Sign-off, whole, three modes, in the project's checkout (``lock`` compared,
``--record``):

.. code-block:: text

   PASS  slack        72 of 72 items passed, 96 s
   PASS  sdc          29 of 29 items passed, 211 s
   PASS  clocks       15 of 15 items passed, 209 s
   PASS  gatesim      24 of 24 items passed, 330 s
   PASS  mutants      2 of 2 items passed, 412 s
   PASS  ir           2 of 2 items passed, 441 s
   SIGNOFF PASS hn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ====================  ====================
Figure                      ``bank_crossbar``     ``bank_signoff``
==========================  ====================  ====================
Setup at SS                 -14.3 ps (16)         +0.5 ps
Hold at FF                  -4.2 ps (15)          +4.1 ps
Hold at SS                  passes                +17.6 ps
Mean clock arrival at SS    236.9 ps              239.9 ps
Skew                        39.5 ps               35.1 ps
Port registers from mean    23.2 ps               21.3 ps
Clock-pin slew at TT        29.3 ps               27.8 ps
IR drop                     0.24%                 0.24%
Power                       23.2 mW               23.2 mW
Verdict                     OPEN (slack)          PASS
==========================  ====================  ====================

The margin left is thin: +0.5 ps of setup at SS, against the 8.6 ps that the
full route after the ECO round moved paths in ``bank_budget`` and 13.3 ps in
this run. The flat timing of the top reads a block's hold 4 to 6 ps worse
than the block alone, and this bank keeps 4.1 ps of hold at FF. Neither the
flat timing nor a top built on this bank's views has run yet.

The bank's own checks on this layout: ``make scan-shift LEVEL=hn_bank`` gave
SCAN SHIFT PASS (4 chains); ``make exceptions LEVEL=hn_bank`` rewrote
``runs/hn_bank_exceptions.rst`` from this netlist with none unproven; the
routed picture ``runs/hn_bank_route.png`` is this layout.
