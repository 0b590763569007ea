# Babax-HN

Babax-HN is the write-update coherence home of one 16-core DSP cluster, built
in ASAP7 for 900 MHz. Eight address-interleaved directory banks (`hn_bank`,
four 256x64 SRAMs each) sit under a top (`babax_hn`) with sixteen request
ports, a 16-to-8 crossbar, barrier tracking, per-core epoch counters, a
register port and the power controller of banks 4 to 7, which sit on a
switchable rail. The specification is [doc/spec.rst](doc/spec.rst), the port
and protocol contract [doc/interface.rst](doc/interface.rst).

![placed top](runs/babax_hn_place.png)

## Targets and measured results

Figures come from commit `699797d` (testbench figures from its CI run: `signoff run --only lock,design,bench,mutants` at both levels) unless a row names another run. Nothing
is signed off yet: the design has been placed, not routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained requests in the update storm | 4.0 a cycle | 4.000 | testbench `workload` |
| Update latency, uncontended | 7 cycles at most | 6 | testbench `latency` |
| Requests on random lines | recorded | 3.21 a cycle | testbench `random` |
| Bank cells at synthesis | 23,000 planned, 46,000 ceiling | 22,698 (six PFT entries) | `make synth` |
| Top logic cells at synthesis | 20,000 planned, 40,000 ceiling | 31,220 | `make synth LEVEL=babax_hn` |
| Bank outline | 1.6:1 at 54% | 137.8 x 86.9 um die, 1.60:1 core, 54.0% at floorplan, 59.5% placed | `make place`, run `route_repair` |
| Top outline | two rows of four banks, channels 12 um or less | 605.2 x 238.1 um, 10 um channels, 40 um spine | `make place LEVEL=babax_hn`, run `top_make_run` |
| Setup at SS, 1.111 ns, bank | slack 0 or more | +0.2 ps placed, -53 ps at global route | run `route_repair` |
| Setup at SS, 1.111 ns, top | slack 0 or more | -2.9 ps placed (TNS -14 ps), func | run `top_make_run` |
| Hold at FF | slack 0 or more | +6.7 ps bank, +7.3 ps top, ideal clocks | same runs |
| SLVT share | 28% of cells at most | 0.6% bank, 3.1% top | same runs |
| Clock insertion and skew | 595 ps and 100 ps | no clock tree yet | |
| IR drop per rail | 0.6% bank, 1.8% top at storm power | not run | |
| Sign-off at both levels, three modes | SIGNOFF PASS | not run: no routed layout | |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20, bank 27 of 30 and 16 of 20 | `signoff run --only mutants` |

Run names are rows of `runs/runs.csv`, with their records in `runs/`. The
SRAMs have a typical-only, abstract model, so every timing and power figure
that includes them is an estimate.

## Status

Closed: the specification and interface manual, the review table with the
outcome of each finding, both Murphi models (no error found, about 3 minutes
with `make model`), the RTL of both levels at full size, the self-checking
testbench with twelve runs passing at both levels, the reference model, the
bank's and the top's placement with scan flops swapped in, and CI (`make ci`,
about 11 minutes).

Open, each with its figure above or in `signoff/pending`:

- Mutant survivors that are not yet explained stay listed: at the bank
  level a late merge into PFT entry 5, the sweep set counter's reset and two
  response-queue controls.
- The wait of FILL beat 7 behind requests to its line is bounded at 32 cycles
  by the testbench, not derived; 20 cycles were seen.
- The top has no finished global route, so the spine height is the planned
  40 um and not yet set from a congestion map.
- The bank is 53 ps short after global route; the top was timed only in
  `func` after repair, not in `fold` and `shift`.
- Scan chains are not stitched, there is no clock tree, routing, GDS, power
  grid analysis or sign-off run, and the project's own sign-off scripts (scan
  shift, four-state reset, flat timing, power-off simulation, IR, clock slew)
  are not written yet.
- The top is 31,220 cells at synthesis, over the 20,000 planned and within the
  40,000 ceiling; the epoch counters take about 9,400.
- The message model's counterexample of a FILL beat overtaking queued updates
  was fixed in the bank, but the testbench has no directed case for it yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `hn_pkg.sv` holds the field map |
| `tb/` | the self-checking top-level testbench and simulation models of the kit cells it needs |
| `model/` | the Murphi models (`make model`) and the Python reference model |
| `tests/cases/` | inputs written here: reference vectors and negative-test constraints |
| `doc/` | specification, interface manual, protocol models, design review |
| `constraints/` | SDC by level and mode (`func`, `fold`, `shift`) |
| `flow/` | the make and Tcl flow: synthesis, floorplan, power grid, placement, per level |
| `scripts/` | Python analysis and checks of the project's own, and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The project needs the machine's installed tools: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, rumur (Debian package) for
`make model`, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` holds every result and is not committed; `make` rebuilds
it from committed files.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: CI's gate (below) |
| `make place` | bank: synthesis, floorplan, power grid, placement with scan flops, timing at SS |
| `make place LEVEL=babax_hn` | top, with the bank's views from `make LEVEL=babax_hn top_views` |
| `make groute`, `make image` | congestion of the placed level, and its picture |
| `make model` | both Murphi models (about 3 minutes, outside CI) |
| `signoff run signoff/hn_bank.toml --only lock,design,bench --out build/so/bank` | sign-off checks, a folder for each run |

`make ci` (run by `.ci/run`) checks, at both levels, `signoff run --only
lock,design,bench,mutants` on the RTL, takes the bank through synthesis,
placement and the scan swap, checks constraints, macros, supplies and the
floorplan targets on the placed bank, shows each of the project's own layout
checks failing once on a planted fault, and runs `signoff run --early` on the
placed bank and on the top's synthesized netlist. It ends with a line `ci: N
passed, N failed`.
