import random
import sys
import tempfile
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import vqd_model as vm

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_frame(rng, rate=None, width=None, length=None, source=None):
    rate = rng.randrange(3) if rate is None else rate
    width = rng.choice((1, 2, 3, 5, 7, 16, 40, 4095)) if width is None else width
    length = rng.randint(1, 4) if length is None else length
    source = source or rng.choice(("uniform", "palette", "steady", "drifting"))
    palette = rng.sample(range(vm.CODEBOOK_SIZE), 12)
    bands = []
    for _ in range(vm.BANDS):
        if source == "uniform":
            bands.append([rng.randrange(vm.CODEBOOK_SIZE) for _ in range(vm.GROUPS * length)])
        elif source == "palette":
            bands.append([rng.choice(palette) for _ in range(vm.GROUPS * length)])
        elif source == "steady":
            bands.append([0 if rng.random() < 0.98 else rng.randrange(vm.CODEBOOK_SIZE)
                          for _ in range(vm.GROUPS * length)])
        else:
            bands.append(gen_cases.drifting_band(rng, length))
    return vm.Frame(rate, width, length, bands)


def full_load(rng):
    codebook = [rng.getrandbits(128) for _ in range(vm.CODEBOOK_SIZE)]
    return codebook, vm.load_packet(0, codebook)


def frame_stream(frame):
    return vm.config_packet(frame) + gen_cases.flat(vm.data_packets(vm.encode_frame(frame)[0]))


# arithmetic by hand

def test_bounds_by_hand():
    # R = 65535 and the uniform CDF: (255 * 32k) / 2 + 4k = 4084k
    bounds = vm.scaled_bounds(65535, vm.uniform_cdf())
    assert bounds[1] == 4084 and bounds[2] == 8168 and bounds[15] == 61260 and bounds[16] == 65535
    # R = 40000 gives 156; c[5] = 10240 gives 160; 156 * 160 / 2 + 20 = 12500
    cdf = vm.uniform_cdf()
    assert vm.scaled_bounds(40000, cdf)[5] == 12500
    # odd product: R = 33000 gives 128, c[1] = 100 gives 1, 128 / 2 + 4 = 68; c[3] = 32767 gives 511,
    # 128 * 511 = 65408, halved 32704, plus 12
    cdf = [0, 100, 200, 32767] + [32767] * 12
    bounds = vm.scaled_bounds(33000, cdf)
    assert bounds[1] == 68 and bounds[3] == 32716 and bounds[15] == 32704 + 60
    assert bounds[15] <= 33000 - 4


def test_decoder_bounds_by_hand():
    cdf = vm.uniform_cdf()
    assert vm.decoder_symbol(65535, 10000, cdf) == (2, 8168, 12252)
    assert vm.decoder_symbol(65535, 4083, cdf) == (0, 0, 4084)
    assert vm.decoder_symbol(65535, 4084, cdf) == (1, 4084, 8168)
    assert vm.decoder_symbol(65535, 65534, cdf) == (15, 61260, 65535)


def test_decode_step_by_hand():
    # D = 10000 decodes symbol 2, R' = 4084 has 4 leading zeros
    words = [(10000 << 48) | (0b1011 << 44)]
    source = vm.BitSource(words)
    window = source.take(16)
    assert window == 10000
    symbol, low, high = vm.decoder_symbol(65535, window, vm.uniform_cdf())
    assert (symbol, window - low, high - low) == (2, 1832, 4084)
    zeros = 16 - (high - low).bit_length()
    assert zeros == 4 and ((high - low) << zeros) == 65344
    assert ((window - low) << zeros) | source.take(zeros) == (1832 << 4) | 0b1011


def test_adaptation_by_hand():
    # symbol 2 at shift 4 from the uniform CDF
    expected = [0, 1920, 3840, 7808, 9728, 11648, 13568, 15488, 17408, 19328, 21248, 23168, 25088,
                27008, 28928, 30848]
    assert vm.adapted(vm.uniform_cdf(), 2, 4) == expected
    assert vm.decoder_update(vm.uniform_cdf(), 2, 4) == expected
    # shift 6: c[1] = 2048 - 32, c[15] = 30720 + 2048 / 64
    step = vm.adapted(vm.uniform_cdf(), 1, 6)
    assert step[1] == 2016 and step[2] == 4096 + 448 and step[15] == 30752
    # saturation stays below 32768
    top = [0] + [32767] * 15
    assert vm.adapted(top, 0, 4) == top


def test_contexts_by_hand():
    assert vm.context_of(0, 15, 15) == 63 and vm.decoder_context(0, 15, 15) == 63
    assert vm.context_of(1, 15, 15) == 95 and vm.decoder_context(1, 15, 15) == 95
    assert vm.context_of(2, 15, 15) == 127 and vm.decoder_context(2, 15, 15) == 127
    assert vm.context_of(0, 5, 9) == 20 and vm.decoder_context(0, 5, 9) == 20
    assert vm.context_of(1, 5, 9) == 76 and vm.decoder_context(2, 3, 1) == 96
    for slot in range(3):
        for left in range(16):
            for previous in range(16):
                assert vm.context_of(slot, left, previous) == vm.decoder_context(slot, left, previous)


def test_left_neighbour_only_inside_band_and_row():
    # W = 5, L = 3: band 1 starts at column 3, so its position 2 is column 0 and has no left
    frame = vm.Frame(0, 5, 3, [[0] * 120 for _ in range(vm.BANDS)])
    frame.indices[1] = [0xF00] * 120
    _, contexts = vm.band_symbols(frame, 1)
    slot0 = contexts[0::3]
    assert slot0[0] == 0 and slot0[1] == 7
    assert slot0[40] == 56 and slot0[41] == 63
    assert slot0[80] == 0 and slot0[81] == 7


# round trip

def test_round_trip_random_frames():
    rng = random.Random(11)
    for trial in range(24):
        frame = random_frame(rng)
        result = vm.decode_stream(frame_stream(frame))
        assert result.frames[0].indices == frame.indices, f"trial {trial}"
        assert result.err_packet == 0 and result.err_underrun == 0 and not result.events
        assert vm.stream_word_order(result.frames[0]) == vm.required_words(result.frames[0])


def test_word_order_check_can_fail():
    rng = random.Random(31)
    frame = random_frame(rng, length=2, source="uniform")
    words = vm.encode_frame(frame)[0]
    words[20], words[21] = words[21], words[20]
    if words[20].band == words[21].band:
        words[20], words[21] = words[21], words[20]
        words[20], words[30] = words[30], words[20]
    decoded = vm.decode_stream(vm.config_packet(frame) + gen_cases.flat(vm.data_packets(words))).frames[0]
    assert decoded.indices == frame.indices
    assert vm.stream_word_order(decoded) != vm.required_words(decoded)


def test_round_trip_streams_with_loads():
    rng = random.Random(12)
    for _ in range(3):
        codebook = [rng.getrandbits(128) for _ in range(vm.CODEBOOK_SIZE)]
        frames = [random_frame(rng) for _ in range(3)]
        stream = vm.encode_stream(frames, codebook)
        result = vm.decode_stream(stream)
        assert [f.number for f in result.frames] == [0, 1, 2]
        for frame, decoded in zip(frames, result.frames):
            assert decoded.indices == frame.indices
            beat = 0
            for band in range(vm.BANDS):
                vectors = [codebook[i] for i in frame.indices[band]]
                for j in range(0, len(vectors), 2):
                    assert decoded.beats[beat] == (band, int(j + 2 == len(vectors)),
                                                   vectors[j] | (vectors[j + 1] << 128))
                    beat += 1
            assert beat == len(decoded.beats)


def test_round_trip_long_band():
    rng = random.Random(13)
    frame = random_frame(rng, rate=1, width=960, length=40, source="drifting")
    result = vm.decode_stream(frame_stream(frame))
    assert result.frames[0].indices == frame.indices


def test_corrupted_word_is_detected():
    rng = random.Random(14)
    frame = random_frame(rng, source="uniform")
    stream = frame_stream(frame)
    position = next(i for i, (_, word) in enumerate(stream) if 1 <= word >> 60 <= 12) + 3
    stream[position] = (stream[position][0], stream[position][1] ^ (1 << 40))
    assert vm.decode_stream(stream).frames[0].indices != frame.indices


def test_band_last_word_is_last_required():
    rng = random.Random(15)
    for _ in range(8):
        frame = random_frame(rng)
        words, codes = vm.encode_frame(frame)
        for code in codes:
            assert [w.last for w in words if w.band == code.band].count(True) == 1
            last_key = code.keys[-1]
            count = frame.symbol_count()
            assert last_key[0] <= vm.SUBSTREAMS * (count - 1) + code.band % vm.SUBSTREAMS
        result = vm.decode_stream(frame_stream(frame))
        for band in range(vm.BANDS):
            assert result.frames[0].bits_read[band] <= vm.WORD_BITS * len(result.frames[0].band_words[band])


# visibility

def test_visibility_rule_matters():
    rng = random.Random(16)
    palette = rng.sample(range(vm.CODEBOOK_SIZE), 16)
    sequence = [rng.choice(palette) for _ in range(vm.GROUPS * 4)]
    frame = vm.Frame(0, 4, 4, [list(sequence) for _ in range(vm.BANDS)])
    stream = frame_stream(frame)
    assert vm.decode_stream(stream, lag=1).frames[0].indices == frame.indices
    assert vm.decode_stream(stream, lag=0).frames[0].indices != frame.indices
    assert vm.decode_stream(stream, lag=3).frames[0].indices != frame.indices


# word flow

def flow_of(stream, frame_number=0):
    result = vm.decode_stream(stream)
    frame = result.frames[frame_number]
    return vm.frame_flow_entries(frame), frame


def test_word_flow_without_deadlock():
    rng = random.Random(17)
    frames = [random_frame(rng, length=rng.randint(2, 5)) for _ in range(6)]
    frames.append(gen_cases.case_skew)
    for item in frames:
        if callable(item):
            case = item()
            entries, frame = flow_of(case.stream)
        else:
            entries, frame = flow_of(frame_stream(item))
        for seed in range(4):
            stall = (0.0, 0.2, 0.5, 0.05)[seed]
            burst = (0.0, 0.5, 0.9, 0.98)[seed]
            flow = vm.simulate_word_flow(entries, frame.renormalizations, frame.length, seed=seed,
                                         lane_stall=stall, stall_burst=burst)
            assert flow.completed and not flow.deadlock, f"seed {seed}"
            assert flow.max_occupancy <= vm.BUFFER_WORDS


def test_word_flow_with_lane_zero_held_long():
    # lane 0 stalls for long bursts while the other lanes run freely
    rng = random.Random(18)
    entries, frame = flow_of(frame_stream(random_frame(rng, length=4, source="drifting")))
    flow = vm.simulate_word_flow(entries, frame.renormalizations, frame.length, seed=5,
                                 lane_stall=0.3, stall_burst=0.99)
    assert flow.completed


def test_substream_major_order_deadlocks():
    rng = random.Random(19)
    for _ in range(3):
        frame = random_frame(rng, length=3, source="uniform")
        words, _ = vm.encode_frame(frame)
        bad = sorted(words, key=lambda w: (w.band, w.number))
        stream = vm.config_packet(frame) + gen_cases.flat(vm.data_packets(bad))
        entries, decoded = flow_of(stream)
        assert decoded.indices == frame.indices
        flow = vm.simulate_word_flow(entries, decoded.renormalizations, frame.length)
        assert flow.deadlock and not flow.completed


def test_round_robin_order_deadlocks_only_on_skew():
    # word j of every band in turn: fine for even entropy, stuck when one substream lags
    case = gen_cases.case_skew()
    for indices, deadlocks in ((case.intended[0], True),
                               (random_frame(random.Random(30), length=3, source="uniform").indices, False)):
        frame = vm.Frame(1, 8, len(indices[0]) // vm.GROUPS, indices)
        words = sorted(vm.encode_frame(frame)[0], key=lambda w: (w.number, w.band))
        entries, decoded = flow_of(vm.config_packet(frame) + gen_cases.flat(vm.data_packets(words)))
        assert decoded.indices == frame.indices
        flow = vm.simulate_word_flow(entries, decoded.renormalizations, frame.length)
        assert flow.deadlock == deadlocks and flow.completed != deadlocks


def test_one_word_buffers_deadlock():
    case = gen_cases.case_basic()
    entries, frame = flow_of(case.stream)
    assert vm.simulate_word_flow(entries, frame.renormalizations, frame.length, buffer_words=3).completed
    assert vm.simulate_word_flow(entries, frame.renormalizations, frame.length, buffer_words=1).deadlock


# parser rules

def small_frame(rng, width=3, length=1):
    return random_frame(rng, rate=1, width=width, length=length, source="palette")


def test_illegal_types_flagged_and_cleared():
    rng = random.Random(20)
    frame = small_frame(rng)
    stream = [(1, 0), (1, 15 << 60)]
    result = vm.decode_stream(stream)
    assert result.err_packet == 1 and len(result.events) == 2 and not result.frames
    result = vm.decode_stream(stream + frame_stream(frame))
    assert result.err_packet == 0 and result.frames[0].indices == frame.indices
    result = vm.decode_stream(frame_stream(frame) + stream)
    assert result.err_packet == 1


def test_configuration_and_load_inside_frame_dropped():
    rng = random.Random(21)
    codebook, load = full_load(rng)
    frame = small_frame(rng)
    packets = vm.data_packets(vm.encode_frame(frame)[0])
    inside = [(0, vm.load_header(0, 2)), (0, vm.config_word(0, 9, 9)), (0, 1),
              (0, vm.data_header([(0, 1)])), (1, 2)]
    stream = list(load) + vm.config_packet(frame) + packets[0] + inside + [(1, vm.config_word(2, 8, 8))]
    stream += gen_cases.flat(packets[1:])
    result = vm.decode_stream(stream)
    assert len(result.frames) == 1 and result.frames[0].indices == frame.indices
    assert result.frames[0].codebook == codebook
    assert result.err_packet == 1 and len(result.events) == 2


def test_data_outside_frame_dropped_with_payload():
    rng = random.Random(22)
    frame = small_frame(rng)
    outside = [(0, vm.data_header([(0, 0), (1, 0)])), (0, vm.config_word(0, 4, 4)), (1, vm.config_word(0, 4, 4))]
    result = vm.decode_stream(outside + frame_stream(frame))
    assert result.frames[0].width == frame.width and result.frames[0].indices == frame.indices
    assert [text for _, text in result.events] == ["data packet outside a frame"]


def test_early_tlast_ends_packet():
    rng = random.Random(23)
    frame = small_frame(rng, length=2)
    packets = vm.data_packets(vm.encode_frame(frame)[0])
    packets = gen_cases.cut_packet(packets, 1, 4)
    packets.insert(3, [(1, vm.data_header([(0, 0), (1, 0)]))])
    result = vm.decode_stream(vm.config_packet(frame) + gen_cases.flat(packets))
    assert result.frames[0].indices == frame.indices
    assert [text for _, text in result.events] == ["data packet cut short by tlast"] * 2


def test_missing_tlast_not_checked():
    rng = random.Random(24)
    frame = small_frame(rng)
    stream = [(0, word) for _, word in frame_stream(frame)]
    result = vm.decode_stream(stream)
    assert result.frames[0].indices == frame.indices and result.err_packet == 0


def test_word_after_band_last_dropped():
    rng = random.Random(25)
    frame = small_frame(rng)
    words = vm.encode_frame(frame)[0]
    position = next(i for i, w in enumerate(words) if w.last)
    band = words[position].band
    extra = vm.DataWord(words[position].key, band, 99, 12345, False)
    words = words[:position + 1] + [extra] + words[position + 1:]
    result = vm.decode_stream(vm.config_packet(frame) + gen_cases.flat(vm.data_packets(words)))
    assert result.frames[0].indices == frame.indices
    assert [text for _, text in result.events] == [f"data word for band {band} after its band-last word"]


def test_illegal_configuration_fields():
    rng = random.Random(26)
    frame = small_frame(rng)
    for word in (vm.config_word(3, 4, 4), vm.config_word(0, 0, 4), vm.config_word(0, 4, 0)):
        result = vm.decode_stream([(1, word)] + frame_stream(frame))
        assert len(result.frames) == 1 and result.frames[0].indices == frame.indices
        assert result.err_packet == 0 and len(result.events) == 1
    result = vm.decode_stream(frame_stream(frame) + [(1, vm.config_word(3, 4, 4))])
    assert result.err_packet == 1


def test_load_wraps_and_cut_load_keeps_whole_vectors():
    load = vm.load_packet(4094, [11, 22, 33, 44])
    cut = [(0, vm.load_header(100, 3)), (0, 1), (0, 2), (0, 3), (1, 4), (1, 5)]
    stream = load + cut
    parsed, events, err = vm.parse_stream(stream)
    assert err == 1 and [text for _, text in events] == ["codebook load cut short by tlast", "illegal type 0"]
    assert not parsed
    rng = random.Random(27)
    frame = small_frame(rng)
    result = vm.decode_stream(stream + frame_stream(frame))
    codebook = result.frames[0].codebook
    assert codebook[4094] == 11 and codebook[4095] == 22 and codebook[0] == 33 and codebook[1] == 44
    assert codebook[100] == (2 << 64) | 1 and codebook[101] == (4 << 64) | 3 and codebook[102] is None


# underrun

def test_underrun_decodes_to_count_and_clears():
    rng = random.Random(28)
    frame = random_frame(rng, length=2, source="uniform")
    words = vm.encode_frame(frame)[0]
    cut = gen_cases.truncate_band(words, 6, 3)
    damaged = vm.config_packet(frame) + gen_cases.flat(vm.data_packets(cut))
    result = vm.decode_stream(damaged)
    assert result.err_underrun == 1 << 6
    assert len(result.frames[0].beats) == vm.BANDS * vm.GROUPS * frame.length // 2
    assert len(result.frames[0].indices[6]) == vm.GROUPS * frame.length
    clean = random_frame(rng, length=1)
    result = vm.decode_stream(damaged + frame_stream(clean))
    assert result.err_underrun == 0 and result.frames[0].underrun[6]


def test_no_underrun_means_correct_decode():
    # a band cut short either decodes as encoded or raises its underrun flag
    rng = random.Random(29)
    outcomes = set()
    for trial in range(30):
        frame = random_frame(rng, length=rng.randint(1, 3))
        words = vm.encode_frame(frame)[0]
        band = rng.randrange(vm.BANDS)
        if sum(1 for w in words if w.band == band) < 2:
            continue
        cut = gen_cases.truncate_band(words, band, 1)
        result = vm.decode_stream(vm.config_packet(frame) + gen_cases.flat(vm.data_packets(cut)))
        decoded = result.frames[0]
        lane = band // vm.SUBSTREAMS
        same = all(decoded.indices[b] == frame.indices[b] for b in range(4 * lane, 4 * lane + 4))
        assert decoded.underrun[band] or same, f"trial {trial}"
        outcomes.add((decoded.underrun[band], same))
    assert (True, False) in outcomes


# revision B

def stepped_shift(uses):
    # by hand: uses 1 to 7 at shift 4, 8 to 63 at 5, 64 and later at 6
    return 4 if uses <= 7 else 5 if uses <= 63 else 6


def class_frame(rng, length, leads, rate=0):
    # W = 1, so every group after the first of a position uses context leads[t] >> 1 in slot 0 of substream t
    bands = []
    for band in range(vm.BANDS):
        lead = leads[band % vm.SUBSTREAMS]
        bands.append([(lead << 8) | rng.randrange(256) for _ in range(vm.GROUPS * length)])
    return vm.Frame(rate, 1, length, bands)


def slot0_symbol(use, uses_per_group=1):
    # symbol number within its substream of the given use of a context that the substream takes in every group
    group = (use - 1) // uses_per_group
    position, group = divmod(group, vm.GROUPS - 1)
    return vm.SLOTS * (vm.GROUPS * position + group + 1)


def decoded_b(stream, **variant):
    return vm.decode_stream(stream, revision="b", **variant)


def b_stream(frames):
    stream = []
    for frame in frames:
        stream += vm.config_packet(frame, "b") + gen_cases.flat(vm.data_packets(vm.encode_frame(frame, "b")[0]))
    return stream


def test_shift_steps_by_hand():
    assert [vm.adaptation_shift(u) for u in (1, 7, 8, 63, 64)] == [4, 4, 5, 5, 6]
    # substream 0 alone uses context 1, twelve symbols apart, 156 times in the frame
    rng = random.Random(40)
    frame = class_frame(rng, 4, (2, 14, 14, 14))
    decoded = decoded_b(b_stream([frame])).frames[0]
    assert decoded.indices == frame.indices
    shifts = decoded.adaptation_shifts[0]
    for use in range(1, 4 * (vm.GROUPS - 1) + 1):
        k = slot0_symbol(use)
        assert shifts[k] == stepped_shift(use), f"use {use}"
        assert shifts[k + 1] == stepped_shift(use), f"slot 1, use {use}"
    assert [shifts[slot0_symbol(use)] for use in (7, 8, 63, 64, 65, 129, 156)] == [4, 5, 5, 6, 6, 6, 6]
    # substreams 1 to 3 share context 7 in every group, and substream 2 takes its 8th use in group 3
    assert [decoded.adaptation_shifts[t][vm.SLOTS * 3] for t in (1, 2, 3)] == [4, 5, 5]


def test_count_carried_at_each_distance():
    rng = random.Random(41)
    for distance in (1, 2, 3):
        for first in range(vm.SUBSTREAMS - distance):
            leads = [14] * vm.SUBSTREAMS
            leads[first] = leads[first + distance] = 2
            frame = class_frame(rng, 1, leads)
            stream = b_stream([frame])
            decoded = decoded_b(stream).frames[0]
            assert decoded.indices == frame.indices
            carried = tuple(d for d in vm.COUNT_BYPASS if d != distance)
            assert decoded_b(stream, count_bypass=carried).frames[0].indices != frame.indices
            # in every group the earlier substream takes the odd use and the later one the even use
            for group in range(1, vm.GROUPS):
                k = vm.SLOTS * group
                assert decoded.adaptation_shifts[first][k] == stepped_shift(2 * group - 1)
                assert decoded.adaptation_shifts[first + distance][k] == stepped_shift(2 * group), \
                    f"distance {distance}, substreams {first} and {first + distance}, group {group}"
            later = decoded.adaptation_shifts[first + distance]
            assert [later[vm.SLOTS * group] for group in (4, 32, 33)] == [5, 6, 6]
            assert [decoded.adaptation_shifts[first][vm.SLOTS * group] for group in (4, 32)] == [4, 5]


def test_count_carried_when_all_share():
    # all four substreams on context 1: the 8th use, by substream 3 in group 2, follows uses at n-1, n-2 and n-3
    rng = random.Random(42)
    frame = class_frame(rng, 1, (2, 3, 2, 3))
    decoded = decoded_b(b_stream([frame])).frames[0]
    assert decoded.indices == frame.indices
    k = vm.SLOTS * 2
    assert [decoded.adaptation_shifts[t][k] for t in range(4)] == [4, 4, 4, 5]
    k = vm.SLOTS * 16
    assert [decoded.adaptation_shifts[t][k] for t in range(4)] == [5, 5, 5, 6]


def test_counts_cleared_each_frame():
    rng = random.Random(43)
    frames = [class_frame(rng, 1, (2, 14, 14, 14)), class_frame(rng, 2, (2, 14, 14, 14))]
    stream = b_stream(frames)
    result = decoded_b(stream)
    for frame, decoded in zip(frames, result.frames):
        assert decoded.indices == frame.indices
        shifts = decoded.adaptation_shifts[0]
        assert [shifts[slot0_symbol(use)] for use in (1, 7, 8, 39)] == [4, 4, 5, 5]
    # counts kept from the first frame would start the second at shift 5
    kept = decoded_b(stream, clear_uses=False)
    assert kept.frames[1].adaptation_shifts[0][slot0_symbol(1)] == 5
    assert kept.frames[1].indices != frames[1].indices


def test_rate_field_ignored():
    rng = random.Random(44)
    frame = random_frame(rng, rate=0, length=2, source="palette")
    words = vm.encode_frame(frame, "b")[0]
    assert (vm.config_packet(vm.Frame(2, 4, 4, []), "b")[0][1] >> 58) & 3 == 0
    results = []
    for rate in range(3):
        stream = [(1, vm.config_word(rate, frame.width, frame.length))] + gen_cases.flat(vm.data_packets(words))
        result = decoded_b(stream)
        assert len(result.frames) == 1 and result.err_packet == 0 and not result.events, f"rate {rate}"
        assert result.frames[0].indices == frame.indices
        results.append(result.frames[0].adaptation_shifts)
    assert all(shifts == results[0] for shifts in results)


def test_rate_code_3_dropped_in_every_revision():
    rng = random.Random(47)
    frame = random_frame(rng, rate=0, length=2, source="palette")
    for revision in vm.REVISIONS:
        words = vm.encode_frame(frame, revision)[0]
        stream = [(1, vm.config_word(3, frame.width, frame.length))] + vm.config_packet(frame, revision)
        stream += gen_cases.flat(vm.data_packets(words))
        result = vm.decode_stream(stream, revision=revision)
        assert len(result.frames) == 1 and result.frames[0].indices == frame.indices, revision
        assert [text for _, text in result.events] == ["illegal configuration field"], revision
        assert result.err_packet == 0, revision
        result = vm.decode_stream(stream + [(1, vm.config_word(3, frame.width, frame.length))], revision=revision)
        assert len(result.frames) == 1 and result.err_packet == 1, revision


def test_round_trip_revision_b():
    rng = random.Random(45)
    crossing = 0
    for trial in range(16):
        frame = random_frame(rng)
        stream = b_stream([frame])
        result = decoded_b(stream)
        assert result.frames[0].indices == frame.indices, f"trial {trial}"
        assert vm.stream_word_order(result.frames[0]) == vm.required_words(result.frames[0])
        if any(5 in shifts for shifts in result.frames[0].adaptation_shifts):
            crossing += 1
            assert vm.decode_stream(stream).frames[0].indices != frame.indices
    assert crossing >= 8


def test_visibility_unchanged_in_revision_b():
    rng = random.Random(46)
    palette = rng.sample(range(vm.CODEBOOK_SIZE), 16)
    sequence = [rng.choice(palette) for _ in range(vm.GROUPS * 4)]
    frame = vm.Frame(0, 4, 4, [list(sequence) for _ in range(vm.BANDS)])
    stream = b_stream([frame])
    assert decoded_b(stream).frames[0].indices == frame.indices
    assert decoded_b(stream, lag=0).frames[0].indices != frame.indices
    assert decoded_b(stream, lag=3).frames[0].indices != frame.indices
    # here n - 2 and n - 3 share a context only where n - 1 does, so the count comes from n - 1
    assert decoded_b(stream, count_bypass=(2, 3)).frames[0].indices != frame.indices
    assert decoded_b(stream, count_bypass=(1,)).frames[0].indices == frame.indices


# revision C

def stepped_shift_c(uses):
    # by hand: uses 1 to 15 at shift 4, 16 to 47 at 5, 48 and later at 6
    return 4 if uses <= 15 else 5 if uses <= 47 else 6


def decoded_c(stream, **variant):
    return vm.decode_stream(stream, revision="c", **variant)


def c_stream(frames):
    stream = []
    for frame in frames:
        stream += vm.config_packet(frame, "c") + gen_cases.flat(vm.data_packets(vm.encode_frame(frame, "c")[0]))
    return stream


def test_shift_steps_revision_c_by_hand():
    assert [vm.adaptation_shift(u, "c") for u in (1, 15, 16, 47, 48, 64)] == [4, 4, 5, 5, 6, 6]
    rng = random.Random(50)
    frame = class_frame(rng, 4, (2, 14, 14, 14))
    stream = c_stream([frame])
    decoded = decoded_c(stream).frames[0]
    assert decoded.indices == frame.indices
    shifts = decoded.adaptation_shifts[0]
    for use in range(1, 4 * (vm.GROUPS - 1) + 1):
        k = slot0_symbol(use)
        assert shifts[k] == stepped_shift_c(use), f"use {use}"
        assert shifts[k + 2] == stepped_shift_c(use), f"slot 2, use {use}"
    assert [shifts[slot0_symbol(use)] for use in (15, 16, 47, 48, 64, 65, 156)] == [4, 5, 5, 6, 6, 6, 6]
    # substreams 1 to 3 share context 7 in every group, so substream 1 takes its 16th use in group 6
    # and substream 3 its 48th in group 16
    assert [decoded.adaptation_shifts[t][vm.SLOTS * group] for group in (5, 6) for t in (1, 2, 3)] == [4] * 3 + [5] * 3
    assert [decoded.adaptation_shifts[t][vm.SLOTS * 16] for t in (1, 2, 3)] == [5, 5, 6]
    assert vm.decode_stream(stream, revision="b").frames[0].indices != frame.indices


def test_count_carried_at_each_distance_revision_c():
    rng = random.Random(51)
    for distance in (1, 2, 3):
        for first in range(vm.SUBSTREAMS - distance):
            leads = [14] * vm.SUBSTREAMS
            leads[first] = leads[first + distance] = 2
            frame = class_frame(rng, 1, leads)
            stream = c_stream([frame])
            decoded = decoded_c(stream).frames[0]
            assert decoded.indices == frame.indices
            carried = tuple(d for d in vm.COUNT_BYPASS if d != distance)
            assert decoded_c(stream, count_bypass=carried).frames[0].indices != frame.indices
            for group in range(1, vm.GROUPS):
                k = vm.SLOTS * group
                assert decoded.adaptation_shifts[first][k] == stepped_shift_c(2 * group - 1)
                assert decoded.adaptation_shifts[first + distance][k] == stepped_shift_c(2 * group), \
                    f"distance {distance}, substreams {first} and {first + distance}, group {group}"
            # the later substream takes the 16th use in group 8 and the 48th in group 24
            later = decoded.adaptation_shifts[first + distance]
            assert [later[vm.SLOTS * group] for group in (7, 8, 23, 24)] == [4, 5, 5, 6]
            assert [decoded.adaptation_shifts[first][vm.SLOTS * group] for group in (8, 24, 25)] == [4, 5, 6]


def test_count_carried_when_all_share_revision_c():
    # all four substreams on context 1: the 16th use, by substream 3 in group 4, follows uses at n-1, n-2 and n-3
    rng = random.Random(52)
    frame = class_frame(rng, 1, (2, 3, 2, 3))
    decoded = decoded_c(c_stream([frame])).frames[0]
    assert decoded.indices == frame.indices
    assert [decoded.adaptation_shifts[t][vm.SLOTS * 4] for t in range(4)] == [4, 4, 4, 5]
    assert [decoded.adaptation_shifts[t][vm.SLOTS * 12] for t in range(4)] == [5, 5, 5, 6]
    assert [decoded.adaptation_shifts[t][vm.SLOTS * 16] for t in range(4)] == [6, 6, 6, 6]


def test_counts_cleared_each_frame_revision_c():
    rng = random.Random(53)
    frames = [class_frame(rng, 2, (2, 14, 14, 14)), class_frame(rng, 1, (2, 14, 14, 14))]
    stream = c_stream(frames)
    result = decoded_c(stream)
    for frame, decoded in zip(frames, result.frames):
        assert decoded.indices == frame.indices
        shifts = decoded.adaptation_shifts[0]
        assert [shifts[slot0_symbol(use)] for use in (1, 15, 16, 39)] == [4, 4, 5, 5]
    # counts kept from the first frame's 78 uses would start the second at shift 6
    kept = decoded_c(stream, clear_uses=False)
    assert kept.frames[1].adaptation_shifts[0][slot0_symbol(1)] == 6
    assert kept.frames[1].indices != frames[1].indices


def test_revisions_step_apart():
    # B and C agree below 8 uses and from 16 to 47 and at 64, and differ from 8 to 15 and from 48 to 63
    differing = [u for u in range(1, vm.USE_LIMIT + 1) if vm.adaptation_shift(u, "b") != vm.adaptation_shift(u, "c")]
    assert differing == list(range(8, 16)) + list(range(48, 64))
    assert [vm.adaptation_shift(u) for u in range(1, vm.USE_LIMIT + 1)] == \
        [stepped_shift(u) for u in range(1, vm.USE_LIMIT + 1)]
    assert [vm.adaptation_shift(u, "c") for u in range(1, vm.USE_LIMIT + 1)] == \
        [stepped_shift_c(u) for u in range(1, vm.USE_LIMIT + 1)]


def test_revision_b_unchanged_by_c():
    # the same frame coded under B and C: each decodes only under its own rules, and B's shifts are B's steps
    rng = random.Random(54)
    frame = class_frame(rng, 2, (2, 14, 14, 14))
    b_result = decoded_b(b_stream([frame]))
    c_result = decoded_c(c_stream([frame]))
    assert b_result.frames[0].indices == frame.indices and c_result.frames[0].indices == frame.indices
    assert decoded_b(c_stream([frame])).frames[0].indices != frame.indices
    assert decoded_c(b_stream([frame])).frames[0].indices != frame.indices
    for use in range(1, 2 * (vm.GROUPS - 1) + 1):
        assert b_result.frames[0].adaptation_shifts[0][slot0_symbol(use)] == stepped_shift(use), f"use {use}"
    assert vm.config_packet(frame, "c") == vm.config_packet(frame, "b")


def test_rate_field_ignored_in_revision_c():
    rng = random.Random(55)
    frame = random_frame(rng, rate=0, length=2, source="palette")
    words = vm.encode_frame(frame, "c")[0]
    results = []
    for rate in range(3):
        stream = [(1, vm.config_word(rate, frame.width, frame.length))] + gen_cases.flat(vm.data_packets(words))
        result = decoded_c(stream)
        assert len(result.frames) == 1 and result.err_packet == 0 and not result.events, f"rate {rate}"
        assert result.frames[0].indices == frame.indices
        results.append(result.frames[0].adaptation_shifts)
    assert all(shifts == results[0] for shifts in results)
    stream = [(1, vm.config_word(3, frame.width, frame.length))] + vm.config_packet(frame, "c")
    result = decoded_c(stream + gen_cases.flat(vm.data_packets(words)))
    assert [text for _, text in result.events] == ["illegal configuration field"]
    assert result.err_packet == 0 and result.frames[0].indices == frame.indices


def test_round_trip_revision_c():
    rng = random.Random(56)
    apart = 0
    for trial in range(16):
        frame = random_frame(rng)
        stream = c_stream([frame])
        result = decoded_c(stream)
        assert result.frames[0].indices == frame.indices, f"trial {trial}"
        assert vm.stream_word_order(result.frames[0]) == vm.required_words(result.frames[0])
        if vm.decode_stream(stream, revision="b").frames[0].indices != frame.indices:
            apart += 1
    assert apart >= 8


def test_unknown_revision_refused():
    frame = random_frame(random.Random(57), length=1)
    for call in (lambda: vm.encode_frame(frame, "d"), lambda: vm.config_packet(frame, "B"),
                 lambda: vm.decode_stream(b_stream([frame]), revision="")):
        try:
            call()
        except vm.ModelError:
            continue
        raise AssertionError("an unknown revision was taken")


# generated cases

def test_generated_cases_are_current():
    for revision, folder in (("a", CASES), ("b", CASES / "revision_b"), ("c", CASES / "revision_c")):
        assert (folder / "README.rst").exists(), f"{folder} is missing"
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(Path(scratch), revision=revision)
            produced = sorted(p.name for p in Path(scratch).iterdir())
            present = sorted(p.name for p in folder.iterdir() if p.is_file())
            assert produced == present, revision
            for name in produced:
                assert (Path(scratch) / name).read_text() == (folder / name).read_text(), name


def test_case_files_decode_to_expectations():
    for revision, folder in (("a", CASES), ("b", CASES / "revision_b"), ("c", CASES / "revision_c")):
        names = sorted(p.name[:-len(".stream.hex")] for p in folder.glob("*.stream.hex"))
        assert len(names) >= 10
        for name in names:
            stream = []
            for line in (folder / f"{name}.stream.hex").read_text().split():
                assert len(line) == 17 and line[0] in "01"
                stream.append((int(line[0]), int(line[1:], 16)))
            result = vm.decode_stream(stream, revision=revision)
            expect = (folder / f"{name}.expect.hex").read_text().split()
            info = [int(value, 16) for value in (folder / f"{name}.info.hex").read_text().split()]
            assert all(len(line) == 68 for line in expect)
            assert info[0] == len(stream) and info[1] == len(expect) and info[2] == len(result.frames)
            assert info[3] == result.err_underrun and info[4] == result.err_packet and info[5] == 0
            assert len(info) == 6 + 2 * len(result.frames)
            lines = [f"{f.number:02x}{b:01x}{last:01x}{d:064x}" for f in result.frames for b, last, d in f.beats]
            assert lines == expect, name
            for frame in result.frames:
                assert info[6 + 2 * frame.number] == frame.start_position
                assert info[7 + 2 * frame.number] == len(frame.beats)
                start = stream[frame.start_position][1] >> 60
                assert start in (vm.TYPE_CONFIG, vm.TYPE_LOAD)


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
