#!/usr/bin/env python3
"""Fault for the carry-ends check: cut the first carry output that is read."""
import json
import sys
from pathlib import Path

design = json.loads(Path(sys.argv[1]).read_text())
module = design["modules"]["ops"]
read = set()
for cell in module["cells"].values():
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] != "output":
            read.update(b for b in bits if isinstance(b, int))
for name, cell in sorted(module["cells"].items()):
    bits = cell["connections"].get("COUT", [])
    if cell["type"] == "CCU2C" and bits and bits[0] in read:
        cell["connections"]["COUT"] = ["x"]
        print(f"cut_read.py: carry output of {name} cut")
        break
else:
    sys.exit("cut_read.py: no read carry output")
Path(sys.argv[2]).write_text(json.dumps(design))
