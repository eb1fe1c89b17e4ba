"""Top routing: command broadcast by slice mask, write-channel widening, and
the registers that a slice ends up with."""

from model.filters import H264, VP9
from model.picture import Config

SLICES = 8


def header_fields(word):
    return {"mask": word >> 55 & 0xFF, "address": word >> 47 & 0xFF,
            "tag": word >> 43 & 0xF, "length": word >> 35 & 0xFF,
            "reserved": word & ((1 << 35) - 1)}


def route(words):
    """Words that reach each slice's cfg_data, in order."""
    delivered = [[] for _ in range(SLICES)]
    mask = 0
    remaining = 0
    for word in words:
        if word >> 63:
            fields = header_fields(word)
            if fields["mask"] == 0 or fields["length"] == 0 or fields["reserved"]:
                remaining = 0
                continue
            mask = fields["mask"]
            remaining = fields["length"]
        elif remaining:
            remaining -= 1
        else:
            continue
        for s in range(SLICES):
            if mask >> s & 1:
                delivered[s].append(word)
    return delivered


def refused(registers):
    """H.264 and VP9 with a 128x128 unit order."""
    std, order = registers.get(0, 0) & 7, registers.get(0, 0) >> 3 & 3
    return order != 0 and std in (H264, VP9)


def slice_commits(words):
    """Configurations that a slice commits, in order: (tag, Config) as each
    commit takes effect, with the program loaded at that time. A commit
    admits the units of at most one picture, since a stream start ends the
    commits of the stream before it, including one whose picture never came.
    The next packet with its tag waits for the set's release and takes that
    set again, uncommitted, with the registers of the commit before, so
    registers carry over within a tag. That holds when the packet comes
    while the set is in use, which the model assumes. A set that has been
    released holds no tag, so a later packet with the tag takes a free set
    and must write every register, as must a tag's first set. A refused
    commit takes effect when STD is rewritten with an allowed pairing."""
    program = [0] * 64
    sets = {}
    refusing = set()
    commits = []
    address = tag = remaining = 0

    def commit(tag):
        registers = sets.setdefault(tag, {})
        missing = [a for a in range(7) if a not in registers]
        assert not missing, "tag %d commits its first set with registers %s unwritten" % (
            tag, missing)
        commits.append((tag, Config.from_registers(registers, program)))

    for word in words:
        if word >> 63:
            fields = header_fields(word)
            address, tag, remaining = (fields["address"], fields["tag"],
                                       fields["length"])
            continue
        if not remaining:
            continue
        remaining -= 1
        value = word & ((1 << 63) - 1)
        if 0x40 <= address <= 0x7F:
            program[address - 0x40] = value & ((1 << 28) - 1)
        elif address == 0x0F:
            if refused(sets.get(tag, {})):
                refusing.add(tag)
            else:
                commit(tag)
        elif address <= 0x06:
            sets.setdefault(tag, {})[address] = value
            if address == 0 and tag in refusing and not refused(sets[tag]):
                refusing.discard(tag)
                commit(tag)
        address += 1
    return commits


def widen(block):
    """A 160-bit block as a 256-bit write beat, samples in 16-bit
    containers."""
    beat = 0
    for n in range(16):
        sample = block >> (10 * n) & 0x3FF
        beat |= (sample << 6) << (16 * n)
    return beat
