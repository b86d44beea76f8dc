#!/usr/bin/env python3
import argparse
import fractions
import pathlib
import random
import struct
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import siu_model as siu  # noqa: E402

FULL = 0xFFFF

# SAMPLE POSITION SETS

DEFAULT_POSITIONS = [siu.SAMPLE_POS_RESET] * 4
GRID_POSITIONS = [0xCCC44C44] * 4                          # (4,4) (12,4) (4,12) (12,12)
CENTRE_POSITIONS = [0x88888888] * 4
MIXED_POSITIONS = [0x3AD1762C, 0xE5189B47, 0x0FC86A31, 0xB7D2194E]
EDGE_POSITIONS = [0xF00FFF00, 0x0FF000FF, 0xFF0F00F0, 0x00F00FFF]  # 0 and 15 in x and y
FILL_FIRST = [0x7C5A3E12, 0x7C5A3E12, 0x1E3A5C78, 0x1E3A5C78]
FILL_SECOND = [0x9BD7E351, 0x51E3D79B, 0x9BD7E351, 0x51E3D79B]
RACE_POSITIONS = [0x4D2BE769, 0x4D2BE769, 0x96E7B24D, 0x96E7B24D]
RESET_COMMITTED = [0x5E3A16D2, 0xA2D6E31B, 0x6C28F4B0, 0x3F9D517A]
RESET_WRITTEN = [0xB1D5793F, 0xB1D5793F, 0x2A6E4C08, 0xE0C48A26]
SWEEP_X = [siu.SAMPLE_POS_RESET, 0x1D5B93F7, siu.SAMPLE_POS_RESET, siu.SAMPLE_POS_RESET]
SWEEP_Y = [siu.SAMPLE_POS_RESET, 0xF7391B5D, siu.SAMPLE_POS_RESET, siu.SAMPLE_POS_RESET]
INGRESS_X = [0x2C6A4E08, 0xD1937B5F, 0x68E0C24A, 0xB5F7193D]
INGRESS_Y = [0xA5E3D791, 0x3B0C96E2, 0xF3571DB8, 0x0A4E8C61]   # every nibble differs from INGRESS_X
ABANDONED = [0x93C57B48, 0x4F1B8C95, 0x15D3A76C, 0xC4717D89]   # every nibble differs from RESET_COMMITTED and the reset value
RELOAD_FIRST = [0x4B1E7C29, 0xD2873AF5, 0x1F6C94E3, 0xA5D8061B]
RELOAD_SECOND = [value ^ 0xFFFFFFFF for value in RELOAD_FIRST]  # the complement, so every sample moves

# FP32 PATTERNS

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
DENORMALS = [0x00000001, 0x007FFFFF, 0x80400000, 0x807FFFFF]
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NANS = [0x7FC00000, 0x7F800001, 0xFFC12345, 0x7FFFFFFF]
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
ONE = 0x3F800000


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def exact_value(bits):
    sign, exponent, mantissa = bits >> 31, bits >> 23 & 0xFF, bits & 0x7FFFFF
    if exponent == 0:
        return fractions.Fraction(0)
    value = fractions.Fraction(1 << 23 | mantissa) * fractions.Fraction(2) ** (exponent - 150)
    return -value if sign else value


# Returns None when the value needs more than 24 significant bits or is not a normal number
def exact_bits(value):
    if value == 0:
        return None
    sign = int(value < 0)
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if fractions.Fraction(2) ** exponent > magnitude:
        exponent -= 1
    significand = magnitude / fractions.Fraction(2) ** (exponent - 23)
    biased = exponent + 127
    if significand.denominator != 1 or not 1 <= biased <= 254:
        return None
    return sign << 31 | biased << 23 | (significand.numerator & 0x7FFFFF)


# Returns None below the smallest or above the largest normal exponent
def power_of_two(exponent, sign=0, fraction_bits=0, rng=None):
    if not 1 <= exponent + 127 <= 254:
        return None
    mantissa = rng.getrandbits(fraction_bits) << (23 - fraction_bits) if fraction_bits else 0
    return sign << 31 | (exponent + 127) << 23 | mantissa


def quad_item(coverage, slot, tag, origins):
    return siu.stimulus_word(siu.COMMAND_QUAD, siu.quad_packet(coverage, slot, tag, *origins))


def setup_item(slot, gradients):
    return siu.stimulus_word(siu.COMMAND_SETUP, siu.setup_packet(slot, gradients))


def position_items(positions, mode=0):
    items = [siu.write_item(siu.MODE, mode)]
    for pixel, value in enumerate(positions):
        items.append(siu.write_item(siu.SAMPLE_POS + 4 * pixel, value))
    return items


def commit_item():
    return siu.stimulus_word(siu.COMMAND_COMMIT)


def idle_item(cycles):
    return siu.stimulus_word(siu.COMMAND_IDLE, cycles)


def drain_item():
    return siu.stimulus_word(siu.COMMAND_DRAIN)


def end_item():
    return siu.stimulus_word(siu.COMMAND_END)


# PERSPECTIVE-CORRECT PRIMITIVES

class Primitive:
    def __init__(self, rng, slot):
        self.slot = slot
        while True:
            corners = [(rng.uniform(0, 256), rng.uniform(0, 256)) for _ in range(3)]
            (x0, y0), (x1, y1), (x2, y2) = corners
            area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
            if abs(area) > 400:
                break
        depth = [rng.uniform(0.5, 60.0) for _ in range(3)]
        inverse = [1.0 / w for w in depth]
        self.corners = corners
        self.planes = [
            self._plane(corners, area, (inverse[0], 0.0, 0.0)),
            self._plane(corners, area, (0.0, inverse[1], 0.0)),
            self._plane(corners, area, inverse),
        ]

    @staticmethod
    def _plane(corners, area, values):
        (x0, y0), (x1, y1), (x2, y2) = corners
        v0, v1, v2 = values
        d_dx = ((v1 - v0) * (y2 - y0) - (v2 - v0) * (y1 - y0)) / area
        d_dy = ((v2 - v0) * (x1 - x0) - (v1 - v0) * (x2 - x0)) / area
        return v0 - d_dx * x0 - d_dy * y0, d_dx, d_dy

    def setup(self):
        gradients = []
        for _, d_dx, d_dy in self.planes:
            gradients += [f32(d_dx), f32(d_dy)]
        return setup_item(self.slot, gradients)

    def origins(self, rng):
        x_min = int(min(x for x, _ in self.corners)) & ~1
        x_max = int(max(x for x, _ in self.corners))
        y_min = int(min(y for _, y in self.corners)) & ~1
        y_max = int(max(y for _, y in self.corners))
        x = rng.randrange(x_min, x_max + 1) & ~1
        y = rng.randrange(y_min, y_max + 1) & ~1
        return tuple(f32(base + d_dx * x + d_dy * y) for base, d_dx, d_dy in self.planes)

    def quad(self, rng, coverage, tag):
        return quad_item(coverage, self.slot, tag, self.origins(rng))


def random_coverage(rng):
    kind = rng.random()
    if kind < 0.06:
        return 0
    if kind < 0.22:
        return 1 << rng.randrange(16)
    if kind < 0.36:
        return FULL
    if kind < 0.50:
        pixels = rng.randrange(1, 16)
        return sum(0xF << (4 * pixel) for pixel in range(4) if pixels >> pixel & 1)
    if kind < 0.62:
        return rng.choice([0x7777, 0x1111, 0x8421, 0x00FF, 0xFF00, 0x0F0F, 0x003F, 0xFFFE])
    density = rng.uniform(0.1, 0.9)
    return sum(1 << bit for bit in range(16) if rng.random() < density)


def nonzero_coverage(rng):
    coverage = random_coverage(rng)
    return coverage if coverage else 1 << rng.randrange(16)


def stream(rng, quads, coverage, slots=range(64), tag_start=0, quads_per_primitive=(1, 8)):
    items = []
    slot_cycle = list(slots)
    primitive_count = 0
    tag = tag_start
    while quads > 0:
        primitive = Primitive(rng, slot_cycle[primitive_count % len(slot_cycle)])
        primitive_count += 1
        items.append(primitive.setup())
        for _ in range(min(quads, rng.randint(*quads_per_primitive))):
            items.append(primitive.quad(rng, coverage(rng), tag % 64))
            tag += 1
            quads -= 1
    return items


# CASES

def workload(rng):
    return stream(rng, 256, lambda _: FULL)


def latency(rng):
    first = Primitive(rng, 0)
    second = Primitive(rng, 1)
    return [
        first.setup(), idle_item(64),
        first.quad(rng, FULL, 1), drain_item(), idle_item(32),
        first.quad(rng, FULL, 2), drain_item(),
        second.setup(), idle_item(64),
        second.quad(rng, FULL, 3), drain_item(),
    ]


def sparse(rng):
    primitive = Primitive(rng, 6)
    items = [primitive.setup(), idle_item(8)]
    items += [primitive.quad(rng, 1 << rng.randrange(16), tag % 64) for tag in range(240)]
    return items


# An early group waits at the held output while a later group is in the lanes
def release(early, gap):
    def build(rng):
        primitive = Primitive(rng, 12)
        items = [primitive.setup(), idle_item(8)]
        items += [primitive.quad(rng, FULL, tag) for tag in range(early)]
        items.append(idle_item(gap))
        items += [primitive.quad(rng, FULL, tag) for tag in range(early, early + 4)]
        return items
    return build


def coverage(rng):
    items = []
    items += stream(rng, 120, random_coverage, slots=range(0, 64, 3))

    # Lone partial quads with the unit idle around them
    items.append(drain_item())
    lone = Primitive(rng, 40)
    items.append(lone.setup())
    for tag in range(16):
        mask = rng.choice([1 << rng.randrange(16), 0x0007, 0x0111, 0x8000, 0x0C30, random_coverage(rng)])
        items += [lone.quad(rng, mask, tag), idle_item(rng.randint(30, 50))]
        if tag % 4 == 3:
            items.append(drain_item())

    items += stream(rng, 120, random_coverage, slots=[5, 9, 5, 17, 9, 33], tag_start=20,
                    quads_per_primitive=(1, 4))
    items += stream(rng, 60, lambda r: 1 << r.randrange(16), slots=range(48, 64), tag_start=7)
    return items


def review_cases(rng, prefix_samples):
    old = {slot: Primitive(rng, slot) for slot in (1, 2, 3, 4, 5, 7, 9)}
    items = [primitive.setup() for primitive in old.values()]
    lead = Primitive(rng, 11)
    items.append(lead.setup())

    def shift():
        # A leading quad moves the next quads to another position in the beat
        if prefix_samples == 0:
            return []
        return [lead.quad(rng, (1 << prefix_samples) - 1, 60 + prefix_samples)]

    # A quad, then a setup for another slot, then a quad of that slot
    renewed = Primitive(rng, 7)
    items += shift() + [old[3].quad(rng, 0x0003, 1), renewed.setup(), renewed.quad(rng, 0x0003, 2)]

    # Slot reuse: the setup rewrites the slot of the quads on both sides
    reused = Primitive(rng, 5)
    rewritten = Primitive(rng, 5)
    items += shift() + [old[5].quad(rng, 0x0011, 3), reused.setup(), reused.quad(rng, 0x0110, 4)]
    items += shift() + [reused.quad(rng, FULL, 5), rewritten.setup(), rewritten.quad(rng, 0x1001, 6)]

    # A six-sample quad, then a setup and a quad of the new slot
    fresh = Primitive(rng, 9)
    items += shift() + [old[3].quad(rng, 0x0F03, 7), fresh.setup(), fresh.quad(rng, 0x0005, 8)]

    # A fully covered quad in flight whose slot is rewritten before the next quad
    full = Primitive(rng, 4)
    items += shift() + [old[4].quad(rng, FULL, 9), full.setup(), full.quad(rng, FULL, 10)]

    # Three setups in a row, each followed by one quad of its slot
    chain = [Primitive(rng, 2), Primitive(rng, 2), Primitive(rng, 2)]
    items += shift()
    for index, primitive in enumerate(chain):
        items += [primitive.setup(), primitive.quad(rng, 0x0001 << index, 11 + index)]
    return items


def ordering(rng):
    items = []
    for prefix_samples in (0, 1, 2, 3, 0, 3):
        items += review_cases(rng, prefix_samples)
    return items


def ordering_hold(rng):
    # Quad A waits in the window behind the stalled output while two setups
    # and three quads queue up behind it
    first = Primitive(rng, 1)
    second = Primitive(rng, 2)
    items = [first.setup(), second.setup(), drain_item()]
    renewed_first = Primitive(rng, 1)
    renewed_second = Primitive(rng, 2)
    items += [
        first.quad(rng, 0x00F3, 1),
        renewed_first.setup(),
        renewed_first.quad(rng, 0x0007, 2),
        second.quad(rng, 0x3100, 3),
        renewed_second.setup(),
        renewed_second.quad(rng, FULL, 4),
    ]
    return items


def stall(rng):
    # Few setup packets, so that a stalled output stops the quads and not the setups
    primitives = [Primitive(rng, slot) for slot in (50, 51, 52, 53)]
    items = [primitive.setup() for primitive in primitives]
    items += [rng.choice(primitives).quad(rng, FULL, tag % 64) for tag in range(40)]
    items += [rng.choice(primitives).quad(rng, nonzero_coverage(rng), (tag + 40) % 64) for tag in range(120)]
    return items


def config_regs(_rng):
    items = [
        siu.read_item(siu.MODE, 0),
        siu.read_item(siu.COMMIT, 0),
        siu.read_item(0x0C, 0),
    ]
    items += [siu.read_item(siu.SAMPLE_POS + 4 * pixel, siu.SAMPLE_POS_RESET) for pixel in range(4)]

    for value, readback in ((0xFFFFFFFF, 1), (0x00000002, 0), (0x00000001, 1), (0xFFFFFFFE, 0)):
        items += [siu.write_item(siu.MODE, value), siu.read_item(siu.MODE, readback)]

    patterns = [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A]
    for pattern in patterns:
        for pixel in range(4):
            value = pattern ^ (0x01010101 << pixel)
            items.append(siu.write_item(siu.SAMPLE_POS + 4 * pixel, value))
        for pixel in range(4):
            value = pattern ^ (0x01010101 << pixel)
            items.append(siu.read_item(siu.SAMPLE_POS + 4 * pixel, value))
        items.append(siu.read_item(siu.MODE, 0))

    # Read-only, unmapped and zero commit writes leave everything as it is
    items += [
        commit_item(),
        siu.write_item(siu.STATUS, 0xFFFFFFFF),
        siu.read_item(siu.STATUS, 0),
        siu.write_item(siu.COMMIT, 0xFFFFFFFE),
        siu.read_item(siu.STATUS, 0),
        siu.write_item(0x0C, 0xFFFFFFFF),
        siu.read_item(0x0C, 0),
        siu.read_item(siu.COMMIT, 0),
    ]
    items += position_items(DEFAULT_POSITIONS) + [commit_item(), siu.read_item(siu.STATUS, 0)]
    items += [siu.read_item(siu.SAMPLE_POS + 4 * pixel, siu.SAMPLE_POS_RESET) for pixel in range(4)]
    return items


def config_commit(rng):
    primitives = [Primitive(rng, slot) for slot in (3, 12, 44)]
    items = [primitive.setup() for primitive in primitives]

    def burst(count):
        return [rng.choice(primitives).quad(rng, rng.choice([FULL, nonzero_coverage(rng)]), tag % 64)
                for tag in range(count)]

    items += burst(6)
    for positions, mode in ((GRID_POSITIONS, 0), (GRID_POSITIONS, 1), (MIXED_POSITIONS, 1),
                            (CENTRE_POSITIONS, 0), (EDGE_POSITIONS, 0)):
        items += position_items(positions, mode) + [commit_item()]
        items += [siu.read_item(siu.MODE, mode), siu.read_item(siu.STATUS, 0)]
        items += burst(6)

    # Writes without a commit change nothing in the core
    items += position_items(CENTRE_POSITIONS) + burst(6)
    items += position_items(DEFAULT_POSITIONS) + [commit_item()] + burst(4)
    return items


def config_fill(rng):
    primitives = [Primitive(rng, slot) for slot in (20, 21, 22, 23)]
    items = [primitive.setup() for primitive in primitives]
    items += [rng.choice(primitives).quad(rng, FULL, tag % 64) for tag in range(200)]
    return items


def commit_race(rng):
    return stream(rng, 160, nonzero_coverage, slots=range(24, 40), tag_start=3)


def commit_ingress(rng):
    # One to four samples a quad keeps the queue empty at one quad a cycle
    primitives = [Primitive(rng, slot) for slot in (41, 42)]
    items = [primitive.setup() for primitive in primitives]
    for tag in range(96):
        coverage = 0
        while not 1 <= bin(coverage).count("1") <= 4:
            coverage = rng.getrandbits(16) & rng.getrandbits(16) & rng.getrandbits(16)
        items.append(primitives[tag % 2].quad(rng, coverage, tag % 64))
    return items


def abandon(rng):
    primitives = [Primitive(rng, slot) for slot in (16, 17, 18, 19)]
    items = [primitive.setup() for primitive in primitives]
    items += [rng.choice(primitives).quad(rng, FULL, tag % 64) for tag in range(140)]
    return items


def reset_pre(rng):
    items = position_items(RESET_COMMITTED) + [commit_item()]
    items += position_items(RESET_WRITTEN)
    items += stream(rng, 120, random_coverage, slots=range(0, 64, 5))
    return items


def reset_post(rng):
    return stream(rng, 40, random_coverage, slots=range(8, 24), tag_start=50, quads_per_primitive=(2, 6))


def fabric_pre(_rng):
    return position_items(RESET_COMMITTED) + [commit_item()]


def fabric_mid(rng):
    return stream(rng, 140, nonzero_coverage, slots=range(30, 60), tag_start=9)


def both_post(rng):
    return stream(rng, 30, random_coverage, slots=range(40, 50), tag_start=33, quads_per_primitive=(2, 6))


def sweep(rng):
    primitive = Primitive(rng, 63)
    return [primitive.setup(), primitive.quad(rng, FULL, 63)]


def sweep_set(positions):
    return [siu.write_item(siu.SAMPLE_POS + 4 * pixel, value) for pixel, value in enumerate(positions)]


def reload(rng):
    primitive = Primitive(rng, 58)
    return [primitive.setup(), primitive.quad(rng, FULL, 58)]


# Quads left in the unit by a held output when rst_n falls
def reload_fill(rng):
    primitive = Primitive(rng, 57)
    return [primitive.setup()] + [primitive.quad(rng, FULL, tag) for tag in range(4)]


def special(rng):
    ordinary = Primitive(rng, 0)
    zeros = [POSITIVE_ZERO, NEGATIVE_ZERO] + DENORMALS
    infinities = [POSITIVE_INFINITY, NEGATIVE_INFINITY]
    extremes = [MAX_FINITE, 0xFF7FFFFF, MIN_NORMAL, 0x80800000, 0x7F000000, 0x00C00000]
    specials = zeros + infinities + NANS + extremes
    items = [ordinary.setup()]

    def run(positions):
        block = position_items(positions) + [commit_item()]
        base = ordinary.origins(rng)
        tag = 0

        # Special origins with ordinary gradients
        for plane in range(3):
            for value in specials:
                origins = list(base)
                origins[plane] = value
                block.append(quad_item(FULL, 0, tag % 64, tuple(origins)))
                tag += 1

        # Special gradients with ordinary origins
        slot = 1
        for position in range(6):
            for value in specials:
                gradients = [f32(0.0125), f32(-0.0071), f32(0.0033), f32(0.0094), f32(-0.00021), f32(0.00017)]
                gradients[position] = value
                block.append(setup_item(slot, gradients))
                block.append(quad_item(FULL, slot, tag % 64, base))
                slot = slot % 62 + 1
                tag += 1

        # Zero, infinite and negative 1/w
        flat = [0, 0, 0, 0, 0, 0]
        block.append(setup_item(63, flat))
        for origin_w in (POSITIVE_ZERO, NEGATIVE_ZERO, f32(-2.0), f32(-0.5), 0x00FFFFFF, 0x7E800000,
                         f32(1.0), f32(2.0), f32(0.25), 0x7F000000, 0x01000000):
            for origin_i in (f32(0.5), POSITIVE_ZERO, f32(-3.0), 0x7E000000, 0x02000000):
                block.append(quad_item(FULL, 63, tag % 64, (origin_i, f32(1.5), origin_w)))
                tag += 1

        # Overflow and underflow in the planes and in the final multiplies
        huge = [MAX_FINITE, MAX_FINITE, MAX_FINITE, 0xFF7FFFFF, MAX_FINITE, MAX_FINITE]
        tiny = [0x00800000, 0x00800000, 0x80800000, 0x00800000, 0x00800000, 0x00800000]
        block += [setup_item(61, huge), setup_item(62, tiny)]
        for origins in ((MAX_FINITE, 0xFF7FFFFF, MAX_FINITE), (0x7F000000, 0x7F000000, 0x00800000),
                        (0x00800000, 0x80800000, 0x7F000000), (f32(1e30), f32(-1e30), f32(1e-30))):
            block.append(quad_item(FULL, 61, tag % 64, origins))
            block.append(quad_item(FULL, 62, tag % 64, origins))
            tag += 1

        # Cancellation to zero at an offset of one pixel
        cancel = [f32(-1.0), f32(-1.0), f32(-1.0), f32(-1.0), f32(-0.5), f32(-0.5)]
        block.append(setup_item(60, cancel))
        block.append(quad_item(FULL, 60, tag % 64, (ONE, ONE, f32(0.5))))
        block.append(quad_item(FULL, 60, tag % 64, (f32(2.0), ONE, ONE)))

        # Near cancellation, so the leading one of the sum lands anywhere
        for _ in range(96):
            pixel = rng.randrange(4)
            sample = rng.randrange(4)
            ox, oy = siu.sample_offset(positions, pixel, sample)
            gradients = []
            origins = []
            small = rng.random() < 0.5
            for _plane in range(3):
                origin = rng.choice([-1.0, 1.0]) * rng.uniform(0.5, 2.0) * 2.0 ** rng.randint(-12, 12)
                if small:
                    # A small third term loses bits below the guard bits
                    d_dy = rng.choice([-1.0, 1.0]) * rng.uniform(0.5, 1.0) * abs(origin) * 2.0 ** -rng.randint(6, 30)
                else:
                    d_dy = rng.uniform(-1.0, 1.0) * abs(origin) * 16.0 / max(oy, 1)
                delta = rng.choice([-1.0, 1.0]) * 2.0 ** -rng.randint(1, 26)
                d_dx = -(origin + d_dy * oy / 16.0) * 16.0 / max(ox, 1) * (1.0 + delta)
                gradients += [f32(d_dx), f32(d_dy)]
                origins.append(f32(origin))
            gradients[4:6] = [f32(1e-3), f32(-2e-3)]
            origins[2] = f32(rng.uniform(0.01, 2.0))
            slot = rng.randrange(1, 60)
            block.append(setup_item(slot, gradients))
            block.append(quad_item(FULL, slot, tag % 64, tuple(origins)))
            tag += 1

        # Small exact values, so many sums are exact powers of two of either sign
        nice = [f32(sign * value) for sign in (-1.0, 1.0) for value in (0.25, 0.5, 0.75, 1.0, 1.5, 2.0, 3.0, 4.0)]
        for _ in range(40):
            slot = rng.randrange(1, 60)
            block.append(setup_item(slot, [rng.choice(nice + [0]) for _ in range(4)] + [f32(0.25), 0]))
            block.append(quad_item(FULL, slot, tag % 64, (rng.choice(nice), rng.choice(nice), f32(1.0))))
            tag += 1

        # Random bit patterns everywhere
        for _ in range(24):
            slot = rng.randrange(1, 60)
            block.append(setup_item(slot, [rng.getrandbits(32) for _ in range(6)]))
            block.append(quad_item(FULL, slot, tag % 64, tuple(rng.getrandbits(32) for _ in range(3))))
            tag += 1

        # Wide exponents on ordinary signs
        for _ in range(24):
            slot = rng.randrange(1, 60)
            gradients = [rng.randrange(1, 255) << 23 | rng.getrandbits(24) for _ in range(6)]
            origins = tuple(rng.randrange(1, 255) << 23 | rng.getrandbits(24) for _ in range(3))
            block.append(setup_item(slot, gradients))
            block.append(quad_item(FULL, slot, tag % 64, origins))
            tag += 1
        return block

    items += run(EDGE_POSITIONS)
    items += run(DEFAULT_POSITIONS)
    return items


# SIGNED SUMS NEAR ZERO

# Each quad makes all three planes nearly cancel, every plane at sample s of
# some pixel, so the sum R of the aligned terms is small and its low bits
# reach the mantissa. Every quad is fully covered, which puts sample s in
# lane s. Each sign pattern of (origin, d_dx, d_dy) is made with both signs
# of R in every way that the pattern allows:
#   close    all three terms live, the origin chosen to leave R
#   pair_ox  origin and d_dx cancel exactly, a small d_dy term is left
#   pair_oy  origin and d_dy cancel exactly, a small d_dx term is left
#   pair_xy  d_dx and d_dy cancel exactly, a small origin is left
#   dead_o   origin zero or denormal of either sign, d_dx and d_dy nearly cancel
#   dead_x   d_dx zero or denormal, origin and d_dy nearly cancel
#   dead_y   d_dy zero or denormal, origin and d_dx nearly cancel
# The small term of a pair has a full random mantissa, so it loses bits below
# the guard bits when it is aligned. Half of the quads have values near one.
# The others have them near 2^-97, where the largest key K is 20 to 41 and the
# underflow limit of the normalization is in play, or near 2^107, where 1/w
# is large but w stays normal.

STRUCTURES = ("close", "pair_ox", "pair_oy", "pair_xy", "dead_o", "dead_x", "dead_y")


def feasible(structure, signs, result_sign):
    sign_origin, sign_x, sign_y = signs
    return {
        "close": len(set(signs)) == 2,
        "pair_ox": sign_origin != sign_x and sign_y == result_sign,
        "pair_oy": sign_origin != sign_y and sign_x == result_sign,
        "pair_xy": sign_x != sign_y and sign_origin == result_sign,
        "dead_o": sign_x != sign_y,
        "dead_x": sign_origin != sign_y,
        "dead_y": sign_origin != sign_x,
    }[structure]


def term_value(bits, offset):
    return exact_value(bits) * offset / 16


def signed_zero(rng, sign):
    return sign << 31 | rng.choice([0, 1, 0x400000, 0x7FFFFF])


def short_value(rng, exponent, sign, bits=8):
    return power_of_two(exponent, sign, bits, rng)


# Returns (origin, d_dx, d_dy), or None when this draw gives no exact FP32 value
def cancelling_terms(rng, structure, signs, result_sign, ox, oy, scale):
    sign_origin, sign_x, sign_y = signs
    depth = rng.randint(12, 26)                # |R| is about 2^-depth of the largest term

    if structure == "close":
        d_dx = short_value(rng, scale + rng.randint(-2, 2), sign_x, 3)
        d_dy = short_value(rng, scale + rng.randint(-2, 2), sign_y, 3)
        partial = term_value(d_dx, ox) + term_value(d_dy, oy)
        size = max(abs(term_value(d_dx, ox)), abs(term_value(d_dy, oy)))
        residual = fractions.Fraction(rng.choice([1, 3, 5, 7])) * size / 2 ** depth
        origin = exact_bits((-residual if result_sign else residual) - partial)
        if origin is None or origin >> 31 != sign_origin:
            return None
        return origin, d_dx, d_dy

    if structure in ("pair_ox", "pair_oy"):
        if structure == "pair_ox":
            big_sign, big_offset, small_sign, small_offset = sign_x, ox, sign_y, oy
        else:
            big_sign, big_offset, small_sign, small_offset = sign_y, oy, sign_x, ox
        big = short_value(rng, scale, big_sign)
        origin = exact_bits(-term_value(big, big_offset))
        small = power_of_two(scale + 4 - small_offset.bit_length() - depth, small_sign, 23, rng)
        return (origin, big, small) if structure == "pair_ox" else (origin, small, big)

    if structure == "pair_xy":
        step = short_value(rng, scale, 0)
        d_dx = exact_bits(exact_value(step) * oy * (-1 if sign_x else 1))
        d_dy = exact_bits(exact_value(step) * ox * (-1 if sign_y else 1))
        origin = power_of_two(scale + 5 - depth, sign_origin, 23, rng)
        return origin, d_dx, d_dy

    dead = STRUCTURES.index(structure) - STRUCTURES.index("dead_o")
    values = [signed_zero(rng, signs[dead])] * 3

    if dead == 0:
        # d_dx * ox and d_dy * oy differ by a few units far below their size
        unit = fractions.Fraction(2) ** (scale - 8)
        step = rng.randrange(256, 512)
        spread = rng.randint(0, 9)
        difference = rng.choice([1, 3, 5, 7])
        if sign_y == result_sign:
            difference = -difference
        magnitude_y = (step * ox * 2 ** spread - difference) * unit / 2 ** spread
        values[1] = exact_bits(step * oy * unit * (-1 if sign_x else 1))
        values[2] = exact_bits(magnitude_y * (-1 if sign_y else 1))
        return tuple(values)

    # The origin closes against the live gradient term
    offset = ox if dead == 2 else oy
    gradient = short_value(rng, scale, signs[3 - dead], 4)
    target = -term_value(gradient, offset)
    residual = fractions.Fraction(rng.choice([1, 3])) * abs(target) / 2 ** rng.randint(14, 24)
    values[0] = exact_bits(target + (-residual if result_sign else residual))
    values[3 - dead] = gradient
    if values[0] is None or values[0] >> 31 != sign_origin:
        return None
    return tuple(values)


def cancellation(rng):
    positions = MIXED_POSITIONS
    combinations = [(structure, (pattern >> 2 & 1, pattern >> 1 & 1, pattern & 1), result_sign)
                    for structure in STRUCTURES for pattern in range(8) for result_sign in (0, 1)]
    combinations = [combination for combination in combinations if feasible(*combination)]
    items = position_items(positions) + [commit_item()]
    tag = 0
    for lane in range(4):
        for scales in ((-6, 6), (-6, 6), (-107, -87), (100, 115)):
            for structure, signs, result_sign in combinations:
                origins = []
                gradients = []
                for _plane in range(3):
                    terms = None
                    while terms is None or None in terms:
                        ox, oy = siu.sample_offset(positions, rng.randrange(4), lane)
                        terms = cancelling_terms(rng, structure, signs, result_sign, ox, oy, rng.randint(*scales))
                    origins.append(terms[0])
                    gradients += terms[1:]
                slot = 1 + tag % 62
                items.append(setup_item(slot, gradients))
                items.append(quad_item(FULL, slot, tag % 64, tuple(origins)))
                tag += 1
    return items


# OUTPUT

# Register-only cases have no expectation file
def write_case(directory, name, items, configurations, revision):
    stimulus = items + [end_item()]
    siu.write_hex(directory / f"{name}.stim.hex", stimulus, "stim")
    if not configurations:
        print(f"{name}: {len(stimulus)} items")
    for suffix, positions, *mode in configurations:
        prefix = position_items(positions, *mode) + [commit_item()]
        lanes = siu.run_stimulus(prefix + stimulus, revision)
        siu.write_hex(directory / f"{name}{suffix}.exp.hex", lanes, "exp")
        print(f"{name}{suffix}: {len(stimulus)} items, {len(lanes)} samples")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors of the siu_top testbench")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--revision", choices=siu.REVISIONS, default="base",
                        help="eco: expectations with MODE.ROUND selecting round-to-nearest-even")
    parser.add_argument("--out", type=pathlib.Path,
                        help="default tests/cases, or tests/cases_eco for the eco revision")
    arguments = parser.parse_args(argv)
    if arguments.out is None:
        folder = "cases" if arguments.revision == "base" else f"cases_{arguments.revision}"
        arguments.out = ROOT / "tests" / folder
    arguments.out.mkdir(parents=True, exist_ok=True)

    cases = [
        ("workload", workload, None),
        ("latency", latency, None),
        ("coverage", coverage, None),
        ("ordering", ordering, None),
        ("ordering_hold", ordering_hold, None),
        ("config_regs", config_regs, None),
        ("config_commit", config_commit, None),
        ("config_fill", config_fill, [("", DEFAULT_POSITIONS), ("_first", FILL_FIRST, 1), ("_second", FILL_SECOND)]),
        ("commit_race", commit_race, [("", FILL_SECOND), ("_new", RACE_POSITIONS)]),
        ("reset_pre", reset_pre, None),
        ("reset_post", reset_post, [("", RESET_WRITTEN)]),
        ("fabric_pre", fabric_pre, None),
        ("fabric_mid", fabric_mid, [("", RESET_COMMITTED), ("_default", DEFAULT_POSITIONS)]),
        ("both_pre", reset_pre, None),
        ("both_post", both_post, None),
        ("sweep", sweep, [("", DEFAULT_POSITIONS), ("_x", SWEEP_X), ("_y", SWEEP_Y)]),
        ("sweep_set_x", lambda _: sweep_set(SWEEP_X), []),
        ("sweep_set_y", lambda _: sweep_set(SWEEP_Y), []),
        ("config_set_first", lambda _: position_items(FILL_FIRST, 1), []),
        ("config_set_second", lambda _: position_items(FILL_SECOND), []),
        ("config_set_race", lambda _: position_items(RACE_POSITIONS), []),
        ("special", special, None),
        ("sparse", sparse, None),
        ("cancellation", cancellation, None),
        ("stall", stall, None),
        ("commit_ingress", commit_ingress, [("", INGRESS_X), ("_y", INGRESS_Y)]),
        ("ingress_set_x", lambda _: position_items(INGRESS_X), []),
        ("ingress_set_y", lambda _: position_items(INGRESS_Y), []),
        ("abandon", abandon, [("", RESET_COMMITTED), ("_default", DEFAULT_POSITIONS)]),
        ("abandon_set_old", lambda _: position_items(RESET_COMMITTED), []),
        ("abandon_set_new", lambda _: position_items(ABANDONED), []),
        ("release_3", release(3, 11), None),
        ("release_4", release(4, 14), None),
    ]
    for index, (name, build, configurations) in enumerate(cases):
        rng = random.Random(arguments.seed * 100 + index)
        if configurations is None:
            configurations = [("", DEFAULT_POSITIONS)]
        write_case(arguments.out, name, build(rng), configurations, arguments.revision)

    # These cases are seeded by name, so that the cases which the ECO revision
    # appends to the list above keep their seeds
    reload_cases = [
        ("reload", reload, [("", RELOAD_SECOND)]),
        ("reload_fill", reload_fill, [("", DEFAULT_POSITIONS)]),
        ("reload_set_default", lambda _: position_items(DEFAULT_POSITIONS), []),
        # ROUND is set in the first set and clear in the second, so that the
        # expectations of the second are the same in both revisions
        ("reload_set_first", lambda _: position_items(RELOAD_FIRST, 1), []),
        ("reload_set_second", lambda _: position_items(RELOAD_SECOND), []),
    ]
    for name, build, configurations in reload_cases:
        rng = random.Random(f"{arguments.seed} {name}")
        write_case(arguments.out, name, build(rng), configurations, arguments.revision)
    return 0


if __name__ == "__main__":
    sys.exit(main())
