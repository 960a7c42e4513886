#!/usr/bin/env python3
# ============================================================================
# pair_census.py    Valid pairs of the cases by out reason
# ============================================================================

import argparse
import pathlib

import numpy as np

import srf_model as model

CASES = model.ROOT / "tests" / "cases"
SLOTS = model.package_constants()["SLOTS"]
GROUP = model.TILES * SLOTS

UNOCCUPIED = 0
OVERFLOW = 1
CUTOFF = 2
ZERO = 3
IN = 4
REASONS = ("unoccupied", "overflow", "cutoff", "zero", "in")


# ----------------------------------------------------------------------------
# Reason of one pair
# ----------------------------------------------------------------------------

def reason(position_i, position_j, config):
    """First reason that a pair is out, in the specification's order (section 2.3), or IN."""
    if position_i is None:
        return UNOCCUPIED
    differences = [model.difference(a, b) for a, b in zip(position_i, position_j)]
    narrowed = [model.narrow(d, config.shift) for d in differences]
    if any(d == -(1 << 31) for d in differences) or any(abs(n) >= model.NARROW_LIMIT for n in narrowed):
        return OVERFLOW
    r2 = sum(n * n for n in narrowed)
    if r2 >= config.rc2:
        return CUTOFF
    if r2 + config.eps2 == 0:
        return ZERO
    return IN


def reasons(positions_i, positions_j, config):
    """Reasons for arrays of occupied pairs: positions (..., 3), result (...)."""
    positions_i = np.asarray(positions_i, dtype=np.int64)
    positions_j = np.asarray(positions_j, dtype=np.int64)
    positions_i, positions_j = np.broadcast_arrays(positions_i, positions_j)
    d = ((positions_j - positions_i + (1 << 31)) & model.MASK32) - (1 << 31)
    k = config.shift
    q = d >> k
    if k > 0:
        remainder = d & ((1 << k) - 1)
        half = 1 << (k - 1)
        q = q + ((remainder > half) | ((remainder == half) & ((q & 1) == 1)))
    overflow = np.any(d == -(1 << 31), axis=-1) | np.any(np.abs(q) >= model.NARROW_LIMIT, axis=-1)
    clipped = np.where(overflow[..., None], 0, q)
    r2 = np.sum(clipped * clipped, axis=-1)
    result = np.full(r2.shape, IN, dtype=np.int64)
    result[r2 + config.eps2 == 0] = ZERO
    result[r2 >= config.rc2] = CUTOFF
    result[overflow] = OVERFLOW
    return result


def empty_counts():
    return {name: 0 for name in REASONS}


# ----------------------------------------------------------------------------
# Tile: every slot of every j beat
# ----------------------------------------------------------------------------

class CensusTile(model.Tile):
    """The model's tile, counting each pair that its j beats start."""

    def __init__(self, slots=SLOTS):
        super().__init__(slots)
        self.counts = empty_counts()

    def _jpart(self, beat):
        result = super()._jpart(beat)
        position_j = model.particle_fields(beat.data)[0]
        for slot in range(self.slots):
            self.counts[REASONS[reason(self.active[slot], position_j, self.config)]] += 1
        return result


def decode_beat(word):
    return model.Beat(kind=(word >> 128) & 7, sel=(word >> 131) & 1, slot=(word >> 132) & 0xF,
                      first=(word >> 136) & 1, last=(word >> 137) & 1, noreact=(word >> 138) & 1,
                      data=word & ((1 << 128) - 1))


def read_words(path):
    lines = pathlib.Path(path).read_text().split()
    if int(lines[0], 16) != len(lines) - 1:
        raise ValueError(f"{path}: count line does not match")
    return [int(line, 16) for line in lines[1:]]


def tile_census(path):
    tile = CensusTile()
    for word in read_words(path):
        tile.beat(decode_beat(word))
    return tile.counts


# ----------------------------------------------------------------------------
# Top: every group against its whole neighbourhood, on eight tiles
# ----------------------------------------------------------------------------

def read_top_case(folder, name):
    """Mesh, walk, configuration and cell memory of top_NAME."""
    registers = {}
    for word in read_words(pathlib.Path(folder) / f"top_{name}.regs"):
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

    words = read_words(pathlib.Path(folder) / f"top_{name}.cells")
    cells = words[0]
    memory = {}
    position = 1 + cells
    for word in words[1:1 + cells]:
        cell = (word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF)
        count = (word >> 32) & 0xFFFF
        memory[cell] = [model.particle_fields(value) for value in words[position:position + count]]
        position += count
    if position != len(words):
        raise ValueError(f"top_{name}.cells: particle count does not match")
    return mesh, start, registers[0x10], config, memory


def neighbourhood_entries(mesh, memory, cell):
    return [particle for neighbour in model.neighbourhood(mesh, cell) for particle in memory.get(neighbour, [])]


def top_census(mesh, memory, start, count, config, group=GROUP):
    """Counts of the passes that run_top plans, one j beat per entry and group."""
    counts = empty_counts()
    for cell in model.walk(mesh, start, count):
        plan = model.plan_cell(mesh, memory, cell, group)
        if plan.count == 0:
            continue
        positions_j = np.array([position for position, _ in neighbourhood_entries(mesh, memory, cell)],
                               dtype=np.int64)
        for number in range(plan.groups):
            members = memory[cell][number * group:(number + 1) * group]
            positions_i = np.array([position for position, _ in members], dtype=np.int64)
            found = np.bincount(reasons(positions_i[:, None, :], positions_j[None, :, :], config).ravel(),
                                minlength=len(REASONS))
            for code, name in enumerate(REASONS):
                counts[name] += int(found[code])
            counts["unoccupied"] += (group - len(members)) * plan.total
    return counts


def top_census_beats(mesh, memory, start, count, config, group=GROUP):
    """The same counts from beats played into eight census tiles."""
    tiles = [CensusTile() for _ in range(model.TILES)]
    for tile in tiles:
        for word, data in enumerate(config.words()):
            tile.beat(model.Beat(model.BC_CONFIG, slot=word, data=data))
    for cell in model.walk(mesh, start, count):
        plan = model.plan_cell(mesh, memory, cell, group)
        if plan.count == 0:
            continue
        entries = neighbourhood_entries(mesh, memory, cell)
        for number in range(plan.groups):
            members = memory[cell][number * group:(number + 1) * group]
            for place, (position, _) in enumerate(members):
                tiles[place % model.TILES].beat(model.Beat(model.BC_ILOAD, sel=1, slot=place // model.TILES,
                                                           data=model.particle_word(position)))
            for entry, (position, _) in enumerate(entries):
                beat = model.Beat(model.BC_JPART, first=int(entry == 0), last=int(entry == len(entries) - 1),
                                  data=model.particle_word(position))
                for tile in tiles:
                    tile.beat(beat)
    return {name: sum(tile.counts[name] for tile in tiles) for name in REASONS}


# ----------------------------------------------------------------------------
# Census of a folder of cases
# ----------------------------------------------------------------------------

def census(folder=CASES):
    """Rows (case, counts) for every tile and top case in a folder."""
    folder = pathlib.Path(folder)
    rows = []
    for path in sorted(folder.glob("tile_*.beats")):
        rows.append((path.stem, tile_census(path)))
    for path in sorted(folder.glob("top_*.regs")):
        name = path.stem[len("top_"):]
        mesh, start, count, config, memory = read_top_case(folder, name)
        rows.append((path.stem, top_census(mesh, memory, start, count, config)))
    return rows


def in_fraction(counts):
    valid = sum(counts.values())
    return counts["in"] / valid if valid else 0.0


def table(rows):
    """The census as a reStructuredText simple table."""
    header = ["Case", "Valid pairs", "Unoccupied", "Overflow", "Outside cutoff", "s = 0", "In", "In-fraction"]
    body = []
    for name, counts in rows:
        valid = sum(counts.values())
        body.append([name, str(valid)] + [str(counts[key]) for key in REASONS]
                    + [f"{in_fraction(counts):.4f}" if valid else "none"])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        first = f"{cells[0]:<{widths[0]}}"
        rest = [f"{cell:>{width}}" for cell, width in zip(cells[1:], widths[1:])]
        return "  ".join([first] + rest).rstrip()

    return [rule, line(header), rule] + [line(cells) for cells in body] + [rule]


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Count the valid pairs of the cases by out reason.")
    parser.add_argument("folders", nargs="*", type=pathlib.Path, default=[CASES, CASES / "gating"])
    for folder in parser.parse_args(arguments).folders:
        rows = census(folder)
        if not rows:
            raise SystemExit(f"no case in {folder}")
        print(folder)
        print("\n".join(table(rows)))


if __name__ == "__main__":
    main()
