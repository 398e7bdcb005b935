#!/usr/bin/env python3
"""Tie-step test inputs and checks.

packed_ties.py PACKED N: the packed netlist has N flip-flops whose data input
comes from a tie cell of their own.
packed_ties.py --share TIED OUT: a copy of a tied netlist in which a second
flip-flop reads the first tie cell's output.
"""
import json
import sys


def cells_of(path):
    design = json.load(open(path))
    tops = [m for m in design["modules"].values() if str(m.get("attributes", {}).get("top", "0")).strip("0")]
    module = tops[0] if len(tops) == 1 else design["modules"]["top"]
    return design, module["cells"]


if sys.argv[1] == "--share":
    design, cells = cells_of(sys.argv[2])
    tie = next(name for name in cells if name.endswith("$tie"))
    other = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF" and f"{name}$tie" not in cells)
    cells[other]["connections"]["DI"] = list(cells[tie]["connections"]["Z"])
    json.dump(design, open(sys.argv[3], "w"))
    sys.exit(0)

design, cells = cells_of(sys.argv[1])
drivers = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                drivers[bit] = name
tied = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
        and drivers.get((cell["connections"].get("DI") or [None])[0], "").endswith("$tie")]
print(f"packed_ties.py: {len(tied)} flip-flops on their own tie cell")
sys.exit(0 if len(tied) == int(sys.argv[2]) else 1)
