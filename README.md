# Babax-HN

Babax-HN is the write-update coherence home of one 16-core DSP cluster, built
in ASAP7 for 900 MHz. Eight address-interleaved directory banks (`hn_bank`,
four 256x64 SRAMs each) sit under a top (`babax_hn`) with sixteen request
ports, a 16-to-8 crossbar, barrier tracking, per-core epoch counters, a
register port and the power controller of banks 4 to 7, which sit on a
switchable rail. The specification is [doc/spec.rst](doc/spec.rst), the port
and protocol contract [doc/interface.rst](doc/interface.rst).
The integration notes for placing the home in a cluster are [doc/integration.rst](doc/integration.rst).

![routed top](runs/babax_hn_route.png)

## Targets and measured results

The RTL of this commit carries two changes that came from the top's worst
setup paths. The crossbar drives the banks from its grant registers, one edge
after the grant, and each bank offers its slot one edge earlier
(`crossbar_retime`); the port buffers decode their head flags from their own
registers, so no opcode decode lies between a request pin and a register
(`port_inputs`). The bank of this RTL is signed off: `make gds LEVEL=hn_bank`
with the L2 returns budgeted at 800 ps and an ECO setup margin of 10 ps gave
SIGNOFF PASS in all three modes, 28 checks passed, with +0.5 ps of setup at SS
and +4.1 ps of hold at FF (`bank_signoff`, commit `300c8e8`, record
`runs/hn_bank_budget.rst`). The top of this RTL has trials only
(`runs/top_grt_hold.rst`). With the port buffers' entries kept in the spine
(`spine_trial`), setup after the tree is +57.6 ps and hold -2.3 ps; its first
global route reads -222.4 ps of setup, from long nets that the router lays
on M2, and its whole global-route stage (`spine_route`) stopped with GRT-0232
on 85 of overflow, all in one band of the spine beside the moved entries. No
top of this RTL is routed.

The top's routed figures therefore still come from the third run of
`top_fold_copies` (`runs/top_fold_copies.rst`), built at commit `e9181c2` on
the RTL before these changes, on the bank of `stacks_third`, and signed off
whole in all three modes: SIGNOFF FAIL with 20 checks passed (`rtl` and
`crossings` failed on stale descriptions of the reset synchronizers and pass
on the same layout since, `levels` and `ir` lacked a run of the bank on that
GDS, and slack, clocks, electrical and gate simulation were open). With a run
of the bank on that GDS, `signoff run --only power,ir,levels` gave 197.1 mW
and `VDD_SW` 1.93%, over its 1.8%; the grid since has M8 at half the pitch,
which gives 1.55% on the floorplan (`top_ir_grid`). The top's gate
simulation failed on the bank's assertions and passes on that layout with
the assertions' reset guard (`rtl_assertion_guard`). The bank is signed off and
the top is not; every miss is listed in `signoff/pending`. Other figures come from the
runs named in the last column (rows of `runs/runs.csv`, records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained requests in the update storm | 4.0 a cycle | 4.000 | testbench `workload` |
| Update latency, uncontended | 7 cycles at most | 7 off the bank's phase and 6 in it, to the edge that loads the response register (the run counted one edge more before `crossbar_retime`) | testbench `latency`, `crossbar_retime` |
| Requests on random lines | recorded | 3.265 a cycle | testbench `random`, `crossbar_retime` |
| Line and branch coverage | 90% each | top 99.34% and 98.94%, bank 99.34% and 98.78% | `signoff run --only coverage`, `port_inputs`, `crossbar_retime` |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 30 of 30 (one more proved equivalent) and 19 of 20, bank 29 of 30 and 17 of 20 | `signoff run --only mutants`, `port_inputs`, `crossbar_retime` |
| Bank cells at synthesis | 46,000 ceiling | 22,574 | `make synth`, `bank_signoff` |
| Top logic cells at synthesis | 40,000 ceiling | 30,562 (57,085 placed and routed in `top_fold_copies`) | `make synth LEVEL=babax_hn`, `port_inputs` |
| Bank outline | 1.6:1 at 54%, die 12,100 um2 at most | 137.8 x 86.9 um (11,981 um2), 1.60:1, 54.0% at floorplan | `hn_bank_stacks` |
| Top outline | two rows of four banks, channels 12 um or less | 604.4 x 277.0 um, channels 9.94 um, strips 11.66 um, 80 um spine | `top_fold_copies` |
| Routing, DRC, LVS | clean, layers to M5 (bank) and M7 (top) | bank: 0 router violations, routing, DRC and LVS pass; top: the same, DRC on 342 of 1,708 windows | `bank_signoff`, `top_fold_copies` |
| Setup at SS | slack 0 or more, every mode | bank +0.5 ps, every mode; top -193.5 ps in `func` and `fold` (785 endpoints), -45.2 ps in `shift`, outputs -106.3 ps; flat -313.5 ps; top of the current RTL +57.6 ps after the tree and -222.4 ps on the first global route before repair (trials) | `bank_signoff`, `top_fold_copies`, `spine_trial` |
| Hold | slack 0 or more, every mode | bank +4.1 ps at FF, +17.6 ps at SS, every mode; top -28.9 ps at SS and -47.0 ps at FF (535 scan-in and request-input paths); flat -47.0 ps | `bank_signoff`, `top_fold_copies` |
| Clock insertion and skew | 595 ps and 100 ps flat; bank 200 ps, root to bank pin 350 ps | bank: mean arrival 239.9 ps at SS with the port's slope, skew 35.1 ps, port registers within 21.3 ps of the mean, clock-pin slew 27.8 ps at TT; top: banks' first clock cells 340 to 366 ps, home 416.9 to 616.7 ps, skew 127.6 ps, top port registers up to 71.9 ps from the mean (50 of 4,042), clock-pin slew 162.9 ps at TT on 20 pins | `bank_signoff`, `top_fold_copies`, own scripts |
| SLVT share | 28% of cells at most | bank 2.1%, top 7.4%, home 3.2% (routed, bank of `stacks_third`) | `scripts/layout_targets.py`, `top_fold_copies` |
| IR drop per rail | 0.6% bank, 1.8% top at storm power | bank 0.24% (`bank_signoff`); top `VDD` 1.61%, `VSS` 1.44%, `VDD_SW` 1.93% (banks 4 to 6 over), `VDD_SW` 1.55% on the floorplan of the new grid (`top_ir_grid`) | sign-off runs, `top_fold_copies` |
| Power at storm activity | recorded | bank 23.2 mW (`bank_signoff`), home 197.1 mW (TT, each bank at its own run's 23.14 mW) | sign-off runs, `top_fold_copies` |
| Sign-off, three modes | SIGNOFF PASS | bank SIGNOFF PASS (28 passed); top SIGNOFF FAIL (20 passed; failed: rtl and crossings, both passing since, ir and levels; open: gatesim, slack, clocks, electrical) | `bank_signoff`, `top_fold_copies` |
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
its slot one edge earlier (`crossbar_retime`), and the port buffers' head
flags decoded from their own registers (`port_inputs`). The top's routed
layout predates the last two.

Closed: the specification and interface manual, the review table, both Murphi
models, the RTL of both levels, the testbench (twelve runs, coverage above 90%
at both levels), the reference model, scan stitching by location (four chains
of 1,287 in the bank, eight in `clk` and one in `reg_clk` at the top), both
levels through detailed routing, extraction and GDS, the top's designed clock
trunk, the bank's sign-off (SIGNOFF PASS in all three modes, `bank_signoff`),
and CI (`make ci`).

The bank's floorplan was redesigned because its SRAM pairs left channels
open only to the south, which the placer filled, and nets out of them
detoured round the SRAMs. With the stacks, setup at SS on the first global
route went from -495 ps to -35 ps and the bank's sign-off from -453 ps to -26
ps, and -20 ps with stronger clock gates (`hn_bank_stacks`). A review of the new floorplan found F1 to F11 (design
review); the grid's three pieces a net, the SRAM clock pins at the stacks'
ends and the pins on strap tracks were fixed in the second run.

The project's own checks, run on the final layouts of `top_fold_copies` (top)
and `stacks_third` (bank inside it):

| Check | Command | Result |
|---|---|---|
| scan shift through every chain | `make scan-shift LEVEL=...` | SCAN SHIFT PASS on the top's final netlist with the bank's (41 chains); the bank's own 4 chains of 1,287 passed on `bank_signoff` |
| four-state reset, no control output unknown | `bash scripts/xcheck_reset.sh` | XRESET PASS (bank, top, both resets together) on the RTL of `port_inputs` |
| power-off, no unknown past the clamps | `make power-off` | XPOWER PASS on the final netlists (1,993 requests, 964 with the rail off, no unknown past the 968 clamps in 10,504 cycles); the 9 planted faults of `make power-faults` fail as they must |
| UPF against the top's final layout | `make upf` | UPF CHECK PASS |
| flat timing across the hierarchy, SS and FF, every mode | `bash scripts/flat_timing.sh` | FAIL: setup -313.5 ps at SS in `func` and `fold`, -45.2 ps in `shift`; hold -47.0 ps at FF |
| insertion delay and skew over every register | part of `scripts/flat_timing.sh` | FAIL: `clk` 416.9 to 616.7 ps at SS (cap 595), skew 127.6 ps (cap 100); `reg_clk` 114.0 to 139.8 ps |
| root to bank clock cells, flat and extracted | `scripts/bank_clock_pins.tcl` | FAIL: 340 to 366 ps at SS against 350 ps, 11 of 16 cells after it |
| SLVT, utilization, aspect, channels, layers | `scripts/layout_targets.py` | PASS (11 checks) |
| timing exceptions by endpoint, each a crossing between `clk` and `reg_clk` or an asynchronous input into a synchronizer | `make exceptions LEVEL=...` | PASS on the top's final netlist: 18 (8 path exceptions, 10 constants), 7,506 excepted endpoints over the three modes, none unproven; the bank's on `bank_signoff`: 4 constants, no path exception, none unproven |
| IR drop by part of the top | `scripts/ir_regions.py` | FAIL: banks 4 to 6 over 1.8% on `VDD_SW` (1.86 to 1.93%); every `VDD` and `VSS` part within it (banks 1.28 to 1.61%), south strip 0.14% `VDD`, spine 0.67% |
| hand-off views | `make views LEVEL=...` | CHECK VIEWS PASS on both final layouts |
| FILL beat 7 under STOREs to its line every four cycles | `bash scripts/bench_run.sh fill_tail_stream` | PASS on the RTL of `port_inputs`: 9 cycles (7 before `crossbar_retime`, 63 before the starvation guard's change, against 32) |

Each ran alone on those layouts, outside `make signoff`. The exceptions list
and the power-off bench were changed on the way, as `top_fold_copies` says.

Open:

- Top of the current RTL: trials only. With the port buffers' entries kept
  in the spine (`spine_trial`), setup is +57.6 ps and hold -2.3 ps after the
  tree, with 8,340 hold buffers. Its first global route reads setup -222.4 ps
  from long nets laid on M2 (a 281 um net with 148 um of M2 takes 397 ps),
  where the placement estimate times the top's wires on the M4 to M7 average.
  The whole global-route stage (`spine_route`) stopped with GRT-0232 at the
  end of its incremental repair route, on 85 of overflow in one band of the
  spine at the west edge of the moved entries (`top_grt_hold`). A trial that
  gave each port's entries a slice of the spine's length (`spread_trial`, not
  taken into the flow) left 36 of overflow on the first route, with the worst
  setup at -185.7 ps and hold at -16.3 ps but more setup misses. No detailed
  route or sign-off of this RTL yet.
- Top hold on the routed layout (-47.0 ps at FF in `top_fold_copies`): hold
  repair on the route's parasitics stalled at its first iteration in two runs
  (`top_grt_hold`) and was taken out again. The top's port registers and
  clock-pin slew (gated port-buffer entries clocked late) are open with it.
- Top IR drop on `VDD_SW`: 1.93% on the last routed top, 1.55% on the
  floorplan with the new grid (`top_ir_grid`); `levels` stays open while the
  bank's own verdict was OPEN in that run; the bank of the current RTL passes.
- Update latency: an uncontended STORE that reaches its bank off the bank's
  phase takes 7 cycles since the crossbar registers its grant ahead of the
  bank (`crossbar_retime`), the whole limit. The latency run had counted one
  edge more than the specification's count and now counts to the edge that
  loads the response register.
- Bank margins: the signed-off bank keeps +0.5 ps of setup at SS and +4.1 ps
  of hold at FF; flat timing reads a block's hold 4 to 6 ps worse than the
  block alone, and no top has been built on this bank's views
  (`hn_bank_budget`).
- Flat clock insertion (616.7 ps against 595 ps) and skew (127.6 ps against
  100 ps) on the last routed top.
- The response queue's second entry cannot be written from the top, so two
  control mutants of the bank survive (`response_queue`); the top's park rule
  for replays cannot be reached with six PFT entries, so one control mutant of
  the top survives (`crossbar_retime`).
- Release 1.0 has not been made: `make signoff` has not run from a clean
  checkout on this commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `hn_pkg.sv` holds the field map |
| `tb/` | the self-checking top-level testbench and simulation models of the kit cells it needs |
| `model/` | the Murphi models (`make model`) and the Python reference model |
| `tests/cases/` | inputs written here: reference vectors and negative-test constraints |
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
| `make gds`, `make gds LEVEL=babax_hn` | scan stitching, clock tree, global and detailed route, the ECO stage `5_3_eco`, extraction, GDS; the ECO stage flips any cell standing against its row's orientation (none since the floorplan places the clamps in their row's orientation), and on the bank, which has `flow/hn_bank/eco.tcl`, it also repairs setup at SS and hold at FF on the extracted routed database and routes it again in detail (about 27 minutes at 8 threads) |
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
on made-up cases and shows it calling three bad constraint files on the placed
bank unproven (`make exceptions-faults`), and runs `signoff run --early` on the
placed bank and on the top's synthesized netlist. It ends with a line `ci: N
passed, N failed`.
