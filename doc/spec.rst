Babax-HN specification
======================

.. |pft_entries| replace:: six

Babax-HN is the coherence home of one 16-core DSP cluster. The L1 data caches
are write-through and never hold dirty data, so every store reaches the home as
a byte-masked update of one 32-bit word. The home keeps a sparse directory of
the cores that share each line, sends each update to the sharers and to the
writer, and writes the word through to L2. A line that one core keeps
rewriting is switched to invalidation. Line data lives in L2, and the home
holds a line only while its fill is in flight.

The design has two levels. The bank partition ``hn_bank`` is hardened once and
placed eight times, and the top ``babax_hn`` holds the core ports, the
crossbar, the barrier tracker, the epoch counters, the register port, the power
controller, the isolation clamps and the L2 links. Banks are interleaved by
line address. Banks 4 to 7 form a power domain on their own rail (``VDD_SW``),
which is switched off while the home is folded onto banks 0 to 3.

The design is built in ASAP7 with the ``asap7sc7p5t`` library in RVT, LVT and
SLVT, and with the platform's ``fakeram_256x64`` memories, four in each bank.
SLVT cells are limited to 28% of the cells of each level and of the whole.

The messages, ports, registers and ordering rules seen from outside are
given in the interface manual.

The design follows two reference documents. The barrier follows
"Performance of Weak Consistency Schemes on the DEC Alpha", Section 4.1 (the
hardware memory barrier). The epoch counters follow the article on coordinated
management of last-level cache and memory bandwidth, Section 4 (the per-core
resource monitor counted in epochs).

Clocks and modes
----------------

``clk`` runs at 900 MHz (1.111 ns) and at 10 ns in scan shift. ``reg_clk``
runs at 100 MHz (10 ns) and is asynchronous to ``clk``. Every register with a
reset, but the four stages of the two reset synchronizers, uses a synchronous
reset, because the ASAP7 scan flops have no asynchronous reset.
Scan chains stay within one clock and one power domain.

=========  ==========================================================
Mode       Conditions
=========  ==========================================================
``func``   all banks on, ``fold`` and isolation 0
``fold``   banks 4 to 7 off, ``fold`` and isolation held at 1 by case
           analysis on the power controller's outputs
``shift``  ``scan_mode`` and ``scan_en`` 1, ``clk`` at 10 ns
=========  ==========================================================

Targets hold at the SS corner (0.63 V, 100 C) with 5% OCV, and hold also at
FF. Clock uncertainty is 33 ps for setup and 8 ps for hold.

Directory
---------

Address fields are defined in the interface manual, section Addresses and
fields. Each bank holds a 4-way, 256-set sparse directory in four
``fakeram_256x64`` memories, one per way, behind the ``hn_sram`` wrapper. The
set index is ``line[10:3]`` in both mappings, so a line keeps its set when the
home folds. The tag holds ``line[33:11]`` and, as its top bit, ``line[2]``,
which tells apart the two lines that share a folded bank and set.

==========  ============  ===================================================
Bits        Field         Content
==========  ============  ===================================================
[23:0]      tag           ``line[33:11]`` in bits 22:0, ``line[2]`` in bit 23
[25:24]     state         0 invalid, 1 valid, 2 and 3 never written
[41:26]     sharers       bit c for core c
[45:42]     last writer   core number of the last STORE
[49:46]     counter       STOREs in a row by the last writer, up to 15
[51:50]     parity        bit 50 is the XOR of bits 25:0, bit 51 the XOR of
                          bits 49:26
[63:52]     unused        written 0
==========  ============  ===================================================

Parity is even, so the all-zero word that the clear writes is an invalid entry
with good parity. The line of a directory entry is rebuilt from the tag, the
set index and the bank number (``line[1:0]``), which is what a victim
INVALIDATE and a sweep send.

Bank
----

The bank takes one request every two cycles from the crossbar, decides it
against the directory and the pending-fill table (PFT), writes the directory
back, and sends at most one response and one L2 request for it.

Bank ports
~~~~~~~~~~

Every output comes from a register. Inputs enter registers with little logic in
front.

=========================================  ===  =======  ========================================
Port                                       Dir  Width    Function
=========================================  ===  =======  ========================================
``clk``, ``rst_n``                         in   1, 1     clock, core reset released in ``clk``
``bank_id``                                in   2        ``line[1:0]`` of this bank, static
``fold``                                   in   1        folded mapping, changes only while idle
``threshold``                              in   4        switching threshold, quasi-static
``req_valid``, ``req_data``                in   1, 84    core number in bits 83:80, the core
                                                         request in bits 79:0
``req_ready``                              out  1        any request may be granted at the next edge
``rd_ok``                                  out  1        a READ may be granted at the next edge
``rsp_valid``, ``rsp_data``                out  1, 128   response output register
``l2_req_valid``, ``l2_req_data``          out  1, 80    L2 request register
``l2_req_credit``                          in   1        credit from the bank's own slice
``l2_fill_valid``, ``l2_fill_data``        in   1, 70    fill beat from the bank's own slice
``l2_hi_req_credit``                       in   1        while folded, credit from slice b+4
``l2_hi_fill_valid``, ``l2_hi_fill_data``  in   1, 70    while folded, fill beat from slice b+4
``drained``                                out  16       bit c: no STORE of core c in the bank
``evt_valid``, ``evt_core``, ``evt_kind``  out  1, 4, 1  epoch event, writer, 1 for invalidation
``idle``                                   out  1        nothing in flight, every credit home
``init_done``                              out  1        the clear after reset has finished
``sweep_start``, ``sweep_upper``           in   1, 1     start a sweep, of ``line[2]`` = 1 only
``sweep_done``                             out  1        pulse at the end of a sweep
``parity_err``                             out  1        pulse per word read with bad parity
``scan_en``, ``scan_in``                   in   1, 4     scan enable, four chains
``scan_out``                               out  4        four chains
=========================================  ===  =======  ========================================

Pipeline
~~~~~~~~

Each way is one single-port SRAM. A request reads the directory and writes it
back later, so a bank accepts a request on every other edge. A phase register,
cleared by reset, marks the acceptance edges, and the top sees the phase only
through ``req_ready``. Edges are counted from the edge at which the request
enters its port buffer.

=====  =====  ================================================================
Edge   Stage  Work in the cycle that ends at the edge
=====  =====  ================================================================
0      C      request taken into the core's port buffer (top)
1      G      arbitration, grant registered (top)
2      X      crossbar multiplexer from the grant register, into the bank's
               input register
3      R      set index presented to the four SRAMs, PFT lookup by line
4      T      SRAM data out, tag compare and hit, registered
5      E      decision, new directory word, response, L2 request and PFT
               change, registered
6      O      directory written back into one way, response into the response
               queue or the output register
=====  =====  ================================================================

Directory reads are captured on odd edges and write-backs on even edges.
Request i enters X at edge 2 and request i+1 at edge 4 at the earliest.

======  ===========  =============  ================================
Edge    Request i    Request i+1    SRAM
======  ===========  =============  ================================
2       X
3       R                           read for i
4       T            X
5       E            R              read for i+1, sees the old word
6       O            T              write-back of i
7                    E
8                    O              write-back of i+1
======  ===========  =============  ================================

Request i+1 reads the directory at edge 5, one edge before the write-back of
request i. Two bypasses cover this.

- The E-stage directory word of request i, registered at edge 5, is forwarded
  into the T stage of request i+1. Where both have the same set, the way that
  i writes is taken from the forwarded word rather than the SRAM.
- The E-stage PFT change of request i (allocate, attach, start, free) is
  forwarded into the lookup result of request i+1 in its T stage, because i+1
  looked the line up at R before the change was registered.

Tag compare and hit finish in T, the cycle of the SRAM read. The SRAM
clock-to-output takes a large part of that cycle at SS, so T holds only the
compare and the values that E needs ready: the hit vector, the invalid ways,
the ways pinned by fills, the sharers of the hit way, and the matching PFT
entries with their flags.

Acceptance and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Resources are reserved when a slot is offered, so nothing stalls between X
and O. ``req_ready`` and ``rd_ok`` are registers. When one is 1 in the cycle
before edge k, the top may grant a request (any, or a READ) at edge k, and the
bank takes it from the grant register into X at edge k+1. The top sends
nothing else. A slot is therefore decided in the cycle before the
``req_ready`` register is loaded, two edges before X. In that cycle the
requests ahead of the slot that hold no resource yet are at most two: the one
entering X at the next edge and the one in T. R and E hold none, because X is
loaded only on every other edge. The request entering X is either the bank's
own replay or one granted for the slot offered in the cycle before. The bank
counts that slot as taken whether or not the top used it, and as a READ
whenever ``rd_ok`` offered it, so that no request pin feeds these registers.
``req_ready`` is 1 only when all of these hold:

- the edge after next is an acceptance edge and ``init_done`` is 1,
- no sweep is running or starting,
- the replay queue is empty, and no READ in T may park, that is, no READ,
  other than a replay, whose set has every way pinned by an issued entry,
- the starvation guard is not withholding the slot,
- for the bank's own L2 slice, the credits left exceed the request entering
  X and the READs and STOREs in T, and while ``fold`` is 1 the same holds for
  the upper slice.

``rd_ok`` is 1 only when, in addition, the free PFT entries exceed the READs
in T other than replays and the READ slot offered in the cycle before. A
parked READ holds its entry, so it counts as used. The credit rule counts
every READ, including one that will attach to an existing entry and send no
L2 request. The bank does not know at acceptance which slice a folded request
needs, so it requires room on both counters. An offered slot that the top
leaves unused holds a credit and an entry for one cycle only. The
``workload``, ``random`` and ``resources`` runs take as many cycles as with
the request pins counted exactly (run ``crossbar_retime``).

A READ parks in E, the cycle after T, when every way of its set is pinned,
and a READ that hits never parks. Without the rule on T, the READ in T, the
request entering X and the one in the offered slot could all park, three
READs for two queue entries. The rule withholds a slot only behind a READ
into a fully pinned set, never in the update storm, which has no READs. A
parked READ holds an entry and four issued entries pin the set, so three
parked READs need seven entries. With six, ``rd_ok`` already stops the third
READ, and the rule changes nothing. It is kept for ``PFT_ENTRIES`` = 7.

Decisions
~~~~~~~~~

The outcome of each request at the ports is specified in the interface
manual, section Protocol. In E the bank finds M, the PFT entries whose line
equals the request's line (at most one unstarted, any number started), U, the
unstarted one if any, and D, the hit way if any.

READ from core c
  If U exists, c joins its waiters. If D also exists, c joins the sharers, and
  if c is not the last writer the counter is cleared. With no U, the bank
  allocates a free entry with c as its only waiter. If D exists, the entry
  pins way D, c joins the sharers and an L2 READ is sent. With no D, the bank
  takes the lowest invalid way, else a victim among the ways that no issued
  entry pins, starting from the victim LFSR and rotating. The victim's sharers
  get INVALIDATE with no writer. The new word holds the tag, state valid, the
  entry's waiters as sharers, writer 0 and counter 0, and an L2 READ is sent.
  If every way of the set is pinned, the entry is allocated parked, with no
  way and no L2 READ, and the READ enters the replay queue.

STORE from core w
  An L2 WRITE is always sent. The bytes are merged into every entry of M. The
  response goes to the sharers (if D) and to w, less the waiters of U. With D,
  switching is applied as below. If the destination is empty there is no
  response. The response is an UPDATE, or an INVALIDATE when switching
  applies, and both carry the word, mask and writer.

Switching
  If w is the last writer the counter counts up to 15, else w becomes the last
  writer and the counter restarts at 1. If ``threshold`` is not 0 and the
  counter is at or above it, the response is INVALIDATE and the sharers shrink
  to those that are w or waiters of U. A word with no sharers left becomes
  invalid. While any entry of M has started its FILL (and is therefore not yet
  free), the response stays UPDATE to every sharer and the switch waits for a
  later STORE, because one response cannot both invalidate those waiters and
  update their partly filled line.
  Waiters of U stay sharers and get no INVALIDATE, so the first STORE at the
  threshold after their FILL has ended removes them.

EVICT from core c
  If D exists and c is a sharer, c is removed. A word left with no sharers
  becomes invalid unless an entry pins its way. Otherwise the EVICT is
  ignored, since it may have crossed an INVALIDATE.

The writer always receives its own STORE's response and applies the word only
from it. Every L1 copy therefore takes the stores to one word in bank order,
which two cores storing to one shared word at the same time would otherwise
break. An INVALIDATE from a STORE carries the word and writer so that the
writer applies it and keeps the line while the other addressees drop it.

BARRIER and reserved opcodes never reach a bank, because the top keeps them
out. A bank that receives one treats it as a request that does nothing.

Pending-fill table
~~~~~~~~~~~~~~~~~~

The PFT holds |pft_entries| entries, set by the parameter ``PFT_ENTRIES``,
which may be 5, 6 or 7. Six came nearest the 23,000 cells planned for a bank
at the first synthesis (table under Cell budgets). The entry index travels with the L2 READ and comes back with each fill
beat.

==============  =====  =====================================================
Field           Bits   Use
==============  =====  =====================================================
line            34     line address
waiters         16     cores that receive the FILL
beat mask       8      beats received from L2
data            512    the line, from beats and merged STORE bytes
merged mask     64     bytes written by STOREs, which beats never overwrite
way             2      way pinned in the set
flags           4      valid, parked, issued, started
==============  =====  =====================================================

An entry goes through these events:

- Allocate, by a READ with no unstarted entry for its line. The entry is
  issued with its way pinned and its L2 READ sent, or parked when the set is
  fully pinned.
- Attach, by a READ that matches the unstarted entry.
- Merge, by a STORE that matches the entry, started or not. Merged bytes win
  over a beat that writes the same bytes in the same cycle.
- Beat, by a fill beat with the entry's index. The beat writes the bytes that
  are not merged.
- Start, when all eight beats are in and the response unit sends beat 0.
- Free, when beat 7 leaves. The way is unpinned.

An entry neither starts nor frees while a request that matched its line is in
R, T or E. Without this rule a READ that matched an unstarted entry could
attach after beat 0 has left, a STORE could exclude waiters that have already
begun to receive their FILL, and an entry freed and allocated again could take
a merge or a waiter meant for the line it held before.

A steady stream of requests to one line, one every two cycles, keeps some
request in R, T or E in every cycle. The starvation guard ends this. When an
entry has been ready to start or to free and not sent for 4 cycles in a row,
held back by the rule above or behind a queued response, the bank withholds
acceptance (``req_ready`` 0) while the count stands at 4. The request
granted for the slot offered before still enters X, and then R, T and E
empty, the last request's response leaves from the queue, and beat 0 or beat
7 follows at the next edge. The beat waits
behind a queued response so that it never carries a word newer than an UPDATE
of its line still waiting. The guard never fires in traffic without fills.
The count goes back to 0 only when the beat is sent or no beat 0 or beat 7 is
due.

Replay queue
~~~~~~~~~~~~

A READ that finds every way of its set pinned by issued entries keeps its
parked entry and waits in the replay queue, an ordered queue of two entries.
While the queue is not empty, ``req_ready`` is 0. The head re-enters the
pipeline in the first acceptance slot after any entry of the bank has been
freed since the head parked, and only one replay is in flight at a time. The
slot is decided as one for the top (``replay_go``), and the replay enters X
two edges later, at the edge at which a granted request would.
A replayed READ is decided again. If a way is free now, the entry takes it,
its waiters become the sharers of the new word, and its L2 READ is sent, under
the usual credit rule. If not, it stays at the head for the next free.
Other READs of the line attach to the parked entry and STOREs merge into it.

The queue needs two entries. Request i enters X at edge 2 and parks in E at
edge 5. The slot for X at edge 6 is decided in the cycle before edge 4, while
i is in T, so it is withheld if i may park. The request of edge 4 was granted
before that and may be a READ of another line of the same set, which also
parks, at edge 7. While it is in T it withholds the slot of edge 8, and from
edge 5 the queue is not empty. No third READ can follow.

Response arbiter
~~~~~~~~~~~~~~~~

UPDATE and INVALIDATE responses, including victim and sweep INVALIDATEs, wait
in a two-entry queue in decision order. FILL beats come from one started entry
at a time, in beat order. An entry is ready to start when all eight beats are
in. While no FILL runs, the bank starts the ready entry with the lowest index
above the entry that it started last, else the lowest ready index, so a ready
entry waits behind at most |pft_entries| minus one other FILLs. After reset
the bank starts the lowest ready index. The queue has priority, but a ready
FILL beat goes in any cycle after one in which the queue sent, so FILL beats
get at least every other cycle. Requests produce at most
one queued response every two cycles, so two entries never overflow and a
queued response waits at most one cycle. A beat is built from the entry's data
as it stands in the cycle it is loaded into the output register, so a beat
never carries a word older than an UPDATE that left before it.

Beats 1 to 6 are never held, so they follow beat 0 at least every other edge.
Beat 7 waits while a request of its line is in R, T or E. Its wait follows
from three rules: a request holds the beat for the three cycles from R to E,
the starvation guard stops acceptance after 4 cycles in a row in which the
beat is due and not sent, and a queued response goes ahead of the beat. In the worst case a response takes the
edge after beat 6 and requests of the line hold the beat from then on:

====  ==============================================================
Edge  Event, counted from the edge that loads beat 6
====  ==============================================================
0     beat 6 loaded
1     a queued response loaded ahead of beat 7
2-5   beat 7 held, the guard's count reaches 4 at edge 5
6     last request of the line granted, from the slot offered before
7     that request taken into X
8-10  that request in R, T and E
11    its response loaded from the queue
12    beat 7 loaded
====  ==============================================================

Beat 7 therefore leaves at most 12 edges after beat 6. The count also runs
in the cycle that a queued response takes, so a response of the line that
takes the free cycle between two requests no longer sets it back, and a
stream of STOREs to the line 4 edges apart holds the beat no longer than any
other. Beat 0 waits in the same way. The interface manual limits the wait to
32 cycles. The guard first set its count back in every cycle that no request
of the line was in R, T or E, and that stream then held beat 7 for 63 cycles
under 16 STOREs (testbench run ``fill_tail_stream``, before the change), 7
cycles after it, and 9 cycles since the crossbar registers its grant (run
``crossbar_retime``). The testbench checks every beat 7 against the bound
above and against the interface manual's 32 cycles.

L2 port
~~~~~~~

The L2 request register is loaded from E, with at most one request for each
accepted request. The bank keeps two credit counters, each reset to 16. The
own counter serves slice b for bank b. While ``fold`` is 1 the bank also holds
the lines of slice b+4 (``line[2]`` = 1), and their requests count on the upper
counter, while the top steers them through link b+4. A counter falls when a
request for its slice is sent and rises on a registered credit pulse. Fill
beats from ``l2_fill`` and ``l2_hi_fill`` are registered once at the boundary
and written by entry index and beat number. The two ports never address one
entry at once. While ``fold`` is 0 the upper counter stays at 16 and the upper
ports are 0.

Clear, sweep and parity
~~~~~~~~~~~~~~~~~~~~~~~

After reset the bank writes the all-zero word into all four ways of each of
the 256 sets, one set a cycle, and then raises ``init_done``, which stays 1
until the next reset. ``req_ready`` is 0 during the clear.

A sweep starts on ``sweep_start`` while the bank is idle. For each set the
bank reads all ways. Each valid way whose line leaves the bank (every way when
``sweep_upper`` is 0, else those with tag bit 23 set) sends one INVALIDATE
with no writer to its sharers, if it has any, and is written invalid. The
sweep is paced so that the response register takes at most one response a
cycle, and it ends with a pulse on ``sweep_done``.

A word read with bad parity, in any state, pulses ``parity_err`` and is used
as read. The top records the bank in ``ERROR``. Every word written carries
fresh parity.

Victim choice
~~~~~~~~~~~~~

The victim LFSR is an 8-bit maximal-length Fibonacci register (taps 8, 6, 5
and 4) with a non-zero reset value, stepping every cycle. Its two low bits
give the first way tried, and the choice rotates from there to the first way
that no issued entry pins.

Drained, idle and events
~~~~~~~~~~~~~~~~~~~~~~~~

The bank counts, for each core, the STOREs in its pipeline whose response has
not yet been loaded into the output register, or whose E stage has not passed
when they have no response. A STORE is counted from the edge after it enters
the input register, to keep the counters off the path from the request pins,
so ``drained[c]`` falls two edges after the grant. ``drained[c]`` is 1 when
core c's count is 0. The L2 WRITE is loaded at E, before the response can leave, so the
count also covers it.

``idle`` is 1 when nothing is in X to O, no response is queued or in the
output register, no PFT entry is valid, the replay queue is empty, both credit
counters are at 16, no clear or sweep is running and ``init_done`` is 1. A
request at ``req_valid`` is not counted, and the top's grant hold covers it
(section Fold and unfold).

An epoch event is given for each STORE whose response goes to a core other
than the writer, with the writer's number and the kind (0 for UPDATE, 1 for
INVALIDATE).

Top
---

Port buffers
~~~~~~~~~~~~

Each core has a two-entry buffer in the spine, a head and a tail. A request
with a reserved opcode is dropped on entry and sets the core's bit in
``ERROR``. The head's flags are decoded from the head's own registers in
every cycle: the bank targeted by the request as a one-hot vector, from
``wa[6:4]`` unfolded or ``{0, wa[5:4]}`` folded, and whether it is a READ or a
BARRIER. A BARRIER targets no bank. Apart from the head's input select, only
the entry filter's opcode decode lies between the request pins and the
buffer's registers, and it ends on the entries' valid bits and ``ERROR``.

``creqN_ready`` comes from a register, and is 1 when the buffer will have room
at the next edge. A request transferred at an edge counts as an entry whether
or not the filter drops it, which keeps the opcode decode off the path into
that register. A reserved opcode transferred while the head is full and not
popped therefore sets ``creqN_ready`` to 0 for one cycle, although the tail
stays empty.

Each buffer reads ``fold`` from a copy register beside it, one edge behind the
power controller's register. When the mapping flips, the vectors of the
requests already waiting therefore change at the first edge after the flip.
Grants stay held for two cycles after the flip, so no grant uses a vector
from the old mapping (assertion ``port_fold_held``).

The head and tail registers are clock-gated. The head's gate opens while the
head is empty or is being popped, and the tail's while the head alone is full.
Neither enable depends on a request input, whose path would end at the gate's
early clock. An entry may then load a cycle's input without a push, and it
stays invalid.

Crossbar
~~~~~~~~

Each bank has a round-robin arbiter over the 16 buffer heads and a 16-to-1
multiplexer of the core number and request into its input register, placed in
the spine under that bank. A head is a candidate for its bank when it is not a
BARRIER, the bank's ``req_ready`` is 1, ``rd_ok`` is 1 for a READ, and the
power controller is not holding grants. The pointer is a register and moves
past the core last granted. Requests of one core enter banks in the order of
transfer.

The grant ends in the arbiter's registers, ``taken`` (one-hot) and the
bank's ``req_valid``. In the next cycle the bank is driven from registers
only: ``req_valid`` from its register and ``req_data`` (core number and
request) from the heads through the multiplexer, selected by ``taken``. The
bank takes the request into X at the end of that cycle, and the buffers pop
from ``taken`` at the same edge. The granted head is therefore still present
in the cycle that drives the bank, and it is not granted again, because a
bank is never ready at two edges in a row (assertion
``no_grant_of_taken_head``). No path runs from a head through the arbiter and
the multiplexer into a bank in one cycle, nor back into the buffers and their
clock-gate enables. The core's next request reaches the head at the pop, so a
port sends at most one request every other cycle, twice its share of the
home's rate.

Barrier tracker
~~~~~~~~~~~~~~~

A BARRIER waits at the head of its core's buffer, so every earlier request of
that core has already been granted. The tracker waits until two cycles have
passed since the core's last grant, which covers the delay from a grant to
the bank's ``drained`` register, and then until all eight banks show
``drained[c]``, after the clamps. A STORE granted at edge k enters X at edge
k+1 and clears ``drained[c]`` at edge k+2. The tracker sees the grant one edge
late, from the arbiter's register, and holds the BARRIER in the cycle after
that register shows a grant and no longer, so it first looks at ``drained``
in the cycle after edge k+2, with no cycle to spare. ``crsp_bar_ack[c]`` is then
1 for one cycle and the BARRIER leaves the buffer. The acknowledge therefore
follows the response of each earlier STORE by at least one cycle. For a
BARRIER right behind a READ on an idle home, ``crsp_bar_ack[c]`` is loaded at
the fourth edge after the READ's transfer edge, or the fifth when the READ
arrives off its bank's phase.

Epoch counters
~~~~~~~~~~~~~~

Each core has a 32-bit update counter and a 32-bit invalidation counter, which
saturate, and a snapshot of each. Up to eight events arrive each cycle, one
per bank after the clamps, and each counter adds the number that names its
core and kind. An epoch ends every ``EPOCH_LENGTH`` cycles when that register
is not 0, counted from reset or from the last write of ``EPOCH_LENGTH``. At an
epoch end the snapshot takes the count, the count restarts with that cycle's
events and ``EPOCH_COUNT`` counts up, wrapping. A write of ``EPOCH_LENGTH``
also clears the counts.

Register port
~~~~~~~~~~~~~

The port is a 4-phase handshake in ``reg_clk``, and the register access is
made in ``clk``. The ``reg_clk`` side captures ``reg_we``, ``reg_addr`` and
``reg_wdata`` and raises a request level, which reaches ``clk`` through a
two-stage synchronizer. On the rising edge of the synchronized level, found by
an edge register, the ``clk`` side makes the access once the core is out of
reset, holds the read data in a register and raises an acknowledge level.
That level returns through a two-stage synchronizer in ``reg_clk`` and raises
``reg_ack``, and ``reg_rdata`` is loaded from the held data at the same edge.
When ``reg_req`` falls, the request level falls, the ``clk`` side drops its
acknowledge, and ``reg_ack`` falls. A transfer takes about 8 ``reg_clk``
cycles. After ``reg_rst_n`` the ``reg_clk`` side takes a new request only once
the synchronized acknowledge is 0.

The address and write data are captured when a transfer starts and held until
its acknowledge has fallen. The read data are loaded in ``clk`` only by the
access, at the edge that raises the acknowledge level, and the next access
waits until the host has dropped its request after the acknowledge, which a
core reset does not cut. None of these values changes while the level that
qualifies it crosses, so they need no synchronizer.

Power controller
~~~~~~~~~~~~~~~~

The power controller holds the state below in ``clk`` registers. It takes the
commands of ``POWER_CMD`` with the interlocks of the interface manual, section
Register port, and refuses the others.

======================  ============  =======================================
State                   After reset   Output
======================  ============  =======================================
folded                  1             ``fold`` to the banks and port buffers
isolation               1             clamps on the outputs of banks 4 to 7
rail off                0             ``pwr_sw_off``
banks 4 to 7 in reset   1             reset of banks 4 to 7
bank reset completed    0             enables ISO_CLEAR
``init_done`` seen      0             enables UNFOLD
sequence                none          grant hold, ``sweep_start``
======================  ============  =======================================

``pwr_sw_good`` passes a two-stage synchronizer. The reset of banks 4 to 7 is
the core reset combined with the controller's own reset register. BANK_RESET
holds banks 4 to 7 in reset for 16 cycles and then releases them. The bank
reset completed bit is set when such a reset ends while the synchronized
``pwr_sw_good`` is 1, and cleared while ``pwr_sw_good`` is 0 and by
SW_OFF_SET, which also puts banks 4 to 7 back in reset. The ``init_done`` seen
bit is set while isolation is off and ``init_done[7:4]`` are all 1, and cleared
when isolation is set.

The interlocks protect the following cases:

- ISO_SET needs the folded mapping and ``idle[7:4]``. Isolation would
  otherwise clamp a response in flight and force ``drained`` to 1, so a
  barrier could complete early.
- SW_OFF_SET needs isolation, so no output of an unpowered bank reaches the
  top unclamped.
- ISO_CLEAR needs power good and a bank reset completed since, so the outputs
  released come from registers that were reset on a good rail.
- UNFOLD needs ``init_done[7:4]`` seen with isolation off, because the clamp
  forces ``init_done`` to 0 and the banks are still clearing after the reset.

The ``fold`` and isolation outputs each pass one instantiated
``BUFx2_ASAP7_75t_R``, ``u_fold_hold`` and ``u_isolation_hold`` in the
instance ``u_power``, which give the ``fold`` mode a leaf pin for case
analysis. ``fold`` then goes to a copy register beside each port buffer, each
bank and each L2 link (28 in all), each followed by its own ``u_fold_hold``
for the same purpose. A single register drove every consumer across the
spine and both rows, and its buffered net needed more than the cycle at SS.

The controller's registers are kept out of the scan chains. ``scan_mode`` is
a static test input, held at 1 through shift and capture. While it is 1 the
outputs read rail on, isolation off, banks 4 to 7 out of reset and grants not
held, and ``fold`` keeps its last value. ``scan_en`` has no effect on these
outputs, because it falls in capture, and the registers would then clamp and
reset banks 4 to 7 and spoil their chains.

Clamps
~~~~~~

Every output of banks 4 to 7 passes a clamp at the bank's spine edge, built
from instantiated kit gates in ``hn_top_clamp``. A clamp to 0 is an
``AND2x2_ASAP7_75t_R`` of the output and the inverted isolation, and a clamp
to 1 is an ``OR2x2_ASAP7_75t_R`` of the output and isolation.

==========  ===============================================================
Clamp       Outputs
==========  ===============================================================
to 0        ``rsp_*``, ``l2_req_*``, ``req_ready``, ``rd_ok``,
            ``init_done``, ``evt_*``, ``sweep_done``, ``parity_err``,
            ``scan_out``
to 1        ``drained``, ``idle``
==========  ===============================================================

Each bank has 242 output bits, so the clamps take 968 gates. The clamped
response feeds both the north and the south copy.

L2 links
~~~~~~~~

Each slice has a register stage each way in the east strip:
``l2_B_req_valid`` and ``l2_B_req_data`` leave from registers, and
``l2_B_fill_*`` and ``l2_B_req_credit`` enter registers. A line always lives
in slice ``line[2:0]``, in both mappings. Unfolded, bank b uses link b. Folded,
bank b (0 to 3) sends its requests for lines with ``line[2]`` = 1
(``l2_req_data[43]``) to link b+4, and link b+4's fill beats and credits go to
bank b's upper inputs. A fold starts only when banks 4 to 7 are idle with all
credits home, and an unfold only when banks 0 to 3 are idle, so a link never
carries two banks' traffic at once and each slice keeps its port in order.
Each link reads ``fold`` from its own copy register, and no request, fill
beat or credit passes the link while the copy differs from the controller's
register (assertion ``link_fold_quiet``).

Response fan-out
~~~~~~~~~~~~~~~~

Each bank's response register, after the clamp for banks 4 to 7, drives both
``crsp_nB_*`` and ``crsp_sB_*`` with no further register. The bank's output
register is the last flop on the path.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted and released asynchronously by the
environment. Each pin puts the two-stage reset synchronizer of its own clock
into reset asynchronously, so the reset reaches the logic as soon as the pin
is low, and the synchronizer releases it at the second edge after the pin
rises. Every
other register takes a synchronizer's output as a synchronous reset. The
contract is in the interface manual, section Clocks and resets.

A synchronizer that took the pin only at its clock edges would hold random
values for the first two edges at power-up, and the banks and the top would
act on random state while the pin is already low. The four stages are the
kit's ``DFFASRHQNx1_ASAP7_75t_R``, instantiated in ``hn_reset_sync``. The
cell has only QN, so the first stage is reset and the second set, and the
second stage's QN is the reset with no gate in the chain. It has no scan
twin, so the stages stay out of the scan chains, and the tester holds both
resets high through shift and capture.

The core reset clears every ``clk`` register of the top and of the banks,
including the power controller, and drops every queued request, response and
L2 credit. The exception is the ``clk`` side of the register port, whose
handshake only the register port reset clears. The core reset's minimum is 8
``clk`` cycles. The assertion goes from the second stage's set to every
register on the net that the release uses, which is timed from that stage's
clock in one cycle, so the reset reaches every register within two cycles of
the pin and clears it at the next edge. After
the pin rises the synchronizer holds the reset for two more edges.

Each bank takes its ``rst_n`` through a reset stage of its own, a register
that is cleared as soon as ``rst_n`` falls and set at the first edge after it
rises, and drives the bank's reset tree from it. The tree so has a whole cycle
to reach the bank's registers, where from the pin it had only what the 500 ps
input budget and the top's wire left. A bank leaves reset one cycle after its
``rst_n`` rises. The stage asserts without waiting for an edge, so the bank's
registers are cleared at the same edge as the top's.

The remaining cycles are margin to clear the bank's boundary registers and the
L2 link registers after the last beat or credit taken before the reset was
seen. The SRAMs are not reset. The clear writes them
after the reset ends, and ``creqN_ready`` stays 0 until ``init_done`` of banks
0 to 3, the banks of the folded mapping in which the home leaves reset, about
270 cycles.

The register port reset clears the register port and nothing else. Its
minimum is 4 ``reg_clk`` cycles: one to reach every register, one edge to
clear it and two of margin. The synchronizer holds the reset for two edges
after the pin rises.

The ``clk`` side of the register port passes ``reg_rst_n``, as it arrives at
the pin, through a two-stage synchronizer of its own with no reset, and this
copy resets the request synchronizer, the edge register and the acknowledge
level. While the copy is 0 the ``clk`` side makes no access and raises no
acknowledge. At power-up the two resets can end in either order, and the
request level is unknown until ``reg_clk`` has run under reset, which takes
longer than the core reset's minimum. The copy keeps the ``clk`` side from
taking that random level as a request.

A reset of one domain alone behaves as follows.

- The register port makes no access from the third ``clk`` edge after ``rst_n``
  falls until the reset ends. A register transfer whose access was made before
  then is acknowledged with the data it read, and the reset then clears what
  it wrote. If the access had not been made by then, it is made after the
  reset ends, and the transfer is acknowledged and takes effect.
- A register port reset alone drops the request level and ``reg_ack``. The
  transfer is lost for the host. If its request level had already crossed, the
  access was made in ``clk``, unless the reset reached the ``clk`` side
  first. The host repeats a transfer cut this way. A
  repeated POWER_CMD is refused when its conditions no longer hold, which
  ``POWER_STATUS[8]`` shows.

No port accepts a transfer while the logic behind it is in reset.
``creqN_ready`` is 0 during the core reset and the clear, fill beats and
credits that arrive in reset are dropped, and banks 4 to 7 in reset have their
``req_ready`` clamped or held at 0. During a core reset
``reg_ack`` rises only for an access made before the register port stopped
its accesses.

Banks 4 to 7 have a reset of their own from the power controller. It holds
them from the reset state and from SW_OFF_SET until BANK_RESET ends after 16
cycles, which is longer than the 8 cycles that the core reset needs. Each bank
then clears its directory and raises ``init_done``.

Power and fold sequences
------------------------

The commands, their conditions and the status bits are in the interface
manual, section Register port.

Boot and power-up
~~~~~~~~~~~~~~~~~

The controller leaves reset folded and isolated, with the rail requested on
and banks 4 to 7 in reset, so a boot is a power-up. Like every other
power-up, a boot begins with SW_OFF_CLEAR, because a SW_OFF_SET whose transfer
a core reset crosses can take effect after the reset. Software then waits for
power good (``POWER_STATUS[3]``), writes BANK_RESET and waits for bit 5,
writes ISO_CLEAR, waits for ``init_done[7:4]`` (bits 23:20), writes UNFOLD
and waits for bit 6 to clear.

Power-down
~~~~~~~~~~

Software writes FOLD and waits for bit 6 to clear, then writes ISO_SET and
SW_OFF_SET. After ISO_SET software reads ``idle[7:4]`` as 1 and
``init_done[7:4]`` as 0 through the clamps. After SW_OFF_SET banks 4 to 7 are
in reset (bit 4) and power good falls when the rail goes down.

Fold and unfold
~~~~~~~~~~~~~~~

A FOLD or UNFOLD command runs a hardware sequence, shown by
``POWER_STATUS[6]``.

=====  ==========================================  ===========================
Step   Action                                      Ends when
=====  ==========================================  ===========================
1      hold all grants                             4 cycles have passed
2      keep holding                                every bank is idle, after
                                                   the clamps
3      pulse ``sweep_start`` on the losing banks   every ``sweep_done`` is seen
4      flip ``fold``, recompute the port targets   2 cycles have passed
5      release grants                              at once
=====  ==========================================  ===========================

The 4 cycles of step 1 let a request granted at the edge at which the hold
begins reach its bank and clear its ``idle`` register. The request enters X
one edge after the grant and ``idle`` falls at the second edge, two cycles
before the controller first looks at it, so no request reaches a bank while
it is swept (assertion ``no_request_in_sweep``). A power-down starts with a
fold, and banks 4 to 7 get no requests while folded. A fold sweeps every line of banks 4 to 7
(``sweep_upper`` 0). An unfold sweeps the lines with ``line[2]`` = 1 in banks 0
to 3 (``sweep_upper`` 1), which move back to banks 4 to 7. The set index does
not change, so a line that stays in its bank stays tracked.

During a sequence the cores see INVALIDATE with no writer for every swept
line that has sharers. Their port buffers keep taking requests up to two
entries, which wait and are granted in the new mapping. Requests accepted
before the hold finish in the old mapping. No line changes its L2 slice, so L2
data written before a fold is read back after it.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Eight banks accept one request every two cycles each, so the home takes 4
requests a cycle. The workload run reaches this rate by rotating each core's
STOREs over the banks so that every bank has two candidates in each slot. On
random lines a bank finds no candidate among the 16 heads in a slot with
probability (7/8)^16 = 0.118, which caps the rate at 8 x 0.882 / 2 = 3.5 a
cycle, and losers that block their buffers lower it further, to an estimated
3.3. That figure is recorded with no target. Deeper buffers with lookahead would
double the crossbar's multiplexer inputs for a small gain.

Update latency
~~~~~~~~~~~~~~

An uncontended STORE enters its port buffer at edge 0 and its UPDATE is
loaded into the response register at edge 6. A request that reaches the head
of its buffer off the bank's phase waits 1 cycle, so the response register is
loaded 6 or 7 cycles after the request enters, one cycle later than while the
bank took its request at the grant. A response that meets a FILL beat's turn
on the bus is contended and waits 1 cycle more in the queue. A request that enters behind another of its
core is contended. It reaches the head one edge after the grant of the
request ahead.

The latency run counts the same way, from the transfer edge to the edge that
loads the response register, and sends its STOREs in both phases of the
banks. It gives 6 cycles in the bank's phase and 7 off it, within the limit of
7 (run ``crossbar_retime``). The core takes the response one edge later.

PFT entries
~~~~~~~~~~~

An entry is held from the E edge of its READ until beat 7 leaves. That takes
two cycles out through the L2 request and link registers, the L2 round trip of
L cycles from the slice taking the READ to its last beat, two register stages
back to the entry, and at least eight cycles of beats, about L + 12 cycles in
all. With N entries, a bank sustains one READ every (L + 12) / N cycles at
best. ``rd_ok`` throttles READs when the table is full, so the entry count
trades READ bandwidth against area, never correctness. An entry is about 640
flip-flops with their byte-wise write multiplexers and the line comparator,
about 2,000 cells, or 9% of the bank's 23,000. The count is set at the first
synthesis to the value from 5 to 7 that comes nearest the bank's budget.

L2 credits
~~~~~~~~~~

A credit is taken when a request is accepted and can serve another request
once its return has reached ``req_ready``.

=====================================================  =======
Step                                                   Cycles
=====================================================  =======
acceptance (X) to the L2 request register (E)          3
L2 request register to the link register               1
link register to the slice                             1
slice, from taking the request to its credit pulse     R
credit into the link register                          1
link register to the bank's boundary register          1
boundary register to the credit counter                1
credit counter to ``req_ready``                        1
``req_ready`` to the grant register                    1
=====================================================  =======

The loop is R + 10 cycles. In the update storm a bank sends one L2 WRITE every
two cycles, so 16 credits cover 32 cycles, and the rate holds while
R + 10 <= 32, that is while the slice returns each credit within 22 cycles.
While folded, each slice keeps its own count of 16, so a bank can reach full
rate on either slice.

Replay queue depth
~~~~~~~~~~~~~~~~~~

Two entries hold the parked READ and the one READ granted behind it before
the next slot is withheld, as shown under the bank's replay queue.

Port budgets
~~~~~~~~~~~~

A core request arrives 610 ps into the 1,111 ps cycle, which leaves 501 ps.
After 33 ps of uncertainty and about 60 ps for OCV on the clock path and the
flip-flop's setup, about 405 ps remain from the edge pin to the port buffer.
A response must be at the edge 555 ps before the next edge, which leaves
556 ps. After 33 ps of uncertainty and about 140 ps for the scan flip-flop's
clock-to-output and OCV, about 380 ps remain from the bank's response register
to either edge. The path crosses the spine and one bank row, about 140 um
(40 um of spine and 82 um of bank row plus a channel and strip). The port
buffers sit in the spine and the response register at the bank's spine edge,
so neither path passes a bank's logic. The L2 ports (450 ps each way) and the
register port (4 ns) end on the link registers in the east strip and on the
register port's registers at the west end. The bank's own constraints give an
L2 return (fill and credit) 800 ps from the link register's edge to the bank
pin, which leaves the bank 311 ps to its fill select registers; at the top's
first global route of ``spine_trial`` every return reached the bank pins at
least 341 ps before the bank's timing view needed it (record
``hn_bank_budget``).

Crossbar reach
~~~~~~~~~~~~~~

A request goes from a port buffer head to any bank's input register in two
cycles. In the first, the heads' target vectors and opcodes reach the bank's
arbiter, placed in the spine under the bank, and the grant ends in its
registers. In the second, the heads' data reach the multiplexer under the
bank, selected by the grant register, and go on into the bank's input
register. The spine is about 570 um long, and each cycle holds one wire along
it with its repeaters, but only one of the arbiter and the multiplexer. With
both in one cycle the path missed by up to 183 ps at SS on the routed top
(run ``top_fold_copies``). The target vector is decoded from the head's
registers, and the round robin pointer is a register. The grant
returns to the buffers from the same register. The 16 request buses (1,312 bits with valid and
ready) run along the spine on M4 and M6, against about 1,450 tracks in its
40 um (833 on M4 at 48 nm and 625 on M6 at 64 nm).

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the power of an update storm across
all banks. Drop scales with current, so it is 2.4% at storm power. The drops
of the two levels add, so the budget is shared: 0.6% inside the bank from its
M5 pins, and 1.8% in the top from the bumps to the bank pins. The bank is
small and its straps dense, so it takes the smaller part. The 32 SRAMs are
taken at 2.5 mW each, 80 mW in all, an estimate because the SRAM models are
abstract. Logic power comes from the workload run's activity at the first
placement.

Cell budgets
~~~~~~~~~~~~

The bank is planned at 23,000 cells (ceiling 46,000), of which the PFT takes
about 2,000 an entry. The top is planned at 20,000 logic cells at synthesis
(ceiling 40,000), and about 35,000 placed with the repeaters of its long
wires. The power and IR estimates use the placed figure. The top's main
registers follow from the widths.

=====================================  ===========================
Unit                                   Flip-flops
=====================================  ===========================
port buffers                           16 x 2 x 80 = 2,560
arbiter grant registers                8 x 16 = 128
L2 links                               8 x (81 + 72) = 1,224
epoch counters and snapshots           16 x 2 x 32 x 2 = 2,048
=====================================  ===========================

The first syntheses gave the counts below (Yosys with ASAP7 cells at SS,
the run records in ``runs/`` give each run). The PFT entry costs about 2,800
cells, not the 2,000 planned, because each of its 576 data and mask bits
needs a flop and a merge multiplexer.

=============================  ===========  ==================================
Level                          Cells        Run
=============================  ===========  ==================================
bank, five PFT entries         20,872       unit synthesis of the bank RTL
bank, six PFT entries          23,703       unit synthesis of the bank RTL
bank, seven PFT entries        26,284       unit synthesis of the bank RTL
bank in the flow, six entries  23,263       flow synthesis, ``first_synthesis``
top, banks as black boxes      30,678       flow synthesis, ``top_first_place``
=============================  ===========  ==================================

The top exceeds its planned 20,000 cells but stays within the ceiling. The
epoch counters take about 9,400 cells and the crossbar about 7,300, and ASAP7
has no 2:1 multiplexer cell, so every multiplexer bit costs two cells.

Bank outline
~~~~~~~~~~~~

The bank's cells take about 3,000 um2 (23,000 cells) and its four SRAMs
4 x 16.72 x 42 = 2,800 um2. At 54% utilization that gives about 10,700 um2,
and a 1.6:1 rectangle of that area is about 132 x 82 um. The outline is set
from the netlist's area as the floorplan reads it (cells and SRAMs, 6,203 um2
for the netlist with the reset stage), which gives a core of 135.65 x 84.78 um
and a die of 137.8 x 86.9 um (11,975 um2, within the 12,100 um2 goal).

Two stacked SRAMs need 84.0 um of core height plus the 48 nm that put both on
the M4 tracks, which an area of about 6,100 um2 or more gives at 54% and
1.6:1. Above about 6,250 um2 the die passes 12,100 um2. A
netlist outside that band needs another arrangement, and the floorplan stops
with an error when the stacks do not fit.

Top outline
~~~~~~~~~~~

Four banks in a row take 528 um, and the west and east strips with the
channels between banks take about 54 um, for about 582 um. Two rows take
164 um and the spine about 40 um, and the north and south strips with their
channels take about 24 um, for about 228 um. Channels are 12 um or less. The
spine height is set from the first global route.

Floorplan
---------

Bank
~~~~

The four SRAMs stand in two stacks of two at the west and east edges of the
core, with every SRAM's pin edge facing the open core between the stacks. Way
0 is mirrored (MY) and way 1 above it turned (R180) in the west stack, way 2
in R0 and way 3 above it mirrored (MX) in the east stack, so the clock and
control pins of all four meet at mid-height. Two SRAMs take 84.0 um of the
84.8 um core height, so no row runs above, below or between them, and the
core between the stacks is one open area of about 99 x 85 um with no channel
for the placer to fill. The pipeline registers and the tag compare sit along
the spine edge, within about 30 um of the pins, and the PFT entries fill the
rest. The shared address and write data run about 100 um from stack to stack,
and each way's read data up to about 60 um to the tag compare. The request,
response, L2 and control pins lie on the spine edge between the stacks, with
the clock pin in its middle, and no pin takes the track of a supply strap.
Signals route on M1 to M5. The SRAMs block M1 to M4, so only M5 crosses a
stack. The supply pins are M5 straps for ``VDD`` and ``VSS``, which also cross
the SRAMs' M4 supply pins. No rail runs under a stack, so a ring on M4 and M5
in the core margin joins the straps over the stacks to the others. The clock
gates are resized to ICGx4 before the tree is built.
Each bank's four scan chains have their ports on the spine edge.

Top
~~~

Banks 0 to 3 form the north row and banks 4 to 7 the south row, west to east.
The south row is mirrored (MX), so both rows face the spine. The spine holds
the port buffers, the crossbar with each bank's arbiter under that bank, the
barrier tracker, the epoch counters and the clamps, and the register port and
power controller at its west end. The east strip holds the L2 link registers.
The other strips hold only each port's I/O buffer. Each row's L2 ports lie on
the east edge beside that row. The L2 buses, about 1,200 bits, leave the
banks' spine edges, run east along the spine's outer rows and turn into the
east strip to their link registers. The eight response buses cross the spine
and both bank rows to the two edges. Signals route up to M7.

The spine's height is set by the horizontal wiring that has to stay in it. In
the global route of the run ``top_closure`` the spine's M6 is used at 62% of
its raw tracks, while M6 over the banks is used at 3% or less. Of the spine's
M6 the crossbar and the rest of the spine's logic take 37 points, the L2 buses
19 and the request and response buses 5 (``make top_route_usage``). With the
planned 40 um, the same traffic had half the tracks, and the first route left
495,590 of overflow, nearly all horizontal in the middle of the spine (run
``top_spine``). At 80 um the route ends with none. A lower spine needs the L2
buses out of it, over the banks, where M6 is free.

=====  ======================================================================
Edge   Ports
=====  ======================================================================
North  ``creq0`` to ``creq7``, ``crsp_n0`` to ``crsp_n7``,
       ``crsp_bar_ack[7:0]``
South  ``creq8`` to ``creq15``, ``crsp_s0`` to ``crsp_s7``,
       ``crsp_bar_ack[15:8]``, ``clk`` at the west end
East   ``l2_0`` to ``l2_3`` beside the north row, ``l2_4`` to ``l2_7``
       beside the south row
West   ``reg_*``, ``pwr_*``, ``rst_n``, ``scan_*``
=====  ======================================================================

The grid of the top is a mesh on M8 and M9 that drops by via stacks onto the
bank M5 pins and the top's own rails. ``VDD_SW`` owns the straps over the
south row and ``VDD`` the rest. A bank is fed only through the M6 straps over
it, which cross its vertical M5 pin straps. Over every bank these run at the
bank's own strap pitch of 5.4 um, with a ``VDD`` and ``VSS`` pair across the
bank's middle, so each bank strap takes a via array every 5.4 um and is fed
from its middle outward. The M8 pairs of ``VDD`` and ``VSS`` lie across the
middle of each bank row too, at the pitch nearest 6.25 um (6.18 um) that
puts a whole number of pitches between the two rows' middles. At twice that
pitch ``VDD_SW`` dropped 1.93% at storm power, half of it in the spread on M8
from the bump columns 50 um apart (``top_ir_grid``). ``VSS`` is
shared and joined in metal. Each rail has its own bumps on a 50 um pitch. Top cells are kept out of the south
row's channels, so the ``VDD_SW`` region holds only banks 4 to 7. The south
strip is always-on and lies beyond that region, so it has its own ``VDD``
bumps along the strip on the same pitch and its own ``VDD`` straps. Without
them ``VDD`` would reach the strip only along M8 from the ends, a drop near 4%
mid-strip.

Clocking
--------

The ``clk`` root is at the southwest corner, beside the cores. A trunk runs
up the west strip to the spine's middle line and along it to the die's
centre. From there an H over the four bank columns reaches a tap in the middle
of each column, and the H is symmetric about the centre, so that every bank pin
is the same wire and the same stages away from the root. Each tap drives the
two bank clock pins of its column, in the middle of each bank's spine edge,
through a buffer of their own, the column's clock gates through one more, and
the column's top registers through the tree builder's clustered tree. The
budget at SS is 350 ps from the root to a bank pin and 200 ps inside a bank,
550 ps within the cap of 595 ps. Skew must stay within 100 ps, measured flat
over every register of both levels, so the top's registers are matched to the
bank pins plus the bank's own insertion. Column 3 has the fewest registers, so
its tree gets two delay buffers ahead of it. The clock gates take their clock
from the tap rather than from the column's tree, because each gate's own
subtree follows it. The PFT's wide registers are clock-gated by entry through
``hn_clock_gate``. ``reg_clk`` has a small tree at the west end.

On the routed top the ECO round makes the ten trunk stages that every sink
shares (pin to taps) SLVT, which keeps every sink's relative arrival and
brings all of them earlier, puts one BUFx2 delay stage ahead of each trunk
stage that feeds only the top's registers, and puts delay stages ahead of
each leaf clock driver whose registers' mean arrival is more than half a
stage below the top's mean. Flat over both levels this gave 416.2 to 574.1 ps
of insertion and 91.1 ps of skew at SS (run ``top_clock_eco``).

After the ECO round, the net ECO stage (``5_4_nets``) makes the repairs
that need new cells on the extracted wires and routes again only the nets
that they touch, so every other net keeps its wires: hold at a 3 ps margin,
every net with a pin over the slew limit less 10% on the extracted wires
split by buffers on the line toward its far loads (the resizer's own repair
judges nets by the placement estimate, which reads the top's long nets up to
2.1 times fast, and put a buffer beside the driver of a 150 um wire in
run ``top_nets``), and the drivers of
bank input pins whose top slack does not cover what their slew costs inside
the bank. The bank's timing view gives its inputs scalar setup and
recovery constraints, read at the bank's own input transition (a BUFx2), so
the top's timing does not see a slow edge at a bank pin; the stage counts it
as (slew - 30 ps)^2 / 240 ps, which covers the flat figures of run
``top_vt_range`` (74 ps at 163 ps of slew against 74 ps read flat, 228 ps at
264 ps against about 200 ps). The same
stage moves the far-sink clock buffers of the ECO round beside their
registers and feeds them one tree level up, so that the edge strips'
registers keep the top registers' arrival with a sharp clock edge. The top
runs the stage with the splits and the bank-input step off: with them (run
``top_nets``, second attempt) the incremental route laid the new pieces of
the spine's long nets round its congestion, and an output path lost 88 ps.
So at the top the stage makes the hold repair (35 buffers in ``top_nets``) and the clock
moves, and the slew pins and the banks' slow input edges stay open.

The threshold-voltage stage (``5_5_vt``) then swaps cells
between their RVT, LVT and SLVT flavours on the routed database, which keeps
every wire, since the flavours share outline and pins. It makes the port
buffers' tail gates and the epoch's snapshot gate SLVT, each an ICGx1 ahead
of its gated group, unless that takes its registers out of the range of clock
arrivals that the top's registers span; the head gates keep their flavour,
since with them SLVT too (run ``top_vt``) port 15's head registers came to
402.0 ps and the flat skew to 104.1 ps against 100 ps. Where a miss's data
path has no faster flavour left, the stage moves a clock driver of its
registers a flavour faster or slower, in ``func`` only, whose clock the
home's limits read, and keeps the move only if none of the registers that
the driver reaches through later buffers and gates leaves that range. The
range is read as the home's skew limit reads it, each register's mean of
early and late arrival at SS, over the top's registers and not the banks'
clock pins. A clock-gate enable's miss may take the gate itself a flavour
faster. The port budgets count from the register whose clock arrives nearest
the registers' mean, chosen when the constraints are read. A clock move that
shifts that register would shift every port budget within the session,
whereas sign-off chooses the register again on the saved layout, where a few
moved registers hardly shift the mean; so the stage moves no clock cell that
drives a budget's reference register. Each mode's session reads the
constraints anew.

The closing stage (``5_6_close``) follows, since the threshold-voltage stage
only swaps flavours and a miss that no flavour closes would otherwise reach
the final database. On the extracted wires of the swapped database it
repairs hold at a 6 ps margin with the resizer's delay buffers, puts a
buffer halfway along each wire that takes more than 40 ps on a path under
5 ps of setup at SS, and splits each net with a pin over its library's slew
limit whose driver has at least 60 ps of setup and 30 ps of hold slack, so
that a new piece routed round the spine's congestion cannot take a path
under the limit. It legalizes the new cells with every other cell locked,
routes again only the nets that they touch, and then runs the
threshold-voltage sessions again, each mode by its own constraints, on the
extraction of the new route.

Both stages that route only the nets they touch, the net ECO stage and the
closing stage, measure each such net's wires after the route against the
clock trunk's wires: the router keeps a new wire only at the default
0.032 um from a 0.16 um trunk wire that it does not route again, where the
kit's spacing table asks 0.072 um. A net that comes closer takes a rule of
the default widths with 0.072 um spacing on M6 and M7 and is routed again,
at most three times, and a net still too close stops the stage. Only those
nets take the rule: given to every routed-again net, it sent the new pieces
off M6 and M7 or round, and setup went from met to -146.1 ps at SS on the
stage's own extraction (``top_close``, third call). When a
split moves an output port behind its new buffer, the driver's net is
renamed, so that each net keeps one driver in the written netlist.

The trunk's own nets route on M6 and M7 under a non-default rule, 0.16 um wide
with 0.072 um spacing. The kit allows only 0.032, 0.16 and 0.288 um wires on
these layers, so 0.16 um is the narrowest wide wire, and a wire over 0.033 um
wide needs 0.072 um to its neighbours. The rule covers the trunk only. The
nets below the taps are the tree builder's and keep the default rule, since
the global router drops a soft rule from one net at a time when it meets
congestion and restarts its rounds after each.

Trunk repeaters
~~~~~~~~~~~~~~~

The repeaters are BUFx12f, and BUFx16f at the root and the two halves, which
each drive two branches. At SS, with a 20 ps input edge, a BUFx12f has about
18 ps of delay into no load and 480 ohm of drive, and the wide wire has about
2.4 ohm/um and 0.2 fF/um. A stage of length L (um) then takes about

.. code-block:: text

   t(L) = 19.1 + 0.101 L + 0.00018 L^2   (ps)

where the constant holds the buffer's own delay and the next buffer's input,
the linear term the drive into the wire, and the square term the wire itself
(0.38 rc). Per um this is least at about L = 320 um, 0.22 ps/um, and within 15%
of that from 170 to 600 um. The H sets most segments near 148 um (the spacing
of the bank columns), so the repeaters are placed at most 150 um
apart. That costs 17% over the least delay per um but keeps each stage's edge
near 40 ps at SS, where a 300 um stage would pass an edge near 75 ps.

The farthest bank pin is 694 um of trunk from the clock pin: 136 um up the
west strip, 296 um to the centre, 148 um to a half, 74 um to a tap and 40 um to
the pin. Every pin waits for that distance, since the H is balanced. At the
best spacing it costs 0.22 ps/um, about 150 ps, and with the port's edge
(about 10 ps) and the last buffer (about 20 ps) the lower bound is about
180 ps, so the geometry leaves the 350 ps budget room for the branch loads of
the H.

Verification
------------

The self-checking top-level testbench is written from this specification and
the interface manual, independently of the RTL. It drives the 16 core ports
with bus-functional L1 models, the eight L2 slices with slice models, and the
register port, and checks every response, L2 request and register read. A
Python reference model gives the vectors of the reference run. Each run is
selected by ``+test=NAME``.

=====================  =====================================================
Run                    Content
=====================  =====================================================
``directed_reads``     second reader of a tracked line, READ, READ and STORE
                       to one line at two-cycle spacing, two READs parked
                       back to back with requests of other cores granted
                       after the last replay, round-robin order of 16 cores
                       at each bank
``switching``          switching with waiters in flight, READs that join a
                       waiting entry from another core and from the last
                       writer, two cores storing to one shared word, a STORE
                       at the threshold during a started FILL
``resources``          ``rd_ok`` with one free entry, a fully pinned set,
                       steady STOREs against a FILL, the start order of four
                       ready entries of bank 5, an entry that becomes ready
                       while STOREs hold the chosen entry's beat 0
``fold``               fold and unfold in mid-traffic with sharers in both
                       halves, every line in slice ``line[2:0]``, a STORE
                       granted at the edge at which the hold begins
``power``              power sequences with each misordered command,
                       ``scan_mode``, a core reset while folded with the rail
                       off, ``init_done[7:4]`` during and after the clear of
                       a second power-up, a power-down whose fold begins its
                       hold at a grant, a rail fault with the switch on
``credits``            a slice withholding credits mid-storm
``resets``             each reset alone in mid-traffic and at its minimum
                       length, both together from a random state, each reset
                       in each cycle of a register transfer, core resets of 8
                       to 20 cycles starting 0.2 to 11.3 ns after a register
                       access at three ``reg_clk`` phases, an access in the
                       first cycle after each reset, ``rst_n`` asserted with
                       ``clk`` stopped
``barrier_registers``  barrier acknowledge and its delay behind a READ,
                       epoch counters, every register, reserved opcodes and
                       the refused cycle after one behind a waiting BARRIER
``workload``           update storm, ``FIGURE requests_per_cycle``, and the
                       activity for power
``random``             the storm on random lines,
                       ``FIGURE random_requests_per_cycle``
``latency``            uncontended STOREs in and off each bank's phase,
                       ``FIGURE max_update_latency_cycles``
``reference``          vectors from the reference model
=====================  =====================================================

=============================  ==========  =====================  ============
Figure                         Target      Source                 Result
=============================  ==========  =====================  ============
``requests_per_cycle``         4.0         ``workload``           4.000
``random_requests_per_cycle``  recorded    ``random``             3.265
``max_update_latency_cycles``  7 at most   ``latency``            7
=============================  ==========  =====================  ============

Two Murphi models, one of the messages and one of the bank pipeline cycle by
cycle, are checked before the RTL, with ``make model``. Their size,
properties, run time and findings are given in the chapter on the protocol
models. Each counterexample they find becomes a testbench case.

Sign-off is the installed ``signoff`` command, configured for ``hn_bank`` and
for ``babax_hn`` with the locked limits of each level, and run on the bank
first and then on the top. CI runs the design, bench, coverage and mutant
checks, the four-state reset check and the early check of each level.
``make signoff`` builds both levels and runs the command and the project's own
scripts below, which cover what the command does not measure. Misses stand in
``signoff/pending``.

===========================  =================================================
Script                       Check
===========================  =================================================
scan shift simulation        ``make scan-shift``: shifts a pattern through
                             every chain of the final netlist with
                             ``scan_mode`` at 1, one capture cycle, and the
                             power controller's outputs held throughout
four-state reset simulation  ``scripts/xcheck_reset.sh``: Icarus simulation
                             of the RTL from unknown state, in which no
                             control output is unknown after each reset,
                             both resets together included
flat timing                  ``scripts/flat_timing.sh``: both levels' final
                             netlists and parasitics timed together in every
                             mode at SS and FF, with insertion delay and skew
                             over every register of the home
power-off simulation         ``make power-off``: four-state simulation of
                             the top's final netlist with the bank's final
                             netlist in every bank, in which banks 4 to 7
                             drive unknowns through a power-down and
                             power-up from the register port, and no unknown
                             passes the clamps
power intent                 ``make upf``: the UPF against the top's final
                             database, with its supplies, domain members, a
                             clamp of the stated value and enable on every
                             output of banks 4 to 7, and the isolation and
                             switch signals from the power controller
layout targets               ``scripts/layout_targets.py``: SLVT share, bank
                             utilization and aspect, channel widths, routing
                             and pin layers
timing exceptions            ``make exceptions``: every path exception with
                             the endpoints that it covers in each mode, shown
                             to be a crossing between ``clk`` and ``reg_clk``
                             or an asynchronous input into the first flop of
                             an ``hn_sync``, and every constant shown by
                             another mode or a tie cell
planted RTL faults           ``scripts/bench_mutants.sh``: each fault listed in
                             ``tests/cases/bench_mutants.txt`` is planted alone
                             in a copy of the RTL, and its testbench run must
                             pass without it and fail with it
===========================  =================================================

IR drop on each rail, with the bump map as the top's sources, and clock-pin
slew are judged by the command itself.

RTL freeze
----------

The RTL is frozen at commit ``0645199``, after the register port's power-up
guard that the four-state reset check called for. Line and branch coverage
then stood at 99.3% and 99.0% for the top and 99.3% and 98.8% for the bank,
with no exclusion. A later RTL change needs a reason from a report, a review or
a failing test, recorded in ``runs/``. These changes have been made:

- Commit ``04c9425`` also disables the top's assertions while the ``rst_n``
  pin is low, because the bank's gate simulation failed on them from random
  starts (run ``rtl_assertion_guard``).
- The arbiters register their grants, and the port buffers pop from that
  register, because the top's worst setup paths at sign-off ran from a head
  through the arbiters into another port's clock-gate enable (run
  ``top_gate_enable``).
- The reset synchronizers assert asynchronously, because the banks saw no
  reset for the first two edges after power-up, and their assertions failed
  in the top's gate simulation (run ``top_reset_sync``).
- ``fold`` reaches the port buffers, banks and L2 links through copy
  registers, and the port buffers' clock gates open on the buffer's own
  state, because the top's global route read -622 ps at SS from the fold
  register to the L2 link registers and the tree stage -210 ps from request
  inputs to the buffers' clock-gate enables (run ``top_fold_copies``).
- The crossbar drives the banks from its grant registers, and each bank
  offers its slot one edge earlier, because the top's sign-off read -183 ps
  at SS from a port buffer's head through the arbiter and the multiplexer to
  the banks' request pins (run ``crossbar_retime``).
