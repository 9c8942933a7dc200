import collections
import random
import sys

import capstone
from capstone import x86

import random_encodings as candidates
import pdec_model as model

SEED = 20261221
CANDIDATES = 150000
RANDOM_STREAM_BYTES = 200000
LINES = 3000
ADDRESS = 0x7F0000401000


def known_disagreement(data, start):
    """Name of the known class that the instruction at start falls in, or None."""
    position = start
    while position - start < model.MAX_LENGTH and (
            data[position] in model.LEGACY_PREFIXES or 0x40 <= data[position] <= 0x4F):
        position += 1
    prefixes = data[start:position]
    opcode = data[position]
    second = data[position + 1]
    if opcode == 0x8F and second & 0x1F >= 8:
        return "xop"
    if opcode == 0x0F and second in (0xB9, 0xFF):
        return "ud0_ud1"
    if opcode == 0x0F and second == 0x78 and (0x66 in prefixes or 0xF2 in prefixes):
        return "sse4a"
    if opcode == 0x0F and second in (0x80, 0x81) and 0x66 in prefixes:
        return "jo_jno_rel16"
    if opcode == 0xC2 and 0x66 in prefixes and prefixes and prefixes[-1] & 0xF8 == 0x48:
        return "ret_imm_rex_w"
    if opcode == 0xC7 and second == 0xF8:
        return "xbegin"
    return None


def capstone_branch(instruction):
    groups = set(instruction.groups)
    if x86.X86_GRP_RET in groups:
        return model.RETURN, 0
    relative = x86.X86_GRP_BRANCH_RELATIVE in groups or instruction.id in (
        x86.X86_INS_LOOP, x86.X86_INS_LOOPE, x86.X86_INS_LOOPNE)
    displacement = 0
    if relative:
        target = instruction.operands[0].imm
        displacement = (target - instruction.address - instruction.size) & ((1 << 64) - 1)
        if displacement >= 1 << 63:
            displacement -= 1 << 64
    if x86.X86_GRP_CALL in groups:
        return (model.DIRECT_CALL, displacement) if relative else (model.INDIRECT, 0)
    if instruction.id in (x86.X86_INS_LOOP, x86.X86_INS_LOOPE, x86.X86_INS_LOOPNE):
        return model.CONDITIONAL, displacement
    if x86.X86_GRP_JUMP in groups:
        if not relative:
            return model.INDIRECT, 0
        if instruction.id == x86.X86_INS_JMP:
            return model.DIRECT_JUMP, displacement
        return model.CONDITIONAL, displacement
    return model.NONE, 0


class Comparison:
    def __init__(self):
        self.disassembler = capstone.Cs(capstone.CS_ARCH_X86, capstone.CS_MODE_64)
        self.disassembler.detail = True
        self.compared = 0
        self.known = collections.Counter()
        self.failures = []

    def check(self, data, start):
        """Compare one instruction; returns the capstone length, or 0 if it has none."""
        window = data[start:start + model.MAX_LENGTH]
        decoded = list(self.disassembler.disasm(window, ADDRESS, 1))
        if not decoded:
            return 0
        instruction = decoded[0]
        padded = bytes(window) + bytes(16)
        ours = model.decode(padded, 0)
        expected_branch = capstone_branch(instruction)
        ours_branch = (ours.branch_type, ours.displacement)
        self.compared += 1
        if ours.length == instruction.size and ours_branch == expected_branch:
            return instruction.size
        reason = known_disagreement(padded, 0)
        if reason:
            self.known[reason] += 1
        elif len(self.failures) < 20:
            self.failures.append(
                f"{window[:instruction.size].hex()}: capstone {instruction.size} "
                f"{instruction.mnemonic} {instruction.op_str} branch {expected_branch}, "
                f"model {ours.length} branch {ours_branch}")
        else:
            self.failures.append("")
        return instruction.size


def check_candidates(comparison, rng):
    for index in range(CANDIDATES):
        data = candidates.random_candidate(rng, long_run=index % 50 == 0)
        comparison.check(data, 0)


def check_random_bytes(comparison, rng):
    data = bytes(rng.randint(0, 255) for _ in range(RANDOM_STREAM_BYTES + 16))
    position = 0
    while position < RANDOM_STREAM_BYTES:
        length = comparison.check(data, position)
        position += length if length else 1


def check_window_size(rng):
    """Marks must not depend on the scan window size."""
    errors = []
    for index in range(LINES):
        if index % 3 == 0:
            line = bytes(rng.randint(0, 255) for _ in range(64))
        else:
            stream = b""
            while len(stream) < 64:
                candidate = candidates.branch_candidate(rng) if rng.random() < 0.3 \
                    else candidates.random_candidate(rng)
                stream += candidate[:model.instruction_length(candidate, 0)]
            line = stream[:64]
        if model.line_marks(line, 16) != model.line_marks(line, 32):
            errors.append(line.hex())
    return errors


def check_rules():
    """Hand-worked cases of the chunk, mark word and fetch rules."""
    errors = []

    def expect(name, got, wanted):
        if got != wanted:
            errors.append(f"{name}: got {got!r}, wanted {wanted!r}")

    # jz rel8 at byte 14 of chunk 0 ends at byte 15
    line = bytes(14) + bytes([0x74, 0x10]) + bytes(48)
    expect("rel8 offset", model.branch_mark(line, 14), (model.CONDITIONAL, 15, 32))

    # call rel32 crossing into chunk 1 belongs to chunk 1
    line = bytes(12) + bytes([0xE8, 0xF0, 0xFF, 0xFF, 0xFF]) + bytes(47)
    expect("crossing call", model.branch_mark(line, 12), (model.DIRECT_CALL, 0, 0xFFF1))

    # offset 0x8000 is out of range, 0x7FFF is not
    line = bytes([0xE9]) + (0x7FFF - 5).to_bytes(4, "little") + bytes(59)
    expect("largest offset", model.branch_mark(line, 0), (model.DIRECT_JUMP, 4, 0x7FFF))
    line = bytes([0xE9]) + (0x8000 - 5).to_bytes(4, "little") + bytes(59)
    expect("out of range", model.branch_mark(line, 0), (model.OUT_OF_RANGE, 4, 0x8000))

    # fifteen prefixes give a capped length and no branch
    expect("prefix cap", model.decode(bytes([0x66] * 15 + [0xC3]), 0).length, 15)
    expect("long branch", model.decode(bytes([0x2E] * 11 + [0xE8, 0, 0, 0, 0]), 0).branch_type, 0)

    # a REX before a legacy prefix is no REX
    expect("stale rex", model.instruction_length(bytes([0x48, 0x66, 0xB8, 0, 0, 0, 0, 0, 0, 0]), 0), 5)
    expect("rex.w imm64", model.instruction_length(bytes([0x66, 0x48, 0xB8] + [0] * 8), 0), 11)

    # three branches in chunk 0 set overflow, ret past byte 63 is not marked
    line = bytes([0x74, 0x00, 0xEB, 0x00, 0xC3]) + bytes([0x90] * 58) + bytes([0xE8])
    words = model.line_marks(line)
    fields = model.unpack_mark(words[0])
    expect("mark 0", fields["marks"][0], (model.CONDITIONAL, 1, 2))
    expect("mark 1", fields["marks"][1], (model.DIRECT_JUMP, 3, 4))
    expect("overflow", fields["overflow"], 1)
    expect("parity", all(model.parity(word) == 0 for word in words), True)
    expect("line end start", words[3] >> 15 & 1, 1)
    expect("line end branch", model.unpack_mark(words[3])["marks"][0], (0, 0, 0))

    # fetch from byte 3 of chunk 3 masks mark 0 and takes chunk 0 of the next line
    window = model.fetch_align(words, model.line_marks(line), 0x123456789AB3)
    expect("fetch starts", window.starts & 0xFFFF, 0xFFF8)
    expect("fetch slot 0", window.slots[0], model.FetchSlot(0, 0, 0))
    expect("fetch slot 2", window.slots[2], model.FetchSlot(model.CONDITIONAL, 17, 0x123456789AC2))
    expect("fetch chunks", window.chunk_valid, (1, 1))

    # marks_off hides both chunks as enable 0 does, and shows them again when cleared
    next_words = model.line_marks(line)
    empty = (0, (model.FetchSlot(0, 0, 0),) * 4, (0, 0), (0, 0), 0)
    hidden = model.fetch_align(words, next_words, 0x123456789AB3, marks_off=True)
    expect("marks_off window", (hidden.starts, hidden.slots, hidden.overflow, hidden.chunk_valid, hidden.parity_error), empty)
    expect("enable 0", model.fetch_align(words, next_words, 0x123456789AB3, enable=False), hidden)
    expect("marks_off cleared", model.fetch_align(words, next_words, 0x123456789AB3, marks_off=False), window)

    # parity of a valid line is still judged while marks_off is 1
    bad_words = words[:3] + [words[3] ^ 1]
    expect("marks_off parity", model.fetch_align(bad_words, next_words, 0x123456789AB3, marks_off=True).parity_error, 1)
    expect("invalid line parity", model.fetch_align(bad_words, next_words, 0x123456789AB3, (False, True)).parity_error, 0)
    expect("parity chunk", model.fetch_align(bad_words, next_words, 0x123456789AB3).chunk_valid, (0, 1))
    return errors


def main():
    rng = random.Random(SEED)
    comparison = Comparison()
    check_candidates(comparison, rng)
    check_random_bytes(comparison, rng)
    window_errors = check_window_size(rng)
    rule_errors = check_rules()

    print(f"compared with capstone: {comparison.compared} instructions")
    for reason, count in sorted(comparison.known.items()):
        print(f"known disagreement {reason}: {count}")
    for line in comparison.failures[:20]:
        print(f"MISMATCH {line}")
    for line in window_errors[:5]:
        print(f"WINDOW SIZE MISMATCH {line}")
    for line in rule_errors:
        print(f"RULE {line}")

    failed = len(comparison.failures) + len(window_errors) + len(rule_errors)
    checks = comparison.compared + LINES + 1
    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
