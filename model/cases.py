"""Every test case of the slice and top benches.

Run from the repository root: python3 -m model.cases --out tests/cases
"""

import argparse
import shutil
from pathlib import Path

from model import top, vectors
from model.content import Style, make_picture, make_profile_picture
from model.decision import (CHROMA, CODED, GRID8, GRID16, INTRA, LEVEL, LUMA,
                            MOTION, PREDICTION, TRANSFORM, UNIT_EDGE, Side,
                            program_words, rule)
from model.filters import (AV1, H264, HEVC, VP9, VVC, Line, long_filter,
                           vvc_luma)
from model.picture import Config, Offsets, Picture, deblock
from model.stream import (Case, block_of, config_packets, pack_block, packet,
                          unit_order, write_expect, write_hex)
from model.thresholds import thresholds

SIZE_STYLES = {
    H264: dict(fixed_block=16, qp=34, step=120),
    HEVC: dict(qp=37, step=60),
    VVC: dict(qp=37, step=60, rect=True, tx_split=0.25),
    VP9: dict(level=34, step=150),
    AV1: dict(level=34, step=150, rect=True),
}

# strong and long filters on unit edges
EDGE_STYLES = {
    H264: dict(intra=0.5),
    HEVC: dict(edge_min=16, whole_unit=0.2),
    VVC: dict(edge_min=32, whole_unit=0.3),
    VP9: dict(edge_min=32, whole_unit=0.5),
    AV1: dict(edge_min=16, whole_unit=0.3),
}

OFFSETS = {
    H264: Offsets(beta=1, tc=0, cb=2, cr=-2),
    HEVC: Offsets(beta=0, tc=1, cb=-3, cr=2),
    VVC: Offsets(beta=1, tc=1, cb=1, cr=-1),
    VP9: Offsets(sharpness=2),
    AV1: Offsets(sharpness=1),
}


def style(std, edges=True, **changes):
    settings = dict(SIZE_STYLES[std])
    if edges:
        settings.update(EDGE_STYLES[std])
    settings.update(changes)
    return Style(std, **settings)


def config(std, width, height, order=0, pipe=0, picture=0, offsets=None,
           pad=8, base=None, program=None):
    if base is None:
        base = 0x100000000 + pipe * 0x4000000 + picture * 0x400000
    return Config(std, order, width, height,
                  (base, base + 0x100000, base + 0x180000),
                  (width // 4 + pad, width // 8 + pad // 2),
                  offsets or OFFSETS[std], program or program_words(std))


def stream(case, std, width, height, seed, tag=1, order=0, pipe=0, picture=0,
           start=True, mask=1, with_program=True, draw=None, expect=True,
           offsets=None, pad=8, commands=True, base=None, program=None,
           image=None, refused_order=None, measure=False, cut=None,
           same_program=False):
    """One picture: its configuration packets and its units. With measure,
    the bench prints the picture's longest unit interval."""
    settings = config(std, width, height, order, pipe, picture, offsets, pad,
                      base, program)
    if commands:
        case.cmd += config_packets(mask, tag, settings, with_program,
                                   refused_order)
    if image is None:
        image = make_picture(draw or style(std), width, height, seed)
    first = len(case.units)
    case.add_picture(image, settings, tag, start, expect, cut, same_program)
    if measure:
        case.measured.append(std << 28 | order << 24 | first << 12
                             | len(case.units) - first)
    return settings


# slice cases

SHORT = ("none", "normal", "strong")
NEEDS = {
    H264: dict(kinds=SHORT, unit=("strong",)),
    HEVC: dict(kinds=SHORT, unit=("strong",)),
    VVC: dict(kinds=SHORT + ("long",), unit=("long",)),
    VP9: dict(kinds=SHORT + ("long",), unit=("long",), chroma_unit=("long",)),
    AV1: dict(kinds=SHORT + ("long",), unit=("long",)),
}


def satisfied(case, kinds=(), unit=(), chroma_unit=(), limits=()):
    return (all(case.kinds[k] for k in kinds)
            and all(case.unit_kinds[k] for k in unit)
            and all(case.chroma_unit_kinds[k] for k in chroma_unit)
            and all(case.limits[k] for k in limits))


def search(build, seed, **needs):
    """The first seed from seed up whose case has every filter kind asked
    for, so that a change of the drawing code cannot silently lose one."""
    for attempt in range(seed, seed + 64):
        case = build(attempt)
        if satisfied(case, **needs):
            return case
    raise RuntimeError("no seed from %d gives %s" % (seed, needs))


# every 4x4 edge filtered, and every segment of a 256x128 picture
EVERY_EDGE = Style(AV1, fixed_block=8, fixed_tx=4, intra=0.2, coded=1.0,
                   zero_level=0.0, level=30, step=150)
EVERY_EDGE_SEGMENTS = (2 * 64 * 32 - 64 - 32) + 2 * (2 * 32 * 16 - 32 - 16)

# Every 4x4 edge filtered in each standard: 4x4 transforms throughout, and
# every block intra or coded with nonzero levels. HEVC filters only the
# 8-sample grid and VVC chroma too, so these two take a program whose one
# rule gives every intra edge bS 2. VVC takes QpY 25 to 31, where its
# chroma table has a slope of one, so that the workload's figures do not
# hang on the chroma qP rule, which the vvc case tests.
EVERY_EDGE_STYLES = {
    H264: Style(H264, fixed_block=16, fixed_tx=4, intra=1.0, qp=38, step=60),
    HEVC: Style(HEVC, fixed_block=8, fixed_tx=4, intra=1.0, qp=37, step=60),
    VVC: Style(VVC, fixed_block=8, fixed_tx=4, intra=1.0, qp=28, step=40),
    VP9: Style(VP9, fixed_block=8, fixed_tx=4, coded=1.0, zero_level=0.0,
               level=30, step=150),
    AV1: EVERY_EDGE,
}
WORKLOAD_SIZE = (256, 192)

# The workload's second H.264 picture, with QpY drawn per macroblock from 30
# to 45
WIDE_QP_H264 = Style(H264, fixed_block=16, fixed_tx=4, intra=1.0,
                     qp_range=(30, 45), step=60)


def every_edge_program(std):
    words = program_words(std)
    if std in (HEVC, VVC):
        words = [word & 0xFFF for word in words]
        words[0] |= rule(INTRA, 2, last=True) << 12
    return words


def every_edge_stream(case, std, seed, width, height, tag=1, pipe=0,
                      picture=0, commands=True, draw=None):
    filtered = case.segments["bs"]
    total = case.segments["all"]
    settings = stream(case, std, width, height, seed=seed, tag=tag,
                      pipe=pipe, picture=picture, commands=commands,
                      draw=draw or EVERY_EDGE_STYLES[std],
                      program=every_edge_program(std), measure=True)
    assert case.segments["bs"] - filtered == case.segments["all"] - total
    return settings


def workload():
    """One stream a standard, then a second H.264 stream with a wide QpY
    range, each with every 4x4 edge filtered. The bench measures each
    picture's unit intervals on its own."""
    case = Case()
    for n, std in enumerate((H264, HEVC, VVC, VP9, AV1)):
        every_edge_stream(case, std, 101 + n, *WORKLOAD_SIZE, tag=n + 1,
                          picture=n)
    every_edge_stream(case, H264, 106, *WORKLOAD_SIZE, tag=6, picture=5,
                      draw=WIDE_QP_H264)
    return case


def single(std, seed, width=192, height=128, order=0, offsets=None,
           base=None, second=None, **changes):
    """One picture, and with second (a dict of style changes) a smooth
    128x128 picture after it in the same stream, under the other set."""
    def build(attempt):
        case = Case()
        stream(case, std, width, height, seed=attempt, order=order,
               draw=style(std, **changes), offsets=offsets, base=base)
        if second is not None:
            stream(case, std, 128, 128, seed=attempt + 16, tag=2, picture=1,
                   order=order, start=False, with_program=False,
                   draw=style(std, **second), offsets=offsets)
        return case
    return lambda: search(build, seed, **NEEDS[std])


# Luma profiles across VVC edges of coded inter blocks (bS 1) at qp 34, with
# the largest beta offset and the smallest tC offset (beta 232, tC 3), by
# maximum filter lengths (P, Q). Each gives its kind exactly at a threshold
# or one step inside it: the long flatness sum sp + sq against 3 * beta >> 5
# (21, which 3 * beta reaches with a remainder of 24 of 32), the short one
# against beta >> 3 (the long decision failing on p7 or q7), and the step
# |p0 - q0| against (5 * tC + 1) >> 1. One pair sits at the long threshold
# with p3 - p0 or q0 - q3 at -1 on the side of length 3. The profiles marked
# clip drive p0 (q0 in the mirrored ones) further than the long filter's
# 3 tC clip.
EDGE_OFFSETS = Offsets(beta=7, tc=-8)
EDGE_QP = 34
RAMP_Q = [0] * 8 + [2, 7, 12, 17, 22, 27, 32, 39]
RAMP_P = RAMP_Q[::-1]


# The long side of a (3, 7) or (7, 3) edge curved so that the long
# gradient term 2 * (dp + dq) sits one step under beta >> 4 (12 against 14)
# with the short side's second derivative exactly 0 on lines 0 and 3: one
# step more on the short side's term, as a wrong sign bit at zero would give,
# turns the long filter off.
CURVED = [0, 3, 0, 0, 3, 0, 0, 0]


def lines(samples, odd=None, at=0):
    """Four lines of a segment: samples on each, or odd on line at."""
    result = [list(samples) for _ in range(4)]
    if odd is not None:
        result[at] = list(odd)
    return result


EDGE_SHORT_LONG = (
    (lines(RAMP_Q), "long"),
    (lines([0] * 8 + [2, 7, 12, 17, 22, 27, 32, 40]), "strong"),
    (lines([0] * 8 + [3, 13, 23, 32, 32, 32, 32, 72]), "normal"),
    (lines([0] * 8 + [3, 13, 23, 31, 31, 31, 31, 71]), "strong"),
    (lines([-13, -9, -4, -3, 18, -24, -1, 24, 17, -1, -20, -5, -7, -8, -7, -5]), "clip"),
)
EDGE_PROFILES = {
    (7, 7): (
        (lines([0] * 8 + [2, 7, 12, 17, 22, 27, 32, 40]), "strong"),
        (lines(RAMP_Q), "long"),
        (lines([40, 32, 27, 22, 17, 12, 7, 2] + [0] * 8), "strong"),
        (lines(RAMP_P), "long"),
        (lines([40] + [0] * 7 + [3, 13, 23, 32, 32, 32, 32, 32]), "normal"),
        (lines([40] + [0] * 7 + [3, 13, 23, 31, 31, 31, 31, 31]), "strong"),
        (lines([0] * 8 + [8] * 8), "normal"),
        (lines([0] * 8 + [7] * 8), "long"),
        (lines([19, 17, 24, 21, 17, 33, 17, 0, 7, 21, 33, 23, 27, 23, 27, 23]), "clip"),
        (lines([23, 27, 23, 27, 23, 33, 21, 7, 0, 17, 33, 17, 21, 24, 17, 19]), "clip"),
    ),
    (3, 7): EDGE_SHORT_LONG + (
        (lines(RAMP_Q, [0] * 7 + [1] + RAMP_Q[8:], 0), "strong"),
        (lines(RAMP_Q, [0] * 7 + [1] + RAMP_Q[8:], 3), "strong"),
        (lines([0] * 8 + CURVED), "long"),
    ),
    (7, 3): tuple(([line[::-1] for line in four], kind) for four, kind in EDGE_SHORT_LONG) + (
        (lines(RAMP_P, RAMP_P[:8] + [0, 0, 1, 1, 1, 1, 1, 1], 0), "strong"),
        (lines(RAMP_P, RAMP_P[:8] + [0, 0, 1, 1, 1, 1, 1, 1], 3), "strong"),
        (lines(CURVED[::-1] + [0] * 8), "long"),
    ),
    (3, 3): (
        (lines([0] * 8 + [3, 13, 23, 32, 32, 32, 32, 32]), "normal"),
        (lines([0] * 8 + [3, 13, 23, 31, 31, 31, 31, 31]), "strong"),
        (lines([0] * 8 + [8] * 8), "normal"),
        (lines([0] * 8 + [7] * 8), "strong"),
    ),
}

# Luma strips of each 64x64 region, alternating, so that the edges at x
# modulo 128 of 16, 32, 64, 96 and 112 have the lengths below
EDGE_STRIPS = ((16, 16, 32), (32, 16, 16))
EDGE_LENGTHS = {16: (3, 3), 32: (3, 7), 64: (7, 7), 96: (7, 3), 112: (3, 3)}


def edge_picture(seed):
    """128x128 VVC picture of the profiles above. Each profile must give its
    kind on its own, and the clip profiles must reach past the clip."""
    beta, tc, _ = thresholds(VVC, False, 1, EDGE_QP, EDGE_OFFSETS.beta,
                             EDGE_OFFSETS.tc, 0)
    for (len_p, len_q), profiles in EDGE_PROFILES.items():
        for four, kind in profiles:
            segment = [Line([500 + value for value in line]) for line in four]
            kinds = vvc_luma(segment, 1, len_p, len_q, beta, tc)
            assert kinds == ["long" if kind == "clip" else kind] * 4
            if kind == "clip":
                line = Line([500 + value for value in four[0]])
                long_filter(line, 1000, len_p, len_q)
                moved = max(abs(line.samples[7] - 500 - four[0][7]),
                            abs(line.samples[8] - 500 - four[0][8]))
                assert moved > 3 * tc

    def choose(x, group):
        profiles = EDGE_PROFILES[EDGE_LENGTHS[x % 128]]
        return profiles[(group + x // 16) % len(profiles)][0]

    draw = Style(VVC, qp=EDGE_QP, intra=0.0, coded=1.0, tx_split=0.0, step=40)
    return make_profile_picture(draw, 128, 128, seed, EDGE_STRIPS, choose)


def drawn_picture(width, height, luma, chroma, side):
    """A picture of samples luma(x, y) and chroma(plane, x, y), and of side
    words side(plane, x, y) at each 4x4 block's first sample."""
    picture = Picture(width, height)
    for plane in range(3):
        plane_width, plane_height = picture.plane_size(plane)
        for y in range(plane_height):
            for x in range(plane_width):
                picture.samples[plane][y][x] = (
                    luma(x, y) if plane == 0 else chroma(plane, x, y))
        for row in range(plane_height // 4):
            for col in range(plane_width // 4):
                picture.side[plane][row][col] = side(plane, 4 * col,
                                                     4 * row).word()
    return picture


def chroma_bs1_picture():
    """8x8 inter coding units with coefficients in every plane, 8x8 luma and
    4x4 chroma transforms and equal motion. Chroma edges on the 8-sample
    grid get bS 1 with lengths 1, which leaves them unfiltered, across an
    8x8 chessboard of 300 and 310."""
    def luma(x, y):
        return 500 + 20 * ((x // 8 + y // 8) % 2)

    def chroma(plane, x, y):
        return 300 + 10 * ((x // 8 + y // 8 + plane - 1) % 2)

    def side(plane, x, y):
        scale = 1 if plane == 0 else 2
        size = 8 if plane == 0 else 4
        return Side(coded=1, tx_left=int(x % size == 0),
                    tx_top=int(y % size == 0),
                    pred_left=int(x * scale % 8 == 0),
                    pred_top=int(y * scale % 8 == 0),
                    tx_width=size, tx_height=size, qp=40)

    return drawn_picture(64, 64, luma, chroma, side)


def chroma_qp_picture():
    """Intra 16x16 coding units with 16x16 luma and 8x8 chroma transforms,
    QpY 38 left of luma x 32 and 46 from there, and a chroma step of 100 at
    chroma x 16. The two sides' chroma QPs are 37 and 43, so the edge takes
    qP 40 where the mapped mean QpY would give 39."""
    def luma(x, y):
        return 480 if x < 32 else 520

    def chroma(plane, x, y):
        return 300 if x < 16 else 400

    def side(plane, x, y):
        scale = 1 if plane == 0 else 2
        size = 16 // scale
        return Side(intra=1, coded=1, tx_left=int(x % size == 0),
                    tx_top=int(y % size == 0),
                    pred_left=int(x % size == 0),
                    pred_top=int(y % size == 0),
                    tx_width=size, tx_height=size,
                    qp=38 if x * scale < 32 else 46)

    return drawn_picture(64, 64, luma, chroma, side)


def vvc():
    """A mixed picture, a smooth one under the other set, then the edge
    profiles under a third tag that waits for the first set to free, and
    two small pictures for the chroma rules of bS and qP."""
    case = single(VVC, 203, second=dict(qp=44, step=30))()
    stream(case, VVC, 128, 128, seed=350, tag=3, picture=2, start=False,
           with_program=False, offsets=EDGE_OFFSETS, image=edge_picture(350))
    for n, image in enumerate((chroma_bs1_picture(), chroma_qp_picture())):
        stream(case, VVC, 64, 64, seed=0, tag=n + 4, picture=n + 3,
               start=False, with_program=False, offsets=Offsets(),
               image=image)
    return case


# Low-level pictures after the main one, each under its own sharpness, so
# that every rule of the VP9 and AV1 limit (the level itself, halved,
# quartered, cut to 9 - sharpness, raised to 1) sets the limit of some
# edge with a nonzero bS. Levels are drawn 6 either side of the one given.
LIMIT_PICTURES = {
    VP9: ((Offsets(sharpness=0), 20), (Offsets(sharpness=2), 6)),
    AV1: ((Offsets(sharpness=5), 8),),
}
LIMIT_RULES = {
    VP9: ("level", "half", "one", "cut"),
    AV1: ("quarter", "one", "cut"),
}


def with_limits(std, seed, width, height, offsets, base=None):
    def build(attempt):
        case = Case()
        stream(case, std, width, height, seed=attempt, draw=style(std),
               offsets=offsets, base=base)
        for n, (extra, level) in enumerate(LIMIT_PICTURES[std]):
            stream(case, std, 128, 64, seed=attempt + 16 * (n + 1), tag=n + 2,
                   picture=n + 1, start=False, with_program=False,
                   offsets=extra,
                   draw=style(std, False, level=level, step=40))
        return case
    return search(build, seed, limits=LIMIT_RULES[std], **NEEDS[std])


# Three small pictures after the limit pictures. The first holds a set, so
# the narrow 32x40 picture waits for the last limit picture's set and is
# walked alone while the 64x64 picture behind it fills at the pipe's pace.
# Its rows 4 and 8 open with 16-wide edges after rows that end at column 7,
# which leaves the write-back idle between long horizontal segments while
# the fill writes the banks, and the array's bank data must then be zero.
NARROW = Style(VP9, fixed_block=16, fixed_tx=16, level=34, step=150)
IDLE_WRITE_PICTURES = ((32, 16, style(VP9)), (32, 40, NARROW),
                       (64, 64, style(VP9)))


def vp9():
    case = with_limits(VP9, 204, 184, 128, Offsets(sharpness=4))
    for n, (width, height, draw) in enumerate(IDLE_WRITE_PICTURES):
        stream(case, VP9, width, height, seed=360 + n, tag=n + 4,
               picture=n + 3, start=False, with_program=False, draw=draw)
    return case


def av1():
    return with_limits(AV1, 205, 192, 120, Offsets(sharpness=7),
                       base=MIXED_BASES[2])


# Bases with mixed bits up to bit 35, so that the upper bits of the address
# adder see ones as well as zeros
MIXED_BASES = (0xA5C3E0000, 0x35A1C0000, 0xF0F080000)


def pictures():
    """Three VVC pictures with their own tags, pitches, bases and offsets.
    The program maps Cr away from Cb."""
    program = program_words(VVC)
    for n, word in enumerate(program):
        cr = max(0, (word & 63) - 5 + n % 3)
        program[n] = word & ~(63 << 6) | cr << 6
    offsets = (Offsets(beta=-3, tc=2, cb=5, cr=-7),
               Offsets(beta=4, tc=-2, cb=-12, cr=11),
               Offsets(beta=-1, tc=-1, cb=15, cr=-16))

    def build(seed):
        case = Case()
        for n, (pad, tag) in enumerate(((8, 9), (20, 6), (4, 15))):
            stream(case, VVC, 128, 128, seed=seed + 16 * n, tag=tag,
                   picture=n, start=n == 0, with_program=n == 0, pad=pad,
                   offsets=offsets[n], base=MIXED_BASES[n], program=program)
        return case
    case = search(build, 310, **NEEDS[VVC])
    tag_reuse(case, program)
    set_write(case, program)
    return case


def tag_reuse(case, program):
    """Pictures A and B under tags 4 and 9, then C under tag 4 again right
    after B, with C's set and commit sent once A is out."""
    vvc = dict(with_program=False, start=False, program=program)
    first = len(case.pictures)
    stream(case, VVC, 48, 64, seed=380, tag=4, picture=3, **vvc)
    stream(case, VVC, 16, 56, seed=381, tag=9, picture=4, order=1, **vvc)
    settings = stream(case, VVC, 128, 16, seed=382, tag=4, picture=5,
                      order=1, commands=False, **vvc)
    case.wait_picture(len(case.cmd), first)
    case.cmd += config_packets(1, 4, settings, with_program=False)


def set_write(case, program):
    """New bases written to the set of a picture once the 11th block of its
    second unit has been sent, then the rest of the set, a commit and a
    picture that uses them."""
    vvc = dict(with_program=False, start=False, program=program)
    stream(case, VVC, 192, 64, seed=383, tag=5, picture=6, **vvc)
    case.wait_blocks(len(case.cmd), case.pictures[-1][1] + 1, 11)
    moved = config(VVC, 192, 64, picture=7).registers()
    case.cmd += packet(1, 0x02, 5, [moved[a] for a in (2, 3, 4)])
    case.cmd += packet(1, 0x00, 5, [moved[a] for a in (0, 1)])
    case.cmd += packet(1, 0x05, 5, [moved[a] for a in (5, 6)])
    case.cmd += packet(1, 0x0F, 5, [0])
    stream(case, VVC, 192, 64, seed=384, tag=5, picture=7, commands=False,
           **vvc)


def busy_program():
    """An H.264 program that fills all sixteen rule slots, tests every
    condition and gives Cr its own mapping, so that each rule and mapping
    field is read by some edge."""
    rules = [
        rule(LUMA | GRID16 | INTRA | UNIT_EDGE, 4),
        rule(CHROMA | GRID16 | INTRA | UNIT_EDGE, 4),
        rule(LUMA | GRID16 | INTRA, 4),
        rule(CHROMA | GRID8 | INTRA, 4),
        rule(LUMA | INTRA | LEVEL, 3),
        rule(INTRA, 2),
        rule(LUMA | TRANSFORM | CODED | UNIT_EDGE, 3),
        rule(TRANSFORM | CODED | GRID16, 2),
        rule(CHROMA | CODED | PREDICTION, 1),
        rule(TRANSFORM | CODED, 2),
        rule(PREDICTION | MOTION | UNIT_EDGE, 1),
        rule(MOTION | GRID16, 2),
        rule(LUMA | MOTION | LEVEL, 1),
        rule(CHROMA | MOTION, 3),
        rule(PREDICTION | GRID8 | LEVEL, 0),
        rule(PREDICTION, 1, last=True)]
    words = program_words(H264)
    for n, word in enumerate(words):
        cb = word & 63
        cr = max(0, cb - 4)
        words[n] = cb | cr << 6 | (rules[n] << 12 if n < len(rules) else 0)
    return words


def switch():
    """An H.264 stream under a program of sixteen rules, then a VP9 stream
    whose three-rule program replaces it. Each set is first committed with a
    128x128 unit order, which the slice must refuse until STD is rewritten."""
    def build(seed):
        case = Case()
        stream(case, H264, 128, 128, seed=seed, tag=1, program=busy_program(),
               offsets=Offsets(beta=-2, tc=3, cb=-5, cr=6), refused_order=1)
        stream(case, VP9, 128, 128, seed=seed + 16, tag=2, picture=1,
               offsets=Offsets(sharpness=6), refused_order=2)
        return case
    return search(build, 320, kinds=SHORT + ("long",), unit=("strong",))


def av1_zcol():
    """Order 2 with strong and long filters on unit edges, then two pictures
    with every 4x4 edge filtered, in orders 2 and 1, whose unit intervals
    the bench measures. The third tag waits for the first set to free."""
    case = single(AV1, 302, 256, 256, order=2)()
    for n, order in enumerate((2, 1)):
        filtered = case.segments["bs"]
        total = case.segments["all"]
        stream(case, AV1, 256, 128, seed=306 + n, tag=n + 2, picture=n + 1,
               order=order, start=False, with_program=False, draw=EVERY_EDGE,
               measure=True)
        assert case.segments["bs"] - filtered == EVERY_EDGE_SEGMENTS
        assert case.segments["all"] - total == EVERY_EDGE_SEGMENTS
    return case


# Pipe restarts in mid-picture: (standard, order, cut picture size, unit
# of the cut, new picture size). The pipe stops after 41 blocks and the
# cut unit's header, neighbour words and three own side words, and the
# next block and side word open a new stream, which keeps the program.
# Each restart after the first goes into a part of its own after a reset,
# so that every pair starts with both sets free.
RESTARTS = ((HEVC, 0, (192, 64), 1, (128, 64)),
            (HEVC, 0, (192, 128), 1, (128, 128)),
            (VVC, 1, (256, 128), 3, (256, 128)),
            (VVC, 2, (256, 128), 1, (256, 128)),
            (AV1, 2, (256, 128), 2, (256, 128)))


def first_line_word(image, settings):
    """Luma block (14, 0) of the picture's first unit as it leaves on the
    line channel: filtered over the top unit row alone."""
    top = Picture(image.width, 64)
    for plane in range(3):
        rows = len(top.samples[plane])
        top.samples[plane] = [row[:] for row in image.samples[plane][:rows]]
        top.side[plane] = [row[:] for row in image.side[plane][:rows // 4]]
    return pack_block(block_of(deblock(top, settings).samples[0], 14, 0))


def restarts(case, first, count=1):
    program = None
    for n in range(first, first + count):
        std, order, size, unit, new_size = RESTARTS[n]
        width, height = size
        unit_x, unit_y = unit_order(width // 64, height // 64, order)[unit]
        neighbours = 32 * (unit_x > 0) + 32 * (unit_y > 0)
        stream(case, std, width, height, seed=390 + n, tag=2 * n + 2,
               picture=2 * n + 1, order=order, with_program=std != program,
               same_program=std == program, cut=(unit, 41, 1 + neighbours + 3))
        image = make_picture(style(std), *new_size, 400 + n)
        settings = stream(case, std, *new_size, seed=400 + n, tag=2 * n + 3,
                          picture=2 * n + 2, order=order, with_program=False,
                          same_program=True, image=image)
        if new_size[1] > 64:
            case.cuts[-1] += (first_line_word(image, settings),)
        program = std
    return case




def cut_side_words(width, height, order, unit):
    """Side words up to a cut after the cut unit's third own word."""
    unit_x, unit_y = unit_order(width // 64, height // 64, order)[unit]
    return 1 + 32 * (unit_x > 0) + 32 * (unit_y > 0) + 3


def follow_cut(case, std, size, seed, tag, picture, order=0, **changes):
    """The new stream's first picture after a cut. With a unit row below,
    its first line word ends the cut picture's line words."""
    image = make_picture(style(std), *size, seed)
    settings = stream(case, std, *size, seed=seed, tag=tag, picture=picture,
                      order=order, image=image, **changes)
    if size[1] > 64:
        case.cuts[-1] += (first_line_word(image, settings),)
    return settings


def check_commits(case, intended):
    """The slice's commits, in order, against the intended settings of
    every commit, those of a picture that never comes among them."""
    assert [config for _, config in top.slice_commits(case.cmd)] == intended


# Cuts with a commit made ahead for the stream's next picture, which the pipe
# never sends: (standard, order, size of A and B, unit of the cut, size of C).
# Each goes into a part of its own after a reset.
CUT_AHEAD = ((H264, 0, (192, 64), 1, (64, 16)),
             (HEVC, 0, (192, 64), 1, (64, 16)),
             (VVC, 0, (192, 64), 1, (64, 16)),
             (AV1, 0, (192, 64), 1, (64, 16)),
             (VVC, 1, (256, 128), 3, (128, 128)),
             (HEVC, 2, (256, 128), 1, (128, 128)))

# Whole pictures with a commit made ahead, then a new stream whose second
# picture takes the tag of that commit: (standard, order, size of A and B,
# size of C, size of D)
ENDED_AHEAD = ((HEVC, 0, (192, 64), (64, 16), (128, 64)),
               (VVC, 2, (256, 128), (64, 64), (128, 128)))


def cut_ahead(n):
    """Set A (tag 0) and B (tag 1) committed up front. The pipe cuts A and
    opens a new stream with C (tag 2), whose set and commit the host sends
    after B's. B never comes."""
    std, order, size, unit, new_size = CUT_AHEAD[n]
    case = Case()
    seed = 500 + 4 * n
    first = stream(case, std, *size, seed=seed, tag=0, order=order,
                   cut=(unit, 41, cut_side_words(*size, order, unit)))
    ahead = config(std, *size, order, picture=1)
    case.cmd += config_packets(1, 1, ahead, with_program=False)
    new = follow_cut(case, std, new_size, seed + 1, 2, 2, order,
                     with_program=False, same_program=True)
    check_commits(case, [first, ahead, new])
    return case


def ended_ahead(n):
    """As cut_ahead, but A comes whole, and the new stream's second
    picture D takes tag 1 again with its own size and bases."""
    std, order, size, new_size, last_size = ENDED_AHEAD[n]
    case = Case()
    seed = 540 + 4 * n
    first = stream(case, std, *size, seed=seed, tag=0, order=order)
    ahead = config(std, *size, order, picture=1)
    case.cmd += config_packets(1, 1, ahead, with_program=False)
    new = stream(case, std, *new_size, seed=seed + 1, tag=2, picture=2,
                 order=order, with_program=False, same_program=True)
    last = stream(case, std, *last_size, seed=seed + 2, tag=1, picture=3,
                  order=order, start=False, with_program=False)
    check_commits(case, [first, ahead, new, last])
    return case


def restart_commits():
    parts = [cut_ahead(n) for n in range(len(CUT_AHEAD))]
    parts += [ended_ahead(n) for n in range(len(ENDED_AHEAD))]
    return parts


# Cuts followed by a stream of another standard with its own program:
# (cut standard, order, cut picture size, unit of the cut, new standard,
# its order and size)
CUT_PROGRAM = ((VP9, 0, (192, 64), 1, VVC, 0, (128, 64)),
               (H264, 0, (192, 64), 1, HEVC, 0, (128, 64)),
               (HEVC, 0, (192, 64), 1, AV1, 0, (128, 64)),
               (VVC, 0, (192, 64), 1, VP9, 0, (128, 64)),
               (AV1, 0, (192, 64), 1, H264, 0, (128, 64)),
               (HEVC, 1, (256, 128), 3, VVC, 1, (128, 128)),
               (AV1, 2, (256, 128), 1, H264, 0, (128, 128)))


def cut_program(n):
    """The pipe cuts a picture (tag 10) in its unit and opens a stream of
    another standard (tag 11), whose program, set and commit the host
    sends after the cut."""
    std, order, size, unit, new_std, new_order, new_size = CUT_PROGRAM[n]
    case = Case()
    seed = 560 + 4 * n
    stream(case, std, *size, seed=seed, tag=10, order=order,
           cut=(unit, 41, cut_side_words(*size, order, unit)))
    follow_cut(case, new_std, new_size, seed + 1, 11, 1, new_order)
    return case


def restart_program():
    return [cut_program(n) for n in range(len(CUT_PROGRAM))]


def reset():
    """A cut stream and a reset, then the restarts in mid-picture, the cuts
    with commits made ahead and the cuts followed by a new program, each
    after a reset of its own."""
    before = Case()
    stream(before, AV1, 128, 64, seed=340, expect=False)
    parts = [restarts(Case(), n) for n in range(1, len(RESTARTS))]
    parts += restart_commits() + restart_program()
    return restarts(single(H264, 341, 128, 128)(), 0), before, parts


SLICE_CASES = {
    "workload": workload,
    "h264": single(H264, 201, 184, 120),
    "hevc": single(HEVC, 202, offsets=Offsets(beta=-4, tc=-3, cb=9, cr=-9),
                   base=MIXED_BASES[1]),
    "vvc": vvc,
    "vp9": vp9,
    "av1": av1,
    "vvc_zrow": single(VVC, 301, 256, 256, order=1),
    "av1_zcol": av1_zcol,
    "partial": single(HEVC, 303, 1080, 120, edge_min=8, whole_unit=0.15),
    "pictures": pictures,
    "switch": switch,
    "stalls": single(VVC, 330),
}


# top cases

PIPE_STANDARDS = (H264, HEVC, VVC, VP9, AV1, H264, VVC, AV1)


def pipe_standard(pipe, turn):
    """Standard of a pipe's stream in the mixed top cases, so that every
    slice meets all five. The workload gives every slice AV1 and the
    broadcast HEVC (slices 0 to 3) or VP9 (4 to 7). Turn 2, the largest
    picture, is VVC everywhere, and turns 0, 1 and 3 rotate the other three."""
    if turn == 2:
        return VVC
    rest = (H264, VP9, AV1) if pipe < 4 else (H264, HEVC, AV1)
    return rest[(pipe + (2 if turn == 3 else turn)) % 3]


class TopCase:
    def __init__(self):
        self.cmd = []
        self.pipes = [Case() for _ in range(top.SLICES)]
        self.intended = [[] for _ in range(top.SLICES)]
        self.rounds = [[] for _ in range(top.SLICES)]

    def pipe_stream(self, pipe, std, seed, tag=1, commands=True, expect=True,
                    size=None, picture=0, start=True, offsets=None, image=None,
                    **changes):
        width, height = size or ((128, 64) if pipe % 2 == 0 else (64, 128))
        # H.264 takes the sixteen-rule program, so that its words cross the spine
        program = busy_program() if std == H264 else None
        settings = stream(self.pipes[pipe], std, width, height, seed, tag=tag,
                          pipe=pipe, picture=picture, start=start,
                          expect=expect, commands=False, program=program,
                          draw=style(std, **changes), offsets=offsets,
                          image=image)
        if commands:
            self.cmd += config_packets(1 << pipe, tag, settings, start)
        self.intended[pipe].append((tag, settings))
        return settings

    def check(self):
        """The configurations that each slice commits, after the top's
        routing, must be the ones the pictures were filtered with."""
        delivered = top.route(self.cmd)
        for pipe in range(top.SLICES):
            committed = top.slice_commits(delivered[pipe])
            assert committed == self.intended[pipe], "pipe %d" % pipe

    def kinds(self):
        total = Case()
        for pipe in self.pipes:
            total.kinds.update(pipe.kinds)
            total.unit_kinds.update(pipe.unit_kinds)
        return total

    def write(self, folder, check=True):
        if check:
            self.check()
        folder.mkdir(parents=True, exist_ok=True)
        expect = []
        counts = [len(self.cmd)] + [0] * 6 + [top.SLICES]
        for pipe, case in enumerate(self.pipes):
            case.write(folder / ("pipe%d" % pipe), with_cmd=False)
            if self.rounds[pipe]:
                write_hex(folder / ("pipe%d" % pipe) / "rounds.hex",
                          self.rounds[pipe], 16)
            pipe_counts = case.counts()
            for k in range(1, 7):
                counts[k] += pipe_counts[k]
            expect += case.expect
        write_hex(folder / "counts.hex", counts, 8, [self.kinds().kinds_comment()])
        write_hex(folder / "cmd.hex", self.cmd, 16)
        write_expect(folder / "expect.hex", expect)


# Rounds of the top workload: the step between pipes' starts, and the
# standards of pipes 0 to 7
TOP_WORKLOAD_ROUNDS = (
    (0, PIPE_STANDARDS),
    (301, PIPE_STANDARDS[3:] + PIPE_STANDARDS[:3]),
)
TOP_WORKLOAD_SIZE = (192, 128)


def top_workload(seed=400):
    """Rounds of one stream a pipe with every 4x4 edge filtered, each
    round starting when the last has left and its sets are committed, pipe
    p then starting its round step * p cycles after pipe 0. Each picture
    has six units, so that the slice's interval is measured three times
    after its first two, each into a unit of the second row with its top
    band."""
    case = TopCase()
    for turn, (step, standards) in enumerate(TOP_WORKLOAD_ROUNDS):
        starts = []
        for pipe, std in enumerate(standards):
            pipe_case = case.pipes[pipe]
            starts.append((len(pipe_case.units), len(pipe_case.expect)))
            settings = every_edge_stream(
                pipe_case, std, seed + 16 * turn + pipe, *TOP_WORKLOAD_SIZE,
                tag=turn + 1, pipe=pipe, picture=turn, commands=False)
            case.cmd += config_packets(1 << pipe, turn + 1, settings)
            case.intended[pipe].append((turn + 1, settings))
        for pipe, (first, blocks) in enumerate(starts):
            case.rounds[pipe].append(len(case.cmd) << 48 | step * pipe << 32
                                     | first << 20 | blocks)
    return case


def top_alone(pipe=0):
    """The slice workload's wide-QP H.264 picture on one pipe, every other
    pipe idle, so that its unit intervals are those of a slice whose tap has
    the write channel to itself."""
    case = TopCase()
    settings = every_edge_stream(case.pipes[pipe], H264, 106, *WORKLOAD_SIZE,
                                 pipe=pipe, commands=False, draw=WIDE_QP_H264)
    case.cmd += config_packets(1 << pipe, 1, settings)
    case.intended[pipe].append((1, settings))
    return case


def shape(pipe, turn):
    """Two units side by side or stacked, so that every slice meets a left
    and a top neighbour over the cases."""
    return (128, 64) if (pipe + turn) % 2 == 0 else (64, 128)


def top_mixed(seed=480):
    """Two streams a pipe. The first has a 128x128 picture and two 64x64
    ones, all configured at once, so that the third picture's set waits in
    the slice until the first picture has left. The slice then holds
    cfg_ready low, its tap FIFO fills and the command channel stalls for
    every slice. The second stream loads another program. Pipe 0's 128x128
    picture is the edge picture of the slice's vvc case, so that slice 0
    meets the VVC decision thresholds exactly at the top as well."""
    case = TopCase()
    first = (((128, 128), 1), ((64, 64), 3), ((64, 64), 4))
    # Small blocks in the 64x64 pictures, so that a set written wrongly
    # while the slice stalls shows in their edges
    small = dict(whole_unit=0.0, edge_min=8, split=0.8)
    for n, (size, tag) in enumerate(first):
        for pipe in range(top.SLICES):
            profiles = {}
            if n == 0 and pipe == 0:
                profiles = dict(offsets=EDGE_OFFSETS, image=edge_picture(seed))
            case.pipe_stream(pipe, pipe_standard(pipe, 2), seed + 16 * n + pipe,
                             tag=tag, size=size, picture=n, start=n == 0,
                             **(small if n else profiles))
    for pipe in range(top.SLICES):
        case.pipe_stream(pipe, pipe_standard(pipe, 3), seed + 64 + pipe,
                         tag=2, size=shape(pipe, 0), picture=3)
    return case


def top_broadcast():
    """Three pictures a pipe, each with one commit to all slices. The second
    picture takes the other set and the third reuses the first picture's
    set once it has left, so that with commits held back every slice is
    offered a unit under a set written but not committed, both fresh and
    reused."""
    case = TopCase()
    groups = ((0x0F, HEVC), (0xF0, VP9))
    pictures = (((128, 64), 1), ((64, 64), 2), ((64, 64), 3))
    for n, (size, tag) in enumerate(pictures):
        for mask, std in groups:
            common = config(std, *size)
            if n == 0:
                case.cmd += packet(mask, 0x40, tag, common.program)
            registers = common.registers()
            case.cmd += packet(mask, 0x00, tag, [registers[0], registers[1]])
        for pipe in range(top.SLICES):
            std = groups[pipe // 4][1]
            settings = case.pipe_stream(pipe, std, 420 + 16 * n + pipe,
                                        tag=tag, commands=False, size=size,
                                        picture=n, start=n == 0)
            registers = settings.registers()
            case.cmd += packet(1 << pipe, 0x02, tag,
                               [registers[a] for a in range(2, 7)])
        case.cmd += packet(0xFF, 0x0F, tag, [0])
    return case


def top_malformed():
    case = TopCase()
    bogus = [0x7FFFFFFE0, 0x7FFFFFFC0, 0x7FFFFFFA0]
    for pipe in range(top.SLICES):
        settings = case.pipe_stream(pipe, pipe_standard(pipe, 0), 440 + pipe,
                                    commands=False, size=shape(pipe, 0))
        registers = settings.registers()
        mask = 1 << pipe
        case.cmd += packet(mask, 0x40, 1, settings.program)

        # a set packet cut short by the next header keeps its first words
        case.cmd += packet(mask, 0x00, 1, [registers[a] for a in range(3)],
                           length=7)
        case.cmd += packet(mask, 0x03, 1, [registers[a] for a in range(3, 7)])

        # rejected headers and stray payload before the commit
        if pipe % 4 == 0:
            case.cmd += packet(0, 0x02, 1, bogus)
        elif pipe % 4 == 1:
            bad = packet(mask, 0x02, 1, bogus)
            case.cmd += [bad[0] | 1 << 17] + bad[1:]
        elif pipe % 4 == 2:
            case.cmd += packet(mask, 0x02, 1, bogus, length=0)
        else:
            case.cmd += bogus
        case.cmd += packet(mask, 0x0F, 1, [0])
    return case


def top_reset():
    before = TopCase()
    for pipe, std in enumerate(PIPE_STANDARDS):
        before.pipe_stream(pipe, std, 460 + pipe, expect=False)
    case = TopCase()
    for pipe in range(top.SLICES):
        case.pipe_stream(pipe, pipe_standard(pipe, 1), 470 + pipe,
                         size=shape(pipe, 1))
    return case, before


TOP_CASES = {
    "top_workload": top_workload,
    "top_alone": top_alone,
    "top_broadcast": top_broadcast,
    "top_malformed": top_malformed,
    "top_stalls": top_mixed,
}


def kinds_row(name, case):
    kinds = case.kinds
    unit = case.unit_kinds
    return "%-14s %7d %7d %7d %6d   %6d %6d %6d" % (
        name, kinds["none"], kinds["normal"], kinds["strong"], kinds["long"],
        unit["normal"], unit["strong"], unit["long"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases", type=Path)
    args = parser.parse_args()
    out = args.out

    rows = []
    for name, build in SLICE_CASES.items():
        case = build()
        if (out / name).exists():
            shutil.rmtree(out / name)
        case.write(out / name)
        rows.append(kinds_row(name, case))

    case, before, parts = reset()
    if (out / "reset").exists():
        shutil.rmtree(out / "reset")
    case.write(out / "reset")
    before.write(out / "reset" / "before")
    for n, part in enumerate(parts):
        part.write(out / "reset" / ("part%d" % (n + 1)))
    rows.append(kinds_row("reset", case))

    for name, build in TOP_CASES.items():
        case = build()
        if (out / name).exists():
            shutil.rmtree(out / name)
        case.write(out / name)
        rows.append(kinds_row(name, case.kinds()))

    case, before = top_reset()
    if (out / "top_reset").exists():
        shutil.rmtree(out / "top_reset")
    case.write(out / "top_reset")
    before.write(out / "top_reset" / "before")
    rows.append(kinds_row("top_reset", case.kinds()))

    filter_vectors, coverage = vectors.write(out / "filter")

    print("%-14s %7s %7s %7s %6s   %6s %6s %6s" % (
        "case", "none", "normal", "strong", "long", "u.norm", "u.str", "u.long"))
    print("\n".join(rows))
    print("filter vectors: %d" % len(filter_vectors))


if __name__ == "__main__":
    main()
