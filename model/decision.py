"""Side words, decision programs and the decision entry of a segment."""

from dataclasses import dataclass

from model import tables
from model.filters import AV1, H264, HEVC, VP9, VVC, clip3

# rule conditions
LUMA = 1 << 0
CHROMA = 1 << 1
GRID16 = 1 << 2
GRID8 = 1 << 3
TRANSFORM = 1 << 4
PREDICTION = 1 << 5
INTRA = 1 << 6
CODED = 1 << 7
MOTION = 1 << 8
LEVEL = 1 << 9
UNIT_EDGE = 1 << 10


@dataclass
class Side:
    intra: int = 0
    coded: int = 0
    tx_left: int = 0
    tx_top: int = 0
    pred_left: int = 0
    pred_top: int = 0
    tx_width: int = 4
    tx_height: int = 4
    qp: int = 0
    ref: int = 0
    mv_x: int = 0
    mv_y: int = 0
    level_h: int = 0

    def word(self):
        value = (self.intra << 62 | self.coded << 61 | self.tx_left << 60
                 | self.tx_top << 59 | self.pred_left << 58
                 | self.pred_top << 57)
        value |= (self.tx_width.bit_length() - 3) << 54
        value |= (self.tx_height.bit_length() - 3) << 51
        value |= self.qp << 45 | self.ref << 41
        value |= (self.mv_x & 0x3FFF) << 27 | (self.mv_y & 0x3FFF) << 13
        value |= self.level_h << 7
        return value

    @classmethod
    def decode(cls, word):
        assert not word >> 63

        def signed14(value):
            return value - (1 << 14) if value & (1 << 13) else value

        return cls(intra=word >> 62 & 1, coded=word >> 61 & 1,
                   tx_left=word >> 60 & 1, tx_top=word >> 59 & 1,
                   pred_left=word >> 58 & 1, pred_top=word >> 57 & 1,
                   tx_width=4 << (word >> 54 & 7),
                   tx_height=4 << (word >> 51 & 7),
                   qp=word >> 45 & 63, ref=word >> 41 & 15,
                   mv_x=signed14(word >> 27 & 0x3FFF),
                   mv_y=signed14(word >> 13 & 0x3FFF),
                   level_h=word >> 7 & 63)


def header_word(stream_start, tag, unit_x, unit_y):
    return 1 << 63 | stream_start << 62 | tag << 58 | unit_x << 46 | unit_y << 34


# Decision programs

def rule(conditions, bs, last=False):
    return (last << 15) | (bs << 12) | conditions


PROGRAM_RULES = {
    H264: [
        rule(LUMA | GRID16 | INTRA, 4),
        rule(CHROMA | GRID8 | INTRA, 4),
        rule(INTRA, 3),
        rule(TRANSFORM | CODED, 2),
        rule(MOTION, 1, last=True)],
    HEVC: [
        rule(LUMA | GRID8 | INTRA, 2),
        rule(LUMA | GRID8 | TRANSFORM | CODED, 1),
        rule(LUMA | GRID8 | MOTION, 1),
        rule(CHROMA | GRID8 | INTRA, 2, last=True)],
    VVC: [
        rule(LUMA | INTRA, 2),
        rule(LUMA | TRANSFORM | CODED, 1),
        rule(LUMA | GRID8 | MOTION, 1),
        rule(CHROMA | GRID8 | INTRA, 2),
        rule(CHROMA | GRID8 | TRANSFORM | CODED, 1, last=True)],
    VP9: [
        rule(PREDICTION | LEVEL, 1),
        rule(TRANSFORM | INTRA | LEVEL, 1),
        rule(TRANSFORM | CODED | LEVEL, 1, last=True)],
    AV1: [
        rule(PREDICTION | LEVEL, 1),
        rule(TRANSFORM | INTRA | LEVEL, 1),
        rule(TRANSFORM | CODED | LEVEL, 1, last=True)],
}

CHROMA_MAPPING = {
    H264: tables.h264_chroma_qp,
    HEVC: tables.hevc_chroma_qp,
    VVC: tables.vvc_chroma_qp,
    VP9: lambda qpi: 0,
    AV1: lambda qpi: 0,
}


def program_words(std):
    words = []
    rules = PROGRAM_RULES[std]
    for n in range(64):
        qpc = CHROMA_MAPPING[std](n)
        word = qpc | qpc << 6
        if n < len(rules):
            word |= rules[n] << 12
        words.append(word)
    return words


@dataclass
class Program:
    rules: list
    cb_map: list
    cr_map: list

    @classmethod
    def from_words(cls, words):
        rules = []
        for word in words[:16]:
            rules.append(word >> 12 & 0xFFFF)
            if rules[-1] >> 15:
                break
        return cls(rules, [w & 63 for w in words], [w >> 6 & 63 for w in words])

    def boundary_strength(self, conditions):
        for entry in self.rules:
            if entry & 0xFFF & ~conditions == 0:
                return entry >> 12 & 7
        return 0


@dataclass
class Entry:
    bs: int
    len_p: int
    len_q: int
    qp: int


def motion_differs(p, q):
    return (p.ref != q.ref or abs(p.mv_x - q.mv_x) >= 4
            or abs(p.mv_y - q.mv_y) >= 4)


def edge_level(std, p, q, vertical):
    level_q = q.qp if vertical else q.level_h
    level_p = p.qp if vertical else p.level_h
    if std == AV1 and level_q == 0:
        return level_p
    return level_q


def size_across(side, vertical):
    return side.tx_width if vertical else side.tx_height


def lengths(std, chroma, p, q, vertical):
    size_p = size_across(p, vertical)
    size_q = size_across(q, vertical)
    if std == VVC:
        if chroma:
            return (3, 3) if size_p >= 8 and size_q >= 8 else (1, 1)
        if size_p <= 4 or size_q <= 4:
            return 1, 1
        return 7 if size_p >= 32 else 3, 7 if size_q >= 32 else 3
    if std == VP9:
        code = 1 if size_q == 4 else 2 if size_q == 8 else 3
        return code, code
    if std == AV1:
        size = min(size_p, size_q)
        if chroma:
            code = 1 if size == 4 else 2
        else:
            code = 1 if size == 4 else 3 if size == 8 else 4
        return code, code
    return 0, 0


def entry_qp(std, plane, p, q, vertical, program, offsets):
    if std in (VP9, AV1):
        return edge_level(std, p, q, vertical)
    if plane == 0:
        return (p.qp + q.qp + 1) >> 1
    mapping = program.cb_map if plane == 1 else program.cr_map
    offset = offsets.cb if plane == 1 else offsets.cr
    if std == H264:
        qpc_p = mapping[clip3(0, 63, p.qp + offset)]
        qpc_q = mapping[clip3(0, 63, q.qp + offset)]
        return (qpc_p + qpc_q + 1) >> 1
    if std == VVC:
        qpc_p = clip3(0, 63, mapping[p.qp] + offset)
        qpc_q = clip3(0, 63, mapping[q.qp] + offset)
        return (qpc_p + qpc_q + 1) >> 1
    return mapping[clip3(0, 63, ((p.qp + q.qp + 1) >> 1) + offset)]


def decide(std, plane, p_word, q_word, vertical, position, program, offsets):
    """position is the edge's coordinate across it, in samples of its plane
    (x for a vertical edge, y for a horizontal one)."""
    p = Side.decode(p_word)
    q = Side.decode(q_word)
    transform = q.tx_left if vertical else q.tx_top
    prediction = q.pred_left if vertical else q.pred_top
    unit_size = 64 if plane == 0 else 32

    conditions = (CHROMA if plane else LUMA)
    conditions |= GRID16 if position % 16 == 0 else 0
    conditions |= GRID8 if position % 8 == 0 else 0
    conditions |= TRANSFORM if transform else 0
    conditions |= PREDICTION if prediction else 0
    conditions |= INTRA if p.intra or q.intra else 0
    conditions |= CODED if p.coded or q.coded else 0
    conditions |= MOTION if motion_differs(p, q) else 0
    conditions |= LEVEL if edge_level(std, p, q, vertical) else 0
    conditions |= UNIT_EDGE if position % unit_size == 0 else 0

    bs = program.boundary_strength(conditions)
    if not (transform or prediction):
        bs = 0
    len_p, len_q = lengths(std, plane > 0, p, q, vertical)
    qp = entry_qp(std, plane, p, q, vertical, program, offsets)
    return Entry(bs, len_p, len_q, qp)
