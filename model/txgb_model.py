BLOCK_BITS = 132
HEADER_BITS = 4
PAYLOAD_BITS = 128
IDLE_HEADER = 0xC
FRAME_BLOCKS = 12
PIECE_BLOCKS = 4
PIECE_BITS = 24
SEED_BITS = 23

FIELD_POLYNOMIAL = 0x11D
ALPHA = 0x02
PARITY_BYTES = 6
MESSAGE_BYTES = 99
GENERATOR_PLAN = (0x01, 0x3F, 0x01, 0xDA, 0x20, 0xE3, 0x26)

LANE_WORD_BITS = (80, 80, 64)


class DecodeError(Exception):
    pass


def mask(width):
    return (1 << width) - 1


# BLOCKS

def data_block(header, payload):
    return (header & mask(HEADER_BITS)) | ((payload & mask(PAYLOAD_BITS)) << HEADER_BITS)


def idle_block():
    return IDLE_HEADER


def block_header(block):
    return block & mask(HEADER_BITS)


def block_payload(block):
    return block >> HEADER_BITS


def is_idle(block):
    return block == IDLE_HEADER


# SCRAMBLER

class ScramblerSequence:
    """The sequence a(n) from a 23-bit seed, handed out 128 bits per block."""

    def __init__(self, seed):
        self.state = seed & mask(SEED_BITS)  # bit i holds a(n + i)

    def next_bit(self):
        state = self.state
        bit = state & 1
        feedback = (state >> 21) ^ (state >> 16) ^ (state >> 8) ^ (state >> 5) ^ (state >> 2) ^ state
        self.state = (state >> 1) | ((feedback & 1) << (SEED_BITS - 1))
        return bit

    def next_word(self, width=PAYLOAD_BITS):
        word = 0
        for k in range(width):
            word |= self.next_bit() << k
        return word


def scramble(blocks, seed):
    # Additive, so the same call descrambles.
    sequence = ScramblerSequence(seed)
    return [block ^ (sequence.next_word() << HEADER_BITS) for block in blocks]


# GF(2^8) ARITHMETIC

def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLYNOMIAL
    return product


def gf_pow(a, exponent):
    result = 1
    for _ in range(exponent):
        result = gf_mul(result, a)
    return result


def poly_mul(p, q):
    # Coefficient lists, highest degree first.
    product = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            product[i + j] ^= gf_mul(a, b)
    return product


def poly_eval(poly, x):
    value = 0
    for coefficient in poly:
        value = gf_mul(value, x) ^ coefficient
    return value


def generator_polynomial():
    generator = [1]
    for i in range(PARITY_BYTES):
        generator = poly_mul(generator, [1, gf_pow(ALPHA, i)])
    return tuple(generator)


GENERATOR = generator_polynomial()

# multiply tables for the parity division
_GENERATOR_TABLES = [[gf_mul(coefficient, value) for value in range(256)] for coefficient in GENERATOR[1:]]


# REED-SOLOMON CODEWORDS

def rs_parity(message):
    """m(x) x^6 mod g(x) for message bytes in order of falling degree; returns [P5, ..., P0]."""
    remainder = [0] * PARITY_BYTES
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        for i in range(PARITY_BYTES):
            remainder[i] ^= _GENERATOR_TABLES[i][feedback]
    return remainder


def rs_syndromes(codeword):
    return [poly_eval(codeword, gf_pow(ALPHA, i)) for i in range(PARITY_BYTES)]


# FRAMES AND PARITY

def frame_bytes(frame_blocks):
    frame = 0
    for b, block in enumerate(frame_blocks):
        frame |= block << (BLOCK_BITS * b)
    count = FRAME_BLOCKS * BLOCK_BITS // 8
    return [(frame >> (8 * m)) & 0xFF for m in range(count)]


def codeword_messages(frame_blocks):
    data = frame_bytes(frame_blocks)
    return data[0::2], data[1::2]


def frame_parity(frame_blocks):
    """The 96-bit parity string Q of one frame of coded blocks."""
    message_a, message_b = codeword_messages(frame_blocks)
    parity_a = rs_parity(message_a)
    parity_b = rs_parity(message_b)
    q = 0
    for i in range(PARITY_BYTES):
        q |= parity_a[i] << (16 * i)
        q |= parity_b[i] << (16 * i + 8)
    return q


def parity_pieces(q):
    return [(q >> (PIECE_BITS * piece)) & mask(PIECE_BITS) for piece in range(PIECE_BLOCKS)]


def pieces_to_codewords(frame_blocks, pieces):
    """Both received codewords of a frame, message then parity, highest degree first."""
    q = 0
    for piece_index, piece in enumerate(pieces):
        q |= piece << (PIECE_BITS * piece_index)
    message_a, message_b = codeword_messages(frame_blocks)
    parity_a = [(q >> (16 * i)) & 0xFF for i in range(PARITY_BYTES)]
    parity_b = [(q >> (16 * i + 8)) & 0xFF for i in range(PARITY_BYTES)]
    return message_a + parity_a, message_b + parity_b


# SLOTS

def slot_width(index_in_frame):
    return BLOCK_BITS + PIECE_BITS if index_in_frame < PIECE_BLOCKS else BLOCK_BITS


def make_slots(coded_blocks):
    """Slots as (value, width) from scrambled blocks, pieces of frame n in frame n + 1."""
    slots = []
    pieces = [0] * PIECE_BLOCKS
    for start in range(0, len(coded_blocks), FRAME_BLOCKS):
        frame_blocks = coded_blocks[start:start + FRAME_BLOCKS]
        for b, block in enumerate(frame_blocks):
            if b < PIECE_BLOCKS:
                slots.append((block | (pieces[b] << BLOCK_BITS), slot_width(b)))
            else:
                slots.append((block, slot_width(b)))
        if len(frame_blocks) == FRAME_BLOCKS:
            pieces = parity_pieces(frame_parity(frame_blocks))
    return slots


# LANES

def lane_count(three_lane):
    return 3 if three_lane else 2


def lane_bits(block_count, three_lane):
    lanes = lane_count(three_lane)
    return sum(slot_width(i % FRAME_BLOCKS) // lanes for i in range(block_count))


def words_per_lane(block_count, three_lane):
    bits = lane_bits(block_count, three_lane)
    return [-(-bits // LANE_WORD_BITS[k]) for k in range(lane_count(three_lane))]


def pack_lanes(slots, three_lane):
    lanes = lane_count(three_lane)
    streams = [0] * lanes
    offset = 0
    for value, width in slots:
        slice_bits = width // lanes
        for k in range(lanes):
            streams[k] |= ((value >> (k * slice_bits)) & mask(slice_bits)) << offset
        offset += slice_bits

    # last partial word keeps its unused bits at zero
    words = []
    for k in range(lanes):
        width = LANE_WORD_BITS[k]
        count = -(-offset // width)
        words.append([(streams[k] >> (width * i)) & mask(width) for i in range(count)])
    return words


def encode(blocks, seed, three_lane):
    return pack_lanes(make_slots(scramble(blocks, seed)), three_lane)


# DECODER

def unpack_lanes(lane_words, three_lane, block_count):
    lanes = lane_count(three_lane)
    if len(lane_words) != lanes:
        raise DecodeError(f"expected {lanes} lanes, got {len(lane_words)}")
    expected = words_per_lane(block_count, three_lane)
    streams = []
    for k in range(lanes):
        width = LANE_WORD_BITS[k]
        if len(lane_words[k]) != expected[k]:
            raise DecodeError(f"lane {k}: {len(lane_words[k])} words, expected {expected[k]}")
        stream = 0
        for i, word in enumerate(lane_words[k]):
            if word >> width:
                raise DecodeError(f"lane {k} word {i}: wider than {width} bits")
            stream |= word << (width * i)
        streams.append(stream)

    slots = []
    offset = 0
    for i in range(block_count):
        width = slot_width(i % FRAME_BLOCKS)
        slice_bits = width // lanes
        value = 0
        for k in range(lanes):
            value |= ((streams[k] >> offset) & mask(slice_bits)) << (k * slice_bits)
        slots.append((value, width))
        offset += slice_bits

    for k in range(lanes):
        if streams[k] >> offset:
            raise DecodeError(f"lane {k}: fill bits after the last slot are not zero")
    return slots


def checked_frames(block_count):
    return max(0, (block_count - PIECE_BLOCKS) // FRAME_BLOCKS)


def decode(lane_words, seed, three_lane, block_count):
    """Lane words back to blocks; raises DecodeError on bad parity, fill or word count."""
    slots = unpack_lanes(lane_words, three_lane, block_count)
    coded = [value & mask(BLOCK_BITS) for value, _ in slots]
    pieces = [value >> BLOCK_BITS for value, _ in slots]

    # frame 0 carries zero pieces
    for b in range(min(PIECE_BLOCKS, block_count)):
        if pieces[b]:
            raise DecodeError(f"frame 0 piece {b} is not zero")

    # every frame whose pieces follow in the stream
    for frame in range(checked_frames(block_count)):
        start = frame * FRAME_BLOCKS
        frame_blocks = coded[start:start + FRAME_BLOCKS]
        next_start = start + FRAME_BLOCKS
        received = pieces[next_start:next_start + PIECE_BLOCKS]
        expected = parity_pieces(frame_parity(frame_blocks))
        if received != expected:
            raise DecodeError(f"frame {frame}: parity mismatch")

    return scramble(coded, seed)

