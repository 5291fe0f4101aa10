# ============================================================================
# mde_model.py    Bit-exact reference model of the mode decision engine
# ============================================================================

import numpy as np

PIXEL_BITS = 10
PIXEL_MASK = (1 << PIXEL_BITS) - 1
BEATS_PER_QUADRANT = 96
BEATS_PER_CTU = 384
C2 = 1 << 22
COST_MAX = (1 << 32) - 1
CTU_INDEX_MASK = (1 << 14) - 1

POWER_ON_LAMBDA = 0x0010
POWER_ON_WEIGHT = 0x80

# Candidate beat fields
CLOSE_BIT = 191
LAST_BIT = 190
UNSPLIT_BIT = 189
SEQ_BIT = 188
MODE_LSB = 176
RATE_LSB = 160

# Best-update record flag under ETHRESH
BELOW_BIT = 44

# Error and status flags of summary beat A
FLAG_SEQUENCE = 0
FLAG_ORPHAN = 4
FLAG_NO_WINNER = 8
FLAG_SATURATED = 9

RECIPROCAL_TABLE = [(2 ** 24 + 129 + 2 * m) // (2 * (129 + 2 * m)) for m in range(64)]


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------

def pack_pixels(pixels):
    word = 0
    for i, value in enumerate(pixels):
        word |= (int(value) & PIXEL_MASK) << (PIXEL_BITS * i)
    return word


def unpack_pixels(word):
    return [(word >> (PIXEL_BITS * i)) & PIXEL_MASK for i in range(16)]


def candidate_beat(pixels_word, mode=0, rate=0, unsplit=False, last=False, seq=0, close=False):
    word = pixels_word & ((1 << 160) - 1)
    word |= (rate & 0xFFFF) << RATE_LSB
    word |= (mode & 0xFFF) << MODE_LSB
    word |= (seq & 1) << SEQ_BIT
    word |= int(unsplit) << UNSPLIT_BIT
    word |= int(last) << LAST_BIT
    word |= int(close) << CLOSE_BIT
    return word


def table_word(lam, weights):
    word = lam & 0xFFFF
    for k, weight in enumerate(weights):
        word |= (weight & 0xFF) << (16 + 8 * k)
    return word


# ----------------------------------------------------------------------------
# Beat orders
# ----------------------------------------------------------------------------

def quadrant_source_indices(quadrant):
    """CTU source beat indices of a quadrant, in quadrant order."""
    row_block = quadrant >> 1
    column_block = quadrant & 1
    indices = []
    for r in range(32):
        row = 32 * row_block + r
        indices.append(4 * row + 2 * column_block)
        indices.append(4 * row + 2 * column_block + 1)
    for plane_base in (256, 320):
        for r in range(16):
            row = 16 * row_block + r
            indices.append(plane_base + 2 * row + column_block)
    return indices


def quadrant_planes(beats):
    """Luma 32x32, Cb 16x16 and Cr 16x16 arrays from 96 pixel words."""
    assert len(beats) == BEATS_PER_QUADRANT
    rows = np.array([unpack_pixels(word) for word in beats], dtype=np.int64)
    luma = rows[:64].reshape(32, 32)
    cb = rows[64:80]
    cr = rows[80:96]
    return luma, cb, cr


def ctu_beats(luma, cb, cr):
    words = [pack_pixels(row[16 * j:16 * j + 16]) for row in luma for j in range(4)]
    words += [pack_pixels(row[16 * j:16 * j + 16]) for row in cb for j in range(2)]
    words += [pack_pixels(row[16 * j:16 * j + 16]) for row in cr for j in range(2)]
    return words


def quadrant_beats(luma, cb, cr):
    words = [pack_pixels(row[16 * j:16 * j + 16]) for row in luma for j in range(2)]
    words += [pack_pixels(row) for row in cb]
    words += [pack_pixels(row) for row in cr]
    return words


# ----------------------------------------------------------------------------
# Window terms
# ----------------------------------------------------------------------------

def window_terms(sx, sy, sxx, syy, sxy, weights):
    """Terms of one window from its five moments, as plain integers."""
    e_sum = sxx + syy - 2 * sxy
    vx = 64 * sxx - sx * sx
    vy = 64 * syy - sy * sy
    n_term = 64 * e_sum - (sx - sy) ** 2
    dn = vx + vy + C2
    exponent = dn.bit_length() - 1
    mantissa = (dn >> (exponent - 6)) & 0x3F
    n_scaled = n_term >> (exponent - 14)
    penalty = min(511, (n_scaled * RECIPROCAL_TABLE[mantissa]) >> 22)
    texture = min(15, (vx >> 12).bit_length())
    weight = weights[texture]
    f_term = (e_sum * weight) >> 7
    dw = (f_term * (256 + penalty)) >> 10
    assert 0 <= e_sum < 1 << 26 and 0 <= vx < 1 << 30 and 0 <= vy < 1 << 30
    assert 0 <= n_term < 1 << 32 and dn < 1 << 32 and 22 <= exponent <= 31
    assert 0 <= n_scaled < 1 << 16 and dw < 1 << 27
    return {
        "E": e_sum, "Vx": vx, "Vy": vy, "N": n_term, "Dn": dn, "e": exponent,
        "m": mantissa, "Nn": n_scaled, "P": penalty, "k": texture, "W": weight,
        "F": f_term, "Dw": dw,
    }


def plane_windows(x_plane, y_plane):
    """Moments of the 8x8 windows at stride 4, in raster order."""
    size = x_plane.shape[0]
    windows = []
    for top in range(0, size - 4, 4):
        for left in range(0, size - 4, 4):
            xs = x_plane[top:top + 8, left:left + 8]
            ys = y_plane[top:top + 8, left:left + 8]
            windows.append((int(xs.sum()), int(ys.sum()), int((xs * xs).sum()),
                            int((ys * ys).sum()), int((xs * ys).sum())))
    return windows


def quadrant_windows(source_beats, recon_beats):
    source = quadrant_planes(source_beats)
    recon = quadrant_planes(recon_beats)
    windows = []
    for x_plane, y_plane in zip(source, recon):
        windows += plane_windows(x_plane, y_plane)
    assert len(windows) == 67
    return windows


def distortion(source_beats, recon_beats, weights):
    total = 0
    for moments in quadrant_windows(source_beats, recon_beats):
        total += window_terms(*moments, weights)["Dw"]
    assert total < 1 << 34
    return total


def rate_cost(lam, rate):
    return (lam * rate) >> 4


def saturate(cost):
    return min(cost, COST_MAX)


def below(cost, threshold, unsplit):
    """Flag of a best-update record: cost under ETHRESH, or under 4 x ETHRESH if unsplit."""
    limit = saturate(4 * threshold) if unsplit else threshold
    return int(saturate(cost) < limit)


# ----------------------------------------------------------------------------
# Stream parsing
# ----------------------------------------------------------------------------

class Candidate:
    def __init__(self, stream, ctu, beats):
        head = beats[0]
        self.stream = stream
        self.ctu = ctu
        self.mode = (head >> MODE_LSB) & 0xFFF
        self.rate = (head >> RATE_LSB) & 0xFFFF
        self.unsplit = bool((head >> UNSPLIT_BIT) & 1)
        self.pixels = [word & ((1 << 160) - 1) for word in beats]
        self.cost = None


class StreamCtu:
    def __init__(self):
        self.quadrants = []
        self.shares = []
        self.sequence_error = False
        self.order = []


def parse_stream(stream, beats):
    """Split a stream's beats into closed CTUs by the closing rules."""
    closed = []
    current = StreamCtu()
    sequence = 0
    position = 0
    while position < len(beats):
        head = beats[position]
        if (head >> CLOSE_BIT) & 1:
            closed.append(current)
            current = StreamCtu()
            sequence ^= 1
            position += 1
            continue
        if ((head >> SEQ_BIT) & 1) != sequence:
            current.sequence_error = True
            closed.append(current)
            current = StreamCtu()
            sequence ^= 1
        if position + BEATS_PER_QUADRANT > len(beats):
            raise ValueError("stream %d ends inside a candidate" % stream)
        candidate = Candidate(stream, len(closed), beats[position:position + BEATS_PER_QUADRANT])
        (current.shares if candidate.unsplit else current.quadrants).append(candidate)
        current.order.append(candidate)
        position += BEATS_PER_QUADRANT
        if (head >> LAST_BIT) & 1:
            closed.append(current)
            current = StreamCtu()
            sequence ^= 1
    return closed, current


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def summary_beats(ctu, split, flags, cost, modes):
    ctu &= CTU_INDEX_MASK
    beat_a = (0b10 << 62) | (ctu << 48) | (int(split) << 47) | ((flags & 0x7FFF) << 32) | cost
    beat_b = (0b11 << 62) | (ctu << 48)
    for q, mode in enumerate(modes):
        beat_b |= (mode & 0xFFF) << (12 * q)
    return beat_a, beat_b


def update_record(ctu, quadrant, unsplit, mode, cost, threshold=0):
    return ((0b01 << 62) | ((ctu & CTU_INDEX_MASK) << 48) | (quadrant << 46)
            | (int(unsplit) << 45) | (below(cost, threshold, unsplit) << BELOW_BIT)
            | ((mode & 0xFFF) << 32) | saturate(cost))


class CtuResult:
    def __init__(self):
        self.summary = None
        self.recon = []
        self.updates = []
        self.flags = 0
        self.decision = None
        self.split_cost = None
        self.unsplit_cost = None


def decide_ctu(index, source_beats, tables, stream_ctus):
    """Score every candidate of one CTU and form its results."""
    lam, weights = tables
    result = CtuResult()
    flags = 0

    # costs and quadrant bests
    best_quadrant = [None] * 4
    for q in range(4):
        source = [source_beats[i] for i in quadrant_source_indices(q)]
        for candidate in stream_ctus[q].order:
            candidate.cost = distortion(source, candidate.pixels, weights) + rate_cost(lam, candidate.rate)
            assert candidate.cost < 1 << 35
        for candidate in stream_ctus[q].quadrants:
            if best_quadrant[q] is None or candidate.cost < best_quadrant[q].cost:
                best_quadrant[q] = candidate
                result.updates.append(update_record(index, q, False, candidate.mode, candidate.cost))
        if stream_ctus[q].sequence_error:
            flags |= 1 << (FLAG_SEQUENCE + q)

    # unsplit combine and orphan shares
    share_counts = [len(stream_ctus[q].shares) for q in range(4)]
    matched = min(share_counts)
    for q in range(4):
        if share_counts[q] > matched:
            flags |= 1 << (FLAG_ORPHAN + q)
    best_unsplit = None
    for k in range(matched):
        shares = [stream_ctus[q].shares[k] for q in range(4)]
        total = sum(share.cost for share in shares)
        if best_unsplit is None or total < best_unsplit[0]:
            best_unsplit = (total, shares)
            result.updates.append(update_record(index, 0, True, shares[0].mode, total))

    # decision
    split_cost = None
    if all(best is not None for best in best_quadrant):
        split_cost = sum(best.cost for best in best_quadrant)
    result.split_cost = split_cost
    result.unsplit_cost = best_unsplit[0] if best_unsplit else None
    if best_unsplit is not None and (split_cost is None or best_unsplit[0] < split_cost):
        result.decision = "unsplit"
        winners = best_unsplit[1]
        cost = best_unsplit[0]
    elif split_cost is not None:
        result.decision = "split"
        winners = best_quadrant
        cost = split_cost
    else:
        result.decision = "none"
        winners = None
        cost = None

    if winners is None:
        flags |= 1 << FLAG_NO_WINNER
        cost_field = COST_MAX
        modes = [0, 0, 0, 0]
        result.recon = [0] * BEATS_PER_CTU
    else:
        if cost > COST_MAX:
            flags |= 1 << FLAG_SATURATED
        cost_field = saturate(cost)
        modes = [winner.mode for winner in winners]
        result.recon = [word for winner in winners for word in winner.pixels]
    result.flags = flags
    result.summary = summary_beats(index, result.decision == "split", flags, cost_field, modes)
    return result


class CaseResult:
    def __init__(self):
        self.ctus = []
        self.candidates = []

    @property
    def summaries(self):
        return [beat for ctu in self.ctus for beat in ctu.summary]

    @property
    def recon(self):
        return [beat for ctu in self.ctus for beat in ctu.recon]

    @property
    def updates(self):
        return [record for ctu in self.ctus for record in ctu.updates]


def run_engine(source, tables, streams):
    """Results of every CTU that all four streams closed.

    source: pixel words of the CTUs in order, 384 per CTU.
    tables: (lambda, [16 weights]) per CTU.
    streams: four lists of 192-bit candidate beats, as offered.
    """
    parsed = [parse_stream(q, beats) for q, beats in enumerate(streams)]
    decided = min(len(closed) for closed, _ in parsed)
    if len(source) < decided * BEATS_PER_CTU or len(tables) < decided:
        raise ValueError("source or tables shorter than the closed CTUs")
    case = CaseResult()
    for index in range(decided):
        stream_ctus = [parsed[q][0][index] for q in range(4)]
        ctu_source = source[index * BEATS_PER_CTU:(index + 1) * BEATS_PER_CTU]
        case.ctus.append(decide_ctu(index, ctu_source, tables[index], stream_ctus))
        for q in range(4):
            case.candidates += stream_ctus[q].order
    case.parsed = parsed
    return case
