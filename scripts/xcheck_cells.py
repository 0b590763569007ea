#!/usr/bin/env python3
"""Writes four-state simulation models of the ASAP7 standard cells for the netlist simulations.

Usage: xcheck_cells.py OUTPUT.v WORK_DIR [--skip CELL ...] [--netlist NETLIST ...]
"""
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "endmodule", "supply0", "supply1"}


def fail(message):
    sys.exit(f"xcheck_cells: {message}")


def liberty_files(platform):
    files = []
    for group in GROUPS:
        for vt in THRESHOLDS:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no TT Liberty for {group} {vt} in {platform}/lib/NLDM")
            files.append(found[-1])
    return files


def unpack(path, work):
    target = os.path.join(work, os.path.basename(path).removesuffix(".gz"))
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source, open(target, "w") as copy:
        copy.write(source.read())
    return target


def groups(text, kind, skip=()):
    """Yields (name, body) for every Liberty group of one kind, such as cell or pin."""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) in skip:
            continue
        depth = 0
        for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                yield match.group(1), text[match.end():match.end() - 1 + brace.start()]
                break


def clock_gate_model(name, body):
    # the kit's ICGs are statetables, which Yosys does not read; this is the same latch as the
    # project's own ICGx1 model: enable taken while CLK is low, GCLK = CLK & latch
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        pins[pin] = direction.group(1) if direction else None
    if pins != {"IQ": "internal", "GCLK": "output", "CLK": "input", "ENA": "input", "SE": "input"}:
        fail(f"{name}: unexpected pins {pins}")
    if not re.search(r"state_function\s*:\s*\"CLK\s*&\s*IQ\"", body):
        fail(f"{name}: GCLK is not CLK & IQ")
    return "\n".join([
        f"module {name} (CLK, ENA, SE, GCLK);",
        "  input CLK;",
        "  input ENA;",
        "  input SE;",
        "  output GCLK;",
        "  reg enable_latch;",
        "  always @(CLK or ENA or SE)",
        "    if (!CLK)",
        "      enable_latch = ENA | SE;",
        "  assign GCLK = CLK & enable_latch;",
        "endmodule",
        "",
    ])


def physical_cells(platform, known):
    """Empty modules for the LEF-only cells (taps, fillers, decaps), which have supply pins alone."""
    models = []
    for lef in sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef")):
        if "_SRAM_" in lef:
            continue
        text = open(lef).read()
        for match in re.finditer(r"^MACRO (\w+)\n(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            if name in known:
                continue
            signals = [pin for pin, use in re.findall(r"PIN (\w+)(?:(?!END \1).)*?USE (\w+)", body, re.S) if use not in ("POWER", "GROUND")]
            if signals:
                fail(f"{name} has signal pins {signals} but no Liberty function")
            models.append(f"module {name} ();\nendmodule\n")
            known.add(name)
    return models


def used_cells(netlist):
    text = open(netlist).read()
    cells = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("work")
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have a model of the project's own")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists whose kit cells must all have a model")
    args = parser.parse_args()

    platform = os.environ.get("FLOW_HOME", "") + "/platforms/asap7"
    if not os.path.isdir(platform):
        fail(f"no ASAP7 platform at {platform} (FLOW_HOME)")
    os.makedirs(args.work, exist_ok=True)
    copies = [unpack(path, args.work) for path in liberty_files(platform)]

    # combinational cells and flops from their Liberty functions, with no delay and no initial state
    script = os.path.join(args.work, "cells.ys")
    liberty_out = os.path.join(args.work, "liberty_cells.v")
    with open(script, "w") as handle:
        for copy in copies:
            handle.write(f"read_liberty -ignore_miss_func {copy}\n")
        for cell in args.skip:
            handle.write(f"delete {cell}\n")
        handle.write(f"write_verilog -noattr {liberty_out}\n")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "cells.log"), "-s", script], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"yosys failed:\n{run.stdout}{run.stderr}")
    liberty_text = open(liberty_out).read()
    known = set(re.findall(r"^module (\w+)", liberty_text, re.M)) | set(args.skip)

    extra = []
    for copy in copies:
        for name, body in groups(open(copy).read(), "cell", skip=known):
            if "clock_gating_integrated_cell : latch_posedge_precontrol" not in body:
                fail(f"{name} has no model and is not a clock gate")
            extra.append(clock_gate_model(name, body))
            known.add(name)
    extra.extend(physical_cells(platform, known))

    missing = set()
    for netlist in args.netlist:
        missing |= {cell for cell in used_cells(netlist) if re.search(r"_ASAP7_75t_", cell) and cell not in known}
    if missing:
        fail("no model for " + " ".join(sorted(missing)))

    with open(args.output, "w") as handle:
        handle.write("// generated by scripts/xcheck_cells.py from the ASAP7 TT Liberty and LEF files; do not edit\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write(liberty_text)
        handle.write("\n" + "\n".join(extra))
    print(f"xcheck_cells: {len(known)} cells modelled, {len(args.skip)} of them by the project's own models")


if __name__ == "__main__":
    main()
