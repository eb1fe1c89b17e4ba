"""Line filters of the five standards on one segment, 10-bit samples."""

H264, HEVC, VVC, VP9, AV1 = range(5)
STANDARDS = ("h264", "hevc", "vvc", "vp9", "av1")
KINDS = ("none", "normal", "strong", "long")
MAX_SAMPLE = 1023


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip1(value):
    return clip3(0, MAX_SAMPLE, value)


class Line:
    """One line of a segment: p[i] and q[i] read and write samples i away
    from the edge (index 7 - i and 8 + i of the sixteen)."""

    def __init__(self, samples):
        self.samples = samples
        self.p = _Side(samples, -1)
        self.q = _Side(samples, 1)


class _Side:
    def __init__(self, samples, direction):
        self.samples = samples
        self.direction = direction

    def _index(self, i):
        return 7 - i if self.direction < 0 else 8 + i

    def __getitem__(self, i):
        return self.samples[self._index(i)]

    def __setitem__(self, i, value):
        self.samples[self._index(i)] = value


# H.264, ITU-T H.264 clause 8.7.2

def h264_line(line, chroma, bs, alpha, beta, tc0):
    p, q = line.p, line.q
    p0, p1, p2, p3 = p[0], p[1], p[2], p[3]
    q0, q1, q2, q3 = q[0], q[1], q[2], q[3]
    if bs == 0 or not (abs(p0 - q0) < alpha and abs(p1 - p0) < beta
                       and abs(q1 - q0) < beta):
        return "none"
    ap = abs(p2 - p0)
    aq = abs(q2 - q0)

    if bs < 4:
        if chroma:
            tc = tc0 + 1
        else:
            tc = tc0 + (ap < beta) + (aq < beta)
        delta = clip3(-tc, tc, (((q0 - p0) << 2) + (p1 - q1) + 4) >> 3)
        p[0] = clip1(p0 + delta)
        q[0] = clip1(q0 - delta)
        if not chroma:
            if ap < beta:
                p[1] = p1 + clip3(-tc0, tc0,
                                  (p2 + ((p0 + q0 + 1) >> 1) - (p1 << 1)) >> 1)
            if aq < beta:
                q[1] = q1 + clip3(-tc0, tc0,
                                  (q2 + ((p0 + q0 + 1) >> 1) - (q1 << 1)) >> 1)
        return "normal"

    strong = False
    small_step = abs(p0 - q0) < ((alpha >> 2) + 2)
    if not chroma and ap < beta and small_step:
        p[0] = (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3
        p[1] = (p2 + p1 + p0 + q0 + 2) >> 2
        p[2] = (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3
        strong = True
    else:
        p[0] = (2 * p1 + p0 + q1 + 2) >> 2
    if not chroma and aq < beta and small_step:
        q[0] = (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3
        q[1] = (p0 + q0 + q1 + q2 + 2) >> 2
        q[2] = (2 * q3 + 3 * q2 + q1 + q0 + p0 + 4) >> 3
        strong = True
    else:
        q[0] = (2 * q1 + q0 + p1 + 2) >> 2
    return "strong" if strong else "normal"


# HEVC and VVC short filters, ITU-T H.265 clause 8.7.2.5 and H.266 clause
# 8.8.3.6

def second_derivative(side):
    return abs(side[2] - 2 * side[1] + side[0])


def short_strong_decision(line, dpq, beta, tc):
    p, q = line.p, line.q
    return (dpq < (beta >> 2)
            and abs(p[3] - p[0]) + abs(q[0] - q[3]) < (beta >> 3)
            and abs(p[0] - q[0]) < ((5 * tc + 1) >> 1))


def strong_short(line, tc, clips):
    """Strong filter of three samples a side, clipped to clips[i] * tC."""
    p, q = line.p, line.q
    p0, p1, p2, p3 = p[0], p[1], p[2], p[3]
    q0, q1, q2, q3 = q[0], q[1], q[2], q[3]
    values = (
        ((p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3,
         (p2 + p1 + p0 + q0 + 2) >> 2,
         (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3),
        ((p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3,
         (p0 + q0 + q1 + q2 + 2) >> 2,
         (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3))
    for side, new in ((p, values[0]), (q, values[1])):
        for i in range(3):
            side[i] = clip3(side[i] - clips[i] * tc, side[i] + clips[i] * tc,
                            new[i])


def weak_luma(line, tc, filter_p1, filter_q1):
    p, q = line.p, line.q
    p0, p1, p2 = p[0], p[1], p[2]
    q0, q1, q2 = q[0], q[1], q[2]
    delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
    if abs(delta) >= tc * 10:
        return "none"
    delta = clip3(-tc, tc, delta)
    p[0] = clip1(p0 + delta)
    q[0] = clip1(q0 - delta)
    if filter_p1:
        delta_p = clip3(-(tc >> 1), tc >> 1,
                        (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1)
        p[1] = clip1(p1 + delta_p)
    if filter_q1:
        delta_q = clip3(-(tc >> 1), tc >> 1,
                        (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1)
        q[1] = clip1(q1 + delta_q)
    return "normal"


def weak_chroma(line, tc):
    p, q = line.p, line.q
    delta = clip3(-tc, tc, ((((q[0] - p[0]) << 2) + p[1] - q[1] + 4) >> 3))
    p[0] = clip1(p[0] + delta)
    q[0] = clip1(q[0] - delta)
    return "normal"


def hevc_luma(lines, bs, beta, tc):
    if bs == 0:
        return ["none"] * 4
    first, last = lines[0], lines[3]
    dp0 = second_derivative(first.p)
    dq0 = second_derivative(first.q)
    dp3 = second_derivative(last.p)
    dq3 = second_derivative(last.q)
    if dp0 + dq0 + dp3 + dq3 >= beta:
        return ["none"] * 4
    strong = (short_strong_decision(first, 2 * (dp0 + dq0), beta, tc)
              and short_strong_decision(last, 2 * (dp3 + dq3), beta, tc))
    side_threshold = (beta + (beta >> 1)) >> 3
    filter_p1 = dp0 + dp3 < side_threshold
    filter_q1 = dq0 + dq3 < side_threshold
    kinds = []
    for line in lines:
        if strong:
            strong_short(line, tc, (2, 2, 2))
            kinds.append("strong")
        else:
            kinds.append(weak_luma(line, tc, filter_p1, filter_q1))
    return kinds


def hevc_chroma(lines, bs, tc):
    if bs != 2:
        return ["none"] * 4
    return [weak_chroma(line, tc) for line in lines]


# VVC long filter, ITU-T H.266 clause 8.8.3.6

def long_strong_decision(line, dpq, beta, tc, length_p, length_q):
    p, q = line.p, line.q
    sp = abs(p[3] - p[0])
    sq = abs(q[0] - q[3])
    if length_p > 3:
        if length_p == 7:
            sp += abs(p[4] - p[5] - p[6] + p[7])
        sp = (sp + abs(p[3] - p[length_p]) + 1) >> 1
    if length_q > 3:
        if length_q == 7:
            sq += abs(q[4] - q[5] - q[6] + q[7])
        sq = (sq + abs(q[3] - q[length_q]) + 1) >> 1
    return (sp + sq < ((3 * beta) >> 5) and dpq < (beta >> 4)
            and abs(p[0] - q[0]) < ((5 * tc + 1) >> 1))


LONG_COEFFS = {7: (59, 50, 41, 32, 23, 14, 5), 5: (58, 45, 32, 19, 6),
               3: (53, 32, 11)}
LONG_CLIPS = {7: (6, 5, 4, 3, 2, 1, 1), 5: (6, 5, 4, 3, 2), 3: (6, 4, 2)}


def long_filter(line, tc, length_p, length_q):
    p, q = line.p, line.q
    if length_p == length_q:
        n = length_p
        if n == 5:
            middle = (2 * (p[0] + q[0] + p[1] + q[1] + p[2] + q[2])
                      + p[3] + q[3] + p[4] + q[4] + 8) >> 4
        else:
            middle = (2 * (p[0] + q[0]) + sum(p[i] + q[i] for i in range(1, 7))
                      + 8) >> 4
    else:
        big, small = (p, q) if length_p > length_q else (q, p)
        lengths = (max(length_p, length_q), min(length_p, length_q))
        if lengths == (7, 5):
            middle = (2 * (p[0] + q[0] + p[1] + q[1])
                      + sum(p[i] + q[i] for i in range(2, 6)) + 8) >> 4
        elif lengths == (7, 3):
            middle = (2 * (small[2] + small[1] + small[0] + big[0])
                      + small[0] + small[1]
                      + sum(big[i] for i in range(1, 7)) + 8) >> 4
        else:
            middle = (sum(p[i] + q[i] for i in range(4)) + 4) >> 3
    ref_p = (p[length_p - 1] + p[length_p] + 1) >> 1
    ref_q = (q[length_q - 1] + q[length_q] + 1) >> 1
    old_p = [p[i] for i in range(length_p)]
    old_q = [q[i] for i in range(length_q)]
    for side, old, length, ref in ((p, old_p, length_p, ref_p),
                                   (q, old_q, length_q, ref_q)):
        for i in range(length):
            coeff = LONG_COEFFS[length][i]
            limit = (tc * LONG_CLIPS[length][i]) >> 1
            side[i] = clip3(old[i] - limit, old[i] + limit,
                            (middle * coeff + ref * (64 - coeff) + 32) >> 6)


def vvc_luma(lines, bs, length_p, length_q, beta, tc):
    if bs == 0:
        return ["none"] * 4
    first, last = lines[0], lines[3]
    dp0 = second_derivative(first.p)
    dq0 = second_derivative(first.q)
    dp3 = second_derivative(last.p)
    dq3 = second_derivative(last.q)

    # long decision
    if length_p > 3 or length_q > 3:
        dp0l, dp3l, dq0l, dq3l = dp0, dp3, dq0, dq3
        if length_p > 3:
            dp0l = (dp0 + abs(first.p[5] - 2 * first.p[4] + first.p[3]) + 1) >> 1
            dp3l = (dp3 + abs(last.p[5] - 2 * last.p[4] + last.p[3]) + 1) >> 1
        if length_q > 3:
            dq0l = (dq0 + abs(first.q[5] - 2 * first.q[4] + first.q[3]) + 1) >> 1
            dq3l = (dq3 + abs(last.q[5] - 2 * last.q[4] + last.q[3]) + 1) >> 1
        if dp0l + dq0l + dp3l + dq3l < beta and long_strong_decision(
                first, 2 * (dp0l + dq0l), beta, tc, length_p, length_q) \
                and long_strong_decision(
                last, 2 * (dp3l + dq3l), beta, tc, length_p, length_q):
            for line in lines:
                long_filter(line, tc, length_p, length_q)
            return ["long"] * 4

    # short decision
    if dp0 + dq0 + dp3 + dq3 >= beta:
        return ["none"] * 4
    strong = (length_p >= 3 and length_q >= 3
              and short_strong_decision(first, 2 * (dp0 + dq0), beta, tc)
              and short_strong_decision(last, 2 * (dp3 + dq3), beta, tc))
    side_threshold = (beta + (beta >> 1)) >> 3
    filter_p1 = length_p > 1 and dp0 + dp3 < side_threshold
    filter_q1 = length_q > 1 and dq0 + dq3 < side_threshold
    kinds = []
    for line in lines:
        if strong:
            strong_short(line, tc, (3, 2, 1))
            kinds.append("strong")
        else:
            kinds.append(weak_luma(line, tc, filter_p1, filter_q1))
    return kinds


def strong_chroma(line, tc):
    p, q = line.p, line.q
    p0, p1, p2, p3 = p[0], p[1], p[2], p[3]
    q0, q1, q2, q3 = q[0], q[1], q[2], q[3]
    new_p = ((p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3,
             (2 * p3 + p2 + 2 * p1 + p0 + q0 + q1 + 4) >> 3,
             (3 * p3 + 2 * p2 + p1 + p0 + q0 + 4) >> 3)
    new_q = ((p2 + p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3,
             (p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3 + 4) >> 3,
             (p0 + q0 + q1 + 2 * q2 + 3 * q3 + 4) >> 3)
    for side, new in ((p, new_p), (q, new_q)):
        for i in range(3):
            side[i] = clip3(side[i] - tc, side[i] + tc, new[i])


def vvc_chroma(lines, bs, length_p, length_q, beta, tc):
    """4:2:0 chroma decides on each pair of lines, because one luma segment
    of four lines covers two chroma lines."""
    if bs == 0 or bs == 1 and not (length_p == 3 and length_q == 3):
        return ["none"] * 4
    kinds = []
    for first, second in (lines[0:2], lines[2:4]):
        strong = False
        if length_p == 3 and length_q == 3:
            dp0 = second_derivative(first.p)
            dq0 = second_derivative(first.q)
            dp1 = second_derivative(second.p)
            dq1 = second_derivative(second.q)
            strong = (dp0 + dq0 + dp1 + dq1 < beta
                      and short_strong_decision(first, 2 * (dp0 + dq0), beta, tc)
                      and short_strong_decision(second, 2 * (dp1 + dq1), beta,
                                                tc))
        for line in (first, second):
            if strong:
                strong_chroma(line, tc)
                kinds.append("strong")
            else:
                kinds.append(weak_chroma(line, tc))
    return kinds


# VP9 section 8.8 and AV1 section 7.14.6, one narrow filter for both

def narrow_filter(line, hev):
    p, q = line.p, line.q
    half = 1 << 9
    ps1, ps0, qs0, qs1 = p[1] - half, p[0] - half, q[0] - half, q[1] - half

    def clamp(value):
        return clip3(-half, half - 1, value)

    base = clamp(ps1 - qs1) if hev else 0
    base = clamp(base + 3 * (qs0 - ps0))
    filter1 = clamp(base + 4) >> 3
    filter2 = clamp(base + 3) >> 3
    q[0] = clamp(qs0 - filter1) + half
    p[0] = clamp(ps0 + filter2) + half
    if not hev:
        outer = (filter1 + 1) >> 1
        q[1] = clamp(qs1 - outer) + half
        p[1] = clamp(ps1 + outer) + half


def wide_filter(line, taps, log2_size, n2):
    """Wide filter of AV1 section 7.14.6, which also gives the VP9 8 and 16
    wide filters: samples -(taps+1) .. taps around the edge, outputs
    -taps .. taps-1, centre taps of weight 2 within n2."""
    original = {}
    for i in range(taps + 1):
        original[-1 - i] = line.p[i]
        original[i] = line.q[i]
    result = {}
    for i in range(-taps, taps):
        total = 0
        for j in range(-taps, taps + 1):
            position = clip3(-(taps + 1), taps, i + j)
            total += original[position] * (2 if abs(j) <= n2 else 1)
        result[i] = (total + (1 << (log2_size - 1))) >> log2_size
    for i in range(taps):
        line.p[i] = result[-1 - i]
        line.q[i] = result[i]


def flat_within(line, first, last, limit=4):
    p, q = line.p, line.q
    return all(abs(p[i] - p[0]) <= limit and abs(q[i] - q[0]) <= limit
               for i in range(first, last + 1))


def vp9_line(line, size, blimit, limit, thresh):
    """size 1 filter4, 2 filter8, 3 filter16."""
    p, q = line.p, line.q
    mask = (all(abs(side[i + 1] - side[i]) <= limit
                for side in (p, q) for i in range(3))
            and abs(p[0] - q[0]) * 2 + (abs(p[1] - q[1]) >> 1) <= blimit)
    if not mask:
        return "none"
    hev = abs(p[1] - p[0]) > thresh or abs(q[1] - q[0]) > thresh
    flat = size >= 2 and flat_within(line, 1, 3)
    flat2 = size == 3 and flat_within(line, 4, 7)
    if not flat:
        narrow_filter(line, hev)
        return "normal"
    if not flat2:
        wide_filter(line, 3, 3, 0)
        return "strong"
    wide_filter(line, 7, 4, 0)
    return "long"


AV1_TAPS = {1: 4, 2: 6, 3: 8, 4: 14}


def av1_line(line, size, blimit, limit, thresh):
    """size 1 4-tap, 2 6-tap, 3 8-tap, 4 14-tap."""
    p, q = line.p, line.q
    reach = {1: 1, 2: 2, 3: 3, 4: 3}[size]
    mask = (all(abs(side[i + 1] - side[i]) <= limit
                for side in (p, q) for i in range(reach))
            and abs(p[0] - q[0]) * 2 + (abs(p[1] - q[1]) >> 1) <= blimit)
    if not mask:
        return "none"
    hev = abs(p[1] - p[0]) > thresh or abs(q[1] - q[0]) > thresh
    flat = size >= 2 and flat_within(line, 1, reach)
    flat2 = size == 4 and flat_within(line, 4, 6)
    if not flat:
        narrow_filter(line, hev)
        return "normal"
    if size == 2:
        wide_filter(line, 2, 3, 1)
        return "strong"
    if size == 3 or not flat2:
        wide_filter(line, 3, 3, 0)
        return "strong"
    wide_filter(line, 6, 4, 1)
    return "long"


def filter_segment(std, chroma, bs, len_p, len_q, t0, t1, t2, samples):
    """Filter four lines of sixteen samples (p7 .. p0, q0 .. q7) in place and
    return the kind of filter applied to each line."""
    lines = [Line(line) for line in samples]
    if std == H264:
        return [h264_line(line, chroma, bs, t0, t1, t2) for line in lines]
    if std == HEVC:
        if chroma:
            return hevc_chroma(lines, bs, t1)
        return hevc_luma(lines, bs, t0, t1)
    if std == VVC:
        if chroma:
            return vvc_chroma(lines, bs, len_p, len_q, t0, t1)
        return vvc_luma(lines, bs, len_p, len_q, t0, t1)
    if bs == 0:
        return ["none"] * 4
    if std == VP9:
        return [vp9_line(line, len_q, t0, t1, t2) for line in lines]
    return [av1_line(line, len_q, t0, t1, t2) for line in lines]
