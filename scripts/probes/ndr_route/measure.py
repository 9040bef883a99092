# Part of probe N1 (run.sh). # Wire widths on NDR nets, from the routed database
import os
import odb

case = os.environ["NDR_CASE"]
run = f"runs/{case}"
if "NDR_CLOCK_LAYERS" in os.environ:
    run = f"runs/{case}_{os.environ['NDR_CLOCK_LAYERS']}"
db = odb.dbDatabase.create()
odb.read_db(db, f"{run}/routed.odb")
block = db.getChip().getBlock()
ndr_nets = open("nets.tcl").read().split("{")[1].split("}")[0].split()
dbu = block.getDbUnitsPerMicron()
with open(f"{run}/ndr_widths.txt", "w") as out:
    for name in ndr_nets:
        net = block.findNet(name)
        wire = net.getWire()
        rule = net.getNonDefaultRule()
        out.write(f"{name} rule {rule.getName() if rule else None}\n")
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while itr.getNextPath(path):
            while itr.getNextShape(shape):
                s = shape.shape
                if s.isVia():
                    via = s.getTechVia() or s.getVia()
                    out.write(f"{name} via {via.getName()}\n")
                    continue
                dx = (s.xMax() - s.xMin()) / dbu
                dy = (s.yMax() - s.yMin()) / dbu
                layer = s.getTechLayer()
                out.write(f"{name} wire {layer.getName()} {min(dx, dy):.3f} {max(dx, dy):.3f}\n")
