#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys

import odb
import openroad

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_GRID = 2.16  # rows and M4 tracks coincide every 2.16 um
CORE_MARGIN = 1.08

UTILIZATION = 0.53
ASPECT = 1.6
HALO = 2.0
MIN_ROW = 14.0  # shorter rows beside a macro get no tap cell
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# MACRO ROLES

# Each kind is found by master, its lane or channel by the first number in its path, and a client bank by the
# number after "bank".
ROLES = {
    "elastic": ("fakeregfile_32x46", r"(\d+)"),
    "deskew": ("fakeram7_256x32", r"(\d+)"),
    "client": ("fakeram_256x64", r"(\d+)"),
}
BANK = r"bank\D*(\d)"

# COLUMNS

# The tap cell step drops a row of exactly 14 um once its end caps are counted, so the side columns get 15 um.
LANE_ROWS = MIN_ROW + 1.0
DEMAP_ROWS = 35.0
EAST_ROWS = MIN_ROW + 1.0
BANK_GAP = (2 * HALO, 10.0)  # channel between the client banks, no rows

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="synthesized database")
parser.add_argument("--out", required=True, help="folder for the generated Tcl")
args = parser.parse_args()


def snap(value, grid, offset=0.0):
    return round(round((value - offset) / grid) * grid + offset, 4)


def ceil_to(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def floor_to(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


# AREAS

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech_units = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / tech_units**2


cell_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    name = master.getName()
    stem = name.split("_ASAP7")[0]
    if stem in SCAN_TWINS:
        twin = db.findMaster(name.replace(stem, SCAN_TWINS[stem]))
        if twin is None:
            sys.exit(f"floorplan: no scan twin for {name}")
        master = twin
    cell_area += area_um2(master)

macro_area = sum(area_um2(inst.getMaster()) for inst in macros)
if len(macros) != 16:
    sys.exit(f"floorplan: expected 16 macros, found {len(macros)}")

# OUTLINE

# The outline was fixed at RTL freeze. It is the one that this rule gives for the frozen netlist, which has
# 53% of the core in cells and macros, and a netlist that would want another outline is reported.
FROZEN_WIDTH = 157.68
FROZEN_STRIPE = 63.18
core_area = (cell_area + macro_area) / UTILIZATION
wanted = floor_to(math.sqrt(core_area / ASPECT), SITE_WIDTH)
if abs(wanted - FROZEN_WIDTH) > SITE_WIDTH / 2:
    print(f"floorplan: this netlist wants a core {wanted} um wide, and the frozen outline is {FROZEN_WIDTH} um")
width = FROZEN_WIDTH
stripe = FROZEN_STRIPE
height = round(4 * stripe, 4)

# MACRO ASSIGNMENT

placement = {}
for inst in macros:
    name = inst.getName()
    master = inst.getMaster().getName()
    role = next((role for role, (cell, _) in ROLES.items() if cell == master), None)
    if role is None:
        sys.exit(f"floorplan: {name} is a {master}, which has no place in the floorplan")
    found = re.search(ROLES[role][1], name)
    if not found:
        sys.exit(f"floorplan: no lane or channel number in {name}")
    index = int(found.group(1))
    if role == "client":
        bank = re.search(BANK, name)
        if not bank:
            sys.exit(f"floorplan: no bank number in {name}")
        role = f"client{bank.group(1)}"
    key = (role, index)
    if key in placement:
        sys.exit(f"floorplan: {name} and {placement[key]} both claim {role} {index}")
    placement[key] = name

expected = {(role, index) for role in ("elastic", "deskew", "client0", "client1") for index in range(4)}
if set(placement) != expected:
    sys.exit(f"floorplan: macros not assigned: {sorted(expected - set(placement))}")


def macro_size(role):
    master = db.findMaster(ROLES["client" if role.startswith("client") else role][0])
    return master.getWidth() / tech_units, master.getHeight() / tech_units


# COLUMN WIDTHS

elastic_width = macro_size("elastic")[0]
deskew_width = macro_size("deskew")[0]
client_width = macro_size("client0")[0]
lane_column = LANE_ROWS + HALO
elastic_gap = 2 * HALO
east_column = EAST_ROWS + HALO
demap_least = DEMAP_ROWS + 2 * HALO

x = {}
x["elastic"] = ceil_to(lane_column, SITE_WIDTH)
x["deskew"] = ceil_to(x["elastic"] + elastic_width + elastic_gap, SITE_WIDTH)
x["client1"] = floor_to(width - east_column - client_width, SITE_WIDTH)
earliest = ceil_to(x["deskew"] + deskew_width + demap_least, SITE_WIDTH)
if x["client1"] - client_width - earliest < BANK_GAP[0]:
    sys.exit(f"floorplan: a core {width} um wide leaves no {demap_least} um demap column beside a {BANK_GAP[0]} um bank gap")
x["client0"] = max(earliest, floor_to(x["client1"] - client_width - BANK_GAP[1], SITE_WIDTH))
demap_column = round(x["client0"] - x["deskew"] - deskew_width, 4)
bank_gap = round(x["client1"] - x["client0"] - client_width, 4)

# DIE

die_width = round(width + 2 * CORE_MARGIN, 4)
die_height = round(height + 2 * CORE_MARGIN, 4)

# MACRO PLACEMENT

macro_lines = []
layout_macros = []
for (role, index), name in sorted(placement.items(), key=lambda item: (item[0][1], item[0][0])):
    size_x, size_y = macro_size(role)
    left = round(CORE_MARGIN + x[role], 4)
    centre = CORE_MARGIN + index * stripe + stripe / 2
    bottom = snap(centre - size_y / 2, MACRO_GRID)
    macro_lines.append(f"place_macro -macro_name {{{name}}} -location {{{left} {bottom}}} -orientation R0 -exact")
    layout_macros.append({"name": name, "role": role, "stripe": index, "x": left, "y": bottom,
                          "width": size_x, "height": size_y})

# PINS

pin_lines = []
pin_sides = {}


def place(names, layer, side, positions):
    for name, position in zip(names, positions):
        x_pin, y_pin = {
            "west": (0.0, position),
            "east": (die_width, position),
            "south": (position, 0.0),
            "north": (position, die_height),
        }[side]
        pin_lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x_pin:.3f} {y_pin:.3f}}} -force_to_die_boundary")
        pin_sides[name] = side


def spread(count, centre, pitch):
    start = centre - (count - 1) * pitch / 2
    return [round(start + step * pitch, 3) for step in range(count)]


def bus(name, width_bits):
    return [f"{name}[{bit}]" for bit in range(width_bits)]


PITCH = 1.08
for index in range(4):
    centre = CORE_MARGIN + index * stripe + stripe / 2
    lane = bus(f"lane{index}_data", 16) + [f"lane{index}_clk", f"lane{index}_rst_n"] + bus(f"lane{index}_data", 32)[16:]
    place(lane, "M4", "west", spread(len(lane), centre, PITCH))
    channel = bus(f"chan{index}_data", 32) + [f"chan{index}_valid"] + bus(f"chan{index}_pi_step", 8)
    place(channel, "M4", "east", spread(len(channel), centre, PITCH))

ring_in = bus("ring_in_data", 8) + ["ring_in_frame", "ring_clk", "ring_rst_n"]
place(ring_in, "M5", "north", spread(len(ring_in), die_width / 4, 2.16))
ring_out = bus("ring_out_data", 8) + ["ring_out_frame"]
place(ring_out, "M5", "north", spread(len(ring_out), 3 * die_width / 4, 2.16))

place(["core_clk"], "M5", "south", [round(die_width / 2, 3)])
test_west = ["core_rst_n", "scan_mode", "scan_en"] + bus("scan_in", 13)
place(test_west, "M5", "south", spread(len(test_west), die_width / 4, 2.16))
place(bus("scan_out", 13), "M5", "south", spread(13, 3 * die_width / 4, 2.16))

ports = {bterm.getName() for bterm in block.getBTerms()}
missing = ports - set(pin_sides)
unknown = set(pin_sides) - ports
if missing or unknown:
    sys.exit(f"floorplan: ports without a place {sorted(missing)}, places without a port {sorted(unknown)}")

# OUTPUT

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + width, 4), round(CORE_MARGIN + height, 4))
(out / "floorplan.mk").write_text(
    "# Written by flow/floorplan.py from the synthesized netlist.\n"
    f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
    f"export CORE_AREA = {' '.join(str(value) for value in core)}\n")
(out / "macros.tcl").write_text("# Written by flow/floorplan.py.\n" + "\n".join(macro_lines) + "\n")
(out / "pins.tcl").write_text("# Written by flow/floorplan.py.\n" + "\n".join(pin_lines) + "\n")
layout = {
    "utilization": UTILIZATION, "aspect": ASPECT, "halo": HALO, "min_row": MIN_ROW,
    "cell_area": round(cell_area, 1), "macro_area": round(macro_area, 1),
    "die": [0, 0, die_width, die_height], "core": list(core), "stripe": stripe,
    "columns": {"lane": lane_column, "elastic_gap": elastic_gap, "demap": demap_column,
                "bank_gap": bank_gap, "east": east_column},
    "macros": layout_macros, "pins": pin_sides,
}
(out / "layout.json").write_text(json.dumps(layout, indent=1) + "\n")

print(f"floorplan: cells {cell_area:.0f} um2 with scan flops, macros {macro_area:.0f} um2")
print(f"floorplan: core {width} x {height} um, stripes {stripe} um, die {die_width} x {die_height} um")
print(f"floorplan: columns lane {lane_column}, demap {demap_column}, bank gap {bank_gap}, east {east_column} um")
