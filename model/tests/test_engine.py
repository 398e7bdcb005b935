"""Extrapolator and engine arithmetic."""
import random

import pytest

from trgmodel import tables as tb
from trgmodel.engine import extrapolate, match
from trgmodel.words import pack_cluster, prim_frame, unpack_frame

NARROW_RCUT = 24


# The vote tests run with a narrow residual cut, under which neighbouring
# hypotheses do not share a cluster.
@pytest.fixture(autouse=True)
def narrow_cut(monkeypatch, request):
    if "default_cut" not in request.node.name:
        monkeypatch.setattr(tb, "RCUT", NARROW_RCUT)


EMPTY = {"count": 0, "incomplete": 0, "corrupt": 0, "overflow": 0, "stale": 0}


def track(uc=100, vc=30, curv=0, alpha=0, lam=0):
    return {"bx": 500, "id": 7, "curv": curv, "u0": 8 * uc, "v0": 8 * vc, "alpha": alpha,
            "lambda": lam}


def reads_with(clusters, d=0, region=1, head=None):
    head = dict(head or EMPTY, count=len(clusters))
    return [(region, d, head, clusters)]


def cluster(t, u=100, v=30, span=0, wclass=0):
    return pack_cluster(u, v, t, span, wclass, span)


def test_defaults():
    window = extrapolate(track())
    assert window["L"] == 160 and window["t"][0] == tb.T0 + 160
    assert window["t"][15] == tb.T0 + (160 * (1024 + 192 * 15) >> 10)
    assert window["hwu"] == 6 and window["span_exp"] == 0


def test_curvature_shift_and_clamp():
    window = extrapolate(track(uc=100, curv=-2048))
    assert window["uc"] == 100 - 12 and window["hwu"] == 21
    window = extrapolate(track(uc=510, curv=2047))
    assert window["uc"] == 511


def test_region_selection_at_slice_edges():
    assert extrapolate(track(uc=70, vc=30))["regions"] == [1]
    assert extrapolate(track(uc=69, vc=30))["regions"] == [0, 1]
    assert extrapolate(track(uc=57, vc=30))["regions"] == [0]
    assert extrapolate(track(uc=58, vc=30))["regions"] == [0, 1]
    assert extrapolate(track(uc=100, vc=70))["regions"] == [9]
    assert extrapolate(track(uc=100, vc=69))["regions"] == [1, 9]
    assert extrapolate(track(uc=69, vc=69))["regions"] == [0, 1, 8, 9]
    assert extrapolate(track(uc=511, vc=127))["regions"] == [15]


def test_window_edges():
    base = track()
    inside = [cluster(300, u=106), cluster(300, u=94), cluster(300, v=36), cluster(300, v=24),
              cluster(300, span=1)]
    outside = [cluster(300, u=107), cluster(300, u=93), cluster(300, v=37), cluster(300, v=23),
               cluster(300, span=2)]
    assert match(base, reads_with(inside))["nwin"] == 5
    assert match(base, reads_with(outside))["nwin"] == 0


def test_vote_tie_takes_lowest_hypothesis():
    window = extrapolate(track())
    clusters = [cluster(window["t"][9]), cluster(window["t"][4])]
    result = match(track(), reads_with(clusters))
    assert result["hs"] == 4 and result["votes"] == 1
    clusters.append(cluster(window["t"][9]))
    assert match(track(), reads_with(clusters))["hs"] == 9


def test_residual_cut_by_weight():
    window = extrapolate(track())
    t0 = window["t"][0]
    for wclass, limit in enumerate((12, 8, 6, 4)):
        assert match(track(), reads_with([cluster(t0 + limit, wclass=wclass)]))["votes"] == 1
        assert match(track(), reads_with([cluster(t0 - limit - 1, wclass=wclass)]))["votes"] == 0


def test_residual_cut_by_weight_default_cut():
    assert tb.RCUT == 180
    window = extrapolate(track())
    t0 = window["t"][0]
    for wclass, limit in enumerate((90, 60, 45, 30)):
        assert match(track(), reads_with([cluster(t0 + limit, wclass=wclass)]))["votes"] >= 1
        assert match(track(), reads_with([cluster(t0 - limit - 1, wclass=wclass)]))["votes"] == 0


def test_saturation():
    window = extrapolate(track())
    clusters = [cluster(window["t"][2]) for _ in range(8)]
    reads = reads_with(clusters, region=1) + reads_with(clusters, region=2)
    result = match(track(), reads)
    assert result["votes"] == 15 and result["nwin"] == 15


def test_second_crossing_adds_1024():
    lam = 7 * 64
    window = extrapolate(track(lam=lam))
    late = window["t"][15]
    assert late > 1024
    result = match(track(lam=lam), reads_with([cluster(late - 1024)], d=1))
    assert result["hs"] == 15 and result["tmin"] == late and result["slow"] == 1


def test_tmin_clamped_at_zero():
    result = match(track(), reads_with([cluster(-40)]))
    assert result["votes"] == 0 and result["tmin"] == 4095
    assert result["hs"] == 0


def test_slow_boundary():
    # L = 160: slow needs (tmin - T0) * 1024 >= 160 * 1463, so tmin - T0 >= 229
    assert extrapolate(track())["L"] == 160
    result = match(track(), reads_with([cluster(tb.T0 + 229)]))
    assert result["hs"] == 2 and result["slow"] == 1
    result = match(track(), reads_with([cluster(tb.T0 + 228)]))
    assert result["hs"] == 2 and result["slow"] == 0


def test_flags_from_headers():
    flagged = dict(EMPTY, stale=1)
    assert match(track(), reads_with([], head=flagged))["incomplete"] == 1
    flagged = dict(EMPTY, corrupt=1)
    assert match(track(), reads_with([], head=flagged))["incomplete"] == 1
    flagged = dict(EMPTY, overflow=1)
    result = match(track(), reads_with([], head=flagged))
    assert result["overflow"] == 1 and result["incomplete"] == 0


def test_order_independence():
    rng = random.Random(5)
    window = extrapolate(track(uc=69, vc=69))
    base = track(uc=69, vc=69)
    reads = []
    for region in window["regions"]:
        for d in (0, 1):
            clusters = [cluster(rng.choice(window["t"]) + rng.randint(-7, 7) - 1024 * d,
                                u=69 + rng.randint(-7, 7), v=69 + rng.randint(-7, 7),
                                wclass=rng.randint(0, 3)) for _ in range(rng.randint(0, 8))]
            reads.append((region, d, dict(EMPTY, count=len(clusters)), clusters))
    expected = match(base, reads)
    assert expected["votes"] >= 1
    for _ in range(50):
        shuffled = [(r, d, h, rng.sample(c, len(c))) for r, d, h, c in reads]
        rng.shuffle(shuffled)
        assert match(base, shuffled) == expected


def test_frame_fields():
    result = {"bx": 0xABC, "id": 0x5D, "hs": 9, "votes": 3, "tmin": 0x456, "slow": 1,
              "timed_out": 0, "incomplete": 1, "overflow": 0, "nwin": 4}
    fields = unpack_frame(prim_frame(result))
    assert fields["type"] == 0xA
    for name, value in result.items():
        assert fields[name] == value
