Babax-HN design review
======================

A review of the requirements and the plan found R1 to R14. A second review of
the revised plan found S1 to S6, its cases 1 to 6. Every finding is fixed in
the specification and the interface manual as stated below. Runs of the
top-level testbench are named by their ``+test`` value, the two protocol
models by their subject, and runs of the flow by what they measure. Outcomes
are those of the testbench and the models at the commit that the README names,
and of the flow runs recorded in ``runs/``. C1 onward are RTL changes after the
freeze that sign-off runs called for, each with the run record that gives its
cause.

V1 to V8 are weaknesses of the testbench found after the RTL was frozen, with
the mutant runs and the coverage that show them. F1 to F11 come from a review
of the bank's floorplan of SRAM stacks against the requirements and the
specification, on its databases up to global route (run ``hn_bank_stacks``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 14 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - Core 0 reads line L and its FILL completes. Core 1 then reads L, hits
       the directory and only joins the sharers, so it never gets the data.
     - serious
     - Every READ that cannot join an unstarted PFT entry allocates one and
       reads L2, and ``rd_ok`` gates every READ.
     - ``directed_reads``, message model
     - passes
   * - R2
     - Two READs of one line two cycles apart both look the PFT up before the
       first allocation is registered, so two entries and two L2 reads are
       made and a later STORE merges into one only. A READ can also join an
       entry that is already sending beats or about to free.
     - serious
     - The E-stage PFT change is forwarded into the next lookup, only
       unstarted entries take waiters, and an entry neither starts nor frees
       while a request that matched it is in R, T or E.
     - ``directed_reads``, pipeline model
     - passes; pipeline model passes
   * - R3
     - With threshold 2, core a reads L and core w stores to L twice during
       the L2 round trip. Core a is invalidated before its FILL arrives,
       installs the line anyway and then misses w's later stores.
     - serious
     - Waiters of a fill in flight stay sharers and get no INVALIDATE, and
       the counter compares at or above the threshold. A STORE to a line
       whose FILL has started is merged and sent as UPDATE, which the L1
       applies to a partly filled line.
     - ``switching``, both models
     - passes; both models pass
   * - R4
     - With one free PFT entry, READs accepted at edges 1 and 3 both see room
       and the second finds the table full in E. A fifth READ miss to a set
       whose four ways are pinned by fills finds no way.
     - serious
     - ``rd_ok`` counts the READs between X and E. A READ whose set is fully
       pinned waits in the bank with ``req_ready`` low (see S2).
     - ``resources``, pipeline model
     - passes; pipeline model passes
   * - R5
     - With the 16 buffer heads on random banks, a bank finds no candidate in
       about 12% of its slots and blocked losers hold their ports, so the
       home takes about 3.3 requests a cycle instead of 4.
     - serious
     - 4 requests a cycle is the stated peak. The workload rotates each
       core's stores so that every bank has two candidates in each slot and
       must reach 4.0. Random-line throughput is recorded with no target.
       Lookahead buffers were rejected, since four entries reach only about
       3.8 and double the crossbar's multiplexer inputs.
     - ``workload`` (``requests_per_cycle``), ``random``
       (``random_requests_per_cycle``)
     - passes: 4.000 requests a cycle; random lines 3.20
   * - R6
     - If the set index moved with the fold, line 0x008, tracked in bank 0 at
       set 1, would be looked up at set 2 afterwards, so a STORE misses and
       core 3 keeps a stale word. Lines that move between halves keep sharers
       that nothing tracks.
     - serious
     - The set is ``line[10:3]`` in both mappings, with ``line[2]`` in the
       tag. Fold and unfold are hardware sequences that hold the grants, wait
       for idle, sweep the losing banks with INVALIDATE and then flip the
       mapping.
     - ``fold``
     - passes
   * - R7
     - With isolation still set, ``init_done[7:4]`` reads its clamp value,
       so software hangs or unfolds onto banks that are still clearing.
       Isolation set before the banks are idle clamps an UPDATE in flight and
       forces ``drained``, so a barrier completes early.
     - serious
     - Isolation is released only after power good and a completed bank
       reset, an unfold waits for ``init_done[7:4]`` seen unclamped,
       isolation is set only when folded and idle, and the rail is switched
       off only when isolated.
     - ``power``
     - passes
   * - R8
     - A slice holds its credits for 40 cycles while core 0 stores every two
       cycles, and the ninth store reaches E with no credit and no way to
       stall.
     - serious
     - Acceptance needs a credit for every L2 request between X and E. The
       port holds 16 credits, which sustain full rate for a credit return
       within 23 cycles.
     - ``credits``
     - passes
   * - R9
     - Scan shift passes through the power controller. A 1 in the isolation
       register clamps the chains of banks 4 to 7, and a 1 in ``pwr_sw_off``
       switches their rail off during the test.
     - serious
     - The controller's registers are not scan flops, and in test its outputs
       are forced to rail on, isolation off and no bank reset (by
       ``scan_mode``, see S4).
     - scan shift simulation through every chain (``make scan-shift``), ``power``
     - ``power`` passes; the scan shift simulation passes on all 41 chains of
       the routed top's final netlist with the bank's final netlist, with the
       controller's outputs held throughout (run ``clean_rebuild``)
   * - R10
     - If the controller reset to all banks on, a core reset alone while
       folded with the rail off would clear isolation and fold before the
       rail is good.
     - moderate
     - The reset state is folded and isolated, with the rail requested on
       and banks 4 to 7 in reset, so boot runs the power-up sequence.
     - ``power``
     - passes
   * - R11
     - ``VDD_SW`` owns the straps over the south row, so the always-on south
       strip gets ``VDD`` only along M8 from its ends, a drop near 4%
       mid-strip.
     - serious
     - The south strip has its own ``VDD`` bumps on the 50 um pitch and its
       own straps, and the edge strips hold only I/O buffers.
     - IR run of the top with the bump map as sources (``signoff run``, ir),
       split by part of the floorplan (``scripts/ir_regions.py``)
     - the south strip drops 0.11% on ``VDD`` and 0.23% on ``VSS``; the item's
       fix holds, but every bank's supply pins drop 1.6 to 3.0%, over the
       top's 1.8% (run ``clean_rebuild``)
   * - R12
     - About 2,500 horizontal wires pass beside the east banks, against about
       1,450 tracks in a 40 um spine.
     - moderate
     - The L2 buses run on M6 over the bank rows, and the spine height is set
       from the first global route.
     - global-route congestion map of the top (run ``top_spine``)
     - the 40 um spine overflowed horizontally in its middle columns; at
       80 um the placed top routes globally with no overflow. The top rebuilt
       from a clean checkout left 265 of overflow after global route, nearly
       all on M6 and M7, and no violation after detailed route (run
       ``clean_rebuild``)
   * - R13
     - The top's flops, crossbar, counters and clamps come to about 17,000
       logic cells, and repeaters on about 3,500 long wires add about 11,000,
       so power and IR estimates made at 20,000 cells fall short.
     - moderate
     - The budget stays 20,000 logic cells at synthesis, and power and IR
       estimates use about 35,000 placed.
     - synthesis and placement cell counts (``make synth``, ``make place``)
     - top 31,116 cells at synthesis (over the 20,000 planned, under the 40,000 ceiling), 56,738 routed
       (run ``clean_rebuild``)
   * - R14
     - After the scan flop's clock-to-output, OCV and uncertainty, only about
       405 ps remain for core inputs and 380 ps for outputs, with the port
       buffers in the spine.
     - minor
     - The budgets state those figures.
     - placed and routed timing at SS (runs ``top_spine``, ``first_full_pass``,
       ``top_to_gds``, ``clean_rebuild``)
     - bank placed at SS +0.2 ps, top -0.3 ps (func, before the clock tree);
       rebuilt from a clean checkout, the bank misses setup by 453 ps and the
       top by 556 ps at sign-off, so the item is open (run ``clean_rebuild``)
   * - S1
     - Cores a and b store to one shared word at once. Each applies its own
       store at once and the other's UPDATE later, so their copies end with
       different values.
     - serious
     - Every STORE's response also goes to its writer, which applies its own
       store only from it. An INVALIDATE from a STORE carries the word and
       the writer.
     - ``switching``
     - passes; message model passes
   * - S2
     - Two READs two cycles apart, to two lines of one fully pinned set, both
       park, but there is a single replay register.
     - serious
     - An ordered two-entry replay queue. ``req_ready`` falls from the park
       decision in E, so no third READ follows.
     - ``directed_reads``
     - passes
   * - S3
     - A core that stores to a line every two cycles keeps a matching
       request in R, T or E in every cycle, so the line's FILL never starts.
     - serious
     - Starvation guard: once an entry has been held back for 4 cycles, the
       bank withholds one acceptance slot.
     - ``resources``
     - passes; pipeline model passes
   * - S4
     - Outputs forced by ``scan_en`` are released in capture, so the
       controller's registers put banks 4 to 7 back into reset and isolation
       and their chains capture clamp values.
     - serious
     - The static input ``scan_mode``, held at 1 through shift and capture,
       forces rail on, isolation off and no bank reset, in place of
       ``scan_en``.
     - ``power``, scan shift simulation with one capture cycle (``make scan-shift``)
     - both pass; the capture cycle is checked for the controller's outputs
       only, in two-state simulation
   * - S5
     - With threshold 2, a STORE that reaches the threshold while a FILL of
       the line has started would have to invalidate the waiters and update
       their partly filled line in one response.
     - serious
     - While a FILL of the line has started and its entry is not yet free,
       a STORE sends UPDATE to all sharers, and the switch waits for a later
       STORE.
     - ``switching``
     - passes; message model passes
   * - S6
     - Fold and unfold change the bank of half the lines. If the L2 slice
       followed the bank, those lines would reach another slice without
       their data.
     - serious
     - Every line stays in slice ``line[2:0]``. While folded, bank b sends
       the traffic of lines with ``line[2]`` = 1 through link b+4, with
       credits counted for each slice.
     - ``fold``
     - passes
   * - C1
     - At SS in ``func`` the path from core 4's head register through the
       arbiters to core 13's tail clock-gate enable arrives at 2,169 ps
       against 1,613 ps (-556 ps, 1,367 endpoints). The grant goes from the
       heads to the arbiters and back to every buffer in one cycle, and a
       clock-gate enable is checked against the gate's early clock.
     - serious
     - Each arbiter registers its grant, and the buffers pop from that
       register one edge after the bank takes the head. The bank is never
       ready at two edges in a row, so the head is not granted twice. The
       barrier tracker keeps a one-bit copy of the registered grant in place
       of its two-bit count.
     - every run (assertion ``no_grant_of_taken_head``),
       ``directed_reads`` (round-robin order), ``barrier_registers``,
       ``workload``, ``latency``, run ``top_gate_enable``
     - bench passes (4.0 requests a cycle, latency 6 cycles); layout timing
       not yet rerun
   * - C2
     - At power-up the ``rst_n`` pin is low, but the top's reset
       synchronizer took it only at its clock edges and started from random
       values, so for the first two edges the banks and the top saw no reset
       and acted on random state. The bank's assertions fired at the first
       edge of the top's gate simulation from the all-ones start.
     - serious
     - Both reset synchronizers are built from the kit's flip-flop with
       asynchronous reset and set, so each reset reaches the logic as soon as
       its pin is low and is released on the second edge in its own clock.
       The stages stay out of the scan chains.
     - ``resets``, four-state reset check, gate simulation, run
       ``top_reset_sync``
     - bench and four-state reset check pass; gate simulation passes on the
       synthesized netlist; the final netlist waits for the next layout
   * - C4
     - One register drove ``fold`` to 16 port buffers, 8 banks and the L2
       links' 150 multiplexer selects across the spine and both rows. Its
       buffered net took the L2 link registers to -622 ps at SS at global
       route, and the port buffers' clock-gate enables, fed from request
       inputs through the entry filter, read -210 ps after the tree.
     - serious
     - A copy register of ``fold`` beside each port buffer, bank and link,
       one edge behind, with the grant hold covering the lag (assertions
       ``port_fold_held`` and ``link_fold_quiet``, each seen to fire on a
       planted fault). The buffers' gates open on the buffer's own state.
     - ``fold``, ``power``, every bench run, run ``top_fold_copies``
     - see run ``top_fold_copies``
   * - V1
     - The second entry of a bank's response queue, and the sweep's wait for
       room in it, are reached in no run, so a fault there would go unseen.
     - minor
     - None in the RTL. Requests push at most every other edge, and a sweep
       starts only in an idle bank, where no FILL can take the output
       register, so every queued response leaves at the next edge and the
       entry cannot be written from the top. The control mutants of
       ``last_from_queue`` and of the queue's shift live only there and
       stay as survivors.
     - coverage of all runs, argument in run ``response_queue``
     - cannot be written; two bank survivors explained
   * - V2
     - A core reset during or right after a sweep was not tested, and a lost
       reset of the sweep's set counter survived. The counter then runs on
       through the reset, and the clear skips the sets already swept, which
       keep their lines and sharers.
     - moderate
     - Directed test: a core reset once an unfold sweep has passed the low
       sets, after which a STORE to a line tracked before the reset reaches
       its writer only, and a 40-cycle core reset right after a fold sweep,
       after which the ports stay closed for a clear of 256 sets.
     - ``fold``, bank mutants (run ``bench_weaknesses``)
     - passes; the mutant is caught
   * - V3
     - The testbench bounded the wait of FILL beat 7 by 32 cycles of its own.
       A STORE to the line 4 edges after the previous one takes the only
       free cycle with its UPDATE, and the starvation guard restarts its
       count there, so a stream at that spacing holds beat 7, and beat 0, as
       long as it lasts.
     - serious
     - The bound is derived in the specification (section Response arbiter):
       11 edges after beat 6, or 10 after a response of the line that took
       the free cycle. The testbench checks every beat 7 against it and
       against the interface manual's 32 cycles. The starvation guard now
       counts every cycle in which the beat is due and not sent, also behind
       a queued response, and starts again only when the beat leaves (RTL
       change, run ``hn_bank_stacks``).
     - every run, ``resources`` (STOREs every two cycles in every bank),
       ``fill_tail_stream``
     - the bound holds in all 12 runs; ``fill_tail_stream`` failed with 63
       cycles against 32 (run ``bench_weaknesses``) and passes with 7 after
       the change
   * - V4
     - A STORE merged into PFT entry 5 one cycle late survived. A STORE with
       no response, from the only waiter, decided in the cycle before beat 0
       leaves, then misses the beat, and the waiter keeps the old bytes.
     - moderate
     - Directed test: entries 0 to 4 held at L2, then twelve READs into entry
       5, each followed by eight one-byte STOREs from its reader around the
       release of the fill. The reader's first two words must equal L2.
     - ``directed_reads``, bank mutants (run ``bench_weaknesses``)
     - passes; the mutant is caught
   * - V5
     - A ``free_count`` that never counts entry 4 as free survived. No run
       had every PFT entry in use and then freed entry 4 alone, where such a
       bank takes no further READ until another fill ends.
     - minor
     - Directed test: with all six entries held at L2, the fill of entry 4
       is released, and the next READ must send its L2 READ within 100
       cycles.
     - ``directed_reads``, bank mutants (run ``bench_weaknesses``)
     - passes; the mutant is caught
   * - V6
     - The core reset synchronizer's second stage with its asynchronous set
       held off survived. The reset then reaches the registers one ``clk``
       edge after the pin falls, and a request can still be taken at that
       edge. Every reset in the testbench started with ``clk`` running and
       was judged from its fifth cycle.
     - moderate
     - Directed test: ``rst_n`` falls while ``clk`` is stopped, and every
       ``creqN_ready`` must be 0 after the first edge once ``clk`` resumes.
     - ``resets``, top mutants (run ``top_survivors``)
     - passes; the mutant is caught
   * - V7
     - Bank 5 skipping entry 2 in its choice of the next ready PFT entry
       survived. No run had several entries of one bank ready while a FILL
       ran, and the specification gave no order for them.
     - minor
     - The specification (section Response arbiter) states the round robin
       and the wait that follows from it. Directed test: four fills of bank
       5 whose beats arrive interleaved, so that three entries wait for the
       first FILL, and beat 0 of each FILL must come in round-robin order.
     - ``resources``, top mutants (run ``top_survivors``)
     - passes; the mutant is caught
   * - V8
     - Bank 4's ``init_done`` inverted survived. It reads 1 during the clear
       and toggles after it, and the testbench only waited for the four bits
       of banks 4 to 7 to read 1 once.
     - moderate
     - Directed test: a second power-up with the status read right after
       ISO_CLEAR, while banks 4 to 7 still clear, where bits 23:20 must be 0.
       Once they read 1, three more reads at both parities of ``clk`` must
       give 1.
     - ``power``, top mutants (run ``top_survivors``)
     - passes; the mutant is caught
   * - F1
     - The bank's supply grid fell into three pieces a net. No rail runs under
       the stacks, so the straps over them met the core's only at the top
       level, and the power-grid check found 2,000 cut-off pins on each net.
     - serious
     - A ring on M4 and M5 in the core margin joins every strap. The SRAM
       grid takes no halo, so the ring runs on past the stacks.
     - power-grid check at the floorplan, sign-off ``grid`` and ``ir``
     - passes: both nets in one piece, IR drop 0.24% ``VDD`` and 0.25%
       ``VSS`` (run ``hn_bank_stacks``)
   * - F2
     - Setup at SS after global route was -73 ps, on input paths from the L2
       fill ports and on response paths across the pin band.
     - serious
     - The worst paths are the L2 fill inputs, whose 211 ps after a 900 ps
       budget also carry hold buffers (F4). The pins stay in place.
     - sign-off ``slack``
     - open: setup -20 ps at SS on L2 fill inputs and -8.5 ps on response
       outputs (run ``hn_bank_stacks``, third run)
   * - F3
     - The SRAM clock pins sat at each macro's top corner, 42.8 and 84.8 um
       from the spine edge, and the bank's insertion delay was 206 to 273 ps
       against its 200 ps share, 82 ps of it in delay buffers that balance
       the ungated registers against the gated subtrees.
     - serious
     - The upper SRAM of each stack is flipped (R180 west, MX east), so all
       four clock and control pins meet at mid-height. The gated subtrees'
       depth, which sets the insertion, is not changed.
     - clock latency at the tree and at sign-off
     - passes in the third run, with the clock gates resized to ICGx4:
       registers about 196 ps after the bank's pin at SS, skew 38.8 ps (run
       ``hn_bank_stacks``)
   * - F4
     - About 1,700 hold buffers, half on the L2 fill and request inputs at 3
       to 5 a bit, crowd the bottom 10 um of the core and take setup from
       the input paths.
     - moderate
     - The clock gates are resized to ICGx4 before the tree. ICGx1 was slow
       at SS against FF, so the gated registers, among them the budget's
       reference register, ran 55 ps ahead of the ungated ones at FF.
     - sign-off ``slack``
     - open: setup -20 ps at SS on 54 endpoints, from -26 ps on 87; hold
       -5.6 ps at FF on 70 scan-in paths (run ``hn_bank_stacks``)
   * - F5
     - 65 pins exceeded 320 ps of slew after global route, a 44-load net at
       448 ps among them.
     - moderate
     - Slew and capacitance are repaired once more after the second global
       route, with 25% and 20% margins for the extracted wires, and the
       buffers routed incrementally.
     - sign-off ``electrical``
     - passes: no pin over 320 ps (run ``hn_bank_stacks``)
   * - F6
     - Two abutting BUFx16f clock buffers were estimated at 0.65% of
       ``VDD``, over the bank's 0.6%.
     - moderate
     - None beyond F1. The sign-off IR analysis judges the drop.
     - sign-off ``ir``
     - passes: 0.24% ``VDD`` (run ``hn_bank_stacks``)
   * - F7
     - The outline fits the stacks only for a band of netlist area. With
       five PFT entries the SRAMs no longer fit the core height, and with
       seven the die passes 12,100 um2.
     - moderate
     - The specification states the band (section Bank outline), and the
       floorplan stops with an error when the stacks do not fit.
     - floorplan log
     - stated
   * - F8
     - 26 signal pins shared an M5 track with a supply strap, so each could
       leave only by a jog on M4.
     - minor
     - Pin slots within a strap's width and spacing of its track stay free.
     - floorplan, detailed route
     - passes: 0 router violations (run ``hn_bank_stacks``)
   * - F9
     - Ways 0 and 1 get ``VDD`` through three straps and ways 2 and 3
       through four, since one strap ends on the west stack's edge.
     - minor
     - None. The SRAMs' drop is within the sign-off IR figure.
     - sign-off ``ir``
     - open
   * - F10
     - The project's floorplan check does not trace the scan chains, and its
       placed-utilization limit is close to the routed figure.
     - minor
     - None in that check. The scan-shift simulation drives every chain
       of the final netlist end to end.
     - ``make scan-shift``
     - open
   * - F11
     - The specification's floorplan text described the facing pairs, and
       its top outline figures are stale.
     - minor
     - The bank's floorplan and outline are described anew. The top's
       outline text stays as first derived.
     - none, a document change
     - bank text done; top text open
   * - C3
     - The bank's reset tree ran from the ``rst_n`` pin, which arrives 500 ps
       into the cycle, to 428 registers, and needed about 617 ps of the 611
       ps left at global route (-453 ps at sign-off in the facing-pair
       floorplan).
     - moderate
     - A reset stage in the bank, cleared at once when ``rst_n`` falls and
       set at the next edge after it rises, drives the bank's reset tree, so
       the tree has a whole cycle. The bank leaves reset one cycle after its
       pin, and the minimum reset length is unchanged.
     - every run, four-state reset check, gate simulation at both levels
     - passes (run ``hn_bank_stacks``)
   * - C5
     - At SS in ``func`` and ``fold``, 552 of the top's 785 failing endpoints
       run from a port buffer's head through a bank's arbiter, the grant's
       fanout to the multiplexer and about 300 to 570 um of spine into the
       bank's ``req_data`` pins, at up to -183 ps (run ``top_fold_copies``).
       The arbiter, the multiplexer and the wire do not fit in one cycle.
     - serious
     - The grant ends in the arbiter's registers, and the bank is driven in
       the next cycle from those and the heads, which pop at its end. Each
       bank offers its slot one edge earlier. It counts the slot it offered
       in the cycle before as taken (as a READ if ``rd_ok`` offered it) and
       its own replay about to enter, so no request pin feeds ``req_ready``
       or ``rd_ok``, and it withholds the slot behind a READ in T whose set
       is fully pinned, so the replay queue stays at two. Its replays enter
       X on the edges of granted requests. An
       uncontended update now takes one cycle more, 8 cycles off the bank's
       phase by the latency run's count, over the limit of 7. Beat 7 waits at
       most 12 edges after beat 6, one more.
     - every run (assertions ``request_in_offered_slot``,
       ``read_in_offered_slot``, ``request_not_with_replay``,
       ``no_request_in_sweep``, ``replay_no_overflow``), ``directed_reads``, ``fold``, ``power``,
       ``latency``, pipeline model, run ``crossbar_retime``
     - bench passes, 4.0 requests a cycle; latency 8 cycles against 7 open;
       the park rule's mutant survives at six PFT entries; layout timing not
       yet rerun
   * - C6
     - With the crossbar registered, the top's worst setup paths after the
       clock tree run from core request inputs into the port buffers' head
       flags, at up to -83.5 ps at SS (trial layout of ``crossbar_retime``),
       and into ``creqN_ready`` at -193.5 ps in ``top_fold_copies``. The
       entry filter's opcode decode, the target select for both outcomes of
       the pop and the pop multiplexer lay behind a 610 ps input delay and
       about 100 um of wire.
     - serious
     - The head's target vector and READ and BARRIER flags are decoded from
       the head's own registers and ``fold``, and ``creqN_ready`` counts every
       transferred request as an entry, so no opcode decode reaches it. After
       a reserved opcode is transferred while the head is full and not
       popped, ``creqN_ready`` is 0 for one cycle with room in the buffer, as
       the interface manual now states. The grant hold and
       ``port_fold_held`` are unchanged.
     - every run (assertions ``no_push_when_full``, ``port_fold_held``),
       ``barrier_registers``, ``fold``, four-state reset check, run
       ``port_inputs``
     - bench passes, 4.0 requests a cycle, latency 7; the synthesis estimate
       of the worst request input path goes from +118.6 ps to +272.5 ps;
       layout timing not yet rerun
   * - C7
     - A ready FILL waited behind a held one against the start order. The
       fill engine chose an entry in the first cycle in which any was ready
       and kept it until its beat 7 left, so an entry that became ready
       while the chosen one's beat 0 was held by STOREs of its line was
       never considered, and the round robin counted from the entry chosen
       rather than the entry started.
     - moderate
     - The choice is made again in every cycle among the ready entries until
       beat 0 leaves, counted from a register of the entry started last, and
       the line and the block check follow it. The block check and the
       starvation guard act on the entry that starts.
     - ``resources`` (``fill_choice``, ``fill_order``), run
       ``start_order_reset``
     - passes; fails on the RTL before the change
   * - C8
     - A core reset cleared the ``clk`` side of the register port's
       handshake, so an acknowledge already raised was cut short and the
       access was made again after the reset. The repeated access reloaded
       the read data while ``reg_clk`` could be loading ``reg_rdata`` from
       them, and a write made before the reset took effect after it.
     - serious
     - The handshake is reset by the register port's reset alone, as its pin
       arrives, and the access takes the core reset through a two-stage
       synchronizer. A transfer whose access was made before the reset
       reached the port is acknowledged once with the data it read, and the
       reset clears what it wrote.
     - ``resets`` (exact outcome by access edge, 168-transfer sweep of reset
       starts, lengths and ``reg_clk`` phases), four-state reset check, run
       ``start_order_reset``
     - passes; fails on the RTL before the change
