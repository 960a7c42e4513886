# ============================================================================
# test_top_cases.py    Top case files against a record-level simulation
# ============================================================================

import pathlib

import pytest

import srf_model as model

CASES = model.ROOT / "tests" / "cases"
SLOTS = model.package_constants()["SLOTS"]
GROUP = model.TILES * SLOTS


# ----------------------------------------------------------------------------
# Case file readers
# ----------------------------------------------------------------------------

def read_lines(path):
    lines = pathlib.Path(path).read_text().split()
    assert int(lines[0], 16) == len(lines) - 1
    return [int(line, 16) for line in lines[1:]]


def read_case(name):
    registers = {}
    for word in read_lines(CASES / f"top_{name}.regs"):
        registers[word >> 32] = word & model.MASK32
    mesh_word = registers[0x08]
    mesh = model.Mesh((mesh_word & 0x3FF) + 1, ((mesh_word >> 10) & 0x3FF) + 1, ((mesh_word >> 20) & 0x3FF) + 1)
    start_word = registers[0x0C]
    start = (start_word & 0x3FF, (start_word >> 10) & 0x3FF, (start_word >> 20) & 0x3FF)
    kcfg = registers[0x14]
    config = model.Config(
        rc2=registers[0x18] | registers[0x1C] << 32,
        eps2=registers[0x20] | registers[0x24] << 32,
        shift=kcfg & 0xF,
        ushift=(kcfg >> 8) & 0x3F,
        pexp=(kcfg >> 16) & 0x3F,
        fscale=model.signed(kcfg >> 24, 8),
        coef=tuple(model.signed(registers[0x28 + 4 * index], 24) for index in range(6)),
    )

    words = read_lines(CASES / f"top_{name}.cells")
    cells = words[0]
    memory = {}
    position = 1 + cells
    for word in words[1:1 + cells]:
        cell = (word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF)
        count = (word >> 32) & 0xFFFF
        memory[cell] = [model.particle_fields(value) for value in words[position:position + count]]
        position += count
    assert position == len(words)

    expect = read_lines(CASES / f"top_{name}.expect")
    particles, records = expect[0], expect[1]
    totals = {}
    for word in expect[2:]:
        totals[word & model.MASK32] = tuple((word >> (32 + 40 * axis)) & model.MASK40 for axis in range(3))
    assert len(totals) == particles
    return mesh, start, registers[0x10], config, memory, records, totals


# ----------------------------------------------------------------------------
# Record-level run with eight tile models
# ----------------------------------------------------------------------------

def fetch(memory, pieces):
    entries = []
    for cell, first, count in pieces:
        entries.extend(memory[cell][first:first + count])
    return entries


def simulate(mesh, start, count, config, memory):
    tiles = [model.Tile(SLOTS) for _ in range(model.TILES)]
    for tile in tiles:
        for word, data in enumerate(config.words()):
            tile.beat(model.Beat(model.BC_CONFIG, slot=word, data=data))
    records = []
    for cell in model.walk(mesh, start, count):
        plan = model.plan_cell(mesh, memory, cell, GROUP)
        if plan.count == 0:
            continue
        lists = [(fetch(memory, pieces), [piece[0] == cell for piece in pieces for _ in range(piece[2])]) for pieces in plan.lists]
        banks = [[[0, 0, 0] for _ in entries] for entries, _ in lists]

        for group in range(plan.groups):
            members = memory[cell][group * GROUP:(group + 1) * GROUP]
            for number, (position, _) in enumerate(members):
                tiles[number % model.TILES].beat(model.Beat(
                    model.BC_ILOAD, sel=1, slot=number // model.TILES, data=model.particle_word(position)))

            # Passes, every list for this group
            if not plan.resident:
                banks = [[[0, 0, 0] for _ in entries] for entries, _ in lists]
            for number, (entries, own) in enumerate(lists):
                for entry, (position, _) in enumerate(entries):
                    beat = model.Beat(model.BC_JPART, first=int(number == 0 and entry == 0),
                                      last=int(number == len(lists) - 1 and entry == len(entries) - 1),
                                      noreact=int(own[entry]), data=model.particle_word(position))
                    for tile in tiles:
                        kind, data = tile.beat(beat)
                        assert kind == (model.RES_NONE if own[entry] else model.RES_REACT)
                        for axis in range(3):
                            value = (data >> (40 * axis)) & model.MASK40
                            banks[number][entry][axis] = (banks[number][entry][axis] + value) & model.MASK40

            # Drains, then readouts of lists that are done
            for number, (_, index) in enumerate(members):
                kind, data = tiles[number % model.TILES].beat(model.Beat(
                    model.BC_IDRAIN, sel=1, slot=number // model.TILES))
                assert kind == model.RES_IFORCE
                records.append((index, data))
            if not plan.resident or group == plan.groups - 1:
                for (entries, own), bank in zip(lists, banks):
                    for (_, index), flag, sums in zip(entries, own, bank):
                        if not flag:
                            records.append((index, model.force_word(sums)))
    return records


@pytest.mark.parametrize("name", ["workload", "groups", "mesh3", "mesh1024", "lists", "drain", "replay", "symmetry", "lattice"])
def test_top_case_matches_record_simulation(name):
    mesh, start, count, config, memory, record_count, totals = read_case(name)
    records = simulate(mesh, start, count, config, memory)
    assert len(records) == record_count
    sums = {index: [0, 0, 0] for index in totals}
    for index, data in records:
        for axis in range(3):
            sums[index][axis] = (sums[index][axis] + ((data >> (40 * axis)) & model.MASK40)) & model.MASK40
    assert {index: tuple(values) for index, values in sums.items()} == totals
