#!/usr/bin/env python3
import argparse
import json
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--json", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()


def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("TAPCELL"):
        return "tap"
    if re.match(r"(SDF|DFF)", name):
        return "flop"
    if re.match(r"(BUF|INV|HB)", name):
        return "buffer"
    return "logic"


shapes = {"die": [box(block.getDieArea())], "core": [box(block.getCoreArea())]}
for inst in block.getInsts():
    if inst.isPlaced():
        shapes.setdefault(kind(inst.getMaster()), []).append(box(inst.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        shapes.setdefault("pin", []).append(box(pin.getBBox()))

with open(args.json, "w") as out:
    json.dump({"units": block.getDbUnitsPerMicron(), "shapes": shapes}, out)
