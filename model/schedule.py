#!/usr/bin/env python3

import argparse
import multiprocessing
import random

BANKS = 4
CPL_ENTRIES = 8
RSP_ENTRIES = 2
DRAIN_ENTRIES = 2
WARM_UP = 1000


class Entry:
    __slots__ = ("drain", "line", "landed", "alone")

    def __init__(self, drain, line, landed, alone=False):
        self.drain = drain
        self.line = line
        self.landed = landed
        self.alone = alone                     # no other drain waited at acceptance


class Scheduler:
    def __init__(self, update_entries):
        self.update_entries = update_entries
        self.queue = []                        # oldest first
        self.issued = [None, None, None, None] # update lines issued 1 to 4 cycles ago
        self.drain_in_s2 = None
        self.cpl_held = 0
        self.cpl_out = False
        self.rsp_held = []                     # acceptance cycles of buffered responses
        self.rsp_out = None
        self.rx_upd_ready = True
        self.drn_req_ready = True
        self.longest_update_wait = 0
        self.longest_drain_wait = 0
        self.drain_latencies = []

    def gap(self, line):
        for distance, issued_line in enumerate(self.issued, start=1):
            if issued_line == line:
                return distance
        return 0

    def cycle(self, now, update_line, drain_line, cpl_ready=True, rsp_ready=True):
        """Run one cycle. Return True when an update is accepted."""

        # CREDITS
        owed = sum(1 for line in self.issued if line is not None)
        cpl_free = self.cpl_held + owed < CPL_ENTRIES
        rsp_free = len(self.rsp_held) + (self.drain_in_s2 is not None) < RSP_ENTRIES
        write_bank = None if self.issued[3] is None else self.issued[3] % BANKS

        # CANDIDATES AND THE OLDEST OF EACH BANK
        head_drain = next((entry for entry in self.queue if entry.drain), None)
        oldest = {}
        for entry in self.queue:
            candidate = (entry is head_drain and rsp_free) if entry.drain else cpl_free
            if candidate and entry.line % BANKS not in oldest:
                oldest[entry.line % BANKS] = entry

        # PORT AND LINE RULES
        pick_update = None
        pick_drain = None
        for entry in self.queue:
            if oldest.get(entry.line % BANKS) is not entry:
                continue
            port_free = write_bank != entry.line % BANKS
            if entry.drain:
                if port_free and entry.line not in self.issued:
                    pick_drain = entry
            elif pick_update is None and (port_free or self.gap(entry.line)):
                pick_update = entry

        # ONE BANK ACCESS PER CYCLE
        uses = [0] * BANKS
        if write_bank is not None:
            uses[write_bank] += 1
        if pick_update is not None and not self.gap(pick_update.line):
            uses[pick_update.line % BANKS] += 1
        if pick_drain is not None:
            uses[pick_drain.line % BANKS] += 1
        assert max(uses) <= 1

        # OUTPUT REGISTERS, THEN WHAT ENTERS THE BUFFERS AT THE EDGE
        if self.cpl_out and cpl_ready:
            self.cpl_out = False
        if self.cpl_held and not self.cpl_out:
            self.cpl_out = True
            self.cpl_held -= 1
        if self.issued[3] is not None:
            self.cpl_held += 1
        assert self.cpl_held <= CPL_ENTRIES
        if self.rsp_out is not None and rsp_ready:
            self.rsp_out = None
        if self.rsp_held and self.rsp_out is None:
            accepted, alone = self.rsp_held.pop(0)
            self.rsp_out = accepted
            if alone:
                self.drain_latencies.append(now + 1 - accepted)
        if self.drain_in_s2 is not None:
            self.rsp_held.append(self.drain_in_s2)
        assert len(self.rsp_held) <= RSP_ENTRIES

        # ISSUE
        for entry in (pick_update, pick_drain):
            if entry is not None:
                self.queue.remove(entry)
        if pick_update is not None:
            self.longest_update_wait = max(self.longest_update_wait, now - pick_update.landed - 1)
        if pick_drain is not None:
            self.longest_drain_wait = max(self.longest_drain_wait, now - pick_drain.landed - 1)
        self.issued = [None if pick_update is None else pick_update.line] + self.issued[:3]
        self.drain_in_s2 = None if pick_drain is None else (pick_drain.landed, pick_drain.alone)

        # LANDING
        # An update and a drain accepted at the same edge are ordered with
        # the drain older, as the plan states and the RTL does.
        if self.drn_req_ready and drain_line is not None:
            alone = not any(entry.drain for entry in self.queue)
            alone = alone and self.drain_in_s2 is None and not self.rsp_held
            self.queue.append(Entry(True, drain_line, now, alone))
            self.drain_accepted = True
        else:
            self.drain_accepted = False
        accepted = False
        if self.rx_upd_ready and update_line is not None:
            self.queue.append(Entry(False, update_line, now))
            accepted = True

        # REGISTERED READY
        updates = sum(1 for entry in self.queue if not entry.drain)
        drains = len(self.queue) - updates
        assert updates <= self.update_entries and drains <= DRAIN_ENTRIES
        self.rx_upd_ready = updates < self.update_entries
        self.drn_req_ready = drains < DRAIN_ENTRIES
        return accepted


def run(depth, extra, traffic, drains, cycles, seed=1):
    """Return updates accepted per cycle and the longest waits."""
    chooser = random.Random(seed)
    engine = Scheduler(depth + extra)
    next_line = 0
    offered_line = None
    accepted_total = 0
    accepted_window = 0
    since_drain = 0
    drain_line = None
    last_line = 0
    for now in range(cycles + WARM_UP):
        if offered_line is None:
            if traffic == "random":
                offered_line = chooser.randrange(256)
            elif traffic == "sequence":
                offered_line = next_line
                next_line = (next_line + 1) % 256
            else:
                offered_line = BANKS * chooser.randrange(64)
        if drains != "none" and drain_line is None and since_drain >= 8:
            drain_line = last_line if drains == "last" else chooser.randrange(256)
            if traffic == "one bank" and drains == "random":
                drain_line = BANKS * chooser.randrange(64)
            since_drain -= 8
        if engine.cycle(now, offered_line, drain_line):
            accepted_total += 1
            since_drain += 1
            last_line = offered_line
            offered_line = None
            if now >= WARM_UP:
                accepted_window += 1
        if engine.drain_accepted:
            drain_line = None
    latency = max(engine.drain_latencies) if engine.drain_latencies else 0
    return (accepted_window / cycles, engine.longest_update_wait,
            engine.longest_drain_wait, latency)


def job(arguments):
    return arguments, run(*arguments)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--judge-extra", type=int, default=4, choices=(0, 4))
    options = parser.parse_args()

    depths = [2, 3, 4, 5, 6]
    cases = [("random", "none"), ("sequence", "none"),
             ("random", "random"), ("sequence", "random"),
             ("random", "last"), ("sequence", "last"),
             ("one bank", "none"), ("one bank", "random"), ("one bank", "last")]
    work = [(depth, extra, traffic, drains, options.cycles)
            for extra in (4, 0) for traffic, drains in cases for depth in depths]
    with multiprocessing.Pool(options.jobs) as pool:
        results = dict(pool.map(job, work))

    failures = 0
    for extra in (4, 0):
        entries = "INGRESS_DEPTH + 4" if extra else "INGRESS_DEPTH"
        print("Updates accepted per cycle, %s entries, %d cycles after %d of warm-up"
              % (entries, options.cycles, WARM_UP))
        print()
        print("%-10s %-7s %s" % ("lines", "drains", " ".join("%6d" % d for d in depths)))
        for traffic, drains in cases:
            rates = [results[(depth, extra, traffic, drains, options.cycles)][0]
                     for depth in depths]
            print("%-10s %-7s %s" % (traffic, drains, " ".join("%6.3f" % r for r in rates)))
            if extra == options.judge_extra and traffic != "one bank":
                for depth, rate in zip(depths, rates):
                    target = 0.99 if drains == "none" else 0.92
                    if (drains != "none" or depth == 4) and rate < target:
                        print("  below the target of %.2f at depth %d" % (target, depth))
                        failures += 1
        print()
        print("Longest wait from landing to issue (cycles) and drain response latency")
        print()
        print("%-10s %-7s %s" % ("lines", "drains",
                                 " ".join("%12s" % ("depth %d" % d) for d in depths)))
        for traffic, drains in cases:
            cells = []
            for depth in depths:
                _, update_wait, drain_wait, latency = results[
                    (depth, extra, traffic, drains, options.cycles)]
                cells.append("%12s" % ("%d/%d/%d" % (update_wait, drain_wait, latency)
                                       if drains != "none" else "%d" % update_wait))
            print("%-10s %-7s %s" % (traffic, drains, " ".join(cells)))
        print()
    print("update wait / drain wait / drain latency; latency is counted from the")
    print("acceptance edge to the first edge at which drn_rsp_valid is high, for")
    print("drains accepted with no other drain waiting")
    print()
    print("SCHEDULE %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
