Top placement: first floorplan, grid and placement
==================================================

The top was synthesized with ``hn_bank`` as a black box, floorplanned around
the abstract of the placed bank (138.51 x 87.48 um), and placed through the
library's stages. The die is 608.3 x 239.2 um: four bank columns with 10 um
channels, 12 um edge strips and a 40 um spine. The banks of the south row are
mirrored (MX) and sit on ``VDD_SW``. The picture is ``babax_hn_place.png``.

=====================  ==========  ===========================================
Figure                 Value       Note
=====================  ==========  ===========================================
Cells at synthesis     30,678      6,735 flops, 1,396 port-to-port buffers
Synthesis cell area    4,364 um2   LVT 96.7 %, RVT 3.3 %, no SLVT
Cells placed           46,296      taps, port buffers and repair included
Spine cell density     24 %        5,700 um2 of cells in 23,666 um2
Clamps                 968         fixed over their bank pins, 62 enable buffers
=====================  ==========  ===========================================

The synthesized count is over the 20,000 planned and under the ceiling of
40,000. Without flops, their output inverters and the port buffers it is about
18,500.

Clamps
------

The clamp gates are dont_touch, and the resizer then cannot buffer any net of
theirs. Global placement stopped on the isolation enable (129 loads) and on the
bank-to-clamp data nets:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '...g_bit\[5\].u_and/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net g_bank\[7\].g_clamp.low_in[5]

The floorplan now places each clamp in the first rows above the bank pin that
it isolates (at most 2.7 um of wire), splits each enable into runs of 16
neighbouring clamps with one buffer over each run, and fixes both.

Timing at SS after placement
----------------------------

The flow's report reads -21.7 ns. That figure comes from the bank's view: its
``scan_en`` setup is 18.4 ns, because inside the placed bank one BUFx4 drives
5,155 SE pins. With the bank's ``scan_en`` pins and the top's ``scan_en``
taken out of the analysis, functional paths read as below.

================================================  ==========  ==========  =========
Endpoints                                         Worst       TNS         Failing
================================================  ==========  ==========  =========
bank ``req_valid``, ``req_data`` (crossbar)       -755 ps     -250.6 ns   664
``crsp_n*``, ``crsp_s*`` outputs                   -531 ps     -239.8 ns   1,024
port buffer head and grant registers              -611 ps     -72.3 ns    160
``creqN_ready`` registers                         -515 ps     -6.4 ns     16
arbiter priority masks                            -378 ps     -12.8 ns    60
epoch counters (reg_clk to clk bound)             -66 ps      -1.0 ns     41
all functional                                    -755 ps     -632 ns
================================================  ==========  ==========  =========

The crossbar path starts at the power controller's isolation register, passes
an enable buffer and the clamp on a bank's ``req_ready``, the arbiter and the
16-to-1 mux, and ends on the bank's ``req_valid`` with 441 ps of setup inside
the bank view. The response outputs cross the spine and a bank row to both
edges after the bank's clock-to-output. The epoch path is the update popcount
behind a register-port address decode, on the 1,111 ps bound of the crossing.

RTL changes that would fix them:

* Arbitrate on registered ready: register ``req_ready`` and ``rd_ok`` after the
  clamps, so that the grant no longer waits for the clamp and isolation chain.
* Take ``req_*`` into the bank's input register with no logic in front, as the
  bank's contract states; the view shows 441 ps of setup on ``req_valid``.
* Register each response once at the spine edge of its column and drive the
  two copies from separate registers, one for each edge.
* Decode the register index in ``reg_clk`` and pass one select bit across, and
  split the popcount of eight events into two registered halves.

Spine height
------------

The first global route (congestion map, ``-allow_congestion``) had not ended
after 25 minutes on two threads, so the spine height was not set from it and
stays at 40 um. Cells fill 24 % of the spine, so its height is set by wiring.

Not checked
-----------

Global-route congestion, hold, the fold and shift modes, the IR drop with the
bump map (``flow/babax_hn/bumps.toml``) and scan stitching. The crossbar units
did not land under their banks: the arbiter of bank 0 sits 164 um east of the
bank's centre and that of bank 3 122 um west. No region was tried.

The placed database no longer holds ``u_power.u_fold_hold`` and
``u_power.u_isolation_hold``, although the netlist does, so the fold mode's case
analysis matched nothing there. Both are now dont_touch with the clamps; this
was not rerun.
