"""Deblocking of a whole picture in the standard's own edge order."""

from collections import Counter
from dataclasses import dataclass, field

from model.decision import Program, decide
from model.filters import AV1, H264, VP9, filter_segment
from model.thresholds import limit_rule, thresholds


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


@dataclass
class Offsets:
    beta: int = 0
    tc: int = 0
    cb: int = 0
    cr: int = 0
    sharpness: int = 0

    def register(self):
        return ((self.beta & 15) | (self.tc & 15) << 4 | (self.cb & 31) << 8
                | (self.cr & 31) << 13 | self.sharpness << 18)

    @classmethod
    def from_register(cls, value):
        return cls(signed(value & 15, 4), signed(value >> 4 & 15, 4),
                   signed(value >> 8 & 31, 5), signed(value >> 13 & 31, 5),
                   value >> 18 & 7)


@dataclass
class Config:
    """One commit of a configuration set and the program in effect for its
    picture."""
    std: int
    order: int
    width: int
    height: int
    bases: tuple
    pitches: tuple
    offsets: Offsets
    program: list = field(default_factory=list)

    def registers(self):
        return {
            0x00: self.std | self.order << 3,
            0x01: self.width | self.height << 16,
            0x02: self.bases[0], 0x03: self.bases[1], 0x04: self.bases[2],
            0x05: self.pitches[0] | self.pitches[1] << 16,
            0x06: self.offsets.register()}

    @classmethod
    def from_registers(cls, registers, program):
        return cls(registers[0] & 7, registers[0] >> 3 & 3,
                   registers[1] & 0xFFFF, registers[1] >> 16 & 0xFFFF,
                   (registers[2], registers[3], registers[4]),
                   (registers[5] & 0xFFFF, registers[5] >> 16 & 0xFFFF),
                   Offsets.from_register(registers[6]), list(program))


class Picture:
    """Samples and side words of the three planes. Plane 0 is luma, 1 and 2
    are Cb and Cr at half size."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.samples = []
        self.side = []
        for plane in range(3):
            w, h = self.plane_size(plane)
            self.samples.append([[0] * w for _ in range(h)])
            self.side.append([[0] * (w // 4) for _ in range(h // 4)])

    def plane_size(self, plane):
        if plane == 0:
            return self.width, self.height
        return self.width // 2, self.height // 2

    def block(self, plane, row, col):
        rows = self.samples[plane][4 * row:4 * row + 4]
        return [r[4 * col:4 * col + 4] for r in rows]

    def copy_samples(self):
        return [[row[:] for row in plane] for plane in self.samples]


class Deblocker:
    """Filters a picture segment by segment and counts the filter kinds."""

    def __init__(self, picture, config):
        self.picture = picture
        self.config = config
        self.program = Program.from_words(config.program)
        self.samples = picture.copy_samples()
        self.kinds = Counter()
        self.unit_kinds = Counter()
        self.chroma_unit_kinds = Counter()
        self.segments = Counter()
        self.limits = Counter()

    def segment(self, plane, row, col, vertical):
        picture = self.picture
        side = picture.side[plane]
        if vertical:
            p_word, q_word, position = side[row][col - 1], side[row][col], 4 * col
        else:
            p_word, q_word, position = side[row - 1][col], side[row][col], 4 * row
        config = self.config
        entry = decide(config.std, plane, p_word, q_word, vertical, position,
                       self.program, config.offsets)
        self.segments["all"] += 1
        if entry.bs == 0:
            return
        self.segments["bs"] += 1
        offsets = config.offsets
        t0, t1, t2 = thresholds(config.std, plane > 0, entry.bs, entry.qp,
                                offsets.beta, offsets.tc, offsets.sharpness)
        if config.std in (VP9, AV1):
            self.limits[limit_rule(entry.qp, offsets.sharpness)] += 1

        width, height = picture.plane_size(plane)
        samples = self.samples[plane]
        lines = []
        coordinates = []
        for i in range(4):
            line = []
            points = []
            for k in range(16):
                if vertical:
                    y, x = 4 * row + i, 4 * col - 8 + k
                else:
                    y, x = 4 * row - 8 + k, 4 * col + i
                inside = 0 <= x < width and 0 <= y < height
                line.append(samples[y][x] if inside else 0)
                points.append((y, x) if inside else None)
            lines.append(line)
            coordinates.append(points)
        before = [line[:] for line in lines]
        kinds = filter_segment(config.std, plane > 0, entry.bs, entry.len_p,
                               entry.len_q, t0, t1, t2, lines)
        for points, old, new in zip(coordinates, before, lines):
            for point, a, b in zip(points, old, new):
                if a != b:
                    assert point is not None, "filter reached outside the picture"
                    samples[point[0]][point[1]] = b
        self.kinds.update(kinds)
        unit_size = 64 if plane == 0 else 32
        if position % unit_size == 0:
            self.unit_kinds.update(kinds)
            if plane:
                self.chroma_unit_kinds.update(kinds)

    def edges(self, plane, rows, cols, vertical):
        if vertical:
            for col in cols:
                if col == 0:
                    continue
                for row in rows:
                    self.segment(plane, row, col, True)
        else:
            for row in rows:
                if row == 0:
                    continue
                for col in cols:
                    self.segment(plane, row, col, False)

    def run(self):
        picture = self.picture
        if self.config.std == H264:
            region = 16
        elif self.config.std == VP9:
            region = 64
        else:
            region = max(picture.width, picture.height)
        for top in range(0, picture.height, region):
            for left in range(0, picture.width, region):
                for plane in range(3):
                    scale = 1 if plane == 0 else 2
                    width, height = picture.plane_size(plane)
                    rows = range(top // scale // 4,
                                 min(height, (top + region) // scale) // 4)
                    cols = range(left // scale // 4,
                                 min(width, (left + region) // scale) // 4)
                    self.edges(plane, rows, cols, True)
                    self.edges(plane, rows, cols, False)
        return self.samples


def deblock(picture, config):
    deblocker = Deblocker(picture, config)
    deblocker.run()
    return deblocker
