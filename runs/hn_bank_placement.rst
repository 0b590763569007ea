Bank placement: timing at SS and what limits it
===============================================

The bank is placed from the RTL as it stood on the first full synthesis, with the
SRAM pairs in the corners, scan flops swapped in and one round of setup repair
with both corners loaded. Timing is at SS with placement parasitics, ideal
clocks, 5% derates (10% on the SRAMs) and 33 ps of setup uncertainty.

Port budgets
------------

The bank's budgets follow from the top's. Requests leave a port buffer register
in the spine and cross the arbiter and the 16-to-1 crossbar under the bank in one
cycle, so the top takes 900 ps and the bank keeps 178 ps from its pin to the input
register (1,078 ps after uncertainty). ``req_ready`` and ``rd_ok`` steer that
arbiter in the same cycle and get 940 ps. Responses must reach either top edge
with 555 ps of output delay left, which needs about 385 ps of wire and clamp, so
the bank keeps 138 ps from its response register (940 ps of output delay). The L2
ports run one cycle to the link registers in the east strip, 940 ps out and 900 ps
in. The reset takes 500 ps in the top, leaving the bank most of the cycle for its
reset tree. The quasi-static controls get 600 ps, and the status outputs 900 ps.

=================================  ===========  ===========
Ports                              Input (max)  Output (max)
=================================  ===========  ===========
``req_valid``, ``req_data``        900 ps
``req_ready``, ``rd_ok``                        940 ps
``rsp_*``                                       940 ps
``l2_req_*``                                    940 ps
``l2_*credit``, ``l2_*fill_*``     900 ps
``rst_n``                          500 ps
``bank_id``, ``fold``,             600 ps
``threshold``, ``sweep_*``
status outputs, ``scan_out``                    900 ps
``scan_en``, ``scan_in``           500 ps
=================================  ===========  ===========

Minimum delays are 0, drivers BUFx2_ASAP7_75t_R and loads 4 fF on every port.

Results
-------

==========================  ================
WNS, TNS (placed)           -283 ps, -23.4 ns
WNS, TNS (global route)     -285 ps, -41.5 ns
Hold (ideal clocks)         +7.7 ps
Register to register        +129 ps
Cells, area                 25,264, 6,842 um2
Utilization                 58.8%
Threshold voltage           2.1% RVT, 95.8% LVT, 2.1% SLVT
==========================  ================

Repair resized 596 cells (536 of them by threshold voltage), swapped pins on 62
and added 11 buffers:

.. code-block:: text

   [INFO RSZ-0051] Resized 596 instances: 60 up, 0 up match, 0 down, 536 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Every failing path touches a port. Register to register paths meet with 129 ps.

==============================  ========  =====================================
Path                            Slack     Limit and RTL change
==============================  ========  =====================================
``req_*`` to ``u_drain.count``  -283 ps   the STORE count is taken from the
and ``drained``                           port; count it from the input register
``req_valid`` to ``x_*``        -51 ps    ``req_valid`` enables 120 input flops;
                                          load them every cycle, gate ``x_valid``
``l2_hi_fill_valid`` to         -63 ps    the valid enables the 70-bit boundary
``u_l2.upper_fill_data``                  register; load the data every cycle
``init_done``, ``drained``      -59 ps    the port's register also feeds inner
                                          logic; give the port its own register
``rsp_data``                    -50 ps    the register sits with the response
                                          mux, and SDFH needs an inverter; a
                                          register for the port alone
``l2_req_data``                 -27 ps    as for ``rsp_data``
``threshold`` to ``e_tag``,     -21 ps    register ``threshold`` and ``fold``
``e_writer``, ``e_count``                 once at the boundary
==============================  ========  =====================================

With the first three changes the worst path would be an output at about -60 ps,
and with dedicated port registers the bank should meet its budgets.

Not checked
-----------

The clock tree, hold repair, shift timing through the chains (SI pins are open
for stitching), detailed routing and DRC are the next stage's.
