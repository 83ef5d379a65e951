#!/usr/bin/env python3
"""Checks of the reference model. With --selftest, each check is also run against a
planted fault and must fail there."""

import argparse
import filecmp
import math
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import dbd_model as model

SEGMENT = 2048


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# BANK ENTRY OVER A SEGMENT

def accumulate(samples):
    entry = None
    true_i = true_q = true_e = 0
    for seq, (i, q) in enumerate(samples):
        entry = model.update_entry(entry, i, q, seq, seq == 0)
        true_i += i
        true_q += q
        true_e += i * i + q * q
        yield seq + 1, entry, (true_i, true_q, true_e)


def coherent_ratio(count, entry):
    return (entry.coherent_i ** 2 + entry.coherent_q ** 2) / (count * entry.energy)


def check_constant_taps():
    for i, q in ((1023, 0), (-2048, -2048)):
        for count, entry, (true_i, true_q, true_e) in accumulate([(i, q)] * SEGMENT):
            pass
        ratio = coherent_ratio(count, entry)
        exact = (true_i ** 2 + true_q ** 2) / (count * true_e)
        expect(abs(ratio / exact - 1) <= 0.01,
               f'constant tap ({i}, {q}): ratio {ratio:.4f} against {exact:.4f} after {count} sub-blocks')


def check_rotating_tap():
    # Half a turn over the segment leaves a ratio near 0.4, a fast turn one near 0.
    for period, tolerance, relative in ((2 * SEGMENT, 0.01, True), (37, 1e-4, False)):
        samples = [(round(2000 * math.cos(2 * math.pi * n / period)),
                    round(2000 * math.sin(2 * math.pi * n / period))) for n in range(SEGMENT)]
        for count, entry, (true_i, true_q, true_e) in accumulate(samples):
            pass
        ratio = coherent_ratio(count, entry)
        exact = (true_i ** 2 + true_q ** 2) / (count * true_e)
        error = abs(ratio / exact - 1) if relative else abs(ratio - exact)
        expect(error <= tolerance,
               f'rotating tap, period {period}: ratio {ratio:.6f} against {exact:.6f}')


def check_full_scale():
    for i, q in ((-2048, -2048), (2047, 2047), (2047, -2048), (-2048, 0)):
        exponent = 0
        for count, entry, exact in accumulate([(i, q)] * SEGMENT):
            expect(-8192 <= entry.coherent_i < 8192 and -8192 <= entry.coherent_q < 8192,
                   f'full scale ({i}, {q}): coherent sum overflows at sub-block {count}')
            expect(0 <= entry.energy < 1 << 20, f'full scale ({i}, {q}): energy overflows at sub-block {count}')
            expect(model.BankEntry.unpack(entry.pack()) == entry,
                   f'full scale ({i}, {q}): entry does not fit 64 bits at sub-block {count}')
            exponent = entry.exponent
            expect(exponent < 12, f'full scale ({i}, {q}): exponent {exponent} at sub-block {count}')


# THRESHOLD EDGES

def check_early_energy_edge():
    expect(not model.early_energy_flag(True, 400, 100, 256), 'EE set at equality')
    expect(model.early_energy_flag(True, 401, 100, 256), 'EE clear one above equality')
    expect(not model.early_energy_flag(False, 4000, 100, 256), 'EE set without a first path')


def check_sidelobe_edge():
    expect(not model.sidelobe_flag(True, 800, 100, 512), 'SL set at equality')
    expect(model.sidelobe_flag(True, 801, 100, 512), 'SL clear one above equality')
    expect(not model.sidelobe_flag(True, 0, 0, 512), 'SL set with Cmax 0 and no early energy')
    expect(not model.sidelobe_flag(False, 10000, 1, 512), 'SL set without a first path')


def check_coherence_edge():
    entry = model.BankEntry(0, 0, 1000, 20, 0)
    # 20 squared times 256 equals 128 x 1 x 800.
    expect(not model.coherence_flag(True, model.BankEntry(0, 0, 800, 20, 0), 1, 128), 'COH set at equality')
    expect(model.coherence_flag(True, model.BankEntry(0, 0, 801, 20, 0), 1, 128), 'COH clear one above equality')
    expect(not model.coherence_flag(False, entry, 1, 128), 'COH set without a first path')


def check_segment_edges():
    expect(not model.segment_early_flag(1, 200, 100, 128), 'SEG_EE set at equality')
    expect(model.segment_early_flag(1, 201, 100, 128), 'SEG_EE clear one above equality')
    expect(not model.segment_early_flag(0, 10 ** 6, 1, 128), 'SEG_EE set with EN_SEG 0')
    expect(model.segment_count_flag(4, 4), 'SEG_CNT clear at SEG_FLAG_MIN')
    expect(not model.segment_count_flag(4, 3), 'SEG_CNT set below SEG_FLAG_MIN')
    expect(not model.segment_count_flag(0, 4095), 'SEG_CNT set with SEG_FLAG_MIN 0')


def check_first_path_edge():
    floor = 10
    threshold = (floor * 40) >> 3
    mags = [threshold] * 30 + [threshold + 1] + [0] * 225
    result = model.prepath(mags, floor, 40)
    expect(result.found and result.first_path == 30, f'first path at {result.first_path}, expected 30')
    expect(result.window[:18] == [0] * 18 and result.early == threshold * 30, 'window of first path 30')
    result = model.prepath([threshold] * 256, floor, 40)
    expect(not result.found and result.first_path == 256 and result.path == 0, 'a tap at the threshold crosses it')


def check_correlation():
    window = [0] * 48
    window[0] = 5
    window[47] = 7
    weights = [0] * 16
    weights[15] = 3
    weights[0] = -1
    cmax, position = model.correlate(window, weights)
    expect(cmax == 21 and position == 47, f'correlation {cmax} at {position}, expected 21 at 47')
    expect(model.correlate([0] * 48, [1] * 16) == (0, 0), 'correlation of an empty window')


def check_admission():
    taps = ((100, 0),) * 8
    cir = {}
    for start, first in ((200, 1), (264, 0), (328, 0), (392, 0), (520, 0)):
        for beat in range(64):
            if start + beat in cir:
                continue
            cir[start + beat] = model.CirCycle(1, int(beat == 0), 0, first if beat == 0 else 0, 0, taps)
    axi = [model.AxiOp(40, 'W', model.CTRL, 0xF1)]
    result = model.DbdModel().run(cir, axi, [], 700)
    outcomes = [outcome for cycle, outcome in result.starts]
    expect(outcomes == ['admitted', 'rejected', 'rejected', 'admitted', 'rejected'],
           f'admission outcomes {outcomes}')
    expect(result.stream_err == 3, f'STREAM_ERR {result.stream_err}, expected 3')
    expect([line.verdict >> 30 & 1 for line in result.expect] == [0, 1], 'stream-error flags of the verdicts')


# CASE FILES

def check_cases(reference=ROOT / 'tests' / 'cases'):
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / 'model' / 'gen_cases.py'), '--out', folder],
                       check=True, capture_output=True)
        runs = sorted(path.name for path in Path(folder).iterdir())
        expect(runs, 'the generator wrote no runs')
        for run in runs:
            for name in ('cir.txt', 'axi.txt', 'rst.txt', 'expect.txt', 'run.txt'):
                expected = Path(folder) / run / name
                committed = Path(reference) / run / name
                expect(committed.exists(), f'{committed} is missing')
                expect(filecmp.cmp(expected, committed, shallow=False),
                       f'{committed} differs from the generator output')


CHECKS = [
    ('constant taps over 2,048 sub-blocks', check_constant_taps),
    ('rotating tap over 2,048 sub-blocks', check_rotating_tap),
    ('full scale over 2,048 sub-blocks', check_full_scale),
    ('EE threshold edge', check_early_energy_edge),
    ('SL threshold edge', check_sidelobe_edge),
    ('COH threshold edge', check_coherence_edge),
    ('segment test edges', check_segment_edges),
    ('first path threshold edge', check_first_path_edge),
    ('correlation positions', check_correlation),
    ('admission spacing', check_admission),
    ('committed case files', check_cases),
]


def run_checks(checks, quiet=False):
    passed = failed = 0
    for name, check in checks:
        try:
            check()
        except (CheckFailed, model.AmbiguousCase) as error:
            failed += 1
            if not quiet:
                print(f'FAIL {name}: {error}')
        else:
            passed += 1
            if not quiet:
                print(f'PASS {name}')
    return passed, failed


# PLANTED FAULTS

def truncating_shift(value, shift, dither):
    return value >> shift


def planted_faults():
    original = {name: getattr(model, name) for name in
                ('round_shift', 'I_MAX', 'early_energy_flag', 'sidelobe_flag', 'coherence_flag',
                 'segment_early_flag', 'segment_count_flag', 'prepath', 'correlate', 'SUB_BLOCK_SPACING')}

    def ge_prepath(magnitudes, floor, le_mult):
        return original['prepath']([m + 1 for m in magnitudes], floor, le_mult)

    def reversed_correlate(window, weights):
        return original['correlate'](window, weights[::-1])

    def tampered_cases():
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / 'cases'
            subprocess.run(['cp', '-r', str(ROOT / 'tests' / 'cases'), str(copy)], check=True)
            target = copy / 'workload' / 'expect.txt'
            lines = target.read_text().splitlines()
            lines[5] = ('0' if lines[5][0] != '0' else '1') + lines[5][1:]
            target.write_text('\n'.join(lines) + '\n')
            check_cases(copy)

    return [
        ('constant taps over 2,048 sub-blocks', {'round_shift': truncating_shift}, check_constant_taps),
        ('rotating tap over 2,048 sub-blocks', {'round_shift': truncating_shift}, check_rotating_tap),
        ('full scale over 2,048 sub-blocks', {'I_MAX': 1 << 15}, check_full_scale),
        ('EE threshold edge', {'early_energy_flag': lambda f, e, p, r: f and e * 64 >= r * p},
         check_early_energy_edge),
        ('SL threshold edge', {'sidelobe_flag': lambda f, c, e, r: f and c * 64 >= r * e}, check_sidelobe_edge),
        ('COH threshold edge', {'coherence_flag': lambda f, en, n, t: f and (en.coherent_i ** 2 + en.coherent_q ** 2)
                                * 256 <= t * n * en.energy}, check_coherence_edge),
        ('segment test edges', {'segment_count_flag': lambda m, a: a > m}, check_segment_edges),
        ('first path threshold edge', {'prepath': ge_prepath}, check_first_path_edge),
        ('correlation positions', {'correlate': reversed_correlate}, check_correlation),
        ('admission spacing', {'SUB_BLOCK_SPACING': 128}, check_admission),
        ('committed case files', {}, tampered_cases),
    ], original


def selftest():
    faults, original = planted_faults()
    caught = missed = 0
    for name, patches, check in faults:
        for key, value in patches.items():
            setattr(model, key, value)
        try:
            check()
        except (CheckFailed, model.AmbiguousCase) as error:
            caught += 1
            print(f'PASS planted fault caught by {name}: {error}')
        else:
            missed += 1
            print(f'FAIL planted fault not caught by {name}')
        finally:
            for key, value in original.items():
                setattr(model, key, value)
    return caught, missed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--selftest', action='store_true', help='also run every check on a planted fault')
    args = parser.parse_args()
    passed, failed = run_checks(CHECKS)
    if args.selftest:
        caught, missed = selftest()
        passed += caught
        failed += missed
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
