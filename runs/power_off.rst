Power intent and power-off simulation on the clean rebuild's final layouts
==========================================================================

The home has two supply domains. The top and banks 0 to 3 are on ``VDD``, and
banks 4 to 7 are on ``VDD_SW``, which a switch outside the home opens while
``pwr_sw_off`` is 1. Every output of banks 4 to 7 passes a clamp of the top
(``hn_top_clamp``), enabled by a register beside the clamps that follows the
power controller. The UPF (``power/babax_hn.upf``) was checked against the
final layout, and the power-off sequence was simulated on the final netlists.

Both ran at commit ``d292f6d`` on the final layouts of ``clean_rebuild``, the
previous top and its bank, because the new top was still being built. With the
new layouts in ``build/babax_hn`` and ``build/hn_bank``, ``make power`` runs
both, and ``make power-faults`` runs their negative tests.

UPF against the layout
----------------------

``scripts/check_upf.py`` (``make upf``) reads the UPF through ``tclsh`` and the
top's final database (``build/babax_hn/6_final.odb``). A UPF command or option
that it does not read fails the check. It compares the following:

- the supply nets and supply ports, and the nets of each supply set;
- the supply pins of every instance against the primary supply set of its
  domain;
- every output pin of the switched domain, which must drive only clamps of
  its strategy's value (an AND2 for 0, an OR2 for 1) on the isolation supply,
  with the other input coming from the strategy's isolation signal through
  buffers and inverters, with the polarity that its sense asks for;
- the isolation signals and ``pwr_sw_off``, which must come from a register of
  the power controller (``u_power``) whose inputs come from the register port,
  and ``pwr_sw_good``, which may reach only the power controller's registers.

On the UPF as it was, the check failed on all eight strategies:

.. code-block:: text

   error: strategy iso_low_4: isolation signal u_power/upper_isolation[0] is no net of the layout

The UPF named the power controller's port ``upper_isolation`` as the
isolation signal. In the netlist the copy register that drives it is named
after the clamp's port (``g_bank[B].g_clamp.u_clamp_high.isolation_reg``) and
is placed beside the clamps, and no net keeps the controller's port name. The
UPF now names ``g_bank[B].g_clamp.u_clamp_high/isolation``, which is the same
signal in the RTL and a net of the layout. Its comments were cut down to what
an integrator would not expect: the switch belongs in the parent's UPF, the
clamps are already in the netlist so no isolation cell may be inserted, and the
enable follows the controller a cycle late and is low while ``scan_mode`` is 1.

.. code-block:: text

   supplies: nets VDD VDD_SW VSS, ports VDD VDD_SW VSS
   domain PD_TOP: 278451 instances on VDD and VSS, 0 supply pins elsewhere
   domain PD_SW: 4 instances on VDD_SW and VSS, 0 supply pins elsewhere
   strategy iso_low_4: 225 clamps to 0 from g_bank[4].g_clamp.u_clamp_high/isolation (g_bank[4].g_clamp.u_clamp_high.isolation_reg/QN)
   strategy iso_high_4: 17 clamps to 1 from g_bank[4].g_clamp.u_clamp_high/isolation (g_bank[4].g_clamp.u_clamp_high.isolation_reg/QN)
   control pwr_sw_good: into u_power.u_good_sync.stage1_reg
   control g_bank[4].g_clamp.u_clamp_high/isolation: from u_power.isolation_q_reg; written by the register port: u_power.isolation_q_reg
   control pwr_sw_off: from u_power.sw_off_q_reg; written by the register port: u_power.sw_off_q_reg
   UPF CHECK PASS

Banks 5 to 7 give the same lines, so the 968 clamps (242 a bank) are all
accounted for. The check takes about 5 s. It was also run on the current RTL's
top at floorplan (``make floorplan LEVEL=babax_hn`` in this tree, with the
bank's outline), where it passes with the same lines, so the UPF's names hold
for the new netlist before placement.

==========================================  ===================  ============
Check                                       Old UPF              New UPF
==========================================  ===================  ============
supplies and domain members                 pass                 pass
isolation signals found in the layout       0 of 8               8 of 8
outputs of banks 4 to 7 clamped as stated   enables not traced   968 of 968
control signals from the power controller   switch ports only    pass
verdict                                     FAIL, 8 errors       PASS
==========================================  ===================  ============

``scripts/check_power_faults.sh upf`` (``make upf-faults``) plants seven faults,
each of which fails the check with the message given:

=======================  ========================================  ==========================================
Fault                    Planted in                                Message
=======================  ========================================  ==========================================
missing clamp            a copy of the database, one AND clamp     ``clamp _43020_ is enabled from
                         of bank 4 removed and its loads moved     core_rst_n_reg/QN``
                         to the bank's pin
bank on the wrong rail   a copy of the database, bank 0's VDD      ``g_bank[0].u_bank (hn_bank) of PD_TOP:
                         pin on ``VDD_SW``                         VDD on VDD_SW``
wrong domain member      the UPF, bank 3 in ``PD_SW`` for bank 7   ``g_bank[3].u_bank (hn_bank) of PD_SW:
                                                                   VDD on VDD``
renamed supply           the UPF, ``VDD_SW`` renamed               ``supply nets: UPF [...]``
wrong clamp value        the UPF, ``idle`` left to the clamp to 0  ``g_bank[4].u_bank/idle: drives ... (OR2x2_ASAP7_75t_R),
                                                                   not a clamp to 0``
wrong isolation signal   the UPF, each bank given its neighbour's  ``... is enabled from g_bank[4]...,
                                                                   the signal ... from g_bank[5]...``
wrong sense              the UPF, sense low                        ``would clamp while ... is high``
=======================  ========================================  ==========================================

These negative tests take about a minute, and both they and the check need the
top's final database. CI builds the bank to placement and the top to
synthesis only, so neither is in CI.

Power-off simulation
--------------------

``scripts/xcheck_power.sh`` (``make power-off``) simulates in Icarus 13 the
top's final netlist with the bank's final netlist in each of the eight banks,
with cell models taken from the kit's TT Liberty (636 cells) and the project's
own models of the clamp gates, buffer, clock gate and reset flop. A wrapper in
``tb/hn_tb_xpower.sv`` stands in for each bank macro. While the rail of banks 4
to 7 is off, every input and output of those banks is unknown and their SRAMs
lose their contents. Power good falls 25 ns after ``pwr_sw_off`` rises and
rises 75 ns after it falls. Eight cores run reads, stores, evictions and
barriers on their own lines throughout, and the L2 slices answer in order.

On the bank's netlist the first run failed at boot:

.. code-block:: text

   ERROR cycle 83 (boot): hn_tb_xpower.dut.g_bank[0].u_bank: outputs req_ready 0, rd_ok 0, rsp_valid 0, l2_req_valid 0, drained 1111111111111111, evt_valid 0, idle 0, init_done x, sweep_done 0, parity_err 0

Every flop of a bank starts unknown, and the clock runs before the reset
arrives. In the netlist the reset and the state reconverge, as in the clear's
set counter, where the D input of ``sweep_address[2]_reg`` is an AOI21 of its
own QN and of a second AOI21 that also takes that QN. Under reset the gate's
output is 0 whatever the QN, but a four-state simulation keeps it unknown, so
the counter, ``init_done`` and the ready outputs stay unknown. The RTL resets
exactly, which is why the bank RTL had passed.

Each flop and latch of a bank now takes a random value at the falling clock
edge before its first reset, from power-up or from the rail coming back
(5,159 state elements a bank, listed by ``scripts/xcheck_netlist.py``). Silicon
holds 0 or 1 there too. A flop with an asynchronous set or reset, such as the
bank's reset stage, keeps what its reset gives it. To keep the unknowns at the
boundary, the bank's outputs stay unknown from power-up until the edge that
applies its reset.

The sequence below is driven from the register port. The cycle is the one at
which the bench saw the state in ``POWER_STATUS``. A register transfer takes
about 108 ``clk`` cycles, so each step is seen within that time.

=====  ==================================================  ======  ================
Step   Command or state seen                               Cycle   ``POWER_STATUS``
=====  ==================================================  ======  ================
1      power good after the boot                              525  ``ff0f001b``
2      BANK_RESET                                             741  ``ff0f002b``
3      bank reset completed                                   849  ``ff0f002b``
4      ISO_CLEAR                                            1,064  ``ffff00a9``
5      ``init_done`` of banks 4 to 7                        1,172  ``ffff00a9``
6      UNFOLD                                               1,388  ``f0ff00e9``
7      end of the unfold                                    2,144  ``ffff00a8``
8      FOLD                                                 3,358  ``0fff00e8``
9      end of the fold                                      4,113  ``f2ff00a9``
10     ISO_SET                                              4,329  ``f00f002b``
11     ``idle[7:4]`` 1 and ``init_done[7:4]`` 0             4,437  ``f00f002b``
12     SW_OFF_SET                                           4,653  ``f80f0017``
13     rail off, power good gone, banks 4 to 7 in reset     4,761  ``f00f0017``
14     SW_OFF_CLEAR                                         7,782  ``f10f001b``
15     power good                                           7,890  ``f00f001b``
16     BANK_RESET                                           8,106  ``f80f002b``
17     bank reset completed                                 8,214  ``f80f002b``
18     ISO_CLEAR                                            8,430  ``f0ff00a9``
19     ``init_done`` of banks 4 to 7                        8,537  ``f0ff00a9``
20     UNFOLD                                               8,753  ``f0ff00e9``
21     end of the unfold                                    9,509  ``1dff00a8``
=====  ==================================================  ======  ================

The clamps were enabled at step 10, before SW_OFF_SET at step 12, and
released at step 18, after power good and a completed bank reset. The
bench checks the following, and any unknown is an error:

- every ``clk`` cycle, ``creqN_ready``, ``crsp_nB_valid`` and ``crsp_sB_valid``,
  ``l2_B_req_valid``, ``crsp_bar_ack``, ``pwr_sw_off`` and ``scan_out[31:0]``,
  and the data buses while their valid is 1;
- every ``reg_clk`` cycle, ``reg_ack``, and ``reg_rdata`` while ``reg_ack`` is 1;
- every ``clk`` cycle, the output of each of the 968 cells that take a
  switched bank's outputs. While the clamp's enable isolates, the output must
  be known. Once released, an unknown may pass only on a data bit
  (``rsp_data``, ``l2_req_data``, ``evt_core``, ``evt_kind``), which its valid
  qualifies, and such bits are counted;
- every ``clk`` cycle, every top flop that has once been known, except the
  1,240 data registers of the L2 links and the epoch event copies;
- at every bank's pins, the inputs from the top, and a powered bank's
  outputs once its reset has been applied;
- every response, fill beat, L2 request and barrier acknowledge against the
  cores' requests and the L2 image.

.. code-block:: text

   requests completed: 2006 (993 READs, 767 STOREs), 978 of them with the rail off
   rail of banks 4 to 7 off for 3199 cycles of 10561
   top flops known at the end and watched since they became known: 2772 of 6748, 1240 data registers left out, 0 became unknown
   clamp outputs checked in 10501 cycles, 0 unknown data bits past released clamps; cycles with the outputs of banks 4 to 7 unknown: 3214 3214 3214 3214
   run: exit 0, 477 s, log build/work/xpower/xpower.log
   XPOWER PASS

Banks 4 to 7 drove unknowns in 3,214 checked cycles each, 3,199 of them with
the rail off mid-run and the rest at boot before their rail first came up.

To try the scripts on the bank's newer netlist, the run was repeated with the
bank's current final netlist, which has the reset stage, in the clean
rebuild's top (``--bank-netlist``, ``--work build/work/xpower_bank_main``). Its
first run failed at the power-up, because the random value was then also
written into the reset stage while its reset was on:

.. code-block:: text

   ERROR cycle 7677 (power-up): hn_tb_xpower.dut.g_bank[4].u_bank: outputs req_ready 0, rd_ok 0, rsp_valid 1, l2_req_valid 0, drained 0000000000000000, evt_valid 0, idle 0, init_done 1, sweep_done 0, parity_err x
   ERROR cycle 8254 (power-up): clamp g_bank[4].g_clamp.u_clamp_low.g_low.g_bit[10].u_and drives x

With such flops left to their reset it passes: 1,993 requests, 964 with the
rail off, 0 unknown data bits past released clamps, the same sequence within
9 cycles, 470 s. This pairing is no design the home will have, so its figures
stand only for the scripts.

The current RTL's top, synthesized in this tree (``build/babax_hn/1_synth.v``,
6,860 flops), with the bank's current netlist inside, passes as well: 1,993
requests, 964 with the rail off, 0 unknown data bits past released clamps,
424 s. With ``--fault rsp_valid`` it fails from cycle 60 as below. Yosys writes
the bank's outputs as part selects, which ``scripts/xcheck_netlist.py`` now
expands to bits.

``scripts/check_power_faults.sh power-off`` (part of ``make power-faults``)
replaces one clamp AND by a buffer in a copy of the netlist. Both runs fail:

.. code-block:: text

   --fault rsp_valid (g_bank[5].g_clamp.u_clamp_low.g_low.g_bit[222].u_and)
   ERROR cycle 60 (boot): clamp g_bank[5].g_clamp.u_clamp_low.g_low.g_bit[222].u_and drives x, enable 0
   ERROR cycle 60 (boot): crsp_n5_valid or crsp_s5_valid is unknown
   stopped after 400 errors, cycle 4653 (power-down)
   XPOWER FAIL

   --fault evt_valid (g_bank[6].g_clamp.u_clamp_low.g_low.g_bit[12].u_and)
   ERROR cycle 60 (boot): clamp g_bank[6].g_clamp.u_clamp_low.g_low.g_bit[12].u_and drives x, enable 0
   ERROR cycle 65 (boot): top flop u_epoch.update_count[3]_reg became unknown
   stopped after 400 errors, cycle 4821 (rail off)
   XPOWER FAIL

The first errors come at boot, while banks 4 to 7 wait for their rail to come
up, and both runs reach the 400th error after SW_OFF_SET.

``make power-faults`` ran again on the final layout of ``top_clamp_buffers``
(third ECO attempt, commit ``2d07c97``) with ``bank_signoff``'s netlist inside:
the seven UPF faults and both clamp faults failed their checks as they must
(``power faults: 9 passed, 0 failed``, 296 s). The power-off simulation itself
was not run again on that layout.

On the final layout of ``top_entry_moves`` (commit ``7ede990``), with
``bank_signoff``'s netlist inside, the power-off simulation passed (XPOWER
PASS: 10,515 cycles, 0 unknown data bits past released clamps, the outputs of
banks 4 to 7 unknown in 3,214 cycles; 704 s), the UPF check passed on its
database, and ``make power-faults`` again reported ``power faults: 9 passed,
0 failed``. On ``top_clock_eco``'s final layout (the same routed database
with the ECO round's clock steps) the power-off simulation passed again
(10,515 cycles, 0 unknown data bits past released clamps; 714 s) and so did
the UPF check; ``make power-faults`` was not run on it.

Not checked
-----------

- The detailed figures and failure lines above are those of the clean
  rebuild's layouts; on ``top_entry_moves``' final layout only the pass lines
  and counts quoted above were read.
- A bank register that its reset does not clear holds a random value after
  power-up, not an unknown. Such a value reaching the top after ISO_CLEAR
  would be caught only if the scoreboard saw a wrong response.
- The simulation has no delays, runs one seed and does not enter scan mode, so
  the isolation release in scan mode is not simulated.
- The UPF's power states and the attributes of the switch ports are read but
  not compared with anything.
