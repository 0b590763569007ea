Bank floorplan: outline and SRAM row
====================================

Outline
-------

The first synthesis of the bank gave 23,379 cells, of them 5,141 flops and nine
clock gates, and 6,220 um2 with the four SRAMs (3,469 um2 of cells). The outline
is set from the netlist's placed area (LEF sizes, 6,272 um2) at 54% utilization
and 1.6:1, rounded up to whole sites and rows, with a margin of 1.08 um:

==================  ======================
Core                136.35 x 85.32 um
Die                 138.51 x 87.48 um
Utilization         53.9% at the floorplan
Rows                316, 968 after the cuts
Taps and endcaps    469 and 1,284
==================  ======================

The plan's estimate (132 x 82 um) came from 2,800 um2 of SRAM by Liberty and
3,000 um2 of cells, so the outline is 3% wider and taller.

SRAM row
--------

The first placement put the two facing pairs with their channels at a quarter
and three quarters of the width. That left three strips of logic beside the SRAM
row (11 um at the west and east edges, 23 um in the middle), whose nets to the
channels could only pass over the SRAMs, where M2 and M4 are blocked. Global
routing on M2 to M5 overflowed over the SRAMs:

.. code-block:: text

   M2              210806        138176           65.55%             3 /  1 / 3179
   M3              293398        200884           68.47%             1 /  2 / 584
   Total           932807        494613           53.02%             6 /  7 / 4534

Each pair now stands in a corner, flush with the west or east core edge, and the
PFT and engine take the 45 um between the pairs. The channels stay 12 um wide.

=====================  =================  ==============
Figure                 Pairs at quarters  Pairs in corners
=====================  =================  ==============
Overflow (M2 to M5)    4,534              4
M2, M3 usage           65.6%, 68.5%       58.3%, 56.4%
Wire length            367,150 um         307,989 um
WNS placed             -300 ps            -283 ps
WNS after route        -729 ps            -285 ps
=====================  =================  ==============

Detailed routing was not run, so no DRC count exists yet.
