#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MACROS = ("fakeregfile_32x46", "fakeram7_256x32", "fakeram_256x64")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty-stat", help="the synthesis area report, for the chip area line")
args = parser.parse_args()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
masters = collections.Counter()
with open(args.netlist) as netlist:
    in_module = False
    for line in netlist:
        if line.startswith("module "):
            in_module = True
            continue
        match = instance.match(line)
        if in_module and match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            masters[match.group(1)] += 1

if not masters:
    sys.exit(f"count_cells: no cells found in {args.netlist}")

total = sum(masters.values())
def count(pattern):
    return sum(number for master, number in masters.items() if re.match(pattern, master))

macros = count("|".join(MACROS))
cells = total - macros
flops = count(r"(DFF|SDF)\w*_ASAP7")
latches = count(r"DHL|DLL\w*_ASAP7")
gates = count(r"ICG\w*_ASAP7")
buffers = count(r"(BUF|INV|HB)\w*_ASAP7")
threshold = {flavor: count(rf"\w+_ASAP7_75t_{suffix}$") for flavor, suffix in (("LVT", "L"), ("RVT", "R"), ("SLVT", "SL"))}

print(f"cells {cells} (macros {macros}, flops {flops}, latches {latches}, clock gates {gates}, buffers and inverters {buffers})")
print("threshold " + ", ".join(f"{flavor} {number} ({100.0 * number / cells:.1f}%)" for flavor, number in threshold.items()))
if args.liberty_stat:
    with open(args.liberty_stat) as report:
        for line in report:
            if "Chip area" in line:
                print(line.strip())
