"""Timing exceptions of one level by endpoint, each with its verdict.

python3 scripts/exceptions.py --level babax_hn --design build/babax_hn/6_final.v --out runs/top_exceptions.rst
"""
import argparse
import collections
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import textwrap

CROSSING = "crossing"
SYNCHRONIZER = "synchronizer"
UNPROVEN = "unproven"

VERDICT_TEXT = {
    CROSSING: "crossing between asynchronous clocks",
    SYNCHRONIZER: "asynchronous input into a synchronizer",
    UNPROVEN: "unproven",
}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="final netlist (.v) or database (.odb)")
    parser.add_argument("--sdc", nargs="+", help="mode files; default constraints/LEVEL/{func,fold,shift}.sdc")
    parser.add_argument("--bank-netlist", help="the bank's netlist, for the pins it ties")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="", help="the run that made the netlist, for the report")
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def environment_list(name):
    value = os.environ.get(name, "").split()
    if not value:
        sys.exit(f"{name} is empty; run through make, which exports the level's libraries and LEF files")
    return value


# one openroad session per mode
def run_mode(args, sdc, others, work):
    mode = os.path.splitext(os.path.basename(sdc))[0]
    facts = os.path.join(work, f"{mode}.tsv")
    log = os.path.join(work, f"{mode}.log")
    environment = dict(os.environ)
    environment.update({
        "EXCEPTIONS_LIBS": " ".join(environment_list("FLOW_SS_LIBS")),
        "EXCEPTIONS_LEFS": " ".join([os.environ.get("FLOW_TECH_LEF", "")] + environment_list("FLOW_LEFS")),
        "EXCEPTIONS_DESIGN": args.design,
        "EXCEPTIONS_TOP": args.level,
        "EXCEPTIONS_SDC": sdc,
        "EXCEPTIONS_OTHER_SDC": " ".join(others),
        "EXCEPTIONS_FACTS": facts,
    })
    if os.path.exists(facts):
        os.remove(facts)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/exceptions.tcl"]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return mode, None, f"timed out after {args.timeout} s, log {log}"
    rows = []
    if os.path.exists(facts):
        with open(facts) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream]
    if result.returncode != 0 or not rows or rows[-1] != ["done"]:
        return mode, None, f"openroad ended with {result.returncode} before its last fact, log {log}"
    errors = [line for line in open(log) if line.startswith("[ERROR")]
    if errors:
        return mode, None, f"{errors[0].strip()}, log {log}"
    return mode, rows, None


class PathException:
    def __init__(self, command, path, line):
        self.command = command
        self.path = path
        self.line = int(line)
        self.modes = []
        self.objects = collections.defaultdict(set)
        self.flags = set()
        self.unparsed = []
        # (mode, side) -> {endpoint: (launch, capture, startpoint, role)}
        self.ends = collections.defaultdict(dict)
        self.verdict = None
        self.reasons = []

    @property
    def key(self):
        return (self.path, self.line, self.command)

    def endpoints(self, mode):
        found = set()
        for (end_mode, side), ends in self.ends.items():
            if end_mode == mode:
                found.update(ends)
        return found


class Constant:
    def __init__(self, path, line, value):
        self.path = path
        self.line = int(line)
        self.value = value
        self.modes = []
        self.pins = {}
        self.proofs = {}
        self.verdict = None


def collect(results):
    exceptions = {}
    constants = {}
    clocks = {}
    registers = {}
    loads = collections.defaultdict(list)
    values = collections.defaultdict(dict)
    for mode, rows in results.items():
        by_id = {}
        for row in rows:
            kind = row[0]
            if kind == "clock":
                clocks[row[1]] = {"period": float(row[2]), "generated": row[3] == "1", "sources": row[4].split()}
            elif kind == "exception":
                key = (row[3], int(row[4]), row[2])
                entry = exceptions.setdefault(key, PathException(row[2], row[3], row[4]))
                if mode not in entry.modes:
                    entry.modes.append(mode)
                by_id[row[1]] = entry
            elif kind == "object":
                by_id[row[1]].objects[row[2]].add((row[3], row[4]))
            elif kind == "flag":
                by_id[row[1]].flags.add(row[2])
            elif kind == "unparsed":
                by_id[row[1]].unparsed.append(row[2])
            elif kind == "end":
                by_id[row[1]].ends[(mode, row[2])][row[3]] = tuple(row[4:8])
            elif kind == "case":
                key = (row[1], int(row[2]))
                entry = constants.setdefault(key, Constant(row[1], row[2], row[4]))
                if mode not in entry.modes:
                    entry.modes.append(mode)
                entry.pins[row[6]] = row[7]
            elif kind == "register":
                registers[row[1]] = row[2]
            elif kind == "load":
                load = (row[3], row[4], row[5], row[2])
                if load not in loads[row[1]]:
                    loads[row[1]].append(load)
            elif kind == "value" and len(row) == 4:
                values[mode].setdefault(row[2], {})[row[1]] = row[3]
    return exceptions, constants, clocks, registers, loads, values


# synchronizer instances from the RTL hierarchy, as patterns on flattened netlist names
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
WORD = re.compile(r"\b(\w+)\b")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def skip_parens(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


def module_instances(body, modules):
    found = []
    scopes = []
    index = 0
    while index < len(body):
        match = WORD.search(body, index)
        if not match:
            break
        word = match.group(1)
        index = match.end()
        if word == "begin":
            label = re.match(r"\s*:\s*(\w+)", body[index:])
            before = body[:match.start()].rstrip()
            loop = before.endswith(")") and re.search(r"\bfor\s*\([^;]*;[^;]*;[^)]*\)\s*$", before)
            scopes.append((label.group(1) + ("[*]" if loop else "")) if label else None)
        elif word == "end" and scopes:
            scopes.pop()
        elif word in modules:
            rest = index
            parameters = re.match(r"\s*#\s*\(", body[rest:])
            if parameters:
                rest = skip_parens(body, rest + parameters.end() - 1)
            name = re.match(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(", body[rest:])
            if name:
                prefix = [scope for scope in scopes if scope]
                found.append((word, ".".join(prefix + [name.group(1)])))
                index = skip_parens(body, rest + name.end() - 1)
    return found


def synchronizer_paths(rtl, top, wanted="hn_sync"):
    bodies = {}
    for name in sorted(os.listdir(rtl)):
        if not name.endswith((".sv", ".v")):
            continue
        text = strip_comments(open(os.path.join(rtl, name)).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    if top not in bodies:
        return None
    paths = []

    def walk(module, prefix, depth):
        if depth > 20:
            return
        for child, name in module_instances(bodies[module], bodies):
            path = prefix + [name]
            if child == wanted:
                paths.append(".".join(path))
            else:
                walk(child, path, depth + 1)

    walk(top, [], 0)
    return paths


def name_pattern(path):
    return re.escape(path).replace(r"\[\*\]", r"\[\d+\]")


# which tie cell drives each of the bank's output ports, through buffers and inverters
def tied_outputs(netlist):
    text = open(netlist).read()
    drivers = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        drivers[match.group(1).lstrip("\\")] = ("assign", match.group(2).lstrip("\\"))
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell = match.group(1)
        pins = dict((pin, net.strip().lstrip("\\").strip())
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", match.group(3), re.S))
        if cell.startswith("TIELO") and "L" in pins:
            drivers[pins["L"]] = ("0", None)
        elif cell.startswith("TIEHI") and "H" in pins:
            drivers[pins["H"]] = ("1", None)
        elif cell.startswith(("BUF", "HB")) and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", pins.get("A"))
        elif cell.startswith("INV") and "Y" in pins:
            drivers[pins["Y"]] = ("inverter", pins.get("A"))

    def value(net, depth=0):
        if net in ("1'b0", "1'h0"):
            return "0"
        if net in ("1'b1", "1'h1"):
            return "1"
        if depth > 20 or net not in drivers:
            return None
        kind, source = drivers[net]
        if kind in ("0", "1"):
            return kind
        found = value(source, depth + 1)
        if kind == "inverter" and found is not None:
            return "1" if found == "0" else "0"
        return found

    return value


def judge_exception(entry, clocks, registers, loads, synchronizers, reset_synchronizers=()):
    reasons = []
    froms = entry.objects.get("from", set())
    tos = entry.objects.get("to", set())
    throughs = entry.objects.get("through", set())
    ends = [end for side_ends in entry.ends.values() for end in side_ends.items()]

    if not os.path.exists(entry.path):
        return UNPROVEN, ["its line in the constraints was not found"]
    if entry.unparsed or entry.command in ("set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc"):
        return UNPROVEN, [f"not read by this script: {' '.join(entry.unparsed) or entry.command}"]
    if not ends:
        return UNPROVEN, ["covers no endpoint in any mode"]

    def primary(name):
        clock = clocks.get(name)
        return clock and not clock["generated"] and len(clock["sources"]) == 1 and "/" not in clock["sources"][0]

    # between clocks only, each on its own port
    from_kinds = {kind for kind, _ in froms}
    to_kinds = {kind for kind, _ in tos}
    if entry.command == "set_clock_groups" or (from_kinds == {"clock"} and to_kinds <= {"clock"} and not throughs):
        wrong = [(end, launch, capture) for end, (launch, capture, _, _) in ends
                 if not primary(launch) or not primary(capture)
                 or clocks[launch]["sources"] == clocks[capture]["sources"]]
        if not wrong:
            return CROSSING, []
        for end, launch, capture in wrong[:5]:
            reasons.append(f"{end} from {launch} to {capture}, not a crossing between clocks on separate ports")
        return UNPROVEN, reasons

    # from input ports only, into the first flop of a synchronizer
    if from_kinds == {"port"} and not tos and not throughs:
        patterns = [(path, re.compile(rf"^({name_pattern(path)})\.stage1(\[\d+\])?_reg/D$")) for path in synchronizers]
        for end, (launch, capture, start, role) in ends:
            register = end.rsplit("/", 1)[0]
            # the reset synchronizer takes its pin on stage 1's reset and stage 2's set, asynchronously
            if any(re.match(reset_pin_pattern(path), end) for path in reset_synchronizers):
                if role not in ("setup", "hold", "recovery", "removal"):
                    reasons.append(f"{end} ends a {role} check")
                continue
            match = next((path for path, pattern in patterns if pattern.match(end)), None)
            if not match:
                reasons.append(f"{end} is not the D pin of a synchronizer's first flop")
                continue
            if role not in ("setup", "hold"):
                reasons.append(f"{end} ends a {role} check")
            data = [load for load in loads.get(register, []) if load[0] == "register" and not load[1].endswith("/SI")]
            other = [load for load in loads.get(register, []) if load[0] != "register"]
            seconds = {load[1].rsplit("/", 1)[0] for load in data}
            if len(seconds) != 1:
                reasons.append(f"{register} drives {len(seconds)} registers besides scan inputs, not one second stage")
            elif any(load[2] != registers.get(register) for load in data):
                reasons.append(f"{register}'s second stage is not in its clock {registers.get(register)}")
            if other:
                reasons.append(f"{register} reaches {other[0][0]} {other[0][1]}")
        if not reasons:
            return SYNCHRONIZER, []
        return UNPROVEN, reasons

    return UNPROVEN, ["neither between two clocks nor from input ports into synchronizers"]


def judge_constant(entry, values, tie_value):
    proofs = {}
    unproven = []
    for pin in sorted(entry.pins):
        found = []
        for mode in entry.modes:
            seen = values.get(mode, {}).get(pin, {})
            others = sorted(other for other, value in seen.items() if other != "bare" and value != entry.value)
            bank = re.match(r"^(.*)/(\w+(\[\d+\])?)$", pin)
            if seen.get("bare") == entry.value:
                found.append("tied in the netlist")
            elif others:
                found.append(f"other value timed in {', '.join(others)}")
            elif tie_value and bank and entry.pins[pin] == "hn_bank" and tie_value(bank.group(2)) == entry.value:
                found.append("tied to this value in the bank's netlist")
            else:
                found.append(None)
        if found and all(found):
            proofs[pin] = "; ".join(sorted(set(found)))
        else:
            unproven.append(pin)
    return proofs, unproven


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def relative(path):
    return os.path.relpath(path)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def command_text(entry):
    if not os.path.exists(entry.path):
        return entry.command
    lines = open(entry.path).read().split("\n")
    index = entry.line - 1
    text = lines[index].strip()
    while text.endswith("\\") and index + 1 < len(lines):
        index += 1
        text = text[:-1].rstrip() + " " + lines[index].strip()
    return text


def paragraph(text):
    return textwrap.fill(text, width=79, break_on_hyphens=False, break_long_words=False)


def reset_pin_pattern(path):
    return rf"^{name_pattern(path)}\.u_stage1/RESETN$|^{name_pattern(path)}\.u_stage2/SETN$"


def endpoint_kind(end, synchronizers, reset_synchronizers=()):
    if any(re.match(reset_pin_pattern(path), end) for path in reset_synchronizers):
        return "hn_reset_sync asynchronous pin"
    if any(re.match(rf"^{name_pattern(path)}\.stage1(\[\d+\])?_reg/D$", end) for path in synchronizers):
        return "hn_sync first flop"
    if "/" not in end:
        return "port"
    if re.search(r"_reg/\w+$", end):
        return "register"
    return "cell pin"


def write_report(args, modes, exceptions, constants, clocks, synchronizers, totals, reset_synchronizers=()):
    level = args.level
    title = f"Timing exceptions of {level}"
    out = [title, "=" * len(title), ""]
    out.append(paragraph(f"Generated by ``scripts/exceptions.py`` (``make exceptions LEVEL={level}``). Edit "
                         "the constraints or the script and run it again, never this file."))
    out.append("")
    digest = hashlib.sha256(open(args.design, "rb").read()).hexdigest()[:12]
    made = f", from {args.run}" if args.run else ""
    out.append(paragraph(
        f"The netlist ``{relative(args.design)}`` (SHA-256 ``{digest}``{made}) was read with the SS libraries "
        f"that the flow lists for {level}, and each mode's constraints were read in turn "
        f"({', '.join(modes)}). Path exceptions were held back while the paths were listed, so each one "
        "is shown with every endpoint that it would cover, one path for each endpoint and delay side. Case "
        "analysis was applied, because it defines the mode."))
    out.append("")
    primaries = sorted(name for name, clock in clocks.items() if not clock["generated"])
    names = " and ".join(f"``{name}``" for name in primaries)
    if len(primaries) > 1:
        clock_text = (f"Either every path that it covers is launched by one primary clock and captured by "
                      f"another on a separate port ({names}, asynchronous as the specification states under "
                      "Clocks and modes), or every")
    else:
        clock_text = (f"The level has one clock ({names}), so no exception can be a crossing. Every")
    out.append(paragraph(
        f"An exception is sound here in one of two ways. {clock_text} path starts at an input port and ends "
        "at the D pin of the first flop of an ``hn_sync`` instance, whose output reaches no register but the "
        "second flop in the same clock and scan inputs, or at the asynchronous reset of the first flop or "
        "set of the second flop of an ``hn_reset_sync`` instance. Anything else is unproven and fails the script. A "
        "constant is sound when another mode times the pin at its other value or leaves it free, or when a "
        "tie cell holds the pin at that value."))
    out.append("")

    section = "Path exceptions"
    out += [section, "-" * len(section), ""]
    rows = []
    for number, entry in enumerate(exceptions, 1):
        counts = [str(len(entry.endpoints(mode))) if mode in entry.modes else "-" for mode in modes]
        pairs = sorted({(launch, capture) for ends in entry.ends.values() for launch, capture, _, _ in ends.values()})
        rows.append([f"E{number}", f"{os.path.basename(entry.path)}:{entry.line}", entry.command,
                     " ".join(sorted(entry.flags)) or "-", ", ".join(counts),
                     ", ".join(f"{launch} to {capture}" for launch, capture in pairs) or "-",
                     VERDICT_TEXT[entry.verdict]])
    header = ["Exception", "Line", "Command", "Options", f"Endpoints ({', '.join(modes)})", "Launch to capture",
              "Verdict"]
    out += [table(header, rows), ""] if rows else ["The level has no path exception.", ""]
    for number, entry in enumerate(exceptions, 1):
        out.append(f"* E{number}: ``{command_text(entry)}``")
    if exceptions:
        out.append("")

    for number, entry in enumerate(exceptions, 1):
        heading = f"E{number}, {os.path.basename(entry.path)} line {entry.line}"
        out += [heading, "~" * len(heading), ""]
        groups = collections.defaultdict(lambda: {"modes": set(), "ends": set(), "launch": set(),
                                                  "capture": set(), "roles": set(), "kinds": set()})
        for (mode, side), ends in entry.ends.items():
            for end, (launch, capture, start, role) in ends.items():
                group = groups[pattern(end)]
                group["modes"].add(mode)
                group["ends"].add(end)
                group["launch"].add(launch)
                group["capture"].add(capture)
                group["roles"].add(role)
                group["kinds"].add(endpoint_kind(end, synchronizers, reset_synchronizers))
        rows = []
        for name in sorted(groups, key=lambda name: (-len(groups[name]["ends"]), name)):
            group = groups[name]
            rows.append([f"``{name}``", len(group["ends"]), ", ".join(sorted(group["kinds"])),
                         ", ".join(sorted(group["launch"])), ", ".join(sorted(group["capture"])),
                         ", ".join(sorted(group["roles"])), ", ".join(mode for mode in modes if mode in group["modes"])])
        out.append(table(["Endpoints", "Count", "Kind", "Launch", "Capture", "Check", "Modes"], rows))
        out.append("")
        if entry.reasons:
            out.append("Not shown sound:")
            out.append("")
            out += [f"* {reason}" for reason in entry.reasons[:10]]
            if len(entry.reasons) > 10:
                out.append(f"* and {len(entry.reasons) - 10} more")
            out.append("")

    section = "Constants"
    out += [section, "-" * len(section), ""]
    out.append(paragraph("Case analysis also decides what is timed, so each constant is listed with the pins "
                         "that it holds and how it is shown sound."))
    out.append("")
    rows = []
    for entry in constants:
        groups = collections.Counter(pattern(pin) for pin in entry.pins)
        proofs = sorted(set(entry.proofs.values()))
        rows.append([f"{os.path.basename(entry.path)}:{entry.line}", entry.value,
                     ", ".join(f"``{name}``" + (f" ({count})" if count > 1 else "") for name, count in sorted(groups.items())),
                     ", ".join(entry.modes), "; ".join(proofs) if entry.verdict != UNPROVEN else "unproven"])
    if rows:
        out.append(table(["Line", "Value", "Pins", "Modes", "Shown by"], rows))
    else:
        out.append("The level sets no constant.")
    out.append("")
    for entry in constants:
        if entry.verdict == UNPROVEN:
            out.append(paragraph(f"Not shown sound at {os.path.basename(entry.path)}:{entry.line}: "
                                 + ", ".join(f"``{pin}``" for pin in entry.unproven[:8])
                                 + (f" and {len(entry.unproven) - 8} more" if len(entry.unproven) > 8 else "") + "."))
            out.append("")

    section = "Totals"
    out += [section, "-" * len(section), ""]
    rows = [[name, value] for name, value in totals]
    out.append(table(["Figure", "Value"], rows))
    out.append("")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out).rstrip("\n") + "\n")


# the verdicts on made-up facts, one case for each way an exception can fail
def selftest():
    clocks = {
        "clk": {"period": 1111.0, "generated": False, "sources": ["clk"]},
        "reg_clk": {"period": 10000.0, "generated": False, "sources": ["reg_clk"]},
        "half": {"period": 2222.0, "generated": True, "sources": ["half"]},
        "inner": {"period": 2222.0, "generated": False, "sources": ["u_oscillator/Y"]},
        "copy": {"period": 1111.0, "generated": False, "sources": ["clk"]},
    }
    synchronizers = ["u_sync", "g_port[*].u_sync"]
    reset_synchronizers = ["u_reset_sync"]
    registers = {"u_sync.stage1_reg": "clk", "g_port[3].u_sync.stage1_reg": "clk", "plain_reg": "clk"}
    second = [("register", "u_sync.stage2_reg/D", "clk", "u_sync.stage1_reg/QN"),
              ("register", "chain_reg/SI", "clk", "u_sync.stage1_reg/QN")]

    def exception(command, objects, ends, role="setup", path=__file__):
        entry = PathException(command, path, 1)
        for side, kind, name in objects:
            entry.objects[side].add((kind, name))
        entry.ends[("func", "max")] = {end: (launch, capture, "start", role) for end, launch, capture in ends}
        return entry

    crossing = [("from", "clock", "clk"), ("to", "clock", "reg_clk")]
    port = [("from", "port", "rst_n")]
    cases = [
        ("crossing", exception("set_max_delay", crossing, [("a_reg/D", "clk", "reg_clk")]), {}, CROSSING),
        ("one clock", exception("set_false_path", [("from", "clock", "clk"), ("to", "clock", "clk")],
                                [("a_reg/D", "clk", "clk")]), {}, UNPROVEN),
        ("generated clock", exception("set_false_path", [("from", "clock", "half"), ("to", "clock", "clk")],
                                      [("a_reg/D", "half", "clk")]), {}, UNPROVEN),
        ("clock on an inner pin", exception("set_false_path", [("from", "clock", "inner"), ("to", "clock", "clk")],
                                            [("a_reg/D", "inner", "clk")]), {}, UNPROVEN),
        ("two clocks on one port", exception("set_false_path", [("from", "clock", "copy"), ("to", "clock", "clk")],
                                             [("a_reg/D", "copy", "clk")]), {}, UNPROVEN),
        ("through a pin", exception("set_false_path", crossing + [("through", "pin", "x/Y")],
                                    [("a_reg/D", "clk", "reg_clk")]), {}, UNPROVEN),
        ("synchronizer", exception("set_max_delay", port, [("u_sync.stage1_reg/D", "clk", "clk")]),
         {"u_sync.stage1_reg": second}, SYNCHRONIZER),
        ("synchronizer in a loop", exception("set_max_delay", port, [("g_port[3].u_sync.stage1_reg/D", "clk", "clk")]),
         {"g_port[3].u_sync.stage1_reg": [("register", "g_port[3].u_sync.stage2_reg/D", "clk", "q")]}, SYNCHRONIZER),
        ("recovery check", exception("set_max_delay", port, [("u_sync.stage1_reg/D", "clk", "clk")], "recovery"),
         {"u_sync.stage1_reg": second}, UNPROVEN),
        ("second flop's input", exception("set_max_delay", port, [("u_sync.stage2_reg/D", "clk", "clk")]),
         {"u_sync.stage2_reg": []}, UNPROVEN),
        ("ordinary register", exception("set_max_delay", port, [("plain_reg/D", "clk", "clk")]),
         {"plain_reg": [("register", "next_reg/D", "clk", "q")]}, UNPROVEN),
        ("first flop fans out", exception("set_max_delay", port, [("u_sync.stage1_reg/D", "clk", "clk")]),
         {"u_sync.stage1_reg": second + [("register", "other_reg/D", "clk", "q")]}, UNPROVEN),
        ("first flop reaches a port", exception("set_max_delay", port, [("u_sync.stage1_reg/D", "clk", "clk")]),
         {"u_sync.stage1_reg": second + [("port", "status", "none", "q")]}, UNPROVEN),
        ("second flop in another clock", exception("set_max_delay", port, [("u_sync.stage1_reg/D", "clk", "clk")]),
         {"u_sync.stage1_reg": [("register", "u_sync.stage2_reg/D", "reg_clk", "q")]}, UNPROVEN),
        ("reset synchronizer", exception("set_max_delay", port, [("u_reset_sync.u_stage1/RESETN", "clk", "clk"),
                                                                 ("u_reset_sync.u_stage2/SETN", "clk", "clk")], "recovery"),
         {}, SYNCHRONIZER),
        ("reset synchronizer's tied pin", exception("set_max_delay", port, [("u_reset_sync.u_stage2/RESETN", "clk", "clk")],
                                                    "recovery"), {}, UNPROVEN),
        ("reset of an ordinary register", exception("set_max_delay", port, [("plain_reg/RESETN", "clk", "clk")], "recovery"),
         {}, UNPROVEN),
        ("no endpoint", exception("set_max_delay", crossing, []), {}, UNPROVEN),
        ("no source line", exception("set_max_delay", crossing, [("a_reg/D", "clk", "reg_clk")], path="unknown"),
         {}, UNPROVEN),
    ]
    failed = 0
    for name, entry, loads, expected in cases:
        verdict, _ = judge_exception(entry, clocks, registers, loads, synchronizers, reset_synchronizers)
        if verdict != expected:
            failed += 1
        print(f"{'PASS' if verdict == expected else 'FAIL'} {name}: {verdict}, expected {expected}")

    constant = Constant("case.sdc", 1, "0")
    constant.modes = ["func"]
    constant.pins = {"scan_en": "none", "g_bank[0].u_bank/rsp_data[64]": "hn_bank", "u_hold/Y": "BUFx2_ASAP7_75t_R"}
    values = {"func": {"scan_en": {"bare": "X", "shift": "1"},
                       "g_bank[0].u_bank/rsp_data[64]": {"bare": "X", "shift": "0"},
                       "u_hold/Y": {"bare": "X", "shift": "0"}}}
    proofs, unproven = judge_constant(constant, values, lambda port: "0")
    ok = sorted(proofs) == ["g_bank[0].u_bank/rsp_data[64]", "scan_en"] and unproven == ["u_hold/Y"]
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} constants: shown {sorted(proofs)}, unproven {unproven}")
    print(f"selftest: {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    if "--selftest" in sys.argv:
        selftest()
    args = arguments()
    sdc_files = args.sdc or [path for path in (f"constraints/{args.level}/{mode}.sdc" for mode in ("func", "fold", "shift"))
                             if os.path.exists(path)]
    if not sdc_files:
        sys.exit(f"no mode constraints for {args.level}")
    for path in sdc_files + [args.design]:
        if not os.path.exists(path):
            sys.exit(f"missing input: {path}")
    work = args.work or os.path.join("build", "work", "exceptions", args.level)
    os.makedirs(work, exist_ok=True)

    synchronizers = synchronizer_paths(args.rtl, args.level)
    if synchronizers is None:
        sys.exit(f"no module {args.level} in {args.rtl}")
    reset_synchronizers = synchronizer_paths(args.rtl, args.level, "hn_reset_sync")
    tie_value = None
    if args.bank_netlist:
        if not os.path.exists(args.bank_netlist):
            sys.exit(f"missing input: {args.bank_netlist}")
        tie_value = tied_outputs(args.bank_netlist)

    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = [pool.submit(run_mode, args, sdc, [other for other in sdc_files if other != sdc], work) for sdc in sdc_files]
        for job in jobs:
            mode, rows, error = job.result()
            if error:
                failures.append(f"{mode}: {error}")
            else:
                results[mode] = rows
    if failures:
        print("\n".join(failures))
        sys.exit(1)
    modes = [os.path.splitext(os.path.basename(sdc))[0] for sdc in sdc_files]

    exception_map, constant_map, clocks, registers, loads, values = collect(results)
    exceptions = sorted(exception_map.values(), key=lambda entry: entry.key)
    constants = sorted(constant_map.values(), key=lambda entry: (entry.path, entry.line))

    for entry in exceptions:
        entry.verdict, entry.reasons = judge_exception(entry, clocks, registers, loads, synchronizers, reset_synchronizers)
    for entry in constants:
        entry.proofs, entry.unproven = judge_constant(entry, values, tie_value)
        entry.verdict = UNPROVEN if entry.unproven else "shown"

    excepted = sum(len(entry.endpoints(mode)) for entry in exceptions for mode in modes)
    unproven = [entry for entry in exceptions if entry.verdict == UNPROVEN]
    unproven_constants = [entry for entry in constants if entry.verdict == UNPROVEN]
    totals = [
        ("exceptions, path and constant", len(exceptions) + len(constants)),
        ("path exceptions", len(exceptions)),
        ("constants (case analysis)", len(constants)),
        (f"excepted endpoints, summed over exceptions and modes", f"{excepted:,}"),
        ("distinct excepted endpoints", f"{len({end for entry in exceptions for mode in modes for end in entry.endpoints(mode)}):,}"),
        (VERDICT_TEXT[CROSSING], sum(entry.verdict == CROSSING for entry in exceptions)),
        (VERDICT_TEXT[SYNCHRONIZER], sum(entry.verdict == SYNCHRONIZER for entry in exceptions)),
        ("unproven path exceptions", len(unproven)),
        ("unproven constants", len(unproven_constants)),
    ]
    write_report(args, modes, exceptions, constants, clocks, synchronizers, totals, reset_synchronizers)

    for name, value in totals:
        print(f"{name}: {value}")
    for entry in unproven:
        print(f"UNPROVEN {relative(entry.path)}:{entry.line} {entry.command}: {'; '.join(entry.reasons[:3])}")
    for entry in unproven_constants:
        print(f"UNPROVEN {relative(entry.path)}:{entry.line} set_case_analysis: {', '.join(entry.unproven[:3])}")
    print(f"wrote {args.out}")
    sys.exit(1 if unproven or unproven_constants else 0)


if __name__ == "__main__":
    main()
