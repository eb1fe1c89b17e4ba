"""Test pictures: block partitions, side words and samples that make the
filters fire."""

import math
import random
from dataclasses import dataclass, field

from model.decision import Side
from model.filters import AV1, H264, HEVC, VP9, VVC, clip3
from model.picture import Picture


@dataclass
class Style:
    """How a test picture is drawn."""
    std: int
    qp: int = 36
    qp_range: tuple = ()        # (low, high): QpY drawn from it, not qp +-3
    level: int = 36
    split: float = 0.5          # chance to split a block larger than 16
    tx_split: float = 0.3
    rect: bool = False
    edge_min: int = 8           # smallest block touching a unit edge
    whole_unit: float = 0.15    # chance that a 64x64 region is one block
    fixed_block: int = 0        # every block this size (0: random)
    fixed_tx: int = 0
    intra: float = 0.3
    coded: float = 0.5
    zero_level: float = 0.05
    step: int = 100             # step scale across edges, 10-bit units


@dataclass
class Tile:
    x: int
    y: int
    w: int
    h: int
    coded: list = field(default_factory=lambda: [0, 0, 0])


@dataclass
class CodingBlock:
    x: int
    y: int
    w: int
    h: int
    intra: int = 0
    qp: int = 0
    level_v: int = 0
    level_h: int = 0
    level_c: int = 0
    parts: list = field(default_factory=list)   # (x, y, w, h, ref, mv_x, mv_y)
    tiles: list = field(default_factory=list)
    chroma_tiles: list = field(default_factory=list)


MAX_TX = {H264: 8, HEVC: 32, VVC: 64, VP9: 32, AV1: 64}


class Generator:
    def __init__(self, style, width, height, seed):
        self.style = style
        self.width = width
        self.height = height
        self.rng = random.Random(seed)
        self.blocks = []

    # partitions

    def touches_unit_edge(self, x, y, w, h):
        return (x % 64 == 0 or y % 64 == 0 or (x + w) % 64 == 0
                or (y + h) % 64 == 0)

    def partition(self, x, y, w, h):
        style = self.style
        rng = self.rng
        if x >= self.width or y >= self.height:
            return
        size = min(w, h)
        if x + w > self.width or y + h > self.height:
            split = True
        elif style.fixed_block:
            split = size > style.fixed_block
        elif size <= 8:
            split = False
        elif self.touches_unit_edge(x, y, w, h) and size <= style.edge_min:
            split = False
        elif w == 64 and h == 64 and rng.random() < style.whole_unit:
            split = False
        else:
            split = rng.random() < style.split * (1.3 if size >= 32 else 0.8)
        if not split:
            self.blocks.append(self.make_block(x, y, w, h))
            return

        if w > h:
            kind = "vertical"
        elif h > w:
            kind = "horizontal"
        elif style.rect and size > 8:
            kind = rng.choice(["quad", "horizontal", "vertical"])
        else:
            kind = "quad"
        if kind == "quad":
            for dy in (0, h // 2):
                for dx in (0, w // 2):
                    self.partition(x + dx, y + dy, w // 2, h // 2)
        elif kind == "vertical":
            self.partition(x, y, w // 2, h)
            self.partition(x + w // 2, y, w // 2, h)
        else:
            self.partition(x, y, w, h // 2)
            self.partition(x, y + h // 2, w, h // 2)

    def make_block(self, x, y, w, h):
        style = self.style
        rng = self.rng
        block = CodingBlock(x, y, w, h)
        block.intra = int(rng.random() < style.intra)
        if style.qp_range:
            block.qp = rng.randint(*style.qp_range)
        else:
            block.qp = clip3(0, 51, style.qp + rng.randint(-3, 3))
        if style.std in (VP9, AV1):
            levels = [clip3(1, 63, style.level + rng.randint(-6, 6))
                      for _ in range(3)]
            for i in range(3):
                if rng.random() < style.zero_level:
                    levels[i] = 0
            block.level_v, block.level_h, block.level_c = levels
            if style.std == VP9:
                block.level_h = block.level_v
        self.make_parts(block)
        self.make_tiles(block)
        return block

    def motion(self):
        rng = self.rng
        return (rng.choice([0, 0, 0, 1]),
                rng.choice([0, 0, 2, 3, 4, 8, -4]),
                rng.choice([0, 0, 1, 4, -6]))

    def make_parts(self, block):
        x, y, w, h = block.x, block.y, block.w, block.h
        if block.intra:
            block.parts = [(x, y, w, h, 0, 0, 0)]
            return
        shapes = [[(0, 0, w, h)]]
        if self.style.std == H264:
            shapes += [[(0, 0, w, h // 2), (0, h // 2, w, h // 2)],
                       [(0, 0, w // 2, h), (w // 2, 0, w // 2, h)],
                       [(dx, dy, w // 2, h // 2) for dy in (0, h // 2)
                        for dx in (0, w // 2)]]
        shape = self.rng.choice(shapes)
        block.parts = [(x + dx, y + dy, pw, ph) + self.motion()
                       for dx, dy, pw, ph in shape]

    def make_tiles(self, block):
        style = self.style
        rng = self.rng
        std = style.std
        x, y, w, h = block.x, block.y, block.w, block.h
        if style.fixed_tx:
            tw = th = style.fixed_tx
        elif std == H264:
            tw = th = rng.choice([4, 8])
        elif std == VP9:
            tw = th = min(32, w, rng.choice([w, w, w // 2, w // 4, 4]))
            tw = th = max(4, tw)
        else:
            tw = min(w, MAX_TX[std])
            th = min(h, MAX_TX[std])
            if rng.random() < style.tx_split and not (
                    self.touches_unit_edge(x, y, w, h) and style.edge_min > 8):
                tw = max(4, tw // 2)
                th = max(4, th // 2)
                if rng.random() < style.tx_split:
                    tw = max(4, tw // 2)
                    th = max(4, th // 2)
        if std == HEVC:
            tw = th = min(tw, th)
        skip = rng.random() < 1 - style.coded
        for ty in range(y, y + h, th):
            for tx in range(x, x + w, tw):
                tile = Tile(tx, ty, tw, th)
                if std in (VP9, AV1):
                    tile.coded = [int(not skip)] * 3
                else:
                    tile.coded = [int(rng.random() < style.coded)
                                  for _ in range(3)]
                block.tiles.append(tile)

        # chroma transform tiles, in chroma samples
        cx, cy, cw, ch = x // 2, y // 2, w // 2, h // 2
        if std == H264:
            chroma_size = (4, 4)
        elif std == VP9:
            chroma_size = (max(4, min(tw, cw)), max(4, min(th, ch)))
        elif std == AV1:
            chroma_size = (max(4, min(32, cw)), max(4, min(32, ch)))
        else:
            chroma_size = None
        if chroma_size:
            uw, uh = chroma_size
            for ty in range(cy, cy + ch, uh):
                for tx in range(cx, cx + cw, uw):
                    tile = Tile(tx, ty, uw, uh)
                    if std in (VP9, AV1):
                        tile.coded = [0] + [int(not skip)] * 2
                    else:
                        tile.coded = [0] + [int(rng.random() < style.coded)
                                            for _ in range(2)]
                    block.chroma_tiles.append(tile)
            return

        # HEVC and VVC halve the luma transforms, four 4x4 luma transforms
        # sharing one 4x4 chroma transform
        seen = set()
        for tile in block.tiles:
            uw = max(4, tile.w // 2)
            uh = max(4, tile.h // 2)
            ux = (tile.x // 2) // uw * uw
            uy = (tile.y // 2) // uh * uh
            if (ux, uy) in seen:
                continue
            seen.add((ux, uy))
            chroma = Tile(ux, uy, uw, uh)
            chroma.coded = [0] + [int(rng.random() < style.coded)
                                  for _ in range(2)]
            block.chroma_tiles.append(chroma)

    # samples

    def dc(self):
        rng = self.rng
        step = self.style.step
        choice = rng.random()
        if choice < 0.25:
            return 0
        if choice < 0.55:
            return rng.randint(-step // 4, step // 4)
        if choice < 0.82:
            return rng.randint(-step, step)
        if choice < 0.95:
            return rng.randint(-3 * step, 3 * step)
        if choice < 0.98:
            return rng.choice((-1, 1)) * rng.randint(4 * step, 8 * step)
        return rng.choice([-700, 700])

    def noise(self):
        rng = self.rng
        return rng.choices([0, 1, 2, 4, 10, 30, 60],
                           weights=[33, 25, 15, 10, 9, 5, 3])[0]

    def paint(self, plane_samples, tile, background):
        rng = self.rng
        dc = self.dc()
        amplitude = self.noise()
        height = len(plane_samples)
        width = len(plane_samples[0])
        for y in range(tile.y, min(tile.y + tile.h, height)):
            row = plane_samples[y]
            for x in range(tile.x, min(tile.x + tile.w, width)):
                value = background(x, y) + dc
                if amplitude:
                    value += rng.randint(-amplitude, amplitude)
                row[x] = clip3(0, 1023, value)

    def picture(self):
        for top in range(0, self.height, 64):
            for left in range(0, self.width, 64):
                self.partition(left, top, 64, 64)
        picture = Picture(self.width, self.height)
        rng = self.rng
        phase = [rng.uniform(0, 6.3) for _ in range(6)]
        level = rng.randint(380, 640)

        def luma_background(x, y):
            return int(level + 90 * math.sin(x / 97 + y / 131 + phase[0])
                       + 60 * math.cos(y / 83 - x / 150 + phase[1]))

        def chroma_background(x, y):
            return int(512 + 50 * math.sin(x / 61 + phase[2])
                       + 40 * math.cos(y / 47 + phase[3]))

        for block in self.blocks:
            for tile in block.tiles:
                self.paint(picture.samples[0], tile, luma_background)
            for plane in (1, 2):
                for tile in block.chroma_tiles:
                    self.paint(picture.samples[plane], tile, chroma_background)
        self.side_words(picture)
        return picture

    # side words

    def side_words(self, picture):
        std = self.style.std
        owner = {}
        for block in self.blocks:
            for by in range(block.y // 4, (block.y + block.h) // 4):
                for bx in range(block.x // 4, (block.x + block.w) // 4):
                    owner[(by, bx)] = block
        for plane in range(3):
            width, height = picture.plane_size(plane)
            scale = 1 if plane == 0 else 2
            tiles = {}
            for block in self.blocks:
                for tile in (block.tiles if plane == 0 else block.chroma_tiles):
                    for by in range(tile.y // 4, (tile.y + tile.h) // 4):
                        for bx in range(tile.x // 4, (tile.x + tile.w) // 4):
                            tiles[(by, bx)] = tile
            for row in range(height // 4):
                for col in range(width // 4):
                    x, y = 4 * col, 4 * row
                    luma_x, luma_y = x * scale, y * scale
                    block = owner[(luma_y // 4, luma_x // 4)]
                    tile = tiles[(row, col)]
                    part = next(p for p in block.parts
                                if p[0] <= luma_x < p[0] + p[2]
                                and p[1] <= luma_y < p[1] + p[3])
                    side = Side(intra=block.intra, coded=tile.coded[plane],
                                tx_left=int(x == tile.x),
                                tx_top=int(y == tile.y),
                                pred_left=int(luma_x == part[0]),
                                pred_top=int(luma_y == part[1]),
                                tx_width=tile.w, tx_height=tile.h,
                                ref=part[4], mv_x=part[5], mv_y=part[6])
                    if std in (VP9, AV1):
                        if plane == 0:
                            side.qp, side.level_h = block.level_v, block.level_h
                        else:
                            side.qp = side.level_h = block.level_c
                        if std == VP9:
                            side.level_h = side.qp
                    else:
                        side.qp = block.qp
                    picture.side[plane][row][col] = side.word()


def make_picture(style, width, height, seed):
    return Generator(style, width, height, seed).picture()


class ProfileGenerator(Generator):
    """Blocks of one qp as full-height strips of the given widths, one list a
    64x64 region in turn. choose(x, group) gives the four lines across the
    vertical luma edge at x in rows 4 * group to 4 * group + 3, each sixteen
    samples (p7 to p0, then q0 to q7) relative to a level. Samples between
    two edges are interpolated."""

    def __init__(self, style, width, height, seed, strips, choose):
        super().__init__(style, width, height, seed)
        self.strips = strips
        self.choose = choose

    def partition(self, x, y, w, h):
        region = (y // 64) * ((self.width + 63) // 64) + x // 64
        left = x
        for strip in self.strips[region % len(self.strips)]:
            if left < min(x + w, self.width):
                self.blocks.append(self.make_block(left, y, strip, h))
            left += strip

    def make_block(self, x, y, w, h):
        block = super().make_block(x, y, w, h)
        block.qp = self.style.qp
        return block

    def picture(self):
        picture = super().picture()
        edges = sorted({block.x for block in self.blocks if block.x > 0})
        for y in range(self.height):
            group = y // 4
            row = [None] * self.width
            for n, x in enumerate(edges):
                level = 200 + 37 * ((group + 3 * n) % 13)
                for k, value in enumerate(self.choose(x, group)[y % 4]):
                    row[x - 8 + k] = clip3(0, 1023, level + value)
            known = [x for x in range(self.width) if row[x] is not None]
            for x in range(self.width):
                if row[x] is not None:
                    continue
                left = max((k for k in known if k < x), default=None)
                right = min((k for k in known if k > x), default=None)
                if left is None:
                    row[x] = row[right]
                elif right is None:
                    row[x] = row[left]
                else:
                    row[x] = (row[left] * (right - x) + row[right] * (x - left)) // (right - left)
            picture.samples[0][y] = row
        return picture


def make_profile_picture(style, width, height, seed, strips, choose):
    return ProfileGenerator(style, width, height, seed, strips, choose).picture()
