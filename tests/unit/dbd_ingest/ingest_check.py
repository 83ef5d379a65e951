import sys

from ingest_model import Ingest, bit_reversed, read_stimulus

cycles = read_stimulus(sys.argv[1])
need_gating = sys.argv[3] == "gated"
model = Ingest()
expected = []
for reset, port, config in cycles:
    out = model.edge(reset, None if reset else port, config)
    expected.append((out, model.context, model.seg_valid_out))

# An output is compared in every cycle where it is defined: pulses and
# counters always, beat fields with a beat, the context from its start, and
# the segment-valid flag from its sub-block's last beat.
errors = 0
compared = 0
gated = None
for line in open(sys.argv[2]):
    if line.startswith("GATED"):
        gated = int(line.split()[1])
        continue
    if not line.startswith("O "):
        continue
    # An unknown value reads as None, so it is wrong wherever it is compared.
    fields = [int(field) if field.isdigit() else None for field in line.split()[1:]]
    (edge, beat_valid, beat_first, beat_last, beat_chain, beat_group, beat_overwrite, beat_dither, taps,
     sb_start, sb_abort, sb_seq, sb_seg_first, sb_seg_last, sb_count, sb_stream_err, sb_template,
     sb_seg_valid, stream_err_count, seg_open, cfg_enable, cfg_rot_base, cfg_rot_len_m1) = fields
    out, context, seg_valid = expected[edge]
    compared += 1
    wrong = []
    for name, value in (("beat_valid", beat_valid), ("beat_first", beat_first), ("beat_last", beat_last),
                        ("sb_start", sb_start), ("sb_abort", sb_abort), ("errors", stream_err_count),
                        ("seg_open", seg_open)):
        if out[name] != value:
            wrong.append(f"{name} {value}, expected {out[name]}")
    if out["beat_valid"] and beat_valid:
        if (beat_chain, beat_group, taps) != (out["chain"], out["group"], out["taps"]):
            wrong.append("beat chain, group or taps")
        if (beat_overwrite, beat_dither) != (context[1], bit_reversed(context[0])):
            wrong.append("overwrite or dither")
    if context is not None:
        got = (sb_seq, sb_seg_first, sb_seg_last, sb_count, sb_stream_err, sb_template,
               cfg_enable, cfg_rot_base, cfg_rot_len_m1)
        if got != context:
            wrong.append(f"context {got}, expected {context}")
    if seg_valid is not None and sb_seg_valid != seg_valid:
        wrong.append(f"sb_seg_valid {sb_seg_valid}, expected {seg_valid}")
    if wrong:
        errors += 1
        if errors <= 10:
            print(f"ERROR edge {edge}: " + "; ".join(wrong))
print(f"{compared} edges compared, {gated} gated cycles, {errors} wrong")
ok = errors == 0 and compared == len(expected) and gated is not None and (gated > 0 or not need_gating)
print("UNIT PASS" if ok else "UNIT FAIL")
