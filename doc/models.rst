Protocol and pipeline models
============================

Coherence and the ordering and replay rules of the bank pipeline are checked
with two Murphi models, run by the rumur model checker. The message model
holds the home, the L1 caches and the networks at the level of messages. The
pipeline model holds one bank cycle by cycle. Both are run by
``make -C model model``, which writes the generated checkers and their logs
under ``build/work/model`` (variable ``BUILD``) and fails when a checker finds
an error, stops early, runs past ``TIME_LIMIT`` (300 s) or prints no verdict.
The checkers are compiled with ``cc -std=c11 -O2 -mcx16`` and run on 4
threads.

Message model
-------------

The message model holds one bank with its directory and PFT, one L2 slice and
an L1 cache per core. Each L1 line is invalid, pending (READ sent), filling
(beat 0 taken) or valid, and holds one word. Every STORE writes a new value,
so the bank order of the values is known and the order of every copy can be
checked.

=====================  ======================================================
Part                   Model
=====================  ======================================================
Cores                  3, each with a two-entry port buffer, in order
Directory              one set of one way, two lines, so a READ of the
                       second line takes the first as its victim
PFT                    2 entries, so a READ can wait for a pinned set and
                       two fills of one line can be in flight
FILL                   2 beats, the word in beat 1
Response path          UPDATE and INVALIDATE wait in one bank register and
                       leave in decision order, FILL beats can pass them,
                       and each core's bus is in order (2 messages)
L2                     in order, so a READ returns the line as of its place
                       in the L2 queue, and stores merged into the entry
                       replace that word
Threshold              0, 1 and 2, one start state each
Requests               5 in all, of which at most 3 STOREs
=====================  ======================================================

The request budget ends every path. A state in which no rule is enabled, other
than the idle rule of a settled state (no request, response or fill left, no
outstanding READ or BARRIER), is reported as a deadlock, so every READ gets
its FILL and every BARRIER its acknowledge on every path.

=====================================  =======================================
Property                               Check
=====================================  =======================================
Tracking                               an L1 that holds or fills a line is a
                                       sharer in the directory, or an
                                       INVALIDATE that drops it is in flight
Outstanding READ                       a pending or filling line has its READ
                                       in the port buffer, the replay queue,
                                       an entry's waiters or a FILL beat on
                                       the bus
FILL data                              the word a FILL carries is the last
                                       value the bank ordered for the line
Order                                  every L1 takes the stores to a word in
                                       bank order (FILL beats, UPDATE, and
                                       INVALIDATE applied by the writer)
Quiescent data                         when nothing is in flight, L2 and
                                       every valid copy hold the last value
Unexpected messages                    a FILL beat to a core that is not
                                       filling the line, an INVALIDATE to a
                                       filling line, an UPDATE or INVALIDATE
                                       to a core that neither holds the line,
                                       wrote the word nor has evicted it
Resources                              rd_ok, replay queue depth, a fill in
                                       flight never left untracked
Deadlock                               as above
=====================================  =======================================

Pipeline model
--------------

The pipeline model holds the X, R, T, E and O stages of one bank, and G, the
crossbar's grant register, which holds a granted request for one edge before
it enters X. One rule fires per clock edge. Requests enter X at every other
edge, the
directory is read as the request enters R and written back as it leaves E,
and the two bypasses forward the E-stage directory word into T and the E-stage
PFT change into the lookup of the request in R. The PFT allocates, attaches,
merges, takes L2 beats, starts and frees. An entry neither starts nor frees
while a READ or STORE of its line is in R, T or E. A slot is granted at the
edge before X, and a READ only while the free entries exceed the READs in G
to E. No slot is granted while a READ in the model's T stage, which it leaves
for its decision, finds no hit and every way pinned. The model decides in E
one edge later than the bank, which decides in T and writes in E, so it also
grants one edge later than the bank offers, in the cycle of ``req_ready``
rather than the cycle before. With that shift the request granted for the
previous slot is in X, not G, when the next slot is decided, and it is
counted there. A READ whose set is
pinned keeps an entry and waits in the two-entry replay queue, grants stop
while the queue holds a READ, and the head re-enters R in the first free R
slot after a fill of the bank completes. An entry that is ready to start or
free and is held for 2 cycles makes the bank skip the next slot. The
response bus sends UPDATE and INVALIDATE ahead of FILL beats, and a FILL beat
that was passed over goes at the next edge.

The size is 3 cores, one set of one way, 2 lines, 2 PFT entries and 2-beat
fills. Each cycle the environment offers any READ, STORE or EVICT to the
acceptance slot and delivers at most one L2 beat, with every beat at most 2
cycles after the L2 READ or the previous beat of that entry. A core reads a
line only when it is not already waiting for it, and evicts only a line whose
sharer it is. The directory word holds the line and the sharers, and the
threshold is 1, so every STORE to a line with no started FILL removes every
sharer but the writer and the waiters of an unstarted FILL.

====================================  ========================================
Property                              Check
====================================  ========================================
No request lost or duplicated         requests granted less requests finished
                                      equal the requests in G to E and in the
                                      replay queue
Spacing                               no two adjacent stages hold requests,
                                      and the directory is never read and
                                      written at one edge
Directory bypass                      the word in T equals the directory after
                                      every earlier request
PFT bypass and merge                  the lookup a request carries into E
                                      (entries of its line and whether each
                                      has started) equals the table in E, so a
                                      STORE merges into exactly the entries of
                                      its line and a READ attaches only to an
                                      unstarted one
rd_ok                                 a READ that allocates in E finds a free
                                      entry
Replay queue                          never overflows, and every READ in it
                                      holds a reserved entry
Response bus                          no UPDATE or INVALIDATE is ever held
                                      back by a FILL beat
Starvation                            a READ chosen by the environment gets
                                      the last beat of its FILL within 29
                                      edges of its acceptance, under any
                                      stream of requests, including a STORE
                                      to its line in every slot
====================================  ========================================

The bound of 29 edges is the smallest the checker proves for this size, 26
before the grant register was added, since the wait now runs from the grant. It
grows with the fill length and the L2 latency.

Results
-------

=========  =========  ==========  ===========  ========
Model      States     Rules       Run time     Result
=========  =========  ==========  ===========  ========
message    9,869,842  35,805,074  104 s        no error
pipeline   2,892,956  7,416,878   54 s         no error
=========  =========  ==========  ===========  ========

Every cover in both models is reached: a READ waiting in the replay queue, a
replayed READ re-entering, two fills of one line in flight, a STORE merged
after its FILL has started, a switch to invalidation, an EVICT that finds its
core gone, a READ attaching to a waiting fill, a FILL beat passed over by a
response and a withheld acceptance slot.

Each check was also run against a deliberately broken copy of its model, and
each broken copy failed:

================================================  =============================
Change                                            Check that fails
================================================  =============================
STORE response sent to unstarted waiters          unexpected UPDATE
Switch allowed while a FILL has started           fill in flight left untracked
STORE not merged into a started entry             FILL data
Switch removes unstarted waiters                  fill in flight left untracked
READ attaches to a started entry                  unexpected FILL beat
No directory bypass                               directory bypass
No PFT bypass, or R not holding start and free    PFT bypass
rd_ok ignores READs in flight                     rd_ok
No starvation guard                               starvation
Replay head re-enters at any edge                 spacing
Acceptance while the replay queue holds a READ    starvation
rd_ok ignores the request between grant and X     rd_ok
================================================  =============================

Findings
--------

A FILL beat can overtake two UPDATEs of its own line. With a response
register of two in the message model, core 1 READs line L and beat 0 leaves.
Core 0 STOREs 1 to L and core 1 STOREs 2 to L, and both UPDATEs wait. Beat 1
leaves with the merged word 2, so core 1 takes 2 and then the waiting UPDATE
with 1, and its copy goes back to an older value before the second UPDATE
arrives. The ordering rules of the responses allow this sequence. It cannot
happen in the bank, because one request is accepted every two cycles and the
pipeline model shows that an UPDATE or INVALIDATE always leaves at the edge it
is decided. The message model therefore lets at most one response wait, and
the rule that a FILL beat never passes a decided UPDATE or INVALIDATE must be
kept by any change to the response path.

An EVICT from a core whose READ of the same line is still outstanding removes
the only sharer, so the line is untracked with a fill in flight and the FILL
later delivers an untracked copy. The pipeline model found this with an
unconstrained environment (READ of L by core 1, EVICT of L by core 1 two
cycles later). Both models assume that an L1 never evicts a line before its
FILL is complete.

No other counterexample was found. Given the decisions listed below, the
decisions on STORE responses, switching during a fill, merging after the FILL
has started and EVICT crossing INVALIDATE hold in the message model.

Decisions taken in the models
-----------------------------

The following rules are not fixed by the interface and were chosen as below.

* A READ that restarts the update counter sets it to 0 and clears the last
  writer, so the next STORE counts 1 whoever writes.
* A READ that finds its set pinned reserves a free entry but sends no L2 READ
  and is not visible to lookups until it re-enters. On its retry it reads the
  directory again and either attaches to an unstarted fill, releasing its
  entry, or allocates the reserved entry. Were it to read L2 before it has a
  way, its FILL could complete while it is still untracked.
* rd_ok counts every READ in G to E, including READs that will attach, but
  not a replayed READ, which already holds an entry.
* Acceptance stops from the edge after a READ enters the replay queue, so a
  request accepted at that edge still completes. The replay head re-enters at
  an R edge with X empty. A retry that finds the set pinned again goes back
  to the head of the queue.
* A request holds an entry's start and free when it is a READ or STORE of the
  entry's line in R, T or E. EVICT does not hold. Beat 0 and the last beat
  are held, the beats between are not.
* One FILL is sent at a time. The next ready entry starts after the previous
  one has sent its last beat.
* The starvation guard counts cycles in which an entry ready to start or free
  is held and no other FILL beat can go. At 2 cycles the next acceptance slot
  is skipped and the count restarts.
* A STORE to an untracked line sends its UPDATE to the writer only. The
  writer's L1 ignores a response for a line it does not hold.
* A BARRIER is acknowledged once the responses of the core's earlier STOREs
  have left the bank.
* An L1 never evicts a line while its READ of that line is outstanding.

What the models leave out
-------------------------

The message model has one bank, so a BARRIER across banks is not checked, and
it has no fold, sweep, epoch counters, L2 credits, byte masks or reserved
opcodes. A line has one word in two beats, the counter saturates at 2, and
the L2 timing is reduced to its order. A bus that holds two messages stalls
the bank, which the design never does. The budget of 5 requests bounds the
sequences it explores.

The pipeline model has no data, a fixed threshold of 1, no port buffers or
crossbar, no L2 request queue room or credits and no L1 beyond the two
constraints above, so an EVICT crossing an INVALIDATE is not seen in it. A
configuration with two ways, three lines and two cores passes every assertion
and invariant (10,939,664 states in 428 s) but is not part of the run, because
it exceeds the time limit. With two ways and two entries no set can be pinned
while an entry is free, so it never reaches the replay queue.

At this size no third READ can park, since two parked READs and a fill that
pins the one way need three entries. The rule that withholds a slot behind a
READ into a fully pinned set is in the model, but a copy without it passes
too, so the replay queue's depth under the new rule rests on the argument in
the specification (section Replay queue) and on the testbench's assertion
``replay_no_overflow``.
