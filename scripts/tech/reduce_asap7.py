#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys

# M9 carries V9 and the Pad layer above it, so both go with it.
DELETED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
DELETED_GDS_LAYERS = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
KEPT_METALS = 7
DELETED_WORD = re.compile(r"(?<![A-Za-z0-9_])(M8|M9|V7|V8|V9)(?![A-Za-z0-9_])")
PAD_LAYER = re.compile(r"\bLAYER\s+Pad\b|\bPad\b\s*[,'<]|[,>]\s*Pad\b")


def read(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# TECHNOLOGY LEF

def reduce_tech_lef(text):
    block_start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    lines = text.splitlines(keepends=True)
    kept = []
    removed = []
    index = 0
    while index < len(lines):
        match = block_start.match(lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        name = match.group(2)
        end = index + 1
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"tech LEF: no END for {match.group(1)} {name}")
        block = lines[index:end + 1]
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M))
        if name in DELETED_LAYERS or layers & set(DELETED_LAYERS):
            removed.append(f"{match.group(1)} {name}")
            while kept and kept[-1].strip() == "" and end + 1 < len(lines) and lines[end + 1].strip() == "":
                kept.pop()
        else:
            kept.extend(block)
        index = end + 1
    return "".join(kept), removed


# EXTRACTION RULES

def reduce_rcx_rules(text):
    # Sections start with "Metal N KIND" and subsections with
    # "Metal N KIND i [UNDER j]"; drop any that names a layer above M7.
    lines = text.splitlines(keepends=True)
    header = re.compile(r"^Metal\s+(\d+)\s+(\S+)(.*)$")
    kept = []
    skip = False
    for line in lines:
        if line.startswith("LayerCount"):
            kept.append(f"LayerCount {KEPT_METALS}\n")
            continue
        match = header.match(line)
        if match:
            metal = int(match.group(1))
            others = [int(value) for value in re.findall(r"\d+", match.group(3))]
            skip = metal > KEPT_METALS or any(value > KEPT_METALS for value in others)
        elif line.startswith("END DensityModel"):
            skip = False
        if not skip:
            kept.append(line)
    reduced = "".join(kept)
    reduced = re.sub(r"\n{3,}", "\n\n", reduced)
    return reduced


# PLAIN LINE FILTERS

def drop_lines(text, pattern):
    return "".join(line for line in text.splitlines(keepends=True) if not re.search(pattern, line))


def reduce_lyt(text):
    def keep_entry(entry):
        name = entry.strip().strip("'").split(":")[0].strip()
        base = name.split(".")[0]
        return base not in DELETED_LAYERS

    def reduce_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        return "layer_map(" + ";".join(entry for entry in entries if keep_entry(entry)) + ")"

    text = re.sub(r"layer_map\(((?:'[^']*';?)+)\)", reduce_map, text)
    text = drop_lines(text, r"<connection>.*\b(V7|M8|V8|M9|V9|Pad)\b")
    text = drop_lines(text, r"<symbols>(V7|M8|V8|M9|V9)=")
    return text


def reduce_lyp(text):
    blocks = re.split(r"(?<=</properties>\n)", text)
    kept = []
    for block in blocks:
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", block)
        if source and int(source.group(1)) in DELETED_GDS_LAYERS:
            continue
        kept.append(block)
    return "".join(kept)


def fix_openlane_lists(text):
    # A list that lost its last entries must end on the new last one.
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.rstrip().endswith(",\\") and not re.match(r"^\s*[MV]\d", following):
            lines[index] = line.rstrip()[:-2] + "\"\n"
    return "".join(lines)


# CHECK

def scan_text(path, text, findings):
    for number, line in enumerate(text.splitlines(), start=1):
        if DELETED_WORD.search(line) or PAD_LAYER.search(line):
            findings.append(f"{path}:{number}: {line.strip()[:120]}")


def scan_gds(path, findings):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout Python module is needed to scan GDS layers")
    layout = kdb.Layout()
    layout.read(path)
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in DELETED_GDS_LAYERS:
            shapes = sum(cell.shapes(layer_index).size() for cell in layout.each_cell())
            if shapes:
                findings.append(f"{path}: layer {info.layer}/{info.datatype} "
                                f"({DELETED_GDS_LAYERS[info.layer]}) has {shapes} shapes")


def check_reduced(root):
    findings = []
    scanned = 0
    for folder, _, files in os.walk(root):
        for name in sorted(files):
            path = os.path.join(folder, name)
            if name.endswith(".gds"):
                scan_gds(path, findings)
            elif name.endswith(".gz"):
                with gzip.open(path, "rt", encoding="utf-8", errors="replace") as handle:
                    scan_text(path, handle.read(), findings)
            else:
                with open(path, encoding="utf-8", errors="replace") as handle:
                    scan_text(path, handle.read(), findings)
            scanned += 1
    return findings, scanned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--check-only", action="store_true")
    arguments = parser.parse_args()

    output = os.path.abspath(arguments.output)
    if not arguments.check_only:
        source = os.path.abspath(arguments.source)
        if not os.path.isdir(source):
            fail(f"no platform at {source}")
        if output.startswith(os.path.abspath(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) + os.sep):
            fail("the reduced platform must lie outside FLOW_HOME")
        if os.path.exists(output):
            shutil.rmtree(output)
        shutil.copytree(source, output, symlinks=False)

        tech_lef = os.path.join(output, "lef", "asap7_tech_1x_201209.lef")
        text, removed = reduce_tech_lef(read(tech_lef))
        write(tech_lef, text)
        print(f"tech LEF: removed {', '.join(removed)}")

        set_rc = os.path.join(output, "setRC.tcl")
        write(set_rc, drop_lines(read(set_rc), r"-(via|layer)\s+(V7|V8|V9|M8|M9)\b"))

        rules = os.path.join(output, "rcx_patterns.rules")
        write(rules, reduce_rcx_rules(read(rules)))

        tracks = os.path.join(output, "openRoad", "make_tracks.tcl")
        write(tracks, drop_lines(read(tracks), r"^make_tracks\s+(M8|M9|Pad)\s"))

        lyt = os.path.join(output, "KLayout", "asap7.lyt")
        write(lyt, reduce_lyt(read(lyt)))
        lyp = os.path.join(output, "KLayout", "asap7.lyp")
        write(lyp, reduce_lyp(read(lyp)))

        openlane = os.path.join(output, "openlane", "config.tcl")
        if os.path.exists(openlane):
            write(openlane, fix_openlane_lists(drop_lines(read(openlane), r"^\s*(V7|V8|V9|M8|M9)\s")))

        # The DRC deck stays the kit's own, read from the installed kit, so
        # that it applies as it stands; its copy would still name M8 and M9.
        deck = os.path.join(output, "drc", "asap7.lydrc")
        os.remove(deck)
        config = os.path.join(output, "config.mk")
        text = read(config)
        text, count = re.subn(r"^export KLAYOUT_DRC_FILE = .*$",
                              "export KLAYOUT_DRC_FILE = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc",
                              text, flags=re.M)
        if count != 1:
            fail("config.mk: KLAYOUT_DRC_FILE not found")
        write(config, text)

    findings, scanned = check_reduced(output)
    if findings:
        for finding in findings:
            print(finding, file=sys.stderr)
        fail(f"{len(findings)} references to deleted layers remain in {output}")
    if scanned == 0:
        fail(f"nothing to check in {output}")
    print(f"checked {scanned} files in {output}: no V7, M8, V8, M9, V9 or Pad")


if __name__ == "__main__":
    main()
