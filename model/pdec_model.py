from dataclasses import dataclass

MAX_LENGTH = 15
LINE_BYTES = 64
CHUNK_BYTES = 16
ADDRESS_BITS = 48

# branch type codes
NONE = 0
CONDITIONAL = 1
DIRECT_JUMP = 2
DIRECT_CALL = 3
RETURN = 4
INDIRECT = 5
OUT_OF_RANGE = 6

LEGACY_PREFIXES = frozenset([0xF0, 0xF2, 0xF3, 0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0x66, 0x67])

# one-byte map, 64-bit mode
ONE_BYTE_INVALID = frozenset([
    0x06, 0x07, 0x0E, 0x16, 0x17, 0x1E, 0x1F, 0x27, 0x2F, 0x37, 0x3F,
    0x60, 0x61, 0x82, 0x9A, 0xCE, 0xD4, 0xD5, 0xD6, 0xEA,
])

ONE_BYTE_MODRM = frozenset(
    [row + column for row in range(0x00, 0x40, 0x08) for column in range(4)]
    + [0x63, 0x69, 0x6B]
    + list(range(0x80, 0x90))
    + [0xC0, 0xC1, 0xC6, 0xC7]
    + list(range(0xD0, 0xD4))
    + list(range(0xD8, 0xE0))
    + [0xF6, 0xF7, 0xFE, 0xFF]
)

ONE_BYTE_IMM8 = frozenset(
    [row + 4 for row in range(0x00, 0x40, 0x08)]
    + [0x6A, 0x6B, 0x80, 0x83, 0xA8, 0xC0, 0xC1, 0xC6, 0xCD, 0xE4, 0xE5, 0xE6, 0xE7, 0xEB]
    + list(range(0x70, 0x80))
    + list(range(0xB0, 0xB8))
    + list(range(0xE0, 0xE4))
)

ONE_BYTE_IMMZ = frozenset(
    [row + 5 for row in range(0x00, 0x40, 0x08)]
    + [0x68, 0x69, 0x81, 0xA9, 0xC7]
)

ONE_BYTE_MOFFS = frozenset([0xA0, 0xA1, 0xA2, 0xA3])

# two-byte map (0F xx)
TWO_BYTE_INVALID = frozenset(
    [0x04, 0x0A, 0x0C, 0x24, 0x25, 0x26, 0x27, 0x36, 0x39, 0x3B, 0x3C, 0x3D, 0x3E, 0x3F,
     0x7A, 0x7B]
)

TWO_BYTE_NO_MODRM = frozenset(
    [0x05, 0x06, 0x07, 0x08, 0x09, 0x0B, 0x0E, 0x30, 0x31, 0x32, 0x33, 0x34, 0x35, 0x37,
     0x77, 0xA0, 0xA1, 0xA2, 0xA8, 0xA9, 0xAA]
    + list(range(0x80, 0x90))
    + list(range(0xC8, 0xD0))
)

TWO_BYTE_IMM8 = frozenset([0x0F, 0x70, 0x71, 0x72, 0x73, 0xA4, 0xAC, 0xBA, 0xC2, 0xC4, 0xC5, 0xC6])

# the control register moves read ModRM as a register form whatever its mod field says
TWO_BYTE_FORCED_REGISTER = frozenset([0x20, 0x21, 0x22, 0x23])

# VEX and EVEX map 1 opcodes with an imm8
VECTOR_MAP1_IMM8 = frozenset([0x70, 0x71, 0x72, 0x73, 0xC2, 0xC4, 0xC5, 0xC6])


@dataclass(frozen=True)
class Instruction:
    length: int          # 1..15 after the cap
    raw_length: int      # before the cap, may exceed 15
    branch_type: int     # 0..5, out of range is decided per chunk
    displacement: int    # signed rel8 or rel32 of a direct branch, else 0


def _byte(data, position):
    # bytes past the end of the data read as zero, as the hardware lookahead does
    if 0 <= position < len(data):
        return data[position]
    return 0


def modrm_bytes(data, position, forced_register=False):
    """Bytes taken by ModRM at position, with its SIB and displacement."""
    modrm = _byte(data, position)
    mod = modrm >> 6
    rm = modrm & 7
    if mod == 3 or forced_register:
        return 1
    count = 1
    if rm == 4:
        count += 1
        base = _byte(data, position + 1) & 7
        if mod == 0 and base == 5:
            count += 4
    elif mod == 0 and rm == 5:
        count += 4
    if mod == 1:
        count += 1
    elif mod == 2:
        count += 4
    return count


def _signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def _little_endian(data, position, count):
    value = 0
    for index in range(count):
        value |= _byte(data, position + index) << (8 * index)
    return value


def decode(data, start):
    """Decode the instruction at byte offset start of data in 64-bit mode."""
    # prefix run
    position = start
    operand_size_16 = False
    address_size_32 = False
    rex_w = False
    while position - start < MAX_LENGTH:
        value = _byte(data, position)
        if value in LEGACY_PREFIXES:
            operand_size_16 |= value == 0x66
            address_size_32 |= value == 0x67
            rex_w = False
        elif 0x40 <= value <= 0x4F:
            rex_w = bool(value & 0x08)
        else:
            break
        position += 1
    if position - start >= MAX_LENGTH:
        return Instruction(MAX_LENGTH, position - start + 1, NONE, 0)

    opcode = _byte(data, position)
    branch_type = NONE
    displacement = 0

    if opcode == 0xC5 or opcode == 0xC4 or opcode == 0x62:
        length = _vector_length(data, position) + position - start
    elif opcode == 0x0F:
        second = _byte(data, position + 1)
        if second == 0x38:
            length = 3 + modrm_bytes(data, position + 3)
        elif second == 0x3A:
            length = 3 + modrm_bytes(data, position + 3) + 1
        elif second in TWO_BYTE_INVALID:
            length = 2
        elif 0x80 <= second <= 0x8F:
            length = 6
            branch_type = CONDITIONAL
            displacement = _signed(_little_endian(data, position + 2, 4), 32)
        elif second in TWO_BYTE_NO_MODRM:
            length = 2
        else:
            length = 2 + modrm_bytes(data, position + 2, second in TWO_BYTE_FORCED_REGISTER)
            if second in TWO_BYTE_IMM8:
                length += 1
        length += position - start
    else:
        length = _one_byte_length(data, position, operand_size_16, address_size_32, rex_w)
        branch_type, displacement = _one_byte_branch(data, position)
        length += position - start

    if length > MAX_LENGTH:
        return Instruction(MAX_LENGTH, length, NONE, 0)
    return Instruction(length, length, branch_type, displacement)


def _one_byte_length(data, position, operand_size_16, address_size_32, rex_w):
    opcode = _byte(data, position)
    if opcode in ONE_BYTE_INVALID:
        return 1
    immz = 2 if operand_size_16 and not rex_w else 4
    length = 1
    if opcode in ONE_BYTE_MODRM:
        length += modrm_bytes(data, position + 1)
        reg = (_byte(data, position + 1) >> 3) & 7
        if opcode == 0xF6 and reg < 2:
            length += 1
        if opcode == 0xF7 and reg < 2:
            length += immz
    if opcode in ONE_BYTE_IMM8:
        length += 1
    elif opcode in ONE_BYTE_IMMZ:
        length += immz
    elif opcode in ONE_BYTE_MOFFS:
        length += 4 if address_size_32 else 8
    elif 0xB8 <= opcode <= 0xBF:
        length += 8 if rex_w else immz
    elif opcode == 0xE8 or opcode == 0xE9:
        length += 4
    elif opcode == 0xC2 or opcode == 0xCA:
        length += 2
    elif opcode == 0xC8:
        length += 3
    return length


def _one_byte_branch(data, position):
    opcode = _byte(data, position)
    if 0x70 <= opcode <= 0x7F or 0xE0 <= opcode <= 0xE3:
        return CONDITIONAL, _signed(_byte(data, position + 1), 8)
    if opcode == 0xEB:
        return DIRECT_JUMP, _signed(_byte(data, position + 1), 8)
    # a 66 prefix leaves rel32 in place, as on Intel parts and in capstone
    if opcode == 0xE9:
        return DIRECT_JUMP, _signed(_little_endian(data, position + 1, 4), 32)
    if opcode == 0xE8:
        return DIRECT_CALL, _signed(_little_endian(data, position + 1, 4), 32)
    if opcode in (0xC2, 0xC3, 0xCA, 0xCB):
        return RETURN, 0
    if opcode == 0xFF:
        reg = (_byte(data, position + 1) >> 3) & 7
        if 2 <= reg <= 5:
            return INDIRECT, 0
    return NONE, 0


def _vector_length(data, position):
    """Length from a VEX (C4, C5) or EVEX (62) byte at position to the end."""
    lead = _byte(data, position)
    if lead == 0xC5:
        prefix_bytes = 2
        opcode_map = 1
    elif lead == 0xC4:
        prefix_bytes = 3
        opcode_map = _byte(data, position + 1) & 0x1F
    else:
        prefix_bytes = 4
        opcode_map = _byte(data, position + 1) & 0x07
    opcode = _byte(data, position + prefix_bytes)
    length = prefix_bytes + 1
    # vzeroupper and vzeroall are the only VEX opcodes without ModRM
    if lead != 0x62 and opcode_map == 1 and opcode == 0x77:
        return length
    length += modrm_bytes(data, position + prefix_bytes + 1)
    if opcode_map == 3 or (opcode_map == 1 and opcode in VECTOR_MAP1_IMM8):
        length += 1
    return length


def instruction_length(data, start):
    return decode(data, start).length


def branch_class(data, start):
    """Branch type (0..5) and displacement of the instruction at start."""
    instruction = decode(data, start)
    return instruction.branch_type, instruction.displacement


def branch_mark(data, start):
    """Type (0..6), end position in its chunk and 16-bit offset from the chunk base.

    Offset 0 of data must be chunk aligned.  A type that is not a direct
    branch has offset 0.  An out of range branch keeps the low 16 bits."""
    instruction = decode(data, start)
    end = start + instruction.length - 1
    chunk_end = end % CHUNK_BYTES
    branch_type = instruction.branch_type
    if branch_type not in (CONDITIONAL, DIRECT_JUMP, DIRECT_CALL):
        return branch_type, chunk_end, 0
    offset = chunk_end + 1 + instruction.displacement
    if not -(1 << 15) <= offset < (1 << 15):
        branch_type = OUT_OF_RANGE
    return branch_type, chunk_end, offset & 0xFFFF


def padded_line(line):
    if len(line) != LINE_BYTES:
        raise ValueError("a line has 64 bytes")
    return bytes(line)


def start_chain(line, scan_bytes=32):
    """Start bits of a line (bit k for byte k), scanned window by window."""
    line = padded_line(line)
    starts = 0
    carry = 0
    for window_base in range(0, LINE_BYTES, scan_bytes):
        position = window_base + carry
        while position < window_base + scan_bytes:
            starts |= 1 << position
            position += instruction_length(line, position)
        carry = position - window_base - scan_bytes
    return starts


def line_branches(line, scan_bytes=32):
    """Branches of a line per chunk, each (type, end in chunk, offset), in end order."""
    line = padded_line(line)
    starts = start_chain(line, scan_bytes)
    chunks = [[] for _ in range(LINE_BYTES // CHUNK_BYTES)]
    for start in range(LINE_BYTES):
        if not starts >> start & 1:
            continue
        end = start + instruction_length(line, start) - 1
        if end >= LINE_BYTES:
            continue
        branch_type, chunk_end, offset = branch_mark(line, start)
        if branch_type != NONE:
            chunks[end // CHUNK_BYTES].append((branch_type, chunk_end, offset))
    return chunks


def parity(value):
    return bin(value).count("1") & 1


def mark_word(start_bits, branches):
    """64-bit mark word of one chunk from its 16 start bits and its branch list."""
    word = start_bits & 0xFFFF
    for slot, (branch_type, end, offset) in enumerate(branches[:2]):
        shift = 16 + 23 * slot
        word |= (branch_type | end << 3 | offset << 7) << shift
    if len(branches) > 2:
        word |= 1 << 62
    word |= parity(word) << 63
    return word


def line_marks(line, scan_bytes=32):
    """The four mark words of a line."""
    starts = start_chain(line, scan_bytes)
    chunks = line_branches(line, scan_bytes)
    return [mark_word(starts >> (CHUNK_BYTES * chunk), chunks[chunk]) for chunk in range(4)]


def unpack_mark(word):
    marks = []
    for slot in range(2):
        field = word >> (16 + 23 * slot)
        marks.append((field & 7, field >> 3 & 0xF, field >> 7 & 0xFFFF))
    return {
        "starts": word & 0xFFFF,
        "marks": marks,
        "overflow": word >> 62 & 1,
        "parity_ok": parity(word) == 0,
    }


@dataclass(frozen=True)
class FetchSlot:
    branch_type: int
    end: int             # position in the 32-byte window
    target: int          # 48-bit address


@dataclass(frozen=True)
class FetchWindow:
    starts: int          # 32 bits, bit k for byte k of the window
    slots: tuple         # four FetchSlot
    overflow: tuple      # overflow flag of the first and second chunk
    chunk_valid: tuple   # first and second chunk
    parity_error: int    # a chunk of a valid line has odd parity


def fetch_align(marks, next_marks, fetch_address, line_valid=(True, True), enable=True, marks_off=False):
    """Window seen by the decoder for a fetch at fetch_address.

    line_valid, enable and marks_off are the core's view at the SRAM edge. A
    chunk that is not valid shows no start, slot or overflow. A slot that is
    empty or ends below the fetch byte is all zero. Only direct branches
    (types 1 to 3) get a target; the others show 0. A parity failure on a
    valid line is reported whatever enable and marks_off are."""
    chunk = fetch_address >> 4 & 3
    halves = (unpack_mark(marks[chunk]), unpack_mark(marks[chunk + 1] if chunk < 3 else next_marks[0]))
    fetch_byte = fetch_address & 0xF
    base = fetch_address & ~0xF & ((1 << ADDRESS_BITS) - 1)

    shown = enable and not marks_off
    chunk_valid = tuple(int(shown and valid and fields["parity_ok"]) for valid, fields in zip(line_valid, halves))
    parity_error = int(any(valid and not fields["parity_ok"] for valid, fields in zip(line_valid, halves)))

    starts = 0
    if chunk_valid[0]:
        starts |= halves[0]["starts"] & ~((1 << fetch_byte) - 1) & 0xFFFF
    if chunk_valid[1]:
        starts |= halves[1]["starts"] << 16

    slots = []
    for half, fields in enumerate(halves):
        for branch_type, end, offset in fields["marks"]:
            window_end = end + 16 * half
            if not chunk_valid[half] or branch_type == NONE or window_end < fetch_byte:
                slots.append(FetchSlot(0, 0, 0))
                continue
            target = 0
            if branch_type in (CONDITIONAL, DIRECT_JUMP, DIRECT_CALL):
                target = (base + 16 * half + _signed(offset, 16)) % (1 << ADDRESS_BITS)
            slots.append(FetchSlot(branch_type, window_end, target))
    overflow = tuple(fields["overflow"] if valid else 0 for valid, fields in zip(chunk_valid, halves))
    return FetchWindow(starts, tuple(slots), overflow, chunk_valid, parity_error)
