Bank ECO: timing round on the routed database
=============================================

The bank's third run (``stacks_third``, record ``hn_bank_stacks``) was signed
off with slack alone open. Its last sign-off read:

.. code-block:: text

   OPEN  slack        65 of 72 items passed
           fail setup/func/SS: -0.020259 ns (at least 0), l2_hi_fill_data[68] to u_l2.upper_fill_entry[0]_reg/D; 54 of 10551 endpoints miss
           fail output_setup/func/SS: -0.008532 ns (at least 0), rsp_valid_reg/QN to rsp_valid; 8 of 237 endpoints miss
           fail hold/func/FF: -0.005608 ns (at least 0), rsp_data[0]_reg/QN to u_drain.taken_core[3]_reg/SI; 70 of 10551 endpoints miss

The same misses stand in ``fold``, and the hold misses in ``shift`` too. This
run adds a timing round to the ECO stage ``5_3_eco`` for the bank and takes
the routed database of that run through it, without a change to the RTL, the
floorplan or the constraints.

Cause
-----

All three classes come from the clock arrivals of the ungated registers. The
port budgets count from the mean clock arrival, and most registers sit in the
gated subtrees of the PFT entries, whose delay is mostly cells. The ungated
register tree is mostly wire: its level-2 buffers drive up to 63 fF, and its
leaf stage takes 35 ps at FF against 43 ps at SS. Its delay therefore shrinks
far less from SS to FF. The tree was balanced at SS with four delay buffers at
the ungated root, and the reports give these arrivals:

===============================================  ==========  ========
Clock arrival                                    SS          FF
===============================================  ==========  ========
mean, the reference of the port budgets          253 ps      125 ps
gated register (``t_tag[25]``, ``rsp_data[0]``)  253 ps      124 ps
ungated register                                 212-223 ps  159.5 ps
===============================================  ==========  ========

An input path into an ungated register thus has about 40 ps less than its
budget at SS and needs about 35 ps more delay than its budget at FF. A path
from a gated to an ungated register needs the same 35 ps at FF.

- Setup at SS, 54 endpoints (31 on ``l2_hi_fill_data``, 21 on
  ``l2_fill_data``, 2 on ``l2_fill_valid``): the fill selects and fill data
  registers are ungated. Earlier stages' hold repair had put two or three
  buffers (16 to 20 ps each at SS) between each L2 port and its port buffer,
  which every load of the port shares, the fill select decode included
  (``OR5x1``, 45 ps at SS, ahead of the register). Through the decode, these
  buffers had 12 to 25 ps of hold slack left at FF.
- Output setup at SS, 8 outputs (``rsp_valid``, ``rd_ok``, ``rsp_data[86]``
  and five ``l2_req_data`` bits): the registers are clocked at 246 to 262 ps
  at SS, after the mean arrival, and the output delay leaves them 391 ps from
  it.
- Hold at FF, 70 endpoints: 43 request inputs (``req_data``, ``req_valid`` to
  the ``x_*`` and ``u_drain.taken_core`` registers), 24 scan-in pins of
  ungated registers fed from gated ones, 2 SRAM address pins and one other
  register. The request inputs have about 22 ps of setup slack at SS, and
  each RVT hold buffer costs about 31 ps at SS for 12 ps at FF, so the flow's
  hold repair had stopped short of them.

The flow itself read hold 3.5 ps worse and setup 1.7 ps better than sign-off.
Its constraints took the mean clock arrival when they were read, before the
clock nets had parasitics.

Fix
---

Both levels now end in ``5_3_eco`` (``FINAL_FROM`` defaults to it). A level
with a file ``flow/<level>/eco.tcl`` gets the timing round of
``flow/lib/eco_timing.tcl`` after the stage's own cell flips. The top has no
such file, so its stage runs the same commands as before. Its stage key
changes with the new text of ``flow/lib/eco.tcl``, so its next build reruns
``5_3_eco`` and ``6_final``.

The round on the bank:

1. The routed database is extracted, the SPEF is read for each corner, and
   the constraints are read again so that the mean arrival counts the clock
   wires. The flow then reads -19.6 ps setup at SS and -5.6 ps hold at FF,
   against sign-off's -20.3 ps and -5.6 ps.
2. Hold buffers on the setup misses are removed where every path through them
   keeps its hold slack at SS, and at FF at least the negative hold margin.
   The hold repair then buffers only the loads that need it.
3. Setup repair by sizing and threshold voltage (margin 3 ps), then hold
   repair at a margin of 5 ps for flat timing at the top.
4. The hold buffers on the paths that hold repair left are made SLVT, and a
   second hold repair may use SLVT buffers only: for the same delay at FF, an
   SLVT buffer costs the request inputs less at SS.
5. Setup repair by sizing once more, legalization of the new and resized
   cells with every other cell locked, an incremental global route, a
   detailed route and fill.

.. code-block:: text

   [INFO FLW-0080] 81 hold buffers removed from setup misses in 4 passes
   [INFO RSZ-0051] Resized 31 instances: 14 up, 0 up match, 0 down, 17 VT
   [INFO FLW-0083] 88 hold buffers on the remaining hold paths made SLVT
   [INFO FLW-0081] 344 cells new or resized, 729 nets with new guides
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0082] timing round: 3020 s

Hold in ``shift`` is covered by the flow's own constraints, which leave
``scan_en`` free after the tree. The scan-in pins' hold is the same check in
every mode (70 misses in each before), and sign-off judges all three modes.

Tool problems
-------------

Each of these stopped a version of the round, and the script goes around it:

- ``repair_timing`` with buffer removal crashed in its slew estimate
  (``Signal 11``, ``rsz::Resizer::stitchTrees`` from ``UnbufferMove``). The
  round removes hold buffers itself.
- With ``global_route -start_incremental`` ahead of that removal,
  ``remove_buffers`` stopped with ``[ERROR GRT-0703] No segment was found in
  the routing that connects to the pin position.`` Without the incremental
  mode, a pin swap in setup repair crashed in the router's net tracking
  (``grt::GlobalRouter::addDirtyNet`` from ``dbITerm::disconnect``). The
  incremental mode now starts after the removal and before the repair.
- Buffering in setup repair takes its trees from the router:
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  'input3677/Y' and net 'net3677' ... found route to 3 pins, expected 4``.
  Setup repair runs with ``-skip_buffering``.
- Detailed routing over the kept wires of the untouched nets lost about 6,200
  of them (``Error: checkConnectivity break``, ``pin not visited``) and then
  crashed after 10 minutes, once after a full global route and once with
  only the incremental one. Every wire is now destroyed and routed again from
  its guides, which takes the stage to 50 minutes at 4 threads, 46 of them in
  detailed routing.
- The round extracted the routed database once more for its own report, and
  the extraction dropped the router's patches from the database that the
  stage then saved. Sign-off found this layout's routing, DRC and LVS broken
  (below). The extraction after the route is now left out (commit
  ``1bf5714``), as ``6_final`` already saves the database before it
  extracts.

Results
-------

The first round ran at 4 threads, on keys rewritten by hand for that thread
count over the third run's 8-thread databases, and its layout lost the
router's patches:

.. code-block:: text

   FAIL  routing      4 of 16 items passed
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 23.103 um, on M2 at 56.994 25.497 um
   SIGNOFF FAIL hn_bank (not signed off): 23 passed; failed: routing, drc, lvs; open: slack

The round was then run again with the fix, as ``make gds LEVEL=hn_bank`` at 8
threads from a copy of the third run's build, whose keys matched without
change, so only ``5_3_eco``, ``6_final`` and the GDS ran. The timing round took
1,629 s (27 minutes, most of it in the full detailed route), and the route
ended with 0 violations. Sign-off ran whole with ``--record``
(``build/signoff_hn_bank_eco3``, about 7 minutes):

.. code-block:: text

   OPEN  slack        65 of 72 items passed
           fail setup/func/SS: -0.002679 ns (at least 0), req_data[49] to x_line[7]_reg/D; 13 of 10551 endpoints miss, by 0.01385 ns in all
           fail output_setup/func/SS: -0.001631 ns (at least 0), l2_req_data[57]_reg/QN to l2_req_data[57]; 2 of 237 endpoints miss, by 0.002071 ns in all
           fail hold/func/FF: -0.000705 ns (at least 0), l2_hi_fill_data[68] to u_l2.upper_fill_entry[3]_reg/D; 1 of 10551 endpoints miss, by 0.000705 ns in all
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN hn_bank (not signed off): 26 passed; open: slack

The slack figures equal the first round's to the femtosecond, so the lost
patches did not change timing. IR drop is 0.243% on ``VDD`` and 0.247% on
``VSS``, the port registers lie within 15.8 ps of the mean clock arrival at
SS, the clock-pin slew is 29.9 ps at TT, and power is 23.1 mW. The figures
went to ``runs/signoff.csv``.

Worst slack and missing endpoints at sign-off, before (the sign-off of
``stacks_third``) and after the round. ``fold`` reads as ``func``:

=================  ======================  ======================
Mode and corner    Before                  After
=================  ======================  ======================
func, SS           setup -20.3 ps (62),    setup -2.7 ps (15),
                   hold +11.3 ps           hold +2.1 ps
func, TT           setup +33.9 ps,         setup +36.1 ps,
                   hold +0.5 ps            hold +1.7 ps
func, FF           setup +56.8 ps,         setup +58.6 ps,
                   hold -5.6 ps (70)       hold -0.7 ps (1)
shift, SS          setup +8,869 ps,        setup +8,886 ps,
                   hold +11.3 ps           hold +2.1 ps
shift, TT          hold +0.5 ps            hold +1.7 ps
shift, FF          hold -5.6 ps (70)       hold -0.7 ps (1)
=================  ======================  ======================

The 15 setup misses at SS are 13 request and L2 fill inputs and two outputs
(``l2_req_data[57]``, ``rsp_data[59]``), by 2.7 ps at most and 13.9 ps in all.
The round left them at +0.9 ps or more on its own parasitics, with the first
route's wires and the placement estimate for the new nets, and the full
detailed route took up to 3.6 ps. The hold miss is the one endpoint that the
round itself left at -0.8 ps. The flow's figures after the route (5_3_eco
-2.6 ps and -0.5 ps) equal sign-off's within 0.2 ps.

======================================  ===============  ===============
Figure                                  Before           After
======================================  ===============  ===============
instances without fill                  27,430           27,572
hold buffers removed and added                           81 and 223
cells in the final report (with fill)   63,143           63,322
wire length                             239,262 um       239,520 um
router violations                       0                0
======================================  ===============  ===============

The runs.csv rows ``bank_eco`` give the flow's figures. Its ``6_final``
report reads hold as -5.0 ps, since that stage reads the constraints before
the clock nets have parasitics (above).

Not checked
-----------

- Hold keeps less than the 5 ps that flat timing at the top takes from a
  block on 26 endpoints at FF (8 request inputs, 5 L2 inputs, 13 register
  paths): the round stops at the setup slack of the input paths at SS, which
  an SLVT hold buffer uses in about 2.2 times its delay at FF. With arrivals this far apart between corners, that margin needs the
  ungated register tree to scale like the gated subtrees, or a second round
  on the routed wires.
- The round's first extraction also drops the patches of the wires that it
  keeps, which may be why detailed routing over them lost connections. A
  round that extracts in a session of its own and keeps the untouched wires
  was not tried.
- Flat timing at the top was not run on this layout, and the top's layout
  in run ``top_fold_copies`` was built on the views of ``stacks_third``,
  before this round.
