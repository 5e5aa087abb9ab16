import functools

BANDWIDTHS = (6, 15, 25, 50, 75, 100)
LEVELS = (1, 2, 4, 8)

# Sub-block interleaver column order of 36.212, shared by the REG interleaver and rate matching
PERMUTATION = (1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
               0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30)

INTERPOLATION_WEIGHTS = (0, 683, 1365, 2048, 2731, 3413)

CFI_CODEWORDS = {
    1: ((0, 1, 1) * 11)[:32],
    2: ((1, 0, 1) * 11)[:32],
    3: ((1, 1, 0) * 11)[:32],
}

# Search space groups in schedule order: space, level, candidates
SEARCH_GROUPS = (
    ("ue", 1, 6),
    ("ue", 2, 6),
    ("common", 4, 4),
    ("common", 8, 2),
    ("ue", 4, 2),
    ("ue", 8, 2),
)


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def saturate(value, limit):
    return max(-limit, min(limit, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# GOLD SEQUENCE

def gold_sequence(c_init, length):
    # Both registers hold a 31-bit window and advance 28 bits per step,
    # the most that the x(n+3) tap allows without reading new bits.
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    mask = (1 << 28) - 1
    total = 1600 + length
    bits = []
    while len(bits) < total:
        chunk = x1 ^ x2
        bits.extend((chunk >> j) & 1 for j in range(28))
        x1 = (x1 >> 28) | (((x1 ^ (x1 >> 3)) & mask) << 3)
        x2 = (x2 >> 28) | (((x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & mask) << 3)
    return bits[1600:total]


def crs_c_init(cell_id, sf):
    return 1024 * (7 * (2 * sf + 1) + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def pcfich_c_init(cell_id, sf):
    return (sf + 1) * (2 * cell_id + 1) * 512 + cell_id


def pdcch_c_init(cell_id, sf):
    return sf * 512 + cell_id


# CONFIGURATION

def control_symbols(cfi, n_rb):
    return cfi + 1 if n_rb <= 10 else cfi


def phich_groups(ng_code, n_rb):
    divisor = (48, 16, 8, 4)[ng_code]
    return -(-n_rb // divisor)


def pilot_offsets(cell_id):
    v_shift = cell_id % 6
    return v_shift, (v_shift + 3) % 6


# FFT WORDS

def unpack_words(words, n_rb):
    """Return grid[symbol][antenna][k] = (I, Q) for symbols 0..3."""
    grid = {}
    taken = {}
    for symbol, index, data in words:
        if symbol >= 4:
            continue
        if symbol not in grid:
            grid[symbol] = [[None] * (12 * n_rb) for _ in range(2)]
            taken[symbol] = 0
        for half in range(2):
            k = 2 * index + half
            for antenna in range(2):
                base = 64 * half + 32 * antenna
                grid[symbol][antenna][k] = (signed(data >> base, 16), signed(data >> (base + 16), 16))
        taken[symbol] += 1
    for symbol, count in taken.items():
        if count != 6 * n_rb:
            raise ValueError("symbol %d has %d words, expected %d" % (symbol, count, 6 * n_rb))
    return grid


# CHANNEL ESTIMATION

def crs_signs(cell_id, sf, n_rb):
    c = gold_sequence(crs_c_init(cell_id, sf), 4 * 110)
    signs = []
    for m in range(2 * n_rb):
        shifted = m + 110 - n_rb
        signs.append((1 - 2 * c[2 * shifted], 1 - 2 * c[2 * shifted + 1]))
    return signs


def estimate_pilots(symbol0, cell_id, sf, n_rb):
    """Return table[m][port][antenna] = (hI, hQ)."""
    offsets = pilot_offsets(cell_id)
    table = []
    for m, (s0, s1) in enumerate(crs_signs(cell_id, sf, n_rb)):
        entry = []
        for port in range(2):
            k = 6 * m + offsets[port]
            per_antenna = []
            for antenna in range(2):
                y_i, y_q = symbol0[antenna][k]
                per_antenna.append(((s0 * y_i + s1 * y_q) >> 1, (s0 * y_q - s1 * y_i) >> 1))
            entry.append(per_antenna)
        table.append(entry)
    return table


def pilot_word(entry):
    word = 0
    fields = (entry[0][0], entry[0][1], entry[1][0], entry[1][1])
    for position, (h_i, h_q) in enumerate(fields):
        word |= ((h_i & 0xFFFF) | ((h_q & 0xFFFF) << 16)) << (32 * position)
    return word


def interpolate(table, port, antenna, k, offset, n_rb):
    t = k - offset
    if t < 0:
        return table[0][port][antenna]
    m, d = divmod(t, 6)
    if m >= 2 * n_rb - 1:
        return table[2 * n_rb - 1][port][antenna]
    low_i, low_q = table[m][port][antenna]
    high_i, high_q = table[m + 1][port][antenna]
    weight = INTERPOLATION_WEIGHTS[d]
    return (low_i + (((high_i - low_i) * weight) >> 12),
            low_q + (((high_q - low_q) * weight) >> 12))


# COMBINING AND LLRS

def reg_subcarriers(symbol, g, cell_id):
    if symbol == 0:
        offsets = pilot_offsets(cell_id)
        return [k for k in range(6 * g, 6 * g + 6) if k % 6 not in offsets]
    return [4 * g, 4 * g + 1, 4 * g + 2, 4 * g + 3]


def combine_pair(grid_symbol, table, k_a, k_b, cell_id, n_rb):
    offsets = pilot_offsets(cell_id)
    re0 = im0 = re1 = im1 = 0
    for antenna in range(2):
        h0i, h0q = interpolate(table, 0, antenna, k_a, offsets[0], n_rb)
        h1i, h1q = interpolate(table, 1, antenna, k_a, offsets[1], n_rb)
        rai, raq = grid_symbol[antenna][k_a]
        rbi, rbq = grid_symbol[antenna][k_b]
        re0 += h0i * rai + h0q * raq + h1i * rbi + h1q * rbq
        im0 += h0i * raq - h0q * rai + h1q * rbi - h1i * rbq
        re1 += h0i * rbi + h0q * rbq - h1i * rai - h1q * raq
        im1 += h0i * rbq - h0q * rbi - h1q * rai + h1i * raq
    return re0, im0, re1, im1


def llr(value, shift):
    return saturate(rnd(value, shift), 7)


def reg_llrs(grid, table, symbol, g, config):
    k0, k1, k2, k3 = reg_subcarriers(symbol, g, config["cell_id"])
    values = []
    for k_a, k_b in ((k0, k1), (k2, k3)):
        values.extend(combine_pair(grid[symbol], table, k_a, k_b, config["cell_id"], config["n_rb"]))
    return [llr(value, config["llr_shift"]) for value in values]


# PCFICH AND PHICH

def pcfich_regs(cell_id, n_rb):
    return [((cell_id % (2 * n_rb)) + (i * n_rb) // 2) % (2 * n_rb) for i in range(4)]


def decode_cfi(llrs, cell_id, sf):
    c = gold_sequence(pcfich_c_init(cell_id, sf), 32)
    descrambled = [-value if c[n] else value for n, value in enumerate(llrs)]
    best_cfi, best_corr = 0, None
    for cfi in (1, 2, 3):
        corr = sum(value * (1 - 2 * bit) for value, bit in zip(descrambled, CFI_CODEWORDS[cfi]))
        if best_corr is None or corr > best_corr:
            best_cfi, best_corr = cfi, corr
    return best_cfi


def phich_regs(cell_id, n_rb, ng_code):
    pcfich = set(pcfich_regs(cell_id, n_rb))
    remaining = [g for g in range(2 * n_rb) if g not in pcfich]
    count = len(remaining)
    used = set()
    for group in range(phich_groups(ng_code, n_rb)):
        for i in range(3):
            used.add(remaining[(cell_id + group + (i * count) // 3) % count])
    return used


# REG ORDER AND INTERLEAVER

def available_regs(cell_id, n_rb, ng_code, l_ctrl):
    """Return the PDCCH REGs as (symbol, g) in m' order."""
    reserved = set(pcfich_regs(cell_id, n_rb)) | phich_regs(cell_id, n_rb, ng_code)
    order = []
    for k in range(12 * n_rb):
        for symbol in range(l_ctrl):
            if symbol == 0:
                if k % 6 == 0 and k // 6 not in reserved:
                    order.append((0, k // 6))
            elif k % 4 == 0:
                order.append((symbol, k // 4))
    return order


def interleaver_order(m_quad):
    """Return wbar(0..m_quad-1), the quadruplet read order before the cyclic shift."""
    rows = -(-m_quad // 32)
    dummies = 32 * rows - m_quad
    order = []
    for column in PERMUTATION:
        for row in range(rows):
            position = 32 * row + column
            if position >= dummies:
                order.append(position - dummies)
    return order


# LLR STORE

def store_words(llrs, m_quad):
    # Nibbles above 8*M_quad in the last word are not written by the block; they read 0 here.
    words = []
    for address in range(-(-m_quad // 4)):
        word = 0
        for slot in range(32):
            n = 32 * address + slot
            if n < 8 * m_quad:
                word |= (llrs[n] & 0xF) << (4 * slot)
        words.append(word)
    return words


def deinterleave(reg_values, cell_id, m_quad):
    """reg_values[m'] holds the 8 LLRs of REG m'; return the LLR store contents by bit n."""
    wbar = interleaver_order(m_quad)
    llrs = [0] * (8 * m_quad)
    for m_prime, values in enumerate(reg_values):
        quad = wbar[(m_prime + cell_id) % m_quad]
        llrs[8 * quad:8 * quad + 8] = values
    return llrs


def descramble(llrs, cell_id, sf):
    c = gold_sequence(pdcch_c_init(cell_id, sf), len(llrs))
    return [-value if c[n] else value for n, value in enumerate(llrs)]


# CANDIDATES

def hash_start(rnti, sf):
    y = rnti
    for _ in range(sf + 1):
        y = (39827 * y) % 65537
    return y


def schedule_candidates(n_cce, y):
    schedule = []
    for size in (0, 1):
        common = {4: set(), 8: set()}
        for space, level, count in SEARCH_GROUPS:
            spread = n_cce // level
            for m in range(min(count, spread)):
                if space == "common":
                    first = level * m
                    common[level].add(first)
                else:
                    first = level * ((y + m) % spread)
                    if level in common and first in common[level]:
                        continue
                schedule.append({"size": size, "space": space, "level": level, "cce": first, "m": m})
    return schedule


# CANDIDATE TABLE

ENGINE_COUNTS = (2, 3)


def candidate_table(schedule, engines=2):
    """Cut the schedule into rounds; return them in table order as (unit, schedule indices).

    The pair takes a candidate and the next one when it has the same size. With three engines
    the rounds alternate between the pair and the third engine, which takes one candidate."""
    if engines not in ENGINE_COUNTS:
        raise ValueError("%d engines, the block is built with %s" % (engines, " or ".join(map(str, ENGINE_COUNTS))))
    rounds = []
    unit = "pair"
    index = 0
    while index < len(schedule):
        taken = 1
        if unit == "pair" and index + 1 < len(schedule) and schedule[index + 1]["size"] == schedule[index]["size"]:
            taken = 2
        rounds.append((unit, list(range(index, index + taken))))
        index += taken
        if engines == 3:
            unit = "third" if unit == "pair" else "pair"
    return rounds


def table_order(rounds):
    return [index for _, indices in rounds for index in indices]


def round_places(rounds):
    """Return, by schedule index, the engine (0 and 1 the pair, 2 the third) and the unit's round number."""
    places = {}
    counts = {"pair": 0, "third": 0}
    for unit, indices in rounds:
        for slot, index in enumerate(indices):
            places[index] = (2 if unit == "third" else slot, counts[unit])
        counts[unit] += 1
    return [places[index] for index in sorted(places)]


# DE-RATE-MATCHING

@functools.lru_cache(maxsize=None)
def circular_buffer(k_bits):
    """Return the non-NULL entries of w as (stream, index) in buffer order."""
    rows = -(-k_bits // 32)
    dummies = 32 * rows - k_bits
    entries = []
    for stream in range(3):
        for k in range(32 * rows):
            column, row = divmod(k, rows)
            position = 32 * row + PERMUTATION[column]
            if position >= dummies:
                entries.append((stream, position - dummies))
    return tuple(entries)


def derate_match(llrs, k_bits):
    entries = circular_buffer(k_bits)
    soft = [[0] * k_bits for _ in range(3)]
    for k, value in enumerate(llrs):
        stream, index = entries[k % len(entries)]
        soft[stream][index] = saturate(soft[stream][index] + value, 31)
    return [[saturate(value, 12) for value in row] for row in soft]


# The cases receive every subframe once for each engine count, so decodes are kept.
@functools.lru_cache(maxsize=None)
def decode_candidate(llrs, k_bits):
    soft = derate_match(llrs, k_bits)
    return soft, viterbi_decode(soft)


# VITERBI

def _encoder_outputs():
    table = []
    for state in range(64):
        u1, u2, u3 = (state >> 5) & 1, (state >> 4) & 1, (state >> 3) & 1
        u4, u5, u6 = (state >> 2) & 1, (state >> 1) & 1, state & 1
        row = []
        for u in range(2):
            d0 = u ^ u2 ^ u3 ^ u5 ^ u6
            d1 = u ^ u1 ^ u2 ^ u3 ^ u6
            d2 = u ^ u1 ^ u2 ^ u4 ^ u6
            row.append(d0 | (d1 << 1) | (d2 << 2))
        table.append(row)
    return table


ENCODER_OUTPUTS = _encoder_outputs()


def lower_wins(upper, lower):
    return 1 <= ((lower - upper) & 1023) <= 511


def acs_step(metrics, x0, x1, x2):
    branch = [(-x0 if pattern & 1 else x0) + (-x1 if pattern & 2 else x1) + (-x2 if pattern & 4 else x2)
              for pattern in range(8)]
    new = [0] * 64
    decisions = [0] * 64
    for state in range(64):
        u = state >> 5
        upper = 2 * (state & 31)
        lower = upper + 1
        m0 = (metrics[upper] + branch[ENCODER_OUTPUTS[upper][u]]) & 1023
        m1 = (metrics[lower] + branch[ENCODER_OUTPUTS[lower][u]]) & 1023
        if lower_wins(m0, m1):
            new[state] = m1
            decisions[state] = 1
        else:
            new[state] = m0
    return new, decisions


def viterbi_decode(soft):
    x0, x1, x2 = soft
    k_bits = len(x0)

    # wrap-around pass
    metrics = [0] * 64
    for i in range(k_bits):
        metrics, _ = acs_step(metrics, x0[i], x1[i], x2[i])

    # survivor pass
    survivors = []
    for i in range(k_bits):
        metrics, decisions = acs_step(metrics, x0[i], x1[i], x2[i])
        survivors.append(decisions)

    best = 0
    for state in range(1, 64):
        if lower_wins(metrics[best], metrics[state]):
            best = state

    # traceback
    bits = [0] * k_bits
    state = best
    for i in range(k_bits - 1, -1, -1):
        bits[i] = state >> 5
        state = 2 * (state & 31) + survivors[i][state]
    return bits


# CRC

def crc16(bits):
    register = 0
    for bit in bits:
        feedback = bit ^ (register >> 15)
        register = ((register << 1) & 0xFFFF) ^ (0x1021 if feedback else 0)
    return register


def crc_passes(decoded, payload_bits, rnti):
    received = 0
    for bit in decoded[payload_bits:payload_bits + 16]:
        received = (received << 1) | bit
    return received == crc16(decoded[:payload_bits]) ^ rnti


# VERDICT

def dci_word(payload, decode, sf, last):
    word = 0
    for i, bit in enumerate(payload):
        word |= bit << (79 - i)
    word |= decode["cce"] << 9
    word |= LEVELS.index(decode["level"]) << 7
    word |= decode["size"] << 6
    word |= (1 if decode["space"] == "ue" else 0) << 5
    word |= sf << 1
    return word | last


def verdict(decodes, sf):
    """Return the DCI words of a subframe; no word means a sleep request."""
    passed = [entry for entry in decodes if entry["pass"]]
    words = []
    for index, entry in enumerate(passed):
        last = 1 if index == len(passed) - 1 else 0
        words.append(dci_word(entry["payload"], entry, sf, last))
    return words


def abandoned_verdict(decodes, sf, taken):
    """Return the DCI words of a subframe abandoned after the verdict took its first results.

    The held grant leaves with the last-grant flag, so the words are those of the passing
    candidates among the first taken decodes, the last one flagged."""
    return verdict(decodes[:taken], sf)


# SUBFRAME

def receive_subframe(config, sf, words, engines=2):
    """Run one subframe through the block with 2 or 3 engines; return every intermediate result."""
    n_rb = config["n_rb"]
    cell_id = config["cell_id"]
    grid = unpack_words(words, n_rb)
    result = {}

    table = estimate_pilots(grid[0], cell_id, sf, n_rb)
    result["pilots"] = [pilot_word(entry) for entry in table]

    pcfich = []
    for g in pcfich_regs(cell_id, n_rb):
        pcfich.extend(reg_llrs(grid, table, 0, g, config))
    cfi = decode_cfi(pcfich, cell_id, sf)
    l_ctrl = control_symbols(cfi, n_rb)
    result["cfi"] = cfi
    result["l_ctrl"] = l_ctrl

    regs = available_regs(cell_id, n_rb, config["ng"], l_ctrl)
    m_quad = len(regs)
    n_cce = m_quad // 9
    result["m_quad"] = m_quad
    result["n_cce"] = n_cce

    reg_values = [reg_llrs(grid, table, symbol, g, config) for symbol, g in regs]
    combined = deinterleave(reg_values, cell_id, m_quad)
    llrs = descramble(combined, cell_id, sf)
    result["llr_combined"] = store_words(combined, m_quad)
    result["llr_descrambled"] = store_words(llrs, m_quad)

    y = hash_start(config["rnti"], sf)
    result["y"] = y
    schedule = schedule_candidates(n_cce, y)
    rounds = candidate_table(schedule, engines)
    places = round_places(rounds)
    result["rounds"] = rounds

    # results are taken in table order
    sizes = (config["size_a"], config["size_b"])
    decodes = []
    for index in table_order(rounds):
        candidate = schedule[index]
        payload_bits = sizes[candidate["size"]]
        k_bits = payload_bits + 16
        start = 72 * candidate["cce"]
        soft, decoded = decode_candidate(tuple(llrs[start:start + 72 * candidate["level"]]), k_bits)
        entry = dict(candidate)
        entry["engine"], entry["round"] = places[index]
        entry["soft"] = soft
        entry["decoded"] = decoded
        entry["payload"] = decoded[:payload_bits]
        entry["pass"] = crc_passes(decoded, payload_bits, config["rnti"])
        decodes.append(entry)
    result["decodes"] = decodes
    result["dci"] = verdict(decodes, sf)
    result["sleep"] = not result["dci"]
    return result
