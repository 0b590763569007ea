"""Testbench and clock-gate models for the scan shift simulation of a stitched gate netlist.

Run by scripts/scan_shift.sh, which gives every path; see its usage line.
"""
import argparse
import random
import re
import sys

SETTLE_CYCLES = 4
EXTRA_BITS = 16
SUMMARY_FIELDS = ["chain", "clock", "scan_in", "scan_out", "length", "qn_stages", "inverted"]


def fail(message):
    sys.exit(f"scan_shift.py: {message}")


def read_report(path):
    """Chains of a scan chain report: index -> dict of clock, length, inverted, flops."""
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split()[:len(SUMMARY_FIELDS)] != SUMMARY_FIELDS:
        fail(f"{path}: no chain table header")
    chains = {}
    number = 1
    while number < len(lines) and lines[number].strip():
        fields = lines[number].split()
        if len(fields) < len(SUMMARY_FIELDS) or not fields[0].isdigit() or not fields[4].isdigit() \
                or fields[6] not in ("yes", "no"):
            fail(f"{path}:{number + 1}: unparsed line '{lines[number]}'")
        index = int(fields[0])
        if fields[2] != f"scan_in[{index}]" or fields[3] != f"scan_out[{index}]" or index in chains:
            fail(f"{path}:{number + 1}: ports or index of chain {index} not as expected")
        chains[index] = {"clock": fields[1], "length": int(fields[4]), "inverted": fields[6] == "yes", "flops": None}
        number += 1
    current = None
    for position in range(number, len(lines)):
        line = lines[position]
        header = re.fullmatch(r"chain (\d+)", line)
        if not line.strip():
            continue
        if header:
            current = int(header.group(1))
            if current not in chains or chains[current]["flops"] is not None:
                fail(f"{path}:{position + 1}: flop list of unknown or repeated chain {current}")
            chains[current]["flops"] = []
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current]["flops"].append(line.strip())
        else:
            fail(f"{path}:{position + 1}: unparsed line '{line}'")
    for index, chain in chains.items():
        if chain["flops"] is None or len(chain["flops"]) != chain["length"] or chain["length"] < 1:
            fail(f"{path}: chain {index} lists {len(chain['flops'] or [])} flops for length {chain['length']}")
    if not chains:
        fail(f"{path}: no chains")
    return chains


def read_netlist(path, module):
    """Ports of the module and its instances as (cell, name, {pin: net})."""
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"^module {re.escape(module)}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: module {module} not found")
    body = match.group(0)
    ports = []
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        if direction == "inout":
            fail(f"{path}: inout ports are not supported")
        width = int(high) - int(low) + 1 if high else 1
        if high and int(low) != 0:
            fail(f"{path}: bus {names} does not end at bit 0")
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    instances = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", pins))
        instances.append((cell, name.strip().lstrip("\\"), connections))
    return ports, instances, text


def plain_nets(text):
    return set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))


def simulation_copy(source, target):
    """Copy of a netlist for Verilator, which refuses an instance named like a net: such an
    instance is renamed with the suffix _cell."""
    with open(source) as netlist:
        text = netlist.read()
    nets = plain_nets(text)

    def rename(match):
        if match.group(2) in nets and match.group(1).split()[0] not in ("module", "wire", "input", "output"):
            return match.group(1) + match.group(2) + "_cell" + match.group(3)
        return match.group(0)

    with open(target, "w") as copy:
        copy.write(re.sub(r"^(\s*\w+\s+)(\w+)(\s*\()", rename, text, flags=re.M))
    return target


def read_model_outputs(path):
    """Output pins of each cell model."""
    outputs = {}
    module = None
    with open(path) as models:
        for line in models:
            start = re.match(r"module (\w+)", line)
            if start:
                module = start.group(1)
                outputs[module] = set()
            pin = re.match(r"\s*output (?:\[\d+:\d+\] )?(\w+);", line)
            if pin and module:
                outputs[module].add(pin.group(1))
    return outputs


def escaped(name):
    return name if re.fullmatch(r"\w+", name) else "\\" + name + " "


def clock_gate_models(texts, template_path, directory):
    """Models of the clock gates in the netlists, renamed from the kit gate's model."""
    with open(template_path) as template:
        template_text = template.read()
    template_name = re.search(r"module (\w+)", template_text).group(1)
    files = []
    cells = sorted(set(name for text in texts for name in re.findall(r"\b(ICGx\w+_ASAP7_75t_(?:R|L|SL))\b", text)))
    for cell in cells:
        if cell == template_name:
            continue
        path = f"{directory}/{cell}.sv"
        with open(path, "w") as model:
            model.write(f"// generated by scripts/scan_shift.py from the model of {template_name}\n")
            model.write(template_text.replace(template_name, cell))
        files.append(path)
    return files


def power_checks(instances, nets, model_outputs):
    """Driving pins that must hold a value in scan mode: isolation off at the controller and
    at every clamp, and the reset of each switched bank equal to the reset of bank 0."""
    drivers = {}
    bank_resets = {}
    for cell, name, connections in instances:
        outputs = model_outputs.get(cell, set())
        for pin, net in connections.items():
            if pin in outputs:
                instance = name + "_cell" if name in nets else name
                drivers[net.strip()] = f"dut.{escaped(instance)}.{pin}"
        bank = re.fullmatch(r"g_bank\[(\d)\]\.u_bank", name)
        if bank:
            bank_resets[int(bank.group(1))] = connections.get("rst_n", "").strip()

    def driver(net):
        net = net.lstrip("\\").strip()
        for key in (net, "\\" + net):
            if key in drivers:
                return drivers[key]
        fail(f"no driver found for net {net}")

    checks = [("dut.pwr_sw_off", "1'b0", "rail requested off")]
    checks.append((driver("u_power.isolation"), "1'b0", "isolation on at the power controller"))
    for bank in range(4, 8):
        checks.append((driver(f"g_bank[{bank}].g_clamp.u_clamp_high.isolation"), "1'b0", f"isolation on at the high clamp of bank {bank}"))
        checks.append((driver(f"g_bank[{bank}].g_clamp.u_clamp_low.g_low.isolation_n"), "1'b1", f"isolation on at the low clamp of bank {bank}"))
    if sorted(bank_resets) != list(range(8)) or not all(bank_resets.values()):
        fail("bank instances g_bank[0..7].u_bank or their rst_n nets not found")
    reference = driver(bank_resets[0])
    for bank in range(4, 8):
        checks.append((driver(bank_resets[bank]), reference, f"bank {bank} reset apart from the core reset"))
    return checks


def write_testbench(path, module, ports, chains, checks, seed):
    generator = random.Random(seed)
    clocks = sorted(set(chain["clock"] for chain in chains.values()))
    names = {name for _, name, _ in ports}
    for required in clocks + ["scan_en", "scan_in", "scan_out"]:
        if required not in names:
            fail(f"port {required} not found on {module}")
    widths = {name: width for _, name, width in ports}
    for index in chains:
        if index >= widths["scan_in"] or index >= widths["scan_out"]:
            fail(f"chain {index} has no port bit")
    order = sorted(chains)
    lengths = [chains[index]["length"] for index in order]
    shift_cycles = max(2 * length + EXTRA_BITS for length in lengths)
    unload_cycles = max(lengths)
    constants = {"rst_n": 1, "reg_rst_n": 1, "scan_mode": 1, "scan_en": 1, "pwr_sw_good": 1}

    lines = ["// generated by scripts/scan_shift.py", "module hn_scan_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(order)};")
    lines.append(f"  localparam int SHIFT_CYCLES = {shift_cycles};")
    lines.append(f"  localparam int UNLOAD_CYCLES = {unload_cycles};")
    lines.append(f"  localparam int PATTERN_BITS = {max(lengths) + EXTRA_BITS};")
    lines.append("")
    lines.append("  logic tester_clock = 1'b0;")
    for direction, name, width in ports:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {bus}{name};")
        elif name in clocks:
            lines.append(f"  wire {bus}{name};")
        else:
            lines.append(f"  logic {bus}{name};")
    lines.append("")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  // every clock domain shifts on the tester clock")
    lines.append("  always #5 tester_clock = ~tester_clock;")
    for clock in clocks:
        lines.append(f"  assign {clock} = tester_clock;")
    lines.append("")
    lines.append("  int chain_port [CHAINS];")
    lines.append("  int chain_length [CHAINS];")
    lines.append("  bit chain_inverted [CHAINS];")
    lines.append("  bit [PATTERN_BITS-1:0] pattern [CHAINS];")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int compared [CHAINS];")
    lines.append("  int power_errors = 0;")
    lines.append("  int unknown_bits = 0;")
    lines.append("")
    lines.append("  task automatic check_power(input string phase);")
    for signal, value, message in checks:
        lines.append(f"    if ({signal} !== {value}) begin")
        lines.append("      if (power_errors < 10) begin")
        lines.append(f"        $display(\"power check in %s at %0t: {message}\", phase, $time);")
        lines.append("      end")
        lines.append("      power_errors++;")
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    for position, index in enumerate(order):
        length = chains[index]["length"]
        bits = generator.getrandbits(length + EXTRA_BITS)
        lines.append(f"    chain_port[{position}] = {index};")
        lines.append(f"    chain_length[{position}] = {length};")
        lines.append(f"    chain_inverted[{position}] = 1'b{int(chains[index]['inverted'])};")
        lines.append(f"    pattern[{position}] = PATTERN_BITS'({length + EXTRA_BITS}'h{bits:x});")
    for direction, name, width in ports:
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = '{constants.get(name, 0)};")
    lines.append("")
    lines.append("    // test setup: the top's registered isolation copies follow scan_mode within a cycle")
    lines.append(f"    repeat ({SETTLE_CYCLES}) @(posedge tester_clock);")
    lines.append("")
    lines.append("    // shift: bit k goes in at cycle k and must leave at cycle k + length")
    lines.append("    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin")
    lines.append("      @(negedge tester_clock);")
    lines.append("      check_power(\"shift\");")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        int bit_index;")
    lines.append("        bit_index = cycle - chain_length[chain];")
    lines.append("        if (bit_index >= 0 && bit_index < chain_length[chain] + " + str(EXTRA_BITS) + ") begin")
    lines.append("          compared[chain]++;")
    lines.append("          if (scan_out[chain_port[chain]] !== (pattern[chain][bit_index] ^ chain_inverted[chain])) begin")
    lines.append("            if (mismatches[chain] == 0) begin")
    lines.append("              $display(\"chain %0d: first mismatch at shift cycle %0d (bit %0d)\", chain_port[chain], cycle, bit_index);")
    lines.append("            end")
    lines.append("            mismatches[chain]++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("        if (cycle < chain_length[chain] + " + str(EXTRA_BITS) + ") begin")
    lines.append("          scan_in[chain_port[chain]] = pattern[chain][cycle];")
    lines.append("        end else begin")
    lines.append("          scan_in[chain_port[chain]] = 1'b0;")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    // one capture cycle, then unload")
    lines.append("    @(negedge tester_clock);")
    lines.append("    check_power(\"shift\");")
    lines.append("    scan_en = 1'b0;")
    lines.append("    @(negedge tester_clock);")
    lines.append("    check_power(\"capture\");")
    lines.append("    scan_en = 1'b1;")
    lines.append("    for (int cycle = 0; cycle < UNLOAD_CYCLES; cycle++) begin")
    lines.append("      @(negedge tester_clock);")
    lines.append("      check_power(\"unload\");")
    lines.append("      if ($isunknown(scan_out)) begin")
    lines.append("        unknown_bits++;")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    report();")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  task automatic report();")
    lines.append("    bit passed;")
    lines.append("    passed = power_errors == 0 && unknown_bits == 0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      bit chain_passed;")
    lines.append("      chain_passed = mismatches[chain] == 0 && compared[chain] == chain_length[chain] + " + str(EXTRA_BITS) + ";")
    lines.append("      $display(\"chain %0d length %0d %s\", chain_port[chain], chain_length[chain], chain_passed ? \"pass\" : \"FAIL\");")
    lines.append("      passed &= chain_passed;")
    lines.append("    end")
    lines.append("    $display(\"power controller outputs off the test state: %0d samples\", power_errors);")
    lines.append("    $display(\"unknown scan_out samples after capture: %0d\", unknown_bits);")
    lines.append("    if (passed) begin")
    lines.append("      $display(\"SCAN SHIFT PASS\");")
    lines.append("    end else begin")
    lines.append("      $display(\"SCAN SHIFT FAIL\");")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as testbench:
        testbench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--bank-report")
    parser.add_argument("--models", required=True, help="cell models written from the kit's Liberty")
    parser.add_argument("--clock-gate", required=True, help="model of the kit's clock gate")
    parser.add_argument("--out", required=True, help="folder for the testbench and generated models")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    chains = read_report(options.report)
    ports, instances, text = read_netlist(options.netlist, options.level)
    texts = [text]
    checks = []
    if options.level == "babax_hn":
        # the banks' chains 4B to 4B+3 are bank chains 0 to 3 behind the top's buffers and clamps
        if bool(options.bank_netlist) != bool(options.bank_report):
            fail("a bank netlist needs its chain report, and the other way round")
        if options.bank_netlist:
            bank_chains = read_report(options.bank_report)
            if sorted(bank_chains) != [0, 1, 2, 3]:
                fail(f"{options.bank_report}: the bank must have chains 0 to 3")
            for bank in range(8):
                for index, chain in bank_chains.items():
                    chains[4 * bank + index] = dict(chain)
            with open(options.bank_netlist) as bank_netlist:
                texts.append(bank_netlist.read())
        checks = power_checks(instances, plain_nets(text), read_model_outputs(options.models))
    files = clock_gate_models(texts, options.clock_gate, options.out)
    files.append(simulation_copy(options.netlist, f"{options.out}/{options.level}.v"))
    if options.level == "babax_hn" and options.bank_netlist:
        files.append(simulation_copy(options.bank_netlist, f"{options.out}/hn_bank.v"))
    write_testbench(f"{options.out}/hn_scan_tb.sv", options.level, ports, chains, checks, options.seed)
    with open(f"{options.out}/generated.f", "w") as listing:
        listing.write("\n".join(files + [f"{options.out}/hn_scan_tb.sv"]) + "\n")
    print(f"chains checked: {len(chains)} ({min(chains)} to {max(chains)}), power checks: {len(checks)}")


if __name__ == "__main__":
    main()
