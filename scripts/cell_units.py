# Cell classes and units of the flat netlist
import json
import os
import re
import sys
from collections import defaultdict

UNITS = [
    ("u_store", "store"),
    ("u_precoder", "precoder"),
    ("u_slots", "slots"),
    ("g_engine[0].u_givens.g_lane", "engine0_lanes"),
    ("g_engine[0].u_givens", "engine0"),
    ("g_engine[1].u_givens.g_lane", "engine1_lanes"),
    ("g_engine[1].u_givens", "engine1"),
    ("u_extractor", "extractor"),
    ("u_unpacker", "unpacker"),
    ("u_report_buffer", "report_buffer"),
    ("u_sequencer", "sequencer"),
    ("u_change_monitor", "change_monitor"),
    ("u_regs", "regs"),
    ("u_regport", "regport"),
    ("u_core_reset", "resets"),
    ("u_reg_reset", "resets"),
]
SCAN_PINS = {"CLK", "SI", "SE", "clk", "wclk", "rclk"}


def fail(message):
    print(f"UNITS FAIL {message}")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path} does not start with the columns {' '.join(columns)}")
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or any(len(row) < len(columns) for row in rows):
        fail(f"{path} is empty or has short rows")
    return rows


def unit_of_name(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return unit
    return None


def read_rtl(root):
    """Ports, instances and port connections of every RTL module."""
    modules = {}
    try:
        files = json.load(open(os.path.join(root, "design.json")))["files"]
        sources = {path: open(os.path.join(root, path)).read() for path in files}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the design files ({error})")
    for path, text in sources.items():
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"^\s*(function|task)\b.*?^\s*end(function|task)", "", text, flags=re.M | re.S)
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            header = body[:body.find(");")]
            ports = {}
            for direction, port in re.findall(r"^\s*(input|output)\s+(?:wire|reg)?\s*(?:signed)?\s*(?:\[[^\]]*\])?\s*(\w+)", header, re.M):
                ports[port] = direction
            instances = {}
            for kind, instance, connections in re.findall(
                    r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(\s*(\..*?)\);", body, re.M | re.S):
                instances[instance] = (kind, {port: expression.strip() for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)})
            modules[name] = (ports, instances)
    if "bfm" not in modules:
        fail("the design files hold no module bfm")
    return modules


def owner(modules, name):
    """Unit of the RTL register behind a flop name, and the RTL signal that carries it."""
    # Synthesis can name a flop after a wire of the module that reads it, so port
    # connections are followed back to the module that drives the wire.
    signal = name
    for _ in range(8):
        parts = name.split(".")
        module, chain = "bfm", []
        for index, part in enumerate(parts[:-1]):
            ports, instances = modules.get(module, ({}, {}))
            if part in instances:
                chain.append((index, module))
                module = instances[part][0]
        match = re.match(r"^(\w+)(\[\d+\])?$", parts[-1])
        if not match:
            return unit_of_name(name), signal
        variable, bit = match.groups()
        ports, instances = modules.get(module, ({}, {}))
        # trace a module input to its driver one level up
        if ports.get(variable) == "input" and chain:
            index, parent = chain[-1]
            expression = modules[parent][1][parts[index]][1].get(variable, "")
            wire = re.match(r"\s*(\w+)", expression)
            if not wire:
                return None, signal
            above = chain[-2][0] + 1 if len(chain) > 1 else 0
            name = ".".join(parts[:above] + [wire[1]])
            continue
        # give a child's output wire to that child
        for instance, (kind, connections) in instances.items():
            for port, expression in connections.items():
                if expression == variable and modules.get(kind, ({}, {}))[0].get(port) == "output":
                    if name == signal:
                        signal = ".".join(parts[:-1] + [instance, port + (bit or "")])
                    return unit_of_name(".".join(parts[:-1] + [instance, ""])), signal
        return unit_of_name(name), signal
    return None, signal


def cell_class(name, master, kind):
    if kind == "BLOCK":
        return "macro"
    if kind in ("CORE_SPACER", "CORE_WELLTAP") or master.startswith("TAPCELL"):
        return "physical"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if master.startswith(("SDFH", "DFF", "DHL", "DLL", "ASYNC")):
        return "register"
    if master.startswith("ICG"):
        return "clock_gate"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("input", "output", "scan_in_buffer", "scan_out_buffer")):
        return "port_buffer"
    if master.startswith(("BUF", "INV")):
        return "buffer"
    return "logic"


def main():
    tables = os.environ.get("TABLES_DIR", "build/baseline")
    root = os.environ.get("REPO", ".")
    cells = read_table(os.path.join(tables, "cells.tsv"), ["instance", "master", "type", "area_um2"])
    pins = read_table(os.path.join(tables, "pins.tsv"), ["instance", "pin", "direction", "net", "signal"])
    modules = read_rtl(root)
    print(f"units: {len(cells)} instances, {len(pins)} pins, {len(modules)} RTL modules")

    # class cells by master and repair name
    master = {row[0]: row[1] for row in cells}
    klass = {row[0]: cell_class(row[0], row[1], row[2]) for row in cells}
    driver = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    for instance, pin, direction, net, _ in pins:
        if direction == "OUTPUT":
            driver[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))
            inputs[instance].append((pin, net))
    outputs = defaultdict(list)
    for net, (instance, pin) in driver.items():
        outputs[instance].append(net)

    # collect the clock network from the clock ports
    clock_cells = set()
    gate_above = {}
    nets = [(net, None) for net in driver if driver[net][0] == "PORT" and driver[net][1] in ("clk_core", "clk_reg")]
    while nets:
        net, gate = nets.pop()
        for instance, pin in loads[net]:
            if klass.get(instance) == "register":
                gate_above[instance] = gate
            through = klass.get(instance) in ("buffer", "port_buffer", "logic") or (klass.get(instance) == "clock_gate" and pin == "CLK")
            if through and instance not in clock_cells:
                clock_cells.add(instance)
                below = instance if klass[instance] == "clock_gate" else gate
                nets.extend((out, below) for out in outputs[instance])
    for instance in clock_cells:
        if klass[instance] != "clock_gate":
            klass[instance] = "clock_tree"

    # name the units of registers, gates and macros
    unit = {}
    rule = {}
    signal = {}
    for instance, kind in klass.items():
        if kind in ("register", "clock_gate", "macro"):
            if kind == "register":
                found, signal[instance] = owner(modules, re.sub(r"_reg$", "", instance))
            else:
                found = unit_of_name(instance)
            unit[instance] = found or "unattributed"
            rule[instance] = "name" if found else "none"
            # A flop behind a unit's clock gate is that unit's, whatever wire lent it its name
            # (commit_total is the change monitor's running total, passed through the slots).
            gate = unit_of_name(gate_above.get(instance) or "")
            if gate and found not in (gate, gate + "_lanes"):
                unit[instance], rule[instance] = gate, "clock gate"
        elif kind in ("clock_tree", "hold", "port_buffer", "physical"):
            unit[instance] = kind
            rule[instance] = "class"

    names = sorted({value for value in unit.values() if value not in ("clock_tree", "hold", "port_buffer", "physical", "unattributed")})
    bit = {name: 1 << index for index, name in enumerate(names)}
    sinks = ("register", "clock_gate", "macro")
    comb = [instance for instance, kind in klass.items() if kind in ("logic", "buffer", "tie", "hold", "port_buffer")]
    comb_set = set(comb)

    # collect each cell's fan-out units
    fanout = {}
    for start in comb:
        if start in fanout:
            continue
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if done:
                mask = 0
                for net in outputs[instance]:
                    for sink, pin in loads[net]:
                        if sink in comb_set:
                            mask |= fanout.get(sink, 0)
                        elif klass.get(sink) in sinks and pin not in SCAN_PINS and unit.get(sink) in bit:
                            mask |= bit[unit[sink]]
                fanout[instance] = mask
                continue
            if instance in fanout:
                continue
            fanout[instance] = 0
            stack.append((instance, True))
            for net in outputs[instance]:
                for sink, pin in loads[net]:
                    if sink in comb_set and sink not in fanout:
                        stack.append((sink, False))

    # collect each cell's fan-in units
    fanin = {}
    for start in comb:
        if start in fanin:
            continue
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if done:
                mask = 0
                for pin, net in inputs[instance]:
                    source = driver.get(net, ("PORT", ""))[0]
                    if source in comb_set:
                        mask |= fanin.get(source, 0)
                    elif klass.get(source) in sinks and unit.get(source) in bit:
                        mask |= bit[unit[source]]
                fanin[instance] = mask
                continue
            if instance in fanin:
                continue
            fanin[instance] = 0
            stack.append((instance, True))
            for pin, net in inputs[instance]:
                source = driver.get(net, ("PORT", ""))[0]
                if source in comb_set and source not in fanin:
                    stack.append((source, False))

    # pick one unit per logic cell
    single = {value: name for name, value in bit.items()}
    for instance in comb:
        if instance in unit:
            continue
        if fanout[instance] in single:
            unit[instance], rule[instance] = single[fanout[instance]], "fanout"
        elif fanin[instance] in single:
            unit[instance], rule[instance] = single[fanin[instance]], "fanin"
        else:
            named = [owner(modules, net)[0] for net in outputs[instance]]
            named = [name for name in named if name]
            if named:
                unit[instance], rule[instance] = named[0], "net"
            else:
                unit[instance], rule[instance] = "unattributed", "none"

    path = os.path.join(tables, "units.tsv")
    with open(path, "w") as table:
        table.write("instance\tmaster\tclass\tunit\trule\tfanout_units\tsignal\n")
        for instance in master:
            if klass[instance] == "physical":
                continue
            spread = bin(fanout.get(instance, 0)).count("1")
            table.write(f"{instance}\t{master[instance]}\t{klass[instance]}\t{unit[instance]}\t{rule[instance]}\t{spread}\t{signal.get(instance, '')}\n")

    counts = defaultdict(int)
    for instance in master:
        if klass[instance] != "physical":
            counts[rule[instance]] += 1
    print("units: attributed by " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    print(f"units: table in {path}")


main()
