import random
import sys

# SPECIFICATION RULES
# Per chain: magnitudes, the threshold from the floor register or NF_INIT,
# the first tap over it, the 48-tap window ahead of it, early, path, peak,
# and the floor register for the next sub-block.

def magnitude(i, q):
    return max(abs(i), abs(q)) + (min(abs(i), abs(q)) >> 1)


floor_register = [None, None]
stimulus = []
expected = []


def tap_of(target):
    while True:
        larger = rng.randint((2 * target + 2) // 3, min(2048, target))
        smaller = 2 * (target - larger) + rng.randint(0, 1)
        if smaller <= larger and magnitude(larger, smaller) == target:
            i, q = (larger, smaller) if rng.random() < 0.5 else (smaller, larger)
            i = -i if (rng.random() < 0.5 or i == 2048) else i
            q = -q if (rng.random() < 0.5 or q == 2048) else q
            if i <= 2047 and q <= 2047:
                return i, q


def sub_block(chains, overwrite, config, abort_at=64, gap=136):
    nf_start, nf_log2, nf_init, le_mult = config
    header = (overwrite | (abort_at << 1) | (nf_start << 8) | (nf_log2 << 13) | (nf_init << 15)
              | (le_mult << 27) | (gap << 35))
    stimulus.append(f"{header:016x}")
    for beat in range(64):
        word = 0
        for j in range(8):
            i, q = chains[beat // 32][8 * (beat % 32) + j]
            word |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * j)
        stimulus.append(f"{word:048x}")
    for chain in range(2):
        m = [magnitude(i, q) for i, q in chains[chain]]
        floor = nf_init if overwrite else floor_register[chain]
        threshold = (floor * le_mult) >> 3
        first_path = next((t for t in range(256) if m[t] > threshold), None)
        end = 256 if first_path is None else first_path
        window = [m[end - 48 + x] if end - 48 + x >= 0 else 0 for x in range(48)]
        # A chain's window is given once its last beat has arrived, unless
        # an abort comes within the 6 cycles up to win_ready.
        received = abort_at > 32 * chain + 31
        ready = received and (abort_at == 64 or (chain == 0 and abort_at >= 37))
        if received:
            groups = [g for g in range(nf_start, nf_start + 2**nf_log2) if g < 32]
            floor_register[chain] = sum(m[8 * g + j] for g in groups for j in range(8)) >> (3 + nf_log2)
        packed = sum(value << (12 * x) for x, value in enumerate(window))
        word = ((int(ready) << 627) | (int(first_path is not None) << 626) | ((first_path or 0) << 618)
                | ((m[first_path] if first_path is not None else 0) << 606) | (sum(window) << 588)
                | (max(m) << 576) | packed)
        expected.append(f"{word:0160x}")


def noise(amplitude):
    return [tap_of(rng.randint(0, amplitude)) for _ in range(256)]


rng = random.Random(3)
reset_config = (24, 3, 64, 32)

# Named windows: first paths at tap 0, 20 and 255, and none.
for first_path in (0, 20, 255, None):
    chains = [noise(256), noise(256)]
    if first_path is not None:
        for chain in chains:
            chain[first_path] = tap_of(rng.randint(257, 3072))
    sub_block(chains, 1, reset_config)

# First paths at the edges of beats and of the window.
for first_0, first_1 in ((7, 47), (8, 48), (9, 49), (255, 0), (248, 247), (1, 2)):
    chains = [noise(256), noise(256)]
    chains[0][first_0] = tap_of(3072)
    chains[1][first_1] = tap_of(257)
    sub_block(chains, 1, reset_config)
sub_block([[(-2048, -2048)] * 256, [(2047, 2047)] * 256], 1, reset_config)

# Floors carried from one sub-block to the next, random configuration and aborts.
for n in range(400):
    overwrite = int(n % 25 == 0 or None in floor_register)
    config = (rng.randrange(32), rng.randrange(4), rng.randrange(4096), rng.randrange(256))
    if rng.random() < 0.5:
        config = (config[0], config[1], rng.randrange(200), rng.choice([8, 16, 24, 32, 48]))
    amplitude = rng.choice([40, 200, 800, 3072])
    chains = [noise(amplitude), noise(amplitude)]
    for chain in chains:
        if rng.random() < 0.6:
            chain[rng.randrange(256)] = tap_of(rng.randint(0, 3072))
    abort_at = 64
    if rng.random() < 0.12:
        abort_at = rng.choice([1, 10, 31, 32, 33, 34, 35, 36, 37, 40, 63])
    sub_block(chains, overwrite, config, abort_at, rng.choice([136, 136, 150, 400]))

out = sys.argv[1]
with open(f"{out}/prepath.stim", "w") as stream:
    stream.write("\n".join(stimulus) + "\n")
with open(f"{out}/prepath.expect", "w") as stream:
    stream.write("\n".join(expected) + "\n")
print(f"{len(stimulus) // 65} sub-blocks")
