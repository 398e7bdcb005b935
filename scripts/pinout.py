#!/usr/bin/env python3
"""Generate the board's LPF and pinout document from the Trellis package database."""

import argparse
import json
import os
import shutil
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
ROOT = Path(__file__).resolve().parent.parent

VCCIO = {0: "2.5", 1: "2.5", 2: "2.5", 3: "3.3", 4: "3.3", 6: "2.5", 7: "2.5", 8: "3.3"}

# Flash pins kept for a quad SPI configuration flash (CSSPIN is the master SPI
# chip select; SN is kept as well so that a slave SPI programmer still works)
FLASH_ROLES = {"CSSPIN", "SN", "D0", "D1", "D2", "D3"}


def find_database():
    if os.environ.get("TRELLIS_DB"):
        base = Path(os.environ["TRELLIS_DB"])
    else:
        base = Path("/usr/local/share/trellis/database")
        tool = shutil.which("ecppack")
        if not base.is_dir() and tool:
            base = Path(tool).resolve().parent.parent / "share" / "trellis" / "database"
    iodb = base / "ECP5" / DEVICE / "iodb.json"
    if not iodb.is_file():
        sys.exit(f"error: {iodb} not found (set TRELLIS_DB to the Trellis database folder)")
    return iodb


class Pad:
    def __init__(self, ball, row, col, pio, meta, max_row, max_col):
        self.ball = ball
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = meta["bank"]
        self.function = meta.get("function", "")
        if col == 0:
            self.name = f"PL{row}{pio}"
        elif col == max_col:
            self.name = f"PR{row}{pio}"
        elif row == 0:
            self.name = f"PT{col}{pio}"
        else:
            self.name = f"PB{col}{pio}"
        self.site = (row, col)
        self.complement = None

    @property
    def true_pin(self):
        return self.pio in "AC"


def load_pads(iodb):
    data = json.loads(iodb.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    package = data["packages"][PACKAGE]
    max_row = max(p["row"] for p in package.values())
    max_col = max(p["col"] for p in package.values())
    pads = {}
    for ball, p in package.items():
        pads[ball] = Pad(ball, p["row"], p["col"], p["pio"], meta[(p["row"], p["col"], p["pio"])],
                         max_row, max_col)
    by_site = {(p.row, p.col, p.pio): p for p in pads.values()}
    for pad in pads.values():
        other = {"A": "B", "B": "A", "C": "D", "D": "C"}[pad.pio]
        pad.complement = by_site.get((pad.row, pad.col, other))
    return pads


def by_function(pads, function):
    hits = [p for p in pads.values() if p.function == function]
    if len(hits) != 1:
        sys.exit(f"error: function {function} found {len(hits)} times in {PACKAGE}")
    return hits[0]


def edge_order(pads, bank, pios):
    """Pads of a bank, from its high-numbered end along the edge."""
    chosen = [p for p in pads.values() if p.bank == bank and p.pio in pios]
    if bank in (0, 1, 4, 8):
        return sorted(chosen, key=lambda p: (-p.col, p.pio))
    # side banks: the C pair of a row before its A pair
    within = (lambda p: -"AC".index(p.pio)) if pios == "AC" else (lambda p: p.pio)
    return sorted(chosen, key=lambda p: (-p.row, within(p)))


class Plan:
    def __init__(self, pads):
        self.pads = pads
        self.rows = []      # (group, port, pad, direction, attributes, differential)
        self.used = set()
        self.freq = {}

    def take(self, group, port, pad, direction, attributes, differential=False):
        balls = [pad.ball] + ([pad.complement.ball] if differential else [])
        for ball in balls:
            if ball in self.used:
                sys.exit(f"error: ball {ball} assigned twice ({port})")
            self.used.add(ball)
        self.rows.append((group, port, pad, direction, attributes, differential))

    def free(self, candidates, count, differential=False, skip=()):
        out = []
        for pad in candidates:
            if pad.ball in self.used or pad.ball in skip:
                continue
            if differential and (pad.complement is None or pad.complement.ball in self.used):
                continue
            out.append(pad)
            if len(out) == count:
                return out
        sys.exit(f"error: only {len(out)} of {count} pads free")


def build(pads):
    plan = Plan(pads)
    lvds_in = "IO_TYPE=LVDS DIFFRESISTOR=100"
    lvds_out = "IO_TYPE=LVDS"

    # Timing system on bank 6
    group = "Timing system"
    clock = by_function(pads, "LLC_GPLL0T_IN")
    plan.take(group, "bx_clk", clock, "input", lvds_in, True)
    plan.freq["bx_clk"] = 40
    bank6 = edge_order(pads, 6, "AC")
    ttc = plan.free([p for p in bank6 if p.pio == "A"], 1, True)[0]
    plan.take(group, "ttc_data", ttc, "input", lvds_in, True)

    # Output link on true LVDS pairs of bank 6
    group = "Output link"
    for lane, pad in enumerate(plan.free([p for p in bank6 if p.pio == "A"], 5, True)):
        plan.take(group, f"out_data[{lane}]", pad, "output", lvds_out, True)

    # Left concentrator on bank 7
    group = "Left concentrator"
    clock = by_function(pads, "PCLKT7_0")
    plan.take(group, "hitl_clk", clock, "input", lvds_in, True)
    plan.freq["hitl_clk"] = 240
    spare_clock = by_function(pads, "PCLKT7_1")
    lanes = plan.free(edge_order(pads, 7, "AC"), 8, True, skip={spare_clock.ball})
    for lane, pad in enumerate(lanes):
        plan.take(group, f"hitl_data[{lane}]", pad, "input", lvds_in, True)

    # Track link and right concentrator on bank 2
    group = "Track link"
    clock = by_function(pads, "PCLKT2_1")
    plan.take(group, "trk_clk", clock, "input", lvds_in, True)
    plan.freq["trk_clk"] = 240
    group_right = "Right concentrator"
    clock_right = by_function(pads, "PCLKT2_0")
    plan.take(group_right, "hitr_clk", clock_right, "input", lvds_in, True)
    plan.freq["hitr_clk"] = 240
    bank2 = edge_order(pads, 2, "AC")
    for lane, pad in enumerate(plan.free(bank2, 3, True)):
        plan.take(group, f"trk_data[{lane}]", pad, "input", lvds_in, True)
    for lane, pad in enumerate(plan.free(bank2, 8, True)):
        plan.take(group_right, f"hitr_data[{lane}]", pad, "input", lvds_in, True)

    # SRAM on the bottom-right corner: bank 4, then bank 3 upwards, then bank 8
    group = "Event buffer SRAM"
    cmos33 = "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST"
    bank4 = plan.free(edge_order(pads, 4, "AB"), 14)
    for bit in range(6):
        plan.take(group, f"sram_addr[{bit}]", bank4[bit], "output", cmos33)
    plan.take(group, "sram_clk", bank4[6], "output", cmos33)
    plan.take(group, "sram_ce_n", bank4[7], "output", cmos33 + " PULLMODE=UP")
    plan.take(group, "sram_we_n", bank4[8], "output", cmos33)
    plan.take(group, "sram_adv_ld", bank4[9], "output", cmos33)
    for bit in range(4):
        plan.take(group, f"sram_bw_n[{bit}]", bank4[10 + bit], "output", cmos33)

    clock_pins = {p.ball for p in pads.values() if p.bank == 3 and "PCLK" in p.function}
    bank3 = plan.free(edge_order(pads, 3, "ABCD"), 42, skip=clock_pins)
    for bit in range(6):
        plan.take(group, f"sram_addr[{6 + bit}]", bank3[bit], "output", cmos33)
    for bit in range(36):
        plan.take(group, f"sram_dq[{bit}]", bank3[6 + bit], "inout", cmos33)

    # Only outputs go on bank 8, so nothing external can drive a
    # configuration pin while the device boots
    flash = {p.ball for p in pads.values() if FLASH_ROLES & set(p.function.split("/"))}
    bank8 = plan.free(edge_order(pads, 8, "AB"), 7, skip=flash)
    for bit in range(7):
        plan.take(group, f"sram_addr[{12 + bit}]", bank8[bit], "output", cmos33)

    # Ethernet PHY on bank 0
    group = "Ethernet PHY"
    cmos25_out = "IO_TYPE=LVCMOS25 SLEWRATE=FAST"
    cmos25_in = "IO_TYPE=LVCMOS25"
    plan.take(group, "eth_clk25", by_function(pads, "ULC_GPLL1T_IN"), "input", cmos25_in)
    plan.freq["eth_clk25"] = 25
    rxc = by_function(pads, "PCLKT0_0")
    plan.take(group, "eth_rxc", rxc, "input", cmos25_in)
    plan.freq["eth_rxc"] = 125
    bank0 = edge_order(pads, 0, "AB")
    start = bank0.index(rxc)
    spare_clock = by_function(pads, "PCLKT0_1")
    rest = [p for p in bank0[start:] if p.site != spare_clock.site]
    free = plan.free(rest, 12)
    names = ["eth_rx_ctl", "eth_rxd[0]", "eth_rxd[1]", "eth_rxd[2]", "eth_rxd[3]"]
    for name, pad in zip(names, free[:5]):
        plan.take(group, name, pad, "input", cmos25_in)
    names = ["eth_txc", "eth_tx_ctl", "eth_txd[0]", "eth_txd[1]", "eth_txd[2]", "eth_txd[3]"]
    for name, pad in zip(names, free[5:11]):
        plan.take(group, name, pad, "output", cmos25_out)
    free = plan.free(rest, 4)
    plan.take(group, "eth_mdc", free[0], "output", cmos25_out)
    plan.take(group, "eth_mdio", free[1], "inout", cmos25_out + " PULLMODE=UP")
    plan.take(group, "eth_rst_n", free[2], "output", cmos25_out)
    plan.take(group, "eth_int_n", free[3], "input", cmos25_in + " PULLMODE=UP")
    return plan


GROUP_ORDER = ["Timing system", "Left concentrator", "Right concentrator", "Track link",
               "Output link", "Event buffer SRAM", "Ethernet PHY"]


def port_key(port):
    if "[" in port:
        name, index = port[:-1].split("[")
        return (name, int(index))
    return (port, -1)


def write_lpf(plan, path):
    lines = [
        "# Generated by scripts/pinout.py from the Trellis database; do not edit",
        f"# {DEVICE} {PACKAGE}",
    ]
    for group in GROUP_ORDER:
        rows = sorted((r for r in plan.rows if r[0] == group), key=lambda r: port_key(r[1]))
        lines += ["", f"# {group}"]
        for _, port, _, _, _, _ in rows:
            if port in plan.freq:
                lines.append(f'FREQUENCY PORT "{port}" {plan.freq[port]} MHZ;')
        for _, port, pad, _, attributes, _ in rows:
            lines.append(f'LOCATE COMP "{port}" SITE "{pad.ball}";')
        for _, port, pad, _, attributes, _ in rows:
            lines.append(f'IOBUF PORT "{port}" {attributes};')
    path.write_text("\n".join(lines) + "\n")


def table(header, rows):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    fmt = lambda row: "  ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip()
    return [rule, fmt(header), rule] + [fmt(r) for r in rows] + [rule]


BANK_USE = {
    0: ("top", "RGMII, MDC/MDIO, PHY reset and interrupt, PHY 25 MHz clock"),
    1: ("top", "spare"),
    2: ("right, upper", "right concentrator and track link"),
    3: ("right, lower", "SRAM data and address"),
    4: ("bottom, right", "SRAM clock, controls and address"),
    6: ("left, lower", "crossing clock, timing line, output link"),
    7: ("left, upper", "left concentrator"),
    8: ("bottom, left", "configuration flash, SRAM address"),
}


def write_doc(plan, path, iodb_pads):
    pads = iodb_pads
    lines = [
        ".. Generated by scripts/pinout.py from the Trellis database; do not edit",
        "",
        "Pinout",
        "======",
        "",
        f"The board uses an {DEVICE} in the {PACKAGE} package. The pinout is frozen, and",
        "the board is laid out from it. The LVDS links sit on the left and right",
        "banks at 2.5 V, the SRAM on the bottom-right corner at 3.3 V and the Ethernet",
        "PHY on the top at 2.5 V. Balls, banks and pin functions come from the",
        "Trellis package database, and ``make pinout`` regenerates this page and",
        "``constraints/trg_top.lpf`` from ``scripts/pinout.py``.",
        "",
        "A differential port is one top-level port placed on the true pin (A or C) of",
        "its pair with ``IO_TYPE=LVDS``, and the complement ball is implied. LVDS",
        "outputs use A/B pairs, which have the true LVDS driver. LVDS inputs use the",
        "on-die 100 ohm termination (``DIFFRESISTOR=100``), so the board needs no",
        "termination resistors on them.",
        "",
        "Banks",
        "-----",
        "",
    ]
    rows = []
    for bank in sorted(BANK_USE):
        bank_pads = [p for p in pads.values() if p.bank == bank]
        used = [p for p in bank_pads if p.ball in plan.used]
        side, use = BANK_USE[bank]
        if bank in (2, 6, 7):
            pairs = [p for p in bank_pads if p.true_pin and p.complement]
            used_pairs = [p for p in pairs if p.ball in plan.used]
            count = f"{len(used_pairs)} of {len(pairs)} pairs"
            free = f"{len(pairs) - len(used_pairs)} pairs"
        else:
            count = f"{len(used)} of {len(bank_pads)} balls"
            free = f"{len(bank_pads) - len(used)} balls"
            if bank == 8:
                free = "0 (6 for the flash)"
        rows.append((bank, side, VCCIO[bank] + " V", use, count, free))
    lines += table(("Bank", "Side", "VCCIO", "Use", "Used", "Free"), rows)

    lines += [
        "",
        "SRAM pins",
        "---------",
        "",
        "The 512K x 36 synchronous SRAM needs 63 pins: 19 address, 36 data, the clock,",
        "chip enable, write enable, advance/load and four byte writes. Output enable,",
        "clock enable and sleep are strapped on the board. The bottom edge of this",
        "package has 27 user balls, 14 in bank 4 and 13 in bank 8, and six of the",
        "bank 8 balls are kept for a quad SPI configuration flash (CSSPIN, SN, D0 to",
        "D3). That leaves 14 + 7 = 21 bottom balls, so the other 42 SRAM pins take the",
        "balls of bank 3 nearest the bottom-right corner. Bank 3 keeps its six clock",
        "input balls (PCLK and GR_PCLK) free.",
        "",
        "The seven bank 8 balls carry address bits only. They are outputs, so the SRAM",
        "can never drive a configuration pin while the device boots. The SRAM clock",
        "and controls are in bank 4 next to the corner. ``sram_ce_n`` is on an",
        "ordinary bank 4 ball and must have a pull-up resistor (4.7 kohm to 3.3 V) on",
        "the board. The device's I/O are not driven before configuration completes,",
        "and the resistor keeps the SRAM deselected until then, so the SRAM ignores",
        "whatever the other pins do. The internal pull-up set in the constraints only",
        "takes over once the device is configured.",
        "",
        "Note that the bank 8 balls sit at the bottom-left corner, about 100 columns",
        "from the bank 3 and 4 balls. The SRAM controller must register these address",
        "outputs with enough pipeline stages to cross the die at 120 MHz.",
        "",
        "Pins",
        "----",
        "",
    ]
    rows = []
    for group in GROUP_ORDER:
        for _, port, pad, direction, attributes, differential in sorted(
                (r for r in plan.rows if r[0] == group), key=lambda r: port_key(r[1])):
            standard = attributes.split()[0].split("=")[1]
            pair = f"{pad.ball}/{pad.complement.ball}" if differential else "-"
            rows.append((port, direction, pad.ball, pad.name, pad.bank, pair, standard,
                         pad.function or "-"))
    lines += table(("Port", "Dir", "Ball", "Pad", "Bank", "Pair", "Standard", "Function"), rows)

    lines += [
        "",
        "Clock inputs",
        "------------",
        "",
    ]
    rows = [(port, f"{plan.freq[port]} MHz", next(r[2].ball for r in plan.rows if r[1] == port),
             next(r[2].function for r in plan.rows if r[1] == port)) for port in sorted(plan.freq)]
    lines += table(("Port", "Frequency", "Ball", "Function"), rows)

    lines += [
        "",
        "Spare pins",
        "----------",
        "",
        "Spare pairs of the LVDS banks are listed by their true ball, and spare balls",
        "of the other banks one by one. Bank 1 is entirely spare at 2.5 V.",
        "",
    ]
    rows = []
    for bank in (7, 6, 2, 3, 4, 8, 0):
        bank_pads = [p for p in pads.values() if p.bank == bank]
        if bank == 8:
            rows.append((bank, "0 balls", "the other six are kept for the flash"))
            continue
        if bank in (2, 6, 7):
            free = [p for p in bank_pads if p.true_pin and p.complement
                    and p.ball not in plan.used and p.complement.ball not in plan.used]
            kind = "pairs"
        else:
            free = [p for p in bank_pads if p.ball not in plan.used]
            kind = "balls"
        free.sort(key=lambda p: (p.row, p.col, p.pio))
        names = ", ".join(f"{p.ball}{' (' + p.function + ')' if p.function else ''}" for p in free)
        rows.append((bank, f"{len(free)} {kind}", names or "-"))
    lines += table(("Bank", "Free", "Balls"), rows)

    lines += [
        "",
        "Checks",
        "------",
        "",
        "``make pins-check`` (in CI) regenerates both files and compares them with the",
        "committed ones, and runs ``scripts/check_pinout.py`` on the committed LPF. The",
        "checker parses the port list of ``trg_top`` and reads the package database",
        "itself. It requires exactly one site and one I/O type per port, no ball used",
        "twice (counting the implied complement of each LVDS pair), the bank and",
        "standard of the plan above, one voltage per bank, LVDS outputs on A/B pairs,",
        "the clock inputs on their clock pins with their frequencies, and no port on",
        "a flash ball. It fails when the database is missing. The same target runs the",
        "checker on the broken copies described in ``tests/cases/pinout``, each of",
        "which must be rejected, and places and packs a stub with the real port list",
        "on the LPF with nextpnr and ecppack. Note that nextpnr accepts an LVDS output",
        "on a C/D pair, so only the checker catches that.",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "trg_top.lpf")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "pinout.rst")
    args = parser.parse_args()

    pads = load_pads(find_database())
    plan = build(pads)
    write_lpf(plan, args.lpf)
    write_doc(plan, args.doc, pads)
    print(f"{len(plan.rows)} ports on {len(plan.used)} balls")


if __name__ == "__main__":
    main()
