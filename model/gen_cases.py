#!/usr/bin/env python3
"""Writes the fill test lines, their mark words and the length-decode vectors."""

import argparse
import os
import random
from dataclasses import dataclass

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
    return lines + sweep_lines() + short_run_lines()


# position sweep

WINDOW_BYTES = 32
FILLER = 0x90
SEGMENT_PREFIXES = [0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0xF0, 0xF2, 0xF3]
REL8_OPCODES = list(range(0x70, 0x80)) + [0xE0, 0xE1, 0xE2, 0xE3, 0xEB]
# vector map 1 opcodes at and next to the imm8 and no-ModRM classes
VECTOR_OPCODES = [0x77, 0x70, 0x73, 0x74, 0x76, 0x6F, 0xC2, 0xC3, 0xC4, 0xC6, 0xC7, 0x10]
# target offsets at the 16-bit edges and where the high half carries
EDGE_OFFSETS = [32767, 32768, -32768, -32769, 0, -1]
RAW_DISPLACEMENTS = [0x0000FFFF, 0xFFFF0000, 0x7FFFFFFF, 0x80000000]


@dataclass
class Piece:
    data: bytes
    anchor: int          # offset in data of the byte placed at position
    position: int        # window position, 32 and above only in the lookahead of window 0

    @property
    def start(self):
        return self.position - self.anchor


def prefix_run(length, salt):
    """Legacy prefixes other than 66 and 67, with REX bytes inside but never last."""
    run = []
    for index in range(length):
        value = salt * 7 + index * 5
        if index % 4 == 2 and index < length - 1:
            run.append(0x40 | value % 16)
        else:
            run.append(SEGMENT_PREFIXES[value % len(SEGMENT_PREFIXES)])
    return run


def pair_lines(line_count, target, pick, tail):
    """Lines of two-byte units, and pieces for the samples that they leave out.

    Each line leaves one even position out: it has a filler byte at the gap,
    odd unit starts up to byte 31 and on, and a second gap, so that byte 31
    starts a unit whose second byte is byte 32. Every position that has fewer
    than target samples after the lines gets the rest as pieces, each unit
    followed by tail and cut to one instruction."""
    lines = []
    samples = [0] * WINDOW_BYTES
    for index in range(line_count):
        gap = 2 * (index % 15)
        starts = list(range(0, gap, 2)) + list(range(gap + 1, gap + 33, 2)) + list(range(gap + 34, 63, 2))
        line = bytearray([FILLER] * model.LINE_BYTES)
        for start in starts:
            position = start % WINDOW_BYTES
            line[start:start + 2] = pick(position, samples[position], line, start)
            samples[position] += 1
        lines.append(bytes(line))
    pieces = []
    for position in range(WINDOW_BYTES):
        for sample in range(samples[position], target):
            unit = pick(position, sample, bytearray(2), 0)
            pieces.append(cut_piece(list(unit) + tail, position))
    return lines, pieces


def escape_pick(position, sample, line, start):
    return bytes([0x0F, (sample * 157 + position * 53) % 256])


def modrm_pick(position, sample, line, start):
    form = (sample + position) % 32
    opcode, reg = [(opcode, reg) for opcode in (0xF6, 0xF7, 0xFF) for reg in range(8)][(sample + 5 * position) % 24]
    return bytes([opcode, (form >> 3) << 6 | reg << 3 | form & 7])


def vex_map_pick(position, sample, line, start):
    opcode_map = (sample + position) % 32
    choices = [high << 5 | opcode_map for high in range(8)]
    # the unit before is map 1 and takes this byte as its opcode
    if start >= 2 and line[start - 2] == 0xC4 and line[start - 1] & 0x1F == 1:
        wanted = [value for value in choices if value in VECTOR_OPCODES]
        if wanted:
            return bytes([0xC4, wanted[sample % len(wanted)]])
    return bytes([0xC4, choices[(sample * 3 + position) % 8]])


def evex_map_pick(position, sample, line, start):
    return bytes([0x62, ((sample * 5 + position * 3) % 16) << 4 | (sample + position) % 8])


def branch_displacement(offset, opcode_position, length):
    chunk_end = (opcode_position + length - 1) % model.CHUNK_BYTES
    return (offset - chunk_end - 1) & 0xFFFFFFFF


def rel32_pieces():
    """E8, E9 and 0F 8x with every edge offset at every displacement position."""
    pieces = []
    for displacement_position in range(1, 43):
        lookahead = displacement_position > 32
        values = [("offset", value) for value in EDGE_OFFSETS] + [("raw", value) for value in RAW_DISPLACEMENTS]
        if lookahead:
            values = values[:4]
        for index, (kind, value) in enumerate(values):
            choice = (index + displacement_position) % 3
            if choice == 2 and (displacement_position < 2 or displacement_position - 2 > 40):
                choice = 0
            head = [[0xE8], [0xE9], [0x0F, 0x80 + (index + displacement_position) % 16]][choice]
            opcode_position = displacement_position - len(head)
            length = len(head) + 4
            displacement = value if kind == "raw" else branch_displacement(value, opcode_position, length)
            body = bytes(head) + displacement.to_bytes(4, "little")
            if opcode_position < WINDOW_BYTES:
                pieces.append(Piece(body, 0, opcode_position))
            else:
                run = prefix_run(min(15 - length, opcode_position - 31 + index % 3), displacement_position + index)
                pieces.append(Piece(bytes(run) + body, len(run), opcode_position))
    return pieces


def rel8_pieces():
    pieces = []
    for opcode_position in range(45):
        values = [0x7F, 0x80, 0x00, 0xFF] if opcode_position < WINDOW_BYTES else [[0x7F, 0x80][opcode_position % 2]]
        for index, value in enumerate(values):
            body = bytes([REL8_OPCODES[(index + 3 * opcode_position) % len(REL8_OPCODES)], value])
            run = []
            if opcode_position >= WINDOW_BYTES:
                run = prefix_run(min(13, opcode_position - 31 + index % 3), opcode_position + index)
            pieces.append(Piece(bytes(run) + body, len(run), opcode_position))
    return pieces


def tail_pieces():
    """Branches cut by the line end, in line byte order, with the start byte as position."""
    heads = [[0xE8], [0xE9], [0x0F, 0x85], [0xEB], [0x74], [0xE2], [0xFF], [0xC2]]
    pieces = []
    for head in heads:
        body = bytes(head) + bytes([0x15, 0x80, 0x00, 0x00, 0x00])
        length = model.instruction_length(body, 0)
        for start in range(model.LINE_BYTES + 1 - length, model.LINE_BYTES):
            pieces.append(Piece(body[:model.LINE_BYTES - start], 0, start))
    return sorted(pieces, key=lambda piece: piece.position)


def run_pieces(variant):
    """Prefix runs of every length ending at every opcode position, with each immediate rule.

    Variant 1 shifts the opcode and prefix choices and leaves the lookahead out."""
    pieces = []
    for position in range(1, 46 if variant == 0 else WINDOW_BYTES):
        # a run of 16, so that every start sees 0 to 16 prefixes
        marks = [(0x66, (position + variant) % 7), (0x67, (position * 5 + 3 + variant) % 16)]
        body = [[0xC3], [0xCB], [0x90], [0xCC]][(position + variant) % 4]
        pieces.append(build_run(position, 16, marks, body, from_start=True))

        # imm16 or imm32 by 66, or imm32 by REX.W
        bodies = [[0x05], [0x2D], [0x68], [0xA9], [0x81, 0xC1], [0x69, 0xC2], [0xC7, 0xC3], [0xF7, 0xC4]]
        body = bodies[(position + 3 * variant) % len(bodies)]
        size = max(11 - len(body), position - 31)
        if size <= 12:
            last = [0x48] if position % 3 == 0 else []
            marks = [(0x66, 0 if size > 11 - len(body) else (position * 3 + variant) % size)]
            pieces.append(build_run(position, size, marks, body + [0x34, 0x12, 0x78, 0x56], last))

        # offset size of A0 to A3 by 67
        size = 6 if position <= 37 else position - 31
        if size <= 10:
            marks = [(0x67, 0 if position > 37 else (position + variant) % size)]
            if (position + variant) % 2:
                marks.append((0x66, (position + 3) % size))
            pieces.append(build_run(position, size, marks, [0xA0 + position % 4, 0x88, 0x77, 0x66, 0x55, 0x44, 0x33,
                                                            0x22, 0x11]))

        # imm64 by a REX.W just before B8 to BF, ignored when a legacy prefix follows it
        if position <= 36:
            opcode = [0xB8 + position % 8, 0xEF, 0xCD, 0xAB, 0x89, 0x67, 0x45, 0x23, 0x01]
            rex = 0x48 | position % 8
            choice = (position + variant) % 3
            if choice == 0:
                pieces.append(build_run(position, 6, [(0x66, position % 5)], opcode, [rex]))
            elif choice == 1:
                pieces.append(build_run(position, 6, [], opcode, [rex]))
            else:
                pieces.append(build_run(position, 6, [(rex, 4)], opcode))

        # branch types behind a run
        kinds = [[0xE8] + list((0x1234).to_bytes(4, "little")), [0xEB, 0x40], [0xFF, 0xD0 + position % 8],
                 [0x0F, 0x80 + position % 16] + list((0x00012345).to_bytes(4, "little")), [0x7A, 0xC0],
                 [0xE3, 0x10], [0xC2, 0x08, 0x00], [0xFF, 0x25, 0x00, 0x01, 0x00, 0x00],
                 [0xE9] + list((0xFFFE0000).to_bytes(4, "little"))]
        if position < WINDOW_BYTES:
            for index in range(3):
                body = kinds[(position + 3 * index + variant) % len(kinds)]
                pieces.append(build_run(position, 15 - len(body), [], body))
        else:
            body = [[0xFF, 0xD0 + position % 8], [0xC2, 0x10, 0x00], [0xFF, 0x14, 0x24], [0xFF, 0x6D, 0x08]][position % 4]
            pieces.append(build_run(position, 15 - len(body), [], body))
    return pieces


def build_run(position, size, marks, body, last=(), from_start=False):
    """Piece with a run of size prefixes (last at its end, marks at fixed offsets) before body at position.

    Near the window start the run is cut to begin at byte 0 only when from_start
    is set, and to half the room otherwise, to spread the pieces over the starts."""
    if position < size:
        size = position if from_start else (position + 1) // 2
    if position - size > WINDOW_BYTES - 1 or size < len(last):
        return None
    run = prefix_run(size - len(last), position * 11 + len(body)) + list(last)
    for value, offset in marks:
        if offset < len(run):
            run[offset] = value
    return Piece(chain_cut(bytes(run + body), size), size, position)


def form_pieces():
    """Each ModRM form with SIB and displacement behind each map's opcode bytes."""
    forms = [[0x04, 0x25] + [0x78, 0x56, 0x34, 0x12], [0x04, 0x8C], [0x44, 0x24, 0x80], [0x84, 0x65] + [0, 0, 0, 0x80],
             [0x05] + [0x10, 0x00, 0x00, 0x00], [0x41, 0x7F], [0x8A] + [0xFF, 0xFF, 0xFF, 0xFF], [0x03], [0xC5],
             [0x04, 0x4D] + [0x00, 0x00, 0x01, 0x00]]
    carriers = [[0x8B], [0x0F, 0xAF], [0x0F, 0x38, 0x00], [0x0F, 0x3A, 0x0F], [0xC5, 0xF8, 0x10], [0xC4, 0xE2, 0x79, 0x00],
                [0xC4, 0xE3, 0x79, 0x0F], [0x62, 0xF1, 0x7C, 0x48, 0x10], [0xC7], [0xF6], [0x69], [0x80], [0x0F, 0xBA],
                [0xD8], [0x62, 0xF3, 0x7D, 0x48, 0x23], [0x0F, 0x20], [0xF7]]
    pieces = []
    for position in range(WINDOW_BYTES):
        for index, form in enumerate(forms):
            head = carriers[(index + 3 * position) % len(carriers)]
            if head[0] in (0xC7, 0xF6, 0xF7):
                form = [form[0] & 0xC7] + form[1:]
            piece = cut_piece(head + form + [0x5A] * 4, position)
            if position + len(piece.data) <= WINDOW_BYTES or index % 2 == position % 2:
                pieces.append(piece)
        # SIB with base 5 and no base register
        pieces.append(cut_piece([0x8B, 0x04, 0x05 + 0x20 * (position % 8), 0x44, 0x33, 0x22, 0x11], position))
    return pieces


def vector_pieces():
    """Map 1 opcodes around the imm8 and no-ModRM classes behind C5, C4 and 62, and 0F 38 and 0F 3A groups."""
    leads = [[0xC5, 0xF8], [0xC4, 0xE1, 0x7D], [0x62, 0xF1, 0x7D, 0x08]]
    pieces = []
    for position in range(WINDOW_BYTES):
        for index, opcode in enumerate(VECTOR_OPCODES):
            lead = leads[(index + position) % len(leads)]
            piece = cut_piece(lead + [opcode, 0xC0 + (index + position) % 8, 0x11], position)
            if position + len(piece.data) <= WINDOW_BYTES or index % 2 == position % 2:
                pieces.append(piece)
        for index in range(2):
            escape = [0x0F, [0x38, 0x3A][(index + position) % 2], [0x00, 0xF0, 0x0F, 0x38][(index + position) % 4]]
            modrm = [[0xC0], [0x44, 0x24, 0x08], [0x80, 0, 0, 0, 0], [0x05, 1, 0, 0, 0]][(index + position) % 4]
            pieces.append(cut_piece(escape + modrm + [0x99], position))
    return pieces


def cut_piece(body, position):
    return Piece(chain_cut(bytes(body), 0), 0, position)


def chain_cut(data, anchor):
    """data up to the end of the instruction that holds byte anchor, walked from byte 0.

    A run of 15 or more prefixes is two or more instructions of the chain."""
    end = 0
    while end <= anchor:
        end += model.instruction_length(data, end)
    return data[:end]


def pack_lines(pieces, tails):
    """Lines in which every piece is an instruction start of the line's own chain.

    A lookahead piece covers bytes 31 and 32 of window 0, so a line holds one.
    The room around it is filled by window position, taking the piece after
    which the most pieces are left to place."""
    lookahead = [piece for piece in pieces if piece.position >= WINDOW_BYTES]
    pending = [[] for _ in range(WINDOW_BYTES)]
    for piece in pieces:
        if piece.position < WINDOW_BYTES:
            pending[piece.start].append(piece)

    def fill(line, placed, low, high):
        # a prefix run never ends at byte 63, so that a wrong length shows in the start bits of the line
        end = min(high, model.LINE_BYTES - 1)
        byte = low
        while byte < high:
            if high == model.LINE_BYTES and tails and byte == tails[0].position:
                piece = tails.pop(0)
                line[byte:] = piece.data
                placed.append((byte, piece))
                return
            queue = pending[byte % WINDOW_BYTES]
            fitting = [index for index, piece in enumerate(queue)
                       if byte + len(piece.data) <= (end if piece.anchor else high)]
            if not fitting:
                byte += 1
                continue
            index = max(fitting, key=lambda index: len(pending[(byte + len(queue[index].data)) % WINDOW_BYTES]))
            piece = queue.pop(index)
            line[byte:byte + len(piece.data)] = piece.data
            placed.append((byte, piece))
            byte += len(piece.data)

    lines = []
    while lookahead or tails or any(pending):
        line = bytearray([FILLER] * model.LINE_BYTES)
        placed = []
        if lookahead:
            piece = lookahead.pop(0)
            line[piece.start:piece.start + len(piece.data)] = piece.data
            placed.append((piece.start, piece))
            fill(line, placed, 0, piece.start)
            fill(line, placed, piece.start + len(piece.data), model.LINE_BYTES)
        else:
            fill(line, placed, 0, model.LINE_BYTES)
        line = bytes(line)
        for byte, piece in placed:
            end = byte
            while end < byte + len(piece.data):
                end += model.instruction_length(line, end)
            if end != byte + len(piece.data) and end <= model.LINE_BYTES:
                raise SystemExit(f"sweep piece {piece.data.hex()} at byte {byte} breaks the chain")
        lines.append(line)
    return lines



def short_run_lines():
    """Runs of one to four prefixes before MOV eAX, imm at every start byte of both windows.

    The last prefix is 66, so the immediate is two bytes, and a miscounted run
    moves every later start of the line."""
    lines = []
    for pair in ((1, 3), (2, 4), (3, 1), (4, 2)):
        for start in range(WINDOW_BYTES):
            line = bytearray([FILLER] * model.LINE_BYTES)
            for window, count in enumerate(pair):
                byte = window * WINDOW_BYTES + start
                piece = bytes([0x3E] * (count - 1) + [0x66, 0xB8, 0x34, 0x12])
                line[byte:byte + len(piece)] = piece[:model.LINE_BYTES - byte]
            lines.append(bytes(line))
    return lines

def sweep_lines():
    lines = []
    pieces = []
    for line_count, target, pick, tail in [
            (256, 256, escape_pick, [0xC1, 0x11, 0x22, 0x33, 0x44, 0x55]),
            (32, 32, modrm_pick, [0x65, 0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88, 0x99]),
            (32, 32, vex_map_pick, [0xC4, 0x10, 0xC0, 0x11]),
            (8, 8, evex_map_pick, [0x62, 0x08, 0x10, 0xC0, 0x11])]:
        family_lines, rest = pair_lines(line_count, target, pick, tail)
        lines.extend(family_lines)
        pieces.extend(rest)
    pieces += rel32_pieces() + rel8_pieces() + run_pieces(0) + run_pieces(1) + form_pieces() + vector_pieces()
    lines.extend(pack_lines([piece for piece in pieces if piece is not None], tail_pieces()))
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
