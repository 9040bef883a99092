# Part of probe N1 (run.sh). # Netlist and hand placement for the NDR probe
import random
random.seed(7)

CORE_LO, CORE_HI = 5.0, 155.0

# CLOCK TREE
# name: (x, y, parent)
buffers = {
    "clk_root": (80, 12, None),
    "clk_a0": (35, 50, "clk_root"),
    "clk_a1": (125, 50, "clk_root"),
    "clk_b00": (20, 105, "clk_a0"),
    "clk_b01": (70, 140, "clk_a0"),
    "clk_b10": (100, 110, "clk_a1"),
    "clk_b11": (145, 140, "clk_a1"),
}
leaves = {}
for b in ("clk_b00", "clk_b01", "clk_b10", "clk_b11"):
    x, y, _ = buffers[b]
    for i, (dx, dy) in enumerate(((-12, -40), (12, -25))):
        lx = min(max(x + dx, 8), 150)
        ly = min(max(y + dy, 8), 150)
        leaves[f"{b}_l{i}"] = (lx, ly, b)
all_bufs = dict(buffers)
all_bufs.update(leaves)

insts = []      # (cell, name, {pin: net}, x, y)
flops = []      # (name, x, y, clock net)
# Flops near a trunk buffer hang off a small local buffer, so that every
# trunk net drives buffers only and global route treats it as non-leaf.
for name, (x, y, parent) in all_bufs.items():
    in_net = "clk" if parent is None else f"{parent}_out"
    insts.append(("BUFx12f_ASAP7_75t_L", name, {"A": in_net, "Y": f"{name}_out"}, x, y))
    flop_net = f"{name}_out"
    count = 8
    if name in buffers:
        local = f"{name}_local"
        insts.append(("BUFx2_ASAP7_75t_L", local, {"A": f"{name}_out", "Y": f"{local}_out"}, x + 3, y + 1))
        flop_net = f"{local}_out"
        count = 4
    for k in range(count):
        fx = x + random.uniform(-4, 4)
        fy = y + random.uniform(-4, 4)
        flops.append((f"{name}_ff{k}", fx, fy, flop_net))

ndr_nets = [f"{b}_out" for b in buffers]
clock_nets = ["clk"] + [f"{b}_out" for b in all_bufs] + [f"{b}_local_out" for b in buffers]

# SIGNAL LOGIC
n_gates = 1200
gate_pos = [(random.uniform(CORE_LO + 1, CORE_HI - 2), random.uniform(CORE_LO + 1, CORE_HI - 1)) for _ in range(n_gates)]
flop_q = [f"{f[0]}_qn" for f in flops]
drivers = [(f[1], f[2], q) for f, q in zip(flops, flop_q)]
n_in = 8
for i in range(n_in):
    drivers.append((CORE_LO, CORE_LO + 15 * (i + 1), f"din[{i}]"))
gate_out = []
for g in range(n_gates):
    x, y = gate_pos[g]
    r = random.random()
    radius = 8 if r < 0.7 else (40 if r < 0.95 else 200)
    picks = []
    for _ in range(2):
        cand = [d for d in drivers if abs(d[0] - x) + abs(d[1] - y) < radius]
        if not cand:
            cand = drivers
        picks.append(random.choice(cand)[2])
    out = f"g{g}_y"
    cell = random.choice(["NAND2xp5_ASAP7_75t_L", "XOR2xp5_ASAP7_75t_L", "NOR2xp33_ASAP7_75t_L"])
    insts.append((cell, f"g{g}", {"A": picks[0], "B": picks[1], "Y": out}, x, y))
    drivers.append((x, y, out))
    gate_out.append((x, y, out))

# flop D pins from nearby late gates, some far
for (name, fx, fy, ck), q in zip(flops, flop_q):
    r = random.random()
    radius = 10 if r < 0.8 else 200
    cand = [d for d in gate_out[n_gates // 2:] if abs(d[0] - fx) + abs(d[1] - fy) < radius] or gate_out
    d = random.choice(cand)[2]
    insts.append(("DFFHQNx1_ASAP7_75t_L", name, {"CLK": ck, "D": d, "QN": q}, fx, fy))

# outputs from the last gates
outs = [gate_out[-1 - i][2] for i in range(8)]
for i, o in enumerate(outs):
    insts.append(("BUFx2_ASAP7_75t_L", f"obuf{i}", {"A": o, "Y": f"dout[{i}]"}, 150.0, 15.0 * (i + 1)))

nets = set()
for _, _, pins, _, _ in insts:
    nets.update(pins.values())
ports = {"clk"} | {f"din[{i}]" for i in range(n_in)} | {f"dout[{i}]" for i in range(8)}
with open("probe.v", "w") as f:
    f.write("module probe (clk, din, dout);\n  input clk;\n  input [7:0] din;\n  output [7:0] dout;\n")
    for n in sorted(nets - ports):
        f.write(f"  wire {n};\n")
    for cell, name, pins, _, _ in insts:
        conns = ", ".join(f".{p}({n})" for p, n in pins.items())
        f.write(f"  {cell} {name} ({conns});\n")
    f.write("endmodule\n")

with open("place.tcl", "w") as f:
    for cell, name, pins, x, y in insts:
        f.write(f"place_inst -name {name} -location {{{x:.3f} {y:.3f}}} -status PLACED\n")

with open("nets.tcl", "w") as f:
    f.write("set ndr_nets {" + " ".join(ndr_nets) + "}\n")
    f.write("set clock_nets {" + " ".join(clock_nets) + "}\n")
print(len(insts), "instances", len(flops), "flops", len(ndr_nets), "ndr nets")
