#!/usr/bin/env python3
"""Local constant drivers for flip-flop data inputs of a yosys ECP5 netlist.

nextpnr-ecp5 drives every constant input from one cell, so a flip-flop whose
data input is a constant is tied by a net to a single place on the die, and
the placer pulls it there, away from the logic it feeds. Each such
flip-flop gets its own LUT4 of constant output instead, which nextpnr packs
beside it.

tie: give every flip-flop with a constant data input its own constant LUT4.
verify: a tied netlist may differ from its source only in those inputs, each
now driven by a LUT4 of the same constant value that drives nothing else.
"""
import argparse
import json
import sys
from pathlib import Path

INIT = {"0": "0" * 16, "1": "1" * 16}
INPUTS = ("A", "B", "C", "D")


def fail(message):
    sys.exit(f"tie_cells.py: {message}")


def top_module(design):
    tops = [m for m in design["modules"].values() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules")
    return tops[0]


def tie(design):
    module = top_module(design)
    cells = module["cells"]
    highest = 1
    for cell in cells.values():
        for bits in cell["connections"].values():
            highest = max([highest] + [b for b in bits if isinstance(b, int)])
    for net in module["netnames"].values():
        highest = max([highest] + [b for b in net["bits"] if isinstance(b, int)])
    added = 0
    for name in list(cells):
        cell = cells[name]
        if cell["type"] != "TRELLIS_FF":
            continue
        data = cell["connections"].get("DI")
        if data is None:
            fail(f"{name} has no DI port")
        if len(data) != 1 or data[0] not in INIT:
            continue
        highest += 1
        tie_name = f"{name}$tie"
        cells[tie_name] = {
            "hide_name": 0, "type": "LUT4", "parameters": {"INIT": INIT[data[0]]}, "attributes": {},
            "port_directions": {**{port: "input" for port in INPUTS}, "Z": "output"},
            "connections": {**{port: ["0"] for port in INPUTS}, "Z": [highest]},
        }
        module["netnames"][tie_name] = {"hide_name": 0, "bits": [highest], "attributes": {}}
        cell["connections"]["DI"] = [highest]
        added += 1
    return f"{added} flip-flops with a constant data input tied locally"


def verify(source, tied):
    before, after = top_module(source)["cells"], top_module(tied)["cells"]
    problems = []
    drivers, readers = {}, {}
    for name, cell in after.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"].get(port) == "output":
                    drivers[bit] = (name, cell)
                elif isinstance(bit, int):
                    readers[bit] = readers.get(bit, 0) + 1
    for name, cell in after.items():
        if name not in before:
            if not name.endswith("$tie") or cell["type"] != "LUT4":
                problems.append(f"{name} is new and not a tie cell")
            continue
        for port, bits in cell["connections"].items():
            old = before[name]["connections"].get(port)
            if bits == old:
                continue
            if cell["type"] != "TRELLIS_FF" or port != "DI" or old is None or old[0] not in INIT:
                problems.append(f"{name}.{port} changed")
                continue
            driver = drivers.get(bits[0])
            if driver is None or driver[1]["type"] != "LUT4" or driver[1]["parameters"].get("INIT") != INIT[old[0]] \
                    or any(driver[1]["connections"][p] != ["0"] for p in INPUTS) or readers.get(bits[0]) != 1:
                problems.append(f"{name}.DI is not tied to a constant {old[0]} of its own")
    for name in before:
        if name not in after:
            problems.append(f"{name} is gone")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("tie", "verify"))
    parser.add_argument("source")
    parser.add_argument("result")
    args = parser.parse_args()
    source = json.loads(Path(args.source).read_text())
    if args.step == "verify":
        problems = verify(source, json.loads(Path(args.result).read_text()))
        for problem in problems[:20]:
            print(f"tie_cells.py: {problem}")
        if problems:
            sys.exit(1)
        print("tie_cells.py: only constant flip-flop inputs differ, each on a constant LUT4 of its own")
        return
    summary = tie(source)
    Path(args.result).write_text(json.dumps(source))
    print(f"tie_cells.py: {summary}")


if __name__ == "__main__":
    main()
