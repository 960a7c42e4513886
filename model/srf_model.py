# ============================================================================
# srf_model.py    Bit-exact model of the short-range force engine
# ============================================================================

import dataclasses
import functools
import math
import pathlib
import re

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "srf_pkg.sv"
KERNEL_PACKAGE_PATH = ROOT / "rtl" / "tile" / "srf_kernel_pkg.sv"

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
NARROW_LIMIT = 1 << 19
SATURATION = (1 << 39) - 1

TILES = 8
LIST = 256

BC_IDLE = 0
BC_JPART = 1
BC_ILOAD = 2
BC_IDRAIN = 3
BC_CONFIG = 4

RES_NONE = 0
RES_REACT = 1
RES_IFORCE = 2

HALF_SHELL = [
    (1, 0, 0), (-1, 1, 0), (0, 1, 0), (1, 1, 0),
    (-1, -1, 1), (0, -1, 1), (1, -1, 1), (-1, 0, 1),
    (0, 0, 1), (1, 0, 1), (-1, 1, 1), (0, 1, 1), (1, 1, 1),
]


# ----------------------------------------------------------------------------
# Package constants
# ----------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def package_constants(path=PACKAGE_PATH):
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(pathlib.Path(path).read_text()):
        text = expression
        for known, value in values.items():
            text = re.sub(rf"\b{known}\b", str(value), text)
        if re.fullmatch(r"[0-9+\-*/() ]+", text):
            values[name] = int(eval(text))
    return values


def kernel_coefficients(path=KERNEL_PACKAGE_PATH):
    text = pathlib.Path(path).read_text()
    body = text[text.index("SOFT_COEF"):]
    numbers = [int(sign + digits) for sign, digits in re.findall(r"(-?)\s*28'sd(\d+)", body)]
    assert len(numbers) == 16, "kernel package must hold 16 coefficients"
    return [numbers[0:8], numbers[8:16]]


SOFT_COEF = kernel_coefficients()
SOFT_COEF_ARRAY = np.array(SOFT_COEF, dtype=np.int64)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Config:
    rc2: int = 0
    eps2: int = 0
    shift: int = 0
    ushift: int = 0
    pexp: int = 0
    fscale: int = 0
    coef: tuple = (0, 0, 0, 0, 0, 0)

    def words(self):
        word0 = (self.rc2 & MASK40) | (self.eps2 & MASK40) << 40
        word0 |= (self.shift & 0xF) << 80 | (self.ushift & 0x3F) << 84
        word0 |= (self.pexp & 0x3F) << 90 | (self.fscale & 0xFF) << 96
        word1 = 0
        for index in range(5):
            word1 |= (self.coef[index] & 0xFFFFFF) << (24 * index)
        word2 = self.coef[5] & 0xFFFFFF
        return [word0, word1, word2]

    def registers(self):
        kcfg = self.shift | self.ushift << 8 | self.pexp << 16 | (self.fscale & 0xFF) << 24
        writes = [
            (0x14, kcfg),
            (0x18, self.rc2 & MASK32),
            (0x1C, self.rc2 >> 32),
            (0x20, self.eps2 & MASK32),
            (0x24, self.eps2 >> 32),
        ]
        for index in range(6):
            writes.append((0x28 + 4 * index, self.coef[index] & 0xFFFFFF))
        return writes


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def apply_config_word(config, word, data):
    if word == 0:
        config.rc2 = data & MASK40
        config.eps2 = (data >> 40) & MASK40
        config.shift = (data >> 80) & 0xF
        config.ushift = (data >> 84) & 0x3F
        config.pexp = (data >> 90) & 0x3F
        config.fscale = signed(data >> 96, 8)
    elif word == 1:
        coef = list(config.coef)
        for index in range(5):
            coef[index] = signed(data >> (24 * index), 24)
        config.coef = tuple(coef)
    elif word == 2:
        coef = list(config.coef)
        coef[5] = signed(data, 24)
        config.coef = tuple(coef)


# ----------------------------------------------------------------------------
# Pair arithmetic, one pair
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    """Unsigned value divided by 2^shift, round to nearest, ties to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def difference(xi, xj):
    return signed(xj - xi, 32)


def narrow(d, k):
    q = d >> k
    if k == 0:
        return q
    r = d & ((1 << k) - 1)
    half = 1 << (k - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def softened(s):
    e = s.bit_length() - 1
    if e >= 20:
        t = (s >> (e - 20)) - (1 << 20)
    else:
        t = (s << (20 - e)) - (1 << 20)
    parity = e & 1
    half = e >> 1
    coefficients = SOFT_COEF[parity]
    accumulator = coefficients[7]
    for index in range(6, -1, -1):
        accumulator = coefficients[index] + ((accumulator * t) >> 20)
    return accumulator, half


def correction(r2, config):
    u = min(r2 >> config.ushift, (1 << 16) - 1)
    accumulator = signed(config.coef[5] << 4, 32)
    for index in range(4, -1, -1):
        accumulator = signed((config.coef[index] << 4) + ((accumulator * u) >> 16), 32)
    return accumulator


@dataclasses.dataclass
class Kernel:
    zero: bool
    sign: int = 0
    exponent: int = 0
    significand: int = 0

    def value(self):
        if self.zero:
            return 0.0
        magnitude = self.significand / 2.0 ** 14 * 2.0 ** (self.exponent - 24)
        return -magnitude if self.sign else magnitude


def kernel(r2, s, config):
    g, half = softened(s)
    b = correction(r2, config)
    ea = 3 * half
    eb = config.pexp
    if ea <= eb:
        x = g
        y = b >> min(eb - ea, 63)
        reference = ea
    else:
        x = g >> min(ea - eb, 63)
        y = b
        reference = eb
    diff = x - y
    if diff == 0:
        return Kernel(True)
    sign = 1 if diff < 0 else 0
    magnitude = abs(diff)
    leading = magnitude.bit_length() - 1
    if leading <= 14:
        significand = magnitude << (14 - leading)
    else:
        significand = round_shift(magnitude, leading - 14)
    if significand == 1 << 15:
        significand = 1 << 14
        leading += 1
    return Kernel(False, sign, leading - reference, significand)


def contribution(value, kernel_value, config):
    if kernel_value.zero or value == 0:
        return 0
    product = kernel_value.significand * abs(value)
    shift = kernel_value.exponent - 38 + config.fscale
    if shift >= 0:
        magnitude = min(product << shift, SATURATION)
    elif -shift > 40:
        magnitude = 0
    else:
        magnitude = round_shift(product, -shift)
    negative = kernel_value.sign ^ (value < 0)
    return -magnitude if negative else magnitude


def pair_detail(position_i, position_j, config):
    differences = [difference(a, b) for a, b in zip(position_i, position_j)]
    narrowed = [narrow(d, config.shift) for d in differences]
    half_box = any(d == -(1 << 31) for d in differences)
    overflow = half_box or any(abs(value) >= NARROW_LIMIT for value in narrowed)
    r2 = sum(value * value for value in narrowed) if not overflow else None
    inside = not overflow and r2 < config.rc2 and r2 + config.eps2 != 0
    if not inside:
        return narrowed, r2, Kernel(True), (0, 0, 0)
    value = kernel(r2, r2 + config.eps2, config)
    forces = tuple(contribution(component, value, config) for component in narrowed)
    return narrowed, r2, value, forces


def pair(position_i, position_j, config):
    """Contribution to the force on i, three signed integers below 2^39."""
    return pair_detail(position_i, position_j, config)[3]


# ----------------------------------------------------------------------------
# Pair arithmetic, vectorized
# ----------------------------------------------------------------------------

def _wrap32(values):
    return ((values + (1 << 31)) & MASK32) - (1 << 31)


def _floor_log2(values):
    return np.frexp(values.astype(np.float64))[1].astype(np.int64) - 1


def _round_shift_array(values, shift):
    shift = np.clip(shift, 1, 62)
    quotient = values >> shift
    remainder = values - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def pairs(positions_i, positions_j, config):
    """Contributions for arrays of pairs: positions (..., 3) unsigned 32-bit, result (..., 3) int64."""
    positions_i = np.asarray(positions_i, dtype=np.int64)
    positions_j = np.asarray(positions_j, dtype=np.int64)
    positions_i, positions_j = np.broadcast_arrays(positions_i, positions_j)

    # Difference and narrowing
    d = _wrap32(positions_j - positions_i)
    k = config.shift
    q = d >> k
    if k > 0:
        remainder = d & ((1 << k) - 1)
        half = 1 << (k - 1)
        q = q + ((remainder > half) | ((remainder == half) & ((q & 1) == 1)))
    narrowed = q
    half_box = np.any(d == -(1 << 31), axis=-1)
    overflow = half_box | np.any(np.abs(narrowed) >= NARROW_LIMIT, axis=-1)

    # r-squared and cutoff
    clipped = np.where(overflow[..., None], 0, narrowed)
    r2 = np.sum(clipped * clipped, axis=-1)
    s = r2 + config.eps2
    inside = ~overflow & (r2 < config.rc2) & (s != 0)
    s = np.where(s == 0, 1, s)

    # Normalization and softened term
    e = _floor_log2(s)
    t = np.where(e >= 20, s >> np.clip(e - 20, 0, 62), s << np.clip(20 - e, 0, 62)) - (1 << 20)
    parity = e & 1
    half_exponent = e >> 1
    coefficients = SOFT_COEF_ARRAY[parity]
    g = coefficients[..., 7]
    for index in range(6, -1, -1):
        g = coefficients[..., index] + ((g * t) >> 20)

    # Correction polynomial
    u = np.minimum(r2 >> config.ushift, (1 << 16) - 1)
    b = np.full(r2.shape, signed(config.coef[5] << 4, 32), dtype=np.int64)
    for index in range(4, -1, -1):
        b = _wrap32((config.coef[index] << 4) + ((b * u) >> 16))

    # Kernel value
    ea = 3 * half_exponent
    eb = config.pexp
    low = ea <= eb
    x = np.where(low, g, g >> np.clip(ea - eb, 0, 63))
    y = np.where(low, b >> np.clip(eb - ea, 0, 63), b)
    reference = np.where(low, ea, eb)
    diff = x - y
    zero = (diff == 0) | ~inside
    sign = diff < 0
    magnitude = np.where(zero, 1, np.abs(diff))
    leading = _floor_log2(magnitude)
    significand = np.where(
        leading <= 14,
        magnitude << np.clip(14 - leading, 0, 62),
        _round_shift_array(magnitude, leading - 14),
    )
    carry = significand == (1 << 15)
    significand = np.where(carry, 1 << 14, significand)
    leading = leading + carry
    exponent = leading - reference

    # Force contribution
    product = significand[..., None] * np.abs(narrowed)
    shift = (exponent - 38 + config.fscale)[..., None]
    product_safe = np.maximum(product, 1)
    saturate = (_floor_log2(product_safe) + shift) >= 39
    left = np.where(saturate, SATURATION, product << np.clip(shift, 0, 39))
    right = np.where(-shift > 40, 0, _round_shift_array(product, -shift))
    value = np.where(shift >= 0, left, right)
    value = np.where(product == 0, 0, value)
    negative = sign[..., None] ^ (narrowed < 0)
    value = np.where(negative, -value, value)
    return np.where(zero[..., None], 0, value)


# ----------------------------------------------------------------------------
# Double-precision reference
# ----------------------------------------------------------------------------

def reference_pair(position_i, position_j, config):
    """Force on i in double precision from the exact difference, in force units."""
    scale = 2.0 ** -config.shift
    d = np.array([difference(a, b) * scale for a, b in zip(position_i, position_j)])
    r2 = float(np.dot(d, d))
    if r2 >= config.rc2 or r2 + config.eps2 == 0:
        return np.zeros(3), 0.0
    soft = (r2 + config.eps2) ** -1.5
    u = min(r2 / 2.0 ** config.ushift, 65535.0) / 65536.0
    poly = sum(config.coef[index] * 2.0 ** -20 * u ** index for index in range(6))
    poly *= 2.0 ** -config.pexp
    gain = 2.0 ** config.fscale
    return d * (soft - poly) * gain, float(np.linalg.norm(d)) * soft * gain


def narrowing_shift(cells_per_axis):
    """Smallest k with 2^(19+k) at least two cell widths."""
    for k in range(0, 16):
        if (1 << (19 + k)) * cells_per_axis >= (1 << 33):
            return k
    raise ValueError("mesh too coarse for the narrowing shift")


def physical_config(cells_per_axis, eps_fraction=1.0 / 50.0, peak_bits=36, split=4.0, shift=None):
    """Cutoff at one cell, Plummer softening and a Gaussian-split grid correction."""
    k = narrowing_shift(cells_per_axis) if shift is None else shift
    rc = 2.0 ** 32 / cells_per_axis / 2.0 ** k
    rc2 = int(rc * rc)
    eps2 = int(round((rc * eps_fraction) ** 2))
    ushift = max(rc2.bit_length() - 16, 0)

    # Long-range force over r, fitted in u = r2 / 2^(USHIFT+16)
    rs = rc / split
    u_top = rc2 / 2.0 ** (ushift + 16)
    u = np.linspace(1e-6, u_top, 2001)
    r = np.sqrt(u * 2.0 ** (ushift + 16))
    erf = np.vectorize(math.erf)
    long_range = (erf(r / (2 * rs)) - r / (rs * math.sqrt(math.pi)) * np.exp(-r * r / (4 * rs * rs))) / r ** 3
    fit = np.polynomial.polynomial.polyfit(u, long_range, 5)
    pexp = int(math.floor(22 - 20 - math.log2(np.max(np.abs(fit)))))
    pexp = min(max(pexp, 0), 63)
    coef = tuple(int(round(value * 2.0 ** (20 + pexp))) for value in fit)

    # Force scale puts the largest pair force near 2^peak_bits
    peak = 0.385 / max(eps2, 1)
    fscale = int(round(peak_bits - math.log2(peak)))
    fscale = min(max(fscale, -128), 127)
    return Config(rc2=rc2, eps2=eps2, shift=k, ushift=ushift, pexp=pexp, fscale=fscale, coef=coef)


# ----------------------------------------------------------------------------
# Tile beats
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Beat:
    kind: int = BC_IDLE
    sel: int = 0
    slot: int = 0
    first: int = 0
    last: int = 0
    noreact: int = 0
    data: int = 0

    def word(self):
        word = self.data & ((1 << 128) - 1)
        word |= (self.kind & 7) << 128 | (self.sel & 1) << 131 | (self.slot & 0xF) << 132
        word |= (self.first & 1) << 136 | (self.last & 1) << 137 | (self.noreact & 1) << 138
        return word


def particle_word(position, index=0):
    x, y, z = (int(value) for value in position)
    index = int(index)
    return (x & MASK32) | (y & MASK32) << 32 | (z & MASK32) << 64 | (index & MASK32) << 96


def particle_fields(word):
    position = (word & MASK32, (word >> 32) & MASK32, (word >> 64) & MASK32)
    return position, (word >> 96) & MASK32


def force_word(forces):
    word = 0
    for axis, value in enumerate(forces):
        word |= (value & MASK40) << (40 * axis)
    return word


def result_word(kind, data):
    return (data & ((1 << 120) - 1)) | (kind & 3) << 120


class Tile:
    def __init__(self, slots):
        self.slots = slots
        self.config = Config()
        self.shadow = [None] * slots
        self.active = [None] * slots
        self.sums = [[0, 0, 0] for _ in range(slots)]
        self.drain = [[0, 0, 0] for _ in range(slots)]

    def beat(self, beat):
        """Apply one beat and return the (kind, data) it gives TILE_LATENCY cycles later."""
        if beat.kind == BC_JPART:
            return self._jpart(beat)
        if beat.kind == BC_ILOAD and beat.sel and beat.slot < self.slots:
            self.shadow[beat.slot] = particle_fields(beat.data)[0]
        elif beat.kind == BC_IDRAIN and beat.sel and beat.slot < self.slots:
            return RES_IFORCE, force_word(self.drain[beat.slot])
        elif beat.kind == BC_CONFIG:
            apply_config_word(self.config, beat.slot, beat.data)
        return RES_NONE, 0

    def _jpart(self, beat):
        if beat.first:
            self.active = self.shadow
            self.shadow = [None] * self.slots
            self.sums = [[0, 0, 0] for _ in range(self.slots)]
        position_j = particle_fields(beat.data)[0]
        reaction = [0, 0, 0]
        for slot in range(self.slots):
            if self.active[slot] is None:
                continue
            forces = pair(self.active[slot], position_j, self.config)
            for axis in range(3):
                self.sums[slot][axis] = (self.sums[slot][axis] + forces[axis]) & MASK40
                reaction[axis] = (reaction[axis] - forces[axis]) & MASK40
        if beat.last:
            self.drain = [list(values) for values in self.sums]
        if beat.noreact:
            return RES_NONE, 0
        return RES_REACT, force_word(reaction)


# ----------------------------------------------------------------------------
# Top run
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Mesh:
    nx: int
    ny: int
    nz: int

    def wrap(self, cell):
        return (cell[0] % self.nx, cell[1] % self.ny, cell[2] % self.nz)

    def register(self):
        return (self.nx - 1) | (self.ny - 1) << 10 | (self.nz - 1) << 20


def walk(mesh, start, count):
    x, y, z = start
    cells = []
    for _ in range(count):
        cells.append((x, y, z))
        x += 1
        if x == mesh.nx:
            x = 0
            y += 1
            if y == mesh.ny:
                y = 0
                z = (z + 1) % mesh.nz
    return cells


def neighbourhood(mesh, cell):
    cells = [cell]
    for offset in HALF_SHELL:
        cells.append(mesh.wrap(tuple(a + b for a, b in zip(cell, offset))))
    return cells


@dataclasses.dataclass
class CellPlan:
    cell: tuple
    count: int
    total: int
    groups: int
    lists: list
    resident: bool
    requests: list
    records: int
    pass_entries: int


def plan_cell(mesh, memory, cell, group=None, list_size=LIST):
    """Requests and record count of one i-cell, as section 7.1 orders them."""
    group = group or TILES * package_constants()["SLOTS"]
    cells = neighbourhood(mesh, cell)
    counts = [len(memory.get(neighbour, [])) for neighbour in cells]
    requests = [(neighbour, 0, 0) for neighbour in cells]
    count = counts[0]
    total = sum(counts)
    if count == 0:
        return CellPlan(cell, 0, total, 0, [], False, requests, 0, 0)

    # Lists as (cell, first, count) pieces
    lists = []
    for start in range(0, total, list_size):
        pieces = []
        offset = 0
        for neighbour, size in zip(cells, counts):
            low = max(start, offset)
            high = min(start + list_size, offset + size)
            if high > low:
                pieces.append((neighbour, low - offset, high - low))
            offset += size
        lists.append(pieces)

    groups = -(-count // group)
    resident = total <= list_size
    reaction_entries = total - count
    records = count + reaction_entries * (1 if resident else groups)
    for index in range(groups):
        requests.append((cell, group * index, group))
        if index == 0 or not resident:
            for pieces in lists:
                requests.extend(pieces)
    return CellPlan(cell, count, total, groups, lists, resident, requests, records, groups * total)


def run_top(mesh, memory, start, count, config, group=None):
    """Per-index force sums modulo 2^40 and the record count of one run."""
    totals = {}
    for particles in memory.values():
        for _, index in particles:
            totals[index] = np.zeros(3, dtype=np.int64)
    records = 0
    plans = []
    for cell in walk(mesh, start, count):
        plan = plan_cell(mesh, memory, cell, group)
        plans.append(plan)
        if plan.count == 0:
            continue
        records += plan.records

        # Every i particle against the whole neighbourhood
        own = memory[cell]
        entries = []
        reacts = []
        for position, neighbour in enumerate(neighbourhood(mesh, cell)):
            for particle in memory.get(neighbour, []):
                entries.append(particle)
                reacts.append(position != 0)
        positions_i = np.array([particle[0] for particle in own], dtype=np.int64)
        positions_j = np.array([particle[0] for particle in entries], dtype=np.int64)
        forces = pairs(positions_i[:, None, :], positions_j[None, :, :], config)
        on_i = forces.sum(axis=1)
        on_j = -forces.sum(axis=0)
        for row, (_, index) in enumerate(own):
            totals[index] = (totals[index] + on_i[row]) & MASK40
        for column, (particle, react) in enumerate(zip(entries, reacts)):
            if react:
                index = particle[1]
                totals[index] = (totals[index] + on_j[column]) & MASK40
    return totals, records, plans
