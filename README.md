# Babax-HN

Babax-HN is the write-update coherence home of one 16-core DSP cluster, built
in ASAP7 for 900 MHz. Eight address-interleaved directory banks (`hn_bank`,
four 256x64 SRAMs each) sit under a top (`babax_hn`) with sixteen request
ports, a 16-to-8 crossbar, barrier tracking, per-core epoch counters, a
register port and the power controller of banks 4 to 7, which sit on a
switchable rail. The specification is [doc/spec.rst](doc/spec.rst), the port
and protocol contract [doc/interface.rst](doc/interface.rst).
The integration notes for placing the home in a cluster are [doc/integration.rst](doc/integration.rst).

![routed top, run top_nets](runs/babax_hn_route.png)

The routed top of run `top_nets` (RTL of commit `fc7b74d`, final database, `make route_image LEVEL=babax_hn`); the top of this RTL is not routed yet.

## Targets and measured results

The RTL of this commit carries two mends (record `runs/start_order_reset.rst`).
Each bank's fill engine chooses among the ready entries again in every cycle
until the chosen entry's beat 0 leaves, counting from the entry that it
started last, so a ready FILL no longer waits behind one whose beat 0 is
held. The register port's `clk` side keeps its handshake through a core
reset, so the reset neither cuts an acknowledge already raised nor makes the
access again, and the read data stand still while `reg_clk` loads them. The
bank of this RTL is signed off: `make gds LEVEL=hn_bank` gave SIGNOFF PASS in
all three modes, 28 checks passed, with +5.3 ps of setup at SS and +2.7 ps of
hold at FF (`bank_start_order`, commit `a4b9825`). The top of this RTL is not
laid out yet. Its layout run (`top_start_order`, flow of this commit at 12
threads, on `bank_start_order`'s views) reached global routing with no overflow (setup -56.5 ps at SS on the route's estimate), and detailed routing ended after its 64 iterations with one M3 spacing violation (4.5 hours; the ECO stage routes every wire again). The ECO stage's round took the extracted routed
database from -102.5 ps of setup and -19.6 ps of hold at SS to +10.7 ps and
+12.0 ps on its estimate; the stage was stopped in its reroute when this commit was made, so the top has no
sign-off figure of this RTL. **Every top figure below comes from `top_nets`, a
layout of the RTL of commit `fc7b74d`, before both mends, with the banks of
`bank_signoff`.** Before the mends the RTL had already taken two changes from
the top's worst setup paths: the crossbar drives the banks from its grant
registers, one edge after the grant, and each bank offers its slot one edge
earlier (`crossbar_retime`), and the port buffers decode their head flags
from their own registers (`port_inputs`).
The top of that RTL was routed with the flow of commit `275c58d`
(`top_nets`, record `runs/top_nets.rst`: the ECO stage's routed database of
`top_clock_eco`, flow of commit `f022610`, through the net ECO stage
`5_4_nets` and the threshold-voltage stage `5_5_vt` of commit `275c58d`,
whose stages this commit keeps, at 10 threads), and the sign-off command ran
on it whole in all three modes, on `bank_signoff`'s views and GDS. The first whole run (with
`--record`) gave SIGNOFF FAIL, 25 passed: slack failed only on its pending
row, which nothing under it fails any more, and routing on six spacing
markers at one spot where three nets that the net ECO stage routed again
pass the clock trunk's wide corner. With the slack row removed and the
routing markers on a pending row of their own, the second whole run on the
same layout gave SIGNOFF OPEN, 27 checks passed; open: routing, clocks,
electrical. Setup, output setup and hold are met in every mode at SS
and FF (+1.0 ps setup, +2.3 ps hold at FF). The ECO round makes the trunk's
shared stages SLVT and puts delay stages ahead of the top's register paths
and of early leaf clock drivers. The net ECO stage then adds 35 hold
buffers and moves the far-sink clock buffers beside their registers, fed one
tree level up, and routes only the nets that it touched; the
threshold-voltage stage swaps cells between their RVT, LVT and SLVT
flavours, which share outline and pins, so the routed wires stay. Four L2
fill registers of link 1 sit 61.0 ps from the port registers' mean clock
arrival at SS (limit 55.5 ps; port 15's barrier registers, 74.0 ps in
`top_vt_range`, are within it now, and so is the clock-pin slew at TT), and
68 pins are over the slew limit at SS (worst 713 ps). IR drop is within
1.56% on every rail, gate simulation of the final netlist passes, and scan
shift, the power-off simulation and the UPF check pass on the final layout.
Flat over both levels the `clk` tree spans 414.5 to 573.6 ps with 86.9 ps of
skew, within 595 ps and 100 ps. The bank is signed off and the top is not;
every miss is listed in `signoff/pending`.
The earlier top runs stay in their records: `top_vt_range` (the same
routed database through the threshold-voltage stage with its clock-range
guard, no net ECO, in its own checkout: SIGNOFF OPEN, 25 passed, setup met, hold -1.9 ps at FF,
port-register skew 74.0 ps; record `runs/top_nets.rst`), `top_vt_skew` (SIGNOFF OPEN, 25 passed, setup
-7.5 ps, hold -0.6 ps, flat `clk` skew 104.2 ps), `top_vt` (the stage's
first version: SIGNOFF OPEN, 26 passed, setup -4.1 ps, outputs -11.6 ps),
`top_clock_eco` (the same
routed database without the threshold-voltage stage: SIGNOFF OPEN, 25 passed,
setup -74.3 ps, hold -12.2 ps), `top_entry_moves` (the same
routed database through the ECO stage without the clock steps: SIGNOFF OPEN,
26 passed, setup -85.0 ps, hold -29.2 ps, flat clock 413.9 to 608.4 ps),
`top_route` (commit `cc4989f`, older flow: SIGNOFF FAIL, setup -72.7 ps,
hold -4.2 ps) and `top_clamp_buffers` (not signed off). The figures below come
from the runs named in the last column (rows of `runs/runs.csv`, records in
`runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained requests in the update storm | 4.0 a cycle | 4.000 | testbench `workload` |
| Update latency, uncontended | 7 cycles at most | 7 off the bank's phase and 6 in it, to the edge that loads the response register (the run counted one edge more before `crossbar_retime`) | testbench `latency`, `crossbar_retime` |
| Requests on random lines | recorded | 3.265 a cycle | testbench `random`, `crossbar_retime` |
| Line and branch coverage | 90% each | top 99.34% and 98.94%, bank 99.34% and 98.78% | `signoff run --only coverage`, `port_inputs`, `crossbar_retime` |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 30 of 30 (one more proved equivalent) and 19 of 20, bank 29 of 30 and 17 of 20 | `signoff run --only mutants`, `port_inputs`, `crossbar_retime` |
| Bank cells at synthesis | 46,000 ceiling | 22,606 | `make synth`, `bank_start_order` |
| Top logic cells at synthesis | 40,000 ceiling | 30,562 (61,447 placed and routed in `top_nets`) | `make synth LEVEL=babax_hn`, `top_nets` |
| Bank outline | 1.6:1 at 54%, die 12,100 um2 at most | 137.8 x 86.9 um (11,981 um2), 1.60:1, 54.0% at floorplan | `hn_bank_stacks` |
| Top outline | two rows of four banks, channels 12 um or less | 604.4 x 277.0 um, channels 9.94 um, strips 11.66 um, 80 um spine | `top_nets` |
| Routing, DRC, LVS | clean, layers to M5 (bank) and M7 (top) | bank: 0 router violations, routing, DRC and LVS pass; top: 0 router violations, DRC (342 of 1,708 windows) and LVS pass, routing FAIL on 6 spacing markers at one spot on M6 and M7 beside the clock trunk's corner (`top_vt_range`: pass) | `bank_start_order`, `top_nets` |
| Setup at SS | slack 0 or more, every mode | bank +5.3 ps, every mode; top met in every mode, +1.0 ps, outputs included; flat: see own checks | `bank_start_order`, `top_nets` |
| Hold | slack 0 or more, every mode | bank +2.7 ps at FF, +13.3 ps at SS, every mode; top met at SS and FF in every mode, +2.3 ps; flat +2.3 ps at FF (`bank_signoff` inside) | `bank_start_order`, `top_nets` |
| Clock insertion and skew | 595 ps and 100 ps flat; bank 200 ps, root to bank pin 350 ps | bank: mean arrival 229.7 ps at SS with the port's slope, skew 29.5 ps, port registers within 15.7 ps of the mean, clock-pin slew 34.1 ps; top: banks' first clock cells 304.5 to 319.5 ps, home 414.5 to 573.6 ps, skew 86.9 ps (`top_vt_skew`: 401.9 to 574.1 ps, 104.2 ps), top port registers up to 61.0 ps from the mean at SS (4 of 3,876, L2 fill registers of link 1) and within 55.5 ps at TT, clock-pin slew within 60 ps at TT (`top_vt_range`: 74.0 ps, 83.0 ps) | `bank_start_order`, `top_nets`, own scripts |
| SLVT share | 28% of cells at most | bank 2.2%, top 10.4%, home 4.1% | `scripts/layout_targets.py`, `top_nets` |
| IR drop per rail | 0.6% bank, 1.8% top at storm power | bank 0.29% (`bank_start_order`); top `VDD` 1.40%, `VDD_SW` 1.56%, `VSS` 1.23% | sign-off runs, `top_nets` |
| Power at storm activity | recorded | bank 23.2 mW (`bank_start_order`), home 198.1 mW (`top_nets`, TT, each bank at `bank_signoff`'s 23.17 mW) | sign-off runs, `top_nets` |
| Sign-off, three modes | SIGNOFF PASS | bank SIGNOFF PASS (28 passed); top of this RTL not run; top of `fc7b74d` SIGNOFF OPEN (27 passed; open: routing, clocks, electrical) | `bank_start_order`, `top_nets` |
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
trunk, the top's IR drop within 1.8% on every rail (`top_route`, `top_entry_moves`, `top_clock_eco`, `top_vt`, `top_vt_skew`, `top_vt_range`, `top_nets`), the trunk's reach of the banks' first clock cells within 350 ps (own checks, `top_clock_eco`, `top_vt`, `top_vt_skew`, `top_vt_range`), the top's slack in every mode at SS and FF, setup, outputs and hold (`top_nets`), the home's flat `clk` insertion and skew within 595 ps and 100 ps (`top_vt_range`, `top_nets`), the bank's sign-off (SIGNOFF PASS in all three modes, `bank_start_order` on the RTL of this commit),
and CI (`make ci`).

The bank's floorplan was redesigned because its SRAM pairs left channels
open only to the south, which the placer filled, and nets out of them
detoured round the SRAMs. With the stacks, setup at SS on the first global
route went from -495 ps to -35 ps and the bank's sign-off from -453 ps to -26
ps, and -20 ps with stronger clock gates (`hn_bank_stacks`). A review of the new floorplan found F1 to F11 (design
review); the grid's three pieces a net, the SRAM clock pins at the stacks'
ends and the pins on strap tracks were fixed in the second run.

The project's own checks, run on the final layouts of `top_nets` (top)
and `bank_signoff` (bank inside it), unless the row names another run:

| Check | Command | Result |
|---|---|---|
| scan shift through every chain | `make scan-shift LEVEL=...` | SCAN SHIFT PASS on the top's final netlist with the bank's (41 chains); the bank's own 4 chains of 1,287 passed on `bank_start_order` |
| four-state reset, no control output unknown | `bash scripts/xcheck_reset.sh` | XRESET PASS (bank, top, both resets together) on the RTL of this commit |
| power-off, no unknown past the clamps | `make power-off` | XPOWER PASS on the final netlists (no unknown data bit past the 968 clamps in 10,515 cycles, the outputs of banks 4 to 7 unknown in 3,214 of them; 492 s); the 9 planted faults of `make power-faults` failed as they must on `top_nets`'s final netlist and the bank's |
| UPF against the top's final layout | `make upf` | UPF CHECK PASS |
| flat timing across the hierarchy, SS and FF, every mode | `bash scripts/flat_timing.sh` | FAIL: setup -51.1 ps at SS in `func` and `fold` (36 endpoints each): the core reset synchronizer into bank 7's entry resets (recovery, through a BUFx3 RVT driving 47 fF at 264 ps of slew) and the power controller's sweep start into bank 3's sweep registers (-32.5 ps); `shift` met; hold met at SS and FF (+2.3 ps at FF) (406 s; `top_vt_range`: setup -50.9 ps, hold met) |
| insertion delay and skew over every register | part of `scripts/flat_timing.sh` | PASS: `clk` 414.5 to 573.6 ps at SS (cap 595), skew 86.9 ps (cap 100), from `l2_0_req_data[6]_reg` to bank 5's SRAM clock pin; `reg_clk` 131.1 to 159.5 ps (`top_vt_skew`: FAIL, 401.9 to 574.1 ps, 104.2 ps) |
| root to bank clock cells, flat and extracted | `scripts/bank_clock_pins.tcl` | PASS: 304.5 to 319.5 ps at SS against 350 ps (`top_entry_moves`: 343.8 to 354.2 ps, 7 of 16 after it) |
| SLVT, utilization, aspect, channels, layers | `scripts/layout_targets.py` | PASS (11 checks; SLVT 10.4% at the top, 4.1% over the home) |
| timing exceptions by endpoint, each a crossing between `clk` and `reg_clk` or an asynchronous input into a synchronizer | `make exceptions LEVEL=...` | PASS on the top's final netlist: 18 (8 path exceptions, 10 constants), 7,506 excepted endpoints over the three modes, none unproven; the bank's on `bank_start_order`: 4 constants, no path exception, none unproven |
| IR drop by part of the top | `scripts/ir_regions.py` | PASS: `VDD_SW` banks 4 to 7 1.49 to 1.56%, `VDD` banks 0 to 3 1.32 to 1.40%, `VSS` banks 1.14 to 1.23%, spine 0.47% `VDD` |
| hand-off views | `make views LEVEL=...` | CHECK VIEWS PASS on both final layouts (`top_nets`; `bank_start_order`) |
| FILL beat 7 under STOREs to its line every four cycles | `bash scripts/bench_run.sh fill_tail_stream` | PASS on the RTL of this commit: 9 cycles (as on the RTL of `port_inputs`; 7 before `crossbar_retime`, 63 before the starvation guard's change, against 32) |

Each ran alone on those layouts, outside `make signoff`.

Open:

- The top of this RTL (`top_start_order`): laid out through detailed routing
  (3_place +33.7 ps, 4_cts +59.5 ps, 5_1_grt -56.5 ps with no overflow, the
  worst path from port 8's head along the spine into bank 3's `req_data`;
  detailed routing left one M3 spacing violation after 64 iterations, one of
  which took about three hours). The ECO stage's round reached +10.7 ps setup
  and +12.0 ps hold on its estimate (from -102.5 ps and -19.6 ps), but the
  stage's reroute, the net ECO and threshold-voltage stages, GDS, the whole
  sign-off and the own checks on this RTL have not run. The top's figures in this README
  are those of `top_nets` (RTL of `fc7b74d`).
- Top routing (`top_nets`): six spacing markers on M6 and M7 at one spot
  (148.5 to 149.5, 137.8 to 138.4 um), where three nets that the net ECO
  stage routed again (`crsp_n0_data[64]`, `net30705`, `net31563`) pass the
  clock trunk's wide corner and west wires. `crsp_n0_data[64]`'s M6 wire
  lies 0.032 um from the trunk's 0.16 um wire, where the kit asks 0.072 um
  beside a wide wire: the stage's incremental detailed route, which reported
  0 violations, held its new wires to the narrow-wire spacing against the
  trunk's existing wide wires. The runs without the stage passed this check.
  The stage's new wires need keeping clear of the trunk.
- Flat timing (`top_nets`): setup -51.1 ps at SS, the core reset
  synchronizer into bank 7's entry resets and the power controller's sweep
  start into bank 3's sweep registers: a slow edge at the bank pin (264 ps)
  costs about 200 ps in the bank's first buffer, and the bank view's scalar
  input constraints do not show it to the top's timing. The net ECO stage has
  a step for such pins (a stronger driver or a split net), which the top
  keeps off: with it and the slew splits (second attempt of `top_nets`) the
  incremental route laid the new pieces round the spine's congestion. Hold
  is met flat, and the flat `clk` tree is within its limits.
- Top slew (`top_nets`): 68 pins over 320 ps at SS (worst 713 ps on an L2
  request register of link 6), 53 at TT and 43 at FF, on nets of 150 to
  350 um. The resizer's repair on the placement estimate (first attempt of
  `top_nets`) left 25 pins and put a buffer beside the driver of an output
  path (-54.8 ps); splitting the nets on the extracted slews (second attempt)
  left 41 pins and -88.0 ps on an output, each through the incremental route.
- Top clocks (`top_nets`): four L2 fill registers of link 1 at 526.3 ps,
  61.0 ps from the port registers' mean arrival at SS (limit 55.5 ps); TT and
  the clock-pin slew pass. They were within the limit in `top_vt_range`; the
  net above their leaf buffer now also feeds two of the moved far-sink
  buffers (5 pins, 3 before), the likely cause (traced, not timed apart).
- Trunk: its stages take 24 to 76 ps each against the specification's
  estimate of about 19 ps of buffer delay per stage (`top_entry_moves`); the
  ECO round's SLVT stages bring the banks' first clock cells within the
  350 ps budget (304.4 to 319.3 ps), and the flow's clock tree stage still
  builds the trunk of LVT stages.
- The EST-0104 stop of the top's ECO round was avoided by the order of two
  steps; its cause inside the estimator was not read.
- Update latency: an uncontended STORE that reaches its bank off the bank's
  phase takes 7 cycles since the crossbar registers its grant ahead of the
  bank (`crossbar_retime`), the whole limit. The latency run had counted one
  edge more than the specification's count and now counts to the edge that
  loads the response register.
- Bank margins: the signed-off bank keeps +5.3 ps of setup at SS and +2.7 ps
  of hold at FF (`bank_start_order`); flat over `top_nets` and
  `bank_signoff`, hold is +2.3 ps at FF.
- Fill engine: when the choice moves from an entry whose beat 0 is held to a
  free one, the starvation guard's count runs on, so the guard can withhold
  acceptance for a few cycles for an entry that is not blocked
  (`start_order_reset`).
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
| `make gds`, `make gds LEVEL=babax_hn` | scan stitching, clock tree, global and detailed route, the ECO stage `5_3_eco`, extraction, GDS; the ECO stage flips any cell standing against its row's orientation (none since the floorplan places the clamps in their row's orientation), and on the bank, which has `flow/hn_bank/eco.tcl`, it also repairs setup at SS and hold at FF on the extracted routed database and routes it again in detail (about 27 minutes at 8 threads); on the top the net ECO stage `5_4_nets` follows, which adds the buffers and stronger drivers that slew, hold and the banks' input edges need and routes only the nets that they touch (`make nets LEVEL=babax_hn`, about 25 minutes at 10 threads; the top runs it with the hold repair and the clock-buffer moves only), then the threshold-voltage stage `5_5_vt`, which swaps flavours on the routed database by each mode's constraints (`make vt LEVEL=babax_hn`, about 12 to 25 minutes at 10 threads) |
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
