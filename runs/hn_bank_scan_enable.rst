Bank placement: scan enable under case analysis
===============================================

The functional mode holds ``scan_en`` at 0 by case analysis, so that shift paths
are timed only in the shift mode at 10 ns. With that constraint in the flow's
SDC, the placed bank lost all timing. The worst path started at the clock source
and ended on a flop's SE pin, with 45 ns of clock network delay:

.. code-block:: text

   Startpoint: clk (clock source 'clk')
   Endpoint: g_entry[0].u_entry.merge_data[14]_reg
                        45259.8 45259.8   clock network delay
                             -54144.1   slack (VIOLATED)

Cause
-----

``buffer_ports`` skips an input under case analysis, so ``scan_en`` kept its
direct loads, the six SE pins of the PFT clock gates. The scan swap took the
output net of the port net's single sink as the buffered scan enable, and that
sink was a clock gate, so every SE pin of 5,146 flops went onto a gated clock.

Fix
---

The resize stage now puts a buffer on every input that ``buffer_ports`` left
unbuffered (``insert_buffer`` with an explicit name, since it crashes in
``makeNewName`` without one). The scan swap uses the buffer's output only when the
port net has exactly one sink and that sink is a buffer.

=============  =============  ===========  ===========
Stage          Figure         Before       After
=============  =============  ===========  ===========
3_4_scan       WNS            -54,144 ps   -458 ps
3_place        WNS            -1,822 ps    -302 ps
3_place        TNS            -9,382 ns    -27.1 ns
=============  =============  ===========  ===========

Shift timing itself (10 ns) was not checked at placement, since the SI pins are
not yet stitched.
