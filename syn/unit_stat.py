#!/usr/bin/env python3
"""Count the mapped cells of a flattened trg_top netlist per top-level instance.

Cells keep their hierarchical name (in the hdlname attribute or as a dotted
prefix of the cell name), so LUTs, carry cells, flip-flops, LUT RAMs, block
RAMs and multipliers can be charged to the unit that holds them. LUT equivalents count a CCU2C as two LUT4s and a
TRELLIS_DPR16X4 as two LUT4s of RAM.
"""
import collections
import json
import sys
from pathlib import Path

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "EBR", "MULT18X18D"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_stat.py <netlist.json>")
    module = json.loads(Path(sys.argv[1]).read_text())["modules"]["trg_top"]
    counts = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        hdlname = cell.get("attributes", {}).get("hdlname", "")
        if hdlname:
            unit = hdlname.split(" ")[0]
        elif "." in name and not name.startswith("$"):
            unit = name.split(".")[0]
        else:
            unit = "(top)"
        kind = "EBR" if cell["type"] in ("DP16KD", "PDPW16KD") else cell["type"]
        counts[unit][kind] += 1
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
