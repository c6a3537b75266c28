import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vqd_model as vm

REPOSITORY = Path(__file__).resolve().parent.parent
GENERATOR_COMMAND = "python3 model/gen_cases.py"


@dataclass
class Case:
    name: str
    purpose: str
    stream: list
    intended: list
    expected_events: list = field(default_factory=list)
    expected_packet: int = 0
    expected_underrun: int = 0
    late_words: list = None
    delayed_words: list = None
    run: str = None


# index sources

def drifting_band(rng, length, keep=0.2, hit=0.4, change=0.05):
    favourite = [rng.randrange(16) for _ in range(vm.SLOTS)]
    indices = []
    above = None
    for _ in range(length):
        row = []
        for group in range(vm.GROUPS):
            symbols = []
            for slot in range(vm.SLOTS):
                if rng.random() < change:
                    favourite[slot] = rng.randrange(16)
                if slot == 0 and above is not None and rng.random() < keep:
                    symbol = above[group] >> 8
                elif slot < 2 and rng.random() < hit:
                    symbol = (favourite[slot] + rng.choice((0, 0, 0, 1, -1))) & 15
                else:
                    symbol = rng.randrange(16)
                symbols.append(symbol)
            row.append((symbols[0] << 8) | (symbols[1] << 4) | symbols[2])
        indices += row
        above = row
    return indices


def palette_band(rng, length, palette):
    return [rng.choice(palette) for _ in range(vm.GROUPS * length)]


def busy_index(rng):
    # leading symbols 2 to 13 keep clear of the contexts of the steady substreams
    return (rng.randrange(2, 14) << 8) | (rng.randrange(8) << 4) | rng.randrange(16)


def vector_table(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(128) for _ in range(vm.CODEBOOK_SIZE)]


def used_indices(frame):
    return {index for band in frame.indices for index in band}


# stream pieces

def flat(packets):
    return [word for packet in packets for word in packet]


def frame_packets(frame, revision="a"):
    words, _ = vm.encode_frame(frame, revision)
    return [vm.config_packet(frame, revision)] + vm.data_packets(words)


def truncate_band(words, band, dropped):
    numbers = [w.number for w in words if w.band == band]
    keep = len(numbers) - dropped
    if keep < 1:
        raise vm.ModelError(f"band {band} has too few words to cut")
    result = []
    for word in words:
        if word.band == band and word.number >= keep:
            continue
        if word.band == band and word.number == keep - 1:
            word = vm.DataWord(word.key, word.band, word.number, word.value, True)
        result.append(word)
    return result


def cut_packet(packets, position, keep):
    # header keeps its full count, tlast comes early, the rest goes in a new packet
    packet = packets[position]
    header = packet[0][1]
    payload = packet[1:]
    count = header >> 60
    first = [(0, header)] + [(0, value) for _, value in payload[:keep]]
    first[-1] = (1, first[-1][1])
    rest_entries = [(header >> (5 * i)) & 31 for i in range(keep, count)]
    rest_header = (len(rest_entries) << 60)
    for i, entry in enumerate(rest_entries):
        rest_header |= entry << (5 * i)
    rest = [(0, rest_header)] + [(0, value) for _, value in payload[keep:]]
    rest[-1] = (1, rest[-1][1])
    return packets[:position] + [first, rest] + packets[position + 1:]


def first_band_last_packet(packets):
    for position, packet in enumerate(packets):
        header = packet[0][1]
        count = header >> 60
        if not 1 <= count <= vm.MAX_DATA_WORDS:
            continue
        for i in range(count):
            entry = (header >> (5 * i)) & 31
            if entry >> 4:
                return position, entry & 15
    raise vm.ModelError("no band-last word found")


def decoy_words(rng, count):
    # payload words shaped like headers, so that a parser that misses a packet boundary goes wrong
    shapes = [vm.config_word(1, 7, 3), vm.data_header([(3, 0), (4, 1)]), vm.load_header(0, 4)]
    return [(0, rng.choice(shapes) ^ rng.getrandbits(20)) for _ in range(count)]


def add_late_words(rng, words, late):
    # The band-last flag moves from each band's last required word to the last of its late words.
    # A lane's late words follow its last required word, so the lane has every word that it needs
    # ahead of them and a late word that finds its buffer full waits only for the band to end.
    result = []
    for word in words:
        if word.last:
            word = vm.DataWord(word.key, word.band, word.number, word.value, False)
        result.append(word)
    for lane in range(vm.LANES):
        bands = range(vm.SUBSTREAMS * lane, vm.SUBSTREAMS * lane + vm.SUBSTREAMS)
        place = max(i for i, word in enumerate(result) if word.band in bands) + 1
        extra = []
        for band in bands:
            first = sum(1 for word in words if word.band == band)
            for k in range(late[band]):
                extra.append(vm.DataWord(None, band, first + k, rng.getrandbits(64), k == late[band] - 1))
        result[place:place] = extra
    return result


def delay_words(words, delays):
    # Each (band, number, count) moves that word behind the next count words of the other bands of
    # its lane, which come ahead of their hold-test place instead.
    result = list(words)
    for band, number, count in delays:
        lane = band // vm.SUBSTREAMS
        place = next(i for i, w in enumerate(result) if w.band == band and w.number == number)
        word = result.pop(place)
        passed = 0
        while passed < count:
            other = result[place]
            if other.band == band:
                raise vm.ModelError(f"band {band} word {number} would pass a word of its own band")
            if other.band // vm.SUBSTREAMS == lane:
                passed += 1
            place += 1
        result.insert(place, word)
    return result


# cases

def case_workload(revision="a"):
    rng = random.Random(101)
    codebook = vector_table(1101)
    frames = [vm.Frame(rate, 16, 6, [drifting_band(rng, 6) for _ in range(vm.BANDS)]) for rate in (0, 1)]
    stream = vm.load_packet(0, codebook)
    for frame in frames:
        stream += flat(frame_packets(frame, revision))
    return Case("workload", "full codebook load, then two frames of W = 16 and L = 6 for the sustained rate",
                stream, [f.indices for f in frames])


def case_basic(revision="a"):
    rng = random.Random(102)
    codebook = vector_table(1102)
    palette = [4093, 4094, 4095, 0, 1, 2] + rng.sample(range(3, 4093), 26)
    frame = vm.Frame(1, 5, 3, [palette_band(rng, 3, palette) for _ in range(vm.BANDS)])
    stream = flat(vm.load_packets_for(used_indices(frame), codebook))
    stream += flat(frame_packets(frame, revision))
    rate = " at rate 1" if revision == "a" else ""
    return Case("basic", f"one frame of W = 5 and L = 3{rate}, with a load that wraps from index 4095 to 0",
                stream, [frame.indices])


def case_one_context(revision="a"):
    rng = random.Random(103)
    codebook = vector_table(1103)
    bands = []
    for lane in range(vm.LANES):
        if lane == vm.LANES - 1:
            sequence = [0x5A6] * (vm.GROUPS * 8)
        else:
            sequence = palette_band(rng, 8, rng.sample(range(vm.CODEBOOK_SIZE), 24))
        bands += [list(sequence) for _ in range(vm.SUBSTREAMS)]
    frame = vm.Frame(0, 4, 8, bands)
    for lane in range(vm.LANES):
        contexts = [vm.band_symbols(frame, vm.SUBSTREAMS * lane + t)[1] for t in range(vm.SUBSTREAMS)]
        if any(c != contexts[0] for c in contexts):
            raise vm.ModelError("one_context: substreams do not share contexts")
    stream = flat(vm.load_packets_for(used_indices(frame), codebook))
    stream += flat(frame_packets(frame, revision))

    # a decoder that sees one update more or two fewer must fail on this case
    for lag in (0, 3):
        if vm.decode_stream(stream, lag, revision).frames[0].indices == frame.indices:
            raise vm.ModelError(f"one_context: decodes correctly with {lag} hidden updates")
    return Case("one_context", "the four substreams of each lane use the same context at every symbol",
                stream, [frame.indices])


def case_split_context(revision="a"):
    # leading symbols 0 to 7 against 8 to 15 keep substream 1's contexts apart wherever a
    # neighbour exists, so that symbol n often shares its context with n - 3 and not with n - 2
    rng = random.Random(115)
    codebook = vector_table(1115)
    bands = []
    for lane in range(vm.LANES):
        shared = palette_band(rng, 8, rng.sample(range(vm.CODEBOOK_SIZE // 2), 24))
        other = palette_band(rng, 8, rng.sample(range(vm.CODEBOOK_SIZE // 2, vm.CODEBOOK_SIZE), 24))
        bands += [list(shared), list(other), list(shared), list(shared)]
    frame = vm.Frame(0, 4, 8, bands)

    for lane in range(vm.LANES):
        contexts = [vm.band_symbols(frame, vm.SUBSTREAMS * lane + t)[1] for t in range(vm.SUBSTREAMS)]
        if contexts[2] != contexts[0] or contexts[3] != contexts[0]:
            raise vm.ModelError("split_context: substreams 0, 2 and 3 do not share contexts")
        order = [contexts[n % vm.SUBSTREAMS][n // vm.SUBSTREAMS] for n in range(vm.SUBSTREAMS * len(contexts[0]))]
        reaching = sum(1 for n in range(3, len(order)) if order[n] == order[n - 3] and order[n] != order[n - 2])
        if 5 * reaching < len(order):
            raise vm.ModelError(f"split_context: only {reaching} symbols of lane {lane} need the update of n - 3 alone")
    stream = flat(vm.load_packets_for(used_indices(frame), codebook))
    stream += flat(frame_packets(frame, revision))

    for lag in (0, 3):
        if vm.decode_stream(stream, lag, revision).frames[0].indices == frame.indices:
            raise vm.ModelError(f"split_context: decodes correctly with {lag} hidden updates")
    return Case("split_context", "substreams 0, 2 and 3 of each lane share their contexts and substream 1 uses "
                "others, so that symbol n often needs the update of n - 3 and not that of n - 2",
                stream, [frame.indices])


def case_one_bank(revision="a"):
    rng = random.Random(104)
    codebook = vector_table(1104)
    palette = [index << 2 for index in rng.sample(range(1024), 96)]
    frame = vm.Frame(2, 7, 5, [palette_band(rng, 5, palette) for _ in range(vm.BANDS)])
    stream = flat(vm.load_packets_for(used_indices(frame), codebook))
    stream += flat(frame_packets(frame, revision))
    return Case("one_bank", "every index in bank 0 (index[1:0] = 0)", stream, [frame.indices])


def skewed_bands(rng, steady_substreams, certainty):
    bands = []
    for band in range(vm.BANDS):
        t = band % vm.SUBSTREAMS
        if t in steady_substreams:
            steady = 0 if t % 2 == 0 else 0xFFF
            bands.append([steady if rng.random() < certainty else busy_index(rng) for _ in range(vm.GROUPS * 12)])
        else:
            bands.append([busy_index(rng) for _ in range(vm.GROUPS * 12)])
    return bands


def case_skew(revision="a"):
    rng = random.Random(105)
    codebook = vector_table(1105)

    # In the second frame the steady substreams take about 0.4 bit a symbol and need a word every 160
    # symbols or so, while the busy ones need one every sixteen. A hold test that asks for a steady
    # substream's word a few bits early stalls its lane while the stream still carries several words
    # of the busy substreams ahead of that word, and their buffers fill.
    frames = [vm.Frame(1, 8, 12, skewed_bands(rng, (0, 2), 0.995)),
              vm.Frame(1, 8, 12, skewed_bands(rng, (1, 3), 0.99))]
    stream = flat(vm.load_packets_for(used_indices(frames[0]) | used_indices(frames[1]), codebook))
    for frame in frames:
        stream += flat(frame_packets(frame, revision))
    return Case("skew", "substreams 0 and 2 nearly certain and 1 and 3 near 4 bits per symbol, then the other "
                "way round with the steady substreams at about 0.4 bit per symbol", stream, [f.indices for f in frames])


def case_reload(revision="a"):
    rng = random.Random(106)
    first_values = vector_table(1106)
    second_values = vector_table(2106)
    palette = rng.sample(range(vm.CODEBOOK_SIZE), 300)
    frames = [vm.Frame(0, 9, 4, [palette_band(rng, 4, palette) for _ in range(vm.BANDS)]),
              vm.Frame(2, 3, 5, [palette_band(rng, 5, palette) for _ in range(vm.BANDS)])]
    if not used_indices(frames[0]) & used_indices(frames[1]):
        raise vm.ModelError("reload: frames share no index")
    stream = flat(vm.load_packets_for(used_indices(frames[0]), first_values))
    stream += flat(frame_packets(frames[0], revision))
    stream += flat(vm.load_packets_for(used_indices(frames[1]), second_values))
    stream += flat(frame_packets(frames[1], revision))
    rate = " and a change from rate 0 to rate 2" if revision == "a" else ""
    return Case("reload", f"two frames with a codebook reload{rate} between them",
                stream, [f.indices for f in frames])


def case_edges(revision="a"):
    rng = random.Random(107)
    codebook = vector_table(1107)
    palette = rng.sample(range(vm.CODEBOOK_SIZE), 64)
    frames = [vm.Frame(2, 1, 2, [palette_band(rng, 2, palette) for _ in range(vm.BANDS)]),
              vm.Frame(0, 4095, 3, [palette_band(rng, 3, palette) for _ in range(vm.BANDS)])]
    stream = []
    for frame in frames:
        stream += flat(vm.load_packets_for(used_indices(frame), codebook))
        stream += flat(frame_packets(frame, revision))
    return Case("edges", "W = 1 (no left neighbour anywhere) and W = 4095, the widest row",
                stream, [f.indices for f in frames])


def case_rows(revision="a"):
    # W - 1 = 2^b for b = 4 to 11, and W = 100. Every frame has a band that starts at column 0, where
    # a row-end compare that loses a bit of W - 1 ends the row, and in the first four a band crosses
    # the row end.
    rng = random.Random(111)
    codebook = vector_table(1111)
    palette = rng.sample(range(vm.CODEBOOK_SIZE), 48)
    shapes = ((65, 6), (100, 7), (17, 2), (33, 4), (129, 2), (257, 2), (513, 2), (1025, 2), (2049, 2))
    frames = [vm.Frame(number % 3, width, length, [palette_band(rng, length, palette) for _ in range(vm.BANDS)])
              for number, (width, length) in enumerate(shapes)]
    for frame in frames:
        if not any(frame.column(0, position) == 0 for position in range(frame.length)):
            raise vm.ModelError(f"rows: W = {frame.width} has no band at column 0")
    stream = flat(vm.load_packets_for(set(palette), codebook))
    for frame in frames:
        stream += flat(frame_packets(frame, revision))
    return Case("rows", "W - 1 = 64 with a band that crosses the row end, W = 100, and W = 17 to 2049 with W - 1 "
                "a power of two", stream, [f.indices for f in frames])


def buffered_bands(rng, palette, bursts):
    # Lanes 0 and 1 have a burst at the start of the second position and are busy in the last. Lanes
    # 2 and 3 are busy in the last two, and every band is steady elsewhere.
    bands = []
    for band in range(vm.BANDS):
        if band % vm.SUBSTREAMS == 0:
            steady = rng.randrange(vm.CODEBOOK_SIZE)
        noise = [rng.choice(palette) for _ in range(2 * vm.GROUPS)]
        if band < 8:
            burst = bursts[band]
            bands.append([steady] * vm.GROUPS + noise[:burst] + [steady] * (2 * vm.GROUPS - burst)
                         + noise[-vm.GROUPS:])
        else:
            bands.append([steady] * (2 * vm.GROUPS) + noise)
    return bands


def case_buffers(revision="a"):
    # Each band of lanes 0 and 1 needs its third word in the second position and its fourth in the
    # last, while lanes 2 and 3 need their second to fourth words in the third. With the output
    # held from the start the lanes stop within the steady first position, having freed no word,
    # and the splitter stops at the first fourth word, which the generator keeps eight words or
    # more behind the third words of lanes 0 and 1.
    lane_symbols = vm.SUBSTREAMS * vm.SYMBOLS_PER_POSITION
    codebook = vector_table(1113)
    bursts = [3] * 8
    for _ in range(40):
        rng = random.Random(113)
        palette = rng.sample(range(vm.CODEBOOK_SIZE), 64)
        frame = vm.Frame(0, 12, 4, buffered_bands(rng, palette, bursts))
        words, _ = vm.encode_frame(frame, revision)
        position = {(w.band, w.number): w.key[0] // lane_symbols for w in words}
        settled = True
        for band in range(8):
            if position.get((band, 2), 4) > 1:
                bursts[band] += 1
                settled = False
            elif position.get((band, 3), 4) < 3:
                bursts[band] -= 1
                settled = False
        if settled:
            break
    else:
        raise vm.ModelError("buffers: bursts do not settle")
    order = [(w.band, w.number) for w in words]
    first_fourth = min(i for i, (_, number) in enumerate(order) if number == 3)
    if any(first_fourth - order.index((band, 2)) < 8 for band in range(8)):
        raise vm.ModelError("buffers: a third word of lanes 0 and 1 is too close to the first fourth word")
    stream = flat(vm.load_packets_for(used_indices(frame), codebook))
    stream += flat(frame_packets(frame, revision))
    return Case("buffers", "bands of lanes 0 and 1 need a third word early and a fourth late, so that a held "
                "output leaves three words in their buffers", stream, [frame.indices])


def case_late_words(revision="a"):
    rng = random.Random(112)
    codebook = vector_table(1112)
    palette = rng.sample(range(vm.CODEBOOK_SIZE), 64)
    frames = [vm.Frame(1, 7, 3, [palette_band(rng, 3, palette) for _ in range(vm.BANDS)]),
              vm.Frame(2, 3, 2, [palette_band(rng, 2, palette) for _ in range(vm.BANDS)])]

    # six late words a band in lane 0, more than a buffer holds, and one to six in the others
    late = [6] * vm.SUBSTREAMS + [(1, 2, 4, 6)[(band + band // 4) % 4] for band in range(vm.SUBSTREAMS, vm.BANDS)]
    words, _ = vm.encode_frame(frames[0], revision)
    words = add_late_words(rng, words, late)
    stream = flat(vm.load_packets_for(used_indices(frames[0]) | used_indices(frames[1]), codebook))
    stream += vm.config_packet(frames[0], revision) + flat(vm.data_packets(words))
    stream += flat(frame_packets(frames[1], revision))
    return Case("late_words", "words for every band after its symbol count and before its band-last word, then "
                "a clean frame", stream, [f.indices for f in frames], late_words=[late, None])


def delayed_lane_bands(rng, length):
    # Substream 1 is steady with light noise and a rare index 0x888, whose symbols cost many bits in
    # contexts trained on 0. The others are busy, so their words come often.
    bands = []
    for t in range(vm.SUBSTREAMS):
        if t == 1:
            band = []
            for _ in range(vm.GROUPS * length):
                draw = rng.random()
                band.append(0x888 if draw < 0.02 else (rng.randrange(16) if draw < 0.2 else 0))
            bands.append(band)
        else:
            bands.append([busy_index(rng) for _ in range(vm.GROUPS * length)])
    return bands


def short_words(frame, lane, band, revision):
    # words whose hold is needed: the next renormalization of the substream takes more bits than
    # it holds without the word
    code = vm.encode_lane(frame, lane, revision)[band % vm.SUBSTREAMS]
    t = band % vm.SUBSTREAMS
    result = []
    for number in range(1, len(code.keys) - 1):
        n = code.keys[number][0]
        k = (n + (t - n) % vm.SUBSTREAMS) // vm.SUBSTREAMS
        held = vm.WORD_BITS * number - vm.WINDOW_BITS - sum(code.shifts[:k - 1])
        if code.shifts[k - 1] > held:
            result.append(number)
    return result


def flows(stream, revision):
    frame = vm.decode_stream(stream, revision=revision).frames[0]
    entries = vm.frame_flow_entries(frame)
    for seed, stall, burst in FLOW_STALLS:
        flow = vm.simulate_word_flow(entries, frame.renormalizations, frame.length, seed=seed,
                                     lane_stall=stall, stall_burst=burst)
        if not flow.completed:
            return False
    return True


def case_delayed_words(revision="a"):
    # In each lane one word of substream 1 comes behind five words of the lane's other substreams,
    # which take them into free buffer room. The word is one that the substream's next
    # renormalization needs, so the lane must hold for it while the five arrive.
    length = 4
    codebook = vector_table(1116)
    bands = [[0] * (vm.GROUPS * length) for _ in range(vm.BANDS)]
    delays = []
    for lane in range(vm.LANES):
        band = vm.SUBSTREAMS * lane + 1
        # revision B searches a longer range of its own, since A's hundred seeds give lane 2 no such word there
        first_seed = 116 + 100 * lane if revision == "a" else 1116 + 1000 * lane
        for seed in range(first_seed, first_seed + (100 if revision == "a" else 1000)):
            bands[vm.SUBSTREAMS * lane:vm.SUBSTREAMS * (lane + 1)] = delayed_lane_bands(random.Random(seed), length)
            frame = vm.Frame(0, 8, length, bands)
            words, _ = vm.encode_frame(frame, revision)
            for number in short_words(frame, lane, band, revision):
                try:
                    trial = delay_words(words, delays + [(band, number, DELAY_WORDS)])
                except vm.ModelError:
                    continue
                if not flows(vm.config_packet(frame, revision) + flat(vm.data_packets(trial)), revision):
                    continue
                delays.append((band, number, DELAY_WORDS))
                break
            if len(delays) > lane:
                break
        else:
            raise vm.ModelError(f"delayed_words: lane {lane} has no word that its hold needs")
    frame = vm.Frame(0, 8, length, bands)
    words, _ = vm.encode_frame(frame, revision)
    words = delay_words(words, delays)
    stream = flat(vm.load_packets_for(used_indices(frame), codebook))
    stream += vm.config_packet(frame, revision) + flat(vm.data_packets(words))
    return Case("delayed_words", "one word of substream 1 in each lane, which its next renormalization needs, "
                "comes behind five words of the lane's other substreams", stream, [frame.indices],
                delayed_words=[[(b, n) for b, n, _ in delays]])


def settle_loads(build, revision):
    # damaged bands decode to indices that only the model knows, so loads follow the decoded set
    extra = None
    for _ in range(3):
        stream = build(extra)
        result = vm.decode_stream(stream, revision=revision)
        needed = [{i for band in frame.indices for i in band} for frame in result.frames]
        if all(frame.unknown_vectors == 0 for frame in result.frames):
            return stream
        extra = needed
    raise vm.ModelError("loads do not settle")


def damaged_band(frame, words, band, revision, least=1):
    # cut words from the end of the band until the decoder reads past its last word
    for dropped in range(least, least + 3):
        cut = truncate_band(words, band, dropped)
        trial = vm.config_packet(frame, revision) + flat(vm.data_packets(cut))
        if vm.decode_stream(trial, revision=revision).frames[0].underrun[band]:
            return cut
    raise vm.ModelError(f"band {band} does not underrun")


def case_malformed(revision="a"):
    # revision C's coding brings the first band-last word too late for the misplaced packets at seed 108
    rng = random.Random(4108 if revision == "c" else 108)
    first_values = vector_table(1108)
    second_values = vector_table(2108)
    decoy_values = vector_table(3108)
    partial = rng.randrange(vm.CODEBOOK_SIZE - 3)
    palette = [partial, partial + 1, partial + 2] + rng.sample(range(vm.CODEBOOK_SIZE), 40)
    first_palette = rng.sample(range(vm.CODEBOOK_SIZE), 64)
    first_bands = [palette_band(rng, 3, first_palette) for _ in range(vm.BANDS)]
    first_bands[12] = [0x777] * (vm.GROUPS * 3)
    frames = [vm.Frame(1, 6, 3, first_bands),
              vm.Frame(0, 5, 2, [palette_band(rng, 2, palette) for _ in range(vm.BANDS)])]
    if not {partial, partial + 1, partial + 2} <= used_indices(frames[1]):
        raise vm.ModelError("malformed: frame 1 misses a vector of the cut load")

    # frame 0 with an underrun, a cut packet and a packet without tlast
    words, _ = vm.encode_frame(frames[0], revision)
    words = damaged_band(frames[0], words, 5, revision)
    packets = vm.data_packets(words)
    packets = cut_packet(packets, 3, 5)
    packets[6] = packets[6][:-1] + [(0, packets[6][-1][1])]
    position, passed_band = first_band_last_packet(packets)
    if position + 8 > len(packets):
        raise vm.ModelError("malformed: first band-last word comes too late")

    # misplaced and illegal packets inside the open frame
    stray = [(0, vm.data_header([(passed_band, 0)])), (1, rng.getrandbits(64))]
    lone_header = [(1, vm.data_header([(1, 0), (2, 0), (3, 0)]))]
    inside_load = [(0, vm.load_header(0, 4))] + decoy_words(rng, 7) + [(1, rng.getrandbits(64))]
    inside_config = [(1, vm.config_word(2, 9, 9))]
    illegal = [[(1, rng.getrandbits(60))], [(1, (15 << 60) | rng.getrandbits(60))]]
    cut_inside_load = [(0, vm.load_header(0, 6))] + decoy_words(rng, 2) + [(1, rng.getrandbits(64))]
    packets = (packets[:position + 1] + [stray] + packets[position + 1:position + 3]
               + [inside_load] + packets[position + 3:position + 5] + [inside_config, lone_header]
               + packets[position + 5:position + 7] + illegal + [cut_inside_load] + packets[position + 7:])

    def build(extra):
        first_set = used_indices(frames[0]) | {partial + 2}
        if extra:
            first_set |= extra[0]
        stream = flat(vm.load_packets_for(first_set, first_values))
        stream += flat([vm.config_packet(frames[0], revision)] + packets)

        # between the frames
        stream += [(0, vm.data_header([(0, 0), (1, 0), (2, 1)]))] + decoy_words(rng, 2) + [(1, 0)]
        stream += [(0, vm.data_header([(3, 0), (4, 0), (5, 0), (6, 1)])), (1, vm.config_word(1, 4, 2))]
        stream += [(1, vm.config_word(3, 5, 2)), (1, vm.config_word(0, 0, 2))]
        cut_load = [(0, vm.load_header(partial, 4))]
        for index in range(partial, partial + 3):
            cut_load += [(0, decoy_values[index] & vm.MASK64), (0, decoy_values[index] >> 64)]
        stream += cut_load[:5] + [(1, cut_load[5][1])]
        stream += [(1, vm.load_header(partial + 2, 1))]
        second_set = used_indices(frames[1]) - {partial, partial + 1, partial + 2}
        stream += flat(vm.load_packets_for(second_set, second_values))
        stream += flat(frame_packets(frames[1], revision))
        return stream

    events = ["illegal type 0", "illegal type 15", "configuration inside an open frame",
              "codebook load inside an open frame", "codebook load inside an open frame",
              "data packet cut short by tlast", "data packet cut short by tlast",
              f"data word for band {passed_band} after its band-last word", "data packet outside a frame",
              "data packet outside a frame", "illegal configuration field", "illegal configuration field",
              "codebook load cut short by tlast", "codebook load cut short by tlast"]
    return Case("malformed", "misplaced, illegal and cut-short packets and an underrun, then a clean frame",
                settle_loads(build, revision), [None, frames[1].indices], events, 0, 0)


def case_errors_held(revision="a"):
    rng = random.Random(109)
    values = vector_table(1109)
    palette = rng.sample(range(vm.CODEBOOK_SIZE), 64)
    frame = vm.Frame(2, 7, 3, [palette_band(rng, 3, palette) for _ in range(vm.BANDS)])
    words, _ = vm.encode_frame(frame, revision)
    words = damaged_band(frame, words, 9, revision)
    packets = vm.data_packets(words)
    packets = cut_packet(packets, 2, 8)
    packets = packets[:4] + [[(1, vm.config_word(1, 8, 3))]] + packets[4:]

    def build(extra):
        loaded = used_indices(frame) | (extra[0] if extra else set())
        stream = flat(vm.load_packets_for(loaded, values))
        stream += flat([vm.config_packet(frame, revision)] + packets)
        stream += [(1, (15 << 60) | 1)]
        return stream

    events = ["data packet cut short by tlast", "configuration inside an open frame", "illegal type 15"]
    return Case("errors_held", "errors inside and after the last frame, so the flags stay set at the end",
                settle_loads(build, revision), [None], events, 1, None)


def case_underrun(revision="a"):
    rng = random.Random(110)
    values = vector_table(1110)
    palette = rng.sample(range(vm.CODEBOOK_SIZE), 64)
    shapes = ((1, 10, 3, 6), (0, 4, 2, 12), (2, 9, 3, 9))
    flagged = (0, 1, 2, 3, shapes[-1][3])
    frames = [vm.Frame(rate, width, length, [palette_band(rng, length, palette) for _ in range(vm.BANDS)])
              for rate, width, length, _ in shapes]

    # lane 0 loses three words or more a band, so that its substreams decode long on zeros
    packets = []
    for frame, (_, _, _, other) in zip(frames, shapes):
        words, _ = vm.encode_frame(frame, revision)
        for band in (0, 1, 2, 3, other):
            words = damaged_band(frame, words, band, revision, 3 if band < 4 else 1)
        packets.append(vm.config_packet(frame, revision) + flat(vm.data_packets(words)))

    def build(extra):
        loaded = set().union(*(used_indices(frame) for frame in frames))
        if extra:
            loaded |= set().union(*extra)
        stream = flat(vm.load_packets_for(loaded, values))
        for packet in packets:
            stream += packet
        return stream

    return Case("underrun", "three frames in which bands 0 to 3 and one other band lose their last words, so "
                "that their substreams read past their band-last words", settle_loads(build, revision), [None] * len(frames),
                [], 0, sum(1 << band for band in flagged))


# revision B cases

BACKGROUND_CLASS = 7


class ClassPlan:
    # With W = 1 no position has a left neighbour, so group g of a substream uses contexts c, 64 + c and
    # 96 + c, where the class c (0 to 7) is half the leading symbol of group g - 1. A step gives the
    # classes of the four substreams in one group from 1 to 39.
    def __init__(self):
        self.steps = []
        self.uses = [0] * 8

    def step(self, classes):
        self.steps.append(tuple(classes))
        for value in classes:
            self.uses[value] += 1

    def fill(self, value, target):
        while self.uses[value] < target:
            need = target - self.uses[value]
            self.step([value if t < need else BACKGROUND_CLASS for t in range(vm.SUBSTREAMS)])

    def share(self, value, first, distance):
        classes = [BACKGROUND_CLASS] * vm.SUBSTREAMS
        classes[first] = value
        classes[first + distance] = value
        self.step(classes)

    def bands(self, rng, length, low_symbols, front=False):
        room = length * (vm.GROUPS - 1)
        if len(self.steps) > room:
            raise vm.ModelError(f"plan of {len(self.steps)} steps exceeds {room} groups")
        padding = [(BACKGROUND_CLASS,) * vm.SUBSTREAMS] * (room - len(self.steps))
        steps = padding + self.steps if front else self.steps + padding
        bands = []
        for t in range(vm.SUBSTREAMS):
            indices = []
            for position in range(length):
                for group in range(vm.GROUPS):
                    if group + 1 < vm.GROUPS:
                        lead = 2 * steps[position * (vm.GROUPS - 1) + group][t] + rng.randrange(2)
                    else:
                        lead = rng.randrange(16)
                    indices.append((lead << 8) | rng.choice(low_symbols))
            bands.append(indices)
        return bands


def use_events(frame, lane):
    # (symbol, context, uses of the context so far, distance back to its previous use) in lane order
    contexts = [vm.band_symbols(frame, vm.SUBSTREAMS * lane + t)[1] for t in range(vm.SUBSTREAMS)]
    uses = [0] * vm.CONTEXTS
    last = [None] * vm.CONTEXTS
    events = []
    for n in range(vm.SUBSTREAMS * len(contexts[0])):
        context = contexts[n % vm.SUBSTREAMS][n // vm.SUBSTREAMS]
        uses[context] += 1
        events.append((n, context, uses[context], None if last[context] is None else n - last[context]))
        last[context] = n
    return events


def crossings(events, distance_test, since=0, steps=vm.SHIFT_STEPS["b"]):
    # the steps whose crossing use has its previous use at a distance that passes the test
    return {uses for n, _, uses, distance in events
            if uses in steps and n >= since and distance is not None and distance_test(distance)}


def pairings(rng):
    # substream pairs at each distance, in a random order: (0, 1), (1, 2), (2, 3), (0, 2), (1, 3), (0, 3)
    pairs = [(0, 1), (1, 1), (2, 1), (0, 2), (1, 2), (0, 3)]
    rng.shuffle(pairs)
    return pairs


# The lane counterexamples of the protocol model, each a first-step use of a context by substream 3 (the
# 8th in revision B), told apart by which of the three symbols before it in lane order share its context.
MODEL_PATTERNS = {
    frozenset({3}): "no S1 count bypass",
    frozenset({2}): "no S2 count bypass",
    frozenset({1}): "previous use missed",
    frozenset({1, 2, 3}): "own use missed",
}


def model_patterns(frame, lane, step=8):
    contexts = [vm.band_symbols(frame, vm.SUBSTREAMS * lane + t)[1] for t in range(vm.SUBSTREAMS)]
    order = [contexts[n % vm.SUBSTREAMS][n // vm.SUBSTREAMS] for n in range(vm.SUBSTREAMS * len(contexts[0]))]
    found = set()
    for n, _, uses, _ in use_events(frame, lane):
        if uses == step and n % vm.SUBSTREAMS == 3:
            sharing = frozenset(d for d in (1, 2, 3) if order[n - d] == order[n])
            if sharing in MODEL_PATTERNS:
                found.add(MODEL_PATTERNS[sharing])
    return found


def must_differ(name, stream, intended, revision, **variant):
    frames = vm.decode_stream(stream, revision=revision, **variant).frames
    if [frame.indices for frame in frames] == intended:
        raise vm.ModelError(f"{name}: decodes correctly with {variant}")


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


def stepped_uses(name, seed, revision, steps, apart):
    # The four substreams take four different classes in each group, the least used first, until every
    # class has passed the second step. Each crossing of classes 1 to 6 then reads its count from the CDF
    # SRAM, nine symbols or more after the previous use. The background class fills the rest of the frame
    # and passes 128 uses in every lane.
    rng = random.Random(seed)
    codebook = vector_table(seed + 1000)
    low_symbols = rng.sample(range(256), 12)
    length = 4
    bands = []
    for _ in range(vm.LANES):
        plan = ClassPlan()
        while min(plan.uses[1:BACKGROUND_CLASS]) <= steps[1]:
            order = sorted(range(1, BACKGROUND_CLASS), key=lambda value: (plan.uses[value], rng.random()))
            chosen = order[:vm.SUBSTREAMS]
            rng.shuffle(chosen)
            plan.step(chosen)
        bands += plan.bands(rng, length, low_symbols)
    frame = vm.Frame(0, 1, length, bands)
    for lane in range(vm.LANES):
        events = use_events(frame, lane)
        if crossings(events, lambda distance: distance >= 9, steps=steps) < set(steps):
            raise vm.ModelError(f"{name}: lane {lane} lacks a crossing through the SRAM")
        if max(uses for _, _, uses, _ in events) <= 2 * vm.USE_LIMIT:
            raise vm.ModelError(f"{name}: lane {lane} has no context past 128 uses")
    stream = flat(vm.load_packets_for(used_indices(frame), codebook))
    stream += flat(frame_packets(frame, revision))
    for other in apart:
        must_differ(name, stream, [frame.indices], other)
    return Case(name, f"contexts cross {steps[0]} and {steps[1]} uses with the previous use nine symbols back or "
                "more, and one context of each lane passes 128 uses", stream, [frame.indices],
                run=f"``+cases={name}``, any input gaps and ``vec_tready`` pattern (run ``one_context``)")


def case_rate_steps(revision="b"):
    return stepped_uses("rate_steps", 201, revision, vm.SHIFT_STEPS["b"], ["a"])


def bypass_plan(rng, steps=vm.SHIFT_STEPS["b"]):
    # six classes, each used by one pair of substreams in one group just before and at each step, with one
    # use after the second step
    first, second = steps
    plan = ClassPlan()
    pairs = pairings(rng)
    for value, (start, distance) in enumerate(pairs, start=1):
        plan.fill(value, first - 2)
        plan.share(value, start, distance)
    for value, (start, distance) in enumerate(pairs, start=1):
        plan.fill(value, second - 2)
        plan.share(value, start, distance)
        plan.fill(value, second + 1)
    return plan


def bypassed_uses(name, seed, revision, steps, apart):
    rng = random.Random(seed)
    codebook = vector_table(seed + 1000)
    low_symbols = rng.sample(range(256), 12)
    length = 4
    bands = []
    for _ in range(vm.LANES):
        bands += bypass_plan(rng, steps).bands(rng, length, low_symbols)
    frame = vm.Frame(0, 1, length, bands)
    for lane in range(vm.LANES):
        events = use_events(frame, lane)
        for distance in (1, 2, 3):
            if crossings(events, lambda d: d == distance, steps=steps) < set(steps):
                raise vm.ModelError(f"{name}: lane {lane} lacks a crossing at distance {distance}")
        missing = set(MODEL_PATTERNS.values()) - model_patterns(frame, lane, steps[0])
        if missing:
            raise vm.ModelError(f"{name}: lane {lane} lacks the model's patterns {sorted(missing)}")
    stream = flat(vm.load_packets_for(used_indices(frame), codebook))
    stream += flat(frame_packets(frame, revision))
    for missing in (1, 2, 3):
        must_differ(name, stream, [frame.indices], revision,
                    count_bypass=tuple(d for d in vm.COUNT_BYPASS if d != missing))
    for other in apart:
        must_differ(name, stream, [frame.indices], other)
    first, second = steps
    return Case(name, f"in every lane, contexts reach their {ordinal(first)} and {ordinal(second)} uses one, two "
                f"and three symbols after their {ordinal(first - 1)} and {ordinal(second - 1)}, in all six pairs "
                "of substreams", stream, [frame.indices],
                run="two runs: ``skew``, with no input gaps and ``vec_tready`` high, then ``hold_sweep``, with "
                "85% input gaps and ``+ready=sweep``, which holds the lane between the two uses")


def case_rate_bypass(revision="b"):
    return bypassed_uses("rate_bypass", 202, revision, vm.SHIFT_STEPS["b"], ["a"])


def framed_uses(name, seed, revision, steps, apart):
    # Frame 0 ends with six groups in which contexts reach the second step and then the first at each
    # distance, the last at the lane's last symbol. Frame 1 takes the same classes from zero to the first
    # step, which a count kept from frame 0 would adapt at shift 5 or 6 from the first use.
    first, second = steps
    rng = random.Random(seed)
    codebook = vector_table(seed + 1000)
    low_symbols = rng.sample(range(256), 12)
    frames = []
    for length in (2, 1):
        bands = []
        for _ in range(vm.LANES):
            pairs = sorted(pairings(rng), key=lambda pair: pair[1])
            each = [pairs[0], pairs[3], pairs[5]]
            plan = ClassPlan()
            if length == 2:
                for value in (1, 2, 3):
                    plan.fill(value, second - 2)
                for value in (4, 5, 6):
                    plan.fill(value, first - 2)
                for value, (start, distance) in enumerate(each + each, start=1):
                    plan.share(value, start, distance)
            else:
                for value, (start, distance) in enumerate(each + each, start=1):
                    plan.fill(value, first - 2)
                    plan.share(value, start, distance)
            bands += plan.bands(rng, length, low_symbols, front=length == 2)
        frames.append(vm.Frame(0, 1, length, bands))

    last_groups = 6 * vm.SLOTS * vm.SUBSTREAMS
    for lane in range(vm.LANES):
        events = use_events(frames[0], lane)
        for distance in (1, 2, 3):
            if crossings(events, lambda d: d == distance, len(events) - last_groups, steps) < set(steps):
                raise vm.ModelError(f"{name}: lane {lane} lacks a crossing at distance {distance} at the end")
        if events[-1][2:] != (first, 3):
            raise vm.ModelError(f"{name}: the last symbol of lane {lane} is no crossing")
        events = use_events(frames[1], lane)
        for distance in (1, 2, 3):
            if first not in crossings(events, lambda d: d == distance, steps=steps):
                raise vm.ModelError(f"{name}: frame 1 of lane {lane} lacks a crossing at distance {distance}")
    stream = flat(vm.load_packets_for(used_indices(frames[0]) | used_indices(frames[1]), codebook))
    for frame in frames:
        stream += flat(frame_packets(frame, revision))
    intended = [frame.indices for frame in frames]
    must_differ(name, stream, intended, revision, clear_uses=False)
    for other in apart:
        must_differ(name, stream, intended, other)
    return Case(name, f"contexts cross {second} and {first} uses at each distance in the last six groups of a "
                "frame, the last at each lane's last symbol, and the next frame counts the same contexts from zero",
                stream, intended,
                run="two runs: ``skew``, with no input gaps and ``vec_tready`` high, so that the next "
                "configuration reaches each lane before its frame ends and waits in its pending register, then "
                "``credit_stalls``, with ``+ready=burst``")


def case_rate_frames(revision="b"):
    return framed_uses("rate_frames", 203, revision, vm.SHIFT_STEPS["b"], ["a"])


def case_rate_field(revision="b"):
    # The encoder ignores the rate, and the two frames' configuration words carry codes 1 and 2. A word
    # with code 3 and the second frame's W and L comes between them and is dropped as in revision A. One
    # index of each frame's palette takes more than half of every band, so that its contexts pass 64 uses.
    rng = random.Random(204)
    codebook = vector_table(1204)
    frames = []
    for rate in (1, 2):
        palette = rng.sample(range(vm.CODEBOOK_SIZE), 24)
        bands = [[palette[0] if rng.random() < 0.6 else rng.choice(palette) for _ in range(vm.GROUPS * 2)]
                 for _ in range(vm.BANDS)]
        frames.append(vm.Frame(rate, 16, 2, bands))
    stream = flat(vm.load_packets_for(set().union(*(used_indices(frame) for frame in frames)), codebook))
    for number, frame in enumerate(frames):
        if number:
            stream += [(1, vm.config_word(3, frame.width, frame.length))]
        words, _ = vm.encode_frame(frame, revision)
        stream += [(1, vm.config_word(frame.rate, frame.width, frame.length))] + flat(vm.data_packets(words))
    steps = vm.SHIFT_STEPS[revision]
    for number, frame in enumerate(frames):
        for lane in range(vm.LANES):
            if crossings(use_events(frame, lane), lambda d: True, steps=steps) < set(steps):
                raise vm.ModelError(f"rate_field: lane {lane} of frame {number} misses a step")

    # a decoder that takes the shift from the field must fail on every frame
    parsed, _, _ = vm.parse_stream(stream)
    if len(parsed) != len(frames):
        raise vm.ModelError(f"rate_field: {len(parsed)} frames parsed, {len(frames)} sent")
    for frame, intended in zip(parsed, frames):
        vm.decode_frame(frame, revision="a")
        if frame.indices == intended.indices:
            raise vm.ModelError(f"rate_field: frame {frame.number} decodes correctly at shift {4 + frame.rate}")
    return Case("rate_field", f"two frames with rate codes 1 and 2 in their configuration words, which revision "
                f"{revision.upper()} ignores, and between them a configuration word with rate code 3, which is dropped",
                stream, [frame.indices for frame in frames], ["illegal configuration field"],
                run="``+cases=rate_field``, any pattern (run ``reload``). Both frames decode, and "
                "``err_packet``, which the dropped word raises, is low again at the end.")


# revision C cases

def case_shift_steps(revision="c"):
    return stepped_uses("shift_steps", 301, revision, vm.SHIFT_STEPS["c"], ["b", "a"])


def case_shift_bypass(revision="c"):
    return bypassed_uses("shift_bypass", 302, revision, vm.SHIFT_STEPS["c"], ["b", "a"])


def case_shift_frames(revision="c"):
    return framed_uses("shift_frames", 303, revision, vm.SHIFT_STEPS["c"], ["b", "a"])


DELAY_WORDS = 5

# indices that a lane pushes with the output held
INDEX_FIFO_DEPTH = 4
RETURN_QUEUE_DEPTH = 9
ASSEMBLER_INPUT_REGISTERS = 1
HELD_INDICES = INDEX_FIFO_DEPTH + RETURN_QUEUE_DEPTH + ASSEMBLER_INPUT_REGISTERS + vm.SUBSTREAMS
FLOW_STALLS = ((0, 0.0, 0.0), (1, 0.3, 0.6), (2, 0.1, 0.95))

CASES = [case_workload, case_basic, case_one_context, case_one_bank, case_skew, case_reload,
         case_edges, case_rows, case_late_words, case_buffers, case_malformed, case_errors_held, case_underrun,
         case_split_context, case_delayed_words]
REVISION_B_CASES = [case_rate_steps, case_rate_bypass, case_rate_frames, case_rate_field]
REVISION_C_CASES = [case_shift_steps, case_shift_bypass, case_shift_frames]
CASE_SETS = {"a": CASES, "b": CASES + REVISION_B_CASES, "c": CASES + REVISION_B_CASES + REVISION_C_CASES}
NEW_CASES = {"a": [], "b": REVISION_B_CASES, "c": REVISION_C_CASES}


# checks and files

def late_word_order(frame, late):
    # the required words in stream order, once each band's late words are checked and set apart
    order = vm.stream_word_order(frame)
    if late is None:
        return order
    required = {}
    for band, number in vm.required_words(frame):
        required[band] = max(required.get(band, 0), number + 1)
    position = {word: place for place, word in enumerate(order)}
    for band in range(vm.BANDS):
        if len(frame.band_words[band]) != required[band] + late[band]:
            raise vm.ModelError(f"band {band} has {len(frame.band_words[band])} words, not {required[band]} and "
                                f"{late[band]} late")
        lane = band // vm.SUBSTREAMS
        lane_last = max(position[(b, required[b] - 1)] for b in range(4 * lane, 4 * lane + 4))
        if any(position[(band, number)] < lane_last for number in range(required[band], len(frame.band_words[band]))):
            raise vm.ModelError(f"a late word of band {band} comes before a required word of its lane")
    return [(band, number) for band, number in order if number < required[band]]


def check_case(case, result):
    if len(result.frames) != len(case.intended):
        raise vm.ModelError(f"{case.name}: {len(result.frames)} frames decoded, {len(case.intended)} intended")
    for frame, intended in zip(result.frames, case.intended):
        if frame.unknown_vectors:
            raise vm.ModelError(f"{case.name}: frame {frame.number} reads unloaded vectors")
        if intended is not None and frame.indices != intended:
            raise vm.ModelError(f"{case.name}: frame {frame.number} does not decode to its indices")
        if intended is not None and any(frame.underrun):
            raise vm.ModelError(f"{case.name}: clean frame {frame.number} underruns")
        late = case.late_words[frame.number] if case.late_words else None
        delayed = case.delayed_words[frame.number] if case.delayed_words else []
        order = late_word_order(frame, late)
        required = vm.required_words(frame)
        if delayed:
            for word in delayed:
                if order.index(word) <= required.index(word):
                    raise vm.ModelError(f"{case.name}: word {word} is not delayed")
            order = [word for word in order if word not in delayed]
            required = [word for word in required if word not in delayed]
        if intended is not None and order != required:
            raise vm.ModelError(f"{case.name}: frame {frame.number} words are not in hold-test order")
        if len(frame.beats) != vm.BANDS * vm.GROUPS * frame.length // 2:
            raise vm.ModelError(f"{case.name}: frame {frame.number} beat count")
    texts = sorted(text for _, text in result.events)
    if texts != sorted(case.expected_events):
        raise vm.ModelError(f"{case.name}: flagged {texts}, expected {sorted(case.expected_events)}")
    if result.err_packet != case.expected_packet:
        raise vm.ModelError(f"{case.name}: err_packet {result.err_packet}")
    if case.expected_underrun is None:
        if not result.err_underrun:
            raise vm.ModelError(f"{case.name}: no underrun flagged")
    elif result.err_underrun != case.expected_underrun:
        raise vm.ModelError(f"{case.name}: err_underrun {result.err_underrun:04x}")

    # word flow with 3-word buffers, with and without lane stalls
    for frame in result.frames:
        entries = vm.frame_flow_entries(frame)
        for seed, stall, burst in FLOW_STALLS:
            flow = vm.simulate_word_flow(entries, frame.renormalizations, frame.length, seed=seed,
                                         lane_stall=stall, stall_burst=burst)
            if not flow.completed:
                raise vm.ModelError(f"{case.name}: frame {frame.number} word flow stops at cycle {flow.cycles}")


def statistics(case, result):
    indices = sum(vm.BANDS * vm.GROUPS * frame.length for frame in result.frames)
    data_words = sum(len(words) for frame in result.frames for words in frame.band_words)
    headers = sum(frame.data_headers for frame in result.frames)
    return {
        "words": len(case.stream),
        "beats": sum(len(frame.beats) for frame in result.frames),
        "frames": len(result.frames),
        "indices": indices,
        "data_bits": vm.WORD_BITS * data_words / indices,
        "packet_bits": vm.WORD_BITS * (data_words + headers) / indices,
        "total_bits": vm.WORD_BITS * len(case.stream) / indices,
        "err_packet": result.err_packet,
        "err_underrun": result.err_underrun,
    }


def required_keys(frame):
    # lane symbol at which the hold test first requires each word, as in vm.required_words
    count = vm.SYMBOLS_PER_POSITION * frame.length
    keys = {}
    for band in range(vm.BANDS):
        t = band % vm.SUBSTREAMS
        keys[(band, 0)] = 0
        taken = vm.WINDOW_BITS
        number = 1
        for k, zeros in enumerate(frame.renormalizations[band][:count - 2], start=1):
            taken += zeros
            while taken > vm.WORD_BITS * number - vm.LOOKAHEAD_BITS:
                keys[(band, number)] = vm.SUBSTREAMS * k + t + 1
                number += 1
    return keys


def held_freed_words(frame):
    # With vec_tready low from the start, every lane pushes at least HELD_INDICES indices: its
    # index FIFO, the return-queue entries that its requests reserve, and the assembler's input
    # register and holding registers take them. The symbol that completes the last one has then
    # left S3, so every earlier symbol has left S1 and freed the words whose last bits it took.
    last = HELD_INDICES - 1
    completing = vm.SLOTS * vm.SUBSTREAMS * (last // vm.SUBSTREAMS) + (vm.SLOTS - 1) * vm.SUBSTREAMS \
        + last % vm.SUBSTREAMS
    freed = []
    for band in range(vm.BANDS):
        t = band % vm.SUBSTREAMS
        taken = vm.WINDOW_BITS + sum(frame.renormalizations[band][:(completing - t) // vm.SUBSTREAMS])
        freed.append(min(taken // vm.WORD_BITS, len(frame.band_words[band])))

    # The bound holds only if the splitter passes, within these buffer limits, every word that the
    # lanes need to get there. The push of the last index admits symbol completing + 4 to S0.
    keys = required_keys(frame)
    passed = [0] * vm.BANDS
    position = {}
    blocked = None
    for place in sorted(frame.routed):
        band = frame.routed[place][0]
        position[(band, passed[band])] = place
        if blocked is None and passed[band] >= freed[band] + vm.BUFFER_WORDS:
            blocked = place
        passed[band] += 1
    if blocked is not None:
        for word, key in keys.items():
            if key <= completing + vm.SUBSTREAMS and position.get(word, blocked) >= blocked:
                return [0] * vm.BANDS
    return freed


def check_steps_crossed(case, steps):
    parsed, _, _ = vm.parse_stream(case.stream)
    for parsed_frame, indices in zip(parsed, case.intended):
        frame = vm.Frame(0, parsed_frame.width, parsed_frame.length, indices)
        for lane in range(vm.LANES):
            if crossings(use_events(frame, lane), lambda d: True, steps=steps) < set(steps):
                raise vm.ModelError(f"{case.name}: lane {lane} of frame {parsed_frame.number} misses a step")


def write_case(folder, case, result):
    (folder / f"{case.name}.stream.hex").write_text("\n".join(vm.stream_hex(case.stream)) + "\n")
    lines = []
    for frame in result.frames:
        for band, last, data in frame.beats:
            lines.append(f"{frame.number:02x}{band:01x}{last:01x}{data:064x}")
    (folder / f"{case.name}.expect.hex").write_text("\n".join(lines) + "\n")
    info = [len(case.stream), len(lines), len(result.frames), result.err_underrun, result.err_packet,
            result.err_stream_reset]
    for frame in result.frames:
        info += [frame.start_position, len(frame.beats)]
    (folder / f"{case.name}.info.hex").write_text("\n".join(f"{value:08x}" for value in info) + "\n")
    held = held_freed_words(result.frames[0])
    (folder / f"{case.name}.held.hex").write_text("\n".join(f"{value:08x}" for value in held) + "\n")


README_HEAD = """Generated test cases
====================

Every file in this folder is generated by the reference model with
``{command}``, run from the repository root, and must not be edited by
hand. The generator uses fixed seeds, so a second run gives the same files.

Each case has four files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.stream.hex``
     - One bitstream word per line in 17 hex digits: ``bs_tlast``, then
       ``bs_tdata[63:0]``.
   * - ``NAME.expect.hex``
     - One output beat per line in 68 hex digits: frame number (2 digits,
       from 0, counting configurations that take effect), band
       (``vec_tdest``), ``vec_tlast`` and ``vec_tdata[255:0]`` (64 digits).
       Lines are ordered by frame, band and beat.
   * - ``NAME.info.hex``
     - 32-bit words for ``$readmemh``: stream words, expected beats, frames,
       final ``err_underrun``, final ``err_packet``, final
       ``err_stream_reset``, then for each frame the index of its first
       stream word and its number of beats. A frame's first word is the
       first codebook-load packet accepted after the previous frame, or its
       configuration word where no load comes between.
   * - ``NAME.held.hex``
     - One 32-bit word for each band: the words of the first frame that its
       substream has freed once its lane has pushed 18 indices, which its
       index FIFO, its return-queue entries and the assembler's input and
       holding registers take with ``vec_tready`` low from the start. They
       are 0 for every band where the splitter could stop on a full buffer
       before the lanes get that far.

Beats of different bands may leave the design in any order, so the order in
``NAME.expect.hex`` holds only within one band of one frame. The data words
of every clean frame follow the hold-test order, except the late words of
``late_words``, which follow the last required word of their lane, and the
four words of ``delayed_words`` that each come behind five words of other
substreams of their lane. Every frame of every case was also run through
the model of the splitter and lanes with 3-word buffers, with and without
random lane stalls, and finished without a deadlock.

"""

CASE_TABLE_HEAD = """Data bits count the substream words, packet bits add the data headers, and
total bits count every stream word, loads included. Each is given per
decoded index.

.. list-table::
   :header-rows: 1

   * - Case
     - Purpose
     - Words
     - Beats
     - Frames
     - Data bits
     - Packet bits
     - Total bits
     - Final flags
"""

REVISION_B_HEAD = """Generated test cases, revision B
================================

Every file in this folder is generated by the reference model with
``{command}``, run from the repository root, and must not be edited by
hand. The generator uses fixed seeds, so a second run gives the same files.
The files have the formats of the revision-A cases (Generated test cases).

The cases are decoded under the rules of revision B. Each context's
adaptation shift steps on its use count, which is cleared at every frame
start, and the configuration word's rate field is reserved. The encoder
writes it as zero, and the decoder ignores codes 0, 1 and 2. Every case of revision A is
generated again under these rules with its own name and seeds, and its
configuration words carry a zero rate field. Rate code 3 stays illegal, so
the configuration word with that code in ``malformed`` is dropped and flagged
as in revision A. ``delayed_words`` differs in more than its coding: it
searches its own range of seeds for the word that each lane's hold must wait
for.

Four cases are new. Each of them fails, as the generator checks, when it is
decoded with the rules of revision A, and the first three use ``W`` = 1, so
that the context of every symbol follows from its slot and the leading
symbol of the group before it. That lets the generator place each use of a
context at a chosen symbol of the lane.

.. list-table::
   :header-rows: 1

   * - Case
     - Exercises
     - Bench run
"""

REVISION_B_RUNS = """
The generator also checks that ``rate_bypass`` fails when the count is
carried over one of the three distances and not over the others, and that
``rate_frames`` fails when the counts are kept from one frame to the next.

The revision-B bench reads its cases from ``tests/cases/revision_b`` and
takes their plain names (``+cases=workload``). The runs named above are those
of the revision-B sign-off configuration of the top. Symbols that share a
context one, two or three apart in lane order stay that far apart in every
hold, since a
hold stops the whole lane. In the cycles in which the lane advances, each
distance meets its own bypass point: the count of symbol ``n - 3`` at the
SRAM read of symbol ``n``, that of ``n - 2`` in the same cycle, and that of
``n - 1`` in the next. With 85% input gaps and ``+ready=sweep`` the holds
fall at every combination of slot and substream, so also between two uses
of a context. Symbols of different rounds, such as substream 3's symbol and
the next symbol of substream 0, never share a context, because they are in
different slots and the slot is part of the context.

In every lane ``rate_bypass`` also holds the lane patterns of the protocol
model's revision-B counterexamples, which the generator checks: an 8th use by
substream 3 whose context is shared among the three symbols before it by
``n - 3`` alone, by ``n - 2`` alone, by ``n - 1`` alone, and by all three.
The fifth pattern, the ``n - 2`` case with a one-cycle hold while symbol
``n - 1`` is in S2, is met in ``hold_sweep`` only where the random holds
place it, which the bench can't observe at the ports. The revision-A runs
apply unchanged to the cases of the same names here.
"""

REVISION_C_HEAD = """Generated test cases, revision C
================================

Every file in this folder is generated by the reference model with
``{command}``, run from the repository root, and must not be edited by
hand. The generator uses fixed seeds, so a second run gives the same files.
The files have the formats of the revision-A cases (Generated test cases).

The cases are decoded under the rules of revision C. The use count of each
context is that of revision B, cleared at every frame start, carried through
the three bypass points and held at 64. The adaptation shift steps on it at
16 and 48 uses instead of 8 and 64, and the configuration word's rate field
stays reserved. Every case of revision B, those taken over from revision A
included, is generated again under these rules with its own name and seeds,
except ``malformed``. Under revision C's coding its seed brings the first
band-last word of its first frame too late for the misplaced packets that
must follow it, so it takes a seed of its own. ``delayed_words`` searches
the seeds of revision B. ``rate_steps``, ``rate_bypass`` and
``rate_frames`` keep their use patterns, so their crossings of 8 and 64 uses
are no step here. The generator checks that the four cases new in revision
B also cross 16 and 48 uses in every lane of every frame.

Three cases are new. Each of them fails, as the generator checks, when it is
decoded with the rules of revision B and with those of revision A. Like the
new cases of revision B they use ``W`` = 1, so that the generator can place
each use of a context at a chosen symbol of the lane.

.. list-table::
   :header-rows: 1

   * - Case
     - Exercises
     - Bench run
"""

REVISION_C_RUNS = """
The generator also checks that ``shift_bypass`` fails when the count is
carried over one of the three distances and not over the others, and that
``shift_frames`` fails when the counts are kept from one frame to the next.
In every lane ``shift_bypass`` holds, at the 16th use of a context, the lane
patterns of the protocol model's revision-B counterexamples: a use by
substream 3 whose context is shared among the three symbols before it by
``n - 3`` alone, by ``n - 2`` alone, by ``n - 1`` alone, and by all three.
In revision C such a count fault first shows as a wrong shift at the 16th
use. The protocol model, run with the steps of revision C, also finds
each of these faults at a 16th use.

The revision-C bench reads its cases from ``tests/cases/revision_c`` and
takes their plain names (``+cases=workload``). The runs named above are those
of the revision-C design files of the lane and the top, which keep every run
of revision B with its cases. What the revision-B cases say about holds and
bypass points applies here unchanged (Generated test cases, revision B).
"""

REVISION_B_TABLE = """
All cases
---------

"""

EVENTS_HEAD = """
Flagged packets
---------------

The damaged cases hold the packets below, which the parser drops or cuts
short and flags on ``err_packet``. Words are counted from 0 in the stream
file. A packet that is dropped for its type or place is listed once, also
where ``bs_tlast`` cuts it short.

.. list-table::
   :header-rows: 1

   * - Case
     - Word
     - Reason
"""


def write_readme(folder, rows, revision="a", new_names=()):
    if revision == "a":
        text = README_HEAD.format(command=GENERATOR_COMMAND) + CASE_TABLE_HEAD
    else:
        head, runs = (REVISION_B_HEAD, REVISION_B_RUNS) if revision == "b" else (REVISION_C_HEAD, REVISION_C_RUNS)
        text = head.format(command=f"{GENERATOR_COMMAND} --revision {revision}")
        for case, _, _ in rows:
            if case.name in new_names:
                text += (f"   * - ``{case.name}``\n     - {case.purpose[0].upper() + case.purpose[1:]}\n"
                         f"     - {case.run}\n")
        text += runs + REVISION_B_TABLE + CASE_TABLE_HEAD
    for case, stats, _ in rows:
        flags = f"packet {stats['err_packet']}, underrun {stats['err_underrun']:04x}"
        text += (f"   * - ``{case.name}``\n     - {case.purpose[0].upper() + case.purpose[1:]}\n"
                 f"     - {stats['words']}\n     - {stats['beats']}\n     - {stats['frames']}\n"
                 f"     - {stats['data_bits']:.2f}\n     - {stats['packet_bits']:.2f}\n"
                 f"     - {stats['total_bits']:.2f}\n     - {flags}\n")
    text += EVENTS_HEAD
    for case, _, result in rows:
        for position, reason in result.events:
            text += f"   * - ``{case.name}``\n     - {position}\n     - {reason[0].upper() + reason[1:]}\n"
    (folder / "README.rst").write_text(text)


def generate(folder, names=None, revision="a"):
    vm.check_revision(revision)
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    new_names = set()
    for make in CASE_SETS[revision]:
        case = make(revision)
        if make in NEW_CASES[revision]:
            new_names.add(case.name)
        if revision == "c" and make in REVISION_B_CASES:
            check_steps_crossed(case, vm.SHIFT_STEPS["c"])
        if names and case.name not in names:
            continue
        result = vm.decode_stream(case.stream, revision=revision)
        check_case(case, result)
        write_case(folder, case, result)
        rows.append((case, statistics(case, result), result))
    if not names:
        write_readme(folder, rows, revision, new_names)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=vm.REVISIONS, default="a")
    parser.add_argument("--out", type=Path)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    out = arguments.out
    if out is None:
        out = REPOSITORY / "tests" / "cases"
        if arguments.revision != "a":
            out = out / f"revision_{arguments.revision}"
    rows = generate(out, arguments.cases, arguments.revision)
    print(f"{'case':12} {'words':>6} {'beats':>6} {'frames':>6} {'data':>7} {'packets':>7} {'total':>7}  flags")
    for case, stats, _ in rows:
        print(f"{case.name:12} {stats['words']:6} {stats['beats']:6} {stats['frames']:6} "
              f"{stats['data_bits']:7.2f} {stats['packet_bits']:7.2f} {stats['total_bits']:7.2f}  "
              f"packet {stats['err_packet']} underrun {stats['err_underrun']:04x}")


if __name__ == "__main__":
    main()
