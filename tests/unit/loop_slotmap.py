#!/usr/bin/env python3
"""Checks the tile slot map of doc/loop.rst; --bad checks a wrong map and must fail."""
import sys

BAD = "--bad" in sys.argv
LUMA_PITCH = 21
CHROMA_PITCH = 14 if BAD else 15
REGION_BASE = [0, 744]
PLANE_BASE = {0: 0, 1: 438, 2: 594}
LUMA_BAND = 381


def first_word(region, plane, row, col):
    """Linear word of the block's first word and its shift. col -2, -1 is the left band."""
    n = row + 2
    base = REGION_BASE[region]
    if col < 0:
        j = col + 2
        if plane == 0:
            word = base + LUMA_BAND + 3 * n + j
        else:
            word = base + PLANE_BASE[plane] + CHROMA_PITCH * n - 3 + j
        return word, 2 + j
    pitch = LUMA_PITCH if plane == 0 else CHROMA_PITCH
    word = base + PLANE_BASE[plane] + pitch * n + (5 * col) // 4
    return word, col % 4


def bits(region, plane, row, col):
    word, shift = first_word(region, plane, row, col)
    start = 128 * word + 32 * shift
    return set(range(start, start + 160))


def words(region, plane, row, col):
    word, _ = first_word(region, plane, row, col)
    return [word, word + 1]


def blocks():
    for region in (0, 1):
        for plane in (0, 1, 2):
            size = 16 if plane == 0 else 8
            for row in range(-2, size):
                for col in range(-2, size):
                    yield region, plane, row, col


def pair_ok(a, b):
    wa, wb = words(*a), words(*b)
    common = set(wa) & set(wb)
    banks_a = {w % 6 for w in wa if w not in common}
    banks_b = {w % 6 for w in wb if w not in common}
    banks_s = {w % 6 for w in common}
    return not (banks_a & banks_b) and not (banks_s & (banks_a | banks_b))


def main():
    errors = 0
    owner = {}
    top = 0
    for blk in blocks():
        for bit in bits(*blk):
            if bit in owner:
                errors += 1
                if errors < 5:
                    print("overlap", blk, owner[bit])
            owner[bit] = blk
        top = max(top, words(*blk)[1])
    if top >= 1536:
        errors += 1
        print("store overflow, last word", top)
    pairs = 0
    for region, plane, row, col in blocks():
        size = 16 if plane == 0 else 8
        if row < 0 or col < -1:
            continue
        q = (region, plane, row, col)
        checks = []
        if col >= -1 and col + 1 < size + 1:
            checks.append(((region, plane, row, col - 1), q) if col - 1 >= -2 else None)
        if row - 1 >= -2:
            checks.append(((region, plane, row - 1, col), q))
        if col - 2 >= -2 and col + 1 < size:
            checks.append(((region, plane, row, col - 2), (region, plane, row, col + 1)))
        if row - 2 >= -2 and row + 1 < size:
            checks.append(((region, plane, row - 2, col), (region, plane, row + 1, col)))
        if col - 2 >= -2 and col + 1 < size:
            run = []
            for c in range(col - 2, col + 2):
                run += words(region, plane, row, c)
            if len({w % 6 for w in set(run)}) != len(set(run)):
                errors += 1
                print("long vertical run not bank-disjoint", q)
        for pair in checks:
            if pair is None:
                continue
            pairs += 1
            if not pair_ok(*pair):
                errors += 1
                if errors < 10:
                    print("bank clash", pair)
    print(f"last word {top}, pairs checked {pairs}, errors {errors}")
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
