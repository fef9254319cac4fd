# Power breakdown of the sign-off run
import json
import os
import re
import sys
import tomllib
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
    "report_buffer": "report buffer inputs",
    "sequencer": "sequencer",
    "change_monitor": "change monitor",
    "regs": "register file and station table",
    "regport": "register port",
    "resets": "reset synchronizers and reset tree",
    "clock_tree": "clock tree and clock gates",
    "hold": "hold buffers",
    "port_buffer": "port buffers",
    "unattributed": "not attributed",
}
CLASSES = ["clock_tree", "clock_gate", "register", "hold", "port_buffer", "buffer", "logic", "tie"]


def fail(message):
    print(f"POWER FAIL {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    print("\n".join(lines + [rule, ""]))


def clock_pin_energy(path):
    """Energy of each clock pin's rising and falling transitions, in pJ."""
    text = "\n".join(read_lines(path))
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?V)', text)
    if not load or not volts:
        fail(f"{path} states no capacitive_load_unit or voltage_unit")
    if load[2].lower() not in ("pf", "ff"):
        fail(f"{path}: capacitive_load_unit in {load[2]}, which this script does not read")
    scale = number(load[1], path) * {"pf": 1.0, "ff": 1e-3}[load[2].lower()]
    scale *= (number(volts[1], path) * (1e-3 if volts[2] == "mV" else 1.0)) ** 2
    pins = {}
    for name, body in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
        if not re.search(r"clock\s*:\s*true", body):
            continue
        edges = {}
        for edge in ("rise_power", "fall_power"):
            values = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", body)
            if not values:
                fail(f"{path}: clock pin {name} has no {edge}")
            numbers = [number(value, path) * scale for value in values[1].split(",")]
            if max(numbers) != min(numbers):
                fail(f"{path}: clock pin {name} {edge} depends on the slew, which this script does not weigh")
            edges[edge] = numbers[0]
        pins[name] = edges
    if not pins:
        fail(f"{path} has no clock pin")
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)", text, re.M)
    if not cell:
        fail(f"{path} has no cell")
    return cell[1], pins


def main():
    signoff = os.environ.get("SIGNOFF_DIR", "build/signoff/bfm")
    tables = os.environ.get("TABLES_DIR", "build/baseline")
    counts_path = os.environ.get("ACCESS_COUNTS", "build/access/counts.txt")
    limits_path = os.environ.get("LIMITS", "signoff/bfm.limits.toml")
    period_ns = float(os.environ.get("PERIOD_NS", "0.941"))

    # read the sign-off's figures, power and groups
    report_path = os.path.join(signoff, "report.json")
    read_lines(report_path)
    try:
        figures = json.load(open(report_path))["figures"]
        total_mw = figures["power_mw"]
    except (ValueError, KeyError) as error:
        fail(f"{report_path} holds no power figure ({error})")
    rows = read_lines(os.path.join(signoff, "power", "instances.tsv"))
    if rows[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv does not start with its usual columns")
    power = {}
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv: short row {line!r}")
        power[fields[0]] = (fields[1], *[number(value, "instances.tsv") for value in fields[2:]])
    groups = {}
    for line in read_lines(os.path.join(signoff, "power", "clocks.log")):
        match = re.match(r"^GROUP (\w+) (\S+)$", line)
        if match:
            groups[match[2]] = match[1]
    if not groups:
        fail("clocks.log has no GROUP lines")
    try:
        macro_mw = tomllib.load(open(limits_path, "rb"))["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{limits_path} gives no power.macro_mw ({error})")
    print(f"power: {len(power)} instances, sign-off total {total_mw:.2f} mW")

    # read cell classes and units
    unit_lines = read_lines(os.path.join(tables, "units.tsv"))
    if unit_lines[0].split("\t")[:5] != ["instance", "master", "class", "unit", "rule"]:
        fail("units.tsv does not start with its usual columns")
    klass, unit, rule = {}, {}, {}
    for line in unit_lines[1:]:
        fields = line.split("\t")
        klass[fields[0]], unit[fields[0]], rule[fields[0]] = fields[2], fields[3], fields[4]
    missing = [name for name in power if name not in klass and power[name][4] > 0]
    if missing:
        fail(f"{len(missing)} instances with power are not in units.tsv, first {missing[0]}")

    # tabulate macros with the fixed estimate
    macros = sorted(name for name in power if klass.get(name) == "macro")
    macro_rows = []
    totals = [0.0] * 5
    for name in macros:
        cell, internal, switching, leakage, watts = power[name]
        if cell not in macro_mw:
            fail(f"power.macro_mw gives no figure for {cell}")
        row = [internal * 1e3, switching * 1e3, leakage * 1e3, watts * 1e3, watts * 1e3 + macro_mw[cell]]
        totals = [sum(pair) for pair in zip(totals, row)]
        macro_rows.append([name, cell] + [f"{value:.3f}" for value in row])
    macro_rows.append(["all ten", ""] + [f"{value:.3f}" for value in totals])
    print("Macros (mW): Liberty internal, switching, leakage and total, then with power.macro_mw")
    table(["instance", "cell", "internal", "switching", "leakage", "Liberty", "with estimate"], macro_rows)

    # split standard cells by group and class
    cells = [name for name in power if klass.get(name, "physical") not in ("macro", "physical")]
    cell_mw = sum(power[name][4] for name in cells) * 1e3
    by_group = defaultdict(float)
    for name in cells:
        by_group[groups.get(name, "combinational")] += power[name][4] * 1e3
    print(f"Standard cells {cell_mw:.3f} mW, by the sign-off's groups")
    table(["group", "mW"], [[group, f"{value:.3f}"] for group, value in sorted(by_group.items())])
    class_rows = []
    for name in CLASSES:
        members = [cell for cell in cells if klass[cell] == name]
        parts = [sum(power[cell][index] for cell in members) * 1e3 for index in (1, 2, 3, 4)]
        class_rows.append([name, len(members)] + [f"{value:.3f}" for value in parts])
    print("Standard cells by class (mW): internal, switching, leakage, total")
    table(["class", "cells", "internal", "switching", "leakage", "total"], class_rows)

    # split standard cells by unit
    by_unit = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in cells:
        key = unit[name] if klass[name] != "clock_gate" else "clock_tree"
        slot = 0 if klass[name] == "register" else 2
        by_unit[key][slot] += 1
        by_unit[key][slot + 1] += power[name][4] * 1e3
    unit_rows = []
    for key, label in LABELS.items():
        if key in by_unit:
            registers, register_mw, others, other_mw = by_unit[key]
            unit_rows.append([label, registers, f"{register_mw:.3f}", others, f"{other_mw:.3f}",
                              f"{register_mw + other_mw:.3f}", f"{100 * (register_mw + other_mw) / cell_mw:.1f}"])
    unknown = sorted(set(by_unit) - set(LABELS))
    if unknown:
        fail(f"units without a label: {', '.join(unknown)}")
    print("Standard cells by unit (mW)")
    table(["unit", "registers", "mW", "other cells", "mW", "total", "%"], unit_rows)
    by_rule = defaultdict(lambda: [0, 0.0])
    for name in cells:
        if klass[name] in ("logic", "buffer", "tie"):
            by_rule[rule[name]][0] += 1
            by_rule[rule[name]][1] += power[name][4] * 1e3
    print("Logic cells and buffers by attribution rule")
    table(["rule", "cells", "mW"], [[key, value[0], f"{value[1]:.3f}"] for key, value in sorted(by_rule.items())])

    # price each macro clock pin and its gating
    energy = {}
    for path in sorted(os.listdir(os.path.join(signoff, "power"))):
        if re.match(r"macro\d+\.lib$", path):
            cell, pins = clock_pin_energy(os.path.join(signoff, "power", path))
            energy[cell] = pins
    access = defaultdict(dict)
    cycles = None
    for line in read_lines(counts_path):
        fields = line.split()
        if fields[:2] == ["ACCESS", "cycles"]:
            cycles = int(fields[2])
        elif fields[:2] == ["ACCESS", "sram"]:
            macro = fields[2].removeprefix("bfm_tb.dut.").removesuffix(".u_access") + ".u_macro"
            access[macro] = {"clk": int(fields[3]) + int(fields[4])}
        elif fields[:2] == ["ACCESS", "buffer"]:
            macro = fields[2].removeprefix("bfm_tb.dut.").removesuffix(".u_access") + ".u_macro"
            access[macro] = {"wclk": int(fields[3]), "rclk": int(fields[4])}
    if not cycles or set(access) != set(macros):
        fail(f"{counts_path} lacks the cycle count or a macro")
    if any(power[name][0] not in energy for name in macros):
        fail("a macro has no Liberty among the sign-off's macro views")
    gating_rows = []
    saved = pin_total = 0.0
    for name in macros:
        cell = power[name][0]
        for pin, edges in sorted(energy[cell].items()):
            per_cycle = edges["rise_power"] + edges["fall_power"]
            pin_mw = per_cycle / period_ns
            used = access[name][pin]
            save = pin_mw * (cycles - used) / cycles
            saved += save
            pin_total += pin_mw
            gating_rows.append([name, pin, f"{edges['rise_power']:.3f}", f"{edges['fall_power']:.3f}",
                                f"{pin_mw:.3f}", used, f"{100 * used / cycles:.1f}", f"{save:.3f}"])
    gating_rows.append(["all ten", "", "", "", f"{pin_total:.3f}", "", "", f"{saved:.3f}"])
    print(f"Macro clock pins over {cycles} cycles at {period_ns} ns (energy in pJ, power in mW)")
    table(["instance", "pin", "rise", "fall", "mW", "edges used", "%", "saved if gated"], gating_rows)

    print(f"power: standard cells {cell_mw:.3f} mW, macros {totals[4]:.3f} mW, sum {cell_mw + totals[4]:.3f} mW")
    if abs(cell_mw + totals[4] - total_mw) > 0.01:
        fail(f"the parts add up to {cell_mw + totals[4]:.3f} mW, the sign-off says {total_mw:.3f} mW")
    print("POWER BREAKDOWN DONE")


main()
