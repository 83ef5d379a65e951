from dataclasses import dataclass, field

# SIZES
SUB_BLOCK_SPACING = 136
BEATS = 64
CHAIN_BEATS = 32
TAPS = 256
WINDOW_TAPS = 48
TEMPLATE_TAPS = 16
LOG_SLOTS = 128
TEMPLATE_WORDS = 256

# TIMING MARGINS
# The model knows the port cycle of every start and beat, but not the RTL's
# internal latencies. These bounds place the internal events in windows, and a
# case that samples anything inside such a window is refused.
VERDICT_MAX = 136          # latest verdict after beat 63, the bench's bound
VERDICT_MIN = 30           # chain 1 is final after beat 63 and needs 32 cycles at 12 lanes
LOG_SETTLE = 150           # log record, pointer and counts written by beat 63 + 150
AXI_MAX = 40               # an operation completes within 40 cycles of its start
CONFIG_MARGIN = 80         # written at least 80 cycles before the start it affects
FETCH_LAST = 12            # template words are fetched by cycle 8 of the sub-block
CROSS_LAG = 6              # a core level is seen by the register port within 6 cycles
BANK_PIPELINE = 8          # beats this close to an abort may or may not reach the bank

# VERDICT BITS
# A segment that lost its first sub-block (aborted, or its start rejected while the
# previous segment is open) accumulates onto entries it never overwrote. The
# interface leaves these bits of its verdicts unspecified, and the bench skips them.
ALL_BITS = 0xFFFFFFFF
VERDICT_ALWAYS = 0x780007FF       # stream error, segment valid, first, last, cir_seq
ATTACK_BIT = 1 << 31
COH_BITS = 0x00180000
PREPATH_BITS = 0x07E7F800         # no first path, EE, SL, first path tap of chain 0
TEST_BITS = 0x01E00000            # EE and SL
SEGMENT_ALWAYS = 0x4000000F       # segment valid and the zero bits
SEGMENT_TESTS = 0xBFFF0000        # attack, SEG_EE, SEG_CNT and F
SEGMENT_COUNT = 0x0000FFF0

# REGISTER MAP
CTRL = 0x000
STATUS = 0x004
NF_CFG = 0x008
LE_MULT = 0x00C
EE_RATIO = 0x010
SL_RATIO = 0x014
COH_THR = 0x018
SEG_EE_RATIO = 0x01C
SEG_FLAG_MIN = 0x020
ROT_CFG = 0x024
LOG_WPTR = 0x028
LOG_OVF = 0x02C
STREAM_ERR = 0x030
LOG_CLEAR = 0x034
ID = 0x0FC

CONFIG_REGISTERS = {
    CTRL: (0x000000F3, 0x000000F0),
    NF_CFG: (0x0FFF031F, 0x00400318),
    LE_MULT: (0x000000FF, 0x00000020),
    EE_RATIO: (0x0000FFFF, 0x00000100),
    SL_RATIO: (0x0000FFFF, 0x00000200),
    COH_THR: (0x000000FF, 0x00000080),
    SEG_EE_RATIO: (0x0000FFFF, 0x00000080),
    SEG_FLAG_MIN: (0x00000FFF, 0x00000004),
    ROT_CFG: (0x00003F3F, 0x00000000),
}

TEMPLATE_BASE = 0x400
LOG_BASE = 0x800

OKAY = 0
SLVERR = 2
DECERR = 3


class AmbiguousCase(Exception):
    """The case samples an event whose cycle the specification leaves open."""


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    return max(a, b) + (min(a, b) >> 1)


def bit_reverse_11(value):
    result = 0
    for bit in range(11):
        if value >> bit & 1:
            result |= 1 << (10 - bit)
    return result


def rounding_offset(dither, shift):
    return (dither << shift) >> 11


def round_shift(value, shift, dither):
    return (value + rounding_offset(dither, shift)) >> shift


@dataclass(frozen=True)
class BankEntry:
    peak: int = 0
    exponent: int = 0
    energy: int = 0
    coherent_i: int = 0
    coherent_q: int = 0

    def pack(self):
        return ((self.peak << 52) | (self.exponent << 48) | (self.energy << 28)
                | ((self.coherent_i & 0x3FFF) << 14) | (self.coherent_q & 0x3FFF))

    @staticmethod
    def unpack(word):
        return BankEntry(word >> 52 & 0xFFF, word >> 48 & 0xF, word >> 28 & 0xFFFFF,
                         signed(word >> 14, 14), signed(word, 14))


I_MIN = -8192
I_MAX = 8191
E_MAX = (1 << 20) - 1


def update_entry(entry, i, q, seq, first):
    if first or entry is None:
        entry = BankEntry()
    dither = bit_reverse_11(seq)
    mag = magnitude(i, q)
    power = i * i + q * q
    peak = max(entry.peak, mag)

    for step in range(3):
        exponent = entry.exponent + step
        if exponent > 15:
            break
        new_i = round_shift(entry.coherent_i, step, dither) + round_shift(i, exponent, dither)
        new_q = round_shift(entry.coherent_q, step, dither) + round_shift(q, exponent, dither)
        new_e = round_shift(entry.energy, 2 * step, dither) + round_shift(power, 2 * exponent, dither)
        if I_MIN <= new_i <= I_MAX and I_MIN <= new_q <= I_MAX and 0 <= new_e <= E_MAX:
            return BankEntry(peak, exponent, new_e, new_i, new_q)

    # Saturation at exponent 15 cannot be reached from the port.
    step = 15 - entry.exponent
    new_i = round_shift(entry.coherent_i, step, dither) + round_shift(i, 15, dither)
    new_q = round_shift(entry.coherent_q, step, dither) + round_shift(q, 15, dither)
    new_e = round_shift(entry.energy, 2 * step, dither) + round_shift(power, 30, dither)
    return BankEntry(peak, 15, min(max(new_e, 0), E_MAX),
                     min(max(new_i, I_MIN), I_MAX), min(max(new_q, I_MIN), I_MAX))


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    enable: int
    log_flagged_only: int
    en_ee: int
    en_sl: int
    en_coh: int
    en_seg: int
    nf_start: int
    nf_log2: int
    nf_init: int
    le_mult: int
    ee_ratio: int
    sl_ratio: int
    coh_thr: int
    seg_ee_ratio: int
    seg_flag_min: int
    rot_base: int
    rot_len_m1: int

    @staticmethod
    def from_registers(values):
        ctrl = values[CTRL]
        nf = values[NF_CFG]
        rot = values[ROT_CFG]
        return Config(ctrl & 1, ctrl >> 1 & 1, ctrl >> 4 & 1, ctrl >> 5 & 1, ctrl >> 6 & 1,
                      ctrl >> 7 & 1, nf & 0x1F, nf >> 8 & 3, nf >> 16 & 0xFFF,
                      values[LE_MULT], values[EE_RATIO], values[SL_RATIO], values[COH_THR],
                      values[SEG_EE_RATIO], values[SEG_FLAG_MIN], rot & 0x3F, rot >> 8 & 0x3F)


def reset_registers():
    return {address: reset for address, (mask, reset) in CONFIG_REGISTERS.items()}


def merge_write(old, data, strobe, mask):
    byte_mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            byte_mask |= 0xFF << (8 * byte)
    return ((old & ~byte_mask) | (data & byte_mask)) & mask


# PRE-PATH AND CORRELATION

def noise_floor(magnitudes, nf_start, nf_log2):
    total = 0
    for beat in range(nf_start, nf_start + (1 << nf_log2)):
        if beat < CHAIN_BEATS:
            total += sum(magnitudes[8 * beat:8 * beat + 8])
    return total >> (3 + nf_log2)


@dataclass
class ChainResult:
    found: bool
    first_path: int
    window: list
    early: int
    path: int
    peak: int
    threshold: int


def prepath(magnitudes, floor, le_mult):
    threshold = (floor * le_mult) >> 3
    first_path = TAPS
    for tap, mag in enumerate(magnitudes):
        if mag > threshold:
            first_path = tap
            break
    window = []
    for x in range(WINDOW_TAPS):
        tap = first_path - WINDOW_TAPS + x
        window.append(magnitudes[tap] if tap >= 0 else 0)
    found = first_path < TAPS
    return ChainResult(found, first_path, window, sum(window),
                       magnitudes[first_path] if found else 0, max(magnitudes), threshold)


def template_weights(words):
    weights = []
    for word in words:
        for byte in range(4):
            weights.append(signed(word >> (8 * byte), 8))
    return weights


def correlate(window, weights):
    best = None
    best_position = 0
    for position in range(WINDOW_TAPS):
        total = 0
        for j in range(TEMPLATE_TAPS):
            x = position + j - 15
            if 0 <= x < WINDOW_TAPS:
                total += weights[j] * window[x]
        if best is None or total > best:
            best = total
            best_position = position
    return best, best_position


# DECISION TESTS

def early_energy_flag(found, early, path, ee_ratio):
    return found and early * 64 > ee_ratio * path


def sidelobe_flag(found, cmax, early, sl_ratio):
    return found and cmax > 0 and cmax * 64 > sl_ratio * early


def coherence_flag(found, entry, count, coh_thr):
    coherent = entry.coherent_i ** 2 + entry.coherent_q ** 2
    return found and coherent * 256 < coh_thr * count * entry.energy


def segment_early_flag(en_seg, sum_early, sum_path, seg_ee_ratio):
    return bool(en_seg) and sum_early * 64 > seg_ee_ratio * sum_path


def segment_count_flag(flag_min, attacks):
    return flag_min != 0 and attacks >= flag_min


# STIMULUS AND RESULTS

@dataclass
class CirCycle:
    valid: int
    sob: int = 0
    seq: int = 0
    first: int = 0
    last: int = 0
    taps: tuple = ((0, 0),) * 8


@dataclass
class AxiOp:
    cycle: int
    kind: str                  # W, R or N
    address: int
    data: int = 0
    strobe: int = 0xF
    response: int = None       # filled in by the model
    read_data: int = None      # filled in by the model for reads
    collide_fetch: bool = False
    low: int = 0
    high: int = 0


@dataclass
class ResetPulse:
    cycle: int
    which: str                 # core, reg or both
    length: int

    def hits(self, domain):
        return self.which in (domain, 'both')


@dataclass
class ExpectLine:
    verdict: int
    seg_valid: int
    seg_data: int
    flag: str
    beat63: int
    mask: int = ALL_BITS       # verdict bits that the interface defines
    seg_mask: int = ALL_BITS


@dataclass
class Segment:
    count: int = 0
    valid: bool = True
    sum_early: int = 0
    sum_path: int = 0
    attacks: int = 0
    lost_first: bool = False   # entries of this segment were never overwritten
    own_floor: bool = True     # the floor registers were loaded within the segment
    own_count: bool = True     # N counts from this segment's own first start


@dataclass
class SubBlock:
    start: int
    seq: int
    first: bool
    last: bool
    config: Config
    count: int
    stream_flag: bool
    segment: Segment
    template: int
    beats: list = field(default_factory=list)
    beat63: int = 0
    seg_valid: bool = True
    outcome: str = ''
    verdicts: list = field(default_factory=list)
    chains: list = field(default_factory=list)
    cmax: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    record: int = None


@dataclass
class RunResult:
    expect: list
    axi: list
    sub_blocks: list
    starts: list
    stream_err: int
    log_pointer: int


class History:
    """Values that change inside known cycle windows."""

    def __init__(self, initial):
        self.changes = [(-10 ** 9, -10 ** 9, initial, None)]

    def change(self, low, high, value, op_index=None):
        self.changes.append((low, high, value, op_index))

    def sample(self, low, high, name, op_index):
        # A change made by an earlier AXI operation is complete before this one starts.
        value = self.changes[0][2]
        possible = set()
        for change_low, change_high, change_value, change_op in sorted(self.changes, key=lambda item: item[0]):
            if change_op is not None:
                if change_op < op_index:
                    value = change_value
            elif change_high < low:
                value = change_value
            elif change_low <= high:
                possible.add(change_value)
        possible.add(value)
        if len(possible) > 1:
            raise AmbiguousCase(f'{name} may change while it is read in cycles {low} to {high}')
        return value


def decode(address):
    address &= 0xFFC
    if address < 0x100:
        return 'register'
    if TEMPLATE_BASE <= address < LOG_BASE:
        return 'template'
    if LOG_BASE <= address < 0xC00:
        return 'log'
    return 'none'


# MODEL

class DbdModel:
    def __init__(self, lanes=8):
        self.lanes = lanes

    def run(self, cir, axi, resets, cycles):
        self.cir = cir
        self.axi = axi
        self.resets = sorted(resets, key=lambda pulse: pulse.cycle)
        self.core_resets = [pulse for pulse in self.resets if pulse.hits('core')]
        self.reg_resets = [pulse for pulse in self.resets if pulse.hits('reg')]
        self._schedule_axi()

        self.registers = reset_registers()
        self.banks = {}
        self.floors = [None, None]
        self.templates = [None] * TEMPLATE_WORDS
        self.log_slots = [None] * LOG_SLOTS
        self.slot_history = [History(None) for slot in range(LOG_SLOTS)]
        self.pointer_history = History(0)
        self.overflow_history = History(0)
        self.wrapped_history = History(0)
        self.stream_history = History(0)
        self.open_history = History(0)
        self.in_reset_history = History(0)
        self.expect = []
        self.sub_blocks = []
        self.starts = []
        self.config_writes = []
        self.log_clears = []
        self.log_write_windows = []
        self._reset_core_state()

        events = {}
        for op in self.axi:
            events.setdefault(op.low, []).append(op)
        for c in range(1, cycles + 1):
            for pulse in self.resets:
                if pulse.cycle == c:
                    self._reset(pulse)
            for op in events.get(c, []):
                self._axi_effect(op)
            if not self._core_ignores(c):
                self._cir_cycle(c)
        if self.receiving is not None:
            raise AmbiguousCase(f'sub-block at {self.receiving.start} is still received at the end')

        self._evaluate_reads()
        return RunResult(self.expect, self.axi, self.sub_blocks, self.starts,
                         self.stream_err, self.pointer)

    # RESETS

    def _reset_core_state(self):
        self.receiving = None
        self.last_admitted = None
        self.segment_open = False
        self.segment = None
        self.previous_seq = 0
        self.pending_error = False
        self.stream_err = 0
        self.rotation = 0
        self.pointer = 0
        self.wrapped = 0
        self.overflow = 0

    def _core_ignores(self, c):
        for pulse in self.core_resets:
            if pulse.cycle < c <= pulse.cycle + pulse.length + 2:
                line = self.cir.get(c)
                if line and line.valid and line.sob and c <= pulse.cycle + 2:
                    raise AmbiguousCase(f'start at {c} lands while the core reset at {pulse.cycle} is synchronized')
                return True
        return False

    def _reset(self, pulse):
        c = pulse.cycle
        for start in self.starts:
            if c - 2 <= start[0] <= c + 2:
                raise AmbiguousCase(f'start at {start[0]} is too close to the reset at {c}')
        if pulse.hits('core'):
            if self.receiving is not None:
                self.receiving.outcome = 'dropped'
                self.sub_blocks.append(self.receiving)
                self.receiving = None
            self._reset_core_state()
            end = c + pulse.length
            for history in (self.pointer_history, self.overflow_history, self.wrapped_history,
                            self.stream_history, self.open_history):
                history.change(c, c + 3, 0)
            self.in_reset_history.change(c, c + 3, 1)
            self.in_reset_history.change(end, end + 2 + CROSS_LAG, 0)
        if pulse.hits('reg'):
            self.registers = reset_registers()

    def _reg_reset_blocks(self, op):
        for pulse in self.reg_resets:
            release = pulse.cycle + pulse.length
            first_edge = release + 1 if release % 2 == 0 else release + 2
            third_edge = first_edge + 4
            earliest_sample = op.low + 3 if op.low % 2 == 0 else op.low + 2
            if not (op.high < pulse.cycle or earliest_sample >= third_edge):
                raise AmbiguousCase(f'AXI operation at {op.cycle} overlaps the register reset at {pulse.cycle}')

    def _core_reset_state(self, low, high):
        for pulse in self.core_resets:
            begin = pulse.cycle + 3
            end = pulse.cycle + pulse.length + 2
            if begin <= low and high <= end:
                return True
            if not (high < pulse.cycle or low > end):
                raise AmbiguousCase(f'core request in cycles {low} to {high} overlaps the core reset at {pulse.cycle}')
        return False

    # AXI

    def _schedule_axi(self):
        previous_high = 0
        parity = 0
        parity_known = True
        pending_resets = list(self.reg_resets)
        latched_record = None
        for index, op in enumerate(self.axi):
            op.index = index
            op.low = op.cycle
            op.high = max(op.cycle, previous_high) + AXI_MAX
            previous_high = op.high
            self._reg_reset_blocks(op)
            while pending_resets and pending_resets[0].cycle < op.low:
                pending_resets.pop(0)
                parity = 0
                parity_known = True
                latched_record = None
            op.request_parity = parity if parity_known else None
            kind = decode(op.address)
            address = op.address & 0xFFC
            op.core_request = False
            op.no_effect = False
            if kind == 'none':
                op.response = DECERR
                op.read_data = 0
            elif kind == 'register':
                op.response = OKAY
                if address == LOG_CLEAR:
                    if op.kind == 'W':
                        op.core_request = True
                    else:
                        parity_known = False
            elif kind == 'template':
                if op.kind == 'W' and op.strobe != 0xF:
                    op.response = SLVERR
                    op.no_effect = True
                    parity_known = False
                else:
                    op.core_request = True
            else:
                record = ((op.address & 0xFFC) - LOG_BASE) >> 3
                if op.kind == 'W':
                    op.response = SLVERR
                    op.no_effect = True
                    parity_known = False
                elif op.address & 4 and record == latched_record:
                    # The register side answers a latched high word itself,
                    # also while the core is in reset.
                    op.response = OKAY
                else:
                    op.core_request = True
            if op.core_request:
                if self._core_reset_state(op.low, op.high):
                    op.response = SLVERR
                    op.no_effect = True
                    op.read_data = None
                else:
                    op.response = OKAY
                parity ^= 1
                if kind == 'log' and not op.address & 4:
                    latched_record = None if op.no_effect else ((op.address & 0xFFC) - LOG_BASE) >> 3

    def _axi_effect(self, op):
        address = op.address & 0xFFC
        kind = decode(op.address)
        if kind == 'register':
            if op.kind == 'W' and address in CONFIG_REGISTERS:
                mask = CONFIG_REGISTERS[address][0]
                self.registers[address] = merge_write(self.registers[address], op.data, op.strobe, mask)
                self.config_writes.append(op)
                for start in self.starts:
                    if start[1] == 'admitted' and start[0] < op.low < start[0] + 63 + CONFIG_MARGIN:
                        raise AmbiguousCase(f'configuration write at {op.cycle} is less than '
                                            f'{CONFIG_MARGIN} cycles after beat 63 of the start at {start[0]}')
            if op.kind == 'W' and address == LOG_CLEAR and not op.no_effect and op.data & 1:
                self.pointer = 0
                self.wrapped = 0
                self.overflow = 0
                for history in (self.pointer_history, self.overflow_history, self.wrapped_history):
                    history.change(op.low, op.high, 0, op.index)
                self.log_clears.append(op)
                for low, high, start in self.log_write_windows:
                    if not (op.high < low or op.low > high):
                        raise AmbiguousCase(f'LOG_CLEAR at {op.cycle} meets the log write of the start at {start}')
            if op.kind != 'W':
                op.register_values = dict(self.registers)
        elif kind == 'template':
            word = (address - TEMPLATE_BASE) >> 2
            if op.kind == 'W' and not op.no_effect:
                self.templates[word] = op.data & 0xFFFFFFFF
            elif op.kind != 'W':
                op.template_value = self.templates[word]

    def _evaluate_reads(self):
        latch = None
        previous = 0
        for op in self.axi:
            if any(previous <= pulse.cycle < op.low for pulse in self.resets):
                latch = ('unknown', latch)
            previous = op.low
            if op.kind == 'W':
                continue
            address = op.address & 0xFFC
            kind = decode(op.address)
            if kind == 'none':
                continue
            if op.no_effect:
                if op.kind == 'R':
                    raise AmbiguousCase(f'read at {op.cycle} answers SLVERR, so its data is not compared')
                latch = ('unknown', latch)
                continue
            if kind == 'register':
                op.read_data = self._register_read(op, address)
            elif kind == 'template':
                if op.template_value is None and op.kind == 'R':
                    raise AmbiguousCase(f'template word at 0x{address:03x} is read at {op.cycle} before it is written')
                op.read_data = op.template_value
            else:
                record = (address - LOG_BASE) >> 3
                value = self.slot_history[record].sample(op.low, op.high, f'log record {record}', op.index)
                high_word = address & 4
                if not high_word:
                    op.read_data = None if value is None else value & 0xFFFFFFFF
                    latch = (record, None if value is None else value >> 32)
                else:
                    memory = None if value is None else value >> 32
                    if latch is not None and latch[0] == 'unknown':
                        # A reset may or may not clear the latch, so both reads must agree.
                        held = latch[1]
                        if held is not None and held[0] == record and held[1] != memory:
                            memory = None
                        op.read_data = memory
                    elif latch is not None and latch[0] == record:
                        op.read_data = latch[1]
                    else:
                        op.read_data = memory
                if op.read_data is None and op.kind == 'R':
                    raise AmbiguousCase(f'log record {record} read at {op.cycle} is not known')

    def _register_read(self, op, address):
        values = op.register_values
        window = (op.low, op.high)
        index = op.index
        if address in CONFIG_REGISTERS:
            return values[address]
        if address == STATUS:
            in_reset = self.in_reset_history.sample(*window, 'core reset state', index)
            seg_open = self.open_history.sample(*window, 'segment open', index)
            wrapped = self.wrapped_history.sample(*window, 'log wrapped', index)
            return in_reset | seg_open << 1 | wrapped << 2
        if address == LOG_WPTR:
            return self.pointer_history.sample(*window, 'LOG_WPTR', index)
        if address == LOG_OVF:
            return self.overflow_history.sample(*window, 'LOG_OVF', index)
        if address == STREAM_ERR:
            return self.stream_history.sample(*window, 'STREAM_ERR', index)
        if address == ID:
            return 0x0DBD0000 | self.lanes
        return 0

    # INGEST

    def _cir_cycle(self, c):
        line = self.cir.get(c)
        valid = bool(line and line.valid)
        start = valid and line.sob
        if self.receiving is not None:
            if start:
                self._abort(c)
            elif valid:
                self.receiving.beats.append(line.taps)
                if len(self.receiving.beats) == BEATS:
                    sub_block = self.receiving
                    self.receiving = None
                    sub_block.beat63 = c
                    self._complete(sub_block)
            else:
                self._abort(c)
        if start:
            self._admission(c, line)

    def _count_error(self, c):
        self.stream_err = min(self.stream_err + 1, 65535)
        self.pending_error = True
        if self.segment_open:
            self.segment.valid = False
        self.stream_history.change(c, c + CROSS_LAG, self.stream_err)

    def _abort(self, c):
        sub_block = self.receiving
        self.receiving = None
        sub_block.outcome = 'aborted'
        if sub_block.first:
            sub_block.segment.lost_first = True
            sub_block.segment.own_floor = False
        self._count_error(c)
        received = len(sub_block.beats)
        self._apply_beats(sub_block, received)
        self.sub_blocks.append(sub_block)

    def _check_config_margin(self, c):
        for op in self.config_writes:
            if op.low <= c < op.high + CONFIG_MARGIN - AXI_MAX:
                raise AmbiguousCase(f'configuration write at {op.cycle} is less than '
                                    f'{CONFIG_MARGIN} cycles before the start at {c}')
        for pulse in self.reg_resets:
            if pulse.cycle - 2 <= c <= pulse.cycle + pulse.length + 6:
                raise AmbiguousCase(f'start at {c} is too close to the register reset at {pulse.cycle}')

    def _admission(self, c, line):
        self._check_config_margin(c)
        config = Config.from_registers(self.registers)
        if not config.enable:
            if self.segment_open:
                self.segment_open = False
                self.open_history.change(c, c + CROSS_LAG, 0)
            self.starts.append((c, 'discarded'))
            return
        if self.last_admitted is not None and c - self.last_admitted < SUB_BLOCK_SPACING:
            if line.first and self.segment_open:
                # Later sub-blocks of the new segment continue the open one.
                self.segment.lost_first = True
                self.segment.own_floor = False
                self.segment.own_count = False
            self._count_error(c)
            self.starts.append((c, 'rejected'))
            return
        if not line.first and not self.segment_open:
            self._count_error(c)
            self.starts.append((c, 'rejected'))
            return

        if line.first:
            self.segment = Segment(count=1, valid=(line.seq == 0))
            self.rotation = 0
            if not self.segment_open:
                self.open_history.change(c, c + CROSS_LAG, 1)
            self.segment_open = True
        else:
            self.segment.count = min(self.segment.count + 1, 4095)
            if line.seq != (self.previous_seq + 1) % 2048:
                self.segment.valid = False
        template = (config.rot_base + self.rotation) % 64
        self.rotation += 1
        if self.rotation == config.rot_len_m1 + 1 or self.rotation == 64:
            self.rotation = 0
        sub_block = SubBlock(c, line.seq, bool(line.first), bool(line.last), config,
                             self.segment.count, self.pending_error, self.segment, template)
        self.pending_error = False
        self.previous_seq = line.seq
        self.last_admitted = c
        if line.last:
            self.segment_open = False
            self.open_history.change(c, c + CROSS_LAG, 0)
        sub_block.beats.append(line.taps)
        self.receiving = sub_block
        self.starts.append((c, 'admitted'))

    # STATISTICS LANES AND PRE-PATH

    def _chain_taps(self, beats, chain):
        taps = []
        for beat in beats[CHAIN_BEATS * chain:CHAIN_BEATS * (chain + 1)]:
            taps.extend(beat)
        return taps

    def _apply_beats(self, sub_block, received):
        sure = received if received == BEATS else max(received - BANK_PIPELINE, 0)
        for beat_index, beat in enumerate(sub_block.beats[:received]):
            chain = beat_index // CHAIN_BEATS
            for j, (i, q) in enumerate(beat):
                tap = 8 * (beat_index % CHAIN_BEATS) + j
                key = (chain, tap)
                if beat_index < sure:
                    old = None if sub_block.first else self.banks.get(key)
                    if old is None and not sub_block.first:
                        self.banks[key] = None
                    else:
                        self.banks[key] = update_entry(old, i, q, sub_block.seq, sub_block.first)
                else:
                    self.banks[key] = None
        if received < BEATS:
            for chain in (0, 1):
                last = CHAIN_BEATS * chain + CHAIN_BEATS - 1
                if last < sure:
                    taps = self._chain_taps(sub_block.beats, chain)
                    mags = [magnitude(i, q) for i, q in taps]
                    self.floors[chain] = noise_floor(mags, sub_block.config.nf_start, sub_block.config.nf_log2)
                elif last < received:
                    self.floors[chain] = None

    def _fetch_alternatives(self, sub_block):
        words = []
        collisions = []
        for u in range(4):
            word = 4 * sub_block.template + u
            value = None
            for op in self.axi:
                if op.kind != 'W' or op.no_effect or decode(op.address) != 'template':
                    continue
                if ((op.address & 0xFFC) - TEMPLATE_BASE) >> 2 != word:
                    continue
                if op.high < sub_block.start:
                    value = op.data & 0xFFFFFFFF
                elif op.low <= sub_block.start + FETCH_LAST:
                    if not op.collide_fetch:
                        raise AmbiguousCase(f'template write at {op.cycle} meets the fetch of the start at {sub_block.start}')
                    collisions.append((u, value, op.data & 0xFFFFFFFF))
            words.append(value)
        if len(collisions) > 1:
            raise AmbiguousCase(f'more than one template write meets the fetch at {sub_block.start}')
        if not collisions:
            return [words]
        u, old, new = collisions[0]
        first = list(words)
        second = list(words)
        first[u] = old
        second[u] = new
        return [first, second]

    def _complete(self, sub_block):
        config = sub_block.config
        self._apply_beats(sub_block, BEATS)
        sub_block.seg_valid = sub_block.segment.valid
        stale_entries = sub_block.segment.lost_first
        stale_floor = stale_entries and not sub_block.segment.own_floor

        # Unknown state behind unspecified bits is replaced by zeros.
        chains = []
        for chain in (0, 1):
            taps = self._chain_taps(sub_block.beats, chain)
            mags = [magnitude(i, q) for i, q in taps]
            floor = config.nf_init if sub_block.first else self.floors[chain]
            if floor is None and stale_floor:
                floor = 0
            if floor is None:
                raise AmbiguousCase(f'noise floor of chain {chain} at {sub_block.start} is not known')
            chains.append(prepath(mags, floor, config.le_mult))
            self.floors[chain] = noise_floor(mags, config.nf_start, config.nf_log2)
        sub_block.chains = chains
        sub_block.segment.own_floor = True

        entries = []
        for chain, result in enumerate(chains):
            entry = self.banks.get((chain, result.first_path)) if result.found else BankEntry()
            if entry is None and stale_entries:
                entry = BankEntry()
            if entry is None:
                raise AmbiguousCase(f'bank entry of chain {chain} tap {result.first_path} '
                                    f'at {sub_block.start} is not known')
            entries.append(entry)
        sub_block.entries = entries

        needs_template = any(result.found for result in chains)
        alternatives = self._fetch_alternatives(sub_block)
        decisions = []
        for words in alternatives:
            if needs_template and None in words:
                raise AmbiguousCase(f'template {sub_block.template} used at {sub_block.start} is not written')
            weights = template_weights([word or 0 for word in words])
            cmax = [correlate(result.window, weights)[0] for result in chains]
            decisions.append((self._verdict(sub_block, chains, entries, cmax), cmax))
        sub_block.cmax = decisions[0][1]
        verdicts = [decision[0] for decision in decisions]
        if len({verdict >> 31 for verdict in verdicts}) != 1:
            raise AmbiguousCase(f'template alternatives at {sub_block.start} disagree on the attack bit')
        sub_block.verdicts = verdicts

        outcome = self._reset_outcome(sub_block.beat63)
        sub_block.outcome = outcome
        self.sub_blocks.append(sub_block)
        if outcome == 'dropped':
            return

        segment = sub_block.segment
        mask = ALL_BITS
        if stale_entries:
            mask &= ~COH_BITS
            if stale_floor or not verdicts[0] & TEST_BITS:
                mask &= ~ATTACK_BIT
        if stale_floor:
            mask &= ~PREPATH_BITS
        attack = verdicts[0] >> 31
        for result in chains:
            if result.found:
                segment.sum_early = (segment.sum_early + result.early) & ((1 << 30) - 1)
                segment.sum_path = (segment.sum_path + result.path) & ((1 << 24) - 1)
        if attack:
            segment.attacks = min(segment.attacks + 1, 4095)
        seg_valid = 0
        seg_data = 0
        if sub_block.last:
            seg_ee = segment_early_flag(config.en_seg, segment.sum_early, segment.sum_path, config.seg_ee_ratio)
            seg_cnt = segment_count_flag(config.seg_flag_min, segment.attacks)
            seg_valid = 1
            seg_data = ((int(seg_ee or seg_cnt) << 31) | (int(sub_block.seg_valid) << 30)
                        | (int(seg_ee) << 29) | (int(seg_cnt) << 28)
                        | (segment.attacks << 16) | (sub_block.count << 4))
        seg_mask = ALL_BITS
        if seg_valid and segment.lost_first:
            seg_mask &= ~SEGMENT_TESTS
            if not segment.own_count:
                seg_mask &= ~SEGMENT_COUNT

        flag = 'R' if outcome == 'required' else 'D'
        seg_data &= seg_mask
        if len(verdicts) == 1:
            self.expect.append(ExpectLine(verdicts[0] & mask, seg_valid, seg_data, flag, sub_block.beat63,
                                          mask, seg_mask))
        else:
            if flag != 'R':
                raise AmbiguousCase(f'alternatives at {sub_block.start} meet a reset')
            self.expect.append(ExpectLine(verdicts[0] & mask, seg_valid, seg_data, 'A', sub_block.beat63,
                                          mask, seg_mask))
            self.expect.append(ExpectLine(verdicts[1] & mask, seg_valid, seg_data, 'B', sub_block.beat63,
                                          mask, seg_mask))

        records = [self._record(verdict, chains) for verdict in verdicts]
        sub_block.record = records[0] if len(set(records)) == 1 and mask == ALL_BITS else None
        if config.log_flagged_only and not mask & ATTACK_BIT and not sub_block.stream_flag:
            raise AmbiguousCase(f'whether the sub-block at {sub_block.start} is logged rests on an '
                                f'unspecified attack bit')
        if config.log_flagged_only and not verdicts[0] >> 30 & 3:
            return
        if config.log_flagged_only and len({verdict >> 30 & 3 != 0 for verdict in verdicts}) != 1:
            raise AmbiguousCase(f'template alternatives at {sub_block.start} disagree on logging')
        self._log_write(sub_block, outcome)

    def _reset_outcome(self, beat63):
        for pulse in self.core_resets:
            if pulse.cycle >= beat63:
                gap = pulse.cycle - beat63
                if gap >= VERDICT_MAX + 4:
                    return 'required'
                if gap + 5 <= VERDICT_MIN:
                    return 'dropped'
                return 'droppable'
        return 'required'

    def _next_core_reset(self, cycle):
        for pulse in self.core_resets:
            if pulse.cycle >= cycle:
                return pulse
        return None

    def _record(self, verdict, chains):
        first_path_1 = chains[1].first_path if chains[1].found else 0
        return (verdict << 32) | (first_path_1 << 24) | (chains[0].peak << 12) | chains[1].peak

    def _log_write(self, sub_block, outcome):
        low = sub_block.beat63 + 1
        high = sub_block.beat63 + LOG_SETTLE
        pulse = self._next_core_reset(sub_block.beat63)
        record = sub_block.record
        if outcome == 'droppable' or (pulse is not None and pulse.cycle < high):
            record = None
        self.log_write_windows.append((low, high, sub_block.start))
        for clear in self.log_clears:
            if not (clear.high < low or clear.low > high):
                raise AmbiguousCase(f'LOG_CLEAR at {clear.cycle} meets the log write of the start at {sub_block.start}')
        slot = self.pointer
        self.log_slots[slot] = record
        self.slot_history[slot].change(low, high, record)
        if self.wrapped:
            self.overflow = min(self.overflow + 1, 65535)
        self.pointer = (self.pointer + 1) % LOG_SLOTS
        if self.pointer == 0:
            self.wrapped = 1
        if outcome == 'droppable':
            end = pulse.cycle + 3
            self.pointer_history.change(low, end, None)
            self.overflow_history.change(low, end, None)
            self.wrapped_history.change(low, end, None)
        else:
            self.pointer_history.change(low, high, self.pointer)
            self.overflow_history.change(low, high, self.overflow)
            self.wrapped_history.change(low, high, self.wrapped)

    # VERDICT

    def _verdict(self, sub_block, chains, entries, cmax):
        config = sub_block.config
        ee = [early_energy_flag(result.found, result.early, result.path, config.ee_ratio) and config.en_ee
              for result in chains]
        sl = [sidelobe_flag(result.found, cmax[chain], result.early, config.sl_ratio) and config.en_sl
              for chain, result in enumerate(chains)]
        coh = [coherence_flag(result.found, entries[chain], sub_block.count, config.coh_thr) and config.en_coh
               for chain, result in enumerate(chains)]
        attack = any(ee) or any(sl) or any(coh)
        no_path = [not result.found for result in chains]
        first_path_0 = chains[0].first_path if chains[0].found else 0
        verdict = (int(attack) << 31 | int(sub_block.stream_flag) << 30 | int(sub_block.seg_valid) << 29
                   | int(sub_block.first) << 28 | int(sub_block.last) << 27
                   | int(no_path[1]) << 26 | int(no_path[0]) << 25
                   | int(bool(ee[1])) << 24 | int(bool(ee[0])) << 23
                   | int(bool(sl[1])) << 22 | int(bool(sl[0])) << 21
                   | int(bool(coh[1])) << 20 | int(bool(coh[0])) << 19
                   | first_path_0 << 11 | sub_block.seq)
        return verdict


# CASE FILES

def cir_line(cycle, line):
    data = 0
    for j, (i, q) in enumerate(line.taps):
        data |= ((i & 0xFFF) << 12 | (q & 0xFFF)) << (24 * j)
    return (f'{cycle} {line.valid} {line.sob} {line.seq:03x} {line.first} {line.last} '
            f'{data:048x}')


def axi_line(op):
    kind = op.kind
    data = op.data if kind == 'W' else (op.read_data or 0)
    strobe = op.strobe if kind == 'W' else 0
    return f'{op.cycle} {kind} {op.address:03x} {data & 0xFFFFFFFF:08x} {strobe:x} {op.response}'


def expect_line(line):
    text = f'{line.verdict:08x} {line.seg_valid} {line.seg_data:08x} {line.flag} {line.beat63}'
    if line.mask != ALL_BITS or line.seg_mask != ALL_BITS:
        text += f' {line.mask:08x} {line.seg_mask:08x}'
    return text
