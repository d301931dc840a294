"""Reference model of the txe transmit path, exact to the bit at the block's ports."""

import random

FRAME_BLOCKS = 50
BLOCK_BITS = 65
AUX_POSITION = FRAME_BLOCKS * BLOCK_BITS
CRC_BITS = 8
FRAME_BITS = AUX_POSITION + 1 + CRC_BITS
INFO_BITS = 1723
PARITY_BITS = 325
CODED_BITS = INFO_BITS + PARITY_BITS
UNCODED_BITS = FRAME_BITS - INFO_BITS
ROWS_PER_WORD = 7
GEN_WORDS = 247
BANKS = 9
BANK_WIDTH = 256
BANK_DEPTH = 256
SYMBOLS = CODED_BITS // 4
PAIRS = 4
VECTORS = SYMBOLS * 2 // PAIRS
MAX_TAPS = 10
BUFFER_WORDS = 57
BUFFER_WORD_BITS = 64
SCRAMBLER_LENGTH = 58
SCRAMBLER_TAP = 39
CRC_POLY = 0x07
IDLE_BLOCK = 0x3D
COEF_BITS = 12
SYMBOL_BITS = 10
SUM_BITS = 20

BANK_MASK = (1 << BANK_WIDTH) - 1


def bits_of(value, width):
    return [(value >> i) & 1 for i in range(width)]


def value_of(bits):
    value = 0
    for i, bit in enumerate(bits):
        value |= bit << i
    return value


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# Framer

def crc8(bits):
    crc = 0
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return [(crc >> (7 - i)) & 1 for i in range(CRC_BITS)]


def frame_bits(blocks, aux):
    assert len(blocks) == FRAME_BLOCKS
    bits = []
    for block in blocks:
        bits.extend(bits_of(block, BLOCK_BITS))
    bits.append(aux & 1)
    bits.extend(crc8(bits))
    assert len(bits) == FRAME_BITS
    return bits


def close_frame(blocks):
    """Blocks of a frame that TX_ENABLE closed after len(blocks) blocks."""
    return list(blocks) + [IDLE_BLOCK] * (FRAME_BLOCKS - len(blocks))


class Scrambler:
    """Self-synchronizing scrambler 1 + x^39 + x^58, state carried across frames."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.history = [1] * SCRAMBLER_LENGTH

    def run(self, bits):
        history = self.history
        out = []
        for bit in bits:
            scrambled = bit ^ history[-SCRAMBLER_TAP] ^ history[-SCRAMBLER_LENGTH]
            history.append(scrambled)
            out.append(scrambled)
        self.history = history[-SCRAMBLER_LENGTH:]
        return out


# LDPC generator and encoder

class Generator:
    """Parity part P of the systematic generator, one 325-bit row per information bit."""

    def __init__(self, rows):
        assert len(rows) == INFO_BITS
        self.rows = list(rows)

    @classmethod
    def random(cls, seed):
        rng = random.Random(seed)
        return cls([rng.getrandbits(PARITY_BITS) for _ in range(INFO_BITS)])

    def parity(self, info):
        accumulator = 0
        for i, bit in enumerate(info[:INFO_BITS]):
            if bit:
                accumulator ^= self.rows[i]
        return bits_of(accumulator, PARITY_BITS)

    def word(self, k):
        word = 0
        for r in range(ROWS_PER_WORD):
            i = ROWS_PER_WORD * k + r
            if i >= INFO_BITS:
                break
            row = self.rows[i]
            for j in range(PARITY_BITS):
                if (row >> j) & 1:
                    word |= 1 << (ROWS_PER_WORD * j + r)
        return word

    def bank_images(self):
        images = [[0] * BANK_DEPTH for _ in range(BANKS)]
        for k in range(GEN_WORDS):
            word = self.word(k)
            for bank in range(BANKS):
                images[bank][k] = (word >> (BANK_WIDTH * bank)) & BANK_MASK
        return images

    @classmethod
    def from_bank_images(cls, images):
        rows = [0] * INFO_BITS
        for k in range(GEN_WORDS):
            word = 0
            for bank in range(BANKS):
                word |= images[bank][k] << (BANK_WIDTH * bank)
            for r in range(ROWS_PER_WORD):
                i = ROWS_PER_WORD * k + r
                if i >= INFO_BITS:
                    break
                row = 0
                for j in range(PARITY_BITS):
                    row |= ((word >> (ROWS_PER_WORD * j + r)) & 1) << j
                rows[i] = row
        return cls(rows)


def parity_by_schedule(info, images):
    """Parity as the encoder forms it: seven information bits against one generator word per cycle."""
    accumulator = [0] * PARITY_BITS
    for k in range(GEN_WORDS):
        word = 0
        for bank in range(BANKS):
            word |= images[bank][k] << (BANK_WIDTH * bank)
        chunk = [0] * ROWS_PER_WORD
        for r in range(ROWS_PER_WORD):
            i = ROWS_PER_WORD * k + r
            if i < INFO_BITS:
                chunk[r] = info[i]
        for j in range(PARITY_BITS):
            column = 0
            for r in range(ROWS_PER_WORD):
                column ^= chunk[r] & ((word >> (ROWS_PER_WORD * j + r)) & 1)
            accumulator[j] ^= column
    return accumulator


# Frame buffer layout

def buffer_image(scrambled, parity):
    words = [0] * BUFFER_WORDS
    for n, bit in enumerate(scrambled):
        words[n // BUFFER_WORD_BITS] |= bit << (n % BUFFER_WORD_BITS)
    for j in range(5):
        words[56] |= parity[j] << j
    for j in range(5, PARITY_BITS):
        offset = j - 5
        words[51 + offset // BUFFER_WORD_BITS] |= parity[j] << (offset % BUFFER_WORD_BITS)
    return words


def unpack_buffer(words):
    scrambled = []
    for n in range(FRAME_BITS):
        scrambled.append((words[n // BUFFER_WORD_BITS] >> (n % BUFFER_WORD_BITS)) & 1)
    parity = [(words[56] >> j) & 1 for j in range(5)]
    for j in range(5, PARITY_BITS):
        offset = j - 5
        parity.append((words[51 + offset // BUFFER_WORD_BITS] >> (offset % BUFFER_WORD_BITS)) & 1)
    return scrambled, parity


# Mapper

def dsq_levels(coded4, uncoded3):
    c0, c1, c2, c3 = coded4
    u0, u1, u2 = uncoded3
    a = 4 * u1 + 2 * u0 + c1
    b = 4 * u2 + 2 * (c3 ^ u0) + c2
    i = 2 * a + c0
    j = 2 * b + c0
    return 2 * i - 15, 2 * j - 15


def map_frame(scrambled, parity):
    """Level vectors of one frame: vector v holds one level for each pair."""
    info = scrambled[:INFO_BITS]
    uncoded = scrambled[INFO_BITS:]
    coded = info + parity
    vectors = [[0] * PAIRS for _ in range(VECTORS)]
    for s in range(SYMBOLS):
        first, second = dsq_levels(coded[4 * s:4 * s + 4], uncoded[3 * s:3 * s + 3])
        pair = s % PAIRS
        vector = 2 * (s // PAIRS)
        vectors[vector][pair] = first
        vectors[vector + 1][pair] = second
    return vectors


def vector_uses_parity(vector, pair):
    symbol = PAIRS * (vector // 2) + pair
    return 4 * symbol + 3 >= INFO_BITS


# Precoder

class Precoder:
    """Tomlinson-Harashima precoder of one pair, in the block's integer units."""

    def __init__(self, coefs, taps):
        assert len(coefs) >= taps
        self.coefs = [signed(c, COEF_BITS) for c in coefs[:taps]]
        self.taps = taps
        self.clear()
        self.wrapped_high = 0
        self.wrapped_low = 0

    def clear(self):
        self.history = [0] * self.taps

    def step(self, level):
        total = level << 15
        for k in range(self.taps):
            total -= self.coefs[k] * self.history[k]
        unwrapped = total >> 10
        if unwrapped >= 1 << (SYMBOL_BITS - 1):
            self.wrapped_high += 1
        if unwrapped < -(1 << (SYMBOL_BITS - 1)):
            self.wrapped_low += 1
        code = (total >> 10) & ((1 << SYMBOL_BITS) - 1)
        self.history = [signed(code, SYMBOL_BITS)] + self.history[:-1]
        return code


def precode(vectors, coef_table, taps):
    """Symbol words of a level-vector stream that starts from cleared history."""
    precoders = [Precoder(coef_table[pair], taps) for pair in range(PAIRS)]
    words = []
    for vector in vectors:
        word = 0
        for pair in range(PAIRS):
            word |= precoders[pair].step(vector[pair]) << (SYMBOL_BITS * pair)
        words.append(word)
    return words, precoders


# Whole transmit path

class Transmitter:
    """Blocks in, frames of level vectors out; one instance per TX-domain reset."""

    def __init__(self, generator, aux):
        self.generator = generator
        self.aux = aux
        self.scrambler = Scrambler()

    def frame(self, blocks, aux=None, crc_error=False):
        bits = frame_bits(blocks, self.aux if aux is None else aux)
        if crc_error:
            bits[FRAME_BITS - 1] ^= 1
        scrambled = self.scrambler.run(bits)
        parity = self.generator.parity(scrambled[:INFO_BITS])
        return {
            "bits": bits,
            "scrambled": scrambled,
            "parity": parity,
            "buffer": buffer_image(scrambled, parity),
            "vectors": map_frame(scrambled, parity),
        }


def pcs_stream(seed, count):
    rng = random.Random(seed)
    return [rng.getrandbits(BLOCK_BITS) for _ in range(count)]


def frames_of(generator, aux, blocks_by_frame, crc_errors=()):
    """Frames from one TX reset on; aux is one value or one value per frame, and the frames
    numbered in crc_errors carry the CRC error (CTRL.CRC_ERR)."""
    auxes = aux if isinstance(aux, list) else [aux] * len(blocks_by_frame)
    transmitter = Transmitter(generator, auxes[0])
    return [transmitter.frame(blocks, a, f in crc_errors)
            for f, (blocks, a) in enumerate(zip(blocks_by_frame, auxes))]


def descramble(scrambled, history=None):
    """Receiver side of the scrambler; history is the last 58 line bits, all ones after reset."""
    history = list(history) if history is not None else [1] * SCRAMBLER_LENGTH
    out = []
    for bit in scrambled:
        out.append(bit ^ history[-SCRAMBLER_TAP] ^ history[-SCRAMBLER_LENGTH])
        history.append(bit)
        history = history[-SCRAMBLER_LENGTH:]
    return out, history


def plain_schedule(stream, frames):
    return [stream[FRAME_BLOCKS * f:FRAME_BLOCKS * (f + 1)] for f in range(frames)]


def closing_schedule(stream, frames, closed_frame, taken):
    """Full frames, then frame closed_frame closed after taken blocks, then the stream goes on."""
    schedule = []
    position = 0
    for f in range(frames):
        if f == closed_frame:
            schedule.append(close_frame(stream[position:position + taken]))
            position += taken
        else:
            schedule.append(stream[position:position + FRAME_BLOCKS])
            position += FRAME_BLOCKS
    return schedule


def self_check(seed=1):
    """Checks the model's own layouts against each other."""
    generator = Generator.random(seed)
    images = generator.bank_images()
    for bank in range(BANKS):
        for k in range(GEN_WORDS, BANK_DEPTH):
            assert images[bank][k] == 0
    assert Generator.from_bank_images(images).rows == generator.rows
    stream = pcs_stream(seed, FRAME_BLOCKS)
    frame = frames_of(generator, 1, [stream])[0]
    info = frame["scrambled"][:INFO_BITS]
    assert parity_by_schedule(info, images) == frame["parity"]
    assert unpack_buffer(frame["buffer"]) == (frame["scrambled"], frame["parity"])
    assert crc8(frame["bits"][:AUX_POSITION + 1] + frame["bits"][AUX_POSITION + 1:]) == [0] * CRC_BITS
    levels = sorted({level for vector in frame["vectors"] for level in vector})
    assert set(levels) <= set(range(-15, 16, 2))

    # a CRC error changes frame bit 3,258 alone, which a receiver sees after descrambling
    clean = frames_of(generator, 1, [stream, stream])
    hit = frames_of(generator, 1, [stream, stream], crc_errors=(0,))
    history = None
    for f in range(2):
        received, history = descramble(hit[f]["scrambled"], history)
        differing = [n for n in range(FRAME_BITS) if received[n] != clean[f]["bits"][n]]
        assert differing == ([FRAME_BITS - 1] if f == 0 else []), differing
        assert (crc8(received[:AUX_POSITION + 1]) == received[AUX_POSITION + 1:]) == (f != 0)
    assert hit[1]["scrambled"] != clean[1]["scrambled"]
    return True


if __name__ == "__main__":
    self_check()
    print("model self-check passed")
