import argparse
import collections
import pathlib
import sys

MODES = ("flow", "func", "shift")
CORNERS = ("slow", "fast")


def fail(message):
    print(f"hold-classes: {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the heading {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    reports = pathlib.Path(parser.parse_args().reports)

    # ENDPOINTS OF EACH SESSION

    columns = ["endpoint", "clock", "kind", "slack_ps", "skew_ps", "startpoint", "buffers", "under_margin"]
    sessions = {}
    kinds = {}
    for mode in MODES:
        for corner in CORNERS:
            rows = read_table(reports / f"hold_classes_{mode}_{corner}.tsv", columns)
            ends = {}
            for row in rows:
                try:
                    slack = float(row["slack_ps"])
                except ValueError:
                    fail(f"slack '{row['slack_ps']}' of {row['endpoint']} in {mode} {corner} is no number")
                if row["under_margin"] not in ("0", "1"):
                    fail(f"under_margin '{row['under_margin']}' of {row['endpoint']} in {mode} {corner} is not 0 or 1")
                kinds.setdefault(row["endpoint"], (row["clock"], row["kind"], slack))
                if row["under_margin"] == "1":
                    ends[row["endpoint"]] = (row["clock"], row["kind"], slack)
            sessions[(mode, corner)] = ends

    buffers = read_table(reports / "hold_buffers.tsv", ["buffer", "stage", "endpoints"])

    # BUFFERS BY THE VIEWS THAT NEED THEM

    # A buffer is needed in a view when one of its endpoints is under the margin there. The class of a buffer is that of
    # its worst endpoint in the first view that needs it, in the order func, shift, flow.
    needed = collections.Counter()
    by_class = collections.Counter()
    for row in buffers:
        ends = row["endpoints"].split(",")
        views = set()
        chosen = None
        for mode in ("func", "shift", "flow"):
            for corner in CORNERS:
                found = [sessions[(mode, corner)][end] for end in ends if end in sessions[(mode, corner)]]
                if not found:
                    continue
                views.add(mode)
                worst = min(found, key=lambda item: item[2])
                if chosen is None or (chosen[0] == mode and worst[2] < chosen[1][2]):
                    chosen = (mode, worst)
        if "func" in views and "shift" in views:
            key = "func and shift"
        elif views & {"func", "shift"}:
            key = f"{(views & {'func', 'shift'}).pop()} only"
        elif views:
            key = "flow constraints only"
        else:
            key = "no view"
        needed[(key, row["stage"])] += 1
        # A buffer whose endpoints are over the margin in every view before the repair was added for the global routes.
        if chosen is None:
            known = [kinds[end] for end in ends if end in kinds]
            if not known:
                fail(f"no view times any endpoint of {row['buffer']}")
            chosen = ("none", min(known, key=lambda item: item[2]))
        kind = chosen[1][1]
        clock = chosen[1][0]
        by_class[(clock, kind, row["stage"])] += 1

    lines = []
    lines.append("endpoints under the margin, by view")
    lines.append(f"{'mode':<6} {'corner':<6} {'endpoints':>9} {'failing':>8}")
    for mode in MODES:
        for corner in CORNERS:
            ends = sessions[(mode, corner)]
            failing = sum(1 for item in ends.values() if item[2] < 0)
            lines.append(f"{mode:<6} {corner:<6} {len(ends):>9} {failing:>8}")
    for mode in MODES:
        union = set(sessions[(mode, "slow")]) | set(sessions[(mode, "fast")])
        lines.append(f"{mode:<6} {'both':<6} {len(union):>9}")

    # The worst of both corners in the flow constraints, which the repair worked to, against a smaller margin.
    lines.append("")
    lines.append("endpoints in the flow constraints, worst of both corners, under each margin (ps)")
    lines.append(f"{'clock':<22} {'kind':<20} {'<0':>6} {'<5':>6} {'<8':>6} {'<10':>6} {'<15':>6}")
    worst = {}
    for corner in CORNERS:
        for end, item in sessions[("flow", corner)].items():
            if end not in worst or item[2] < worst[end][2]:
                worst[end] = item
    per_class = collections.defaultdict(list)
    for item in worst.values():
        per_class[item[:2]].append(item[2])
    for key, slacks in sorted(per_class.items(), key=lambda pair: -len(pair[1])):
        counts = [sum(1 for slack in slacks if slack < bound) for bound in (0, 5, 8, 10, 15)]
        lines.append(f"{key[0]:<22} {key[1]:<20} " + " ".join(f"{count:>6}" for count in counts))

    lines.append("")
    lines.append("hold buffers by the views whose endpoints they serve")
    lines.append(f"{'needed in':<24} {'cts':>6} {'grt':>6}")
    for key in ("func and shift", "func only", "shift only", "flow constraints only", "no view"):
        lines.append(f"{key:<24} {needed[(key, 'cts')]:>6} {needed[(key, 'grt')]:>6}")

    lines.append("")
    lines.append("hold buffers by the class of their worst endpoint")
    lines.append(f"{'clock':<22} {'kind':<20} {'cts':>6} {'grt':>6}")
    keys = sorted({key[:2] for key in by_class}, key=lambda key: -(by_class[key + ("cts",)] + by_class[key + ("grt",)]))
    for key in keys:
        lines.append(f"{key[0]:<22} {key[1]:<20} {by_class[key + ('cts',)]:>6} {by_class[key + ('grt',)]:>6}")
    total = sum(by_class.values())
    lines.append(f"{'all':<22} {'':<20} {total:>13}")
    if not total:
        fail("no hold buffer was classified")

    text = "\n".join(lines) + "\n"
    (reports / "hold_classes.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
