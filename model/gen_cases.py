#!/usr/bin/env python3
"""Write the bench's case files under tests/cases/ from the reference model.

run.txt keys:
  cycles N          the run ends at cycle N
  lanes L           CORR_LANES that the expected ID register assumes
  seed S            seed of the run's channel generator
  sub_blocks K      admitted sub-blocks that reach beat 63
  verdicts V        lines in expect.txt
  traffic_from C    first start of the gapless sustained part (workload)
  traffic_to C      beat 63 of its last sub-block
  idle_from C       first cycle of the quiet window of the idle run (no CIR, no AXI)
  idle_to C         last cycle of that window
  sweep_from C      first cycle that the reset_both run leaves free for the bench's sweep
  sweep_to C        last cycle of that window
  sweep_template T  template that no file of the run uses, free for the sweep
  reset_admit C     reset_core: the segment start sampled at the third edge after release
  reset_ignore C    reset_core: the segment start sampled one edge earlier
  reg_release_access C  reset_reg: the clk_reg edge that samples the first access after release
  fetch_collision C reset-free start whose template word is written during its fetch (axi)

The exact cycle of a verdict, a log write or a crossing between the clocks is
the RTL's. The model places each of them in a window (see the margins in
dbd_model.py) and refuses a case that samples inside one, so every expected
value below holds for any latency up to the 136-cycle bound. A verdict whose
sub-block may or may not be in flight when a core reset acts is marked D.
"""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dbd_model as model
from dbd_model import (AxiOp, CirCycle, ResetPulse, CTRL, STATUS, NF_CFG, LE_MULT, EE_RATIO,
                       SL_RATIO, COH_THR, SEG_EE_RATIO, SEG_FLAG_MIN, ROT_CFG, LOG_WPTR,
                       LOG_OVF, STREAM_ERR, LOG_CLEAR, ID, TEMPLATE_BASE, LOG_BASE)

ROOT = Path(__file__).resolve().parent.parent
SPACING = model.SUB_BLOCK_SPACING
AXI_STEP = model.AXI_MAX
NOISE = 8.0

# TEMPLATES
# Each template has three positive weights at its own offsets and small negative
# weights elsewhere, so noise alone correlates near zero.
TEMPLATE_SPIKES = {
    0: (2, 7, 13),
    1: (1, 5, 9),
    2: (3, 8, 14),
    3: (0, 6, 11),
    4: (4, 9, 15),
    5: (2, 4, 12),
    6: (5, 10, 13),
    7: (1, 8, 12),
}


def template_words(spikes, positive=127, negative=-30):
    weights = [positive if j in spikes else negative for j in range(16)]
    words = []
    for u in range(4):
        word = 0
        for b in range(4):
            word |= (weights[4 * u + b] & 0xFF) << (8 * b)
        words.append(word)
    return words


def clip(value):
    return max(-2048, min(2047, int(round(value))))


class Channel:
    """Two-chain CIR of one sub-block built from paths, noise and attack taps."""

    def __init__(self, rng, noise=NOISE):
        self.rng = rng
        self.taps = [[[rng.gauss(0, noise), rng.gauss(0, noise)] for t in range(256)] for c in (0, 1)]
        self.exact = [{}, {}]

    def path(self, chain, tap, amplitude, phase):
        self.taps[chain][tap][0] += amplitude * math.cos(phase)
        self.taps[chain][tap][1] += amplitude * math.sin(phase)

    def multipath(self, chain, tap, rng, count=6, amplitude=400.0):
        for k in range(count):
            delay = tap + 3 + 4 * k + rng.randrange(3)
            if delay < 190:
                self.path(chain, delay, amplitude * 0.7 ** k, rng.uniform(0, 2 * math.pi))

    def set_magnitude(self, chain, tap, mag):
        self.exact[chain][tap] = (mag, 0)

    def set_sample(self, chain, tap, i, q):
        self.exact[chain][tap] = (i, q)

    def samples(self):
        chains = []
        for c in (0, 1):
            values = [(clip(i), clip(q)) for i, q in self.taps[c]]
            for tap, value in self.exact[c].items():
                values[tap] = value
            chains.append(values)
        return chains


class Case:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.seed = seed
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.cir = {}
        self.axi = []
        self.resets = []
        self.keys = {}
        self.axi_cursor = 40
        self.floors = [None, None]

    # AXI

    def op(self, kind, address, data=0, strobe=0xF, at=None, step=AXI_STEP, collide=False):
        cycle = self.axi_cursor if at is None else max(at, self.axi_cursor)
        self.axi.append(AxiOp(cycle, kind, address, data, strobe if kind == 'W' else 0, collide_fetch=collide))
        self.axi_cursor = cycle + step
        return cycle

    def write(self, address, data, strobe=0xF, at=None, step=AXI_STEP, collide=False):
        return self.op('W', address, data, strobe, at, step, collide)

    def read(self, address, at=None, step=AXI_STEP, check=True):
        return self.op('R' if check else 'N', address, at=at, step=step)

    def configure(self, enable=1, flagged_only=0, nf_start=24, nf_log2=3, nf_init=10, le_mult=40,
                  ee_ratio=256, sl_ratio=1024, coh_thr=128, seg_ee_ratio=128, seg_flag_min=4,
                  rot_base=0, rot_len_m1=0, at=None):
        self.config = dict(nf_init=nf_init, le_mult=le_mult, nf_start=nf_start, nf_log2=nf_log2)
        self.write(NF_CFG, nf_init << 16 | nf_log2 << 8 | nf_start, at=at)
        self.write(LE_MULT, le_mult)
        self.write(EE_RATIO, ee_ratio)
        self.write(SL_RATIO, sl_ratio)
        self.write(COH_THR, coh_thr)
        self.write(SEG_EE_RATIO, seg_ee_ratio)
        self.write(SEG_FLAG_MIN, seg_flag_min)
        self.write(ROT_CFG, rot_len_m1 << 8 | rot_base)
        return self.write(CTRL, 0xF0 | flagged_only << 1 | enable)

    def load_template(self, template, spikes, at=None):
        for u, word in enumerate(template_words(spikes)):
            self.write(TEMPLATE_BASE + 4 * (4 * template + u), word, at=at if u == 0 else None)

    # CIR

    def sub_block(self, start, seq, first=0, last=0, chains=None, beats=64, missing=(), sob=1):
        if chains is None:
            chains = Channel(self.rng).samples()
        for beat in range(beats):
            if beat in missing:
                continue
            cycle = start + beat
            if cycle in self.cir:
                raise ValueError(f'{self.name}: beat at cycle {cycle} collides with another sub-block')
            chain = beat // 32
            group = beat % 32
            taps = tuple(chains[chain][8 * group:8 * group + 8])
            if beat == 0:
                self.cir[cycle] = CirCycle(1, sob, seq, first, last, taps)
            else:
                self.cir[cycle] = CirCycle(1, 0, 0, 0, 0, taps)
        return start + 63

    def floor_estimate(self, chains):
        nf_start = self.config['nf_start']
        nf_log2 = self.config['nf_log2']
        return [model.noise_floor([model.magnitude(i, q) for i, q in chains[c]], nf_start, nf_log2)
                for c in (0, 1)]

    def threshold(self, floor):
        return (floor * self.config['le_mult']) >> 3

    # OUTPUT

    def finish(self, extra_cycles=60):
        last_axi = max((op.high for op in self.schedule_preview()), default=0)
        last_beat = max(self.cir, default=0)
        self.cycles = max(last_axi, last_beat + model.VERDICT_MAX + 8) + extra_cycles
        result = model.DbdModel(self.lanes).run(self.cir, self.axi, self.resets, self.cycles)
        self.result = result
        return result

    def schedule_preview(self):
        previous = 0
        for op in self.axi:
            high = max(op.cycle, previous) + AXI_STEP
            previous = high
            yield AxiOp(op.cycle, op.kind, op.address, high=high)

    def write_files(self, folder):
        result = self.result
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / 'cir.txt', 'w') as out:
            for cycle in sorted(self.cir):
                out.write(model.cir_line(cycle, self.cir[cycle]) + '\n')
        with open(folder / 'axi.txt', 'w') as out:
            for op in result.axi:
                out.write(model.axi_line(op) + '\n')
        with open(folder / 'rst.txt', 'w') as out:
            for pulse in sorted(self.resets, key=lambda item: item.cycle):
                out.write(f'{pulse.cycle} {pulse.which} {pulse.length}\n')
        with open(folder / 'expect.txt', 'w') as out:
            for line in result.expect:
                out.write(model.expect_line(line) + '\n')
        completed = [block for block in result.sub_blocks if block.beat63]
        keys = {'cycles': self.cycles, 'lanes': self.lanes, 'seed': self.seed,
                'sub_blocks': len(completed), 'verdicts': len(result.expect)}
        keys.update(self.keys)
        with open(folder / 'run.txt', 'w') as out:
            for key, value in keys.items():
                out.write(f'{key} {value}\n')

    def summary(self):
        expect = self.result.expect
        attacks = sum(1 for line in expect if line.verdict >> 31)
        segments = sum(line.seg_valid for line in expect)
        flags = {flag: sum(1 for line in expect if line.flag == flag) for flag in 'RDAB'}
        completed = sum(1 for block in self.result.sub_blocks if block.beat63)
        return (f'{self.name:14s} cycles {self.cycles:6d}  sub-blocks {completed:4d}  verdicts {len(expect):4d} '
                f'(R {flags["R"]}, D {flags["D"]}, A/B {flags["A"]})  attacks {attacks:3d}  '
                f'segment verdicts {segments:2d}  AXI {len(self.axi):4d}')


# CHANNEL HELPERS

def honest(case, chains_state, attack=None, floors=None):
    """One sub-block of a static channel, with an optional attack on one chain."""
    rng = case.rng
    channel = Channel(rng)
    for chain in (0, 1):
        state = chains_state[chain]
        amplitude = state['amplitude'] * rng.uniform(0.95, 1.05)
        phase = state['phase'] + rng.gauss(0, 0.05)
        if attack and attack.get('chain') == chain and attack['kind'] == 'incoherent':
            phase = rng.uniform(0, 2 * math.pi)
        if attack and attack.get('chain') == chain and attack['kind'] == 'early':
            amplitude = attack.get('path', 300.0)
        channel.path(chain, state['tap'], amplitude, phase)
        channel.multipath(chain, state['tap'], random.Random(state['multipath']))
    if attack and attack['kind'] in ('early', 'sidelobe'):
        chain = attack['chain']
        tap = chains_state[chain]['tap']
        threshold = case.threshold(floors[chain])
        if attack['kind'] == 'early':
            level = max(threshold * 4 // 5, 1)
            for t in range(max(tap - 40, 0), tap):
                channel.set_magnitude(chain, t, level)
        else:
            level = max(threshold - 3, 1)
            spikes = TEMPLATE_SPIKES[attack['template']]
            offset = attack.get('offset', 20)
            for j in spikes:
                position = tap - 48 + offset + j - 15
                if 0 <= position < tap:
                    channel.set_magnitude(chain, position, level)
    return channel.samples()


def channel_state(rng, taps):
    return [{'tap': taps[c], 'amplitude': rng.uniform(700, 1100), 'phase': rng.uniform(0, 2 * math.pi),
             'multipath': rng.randrange(1 << 30)} for c in (0, 1)]


def stream_segment(case, start, count, state, attacks=None, template_of=None, seq_base=0,
                   first=True, last=True):
    """Gapless sub-blocks of one segment; returns the cycle after the last start."""
    attacks = attacks or {}
    floors = [case.config['nf_init']] * 2
    cycle = start
    for index in range(count):
        attack = attacks.get(index)
        if attack and attack['kind'] == 'sidelobe' and template_of is not None:
            attack = dict(attack, template=template_of(index))
        chains = honest(case, state, attack, floors)
        case.sub_block(cycle, (seq_base + index) % 2048, int(first and index == 0),
                       int(last and index == count - 1), chains)
        floors = case.floor_estimate(chains)
        cycle += SPACING
    return cycle


def readback(case, records, at=None, step=24):
    cycle = case.read(LOG_WPTR, at=at, step=step)
    case.read(LOG_OVF, step=step)
    case.read(STREAM_ERR, step=step)
    case.read(STATUS, step=step)
    for record in records:
        case.read(LOG_BASE + 8 * record, step=step)
        case.read(LOG_BASE + 8 * record + 4, step=step)
    return cycle


# RUNS

def run_workload(lanes, name='workload'):
    case = Case(name, 101, lanes)
    rng = case.rng
    for template in range(2, 6):
        case.load_template(template, TEMPLATE_SPIKES[template])
    case.configure(rot_base=2, rot_len_m1=3)
    start = case.axi_cursor + model.CONFIG_MARGIN + 40
    start |= 1

    segments = [
        (channel_state(rng, (64, 71)), {10: {'kind': 'early', 'chain': 0}, 11: {'kind': 'early', 'chain': 0},
                                         12: {'kind': 'early', 'chain': 0}, 13: {'kind': 'early', 'chain': 1},
                                         14: {'kind': 'early', 'chain': 0}}),
        (channel_state(rng, (90, 84)), {5: {'kind': 'sidelobe', 'chain': 0}, 6: {'kind': 'sidelobe', 'chain': 1},
                                         7: {'kind': 'sidelobe', 'chain': 0}, 30: {'kind': 'early', 'chain': 1}}),
        (channel_state(rng, (58, 66)), {index: {'kind': 'incoherent', 'chain': 1} for index in range(20, 40)}),
    ]
    cycle = start
    for number, (state, attacks) in enumerate(segments):
        cycle = stream_segment(case, cycle, 40, state, attacks,
                               template_of=lambda index: 2 + index % 4)
        if number == 0:
            cycle += 1
    case.keys['traffic_from'] = start
    case.keys['traffic_to'] = cycle - SPACING + 63

    for mid in range(start + 3000, cycle - 2000, 3000):
        case.read(ID, at=mid)
        case.read(CTRL)

    quiet = cycle - SPACING + 63 + model.LOG_SETTLE + 10
    readback(case, range(120), at=quiet)
    case.finish()
    return case


def run_idle(lanes):
    case = Case('idle', 202, lanes)
    case.load_template(0, TEMPLATE_SPIKES[0])
    last = case.configure()
    idle_from = last + AXI_STEP + 20
    idle_to = idle_from + 4000
    case.keys['idle_from'] = idle_from
    case.keys['idle_to'] = idle_to
    at = idle_to + 1
    case.read(ID, at=at)
    case.read(CTRL)
    case.read(STATUS)
    case.read(STREAM_ERR)
    case.read(LOG_WPTR)
    case.read(TEMPLATE_BASE)
    case.finish(extra_cycles=20)
    if case.cycles - 300 > at:
        raise ValueError('idle: reads start before cycle N-300')
    return case


RUNS = {
    'workload': run_workload,
    'idle': run_idle,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('runs', nargs='*', help='runs to write (default: all)')
    parser.add_argument('--lanes', type=int, default=8, help='CORR_LANES for the expected ID register')
    parser.add_argument('--out', default=str(ROOT / 'tests' / 'cases'))
    args = parser.parse_args()
    if not 7 <= args.lanes <= 12:
        parser.error('--lanes must be 7 to 12')
    out = Path(args.out)
    names = args.runs or list(RUNS) + ['workload_l7', 'workload_l12']
    total = 0
    for name in names:
        if name.startswith('workload_l'):
            case = run_workload(int(name[len('workload_l'):]), name)
        elif name in RUNS:
            case = RUNS[name](args.lanes)
        else:
            parser.error(f'unknown run {name}')
        case.write_files(out / name)
        print(case.summary())
        if not name.startswith('workload_l'):
            total += case.cycles
    print(f'total cycles {total}')


if __name__ == '__main__':
    main()
