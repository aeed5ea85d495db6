#!/usr/bin/env python3
"""Power virus vectors for the Brunig-LCM testbench."""

import argparse
import os
import random

RECORDS = 2400
SEED = 7

NHWC, NCHW, BLOCKED = 0, 1, 2
VIEW_C, VIEW_W, VIEW_B = 0, 1, 2
KIND_WRITE, KIND_READ = 1, 2


def pattern(banks):
    return list(banks)


def bit(value, index):
    return (value >> index) & 1


IDENTITY = pattern(range(8))
PATTERN_16 = pattern((bit(k, 0) << 2) | (bit(k, 2) << 1) | bit(k, 1) for k in range(8))
PATTERN_8 = pattern((bit(k, 1) << 2) | (bit(k, 0) << 1) | bit(k, 2) for k in range(8))
PATTERN_64 = pattern((bit(k, 0) << 2) | (bit(k, 2) << 1) | (bit(k, 0) ^ bit(k, 1)) for k in range(8))

# Table entries as the testbench programs them: expected bank of each slot
ENTRIES = {0: IDENTITY, 1: IDENTITY, 2: IDENTITY, 3: IDENTITY, 4: IDENTITY, 5: IDENTITY,
           6: PATTERN_16, 7: PATTERN_8, 8: PATTERN_64, 9: IDENTITY}

# Standard tensors of the testbench in the 16 KB memory
TENSORS = {
    0: dict(base=0, layout=NHWC, n=128, c=1, h=32, w=4, masks=(0x01, 0x02, 0x00), entries=(0, 0, 6)),
    1: dict(base=16, layout=NCHW, n=128, c=16, h=2, w=1, masks=(0x00, 0x02, 0x04), entries=(0, 2, 5)),
    2: dict(base=128, layout=BLOCKED, n=512, c=64, h=7, w=1, masks=(0x10, 0x20, 0x08), entries=(6, 0, 4)),
    3: dict(base=32, layout=NHWC, n=32, c=1, h=16, w=2, masks=(0x01, 0x00, 0x00), entries=(0, 0, 7)),
    4: dict(base=48, layout=NHWC, n=256, c=1, h=128, w=16, masks=(0x06, 0x08, 0x02), entries=(0, 0, 8)),
    5: dict(base=192, layout=NHWC, n=128, c=1, h=64, w=8, masks=(0x01, 0x02, 0x04), entries=(9, 0, 3)),
}

# The 8 KB memory holds tensor 2 at half the channel stride and four pixel rows high in rows 96 to 127, and
# tensor 5 in rows 80 to 95
TENSORS_8K = dict(TENSORS)
TENSORS_8K[2] = dict(base=96, layout=BLOCKED, n=256, c=32, h=7, w=1, masks=(0x08, 0x10, 0x04), entries=(6, 0, 4))
TENSORS_8K[5] = dict(TENSORS[5], base=80)

# Quads, standard tensors, pixel rows of tensor 2 and output file of each memory size
MEMORIES = {
    "16k": dict(quads=2048, tensors=TENSORS, rows=7, output="power_virus.hex"),
    "8k": dict(quads=1024, tensors=TENSORS_8K, rows=4, output="power_virus_8k.hex"),
}


def parity(value):
    return bin(value).count("1") & 1


def bank_of(quad, masks):
    row = quad >> 3
    return (quad & 7) ^ (parity(masks[2] & row) << 2 | parity(masks[1] & row) << 1 | parity(masks[0] & row))


def legal(memory, tensor, view, n, c, h, w):
    """True when the request has none of the four errors."""
    d = memory["tensors"][tensor]
    quads = memory["quads"]
    if view == VIEW_C and d["layout"] == NCHW or view == VIEW_W and d["layout"] != NCHW:
        return False
    if (w if d["layout"] == NCHW else c) % 4:
        return False
    c_quad, w_quad = (c, w // 4) if d["layout"] == NCHW else (c // 4, w)
    q = (8 * d["base"] + n * d["n"] + h * d["h"] + w_quad * d["w"] + c_quad * d["c"]) % quads
    expected = ENTRIES[d["entries"][view]]
    if len(set(expected)) != 8:
        return False
    banks = []
    for k in range(8):
        if view == VIEW_C:
            slot = q + k * d["c"]
        elif view == VIEW_W or d["layout"] != NCHW:
            slot = q + k * d["w"]
        else:
            slot = q + (k // 2) * d["c"] + (k % 2) * d["w"]
        banks.append(bank_of(slot % quads, d["masks"]))
    return all(banks[k] == banks[0] ^ expected[k] for k in range(8))


def vectors(memory, tensor, view):
    """Requests that cover a standard tensor in a view, as the testbench enumerates them."""
    if tensor == 0:
        if view == VIEW_B:
            return [(0, 4 * i, h, 0) for h in range(4) for i in range(4)]
        return [(0, 0, h, 2 * i) for h in range(4) for i in range(4)]
    if tensor == 1:
        if view == VIEW_B:
            return [(0, c, h, 0) for c in (0, 4) for h in range(8)]
        return [(0, c, h, 0) for c in range(8) for h in (0, 4)]
    if tensor == 2:
        if view == VIEW_B:
            return [(0, c, p, p) for c in range(0, 32, 4) for p in range(memory["rows"])]
        return [(0, 0, h, w) for h in range(memory["rows"]) for w in range(7)]
    if tensor == 3:
        if view == VIEW_B:
            return [(0, 4 * i, h, 0) for h in range(2) for i in range(2)]
        return [(0, 0, h, 4 * i) for h in range(2) for i in range(2)]
    if tensor == 4:
        if view == VIEW_B:
            return [(0, c, h, 0) for h in range(2) for c in range(0, 64, 4)]
        return [(0, c, h, w) for h in range(2) for w in range(8) for c in (0, 32)]
    if view == VIEW_B:
        return [(0, 4 * i, h, 0) for h in range(2) for i in range(8)]
    return [(0, 0, h, i) for h in range(2) for i in range(8)]


# Pairs of tensor and view, each taken in turn
PAIRS = [(0, VIEW_C), (1, VIEW_B), (5, VIEW_C), (4, VIEW_B), (2, VIEW_C), (3, VIEW_B),
         (1, VIEW_W), (0, VIEW_B), (2, VIEW_B), (5, VIEW_B), (4, VIEW_C), (3, VIEW_C)]


def record(kind, tensor, view, coordinates, data):
    n, c, h, w = coordinates
    word = kind << 568 | tensor << 564 | view << 560 | n << 548 | c << 536 | h << 524 | w << 512 | data
    return f"{word:0144x}"


def generate(memory, count, seed):
    generator = random.Random(seed)
    cursors = {pair: 0 for pair in PAIRS}
    previous = None
    last_of_kind = {KIND_WRITE: None, KIND_READ: None}
    used = {pair: -1 for pair in PAIRS}
    data = 0
    lines = []
    for index in range(count):
        kind = KIND_WRITE if index % 2 == 0 else KIND_READ

        # Take the least recently used pair that changes tensor and view against the last access
        fitting = [pair for pair in PAIRS if pair != last_of_kind[kind] and
                   (previous is None or previous[0] != pair[0] and previous[1] != pair[1])]
        if not fitting:
            raise SystemExit(f"no pair fits after {previous}")
        pair = min(fitting, key=lambda candidate: used[candidate])
        used[pair] = index

        listed = vectors(memory, *pair)
        coordinates = listed[cursors[pair] % len(listed)]
        cursors[pair] += 1
        if not legal(memory, pair[0], pair[1], *coordinates):
            raise SystemExit(f"illegal request {pair} {coordinates}")

        if kind == KIND_WRITE:
            data = generator.getrandbits(512) if (index // 2) % 2 == 0 else data ^ ((1 << 512) - 1)
            lines.append(record(kind, pair[0], pair[1], coordinates, data))
        else:
            lines.append(record(kind, pair[0], pair[1], coordinates, 0))
        previous = pair
        last_of_kind[kind] = pair
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--records", type=int, default=RECORDS)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--memory", choices=sorted(MEMORIES), action="append",
                        help="memory size to write the virus of (default: every size, each to its own file)")
    parser.add_argument("--output", help="file to write, for a single --memory")
    arguments = parser.parse_args()
    sizes = arguments.memory or sorted(MEMORIES)
    if arguments.output and len(sizes) != 1:
        parser.error("--output needs exactly one --memory")

    for size in sizes:
        memory = MEMORIES[size]
        output = arguments.output or os.path.join(os.path.dirname(os.path.abspath(__file__)), memory["output"])
        lines = generate(memory, arguments.records, arguments.seed)
        with open(output, "w") as handle:
            handle.write("// Generated by tests/cases/power_virus.py; change the script and run it again\n")
            handle.write("// kind, tensor, view, n, c, h, w, then 512 bits of write data, one request a line\n")
            handle.write("\n".join(lines) + "\n")
        print(f"power_virus.py: {len(lines)} requests of the {size} memory written to {output}")


if __name__ == "__main__":
    main()
