# Babax-HN

Babax-HN is the write-update coherence home of one 16-core DSP cluster, built
in ASAP7 for 900 MHz. Eight address-interleaved directory banks (`hn_bank`,
four 256x64 SRAMs each) sit under a top (`babax_hn`) with sixteen request
ports, a 16-to-8 crossbar, barrier tracking, per-core epoch counters, a
register port and the power controller of banks 4 to 7, which sit on a
switchable rail. The specification is [doc/spec.rst](doc/spec.rst), the port
and protocol contract [doc/interface.rst](doc/interface.rst).

![routed bank](runs/hn_bank_route.png)

## Targets and measured results

Layout figures come from the flow and RTL of commit `20ab2c0` (the RTL
differs from the frozen one only in an assertion), built stage by
stage in one session (a clean `make gds` from the committed files has not yet
run end to end), and the bank's sign-off figures from its whole run with the
configuration committed beside this README. Other figures come from the runs
named in the last column
(rows of `runs/runs.csv`, records in `runs/`; the bank's sign-off figures in
`runs/signoff.csv`). Nothing is signed off: the bank has had its first whole
sign-off run (SIGNOFF OPEN, every miss listed in `signoff/pending`), and the top
reached global routing only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained requests in the update storm | 4.0 a cycle | 4.000 | testbench `workload` |
| Update latency, uncontended | 7 cycles at most | 6 | testbench `latency` |
| Requests on random lines | recorded | 3.21 a cycle | testbench `random` |
| Line and branch coverage | 90% each | top 99.3% and 99.0%, bank 99.3% and 98.8% | `signoff run --only coverage` |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20, bank 27 of 30 and 16 of 20 | `signoff run --only mutants` |
| Bank cells at synthesis | 46,000 ceiling | 22,698 | `make synth` |
| Top logic cells at synthesis | 40,000 ceiling | 31,220 | `make synth LEVEL=babax_hn` |
| Bank outline | 1.6:1 at 54% | 137.8 x 86.9 um, 1.60:1, 54.0% at floorplan, 62.9% routed (fillers and taps aside) | `bank_first_pass` |
| Top outline | two rows of four banks, channels 12 um or less | 604.4 x 277.0 um, 10 um channels, 11.5 um strips, 80 um spine | `top_spine` |
| Setup at SS, bank | slack 0 or more, every mode | -276 ps at SS in `func` and `fold` (449 endpoints); `shift` +8.6 ns | `bank_first_pass` |
| Hold at FF, bank | slack 0 or more, every mode | -133 ps at FF, on scan-in paths (106 endpoints), in every mode | `bank_first_pass` |
| Setup and hold, top | slack 0 or more | -265 ps setup, +0.4 ps hold after the tree (estimated parasitics) | `top_first_pass` |
| Clock insertion and skew | 595 ps and 100 ps; bank 200 ps | bank registers 254 to 343 ps at SS (flow); port registers 102 ps from the mean (limit 55.5); clock-pin slew 498 ps at TT (limit 60) | `bank_first_pass` |
| SLVT share | 28% of cells at most | bank 5.3% routed, top 0.8% after the tree, home 4.3% | same runs |
| IR drop per rail | 0.6% bank, 1.8% top at storm power | bank 0.56% `VDD`, 0.55% `VSS` (23.2 mW at TT on `workload`); top not run | `bank_first_pass` |
| DRC, LVS, routing | clean | bank: routing, DRC and LVS pass | `bank_first_pass` |
| Sign-off, three modes | SIGNOFF PASS | bank SIGNOFF OPEN (23 passed; open: gatesim, slack, clocks, electrical); top not run | `bank_first_pass` |
| Own scripts | pass | see the table under Status | |

The SRAMs have a typical-only, abstract model, so every timing and power figure
that includes them is an estimate.

## Status

The RTL is frozen at commit `0645199`. A later RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.

Closed: the specification and interface manual, the review table, both Murphi
models, the RTL of both levels, the testbench (twelve runs, coverage above 90%
at both levels), the reference model, scan stitching by location (four chains
of 1,287 in the bank, eight in `clk` and one in `reg_clk` at the top), the
bank through detailed routing, extraction and GDS, and CI (`make ci`).

The project's own checks:

| Check | Command | Result |
|---|---|---|
| scan shift through every chain | `make scan-shift LEVEL=...` | SCAN SHIFT PASS on the bank's final netlist (4 chains of 1,287); the top passed all 41 chains on its stitched placement only |
| four-state reset, no control output unknown | `bash scripts/xcheck_reset.sh` | XRESET PASS (bank, top, both resets together) |
| power-off, no unknown past the clamps | `bash scripts/xcheck_power.sh --netlist ...` | XPOWER PASS on the top's placed netlist; not run on a final netlist |
| flat timing across the hierarchy | `bash scripts/flat_timing.sh` | not run on final layouts; -62 ps at SS in func on the placed levels |
| insertion delay and skew over every register | part of `scripts/flat_timing.sh` | not run: the top has no routed clock tree |
| SLVT, utilization, aspect, channels, layers | `scripts/layout_targets.py` | bank and top pass SLVT, utilization, aspect, channels (widest 11.66 um) and pins; FAIL on the top's routing layers, since the top is not routed |

Open:

- The top stops at global routing: ten rounds of rip-up took over two minutes
  each, and setup repair after the tree did not converge on clock-gate
  enable checks, so it repairs hold only (setup -265 ps after the tree).
  No top GDS, views or sign-off run exist yet, and the top's clock trunk is
  the tree builder's, not the designed fishbone.
- The bank is far from closing: the tag compare in the SRAM channels reaches
  the registers east of them only round the SRAM row, and those detours cost
  about 400 ps at global route (see `first_full_pass`). Its clock tree is
  254 to 343 ps at SS against a 200 ps budget.
- Flat timing of the placed levels shows the crossbar reaching a bank's
  request pins at about 972 ps against the bank's 900 ps input budget.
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
| `make gds`, `make gds LEVEL=babax_hn` | scan stitching, clock tree, global and detailed route, extraction, GDS |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks (hours) |
| `make groute`, `make image` | congestion of the placed level, and its picture |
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
