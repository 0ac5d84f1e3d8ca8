#!/usr/bin/env python3
"""Transform engine unit test vectors"""

import argparse
import random
import sys
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parents[3] / "model"
sys.path.insert(0, str(MODEL_DIR))

import scr_model  # noqa: E402

DEFAULT_OUT = Path("/var/cache/stowe-work/engine/vectors")
FORWARD_LIMIT = 128
INVERSE_LIMIT = 32768
LANE_MASK = (1 << 17) - 1
INPUT_MASK = (1 << 16) - 1

# Enable codes in schedule.txt
ENABLE_OFF = 0
ENABLE_ON = 1
ENABLE_DROP = 2


def block_data(rng, inverse, style, n):
    limit = INVERSE_LIMIT if inverse else FORWARD_LIMIT
    low = -limit
    high = limit - 1
    if style == "extreme":
        return [(rng.choice((low, high)), rng.choice((low, high))) for _ in range(n)]
    if style == "mixed":
        values = (low, high, 0, -1, 1)
        return [(rng.choice(values) if rng.random() < 0.5 else rng.randint(low, high),
                 rng.choice(values) if rng.random() < 0.5 else rng.randint(low, high)) for _ in range(n)]
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(n)]


def schedule(rng):
    slots = []

    # Three periods in the real slot pattern
    for period in range(3):
        for slot in range(9):
            if slot == 4:
                slots.append(dict(kind=0, valid=0, inverse=0, beam=0, enable=ENABLE_ON))
                continue
            inverse = 1 if slot > 4 else 0
            beam = slot - 5 if inverse else slot
            valid = 1 if period == 0 else int(rng.random() < 0.7)
            slots.append(dict(kind=1, valid=valid, inverse=inverse, beam=beam, enable=ENABLE_ON))

    # Last inverse block stays valid while the enables drop before its end
    slots[-1]["valid"] = 1
    slots[-1]["enable"] = ENABLE_DROP

    # Idle until the engine stops, then two lone blocks with no beam enabled
    for _ in range(3):
        slots.append(dict(kind=0, valid=0, inverse=0, beam=0, enable=ENABLE_OFF))
    slots.append(dict(kind=1, valid=1, inverse=0, beam=2, enable=ENABLE_OFF))
    slots.append(dict(kind=1, valid=1, inverse=1, beam=1, enable=ENABLE_OFF))
    for _ in range(3):
        slots.append(dict(kind=0, valid=0, inverse=0, beam=0, enable=ENABLE_OFF))
    return slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--points", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    n = args.points
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    slots = schedule(rng)
    styles = ("random", "extreme", "mixed")

    schedule_lines = []
    input_lines = []
    expect_lines = []
    outputs = 0
    for index, slot in enumerate(slots):
        schedule_lines.append(f"{slot['kind']} {slot['valid']} {slot['inverse']} {slot['beam']} {slot['enable']}")
        if not slot["kind"]:
            continue
        style = styles[index % len(styles)]
        points = block_data(rng, slot["inverse"], style, n)
        for re, im in points:
            input_lines.append(f"{re & INPUT_MASK:04x} {im & INPUT_MASK:04x}")
        if not slot["valid"]:
            continue
        for m, even, odd in scr_model.engine_stream(points, bool(slot["inverse"]), n):
            expect_lines.append(f"{m:02x} {even[0] & LANE_MASK:05x} {even[1] & LANE_MASK:05x} "
                                f"{odd[0] & LANE_MASK:05x} {odd[1] & LANE_MASK:05x}")
            outputs += 1

    (args.out / "schedule.txt").write_text("\n".join(schedule_lines) + "\n")
    (args.out / "input.hex").write_text("\n".join(input_lines) + "\n")
    (args.out / "expect.hex").write_text("\n".join(expect_lines) + "\n")
    valid_blocks = sum(slot["valid"] for slot in slots)
    print(f"gen_vectors: N = {n}, {len(slots)} slots, {valid_blocks} valid blocks, "
          f"{outputs} expected outputs in {args.out}")


if __name__ == "__main__":
    main()
