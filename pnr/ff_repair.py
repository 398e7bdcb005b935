# Flip-flop placement repair, run by nextpnr-ecp5 after placement and before
# routing (--pre-route).
#
# The static placer's legalisation leaves some flip-flops tens of tiles from
# every cell they connect to: when no slice beside their place has room for
# their clock, reset and enable, they go to the nearest slice that has, which
# in the full design can be 50 to 100 tiles away. Each such flip-flop then
# adds two long nets to paths that the placer had kept short. This script
# moves every flip-flop fed through its slice's M input (one not paired with
# the LUT that drives it) that lies more than LIMIT tiles from the median of
# its same-clock connections (the drivers of its inputs and the loads of its
# output), to the free flip-flop site nearest that median which nextpnr
# accepts as valid. A flip-flop whose data come straight from a block RAM
# output is pulled to that block RAM instead: the block's clock-to-output
# without its output register takes about 5 ns of the period, and the
# flip-flop's own output has the whole period to reach its loads. See the
# floorplan chapter.
#
# The script checks that every cell is still placed and that every
# flip-flop's slice is valid, and fails otherwise. Its lines also go to the
# file named by FF_REPAIR_REPORT, whose closing line the place-and-route
# summary requires.

import os

LIMIT = int(os.environ.get("FF_REPAIR_LIMIT", "8"))  # tiles from the median before a move
PASSES = 3
# A planted fault for the script's own check: moves skip nextpnr's slice test.
FAULT_NO_TEST = os.environ.get("FF_REPAIR_FAULT") == "no-slice-test"


REPORT = os.environ.get("FF_REPAIR_REPORT")
if REPORT:
    open(REPORT, "w").close()


def say(line):
    print(line)
    if REPORT:
        with open(REPORT, "a") as out:
            out.write(line + "\n")


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def ring(cx, cy, radius):
    """Tiles at Manhattan distance radius from (cx, cy)."""
    if radius == 0:
        yield cx, cy
        return
    for dx in range(-radius, radius + 1):
        dy = radius - abs(dx)
        yield cx + dx, cy + dy
        if dy:
            yield cx + dx, cy - dy


def clock_of(cell):
    """Clock net of a flip-flop, or None for a cell without a clock."""
    if cell.type != "TRELLIS_FF":
        return None
    for port_name, port in cell.ports:
        if port_name == "CLK" and port.net is not None:
            return port.net.name
    return None


def pull_points(cell, locate):
    """Where the flip-flop's same-clock connections end: the driver of each
    input net (data, enable, reset) and every load of its output. A
    flip-flop of another clock at the far end is a clock crossing, which
    does not pull, and neither do the constant nets."""
    own_clock = clock_of(cell)
    points = []
    for port_name, port in cell.ports:
        net = port.net
        if port_name == "CLK" or net is None or net.name.startswith("$PACKER_"):
            continue
        if port_name == "Q":
            # the bindings' iterators work only in plain loops
            ends = []
            for user in net.users:
                ends.append(user.cell)
        else:
            ends = [net.driver.cell]
        for other in ends:
            if other is None or other.name == cell.name:
                continue
            other_clock = clock_of(other)
            if other_clock is not None and other_clock != own_clock:
                continue
            where = locate(other)
            if where is not None:
                points.append(where)
    return points


def ram_driver(cell):
    """The block RAM that drives the flip-flop's data input, or None."""
    for port_name, port in cell.ports:
        if port_name in ("M", "DI") and port.net is not None and port.net.driver.cell is not None:
            if port.net.driver.cell.type == "DP16KD":
                return port.net.driver.cell
    return None


def repair(ctx):
    ff_sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            loc = ctx.getBelLocation(bel)
            ff_sites.setdefault((loc.x, loc.y), []).append(bel)
    tile_of = {}

    def locate(cell):
        if not cell.bel:
            return None
        if cell.bel not in tile_of:
            loc = ctx.getBelLocation(cell.bel)
            tile_of[cell.bel] = (loc.x, loc.y)
        return tile_of[cell.bel]

    moved_total = 0
    gain_total = 0
    for step in range(PASSES):
        wanted = []
        ram_wanted = 0
        for name, cell in ctx.cells:
            # Placement leaves every cell locked, so strength tells nothing here;
            # no flip-flop slice is fixed by the floorplan.
            if cell.type != "TRELLIS_FF" or not cell.bel:
                continue
            paired = False
            for port_name, port in cell.ports:
                if port_name == "DI" and port.net is not None:
                    paired = True
            if paired:
                continue
            ram = ram_driver(cell)
            if ram is not None and locate(ram) is not None:
                tx, ty = locate(ram)
            else:
                points = pull_points(cell, locate)
                if len(points) < 2:
                    continue
                tx, ty = median(p[0] for p in points), median(p[1] for p in points)
            x, y = locate(cell)
            far = abs(x - tx) + abs(y - ty)
            if far > LIMIT:
                wanted.append((far, name, tx, ty))
                if ram is not None:
                    ram_wanted += 1
        wanted.sort(reverse=True)
        moved = 0
        for far, name, tx, ty in wanted:
            cell = ctx.cells[name]
            old = cell.bel
            strength = cell.belStrength
            done = False
            for radius in range(far - LIMIT // 2):
                for site in ring(tx, ty, radius):
                    for bel in ff_sites.get(site, []):
                        if not ctx.checkBelAvail(bel):
                            continue
                        ctx.unbindBel(old)
                        ctx.bindBel(bel, cell, strength)
                        if FAULT_NO_TEST or ctx.isBelLocationValid(bel, False):
                            done = True
                            gain_total += far - radius
                            break
                        ctx.unbindBel(bel)
                        ctx.bindBel(old, cell, strength)
                    if done:
                        break
                if done:
                    break
            if done:
                moved += 1
        moved_total += moved
        say("ff_repair: pass %d: %d flip-flops more than %d tiles from their median, %d of them fed by a block RAM, %d moved"
              % (step + 1, len(wanted), LIMIT, ram_wanted, moved))
        if moved == 0:
            break
    ram_far = 0
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or not cell.bel:
            continue
        ram = ram_driver(cell)
        if ram is not None and locate(ram) is not None:
            x, y = locate(cell)
            rx, ry = locate(ram)
            if abs(x - rx) + abs(y - ry) > LIMIT:
                ram_far += 1
    say("ff_repair: %d flip-flops fed by a block RAM left more than %d tiles from it" % (ram_far, LIMIT))
    bad = []
    for name, cell in ctx.cells:
        if not cell.bel:
            bad.append(name + " unplaced")
        elif cell.type == "TRELLIS_FF" and not ctx.isBelLocationValid(cell.bel, False):
            bad.append(name + " in an invalid slice")
    if bad:
        raise RuntimeError("ff_repair: %d cells left wrong, first %s" % (len(bad), bad[0]))
    say("ff_repair: %d moves in all, %d tiles of distance to the median removed"
          % (moved_total, gain_total))


if "ctx" in globals():
    repair(ctx)
