Top timing after the mends: the closing stage (run top_close)
===============================================================

The top laid out from the mended RTL (run ``top_start_order``, record
``start_order_reset``) missed setup by 11.0 ps at SS and hold by 4.0 ps at FF
in its sign-off, where the top layout before the mends (``top_nets``) had met
both (+1.0 ps and +2.3 ps), and it left 79, 66 and 59 pins over the slew limit
at SS, TT and FF against 68, 53 and 43. Run ``top_close`` takes the routed
database of ``top_start_order`` (the stages up to ``5_3_eco`` unchanged, at 12
threads) through the net ECO stage, the threshold-voltage stage and a new
closing stage. The first call ran with the flow of commit ``496f230``; the
stage was mended twice after it (below), and the third call runs with the
flow of commit ``962b983``.

Cause
-----

Three parts of the flow let the misses through, read from the stage logs of
``top_start_order``:

- No stage after the threshold-voltage stage added a cell. That stage only
  swaps flavours; the setup endpoints (``creq15_data[77]`` into port 15's
  ``head_valid`` and ``tail_valid``) had only SLVT cells left, and their path
  held two wires of about 105 um that took 110 to 125 ps each. The net ECO
  stage's hold repair, at a 3 ps margin on the placement estimate of its new
  nets, left -4.7 ps at FF, which the swaps did not close.
- The threshold-voltage stage judged its swaps in a session whose port
  budgets had moved with its own clock moves. The constraints set each port
  budget against the register whose clock arrives nearest the registers'
  mean, chosen when they are read (``at_mean_arrival``). In the first
  ``func`` session the SLVT tail gates and four clock drivers brought that
  register's clock earlier, and with it every input budget: the input path
  into port 15's ``tail_valid`` read a clock reference of 463.7 ps and +0.5 ps
  of slack in the session, and 482.8 ps and -18.6 ps in the next session,
  whose constraints chose the register nearest the new mean. The stage
  stopped there, since its setup looked met.
- The final stage read the constraints with the clocks propagated before the
  extracted wires were in, so it chose another reference register: its report
  read +3.0 ps of setup and -15.5 ps of hold where sign-off read -11.0 ps and
  -4.0 ps.

Mends in the flow
-----------------

- A closing stage ``5_6_close`` (``flow/lib/close_eco.tcl``) now follows the
  threshold-voltage stage at the top. On the extraction of the swapped
  database: hold repair at a 6 ps margin with delay buffers; on each path
  under 5 ps of setup at SS, a buffer halfway along each wire that takes more
  than 40 ps (read from the path report with its input pins); a split of each
  net with a pin over its library's slew limit whose driver has at least
  60 ps of setup and 30 ps of hold slack; the new cells legalized with every
  other cell locked, only the touched nets routed again; then the
  threshold-voltage sessions again, each mode by its own constraints, on the
  new route's own extraction. Since the first call, it also renames the
  driver's net of an output port that a split moves behind its buffer, and
  gives each net that it routes again a spacing rule (see the first call's
  netlist and route, below).
- The threshold-voltage sessions leave out any clock cell that drives a port
  budget's reference register (the clock gate of port 9's tail registers kept
  its flavour in this run for that reason).
- The final stage reads the constraints after the extracted wires.
- The net ECO stage's shared parts moved to ``flow/lib/reroute.tcl`` and the
  swap sessions to ``flow/lib/vt_sessions.tcl``; the net ECO stage, run again
  with them, wrote the same reports, DRC and antenna files as in
  ``top_start_order``, and the threshold-voltage stage's first session read
  the same figures.

Stages of the first call
------------------------

All at 12 threads:

=======================  ==============  ==============  ===================
Stage (func)             setup WNS, ps   setup TNS, ps   hold WNS, ps
=======================  ==============  ==============  ===================
5_5_vt (func)            -8.6            -8.6            +3.1 (SS), -4.6 (FF)
5_6_close, before        -8.0                            +3.1 (SS), -4.6 (FF)
5_6_close, hold repair   -8.0                            +6.0 (SS), +6.1 (FF)
5_6_close                +5.0            0.0             +6.1 (SS), +5.3 (FF)
6_final                  +5.0            0.0             +5.3
=======================  ==============  ==============  ===================

Net ECO stage: 41 cells new or changed, 84 nets routed again, 1,561 s, the
same as in ``top_start_order``. Threshold-voltage stage (990 s): in the first
``func`` session 13 tail gates went SLVT, 4 kept their flavour (3 would have
taken their registers out of the clock range, port 9's drives the reference
register), 77 cells went a step faster and three clock drivers moved; the
sessions ended at -8.6 ps of setup in ``func`` (port 15's ``tail_valid``) and
-4.6 ps of hold at FF. The second ``func`` session began at -12.4 ps of
setup where the first had ended at -14.1 ps (in ``top_start_order``: +0.5 ps,
then -18.6 ps), and at -4.6 ps of hold at FF where the first had ended at
-3.8 ps.

Closing stage, first call (2,771 s): 59 endpoints under the 6 ps hold margin took 61
delay buffers; 5 endpoints under the 5 ps setup margin had 10 wires over
40 ps, each given a buffer halfway (``net25092``, 74.4 ps, and ``net20245``,
61.1 ps, on the path into port 15's ``tail_valid``; three nets each on the
path into bank 7's ``req_data[51]``, two, and into its ``req_data[5]`` and
into ``l2_4_req_data[1]``, three each); of 50 nets over the slew limit, 45 were split and 5
left for want of room at their drivers (``net21904`` with 6.0 ps of setup,
``_01614_`` with 11.8 ps, ``net24134`` with 32.0 ps, ``net15626`` with
42.9 ps, and ``net21042``, 56 loads of the register port's read path, with
51.1 ps). 116 cells were new or changed and 232 nets routed again; detailed
routing went from 3,696 violations after its first iteration to 0 after the
eighth. The sessions after the route swapped nothing: setup +5.0 ps at SS
(port 15's ``tail_valid``), hold +6.1 ps at SS and +5.3 ps at FF in ``func``
and ``fold``, +23.3 ps and +6.1 ps in ``shift``; 19 pins over the slew limit
on the stage's own extraction, against 84 before.

First call's netlist and route
------------------------------

Six of the nets split for slew were bank-response outputs
(``crsp_n4_data[110]``, ``[111]``, ``crsp_n5_data[110]``, ``[111]``,
``crsp_n7_data[65]``, ``[111]``), whose clamp buffer drove the output port
and one other cell over 212 to 238 um. The split moved both loads, the port
among them, behind the new buffer and left the clamp buffer's net under the
port's name, so the written netlist gave that name to both nets: each port was
driven by its clamp buffer and by the split buffer, in a loop through the
split buffer. The database itself was connected as intended. The stage now
renames such a net after the split (``FLW-0137``). The net ECO stage's
splits, which no level runs now, share ``nets::split_net`` and do not rename
such a net.

The router reported 0 violations, but sign-off's routing check found two
places on M6 where a rerouted wire ran 0.032 um from a 0.16 um wire of the
clock trunk (``net21964`` beside ``clktrunk_net_root`` at (281.6, 138.7) um,
``net32935`` beside ``clktrunk_net_west`` at (147.8, 138.7) um), where the
kit's spacing table asks 0.072 um of a wire over 0.033 um wide. The router's
own check on the stage's database, with the trunk's non-default rule in
place, reported nothing there either; in an incremental route it keeps a new
wire at the default spacing from a wire of a rule net that it does not route
again. Each net that the stage routes again now takes a rule of its own with
the default widths and the widest spacing that a non-default rule of the
design sets on each layer (0.072 um on M6 and M7; ``FLW-0138``, ``FLW-0139``).

A second call, with the rename, stopped after its hold repair: the stage's
split procedure, named ``close::split``, shadowed Tcl's ``split`` inside its
namespace. It is now ``close::split_keeping_port``.

Top sign-off of the first call
------------------------------

``signoff run --record signoff/babax_hn.toml`` ran whole on the first call's
final layout, all three modes, with ``bank_start_order``'s views and GDS
(about 2,950 s):

.. code-block:: text

   SIGNOFF FAIL babax_hn (not signed off): 24 passed; failed: equiv, rtl, structure, routing; open: electrical

Slack passed, 54 of 54 items: setup +5.8 ps at SS, hold +5.5 ps at FF, every
mode (``runs/signoff.csv``). Electrical stayed open on its row: 14 pins over
the 320 ps slew limit at SS (worst 434.5 ps at ``wire1156/A``), 11 at TT and
15 at FF, against 79, 66 and 59 in ``top_start_order``. Clocks passed: port
registers within 33.6 ps of their mean at SS (limit 55.5 ps), clock-pin slew
55.1 ps at TT (limit 60 ps). DRC (342 of 1,708 windows) and LVS passed, IR
drop ``VDD_SW`` 1.56%, ``VDD`` 1.41%, ``VSS`` 1.24%, power 198.5 mW at TT.
Structure (6 loops, 6 nets with fighting drivers), equivalence with the
synthesized netlist and with the RTL (12 of 2,778 outputs differ, the six
split outputs and the loops) and routing (the 2 spacing places) failed on the
two defects above.

Own checks on the first call
----------------------------

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
scan shift                  SCAN SHIFT PASS, 41 chains, 14 power checks
power-off simulation        XPOWER FAIL: responses of banks 5 and 7 unknown while
                            valid from cycle 2190, after the unfold (the split
                            outputs' loops), 787 s
UPF                         UPF CHECK PASS
exceptions                  18 (8 path exceptions, 10 constants), 7,506 excepted
                            endpoints, none unproven (``runs/top_exceptions.rst``)
layout targets              PASS, 11 checks; SLVT 9.4% at the top, 2.4% in the bank,
                            4.0% over the home
hand-off views              CHECK VIEWS PASS
flat timing                 FAIL on setup alone: -37.8 ps at SS in func and fold (24
                            endpoints; -38.2 ps and 29 in ``top_start_order``), shift
                            met; hold met in every mode, +3.5 ps at FF and +6.1 ps at
                            SS (-3.8 ps at FF in ``top_start_order``)
flat clock tree             PASS: ``clk`` 392.5 to 537.2 ps at SS, skew 76.3 ps;
                            ``reg_clk`` 116.5 to 142.8 ps
==========================  ==========================================================

The flat hold and setup figures hold for the third call only as far as its
new routes of the 232 rerouted nets leave them.

Third call
----------

The third call (flow of commit ``962b983``, 12 threads) made the same
repairs as the first: 61 hold buffers, 10 wires split on 5 setup paths, 45
of 50 slew nets split, 116 cells new or changed; the 6 split outputs' driver
nets were renamed (``FLW-0137``), and the 232 nets routed again took the
spacing rule (``FLW-0139``). Its detailed route went from 4,105 violations
after the first iteration to 186 and then 26; the stage, its final stage,
sign-off, the flat script and the own checks had not finished when this
record was written.

After the record was written, the third call's closing stage ended with 0
router violations (3,160 s), and its final stage and GDS were made. The
figures below are read from that run's stage reports in the build folder,
which did not outlast the machine; no sign-off, flat-timing or own-check run
was made on that layout. On the stage's own extraction, after its
threshold-voltage sessions, setup was -146.1 ps at SS in ``func`` (TNS
-676.2 ps), hold +3.8 ps at FF, and 30 pins over the slew limit. The worst
paths ran through slew-split input nets, such as ``creq8_data[9]`` ->
``input25734`` -> ``close_slew_net25733_1`` and 311.7 ps of wire into port
8's ``tail_data[9]`` (the register's setup time at that slew 164.1 ps), and
the same on ports 12 and 7. With the 0.072 um rule on every net routed
again, the split pieces were routed off M6 and M7 or round. So the rule on
every rerouted net is no mend for the two places beside the trunk; run
``top_rule_spacing`` (record ``runs/top_rule_spacing.rst``) takes it off.
