Hand-off views of the bank and of the clean rebuild's top
=========================================================

``make views`` writes a level's hand-off views from its final database into
``build/LEVEL/handoff/``: the GDS, the abstract LEF, a Liberty model at SS, TT
and FF, the netlist, the SPEF of each corner and the SDC of each mode. It
reuses the script that writes the bank's views for the top, one corner a
session and with no driving cell, and it never runs the flow, so that the
views are those of the layout in ``build/``.

It was run at commit ``5b5aa5b`` with four threads on two layouts. The bank's
is its current final database, the third stacked run (``hn_bank_stacks``),
with stage keys matching. The top has not been routed since the clean rebuild,
so its views were written from that run's final database and GDS (commit
``a7fdedf``, ``clean_rebuild``), timed with that run's own bank views
(``make views LEVEL=babax_hn BANK_VIEWS=...``). The bank took 2.1 minutes and
the top 5.1 minutes. At both levels the hand-off netlist equals the flow's
``6_final.v``.

Extraction
----------

The flow extracts with the kit's ``rcx_patterns.rules``, which hold a single
density model, so OpenRCX has one process corner to give. The hand-off
therefore extracts once and writes that SPEF under the SS, TT and FF names,
three identical files, and only the Liberty differs between corners. The
hand-off's extraction equals the flow's ``6_final.spef`` at both levels, the
date line aside.

Bank
----

The hand-off Liberty at each corner and the LEF are byte-identical to
``build/hn_bank/views``, which the top reads and whose content keys the top's
flow. ``make top_views`` through the moved script, into a scratch folder,
wrote the same four files byte for byte.

.. code-block:: text

   outline 137.808 x 86.940 um, class BLOCK
   south: 487 pins: bank_id clk drained evt_core ...
   pins on M5: 487
   SS: 245 inputs, 242 outputs; arcs: min clock tree path 1, max clock tree path 1, Reg Clk to Q 237, hold 242, setup 242
   SS: outputs with no arc: 5 (l2_req_data[32] rsp_data[64] rsp_data[65] rsp_data[110] rsp_data[111])
   CHECK VIEWS PASS

Top of the clean rebuild
------------------------

.. code-block:: text

   outline 604.368 x 277.020 um, class BLOCK
   supply pins: VDD VDD_SW VSS
   north: 1696 pins   south: 1697 pins   east: 1224 pins   west: 164 pins
   pins on M7: 1189   pins on M5: 2204   pins on M4: 739   pins on M6: 649
   SS: 1962 inputs, 2819 outputs; arcs: min clock tree path 2, max clock tree path 2, Reg Clk to Q 2787, hold 1958, setup 1962, combinational 1
   SS: outputs with no arc: 32 (crsp_n0_data[64] crsp_n0_data[65] ... crsp_s3_data[111])
   SS: 0.63 V, 100.0 C, worst ps by interface
     clk                  max_clock_tree_path       465.3  clk
     clk                  min_clock_tree_path       549.5  clk
     creqN_data           setup                      54.6  creq1_data[77]
     crsp_nN_data         clock_to_output          1295.3  crsp_n7_data[59]
     l2_N_req_data        clock_to_output          1320.0  l2_0_req_data[55]
   CHECK VIEWS PASS

TT and FF give the same ports and arcs. The 32 outputs with no arc are the
reserved response bits 64, 65, 110 and 111 that banks 0 to 3 tie to 0, and
the only combinational arc runs from ``scan_mode`` to ``pwr_sw_off``.
``rst_n``, ``reg_rst_n`` and ``pwr_sw_good`` have setup arcs from their
one-period bounds and no hold arc. The model's least clock tree path at the
``clk`` pin is above its greatest at every corner (549.5 against 465.3 ps at
SS). This was not traced further, and the integration notes give the flat
figures of the clean rebuild instead. The full report is
``build/babax_hn/reports/views.rpt``.

Constraints read back
---------------------

Each written SDC was read in a scratch OpenSTA session that is not part of
the flow, with the SS libraries, the hand-off netlist and SPEF. The worst
setup slack of each mode matches sign-off's at SS on the same layouts, and so
does the top's hold slack in ``func``:

===========  ================  ================  ======================
Mode         Bank setup, ps    Top setup, ps     Top hold, ps
===========  ================  ================  ======================
``func``     -20.3             -555.7            -66.2
``fold``     -20.3             -545.0            -66.2
``shift``    8,863.4           -84.6             -13.4
===========  ================  ================  ======================

A first version wrote the SDC from a session with both of the flow's
corners. The bank's SDC then named the SRAM's fast library
``fakeram_256x64_ff``, which only the flow makes, and a reader without it
warned on two derates (STA-0353). The SDC session now reads the SS libraries
alone, so the reference registers of the port budgets are chosen at SS.

Failing inputs
--------------

The check that ends ``make views`` was run on damaged copies of the bank's
views, and ``make views`` on missing inputs:

=========================================  ==========================================
Input                                      Result
=========================================  ==========================================
LEF without pin ``rd_ok``                  CHECK VIEWS FAIL (3): Liberty pins not in
                                           the LEF: rd_ok, at each corner
TT Liberty cut off at 200,000 bytes        read_liberty stops (STA-1866), exit 1
SS Liberty renamed as the FF one           CHECK VIEWS FAIL (1): nominal voltage
                                           0.63 V, not the kit's 0.77 V
TT Liberty without ``nom_voltage``         CHECK VIEWS FAIL (1)
``BANK_VIEWS`` naming an empty folder      views: build/no_bank_views/hn_bank_SS.lib
                                           is missing or empty, make stops
no final database                          views: build/no_level/6_final.odb is
                                           missing or empty, make stops
=========================================  ==========================================

An empty output was not forced. The outputs pass through the same test as the
inputs.

Not done
--------

The new top layout has no views yet, and every top figure here belongs to the
clean rebuild, with the previous bank and the top's RTL before its grant
registers and reset synchronizers. The SDC was read back at SS only. The LEF
was not placed in a cluster floorplan, and the GDS was copied from the flow
without a check of its own.
