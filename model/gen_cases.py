#!/usr/bin/env python3
"""Writes the fill test lines, their mark words and the length-decode vectors."""

import argparse
import os
import random

import pdec_model as model
import random_encodings as candidates

DEFAULT_SEED = 1221
NOP = bytes([0x90])
PREFIX_BYTES = [0xF0, 0xF2, 0xF3, 0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0x66, 0x67]


def cut(candidate):
    return candidate[:model.instruction_length(candidate, 0)]


def fill_stream(rng, make, stream=b""):
    while len(stream) < model.LINE_BYTES:
        stream += cut(make(rng))
    return stream[:model.LINE_BYTES]


def valid_stream(rng):
    return fill_stream(rng, candidates.random_candidate)


def branch_dense(rng):
    def make(rng):
        if rng.random() < 0.75:
            return candidates.branch_candidate(rng)
        return candidates.random_candidate(rng)
    return fill_stream(rng, make)


def third_branches(rng):
    # short branches only, so that every chunk holds three or more
    def make(rng):
        return rng.choice([bytes([0xC3]), bytes([0x74, rng.randint(0, 255)]), bytes([0xEB, 0x80]),
                           bytes([0xFF, 0xD0]), bytes([0xE3, 0x7F]), NOP])
    return fill_stream(rng, make)


def fifteen_byte(rng):
    """Instructions brought to exactly 15 bytes, now and then 16, with segment prefixes."""
    bases = [
        bytes([0x81, 0x84, 0x24]) + bytes(8),
        bytes([0x48, 0xB8]) + bytes(8),
        bytes([0xA1]) + bytes(8),
        bytes([0x62, 0xF1, 0x7C, 0x48, 0x10, 0x84, 0x24]) + bytes(4),
        bytes([0xC4, 0xE3, 0x79, 0x0F, 0x84, 0x24]) + bytes(5),
        bytes([0x0F, 0x84]) + bytes([0xF0, 0xFF, 0xFF, 0xFF]),
    ]

    def make(rng):
        if rng.random() < 0.5:
            base = rng.choice(bases)
        else:
            base = cut(candidates.random_candidate(rng))
        target = 16 if rng.random() < 0.15 else 15
        count = max(0, target - len(base))
        return bytes(rng.choice([0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65]) for _ in range(count)) + base
    return fill_stream(rng, make, NOP * rng.randint(0, 5))


def prefix_runs(rng):
    def make(rng):
        return candidates.random_candidate(rng, long_run=True)
    if rng.random() < 0.25:
        # more than fourteen prefixes, so the cap applies
        run = bytes(rng.choice(PREFIX_BYTES + [0x48]) for _ in range(rng.randint(15, 30)))
        return fill_stream(rng, make, run + bytes([0xC3]))
    return fill_stream(rng, make)


def vector_stream(rng, lead):
    def make(rng):
        prefixes = bytes(rng.choice([[], [], [0x67], [0x2E], [0x66, 0x67]]))
        body = candidates.random_vex(rng) if lead == "vex" else candidates.random_evex(rng)
        return prefixes + bytes(body) + bytes(candidates.random_tail(rng))
    return fill_stream(rng, make)


def boundary_crossing(rng):
    """Long instructions and branches placed across a chunk, window or line end."""
    stream = b""
    for boundary in (16, 32, 48, 64):
        if rng.random() < 0.5:
            long_form = cut(candidates.random_candidate(rng, long_run=rng.random() < 0.3))
        else:
            long_form = cut(candidates.branch_candidate(rng))
        inside = rng.randint(1, max(1, len(long_form) - 1))
        room = boundary - inside - len(stream)
        if room < 0:
            continue
        stream += NOP * room + long_form
    return fill_stream(rng, candidates.random_candidate, stream)


def displacement_extremes(rng):
    def make(rng):
        value8 = rng.choice([0x7F, 0x80, 0x00, 0xFF, 0x81, 0x7E])
        value32 = rng.choice([0x7FFF - 5, 0x7FFF - 20, -0x8000 - 1, -0x8000 - 16, 0x7FFFFFFF, -0x80000000,
                              0x7FF0, -0x8000 + 1, -0x7FF0])
        opcode = rng.choice([[0xE8], [0xE9], [0x0F, 0x84], [0x0F, 0x8F]])
        if rng.random() < 0.4:
            return bytes([rng.choice([0xEB, 0x70, 0x7F, 0xE2]), value8])
        return bytes(opcode) + (value32 & 0xFFFFFFFF).to_bytes(4, "little")
    return fill_stream(rng, make, NOP * rng.randint(0, 15))


def out_of_range(rng):
    def make(rng):
        displacement = rng.choice([rng.randint(32740, 32800), rng.randint(-32800, -32740),
                                   rng.randint(-(1 << 31), (1 << 31) - 1)])
        opcode = rng.choice([[0xE8], [0xE9], [0x0F, rng.randint(0x80, 0x8F)]])
        if rng.random() < 0.3:
            return NOP * rng.randint(1, 3)
        return bytes(opcode) + (displacement & 0xFFFFFFFF).to_bytes(4, "little")
    return fill_stream(rng, make)


def random_bytes(rng):
    return bytes(rng.randint(0, 255) for _ in range(model.LINE_BYTES))


def fixed_lines():
    return [
        bytes(64),
        bytes([0xFF] * 64),
        bytes([0x66] * 64),
        bytes([0x48] * 64),
        bytes([0xC3] * 64),
        bytes([0x90] * 63 + [0xE8]),
        bytes([0x0F] * 64),
        bytes([0xC4] * 64),
        bytes([0x62] * 64),
    ]


CATEGORIES = [
    (valid_stream, 80),
    (branch_dense, 60),
    (third_branches, 20),
    (fifteen_byte, 20),
    (prefix_runs, 25),
    (lambda rng: vector_stream(rng, "vex"), 30),
    (lambda rng: vector_stream(rng, "evex"), 30),
    (boundary_crossing, 40),
    (displacement_extremes, 30),
    (out_of_range, 20),
    (random_bytes, 36),
]


def make_lines(seed):
    rng = random.Random(seed)
    lines = fixed_lines()
    for make, count in CATEGORIES:
        lines.extend(make(rng) for _ in range(count))
    return lines


def window_vector(line, window_base, scan_bytes):
    """Packed {offset, type, length} of every byte of one window, length lowest."""
    lengths = 0
    types = 0
    offsets = 0
    for index in range(scan_bytes):
        start = window_base + index
        branch_type, _, offset = model.branch_mark(line, start)
        lengths |= model.instruction_length(line, start) << (4 * index)
        types |= branch_type << (3 * index)
        offsets |= offset << (16 * index)
    return offsets << (7 * scan_bytes) | types << (4 * scan_bytes) | lengths


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--scan-bytes", type=int, choices=(16, 32), default=32)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()

    lines = make_lines(arguments.seed)
    header = f"generated by model/gen_cases.py --seed {arguments.seed}, do not edit"
    marks = []
    vectors = []
    for line in lines:
        words = model.line_marks(line, arguments.scan_bytes)
        # the marks must not depend on the scan window
        other = 48 - arguments.scan_bytes
        if words != model.line_marks(line, other):
            raise SystemExit(f"marks differ between window sizes for {line.hex()}")
        marks.append(sum(word << (64 * chunk) for chunk, word in enumerate(words)))
        for window_base in range(0, model.LINE_BYTES, arguments.scan_bytes):
            vectors.append(window_vector(line, window_base, arguments.scan_bytes))

    os.makedirs(arguments.out, exist_ok=True)
    write_hex(os.path.join(arguments.out, "fill_lines.hex"), header,
              (int.from_bytes(line, "little") for line in lines), 128)
    write_hex(os.path.join(arguments.out, "fill_marks.hex"), header, marks, 64)
    write_hex(os.path.join(arguments.out, f"len_vectors_{arguments.scan_bytes}.hex"),
              header + f" --scan-bytes {arguments.scan_bytes}", vectors, 23 * arguments.scan_bytes // 4)
    print(f"{len(lines)} lines, {len(vectors)} windows of {arguments.scan_bytes} bytes")


if __name__ == "__main__":
    main()
