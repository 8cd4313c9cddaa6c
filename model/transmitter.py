import numpy as np

from tic_model import (
    BURSTS, CODED_BITS, KEPT, SAMPLE_TIMES, STEPS, SYMBOLS, TRAINING_START, coded_position, interleave,
)

# normal burst training sequence codes 0 to 7 of 3GPP TS 45.002, section 5.2.3
# "Training sequences", bit 0 first
TRAINING_SEQUENCES = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]


def training_word(code):
    return sum(int(bit) << i for i, bit in enumerate(TRAINING_SEQUENCES[code]))


def soft_table():
    table = []
    for i in range(64):
        v = i if i < 32 else i - 64
        table.append(int(round(127 * np.tanh((4 * v + 2) / 16))))
    return table


# coding

def encode(bits):
    register = [0, 0, 0, 0]
    mother = []
    for u in bits:
        u1, u2, u3, u4 = register
        mother.append(u ^ u3 ^ u4)
        mother.append(u ^ u1 ^ u3 ^ u4)
        register = [u, u1, u2, u3]
    return mother


def coded_block(payload, scheme):
    assert len(payload) == STEPS[scheme] - 4
    mother = encode(list(payload) + [0, 0, 0, 0])
    return [mother[b] for b in KEPT[scheme]]


def burst_bits(coded, training, stealing=1):
    """Returns the 148 bits of each of the four bursts."""
    bursts = [[0] * SYMBOLS for _ in range(BURSTS)]
    for b in range(BURSTS):
        bursts[b][60] = bursts[b][87] = stealing
        for i in range(26):
            bursts[b][TRAINING_START + i] = (training >> i) & 1
    for k in range(CODED_BITS):
        b, j = interleave(k)
        bursts[b][coded_position(j)] = coded[k]
    return bursts


# channel

POWER_PROFILE = np.array([0.45, 0.3, 0.15, 0.1])


def random_channel(rng):
    """Four complex taps per branch with the power profile above, unit total power."""
    scale = np.sqrt(POWER_PROFILE / 2)
    return (rng.normal(size=(2, 4)) + 1j * rng.normal(size=(2, 4))) * scale


def interferer_channel(rng, spread=0.3):
    """The interferer reaches both branches over one tap profile with a complex
    gain per branch, which a weight per branch can cancel, plus an independent
    part per branch holding the fraction spread of its power, which it cannot."""
    scale = np.sqrt(POWER_PROFILE / 2)
    taps = (rng.normal(size=4) + 1j * rng.normal(size=4)) * scale
    gains = (rng.normal(size=2) + 1j * rng.normal(size=2)) / np.sqrt(2)
    return np.sqrt(1 - spread) * np.outer(gains, taps) + np.sqrt(spread) * random_channel(rng)


def transmit(bits, channel):
    """Returns branch samples for the 156 sample times. Symbols outside the burst
    are taken as bit 0 so that every sample sees four symbols."""
    symbols = np.ones(SAMPLE_TIMES + 3)
    symbols[3:3 + SYMBOLS] = 1 - 2 * np.array(bits)
    out = np.zeros((2, SAMPLE_TIMES), dtype=complex)
    for m in range(2):
        for l in range(4):
            out[m] += channel[m, l] * symbols[3 - l:3 - l + SAMPLE_TIMES]
    return out


def quantize(x):
    parts = [np.clip(np.round(p), -32768, 32767).astype(np.int64) for p in (x.real, x.imag)]
    return parts[0], parts[1]


def block_payload(rng, scheme, code, amplitude=2048.0, sir_db=None, snr_db=None, spread=0.3, training=None):
    """Draws one block. Returns the 1,248 payload words and the payload bits."""
    payload = rng.integers(0, 2, STEPS[scheme] - 4)
    training = training_word(code) if training is None else training
    bursts = burst_bits(coded_block(payload, scheme), training)

    interference = None
    if sir_db is not None:
        other_code = (code + 1 + rng.integers(0, 7)) % 8
        other_scheme = int(rng.integers(1, 4))
        other_payload = rng.integers(0, 2, STEPS[other_scheme] - 4)
        interference = burst_bits(coded_block(other_payload, other_scheme), training_word(other_code))

    words = []
    for b in range(BURSTS):
        signal = amplitude * transmit(bursts[b], random_channel(rng))
        if interference is not None:
            gain = amplitude * 10 ** (-sir_db / 20)
            signal += gain * transmit(interference[b], interferer_channel(rng, spread))
        if snr_db is not None:
            sigma = amplitude * 10 ** (-snr_db / 20) / np.sqrt(2)
            signal += sigma * (rng.normal(size=signal.shape) + 1j * rng.normal(size=signal.shape))
        real, imag = quantize(signal)
        for n in range(SAMPLE_TIMES):
            for m in range(2):
                words.append(((int(real[m, n]) & 0xFFFF) << 16) | (int(imag[m, n]) & 0xFFFF))
    return words, [int(bit) for bit in payload]


# packets

def packet(kind, payload, fields=0):
    words = [(kind << 28) | fields] + list(payload)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def block_packet(tag, scheme, code, words):
    return packet(1, words, (tag & 0xFFFF) | ((scheme & 3) << 16) | ((code & 7) << 18))


def training_packet(words=None):
    return packet(2, words if words is not None else [training_word(c) for c in range(8)])


def pass_count_packet(value):
    return packet(3, [value])


def table_packet(table=None):
    table = table if table is not None else soft_table()
    words = [sum((table[4 * i + k] & 0xFF) << (8 * k) for k in range(4)) for i in range(16)]
    return packet(4, words)


def configuration(passes=3):
    return training_packet() + pass_count_packet(passes) + table_packet()
