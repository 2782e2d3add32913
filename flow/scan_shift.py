#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

CHAINS = 13
FLAVORS = ("L", "SL")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="stitched database")
parser.add_argument("--chains", required=True, help="chain order written by the stitching step")
parser.add_argument("--work", required=True, help="folder for the netlist and the simulation")
parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
bench = pathlib.Path(__file__).with_name("scan_shift_tb.sv").resolve()


def run(command, log):
    with open(work / log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        print((work / log).read_text()[-3000:])
        sys.exit(f"scan shift: {command[0]} failed, see {work / log}")
    return (work / log).read_text()


# NETLIST

netlist = pathlib.Path(args.netlist).resolve() if args.netlist else work / "netlist.v"
if not args.netlist:
    (work / "netlist.tcl").write_text(f"read_db {pathlib.Path(args.odb).resolve()}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_splash", "-exit", "netlist.tcl"], "netlist.log")

# CELL MODELS

# The kit models only the regular threshold flavor, and the other two share its logic. Flop outputs get 10 ps so that
# a flop behind clock buffers can't take the new value of its neighbour at the same edge.
sources = sorted(pathlib.Path(args.cells).glob("asap7sc7p5t_*_RVT_TT_*.v")) + [pathlib.Path(args.cells) / "empty.v"]
if len(sources) < 6:
    sys.exit(f"scan shift: cell models missing in {args.cells}")
regular = "\n".join(source.read_text() for source in sources)
regular = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", regular)
library = [regular] + [regular.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") for flavor in FLAVORS]
(work / "cells.v").write_text("\n".join(library))

# CHAINS

lengths = [0] * CHAINS
for line in pathlib.Path(args.chains).read_text().splitlines():
    chain = int(line.split()[0])
    if not 0 <= chain < CHAINS:
        sys.exit(f"scan shift: chain {chain} in {args.chains}")
    lengths[chain] += 1
if 0 in lengths:
    sys.exit(f"scan shift: chains without flops in {args.chains}: {lengths}")
(work / "scan_lengths.svh").write_text(
    "function automatic int chain_length(int chain);\n  case (chain)\n"
    + "".join(f"    {chain}: return {length};\n" for chain, length in enumerate(lengths))
    + "    default: return 0;\n  endcase\nendfunction\n")

# SIMULATION

models = [str(pathlib.Path(model).resolve()) for model in args.models]
run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-I", str(work), "-s", "scan_shift_tb",
     str(bench), str(netlist), "cells.v", *models], "compile.log")
log = run(["vvp", "-n", "scan_shift.vvp"], "simulation.log")
print("\n".join(line for line in log.splitlines() if line.startswith(("chain", "SCAN"))))
if "SCAN SHIFT PASS" not in log:
    sys.exit(1)
