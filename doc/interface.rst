Babax-HN interface
==================

Babax-HN is the coherence home of one 16-core DSP cluster. This manual gives
what is seen at its ports and registers: the messages, their ordering, the
register map and the power and fold sequences. Every rule that a testbench
needs is stated here once. The internal structure is in the specification.

Addresses and fields
--------------------

Byte addresses are 40 bits, lines are 64 bytes and words are 32 bits. Messages
carry the 38-bit word address ``wa = addr[39:2]``.

======================  ======================  =============================================
Field                   Bits of ``wa``          Use
======================  ======================  =============================================
word in line            ``wa[3:0]``             selects one of 16 words
line address            ``wa[37:4]``            ``line = addr[39:6]``, 34 bits
bank, unfolded          ``wa[6:4]``             ``line[2:0]``
bank, folded            ``wa[5:4]``             ``line[1:0]``, banks 0 to 3 only
L2 slice                ``wa[6:4]``             ``line[2:0]`` in both mappings
set index               ``wa[14:7]``            ``line[10:3]`` in both mappings
tag                     ``wa[37:15], wa[6]``    ``line[33:11]`` with ``line[2]`` as bit 23
======================  ======================  =============================================

All multi-bit fields are given most significant field first. Bit 0 is the
least significant bit of every bus.

Core request (80 bits)
~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  =======================================================
Bits       Field        Meaning
=========  ===========  =======================================================
[79:76]    opcode       1 READ, 2 STORE, 3 EVICT, 4 BARRIER; others reserved
[75:38]    wa           word address; READ and EVICT ignore ``wa[3:0]``
[37:34]    mask         byte enables of a STORE, bit 0 for bits 7:0
[33:32]    reserved     written as 0, ignored
[31:0]     data         STORE data
=========  ===========  =======================================================

A request with a reserved opcode is dropped when it enters the port buffer and
sets the core's bit in ``ERROR``. BARRIER ignores every field but the opcode.

Response (128 bits)
~~~~~~~~~~~~~~~~~~~

==========  ===========  ======================================================
Bits        Field        Meaning
==========  ===========  ======================================================
[127:112]   dest         destination mask, bit c for core c
[111:108]   opcode       1 FILL, 2 UPDATE, 3 INVALIDATE
[107:70]    wa           word address
[69:66]     mask         byte enables (UPDATE, INVALIDATE with writer)
[65:64]     reserved     0
[63:0]      data         FILL: two words; UPDATE and INVALIDATE: see below
==========  ===========  ======================================================

==============================  ==============================================
Message                         Fields
==============================  ==============================================
FILL beat k (k = 0 to 7)        ``wa`` is the line with ``wa[3:0] = 2k``, mask
                                4'hF, ``data[31:0]`` word 2k, ``data[63:32]``
                                word 2k+1
UPDATE                          ``wa`` and mask of the STORE, ``data[31:0]``
                                the STORE data, ``data[35:32]`` the writer,
                                ``data[36]`` 1, ``data[63:37]`` 0
INVALIDATE from a STORE         as UPDATE: the writer applies the word and
                                keeps the line, every other addressee drops it
INVALIDATE from a victim or     ``wa`` is the line with ``wa[3:0] = 0``, mask
sweep                           0, data 0 (``data[36]`` 0: no writer)
==============================  ==============================================

L2 request (80 bits) and fill beat (70 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  =======================================================
Bits       Field        Meaning
=========  ===========  =======================================================
[79:78]    opcode       1 READ (a whole line), 2 WRITE (one word, masked)
[77:75]    index        PFT entry of a READ, 0 for a WRITE
[74:37]    wa           READ: the line with ``wa[3:0] = 0``; WRITE: the word
[36:33]    mask         byte enables of a WRITE, 0 for a READ
[32]       reserved     0
[31:0]     data         WRITE data, 0 for a READ
=========  ===========  =======================================================

=========  ===========  =======================================================
Bits       Field        Meaning
=========  ===========  =======================================================
[69:67]    index        PFT entry of the READ that this beat answers
[66:64]    beat         k: words 2k and 2k+1 of the line
[63:0]     data         word 2k in bits 31:0
=========  ===========  =======================================================

Top ports
---------

All ports but ``reg_*``, ``pwr_sw_good`` and the resets are sampled or driven
on the rising edge of ``clk``.

==============================  =====  =====  ===============================
Port                            Dir    Width  Function
==============================  =====  =====  ===============================
``clk``                         in     1      core clock, 1.111 ns
``rst_n``                       in     1      core reset, active low
``creqN_valid``                 in     1      request of core N (N = 0 to 15)
``creqN_data``                  in     80     core request
``creqN_ready``                 out    1      port buffer has room
``crsp_nB_valid``               out    1      response of bank B, north copy
``crsp_nB_data``                out    128    response of bank B, north copy
``crsp_sB_valid``               out    1      response of bank B, south copy
``crsp_sB_data``                out    128    response of bank B, south copy
``crsp_bar_ack``                out    16     one-cycle barrier acknowledge
``l2_B_req_valid``              out    1      request to L2 slice B
``l2_B_req_data``               out    80     L2 request
``l2_B_req_credit``             in     1      slice B returns one credit
``l2_B_fill_valid``             in     1      fill beat from slice B
``l2_B_fill_data``              in     70     fill beat
``reg_clk``                     in     1      register port clock, 10 ns
``reg_rst_n``                   in     1      register port reset, active low
``reg_req``                     in     1      4-phase request
``reg_we``                      in     1      write when 1
``reg_addr``                    in     8      register index
``reg_wdata``                   in     32     write data
``reg_ack``                     out    1      4-phase acknowledge
``reg_rdata``                   out    32     read data, valid with ack
``pwr_sw_off``                  out    1      rail of banks 4 to 7 off
``pwr_sw_good``                 in     1      rail is good, asynchronous
``scan_mode``                   in     1      static test mode
``scan_en``                     in     1      scan shift enable
``scan_in``                     in     41     scan chain inputs
``scan_out``                    out    41     scan chain outputs
==============================  =====  =====  ===============================

The north and south copies of a response are equal in every cycle. Core c
takes bank B's responses from ``crsp_nB`` if c < 8, else from ``crsp_sB``, and
acts on a response only if ``dest[c]`` is 1.

Scan chains 0 to 31 are the banks' (chains 4B to 4B+3 in bank B), chains 32
to 39 are the top's in ``clk`` and chain 40 is the top's in ``reg_clk``.
``scan_mode`` is held at 1 through shift and capture in test and at 0 in
operation.

Electrical budgets
~~~~~~~~~~~~~~~~~~

Inputs are driven and outputs loaded as below in every mode. Delays count from
the mean clock arrival at the home's registers.

==========================  ============  =============  ==================
Ports                       Input delay   Output delay   Driver and load
==========================  ============  =============  ==================
``creq*``                   610 ps        555 ps         BUFx2, 4 fF
``crsp*``                                 555 ps         4 fF
``l2_*``                    450 ps        450 ps         BUFx2, 4 fF
``reg_*``                   4 ns          4 ns           BUFx2, 4 fF
``scan_*`` in shift         555 ps        555 ps         BUFx2, 4 fF
``scan_*`` in operation     100 ps        100 ps         BUFx2, 4 fF
``pwr_sw_off``                            555 ps         4 fF
``pwr_sw_good``, resets     asynchronous                 BUFx2
==========================  ============  =============  ==================

Delays are maximum values, and minimum input and output delays are 0. Chain
40 of the scan ports is timed against ``reg_clk`` with the register port's 4 ns. ``pwr_sw_good`` is asynchronous and
passes a two-stage synchronizer.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other. Both resets are
asserted asynchronously and released asynchronously by the environment.
Inside the home each reset takes effect as soon as its pin is low and is
released through a two-stage synchronizer in its own clock, after which all
state uses synchronous reset. Both pins are held high through scan shift and
capture.

=============  ==========  ==============================================
Reset          Minimum     Effect
=============  ==========  ==============================================
``rst_n``      8 ``clk``   clears every ``clk`` register of the top and the
               cycles      banks, the power controller included and the
                           register port excepted, and drops every queued
                           request, response and L2 credit
``reg_rst_n``  4 ``reg_    clears the register port only
               clk``
               cycles
=============  ==========  ==============================================

After ``rst_n`` is released, ``creqN_ready`` stays 0 until the banks have
cleared their directories (``init_done``), about 270 cycles. A request is
accepted in the first cycle in which ``creqN_ready`` is 1. L2 is reset with
the home: every slice starts with 16 credits for its port, and fill beats or
credits that arrive while ``rst_n`` is asserted are dropped.

The register port makes no access from the third ``clk`` edge after ``rst_n``
falls until the reset ends. A register transfer whose access was made before
then is acknowledged with the data it read, and the reset then clears what it
wrote. If the access had not been made by then, it is made after the reset
ends, and the transfer is acknowledged and takes effect. A register transfer
cut by ``reg_rst_n`` is not acknowledged. It takes effect if its access had
already been made in ``clk``, so the host repeats the transfer after the reset.

Core request port
-----------------

A transfer takes place at a rising edge where ``creqN_valid`` and
``creqN_ready`` are both 1. ``creqN_ready`` comes from a register, and is 1
whenever the core's two-entry port buffer has room, with one exception. If a
request with a reserved opcode is transferred while the buffer holds one
request that does not leave at the same edge, ``creqN_ready`` is 0 in the next
cycle although the buffer has room. Requests of one core enter banks in the
order of transfer.

Responses
---------

Each bank drives one response a cycle at most, with no backpressure. A bank
sends UPDATE and INVALIDATE ahead of FILL beats, and FILL beats still get at
least every other cycle. The one exception is beat 7, which waits while a
request to the same line is in the bank, for at most 32 cycles (the entry is
freed as beat 7 leaves, and the bank then stops taking requests for one slot
to let it go; the longest wait seen in the testbench is 20 cycles). UPDATE and INVALIDATE leave in the order in which the
bank decides them, and the beats of one FILL leave in order. A FILL has
started when its beat 0 has left. A beat carries the entry's data as it stands
in the cycle the beat leaves, so a beat never carries a word older than an
UPDATE that left before it, and a beat passes no waiting UPDATE or INVALIDATE
but the ones that will arrive right behind it with a word at least as new.
An L1 therefore never sees a word of a line go back to an older value.

Protocol
--------

The L1 caches are write-through and hold no dirty data. The home keeps a
directory of sharers for each tracked line and holds line data only while a
fill is in flight, in the pending-fill table (PFT) of the bank.

READ
  Every READ gets the whole line as eight FILL beats. A READ of a line whose
  PFT entry has not started its FILL joins that entry's waiters. Any other READ
  allocates a PFT entry and sends an L2 READ. A READ that misses the directory
  also takes a way of its set: an invalid way, else one chosen by an LFSR
  among ways with no fill in flight. The victim's sharers get INVALIDATE. The
  reader joins the sharers, and a reader other than the line's last writer
  restarts its update counter. When all
  eight beats are in, the FILL is sent to the entry's waiters and the entry is
  freed after beat 7.

STORE
  Every STORE from core w writes the word to L2 and gets one response, which
  is sent to the sharers and to w itself, less the waiters of an entry whose
  FILL has not started. Where that leaves no core, no response is sent. The writer's L1 changes its own copy only when that
  response arrives, so every copy takes the stores to one word in the order
  of the bank. An L1 that does not hold the line ignores the response. Where
  a FILL is in flight, the bytes are merged into the entry, and beats from L2
  never overwrite merged bytes.

Switching
  When w equals the line's last writer its counter counts up (to 15), else
  the last writer becomes w and the counter restarts at 1. When the counter
  is at or above ``THRESHOLD`` (0 disables switching), the response is
  INVALIDATE instead of UPDATE and every sharer except w and the waiters of an
  unstarted FILL is removed, and a line left with no sharers is untracked
  unless a fill of it is in flight. While a FILL of the line has started and its
  entry is not yet free, the response stays UPDATE to all sharers and the
  switch waits for a later STORE.

EVICT
  Removes the core from the line's sharers. An L1 sends EVICT only for a line
  it holds whose FILL is complete. An EVICT that matches no tracked
  line, or comes from a core that is not a sharer, is ignored. A line with no
  sharers left is untracked.

BARRIER
  Waits at the head of its core's port buffer until every bank has sent the
  responses and L2 writes of that core's earlier STOREs. The barrier then
  leaves the buffer at the edge that raises ``crsp_bar_ack[c]``, which is 1
  for one cycle for each barrier.
  A barrier sends nothing to L2 or to other cores.

The L1 applies an UPDATE or INVALIDATE with writer to a line it holds, or to
a line whose FILL beats are arriving. A FILL beat writes the words it carries.

Where requests meet
-------------------

==================================  =========================================
Case                                Outcome
==================================  =========================================
READ and STORE to one line          Bank order. A STORE decided before the
                                    READ's FILL starts is in the FILL data; a
                                    later one reaches the reader as UPDATE.
Two STOREs to one word              Bank order; every L1 copy and L2 end with
                                    the later one.
STORE during a fill                 Merged into the entry, sent to L2, and
                                    sent as UPDATE to the waiters once the FILL
                                    has started.
UPDATE overtaking FILL beats        Cannot reach a waiter before beat 0: the
                                    FILL starts before the UPDATE is decided.
                                    UPDATEs may pass later beats, which carry
                                    the merged word as well.
EVICT crossing INVALIDATE           The EVICT finds the core gone and is
                                    ignored.
READ after EVICT of one core        Request order of the core.
BARRIER behind STOREs               Acknowledged only after every bank has
                                    sent the responses and L2 writes of the
                                    core's earlier STOREs.
Requests of different cores         Free order across banks; one bank serves
                                    the heads of the port buffers round robin.
Fold or unfold during traffic       Requests wait in the port buffers; those
                                    accepted before the sequence are finished
                                    first, in the old mapping.
Set fully pinned by fills           The READ waits in the bank (up to two
                                    READs), the bank stops accepting, and the
                                    READs are retried in order after a fill
                                    completes.
==================================  =========================================

L2 port
-------

Each bank sends at most one L2 request a cycle on ``l2_B_req``. A slice
returns a credit for each request it has taken, by a one-cycle pulse on
``l2_B_req_credit``, and starts with 16. A slice processes the requests of
its port in order, and answers every READ with eight beats in any order and
at any rate. Line ``line[2:0] = s`` always lives in slice s: while folded,
bank b (b = 0 to 3) sends requests for lines with ``line[2] = 1`` through
port ``l2_(b+4)``, and takes those beats and credits from that port.

Register port
-------------

The port is a 4-phase handshake in ``reg_clk``. The host sets ``reg_we``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req``, and holds them until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is 1. The host then
drops ``reg_req``, and ``reg_ack`` falls. A transfer takes about 8 cycles of
``reg_clk``. The register access itself happens in ``clk``.

======  ==================  ======  ==========  ==================================
Index   Name                Access  Reset       Contents
======  ==================  ======  ==========  ==================================
0x00    ``ID``              R       0x48420100  fixed value
0x01    ``THRESHOLD``       RW      0           [3:0] switching threshold,
                                                [31:4] read 0
0x02    ``EPOCH_LENGTH``    RW      0           [31:0] epoch in ``clk`` cycles,
                                                0 for no epoch ends
0x03    ``POWER_CMD``       W                   one command bit (see below),
                                                reads 0
0x04    ``POWER_STATUS``    R                   see below
0x05    ``ERROR``           R/W1C   0           [15:0] reserved opcode by core,
                                                [23:16] parity error by bank
0x06    ``EPOCH_COUNT``     R       0           [31:0] epochs ended
0x10+c  ``UPDATES_c``       R       0           update count of core c in the
                                                last epoch
0x20+c  ``INVALIDATES_c``   R       0           invalidation count of core c in
                                                the last epoch
======  ==================  ======  ==========  ==================================

Other indexes read 0 and ignore writes. Bits that no table names read 0. In
``ERROR``, an error in the cycle of a clearing write stays set.

=====  ==================  ==================================================
Bit    ``POWER_CMD``       Taken only when
=====  ==================  ==================================================
0      FOLD                unfolded and no sequence running
1      UNFOLD              folded, isolation off, ``init_done[7:4]`` seen
                           since isolation was released, no sequence running
2      ISO_SET             folded, ``idle[7:4]`` and no sequence running
3      ISO_CLEAR           power good and a bank reset completed since
4      SW_OFF_SET          isolation on
5      SW_OFF_CLEAR        always
6      BANK_RESET          isolation on and ``pwr_sw_off`` 0: holds banks 4
                           to 7 in reset for 16 cycles, then releases them
=====  ==================  ==================================================

A write that does not set exactly one bit, one of bits 6:0, or a command that
is not taken, changes nothing and sets ``POWER_STATUS[8]``, which the next
command that is taken clears. ``SW_OFF_SET`` also puts banks 4 to 7 back in
reset.

``POWER_STATUS`` shows the controller's registers, not the outputs that
``scan_mode`` forces.

=======  ========================================================
Bit      ``POWER_STATUS``
=======  ========================================================
0        folded
1        isolation on
2        ``pwr_sw_off``
3        ``pwr_sw_good``, synchronized
4        banks 4 to 7 in reset
5        bank reset completed since power good
6        fold or unfold sequence running
7        ``init_done[7:4]`` seen since isolation was released
8        last command refused
[23:16]  ``init_done`` of banks 7 to 0, after the clamps
[31:24]  ``idle`` of banks 7 to 0, after the clamps
=======  ========================================================

The reset state is folded with isolation on, the rail requested on and banks
4 to 7 in reset. Boot runs the power-up sequence:

1. Write ``SW_OFF_CLEAR``.
2. Wait for ``POWER_STATUS[3]`` (power good).
3. Write ``BANK_RESET``, and wait for ``POWER_STATUS[5]``.
4. Write ``ISO_CLEAR``.
5. Wait for ``POWER_STATUS[23:20]`` all 1 (``init_done[7:4]``).
6. Write ``UNFOLD``, and wait for ``POWER_STATUS[6]`` to clear.

Power-down is ``FOLD`` (wait for bit 6 to clear), ``ISO_SET`` and
``SW_OFF_SET``.

Fold and unfold
~~~~~~~~~~~~~~~

A fold or unfold stops all grants from the port buffers, waits until every
bank is idle, sweeps the banks that lose lines, flips the mapping and grants
again. A sweep sends one INVALIDATE with no writer to the sharers of each
tracked line that leaves its bank and untracks it: every line of banks 4 to 7
on fold, and lines with ``line[2] = 1`` in banks 0 to 3 on unfold. Port
buffers keep taking requests up to their two entries while a sequence runs.

Epoch counters
--------------

Each STORE whose response reaches a core other than its writer counts one
event for the writer, an update or an invalidation by the response's opcode.
The home keeps per core a 32-bit update count and a 32-bit invalidation
count, which saturate. When ``EPOCH_LENGTH`` is not 0, every ``EPOCH_LENGTH``
cycles the counts are copied to ``UPDATES_c`` and ``INVALIDATES_c``, the
counts are cleared and ``EPOCH_COUNT`` counts up. A write of
``EPOCH_LENGTH`` restarts the epoch and clears the counts. Events of the
cycle in which an epoch ends count in the next epoch. ``EPOCH_COUNT`` wraps.

Scan and test
-------------

With ``scan_mode`` at 1 the power controller's outputs read rail on, isolation
off, banks 4 to 7 out of reset and the mapping as last set, whatever its
registers hold. Its registers are not on scan chains. ``scan_en`` selects
shift.
