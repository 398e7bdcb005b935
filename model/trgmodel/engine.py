"""Extrapolator and matching engine."""
from . import tables as tb
from .words import unpack_cluster, signed


def clamp(value, low, high):
    return max(low, min(high, value))


def extrapolate(track):
    curv, alpha, lam = track["curv"], track["alpha"], track["lambda"]
    uc = clamp((track["u0"] >> 3) + ((curv * tb.KU) >> 12), 0, 511)
    vc = track["v0"] >> 3
    hwu = tb.HWU[min(abs(curv) >> 7, 15)]
    hwv = tb.HWV
    span_exp = tb.SPAN[min(abs(alpha) >> 5, 15)]
    path = tb.PATH[min(abs(lam) >> 6, 7)][min(abs(curv) >> 8, 7)]
    times = [tb.T0 + ((path * tb.INVB[h]) >> 10) for h in range(16)]

    ulo, uhi = max(uc - hwu, 0), min(uc + hwu, 511)
    vlo, vhi = max(vc - hwv, 0), min(vc + hwv, 127)
    regions = [8 * sv + su for sv in range(vlo >> 6, (vhi >> 6) + 1)
               for su in range(ulo >> 6, (uhi >> 6) + 1)]
    return {"uc": uc, "vc": vc, "hwu": hwu, "hwv": hwv, "span_exp": span_exp,
            "hwa": tb.HWA, "L": path, "t": times, "regions": regions}


def read_list(track):
    """(region, d) pairs the engine requests for a track."""
    return [(region, d) for region in extrapolate(track)["regions"] for d in (0, 1)]


def beats(reads):
    return sum(1 + head["count"] for _, _, head, _ in reads)


def in_window(cluster, window):
    return (abs(cluster["u"] - window["uc"]) <= window["hwu"]
            and abs(cluster["v"] - window["vc"]) <= window["hwv"]
            and abs(cluster["span"] - window["span_exp"]) <= window["hwa"])


def match(track, reads):
    """reads: list of (region, d, header, clusters) as the banks return them."""
    window = extrapolate(track)
    votes = [0] * 16
    tmin = [4095] * 16
    nwin = 0
    incomplete = overflow = 0

    for _, d, head, clusters in reads:
        incomplete |= head["incomplete"] | head["corrupt"] | head["stale"]
        overflow |= head["overflow"]
        for packed in clusters:
            cluster = unpack_cluster(packed)
            if not in_window(cluster, window):
                continue
            nwin = min(nwin + 1, 15)
            arrival = signed(1024 * d + cluster["t"], 13)
            clamped = clamp(arrival, 0, 4095)
            weight = tb.WGT[cluster["wclass"]]
            for h in range(16):
                residual = min(abs(arrival - window["t"][h]), 4095)
                if residual * weight <= tb.RCUT:
                    votes[h] = min(votes[h] + 1, 15)
                    tmin[h] = min(tmin[h], clamped)

    # winner and slow decision
    hs = max(range(16), key=lambda h: (votes[h], -h))
    delta = tmin[hs] - tb.T0
    slow = int(votes[hs] >= tb.VOTE_MIN and delta > 0
               and delta * tb.SLOW_K1 >= window["L"] * tb.SLOW_K2)
    return {"bx": track["bx"], "id": track["id"], "hs": hs, "votes": votes[hs],
            "tmin": tmin[hs], "slow": slow, "timed_out": 0, "incomplete": incomplete,
            "overflow": overflow, "nwin": nwin, "beats": beats(reads)}
