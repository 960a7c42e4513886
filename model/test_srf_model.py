# ============================================================================
# test_srf_model.py    Pair, tile and top model tests
# ============================================================================

import numpy as np
import pytest

import srf_model as model

R2_TOLERANCE = 2.0 ** -11


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def pair_at(rng, cells_per_axis, fraction):
    direction = rng.normal(size=3)
    direction /= np.linalg.norm(direction)
    cell = 2.0 ** 32 / cells_per_axis
    position_i = tuple(int(value) for value in rng.integers(0, 1 << 32, 3))
    position_j = tuple(
        int(round(a + fraction * cell * b)) % (1 << 32) for a, b in zip(position_i, direction)
    )
    return position_i, position_j


def worst_reference_error(cells_per_axis, config, fractions, count=100, seed=11):
    rng = np.random.default_rng(seed)
    worst = 0.0
    for fraction in fractions:
        for _ in range(count):
            position_i, position_j = pair_at(rng, cells_per_axis, fraction)
            forces = np.array(model.pair(position_i, position_j, config), dtype=np.float64)
            reference, scale = model.reference_pair(position_i, position_j, config)
            worst = max(worst, float(np.max(np.abs(forces - reference))) / scale)
    return worst


def antisymmetry_failures(samples=400, seed=5):
    rng = np.random.default_rng(seed)
    config = model.physical_config(16)
    failures = 0
    for _ in range(samples):
        position_i = tuple(int(value) for value in rng.integers(0, 1 << 32, 3))
        spread = int(rng.choice([1 << 12, 1 << 18, 1 << 24, 1 << 27]))
        position_j = tuple(
            (a + int(rng.integers(-spread, spread))) % (1 << 32) for a in position_i
        )
        forward = model.pair(position_i, position_j, config)
        backward = model.pair(position_j, position_i, config)
        if any(a != -b for a, b in zip(forward, backward)):
            failures += 1
    return failures


def isolated_memory(mesh, pairs_per_cell, cross_cell, seed=3):
    rng = np.random.default_rng(seed)
    cell_width = (1 << 32) // mesh.nx
    memory = {}
    index = 0
    for cell, partner in cross_cell:
        for target in (cell, partner):
            base = [coordinate * cell_width for coordinate in target]
            offset = [int(value) for value in rng.integers(0, cell_width, 3)]
            position = tuple((a + b) % (1 << 32) for a, b in zip(base, offset))
            memory.setdefault(target, []).append((position, index))
            index += 1
    for cell in pairs_per_cell:
        base = [coordinate * cell_width for coordinate in cell]
        for _ in range(2):
            offset = [int(value) for value in rng.integers(cell_width // 4, 3 * cell_width // 4, 3)]
            memory.setdefault(cell, []).append((tuple(a + b for a, b in zip(base, offset)), index))
            index += 1
    return memory


# ----------------------------------------------------------------------------
# Narrowing against the mesh (design review R2)
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("cells_per_axis", [3, 1024])
def test_narrowing_follows_the_mesh(cells_per_axis):
    config = model.physical_config(cells_per_axis)
    assert config.shift == {3: 13, 1024: 4}[cells_per_axis]
    assert worst_reference_error(cells_per_axis, config, (0.05, 0.95)) < R2_TOLERANCE


def test_fixed_slice_for_1024_cells_loses_pairs_at_3_cells():
    config = model.physical_config(3, shift=4)
    rng = np.random.default_rng(1)
    position_i, position_j = pair_at(rng, 3, 0.95)
    assert model.pair(position_i, position_j, config) == (0, 0, 0)
    assert np.any(model.reference_pair(position_i, position_j, config)[0] != 0)


def test_fixed_slice_for_3_cells_is_coarse_at_1024_cells():
    config = model.physical_config(1024, shift=13)
    assert worst_reference_error(1024, config, (0.05,), count=40) > R2_TOLERANCE


# ----------------------------------------------------------------------------
# Latency rule (design review R8)
# ----------------------------------------------------------------------------

# Listed miss: the 27-stage pipeline that SLOTS = 4 allows leaves no room for
# SLOTS = 12 (27 + 12 + 1 = 40 cycles). The case stays in and must keep failing
# until the pipeline depth changes, so it is a strict expected failure.
LATENCY_MISS = pytest.mark.xfail(strict=True, reason="PIPE_DEPTH 27 allows only SLOTS = 4")


@pytest.mark.parametrize("slots", [4, pytest.param(12, marks=LATENCY_MISS)])
def test_latency_rule(slots):
    depth = model.package_constants()["PIPE_DEPTH"]
    assert depth + slots + 1 <= 32


def test_package_latency_is_depth_plus_slots_plus_one():
    constants = model.package_constants()
    assert constants["TILE_LATENCY"] == constants["PIPE_DEPTH"] + constants["SLOTS"] + 1


# ----------------------------------------------------------------------------
# Symmetry
# ----------------------------------------------------------------------------

def test_pair_reversed_gives_negated_contribution():
    assert antisymmetry_failures() == 0


def test_floor_narrowing_breaks_symmetry(monkeypatch):
    monkeypatch.setattr(model, "narrow", lambda d, k: d >> k)
    assert antisymmetry_failures() > 0


def boundary_asymmetries():
    """Pairs whose narrowed difference meets the edge of the 20-bit range, or half the box."""
    failures = 0
    for shift in (0, 4, 12, 13):
        config = model.Config(rc2=(1 << 40) - 1, eps2=1 << 10, shift=shift, ushift=24, pexp=63, fscale=40)
        for d in ((1 << 19) << shift, ((1 << 19) - 1) << shift, 1 << 31, (1 << 31) - (1 << shift)):
            position_i = (1000, 2000, 3000)
            position_j = ((1000 + d) % (1 << 32), 2000 + (1 << shift), 3000)
            forward = model.pair(position_i, position_j, config)
            backward = model.pair(position_j, position_i, config)
            if any(a != -b for a, b in zip(forward, backward)):
                failures += 1
    return failures


def test_range_edges_and_half_box_are_symmetric():
    assert boundary_asymmetries() == 0


def test_one_sided_range_breaks_symmetry(monkeypatch):
    original = model.pair_detail

    def one_sided(position_i, position_j, config):
        narrowed = [model.narrow(model.difference(a, b), config.shift) for a, b in zip(position_i, position_j)]
        if any(value == -(1 << 19) for value in narrowed):
            inside = [0 if value != -(1 << 19) else value for value in narrowed]
            r2 = sum(value * value for value in narrowed)
            value = model.kernel(r2, r2 + config.eps2, config)
            return narrowed, r2, value, tuple(model.contribution(c, value, config) for c in narrowed)
        return original(position_i, position_j, config)

    monkeypatch.setattr(model, "pair_detail", one_sided)
    assert boundary_asymmetries() > 0


def test_narrowing_ties_round_to_even():
    cases = {(2, 2): 0, (6, 2): 2, (-2, 2): 0, (-6, 2): -2, (10, 2): 2, (-10, 2): -2, (7, 0): 7}
    for (value, shift), expected in cases.items():
        assert model.narrow(value, shift) == expected


def test_isolated_in_cell_pairs_sum_to_zero():
    mesh = model.Mesh(8, 8, 8)
    memory = isolated_memory(mesh, [(0, 0, 0), (4, 4, 4), (2, 6, 3)], [])
    config = model.physical_config(8)
    totals, records, _ = model.run_top(mesh, memory, (0, 0, 0), 512, config)
    assert records == 6
    for cell, particles in memory.items():
        first, second = (totals[index] for _, index in particles)
        assert np.any(first != 0)
        assert np.all((first + second) & model.MASK40 == 0)


def test_cross_cell_pair_counts_once_with_reaction():
    mesh = model.Mesh(4, 4, 4)
    memory = isolated_memory(mesh, [], [((1, 1, 1), (2, 1, 1))])
    config = model.physical_config(4)
    totals, records, _ = model.run_top(mesh, memory, (0, 0, 0), 64, config)
    assert records == 3
    first, second = totals[0], totals[1]
    assert np.all((first + second) & model.MASK40 == 0)


# ----------------------------------------------------------------------------
# Scalar and vectorized pair arithmetic agree
# ----------------------------------------------------------------------------

def random_config(rng):
    return model.Config(
        rc2=int(rng.integers(1, 1 << 40)),
        eps2=int(rng.choice([0, int(rng.integers(0, 1 << 20)), int(rng.integers(0, 1 << 40))])),
        shift=int(rng.integers(0, 14)),
        ushift=int(rng.integers(0, 40)),
        pexp=int(rng.integers(0, 64)),
        fscale=int(rng.integers(-128, 128)),
        coef=tuple(int(value) for value in rng.integers(-(1 << 23), 1 << 23, 6)),
    )


def test_scalar_and_vectorized_agree():
    rng = np.random.default_rng(9)
    for _ in range(60):
        config = random_config(rng)
        positions_i = rng.integers(0, 1 << 32, (40, 3))
        spread = 1 << int(rng.integers(4, 33))
        positions_j = (positions_i + rng.integers(-spread, spread, (40, 3))) % (1 << 32)
        vector = model.pairs(positions_i, positions_j, config)
        for row in range(40):
            scalar = model.pair(tuple(int(v) for v in positions_i[row]), tuple(int(v) for v in positions_j[row]), config)
            assert tuple(int(v) for v in vector[row]) == scalar


# ----------------------------------------------------------------------------
# Tile beats
# ----------------------------------------------------------------------------

def test_tile_reaction_drain_and_selection():
    slots = 4
    tile = model.Tile(slots)
    config = model.physical_config(16)
    for word, data in enumerate(config.words()):
        assert tile.beat(model.Beat(model.BC_CONFIG, slot=word, data=data)) == (model.RES_NONE, 0)
    rng = np.random.default_rng(4)
    centre = rng.integers(0, 1 << 32, 3)
    positions = [tuple(int(v) for v in (centre + rng.integers(-(1 << 24), 1 << 24, 3)) % (1 << 32)) for _ in range(4)]
    tile.beat(model.Beat(model.BC_ILOAD, sel=1, slot=0, data=model.particle_word(positions[0])))
    tile.beat(model.Beat(model.BC_ILOAD, sel=1, slot=2, data=model.particle_word(positions[1])))
    tile.beat(model.Beat(model.BC_ILOAD, sel=0, slot=1, data=model.particle_word(positions[2])))
    first = model.Beat(model.BC_JPART, first=1, data=model.particle_word(positions[3]))
    kind, data = tile.beat(first)
    expected = [-(a + b) for a, b in zip(model.pair(positions[0], positions[3], config), model.pair(positions[1], positions[3], config))]
    assert kind == model.RES_REACT and data == model.force_word(expected)
    last = model.Beat(model.BC_JPART, last=1, noreact=1, data=model.particle_word(positions[2]))
    assert tile.beat(last) == (model.RES_NONE, 0)
    kind, data = tile.beat(model.Beat(model.BC_IDRAIN, sel=1, slot=0))
    sums = [a + b for a, b in zip(model.pair(positions[0], positions[3], config), model.pair(positions[0], positions[2], config))]
    assert kind == model.RES_IFORCE and data == model.force_word(sums)
    assert tile.beat(model.Beat(model.BC_IDRAIN, sel=0, slot=0)) == (model.RES_NONE, 0)
    assert tile.beat(model.Beat(model.BC_IDRAIN, sel=1, slot=1)) == (model.RES_IFORCE, 0)


# ----------------------------------------------------------------------------
# Top planning
# ----------------------------------------------------------------------------

def filled_memory(counts):
    memory = {}
    index = 0
    for cell, count in counts.items():
        memory[cell] = [((0, 0, 0), index + offset) for offset in range(count)]
        index += count
    return memory


def test_walk_wraps_every_axis():
    mesh = model.Mesh(1024, 1024, 1024)
    assert model.walk(mesh, (1022, 1023, 1023), 4) == [(1022, 1023, 1023), (1023, 1023, 1023), (0, 0, 0), (1, 0, 0)]


def test_resident_list_and_records():
    group = model.TILES * model.package_constants()["SLOTS"]
    groups = -(-130 // group)
    mesh = model.Mesh(8, 8, 8)
    memory = filled_memory({(2, 2, 2): 130, (3, 2, 2): 50, (2, 3, 3): 70})
    plan = model.plan_cell(mesh, memory, (2, 2, 2))
    assert plan.total == 250 and plan.groups == groups and plan.resident
    assert plan.records == 130 + 120
    lists = [((2, 2, 2), 0, 130), ((3, 2, 2), 0, 50), ((2, 3, 3), 0, 70)]
    later = [((2, 2, 2), group * g, group) for g in range(1, groups)]
    assert plan.requests[14:] == [((2, 2, 2), 0, group)] + lists + later


def test_lists_refetched_per_group():
    group = model.TILES * model.package_constants()["SLOTS"]
    groups = -(-100 // group)
    mesh = model.Mesh(8, 8, 8)
    memory = filled_memory({(2, 2, 2): 100, (3, 2, 2): 300, (2, 3, 3): 200})
    plan = model.plan_cell(mesh, memory, (2, 2, 2))
    assert plan.total == 600 and len(plan.lists) == 3 and not plan.resident
    assert plan.lists[1] == [((3, 2, 2), 156, 144), ((2, 3, 3), 0, 112)]
    assert plan.records == 100 + 500 * groups
    assert len(plan.requests) == 14 + groups * (1 + 2 + 2 + 1)
