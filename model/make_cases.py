#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Tile and top test vectors from the model
# ============================================================================

import argparse
import dataclasses
import math
import pathlib
import textwrap

import numpy as np

import pair_census as census
import srf_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

CONSTANTS = model.package_constants()
SLOTS = CONSTANTS["SLOTS"]
PIPE_DEPTH = CONSTANTS["PIPE_DEPTH"]
TILE_LATENCY = CONSTANTS["TILE_LATENCY"]
GROUP = model.TILES * SLOTS
LIST = model.LIST


# ----------------------------------------------------------------------------
# File writing
# ----------------------------------------------------------------------------

def write_hex(path, words, digits):
    lines = [f"{len(words):x}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_mixed(path, lines):
    path.write_text("\n".join([f"{len(lines):x}"] + lines) + "\n")


# ----------------------------------------------------------------------------
# Tile streams
# ----------------------------------------------------------------------------

class TileStream:
    """Beat list that keeps the tile's timing rules of section 3."""

    def __init__(self):
        self.beats = []
        self.last_jpart = -(10 ** 6)
        self.last_drain = -(10 ** 6)
        self.group_jparts = 0

    @property
    def cycle(self):
        return len(self.beats)

    def emit(self, beat):
        if beat.kind == model.BC_JPART:
            assert self.cycle >= self.last_jpart + SLOTS
            self.last_jpart = self.cycle
        elif beat.kind == model.BC_IDRAIN and beat.sel:
            self.last_drain = self.cycle
        self.beats.append(beat)

    def idle_until(self, cycle):
        while self.cycle < cycle:
            self.beats.append(model.Beat())

    def config(self, config):
        # No pair may be in flight when a configuration word enters
        self.idle_until(self.last_jpart + TILE_LATENCY)
        for word, data in enumerate(config.words()):
            self.emit(model.Beat(model.BC_CONFIG, slot=word, data=data))

    def load(self, slot, position, index=0, sel=1):
        self.emit(model.Beat(model.BC_ILOAD, sel=sel, slot=slot, data=model.particle_word(position, index)))

    def jpart(self, position, first, last, noreact=0, index=0):
        self.idle_until(self.last_jpart + SLOTS)
        if last:
            self.idle_until(self.last_drain + SLOTS + 1)
        self.emit(model.Beat(model.BC_JPART, first=first, last=last, noreact=noreact,
                             data=model.particle_word(position, index)))

    def drain(self, slot, sel=1):
        self.idle_until(self.last_jpart + 1)
        self.emit(model.Beat(model.BC_IDRAIN, sel=sel, slot=slot))

    def group(self, slots, jbeats, drains=None, config=None):
        if config is not None:
            self.config(config)
        for slot, position in slots.items():
            self.load(slot, position)
        for number, (position, noreact) in enumerate(jbeats):
            self.jpart(position, number == 0, number == len(jbeats) - 1, noreact)
        for slot in (sorted(slots) if drains is None else drains):
            self.drain(slot)

    def finish(self):
        self.idle_until(max(self.cycle, self.last_jpart, self.last_drain) + TILE_LATENCY + 1)


def tile_results(stream):
    tile = model.Tile(SLOTS)
    return [model.result_word(*tile.beat(beat)) for beat in stream.beats]


def write_tile_case(name, stream, folder=None):
    folder = CASES if folder is None else folder
    folder.mkdir(parents=True, exist_ok=True)
    results = tile_results(stream)
    write_hex(folder / f"tile_{name}.beats", [beat.word() for beat in stream.beats], 36)
    write_hex(folder / f"tile_{name}.results", results, 32)
    kinds = [beat.kind for beat in stream.beats]
    reacts = sum(1 for word in results if (word >> 120) == model.RES_REACT)
    forces = sum(1 for word in results if (word >> 120) == model.RES_IFORCE)
    nonzero = sum(1 for word in results if word & ((1 << 120) - 1))
    print(f"tile_{name}: {len(stream.beats)} cycles, {kinds.count(model.BC_JPART)} j beats,"
          f" {reacts} reactions, {forces} drains, {nonzero} nonzero results")
    return {"name": f"tile_{name}", "cycles": len(stream.beats), "jbeats": kinds.count(model.BC_JPART),
            "reactions": reacts, "drains": forces, "nonzero": nonzero}


def offset(position, delta):
    return tuple((a + b) % (1 << 32) for a, b in zip(position, delta))


def random_position(rng):
    return tuple(int(value) for value in rng.integers(0, 1 << 32, 3))


# ----------------------------------------------------------------------------
# Tile case: random groups with loads and drains interleaved
# ----------------------------------------------------------------------------

def tile_random():
    rng = np.random.default_rng(101)
    config = model.physical_config(64)
    cell = (1 << 32) // 64
    centre = random_position(rng)

    # Groups of random slots against random j beats
    groups = []
    for _ in range(16):
        slots = {}
        for slot in range(SLOTS):
            if rng.random() < 0.75:
                slots[slot] = offset(centre, rng.integers(-cell * 2 // 5, cell * 2 // 5, 3))
        jbeats = []
        for _ in range(int(rng.integers(1, 60))):
            choice = rng.random()
            if choice < 0.05:
                position = random_position(rng)
            elif choice < 0.1 and slots:
                position = slots[list(slots)[int(rng.integers(0, len(slots)))]]
            else:
                position = offset(centre, rng.integers(-cell * 7 // 10, cell * 7 // 10, 3))
            jbeats.append((position, int(rng.random() < 0.2)))
        groups.append((slots, jbeats))
    return write_tile_case("random", interleave(rng, config, groups))


def interleave(rng, config, groups, drain_every_slot=False):
    """Groups played cycle by cycle in the scheduler's priority, with random holes."""
    stream = TileStream()
    stream.config(config)
    loads = []
    drains = []
    loaded = 0
    running = 0
    jnext = 0
    previous_drains_done = True
    first_issued = [False] * len(groups)

    while running < len(groups) or drains:
        if loaded < len(groups) and not loads and (loaded == 0 or first_issued[loaded - 1]):
            loads = [(slot, position) for slot, position in groups[loaded][0].items()]
            rng.shuffle(loads)
            loaded += 1
        jpart_ready = running < len(groups) and stream.cycle >= stream.last_jpart + SLOTS
        if jpart_ready and jnext == 0:
            jpart_ready = loaded > running and not (loads and loaded == running + 1)
        if jpart_ready and jnext == len(groups[running][1]) - 1:
            jpart_ready = previous_drains_done and stream.cycle >= stream.last_drain + SLOTS + 1
        if jpart_ready and rng.random() < 0.9:
            slots, jbeats = groups[running]
            position, noreact = jbeats[jnext]
            last = jnext == len(jbeats) - 1
            stream.emit(model.Beat(model.BC_JPART, first=int(jnext == 0), last=int(last),
                                   noreact=noreact, data=model.particle_word(position)))
            first_issued[running] = True
            jnext += 1
            if last:
                drains = list(range(SLOTS)) if drain_every_slot else sorted(slots)
                previous_drains_done = not drains
                running += 1
                jnext = 0
        elif drains and rng.random() < 0.8:
            stream.emit(model.Beat(model.BC_IDRAIN, sel=1, slot=drains.pop(0)))
            previous_drains_done = not drains
        elif loads and rng.random() < 0.8:
            slot, position = loads.pop(0)
            stream.emit(model.Beat(model.BC_ILOAD, sel=1, slot=slot, data=model.particle_word(position)))
        elif rng.random() < 0.15:
            kind = model.BC_ILOAD if rng.random() < 0.5 else model.BC_IDRAIN
            stream.emit(model.Beat(kind, sel=0, slot=int(rng.integers(0, SLOTS)),
                                   data=model.particle_word(random_position(rng))))
        else:
            stream.emit(model.Beat())
    stream.finish()
    return stream


# ----------------------------------------------------------------------------
# Tile case: edges of the arithmetic and of the group rules
# ----------------------------------------------------------------------------

def sum_of_squares(target):
    """Three non-negative integers whose squares add up to target."""
    root = math.isqrt(target)
    for a in range(root, -1, -1):
        rest = target - a * a
        for b in range(math.isqrt(rest), -1, -1):
            c = math.isqrt(rest - b * b)
            if c * c == rest - b * b:
                return a, b, c
    raise ValueError(target)


def cancelling_distance(eps2):
    """Narrowed distance whose softened term is a multiple of 16 (k = 0)."""
    for distance in range(3000, 100000):
        g, half = model.softened(distance * distance + eps2)
        if g % 16 == 0:
            return distance, g, half
    raise ValueError("no cancelling distance")


def tile_edges():
    rng = np.random.default_rng(202)
    stream = TileStream()
    base = random_position(rng)
    far = random_position(rng)

    # Narrowing overflow at +-2^19 with k = 0
    config = model.Config(rc2=(1 << 40) - 1, eps2=1 << 20, shift=0, ushift=24, pexp=63, fscale=60)
    limit = 1 << 19
    jbeats = []
    for axis in range(3):
        for value in (limit - 1, limit, -limit, -limit - 1):
            delta = [0, 0, 0]
            delta[axis] = value
            jbeats.append((offset(base, delta), 0))
    jbeats.append((offset(base, (limit - 1, limit - 1, -limit)), 0))
    jbeats.append((offset(base, (limit - 1, limit - 1, -limit - 1)), 1))
    stream.group({0: base}, jbeats, config=config)

    # Rounding ties and the overflow by rounding with k = 12
    config = model.Config(rc2=(1 << 40) - 1, eps2=1 << 10, shift=12, ushift=24, pexp=63, fscale=44)
    ties = [1 << 11, 3 << 11, -(1 << 11), -(3 << 11), (5 << 11) + 1, -(5 << 11) - 1]
    jbeats = [(offset(base, (value, 1 << 12, 0)), 0) for value in ties]
    top = (1 << 31) - (1 << 11)
    jbeats += [
        (offset(base, (top, 0, 0)), 0),
        (offset(base, (top - 1, 0, 0)), 0),
        (offset(base, (1 << 31, 0, 0)), 0),
        (offset(base, (-(1 << 31) + (1 << 11), 0, 0)), 0),
        (offset(base, (0, -(1 << 31) + (1 << 11) - 1, 0)), 0),
    ]
    stream.group({0: base, 5: offset(base, (1 << 12, 0, 1 << 13))}, jbeats, config=config)

    # Half the box with k = 13
    config = model.Config(rc2=(1 << 40) - 1, eps2=1 << 10, shift=13, ushift=24, pexp=63, fscale=40)
    jbeats = [
        (offset(base, (1 << 31, 1 << 13, 0)), 0),
        (offset(base, ((1 << 31) - (1 << 13), 1 << 13, 0)), 0),
        (offset(base, (0, 1 << 31, 1 << 13)), 0),
        (offset(base, (1 << 13, (1 << 31) + (1 << 12), 0)), 1),
    ]
    stream.group({0: base, 3: offset(base, (1 << 13, 0, 0))}, jbeats, config=config)

    # Cutoff at RC2 - 1 and RC2 with k = 13
    rc2 = 14_000_001
    inner = sum_of_squares(rc2 - 1)
    outer = sum_of_squares(rc2)
    config = model.Config(rc2=rc2, eps2=5000, shift=13, ushift=8, pexp=40, fscale=50,
                          coef=(4000, -3000, 2000, -1000, 500, -250))
    jbeats = [
        (offset(base, tuple(value << 13 for value in inner)), 0),
        (offset(base, tuple(value << 13 for value in outer)), 0),
        (offset(base, tuple(-(value << 13) for value in inner)), 1),
        (offset(base, tuple(-(value << 13) for value in outer)), 0),
        (offset(base, tuple((value << 13) + (1 << 12) for value in inner)), 0),
    ]
    stream.group({1: base, 6: far}, jbeats, drains=[1, 6, 3], config=config)

    # eps2 = 0 with a self pair, and a single-beat group
    config = model.Config(rc2=1 << 36, eps2=0, shift=4, ushift=20, pexp=63, fscale=40)
    stream.group({2: base, 7: offset(base, (1 << 10, 0, 0))}, [(base, 0)], config=config)
    stream.group({2: base}, [(base, 0), (offset(base, (1 << 12, 1 << 12, 1 << 12)), 0), (base, 1)])

    # Kernel cancellation to zero (k = 0, ea = eb, G = COEF0 << 4)
    distance, g, half = cancelling_distance(100)
    config = model.Config(rc2=(1 << 40) - 1, eps2=100, shift=0, ushift=30, pexp=3 * half, fscale=40,
                          coef=(g // 16, 0, 0, 0, 0, 0))
    jbeats = [
        (offset(base, (distance, 0, 0)), 0),
        (offset(base, (0, -distance, 0)), 0),
        (offset(base, (distance + 1, 0, 0)), 0),
        (offset(base, (distance - 1, 0, 0)), 0),
        (offset(base, (distance * 3, distance, 0)), 0),
    ]
    stream.group({0: base, 4: offset(base, (distance, distance, 0))}, jbeats, config=config)

    # Correction larger than the softened term, and small differences
    config = model.Config(rc2=(1 << 40) - 1, eps2=1 << 8, shift=0, ushift=24, pexp=0, fscale=30,
                          coef=(1, 0, 0, 0, 0, 3))
    jbeats = [(offset(base, (1 << 18, 1 << 18, 1 << 18)), 0), (offset(base, (-(1 << 18), 3, 1 << 17)), 0),
              (offset(base, (5000, 0, 0)), 0)]
    stream.group({0: base, 3: offset(base, (7, -9, 11))}, jbeats, config=config)

    # Force saturation and sums that wrap
    config = model.physical_config(1024)
    config.fscale = 90
    slots = {slot: offset(base, (slot * 4096, -slot * 2048, slot * 1024)) for slot in range(SLOTS)}
    jbeats = [(offset(base, (value, value // 2, -value)), 0) for value in (3000, -5000, 70000, 9000, -40000)]
    stream.group(slots, jbeats, config=config)

    # Alignment that rounds or vanishes
    config = model.physical_config(1024)
    config.fscale = 28
    jbeats = [(offset(base, (value, -value, value // 3)), value % 2) for value in (1000, 20001, 150000)]
    stream.group(slots, jbeats, config=config)
    config.fscale = -40
    stream.group({0: base}, [(offset(base, (1000, 0, 0)), 0)], config=config)

    # Partial group drained, with an empty slot and other tiles' beats
    config = model.physical_config(256)
    partial = {0: base, SLOTS - 1: offset(base, (1 << 20, 1 << 19, 0))}
    stream.config(config)
    for slot, position in partial.items():
        stream.load(slot, position)
    stream.load(3, far, sel=0)
    jbeats = [offset(base, (value, 2 * value, -value)) for value in (1 << 18, -(1 << 19), 1 << 21, 3 << 19)]
    for number, position in enumerate(jbeats):
        stream.jpart(position, number == 0, number == len(jbeats) - 1, noreact=number % 2)
    stream.drain(0, sel=0)
    stream.drain(SLOTS - 1)
    stream.drain(0)
    stream.drain(3)

    # Next group loaded during the drains of the previous one
    following = {1: offset(base, (-(1 << 19), 0, 1 << 18)), 2: offset(base, (1 << 17, 1 << 17, 1 << 17))}
    for slot, position in following.items():
        stream.load(slot, position)
    stream.jpart(offset(base, (1 << 18, 0, 0)), 1, 0)
    stream.drain(0)
    stream.jpart(offset(base, (0, 1 << 18, 0)), 0, 1, noreact=1)
    stream.drain(1)
    stream.drain(2)
    stream.finish()
    return write_tile_case("edges", stream)


# ----------------------------------------------------------------------------
# Tile case: latency of one pair in an idle pipeline
# ----------------------------------------------------------------------------

def tile_latency():
    rng = np.random.default_rng(303)
    config = model.physical_config(64)
    base = random_position(rng)
    stream = TileStream()
    stream.config(config)
    stream.load(0, base)
    stream.idle_until(stream.cycle + 2 * TILE_LATENCY)
    stream.jpart(offset(base, (1 << 23, -(1 << 22), 1 << 21)), 1, 1)
    stream.idle_until(stream.cycle + 2 * TILE_LATENCY)
    stream.drain(0)
    stream.finish()
    return write_tile_case("latency", stream)


# ----------------------------------------------------------------------------
# Gating cases: pairs that are out
# ----------------------------------------------------------------------------

PATTERN_CODES = {
    "I": {census.IN},
    "O": {census.OVERFLOW, census.CUTOFF, census.ZERO},
    "C": {census.CUTOFF},
    "V": {census.OVERFLOW},
    "Z": {census.ZERO},
    "U": {census.UNOCCUPIED},
}


def gating_folder():
    return CASES / "gating"


def find_j(rng, slots, config, pattern, centre, reach):
    """A j position whose pair with slot s has a reason of pattern[s]."""
    positions_i = np.array([slots.get(slot, centre) for slot in range(SLOTS)], dtype=np.int64)
    wanted = [np.isin(np.arange(len(census.REASONS)), sorted(PATTERN_CODES[code])) for code in pattern]
    for _ in range(64):
        candidates = (np.array(centre, dtype=np.int64) + rng.integers(-reach, reach, (4096, 3))) % (1 << 32)
        codes = census.reasons(positions_i[None, :, :], candidates[:, None, :], config)
        codes[:, [slot not in slots for slot in range(SLOTS)]] = census.UNOCCUPIED
        match = np.all(np.stack([wanted[slot][codes[:, slot]] for slot in range(SLOTS)], axis=1), axis=1)
        if match.any():
            return tuple(int(value) for value in candidates[int(np.argmax(match))])
    raise ValueError(f"no j position gives the pattern {pattern}")


def gating_random():
    rng = np.random.default_rng(404)
    config = model.physical_config(8)
    cell = (1 << 32) // 8
    corner = random_position(rng)

    # j from the i-cell and its half shell, weighted like the top workload's
    # lists: the i-cell and the +x cell 32 entries each, the other twelve 9.5
    neighbours = [(0, 0, 0)] + model.HALF_SHELL
    weights = np.array([32.0, 32.0] + [9.5] * (len(neighbours) - 2))
    weights /= weights.sum()
    groups = []
    for _ in range(24):
        slots = {}
        for slot in range(SLOTS):
            if rng.random() >= 0.1:
                slots[slot] = offset(corner, rng.integers(0, cell, 3))
        jbeats = []
        for _ in range(int(rng.integers(1, 120))):
            choice = rng.random()
            if choice < 0.03:
                position, noreact = random_position(rng), 0
            elif choice < 0.05 and slots:
                position, noreact = slots[list(slots)[int(rng.integers(0, len(slots)))]], 1
            else:
                number = int(rng.choice(len(neighbours), p=weights))
                origin = offset(corner, [value * cell for value in neighbours[number]])
                position, noreact = offset(origin, rng.integers(0, cell, 3)), int(number == 0)
            jbeats.append((position, noreact))
        groups.append((slots, jbeats))
    return write_tile_case("random", interleave(rng, config, groups, drain_every_slot=True), gating_folder())


def gating_edges():
    rng = np.random.default_rng(505)
    stream = TileStream()
    base = random_position(rng)
    everything = list(range(SLOTS))
    checks = []

    def group(slots, patterns, config=None, noreact=()):
        """A group of j beats, given or found for per-slot patterns, drained in every slot."""
        config = stream_config if config is None else config
        width = math.isqrt(config.rc2) << config.shift
        jbeats = []
        for number, pattern in enumerate(patterns):
            if isinstance(pattern, str):
                position = find_j(rng, slots, config, pattern, base, 3 * width if "V" in pattern else 2 * width)
            else:
                position = pattern
            jbeats.append((position, int(number in noreact)))
        start = len(stream.beats)
        stream.group(slots, jbeats, drains=everything, config=config if config is not stream_config else None)
        return (start, len(stream.beats)), [position for position, _ in jbeats]

    def expect_drains(span, pattern):
        checks.append((span, pattern))

    # Four slots around base, about half a cutoff from it
    stream_config = model.physical_config(64)
    stream.config(stream_config)
    width = math.isqrt(stream_config.rc2) << stream_config.shift
    corners = [(1, 1, 1), (1, -1, -1), (-1, 1, -1), (-1, -1, 1)]
    cluster = {slot: offset(base, [value * width * 3 // 10 for value in corners[slot]]) for slot in everything}

    # Reaction clear with slot 0 out after in pairs, and beats with every pair out
    span, first_beats = group(cluster, ["IIII", "OIII", "IIII", "OIII", "OOII", "OIOI", "OOOI", "OOOO",
                                        "IIII", "OOOO", "OOOO", "IOOO", "IIII", "CIII", "IIIO", "IIII"],
                              noreact=(2, 9))
    expect_drains(span, "NNNN")

    # Alternating in and out per slot, from a first beat that is all out
    span, _ = group(cluster, ["OOOO"] + ["IOIO", "OIOI"] * 8 + ["IOOI", "OIIO", "IIOO", "OOII"])
    expect_drains(span, "NNNN")

    # A whole group out
    span, _ = group(cluster, ["OOOO", "CCCC", "VVVV", "OOOO", "CVCV", "OOOO"])
    expect_drains(span, "ZZZZ")

    # Long runs of out pairs with in pairs between, the last beats all out
    patterns = ["OOOO"] * 64 + ["IIII"] + ["OOOO"] * 40 + ["IOOO", "OOOI"] + ["OOOO"] * 100 + ["IIII"]
    span, _ = group(cluster, patterns + ["OOOO"] * 3)
    expect_drains(span, "NNNN")

    # Single-beat groups, all out and then all in
    span, _ = group(cluster, ["OOOO"])
    expect_drains(span, "ZZZZ")
    span, _ = group(cluster, ["IIII"])
    expect_drains(span, "NNNN")

    # Empty slots, slot 0 among them, after a group of four
    partial = {slot: cluster[slot] for slot in (1, 2, 3)}
    span, _ = group(partial, ["UIII", "UIII", "UOOO", "UIII", "UIOI", "UOIO"])
    expect_drains(span, "ZNNN")
    sparse = {slot: cluster[slot] for slot in (1, 3)}
    span, _ = group(sparse, ["UIUI", "UOUI", "UIUO", "UOUO", "UIUI"])
    expect_drains(span, "ZNZN")

    # Overflow at +-2^19 on each axis, k = 0, slots 1 and 3 one unit off
    config = model.Config(rc2=(1 << 40) - 1, eps2=1 << 20, shift=0, ushift=24, pexp=63, fscale=60)
    limit = 1 << 19
    pairs_of = {slot: offset(base, (1, 1, 1) if slot % 2 else (0, 0, 0)) for slot in everything}
    jbeats = [offset(base, (1 - limit, 1, 1)), offset(base, (limit, 0, 0)), offset(base, (0, limit, 0)),
              offset(base, (1, 1 - limit, 1)), offset(base, (0, 0, limit)), offset(base, (1, 1, 1 - limit)),
              offset(base, (limit - 1, 1 - limit, limit - 1)), random_position(rng)]
    group(pairs_of, jbeats, config=config)

    # Half the box on each axis, k = 13
    config = model.Config(rc2=(1 << 40) - 1, eps2=1 << 10, shift=13, ushift=24, pexp=63, fscale=40)
    step = 1 << 13
    pairs_of = {slot: offset(base, (step, step, step) if slot % 2 else (0, 0, 0)) for slot in everything}
    jbeats = [offset(base, (1 << 31, 0, 0)), offset(base, (step + (1 << 31), step, step)),
              offset(base, (0, 1 << 31, 0)), offset(base, (step, step + (1 << 31), step)),
              offset(base, (0, 0, 1 << 31)), offset(base, (step, step, step + (1 << 31)))]
    group(pairs_of, jbeats, config=config)

    # r2 at RC2 - 1 and at RC2, k = 13
    rc2 = 14_000_001
    inner = sum_of_squares(rc2 - 1)
    outer = sum_of_squares(rc2)
    config = model.Config(rc2=rc2, eps2=5000, shift=13, ushift=8, pexp=40, fscale=50,
                          coef=(4000, -3000, 2000, -1000, 500, -250))
    apart = tuple((a - b) << 13 for a, b in zip(outer, inner))
    pairs_of = {slot: offset(base, apart if slot % 2 else (0, 0, 0)) for slot in everything}
    jbeats = [offset(base, tuple(value << 13 for value in outer)),
              offset(base, tuple(value << 13 for value in inner)),
              offset(pairs_of[1], tuple(value << 13 for value in outer)),
              offset(pairs_of[1], tuple(-(value << 13) for value in inner)),
              offset(base, tuple(-(value << 13) for value in outer))]
    group(pairs_of, jbeats, config=config)

    # s = 0 with EPS2 = 0 at n = 0, k = 4, then the same beats with EPS2 = 1
    config = model.Config(rc2=1 << 36, eps2=0, shift=4, ushift=20, pexp=63, fscale=40)
    pairs_of = {slot: offset(base, (9, 0, 0) if slot % 2 else (0, 0, 0)) for slot in everything}
    jbeats = [base, offset(base, (9, 0, 0)), offset(base, (8, 0, 0)), offset(base, (-8, 8, 7)),
              offset(base, (9, -8, -7)), base]
    group(pairs_of, jbeats, config=config)
    config = dataclasses.replace(config, eps2=1)
    group(pairs_of, jbeats, config=config)

    # The first group's beats again under half the cutoff, then RC2 = 0
    stream_config = model.physical_config(64)
    stream_config.rc2 //= 4
    stream.config(stream_config)
    group(cluster, first_beats)
    config = dataclasses.replace(stream_config, rc2=0)
    span, _ = group(cluster, [cluster[0], cluster[1], base], config=config)
    expect_drains(span, "ZZZZ")

    # Next group loaded during the drains, its first beats out before the
    # previous group's last drain
    stream_config = model.physical_config(64)
    stream.config(stream_config)
    stream.group(cluster, [(find_j(rng, cluster, stream_config, "IIII", base, 2 * width), 0),
                           (find_j(rng, cluster, stream_config, "IIOO", base, 2 * width), 0)], drains=[])
    stream.load(0, cluster[1])
    stream.load(2, cluster[3])
    stream.drain(0)
    stream.jpart(find_j(rng, {0: cluster[1], 2: cluster[3]}, stream_config, "OUOU", base, 3 * width), 1, 0)
    stream.drain(1)
    stream.jpart(find_j(rng, {0: cluster[1], 2: cluster[3]}, stream_config, "OUOU", base, 3 * width), 0, 0)
    stream.drain(2)
    stream.drain(3)
    stream.jpart(find_j(rng, {0: cluster[1], 2: cluster[3]}, stream_config, "OUIU", base, 2 * width), 0, 1)
    for slot in everything:
        stream.drain(slot)
    stream.finish()

    faults = drain_faults(stream, checks)
    assert not faults, "; ".join(faults)
    return write_tile_case("edges", stream, gating_folder())


def drain_faults(stream, checks):
    """Drains of each marked span against its pattern, zero (Z) or not (N) by slot."""
    results = tile_results(stream)
    faults = []
    for (start, stop), pattern in checks:
        drained = [results[cycle] & ((1 << 120) - 1) for cycle in range(start, stop)
                   if stream.beats[cycle].kind == model.BC_IDRAIN]
        found = "".join("N" if value else "Z" for value in drained)
        if found != pattern:
            faults.append(f"drains from cycle {start}: {found}, not {pattern}")
    return faults


# ----------------------------------------------------------------------------
# Top cases
# ----------------------------------------------------------------------------

class TopCase:
    def __init__(self, name, cells_per_axis, seed):
        self.name = name
        self.mesh = model.Mesh(cells_per_axis, cells_per_axis, cells_per_axis)
        self.config = model.physical_config(cells_per_axis)
        self.rng = np.random.default_rng(seed)
        self.memory = {}
        self.used_indices = set()
        self.start = (0, 0, 0)
        self.count = 1

    def width(self, axis=0):
        return (1 << 32) / (self.mesh.nx, self.mesh.ny, self.mesh.nz)[axis]

    def new_index(self):
        while True:
            index = int(self.rng.integers(0, 1 << 32))
            if index not in self.used_indices:
                self.used_indices.add(index)
                return index

    def add(self, position, cell=None):
        position = tuple(int(value) % (1 << 32) for value in position)
        if cell is None:
            cell = tuple(int(position[axis] // self.width(axis)) for axis in range(3))
        self.memory.setdefault(cell, []).append((position, self.new_index()))
        return cell

    def fill(self, cell, count):
        for _ in range(count):
            fraction = self.rng.random(3)
            self.add([(cell[axis] + fraction[axis]) * self.width(axis) for axis in range(3)], cell)

    def walk_row(self):
        self.start = (0, 0, 0)
        self.count = self.mesh.nx

    def register_words(self):
        writes = [
            (0x08, self.mesh.register()),
            (0x0C, self.start[0] | self.start[1] << 10 | self.start[2] << 20),
            (0x10, self.count),
        ]
        writes += self.config.registers()
        writes.append((0x00, 0x2))
        return [address << 32 | (data & model.MASK32) for address, data in writes]

    def write(self):
        totals, records, plans = model.run_top(self.mesh, self.memory, self.start, self.count, self.config, GROUP)
        order = sorted(self.memory, key=lambda cell: (cell[2], cell[1], cell[0]))
        cell_lines = [f"{len(order):x}"]
        cell_lines += [f"{cell[0] | cell[1] << 10 | cell[2] << 20 | len(self.memory[cell]) << 32:016x}" for cell in order]
        particles = [particle for cell in order for particle in self.memory[cell]]
        cell_lines += [f"{model.particle_word(position, index):032x}" for position, index in particles]
        expect_lines = [f"{len(particles):x}", f"{records:x}"]
        for _, index in particles:
            fx, fy, fz = (int(value) for value in totals[index])
            expect_lines.append(f"{index | fx << 32 | fy << 72 | fz << 112:038x}")
        write_hex(CASES / f"top_{self.name}.regs", self.register_words(), 10)
        write_mixed(CASES / f"top_{self.name}.cells", cell_lines)
        write_mixed(CASES / f"top_{self.name}.expect", expect_lines)

        active = [plan for plan in plans if plan.count]
        passes = sum(plan.pass_entries for plan in active)
        print(f"top_{self.name}: mesh {self.mesh.nx}, {len(order)} cells, {len(particles)} particles,"
              f" {len(active)} i-cells of {self.count} walked, {records} records,"
              f" {passes} j beats in passes ({passes * SLOTS} pass cycles)")
        for plan in active:
            kind = "resident" if plan.resident else f"{len(plan.lists)} lists per group"
            print(f"    i-cell {plan.cell}: N {plan.count}, T {plan.total}, {plan.groups} groups, {kind},"
                  f" {plan.records} records")
        return {"name": f"top_{self.name}", "particles": len(particles), "records": records,
                "plans": active, "totals": totals, "passes": passes}

    def write_checked(self):
        result = self.write()
        worst = compare_with_reference(self)
        print(f"    worst force error against double precision: {worst:.2e} of the pair scale")
        assert worst < 2.0 ** -11, "fixed point strays from the double-precision reference"
        return result


def spread(case, cells, total):
    """Put total particles into cells at random."""
    weights = case.rng.random(len(cells)) + 0.2
    counts = case.rng.multinomial(total, weights / weights.sum())
    for cell, count in zip(cells, counts):
        case.fill(cell, int(count))


def row_case(name, seed, cells):
    """i-cells on the row y = 0, z = 0, two apart, given as (N, T) in walk order.

    Every cell of the row is walked, so one empty cell lies between two i-cells.
    Each i-cell's other particles sit in the four cells of its own column off
    the row, which no other i-cell reaches.
    """
    case = TopCase(name, max(2 * len(cells), 3), seed)
    for number, (count, total) in enumerate(cells):
        x = 2 * number
        case.fill((x, 0, 0), count)
        column = [(x, 1, 0), (x, case.mesh.ny - 1, 1), (x, 0, 1), (x, 1, 1)]
        spread(case, column, total - count)
    case.walk_row()
    return case


def check_totals(result, cells):
    assert [(plan.count, plan.total) for plan in result["plans"]] == list(cells)
    return result


def check_workload(plans):
    """Every walked i-cell is one full group against one resident list."""
    faults = []
    for plan in plans:
        if plan.count != GROUP:
            faults.append(f"i-cell {plan.cell} holds {plan.count} particles, not {GROUP}")
        if plan.total > LIST:
            faults.append(f"i-cell {plan.cell} has T = {plan.total}, above {LIST}")
    return faults


def top_workload():
    # i-cells (0..5, 0, 0) of one group each, the tail cell (6, 0, 0) and
    # four cells of each column (x, *, *) that the half shells reach
    case = TopCase("workload", 8, 10)
    columns = case.rng.integers(30, 43, 8)
    tail = int(case.rng.integers(30, 64))
    for x in range(6):
        case.fill((x, 0, 0), GROUP)
    case.fill((6, 0, 0), tail)
    for column in range(8):
        cells = [(column, 1, 0), (column, 7, 1), (column, 0, 1), (column, 1, 1)]
        spread(case, cells, int(columns[column]))
    case.start = (0, 0, 0)
    case.count = 6
    result = case.write()
    faults = check_workload(model.plan_cell(case.mesh, case.memory, cell, GROUP)
                            for cell in model.walk(case.mesh, case.start, case.count))
    assert not faults, "; ".join(faults)
    return result


def top_groups():
    cells = [(GROUP + 1, GROUP + 121), (2 * GROUP + 1, 2 * GROUP + 101), (200, 300), (100, 600)]
    return check_totals(row_case("groups", 17, cells).write(), cells)


def top_mesh3():
    case = TopCase("mesh3", 3, 31)
    rc = case.width()
    for cell in [(0, 0, 0), (2, 2, 2), (1, 0, 2), (0, 1, 1), (2, 0, 1), (1, 2, 0)]:
        case.fill(cell, int(case.rng.integers(1, 5)))

    # Pairs at 0.05 and 0.95 rc, some across the periodic boundary
    for fraction in (0.05, 0.95, 0.05, 0.95):
        direction = case.rng.normal(size=3)
        direction /= np.linalg.norm(direction)
        first = case.rng.random(3) * (1 << 32)
        if case.rng.random() < 0.5:
            first[0] = (1 << 32) - rc * 0.02
        case.add(first)
        case.add(first + fraction * rc * direction)
    case.start = (0, 0, 0)
    case.count = 27
    return case.write_checked()


def top_mesh1024():
    case = TopCase("mesh1024", 1024, 41)
    rc = case.width()
    case.start = (1022, 1023, 1023)
    case.count = 4
    walked = model.walk(case.mesh, case.start, case.count)
    near = set()
    for cell in walked:
        near.update(model.neighbourhood(case.mesh, cell))
    for cell in sorted(near):
        if cell in walked or case.rng.random() < 0.4:
            case.fill(cell, int(case.rng.integers(1, 4)))

    # Pairs at 0.05 and 0.95 rc across the periodic corner
    corner = np.array([(1 << 32) - rc * 0.3] * 3)
    direction = np.array([1.0, 0.6, 0.4]) / np.linalg.norm([1.0, 0.6, 0.4])
    for fraction in (0.05, 0.95):
        start = corner + case.rng.random(3) * rc * 0.1
        case.add(start)
        case.add(start + fraction * rc * direction)
    return case.write_checked()


def top_lists():
    cells = [(2, LIST + 1), (1, 2), (3, LIST + 2), (1, 4), (4, LIST + 4), (1, 1), (8, LIST)]
    return check_totals(row_case("lists", 51, cells).write(), cells)


def top_drain():
    cells = [(GROUP, LIST), (4, 16), (GROUP, 200), (1, 1), (3, 3), (1, 1), (3, LIST + 1)]
    return check_totals(row_case("drain", 61, cells).write(), cells)


def top_replay():
    cells = [(GROUP + 1, GROUP + 2), (2 * GROUP + 1, 2 * GROUP + 3), (GROUP + 1, LIST + 1),
             (GROUP + 1, LIST + 2), (2 * GROUP, 2 * GROUP + 2)]
    return check_totals(row_case("replay", 71, cells).write(), cells)


def isolated(mesh, cell, occupied):
    for other in occupied:
        if all(min((a - b) % n, (b - a) % n) <= 1 for a, b, n in zip(cell, other, (mesh.nx, mesh.ny, mesh.nz))):
            return False
    return True


def top_symmetry():
    case = TopCase("symmetry", 8, 81)
    rc = case.width()
    occupied = []

    # In-cell pairs and half-shell pairs, each far from every other
    while len(occupied) < 16:
        cell = (int(case.rng.integers(0, 8)), int(case.rng.integers(0, 8)), int(case.rng.integers(0, 2)))
        cross = len(occupied) >= 10
        partner = model.neighbourhood(case.mesh, cell)[int(case.rng.integers(1, 14))] if cross else cell
        if not (isolated(case.mesh, cell, occupied) and isolated(case.mesh, partner, occupied)):
            continue
        centre = np.array([(cell[axis] + 0.5) * rc for axis in range(3)])
        direction = case.rng.normal(size=3)
        direction /= np.linalg.norm(direction)
        if cross:
            target = np.array([(partner[axis] + 0.5) * rc for axis in range(3)])
            gap = np.array([model.difference(int(a), int(b)) for a, b in zip(centre, target)], dtype=float)
            first = centre + gap * 0.35
            case.add(first)
            case.add(first + gap * 0.3)
            occupied += [cell, partner]
        else:
            separation = (0.05 + 0.4 * case.rng.random()) * rc
            case.add(centre - 0.5 * separation * direction)
            case.add(centre + 0.5 * separation * direction)
            occupied.append(cell)
    case.start = (0, 0, 0)
    case.count = 8 * 8 * 2
    result = case.write()

    # Every isolated pair's forces sum to zero
    groups = {}
    for cell in case.memory:
        key = min(cell, *[other for other in case.memory if not isolated(case.mesh, cell, [other])])
        groups.setdefault(key, []).extend(index for _, index in case.memory[cell])
    for indices in groups.values():
        assert len(indices) == 2
        total = (result["totals"][indices[0]] + result["totals"][indices[1]]) & model.MASK40
        assert not np.any(total), "isolated pair does not sum to zero"
        assert np.any(result["totals"][indices[0]]), "isolated pair gives no force"
    print(f"    {len(groups)} isolated pairs, each summing to zero")
    return result


def top_lattice():
    """A displaced lattice, as in a simulation's initial conditions.

    Two grid points a cell along each axis of a 3-cell mesh, 8 particles a
    cell, so that particle p of every i-cell goes to tile p. Each layer of
    cells moves its particles along one axis alone, by a random amount:
    along x in the cells at z = 0, y at z = 1 and z at z = 2. Rows along the
    axis of motion keep the other two coordinates, so every tile sees pairs
    whose difference is zero on two axes and not on the third, for each
    axis, at distances that differ from pair to pair. EPS2 is 0, so the
    tile must tell such a pair from a particle's pair with itself by all
    three differences; the force scale puts the nearest pair, 0.6 of the
    spacing, near 2^36.
    """
    case = TopCase("lattice", 3, 91)
    points = 6
    spacing = (1 << 32) / points
    physical = case.config
    nearest = 0.6 * spacing / 2.0 ** physical.shift
    fscale = int(round(36 - math.log2(1.0 / nearest ** 2)))
    case.config = model.Config(rc2=physical.rc2, eps2=0, shift=physical.shift, ushift=physical.ushift,
                               pexp=physical.pexp, fscale=fscale, coef=physical.coef)
    for k in range(points):
        for j in range(points):
            for i in range(points):
                grid = np.array([(i + 0.5) * spacing, (j + 0.5) * spacing, (k + 0.5) * spacing])
                axis = k // 2
                grid[axis] += (case.rng.random() - 0.5) * 0.4 * spacing
                case.add(grid)
    case.start = (0, 0, 0)
    case.count = 27
    result = case.write_checked()

    # Pairs in reach with exactly two coordinates equal, by axis of the third
    particles = [position for cell in case.memory for position, _ in case.memory[cell]]
    aligned = [0, 0, 0]
    for first in range(len(particles)):
        for second in range(first + 1, len(particles)):
            gaps = [model.difference(particles[first][axis], particles[second][axis]) for axis in range(3)]
            zero = [gap == 0 for gap in gaps]
            if sum(zero) == 2 and max(abs(gap) for gap in gaps) < case.width():
                aligned[zero.index(False)] += 1
    assert all(count > 0 for count in aligned), "lattice has no aligned pair on some axis"
    assert all(len(members) == 8 for members in case.memory.values()), "lattice cell without 8 particles"
    print(f"    pairs aligned on x, y and z within a cell width: {aligned[0]}, {aligned[1]}, {aligned[2]}")
    return result


def exponent_gaps(case, cell):
    """Gaps 3h - PEXP of the pairs inside one cell."""
    particles = case.memory[cell]
    gaps = set()
    for position_i, _ in particles:
        for position_j, _ in particles:
            _, r2, value, _ = model.pair_detail(position_i, position_j, case.config)
            if not value.zero:
                gaps.add(3 * (((r2 + case.config.eps2).bit_length() - 1) >> 1) - case.config.pexp)
    return gaps


def top_kernel():
    case = TopCase("kernel", 8, 91)
    width = case.width()
    shift = case.config.shift
    case.config = model.Config(rc2=(1 << 40) - 1, eps2=0, shift=shift, ushift=22, pexp=36, fscale=37,
                               coef=(0x300000, -0x123456, 0x0ABCDE, -0x054321, 0x02468A, -0x013579))

    # An i-cell of exactly LIST particles and no neighbours: one resident
    # list whose entries are all its own
    dense = (1, 1, 1)
    case.fill(dense, LIST)

    # Separations from one narrowed unit to a cell, so 3h runs from 0 to 54
    # against PEXP = 36, with a duplicate position that EPS2 = 0 leaves out
    spread_cell = (4, 1, 1)
    centre = np.array([(spread_cell[axis] + 0.5) * width for axis in range(3)])
    case.add(centre, spread_cell)
    case.add(centre, spread_cell)
    for distance in (1, 2, 3, 5, 11, 40, 150, 700, 3000, 12000, 50000, 120000):
        direction = case.rng.normal(size=3)
        direction /= np.linalg.norm(direction)
        case.add(centre + distance * (1 << shift) * direction + case.rng.random(3) * (1 << shift), spread_cell)

    # Half-shell pairs nearly two cells apart, with reactions
    near = (1, 4, 1)
    for offset in ((1, 1, 1), (1, 0, 0)):
        partner = tuple(a + b for a, b in zip(near, offset))
        reach = np.array(offset) * width * 0.45
        case.add(np.array([(near[axis] + 0.5) * width for axis in range(3)]) - reach
                 + case.rng.random(3) * width * 0.04, near)
        case.add(np.array([(partner[axis] + 0.5) * width for axis in range(3)]) + reach, partner)

    case.start = (0, 0, 1)
    case.count = 64
    result = case.write()

    plans = {plan.cell: plan for plan in result["plans"]}
    assert plans[dense].count == LIST and plans[dense].resident and plans[dense].total == LIST
    gaps = exponent_gaps(case, spread_cell) | exponent_gaps(case, dense)
    assert min(gaps) <= -32 and max(gaps) >= 16, "exponent gaps do not reach both clamps"
    print(f"    exponent gaps 3h - PEXP from {min(gaps)} to {max(gaps)}")
    return result


# ----------------------------------------------------------------------------
# Reference comparison for the mesh cases
# ----------------------------------------------------------------------------

def signed40(value):
    value = int(value) & model.MASK40
    return value - (1 << 40) if value >> 39 else value


def compare_with_reference(case):
    """Worst force error of each particle, against the summed scale of its pairs."""
    forces = {index: np.zeros(3) for particles in case.memory.values() for _, index in particles}
    scales = {index: 0.0 for index in forces}
    for cell in model.walk(case.mesh, case.start, case.count):
        own = case.memory.get(cell, [])
        if not own:
            continue
        for slot, neighbour in enumerate(model.neighbourhood(case.mesh, cell)):
            for position_j, index_j in case.memory.get(neighbour, []):
                for position_i, index_i in own:
                    value, scale = model.reference_pair(position_i, position_j, case.config)
                    forces[index_i] += value
                    scales[index_i] += scale
                    if slot:
                        forces[index_j] -= value
                        scales[index_j] += scale
    totals, _, _ = model.run_top(case.mesh, case.memory, case.start, case.count, case.config, GROUP)
    worst = 0.0
    for index, reference in forces.items():
        if scales[index] == 0:
            continue
        fixed = np.array([signed40(value) for value in totals[index]], dtype=float)
        worst = max(worst, float(np.max(np.abs(fixed - reference))) / scales[index])
    return worst


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def case_table(rows, sizes):
    name_width = max(len(name) for name, _ in rows)
    use_width = max(len(use) for _, use in rows)
    size_width = max(len(sizes[name]) for name, _ in rows)
    rule = f"{'=' * name_width}  {'=' * use_width}  {'=' * size_width}"
    lines = [rule, f"{'Case':<{name_width}}  {'Covers':<{use_width}}  Size", rule]
    for name, use in rows:
        lines.append(f"{name:<{name_width}}  {use:<{use_width}}  {sizes[name]:<{size_width}}".rstrip())
    return lines + [rule, ""]


def census_rows():
    rows = census.census(CASES)
    rows += [(f"gating/{name}", counts) for name, counts in census.census(gating_folder())]
    return rows


def readme(tile_cases, top_cases, gating_cases, workload):
    rows = [
        ("tile_random", "random groups, interleaved loads and drains, empty slots"),
        ("tile_edges", "cutoff, narrowing, ties, eps2 = 0, cancellation, saturation, partial groups"),
        ("tile_latency", "one j beat against one slot in an idle pipeline"),
        ("top_workload", "sustained full resident passes, pairs_per_cycle"),
        ("top_groups", "i-cells of several groups, two groups against three lists"),
        ("top_mesh3", "3 cells per axis, narrowing shift 13"),
        ("top_mesh1024", "1024 cells per axis, sparse, walk across the periodic corner"),
        ("top_lists", "lists of 1, 2, 4 and 256 entries back to back"),
        ("top_drain", "drains after dense, void and one-particle cells"),
        ("top_replay", "resident lists with one and two reaction entries, short lists fetched per group"),
        ("top_symmetry", "isolated pairs whose forces sum to zero"),
        ("top_kernel", "EPS2 = 0, exponent gaps at both clamps, an own list of 256"),
        ("top_lattice", "EPS2 = 0, a lattice moved along one axis a layer: pairs equal on two axes"),
        ("gating/tile_random", "random groups whose pairs are mostly out, empty slots"),
        ("gating/tile_edges", "out pairs by reason and by slot, groups that are all out"),
    ]
    sizes = {case["name"]: f"{case['cycles']} beats" for case in tile_cases}
    sizes.update({case["name"]: f"{case['particles']} particles, {case['records']} records" for case in top_cases})
    sizes.update({f"gating/{case['name']}": f"{case['cycles']} beats" for case in gating_cases})
    counts = dict(census_rows())
    workload_counts = counts["top_workload"]
    totals = [plan.total for plan in workload["plans"]]
    lines = [
        "=" * 78,
        "README.rst    Generated test cases",
        "=" * 78,
        "",
        "Every file in this folder is generated by ``model/make_cases.py`` from the",
        "reference model with fixed seeds, so ``python3 model/make_cases.py`` rebuilds",
        "them identically. The formats are those of the testbenches.",
        "",
        "1 Cases",
        "=======",
        "",
        "The cases and what each covers are listed in the next table.",
        "",
    ]
    lines += case_table(rows, sizes)
    lines += paragraph(
        "The folder ``gating`` holds tile cases for pairs that are out, in the format"
        " of the tile cases here. The tile testbench reads them with"
        " ``+cases=tests/cases/gating``, and their own README describes them.")

    lines += ["2 Workload", "==========", ""]
    lines += paragraph(
        f"``top_workload`` walks {len(workload['plans'])} i-cells of exactly {GROUP} particles,"
        f" so every pass is full. Their neighbourhood totals T lie between {min(totals)} and"
        f" {max(totals)}, at most LIST = {LIST}, so each list is resident."
        f" The passes hold {workload['passes'] * GROUP} pairs in {workload['passes']} j beats,"
        f" which take {workload['passes'] * SLOTS} cycles at {model.TILES} pairs per cycle."
        f" {workload_counts['in']} of these pairs are in, an in-fraction of"
        f" {census.in_fraction(workload_counts):.4f} (section 3).")
    lines += [
        "The neighbourhood totals of the i-cells are given in the next table.",
        "",
        "=========  ===",
        "i-cell     T",
        "=========  ===",
    ]
    for plan in workload["plans"]:
        label = f"{plan.cell[0]},{plan.cell[1]},{plan.cell[2]}"
        lines.append(f"{label:<9}  {plan.total}")
    lines += ["=========  ===", ""]

    lines += ["3 Pair census", "=============", ""]
    lines += paragraph(
        f"A j beat enters the pair pipeline of every tile and is paired with each of its"
        f" {SLOTS} slots, occupied or not. These are the valid pairs, {SLOTS} per j beat"
        f" in a tile case and {GROUP} per j beat in a top case. Each is counted under the"
        f" first reason in this order for which it is out: the i slot is unoccupied, an"
        f" axis overflowed or has the half-box difference, r2 >= RC2, s = 0. The rest are"
        f" in (specification, section 2.3), a particle paired with itself among them"
        f" unless s = 0.")
    lines += paragraph(
        "``model/pair_census.py`` counts a tile case by playing its beats into the"
        " model's tile, and a top case by the passes that the model plans. The counts"
        " of every case are given in the next table.")
    lines += census.table(census_rows()) + [""]
    (CASES / "README.rst").write_text("\n".join(lines))


def gating_readme(gating_cases):
    sizes = {case["name"]: case for case in gating_cases}
    counts = dict(census.census(gating_folder()))
    random_case = sizes["tile_random"]
    edges_case = sizes["tile_edges"]
    lines = [
        "=" * 78,
        "README.rst    Tile cases for pairs that are out",
        "=" * 78,
        "",
    ]
    lines += paragraph(
        "These tile cases are generated by ``model/make_cases.py`` with fixed seeds,"
        " in the format of the tile cases one folder up. The tile testbench runs them"
        " when ``+cases=tests/cases/gating`` is added to ``+test=random`` or"
        " ``+test=edges``.")
    lines += ["1 Random groups", "===============", ""]
    lines += paragraph(
        f"``tile_random`` plays 24 groups in {random_case['cycles']} beats, with"
        f" {random_case['jbeats']} j beats, interleaved loads and drains and a tenth of the"
        " slots empty. Its i particles lie in one cell of an 8-cell mesh and its j"
        " particles in that cell and its half shell, weighted like the lists of"
        " ``top_workload``, with a few self pairs and positions anywhere in the box."
        f" Its in-fraction is {census.in_fraction(counts['tile_random']):.4f}, against"
        f" {census.in_fraction(census_top('workload')):.4f} for ``top_workload``."
        " Every slot is drained, empty ones too.")
    lines += ["2 Directed sequences", "====================", ""]
    lines += paragraph(
        f"``tile_edges`` takes {edges_case['cycles']} beats with {edges_case['jbeats']} j beats."
        " Its sequences are listed in the next table in the order in which they run."
        " Every group is drained in every slot.")
    sequences = [
        ("Reaction clear", "slot 0 out after beats whose pairs are all in, beats whose pairs are all out"),
        ("Alternation", "in and out alternating by slot, from a first beat that is all out"),
        ("Group out", "a group whose pairs are all out after one with sums, zero drains"),
        ("Long runs", "runs of 64, 40 and 100 beats all out, in pairs after each, last 3 beats out"),
        ("Single beats", "a one-beat group all out, then one all in"),
        ("Empty slots", "slot 0 empty, then slots 0 and 2 empty, zero drains in them"),
        ("Overflow", "n = +-(2^19 - 1) in and +-2^19 out on each axis, k = 0"),
        ("Half box", "d = -2^31 out and d = 2^31 - 2^13 in on each axis, k = 13"),
        ("Cutoff", "r2 = RC2 out and RC2 - 1 in, k = 13"),
        ("s = 0", "EPS2 = 0 with n = 0 by equal positions and by rounding, then EPS2 = 1"),
        ("Configuration", "the first group's beats again with RC2 / 4, then RC2 = 0"),
        ("Overlap", "the next group loaded and its first beats out during the drains"),
    ]
    name_width = max(len(name) for name, _ in sequences)
    use_width = max(len(use) for _, use in sequences)
    rule = f"{'=' * name_width}  {'=' * use_width}"
    lines += [rule, f"{'Sequence':<{name_width}}  Pairs", rule]
    lines += [f"{name:<{name_width}}  {use}" for name, use in sequences]
    lines += [rule, ""]
    lines += ["3 Pair census", "=============", ""]
    lines += paragraph(
        "The valid pairs of each case, counted by reason as in Generated test cases,"
        " section 3, are listed in the next table.")
    lines += census.table(sorted(counts.items())) + [""]
    (gating_folder() / "README.rst").write_text("\n".join(lines))


def census_top(name):
    return dict(census.census(CASES))[f"top_{name}"]


def main(arguments=None):
    global CASES
    parser = argparse.ArgumentParser(description="Write the tile and top test vectors.")
    parser.add_argument("--output", type=pathlib.Path, default=CASES, help="folder for the case files")
    CASES = parser.parse_args(arguments).output
    CASES.mkdir(parents=True, exist_ok=True)
    print(f"SLOTS {SLOTS}, PIPE_DEPTH {PIPE_DEPTH}, TILE_LATENCY {TILE_LATENCY}")
    tile_cases = [tile_random(), tile_edges(), tile_latency()]
    top_cases = [top_workload(), top_groups(), top_mesh3(), top_mesh1024(), top_lists(),
                 top_drain(), top_replay(), top_symmetry(), top_kernel(), top_lattice()]
    gating_cases = [gating_random(), gating_edges()]
    readme(tile_cases, top_cases, gating_cases, top_cases[0])
    gating_readme(gating_cases)


if __name__ == "__main__":
    main()
