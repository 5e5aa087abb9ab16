import math

from pdcch_model import (
    CFI_CODEWORDS,
    PERMUTATION,
    available_regs,
    control_symbols,
    crs_signs,
    gold_sequence,
    pcfich_c_init,
    pcfich_regs,
    pdcch_c_init,
    phich_regs,
    pilot_offsets,
    reg_subcarriers,
)

CRC_POLYNOMIAL = (1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1)  # D^16 + D^12 + D^5 + 1
GENERATOR_TAPS = ((0, 2, 3, 5, 6), (0, 1, 2, 3, 6), (0, 1, 2, 4, 6))  # 133, 171, 165 octal


# DCI CODING

def random_payload(rng, size):
    return [rng.getrandbits(1) for _ in range(size)]


def attach_crc(payload, rnti):
    remainder = list(payload) + [0] * 16
    for i in range(len(payload)):
        if remainder[i]:
            for j, tap in enumerate(CRC_POLYNOMIAL):
                remainder[i + j] ^= tap
    parity = remainder[len(payload):]
    mask = [(rnti >> (15 - k)) & 1 for k in range(16)]
    return list(payload) + [p ^ m for p, m in zip(parity, mask)]


def convolutional_encode(bits):
    # Python's negative indices give the tail-biting wrap directly.
    length = len(bits)
    streams = []
    for taps in GENERATOR_TAPS:
        stream = []
        for t in range(length):
            value = 0
            for delay in taps:
                value ^= bits[t - delay]
            stream.append(value)
        streams.append(stream)
    return streams


def subblock_interleave(sequence):
    rows = -(-len(sequence) // 32)
    padded = [None] * (32 * rows - len(sequence)) + list(sequence)
    matrix = [padded[32 * row:32 * row + 32] for row in range(rows)]
    return [matrix[row][column] for column in PERMUTATION for row in range(rows)]


def rate_match(streams, e_bits):
    buffer = []
    for stream in streams:
        buffer.extend(subblock_interleave(stream))
    valid = [bit for bit in buffer if bit is not None]
    return [valid[j % len(valid)] for j in range(e_bits)]


def encode_dci(payload, rnti, level):
    return rate_match(convolutional_encode(attach_crc(payload, rnti)), 72 * level)


# PDCCH MULTIPLEX

def multiplex(pdcchs, m_quad):
    # NIL bits stay None and are sent at zero power.
    bits = [None] * (8 * m_quad)
    for pdcch in pdcchs:
        start = 72 * pdcch["cce"]
        bits[start:start + len(pdcch["bits"])] = pdcch["bits"]
    return bits


def scramble(bits, c_init):
    c = gold_sequence(c_init, len(bits))
    return [None if bit is None else bit ^ c[n] for n, bit in enumerate(bits)]


def qpsk(bits, amplitude):
    symbols = []
    for i in range(0, len(bits), 2):
        if bits[i] is None:
            symbols.append(0j)
        else:
            symbols.append(complex(amplitude * (1 - 2 * bits[i]), amplitude * (1 - 2 * bits[i + 1])))
    return symbols


def interleave_quads(m_quad, cell_id):
    """Return the quadruplet carried by each REG m'."""
    order = [quad for quad in subblock_interleave(list(range(m_quad))) if quad is not None]
    return [order[(m_prime + cell_id) % m_quad] for m_prime in range(m_quad)]


# RESOURCE GRID

def place_sfbc(ports, symbol, subcarriers, quad):
    k0, k1, k2, k3 = subcarriers
    x0, x1, x2, x3 = quad
    for k_a, k_b, first, second in ((k0, k1, x0, x1), (k2, k3, x2, x3)):
        ports[0][symbol][k_a] = first
        ports[0][symbol][k_b] = second
        ports[1][symbol][k_a] = -second.conjugate()
        ports[1][symbol][k_b] = first.conjugate()


def place_pilots(ports, cell_id, sf, n_rb, amplitude):
    offsets = pilot_offsets(cell_id)
    for m, (s0, s1) in enumerate(crs_signs(cell_id, sf, n_rb)):
        for port in range(2):
            ports[port][0][6 * m + offsets[port]] = complex(amplitude * s0, amplitude * s1)


def control_grid(config, sf, cfi, pdcchs, amplitude, rng):
    """Return ports[port][symbol][k] for the control symbols of one subframe."""
    n_rb = config["n_rb"]
    cell_id = config["cell_id"]
    l_ctrl = control_symbols(cfi, n_rb)
    ports = [[[0j] * (12 * n_rb) for _ in range(l_ctrl)] for _ in range(2)]

    place_pilots(ports, cell_id, sf, n_rb, amplitude)

    pcfich_bits = scramble(list(CFI_CODEWORDS[cfi]), pcfich_c_init(cell_id, sf))
    pcfich_symbols = qpsk(pcfich_bits, amplitude)
    for i, g in enumerate(pcfich_regs(cell_id, n_rb)):
        place_sfbc(ports, 0, reg_subcarriers(0, g, cell_id), pcfich_symbols[4 * i:4 * i + 4])

    # PHICH carries random QPSK; the block only skips these REGs
    for g in sorted(phich_regs(cell_id, n_rb, config["ng"])):
        filler = qpsk([rng.getrandbits(1) for _ in range(8)], amplitude)
        place_sfbc(ports, 0, reg_subcarriers(0, g, cell_id), filler)

    regs = available_regs(cell_id, n_rb, config["ng"], l_ctrl)
    m_quad = len(regs)
    bits = scramble(multiplex(pdcchs, m_quad), pdcch_c_init(cell_id, sf))
    symbols = qpsk(bits, amplitude)
    carried = interleave_quads(m_quad, cell_id)
    for m_prime, (symbol, g) in enumerate(regs):
        quad = carried[m_prime]
        place_sfbc(ports, symbol, reg_subcarriers(symbol, g, cell_id), symbols[4 * quad:4 * quad + 4])
    return ports


def data_symbol(n_rb, amplitude, rng):
    return [[qpsk([rng.getrandbits(1), rng.getrandbits(1)], amplitude)[0] for _ in range(12 * n_rb)]
            for _ in range(2)]


# CHANNEL

def random_gain(rng):
    while True:
        gain = complex(2 * rng.random() - 1, 2 * rng.random() - 1)
        if gain.real * gain.real + gain.imag * gain.imag >= 0.35 * 0.35:
            return gain


def random_channel(rng):
    """Return gains[port][antenna] = (gain at k = 0, gain at the top subcarrier)."""
    return [[(random_gain(rng), random_gain(rng)) for _ in range(2)] for _ in range(2)]


def channel_gain(gains, port, antenna, k, subcarriers):
    low, high = gains[port][antenna]
    return low + (high - low) * (k / (subcarriers - 1))


def mean_channel_power(gains, subcarriers):
    total = 0.0
    for k in range(subcarriers):
        for port in range(2):
            for antenna in range(2):
                gain = channel_gain(gains, port, antenna, k, subcarriers)
                total += gain.real * gain.real + gain.imag * gain.imag
    return total / subcarriers


def gaussian(rng):
    # Irwin-Hall sum of twelve uniforms: only exact IEEE additions, so every platform agrees.
    return sum(rng.random() for _ in range(12)) - 6.0


def quantize(value):
    return max(-32768, min(32767, math.floor(value + 0.5)))


def receive_symbol(ports_symbol, gains, sigma, rng):
    """ports_symbol[port][k] -> received[antenna][k] = (I, Q) after channel, noise and quantization."""
    subcarriers = len(ports_symbol[0])
    received = []
    for antenna in range(2):
        samples = []
        for k in range(subcarriers):
            value = (channel_gain(gains, 0, antenna, k, subcarriers) * ports_symbol[0][k]
                     + channel_gain(gains, 1, antenna, k, subcarriers) * ports_symbol[1][k])
            samples.append((quantize(value.real + sigma * gaussian(rng)),
                            quantize(value.imag + sigma * gaussian(rng))))
        received.append(samples)
    return received


# FFT WORDS

def word_order(n_rb, order, rng):
    count = 6 * n_rb
    if order == "ascending":
        return list(range(count))
    if order == "natural":
        return list(range(3 * n_rb, count)) + list(range(3 * n_rb))
    indices = list(range(count))
    rng.shuffle(indices)
    return indices


def pack_word(received, index):
    data = 0
    for half in range(2):
        for antenna in range(2):
            sample_i, sample_q = received[antenna][2 * index + half]
            base = 64 * half + 32 * antenna
            data |= ((sample_i & 0xFFFF) | ((sample_q & 0xFFFF) << 16)) << base
    return data


def transmit_subframe(config, sf, cfi, pdcchs, channel, rng):
    """Return the FFT words (symbol, word, data) of one subframe in sending order."""
    n_rb = config["n_rb"]
    amplitude = channel["amplitude"]
    ports = control_grid(config, sf, cfi, pdcchs, amplitude, rng)
    symbols = [[ports[0][symbol], ports[1][symbol]] for symbol in range(len(ports[0]))]
    if channel.get("extra"):
        symbols.append(data_symbol(n_rb, amplitude, rng))

    words = []
    for symbol, ports_symbol in enumerate(symbols):
        received = receive_symbol(ports_symbol, channel["gains"], channel["sigma"], rng)
        for index in word_order(n_rb, channel["order"], rng):
            words.append((symbol, index, pack_word(received, index)))
    return words
