Top grid for the switched rail
==============================

Sign-off of run ``top_fold_copies`` with each bank at its own run's
23.14 mW left ``VDD_SW`` over its limit:

.. code-block:: text

   Net              : VDD_SW
   Total power      : 9.25e-02 W
   Worstcase IR drop: 1.35e-02 V
   Percentage drop  : 1.93 %

Where the drop lies
-------------------

The sign-off's own analysis script for ``VDD_SW`` was run again on the same
database with ``write_pg_spice`` added, and ``scripts/ir_layers.py`` solved the
written grid (1.930% at bank 5's sink, as the analysis gave) and reported the
drop of the nodes on each layer over bank 5:

=====  ==============  ===========
Layer  Median          Worst
=====  ==============  ===========
M9     0.60%           1.02%
M8     0.60%           1.13%
M7     0.64%           1.34%
M6     0.64%           1.79%
M5     0.67%           1.93%
=====  ==============  ===========

Along the bank's middle, M9 reads 0.47% under the bump columns and 0.9 to
1.0% between them, 50 um apart. Half of the drop is therefore the spread on
M8 from the bump columns (1.6 um straps at 12.5 um), and 0.7% lies between
M8 and the bank pattern on M6, through one ``VDD_SW`` strap on M7 in each
12.8 um.

Fix
---

- M8 pairs at half the pitch, 6.18 um, still a whole number of pitches
  between the bank rows' middles. M8 carries no signals, and its widest strap
  is 2 um (``PDN-0107`` refused 3.2 um), so the pitch was halved rather than
  the width doubled. This applies to ``VDD`` and ``VSS`` too.
- The bump map was generated again from the new floorplan
  (``make top_bumps``): the south strip's ``VDD`` bumps now feed two M8 straps
  each. The other sites are unchanged.

A second ``VDD_SW`` strap on M7 midway between each pair over the south row
was tried as well. It took about 4% of the M7 tracks over the south banks,
and the first global route of run ``top_rebuild`` (``top_grt_hold``) left 241
of overflow on M7 against 19 before, so it was taken out again.

Result
------

The same analysis on the floorplan database (the grid is complete at the
floorplan, and ``VDD_SW`` feeds only the four banks):

=================================  ==========  ==============  ============
Grid                               ``VDD_SW``  M9 worst        M6 worst
=================================  ==========  ==============  ============
before (``top_fold_copies``)       1.93%       1.02%           1.79%
M8 at 6.18 um                      1.55%
M8 at 6.18 um, second M7 strap     1.24%       0.61%           1.05%
=================================  ==========  ==============  ============

The grid as committed gives 1.55% at worst, against the limit of 1.8%.
``VDD`` and ``VSS`` need the top's cells placed and were not measured here;
their figures come with the next routed top and its sign-off.
