import random
import sys

out = sys.argv[1]
rng = random.Random(int(sys.argv[2]))
kind = sys.argv[3]
cycles = []
enable = 1
rot_base = rng.randrange(64)
rot_len_m1 = rng.randrange(64)


def cycle(reset, valid, sob, seq, first, last):
    cycles.append(f"{reset:x} {valid:x} {sob:x} {seq:03x} {first:x} {last:x} {rng.randrange(65536):04x} "
                  f"{enable:x} {rot_base:02x} {rot_len_m1:02x}")


def idle(length):
    for _ in range(length):
        cycle(0, 0, 0, 0, 0, 0)


def sub_block(seq, first, last, beats=64, inner_start=None):
    for beat in range(beats):
        if beat == 0 or beat == inner_start:
            cycle(0, 1, 1, seq, first, last)
        else:
            cycle(0, 1, 0, rng.randrange(2048), rng.randrange(2), rng.randrange(2))


def reset(length):
    for _ in range(length):
        cycle(1, rng.randrange(2), rng.randrange(2), rng.randrange(2048), 1, 0)


reset(3)
if kind == "long":
    # One segment of 4,100 sub-blocks at the full rate: N stops at 4,095.
    for n in range(4100):
        sub_block(n % 2048, int(n == 0), 0)
        idle(72)
elif kind == "early":
    # Two segment starts 70 cycles apart, for the spacing check.
    sub_block(0, 1, 0)
    idle(6)
    sub_block(0, 1, 0)
    idle(10)
else:
    seq = 0
    for n in range(1500):
        if rng.random() < 0.03:
            enable = 1 - enable
        if rng.random() < 0.03:
            rot_base = rng.randrange(64)
            rot_len_m1 = rng.choice([0, 1, 3, 7, 63, rng.randrange(64)])
        if rng.random() < 0.03:
            reset(rng.randrange(1, 10))
            idle(rng.choice([0, 1, 2]))
        first = int(rng.random() < 0.2)
        last = int(rng.random() < 0.1)
        if first and rng.random() < 0.8:
            seq = 0
        elif rng.random() < 0.9:
            seq = (seq + 1) % 2048
        else:
            seq = rng.randrange(2048)
        if rng.random() < 0.02:
            seq = 2047
        choice = rng.random()
        if choice < 0.08:
            sub_block(seq, first, last, beats=rng.randrange(1, 64))
        elif choice < 0.14:
            sub_block(seq, first, last, inner_start=rng.randrange(1, 64))
        elif choice < 0.17:
            for _ in range(rng.randrange(1, 40)):
                cycle(0, 1, 0, 0, 0, 0)
        else:
            sub_block(seq, first, last)
        idle(rng.choice([72, 72, 72, 71, 73, 0, 5, 40, 100, 300]))

with open(f"{out}/{kind}.stim", "w") as stream:
    stream.write("\n".join(cycles) + "\n")
print(f"{kind}: {len(cycles)} cycles")
