#!/usr/bin/env python3
# Spare detour wires

import sys

# The kit's signal wire estimate (setRC.tcl), in kohm and fF per um, laid as
# a ladder of sections into and out of each spare
R_PER_UM = 3.23151e-2
C_PER_UM = 1.73323e-1
SEGMENTS = 10

if len(sys.argv) != 3:
    sys.exit("usage: wire_spef.py LENGTH_UM OUTPUT")

length = float(sys.argv[1])
out = open(sys.argv[2], "w")

out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "spare_path"\n*DATE "0"\n*VENDOR "none"\n'
          '*PROGRAM "make_spef.py"\n*VERSION "0"\n*DESIGN_FLOW "PIN_CAP NONE"\n'
          '*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
          '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n')

def net(name, driver, loads):
    r = R_PER_UM * length / SEGMENTS
    c = C_PER_UM * length / SEGMENTS
    total = C_PER_UM * length
    out.write(f"*D_NET {name} {total:.6f}\n*CONN\n*I {driver} O\n")
    for load in loads:
        out.write(f"*I {load} I\n")
    out.write("*CAP\n")
    nodes = [driver] + [f"{name}:{k}" for k in range(1, SEGMENTS)] + [f"{name}:{SEGMENTS}"]
    index = 1
    for node in nodes[1:]:
        out.write(f"{index} {node} {c:.6f}\n")
        index += 1
    out.write("*RES\n")
    index = 1
    for a, b in zip(nodes[:-1], nodes[1:]):
        out.write(f"{index} {a} {b} {r:.6f}\n")
        index += 1
    for load in loads:
        out.write(f"{index} {nodes[-1]} {load} 0.000001\n")
        index += 1
    out.write("*END\n\n")

for flavour in ("l", "sl"):
    net(f"n_in_{flavour}", f"u_{flavour}_drive:Y", [f"u_{flavour}_gate:A"])
    net(f"n_out_{flavour}", f"u_{flavour}_gate:Y",
        [f"u_{flavour}_load{k}:A" for k in range(3)])
out.close()
print(f"wire_spef: {length:g} um into and out of each spare in {sys.argv[2]}")
