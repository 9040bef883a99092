#!/usr/bin/env python3
"""Compares two files of flow/hold_surplus.tcl for the same mode:
an earlier stage's (EARLY, for example the global-route stage on its own
estimate) and a later one's (LATE, for example the routed database on its
extraction). For the hold buffers in both, it gives the median change, late
less early, of the FF figures of each buffer's worst hold path: slack, the
start's clock arrival, the arrival at the end and the required time. A
required time that grows is a capture clock that arrives later. It prints
the same for the buffers whose late slack is more than their own delay plus
5 ps (those that the late timing does not need), and then, for these, how
often the worst path's start and end are still the same pins.

Usage: hold_compare.py EARLY LATE
"""
import statistics
import sys


def fail(message):
    print(f"FAIL hold_compare: {message}")
    sys.exit(1)


def read(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 11:
                fail(f"{path}: unread line: {line.rstrip()}")
            if fields[4] == "-":
                continue  # no hold path through it at FF
            try:
                rows[fields[0]] = {
                    "slack": float(fields[4]), "delay": float(fields[5]),
                    "start": fields[6], "end": fields[7],
                    "launch": float(fields[8]), "arrival": float(fields[9]), "required": float(fields[10]),
                }
            except ValueError:
                fail(f"{path}: unread figures: {line.rstrip()}")
    if not rows:
        fail(f"{path} holds no buffer with a hold path at FF")
    return rows


def summary(label, names, early, late):
    if not names:
        print(f"{label}: none")
        return
    print(f"{label}: {len(names)} buffers; median change, late less early, at FF:")
    for key in ("slack", "launch", "arrival", "required"):
        changes = [late[n][key] - early[n][key] for n in names]
        print(f"  {key:9s} {statistics.median(changes):+8.1f} ps   "
              f"(10th {sorted(changes)[len(changes) // 10]:+.1f}, 90th {sorted(changes)[(9 * len(changes)) // 10]:+.1f})")
    print(f"  early slack median {statistics.median(early[n]['slack'] for n in names):.1f} ps, "
          f"late {statistics.median(late[n]['slack'] for n in names):.1f} ps")


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_compare.py EARLY LATE")
    early, late = read(sys.argv[1]), read(sys.argv[2])
    common = sorted(set(early) & set(late))
    if not common:
        fail("no hold buffer is in both files")
    print(f"buffers in both: {len(common)} (early {len(early)}, late {len(late)})")
    summary("all", common, early, late)
    spare = [n for n in common if late[n]["slack"] - late[n]["delay"] > 5.0]
    summary("not needed late (slack over delay + 5 ps)", spare, early, late)
    same = [n for n in spare if early[n]["start"] == late[n]["start"] and early[n]["end"] == late[n]["end"]]
    print(f"  of these, worst path with the same start and end at both: {len(same)}")
    summary("  those with the same path", same, early, late)


if __name__ == "__main__":
    main()
