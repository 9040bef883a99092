#!/usr/bin/env python3

import re
import sys

# Model lines 0 and 1 share bank 0 and line 2 is in bank 1, so the testbench
# can use block lines 0, 4 and 1.
BLOCK_LINE = {"0": "0x00", "1": "0x04", "2": "0x01"}


def read_steps(path):
    """Return the error message and a list of (rule, state) in trace order."""
    message = ""
    steps = []
    state = {}
    rule = None
    in_trace = False
    with open(path) as log:
        for raw in log:
            line = raw.rstrip("\n")
            if "The following is the error trace" in line:
                in_trace = True
                continue
            if not in_trace:
                continue
            if line.startswith("End of the error trace"):
                break
            text = line.strip()
            if not message and text and "fired" not in text and ":" not in text.split(" ")[0]:
                message = text
                continue
            if not message and ("failed" in text or "violated" in text or "assertion" in text):
                message = text
                continue
            fired = re.match(r'^(Startstate \d+.*|Rule .*) fired\.$', text)
            if fired:
                rule = fired.group(1)
                continue
            if text == "----------":
                steps.append((rule, dict(state)))
                continue
            field = re.match(r'^([A-Za-z_][\w\[\]\.]*):(.*)$', text)
            if field and rule is not None:
                state[field.group(1)] = field.group(2)
    return message, steps


def queue_text(state):
    items = []
    index = 0
    while "queue[%d].drain" % index in state:
        drain = state.get("queue[%d].drain" % index)
        line = state.get("queue[%d].line" % index)
        if drain not in ("true", "false") or line == "Undefined":
            index += 1
            continue
        if index >= int(state.get("filled", "0")):
            break
        name = ("D" if drain == "true" else "U") + BLOCK_LINE.get(line, line)
        if drain == "true" and state.get("queue[%d].empties" % index) == "true":
            name += "c"
        if state.get("queue[%d].watched" % index) == "true":
            name += "*"
        items.append(name)
        index += 1
    return " ".join(items) if items else "-"


def stage_text(state, name):
    if state.get(name + ".valid") != "true":
        return "-"
    text = BLOCK_LINE.get(state.get(name + ".line"), "?")
    gap = state.get(name + ".gap")
    if gap not in (None, "Undefined", "0"):
        text += "/g" + gap
    return text


def pipeline_trace(steps):
    print("%5s  %-6s %-7s %-3s %-3s  %-8s %-6s %-6s  %-4s %-4s  %s" % (
        "cycle", "update", "drain", "cpl", "rsp", "issue", "drain", "write",
        "held", "wait", "entries after landing"))
    cycle = 0
    previous = {}
    for rule, state in steps:
        if not rule.startswith('Rule "inputs"'):
            continue
        params = dict(re.findall(r'(\w+): (\w+)', rule))
        update = params.get("update_offer")
        drain = int(params.get("drain_offer", "0"))
        kinds = int(state.get("_kinds", "3"))
        drain_text = "-"
        if drain < 3 * kinds:
            drain_text = BLOCK_LINE[str(drain // kinds)] + ("", " c", " c1")[drain % kinds]
        print("%5d  %-6s %-7s %-3s %-3s  %-8s %-6s %-6s  %-4s %-4s  %s" % (
            cycle, BLOCK_LINE.get(update, "-"), drain_text,
            "1" if params.get("cpl_ready") == "true" else "0",
            "1" if params.get("rsp_ready") == "true" else "0",
            stage_text(state, "s2"), stage_text(state, "d2"), stage_text(previous, "r4"),
            state.get("cpl_held", "?"),
            state.get("waited", "-") if state.get("watching") not in (None, "WATCH_NONE") else "-",
            queue_text(state)))
        previous = state
        cycle += 1
    if steps and not steps[-1][0].startswith('Rule "inputs"'):
        print("%5d  the check fails while this cycle issues" % cycle)


def entry_text(state, index):
    prefix = "queue[%d]." % index
    line = BLOCK_LINE.get(state.get(prefix + "line"), "?")
    if state.get(prefix + "drain") == "true":
        text = "drain " + line
        if state.get(prefix + "empties") == "true":
            text += " with clear"
            if state.get(prefix + "min_count") == "1":
                text += " at count 1"
        return text
    return "update " + line


def message_trace(steps):
    previous = {}
    number = 0
    for rule, state in steps:
        params = dict(re.findall(r'(\w+): (\w+)', rule))
        name = re.match(r'(Startstate|Rule "([^"]*)")', rule)
        action = name.group(2) if name.group(2) else "reset"
        if action == "update":
            text = "rx_upd accepted, line %s" % BLOCK_LINE[params["line"]]
        elif action == "drain":
            kind = int(params["kind"])
            text = "drn_req accepted, line %s%s" % (
                BLOCK_LINE[params["line"]], ("", " with clear", " with clear, min_count 1")[kind])
        elif action in ("issue update", "issue drain"):
            text = "issue " + entry_text(previous, int(params["i"]))
        else:
            text = action
        print("%3d  %s" % (number, text))
        previous = state
        number += 1


def main():
    path = sys.argv[1]
    kinds = "3"
    if len(sys.argv) > 2:
        with open(sys.argv[2]) as model:
            found = re.search(r"^  DRAIN_KINDS : (\d+);", model.read(), re.MULTILINE)
            kinds = found.group(1) if found else kinds
    message, steps = read_steps(path)
    print(message)
    if any(rule and rule.startswith('Rule "inputs"') for rule, _ in steps):
        for _, state in steps:
            state["_kinds"] = kinds
        pipeline_trace(steps)
    else:
        message_trace(steps)


if __name__ == "__main__":
    main()
