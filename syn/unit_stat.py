#!/usr/bin/env python3
"""Count the mapped cells of a flattened trg_top netlist per top-level instance.

Flip-flops, RAMs and hard cells keep their hierarchical name (in the hdlname
attribute or as a dotted prefix of the cell name), so they are charged to the
unit that holds them. LUTs and carry cells do not: abc leaves them nameless and
autoname then names each after a neighbouring net, which may belong to a
driving unit. A read multiplexer whose first input is another unit's status
bit used to be charged to that unit, and so were the counters behind it, whose
flip-flops had lost their own net names. Each LUT and carry cell, and each
flip-flop named after a mapped cell, is charged to the units of the cells it
feeds instead, by majority, walking back from the named flip-flops.
LUT equivalents count a CCU2C as two LUT4s and a TRELLIS_DPR16X4 as two LUT4s
of RAM.
"""
import collections
import json
import re
import sys
from pathlib import Path

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "EBR", "MULT18X18D"]
LOGIC = ("LUT4", "CCU2C")
MAPPED = re.compile(r"_(LUT4|CCU2C|TRELLIS_DPR16X4)_")


def named_unit(name, cell):
    hdlname = cell.get("attributes", {}).get("hdlname", "")
    if hdlname:
        return hdlname.split(" ")[0]
    if "." in name and not name.startswith("$"):
        return name.split(".")[0]
    return "(top)"


def follows_sinks(name, cell):
    return cell["type"] in LOGIC or (cell["type"] == "TRELLIS_FF" and MAPPED.search(name) is not None)


def logic_units(cells):
    """Charge logic, and flip-flops without a name of their own, to the majority unit of their sinks."""
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append(name)
    fed = {}
    for name, cell in cells.items():
        if follows_sinks(name, cell):
            fed[name] = [sink for port, bits in cell["connections"].items()
                         if cell["port_directions"].get(port) == "output"
                         for bit in bits if isinstance(bit, int) for sink in sinks[bit]]

    unit = {name: named_unit(name, cell) for name, cell in cells.items() if name not in fed}
    changed = True
    while changed:
        changed = False
        for name in fed:
            if name in unit:
                continue
            votes = collections.Counter(unit[s] for s in fed[name] if s in unit and s != name)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True

    # logic that feeds only top-level ports keeps the name it was given
    for name in fed:
        unit.setdefault(name, named_unit(name, cells[name]))
    return unit


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_stat.py <netlist.json>")
    cells = json.loads(Path(sys.argv[1]).read_text())["modules"]["trg_top"]["cells"]
    unit_of = logic_units(cells)
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = "EBR" if cell["type"] in ("DP16KD", "PDPW16KD") else cell["type"]
        counts[unit_of[name]][kind] += 1
    print(f"{'unit':16s} {'LUT equiv':>9s} " + " ".join(f"{c:>15s}" for c in COLUMNS))
    total = collections.Counter()
    for unit in sorted(counts, key=lambda u: -counts[u]["LUT4"] - 2 * counts[u]["CCU2C"]):
        c = counts[unit]
        total.update(c)
        luts = c["LUT4"] + 2 * c["CCU2C"] + 2 * c["TRELLIS_DPR16X4"]
        print(f"{unit:16s} {luts:9d} " + " ".join(f"{c[k]:15d}" for k in COLUMNS))
    luts = total["LUT4"] + 2 * total["CCU2C"] + 2 * total["TRELLIS_DPR16X4"]
    print(f"{'total':16s} {luts:9d} " + " ".join(f"{total[k]:15d}" for k in COLUMNS))


if __name__ == "__main__":
    main()
