"""Threshold and chroma tables typed in from the standards."""

# ITU-T H.264, Table 8-16 (alpha', beta' by indexA, indexB)
H264_ALPHA = [0] * 16 + [
    4, 4, 5, 6, 7, 8, 9, 10, 12, 13, 15, 17, 20, 22, 25, 28, 32, 36, 40, 45,
    50, 56, 63, 71, 80, 90, 101, 113, 127, 144, 162, 182, 203, 226, 255, 255]
H264_BETA = [0] * 16 + [
    2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10,
    11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16, 17, 17, 18, 18]

# ITU-T H.264, Table 8-17 (tC0' by indexA, for bS 1, 2, 3)
H264_TC0 = [(0, 0, 0)] * 17 + [
    (0, 0, 1), (0, 0, 1), (0, 0, 1), (0, 0, 1), (0, 1, 1), (0, 1, 1),
    (1, 1, 1), (1, 1, 1), (1, 1, 1), (1, 1, 1), (1, 1, 2), (1, 1, 2),
    (1, 1, 2), (1, 1, 2), (1, 2, 3), (1, 2, 3), (2, 2, 3), (2, 2, 4),
    (2, 3, 4), (2, 3, 4), (3, 3, 5), (3, 4, 6), (3, 4, 6), (4, 5, 7),
    (4, 5, 8), (4, 6, 9), (5, 7, 10), (6, 8, 11), (6, 8, 13), (7, 10, 14),
    (8, 11, 16), (9, 12, 18), (10, 13, 20), (11, 15, 23), (13, 17, 25)]

# ITU-T H.264, Table 8-15 (QPc by qPI, from 30 up; below 30 QPc = qPI)
H264_QPC_HIGH = [29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37,
                 38, 38, 38, 39, 39, 39, 39]

# ITU-T H.265, Table 8-12 (beta' by Q 0..51, tC' by Q 0..53)
HEVC_BETA = [0] * 16 + list(range(6, 19)) + list(range(20, 65, 2))
HEVC_TC = [0] * 18 + [1] * 9 + [2] * 4 + [3] * 4 + [4] * 3 + [5, 5, 6, 6] + [
    7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24]

# ITU-T H.265, Table 8-10 (QpC by qPi for 4:2:0, from 30 to 43)
HEVC_QPC_MID = [29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37]

# ITU-T H.266, Table 43 (beta' by Q 0..63, tC' by Q 0..65, tC' already at
# 10 bits)
VVC_BETA = HEVC_BETA + list(range(66, 89, 2))
VVC_TC = [0] * 18 + [
    3, 4, 4, 4, 4, 5, 5, 5, 5, 7, 7, 8, 9, 10, 10, 11, 13, 14, 15, 17,
    19, 21, 24, 25, 29, 33, 36, 41, 45, 51, 57, 64, 71, 80, 89, 100,
    112, 125, 141, 157, 177, 198, 222, 250, 280, 314, 352, 395]

assert len(H264_ALPHA) == 52 and len(H264_BETA) == 52 and len(H264_TC0) == 52
assert len(HEVC_BETA) == 52 and len(HEVC_TC) == 54
assert len(VVC_BETA) == 64 and len(VVC_TC) == 66


def h264_chroma_qp(qpi):
    if qpi < 30:
        return qpi
    return H264_QPC_HIGH[min(qpi, 51) - 30]


def hevc_chroma_qp(qpi):
    if qpi < 30:
        return qpi
    if qpi <= 43:
        return HEVC_QPC_MID[qpi - 30]
    return qpi - 6


def vvc_chroma_qp(qpi):
    # The SPS carries this table in H.266. We take a piecewise-linear one
    # through the pivots 17-17, 22-23, 34-35 and 42-39.
    pivots_in = [17, 22, 34, 42]
    pivots_out = [17, 23, 35, 39]
    table = {}
    for k in range(len(pivots_in) - 1):
        span_in = pivots_in[k + 1] - pivots_in[k]
        span_out = pivots_out[k + 1] - pivots_out[k]
        for step in range(1, span_in + 1):
            table[pivots_in[k] + step] = pivots_out[k] + (
                span_out * step + (span_in >> 1)) // span_in
    table[pivots_in[0]] = pivots_out[0]
    if qpi <= pivots_in[0]:
        return qpi
    if qpi >= pivots_in[-1]:
        return min(63, pivots_out[-1] + qpi - pivots_in[-1])
    return table[qpi]
