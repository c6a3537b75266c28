import random
from dataclasses import dataclass, field

BANDS = 16
LANES = 4
SUBSTREAMS = 4
GROUPS = 40
SLOTS = 3
SYMBOLS_PER_POSITION = GROUPS * SLOTS
CONTEXTS = 128
CDF_ONE = 32768
INITIAL_RANGE = 65535
WINDOW_BITS = 16
WORD_BITS = 64
LOOKAHEAD_BITS = 13
BUFFER_WORDS = 3
MAX_DATA_WORDS = 12
CODEBOOK_SIZE = 4096
USE_LIMIT = 64
COUNT_BYPASS = (1, 2, 3)
REVISIONS = ("a", "b", "c")

# uses at which the adaptation shift steps from 4 to 5 and from 5 to 6
SHIFT_STEPS = {"b": (8, USE_LIMIT), "c": (16, 48)}

TYPE_CONFIG = 13
TYPE_LOAD = 14

MASK64 = (1 << 64) - 1


class ModelError(Exception):
    pass


@dataclass
class Frame:
    rate: int
    width: int
    length: int
    indices: list

    def column(self, band, position):
        return (band * self.length + position) % self.width

    def symbol_count(self):
        return SYMBOLS_PER_POSITION * self.length


@dataclass
class DataWord:
    key: tuple
    band: int
    number: int
    value: int
    last: bool


@dataclass
class SubstreamCode:
    band: int
    low: int
    bits: int
    shifts: list
    keys: list
    words: list


# encoder arithmetic

def uniform_cdf():
    return [2048 * k for k in range(16)]


def scaled_bounds(range_value, cdf):
    reduced = range_value >> 8
    bounds = [0]
    for k in range(1, 16):
        bounds.append(((reduced * (cdf[k] >> 6)) >> 1) + 4 * k)
    bounds.append(range_value)
    return bounds


def adaptation_shift(uses, revision="b"):
    first, second = SHIFT_STEPS[revision]
    if uses < first:
        return 4
    if uses < second:
        return 5
    return 6


def check_revision(revision):
    if revision not in REVISIONS:
        raise ModelError(f"unknown revision {revision!r}")


def adapted(cdf, symbol, shift):
    result = [0]
    for k in range(1, 16):
        if k <= symbol:
            result.append(cdf[k] - (cdf[k] >> shift))
        else:
            result.append(cdf[k] + ((CDF_ONE - cdf[k]) >> shift))
    return result


def context_of(slot, left, previous):
    if slot == 0:
        return 8 * (left >> 1) + (previous >> 1)
    return 32 + 32 * slot + 8 * (left >> 2) + (previous >> 1)


def index_symbols(index):
    return (index >> 8, (index >> 4) & 15, index & 15)


def band_symbols(frame, band):
    indices = frame.indices[band]
    if len(indices) != GROUPS * frame.length:
        raise ModelError(f"band {band} has {len(indices)} indices, expected {GROUPS * frame.length}")
    symbols = []
    contexts = []
    for position in range(frame.length):
        has_left = position > 0 and frame.column(band, position) != 0
        base = position * GROUPS
        for group in range(GROUPS):
            index = indices[base + group]
            if not 0 <= index < CODEBOOK_SIZE:
                raise ModelError(f"index {index} out of range")
            left = indices[base - GROUPS + group] >> 8 if has_left else 0
            previous = indices[base + group - 1] >> 8 if group else 0
            for slot, symbol in enumerate(index_symbols(index)):
                symbols.append(symbol)
                contexts.append(context_of(slot, left, previous))
    return symbols, contexts


def top_words(value, bits, count):
    span = WORD_BITS * count
    if span >= bits:
        aligned = value << (span - bits)
    else:
        aligned = value >> (bits - span)
    return [(aligned >> (WORD_BITS * (count - 1 - j))) & MASK64 for j in range(count)]


def encode_lane(frame, lane, revision="a"):
    check_revision(revision)
    shift = 4 + frame.rate
    count = frame.symbol_count()
    prepared = [band_symbols(frame, SUBSTREAMS * lane + t) for t in range(SUBSTREAMS)]
    low = [0] * SUBSTREAMS
    ranges = [INITIAL_RANGE] * SUBSTREAMS
    shifts = [[] for _ in range(SUBSTREAMS)]
    table = [uniform_cdf() for _ in range(CONTEXTS)]
    uses = [0] * CONTEXTS
    last_context = None
    last_before = None

    # range coding in lane order
    for n in range(SUBSTREAMS * count):
        t = n & 3
        k = n >> 2
        symbol = prepared[t][0][k]
        context = prepared[t][1][k]
        # symbol n sees the table without the update of symbol n-1
        seen = last_before if context == last_context else table[context]
        bounds = scaled_bounds(ranges[t], seen)
        low[t] += bounds[symbol]
        width = bounds[symbol + 1] - bounds[symbol]
        zeros = WINDOW_BITS - width.bit_length()
        low[t] <<= zeros
        ranges[t] = width << zeros
        shifts[t].append(zeros)
        last_before = table[context]
        last_context = context
        # revisions B and C: the use of symbol n-1 counts for symbol n, unlike its update
        if revision != "a":
            uses[context] = min(uses[context] + 1, USE_LIMIT)
            shift = adaptation_shift(uses[context], revision)
        table[context] = adapted(table[context], symbol, shift)

    # hold test walk
    bits = [WINDOW_BITS + sum(s) for s in shifts]
    for t in range(SUBSTREAMS):
        if low[t] >> bits[t]:
            raise ModelError("low end exceeds its width")
    last_symbol = [SUBSTREAMS * (count - 1) + t for t in range(SUBSTREAMS)]
    arrived = [0] * SUBSTREAMS
    taken = [WINDOW_BITS] * SUBSTREAMS
    keys = [[] for _ in range(SUBSTREAMS)]
    for n in range(SUBSTREAMS * count):
        for t in range(SUBSTREAMS):
            if n <= last_symbol[t] and WORD_BITS * arrived[t] - taken[t] < LOOKAHEAD_BITS:
                keys[t].append((n, lane, t))
                arrived[t] += 1
        t = n & 3
        k = n >> 2
        if k:
            taken[t] += shifts[t][k - 1]

    codes = []
    for t in range(SUBSTREAMS):
        words = top_words(low[t], bits[t], len(keys[t]))
        codes.append(SubstreamCode(SUBSTREAMS * lane + t, low[t], bits[t], shifts[t], keys[t], words))
    return codes


def encode_frame(frame, revision="a"):
    if frame.rate not in (0, 1, 2):
        raise ModelError("illegal frame configuration")
    if not 1 <= frame.width <= 4095 or not 1 <= frame.length <= 65535:
        raise ModelError("illegal frame configuration")
    words = []
    codes = []
    for lane in range(LANES):
        for code in encode_lane(frame, lane, revision):
            codes.append(code)
            for number, (key, value) in enumerate(zip(code.keys, code.words)):
                words.append(DataWord(key, code.band, number, value, number == len(code.words) - 1))
    words.sort(key=lambda w: w.key)
    return words, codes


# packets

def data_header(entries):
    if not 1 <= len(entries) <= MAX_DATA_WORDS:
        raise ModelError("data header needs 1 to 12 entries")
    header = len(entries) << 60
    for i, (band, last) in enumerate(entries):
        header |= ((int(last) << 4) | band) << (5 * i)
    return header


def data_packets(words, group=MAX_DATA_WORDS):
    packets = []
    for start in range(0, len(words), group):
        chunk = words[start:start + group]
        packet = [(0, data_header([(w.band, w.last) for w in chunk]))]
        packet += [(0, w.value) for w in chunk]
        packet[-1] = (1, packet[-1][1])
        packets.append(packet)
    return packets


def config_word(rate, width, length):
    return (TYPE_CONFIG << 60) | ((rate & 3) << 58) | ((width & 0xFFF) << 46) | ((length & 0xFFFF) << 30)


def config_packet(frame, revision="a"):
    # revisions B and C reserve the rate field and write it as zero
    check_revision(revision)
    rate = frame.rate if revision == "a" else 0
    return [(1, config_word(rate, frame.width, frame.length))]


def load_header(first, count):
    return (TYPE_LOAD << 60) | ((first & 0xFFF) << 48) | (((count - 1) & 0xFFF) << 36)


def load_packet(first, vectors):
    if not 1 <= len(vectors) <= CODEBOOK_SIZE:
        raise ModelError("a load carries 1 to 4096 vectors")
    packet = [(0, load_header(first, len(vectors)))]
    for vector in vectors:
        packet.append((0, vector & MASK64))
        packet.append((0, (vector >> 64) & MASK64))
    packet[-1] = (1, packet[-1][1])
    return packet


def load_packets_for(indices, codebook):
    runs = []
    for index in sorted(set(indices)):
        if runs and index == runs[-1][-1] + 1:
            runs[-1].append(index)
        else:
            runs.append([index])
    # a run through index 4095 continues at index 0
    if len(runs) > 1 and runs[-1][-1] == CODEBOOK_SIZE - 1 and runs[0][0] == 0:
        runs[0] = runs.pop() + runs[0]
    return [load_packet(run[0], [codebook[i] for i in run]) for run in runs]


def encode_stream(frames, codebook=None, revision="a"):
    stream = load_packet(0, codebook) if codebook is not None else []
    for frame in frames:
        stream += config_packet(frame, revision)
        words, _ = encode_frame(frame, revision)
        for packet in data_packets(words):
            stream += packet
    return stream


# decoder

@dataclass
class FrameResult:
    number: int
    rate: int
    width: int
    length: int
    config_position: int
    start_position: int
    codebook: list
    band_words: list = field(default_factory=lambda: [[] for _ in range(BANDS)])
    routed: dict = field(default_factory=dict)
    band_last_seen: list = field(default_factory=lambda: [False] * BANDS)
    closed: bool = False
    indices: list = field(default_factory=list)
    renormalizations: list = field(default_factory=list)
    adaptation_shifts: list = field(default_factory=list)
    bits_read: list = field(default_factory=list)
    underrun: list = field(default_factory=lambda: [False] * BANDS)
    data_headers: int = 0
    beats: list = field(default_factory=list)
    unknown_vectors: int = 0


@dataclass
class StreamResult:
    frames: list
    err_packet: int
    err_underrun: int
    err_stream_reset: int
    events: list


class BitSource:
    def __init__(self, words):
        self.total = WORD_BITS * len(words)
        self.value = 0
        for word in words:
            self.value = (self.value << WORD_BITS) | word
        self.position = 0
        self.underrun = False

    def take(self, count):
        end = self.position + count
        if end <= self.total:
            bits = (self.value >> (self.total - end)) & ((1 << count) - 1)
        else:
            self.underrun = True
            available = max(0, self.total - self.position)
            head = self.value & ((1 << available) - 1)
            bits = head << (end - self.position - available)
        self.position = end
        return bits


def decoder_context(slot, left, previous):
    row = left >> 1 if slot == 0 else left >> 2
    offset = (0, 64, 96)[slot]
    return offset + row * 8 + (previous >> 1)


def decoder_symbol(range_value, window, cdf):
    reduced = range_value >> 8
    upper = range_value
    for k in range(15, 0, -1):
        bound = (reduced * (cdf[k] >> 6)) // 2 + 4 * k
        if bound <= window:
            return k, bound, upper
        upper = bound
    return 0, 0, upper


def decoder_update(cdf, symbol, shift):
    out = list(cdf)
    for k in range(1, 16):
        if k > symbol:
            out[k] += (CDF_ONE - out[k]) >> shift
        else:
            out[k] -= out[k] >> shift
    return out


def decode_lane(rate, width, length, lane, band_words, lag=1, revision="a", count_bypass=COUNT_BYPASS, uses=None):
    """lag is how many of the latest updates the compares do not see; the hardware's is 1.
    count_bypass lists the distances in lane order over which a use count is carried; the hardware's are 1 to 3.
    uses is the lane's count table, cleared here unless given."""
    check_revision(revision)
    shift = 4 + rate
    count = SYMBOLS_PER_POSITION * length
    table = [[2048 * k for k in range(16)] for _ in range(CONTEXTS)]
    recent = []
    if uses is None:
        uses = [0] * CONTEXTS
    carried = []
    sources = [BitSource(band_words[t]) for t in range(SUBSTREAMS)]
    ranges = [INITIAL_RANGE] * SUBSTREAMS
    windows = [source.take(WINDOW_BITS) for source in sources]
    above_left = [[0] * GROUPS for _ in range(SUBSTREAMS)]
    current = [[0] * GROUPS for _ in range(SUBSTREAMS)]
    has_left = [False] * SUBSTREAMS
    partial = [0] * SUBSTREAMS
    indices = [[] for _ in range(SUBSTREAMS)]
    renormalizations = [[] for _ in range(SUBSTREAMS)]
    adaptation_shifts = [[] for _ in range(SUBSTREAMS)]

    for n in range(SUBSTREAMS * count):
        t = n % SUBSTREAMS
        k = n // SUBSTREAMS
        band = SUBSTREAMS * lane + t

        # renormalization of the substream's previous symbol
        if k:
            zeros = 0
            while ranges[t] < 0x8000:
                ranges[t] <<= 1
                zeros += 1
            windows[t] = (windows[t] << zeros) | sources[t].take(zeros)
            renormalizations[t].append(zeros)

        position, within = divmod(k, SYMBOLS_PER_POSITION)
        group, slot = divmod(within, SLOTS)
        if within == 0:
            if position:
                above_left[t] = current[t]
                current[t] = [0] * GROUPS
            has_left[t] = position > 0 and (band * length + position) % width != 0
        left = above_left[t][group] if has_left[t] else 0
        previous = current[t][group - 1] if group else 0
        context = decoder_context(slot, left, previous)

        # compare against the visible table, adapt the newest copy
        visible = table[context]
        newest = visible
        for pending_context, pending_cdf in recent:
            if pending_context == context:
                newest = pending_cdf
        if windows[t] >= ranges[t]:
            raise ModelError("window not below range")
        symbol, low_bound, high_bound = decoder_symbol(ranges[t], windows[t], visible)
        windows[t] -= low_bound
        ranges[t] = high_bound - low_bound

        # revisions B and C: count the use, taking the newest carried count of the context
        if revision != "a":
            base = uses[context]
            for distance, (carried_context, carried_uses) in enumerate(reversed(carried), start=1):
                if carried_context == context and distance in count_bypass:
                    base = carried_uses
                    break
            counted = min(base + 1, USE_LIMIT)
            shift = adaptation_shift(counted, revision)
            carried.append((context, counted))
            if len(carried) > len(COUNT_BYPASS):
                written_context, written_uses = carried.pop(0)
                uses[written_context] = written_uses

        adaptation_shifts[t].append(shift)
        recent.append((context, decoder_update(newest, symbol, shift)))
        if len(recent) > lag:
            done_context, done_cdf = recent.pop(0)
            table[done_context] = done_cdf

        if slot == 0:
            current[t][group] = symbol
            partial[t] = symbol
        else:
            partial[t] = (partial[t] << 4) | symbol
        if slot == 2:
            indices[t].append(partial[t])

    for written_context, written_uses in carried:
        uses[written_context] = written_uses
    underrun = [source.underrun for source in sources]
    bits_read = [source.position for source in sources]
    return indices, renormalizations, adaptation_shifts, underrun, bits_read


def packet_payload_length(header):
    kind = header >> 60
    if 1 <= kind <= MAX_DATA_WORDS:
        return kind
    if kind == TYPE_LOAD:
        return 2 * (((header >> 36) & 0xFFF) + 1)
    return 0


def parse_stream(stream):
    frames = []
    events = []
    codebook = [None] * CODEBOOK_SIZE
    open_frame = None
    err_packet = 0
    load_start = None
    i = 0

    def flag(position, text):
        nonlocal err_packet
        err_packet = 1
        events.append((position, text))

    while i < len(stream):
        start = i
        header_last, header = stream[i]
        kind = header >> 60
        wanted = packet_payload_length(header)
        payload = []
        early = False
        if header_last and wanted:
            early = True
        else:
            j = i + 1
            while len(payload) < wanted and j < len(stream):
                payload.append(stream[j])
                if stream[j][0] and len(payload) < wanted:
                    early = True
                    break
                j += 1
        i = start + 1 + len(payload)

        if kind == 0 or kind == 15:
            flag(start, f"illegal type {kind}")
            continue

        if kind == TYPE_CONFIG:
            if open_frame is not None:
                flag(start, "configuration inside an open frame")
                continue
            rate = (header >> 58) & 3
            width = (header >> 46) & 0xFFF
            length = (header >> 30) & 0xFFFF
            if rate > 2 or width == 0 or length == 0:
                flag(start, "illegal configuration field")
                continue
            err_packet = 0
            open_frame = FrameResult(len(frames), rate, width, length, start,
                                     load_start if load_start is not None else start, list(codebook))
            frames.append(open_frame)
            load_start = None
            continue

        if kind == TYPE_LOAD:
            if open_frame is not None:
                flag(start, "codebook load inside an open frame")
                continue
            if load_start is None:
                load_start = start
            first = (header >> 48) & 0xFFF
            for pair in range(len(payload) // 2):
                low_half = payload[2 * pair][1]
                high_half = payload[2 * pair + 1][1]
                codebook[(first + pair) % CODEBOOK_SIZE] = (high_half << 64) | low_half
            if early:
                flag(start, "codebook load cut short by tlast")
            continue

        if open_frame is None:
            flag(start, "data packet outside a frame")
            continue
        open_frame.data_headers += 1
        for entry, (_, value) in enumerate(payload):
            code = (header >> (5 * entry)) & 31
            band = code & 15
            last = bool(code >> 4)
            if open_frame is None or open_frame.band_last_seen[band]:
                flag(start + 1 + entry, f"data word for band {band} after its band-last word")
                continue
            open_frame.band_words[band].append(value)
            open_frame.routed[start + 1 + entry] = (band, last)
            if last:
                open_frame.band_last_seen[band] = True
                if all(open_frame.band_last_seen):
                    open_frame.closed = True
                    open_frame = None
        if early:
            flag(start, "data packet cut short by tlast")

    if open_frame is not None:
        raise ModelError(f"stream ends inside frame {open_frame.number}")
    return frames, events, err_packet


def decode_frame(frame, lag=1, revision="a", count_bypass=COUNT_BYPASS, lane_uses=None):
    frame.indices = [None] * BANDS
    frame.renormalizations = [None] * BANDS
    frame.adaptation_shifts = [None] * BANDS
    frame.bits_read = [None] * BANDS
    for lane in range(LANES):
        bands = range(SUBSTREAMS * lane, SUBSTREAMS * lane + SUBSTREAMS)
        indices, renormalizations, adaptation_shifts, underrun, bits_read = decode_lane(
            frame.rate, frame.width, frame.length, lane, [frame.band_words[b] for b in bands], lag, revision,
            count_bypass, lane_uses[lane] if lane_uses else None)
        for t, band in enumerate(bands):
            frame.indices[band] = indices[t]
            frame.renormalizations[band] = renormalizations[t]
            frame.adaptation_shifts[band] = adaptation_shifts[t]
            frame.underrun[band] = underrun[t]
            frame.bits_read[band] = bits_read[t]

    # assembler pairs
    frame.beats = []
    frame.unknown_vectors = 0
    for band in range(BANDS):
        vectors = []
        for index in frame.indices[band]:
            vector = frame.codebook[index]
            if vector is None:
                frame.unknown_vectors += 1
                vector = 0
            vectors.append(vector)
        for j in range(0, len(vectors), 2):
            frame.beats.append((band, int(j + 2 == len(vectors)), vectors[j] | (vectors[j + 1] << 128)))


def decode_stream(stream, lag=1, revision="a", count_bypass=COUNT_BYPASS, clear_uses=True):
    """clear_uses=False keeps each lane's use counts from one frame to the next, which the hardware never does."""
    frames, events, err_packet = parse_stream(stream)
    lane_uses = None if clear_uses else [[0] * CONTEXTS for _ in range(LANES)]
    for frame in frames:
        decode_frame(frame, lag, revision, count_bypass, lane_uses)
    err_underrun = 0
    if frames:
        for band, flagged in enumerate(frames[-1].underrun):
            err_underrun |= int(flagged) << band
    return StreamResult(frames, err_packet, err_underrun, 0, events)


def required_words(frame):
    """(key, band, number) of every word that the hold test requires, from the decoded shifts."""
    count = SYMBOLS_PER_POSITION * frame.length
    required = []
    for band in range(BANDS):
        lane, t = divmod(band, SUBSTREAMS)
        required.append(((0, lane, t), band, 0))
        taken = WINDOW_BITS
        number = 1
        for k, zeros in enumerate(frame.renormalizations[band][:count - 2], start=1):
            taken += zeros
            # the shift made at symbol 4k+t shows in the test of symbol 4k+t+1
            while taken > WORD_BITS * number - LOOKAHEAD_BITS:
                required.append(((SUBSTREAMS * k + t + 1, lane, t), band, number))
                number += 1
    required.sort()
    return [(band, number) for _, band, number in required]


def stream_word_order(frame):
    numbers = [0] * BANDS
    order = []
    for position in sorted(frame.routed):
        band = frame.routed[position][0]
        order.append((band, numbers[band]))
        numbers[band] += 1
    return order


# splitter and lane word flow

@dataclass
class FlowResult:
    completed: bool
    deadlock: bool
    cycles: int
    max_occupancy: int
    symbols: int


def frame_flow_entries(frame):
    positions = sorted(frame.routed)
    if not positions:
        return []
    entries = []
    for position in range(frame.config_position + 1, positions[-1] + 1):
        entries.append(frame.routed.get(position))
    return entries


def simulate_word_flow(entries, renormalizations, length, seed=1, lane_stall=0.0,
                       stall_burst=0.0, input_rate=800 / 960, buffer_words=BUFFER_WORDS,
                       cycle_limit=None):
    """entries: (band, last) for each stream word in order, None for a word that no substream takes."""
    rng = random.Random(seed)
    count = SYMBOLS_PER_POSITION * length
    total = SUBSTREAMS * count
    arrived = [0] * BANDS
    taken = [WINDOW_BITS] * BANDS
    last_arrived = [False] * BANDS
    next_symbol = [0] * LANES
    stalled = [False] * LANES
    pointer = 0
    credit = 0.0
    max_occupancy = 0
    if cycle_limit is None:
        cycle_limit = 50 * (total + len(entries)) + 1000

    def ended(band):
        t = band % SUBSTREAMS
        return next_symbol[band // SUBSTREAMS] > SUBSTREAMS * (count - 1) + t

    def occupancy(band):
        if ended(band):
            return 0
        consumed = min(taken[band], WORD_BITS * arrived[band]) // WORD_BITS
        return arrived[band] - consumed

    def lane_ready(lane):
        n = next_symbol[lane]
        if n >= total:
            return False
        for t in range(SUBSTREAMS):
            band = SUBSTREAMS * lane + t
            if n <= SUBSTREAMS * (count - 1) + t and not last_arrived[band]:
                if WORD_BITS * arrived[band] - taken[band] < LOOKAHEAD_BITS:
                    return False
        return True

    def input_ready():
        if pointer >= len(entries):
            return False
        entry = entries[pointer]
        if entry is None:
            return True
        band = entry[0]
        if ended(band) and not last_arrived[band]:
            return True
        return occupancy(band) < buffer_words

    cycle = 0
    while cycle < cycle_limit:
        if pointer >= len(entries) and all(n >= total for n in next_symbol):
            return FlowResult(True, False, cycle, max_occupancy, total)
        ready = [lane_ready(lane) for lane in range(LANES)]
        feed = input_ready()
        if not any(ready) and not feed:
            return FlowResult(False, True, cycle, max_occupancy, total)

        # lanes use the state from the start of the cycle
        for lane in range(LANES):
            if stalled[lane]:
                stalled[lane] = rng.random() < stall_burst
            else:
                stalled[lane] = rng.random() < lane_stall
            if ready[lane] and not stalled[lane]:
                n = next_symbol[lane]
                t = n % SUBSTREAMS
                k = n // SUBSTREAMS
                band = SUBSTREAMS * lane + t
                if k:
                    taken[band] += renormalizations[band][k - 1]
                next_symbol[lane] = n + 1

        credit += input_rate
        if feed and credit >= 1.0:
            credit -= 1.0
            entry = entries[pointer]
            if entry is not None:
                band, last = entry
                if not (ended(band) and not last_arrived[band]):
                    arrived[band] += 1
                if last:
                    last_arrived[band] = True
                max_occupancy = max(max_occupancy, occupancy(band))
            pointer += 1
        elif credit > 1.0:
            credit = 1.0
        cycle += 1
    return FlowResult(False, False, cycle, max_occupancy, total)


def stream_hex(stream):
    return [f"{last:01x}{value:016x}" for last, value in stream]


def random_vector(rng):
    return rng.getrandbits(128)
