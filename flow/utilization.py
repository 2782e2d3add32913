#!/usr/bin/env python3
import argparse
import pathlib
import sys

import odb

# TARGETS

# The outline is sized for 53% at the start of placement. Tree and repair buffers add to that later, and a later
# database is only reported.
START_UTILIZATION = 53.0  # percent of the core, cells, taps and macros
BAND = 1.0  # percent
OUTLINE = {"die": (159.84, 254.88), "core": (157.68, 252.72)}  # um, the outline frozen with the RTL
TOLERANCE = 0.001  # um

# Fill and decap cells (LEF class CORE SPACER) are left out. Tap cells, tie cells and every other placed standard
# cell count, and so do the macros at their full size, halos excluded.
FILL = "CORE_SPACER"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="floorplanned or later database")
parser.add_argument("--start", action="store_true", help="judge the figure as the starting utilization")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


if not pathlib.Path(args.odb).is_file():
    sys.exit(f"utilization: no database {args.odb}")
database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    sys.exit(f"utilization: can't read {args.odb}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / units**2


# OUTLINE

sizes = {"die": block.getDieArea(), "core": block.getCoreArea()}
for name, box in sizes.items():
    width, height = box.dx() / units, box.dy() / units
    want_width, want_height = OUTLINE[name]
    print(f"{name:5} {width:9.3f} x {height:9.3f} um, aspect {height / width:.3f}")
    if abs(width - want_width) > TOLERANCE or abs(height - want_height) > TOLERANCE:
        fail(f"{name} is {width:.3f} x {height:.3f} um, not {want_width} x {want_height} um")
core = sizes["core"]
core_area = core.dx() * core.dy() / units**2
if core_area <= 0:
    sys.exit(f"UTILIZATION FAIL: {args.odb} has no core area")

# AREAS

cells = {"logic": [0, 0.0], "buffers": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill": [0, 0.0]}
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock():
        group = "macros"
    elif kind == FILL:
        group = "fill"
    elif kind == "CORE_WELLTAP":
        group = "taps"
    elif master.getName().startswith(("BUF", "HB")):
        group = "buffers"
    else:
        group = "logic"
    cells[group][0] += 1
    cells[group][1] += area(master)
    if group != "fill" and not inst.isPlaced():
        unplaced.append(inst.getName())
if unplaced:
    fail(f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")
if cells["macros"][0] == 0:
    fail("the database holds no macros")

# REPORT

print(f"{'group':12} {'count':>8} {'area_um2':>10} {'of_core':>8}")
for group in ("logic", "buffers", "taps", "macros"):
    count, used = cells[group]
    print(f"{group:12} {count:8d} {used:10.1f} {100 * used / core_area:7.1f}%")
standard = sum(cells[group][1] for group in ("logic", "buffers", "taps"))
total = standard + cells["macros"][1]
utilization = 100 * total / core_area
print(f"{'cells':12} {'':8} {standard:10.1f} {100 * standard / core_area:7.1f}%")
print(f"{'utilization':12} {'':8} {total:10.1f} {utilization:7.1f}% of {core_area:.1f} um2")
print(f"{'fill':12} {cells['fill'][0]:8d} {cells['fill'][1]:10.1f}  not counted")

if args.start and abs(utilization - START_UTILIZATION) > BAND:
    fail(f"starting utilization {utilization:.1f}% is not within {BAND} of {START_UTILIZATION}%")
if failures:
    print(f"UTILIZATION FAIL: {len(failures)} problems")
    sys.exit(1)
print("UTILIZATION PASS")
