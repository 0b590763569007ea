The top laid out again with one driver per net and the trunk's spacing kept (run top_rule_spacing)
===================================================================================================

Run ``top_start_order`` laid out the top of the current RTL and passed its
function checks, but missed setup by 11.0 ps at SS and hold by 4.0 ps at FF.
The closing stage's first call on its routed database (``top_close``) met
both, but its netlist drove six bank-response outputs twice, in a loop, and
its incremental route left two wires 0.032 um from the clock trunk's 0.16 um
wires on M6, where the kit's spacing table asks 0.072 um. The third call gave
every routed-again net a 0.072 um rule and read -146.1 ps of setup at SS on
its own extraction (record ``top_close``). Run ``top_rule_spacing`` lays the
top out again, from synthesis, with the flow of commit ``f4c73bd``.

Mends in the flow
-----------------

- The split procedure that the net ECO stage and the closing stage share
  (``nets::split_net``, ``flow/lib/reroute.tcl``) renames the driver's net
  when a split moves an output port behind its new buffer (``FLW-0137``).
  Before, only the closing stage did so, by a wrapper of its own; the net ECO
  stage's splits, which the top keeps off, would have written the same double
  driver.
- Both stages route again only the nets that they touch
  (``nets::route_changes``). After that detailed route,
  ``nets::keep_rule_spacing`` measures each routed-again net's wire segments
  and via boxes against every wire of a net whose non-default rule sets a wire
  wider than its layer's default (at the top, the clock trunk): the gap, or
  the corner distance where the two shapes do not face each other, must reach
  the layer's spacing for the wider shape and their parallel run, and the
  wide rule's own spacing. Each net that comes closer takes a rule of the
  default widths with the spacing asked on the layers of the misses, its wire
  is removed and the detailed route runs again, at most three times; a net
  still too close, or one without route guides, stops the stage
  (``FLW-0143`` to ``FLW-0147``). The net ECO stage at the top, which left
  three such wires in ``top_nets``, is covered as well as the closing stage.
- The closing stage no longer puts the 0.072 um rule on every net that it
  routes again.
- The top's first detailed route (``flow/babax_hn/stage_route.tcl``) stops
  after 24 iterations. The ECO stage removes every wire and routes the top
  again after its timing round, so this route's database serves only as that
  round's extracted starting point; in ``top_start_order`` it reached one
  violation at its 12th or 13th iteration and ran on with it to the 64th
  (4 h 31 min, the 49th iteration about three hours). The bank keeps the
  shared stage (64 iterations) and its key.

The measure is not the sign-off's routing check, which stays the judge. It
reads the wires through the database's path iterator, which does not return
the router's patches (``RECT`` entries), so a patch too close to the trunk is
not seen by it.

Spacing measure on drawn cases
------------------------------

``scripts/check_route_spacing.tcl`` builds ten cases of
``tests/cases/route_spacing.txt`` on the kit's technology view, each a 0.16 um
trunk wire under a rule of 0.072 um spacing on M6 and one shape of another
net (``make ci`` runs it):

.. code-block:: text

   pass parallel_032   1 place(s) trunk M6 0.032 0.072 10.5 10.128
   pass parallel_064   1 place(s) trunk M6 0.064 0.072 10.5 10.16
   pass parallel_072   0 place(s)
   pass below_032      1 place(s) trunk M6 0.032 0.072 6.5 9.872
   pass corner_042     1 place(s) trunk M6 0.042426406871192854 0.072 22.063 10.126
   pass corner_080     0 place(s)
   pass other_layer    0 place(s)
   pass via_near       1 place(s) trunk M6 0.032 0.072 12.0 10.128
   pass narrow_rule    1 place(s) trunk M6 0.032 0.072 10.5 10.128
   pass narrow_trunk   0 place(s)
   ROUTE SPACING PASS: 10 cases

It failed (exit 1) on a case file that expected no place for the 0.032 um
wire, on a line it could not parse, and on a missing case file; and, each
tried once by hand in the measure, with the corner distance replaced by the
larger offset (``corner_080``), with the x offset dropped (``corner_080``),
with the gap taken as twice the larger offset (``parallel_064``) and with
default-width rules counted as wide (``narrow_trunk``).

Trials of the reroute on the bank
---------------------------------

Not flow stages; scripts in the build folder, at 4 threads, on the bank's
databases of this build.

- On ``5_2_route``, with the fillers left in, a detailed route over the
  routed database stopped in its first iteration with ``DRT-1231`` (pin
  ``u_rsp.queue[99]_reg/SE`` has no access point); the same with the fillers
  removed. The six nets chosen had their route guides (10 to 40 each), so a
  net whose wire is removed keeps guides to be routed from.
- On ``5_3_eco``, as ``nets::route_changes`` has it (fillers removed, an
  incremental global route started, the wires of six nets removed, the
  global route ended): the detailed route went from 120 violations after its
  first iteration to 84 after its second, then stopped in its third with
  ``DRT-1231`` (pin ``t_tag[22]_reg/D`` has no access point), before the
  second route of ``nets::keep_rule_spacing`` was reached.

So on the bank an incremental detailed route over a routed database can
stop when a worker rips up a net whose pin the router finds no access point
for. At the top, the net ECO and closing stages' first detailed routes have
ended with 0 violations in every call so far (``top_nets``,
``top_start_order``, ``top_close``); the second route, which runs only where a
net came too close to the trunk, has not run at the top, and may stop the
same way. The bank's flow has no such stage.

The bank
--------

``make gds`` (5 threads) rebuilt the bank from synthesis with the flow of
this commit: 22,606 cells at synthesis, 63,301 and 11,095.3 um2 at the final
stage, as in ``bank_start_order``; the final stage, which since
``top_close`` reads the constraints after the extracted wires, reports
+5.2 ps of setup and +2.6 ps of hold. ``signoff run --record
signoff/hn_bank.toml`` on it, whole, three modes (about 11 minutes):

.. code-block:: text

   SIGNOFF PASS hn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +5.282 ps and hold +2.729 ps, power 23.221 mW; the 16 figures that
it wrote to ``runs/signoff.csv`` are those already there.

The top
-------

``make route LEVEL=babax_hn`` at 12 threads, with the bank's views of this
build (synthesis to the end of the first detailed route, 19:06 to 21:58):

=====================  ==============  ==============  ===============
Stage (flow, SS)       setup WNS, ps   setup TNS, ps   hold WNS, ps
=====================  ==============  ==============  ===============
1_synth                30,634 cells
3_place                +33.7           0.0             -3.0
4_cts                  +59.5           0.0             -0.9
5_1_grt                -56.5           -90.0           -9.3
=====================  ==============  ==============  ===============

The stages up to ``5_1_grt`` give the figures of ``top_start_order`` to the
tenth of a picosecond and the cell (59,099 cells, no overflow; design repair
on the first route 2,156 s, on the second 974 s), as the bank's stages give
those of ``bank_start_order``: the layouts repeat at a fixed thread count.

The first detailed route (``5_2_route``, 24 iterations, 78 minutes) went
from 44,425 violations after its first iteration to 10 after the 15th and 1
after the 17th, and kept that one to the end: metal spacing on M3 between
net ``_14333_`` and ``VDD`` at (272.625, 141.193) um, the violation that
``top_start_order``'s route kept to its 64th iteration; no antenna violation.
The ECO stage routes every wire again, so it does not reach the final
database.

The spacing measure over every signal net of this ``5_2_route`` database
(a script in the build folder, not a flow stage; the whole route placed
every wire with the trunk's rule in force): 18 nets have the trunk's rule,
which the measure takes as wide; 62,651 other nets measured in 46 s, no
place closer than asked. So on the top's real wires the measure raises no
false miss, and its cost is under a minute a call.

Not done
--------

The ECO stage (``5_3_eco``, about 93 minutes in ``top_start_order``), the
net ECO stage, the threshold-voltage stage, the closing stage, the final
stage and GDS of the top; the top's whole sign-off; the flat-timing script,
``make power-off``, scan shift, UPF, exceptions, layout targets, bank clock
pins, IR regions and hand-off views on the new layout. The databases up to
``5_2_route`` are in the build folder; ``make gds LEVEL=babax_hn`` goes on
from them while their inputs are unchanged. The spacing measure and its
second route have not yet run on a top database.
