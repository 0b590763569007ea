Top spine height from the first congestion map
===============================================

The global route of the placed top with the planned 40 um spine did not
finish: over 30 minutes of rip-up, then GRT-0229 (a vertical edge usage of
65535 at the east edge). A route stopped after its first pass gave the map
below, by layer and by part of the floorplan (``scripts/top_congestion.py``,
``make top_congestion``).

.. code-block:: text

   layer    usage_pct   max_h   max_v  overflow
   m2            58.5      42       2    226487
   m4            56.9      28       0    145579
   m6            37.1      22       0    118234
   total         30.9      96      24    495590

   part                  h_tiles  h_overflow  v_tiles  v_overflow
   spine, column 1          2237       22442       83         707
   spine, column 2          2788       25933       29         444

Nearly all overflow is horizontal, in the spine's two middle columns.
Counting nets whose pins lie on both sides of a vertical cut gave 2,763 to
2,992 nets across the middle of the die. A 40 um spine has about 1,850
horizontal tracks after the reserve, and M6 over the two bank rows about
2,600 more, so the middle carried close to its whole capacity before any
local wiring.

The spine is now 80 um, which doubles its horizontal tracks. The die grows
from 605.2 x 238.1 um to 604.4 x 277.0 um (the edge strips also went from 12
to 11.5 um to stay within the 12 um channel limit once snapped to the site
grid). The first pass of the router then left 92,568 of overflow (from
495,590), still mostly in spine columns 1 and 2, where the epoch counters and
the arbiters pack the western half. Placement density 0.40 with
routability-driven inflation replaced 0.55; the picture was much the same.

==========================  ============  ============
Figure                      40 um spine   80 um spine
==========================  ============  ============
first-pass overflow         495,590       92,568
placed WNS at SS, func, ps  -2.9          -0.2
placed cells                49,358        48,837
==========================  ============  ============

Whether 80 um routes cleanly is decided by the full pass (see
``first_full_pass``).
