"""Random x86-64 encodings for the model test and the case generator.

The encodings are assembled from prefix, escape and opcode choices followed by
random ModRM, SIB, displacement and immediate bytes.  Nothing here decides a
length: the caller cuts each candidate to the length that its oracle gives."""

import random

LEGACY_PREFIXES = [0xF0, 0xF2, 0xF3, 0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0x66, 0x67]
BRANCH_OPCODES = [0xE8, 0xE9, 0xEB, 0xC3, 0xC2] + list(range(0x70, 0x80)) + list(range(0xE0, 0xE4))
TAIL_BYTES = 14

# opcodes that are defined in each map, to get past the disassembler more often
LEGACY_0F38 = list(range(0x00, 0x0C)) + [0x10, 0x14, 0x15, 0x17, 0x1C, 0x1D, 0x1E] + list(range(0x20, 0x26)) \
    + [0x28, 0x29, 0x2A, 0x2B] + list(range(0x30, 0x42)) + [0xC8, 0xC9, 0xCA, 0xCB, 0xCC, 0xCD, 0xDB, 0xDC,
                                                         0xDD, 0xDE, 0xDF, 0xF0, 0xF1, 0xF6]
LEGACY_0F3A = [0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F, 0x14, 0x15, 0x16, 0x17, 0x20, 0x21, 0x22,
               0x40, 0x41, 0x42, 0x44, 0x60, 0x61, 0x62, 0x63, 0xCC, 0xCE, 0xCF, 0xDF]
VECTOR_MAP1 = [0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x28, 0x29, 0x2A, 0x2B, 0x2C, 0x2D, 0x2E, 0x2F,
               0x50] + list(range(0x51, 0x80)) + [0xC2, 0xC4, 0xC5, 0xC6] + list(range(0xD0, 0x100))
VECTOR_MAP2 = list(range(0x00, 0x1F)) + list(range(0x20, 0x48)) + [0x58, 0x59, 0x5A, 0x78, 0x79, 0x8C, 0x8E] \
    + list(range(0x90, 0xC0)) + [0xDB, 0xDC, 0xDD, 0xDE, 0xDF, 0xF2, 0xF3, 0xF5, 0xF6, 0xF7]
VECTOR_MAP3 = [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F,
               0x14, 0x15, 0x16, 0x17, 0x18, 0x19, 0x1A, 0x1B, 0x1D, 0x1E, 0x1F, 0x20, 0x21, 0x22, 0x23,
               0x25, 0x26, 0x27, 0x38, 0x39, 0x3A, 0x3B, 0x3E, 0x3F, 0x40, 0x41, 0x42, 0x43, 0x44, 0x46,
               0x4A, 0x4B, 0x4C, 0x50, 0x51, 0x54, 0x55, 0x56, 0x57, 0x60, 0x61, 0x62, 0x63, 0x66, 0x67,
               0xCE, 0xCF, 0xDF, 0xF0]
VECTOR_MAPS = {1: VECTOR_MAP1, 2: VECTOR_MAP2, 3: VECTOR_MAP3}


def random_prefixes(rng, long_run=False):
    count = rng.randint(5, 14) if long_run else rng.choice([0, 0, 0, 1, 1, 2, 3])
    prefixes = [rng.choice(LEGACY_PREFIXES) for _ in range(count)]
    if rng.random() < 0.3:
        position = rng.randint(0, len(prefixes))
        prefixes.insert(position, rng.randint(0x40, 0x4F))
    return prefixes


def vector_opcode(rng, opcode_map):
    if opcode_map in VECTOR_MAPS and rng.random() < 0.9:
        return rng.choice(VECTOR_MAPS[opcode_map])
    return rng.randint(0, 255)


def vector_payload(rng):
    # vvvv is often all ones, as most encodings with no third operand want
    payload = rng.randint(0, 255)
    if rng.random() < 0.5:
        payload |= 0x78
    return payload


def random_vex(rng):
    if rng.random() < 0.4:
        return [0xC5, vector_payload(rng), vector_opcode(rng, 1)]
    opcode_map = rng.choice([1, 1, 2, 2, 3, 3, rng.randint(0, 31)])
    first = rng.randint(0, 7) << 5 | opcode_map
    return [0xC4, first, vector_payload(rng), vector_opcode(rng, opcode_map)]


def random_evex(rng):
    opcode_map = rng.choice([1, 2, 3, 5, 6, rng.randint(0, 7)])
    first = rng.randint(0, 15) << 4 | opcode_map
    if rng.random() < 0.8:
        first &= 0xF7
    second = vector_payload(rng) | 0x04
    third = rng.randint(0, 255)
    if rng.random() < 0.5:
        third = third & 0xF7 | 0x08
    return [0x62, first, second, third, vector_opcode(rng, opcode_map)]


def random_opcode(rng):
    kind = rng.random()
    if kind < 0.40:
        return [rng.randint(0, 255)]
    if kind < 0.60:
        return [0x0F, rng.randint(0, 255)]
    if kind < 0.68:
        return [0x0F, 0x38, rng.choice(LEGACY_0F38) if rng.random() < 0.8 else rng.randint(0, 255)]
    if kind < 0.76:
        return [0x0F, 0x3A, rng.choice(LEGACY_0F3A) if rng.random() < 0.8 else rng.randint(0, 255)]
    if kind < 0.86:
        return random_vex(rng)
    if kind < 0.92:
        return random_evex(rng)
    if kind < 0.96:
        return [rng.choice(BRANCH_OPCODES)]
    if kind < 0.98:
        return [0xFF, rng.choice([0x10, 0x18, 0x20, 0x28, 0xD0, 0xE0, 0x15, 0x25, 0x14, 0x54])]
    return [0x0F, rng.randint(0x80, 0x8F)]


def random_tail(rng):
    tail = [rng.randint(0, 255) for _ in range(TAIL_BYTES)]
    # displacements near the rel8 and rel32 extremes
    if rng.random() < 0.2:
        tail[0] = rng.choice([0x7F, 0x80, 0x81, 0xFE, 0xFF, 0x00])
    if rng.random() < 0.2:
        value = rng.choice([0x7FFF, 0x8000, -0x8000, -0x8001, 0x7FEF, -0x7FF0, 0x10000, -0x10000,
                            0x7FFFFFFF, -0x80000000, rng.randint(-40000, 40000)])
        tail[0:4] = list((value & 0xFFFFFFFF).to_bytes(4, "little"))
    return tail


def random_candidate(rng, long_run=False):
    """Bytes that start with one plausible instruction and carry enough tail."""
    return bytes(random_prefixes(rng, long_run) + random_opcode(rng) + random_tail(rng))


def branch_candidate(rng):
    """A direct branch, return or indirect branch with a random operand."""
    choice = rng.random()
    if choice < 0.35:
        return bytes([rng.randint(0x70, 0x7F), rng.randint(0, 255)])
    if choice < 0.5:
        displacement = rng.choice([rng.randint(-200, 200), rng.randint(-40000, 40000),
                                   rng.randint(-(1 << 31), (1 << 31) - 1)])
        return bytes([0xE8]) + (displacement & 0xFFFFFFFF).to_bytes(4, "little")
    if choice < 0.6:
        displacement = rng.randint(-33000, 33000)
        return bytes([0x0F, rng.randint(0x80, 0x8F)]) + (displacement & 0xFFFFFFFF).to_bytes(4, "little")
    if choice < 0.7:
        return bytes([0xEB, rng.randint(0, 255)])
    if choice < 0.8:
        return bytes([0xC3])
    if choice < 0.9:
        return bytes([0xFF, rng.choice([0xD0, 0xD3, 0xE0, 0xE6, 0x10, 0x20])])
    return bytes([rng.randint(0xE0, 0xE3), rng.randint(0, 255)])


def new_random(seed):
    return random.Random(seed)
