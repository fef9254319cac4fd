# Cell and pin tables of a layout database
import os
import sys

import odb


def fail(message):
    print(f"TABLES FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


design = os.environ.get("DESIGN", "build/flow/final.odb")
out = os.environ.get("TABLES_DIR", "build/baseline")
if not os.path.isfile(design) or os.path.getsize(design) == 0:
    fail(f"missing input {design}")
os.makedirs(out, exist_ok=True)

print(f"tables: reading {design}")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, design)
except Exception as error:
    fail(f"cannot read {design}: {error}")
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{design} holds no block")
units = block.getDbUnitsPerMicron()

# write one row per instance and signal pin
cells = 0
pins = 0
with open(os.path.join(out, "cells.tsv"), "w") as cell_table, open(os.path.join(out, "pins.tsv"), "w") as pin_table:
    cell_table.write("instance\tmaster\ttype\tarea_um2\tx_um\ty_um\n")
    pin_table.write("instance\tpin\tdirection\tnet\tsignal\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        name = plain(inst.getName())
        x, y = inst.getLocation()
        area = master.getWidth() * master.getHeight() / units / units
        cell_table.write(f"{name}\t{master.getName()}\t{master.getType()}\t{area:.6f}\t{x / units:.3f}\t{y / units:.3f}\n")
        cells += 1
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pin_table.write(f"{name}\t{term.getMTerm().getName()}\t{term.getIoType()}\t{plain(net.getName())}\t{net.getSigType()}\n")
            pins += 1
    # add the ports as pins of PORT, directed as seen from inside
    for port in block.getBTerms():
        net = port.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        inside = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port.getIoType(), port.getIoType())
        pin_table.write(f"PORT\t{plain(port.getName())}\t{inside}\t{plain(net.getName())}\t{net.getSigType()}\n")
        pins += 1

print(f"tables: {cells} instances and {pins} pins in {out}")
