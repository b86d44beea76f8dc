import argparse
import sys

# FP32 CONSTANTS

CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000
MANTISSA_MASK = 0x7FFFFF
GUARD_BITS = 5

# Round to nearest of 2^18 / (257 + 2t), done in integers.
SEED_TABLE = tuple((2**19 + 257 + 2 * t) // (2 * (257 + 2 * t)) for t in range(128))

# REGISTER MAP

MODE = 0x00
COMMIT = 0x04
STATUS = 0x08
SAMPLE_POS = 0x10
SAMPLE_POS_RESET = 0xEAA26E26

# STIMULUS COMMANDS

COMMAND_END = 0x00
COMMAND_QUAD = 0x01
COMMAND_SETUP = 0x02
COMMAND_WRITE = 0x03
COMMAND_READ = 0x04
COMMAND_COMMIT = 0x05
COMMAND_IDLE = 0x06
COMMAND_DRAIN = 0x07

STIM_DIGITS = 64
EXP_DIGITS = 20

# The base revision truncates whatever MODE.ROUND holds and may end a beat
# inside a pixel. The ECO revision rounds the final multiplies to nearest
# even while the shadow's ROUND is set, and issues whole pixels.
REVISIONS = ("base", "eco")


# FP32 FIELDS

def _fields(bits):
    return bits >> 31 & 1, bits >> 23 & 0xFF, bits & MANTISSA_MASK


def _pack(sign, exponent, mantissa):
    if exponent <= 0:
        return sign << 31
    if exponent >= 255:
        return sign << 31 | INFINITY
    return sign << 31 | exponent << 23 | mantissa


# LANE ARITHMETIC

def plane_eval(origin, d_dx, d_dy, ox, oy):
    inputs = ((origin, 1 << 5, 0), (d_dx, ox, 1), (d_dy, oy, 1))  # value, S / M, Y - e

    if any(_fields(value)[1] == 255 for value, _, _ in inputs):
        return CANONICAL_NAN

    terms = []
    for value, scale, key_offset in inputs:
        sign, exponent, mantissa = _fields(value)
        if exponent == 0 or scale == 0:
            continue
        terms.append((sign, (1 << 23 | mantissa) * scale, exponent + key_offset))
    if not terms:
        return 0

    key = max(term_key for _, _, term_key in terms)
    total = 0
    for sign, significand, term_key in terms:
        aligned = (significand << GUARD_BITS) >> (key - term_key)
        total += -aligned if sign else aligned
    if total == 0:
        return 0

    # One unit of the sum weighs 2^(K - 155 - GUARD_BITS)
    sign = int(total < 0)
    magnitude = abs(total)
    lead = magnitude.bit_length() - 1
    exponent = lead + key - 28 - GUARD_BITS
    mantissa = (magnitude << 23 >> lead) & MANTISSA_MASK
    return _pack(sign, exponent, mantissa)


def reciprocal(q):
    sign, exponent, mantissa = _fields(q)
    if exponent == 255:
        return CANONICAL_NAN if mantissa else sign << 31
    if exponent == 0:
        return sign << 31 | INFINITY

    significand = 1 << 23 | mantissa
    y0 = SEED_TABLE[mantissa >> 16]
    d1 = ((1 << 34) - significand * y0) >> 14
    y1 = (y0 * d1) >> 11
    d2 = ((1 << 42) - significand * y1) >> 13
    y2 = (y1 * d2) >> 20

    if y2 >> 25 & 1:
        return _pack(sign, 253 - exponent, y2 >> 2 & MANTISSA_MASK)
    return _pack(sign, 252 - exponent, y2 >> 1 & MANTISSA_MASK)


def fmul(a, b, round_nearest=False):
    sign_a, exponent_a, mantissa_a = _fields(a)
    sign_b, exponent_b, mantissa_b = _fields(b)
    sign = sign_a ^ sign_b

    if (exponent_a == 255 and mantissa_a) or (exponent_b == 255 and mantissa_b):
        return CANONICAL_NAN
    infinite = exponent_a == 255 or exponent_b == 255
    zero = exponent_a == 0 or exponent_b == 0
    if infinite and zero:
        return CANONICAL_NAN
    if infinite:
        return sign << 31 | INFINITY
    if zero:
        return sign << 31

    product = (1 << 23 | mantissa_a) * (1 << 23 | mantissa_b)
    shift = 24 if product >> 47 else 23
    exponent = exponent_a + exponent_b - 150 + shift
    significand = product >> shift

    if round_nearest:
        guard = product >> (shift - 1) & 1
        sticky = product & ((1 << (shift - 1)) - 1) != 0
        significand, exponent = _round_nearest_even(significand, exponent, guard, sticky)
    return _pack(sign, exponent, significand & MANTISSA_MASK)


# A carry out of the 24-bit significand leaves 2^23 one exponent up
def _round_nearest_even(significand, exponent, guard, sticky):
    if guard and (sticky or significand & 1):
        significand += 1
        if significand >> 24:
            significand = 1 << 23
            exponent += 1
    return significand, exponent


def fmul_trunc(a, b):
    return fmul(a, b)


def fmul_round(a, b):
    return fmul(a, b, round_nearest=True)


def sample_offset(sample_pos_regs, pixel, sample):
    position = sample_pos_regs[pixel] >> (8 * sample) & 0xFF
    return 16 * (pixel & 1) + (position & 0xF), 16 * (pixel >> 1) + (position >> 4)


# ISSUE BEATS

# Beat sizes of a stream of quads that all wait in a one-quad window, with
# every lane free and no setup packet pending. The base revision takes the
# next four samples of the quad, the ECO revision the most whole pixels that
# fit in four.
def pixel_counts(coverage):
    counts = [bin(coverage >> 4 * pixel & 0xF).count("1") for pixel in range(4)]
    return [count for count in counts if count]


def issue_beats(coverages, revision="base"):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    beats = []
    for coverage in coverages:
        counts = pixel_counts(coverage)
        if revision == "base":
            total = sum(counts)
            beats += [min(4, total - start) for start in range(0, total, 4)]
            continue
        size = 0
        for count in counts:
            if size + count > 4:
                beats.append(size)
                size = 0
            size += count
        if size:
            beats.append(size)
    return beats


# Beats that end inside a pixel, for lane words in output order cut into beats
def pixel_splits(lanes, beat_sizes):
    if sum(beat_sizes) != len(lanes):
        raise ValueError(f"{sum(beat_sizes)} samples in the beats, {len(lanes)} lane words")
    splits = 0
    end = 0
    for size in beat_sizes:
        end += size
        if end == len(lanes):
            break
        last = lane_fields(lanes[end - 1])
        if not last["last"] and lane_fields(lanes[end])["pixel"] == last["pixel"]:
            splits += 1
    return splits


# PACKETS AND LANE WORDS

def _bits(word, low, width):
    return word >> low & ((1 << width) - 1)


def quad_packet(coverage, slot, tag, origin_i, origin_j, origin_w):
    return coverage | slot << 16 | tag << 22 | origin_i << 32 | origin_j << 64 | origin_w << 96


def setup_packet(slot, gradients):
    packet = slot
    for index, gradient in enumerate(gradients):
        packet |= gradient << (32 + 32 * index)
    return packet


def lane_word(last, tag, pixel, sample, i, j):
    return 1 << 75 | last << 74 | tag << 68 | pixel << 66 | sample << 64 | i << 32 | j


def lane_fields(word):
    return {
        "valid": _bits(word, 75, 1),
        "last": _bits(word, 74, 1),
        "tag": _bits(word, 68, 6),
        "pixel": _bits(word, 66, 2),
        "sample": _bits(word, 64, 2),
        "i": _bits(word, 32, 32),
        "j": _bits(word, 0, 32),
    }


# STIMULUS WORDS

def stimulus_word(command, payload=0):
    return command << 248 | payload


def write_item(address, data):
    return stimulus_word(COMMAND_WRITE, (address & 0x1F) << 32 | data)


def read_item(address, expected):
    return stimulus_word(COMMAND_READ, (address & 0x1F) << 32 | expected)


# BLOCK MODEL

class SiuModel:
    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.reset()

    def reset(self):
        self.reset_fabric()
        self.reset_core()

    def reset_fabric(self):
        self.mode = 0
        self.sample_pos = [SAMPLE_POS_RESET] * 4
        self._load_shadow()

    def reset_core(self):
        self.gradients = {}
        self._load_shadow()

    # A COMMIT write alone only sets PENDING. The shadow is loaded by commit()
    # and by the resets, in the settled state after the transfer, because the
    # model has no notion of how many cycles a transfer takes.
    def _load_shadow(self):
        self.shadow_mode = self.mode
        self.shadow_sample_pos = list(self.sample_pos)
        self.pending = False

    # REGISTER ACCESS

    def ahb_write(self, addr, data, size=2):
        if size != 2:
            return
        address = addr & 0x1C
        if address == MODE:
            self.mode = data & 1
        elif address == COMMIT:
            if data & 1:
                self.pending = True
        elif address >= SAMPLE_POS:
            self.sample_pos[(address - SAMPLE_POS) >> 2] = data & 0xFFFFFFFF

    def ahb_read(self, addr):
        address = addr & 0x1C
        if address == MODE:
            return self.mode
        if address == STATUS:
            return int(self.pending)
        if address >= SAMPLE_POS:
            return self.sample_pos[(address - SAMPLE_POS) >> 2]
        return 0

    def commit(self):
        self.ahb_write(COMMIT, 1)
        self._load_shadow()

    # DATA PATH

    def setup(self, s_data):
        slot = _bits(s_data, 0, 6)
        self.gradients[slot] = tuple(_bits(s_data, 32 + 32 * index, 32) for index in range(6))

    def quad(self, q_data):
        coverage = _bits(q_data, 0, 16)
        slot = _bits(q_data, 16, 6)
        tag = _bits(q_data, 22, 6)
        origin_i = _bits(q_data, 32, 32)
        origin_j = _bits(q_data, 64, 32)
        origin_w = _bits(q_data, 96, 32)
        if coverage == 0:
            return []
        if slot not in self.gradients:
            raise ValueError(f"quad reads gradient slot {slot}, which no setup packet has written")
        di_dx, di_dy, dj_dx, dj_dy, dw_dx, dw_dy = self.gradients[slot]

        round_nearest = self.revision == "eco" and bool(self.shadow_mode & 1)
        covered = [index for index in range(16) if coverage >> index & 1]
        lanes = []
        for index in covered:
            pixel, sample = index >> 2, index & 3
            ox, oy = sample_offset(self.shadow_sample_pos, pixel, sample)
            i_over_w = plane_eval(origin_i, di_dx, di_dy, ox, oy)
            j_over_w = plane_eval(origin_j, dj_dx, dj_dy, ox, oy)
            w = reciprocal(plane_eval(origin_w, dw_dx, dw_dy, ox, oy))
            last = int(index == covered[-1])
            i = fmul(i_over_w, w, round_nearest)
            j = fmul(j_over_w, w, round_nearest)
            lanes.append(lane_word(last, tag, pixel, sample, i, j))
        return lanes


# STIMULUS FILES

def run_stimulus(words, revision="base"):
    model = SiuModel(revision)
    lanes = []
    for line, word in enumerate(words):
        command = _bits(word, 248, 8)
        address = _bits(word, 32, 5)
        data = _bits(word, 0, 32)

        if command == COMMAND_END:
            break
        if command == COMMAND_QUAD:
            lanes += model.quad(_bits(word, 0, 160))
        elif command == COMMAND_SETUP:
            model.setup(_bits(word, 0, 224))
        elif command == COMMAND_WRITE:
            # A bare COMMIT write lands at a time the file does not fix, so
            # the case must use the commit-and-wait item instead.
            if address & 0x1C == COMMIT and data & 1:
                raise ValueError(f"item {line}: commit by AHB write, use command 0x05")
            model.ahb_write(address, data)
        elif command == COMMAND_READ:
            actual = model.ahb_read(address)
            if actual != data:
                raise ValueError(f"item {line}: read of 0x{address:02X} gives 0x{actual:08X}, file expects 0x{data:08X}")
        elif command == COMMAND_COMMIT:
            model.commit()
        elif command not in (COMMAND_IDLE, COMMAND_DRAIN):
            raise ValueError(f"item {line}: unknown command 0x{command:02X}")
    return lanes


def _kind(path, kind):
    if kind is not None:
        return kind
    if str(path).endswith(".stim.hex"):
        return "stim"
    if str(path).endswith(".exp.hex"):
        return "exp"
    raise ValueError(f"{path}: name ends in neither .stim.hex nor .exp.hex")


def read_hex(path, kind=None):
    kind = _kind(path, kind)
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    if kind == "stim":
        return values
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: sample count does not match the number of lines")
    return values[1:]


def write_hex(path, words, kind=None):
    kind = _kind(path, kind)
    if kind == "stim":
        lines = [f"{word:0{STIM_DIGITS}X}" for word in words]
    else:
        lines = [f"{value:0{EXP_DIGITS}X}" for value in [len(words), *words]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected output of a Pyrolusite-SIU stimulus file")
    parser.add_argument("stimulus", help="NAME.stim.hex")
    parser.add_argument("expected", help="NAME.exp.hex to write")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="eco: MODE.ROUND selects round-to-nearest-even")
    arguments = parser.parse_args(argv)

    lanes = run_stimulus(read_hex(arguments.stimulus, "stim"), arguments.revision)
    write_hex(arguments.expected, lanes, "exp")
    print(f"{arguments.expected}: {len(lanes)} samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
