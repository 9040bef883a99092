# Part of probe N1 (run.sh). # Count detailed-route violations by type, layer and NDR involvement
import collections, re, sys

ndr = set(open("nets.tcl").read().split("{")[1].split("}")[0].split())
for case in sys.argv[1:]:
    text = open(f"runs/{case}/drc.rpt").read()
    items = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n.*?on Layer (\S+)", text, re.S)
    by_type = collections.Counter((t.strip(), layer) for t, _, layer in items)
    on_ndr = collections.Counter(t.strip() for t, srcs, _ in items
                                 if any(s.startswith("net:") and s[4:] in ndr for s in srcs.split()))
    print(f"{case}: {len(items)} violations")
    for (t, layer), n in sorted(by_type.items()):
        print(f"  {t:30s} {layer:4s} {n}")
    print(f"  involving NDR nets: {dict(on_ndr)}")
