# Babax-HN

Babax-HN is the write-update coherence home of one 16-core DSP cluster, built
in ASAP7 for 900 MHz. Eight address-interleaved directory banks (`hn_bank`,
four 256x64 SRAMs each) sit under a top (`babax_hn`) with sixteen request
ports, a 16-to-8 crossbar, barrier tracking, per-core epoch counters, a
register port and the power controller of banks 4 to 7, which sit on a
switchable rail. The specification is [doc/spec.rst](doc/spec.rst), the port
and protocol contract [doc/interface.rst](doc/interface.rst).

![routed top](runs/babax_hn_route.png)

## Targets and measured results

Both levels have been taken through routing, extraction and GDS, and the
sign-off command has run whole on each, in all three modes. Nothing is signed
off: the bank's verdict is SIGNOFF OPEN and the top's SIGNOFF OPEN, with every
miss listed in `signoff/pending`. Layout figures come from the flow of commit
`8268f0c` and the RTL of commit `04c9425` (the frozen RTL with its assertions
also disabled by the reset pin, see `rtl_assertion_guard`). The databases were
built stage by stage in the sessions that wrote the flow, and a stage's key was
renewed by hand where only a later script or a setting that the stage does not
read had changed. A clean `make gds LEVEL=hn_bank` from the committed files
does not give them back: its clock tree already differs by one cell, and its
global route stops after repair with GRT-0232 (`bank_clean_rebuild`). A clean
`make signoff` has not run end to end. Sign-off figures come from the whole runs of those databases
(`runs/signoff.csv`), other figures from the runs named in the last column
(rows of `runs/runs.csv`, records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained requests in the update storm | 4.0 a cycle | 4.000 | testbench `workload` |
| Update latency, uncontended | 7 cycles at most | 6 | testbench `latency` |
| Requests on random lines | recorded | 3.21 a cycle | testbench `random` |
| Line and branch coverage | 90% each | top 99.3% and 99.0%, bank 99.3% and 98.8% | `signoff run --only coverage` |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20, bank 27 of 30 and 16 of 20 | `signoff run --only mutants` |
| Bank cells at synthesis | 46,000 ceiling | 22,698 | `make synth` |
| Top logic cells at synthesis | 40,000 ceiling | 31,116 (57,660 routed) | `make synth LEVEL=babax_hn` |
| Bank outline | 1.6:1 at 54% | 137.8 x 86.9 um, 1.60:1, 54.0% at floorplan, 62.9% routed (fillers and taps aside) | `bank_first_pass` |
| Top outline | two rows of four banks, channels 12 um or less | 604.4 x 277.0 um, channels 9.94 um, strips 11.66 um, 80 um spine | `top_to_gds` |
| Routing, DRC, LVS | clean, layers to M5 (bank) and M7 (top) | both levels: 0 router violations, routing, DRC and LVS pass (the command's DRC ran on 36 of the bank's 126 windows and 342 of the top's 1,708) | `bank_first_pass`, `top_to_gds` |
| Setup at SS | slack 0 or more, every mode | bank -276 ps (449 endpoints); top -611 ps (1,431 endpoints), both in `func` and `fold`; `shift` passes at both levels | sign-off runs |
| Hold | slack 0 or more, every mode | bank -133 ps at FF on scan-in paths; top -68 ps at SS and -80 ps at FF on core request inputs | sign-off runs |
| Clock insertion and skew | 595 ps and 100 ps flat; bank 200 ps, root to bank pin 350 ps | bank registers 254 to 343 ps at SS in the bank; bank pins 460 to 490 ps at the top, flat and extracted (370 to 375 ps estimated after the tree); home registers 539 to 944 ps, skew 310 ps | `bank_first_pass`, `top_to_gds` |
| SLVT share | 28% of cells at most | bank 5.3%, top 2.4%, home 4.7% (routed) | `scripts/layout_targets.py` |
| IR drop per rail | 0.6% bank, 1.8% top at storm power | bank 0.56% `VDD`, 0.55% `VSS`; top `VDD` 3.03%, `VSS` 2.46%, `VDD_SW` 2.23% | sign-off runs |
| Power at storm activity | recorded | bank 23.2 mW, home 194.4 mW (TT) | sign-off runs |
| Sign-off, three modes | SIGNOFF PASS | bank SIGNOFF OPEN (24 passed; open: slack, clocks, electrical); top SIGNOFF OPEN (see Status) | sign-off runs |
| Own scripts | pass | see the table under Status | |

The SRAMs have a typical-only, abstract model, so every timing and power figure
that includes them is an estimate.

## Status

The RTL was frozen at commit `0645199`. The only change since is the
assertion guard of commit `04c9425`, made because the bank's gate simulation
failed on the top's assertions (`runs/rtl_assertion_guard.rst`). A later RTL
change needs a reason from a report, a review or a failing test, recorded in
`runs/`.

Closed: the specification and interface manual, the review table, both Murphi
models, the RTL of both levels, the testbench (twelve runs, coverage above 90%
at both levels), the reference model, scan stitching by location (four chains
of 1,287 in the bank, eight in `clk` and one in `reg_clk` at the top), both
levels through detailed routing, extraction and GDS, the top's designed clock
trunk, and CI (`make ci`).

The top's whole sign-off run ends SIGNOFF OPEN with 22 checks passed, among
them routing, DRC, LVS, grid, crossings, equivalence, placement, structure,
power (194.4 mW for the home at TT), bench, coverage and mutants. Open, each
with its figure in `signoff/pending`: gate simulation, IR drop, slack, clocks,
electrical and constrained, and levels, which only repeats that the bank
itself is OPEN.

The project's own checks, run on the final layouts:

| Check | Command | Result |
|---|---|---|
| scan shift through every chain | `make scan-shift LEVEL=...` | SCAN SHIFT PASS on the bank's final netlist (4 chains of 1,287) and on the top's final netlist with the bank's (41 chains, power controller held at rail on, isolation off, no bank reset) |
| four-state reset, no control output unknown | `bash scripts/xcheck_reset.sh` | XRESET PASS (bank, top, both resets together) |
| power-off, no unknown past the clamps | `bash scripts/xcheck_power.sh --netlist build/babax_hn/6_final.v` | XPOWER PASS on the top's final netlist (2,006 requests, 978 with the rail off) |
| flat timing across the hierarchy, SS and FF, every mode | `bash scripts/flat_timing.sh` | FAIL: setup -611 ps at SS (`func`, `fold`), -128 ps in `shift`; hold -133 ps at FF |
| insertion delay and skew over every register | part of `scripts/flat_timing.sh` | FAIL: `clk` 539 to 944 ps at SS (cap 595), skew 310 ps (cap 100); `reg_clk` 96 to 117 ps |
| root to bank clock pin, flat and extracted | `scripts/bank_clock_pins.tcl` (in `make signoff`) | FAIL: 460 to 490 ps at SS against 350 ps |
| SLVT, utilization, aspect, channels, layers | `scripts/layout_targets.py` | PASS (11 checks): SLVT bank 5.3%, top 2.4%, home 4.7%; bank 54.0% and 1.600:1; widest channel 11.66 um; signal layers to M5 and M7 |
| IR drop by part of the top | `scripts/ir_regions.py` | FAIL: every bank's supply pins over 1.8% (`VDD` 2.92 to 3.03%, `VDD_SW` 2.11 to 2.23%, `VSS` up to 2.46%); south strip 0.10% `VDD`, 0.23% `VSS`; spine 0.64% |

Open:

- Rebuild from the committed files. The recorded bank databases were built
  with an earlier flow and their stage keys renewed by hand; a clean rebuild
  of the bank stops at global route (`bank_clean_rebuild`), so both levels
  must be rebuilt, and signed off again, from the committed flow.
- Timing at both levels. The bank's tag compare in the SRAM channels reaches
  the registers east of them only round the SRAM row (about 400 ps of detours
  at global route). The top is not repaired after its tree or at global
  route, since setup repair did not converge on the clock-gate enable checks,
  so 1,736 pins exceed 320 ps of slew (worst 2.7 ns) and its worst path, a
  port buffer's head through the arbiters to another port's clock-gate
  enable, misses by 611 ps at SS. Hold misses at the top lie on core request
  inputs.
- Clocks. The bank's tree is 254 to 343 ps at SS against its 200 ps share,
  and the top's trunk reaches the bank pins at 460 to 490 ps (flat, extracted)
  against 350 ps,
  so the bank's registers are clocked after the home's 595 ps cap. Port
  registers of both levels spread beyond the 55.5 ps port skew.
- IR drop at the top: every rail is over 1.8%, worst at the supply pins of
  banks 1 and 5. The grid reaches a bank only through the M6 straps over it.
- The top's gate simulation fails from the all-ones start on the bank's RTL
  assertions, which see only the top's synchronized reset.
- Thirty-six response bits that the banks tie to 0 reach top outputs with no
  timing arc, so they count as unconstrained endpoints.
- The floorplan fixes the clamps in R0 on rows of either orientation; the
  ECO stage `5_3_eco` flips them after routing. The floorplan's fix waits for
  the next full rebuild of the top.
- The response queue's second entry is never written in any run, and a core
  reset right after a fold sweep is not tested (the sweep counter's reset
  survives as a mutant).
- The wait of FILL beat 7 behind requests to its line is bounded at 32 cycles
  by the testbench, not derived.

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
| `make gds`, `make gds LEVEL=babax_hn` | scan stitching, clock tree, global and detailed route, extraction, GDS; the top adds the ECO stage `5_3_eco` before extraction |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks (hours) |
| `make groute`, `make image`, `make route_image` | congestion of the placed level, and pictures of the placed and routed level |
| `make model` | both Murphi models (about 3 minutes, outside CI) |
| `signoff run signoff/hn_bank.toml --only lock,design,bench --out build/so/bank` | sign-off checks, a folder for each run |

`make ci` (run by `.ci/run`) checks, at both levels, `signoff run --only
lock,design,bench,coverage,mutants` on the RTL, runs the four-state reset
check, takes the bank through synthesis,
placement and the scan swap, checks constraints, macros, supplies and the
floorplan targets on the placed bank, shows each of the project's own layout
checks failing once on a planted fault, and runs `signoff run --early` on the
placed bank and on the top's synthesized netlist. It ends with a line `ci: N
passed, N failed`.
