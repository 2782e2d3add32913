#!/usr/bin/env python3
import argparse
import re
import sys

import odb

# TARGETS

UTILIZATION = (52.0, 55.0)  # percent of the core at the floorplan, cells, taps and macros
ASPECT = (1.58, 1.62)
HALO = 2.0
MIN_ROW = 14.0
TOP_SIGNAL_LAYER = "M7"
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_PIN_LAYER = "M9"
CHAINS = 13
MACRO_ORDER = ("fakeregfile_32x46", "fakeram7_256x32", "fakeram_256x64")

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="database after the power grid")
parser.add_argument("--placed", required=True, help="database after global or detailed placement")
parser.add_argument("--config", required=True, help="the flow's settings")
parser.add_argument("--legal", action="store_true", help="the cells are legalized, so none may enter a halo")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: can't read {path}")
    return database, database.getChip().getBlock()


def um(value):
    return value / units


# SETTINGS

settings = {}
with open(args.config) as config:
    for line in config:
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
    fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")

# UTILIZATION AND OUTLINE

database, block = load(args.floorplan)
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = um(core.dx()) * um(core.dy())
used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in block.getInsts())
utilization = 100.0 * used / core_area
print(f"utilization at the floorplan {utilization:.1f}% of {core_area:.0f} um2")
if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
    fail(f"utilization {utilization:.1f}% lies outside {UTILIZATION[0]} to {UTILIZATION[1]}%")
aspect = core.dy() / core.dx()
if not ASPECT[0] <= aspect <= ASPECT[1]:
    fail(f"core aspect {aspect:.3f} lies outside {ASPECT[0]} to {ASPECT[1]}")

# PLACED DESIGN

database, block = load(args.placed)
core = block.getCoreArea()
die = block.getDieArea()
stripe = core.dy() / 4


def stripe_of(y):
    return int((y - core.yMin()) // stripe)


# MACROS

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
by_stripe = {index: [] for index in range(4)}
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    orient = inst.getOrient()
    if orient != "R0":
        fail(f"macro {name} is placed {orient}, not R0 with its pins to the west")
    low, high = stripe_of(box.yMin()), stripe_of(box.yMax() - 1)
    if low != high:
        fail(f"macro {name} spans stripes {low} and {high}")
    by_stripe.setdefault(low, []).append(inst)

for index, row in sorted(by_stripe.items()):
    masters = [inst.getMaster().getName() for inst in sorted(row, key=lambda inst: inst.getBBox().xMin())]
    if masters != [MACRO_ORDER[0], MACRO_ORDER[1], MACRO_ORDER[2], MACRO_ORDER[2]]:
        fail(f"stripe {index} holds {masters} from west to east")
    for inst in row:
        number = re.search(r"(?:lane|chan|deskew)\D*?(\d)", inst.getName())
        if number and int(number.group(1)) != index:
            fail(f"macro {inst.getName()} sits in stripe {index}")

# KEEP-OUTS

halo = int(HALO * units)
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
# Rows must stay out of every halo, and once the cells are legal, so must they.
entering = [(row.getName(), name) for row in block.getRows() for name, x_low, y_low, x_high, y_high in keepouts
            if row.getBBox().xMin() < x_high and x_low < row.getBBox().xMax()
            and row.getBBox().yMin() < y_high and y_low < row.getBBox().yMax()]
for row, name in entering[:5]:
    fail(f"row {row} enters the halo of {name}")
if len(entering) > 5:
    fail(f"{len(entering)} rows in all enter a macro halo")
intruders = 0
for inst in block.getInsts() if args.legal else []:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for name, x_low, y_low, x_high, y_high in keepouts:
        if box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y_high and y_low < box.yMax():
            intruders += 1
            if intruders <= 5:
                fail(f"{inst.getName()} lies within {HALO} um of {name}")
if intruders > 5:
    fail(f"{intruders} cells in all lie within a macro halo")

short = [row for row in block.getRows() if um(row.getBBox().dx()) < MIN_ROW]
for row in short[:5]:
    fail(f"row {row.getName()} is {um(row.getBBox().dx()):.2f} um long, under {MIN_ROW} um")

# PINS

def expected_side(name):
    lane = re.match(r"lane(\d)_", name)
    if lane:
        return "west", int(lane.group(1))
    channel = re.match(r"chan(\d)_", name)
    if channel:
        return "east", int(channel.group(1))
    if name.startswith(("ring_in", "ring_clk", "ring_rst")):
        return "north-west", None
    if name.startswith("ring_out"):
        return "north-east", None
    if name.startswith(("core_", "scan_")):
        return "south", None
    return None, None


middle_x = (die.xMin() + die.xMax()) / 2
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {SUPPLY_PIN_LAYER}:
            fail(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
        continue
    pins = bterm.getBPins()
    if not pins:
        fail(f"port {name} has no pin")
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if layer not in ("M4", "M5"):
        fail(f"port {name} is on {layer}, not M4 or M5")
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.yMax() >= die.yMax():
        side = "north-west" if x < middle_x else "north-east"
    elif box.yMin() <= die.yMin():
        side = "south"
    else:
        side = "inside"
    want, index = expected_side(name)
    if want is None:
        fail(f"port {name} belongs to no interface")
    elif side != want:
        fail(f"port {name} is on the {side} side, not {want}")
    elif index is not None and stripe_of(y) != index:
        fail(f"port {name} is in stripe {stripe_of(y)}, not {index}")
    if name == "core_clk" and abs(x - middle_x) > 5 * units:
        fail("core_clk is not at the south centre")

# ROUTING LAYERS

for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
            fail(f"net {net.getName()} is routed on {layer.getName()}")
            break

# SCAN

flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
if plain:
    fail(f"{len(plain)} registers are not scan flops, such as {plain[:3]}")
scan_in = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
scan_out = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())]
if len(scan_in) != CHAINS or len(scan_out) != CHAINS:
    fail(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs, not {CHAINS} chains")
scan_enable = block.findBTerm("scan_en")


def driven_from_port(iterm, port_net, depth=16):
    net = iterm.getNet()
    for _ in range(depth):
        if net is None:
            return False
        if net == port_net:
            return True
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None or not re.match(r"(BUF|HB)", driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


if scan_enable is None or scan_enable.getNet() is None:
    fail("scan_en drives nothing")
else:
    loose = [inst.getName() for inst in flops if inst.findITerm("SE") is not None
             and not driven_from_port(inst.findITerm("SE"), scan_enable.getNet())]
    if loose:
        fail(f"{len(loose)} scan flops take SE from elsewhere than scan_en, such as {loose[:3]}")

# CHAINS

# Each chain is traced from its scan input through SI pins, buffers and inverters to its scan output.
SYNC_FIRST = re.compile(r"u_\w*sync\w*\.stage1")
CHAIN_CLOCKS = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "ring_clk"] + ["core_clk"] * 8
CORE_SPREAD = 2  # flops between the longest and the shortest core chain


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = driver.getInst().findITerm("A").getNet()
        else:
            return None
    return None


# A chain that ends far from its scan output pin reaches it through a string of repair buffers (nine on one lane
# chain of r19 at global placement), so the walk allows many more stages than a chain ever needs between flops.
def next_links(net, inverted=0, depth=0):
    links = []
    if net is None or depth > 64:
        return links
    for bterm in net.getBTerms():
        if re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
            links.append((bterm.getName(), inverted))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            links.append((inst, inverted))
        elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
            step = 1 if master.startswith("INV") else 0
            output = next(other for other in inst.getITerms() if other.isOutputSignal())
            links.extend(next_links(output.getNet(), inverted + step, depth + 1))
    return links


on_chain = {}
lengths = {}
for index in range(CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        continue
    links = next_links(port.getNet())
    members = []
    clocks = set()
    end = None
    while True:
        if len(links) != 1:
            fail(f"chain {index} forks or breaks after {len(members)} flops ({len(links)} next stages)")
            break
        element, inverted = links[0]
        if isinstance(element, str):
            end = element
            break
        name = element.getName()
        if name in on_chain:
            fail(f"flop {name} is on chains {on_chain[name]} and {index}")
            break
        on_chain[name] = index
        members.append(element)
        clocks.add(clock_of(element))
        links = next_links(element.findITerm("QN").getNet())
    lengths[index] = len(members)
    if end is None:
        continue
    if end != f"scan_out[{index}]":
        fail(f"chain {index} leads from scan_in[{index}] to {end}")
    if clocks != {CHAIN_CLOCKS[index]}:
        fail(f"chain {index} is clocked by {sorted(str(clock) for clock in clocks)}, not {CHAIN_CLOCKS[index]} alone")
    if members and SYNC_FIRST.search(members[-1].getName()):
        fail(f"chain {index} ends on the synchronizer's first stage {members[-1].getName()}")

missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
if missing:
    fail(f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")
core_lengths = [lengths.get(index, 0) for index, clock in enumerate(CHAIN_CLOCKS) if clock == "core_clk"]
if max(core_lengths) - min(core_lengths) > CORE_SPREAD:
    fail(f"core chains range from {min(core_lengths)} to {max(core_lengths)} flops")
print(f"scan: {len(flops)} scan flops, {len(on_chain)} on chains of {[lengths.get(index, 0) for index in range(CHAINS)]} flops")


# VERDICT

if failures:
    print(f"CHECK FLOORPLAN FAIL: {len(failures)} problems")
    sys.exit(1)
print("CHECK FLOORPLAN PASS")
