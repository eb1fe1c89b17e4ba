"""Thresholds t0, t1, t2 of a segment, scaled to 10-bit samples."""

from model import tables
from model.filters import H264, HEVC, VVC, clip3


def vpx_limits(level, sharpness):
    """Filter limits of VP9 section 8.8 and AV1 section 7.14."""
    shift = 2 if sharpness > 4 else 1 if sharpness > 0 else 0
    limit = level >> shift
    if sharpness > 0:
        limit = min(limit, 9 - sharpness)
    limit = max(limit, 1)
    return 2 * (level + 2) + limit, limit, level >> 4


def limit_rule(level, sharpness):
    """Which step of vpx_limits gives the limit: the level as it is, halved
    or quartered, cut to 9 - sharpness, or raised to 1."""
    shift = 2 if sharpness > 4 else 1 if sharpness > 0 else 0
    if sharpness > 0 and level >> shift > 9 - sharpness:
        return "cut"
    if level >> shift < 1:
        return "one"
    return ("level", "half", "quarter")[shift]


def thresholds(std, chroma, bs, qp, beta_offset, tc_offset, sharpness):
    """Offsets are the OFFSETS register fields (div 2, signed)."""
    if std == H264:
        index_a = clip3(0, 51, qp + 2 * tc_offset)
        index_b = clip3(0, 51, qp + 2 * beta_offset)
        tc0 = tables.H264_TC0[index_a][bs - 1] if 1 <= bs <= 3 else 0
        return (tables.H264_ALPHA[index_a] << 2,
                tables.H264_BETA[index_b] << 2, tc0 << 2)

    if std == HEVC:
        beta = tables.HEVC_BETA[clip3(0, 51, qp + 2 * beta_offset)]
        tc = tables.HEVC_TC[clip3(0, 53, qp + 2 * (bs - 1) + 2 * tc_offset)]
        return beta << 2, tc << 2, 0

    if std == VVC:
        beta = tables.VVC_BETA[clip3(0, 63, qp + 2 * beta_offset)]
        tc = tables.VVC_TC[clip3(0, 65, qp + 2 * (bs - 1) + 2 * tc_offset)]
        return beta << 2, tc, 0

    blimit, limit, thresh = vpx_limits(qp, sharpness)
    return blimit << 2, limit << 2, thresh << 2
