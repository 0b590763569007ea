Top placement: complete make run
================================

The changes recorded in ``babax_hn_top_timing.rst`` were taken through a
complete ``make place LEVEL=babax_hn`` run from the committed files, with the
scan ports' operational budget set to 100 ps (they carry no data outside
shift). The final repair stage no longer stops on the clamp enables, so the
figure below comes from the flow itself and not from a repair run by hand.

.. code-block:: text

   stage 3_place
   wns_ps -2.9
   tns_ps -14.3
   hold_ps 7.3
   utilization_pct 72.9
   cells 49358
   slvt_pct 3.1

=========================  ==================  ==================
Figure (SS, func)          Repair by hand      make run
=========================  ==================  ==================
WNS                        -69.3 ps            -2.9 ps
TNS                        -0.14 ns            -0.014 ns
Hold (ideal clocks)        +7.5 ps             +7.3 ps
Placed cells               49,417              49,358
=========================  ==================  ==================

The bank views used were written at 20:00 from the bank's placement before
its global-route repair; the bank's port timing changed little in that step.
The fold and shift modes were not timed after repair, and the global route of
the top, which sets the spine height, had not finished when this record was
written. The picture ``babax_hn_place.png`` is drawn by
``scripts/plot_placement.py``: the epoch counters gather at the west end of
the spine, near the register port, and each bank's crossbar sits under it.
