#!/usr/bin/env python3
"""Carry-chain ends of a yosys ECP5 netlist, rebuilt for nextpnr.

nextpnr puts a feed-in cell (two logic slots) in front of every chain whose
carry input is a net, constants included, and a feed-out cell behind every
chain whose last carry output is a net, read or not.

heads: a chain that starts from a constant carry gets a first half-slice
that makes that carry from its LUT, and a chain whose last carry is read
gets a half-slice that brings the carry out as a sum, so the chain's ends
need no cell of nextpnr's. The carry inputs stay tied to their constants,
which the new first half ignores, so the netlist still simulates.
cut: the carry inputs of those chains and every unread carry output are set
to x, for place and route only.
verify: a cut netlist may differ from its source only in those ports.
"""
import argparse
import json
import sys
from pathlib import Path

# INIT strings are written MSB first. A half's LUT4 is the propagate term and
# its low four bits, as a LUT2 of A and B, the generate term.
HEAD_INIT = "0000000000001000"     # B, C, D tied high: no propagate, generate A
PASS_INIT = "0" * 16               # all inputs high: no propagate, sum is the carry in
HALF_PORTS = ("A", "B", "C", "D")


def fail(message):
    sys.exit(f"carry_ends.py: {message}")


def directions(cell):
    found = cell.get("port_directions")
    if found is None:
        fail(f"cell of type {cell['type']} without port directions")
    return found


def readers(module):
    """bit -> list of (cell name, port) reading it; module outputs as (None, name)."""
    found = {}
    for name, cell in module.get("cells", {}).items():
        ports = directions(cell)
        for port, bits in cell["connections"].items():
            if ports.get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        found.setdefault(bit, []).append((name, port))
    for port_name, port in module.get("ports", {}).items():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    found.setdefault(bit, []).append((None, port_name))
    return found


def is_head(cell):
    connections = cell["connections"]
    return (cell["type"] == "CCU2C" and cell["parameters"].get("INIT0") == HEAD_INIT
            and all(connections[p] == ["1"] for p in ("B0", "C0", "D0")))


def chains(module, read):
    """Chains whose carry input is a constant, with every inner carry read by
    the next cell alone."""
    cells = module["cells"]
    by_carry_in = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            bit = cell["connections"]["CIN"][0]
            if isinstance(bit, int):
                by_carry_in.setdefault(bit, []).append(name)
    found = []
    for name, cell in sorted(cells.items()):
        if cell["type"] != "CCU2C" or cell["connections"]["CIN"][0] not in ("0", "1"):
            continue
        chain = [name]
        while True:
            carry = cells[chain[-1]]["connections"]["COUT"][0]
            following = by_carry_in.get(carry, []) if isinstance(carry, int) else []
            if len(following) != 1:
                break
            if len(read.get(carry, [])) != 1:
                chain = None
                break
            chain.append(following[0])
        if chain is None:
            continue
        if any(cells[c]["parameters"].get(f"INJECT1_{h}") != "NO" for c in chain for h in (0, 1)):
            continue
        found.append(chain)
    return found


def rebuild(module, chain, read, next_bit):
    cells = module["cells"]
    template = cells[chain[0]]
    carry_in = template["connections"]["CIN"][0]
    last_carry = cells[chain[-1]]["connections"]["COUT"][0]

    def spare():
        return {"in": ["1"] * 4, "init": PASS_INIT, "sum": next_bit()}

    halves = [{"in": [carry_in, "1", "1", "1"], "init": HEAD_INIT, "sum": next_bit()}]
    for name in chain:
        connections, parameters = cells[name]["connections"], cells[name]["parameters"]
        for h in (0, 1):
            halves.append({"in": [connections[f"{p}{h}"][0] for p in HALF_PORTS],
                           "init": parameters[f"INIT{h}"], "sum": connections[f"S{h}"][0]})
    if read.get(last_carry):
        halves.append({"in": ["1"] * 4, "init": PASS_INIT, "sum": last_carry})
    else:
        # the top half of an odd-width sum is there only to fill its slice
        while len(halves) > 2 and not read.get(halves[-1]["sum"]):
            halves.pop()
    if len(halves) % 2:
        halves.append(spare())

    names = list(chain) + [f"{chain[-1]}$carry_end{k}" for k in range(len(halves) // 2 - len(chain))]
    carry = carry_in
    for index, name in enumerate(names):
        cell = json.loads(json.dumps(template))
        low, high = halves[2 * index], halves[2 * index + 1]
        cell["parameters"] = {"INIT0": low["init"], "INIT1": high["init"],
                              "INJECT1_0": "NO", "INJECT1_1": "NO"}
        connections = {"CIN": [carry]}
        for h, half in ((0, low), (1, high)):
            for port, value in zip(HALF_PORTS, half["in"]):
                connections[f"{port}{h}"] = [value]
            connections[f"S{h}"] = [half["sum"]]
        carry = next_bit()
        connections["COUT"] = [carry]
        cell["connections"] = connections
        cells[name] = cell
    return len(names) - len(chain)


def heads(design):
    rebuilt = added = 0
    for module in design["modules"].values():
        if "cells" not in module:
            continue
        read = readers(module)
        top = max([b for c in module["cells"].values() for bits in c["connections"].values()
                   for b in bits if isinstance(b, int)] +
                  [b for p in module.get("ports", {}).values() for b in p["bits"] if isinstance(b, int)] +
                  [b for n in module.get("netnames", {}).values() for b in n["bits"] if isinstance(b, int)])
        counter = iter(range(top + 1, 1 << 62))

        def next_bit():
            return next(counter)

        for chain in chains(module, read):
            added += rebuild(module, chain, read, next_bit)
            rebuilt += 1
    return f"{rebuilt} chains rebuilt with their own carry in, {added:+d} cells"


def cut(design):
    floated = unread = 0
    for module in design["modules"].values():
        read = readers(module)
        for cell in module.get("cells", {}).values():
            if cell["type"] != "CCU2C":
                continue
            connections = cell["connections"]
            if is_head(cell) and connections["CIN"][0] in ("0", "1"):
                connections["CIN"] = ["x"]
                floated += 1
            carry = connections["COUT"]
            if len(carry) != 1:
                fail(f"CCU2C with {len(carry)} carry output bits")
            if isinstance(carry[0], int) and not read.get(carry[0]):
                connections["COUT"] = ["x"]
                unread += 1
    return f"{floated} carry inputs left undriven, {unread} unread carry outputs cut"


def verify(source, result):
    problems = []
    for name, module in source["modules"].items():
        read = readers(module)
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
            if new["type"] != cell["type"] or new.get("parameters") != cell.get("parameters") or \
                    new["connections"].keys() != cell["connections"].keys():
                problems.append(f"{cell_name} changed")
                continue
            for port, connected in cell["connections"].items():
                changed = new["connections"][port]
                if changed == connected:
                    continue
                if cell["type"] == "CCU2C" and port == "COUT" and changed == ["x"]:
                    if read.get(connected[0]):
                        problems.append(f"{cell_name}.COUT is cut but is read")
                elif cell["type"] == "CCU2C" and port == "CIN" and changed == ["x"]:
                    if not is_head(cell):
                        problems.append(f"{cell_name}.CIN is left undriven but its first half uses it")
                else:
                    problems.append(f"{cell_name}.{port} changed")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("heads", "cut", "verify"))
    parser.add_argument("source")
    parser.add_argument("result")
    args = parser.parse_args()
    source = json.loads(Path(args.source).read_text())
    if args.step == "verify":
        problems = verify(source, json.loads(Path(args.result).read_text()))
        for problem in problems[:20]:
            print(f"carry_ends.py: {problem}")
        if problems:
            sys.exit(1)
        print("carry_ends.py: only undriven chain heads and unread carry outputs differ")
        return
    summary = heads(source) if args.step == "heads" else cut(source)
    Path(args.result).write_text(json.dumps(source))
    print(f"carry_ends.py: {summary}")


if __name__ == "__main__":
    main()
