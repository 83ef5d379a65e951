# Edge e samples the port into the input registers, and edge e + 1 acts on
# them and registers the beat bus, so the bus shows a port sample two
# cycles later.


def bit_reversed(seq):
    return int(f"{seq:011b}"[::-1], 2)


class Ingest:
    def __init__(self):
        self.reset()

    def reset(self):
        self.sampled = None
        self.receiving = False
        self.beat = 0
        self.since_start = 136
        self.seg_open = False
        self.seg_valid = False
        self.last_seq = 0
        self.error_pending = False
        self.errors = 0
        self.count = 0
        self.rotation = 0
        self.context = None
        self.seg_valid_out = None

    def edge(self, reset, port, config):
        out = dict(beat_valid=0, beat_first=0, beat_last=0, sb_start=0, sb_abort=0)
        if reset:
            self.reset()
            out.update(errors=0, seg_open=0)
            return out
        enable, rot_base, rot_len_m1 = config
        valid = self.sampled is not None and self.sampled["valid"]
        start = valid and self.sampled["sob"]
        abort = self.receiving and (not valid or start)
        admit = reject = False
        if start and enable:
            if self.since_start < 136 or (not self.sampled["first"] and not self.seg_open):
                reject = True
            else:
                admit = True
        next_beat = self.receiving and valid and not start
        if abort or reject:
            self.seg_valid = False
            self.error_pending = True
            self.errors = min(65535, self.errors + int(abort) + int(reject))
        if start and not enable:
            self.seg_open = False
        if abort:
            self.receiving = False
            out["sb_abort"] = 1
        if admit:
            port_in = self.sampled
            seq = port_in["seq"]
            if port_in["first"]:
                self.seg_valid = seq == 0
                self.count = 1
                rotation_used = 0
            else:
                self.seg_valid = self.seg_valid and seq == (self.last_seq + 1) % 2048
                self.count = min(4095, self.count + 1)
                rotation_used = self.rotation
            self.rotation = 0 if rotation_used == rot_len_m1 else (rotation_used + 1) % 64
            self.last_seq = seq
            self.seg_open = not port_in["last"]
            self.context = (seq, int(port_in["first"]), int(port_in["last"]), self.count,
                            int(self.error_pending), (rot_base + rotation_used) % 64,
                            int(enable), rot_base, rot_len_m1)
            self.error_pending = False
            self.receiving = True
            self.beat = 0
            self.since_start = 1
            out.update(beat_valid=1, beat_first=1, sb_start=1, chain=0, group=0, taps=port_in["data"])
        elif self.since_start < 136:
            self.since_start += 1
        if next_beat:
            self.beat += 1
            out.update(beat_valid=1, chain=self.beat >> 5, group=self.beat & 31, taps=self.sampled["data"])
            if self.beat == 63:
                out["beat_last"] = 1
                self.receiving = False
                self.seg_valid_out = int(self.seg_valid)
        out.update(errors=self.errors, seg_open=int(self.seg_open))
        self.sampled = port
        return out


def read_stimulus(path):
    cycles = []
    for line in open(path):
        fields = [int(field, 16) for field in line.split()]
        reset, valid, sob, seq, first, last, data, enable, rot_base, rot_len_m1 = fields
        port = dict(valid=bool(valid), sob=bool(sob), seq=seq, first=bool(first), last=bool(last), data=data)
        cycles.append((reset, port, (enable, rot_base, rot_len_m1)))
    return cycles
