Bank placement: port registers pulled to their pins
===================================================

The response, L2 request and status outputs miss their budgets by 20 to 110 ps
after placement, because their registers sit among the logic that feeds them and
the wire to the south edge comes after the register. A trial moved every
register that reaches a port through buffers and inverters alone (233 of them)
next to the port's buffer before timing repair, then legalized.

.. code-block:: text

   [INFO FLW-0040] 233 port registers moved to their pins
   tns max -32341.83
   wns max -338.88

=====================  ===========  ==========
Worst slack            Left alone   Pulled
=====================  ===========  ==========
``rsp_*`` outputs      -46 ps       -80 ps
``l2_req_*`` outputs   -27 ps       -55 ps
status outputs         -66 ps       -140 ps
``l2_*`` inputs        -12 ps       -66 ps
TNS                    -27.1 ns     -32.3 ns
=====================  ===========  ==========

Every figure got worse. The output registers also feed their own hold muxes and
internal logic, and the repair buffers placed for the old position stayed
behind, so the moved registers drove long wires both ways. The step was
dropped. The outputs are to be fixed in the RTL (a register for the port alone)
rather than by placement.
