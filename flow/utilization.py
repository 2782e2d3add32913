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

# DENSITY BY COLUMN

# Reported and not judged. Each column runs between macro edges: the lane column west of the elastic buffer register
# files, the macro column up to the east edge of the deskew SRAMs, the demap column up to the client banks, the bank
# column over both banks and their gap, and the east column. A cell counts where its centre lies, and the macros'
# area leaves a column's free area.
edges = {"elastic": [], "deskew": [], "client": []}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        name = inst.getName()
        role = "elastic" if "u_ebuf" in name else "deskew" if "u_deskew" in name else "client"
        box = inst.getBBox()
        edges[role].append((box.xMin(), box.xMax()))
if all(edges.values()):
    bounds = [("lane", core.xMin(), min(x0 for x0, _ in edges["elastic"])),
              ("macro", min(x0 for x0, _ in edges["elastic"]), max(x1 for _, x1 in edges["deskew"])),
              ("demap", max(x1 for _, x1 in edges["deskew"]), min(x0 for x0, _ in edges["client"])),
              ("banks", min(x0 for x0, _ in edges["client"]), max(x1 for _, x1 in edges["client"])),
              ("east", max(x1 for _, x1 in edges["client"]), core.xMax())]
    used = {name: 0.0 for name, _, _ in bounds}
    blocked = {name: 0.0 for name, _, _ in bounds}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        for name, x0, x1 in bounds:
            if master.isBlock():
                overlap = max(0, min(box.xMax(), x1) - max(box.xMin(), x0))
                blocked[name] += overlap * (box.yMax() - box.yMin()) / units**2
            elif master.getType() != FILL and x0 <= (box.xMin() + box.xMax()) // 2 < x1:
                used[name] += area(master)
    print(f"{'column':12} {'x_um':>17} {'cells_um2':>10} {'free_um2':>10} {'density':>8}")
    for name, x0, x1 in bounds:
        free = (x1 - x0) * core.dy() / units**2 - blocked[name]
        span = f"{x0 / units:.2f}-{x1 / units:.2f}"
        print(f"{name:12} {span:>17} {used[name]:10.1f} {free:10.1f} {100 * used[name] / free:7.1f}%")
else:
    fail(f"can't find the three kinds of macro that bound the columns: {sorted(k for k, v in edges.items() if v)}")

if args.start and abs(utilization - START_UTILIZATION) > BAND:
    fail(f"starting utilization {utilization:.1f}% is not within {BAND} of {START_UTILIZATION}%")
if failures:
    print(f"UTILIZATION FAIL: {len(failures)} problems")
    sys.exit(1)
print("UTILIZATION PASS")
