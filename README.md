# Babax-HN

Babax-HN is the write-update coherence home of one 16-core DSP cluster, built
in ASAP7 for 900 MHz. Eight address-interleaved directory banks (`hn_bank`,
four 256x64 SRAMs each) sit under a top (`babax_hn`) with sixteen request
ports, a 16-to-8 crossbar, barrier tracking, per-core epoch counters, a
register port and the power controller of banks 4 to 7, which sit on a
switchable rail. The specification is [doc/spec.rst](doc/spec.rst), the port
and protocol contract [doc/interface.rst](doc/interface.rst).
The integration notes for placing the home in a cluster are [doc/integration.rst](doc/integration.rst).

![routed top, run top_close](runs/babax_hn_route.png)

The routed top of run `top_close`, first call (final database, `make route_image LEVEL=babax_hn`).

## Targets and measured results

The RTL of this commit carries two mends (record `runs/start_order_reset.rst`).
Each bank's fill engine chooses among the ready entries again in every cycle
until the chosen entry's beat 0 leaves, counting from the entry that it
started last, so a ready FILL no longer waits behind one whose beat 0 is
held. The register port's `clk` side keeps its handshake through a core
reset, so the reset neither cuts an acknowledge already raised nor makes the
access again, and the read data stand still while `reg_clk` loads them. Both
levels were laid out anew from this RTL and run through the whole sign-off in
all three modes. The bank: SIGNOFF PASS, 28 checks passed, +5.3 ps of setup
at SS and +2.7 ps of hold at FF (`bank_start_order`, commit `a4b9825`, and
again `bank_rule_spacing`, the bank rebuilt from synthesis with the flow of
commit `f4c73bd`, which is that of this commit: the same cells, area and
sign-off figures). The top is **not signed
off**. Its layout `top_start_order` (flow of commit `f327d36`) missed setup by
11.0 ps and hold by 4.0 ps; run `top_close` takes that layout's routed
database through the net ECO and threshold-voltage stages again and a new
closing stage (record `runs/top_close.rst`). The closing stage's first call
(flow of commit `496f230`, 12 threads, with `bank_start_order`'s views and
GDS) met timing in the top's sign-off: slack passed in all three modes,
setup +5.8 ps at SS and hold +5.5 ps at FF, and 14, 11 and 15 pins were left
over the slew limit at SS, TT and FF (79, 66 and 59 before). But that run gave
**SIGNOFF FAIL**, 24 passed: its netlist gave six split bank-response outputs
two drivers each, in a loop (structure, equivalence and RTL equivalence
failed, and so did the power-off simulation), and two rerouted wires ran
0.032 um from the clock trunk on M6 (routing failed). The flow of this
commit mends both where they arise: the shared split procedure of the net
ECO and closing stages renames the driver's net of an output port that a
split moves behind its buffer, and after each of their incremental routes the
nets routed again are measured against the trunk's wires, and those too close
are routed again under a 0.072 um rule of their own (record
`runs/top_rule_spacing.rst`). The top is being laid out again with it (run
`top_rule_spacing`, 12 threads); its stages up to the global route gave
`top_start_order`'s figures to the tenth of a picosecond, its first detailed
route ended after 24 iterations with the one M3 violation that the ECO stage's
whole reroute removes, and it has not reached the ECO stages or sign-off at
this commit.
Clocks, DRC, LVS and IR passed in the first call's sign-off (port registers
within 33.6 ps of their mean at SS, IR drop within 1.56%). Flat over both
levels, hold is met (+3.5 ps at FF), the `clk` tree spans 392.5 to 537.2 ps
with 76.3 ps of skew, within 595 ps and 100 ps, and flat setup misses by
37.8 ps (port 0's head registers into banks 6 and 7's request registers).
Every miss is listed in `signoff/pending` or below under Open.

The top's flow ends in four ECO stages on the routed database: the ECO
round (design repair on the extracted wires, SLVT trunk stages, delay stages
ahead of early leaf clock drivers, then a whole reroute), the net ECO stage
(hold buffers and far-sink clock buffers beside their registers, routing only
the nets it touched), the threshold-voltage stage (flavour swaps by each
mode's constraints, which keep outline and pins, so the wires stay) and the
closing stage (hold buffers, buffers on the long wires of setup paths and
splits of slew nets, routing only the nets it touched, then the swaps again). Earlier
top runs, on the RTL before the mends (commit `fc7b74d` and before), stay in
their records: `top_nets` (SIGNOFF OPEN, 27 passed; open: routing, clocks,
electrical; setup +1.0 ps, hold +2.3 ps; record `runs/top_nets.rst`),
`top_start_order` (record `runs/start_order_reset.rst`), `top_vt_range`, `top_vt_skew`, `top_vt`, `top_clock_eco`, `top_entry_moves`,
`top_route` and `top_clamp_buffers`. The figures below come from the runs
named in the last column (rows of `runs/runs.csv`, records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained requests in the update storm | 4.0 a cycle | 4.000 | testbench `workload` |
| Update latency, uncontended | 7 cycles at most | 7 off the bank's phase and 6 in it, to the edge that loads the response register (the run counted one edge more before `crossbar_retime`) | testbench `latency`, `crossbar_retime` |
| Requests on random lines | recorded | 3.265 a cycle | testbench `random`, `crossbar_retime` |
| Line and branch coverage | 90% each | top 99.34% and 98.94%, bank 99.34% and 98.78% | `signoff run --only coverage`, `bench_faults` |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20 (three more proved equivalent), bank 29 of 30 and 17 of 20 | `signoff run --only mutants`, `bench_faults` |
| Bank cells at synthesis | 46,000 ceiling | 22,606 | `make synth`, `bank_start_order` |
| Top logic cells at synthesis | 40,000 ceiling | 30,634 (61,032 placed and routed) | `make synth LEVEL=babax_hn`, `top_start_order` |
| Bank outline | 1.6:1 at 54%, die 12,100 um2 at most | 137.8 x 86.9 um (11,981 um2), 1.60:1, 54.0% at floorplan | `hn_bank_stacks` |
| Top outline | two rows of four banks, channels 12 um or less | 604.4 x 277.0 um, channels 9.94 um, strips 11.66 um, 80 um spine | `top_start_order` |
| Routing, DRC, LVS | clean, layers to M5 (bank) and M7 (top) | bank: 0 router violations, routing, DRC and LVS pass; top: 0 router violations, DRC (342 of 1,708 windows) and LVS pass; routing FAIL in `top_close`'s first call (2 places on M6 where a rerouted wire runs 0.032 um from the clock trunk, against 0.072 um), mended in the flow and not yet run again; `top_start_order` passed routing | `bank_start_order`, `top_close` first call |
| Setup at SS | slack 0 or more, every mode | bank +5.3 ps, every mode; top +5.8 ps, every mode (slack check passed, on the first call's netlist with six doubly driven outputs; -11.0 ps in `top_start_order`); flat -37.8 ps: see own checks | `bank_start_order`, `top_close` first call |
| Hold | slack 0 or more, every mode | bank +2.7 ps at FF, +13.3 ps at SS, every mode; top +5.5 ps at FF, every mode, and flat +3.5 ps at FF, on the same netlist (-4.0 ps in `top_start_order`) | `bank_start_order`, `top_close` first call |
| Clock insertion and skew | 595 ps and 100 ps flat; bank 200 ps, root to bank pin 350 ps | bank: mean arrival 229.7 ps at SS with the port's slope, skew 29.5 ps, port registers within 15.7 ps of the mean, clock-pin slew 34.1 ps; top: banks' first clock cells 297.5 to 303.7 ps (`top_start_order`), home 392.5 to 537.2 ps, skew 76.3 ps, top port registers within 33.6 ps of the mean at SS (limit 55.5 ps), clock-pin slew 55.1 ps at TT (limit 60 ps) | `bank_start_order`, `top_close` first call, own scripts |
| SLVT share | 28% of cells at most | bank 2.4%, top 9.4%, home 4.0% | `scripts/layout_targets.py`, `top_close` first call |
| IR drop per rail | 0.6% bank, 1.8% top at storm power | bank 0.29% (`bank_start_order`); top `VDD` 1.41%, `VDD_SW` 1.56%, `VSS` 1.24% | sign-off runs, `top_close` first call |
| Power at storm activity | recorded | bank 23.2 mW (`bank_start_order`), home 198.5 mW (`top_close` first call, TT, each bank at `bank_start_order`'s 23.22 mW) | sign-off runs |
| Sign-off, three modes | SIGNOFF PASS | bank SIGNOFF PASS (28 passed); top SIGNOFF FAIL (24 passed; failed: structure, equiv, rtl, routing on the two defects of the closing stage's first call, since mended in the flow; open: electrical), not signed off | `bank_start_order` and `bank_rule_spacing`, `top_close` first call |
| Own scripts | pass | see the table under Status | |

The SRAMs have a typical-only, abstract model, so every timing and power figure
that includes them is an estimate.

## Status

The RTL was frozen at commit `0645199`. Changes since then each cite the
report or failing test that called for them, in `runs/` and in the review
table's C and V rows: the top's assertion guard (`rtl_assertion_guard`), the
top's grant registers (`top_gate_enable`), the top's asynchronously asserted
reset synchronizers (`top_reset_sync`), the bank's reset stage and its
starvation guard (`hn_bank_stacks`), the top's copies of `fold` beside each
consumer and the port buffers' clock-gate enables (`top_fold_copies`), the
crossbar driving the banks from its grant registers, with each bank offering
its slot one edge earlier (`crossbar_retime`), the port buffers' head
flags decoded from their own registers (`port_inputs`), and the bank's FILL
choice kept open until beat 0 leaves and the register port's handshake kept
through a core reset (`start_order_reset`, review rows C7 and C8).

Closed: the specification and interface manual, the review table, both Murphi
models, the RTL of both levels, the testbench (twelve runs, coverage above 90%
at both levels), the reference model, scan stitching by location (four chains
of 1,287 in the bank, eight in `clk` and one in `reg_clk` at the top), both
levels through detailed routing, extraction and GDS, the top's designed clock
trunk, the top's DRC and LVS, the top's IR drop within 1.8% on every
rail, the top's clocks (port-register arrivals and clock-pin slew), the
trunk's reach of the banks' first clock cells within 350 ps
(`top_start_order`) and the home's flat `clk` insertion and skew within
595 ps and 100 ps (`top_close`, first call),
the bank's sign-off (SIGNOFF PASS in all three modes, `bank_start_order` on
the RTL of this commit),
and CI (`make ci`).

The bank's floorplan was redesigned because its SRAM pairs left channels
open only to the south, which the placer filled, and nets out of them
detoured round the SRAMs. With the stacks, setup at SS on the first global
route went from -495 ps to -35 ps and the bank's sign-off from -453 ps to -26
ps, and -20 ps with stronger clock gates (`hn_bank_stacks`). A review of the new floorplan found F1 to F11 (design
review); the grid's three pieces a net, the SRAM clock pins at the stacks'
ends and the pins on strap tracks were fixed in the second run.

The project's own checks, run on the final layouts of `top_close`'s first
call (top) and `bank_start_order` (bank inside it), unless the row names
another run:

| Check | Command | Result |
|---|---|---|
| scan shift through every chain | `make scan-shift LEVEL=...` | SCAN SHIFT PASS on the top's final netlist with the bank's (41 chains); the bank's own 4 chains of 1,287 passed on `bank_start_order` |
| four-state reset, no control output unknown | `bash scripts/xcheck_reset.sh` | XRESET PASS (bank, top, both resets together) on the RTL of this commit |
| power-off, no unknown past the clamps | `make power-off` | XPOWER FAIL on `top_close`'s first netlists: responses of banks 5 and 7 unknown while valid from cycle 2190, after the unfold (the six split outputs driven twice, in a loop; mended in the flow, not yet run again; 787 s). It passed on `top_start_order`'s (10,515 cycles, 832 s), and the 9 planted faults of `make power-faults` failed as they must on those |
| UPF against the top's final layout | `make upf` | UPF CHECK PASS |
| flat timing across the hierarchy, SS and FF, every mode | `bash scripts/flat_timing.sh` | FAIL on setup alone: -37.8 ps at SS in `func` and `fold` (24 endpoints each): port 0's head registers into the request registers of banks 6 and 7 (an RVT register and RVT wire buffers over the spine) and the core reset synchronizer into bank 7's entry resets (recovery); `shift` met; hold met in every mode, +3.5 ps at FF (about 10 minutes) |
| insertion delay and skew over every register | part of `scripts/flat_timing.sh` | PASS: `clk` 392.5 to 537.2 ps at SS (cap 595), skew 76.3 ps (cap 100), from `g_port[1].u_buffer.tail_data[40]_reg` to bank 6's SRAM clock pin; `reg_clk` 116.5 to 142.8 ps |
| root to bank clock cells, flat and extracted | `scripts/bank_clock_pins.tcl` | PASS on `top_start_order`: 297.5 to 303.7 ps at SS against 350 ps (not run on `top_close`) |
| SLVT, utilization, aspect, channels, layers | `scripts/layout_targets.py` | PASS (11 checks; SLVT 9.4% at the top, 2.4% in the bank, 4.0% over the home) |
| timing exceptions by endpoint, each a crossing between `clk` and `reg_clk` or an asynchronous input into a synchronizer | `make exceptions LEVEL=...` | PASS on the top's final netlist: 18 (8 path exceptions, 10 constants), 7,506 excepted endpoints over the three modes, none unproven; the bank's on `bank_start_order`: 4 constants, no path exception, none unproven |
| IR drop by part of the top | `scripts/ir_regions.py` | PASS on `top_start_order`: `VDD_SW` banks 4 to 7 1.49 to 1.56%, `VDD` banks 0 to 3 1.32 to 1.41%, `VSS` banks 1.14 to 1.24%, spine 0.53% `VDD` (not run on `top_close`) |
| hand-off views | `make views LEVEL=...` | CHECK VIEWS PASS on both final layouts |
| FILL beat 7 under STOREs to its line every four cycles | `bash scripts/bench_run.sh fill_tail_stream` | PASS on the RTL of this commit: 9 cycles (as on the RTL of `port_inputs`; 7 before `crossbar_retime`, 63 before the starvation guard's change, against 32) |
| planted RTL faults against the testbench | `bash scripts/bench_mutants.sh` | BENCH MUTANTS PASS on the RTL and testbench of this commit: 2 of 2 caught (`count_join` by `switching`, `reset_done_clear` by `power`); both survive the testbench of commit `f371e79` (`bench_faults`) |

Each ran by its own command on those layouts, outside `make signoff`.

Open:

- Top sign-off: the top has no layout that meets setup and hold with its
  function checks passing. The closing stage's first call (`top_close`,
  flow of commit `496f230`) met slack in every mode but failed structure,
  equivalence and RTL equivalence (six split bank-response outputs,
  `crsp_n4_data[110]` and others, written with two drivers each in a loop),
  routing (2 rerouted wires 0.032 um from the clock trunk on M6) and the
  power-off simulation; its third call (flow of commit `962b983`, the rule on
  every rerouted net) read -146.1 ps of setup at SS on its own extraction and
  was not signed off. The new top layout with the flow of this commit,
  `top_rule_spacing`, has not reached sign-off (its record says which stages
  it reached).
- Top setup and hold: the first call's sign-off met them in every mode
  (+5.8 ps at SS, +5.5 ps at FF) and the flat script met hold (+3.5 ps), but
  on the netlist with the six doubly driven outputs, so they are not closed;
  `top_start_order`, whose netlist passed its checks, missed setup by 11.0 ps
  and hold by 4.0 ps.
- Flat timing (`top_close`, first call): setup -37.8 ps at SS, port 0's head
  registers into the request registers of banks 6 and 7 (an RVT register and
  RVT wire buffers over about 440 ps of spine wire) and the core reset
  synchronizer into bank 7's entry resets (recovery). The bank
  view's input constraints are scalar, so the top reads these paths as met
  and its threshold-voltage stage leaves their cells as they are.
- Top slew (`top_close`, first call): 14 pins over 320 ps at SS (worst
  434.5 ps at `wire1156/A`), 11 at TT and 15 at FF. The closing stage split
  45 of 50 nets over the limit and left 5 whose drivers had under 60 ps of
  setup slack (among them `net21042`, 56 loads of the register port's read
  path).
- The closing stage is not used at the bank, whose flow ends in its ECO
  stage: the bank is signed off, and a change to its final database would
  change its views and so lay out the whole top again.
- The top's first detailed route stops after 24 iterations
  (`flow/babax_hn/stage_route.tcl`): in `top_start_order` it ran all 64 of the
  shared stage's iterations with one M3 spacing violation left from the 13th
  (4.5 hours, one iteration about three hours), and the ECO stage's whole
  reroute then routed to 0 violations in 70.5 minutes. A new top layout from
  synthesis to sign-off takes more than one working session at 12 threads.
- Trunk: its stages take 24 to 76 ps each against the specification's
  estimate of about 19 ps of buffer delay per stage (`top_entry_moves`); the
  ECO round's SLVT stages bring the banks' first clock cells within the
  350 ps budget (297.5 to 303.7 ps in `top_start_order`), and the flow's clock tree stage still
  builds the trunk of LVT stages.
- The EST-0104 stop of the top's ECO round was avoided by the order of two
  steps; its cause inside the estimator was not read.
- Update latency: an uncontended STORE that reaches its bank off the bank's
  phase takes 7 cycles since the crossbar registers its grant ahead of the
  bank (`crossbar_retime`), the whole limit. The latency run had counted one
  edge more than the specification's count and now counts to the edge that
  loads the response register.
- Bank margins: the signed-off bank keeps +5.3 ps of setup at SS and +2.7 ps
  of hold at FF (`bank_start_order`); flat over `top_close`'s first call
  and `bank_start_order`, the least hold slack at FF is +3.5 ps.
- Fill engine: when the choice moves from an entry whose beat 0 is held to a
  free one, the starvation guard's count runs on, so the guard can withhold
  acceptance for a few cycles for an entry that is not blocked
  (`start_order_reset`).
- The response queue's second entry cannot be written from the top, so two
  control mutants of the bank survive (`response_queue`); the top's park rule
  for replays cannot be reached with six PFT entries, so one control mutant of
  the top survives (`crossbar_retime`).
- The tests that `bench_faults` added to the `switching` and `power` runs
  have run on the RTL only. The gate simulations of the last recorded
  sign-offs (`bank_start_order`, `top_close` first call) ran the testbench
  without them.
- Release 1.0 has not been made: `make signoff` has not run from a clean
  checkout on this commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `hn_pkg.sv` holds the field map |
| `tb/` | the self-checking top-level testbench and simulation models of the kit cells it needs |
| `model/` | the Murphi models (`make model`) and the Python reference model |
| `tests/cases/` | inputs written here: reference vectors, negative-test constraints and planted RTL faults |
| `doc/` | specification, interface manual, protocol models, design review |
| `constraints/` | SDC by level and mode (`func`, `fold`, `shift`) |
| `flow/` | the make and Tcl flow: synthesis, floorplan, power grid, placement, scan, clock tree, routing, views, per level |
| `power/` | the UPF of the two supply domains |
| `scripts/` | Python analysis and checks of the project's own, and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The project needs the machine's installed tools: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (Debian package) for
`make model`, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` holds every result and is not committed; `make` rebuilds
it from committed files.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: CI's gate (below) |
| `make place` | bank: synthesis, floorplan, power grid, placement with scan flops, timing at SS |
| `make place LEVEL=babax_hn` | top, with the bank's views from `make LEVEL=babax_hn top_views` |
| `make gds`, `make gds LEVEL=babax_hn` | scan stitching, clock tree, global and detailed route, the ECO stage `5_3_eco`, extraction, GDS; the ECO stage flips any cell standing against its row's orientation (none since the floorplan places the clamps in their row's orientation), and on the bank, which has `flow/hn_bank/eco.tcl`, it also repairs setup at SS and hold at FF on the extracted routed database and routes it again in detail (about 27 minutes at 8 threads); on the top the net ECO stage `5_4_nets` follows, which adds the buffers and stronger drivers that slew, hold and the banks' input edges need and routes only the nets that they touch (`make nets LEVEL=babax_hn`, about 25 minutes at 10 threads; the top runs it with the hold repair and the clock-buffer moves only), then the threshold-voltage stage `5_5_vt`, which swaps flavours on the routed database by each mode's constraints (`make vt LEVEL=babax_hn`, about 17 minutes at 12 threads), and the closing stage `5_6_close`, which repairs what the swaps left with hold buffers, buffers halfway along the long wires of paths under its setup margin and splits of the slew nets whose drivers have room, routes only the nets that they touch, and runs the swaps again on the new route (`make close LEVEL=babax_hn`) |
| `make signoff` | every level to GDS, `signoff run --record` on each, and the project's own checks (about 4.5 hours from an empty build at 8 threads); commit `runs/signoff.csv` with its results |
| `make exceptions`, `make exceptions LEVEL=babax_hn` | every timing exception of the level with the endpoints that it covers in each mode and its verdict, in `runs/hn_bank_exceptions.rst` and `runs/top_exceptions.rst` (under a minute) |
| `make power`, `make power-faults` | the UPF against the top's final database and the power-off simulation of the top's and the bank's final netlists (about 8 minutes); then the nine planted faults that each must fail one of them (about 5 minutes) |
| `make groute`, `make image`, `make route_image` | congestion of the placed level, and pictures of the placed and routed level |
| `make model` | both Murphi models (about 3 minutes, outside CI) |
| `signoff run signoff/hn_bank.toml --only lock,design,bench --out build/so/bank` | sign-off checks, a folder for each run |

`make ci` (run by `.ci/run`) checks, at both levels, `signoff run --only
lock,design,bench,coverage,mutants` on the RTL, runs the four-state reset
check, takes the bank through synthesis,
placement and the scan swap, checks constraints, macros, supplies and the
floorplan targets on the placed bank, shows each of the project's own layout
checks failing once on a planted fault, checks the exceptions list's verdicts
on made-up cases, checks the flow's spacing measure of routed-again nets
against the clock trunk's wide wires on drawn cases (`scripts/check_route_spacing.tcl`,
cases in `tests/cases/route_spacing.txt`, six of them with shapes nearer than 0.072 um to
the trunk, which it must report), shows the exceptions list calling three bad constraint files on the placed
bank unproven (`make exceptions-faults`), and runs `signoff run --early` on the
placed bank and on the top's synthesized netlist. It ends with a line `ci: N
passed, N failed`.
