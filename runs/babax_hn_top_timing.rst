Top placement: functional timing at SS and the spine height
=============================================================

The top was synthesized again from changed RTL and placed through make with
the bank views of the first placement. Timing is at SS in ``func`` with
placement parasitics. The picture is
``babax_hn_place.png``, drawn from the repaired database.

Flow
----

The first placement had been run by stages outside make, from copies of the
views and a patched synthesis script. The top's synthesis key now hashes the
bank's LEF and both Liberty views, so new views rerun synthesis and every later
stage, and all runs go through make. ``u_fold_hold`` and ``u_isolation_hold``
carry ``keep`` in the RTL and stay dont_touch in every stage; both are in the
placed database, and the fold constraints read without a missing name.

``func`` now holds ``scan_en`` at 0, as the bank's own ``func`` does. Shift
timing belongs to the ``shift`` mode, and the 18 ns setup of the bank view's
``scan_en`` no longer hides the functional paths.

Long signal nets are estimated with the mean RC of M4 to M7, since the
top's nets are mostly long and route there, and the platform's average is
for block nets.

RTL changes
-----------

* Isolation: each switched bank has its own copy of the isolation enable, a
  register beside its clamps, instead of one net from the power controller
  across the south row. Isolation changes only while banks 4 to 7 are idle and
  powered, so the copy's cycle of delay is harmless. The copies are not scan
  flops, like the power controller's registers, and ``fold`` holds them by case
  analysis.
* Hold: the power controller keeps one copy of ``hold`` for each arbiter,
  with the same set and clear, and an assertion checks that they agree.
* Arbiter: both candidate sets (all heads, and heads without READs) are
  arbitrated ahead of the bank's ``req_ready``, ``rd_ok`` and ``hold``, which
  then only select. The lowest-candidate search is written bit by bit over
  the bits below, which maps to shallow OR trees; the borrow chain of
  ``x & (~x + 1)`` had mapped to a ripple of 16 AND stages. The priority mask
  update is written the same way.

No cycle is added to the request-to-response path or to the grant loop.

Crossbar placement
------------------

Each bank's arbiter and multiplexer (the fan-in cone of its ``req_*`` pins back
to the registers, about 1,100 to 1,300 cells) is moved into the half of the
spine beside that bank after global placement, by scaling the cone's spread
into that area. As fence regions the global placer diverged (GPL-0305), and as
groups the detailed placer had not finished after ten minutes.

Timing at SS
------------

The first four stages ran through make; the last stage (timing repair) stopped
with ODB-0370 when it tried to rebuffer a clamp enable, whose loads are
dont_touch. The enables are now dont_touch nets in ``place.tcl``, and the
repair stage was run once more from the make-built ``3_4_scan`` database in a
session of its own with that file. A full make run with the fix is pending.

============================================  ==========  =========  ==========  =========
Endpoints                                     First       After      After       Failing
                                              placement   placement  repair      after
============================================  ==========  =========  ==========  =========
bank ``req_valid``, ``req_data``              -755 ps     -315 ps    -0.8 ps     2
``crsp_n*``, ``crsp_s*``                      -531 ps     -33 ps     +11.7 ps    0
port buffer head and target registers         -611 ps     -236 ps    -2.5 ps     5
``creqN_ready`` registers                     -515 ps     -196 ps    +37.3 ps    0
arbiter priority masks                        -378 ps     -138 ps    +5.8 ps     0
epoch counters, register crossing             -66 ps      -23 ps     +22.1 ps    0
L2 into the banks (``l2_hi_fill_*``)                      -327 ps    +8.2 ps     0
``scan_out[30:31]`` (banks 7, west pins)                  -186 ps    -69.3 ps    2
all, WNS / TNS                                -755 ps,    -327 ps,   -69.3 ps,
                                              -632 ns     -147 ns    -0.14 ns
============================================  ==========  =========  ==========  =========

Hold after repair is +7.5 ps over both corners. The first column has the bank's
and the top's ``scan_en`` taken out of the analysis; the others are the flow's
own ``func``. ``fold`` reads -319 ps before repair on the same database
(repair was not run in ``fold``).

.. code-block:: text

   final |  36 | 1588 | 45 | 1 | 63 | +0.0% | -69.297 | -629.6 | -135.2 | 6 | scan_out[31]
   [INFO RSZ-0051] Resized 1588 instances: 582 up, 0 up match, 0 down, 1006 VT

The worst functional path left is the crossbar of bank 7 from the target
register of core 0 at the west end, 1 ps short. The worst endpoints are the
scan outputs of bank 7, which cross the whole die through the clamps to the
west pins with the 555 ps output delay of ``func``. In operation they carry
only the last flop of a chain, and in ``shift`` they have 10 ns.

Before repair, ``fold`` from the power controller reached the L2 links and
banks through a chain of 25 buffers that the slew repair had built along the
spine (-327 ps on ``l2_hi_fill_data``). Repair closed it, but a buffer tree or
registered copies at the links would leave margin.

======================  ==========  ==========
Figure                  First       This run
======================  ==========  ==========
Cells at synthesis      30,678      31,220
Flops                   6,735       6,746
Cells placed            46,296      49,417
Cell area               103,806     103,809 um2 (banks included)
SLVT share              0.1 %       1.2 %
======================  ==========  ==========

Moving the crossbar under its banks held WNS (-323 ps before, -327 ps
after) but raised TNS before repair from -23 ns to -137 ns, since the global
placer had put the cones between the port buffers and the banks.

Spine height
------------

A global route of the first placement (iterations capped at 30, two threads)
was stopped after 30 minutes at its 20th extra iteration, still overflowing, so
no congestion map was read and the spine stays at 40 um. Before the
iterations the router derated M2 to M5 by about a third and left M6 and M7
whole. ``make LEVEL=babax_hn top_congestion`` runs the route of the placed top
and writes the overflow by layer and by part of the floorplan (spine by
column, bank rows, channels, strips); it has not yet run to its end.

Not checked
-----------

Global-route congestion and timing on routed parasitics, the spine height,
``fold`` and ``shift`` after repair, hold repair, the shift mode's ``scan_en``
tree and the bank views being regenerated now.
