Two RTL faults that passed the testbench
========================================

Two one-line faults passed all twelve runs of the top-level testbench, and so
every test of CI:

.. code-block:: text

   count_join        rtl/hn_bank.sv:603       dir_count = (hit_writer == t_core) ? 4'd0 : hit_count;
                                              (the RTL has !=)
   reset_done_clear  rtl/hn_top_power.sv:129  if (!power_good && take_sw_off_set || take_bank_reset) begin
                                              (the RTL has !power_good || take_sw_off_set || ...)

Each is a gap in the testbench, and each now has tests at the end of an
existing part of a run, so the bench keeps its twelve runs. The RTL is
unchanged.

Causes
------

``count_join`` inverts the counter rule of a READ that joins the waiters of
an unstarted PFT entry while the line has a directory word. The specification
(section Decisions, READ from core c) clears the counter unless the reader is
the last writer. Under the fault the counter is kept for any other reader and
cleared for the last writer, so the next STORE of the writer switches to
INVALIDATE too early in the first case and too late in the second. The
switching run had READs that joined a waiting entry only before any STORE, so
the counter was 0 either way.

``reset_done_clear`` keeps ``POWER_STATUS[5]`` (bank reset completed since
power good) set through a power-down, since SW_OFF_SET comes while power good
is still 1 and the fall of power good alone no longer clears it. ISO_CLEAR
would then be taken after a power cycle without a new BANK_RESET. The power
run read bit 5 only to wait for it to rise, and every power-up after a
power-down began with BANK_RESET, so the stale bit was never read.

New tests
---------

==========  =====================================================================
Run         What it does
==========  =====================================================================
switching   Threshold 2. Core 1 reads a line of bank 5 and core 2's READ waits at
            L2. Core 1 stores (UPDATE to core 1), core 3's READ joins the waiting
            entry (no third L2 READ), and core 1's next STORE must be an UPDATE,
            its third an INVALIDATE. Both waiters must end with the third value.
            On a second line, core 1 stores once, evicts the line and reads it
            again, joining core 2's waiting entry. After both FILLs, core 1's
            STORE must be an INVALIDATE to cores 1 and 2, and core 2 must lose
            the line.
power       After a power-down, ``POWER_STATUS[5]`` must read 0. At the end of
            the run, with the home folded and isolated, the rail model drops
            power good with the switch on (``rail.fault``). Bit 5 must then read
            0 with ``pwr_sw_off`` 0, and once power good is back, ISO_CLEAR must
            be refused before a new BANK_RESET. The boot sequence and traffic
            follow.
==========  =====================================================================

The rail fault is a variable of the testbench's rail model, so the other
simulations that use the model (four-state reset and power-off) are
unchanged. ``scripts/xcheck_reset.sh`` passed with it (XRESET PASS).

Seen to fail
------------

``scripts/bench_mutants.sh`` plants each fault of
``tests/cases/bench_mutants.txt`` alone in a copy of the tree and builds the
bench the way ``scripts/bench_run.sh`` does. On the testbench of commit ``dd57a0b``:

.. code-block:: text

   CAUGHT count_join: rtl/hn_bank.sv:603, run switching fails: ERROR [switching] cycle 2167 (2409704): joining READ of another core, which clears the counter, then the writer's STORE: response opcode 3 dest 0002, expected opcode 2 dest 0002
   CAUGHT reset_done_clear: rtl/hn_top_power.sv:129, run power fails: ERROR [power] cycle 7863 (8743700): R7: bank reset still shown completed after power-down, status ff0f0037
   2 of 2 caught
   BENCH MUTANTS PASS

Each new check fails on its own: under ``count_join`` both lines of the
switching test report the wrong opcode (3 errors), and under
``reset_done_clear`` the power-down check, the rail-fault status check and
the refused ISO_CLEAR all fail (5 errors). The same script on the testbench of
commit ``f371e79`` gives ``SURVIVED`` for both faults and ``BENCH MUTANTS
FAIL``, which is the script's failure on a testbench that misses them. Without
a fault, both runs pass with bench seeds 0 to 5, and each fault fails its run
with seeds 0 to 5.

Results
-------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``
at both levels, on the tree of commit ``f371e79`` and on that of commit
``dd57a0b``, which holds the new tests. The draw is the same in both, and
neither fault is in it.

============  ========================  ==================  ==================
Level         Item                      Before              After
============  ========================  ==================  ==================
``babax_hn``  bench runs passed         12 of 12            12 of 12
``babax_hn``  lines, branches           99.34%, 98.94%      99.34%, 98.94%
``babax_hn``  mutants, all, control     30 of 30, 19 of 20  30 of 30, 19 of 20
``hn_bank``   lines, branches           99.34%, 98.78%      99.34%, 98.78%
``hn_bank``   mutants, all, control     29 of 30, 17 of 20  29 of 30, 17 of 20
============  ========================  ==================  ==================

The survivors are those of before: top 107 (the park rule for replays), bank
6, 96, 103 and 104.

Not done
--------

- Gate simulation was not run on the new tests, since this checkout has no
  netlist of either level. The tests use only the ports and the testbench's
  own models.
