# Cell area and hold buffers of the final layout
import os
import sys
from collections import defaultdict

CLASSES = [
    ("register", "registers (scan flops)"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock-tree buffers"),
    ("hold", "hold buffers"),
    ("port_buffer", "port buffers"),
    ("buffer", "other buffers and inverters"),
    ("logic", "combinational logic"),
    ("tie", "tie cells"),
]
FLAVOURS = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]


def fail(message):
    print(f"AREA FAIL {message}")
    sys.exit(1)


def read_rows(path, columns):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path} does not start with the columns {' '.join(columns)}")
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or any(len(row) < len(columns) for row in rows):
        fail(f"{path} is empty or has short rows")
    return rows


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    print("\n".join(lines + [rule, ""]))


def flavour(master):
    return next((name for suffix, name in FLAVOURS if master.endswith("_ASAP7_75t" + suffix)), "other")


def ending(kinds):
    if not kinds:
        return "nothing"
    if "other" in kinds:
        return "other pins (scan enable, gate enable, port)"
    if "scan SI" in kinds:
        return "scan SI only" if kinds == {"scan SI"} else "scan SI with functional D or SRAM inputs"
    if kinds == {"SRAM input", "functional D"}:
        return "SRAM inputs and functional D"
    return {"SRAM input": "SRAM inputs only", "functional D": "functional D only"}[next(iter(kinds))]


def main():
    tables = os.environ.get("TABLES_DIR", "build/baseline")
    signoff = os.environ.get("SIGNOFF_DIR", "build/signoff/bfm")
    cells = read_rows(os.path.join(tables, "cells.tsv"), ["instance", "master", "type", "area_um2"])
    units = read_rows(os.path.join(tables, "units.tsv"), ["instance", "master", "class", "unit", "rule"])
    pins = read_rows(os.path.join(tables, "pins.tsv"), ["instance", "pin", "direction", "net", "signal"])
    power = {}
    for row in read_rows(os.path.join(signoff, "power", "instances.tsv"), ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            power[row[0]] = float(row[5]) * 1e3
        except ValueError:
            fail(f"instances.tsv: {row[5]!r} is not a number")
    klass = {row[0]: row[2] for row in units}
    try:
        area = {row[0]: float(row[3]) for row in cells}
    except ValueError:
        fail("cells.tsv has an area that is not a number")
    master = {row[0]: row[1] for row in cells}
    master_type = {row[0]: row[2] for row in cells}

    # sum area by class, standard cells only
    standard = [name for name in klass if klass[name] not in ("macro", "physical")]
    total = sum(area[name] for name in standard)
    rows = []
    for key, label in CLASSES:
        members = [name for name in standard if klass[name] == key]
        rows.append([label, len(members), f"{sum(area[name] for name in members):.1f}",
                     f"{100 * sum(area[name] for name in members) / total:.1f}"])
    rows.append(["all standard cells", len(standard), f"{total:.1f}", "100.0"])
    physical = [name for name in area if master_type[name] in ("CORE_SPACER", "CORE_WELLTAP")]
    macros = [name for name in klass if klass[name] == "macro"]
    print("Cell area by class (um2); tap and fill cells left out")
    table(["class", "cells", "um2", "%"], rows)
    print(f"area: {len(macros)} macros {sum(area[name] for name in macros):.1f} um2; "
          f"{len(physical)} tap and fill cells {sum(area[name] for name in physical):.1f} um2 not counted")

    # sum area by threshold-voltage flavour
    rows = []
    for _, name in FLAVOURS + [(None, "other")]:
        members = [cell for cell in standard if flavour(master[cell]) == name]
        if members:
            rows.append([name, len(members), f"{100 * len(members) / len(standard):.1f}",
                         f"{sum(area[cell] for cell in members):.1f}", f"{100 * sum(area[cell] for cell in members) / total:.1f}"])
    print("Standard cells by threshold-voltage flavour")
    table(["flavour", "cells", "% of cells", "um2", "% of area"], rows)
    rows = []
    for key, label in CLASSES:
        counts = defaultdict(float)
        for cell in standard:
            if klass[cell] == key:
                counts[flavour(master[cell])] += area[cell]
        rows.append([label] + [f"{counts.get(name, 0.0):.1f}" for _, name in FLAVOURS])
    print("Area by class and flavour (um2)")
    table(["class"] + [name for _, name in FLAVOURS], rows)

    # follow each hold chain to its end pins
    driver = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for instance, pin, direction, net, _ in pins:
        if direction == "OUTPUT":
            driver[net] = instance
            outputs[instance].append(net)
        else:
            loads[net].append((instance, pin))
    holds = [name for name in standard if klass[name] == "hold"]
    if any(not master[name].startswith(("BUF", "HB")) for name in holds):
        fail("a cell named as a hold buffer is not a buffer or delay cell")

    def ends(head, members):
        """Pins where a chain of hold buffers ends, followed on through logic to the registers it feeds."""
        found = set()
        stack = [(head, False)]
        seen = {head}
        while stack:
            name, through = stack.pop()
            for net in outputs[name]:
                for sink, pin in loads[net]:
                    role = klass.get(sink)
                    if role == "hold" and not through:
                        members.add(sink)
                    if role in ("hold", "logic", "buffer", "port_buffer", "tie"):
                        if sink not in seen:
                            seen.add(sink)
                            stack.append((sink, through or role != "hold"))
                        continue
                    if role == "register" and pin in ("SI", "D"):
                        label = {"SI": "scan SI", "D": "functional D"}[pin]
                    elif role == "macro":
                        label = "SRAM input"
                    else:
                        label = "other"
                    found.add((label, through))
        return found

    inputs = defaultdict(list)
    for instance, pin, direction, net, _ in pins:
        if direction != "OUTPUT":
            inputs[instance].append(net)
    heads = [name for name in holds if all(klass.get(driver.get(net, "")) != "hold" for net in inputs[name])]
    chain_of = {}
    groups = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    lengths = defaultdict(int)
    for head in heads:
        members = {head}
        where = ends(head, members)
        label = ending({name for name, _ in where})
        groups[label][0] += 1
        groups[label][1] += any(through for _, through in where)
        groups[label][2] += len(members)
        groups[label][3] += sum(area[name] for name in members)
        groups[label][4] += sum(power.get(name, 0.0) for name in members)
        lengths[len(members)] += 1
        for name in members:
            chain_of[name] = head
    if len(chain_of) != len(holds):
        fail(f"{len(holds) - len(chain_of)} hold buffers are on no chain from a non-hold driver")
    rows = [[label, value[0], value[1], value[2], f"{value[3]:.1f}", f"{value[4] * 1e3:.1f}"] for label, value in sorted(groups.items(), key=lambda item: -item[1][2])]
    rows.append(["all", len(heads), sum(value[1] for value in groups.values()), len(holds),
                 f"{sum(area[name] for name in holds):.1f}", f"{sum(power.get(name, 0.0) for name in holds) * 1e3:.1f}"])
    print("Hold buffers by the register and SRAM pins their chain ends on, directly or through logic (area um2, sign-off power uW)")
    table(["ends on", "chains", "through logic", "buffers", "um2", "uW"], rows)
    print("area: hold chains by length " + ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items())))
    print("AREA BREAKDOWN DONE")


main()
