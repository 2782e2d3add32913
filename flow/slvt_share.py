#!/usr/bin/env python3
import argparse
import pathlib
import sys

import odb

# TARGETS

MAX_SLVT = 25.0  # percent of logic cells
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}  # name suffix after _ASAP7_75t_

# Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) and the macros are left out of the count.
# Tie cells have a function and count as logic.
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="placed or later database")
args = parser.parse_args()

if not pathlib.Path(args.odb).is_file():
    sys.exit(f"slvt_share: no database {args.odb}")
database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    sys.exit(f"slvt_share: can't read {args.odb}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# COUNT

counts = {flavor: 0 for flavor in FLAVORS.values()}
areas = {flavor: 0.0 for flavor in FLAVORS.values()}
left_out = {}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock() or kind.startswith(PHYSICAL):
        left_out[kind] = left_out.get(kind, 0) + 1
        continue
    name = master.getName()
    stem, _, suffix = name.rpartition("_ASAP7_75t_")
    if not stem or suffix not in FLAVORS:
        unknown.append(inst.getName())
        continue
    counts[FLAVORS[suffix]] += 1
    areas[FLAVORS[suffix]] += master.getWidth() * master.getHeight() / units**2

total = sum(counts.values())
total_area = sum(areas.values())
if unknown:
    print(f"FAIL: {len(unknown)} cells of no known threshold flavor, such as {unknown[:3]}")
if total == 0:
    sys.exit(f"SLVT SHARE FAIL: {args.odb} holds no logic cells")

# REPORT

print(f"{'flavor':8} {'cells':>8} {'share':>8} {'area_um2':>10} {'area_share':>10}")
for flavor in ("SLVT", "LVT", "RVT"):
    print(f"{flavor:8} {counts[flavor]:8d} {100 * counts[flavor] / total:7.1f}% {areas[flavor]:10.1f} "
          f"{100 * areas[flavor] / total_area:9.1f}%")
print(f"{'logic':8} {total:8d} {100.0:7.1f}% {total_area:10.1f} {100.0:9.1f}%")
print("left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))

slvt = 100 * counts["SLVT"] / total
if unknown or slvt > MAX_SLVT:
    print(f"SLVT SHARE FAIL: {slvt:.1f}% of {total} logic cells, limit {MAX_SLVT}%")
    sys.exit(1)
print(f"SLVT SHARE PASS: {slvt:.1f}% of {total} logic cells, limit {MAX_SLVT}%")
