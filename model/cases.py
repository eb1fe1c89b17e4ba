"""Every test case of the slice and top benches.

Run from the repository root: python3 -m model.cases --out tests/cases
"""

import argparse
import shutil
from pathlib import Path

from model import top, vectors
from model.content import Style, make_picture
from model.decision import program_words
from model.filters import AV1, H264, HEVC, VP9, VVC
from model.picture import Config, Offsets
from model.stream import Case, config_packets, packet, write_expect, write_hex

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
           pad=8):
    base = 0x100000000 + pipe * 0x4000000 + picture * 0x400000
    return Config(std, order, width, height,
                  (base, base + 0x100000, base + 0x180000),
                  (width // 4 + pad, width // 8 + pad // 2),
                  offsets or OFFSETS[std], program_words(std))


def stream(case, std, width, height, seed, tag=1, order=0, pipe=0, picture=0,
           start=True, mask=1, with_program=True, draw=None, expect=True,
           offsets=None, pad=8, commands=True):
    """One picture: its configuration packets and its units."""
    settings = config(std, width, height, order, pipe, picture, offsets, pad)
    if commands:
        case.cmd += config_packets(mask, tag, settings, with_program)
    image = make_picture(draw or style(std), width, height, seed)
    case.add_picture(image, settings, tag, start, expect)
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


def satisfied(case, kinds=(), unit=(), chroma_unit=()):
    return (all(case.kinds[k] for k in kinds)
            and all(case.unit_kinds[k] for k in unit)
            and all(case.chroma_unit_kinds[k] for k in chroma_unit))


def search(build, seed, **needs):
    """The first seed from seed up whose case has every filter kind asked
    for, so that a change of the drawing code cannot silently lose one."""
    for attempt in range(seed, seed + 64):
        case = build(attempt)
        if satisfied(case, **needs):
            return case
    raise RuntimeError("no seed from %d gives %s" % (seed, needs))


def workload():
    case = Case()
    draw = Style(AV1, fixed_block=8, fixed_tx=4, intra=0.2, coded=1.0,
                 zero_level=0.0, level=30, step=150)
    stream(case, AV1, 256, 128, seed=101, draw=draw)
    every_edge = (2 * 64 * 32 - 64 - 32) + 2 * (2 * 32 * 16 - 32 - 16)
    assert case.segments["bs"] == case.segments["all"] == every_edge
    return case


def single(std, seed, width=192, height=128, order=0, **changes):
    def build(attempt):
        case = Case()
        stream(case, std, width, height, seed=attempt, order=order,
               draw=style(std, **changes))
        return case
    return lambda: search(build, seed, **NEEDS[std])


def pictures():
    def build(seed):
        case = Case()
        for n, pad in enumerate((8, 20, 4)):
            stream(case, VVC, 128, 128, seed=seed + 16 * n, tag=n + 1,
                   picture=n, start=n == 0, with_program=n == 0, pad=pad)
        return case
    return search(build, 310, **NEEDS[VVC])


def switch():
    def build(seed):
        case = Case()
        stream(case, H264, 128, 128, seed=seed, tag=1)
        stream(case, VP9, 128, 128, seed=seed + 16, tag=2, picture=1)
        return case
    return search(build, 320, kinds=SHORT + ("long",), unit=("strong",))


def reset():
    before = Case()
    stream(before, AV1, 128, 64, seed=340, expect=False)
    return single(H264, 341, 128, 128)(), before


SLICE_CASES = {
    "workload": workload,
    "h264": single(H264, 201),
    "hevc": single(HEVC, 202),
    "vvc": single(VVC, 203),
    "vp9": single(VP9, 204),
    "av1": single(AV1, 205),
    "vvc_zrow": single(VVC, 301, 256, 256, order=1),
    "av1_zcol": single(AV1, 302, 256, 256, order=2),
    "partial": single(HEVC, 303, 1080, 120, edge_min=8, whole_unit=0.15),
    "pictures": pictures,
    "switch": switch,
    "stalls": single(VVC, 330),
}


# top cases

PIPE_STANDARDS = (H264, HEVC, VVC, VP9, AV1, H264, VVC, AV1)


class TopCase:
    def __init__(self):
        self.cmd = []
        self.pipes = [Case() for _ in range(top.SLICES)]
        self.intended = [[] for _ in range(top.SLICES)]

    def pipe_stream(self, pipe, std, seed, tag=1, commands=True, expect=True,
                    size=None):
        width, height = size or ((128, 64) if pipe % 2 == 0 else (64, 128))
        settings = stream(self.pipes[pipe], std, width, height, seed, tag=tag,
                          pipe=pipe, expect=expect, commands=False)
        if commands:
            self.cmd += config_packets(1 << pipe, tag, settings)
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
            pipe_counts = case.counts()
            for k in range(1, 7):
                counts[k] += pipe_counts[k]
            expect += case.expect
        write_hex(folder / "counts.hex", counts, 8, [self.kinds().kinds_comment()])
        write_hex(folder / "cmd.hex", self.cmd, 16)
        write_expect(folder / "expect.hex", expect)


def top_workload(seed=400):
    """Every pipe at once with the slice workload's stream (every 4x4 edge
    filtered, 256x128, eight units), so that each slice's interval between
    units can be measured after its first two."""
    case = TopCase()
    draw = Style(AV1, fixed_block=8, fixed_tx=4, intra=0.2, coded=1.0,
                 zero_level=0.0, level=30, step=150)
    for pipe in range(top.SLICES):
        settings = stream(case.pipes[pipe], AV1, 256, 128, seed + pipe,
                          pipe=pipe, commands=False, draw=draw)
        case.cmd += config_packets(1 << pipe, 1, settings)
        case.intended[pipe].append((1, settings))
    return case


def top_mixed(seed=480):
    case = TopCase()
    for pipe, std in enumerate(PIPE_STANDARDS):
        case.pipe_stream(pipe, std, seed + pipe)
    return case


def top_broadcast():
    case = TopCase()
    groups = ((0x0F, HEVC), (0xF0, AV1))
    for mask, std in groups:
        common = config(std, 128, 64)
        case.cmd += packet(mask, 0x40, 1, common.program)
        registers = common.registers()
        case.cmd += packet(mask, 0x00, 1, [registers[0], registers[1]])
    for pipe in range(top.SLICES):
        std = groups[pipe // 4][1]
        settings = case.pipe_stream(pipe, std, 420 + pipe, commands=False,
                                    size=(128, 64))
        registers = settings.registers()
        case.cmd += packet(1 << pipe, 0x02, 1, [registers[a] for a in range(2, 7)])
    case.cmd += packet(0xFF, 0x0F, 1, [0])
    return case


def top_malformed():
    case = TopCase()
    bogus = [0x7FFFFFFE0, 0x7FFFFFFC0, 0x7FFFFFFA0]
    for pipe, std in enumerate(PIPE_STANDARDS):
        settings = case.pipe_stream(pipe, std, 440 + pipe, commands=False)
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
    for pipe, std in enumerate(reversed(PIPE_STANDARDS)):
        case.pipe_stream(pipe, std, 470 + pipe)
    return case, before


TOP_CASES = {
    "top_workload": top_workload,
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

    case, before = reset()
    if (out / "reset").exists():
        shutil.rmtree(out / "reset")
    case.write(out / "reset")
    before.write(out / "reset" / "before")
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
