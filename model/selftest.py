"""Hand-worked values of each standard against the model.

Run from the repository root: python3 -m model.selftest
"""

import sys

from model import tables
from model.decision import Program, Side, decide, program_words
from model.filters import AV1, H264, HEVC, VP9, VVC, Line, filter_segment, long_filter
from model.picture import Offsets
from model.thresholds import thresholds


def step_line(p_value, q_value, p_count=8, q_count=8):
    return [p_value] * p_count + [q_value] * q_count


def filtered(std, chroma, bs, len_p, len_q, t0, t1, t2, line):
    lines = [line[:] for _ in range(4)]
    kinds = filter_segment(std, chroma, bs, len_p, len_q, t0, t1, t2, lines)
    return lines[0], kinds[0]


def around_edge(line, count):
    return line[8 - count:8 + count]


def checks():
    """(name, expected, model) triples. Expected figures are worked by
    hand from the clauses and tables cited in each name."""
    result = []

    def check(name, expected, actual):
        result.append((name, expected, actual))

    # tables
    check("H.264 Table 8-16 alpha'(40), beta'(40)", (80, 13),
          (tables.H264_ALPHA[40], tables.H264_BETA[40]))
    check("H.264 Table 8-17 tC0'(40) for bS 1 to 3", (4, 5, 7),
          tables.H264_TC0[40])
    check("H.264 Table 8-15 QPc(34), QPc(51)", (32, 39),
          (tables.h264_chroma_qp(34), tables.h264_chroma_qp(51)))
    check("H.265 Table 8-12 beta'(37), tC'(39), tC'(53)", (36, 5, 24),
          (tables.HEVC_BETA[37], tables.HEVC_TC[39], tables.HEVC_TC[53]))
    check("H.265 Table 8-10 QpC(34), QpC(50)", (33, 44),
          (tables.hevc_chroma_qp(34), tables.hevc_chroma_qp(50)))
    check("H.266 Table 43 beta'(63), tC'(41), tC'(65)", (88, 25, 395),
          (tables.VVC_BETA[63], tables.VVC_TC[41], tables.VVC_TC[65]))

    # thresholds
    check("H.264 thresholds qp 36 bS 2", (200, 44, 12),
          thresholds(H264, 0, 2, 36, 0, 0, 0))
    check("H.265 thresholds qp 37 bS 2", (144, 20, 0),
          thresholds(HEVC, 0, 2, 37, 0, 0, 0))
    check("H.266 thresholds qp 37 bS 2, offsets +1", (160, 25, 0),
          thresholds(VVC, 0, 2, 37, 1, 1, 0))
    check("VP9 limits level 32 sharpness 0", (400, 128, 8),
          thresholds(VP9, 0, 1, 32, 0, 0, 0))
    check("AV1 limits level 32 sharpness 5", (288, 16, 8),
          thresholds(AV1, 0, 1, 32, 0, 0, 5))

    # filters
    line, kind = filtered(H264, 0, 4, 0, 0, 200, 44, 0, step_line(400, 420))
    check("H.264 8.7.2 luma bS 4 strong", ([403, 405, 408, 413, 415, 418],
                                             "strong"),
          (around_edge(line, 3), kind))
    line, kind = filtered(H264, 1, 2, 0, 0, 200, 44, 12, step_line(400, 440))
    check("H.264 8.7.2 chroma bS 2", ([400, 413, 427, 440], "normal"),
          (around_edge(line, 2), kind))
    line, kind = filtered(HEVC, 0, 2, 0, 0, 144, 20, 0, step_line(500, 530))
    check("H.265 8.7.2.5 strong", ([504, 508, 511, 519, 523, 526], "strong"),
          (around_edge(line, 3), kind))
    line, kind = filtered(HEVC, 0, 2, 0, 0, 144, 20, 0, step_line(500, 560))
    check("H.265 8.7.2.5 normal with dEp, dEq",
          ([500, 510, 520, 540, 550, 560], "normal"),
          (around_edge(line, 3), kind))
    line, kind = filtered(VVC, 0, 2, 7, 7, 160, 33, 0, step_line(500, 520))
    check("H.266 8.8.3.6 long 7/7 (p6, p0, q0, q6)",
          ([501, 509, 511, 519], "long"),
          ([line[1], line[7], line[8], line[14]], kind))
    # Every refMiddle weight set sums to its divisor, so a flat line stays
    flat = [(length_p, length_q) for length_p in (3, 5, 7)
            for length_q in (3, 5, 7) if max(length_p, length_q) > 3]
    lines = [Line([512] * 16) for _ in flat]
    for line, (length_p, length_q) in zip(lines, flat):
        long_filter(line, 21, length_p, length_q)
    check("H.266 8.8.3.6 long filter keeps a flat line, every length pair",
          [[512] * 16] * len(flat), [line.samples for line in lines])
    line, kind = filtered(VVC, 1, 1, 1, 1, 160, 25, 0, step_line(300, 310))
    check("H.266 8.8.3.6 chroma bS 1 of lengths 1/1 unfiltered",
          ([300, 300, 310, 310], "none"), (around_edge(line, 2), kind))
    line, kind = filtered(VVC, 1, 1, 3, 3, 160, 25, 0, step_line(300, 310))
    check("H.266 8.8.3.6 chroma bS 1 of lengths 3/3 strong",
          ([301, 303, 304, 306, 308, 309], "strong"),
          (around_edge(line, 3), kind))
    line, kind = filtered(VVC, 1, 2, 1, 1, 160, 25, 0, step_line(300, 310))
    check("H.266 8.8.3.6 chroma bS 2 of lengths 1/1",
          ([300, 304, 306, 310], "normal"), (around_edge(line, 2), kind))
    line, kind = filtered(VP9, 0, 1, 2, 2, 400, 128, 8, step_line(500, 503))
    check("VP9 8.8 filter8", ([500, 501, 501, 502, 502, 503], "strong"),
          (around_edge(line, 3), kind))
    line, kind = filtered(VP9, 0, 1, 3, 3, 400, 128, 8, step_line(500, 503))
    check("VP9 8.8 filter16 (p6, p0, q0, q6)", ([500, 501, 502, 503], "long"),
          ([line[1], line[7], line[8], line[14]], kind))
    line, kind = filtered(VP9, 0, 1, 1, 1, 400, 128, 8,
                          [500] * 8 + [540, 560] + [560] * 6)
    check("VP9 8.8 filter4 with high edge variance",
          ([500, 507, 532, 560], "normal"), (around_edge(line, 2), kind))
    line, kind = filtered(AV1, 1, 1, 2, 2, 400, 128, 8, step_line(500, 503))
    check("AV1 7.14.6 6-tap chroma", ([500, 500, 501, 502, 503, 503],
                                        "strong"),
          (around_edge(line, 3), kind))
    line, kind = filtered(AV1, 0, 1, 4, 4, 400, 128, 8, step_line(500, 503))
    check("AV1 7.14.6 14-tap (p5, p0, q0)", ([500, 501, 502], "long"),
          ([line[2], line[7], line[8]], kind))

    # decision programs
    program = Program.from_words(program_words(H264))
    offsets = Offsets()
    intra = Side(intra=1, tx_left=1, pred_left=1, qp=30).word()
    inter = Side(tx_left=1, pred_left=1, qp=32).word()
    coded = Side(coded=1, tx_left=1, qp=32).word()
    moved = Side(tx_left=1, pred_left=1, qp=32, mv_x=4).word()
    inner = Side(qp=32).word()
    check("H.264 8.7.2.1 bS 4, 3, 2, 1, 0", [4, 3, 2, 1, 0], [
        decide(H264, 0, inter, intra, True, 16, program, offsets).bs,
        decide(H264, 0, inter, intra, True, 4, program, offsets).bs,
        decide(H264, 0, inter, coded, True, 4, program, offsets).bs,
        decide(H264, 0, inter, moved, True, 4, program, offsets).bs,
        decide(H264, 0, moved, inner, True, 4, program, offsets).bs])
    check("H.264 chroma qPav of QPc(31 + 2) = 32 and QPc(30 + 2) = 31", 32,
          decide(H264, 1, Side(qp=31).word(), intra, True, 8, program,
                 Offsets(cb=2)).qp)
    program = Program.from_words(program_words(HEVC))
    check("H.265 8.7.2.4 chroma bS only for intra", [2, 0], [
        decide(HEVC, 1, inter, intra, True, 8, program, offsets).bs,
        decide(HEVC, 1, inter, coded, True, 8, program, offsets).bs])
    check("H.265 chroma QpC((30 + 32 + 1) >> 1 = 31 + 3) = 33", 33,
          decide(HEVC, 1, intra, inter, True, 8, program, Offsets(cb=3)).qp)
    program = Program.from_words(program_words(VVC))
    wide = Side(tx_left=1, coded=1, tx_width=32, qp=30).word()
    narrow = Side(tx_left=1, coded=1, tx_width=8, qp=30).word()
    tiny = Side(tx_left=1, coded=1, tx_width=4, qp=30).word()
    entry = decide(VVC, 0, wide, narrow, True, 32, program, offsets)
    check("H.266 8.8.3.3 lengths 32 | 8 and 32 | 4", [(1, 7, 3), (1, 1)], [
        (entry.bs, entry.len_p, entry.len_q),
        (decide(VVC, 0, wide, tiny, True, 32, program, offsets).len_p,
         decide(VVC, 0, wide, tiny, True, 32, program, offsets).len_q)])
    check("H.266 8.7.1 chroma QP (QpC(38) + QpC(46) + 1) >> 1"
          " = (37 + 43 + 1) >> 1, offsets after the table",
          [40, (38 + 44 + 1) >> 1],
          [decide(VVC, 1, Side(intra=1, tx_left=1, qp=38).word(),
                  Side(intra=1, tx_left=1, qp=46).word(), True, 16, program,
                  offsets).qp,
           decide(VVC, 2, Side(intra=1, tx_left=1, qp=38).word(),
                  Side(intra=1, tx_left=1, qp=46).word(), True, 16, program,
                  Offsets(cr=1)).qp])
    program = Program.from_words(program_words(AV1))
    silent = Side(tx_left=1, pred_left=1, qp=0, tx_width=16).word()
    loud = Side(tx_left=1, pred_left=1, qp=20, tx_width=8).word()
    entry = decide(AV1, 0, loud, silent, True, 16, program, offsets)
    check("AV1 7.14 level of P when Q is 0, size from the smaller side",
          (1, 20, 3), (entry.bs, entry.qp, entry.len_q))
    program = Program.from_words(program_words(VP9))
    entry = decide(VP9, 0, loud, silent, True, 16, program, offsets)
    check("VP9 no filter when Q's level is 0", 0, entry.bs)
    return result


def run():
    results = checks()
    failed = [(name, expected, actual) for name, expected, actual in results
              if expected != actual]
    return len(results), failed


def main():
    total, failed = run()
    for name, expected, actual in failed:
        print("FAIL %s: expected %s, model %s" % (name, expected, actual))
    print("selftest: %d of %d checks pass" % (total - len(failed), total))

    # The checks must catch a wrong table entry.
    saved = tables.HEVC_TC[39]
    tables.HEVC_TC[39] = 6
    _, broken = run()
    tables.HEVC_TC[39] = saved
    print("selftest with H.265 tC'(39) set to 6: %d checks fail" % len(broken))
    if failed or not broken:
        sys.exit(1)


if __name__ == "__main__":
    main()
