"""Checks a UPF against a final layout.

Run under 'openroad -python scripts/check_upf.py UPF DATABASE'.
"""
import collections
import os
import re
import shutil
import subprocess
import sys

import odb

# instance prefixes of the flattened netlist
POWER_CONTROLLER = ("u_power.",)
REGISTER_PORT = ("u_reg_port.", "u_registers.")

CLAMP_CELLS = {0: re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$"), 1: re.compile(r"^OR2x\d+_ASAP7_75t_(R|L|SL)$")}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)")
STATE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
SUPPLY = ("POWER", "GROUND")

# each UPF command becomes lines of fields separated by \x1f, so that no Tcl quoting reaches Python
READER = r"""
proc emit {args} { puts [join $args "\x1f"] }
proc options {command arguments flags} {
  set result [dict create]
  set name ""
  foreach word $arguments {
    if {$name ne ""} {
      dict lappend result $name $word
      set name ""
    } elseif {[string index $word 0] eq "-"} {
      if {$word in $flags} {
        dict set result $word 1
      } else {
        set name $word
      }
    } else {
      dict lappend result "" $word
    }
  }
  if {$name ne ""} { error "$command: $name has no value" }
  return $result
}
proc value {values key} { if {[dict exists $values $key]} { return [join [dict get $values $key]] } else { return "" } }
proc upf_version {version} { emit version $version }
proc set_design_top {top} { emit top $top }
proc create_power_domain {name args} {
  set values [options create_power_domain $args {-include_scope}]
  emit domain $name [dict exists $values -include_scope]
  foreach list [expr {[dict exists $values -elements] ? [dict get $values -elements] : {}}] {
    foreach element $list { emit domain_element $name $element }
  }
  foreach key [dict keys $values] {
    if {$key ni {-include_scope -elements}} { error "create_power_domain: $key is not read" }
  }
}
proc create_supply_port {name args} {
  set values [options create_supply_port $args {}]
  emit supply_port $name [value $values -direction]
}
proc create_supply_net {name args} {
  if {[llength $args]} { error "create_supply_net: $args is not read" }
  emit supply_net $name
}
proc connect_supply_net {net args} {
  set values [options connect_supply_net $args {}]
  foreach port [value $values -ports] { emit connect $net $port }
}
proc create_supply_set {name args} {
  set values [options create_supply_set $args {}]
  emit supply_set $name
  foreach function [dict get $values -function] { emit supply_function $name {*}$function }
}
proc associate_supply_set {set args} {
  set values [options associate_supply_set $args {}]
  emit associate $set [value $values -handle]
}
proc set_isolation {name args} {
  set values [options set_isolation $args {}]
  foreach key {-domain -applies_to -clamp_value -isolation_supply_set -location -isolation_signal -isolation_sense} {
    lappend fields [value $values $key]
  }
  emit isolation $name {*}$fields
  foreach element [value $values -elements] { emit isolation_element $name $element }
  foreach key [dict keys $values] {
    if {$key ni {-domain -applies_to -clamp_value -isolation_supply_set -location -isolation_signal -isolation_sense -elements}} {
      error "set_isolation: $key is not read"
    }
  }
}
proc set_port_attributes {args} {
  set values [options set_port_attributes $args {}]
  foreach port [value $values -ports] {
    emit port_attributes $port [value $values -receiver_supply] [value $values -driver_supply]
  }
}
proc add_power_state {object args} { emit power_state $object }
source [lindex $argv 0]
"""


class Upf:
    def __init__(self):
        self.top = None
        self.domains = {}
        self.supply_ports = {}
        self.supply_nets = []
        self.connections = []
        self.supply_sets = collections.defaultdict(dict)
        self.primary = {}
        self.isolation = {}
        self.port_attributes = {}
        self.power_states = []


def read_upf(path):
    if not shutil.which("tclsh"):
        fail("no tclsh to read the UPF")
    run = subprocess.run(["tclsh", "/dev/stdin", path], input=READER, capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"{path} not read: {run.stderr.strip() or run.stdout.strip()}")
    upf = Upf()
    for line in run.stdout.splitlines():
        kind, *fields = line.split("\x1f")
        if kind == "version":
            continue
        elif kind == "top":
            upf.top = fields[0]
        elif kind == "domain":
            upf.domains[fields[0]] = {"include_scope": fields[1] == "1", "elements": []}
        elif kind == "domain_element":
            upf.domains[fields[0]]["elements"].append(fields[1])
        elif kind == "supply_port":
            upf.supply_ports[fields[0]] = fields[1]
        elif kind == "supply_net":
            upf.supply_nets.append(fields[0])
        elif kind == "connect":
            upf.connections.append((fields[0], fields[1]))
        elif kind == "supply_set":
            upf.supply_sets[fields[0]]
        elif kind == "supply_function":
            upf.supply_sets[fields[0]][fields[1]] = fields[2]
        elif kind == "associate":
            domain, _, handle = fields[1].partition(".")
            if handle != "primary":
                fail(f"UPF: supply set handle {fields[1]} is not a domain's primary")
            upf.primary[domain] = fields[0]
        elif kind == "isolation":
            name, domain, applies_to, clamp, supply, location, signal, sense = fields
            upf.isolation[name] = {"domain": domain, "applies_to": applies_to, "clamp": clamp, "supply": supply,
                                   "location": location, "signal": signal, "sense": sense or "high", "elements": []}
        elif kind == "isolation_element":
            upf.isolation[fields[0]]["elements"].append(fields[1])
        elif kind == "port_attributes":
            upf.port_attributes[fields[0]] = (fields[1], fields[2])
        elif kind == "power_state":
            upf.power_states.append(fields[0])
        else:
            fail(f"UPF reader: unknown record {line!r}")
    return upf


errors = []


def fail(message):
    print(f"UPF CHECK FAIL: {message}")
    sys.exit(1)


def error(message):
    errors.append(message)
    if len(errors) <= 30:
        print(f"  error: {message}")


def plain(name):
    return name.replace("\\", "")


def driver(net):
    """The output pin that drives a net, or the input port that does."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def input_pin(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return pins[0] if len(pins) == 1 else None


def root(net):
    """Walks back through buffers and inverters: (driving pin, inversions on the way)."""
    inversions = 0
    for _ in range(64):
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            return source, inversions
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = input_pin(inst)
        if not PASS_THROUGH.match(master) or pin is None or pin.getNet() is None:
            return source, inversions
        inversions += 1 if INVERTING.match(master) else 0
        net = pin.getNet()
    return None, inversions


def describe(pin):
    if pin is None:
        return "nothing"
    if isinstance(pin, odb.dbBTerm):
        return f"port {pin.getName()}"
    return f"{plain(pin.getInst().getName())}/{pin.getMTerm().getName()}"


def fan_in(net, stop, limit=5000):
    """State elements met walking back from a net through logic; a state element outside 'stop'
    is passed through its data input once. Returns the names of the state elements in 'stop'."""
    found = set()
    queue = collections.deque([(net, 0)])
    seen = set()
    while queue and len(seen) < limit:
        net, crossed = queue.popleft()
        if net is None or net.getId() in seen or net.getSigType() in SUPPLY:
            continue
        seen.add(net.getId())
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            continue
        inst = source.getInst()
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            continue
        if STATE.match(master):
            if name.startswith(stop):
                found.add(name)
                continue
            if crossed:
                continue
            crossed += 1
            pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "D"]
        else:
            pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        for iterm in pins:
            queue.append((iterm.getNet(), crossed))
    return found


def fan_out(net, limit=5000):
    """State elements and macros that a net reaches through logic."""
    found = set()
    queue = collections.deque([net])
    seen = set()
    while queue and len(seen) < limit:
        net = queue.popleft()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock() or STATE.match(inst.getMaster().getName()):
                found.add(plain(inst.getName()))
                continue
            queue.extend(pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal())
    return found


def commanded(flops, block):
    """Power controller flops whose own inputs come from the register port."""
    result = set()
    for name in flops:
        inst = block.findInst(name) or find_inst(block, name)
        pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "D"]
        for iterm in pins:
            if fan_in(iterm.getNet(), REGISTER_PORT, limit=20000):
                result.add(name)
    return result


instances = {}


def find_inst(block, name):
    if not instances:
        for inst in block.getInsts():
            instances[plain(inst.getName())] = inst
    return instances.get(name)


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    return net


def main():
    upf_path, database_path = sys.argv[-2:]
    for path in (upf_path, database_path):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    upf = read_upf(upf_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    print(f"layout {block.getName()} from {database_path}, UPF {upf_path}")
    if upf.top != block.getName():
        error(f"design top {upf.top}, layout {block.getName()}")

    # supply ports and nets
    layout_nets = {net.getName(): net for net in block.getNets() if net.getSigType() in SUPPLY}
    layout_ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() in SUPPLY}
    if set(upf.supply_nets) != set(layout_nets):
        error(f"supply nets: UPF {sorted(upf.supply_nets)}, layout {sorted(layout_nets)}")
    if set(upf.supply_ports) != set(layout_ports):
        error(f"supply ports: UPF {sorted(upf.supply_ports)}, layout {sorted(layout_ports)}")
    for name, direction in upf.supply_ports.items():
        if name in layout_ports and (direction or "in") == "in" and layout_ports[name].getIoType() not in ("INPUT", "INOUT"):
            error(f"supply port {name} is {layout_ports[name].getIoType()} in the layout")
    for net, port in upf.connections:
        bterm = layout_ports.get(port)
        if bterm is None or bterm.getNet().getName() != net:
            error(f"supply port {port} is on {bterm.getNet().getName() if bterm else 'no net'} in the layout, on {net} in the UPF")
    for name, functions in upf.supply_sets.items():
        for function, kind in (("power", "POWER"), ("ground", "GROUND")):
            net = functions.get(function)
            if net not in layout_nets or layout_nets[net].getSigType() != kind:
                error(f"supply set {name}: {function} {net} is no {kind.lower()} net of the layout")
    print(f"supplies: nets {' '.join(sorted(layout_nets))}, ports {' '.join(sorted(layout_ports))}")

    # domain of every instance, from its supply pins
    scope = [name for name, domain in upf.domains.items() if domain["include_scope"]]
    if len(scope) != 1:
        fail(f"{len(scope)} domains include the top's scope, not 1")
    member = {}
    for name, domain in upf.domains.items():
        for element in domain["elements"]:
            if find_inst(block, element) is None:
                error(f"domain {name}: element {element} is no instance of the layout")
            member[element] = name
    def domain_of(name):
        for element, domain in member.items():
            if name == element or name.startswith(element + "."):
                return domain
        return scope[0]

    counts = collections.Counter()
    wrong = collections.Counter()
    for inst in block.getInsts():
        name = plain(inst.getName())
        domain = domain_of(name)
        supply = upf.supply_sets.get(upf.primary.get(domain), {})
        counts[domain] += 1
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in SUPPLY:
                continue
            expected = supply.get("power" if kind == "POWER" else "ground")
            actual = iterm.getNet().getName() if iterm.getNet() else None
            if actual != expected:
                wrong[domain] += 1
                if wrong[domain] <= 5 or inst.getMaster().isBlock():
                    error(f"{name} ({inst.getMaster().getName()}) of {domain}: {iterm.getMTerm().getName()} on {actual}, its supply set has {expected}")
    for name in upf.domains:
        supply = upf.supply_sets.get(upf.primary.get(name), {})
        print(f"domain {name}: {counts[name]} instances on {supply.get('power')} and {supply.get('ground')}, {wrong[name]} supply pins elsewhere")
        if counts[name] == 0:
            error(f"domain {name} has no instance in the layout")

    # strategies by output pin, the port-level ones before the instance-level ones
    strategy_of = {}
    for level in ("port", "instance"):
        for name, strategy in upf.isolation.items():
            if strategy["applies_to"] != "outputs" or strategy["location"] != "parent":
                fail(f"strategy {name}: only outputs isolated in the parent are read")
            for element in strategy["elements"]:
                inst_name, _, port = element.partition("/")
                if (level == "port") != bool(port):
                    continue
                inst = find_inst(block, inst_name)
                if inst is None or member.get(inst_name) != strategy["domain"]:
                    error(f"strategy {name}: {inst_name} is not an instance of {strategy['domain']}")
                    continue
                pins = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()
                        and (not port or re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName()) == port)]
                if not pins:
                    error(f"strategy {name}: {element} has no output pin")
                for iterm in pins:
                    strategy_of.setdefault((inst_name, iterm.getMTerm().getName()), name)

    # clamps on every output of the switched domain
    signal_roots = {}
    for name, strategy in upf.isolation.items():
        net = find_net(block, strategy["signal"].replace("/", "."))
        if net is None:
            error(f"strategy {name}: isolation signal {strategy['signal']} is no net of the layout")
            continue
        signal_roots[name] = root(net)
    switched = [name for name, domain in upf.domains.items() if not domain["include_scope"]]
    clamps = collections.Counter()
    for domain in switched:
        for element in upf.domains[domain]["elements"]:
            inst = find_inst(block, element)
            if inst is None:
                continue
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal():
                    continue
                pin = f"{element}/{iterm.getMTerm().getName()}"
                name = strategy_of.get((element, iterm.getMTerm().getName()))
                if name is None:
                    error(f"{pin}: no isolation strategy")
                    continue
                strategy = upf.isolation[name]
                clamp_value = int(strategy["clamp"])
                net = iterm.getNet()
                loads = [load for load in net.getITerms() if load.isInputSignal()] if net else []
                if net is None or net.getBTerms() or not loads:
                    error(f"{pin}: not clamped ({'a top port' if net and net.getBTerms() else 'no load'})")
                    continue
                for load in loads:
                    clamp = load.getInst()
                    master = clamp.getMaster().getName()
                    if not CLAMP_CELLS[clamp_value].match(master):
                        error(f"{pin}: drives {plain(clamp.getName())}/{load.getMTerm().getName()} ({master}), not a clamp to {clamp_value}")
                        continue
                    if domain_of(plain(clamp.getName())) in switched:
                        error(f"{pin}: clamp {plain(clamp.getName())} is in the switched domain")
                    power = [pin.getNet().getName() for pin in clamp.getITerms() if pin.getSigType() == "POWER" and pin.getNet()]
                    if power != [upf.supply_sets.get(strategy["supply"], {}).get("power")]:
                        error(f"{pin}: clamp {plain(clamp.getName())} is on {power}, not on {strategy['supply']}")
                    enables = [other for other in clamp.getITerms() if other.isInputSignal() and other.getMTerm() != load.getMTerm()]
                    if len(enables) != 1 or enables[0].getNet() is None:
                        error(f"{pin}: clamp {plain(clamp.getName())} has no enable")
                        continue
                    source, inversions = root(enables[0].getNet())
                    expected = signal_roots.get(name)
                    if expected is None:
                        continue
                    # an AND clamps while its enable is 0, an OR while it is 1
                    active_low = (clamp_value == 0) == (strategy["sense"] == "high")
                    if source is None or expected[0] is None or describe(source) != describe(expected[0]):
                        error(f"{pin}: clamp {plain(clamp.getName())} is enabled from {describe(source)}, the signal {strategy['signal']} from {describe(expected[0])}")
                    elif (inversions - expected[1]) % 2 != (1 if active_low else 0):
                        error(f"{pin}: clamp {plain(clamp.getName())} would clamp while {strategy['signal']} is {'low' if strategy['sense'] == 'high' else 'high'}")
                    else:
                        clamps[name] += 1
    for name, strategy in upf.isolation.items():
        print(f"strategy {name}: {clamps[name]} clamps to {strategy['clamp']} from {strategy['signal']} ({describe(signal_roots.get(name, (None,))[0])})")

    # control signals
    controls = {}
    for name, strategy in upf.isolation.items():
        net = find_net(block, strategy["signal"].replace("/", "."))
        if net is not None:
            controls[strategy["signal"]] = fan_in(net, POWER_CONTROLLER)
    for port, _ in upf.port_attributes.items():
        bterm = block.findBTerm(port)
        if bterm is None:
            error(f"port {port} of the UPF is not in the layout")
        elif bterm.getIoType() == "OUTPUT":
            controls[port] = fan_in(bterm.getNet(), POWER_CONTROLLER)
        else:
            reached = fan_out(bterm.getNet())
            outside = sorted(name for name in reached if not name.startswith(POWER_CONTROLLER))
            print(f"control {port}: into {' '.join(sorted(reached)) or 'nothing'}")
            if outside or not reached:
                error(f"input {port} reaches {' '.join(outside) or 'no register'} outside the power controller")
    for signal, flops in controls.items():
        written = commanded(flops, block)
        print(f"control {signal}: from {' '.join(sorted(flops)) or 'nothing'}; written by the register port: {' '.join(sorted(written)) or 'none'}")
        if not written:
            error(f"{signal} comes from no power controller register that the register port writes")

    if errors:
        fail(f"{len(errors)} errors")
    print("UPF CHECK PASS")


if __name__ == "__main__":
    main()
