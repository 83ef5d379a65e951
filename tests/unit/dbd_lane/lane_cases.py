import random
import sys

# SPECIFICATION FORMULAS

def bit_reversed(seq):
    return int(f"{seq:011b}"[::-1], 2)


def offset(dither, n):
    return (dither * 2**n) // 2048


def rnd(x, n, dither):
    return (x + offset(dither, n)) // 2**n


def magnitude(i, q):
    return max(abs(i), abs(q)) + (min(abs(i), abs(q)) >> 1)


def pack(peak, exponent, energy, sum_i, sum_q):
    return (peak << 52) | (exponent << 48) | (energy << 28) | ((sum_i & 0x3FFF) << 14) | (sum_q & 0x3FFF)


def unpack(word):
    sum_i = (word >> 14) & 0x3FFF
    sum_q = word & 0x3FFF
    return (word >> 52, (word >> 48) & 15, (word >> 28) & 0xFFFFF,
            sum_i - 16384 if sum_i >= 8192 else sum_i, sum_q - 16384 if sum_q >= 8192 else sum_q)


def fits(sum_i, sum_q, energy):
    return -8192 <= sum_i <= 8191 and -8192 <= sum_q <= 8191 and 0 <= energy <= 1048575


def update(word, i, q, dither, overwrite):
    peak, exponent, energy, sum_i, sum_q = (0, 0, 0, 0, 0) if overwrite else unpack(word)
    power = i * i + q * q
    new_peak = max(peak, magnitude(i, q))
    for k in range(3):
        new_exponent = exponent + k
        new_i = rnd(sum_i, k, dither) + rnd(i, new_exponent, dither)
        new_q = rnd(sum_q, k, dither) + rnd(q, new_exponent, dither)
        new_energy = rnd(energy, 2 * k, dither) + rnd(power, 2 * new_exponent, dither)
        if fits(new_i, new_q, new_energy):
            return pack(new_peak, new_exponent, new_energy, new_i, new_q)
    raise ValueError("no exponent step fits")


# CASES
# Each sub-block is one control word (overwrite, dither) and the 64 taps of
# the lane, one per bank address. The expected bank follows every sub-block.

def write_case(path, blocks):
    bank = [0] * 64
    stimulus = []
    expected = []
    for overwrite, seq, taps in blocks:
        dither = bit_reversed(seq)
        stimulus.append(f"{(overwrite << 11) | dither:06x}")
        for address, (i, q) in enumerate(taps):
            stimulus.append(f"{((i & 0xFFF) << 12) | (q & 0xFFF):06x}")
            bank[address] = update(bank[address], i, q, dither, overwrite)
        expected.extend(f"{word:016x}" for word in bank)
    with open(f"{path}.stim", "w") as stream:
        stream.write("\n".join(stimulus) + "\n")
    with open(f"{path}.expect", "w") as stream:
        stream.write("\n".join(expected) + "\n")
    return bank


out = sys.argv[1]
rng = random.Random(1)


def random_tap(amplitude=2048):
    return rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)


blocks = [(int(n == 0), n, [random_tap() for _ in range(64)]) for n in range(2048)]
write_case(f"{out}/random", blocks)

constants = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (-2048, 0), (0, -2048),
             (1024, -1024), (0, 0), (-1, -1), (1, 0), (-1, 0), (0, 1), (-1, 1), (3, -5), (-7, 2),
             (1500, 1500), (-1500, 800), (2047, 0), (0, 2047), (-2047, -2047)]
constants += [random_tap() for _ in range(64 - len(constants))]
blocks = [(int(n == 0), n, constants) for n in range(2048)]
bank = write_case(f"{out}/constant", blocks)

# The coherent-to-noncoherent ratio of a constant tap stays within 1% of 1.
worst = 0.0
for word, (i, q) in zip(bank, constants):
    _, exponent, energy, sum_i, sum_q = unpack(word)
    if i or q:
        worst = max(worst, abs((sum_i * sum_i + sum_q * sum_q) / (2048 * energy) - 1))
print(f"constant taps: largest exponent {max(unpack(word)[1] for word in bank)}, worst ratio error {100 * worst:.2f}%")
if worst > 0.01:
    print("FAIL: coherent ratio of a constant tap off by more than 1%")
    sys.exit(1)

blocks = []
for n in range(600):
    amplitude = rng.choice([2048, 256, 16, 2])
    blocks.append((int(n == 0 or rng.random() < 0.02), rng.randrange(2048),
                   [random_tap(amplitude) for _ in range(64)]))
write_case(f"{out}/mixed", blocks)
