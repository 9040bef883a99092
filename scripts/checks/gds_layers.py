#!/usr/bin/env python3
"""Usage: gds_layers.py GDS REDUCED_LYT KIT_LYT"""
import re
import sys


def fail(detail):
    print(f"FAIL gds_layers: {detail}")
    sys.exit(1)


def read_technology(path):
    """Layer numbers by name, and the metal and via stack from bottom to top."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    numbers = {}
    for entries in re.findall(r"layer_map\(((?:'[^']*';?)+)\)", text):
        for entry in re.findall(r"'([^']*)'", entries):
            match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
            if not match:
                fail(f"unread layer map entry in {path}: {entry}")
            numbers.setdefault(match.group(1).split(".")[0], set()).add(int(match.group(2)))
    symbols = re.findall(r"<symbols>(\w+)='([^']*)'</symbols>", text)
    if len(symbols) != text.count("<symbols>"):
        fail(f"unread symbols entry in {path}")
    for name, value in symbols:
        match = re.fullmatch(r"(\d+)/\d+", value)
        if match:
            numbers.setdefault(name, set()).add(int(match.group(1)))
        elif re.fullmatch(r"[MV]\d+", name):
            fail(f"unread symbol in {path}: {name}='{value}'")
    stack = []
    for connection in re.findall(r"<connection>([^<]*)</connection>", text):
        parts = [part.strip() for part in connection.split(",")]
        if len(parts) != 3:
            fail(f"unread connection in {path}: {connection}")
        for part in parts:
            if re.fullmatch(r"[MV]\d+|Pad", part) and part not in stack:
                stack.append(part)
    if not numbers or not stack:
        fail(f"no layer map or connections in {path}")
    return numbers, stack


def main():
    if len(sys.argv) != 4:
        fail("usage: gds_layers.py GDS REDUCED_LYT KIT_LYT")
    gds, reduced_lyt, kit_lyt = sys.argv[1:]

    reduced_numbers, reduced_stack = read_technology(reduced_lyt)
    kit_numbers, kit_stack = read_technology(kit_lyt)
    if reduced_stack[-1] != "M7":
        fail(f"the reduced stack in {reduced_lyt} ends on {reduced_stack[-1]}, not M7")
    if "M7" not in kit_stack:
        fail(f"no M7 in the stack of {kit_lyt}")

    # Everything that the kit stacks above M7 (V7, M8, V8, M9 and up) is
    # forbidden, by its layer number in any datatype.
    above = kit_stack[kit_stack.index("M7") + 1:]
    forbidden = {}
    for name in above:
        for number in kit_numbers.get(name, set()):
            forbidden[number] = name
    if not {"V7", "M8", "V8", "M9"} <= set(forbidden.values()):
        fail(f"{kit_lyt} gives no layer number for some of V7, M8, V8, M9")
    mapped = sorted(number for name, numbers in reduced_numbers.items() for number in numbers if number in forbidden)
    if mapped:
        fail(f"the reduced layer map still maps {', '.join(forbidden[number] for number in mapped)}")

    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout Python module is missing")
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except Exception as error:  # klayout raises its own RuntimeError types
        fail(f"cannot read {gds}: {error}")
    if layout.top_cell() is None:
        fail(f"{gds} has no top cell")

    found = []
    present = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes == 0:
            continue
        if info.layer in forbidden:
            found.append(f"{forbidden[info.layer]} ({info.layer}/{info.datatype}): {shapes} shapes")
        for name in reduced_stack:
            if info.layer in reduced_numbers.get(name, set()):
                present.add(name)
    if found:
        fail(f"{gds} has shapes above M7: {'; '.join(found)}")

    # Every layer of the kept stack must hold shapes, or the layer numbers
    # above do not describe this GDS and its clean result means nothing.
    missing = [name for name in reduced_stack if name != "V0" and name not in present]
    if missing:
        fail(f"{gds} has no shape on {', '.join(missing)}")
    highest_metal = max((name for name in present if name.startswith("M")), key=reduced_stack.index)
    print(f"PASS gds_layers: no shape on {', '.join(above)} in {gds} "
          f"(layers {', '.join(str(number) for number in sorted(forbidden))}); highest metal {highest_metal}")


if __name__ == "__main__":
    main()
