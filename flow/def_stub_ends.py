"""Make a routed DEF's short wire ends stream to the GDS as the database has them.

The router ends some wires at a pin with a stub of a few nm and no extension, such as
'( 80940 * ) ( 80937 * 0 )' on M2. The database takes the wire before the stub with its usual extension of half
the width, to 80931 nm here, while the GDS writer ends the whole path at the stub's end, 80937 nm, so 6 nm of the
database's metal were missing from the GDS (24 such ends on r09, which sign-off's LVS reported). Where a stub lies
wholly within the extension of the wire before it, the stub adds nothing: dropping it ends the path at the wire's
own point with its usual extension, which is the database's shape. A statement of only a wire and its stub would be
left a lone point, which the GDS writer drops (2 shapes missing on r09's second GDS): it becomes the database's box as a
RECT. A lone point already in the DEF becomes its square.

Usage: python3 flow/def_stub_ends.py DEF   (rewrites DEF in place, prints the count)
"""
import re
import sys

# Default wire widths of the ASAP7 routing layers, nm (technology LEF).
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(\s+\S+)?\s*\)")


def via_layers(name):
    """Lower and upper metal of a via named VIAxy or VIAxy_..., or None."""
    match = re.match(r"VIA(\d)(\d)", name)
    return ("M" + match.group(1), "M" + match.group(2)) if match else None


def fix_statement(text, counter):
    """Text of one routing statement ('ROUTED M2 ( ... ) ...' or 'NEW M2 ...') with a short end stub dropped."""
    tokens = re.findall(r"\([^)]*\)|\S+", text)
    if len(tokens) < 2 or tokens[0] not in ("ROUTED", "NEW", "FIXED", "COVER"):
        return text
    layer = tokens[1]
    # A lone point is a square of the wire's width in the database, and no shape at all in the GDS writer, which
    # drops paths of one point (2 such squares were missing from r09's GDS). It is written as that square.
    if len(tokens) == 3 and layer in HALF_WIDTH:
        point = POINT.fullmatch(tokens[2])
        if point and point.group(3) is None and "*" not in point.group(0):
            counter[1] += 1
            half = HALF_WIDTH[layer]
            return f"{text} RECT ( {-half} {-half} {half} {half} )"
    # Track the layer at each point: a via moves to its other metal.
    points = []  # (token index, layer, x, y, ext)
    x = y = None
    for index, token in enumerate(tokens[2:], start=2):
        point = POINT.fullmatch(token)
        if point:
            x = x if point.group(1) == "*" else int(point.group(1))
            y = y if point.group(2) == "*" else int(point.group(2))
            points.append((index, layer, x, y, point.group(3)))
            continue
        pair = via_layers(token)
        if pair and layer in pair:
            layer = pair[1] if layer == pair[0] else pair[0]
            points.append((index, "via", x, y, None))
        elif not pair and token not in ("MASK", "VIRTUAL", "RECT") and not token.isdigit() and not token.startswith("("):
            return text
    if len(points) < 2 or points[-1][0] != len(tokens) - 1:
        return text
    last, before = points[-1], points[-2]
    if last[1] == "via" or before[1] != last[1] or last[4] is None or last[4].strip() != "0":
        return text
    length = abs(last[2] - before[2]) + abs(last[3] - before[3])
    half = HALF_WIDTH.get(last[1], 0)
    if length >= half:
        return text
    counter[0] += 1
    if len(tokens) == 4 and before[0] == 2:
        # A statement of just the wire and its stub would be left a lone point: it is written as the database's
        # box, from the first point with its extension to the stub's end.
        first = before[4].strip() if before[4] else None
        start = int(first) if first else half
        x1, y1, x2, y2 = before[2], before[3], last[2], last[3]
        if y1 == y2:
            low, high = (x1 - start, x2) if x2 >= x1 else (x2, x1 + start)
            box = (low - x1, -half, high - x1, half)
        else:
            low, high = (y1 - start, y2) if y2 >= y1 else (y2, y1 + start)
            box = (-half, low - y1, half, high - y1)
        return f"{tokens[0]} {tokens[1]} ( {x1} {y1} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"
    del tokens[last[0]]
    return " ".join(tokens)


def fix_net(text, counter):
    """Text of one net ('- name ... ;') with its short end stubs dropped, or the same text."""
    match = re.search(r"\+\s*ROUTED\s", text)
    if not match:
        return text
    head, routing = text[:match.start()], text[match.start():]
    # The routing runs to the next '+' keyword that is not ROUTED (such as + USE), or to the end.
    tail_match = re.search(r"\s\+\s*(?!ROUTED)[A-Z]", routing[1:])
    tail = ""
    if tail_match:
        tail = routing[1 + tail_match.start():]
        routing = routing[:1 + tail_match.start()]
    end = ""
    if not tail and routing.rstrip().endswith(";"):
        routing = routing.rstrip()[:-1]
        end = " ;\n"
    statements = re.split(r"\s+(?=NEW\s)", " ".join(routing.split())[2:].strip())
    fixed = [fix_statement(statement, counter) for statement in statements]
    if fixed == statements:
        return text
    lines = ["      + " + fixed[0]] + ["      " + statement for statement in fixed[1:]]
    return head.rstrip() + "\n" + "\n".join(lines) + (tail if tail else end)


def main():
    path = sys.argv[1]
    counter = [0, 0]
    out = []
    in_nets = False
    net = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                out.append(line)
                continue
            if line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                out.append(line)
                continue
            net.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(net)
                out.append(fix_net(text, counter))
                net = []
    if net:
        sys.exit(f"def_stub_ends: {path} ends inside a net")
    with open(path, "w") as handle:
        handle.writelines(out)
    print(f"def_stub_ends: dropped {counter[0]} wire end stubs shorter than half their layer's width and wrote "
          f"{counter[1]} lone points as squares in {path}")


if __name__ == "__main__":
    main()
