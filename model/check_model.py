import argparse
import random
import re
import sys
import traceback
from pathlib import Path

import txgb_model as model

DEFAULT_CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

results = {"passed": 0, "failed": 0}


def check(name, function, *arguments):
    try:
        function(*arguments)
    except Exception as error:
        results["failed"] += 1
        detail = str(error) or traceback.format_exc(limit=2).strip().splitlines()[-1]
        print(f"FAIL {name}: {detail}")
        return False
    results["passed"] += 1
    print(f"pass {name}")
    return True


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# BIT-LIST REFERENCE ENCODER

def to_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def from_bits(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def reference_sequence(seed, length):
    a = to_bits(seed, model.SEED_BITS)
    while len(a) < length:
        n = len(a) - 23
        a.append(a[n + 21] ^ a[n + 16] ^ a[n + 8] ^ a[n + 5] ^ a[n + 2] ^ a[n])
    return a[:length]


def reference_encode(blocks, seed, three_lane):
    """Second encoder on bit lists, written straight from the stream format."""
    a = reference_sequence(seed, 128 * len(blocks))
    coded = []
    for m, block in enumerate(blocks):
        bits = to_bits(block, 132)
        for k in range(128):
            bits[4 + k] ^= a[128 * m + k]
        coded.append(bits)

    # parity pieces, zero in frame 0
    pieces = [[0] * 24 for _ in range(4)]
    slots = []
    for start in range(0, len(coded), 12):
        frame = coded[start:start + 12]
        for b, bits in enumerate(frame):
            slots.append(bits + pieces[b] if b < 4 else bits)
        if len(frame) == 12:
            frame_bits = [bit for bits in frame for bit in bits]
            data = [from_bits(frame_bits[8 * m:8 * m + 8]) for m in range(198)]
            parity_a = model.rs_parity(data[0::2])
            parity_b = model.rs_parity(data[1::2])
            q_bits = []
            for i in range(6):
                q_bits += to_bits(parity_a[i], 8) + to_bits(parity_b[i], 8)
            pieces = [q_bits[24 * q:24 * q + 24] for q in range(4)]

    lanes = 3 if three_lane else 2
    streams = [[] for _ in range(lanes)]
    for slot in slots:
        w = len(slot) // lanes
        for k in range(lanes):
            streams[k] += slot[k * w:(k + 1) * w]

    words = []
    for k, stream in enumerate(streams):
        width = model.LANE_WORD_BITS[k]
        padded = stream + [0] * (-len(stream) % width)
        words.append([from_bits(padded[i:i + width]) for i in range(0, len(padded), width)])
    return words


# FIELD, CODE AND SEQUENCE

def check_generator():
    expect(model.GENERATOR == model.GENERATOR_PLAN,
           f"g(x) = {[hex(c) for c in model.GENERATOR]}")


def check_field():
    powers = {model.gf_pow(model.ALPHA, i) for i in range(255)}
    expect(len(powers) == 255 and 0 not in powers, "alpha does not generate the field")
    expect(model.gf_pow(model.ALPHA, 8) == model.FIELD_POLYNOMIAL & 0xFF, "alpha^8 is wrong")


def check_sequence():
    rng = random.Random(23)
    for seed in [0, 1, model.mask(23)] + [rng.getrandbits(23) for _ in range(5)]:
        sequence = model.ScramblerSequence(seed)
        got = to_bits(sequence.next_word(1024), 1024)
        expect(got == reference_sequence(seed, 1024), f"sequence differs for seed {seed:06x}")
    expect(model.ScramblerSequence(0).next_word(4096) == 0, "seed 0 must give zeros")


def check_codewords_random():
    rng = random.Random(105)
    for trial in range(200):
        message = [rng.getrandbits(8) for _ in range(model.MESSAGE_BYTES)]
        codeword = message + model.rs_parity(message)
        expect(model.rs_syndromes(codeword) == [0] * 6, f"trial {trial}: syndromes not zero")

        # one wrong byte must show
        position = rng.randrange(len(codeword))
        codeword[position] ^= rng.randrange(1, 256)
        expect(any(model.rs_syndromes(codeword)), f"trial {trial}: error not seen")


# RANDOM STREAMS

def random_stream(rng):
    idle_share = rng.choice([0.0, 0.2, 0.5, 1.0])
    blocks = []
    for _ in range(rng.randrange(1, 53)):
        if rng.random() < idle_share:
            blocks.append(model.idle_block())
        else:
            blocks.append(model.data_block(rng.getrandbits(4), rng.getrandbits(128)))
    seed = rng.choice([0, rng.getrandbits(23)])
    return blocks, seed


def check_round_trip(three_lane, count):
    rng = random.Random(1000 + three_lane)
    for trial in range(count):
        blocks, seed = random_stream(rng)
        lanes = model.encode(blocks, seed, three_lane)
        expect([len(words) for words in lanes] == model.words_per_lane(len(blocks), three_lane),
               f"trial {trial}: word count")
        expect(lanes == reference_encode(blocks, seed, three_lane),
               f"trial {trial}: differs from the bit-list encoder")
        expect(model.decode(lanes, seed, three_lane, len(blocks)) == blocks,
               f"trial {trial}: decoded blocks differ")


def check_decoder_rejects():
    rng = random.Random(77)
    blocks = [model.data_block(rng.getrandbits(4), rng.getrandbits(128)) for _ in range(28)]
    for three_lane in (0, 1):
        clean = model.encode(blocks, 0x1234, three_lane)
        for trial in range(50):
            lanes = [list(words) for words in clean]
            k = rng.randrange(len(lanes))
            i = rng.randrange(len(lanes[k]))
            lanes[k][i] ^= 1 << rng.randrange(model.LANE_WORD_BITS[k])
            try:
                decoded = model.decode(lanes, 0x1234, three_lane, len(blocks))
            except model.DecodeError:
                continue
            # a flip in the last partial frame is outside parity and shows as a block error
            expect(decoded != blocks, f"mode {three_lane} trial {trial}: flip not seen")


# GOLDEN CASES

def read_hex(path, digits):
    lines = path.read_text().split("\n")
    expect(lines[-1] == "", f"{path.name}: no final newline")
    pattern = re.compile(f"[0-9a-fA-F]{{{digits}}}")
    values = []
    for number, line in enumerate(lines[:-1], 1):
        expect(pattern.fullmatch(line), f"{path.name} line {number}: {line!r}")
        values.append(int(line, 16))
    return values


def read_case(case_dir, name):
    params = case_dir / f"{name}_params.hex"
    lines = params.read_text().split("\n")
    expect(len(lines) == 4 and lines[-1] == "", f"{params.name}: expected three lines")
    expect(re.fullmatch("[01]", lines[0]), f"{params.name}: three_lane {lines[0]!r}")
    expect(re.fullmatch("[0-9a-fA-F]{6}", lines[1]), f"{params.name}: seed {lines[1]!r}")
    expect(re.fullmatch("[0-9a-fA-F]{4}", lines[2]), f"{params.name}: count {lines[2]!r}")
    three_lane, seed, count = int(lines[0]), int(lines[1], 16), int(lines[2], 16)
    expect(seed < 1 << 23, f"{params.name}: seed wider than 23 bits")

    blocks = read_hex(case_dir / f"{name}_blocks.hex", 33)
    expect(len(blocks) == count, f"{name}: {len(blocks)} blocks, params say {count}")
    expect(all(block < 1 << 132 for block in blocks), f"{name}: block wider than 132 bits")

    lanes = []
    for k in range(model.lane_count(three_lane)):
        lanes.append(read_hex(case_dir / f"{name}_lane{k}.hex", model.LANE_WORD_BITS[k] // 4))
    extra = case_dir / f"{name}_lane2.hex"
    expect(three_lane or not extra.exists(), f"{name}: lane 2 file in a two-lane case")
    return three_lane, seed, blocks, lanes


def check_case(case_dir, name, summary):
    three_lane, seed, blocks, lanes = read_case(case_dir, name)
    count = len(blocks)
    expect(count >= 16 and (count - 4) % 12 == 0, f"{name}: {count} blocks is not whole frames plus 4")
    expect([len(words) for words in lanes] == model.words_per_lane(count, three_lane),
           f"{name}: words per lane {[len(words) for words in lanes]}")

    # decode the golden words, parity included
    expect(model.decode(lanes, seed, three_lane, count) == blocks, f"{name}: decoded blocks differ")

    # syndromes of every frame from the golden words
    slots = model.unpack_lanes(lanes, three_lane, count)
    coded = [value & model.mask(132) for value, _ in slots]
    pieces = [value >> 132 for value, _ in slots]
    parity_nonzero = True
    for frame in range(model.checked_frames(count)):
        start = frame * 12
        frame_blocks = coded[start:start + 12]
        for codeword in model.pieces_to_codewords(frame_blocks, pieces[start + 12:start + 16]):
            expect(model.rs_syndromes(codeword) == [0] * 6, f"{name}: frame {frame} syndromes")
            parity_nonzero &= all(codeword[model.MESSAGE_BYTES:])

    # both encoders reproduce the words
    expect(model.encode(blocks, seed, three_lane) == lanes, f"{name}: model words differ")
    expect(reference_encode(blocks, seed, three_lane) == lanes, f"{name}: bit-list words differ")

    summary.append({
        "three_lane": three_lane,
        "seed": seed,
        "frames": model.checked_frames(count),
        "idle": sum(model.is_idle(block) for block in blocks),
        "parity_nonzero": parity_nonzero,
    })


def check_case_set(summary):
    expect(summary, "no golden cases found")
    expect(any(s["three_lane"] and s["idle"] and s["frames"] >= 3 and s["seed"] for s in summary),
           "no three-lane case with idle blocks over 3 frames")
    expect(any(not s["three_lane"] and s["idle"] and s["frames"] >= 3 and s["seed"] for s in summary),
           "no two-lane case with idle blocks over 3 frames")
    expect(any(s["seed"] == 0 for s in summary), "no case with seed 0")
    expect(any(s["parity_nonzero"] for s in summary), "no case with every parity byte nonzero")


def case_names(case_dir):
    return sorted(path.name[:-len("_params.hex")] for path in case_dir.glob("*_params.hex"))


def check_case_size(case_dir):
    total = sum(path.stat().st_size for path in case_dir.glob("*.hex"))
    expect(total < 200_000, f"cases take {total} bytes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=DEFAULT_CASE_DIR)
    arguments = parser.parse_args()

    check("generator polynomial", check_generator)
    check("field", check_field)
    check("scrambler sequence", check_sequence)
    check("codeword syndromes", check_codewords_random)
    check("round trip two-lane", check_round_trip, 0, 150)
    check("round trip three-lane", check_round_trip, 1, 150)
    check("decoder rejects flips", check_decoder_rejects)

    summary = []
    for name in case_names(arguments.cases):
        check(f"case {name}", check_case, arguments.cases, name, summary)
    check("case set", check_case_set, summary)
    check("case size", check_case_size, arguments.cases)

    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
