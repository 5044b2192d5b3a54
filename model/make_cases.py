import random
import sys
from pathlib import Path

import txgb_model as model

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
DATA_HEADERS = [h for h in range(16) if h != model.IDLE_HEADER]


def random_data_block(rng):
    return model.data_block(rng.choice(DATA_HEADERS), rng.getrandbits(model.PAYLOAD_BITS))


def random_blocks(rng, count, idle_share):
    return [model.idle_block() if rng.random() < idle_share else random_data_block(rng)
            for _ in range(count)]


def parity_bytes_nonzero(blocks, seed):
    coded = model.scramble(blocks, seed)
    for frame in range(model.checked_frames(len(blocks))):
        start = frame * model.FRAME_BLOCKS
        q = model.frame_parity(coded[start:start + model.FRAME_BLOCKS])
        if any(((q >> (8 * i)) & 0xFF) == 0 for i in range(2 * model.PARITY_BYTES)):
            return False
    return True


# CASES

def three_lane_random():
    rng = random.Random(0x3A1E)
    seed = rng.getrandbits(model.SEED_BITS)
    return 1, seed, random_blocks(rng, 3 * model.FRAME_BLOCKS + 4, 0.25)


def two_lane_random():
    rng = random.Random(0x2A1E)
    seed = rng.getrandbits(model.SEED_BITS)
    return 0, seed, random_blocks(rng, 3 * model.FRAME_BLOCKS + 4, 0.25)


def seed_zero():
    rng = random.Random(0x5EED)
    return 1, 0, random_blocks(rng, 2 * model.FRAME_BLOCKS + 4, 0.25)


def full_parity():
    # Redraw whole streams until every byte of Q is nonzero in every frame.
    rng = random.Random(0xFEC)
    seed = rng.getrandbits(model.SEED_BITS)
    while True:
        blocks = random_blocks(rng, 6 * model.FRAME_BLOCKS + 4, 0.0)
        if parity_bytes_nonzero(blocks, seed):
            return 1, seed, blocks


def two_lane_full_parity():
    rng = random.Random(0x2FEC)
    seed = rng.getrandbits(model.SEED_BITS)
    while True:
        blocks = random_blocks(rng, 4 * model.FRAME_BLOCKS + 4, 0.0)
        if parity_bytes_nonzero(blocks, seed):
            return 0, seed, blocks


def orderly_stop():
    # Idle fill after start, a burst of data, the frame closed with idles and four idle slots.
    rng = random.Random(0x570)
    blocks = [model.idle_block()] * 5
    blocks += [random_data_block(rng) for _ in range(5)]
    blocks += [model.idle_block()] * 6
    return 1, model.mask(model.SEED_BITS), blocks


CASES = {
    "three_lane_random": three_lane_random,
    "two_lane_random": two_lane_random,
    "seed_zero": seed_zero,
    "full_parity": full_parity,
    "two_lane_full_parity": two_lane_full_parity,
    "orderly_stop": orderly_stop,
}


# OUTPUT

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(name, three_lane, seed, blocks):
    lanes = model.encode(blocks, seed, three_lane)
    params = f"{three_lane:x}\n{seed:06x}\n{len(blocks):04x}\n"
    (CASE_DIR / f"{name}_params.hex").write_text(params)
    write_lines(CASE_DIR / f"{name}_blocks.hex", blocks, 33)
    for k, words in enumerate(lanes):
        write_lines(CASE_DIR / f"{name}_lane{k}.hex", words, model.LANE_WORD_BITS[k] // 4)
    return [len(words) for words in lanes]


def main():
    if model.GENERATOR != model.GENERATOR_PLAN:
        sys.exit("generator polynomial differs from the specified coefficients")
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for name, make in CASES.items():
        three_lane, seed, blocks = make()
        counts = write_case(name, three_lane, seed, blocks)
        idle = sum(model.is_idle(block) for block in blocks)
        mode = "three-lane" if three_lane else "two-lane"
        print(f"{name}: {mode}, seed {seed:06x}, {len(blocks)} blocks ({idle} idle), "
              f"words per lane {counts}")


if __name__ == "__main__":
    main()
