#!/usr/bin/env python3
"""Joins the files of flow/hold_surplus.tcl (one per mode) and says how many
hold buffers the routed timing does not need. Part of the hold trim
(flow/hold_trim.sh); it ran first as a probe on run F12 (HS1).

Usage: hold_surplus.py TREE_MAX GRT_MAX FILE [FILE ...] [--list OUT] [--failing ENDS ...]

With --list it writes to OUT the buffers whose own spare slack (slack less
delay, worst corner and mode) is at least 5 ps, most first, one name a
line, for flow/hold_removal.tcl. Each --failing file (that script's
HOLD_ENDS) names endpoints that failed when a list was removed;
buffers whose worst path in the first FILE ends at one of them are left
out of the list.

TREE_MAX and GRT_MAX are the highest hold<N> index in the tree stage's and
the global-route stage's databases; the resizer numbers new cells upward, so
a buffer's index tells the stage that inserted it. Either may be "-" when
not known; the counts by stage are then left out.

A buffer is surplus at a margin M when, at every corner of every mode with a
hold path through it, its worst slack less its own delay is at least M.
Hold buffers that drive one another form a chain; the paths through a chain
pass all its members, so a chain's members are taken out together, the
smallest delays first, while the smallest slack of the chain, less the sum
of the delays taken out, stays at least M at every corner and mode. This is
an estimate, not a timing run: it takes a buffer's delay as all that its
removal changes, and it does not see two buffers that are not driven one by
the other but share a path (each is judged alone), so it counts an upper
bound in that case.
"""
import sys
from collections import defaultdict

MARGINS = (0.0, 2.0, 5.0)


def fail(message):
    print(f"FAIL hold_surplus: {message}")
    sys.exit(1)


def read(paths):
    buffers = {}
    for mode, path in enumerate(paths):
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        lines = 0
        with handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 11:
                    fail(f"{path}: unread line: {line.rstrip()}")
                name, driver = fields[0], fields[1]
                entry = buffers.setdefault(name, {"driver": driver, "corners": {}, "end": "-"})
                if mode == 0:
                    entry["end"] = fields[7]
                if entry["driver"] != driver:
                    fail(f"{name} has driver {driver} in {path}, {entry['driver']} before")
                for corner, (slack, delay) in (("SS", fields[2:4]), ("FF", fields[4:6])):
                    if slack == "-" and delay == "-":
                        continue
                    try:
                        entry["corners"][(mode, corner)] = (float(slack), float(delay))
                    except ValueError:
                        fail(f"{path}: unread figures: {line.rstrip()}")
                lines += 1
        if lines == 0:
            fail(f"{path} holds no buffer")
        if lines != len(buffers):
            fail(f"{path} lists {lines} buffers, the files before it {len(buffers)}")
    return buffers


def stage(name, tree_max, grt_max):
    if tree_max is None or grt_max is None:
        return "unknown"
    index = int(name[4:])
    if index <= tree_max:
        return "tree"
    if index <= grt_max:
        return "global route"
    return "ECO"


def chains(buffers):
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, entry in buffers.items():
        parent.setdefault(name, name)
        driver = entry["driver"]
        if driver != "-":
            if driver not in buffers:
                fail(f"{name} is driven by {driver}, which the files do not list")
            parent[find(name)] = find(driver)
    groups = defaultdict(list)
    for name in buffers:
        groups[find(name)].append(name)
    return list(groups.values())


def surplus(group, buffers, margin):
    keys = set()
    for name in group:
        keys |= set(buffers[name]["corners"])
    if not keys:
        return list(group)  # no hold path through any member
    floor = {}
    for key in keys:
        floor[key] = min(buffers[n]["corners"][key][0] for n in group if key in buffers[n]["corners"])
    taken = []
    spent = defaultdict(float)
    order = sorted(group, key=lambda n: max((c[1] for c in buffers[n]["corners"].values()), default=0.0))
    for name in order:
        corners = buffers[name]["corners"]
        if all(floor[key] - spent[key] - corners.get(key, (0.0, 0.0))[1] >= margin for key in keys):
            taken.append(name)
            for key, (_, delay) in corners.items():
                spent[key] += delay
    return taken


def main():
    args = sys.argv[1:]
    listing = None
    failing = set()
    while "--failing" in args:
        at = args.index("--failing")
        if at + 1 >= len(args):
            fail("--failing needs a file")
        try:
            with open(args[at + 1]) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) != 3:
                        fail(f"{args[at + 1]}: unread line: {line.rstrip()}")
                    failing.add(fields[1])
        except OSError as error:
            fail(f"cannot read {args[at + 1]}: {error}")
        del args[at:at + 2]
    if "--list" in args:
        at = args.index("--list")
        if at + 1 >= len(args):
            fail("--list needs a file")
        listing = args[at + 1]
        del args[at:at + 2]
    if len(args) < 3:
        fail("usage: hold_surplus.py TREE_MAX GRT_MAX FILE [FILE ...] [--list OUT] [--failing ENDS ...]")
    try:
        tree_max, grt_max = [None if a == "-" else int(a) for a in args[:2]]
    except ValueError:
        fail(f"TREE_MAX and GRT_MAX must be numbers or -, not {args[0]} {args[1]}")
    buffers = read(args[2:])
    groups = chains(buffers)
    by_stage = defaultdict(int)
    for name in buffers:
        by_stage[stage(name, tree_max, grt_max)] += 1
    print(f"hold buffers: {len(buffers)} in {len(groups)} chains or singles "
          f"({len([g for g in groups if len(g) > 1])} chains of two or more)")
    if tree_max is not None and grt_max is not None:
        print("by stage: " + ", ".join(f"{s} {by_stage[s]}" for s in ("tree", "global route", "ECO")))
    unconstrained = [n for n, e in buffers.items() if not e["corners"]]
    print(f"with no hold path through them in any mode: {len(unconstrained)}")
    for margin in MARGINS:
        taken = []
        for group in groups:
            taken += surplus(group, buffers, margin)
        per_stage = defaultdict(int)
        for name in taken:
            per_stage[stage(name, tree_max, grt_max)] += 1
        by = ""
        if tree_max is not None and grt_max is not None:
            by = f" (tree {per_stage['tree']}, global route {per_stage['global route']}, ECO {per_stage['ECO']})"
        print(f"surplus at a {margin:.0f} ps margin: {len(taken)}{by}")
    if listing:
        own = sorted(((min(s - d for s, d in e["corners"].values()), n)
                      for n, e in buffers.items() if e["corners"] and e["end"] not in failing), reverse=True)
        with open(listing, "w") as handle:
            for spare, name in own:
                if spare >= 5.0:
                    handle.write(name + "\n")
    worst = sorted((min(s - d for s, d in e["corners"].values()), n) for n, e in buffers.items() if e["corners"])
    spread = [w for w, _ in worst]
    for q in (0.1, 0.25, 0.5, 0.75, 0.9):
        print(f"slack less own delay, worst corner and mode, {int(q * 100)}th percentile: {spread[int(q * (len(spread) - 1))]:.1f} ps")


if __name__ == "__main__":
    main()
