# Part of probe N1 (run.sh). # Wire widths written on the NDR nets, per layer, against the LEF58 width table
import collections, sys

table = {"M4": {0.024, 0.12, 0.216, 0.312, 0.408},
         "M5": {0.024, 0.12, 0.216, 0.312, 0.408, 0.504, 0.6, 0.696, 0.792, 0.888, 0.984},
         "M6": {0.032, 0.16, 0.288, 0.416, 0.544},
         "M7": {0.032, 0.16, 0.288, 0.416, 0.544}}
for case in sys.argv[1:]:
    widths = collections.Counter()
    vias = collections.Counter()
    for line in open(f"runs/{case}/ndr_widths.txt"):
        f = line.split()
        if f[1] == "via":
            vias[f[2]] += 1
        elif f[1] == "wire":
            # width across the routing direction of the segment
            widths[(f[2], float(f[3]))] += 1
    print(f"{case}:")
    for (layer, w), n in sorted(widths.items()):
        legal = "in table" if layer not in table or w in table[layer] else "NOT in table"
        print(f"  {layer} width {w:.3f} x{n}  {legal if layer in table else ''}")
    print("  vias:", dict(vias))
