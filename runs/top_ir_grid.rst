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
- A second ``VDD_SW`` strap on M7 midway between each pair over the south
  row, in the switched grid only. It takes about 4% of the M7 tracks over the
  south banks.
- The bump map was generated again from the new floorplan
  (``make top_bumps``): the south strip's ``VDD`` bumps now feed two M8 straps
  each. The other sites are unchanged.

Result
------

The same analysis on the floorplan database with the new grid (the grid is
complete at the floorplan, and ``VDD_SW`` feeds only the four banks):

=====  ==============  ===========
Layer  Median          Worst
=====  ==============  ===========
M9     0.27%           0.61%
M8     0.27%           0.68%
M7     0.27%           0.83%
M6     0.28%           1.05%
M5     0.29%           1.23%
=====  ==============  ===========

``VDD_SW`` reads 1.24% at worst (banks 4 to 7: 1.24, 1.23, 1.22, 1.20%),
against 1.93% before and the limit of 1.8%. ``VDD`` and ``VSS`` need the
top's cells placed and were not measured here; their figures come with the
next routed top and its sign-off. Routing over the south banks with the
added M7 straps is not yet judged.
