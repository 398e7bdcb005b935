# Floorplan of the hit lanes, run by nextpnr-ecp5 before placement (--pre-place)
#
# Every hit lane gets its nine block RAMs at fixed sites: the 8b/10b table and
# the lane FIFO at the die's edge next to the lane's pins, the clustering table
# and the bank's six blocks together in one block RAM row. The placer then
# keeps each lane's logic beside its blocks and leaves the middle of the die
# to the crossbar, the engines and the readout. See the floorplan chapter.
import re

ROWS = [22, 46, 70, 82]
FRONT = ("receiver", "fifo")
FRONT_BLOCKS, BACK_BLOCKS = 2, 7

# Readout blocks of the eth domain, beside the Ethernet pins at the top edge
# (x 49 to 65): the transmit buffer's block and the register replies, at
# sites of row 22 that no lane uses.
READOUT = {
    "event_buffer.tx_buffer.words": (22, 26),
    "register_bus.handler.reply_mem.0.0": (22, 25),
}

# lanes in the order of their pins from the top of each side
LEFT = [7, 6, 5, 4, 3, 2, 1, 0]
RIGHT = [15, 14, 13, 12, 11, 10, 9, 8]

# Front (row, first site) of each left lane. The pins of lanes 5 and 4 sit at
# tile row 35, nearer row 46 than row 22, where their backs are too: with
# their fronts on row 22 lane 4's receiver spread from row 22 to row 44 and
# set the hitl clock's worst path on seeds 1 to 3 of the thirty-fourth run.
LEFT_FRONT = {7: (22, 0), 6: (22, 2), 5: (46, 8), 4: (46, 10),
              3: (46, 0), 2: (46, 2), 1: (46, 4), 0: (46, 6)}
# first back site of each left pair (lanes 7-6, 5-4, 3-2, 1-0)
LEFT_BACK_FIRST = [8, 12, 0, 0]


def sites_by_row(bels):
    """Block RAM sites of each row, left to right, from (x, y, bel) triples."""
    rows = {}
    for x, y, bel in bels:
        rows.setdefault(y, []).append((x, bel))
    return {y: [bel for _, bel in sorted(row)] for y, row in rows.items()}


def lane_sites(rows):
    """Sites of every (lane, part), part "front" or "back"."""
    if any(len(rows.get(y, [])) != 52 for y in ROWS):
        raise RuntimeError("floorplan: expected 52 block RAM sites in rows %s" % ROWS)
    plan = {}
    for lane, (row, first) in LEFT_FRONT.items():
        plan[(lane, "front")] = rows[row][first:first + FRONT_BLOCKS]
    for i, lane in enumerate(RIGHT):
        last = 51 - 2 * (i % 4)
        plan[(lane, "front")] = rows[ROWS[i // 4]][last - 1:last + 1]
    for i, lane in enumerate(LEFT):
        pair, side = divmod(i, 2)
        first = LEFT_BACK_FIRST[pair] + BACK_BLOCKS * side
        plan[(lane, "back")] = rows[ROWS[pair]][first:first + BACK_BLOCKS]
    for i, lane in enumerate(RIGHT):
        pair, side = divmod(i, 2)
        last = (43 if pair < 2 else 51) - BACK_BLOCKS * side
        plan[(lane, "back")] = rows[ROWS[pair]][last - BACK_BLOCKS + 1:last + 1]
    for name, (row, site) in READOUT.items():
        plan[(name, "readout")] = [rows[row][site]]
    every = [bel for sites in plan.values() for bel in sites]
    if len(set(every)) != len(every):
        raise RuntimeError("floorplan: two lanes share a block RAM site")
    return plan


LANE = re.compile(r"hits\.g_lane\[(\d+)\]\.(\w+)")


def assign(names, plan):
    """Site of every hit lane block RAM among the block RAM cell names."""
    parts = {}
    for name in sorted(names):
        m = LANE.search(name)
        if m:
            part = "front" if m.group(2) in FRONT else "back"
            parts.setdefault((int(m.group(1)), part), []).append(name)
    for name in READOUT:
        if name in names:
            parts[(name, "readout")] = [name]
    binding = {}
    for key, sites in sorted(plan.items(), key=str):
        cells = parts.pop(key, [])
        if len(cells) != len(sites):
            raise RuntimeError("floorplan: %s %s has %d block RAMs, the floorplan %d"
                               % ("lane %d" % key[0] if key[1] != "readout" else key[0], key[1],
                                  len(cells), len(sites)))
        binding.update(zip(cells, sites))
    if parts:
        raise RuntimeError("floorplan: block RAMs of no planned lane: %s" % sorted(parts))
    return binding


if "ctx" in globals():
    triples = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            triples.append((loc.x, loc.y, bel))
    blocks = {}
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            blocks[name] = cell
    binding = assign(blocks, lane_sites(sites_by_row(triples)))
    for name, bel in binding.items():
        ctx.bindBel(bel, blocks[name], STRENGTH_USER)
    print("floorplan: %d hit lane block RAMs fixed" % (len(binding) - len(READOUT)))
    print("floorplan: %d readout block RAMs fixed" % len(READOUT))
