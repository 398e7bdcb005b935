#!/usr/bin/env python3
"""Leave unread carry outputs unconnected in a netlist for nextpnr.

A chain's last carry output forms a net in the yosys JSON even when nothing
reads it, and nextpnr then puts a feed-out cell of two logic slots behind the
chain. With --verify, a cut netlist is compared with its source: it must
differ only in CCU2C carry outputs set to x, and none of them may be read.
"""
import argparse
import json
import sys
from pathlib import Path


def read_bits(module):
    bits = set()
    for cell in module.get("cells", {}).values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"carry_ends.py: cell of type {cell['type']} without port directions")
        for port, connected in cell["connections"].items():
            if directions.get(port) != "output":
                bits.update(b for b in connected if isinstance(b, int))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            bits.update(b for b in port["bits"] if isinstance(b, int))
    return bits


def cut(design):
    count = 0
    for module in design["modules"].values():
        read = read_bits(module)
        for cell in module.get("cells", {}).values():
            if cell["type"] != "CCU2C":
                continue
            carry = cell["connections"].get("COUT", [])
            if len(carry) != 1:
                sys.exit(f"carry_ends.py: CCU2C with {len(carry)} carry output bits")
            if isinstance(carry[0], int) and carry[0] not in read:
                cell["connections"]["COUT"] = ["x"]
                count += 1
    return count


def verify(source, result):
    problems = []
    for name, module in source["modules"].items():
        read = read_bits(module)
        other = result["modules"].get(name)
        if other is None or other.get("ports") != module.get("ports"):
            problems.append(f"module {name} differs in its ports")
            continue
        cells, other_cells = module.get("cells", {}), other.get("cells", {})
        if cells.keys() != other_cells.keys():
            problems.append(f"module {name} differs in its cells")
            continue
        for cell_name, cell in cells.items():
            new = other_cells[cell_name]
            for port, connected in cell["connections"].items():
                changed = new["connections"].get(port)
                if changed == connected:
                    continue
                if cell["type"] != "CCU2C" or port != "COUT" or changed != ["x"]:
                    problems.append(f"{cell_name}.{port} changed")
                elif connected[0] in read:
                    problems.append(f"{cell_name}.COUT is cut but is read")
            if new["connections"].keys() != cell["connections"].keys() or \
                    new["type"] != cell["type"] or new.get("parameters") != cell.get("parameters"):
                problems.append(f"{cell_name} changed")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verify", action="store_true", help="check a cut netlist against its source")
    parser.add_argument("source")
    parser.add_argument("result")
    args = parser.parse_args()
    source = json.loads(Path(args.source).read_text())
    if args.verify:
        problems = verify(source, json.loads(Path(args.result).read_text()))
        for problem in problems[:20]:
            print(f"carry_ends.py: {problem}")
        if problems:
            sys.exit(1)
        print("carry_ends.py: only unread carry outputs are cut")
        return
    count = cut(source)
    Path(args.result).write_text(json.dumps(source))
    print(f"carry_ends.py: {count} unread carry outputs cut")


if __name__ == "__main__":
    main()
