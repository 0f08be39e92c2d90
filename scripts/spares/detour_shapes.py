#!/usr/bin/env python3
# Spare detour shapes

import argparse
import os

# The kit's signal wire estimate (setRC.tcl), in kohm and fF per um, laid as
# a ladder of sections
R_PER_UM = 3.23151e-2
C_PER_UM = 1.73323e-1
SEGMENTS = 10

# Wire between two stages in one group, and between two neighbouring groups
STAGE_WIRE_UM = 2.0
GROUP_WIRE_UM = 3.0

# Side inputs that open each arc. An input whose Liberty arcs carry a when
# condition gets one run per condition.
ARCS = {
    "NAND2x1": {"A": [{"B": 1}], "B": [{"A": 1}]},
    "NOR2x1": {"A": [{"B": 0}], "B": [{"A": 0}]},
    "XOR2x2": {"A": [{"B": 0}, {"B": 1}], "B": [{"A": 0}, {"A": 1}]},
    "AOI21x1": {"A1": [{"A2": 1, "B": 0}], "A2": [{"A1": 1, "B": 0}],
                "B": [{"A1": 0, "A2": 0}, {"A1": 1, "A2": 0}, {"A1": 0, "A2": 1}]},
    "OAI21x1": {"A1": [{"A2": 0, "B": 1}], "A2": [{"A1": 0, "B": 1}],
                "B": [{"A1": 1, "A2": 1}, {"A1": 1, "A2": 0}, {"A1": 0, "A2": 1}]},
    "INVx1": {"A": [{}]},
    "BUFx2": {"A": [{}]},
}
SUFFIX = {"LVT": "L", "SLVT": "SL"}

SINGLES = [("NAND2x1", "LVT"), ("NOR2x1", "LVT"), ("XOR2x2", "LVT"), ("AOI21x1", "LVT"),
           ("OAI21x1", "LVT"), ("INVx1", "LVT"), ("BUFx2", "LVT"),
           ("NAND2x1", "SLVT"), ("INVx1", "SLVT")]
CHAINS = [("INVx1", "NOR2x1", "LVT"), ("NOR2x1", "INVx1", "LVT"), ("NAND2x1", "NAND2x1", "LVT"),
          ("XOR2x2", "OAI21x1", "LVT"), ("INVx1", "NAND2x1", "LVT"), ("INVx1", "NAND2x1", "SLVT")]
SHARED_KIND, SHARED_PIN, SHARED_INPUTS = "NOR2x1", "B", 8

parser = argparse.ArgumentParser()
parser.add_argument("--wires", type=float, nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def cell(kind, flavour="LVT"):
    return f"{kind}_ASAP7_75t_{SUFFIX[flavour]}"


def arc_options(kind):
    for pin, sides in ARCS[kind].items():
        for side in sides:
            label = pin
            if len(sides) > 1:
                label += "(" + ",".join(f"{name}={value}" for name, value in side.items()) + ")"
            yield pin, side, label


def pins(path, pin, net, side):
    connections = [f".{pin}({net})"]
    connections += [f".{name}({'hi' if value else 'lo'}_{path})" for name, value in side.items()]
    return connections


# Build the paths: a driver, the spares and the three far loads. Each path
# has ports of its own for the side inputs, because a constant port that fans
# out to every path would bring its slow slew into every driver's output slew.
ports, wires, cells, shapes, nets = [], [], [], [], []


def driver(path, net):
    cells.append(f"  {cell('NAND2x1')} u_{path}_drive (.A(a_{path}), .B(hi_{path}), .Y({net}));")


def far_loads(path, net):
    cells.append(f"  {cell('NAND2x1')} u_{path}_load0 (.A({net}), .B(hi_{path}), .Y(y_{path}));")
    for k in (1, 2):
        cells.append(f"  {cell('NAND2x1')} u_{path}_load{k} (.A({net}), .B(hi_{path}), .Y());")
    return [f"u_{path}_load{k}:A" for k in range(3)]


def new_path(shape, flavour, arc, wire="2 x {} um"):
    path = f"p{len(shapes):02d}"
    ports.extend([f"a_{path}", f"hi_{path}", f"lo_{path}", f"y_{path}"])
    shapes.append((path, shape, flavour, arc, wire))
    return path


# Reference path without a spare
path = new_path("reference", "-", "-", "none")
wires.append(f"n_{path}")
driver(path, f"n_{path}")
far_loads(path, f"n_{path}")

# One spare, with the reach's wire in and out
for kind, flavour in SINGLES:
    for pin, side, label in arc_options(kind):
        path = new_path(kind, flavour, label)
        wires.extend([f"n_in_{path}", f"n_out_{path}"])
        driver(path, f"n_in_{path}")
        inputs = ", ".join(pins(path, pin, f"n_in_{path}", side))
        cells.append(f"  {cell(kind, flavour)} u_{path}_gate ({inputs}, .Y(n_out_{path}));")
        loads = far_loads(path, f"n_out_{path}")
        nets.append(("reach", f"n_in_{path}", f"u_{path}_drive:Y", [[f"u_{path}_gate:{pin}"]], []))
        nets.append(("reach", f"n_out_{path}", f"u_{path}_gate:Y", [loads], []))

# Two spares of one group in a row
for first, second, flavour in CHAINS:
    for pin1, side1, label1 in arc_options(first):
        for pin2, side2, label2 in arc_options(second):
            path = new_path(f"{first} > {second}", flavour, f"{label1} > {label2}")
            wires.extend([f"n_in_{path}", f"n_mid_{path}", f"n_out_{path}"])
            driver(path, f"n_in_{path}")
            inputs = ", ".join(pins(path, pin1, f"n_in_{path}", side1))
            cells.append(f"  {cell(first, flavour)} u_{path}_first ({inputs}, .Y(n_mid_{path}));")
            inputs = ", ".join(pins(path, pin2, f"n_mid_{path}", side2))
            cells.append(f"  {cell(second, flavour)} u_{path}_second ({inputs}, .Y(n_out_{path}));")
            loads = far_loads(path, f"n_out_{path}")
            nets.append(("reach", f"n_in_{path}", f"u_{path}_drive:Y", [[f"u_{path}_first:{pin1}"]], []))
            nets.append(("stage", f"n_mid_{path}", f"u_{path}_first:Y", [[f"u_{path}_second:{pin2}"]], []))
            nets.append(("reach", f"n_out_{path}", f"u_{path}_second:Y", [loads], []))

# Spare inputs added to a net with its own loads, in two neighbouring groups
path = new_path(f"{SHARED_INPUTS} inputs on a shared net", "LVT", f"{SHARED_KIND} {SHARED_PIN}",
                f"{{}} + {GROUP_WIRE_UM:g} um")
wires.append(f"n_{path}")
driver(path, f"n_{path}")
loads = far_loads(path, f"n_{path}")
spares = []
for k in range(SHARED_INPUTS):
    cells.append(f"  {cell(SHARED_KIND)} u_{path}_spare{k} (.{SHARED_PIN}(n_{path}), .A(lo_{path}), .Y());")
    spares.append(f"u_{path}_spare{k}:{SHARED_PIN}")
half = SHARED_INPUTS // 2
nets.append(("shared", f"n_{path}", f"u_{path}_drive:Y", [spares[:half], spares[half:]], loads))

os.makedirs(args.out, exist_ok=True)

# Write the netlist and the list of paths
with open(os.path.join(args.out, "spare_shapes.v"), "w") as out:
    out.write(f"module spare_shapes ({', '.join(ports)});\n")
    out.write(f"  input {', '.join(p for p in ports if not p.startswith('y_'))};\n")
    out.write(f"  output {', '.join(p for p in ports if p.startswith('y_'))};\n")
    out.write(f"  wire {', '.join(wires)};\n\n")
    out.write("\n".join(cells) + "\nendmodule\n")
with open(os.path.join(args.out, "shapes.txt"), "w") as out:
    for row in shapes:
        out.write("\t".join(row) + "\n")
print(f"detour_shapes: {len(shapes)} paths, {len(cells)} cells in {args.out}/spare_shapes.v")


# Write one net as ladders of sections. Each entry of branches is the set of
# pins at the end of one more ladder, and the first ladder starts at the driver.
def write_net(out, name, driver_pin, lengths, branches, near):
    total = sum(C_PER_UM * length for length in lengths)
    caps, resistors = [], []
    node, count = driver_pin, 0
    ends = []
    for length in lengths:
        r = R_PER_UM * length / SEGMENTS
        c = C_PER_UM * length / SEGMENTS
        for _ in range(SEGMENTS):
            count += 1
            next_node = f"{name}:{count}"
            caps.append((next_node, c))
            resistors.append((node, next_node, r))
            node = next_node
        ends.append(node)
    for end, branch in zip(ends, branches):
        for pin in branch:
            resistors.append((end, pin, 0.000001))
    for pin in near:
        resistors.append((driver_pin, pin, 0.000001))
    out.write(f"*D_NET {name} {total:.6f}\n*CONN\n*I {driver_pin} O\n")
    for pin in near + [pin for branch in branches for pin in branch]:
        out.write(f"*I {pin} I\n")
    out.write("*CAP\n")
    for index, (node, c) in enumerate(caps, 1):
        out.write(f"{index} {node} {c:.6f}\n")
    out.write("*RES\n")
    for index, (a, b, r) in enumerate(resistors, 1):
        out.write(f"{index} {a} {b} {r:.6f}\n")
    out.write("*END\n\n")


# Write the parasitics of each wire length. The reach's nets are left out at
# no wire, so that those pins see their pin load alone.
for wire in args.wires:
    name = os.path.join(args.out, f"wire_{wire:g}.spef")
    with open(name, "w") as out:
        out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "spare_shapes"\n*DATE "0"\n*VENDOR "none"\n'
                  '*PROGRAM "detour_shapes.py"\n*VERSION "0"\n*DESIGN_FLOW "PIN_CAP NONE"\n'
                  '*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                  '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n')
        for role, net_name, driver_pin, branches, near in nets:
            if role == "reach" and wire > 0:
                write_net(out, net_name, driver_pin, [wire], branches, near)
            elif role == "stage":
                write_net(out, net_name, driver_pin, [STAGE_WIRE_UM], branches, near)
            elif role == "shared" and wire > 0:
                write_net(out, net_name, driver_pin, [wire, GROUP_WIRE_UM], branches, near)
            elif role == "shared":
                write_net(out, net_name, driver_pin, [GROUP_WIRE_UM], branches[1:], near + branches[0])
    print(f"detour_shapes: {wire:g} um per reach net in {name}")
