# ============================================================================
# test_pair_census.py    Pair census against the model and the beats
# ============================================================================

import numpy as np
import pytest

import pair_census as census
import srf_model as model

CASES = census.CASES
SLOTS = census.SLOTS
GROUP = census.GROUP


def random_position(rng):
    return tuple(int(value) for value in rng.integers(0, 1 << 32, 3))


def moved(position, delta):
    return tuple((int(a) + int(b)) % (1 << 32) for a, b in zip(position, delta))


# ----------------------------------------------------------------------------
# One pair
# ----------------------------------------------------------------------------

def test_each_reason_on_directed_pairs():
    base = (17, 1 << 31, (1 << 32) - 5)
    wide = model.Config(rc2=(1 << 40) - 1, eps2=1 << 20, shift=0)
    assert census.reason(None, base, wide) == census.UNOCCUPIED
    assert census.reason(base, moved(base, ((1 << 19) - 1, 0, 0)), wide) == census.IN
    assert census.reason(base, moved(base, (0, 1 << 19, 0)), wide) == census.OVERFLOW
    assert census.reason(base, moved(base, (0, 0, -(1 << 19))), wide) == census.OVERFLOW

    half = model.Config(rc2=(1 << 40) - 1, eps2=1, shift=13)
    assert census.reason(base, moved(base, (1 << 31, 0, 0)), half) == census.OVERFLOW
    assert census.reason(base, moved(base, ((1 << 31) - (1 << 13), 0, 0)), half) == census.IN

    cutoff = model.Config(rc2=25, eps2=0, shift=0)
    assert census.reason(base, moved(base, (3, 4, 0)), cutoff) == census.CUTOFF
    assert census.reason(base, moved(base, (4, 2, 2)), cutoff) == census.IN
    assert census.reason(base, base, cutoff) == census.ZERO

    # n = 0 by rounding, k = 4
    rounded = model.Config(rc2=1 << 36, eps2=0, shift=4)
    assert census.reason(base, moved(base, (8, -8, 7)), rounded) == census.ZERO
    assert census.reason(base, moved(base, (9, 0, 0)), rounded) == census.IN


def test_first_reason_wins():
    base = (5, 6, 7)
    nothing = model.Config(rc2=0, eps2=0, shift=0)
    assert census.reason(None, moved(base, (1 << 31, 0, 0)), nothing) == census.UNOCCUPIED
    assert census.reason(base, moved(base, (1 << 31, 0, 0)), nothing) == census.OVERFLOW
    assert census.reason(base, base, nothing) == census.CUTOFF


CONFIGS = [
    model.physical_config(8),
    model.physical_config(64),
    model.physical_config(1024),
    model.Config(rc2=1 << 36, eps2=0, shift=4),
    model.Config(rc2=(1 << 40) - 1, eps2=1 << 10, shift=13),
]


@pytest.mark.parametrize("config", CONFIGS, ids=lambda config: f"k{config.shift}_eps{config.eps2}")
def test_census_follows_the_model(config):
    rng = np.random.default_rng(config.shift + 7)
    positions_i = []
    positions_j = []
    for spread in (1 << 4, 1 << 12, 1 << 20, 1 << 26, 1 << 28, 1 << 32):
        for _ in range(300):
            position_i = random_position(rng)
            positions_i.append(position_i)
            positions_j.append(moved(position_i, rng.integers(-spread, spread, 3)))
    positions_i += [positions_i[0], positions_i[1]]
    positions_j += [positions_i[0], moved(positions_i[1], (1 << 31, 0, 0))]
    codes = census.reasons(positions_i, positions_j, config)
    for position_i, position_j, code in zip(positions_i, positions_j, codes):
        assert census.reason(position_i, position_j, config) == code
        _, r2, _, forces = model.pair_detail(position_i, position_j, config)
        inside = r2 is not None and r2 < config.rc2 and r2 + config.eps2 != 0
        assert inside == (code == census.IN)
        if code != census.IN:
            assert forces == (0, 0, 0)
    assert census.IN in codes and census.OVERFLOW in codes


# ----------------------------------------------------------------------------
# Tile cases
# ----------------------------------------------------------------------------

TILE_CASES = sorted(CASES.glob("tile_*.beats")) + sorted((CASES / "gating").glob("tile_*.beats"))


@pytest.mark.parametrize("path", TILE_CASES, ids=lambda path: f"{path.parent.name}/{path.stem}")
def test_tile_census_counts_every_slot_of_every_j_beat(path):
    words = census.read_words(path)
    jbeats = sum(1 for word in words if census.decode_beat(word).kind == model.BC_JPART)
    counts = census.tile_census(path)
    assert sum(counts.values()) == SLOTS * jbeats

    # The counting tile gives the case's own results
    tile = census.CensusTile()
    results = [model.result_word(*tile.beat(census.decode_beat(word))) for word in words]
    assert results == census.read_words(path.with_suffix(".results"))
    assert tile.counts == counts


def test_gating_edges_hold_every_reason():
    counts = census.tile_census(CASES / "gating" / "tile_edges.beats")
    assert all(counts[name] > 0 for name in census.REASONS)


def test_gating_random_is_near_the_workload():
    mesh, start, count, config, memory = census.read_top_case(CASES, "workload")
    workload = census.top_census(mesh, memory, start, count, config)
    gating = census.tile_census(CASES / "gating" / "tile_random.beats")
    assert census.in_fraction(gating) < 0.5
    assert abs(census.in_fraction(gating) - census.in_fraction(workload)) < 0.05


# ----------------------------------------------------------------------------
# Top cases
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", ["workload", "groups", "mesh3", "mesh1024", "lists", "drain", "replay",
                                  "symmetry", "kernel"])
def test_top_census_is_the_planned_passes(name):
    mesh, start, count, config, memory = census.read_top_case(CASES, name)
    counts = census.top_census(mesh, memory, start, count, config)
    _, _, plans = model.run_top(mesh, memory, start, count, config, GROUP)
    assert sum(counts.values()) == GROUP * sum(plan.pass_entries for plan in plans)


@pytest.mark.parametrize("name", ["workload", "replay", "drain", "kernel", "mesh3"])
def test_top_census_matches_eight_tiles(name):
    mesh, start, count, config, memory = census.read_top_case(CASES, name)
    assert census.top_census(mesh, memory, start, count, config) == \
        census.top_census_beats(mesh, memory, start, count, config)


def test_workload_pairs_are_mostly_out():
    mesh, start, count, config, memory = census.read_top_case(CASES, "workload")
    counts = census.top_census(mesh, memory, start, count, config)
    assert counts["unoccupied"] == 0
    assert census.in_fraction(counts) < 0.5


def test_table_has_a_row_a_case():
    rows = census.census(CASES)
    lines = census.table(rows)
    assert len(lines) == len(rows) + 4
    assert any(line.startswith("top_workload") for line in lines)
