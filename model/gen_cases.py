#!/usr/bin/env python3
"""Writes the bench's case files under tests/cases/ from the reference model."""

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


def template_from_weights(weights):
    words = []
    for u in range(4):
        word = 0
        for b in range(4):
            word |= (weights[4 * u + b] & 0xFF) << (8 * b)
        words.append(word)
    return words


def template_words(spikes, positive=127, negative=-30):
    return template_from_weights([positive if j in spikes else negative for j in range(16)])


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


# RUN PARAMETERS
# run.txt holds these keys:
#   cycles N              the run ends at cycle N
#   lanes L               CORR_LANES that the expected ID register assumes
#   seed S                seed of the run's channel generator
#   sub_blocks K          admitted sub-blocks that reach beat 63
#   verdicts V            lines in expect.txt
#   traffic_from C        workload: first start of the gapless sustained part
#   traffic_to C          workload: beat 63 of its last sub-block
#   idle_from C           idle: first cycle of the quiet window (no CIR, no AXI)
#   idle_to C             idle: last cycle of that window
#   sweep_from C          reset_both: first cycle left free for the bench's reset sweep
#   sweep_to C            reset_both: last cycle of that window
#   sweep_template T      reset_both: template that no file of the run uses
#   reset_admit C         reset_core: segment start sampled at the third edge after release
#   reset_ignore C        reset_core: segment start sampled one edge earlier
#   reg_release_access C  reset_reg: clk_reg edge that samples the first access after release
#   fetch_collision C     axi: start whose template word is written during its fetch
#
# The cycle of a verdict, a log write or a crossing between the clocks is the
# RTL's. The model places each in a window (the margins in dbd_model.py) and
# refuses a case that samples inside one, so every expected value holds for
# any latency up to the 136-cycle bound. A verdict whose sub-block may or may
# not still be in flight when a core reset acts is marked D.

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
        self.paired = set()
        self.noise = NOISE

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

    # A pair is written to axi.txt as kind P, a write whose AW and W are presented
    # at the same clk_reg edge as the AR of the next line, which has the same cycle.
    # The model serves the write first.
    def pair(self, write_address, data, read_address, at=None):
        cycle = self.write(write_address, data, at=at, step=0)
        self.paired.add(len(self.axi) - 1)
        self.read(read_address, at=cycle, step=2 * AXI_STEP)
        return cycle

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

    def axi_settled(self):
        """Cycle by which every listed AXI operation has completed."""
        return max((op.high for op in self.schedule_preview()), default=self.axi_cursor)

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
            for index, op in enumerate(result.axi):
                line = model.axi_line(op)
                if index in self.paired:
                    line = line.replace(' W ', ' P ', 1)
                out.write(line + '\n')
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
    """One sub-block of a static channel, with optional attacks or directed taps."""
    rng = case.rng
    attacks = attack if isinstance(attack, list) else [attack] if attack else []
    by_chain = [[item for item in attacks if item.get('chain', 0) == chain] for chain in (0, 1)]
    channel = Channel(rng, case.noise)
    for chain in (0, 1):
        state = chains_state[chain]
        kinds = {item['kind']: item for item in by_chain[chain]}
        if 'nopath' in kinds:
            continue
        amplitude = state['amplitude'] * rng.uniform(0.95, 1.05)
        phase = state['phase'] + rng.gauss(0, 0.05)
        if 'incoherent' in kinds:
            phase = rng.uniform(0, 2 * math.pi)
        if 'early' in kinds:
            amplitude = kinds['early'].get('path', 300.0)
        if state.get('fullscale'):
            sign = 1 if chain == 0 else -1
            i = clip(sign * (2047 - abs(rng.gauss(0, 2))))
            channel.set_sample(chain, state['tap'], i, clip(rng.gauss(0, 2)))
        else:
            channel.path(chain, state['tap'], amplitude, phase)
        channel.multipath(chain, state['tap'], random.Random(state['multipath']))
    for item in attacks:
        chain = item.get('chain', 0)
        tap = item.get('tap', chains_state[chain]['tap'])
        threshold = case.threshold(floors[chain])
        if item['kind'] == 'early':
            level = max(threshold * 4 // 5, 1)
            for t in range(max(tap - 40, 0), tap):
                channel.set_magnitude(chain, t, level)
        elif item['kind'] == 'sidelobe':
            level = max(threshold - 3, 1)
            spikes = TEMPLATE_SPIKES[item['template']]
            offset = item.get('offset', 20)
            for j in spikes:
                position = tap - 48 + offset + j - 15
                if 0 <= position < tap:
                    channel.set_magnitude(chain, position, level)
        elif item['kind'] == 'precursor':
            channel.set_magnitude(chain, tap - item.get('lead', 6), item['level'])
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


class Stream:
    """Sub-blocks of one static channel, tracking the floor the next one will use."""

    def __init__(self, case, state):
        self.case = case
        self.state = state
        self.floors = None

    def send(self, start, seq, first=0, last=0, attack=None, beats=64, missing=(), sob=1,
             admitted=True, chains=None):
        case = self.case
        floors = [case.config['nf_init']] * 2 if first or self.floors is None else self.floors
        if chains is None:
            chains = honest(case, self.state, attack, floors)
        case.sub_block(start, seq % 2048, first, last, chains, beats, missing, sob)
        if admitted and beats == 64 and not missing:
            self.floors = case.floor_estimate(chains)
        return start + 63


def run_long_segment(lanes):
    case = Case('long_segment', 303, lanes)
    rng = case.rng
    case.load_template(0, TEMPLATE_SPIKES[0])
    case.configure()
    state = channel_state(rng, (72, 77))
    for chain in (0, 1):
        state[chain]['fullscale'] = True
    stream = Stream(case, state)

    count = 150
    start = case.axi_cursor + 200
    for index in range(count):
        stream.send(start + SPACING * index, index, first=int(index == 0), last=int(index == count - 1))
    last_beat = start + SPACING * (count - 1) + 63

    # The log has lapped: slots 0 to 21 hold sub-blocks 128 to 149.
    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(LOG_WPTR, at=quiet)
    case.read(LOG_OVF)
    case.read(STATUS)
    for record in (0, 1, 21, 22, 127):
        case.read(LOG_BASE + 8 * record)
        case.read(LOG_BASE + 8 * record + 4)
    # Low word of record 22 now, high word after the next segment overwrites it.
    case.read(LOG_BASE + 8 * 22)
    case.write(CTRL, 0xF3)

    second = max(case.axi_cursor + model.CONFIG_MARGIN + 10, last_beat + 200)
    other = channel_state(rng, (66, 61))
    stream = Stream(case, other)
    attacks = {9: {'kind': 'early', 'chain': 0}, 23: {'kind': 'early', 'chain': 1},
               31: {'kind': 'early', 'chain': 0}}
    count = 40
    for index in range(count):
        stream.send(second + SPACING * index, index, first=int(index == 0), last=int(index == count - 1),
                    attack=attacks.get(index))
    last_beat = second + SPACING * (count - 1) + 63

    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(LOG_BASE + 8 * 22 + 4, at=quiet)
    case.read(LOG_WPTR)
    case.read(LOG_OVF)
    case.read(STATUS)
    for record in (22, 23, 24, 25):
        case.read(LOG_BASE + 8 * record)
        case.read(LOG_BASE + 8 * record + 4)
    case.write(LOG_CLEAR, 1)
    case.read(LOG_WPTR)
    case.read(LOG_OVF)
    case.read(STATUS)

    checks = exponent_steps(case)
    case.finish()
    verdicts = [line.verdict for line in case.result.expect[-3:]]
    for index, chain, flag in checks:
        if verdicts[index] >> (19 + chain) & 1 != flag:
            raise ValueError(f'long_segment: coherence flag of step sub-block {index} chain {chain} is not {flag}')
    return case


# EXPONENT STEPS
# Three sub-blocks of one segment read back entries whose last update took a
# rare path, each at a coherence test that a wrong field would flip:
#   tap 150, chain 0 (lane 6): a negative full-scale Q steps the exponent by 2,
#   then a positive one leaves Q at -1, whose upper bits are all set.
#   tap 119, chain 1 (lane 7): a step of 1, then the opposite sample, so I is 0.
#   tap 96, chain 0 (lane 0): steps of 2, 0 and 1, the last with a power whose
#   shift by 6 falls just short of rounding up, and a COH_THR that leaves the
#   test less than one unit of E from its threshold.
STEP_FLOOR = 1000
STEP_ROUNDING_TAP = 96
STEP_TWO_TAP = 150
STEP_ONE_TAP = 119


def step_chain(samples):
    chain = [(0, 0)] * 256
    for tap, sample in samples.items():
        chain[tap] = sample
    for tap in range(248, 256):
        chain[tap] = (STEP_FLOOR, 0)
    return chain


def rounding_step(rng, entry, count):
    """Sample, sequence number and COH_THR that put an exponent step 2 to 3 on the edges."""
    for attempt in range(200000):
        i = rng.choice((-1, 1)) * rng.randint(1850, 2048)
        q = rng.choice((-1, 1)) * rng.randint(1850, 2048)
        if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
            continue
        remainder = (i * i + q * q) % 64
        # The offset d must leave 32 x remainder + d just below 2,048 with its bit 6 clear.
        offsets = [d for d in range(max(0, 1984 - 32 * remainder), min(2048, 2048 - 32 * remainder))
                   if not d & 64]
        if not offsets:
            continue
        seq = model.bit_reverse_11(rng.choice(offsets))
        updated = model.update_entry(entry, i, q, seq, False)
        if updated.exponent != 3:
            continue
        coherent = updated.coherent_i ** 2 + updated.coherent_q ** 2
        threshold = 256 * coherent // (count * updated.energy)
        if 1 <= threshold <= 255 and 256 * coherent < threshold * count * (updated.energy + 1):
            return (i, q), seq, threshold
    raise ValueError('long_segment: no sample for the rounding step')


def exponent_steps(case):
    rng = case.rng
    case.configure(nf_start=31, nf_log2=0, nf_init=STEP_FLOOR, le_mult=8, ee_ratio=0xFFFF,
                   sl_ratio=0xFFFF, coh_thr=32, at=case.axi_settled() + 20)
    t = case.axi_settled() + model.CONFIG_MARGIN + 10

    first = (-2048, -2048)
    second = (600, -500)
    entry = model.update_entry(None, *first, 0, True)
    entry = model.update_entry(entry, *second, 1, False)
    if entry.exponent != 2:
        raise ValueError('long_segment: the second step sample changes the exponent')
    third, seq, threshold = rounding_step(rng, entry, 3)

    chains = [step_chain({STEP_ROUNDING_TAP: first, STEP_TWO_TAP: (0, -2048)}),
              step_chain({STEP_ONE_TAP: (1200, 0)})]
    case.sub_block(t, 0, first=1, chains=chains)
    t += SPACING
    chains = [step_chain({STEP_ROUNDING_TAP: second, STEP_TWO_TAP: (0, 2044)}),
              step_chain({STEP_ONE_TAP: (-1200, 0)})]
    case.sub_block(t, 1, chains=chains)

    case.write(COH_THR, threshold, at=t + 63 + model.CONFIG_MARGIN)
    t = case.axi_settled() + model.CONFIG_MARGIN + 10
    chains = [step_chain({STEP_ROUNDING_TAP: third}), step_chain({STEP_ONE_TAP: (1200, 0)})]
    case.sub_block(t, seq, last=1, chains=chains)
    readback(case, range(3), at=t + 63 + model.LOG_SETTLE + 10)
    return [(1, 0, 1), (1, 1, 1), (2, 0, 0)]


def run_stream(lanes):
    case = Case('stream', 404, lanes)
    rng = case.rng
    case.load_template(0, TEMPLATE_SPIKES[0])
    case.configure()
    stream = Stream(case, channel_state(rng, (70, 75)))
    t = case.axi_cursor + 200

    # Early starts at 64 and 128 after an admitted start
    stream.send(t, 0, first=1)
    stream.send(t + 64, 1, admitted=False)
    stream.send(t + 128, 1, admitted=False)
    t += 192
    stream.send(t, 1)
    t += SPACING
    stream.send(t, 2)
    t += SPACING

    # Only 63 beats, then the next start 136 later
    stream.send(t, 3, beats=63, admitted=False)
    t += SPACING
    stream.send(t, 4)
    t += SPACING
    case.read(STREAM_ERR, at=t - 40)

    # Start inside a reception: the sub-block is aborted and the start rejected
    stream.send(t, 5, beats=32, admitted=False)
    stream.send(t + 32, 6, admitted=False)
    t += SPACING
    stream.send(t, 0, first=1)
    t += SPACING

    # Missing beat in chain 1, then a new segment abandons the open one
    stream.send(t, 1, missing=(40,), admitted=False)
    t += SPACING
    stream.send(t, 0, first=1)
    t += SPACING
    stream.send(t, 1)
    t += SPACING
    stream.send(t, 2)
    t += SPACING

    # Sequence jump, then the segment closes
    stream.send(t, 5)
    t += SPACING
    stream.send(t, 6)
    t += SPACING
    stream.send(t, 7, last=1)
    t += SPACING

    # A segment whose first sub-block lacks cir_seg_first
    for seq in range(3):
        stream.send(t, seq, admitted=False)
        t += SPACING
    stream.send(t, 0, first=1)
    t += SPACING

    # A first beat without cir_sob, then the sequence jumps
    stream.send(t, 1, sob=0, admitted=False)
    t += SPACING
    stream.send(t, 2)
    t += SPACING

    # New segment start while the segment is open, with chains lacking a first path
    stream.send(t, 0, first=1)
    t += SPACING
    stream.send(t, 1, attack={'kind': 'nopath', 'chain': 1})
    t += SPACING
    stream.send(t, 2, attack={'kind': 'nopath', 'chain': 0})
    t += SPACING
    stream.send(t, 3, attack=[{'kind': 'nopath', 'chain': 0}, {'kind': 'nopath', 'chain': 1}])
    t += SPACING
    stream.send(t, 4, last=1)
    last_beat = t + 63
    t += SPACING

    # ENABLE cleared: starts are discarded without counting
    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(STREAM_ERR, at=quiet)
    case.read(LOG_WPTR)
    case.write(CTRL, 0xF0)
    t = case.axi_cursor + model.CONFIG_MARGIN + 10
    stream.send(t, 0, first=1, admitted=False)
    t += SPACING
    stream.send(t, 1, admitted=False)
    t += SPACING
    case.read(STREAM_ERR, at=t)
    case.read(STATUS)
    case.write(CTRL, 0xF1)
    t = case.axi_cursor + model.CONFIG_MARGIN + 10
    stream.send(t, 0, first=1)
    t += SPACING
    stream.send(t, 1)
    last_beat = t + 63

    # ENABLE cleared inside an open segment closes it
    case.write(CTRL, 0xF0, at=last_beat + model.CONFIG_MARGIN)
    t = case.axi_cursor + model.CONFIG_MARGIN + 10
    stream.send(t, 2, admitted=False)
    t += SPACING
    case.write(CTRL, 0xF1, at=t)
    t = case.axi_cursor + model.CONFIG_MARGIN + 10
    stream.send(t, 3, admitted=False)
    t += SPACING
    stream.send(t, 0, first=1)
    t += SPACING
    stream.send(t, 1, last=1)
    last_beat = t + 63

    quiet = last_beat + model.LOG_SETTLE + 10
    readback(case, range(20), at=quiet)
    case.finish()
    return case


def run_reset_core(lanes):
    case = Case('reset_core', 505, lanes)
    rng = case.rng
    for template in range(2):
        case.load_template(template, TEMPLATE_SPIKES[template])
    case.configure(nf_init=30, ee_ratio=128)
    state = channel_state(rng, (80, 86))
    stream = Stream(case, state)
    # Crosses the threshold of the running floor but not that of NF_INIT.
    precursor = [{'kind': 'precursor', 'chain': 0, 'level': 100, 'lead': 60},
                 {'kind': 'precursor', 'chain': 1, 'level': 100, 'lead': 57}]
    mild = {'kind': 'early', 'chain': 1, 'path': 500.0}
    t = case.axi_cursor + 200

    # Reset in the reception of a sub-block
    for index in range(5):
        stream.send(t, index, first=int(index == 0), attack=precursor if index == 0 else None)
        t += SPACING
    pulse = t + 30
    stream.send(t, 5, beats=pulse + 10 - t, admitted=False)
    case.resets.append(ResetPulse(pulse, 'core', 8))
    t = pulse + 8 + 3
    case.keys['reset_admit'] = t
    stream.send(t, 0, first=1, attack=precursor)
    case.read(LOG_WPTR, at=pulse + 12)
    case.read(STREAM_ERR)
    t += SPACING
    for index in range(1, 4):
        stream.send(t, index, attack=mild if index == 2 else None)
        t += SPACING

    # Reset in the decision of a sub-block, after its beat 63
    stream.send(t, 4)
    pulse = t + 80
    case.resets.append(ResetPulse(pulse, 'core', 8))
    case.read(LOG_WPTR, at=pulse + 12)
    case.read(LOG_OVF)
    t += SPACING
    stream.send(t, 5, admitted=False)
    t += SPACING
    stream.send(t, 0, first=1, attack=precursor)
    t += SPACING
    for index in range(1, 4):
        stream.send(t, index, attack=mild if index == 1 else None)
        t += SPACING

    # A segment start one edge before the core acts again is ignored
    stream.send(t, 4)
    pulse = t + 80
    case.resets.append(ResetPulse(pulse, 'core', 8))
    t = pulse + 8 + 2
    case.keys['reset_ignore'] = t
    stream.send(t, 0, first=1, admitted=False)
    case.read(STREAM_ERR, at=t + 70)
    t += SPACING
    stream.send(t, 1, admitted=False)
    t += SPACING
    stream.send(t, 0, first=1, attack=precursor)
    t += SPACING
    stream.send(t, 1, last=1)
    last_beat = t + 63

    # Template and log accesses while the core is in reset
    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(STREAM_ERR, at=quiet)
    case.read(LOG_WPTR)
    case.read(LOG_BASE)
    case.read(LOG_BASE + 4)
    for number in range(2):
        pulse = case.axi_cursor + 20
        case.resets.append(ResetPulse(pulse, 'core', 130))
        case.read(STATUS, at=pulse + 6)
        case.write(TEMPLATE_BASE + 4 * (5 + number), 0x11223344 + 0x44444444 * number)
        case.op('N', LOG_BASE + 20 - 20 * number)
        case.read(STREAM_ERR)
        after = pulse + 130 + 4
        case.read(TEMPLATE_BASE + 4 * 5, at=after)
        case.read(TEMPLATE_BASE + 4 * 6)
        case.read(LOG_BASE)
        case.read(LOG_BASE + 4)
        case.read(STATUS)
        case.read(LE_MULT)
        case.read(EE_RATIO)
        case.read(NF_CFG)

    t = case.axi_cursor + 100
    stream.send(t, 0, first=1, attack=precursor)
    t += SPACING
    stream.send(t, 1, last=1, attack=mild)
    last_beat = t + 63
    quiet = last_beat + model.LOG_SETTLE + 10
    readback(case, range(2), at=quiet)
    case.finish()

    # One template write and one log read in reset after an even, one after an odd count.
    in_reset = [op for op in case.result.axi if op.response == model.SLVERR]
    for window in ('template', 'log'):
        parities = {op.request_parity for op in in_reset if model.decode(op.address) == window}
        if parities != {0, 1}:
            raise ValueError(f'reset_core: {window} accesses in reset cover parities {parities}')
    return case


def reg_release_cycle(pulse):
    release = pulse.cycle + pulse.length
    first_edge = release + 1 if release % 2 == 0 else release + 2
    third_edge = first_edge + 4
    listed = third_edge - 3
    return listed, third_edge


def run_reset_reg(lanes):
    case = Case('reset_reg', 606, lanes)
    rng = case.rng
    case.load_template(0, TEMPLATE_SPIKES[0])
    case.configure(ee_ratio=128, seg_flag_min=2)
    stream = Stream(case, channel_state(rng, (75, 68)))
    mild = {'kind': 'early', 'chain': 0, 'path': 500.0}
    t = case.axi_cursor + 200
    t |= 1

    # Register reset in the reception of a sub-block
    for index in range(6):
        stream.send(t, index, first=int(index == 0), attack=mild if index in (3, 5) else None)
        t += SPACING
    pulse = ResetPulse(t - SPACING + 21, 'reg', 8)
    case.resets.append(pulse)
    listed, third_edge = reg_release_cycle(pulse)
    case.keys['reg_release_access'] = third_edge
    case.read(CTRL, at=listed)
    case.read(NF_CFG)
    case.read(EE_RATIO)
    case.read(SEG_FLAG_MIN)
    case.read(ROT_CFG)
    stream.send(t, 6, last=1, admitted=False)
    t += SPACING
    stream.send(t, 7, admitted=False)
    last_beat = t + 63
    t += SPACING

    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(STREAM_ERR, at=quiet)
    case.read(LOG_WPTR)
    case.read(STATUS)
    case.load_template(0, TEMPLATE_SPIKES[0])
    case.configure(ee_ratio=128, seg_flag_min=2)
    t = case.axi_cursor + model.CONFIG_MARGIN + 10
    for index in range(5):
        stream.send(t, index, first=int(index == 0), attack=mild if index == 2 else None)
        t += SPACING

    # Register reset in the decision of a sub-block
    pulse = ResetPulse(t - SPACING + 100, 'reg', 8)
    case.resets.append(pulse)
    listed, third_edge = reg_release_cycle(pulse)
    case.write(TEMPLATE_BASE + 4 * 9, 0xA5A5A5A5, at=listed)
    case.read(TEMPLATE_BASE + 4 * 9)
    case.read(CTRL)
    stream.send(t, 5, admitted=False)
    last_beat = t + 63
    t += SPACING

    quiet = last_beat + model.LOG_SETTLE + 10
    case.configure(ee_ratio=128, seg_flag_min=2, at=quiet)
    t = case.axi_cursor + model.CONFIG_MARGIN + 10
    stream.send(t, 6, admitted=False)
    t += SPACING
    for index in range(3):
        stream.send(t, index, first=int(index == 0), last=int(index == 2), attack=mild if index else None)
        t += SPACING
    last_beat = t - SPACING + 63
    quiet = last_beat + model.LOG_SETTLE + 10
    readback(case, range(14), at=quiet)
    case.finish()
    return case


def run_reset_both(lanes):
    case = Case('reset_both', 707, lanes)
    rng = case.rng
    for template in range(4):
        case.load_template(template, TEMPLATE_SPIKES[template])
    case.configure(ee_ratio=128, rot_base=0, rot_len_m1=3)
    stream = Stream(case, channel_state(rng, (68, 73)))
    mild = {'kind': 'early', 'chain': 1, 'path': 500.0}
    t = case.axi_cursor + 200

    # Both resets together in the reception of a sub-block
    for index in range(4):
        stream.send(t, index, first=int(index == 0), attack=mild if index == 1 else None)
        t += SPACING
    pulse = ResetPulse(t - SPACING + 30, 'both', 8)
    case.resets.append(pulse)
    listed, third_edge = reg_release_cycle(pulse)
    case.read(CTRL, at=listed)
    case.read(STREAM_ERR)
    case.read(LOG_WPTR)
    stream.send(t, 4, admitted=False)
    t += SPACING

    case.configure(ee_ratio=128, rot_base=0, rot_len_m1=3, at=t + 80)
    t = case.axi_cursor + model.CONFIG_MARGIN + 10

    # Core reset alone in the decision of a sub-block
    for index in range(4):
        stream.send(t, index, first=int(index == 0), attack=mild if index == 2 else None)
        t += SPACING
    case.resets.append(ResetPulse(t - SPACING + 80, 'core', 8))
    stream.send(t, 4, admitted=False)
    t += SPACING

    # Register reset alone in the reception of a sub-block
    for index in range(4):
        stream.send(t, index, first=int(index == 0), attack=mild if index == 3 else None)
        t += SPACING
    pulse = ResetPulse(t - SPACING + 20, 'reg', 8)
    case.resets.append(pulse)
    listed, third_edge = reg_release_cycle(pulse)
    case.read(CTRL, at=listed)
    stream.send(t, 4, admitted=False)
    last_beat = t + 63
    t += SPACING

    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(STREAM_ERR, at=quiet)
    case.read(LOG_WPTR)
    for record in range(3):
        case.read(LOG_BASE + 8 * record)
        case.read(LOG_BASE + 8 * record + 4)

    # Window for the bench's own reset sweep
    sweep_from = case.axi_cursor + 20
    sweep_to = sweep_from + 16000
    case.keys['sweep_from'] = sweep_from
    case.keys['sweep_to'] = sweep_to
    case.keys['sweep_template'] = 63

    pulse = ResetPulse(sweep_to + 10, 'both', 8)
    case.resets.append(pulse)
    listed, third_edge = reg_release_cycle(pulse)
    case.read(CTRL, at=listed)
    case.read(STREAM_ERR)
    case.read(LOG_WPTR)
    for template in range(4):
        case.read(TEMPLATE_BASE + 16 * template)
    case.configure(ee_ratio=128, rot_base=0, rot_len_m1=3)
    t = case.axi_cursor + model.CONFIG_MARGIN + 10
    for index in range(6):
        stream.send(t, index, first=int(index == 0), last=int(index == 5), attack=mild if index == 4 else None)
        t += SPACING
    last_beat = t - SPACING + 63
    quiet = last_beat + model.LOG_SETTLE + 10
    readback(case, range(6), at=quiet)
    case.finish()
    return case


def run_axi(lanes):
    case = Case('axi', 808, lanes)
    rng = case.rng

    # First accesses after more than 1,000 idle cycles
    case.write(LE_MULT, 40, at=1100)
    case.write(TEMPLATE_BASE + 4 * 200, 0x01020304)
    case.op('N', LOG_BASE + 8 * 100)
    case.read(TEMPLATE_BASE + 4 * 200)

    # Reset values, identification and unmapped registers
    case.read(ID)
    for address in (CTRL, STATUS, NF_CFG, LE_MULT, EE_RATIO, SL_RATIO, COH_THR, SEG_EE_RATIO,
                    SEG_FLAG_MIN, ROT_CFG, LOG_WPTR, LOG_OVF, STREAM_ERR, LOG_CLEAR):
        case.read(address)
    for address in (0x038, 0x080, 0x0F8):
        case.read(address)
    case.write(0x080, 0xFFFFFFFF)
    case.read(0x080)
    case.write(ID, 0)
    case.read(ID)
    case.write(STATUS, 0x7)
    case.read(STATUS)
    case.write(LOG_WPTR, 0x55)
    case.read(LOG_WPTR)

    # Byte strobes on registers and ignored low address bits
    case.write(EE_RATIO, 0x1234, strobe=0x2)
    case.read(EE_RATIO)
    case.write(EE_RATIO, 0x56AB, strobe=0x1)
    case.read(EE_RATIO)
    case.write(NF_CFG, 0x0A330000, strobe=0x4)
    case.read(NF_CFG)
    case.write(NF_CFG, 0xFFFFFFFF, strobe=0x8)
    case.read(NF_CFG)
    case.write(CTRL, 0xFFFFFFFF, strobe=0x0)
    case.read(CTRL)
    case.write(SEG_FLAG_MIN, 0xFFFFFFFF, strobe=0x3)
    case.read(SEG_FLAG_MIN)
    case.read(EE_RATIO | 3)
    case.write(COH_THR | 2, 0x1C0)
    case.read(COH_THR | 1)

    # Decode and slave errors
    for address in (0x100, 0x3FC, 0xC00, 0xFFC):
        case.read(address)
    case.write(0x200, 0x12345678)
    case.write(0xE00, 0x12345678)
    case.write(TEMPLATE_BASE + 4 * 200, 0xDEADBEEF, strobe=0x7)
    case.read(TEMPLATE_BASE + 4 * 200)
    case.write(LOG_BASE, 0xDEADBEEF)
    case.write(LOG_BASE + 4, 0xDEADBEEF)

    # Configuration and a rotation of two templates
    for template in range(2):
        case.load_template(template, TEMPLATE_SPIKES[template])
    case.configure(rot_base=0, rot_len_m1=1)
    for address in (NF_CFG, EE_RATIO, SL_RATIO, ROT_CFG, CTRL):
        case.read(address)

    stream = Stream(case, channel_state(rng, (62, 69)))
    mild = {'kind': 'early', 'chain': 0, 'path': 500.0}
    t = case.axi_cursor + 200
    starts = []
    for index in range(3):
        starts.append(t)
        stream.send(t, index, first=int(index == 0))
        t += SPACING

    # Template word of the running fetch rewritten: the sidelobe hit may or may not survive
    collide = t
    case.keys['fetch_collision'] = collide
    spikes = TEMPLATE_SPIKES[1]
    words = template_words(spikes)
    word = spikes[0] // 4
    cleared = 0x80808080
    case.write(TEMPLATE_BASE + 4 * (4 * 1 + word), cleared, at=collide - 10, collide=True)
    stream.send(t, 3, attack=[{'kind': 'sidelobe', 'chain': 0, 'template': 1},
                              {'kind': 'early', 'chain': 1}])
    t += SPACING
    stream.send(t, 4)
    t += SPACING
    stream.send(t, 5, attack=mild)
    case.write(EE_RATIO, 128, at=t + 63 + model.CONFIG_MARGIN)
    t = case.axi_cursor + model.CONFIG_MARGIN
    stream.send(t, 6, attack=mild)
    last_beat = t + 63
    t += SPACING

    # Record 0 is overwritten between its low and high word reads
    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(LOG_WPTR, at=quiet)
    case.read(LOG_BASE)
    case.write(LOG_CLEAR, 1)
    case.read(LOG_WPTR)
    case.read(LOG_OVF)
    case.read(STATUS)
    t = case.axi_cursor + 20
    stream.send(t, 7, attack={'kind': 'sidelobe', 'chain': 0, 'template': 1})
    last_beat = t + 63
    t += SPACING
    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(LOG_BASE + 4, at=quiet)
    case.read(LOG_BASE)
    case.read(LOG_BASE + 4)
    case.read(LOG_WPTR)
    t = case.axi_cursor + 20
    stream.send(t, 8, last=1)
    last_beat = t + 63

    # Accesses after more than 1,000 idle cycles
    quiet = last_beat + model.LOG_SETTLE + 1000
    case.write(COH_THR, 0x90, at=quiet)
    case.write(TEMPLATE_BASE + 4 * 201, 0xCAFEF00D)
    case.read(LOG_BASE + 8)
    case.read(LOG_BASE + 12)
    case.read(COH_THR)
    case.read(TEMPLATE_BASE + 4 * 201)
    case.read(TEMPLATE_BASE + 4 * (4 * 1 + word))
    case.read(LOG_WPTR)
    case.read(STREAM_ERR)

    # Words 72 and 73 share all address bits but bit 7 with words 200 and 201
    case.write(TEMPLATE_BASE + 4 * 72, 0x72727272)
    case.write(TEMPLATE_BASE + 4 * 73, 0x73737373)
    case.read(TEMPLATE_BASE + 4 * 200)
    case.read(TEMPLATE_BASE + 4 * 201)
    case.read(TEMPLATE_BASE + 4 * 72)
    case.read(TEMPLATE_BASE + 4 * 73)

    # A write and a read that both need the core: the write is served first
    case.pair(TEMPLATE_BASE + 4 * 202, 0x20220220, TEMPLATE_BASE + 4 * 202)
    case.pair(TEMPLATE_BASE + 4 * 203, 0x20320330, LOG_BASE + 8)
    case.pair(LOG_CLEAR, 1, TEMPLATE_BASE + 4 * 202)
    case.read(LOG_WPTR)

    # Writes to a template outside the rotation, one per start and each a cycle
    # later than the last, so that some wait for the fetch. Half are paired with
    # a read of the word written.
    spare = 4 * 40
    t = case.axi_settled() + 100
    t |= 1
    for index in range(20):
        offset = index % 10 - 8
        address = TEMPLATE_BASE + 4 * (spare + index % 4)
        value = 0x40400000 | index << 8 | offset & 0xFF
        if index < 10:
            case.write(address, value, at=t + offset)
        else:
            case.pair(address, value, address, at=t + offset)
        stream.send(t, index, first=int(index == 0), last=int(index == 19))
        t += SPACING
    last_beat = t - SPACING + 63
    quiet = last_beat + model.LOG_SETTLE + 10
    for u in range(4):
        case.read(TEMPLATE_BASE + 4 * (spare + u), at=quiet if u == 0 else None)
    case.read(LOG_WPTR)
    case.finish()
    if sum(1 for line in case.result.expect if line.flag == 'A') != 1:
        raise ValueError('axi: the fetch collision must give exactly one pair of alternatives')
    return case


def run_parity(lanes):
    case = Case('parity', 909, lanes)
    rng = case.rng
    case.load_template(0, TEMPLATE_SPIKES[0])
    case.configure()
    stream = Stream(case, channel_state(rng, (77, 70)))
    mild = {'kind': 'early', 'chain': 1}
    t = case.axi_cursor + 200

    # Starts alternate between the two phases of clk_reg
    seq = 0
    rejections = 0
    for index in range(8):
        stream.send(t, seq, first=int(index == 0), attack=mild if index in (2, 5) else None)
        if index % 3 == 1:
            stream.send(t + 64 + (rejections - t) % 2, seq + 1, admitted=False)
            rejections += 1
        seq += 1
        t += SPACING + 1
    last_beat = t - SPACING - 1 + 63

    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(LOG_WPTR, at=quiet)
    case.read(STREAM_ERR)
    case.read(STATUS)
    case.read(LOG_BASE + 8 * 3)
    case.read(LOG_BASE + 8 * 3 + 4)
    case.read(TEMPLATE_BASE + 4)
    t = case.axi_cursor + 20
    if t % 2 == last_beat % 2:
        t += 1

    for index in range(8):
        stream.send(t, seq, last=int(index == 7), attack=mild if index == 4 else None)
        if index in (2, 3):
            stream.send(t + 100 + (rejections - t) % 2, seq + 1, beats=30, admitted=False)
            rejections += 1
        seq += 1
        t += SPACING if index % 2 else SPACING + 1
    last_beat = t - SPACING + 63

    quiet = last_beat + model.LOG_SETTLE + 10
    case.read(LOG_WPTR, at=quiet)
    case.read(STREAM_ERR)
    case.write(LOG_CLEAR, 1)
    case.read(LOG_WPTR)
    t = case.axi_cursor + 20
    t |= 1
    for index in range(4):
        stream.send(t, index, first=int(index == 0), last=int(index == 3))
        t += SPACING + index % 2
    last_beat = t - SPACING + 63
    quiet = last_beat + model.LOG_SETTLE + 10
    readback(case, range(4), at=quiet)
    case.finish()
    return case


def window_chains(case, floors, first_paths, spikes=None, tail=False, quiet_before=True, template=None):
    """Directed windows: taps ahead of the first path zero unless noise is asked for."""
    rng = case.rng
    channel = Channel(rng, case.noise)
    for chain in (0, 1):
        fp = first_paths[chain]
        if fp is None:
            continue
        if quiet_before and fp < 128:
            for tap in range(fp):
                channel.set_sample(chain, tap, 0, 0)
        channel.path(chain, fp, 900.0, 0.7 + chain)
        channel.multipath(chain, fp, random.Random(31 + chain), count=5)
        if tail and fp < 200:
            for tap in range(200, 256):
                channel.set_sample(chain, tap, clip(rng.uniform(450, 650)), clip(rng.uniform(-200, 200)))
    for chain, position in (spikes or {}).items():
        fp = first_paths[chain]
        level = case.threshold(floors[chain]) - 3
        for j in TEMPLATE_SPIKES[template]:
            x = position + j - 15
            tap = fp - 48 + x
            if 0 <= x < 48 and tap >= 0:
                channel.set_sample(chain, tap, level, 0)
    return channel.samples()


# SIDELOBE EDGES
# Every chain of these sub-blocks puts its sidelobe test on the edge, with
# 64 x Cmax - SL_RATIO x early equal to 64 (flag set) or 0 (flag clear), so a
# correlation one too low or one too high flips the flag. The threshold is
# 3,071, so the window taps use all 12 bits.
EDGE_TOP = 3071
EDGE_RATIO = 16                 # SL_RATIO in whole units
EDGE_TEMPLATES = 16
EDGE_ROT_BASE = 56              # the rotation wraps from template 63 to 0


def magnitude_sample(rng, magnitude):
    """A sample of the given magnitude with random order and signs."""
    small = rng.randint(max(0, 2 * (magnitude - 2048)), min(2048, 2 * magnitude // 3))
    large = magnitude - (small >> 1)
    pair = []
    for value in (large, small):
        negative = value == 2048 or (value != 0 and rng.random() < 0.5)
        pair.append(-value if negative else value)
    if rng.random() < 0.5:
        pair.reverse()
    if model.magnitude(*pair) != magnitude:
        raise ValueError(f'no sample of magnitude {magnitude}')
    return tuple(pair)


def correlation_at(window, weights, position):
    return sum(weights[j] * window[position + j - 15] for j in range(16) if 0 <= position + j - 15 < 48)


def edge_window(rng, weights, position, target):
    """Window whose correlation peaks only at position, with Cmax - EDGE_RATIO x early = target."""
    span = [x for x in range(48) if 0 <= x - position + 15 < 16]
    free = [x for x in range(48) if x not in span]
    odd = [x for x in span if weights[x - position + 15] % 2]
    if not odd:
        return None
    inverse = {w: pow(w, -1, EDGE_RATIO) for w in range(1, EDGE_RATIO, 2)}
    for attempt in range(200):
        level = rng.randint(EDGE_TOP // 4, EDGE_TOP)
        window = [0] * 48
        for x in span:
            if weights[x - position + 15] > 0:
                window[x] = rng.randint(level * 2 // 3, level)
            else:
                window[x] = rng.randint(0, level // 12)
        peak = correlation_at(window, weights, position)
        wanted = (peak - target) // EDGE_RATIO - sum(window)
        if not 0 <= wanted <= len(free) * (EDGE_TOP - 40):
            continue

        # Free taps share the early energy that is still wanted.
        shares = [rng.random() for x in free]
        total = sum(shares)
        for x, share in zip(free, shares):
            window[x] = min(EDGE_TOP - 40, int(wanted * share / total))
        for x in rng.sample(free, len(free)):
            room = min(EDGE_TOP - 40 - window[x], wanted - sum(window[y] for y in free))
            window[x] += max(room, 0)

        # One odd-weight span tap and one free tap make the difference exact.
        step_tap = rng.choice(odd)
        weight = weights[step_tap - position + 15]
        error = target - (correlation_at(window, weights, position) - EDGE_RATIO * sum(window))
        step = error * inverse[weight % EDGE_RATIO] % EDGE_RATIO
        if step >= EDGE_RATIO // 2:
            step -= EDGE_RATIO
        free_step = ((weight - EDGE_RATIO) * step - error) // EDGE_RATIO
        window[step_tap] += step
        fill = rng.choice(free)
        window[fill] += free_step
        if not all(0 <= value <= EDGE_TOP for value in window):
            continue

        peak = correlation_at(window, weights, position)
        if peak - EDGE_RATIO * sum(window) != target:
            raise ValueError('sidelobe edge arithmetic')
        if peak <= 0:
            continue
        others = [correlation_at(window, weights, p) for p in range(48) if p != position]
        if max(others) >= peak:
            continue
        return window
    return None


def edge_chain(rng, window):
    """Chain samples with the given window ahead of a full-scale first path."""
    fp = rng.randint(48, 200)
    samples = [magnitude_sample(rng, rng.randint(0, 300)) for tap in range(fp - 48)]
    samples += [magnitude_sample(rng, value) for value in window]
    samples.append((-2048, -2048))
    samples += [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for tap in range(fp + 1, 248)]
    samples += [magnitude_sample(rng, EDGE_TOP) for tap in range(248, 256)]
    return samples


def sidelobe_edges(case, count=48):
    """A segment in which each chain sits on the edge of its sidelobe test."""
    rng = case.rng
    templates = []
    for slot in range(EDGE_TEMPLATES):
        # Half the weights positive, so that a window peaks at one position only.
        signs = rng.sample([1] * 8 + [-1] * 8, 16)
        weights = [sign * rng.randint(1, 127) for sign in signs]
        weights[signs.index(1)] = 127
        weights[signs.index(-1)] = -128
        templates.append(weights)
        number = (EDGE_ROT_BASE + slot) % 64
        for u, word in enumerate(template_from_weights(weights)):
            case.write(TEMPLATE_BASE + 4 * (4 * number + u), word)
    # The noise range is beat 31, so a chain's floor comes from its own last taps.
    case.configure(nf_start=31, nf_log2=0, nf_init=EDGE_TOP, le_mult=8, ee_ratio=0xFFFF,
                   sl_ratio=64 * EDGE_RATIO, coh_thr=0, rot_base=EDGE_ROT_BASE, rot_len_m1=EDGE_TEMPLATES - 1)
    t = case.axi_settled() + model.CONFIG_MARGIN + 10
    t |= 1

    # Each chain visits the positions in its own order, with the flag set and clear
    # in turn. A position that the template cannot peak at is left for later.
    positions = [rng.sample(range(48), 48), rng.sample(range(48), 48)]
    edges = []
    for index in range(count):
        weights = templates[index % EDGE_TEMPLATES]
        chains = []
        for chain in (0, 1):
            target = (index + chain) % 2
            pending = positions[chain]
            for position in pending + rng.sample(range(48), 48):
                window = edge_window(rng, weights, position, target)
                if window is not None:
                    if position in pending:
                        pending.remove(position)
                    break
            else:
                raise ValueError(f'window: no sidelobe edge for sub-block {index} chain {chain}')
            edges.append((index, chain, position, target))
            chains.append(edge_chain(rng, window))
        case.sub_block(t, index, first=int(index == 0), last=int(index == count - 1), chains=chains)
        t += SPACING
    return edges, t - SPACING + 63


def run_window(lanes):
    case = Case('window', 1010, lanes)
    for template in range(4, 8):
        case.load_template(template, TEMPLATE_SPIKES[template])
    # COH_THR 0 keeps the coherence test out of a run whose first paths move.
    case.configure(nf_start=16, nf_log2=2, coh_thr=0, rot_base=4, rot_len_m1=3)
    t = case.axi_cursor + 200

    plan = [
        dict(first_paths=(20, 20), tail=True),
        dict(first_paths=(20, 20), tail=True),
        dict(first_paths=(20, 20), tail=True, spikes={0: 47}),
        dict(first_paths=(20, 20), spikes={1: 40}),
        dict(first_paths=(0, 20), tail=True),
        dict(first_paths=(255, 255), spikes={0: 30}, quiet_before=False),
        dict(first_paths=(20, 255), quiet_before=False),
        dict(first_paths=(20, None), quiet_before=False, tail=True),
        dict(first_paths=(48, 20), spikes={0: 0}),
        dict(first_paths=(20, 48), spikes={1: 47}, tail=True),
        dict(first_paths=(20, 20), spikes={0: 40, 1: 33}),
        dict(first_paths=(20, 20), quiet_before=False),
    ]
    floors = [case.config['nf_init']] * 2
    for index, entry in enumerate(plan):
        template = 4 + index % 4
        chains = window_chains(case, floors, template=template, **entry)
        case.sub_block(t, index, first=int(index == 0), last=int(index == len(plan) - 1), chains=chains)
        floors = case.floor_estimate(chains)
        t += SPACING
    last_beat = t - SPACING + 63
    quiet = last_beat + model.LOG_SETTLE + 10
    readback(case, range(len(plan)), at=quiet)

    edges, last_beat = sidelobe_edges(case)
    quiet = last_beat + model.LOG_SETTLE + 10
    readback(case, (len(plan), len(plan) + 21, len(plan) + 47), at=quiet)

    # Two admitted sub-blocks in a row lose beat 50, inside the correlation of
    # chain 0. They carry opposite sub-block tags in the correlator, and each
    # chain 0 must be dropped, so no result reaches the idle decision unit.
    t = case.axi_settled() + 20
    for index in range(2):
        case.sub_block(t, index, first=int(index == 0), missing=(50,))
        t += SPACING
    case.read(STREAM_ERR, at=t + model.LOG_SETTLE)
    case.finish()

    expect = case.result.expect[len(plan):]
    for index, chain, position, target in edges:
        if expect[index].verdict >> (21 + chain) & 1 != target:
            raise ValueError(f'window: sidelobe edge of sub-block {index} chain {chain} is not on its side')
    return case


# LOST FIRST SUB-BLOCKS
# A segment whose first sub-block is aborted, or whose first start is rejected
# while the previous segment is open, accumulates onto entries it never
# overwrote. Its verdicts carry masks, and each must report segment valid 0.

def check_lost_first(case, affected):
    expect = case.result.expect
    masked = [index for index, line in enumerate(expect) if line.mask != model.ALL_BITS]
    if masked != affected:
        raise ValueError(f'{case.name}: verdicts {masked} are masked, expected {affected}')
    for index in affected:
        line = expect[index]
        if line.mask & model.VERDICT_ALWAYS != model.VERDICT_ALWAYS or \
                line.seg_mask & model.SEGMENT_ALWAYS != model.SEGMENT_ALWAYS:
            raise ValueError(f'{case.name}: verdict {index} leaves out a bit that every verdict defines')
        if line.verdict >> 29 & 1 or line.seg_data >> 30 & 1:
            raise ValueError(f'{case.name}: verdict {index} of a segment without its first sub-block is valid')


def run_abort_first(lanes):
    case = Case('abort_first', 1111, lanes)
    rng = case.rng
    case.load_template(0, TEMPLATE_SPIKES[0])
    case.configure()
    strong = channel_state(rng, (60, 68))
    for chain in (0, 1):
        strong[chain]['fullscale'] = True
    weak = channel_state(rng, (100, 104))
    t = case.axi_cursor + 200

    def segment(stream, seqs, first=True, last=True):
        nonlocal t
        for index, seq in enumerate(seqs):
            stream.send(t, seq, first=int(first and index == 0), last=int(last and index == len(seqs) - 1))
            t += SPACING

    # Strong taps, then a first sub-block that loses beat 20 of chain 0
    segment(Stream(case, strong), range(5))
    stream = Stream(case, weak)
    stream.send(t, 0, first=1, beats=20, admitted=False)
    t += SPACING
    segment(stream, range(1, 5), first=False)
    segment(Stream(case, weak), range(3))

    # First sub-block losing beat 45 of chain 1, so chain 0 loaded its floor
    segment(Stream(case, strong), range(4))
    stream = Stream(case, weak)
    stream.send(t, 0, first=1, missing=(45,), admitted=False)
    t += SPACING
    segment(stream, range(1, 4), first=False)

    # First sub-block cut by a start that repeats it, which is rejected
    stream = Stream(case, strong)
    stream.send(t, 0, first=1, beats=32, admitted=False)
    stream.send(t + 32, 0, first=1, admitted=False)
    t += 32 + SPACING
    segment(stream, range(1, 4), first=False)

    # A strong sub-block left open, then a first start 100 cycles after it. The
    # next numbers follow on, so only the rejection clears segment valid.
    segment(Stream(case, strong), range(1), last=False)
    t -= SPACING - 100
    stream = Stream(case, weak)
    stream.send(t, 0, first=1, admitted=False)
    t += SPACING
    segment(stream, range(1, 4), first=False)

    # With no segment open, the rest of that segment is rejected too
    t -= SPACING - 100
    stream.send(t, 0, first=1, admitted=False)
    t += SPACING
    for seq in (1, 2):
        stream.send(t, seq, admitted=False)
        t += SPACING
    segment(Stream(case, weak), range(3))

    last_beat = t - SPACING + 63
    readback(case, range(26, 29), at=last_beat + model.LOG_SETTLE + 10)
    case.finish()
    check_lost_first(case, [5, 6, 7, 8, 16, 17, 18, 19, 20, 21, 23, 24, 25])
    return case


def run_abort_power_up(lanes):
    case = Case('abort_power_up', 1212, lanes)
    rng = case.rng
    case.load_template(0, TEMPLATE_SPIKES[0])
    case.configure()
    stream = Stream(case, channel_state(rng, (90, 96)))
    t = case.axi_cursor + 200

    # Before any segment start a start is rejected, then the first one loses beat 10
    stream.send(t, 3, admitted=False)
    t += SPACING
    stream.send(t, 0, first=1, beats=10, admitted=False)
    t += SPACING
    for seq in range(1, 6):
        stream.send(t, seq, last=int(seq == 5))
        t += SPACING
    for seq in range(3):
        stream.send(t, seq, first=int(seq == 0), last=int(seq == 2))
        t += SPACING

    last_beat = t - SPACING + 63
    readback(case, range(5, 8), at=last_beat + model.LOG_SETTLE + 10)
    case.finish()
    check_lost_first(case, [0, 1, 2, 3, 4])
    return case


RUNS = {
    'workload': run_workload,
    'idle': run_idle,
    'long_segment': run_long_segment,
    'stream': run_stream,
    'reset_core': run_reset_core,
    'reset_reg': run_reset_reg,
    'reset_both': run_reset_both,
    'axi': run_axi,
    'parity': run_parity,
    'window': run_window,
    'abort_first': run_abort_first,
    'abort_power_up': run_abort_power_up,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('runs', nargs='*', help='runs to write (default: all)')
    parser.add_argument('--lanes', type=int, default=7, help='CORR_LANES for the expected ID register')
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
