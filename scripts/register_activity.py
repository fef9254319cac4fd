# Clock gates and register load activity in the workload
import os
import re
import sys
from collections import defaultdict

LABELS = {
    "store": "store",
    "precoder": "precoder",
    "slots": "slots",
    "engine0": "engine 0",
    "engine0_lanes": "engine 0 rotation lanes",
    "engine1": "engine 1",
    "engine1_lanes": "engine 1 rotation lanes",
    "extractor": "extractor",
    "unpacker": "unpacker",
    "sequencer": "sequencer",
    "change_monitor": "change monitor",
    "regs": "register file and station table",
    "regport": "register port",
    "resets": "reset synchronizers",
}
ROOT = "bfm_tb.dut."


def fail(message):
    print(f"ACTIVITY FAIL {message}")
    sys.exit(1)


def read_rows(path, columns):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path} does not start with the columns {' '.join(columns)}")
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if any(len(row) < len(columns) for row in rows):
        fail(f"{path} has short rows")
    return rows


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    print("\n".join(lines + [rule, ""]))


def group_of(signal):
    """RTL register and bit of a flop's signal: u_store.stage1_tag[3] is (u_store.stage1_tag, 3)."""
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", signal)
    return match[1], int(match[2]) if match[2] is not None else None


def read_vcd(path, wanted, clocks):
    """Edges of each clock, and for each register the edges at which any of its flops changed."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    scope = []
    codes = defaultdict(list)
    widths = {}
    clock_codes = {}
    found = set()
    recoded = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                high, low = width - 1, 0
                if len(words) > 6 and re.match(r"^\[\d+(:\d+)?\]$", words[5]):
                    bounds = [int(value) for value in words[5][1:-1].split(":")]
                    high, low = bounds[0], bounds[-1]
                full = ".".join(scope + [name])
                if full in clocks:
                    clock_codes[code] = clocks[full]
                for register, bits in wanted.get(full, {}).items():
                    indices = [low if bit is None else bit for bit in bits]
                    # Synthesis re-encodes state machines, so their flops need not match the RTL bits.
                    # Such a register is taken as a whole, which changes at the same edges.
                    if not all(low <= index <= high for index in indices):
                        recoded.add(register)
                        indices = range(low, high + 1)
                    codes[code].append((register, [high - index for index in indices]))
                    widths[code] = width
                    found.add(full)
            elif words[0] == "$enddefinitions":
                break
        else:
            fail(f"{path} has no end of definitions")
        if set(clock_codes.values()) != set(clocks.values()):
            fail(f"{path} lacks a clock of {', '.join(clocks)}")

        # count a register once per time step with a change
        value = {}
        edges = defaultdict(int)
        changed = defaultdict(int)
        stamp = {}
        time = 0
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "bB":
                words = line[1:].split()
                if len(words) != 2:
                    fail(f"{path}: cannot read the value change {line.strip()!r}")
                bits, code = words
            elif line[0] in "01xzXZ":
                bits, code = line[0], line[1:].strip()
            else:
                continue
            if code in clock_codes:
                if bits == "1" and value.get(code) == "0":
                    edges[clock_codes[code]] += 1
                value[code] = bits
                continue
            if code not in codes:
                continue
            bits = bits.rjust(widths[code], "0")
            old = value.get(code)
            value[code] = bits
            if old is None or time == 0:
                continue
            for register, positions in codes[code]:
                if stamp.get(register) != time and any(old[position] != bits[position] for position in positions):
                    stamp[register] = time
                    changed[register] += 1
    return edges, changed, found, recoded


def main():
    tables = os.environ.get("TABLES_DIR", "build/baseline")
    signoff = os.environ.get("SIGNOFF_DIR", "build/signoff/bfm")
    counts_path = os.environ.get("ACCESS_COUNTS", "build/access/counts.txt")
    vcd_path = os.environ.get("VCD", "build/access/workload.vcd")

    units = read_rows(os.path.join(tables, "units.tsv"), ["instance", "master", "class", "unit", "rule", "fanout_units", "signal"])
    pins = read_rows(os.path.join(tables, "pins.tsv"), ["instance", "pin", "direction", "net", "signal"])
    klass = {row[0]: row[2] for row in units}
    unit = {row[0]: row[3] for row in units}
    signal = {row[0]: row[6] for row in units if row[6]}
    power = {}
    for row in read_rows(os.path.join(signoff, "power", "instances.tsv"), ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            power[row[0]] = float(row[5]) * 1e3
        except ValueError:
            fail(f"instances.tsv: {row[5]!r} is not a number")

    # trace the clock tree from each port
    driver = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for instance, pin, direction, net, _ in pins:
        if direction == "OUTPUT":
            driver[net] = (instance, pin)
            outputs[instance].append(net)
        else:
            loads[net].append((instance, pin))
    gate_of = {}
    root_of = {}
    below = defaultdict(list)
    for port in ("clk_core", "clk_reg"):
        nets = [(net, port, None) for net, (instance, pin) in driver.items() if instance == "PORT" and pin == port]
        while nets:
            net, root, gate = nets.pop()
            for instance, pin in loads[net]:
                if klass.get(instance) == "clock_gate" and pin == "CLK":
                    root_of[instance] = root
                    nets += [(out, root, instance) for out in outputs[instance]]
                elif klass.get(instance) == "clock_tree":
                    root_of[instance] = root
                    gate_of[instance] = gate
                    below[gate].append(instance)
                    nets += [(out, root, gate) for out in outputs[instance]]
                elif klass.get(instance) in ("register", "macro") and pin in ("CLK", "clk", "wclk", "rclk"):
                    root_of[instance] = root
                    gate_of[instance] = gate
    flops = [instance for instance, kind in klass.items() if kind == "register"]
    loose = [instance for instance in flops if instance not in root_of]
    if loose:
        fail(f"{len(loose)} flops reach no clock port, first {loose[0]}")
    gates = sorted(instance for instance, kind in klass.items() if kind == "clock_gate")
    print(f"activity: {len(flops)} flops, {len(gates)} clock gates, {sum(1 for flop in flops if gate_of[flop])} flops behind a gate")

    # read each gate's open edges and ENA duty
    if not os.path.isfile(counts_path):
        fail(f"missing input {counts_path}")
    opened = {}
    cycles = None
    for line in open(counts_path):
        fields = line.split()
        if fields[:2] == ["ACCESS", "gate"]:
            name = fields[2].removeprefix(ROOT).removesuffix(".u_access") + ".u_icg"
            opened[name] = (int(fields[3]), int(fields[3]) + int(fields[4]))
        elif fields[:2] == ["ACCESS", "cycles"]:
            cycles = int(fields[2])
    if set(opened) != set(gates) or not cycles:
        fail(f"{counts_path} does not hold every clock gate and the cycle count")
    duty = {}
    activity_path = os.path.join(signoff, "activity", "activity.tcl")
    if not os.path.isfile(activity_path):
        fail(f"missing input {activity_path}")
    with open(activity_path) as handle:
        for line in handle:
            match = re.match(r'^set "::so::activity\((.*)\.ENA\)" \{(\S+) (\S+)\}', line)
            if match:
                duty[match[1].replace("\\", "")] = float(match[3])
    gate_rows = []
    for gate in gates:
        members = [flop for flop in flops if gate_of[flop] == gate]
        buffers = below[gate]
        kinds = defaultdict(int)
        for flop in members:
            kinds[unit[flop]] += 1
        spread = ", ".join(f"{LABELS.get(name, name)} {count}" for name, count in sorted(kinds.items()))
        count, total = opened[gate]
        gate_rows.append([gate.removesuffix(".u_clock_gate.u_icg"), len(members), spread, len(buffers),
                          f"{sum(power[flop] for flop in members):.3f}", f"{sum(power[buffer] for buffer in buffers):.3f}",
                          count, f"{100 * count / total:.1f}", f"{100 * duty.get(gate, float('nan')):.1f}"])
    print(f"Clock gates: flops and clock buffers behind each, their sign-off power (mW), and edges open over {cycles} core cycles")
    table(["gate", "flops", "units", "buffers", "flops mW", "buffers mW", "open", "%", "ENA high % (gate level)"], gate_rows)

    # share each clock buffer's power over its sinks
    children = {instance: [sink for net in outputs[instance] for sink, _ in loads[net]]
                for instance, kind in klass.items() if kind in ("clock_tree", "clock_gate")}
    leaves = {}
    for start in [instance for instance, kind in klass.items() if kind in ("clock_tree", "clock_gate")]:
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if not done:
                if instance not in leaves:
                    stack.append((instance, True))
                    stack += [(child, False) for child in children[instance] if klass.get(child) in ("clock_tree", "clock_gate")]
                continue
            leaves[instance] = [leaf for child in children[instance]
                                for leaf in (leaves.get(child, []) if klass.get(child) in ("clock_tree", "clock_gate") else [child])
                                if klass.get(leaf) in ("register", "macro")]
    tree_share = defaultdict(float)
    for instance, kind in klass.items():
        if kind == "clock_tree" and leaves[instance]:
            for leaf in leaves[instance]:
                tree_share[leaf] += power[instance] / len(leaves[instance])
    tree = defaultdict(float)
    for leaf, share in tree_share.items():
        if klass[leaf] == "macro":
            tree["SRAM clock pins"] += share
        elif gate_of[leaf]:
            tree["behind " + gate_of[leaf].removesuffix(".u_clock_gate.u_icg")] += share
        else:
            tree["ungated, " + LABELS[unit[leaf]]] += share
    print("Clock-tree buffer power shared out evenly over the flops and SRAM clock pins below each buffer (mW)")
    table(["sinks", "mW"], [[key, f"{value:.3f}"] for key, value in sorted(tree.items(), key=lambda item: -item[1])]
          + [["all", f"{sum(tree.values()):.3f}"]])

    # measure the load activity of ungated registers
    wanted = defaultdict(lambda: defaultdict(list))
    register_of = {}
    for flop in flops:
        if flop in signal:
            base, bit = group_of(signal[flop])
            register_of[flop] = base
            wanted[ROOT + base][base].append(bit)
    clocks = {ROOT + "u_access.clk_core": "clk_core", ROOT + "u_access.clk_reg": "clk_reg"}
    print(f"activity: reading {vcd_path}")
    edges, changed, found, recoded = read_vcd(vcd_path, wanted, clocks)
    if edges["clk_core"] != cycles:
        fail(f"the trace holds {edges['clk_core']} clk_core edges, the counters {cycles}")
    missing = {flop for flop in flops if ROOT + register_of.get(flop, "?") not in found}
    print(f"activity: {edges['clk_core']} clk_core and {edges['clk_reg']} clk_reg edges; {len(flops) - len(missing)} flops found in the trace, {len(missing)} not; "
          f"re-encoded state registers taken whole: {', '.join(sorted(recoded)) or 'none'}")

    registers = defaultdict(list)
    for flop in flops:
        if flop in register_of and flop not in missing:
            registers[register_of[flop]].append(flop)
    bands = [0.01, 0.10, 0.50]
    unit_rows = []
    rare = []
    for key, label in LABELS.items():
        members = [flop for flop in flops if unit[flop] == key]
        ungated = [flop for flop in members if not gate_of[flop]]
        counts = [0] * (len(bands) + 1)
        band_mw = [0.0] * (len(bands) + 1)
        for register in sorted({register_of[flop] for flop in ungated if flop in register_of and flop not in missing}):
            group = [flop for flop in registers[register] if not gate_of[flop]]
            share = changed.get(register, 0) / edges[root_of[group[0]]]
            place = next((index for index, limit in enumerate(bands) if share < limit), len(bands))
            counts[place] += len(group)
            band_mw[place] += sum(power[flop] for flop in group)
            if share < 0.10:
                rare.append((len(group), register, key, changed.get(register, 0), share, sum(power[flop] for flop in group),
                             sum(tree_share[flop] for flop in group), root_of[group[0]]))
        unit_rows.append([label, len(members), len(members) - len(ungated), len(ungated),
                          f"{sum(power[flop] for flop in ungated):.3f}", f"{sum(tree_share[flop] for flop in ungated):.3f}"]
                         + [f"{count} ({mw:.3f})" for count, mw in zip(counts, band_mw)])
    print("Registers by unit: flops, behind a gate, not behind a gate with their power (mW), and the ungated flops by the")
    print("share of clock edges at which their RTL register takes a new value (flops and their power in mW)")
    table(["unit", "flops", "gated", "ungated", "ungated mW", "their tree mW", "under 1%", "1 to 10%", "10 to 50%", "50% and over"], unit_rows)

    rare.sort(key=lambda item: -item[5])
    rows = [[register, LABELS[key], size, count, f"{100 * share:.2f}", f"{mw:.3f}", f"{tree:.3f}", clock]
            for size, register, key, count, share, mw, tree, clock in rare[:25]]
    print("Ungated registers that take a new value at under 10% of their clock edges, by power (first 25)")
    table(["register", "unit", "flops", "edges changed", "%", "flops mW", "tree mW", "clock"], rows)
    print(f"activity: {len(rare)} such registers, {sum(item[0] for item in rare)} flops, {sum(item[5] for item in rare):.3f} mW "
          f"in the flops and {sum(item[6] for item in rare):.3f} mW of clock-tree share")
    print("REGISTER ACTIVITY DONE")


main()
