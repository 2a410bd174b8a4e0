#!/usr/bin/env python3
# ============================================================
# gdec_model.py : bit-exact vertex stream encoder and decoder
# ============================================================

import argparse
import copy
import math
import os
import random
import sys
from dataclasses import dataclass, field

# ============================================================
# Format constants
# ============================================================

STATES        = 6
FREQUENCIES   = 15
CONTEXTS      = 64
COUNT_LIMIT   = 32
CHUNK_BITS    = 16
CHUNK_MASK    = 0xFFFF
WINDOW_MASK   = 0xFFFFFFFF
WORD_CHUNKS   = 4
WORD_MASK     = (1 << 64) - 1
LINE_WORDS    = 16
MAX_VERTICES  = 64
MAX_WORDS     = 64
MAX_LANES     = 4
RANGE_START   = 0x8000
NORMAL_RANGE  = 1023
SNORM_MAX     = 32767
RAW_READER    = STATES

BUCKET = (0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 7, 7, 7)

ERROR_NONE          = 0
ERROR_VERTEX_COUNT  = 1
ERROR_MESHLET_WORDS = 2
ERROR_LENGTH        = 3
ERROR_CHUNK_BEYOND  = 4
ERROR_PART_UNUSED   = 5
ERROR_READ_RESPONSE = 6
ERROR_ABORT         = 7

# ============================================================
# Layout, residuals and reconstruction
# ============================================================

def channel_list(layout):
    channels = [0, 1, 2, 3]
    if layout & 1:
        channels += [4, 5]
    if layout & 2:
        channels += [6, 7]
    return channels


def raw_bit_count(channel, cls):
    if channel == 0 or cls == 0:
        return 0
    if cls == 15:
        return 16
    return cls - 1


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_residual(value):
    value = to_signed16(value)
    unsigned = 2 * value if value >= 0 else -2 * value - 1
    if unsigned == 0:
        return 0, 0
    if unsigned < 1 << 14:
        cls = unsigned.bit_length()
        return cls, unsigned - (1 << (cls - 1))
    return 15, unsigned


def join_residual(cls, raw):
    if cls == 0:
        unsigned = 0
    elif cls == 15:
        unsigned = raw
    else:
        unsigned = (1 << (cls - 1)) | raw
    return (unsigned >> 1) ^ -(unsigned & 1)


def clamp(value, limit):
    return max(-limit, min(limit, value))


def sign(value):
    return -1 if value < 0 else 1


def unfold_normal(a, b):
    a = clamp(a, NORMAL_RANGE)
    b = clamp(b, NORMAL_RANGE)
    z = NORMAL_RANGE - abs(a) - abs(b)
    if z < 0:
        x = sign(a) * (NORMAL_RANGE - abs(b))
        y = sign(b) * (NORMAL_RANGE - abs(a))
    else:
        x = a
        y = b
    length = math.isqrt(x * x + y * y + z * z)
    return tuple(sign(c) * (abs(c) * SNORM_MAX // length) for c in (x, y, z))


def pack_vertex(position, texcoord, normal):
    fields = list(position) + list(texcoord) + list(normal)
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * index)
    return word


# Vertex record as a lane delivers it: class and raw bits per channel
@dataclass
class Record:
    classes: list = field(default_factory=lambda: [0] * 8)
    raws: list = field(default_factory=lambda: [0] * 8)


def reconstruct(records, layout):
    words = []
    position = [0, 0, 0]
    texcoord = [0, 0]
    for record in records:
        mode = record.classes[0]
        residual = [join_residual(record.classes[c], record.raws[c]) for c in range(8)]

        for j in range(3):
            base = position[j] if mode & 1 else 0
            position[j] = (base + residual[1 + j]) & 0xFFFF

        if layout & 1:
            for j in range(2):
                base = texcoord[j] if mode & 2 else 0
                texcoord[j] = (base + residual[4 + j]) & 0xFFFF

        normal = unfold_normal(residual[6], residual[7]) if layout & 2 else (0, 0, 0)
        words.append(pack_vertex(position, texcoord, normal))
    return words


# ============================================================
# Coder step and context adaptation
# ============================================================

def initial_context():
    return [32768 - 2048 * (i + 1) for i in range(FREQUENCIES)] + [0]


def bounds(rng, context):
    r8 = rng >> 8
    return [((r8 * (context[i] >> 6)) >> 1) + 4 * (FREQUENCIES - i) for i in range(FREQUENCIES)]


def interval(rng, bound, sym):
    high = rng if sym == 0 else bound[sym - 1]
    low = 0 if sym == FREQUENCIES else bound[sym]
    return low, high


def leading_zeros(value):
    if value == 0:
        return 15
    return 16 - value.bit_length()


def adapt(context, sym):
    count = context[FREQUENCIES]
    rate = 5 + (count > 15) + (count > 31)
    for i in range(FREQUENCIES):
        if i < sym:
            context[i] += (32768 - context[i]) >> rate
        else:
            context[i] -= context[i] >> rate
    context[FREQUENCIES] = min(count + 1, COUNT_LIMIT)


# ============================================================
# Meshlet headers and layout
# ============================================================

def header_word(count, lengths):
    word = count
    for lane, length in enumerate(lengths):
        word |= length << (8 + 8 * lane)
    return word


def ignored_header_bits(lanes):
    mask = WORD_MASK & ~0x7F
    for lane in range(lanes):
        mask &= ~(0x7F << (8 + 8 * lane))
    return mask


@dataclass
class Meshlet:
    count: int
    parts: list
    header: int = None
    junk: int = 0


def lay_out(meshlets, end=0):
    words = []
    for meshlet in meshlets:
        lengths = [len(part) for part in meshlet.parts]
        header = meshlet.header
        if header is None:
            header = header_word(meshlet.count, lengths) | meshlet.junk
        words.append(header)
        for round_index in range(max(lengths, default=0)):
            for part in meshlet.parts:
                if len(part) > round_index:
                    words.append(part[round_index])
    if end is not None:
        words.append(end)
    return words


def header_positions(meshlets):
    positions = []
    position = 0
    for meshlet in meshlets:
        positions.append(position)
        position += 1 + sum(len(part) for part in meshlet.parts)
    positions.append(position)
    return positions


# ============================================================
# Decoder
# ============================================================

class LaneStop(Exception):
    def __init__(self, code, complete=False):
        super().__init__(code)
        self.code = code
        self.complete = complete
        self.record = None


class LaneDecoder:
    def __init__(self, lane, layout, available, trace):
        self.lane = lane
        self.channels = channel_list(layout)
        self.contexts = [initial_context() for _ in range(CONTEXTS)]
        self.range = [RANGE_START] * STATES
        self.window = [0] * STATES
        self.held = [0] * STATES
        self.history = [0] * STATES
        self.symbols = 0
        self.raw_buffer = 0
        self.raw_held = 0
        self.words = []
        self.taken = 0
        self.available = available
        self.trace = trace
        self.visited = set()
        self.recent = []
        self.returns = 0

    def take(self, complete=False):
        if self.taken >= WORD_CHUNKS * len(self.words):
            raise LaneStop(ERROR_CHUNK_BEYOND, complete)
        index, value = self.words[self.taken // WORD_CHUNKS]
        if self.available is not None and index >= self.available:
            raise LaneStop(ERROR_READ_RESPONSE, complete)
        chunk = (value >> (CHUNK_BITS * (self.taken % WORD_CHUNKS))) & CHUNK_MASK
        self.taken += 1
        return chunk

    def start(self):
        for state in range(STATES):
            self.window[state] = self.take() << 16

    def decode_symbol(self, channel, record, last):
        state = self.symbols % STATES
        address = channel * 8 + BUCKET[self.history[state]]
        context = self.contexts[address]

        # context return statistics
        self.visited.add(address)
        period = len(self.channels)
        if len(self.recent) == period:
            self.returns += self.recent[0] == address
            self.recent.pop(0)
        self.recent.append(address)

        # symbol select
        rng = self.range[state]
        window = self.window[state]
        held = self.held[state]
        compare = window >> 16
        bound = bounds(rng, context)
        sym = sum(1 for value in bound if compare < value)

        # range update
        low, high = interval(rng, bound, sym)
        span = (high - low) & 0xFFFF
        shift = leading_zeros(span)
        self.range[state] = (span << shift) & 0xFFFF
        window = ((window - (low << 16)) << shift) & WINDOW_MASK
        if self.trace is not None:
            self.trace.append((self.lane, self.symbols, state, address, sym, rng, self.window[state], held,
                               self.taken))
        adapt(context, sym)
        self.history[state] = sym

        # raw bits
        width = raw_bit_count(channel, sym)
        if self.raw_held < width:
            self.raw_buffer = (self.raw_buffer << CHUNK_BITS) | self.take()
            self.raw_held += CHUNK_BITS
        self.raw_held -= width
        raw = self.raw_buffer >> self.raw_held
        self.raw_buffer &= (1 << self.raw_held) - 1
        record.classes[channel] = sym
        record.raws[channel] = raw
        self.symbols += 1

        # refill
        self.window[state] = window
        if held >= shift:
            self.held[state] = held - shift
        else:
            chunk = self.take(last)
            self.window[state] = (window | (chunk << (shift - held))) & WINDOW_MASK
            self.held[state] = held - shift + CHUNK_BITS

    def decode_vertex(self):
        record = Record()
        for position, channel in enumerate(self.channels):
            try:
                self.decode_symbol(channel, record, position == len(self.channels) - 1)
            except LaneStop as stop:
                if stop.complete:
                    stop.record = record
                raise
        return record


@dataclass
class DecodeResult:
    vertices: list = field(default_factory=list)
    error: int = ERROR_NONE
    must: int = 0
    ambiguous: bool = False
    meshlet_counts: list = field(default_factory=list)
    words: int = 0
    lanes: list = field(default_factory=list)


def decode_stream(stream, lines, layout, lanes, available=None, trace=None):
    limit = LINE_WORDS * lines
    decoders = [LaneDecoder(lane, layout, available, trace) for lane in range(lanes)]
    result = DecodeResult(lanes=decoders)
    stopped = [False] * lanes
    position = 0

    def word(index):
        return stream[index] if index < len(stream) else 0

    def deliver(records):
        complete = []
        for record in records:
            if record is None:
                break
            complete.append(record)
        words = reconstruct(complete, layout)
        for index, data in enumerate(words):
            result.vertices.append((data, index == len(records) - 1))
        return len(complete) == len(records)

    def close(code, must):
        result.error = code
        result.must = must
        return result

    while True:
        # header checks
        if position >= limit:
            return close(ERROR_LENGTH, len(result.vertices))
        if available is not None and position >= available:
            return close(ERROR_READ_RESPONSE, 0)
        header = word(position)
        count = header & 0x7F
        if count > MAX_VERTICES:
            return close(ERROR_VERTEX_COUNT, len(result.vertices))
        if count == 0:
            result.words = position + 1
            result.must = len(result.vertices)
            return result
        lengths = [(header >> (8 + 8 * lane)) & 0x7F for lane in range(lanes)]
        total = 1 + sum(lengths)
        if total > MAX_WORDS:
            return close(ERROR_MESHLET_WORDS, len(result.vertices))
        if position + total > limit:
            return close(ERROR_LENGTH, len(result.vertices))

        # parts interleaved by rounds
        index = position + 1
        for round_index in range(max(lengths)):
            for lane in range(lanes):
                if lengths[lane] > round_index:
                    decoders[lane].words.append((index, word(index)))
                    index += 1

        # lanes
        records = [None] * count
        faults = []
        first = not result.meshlet_counts
        for lane, decoder in enumerate(decoders):
            if stopped[lane]:
                continue
            try:
                if first:
                    decoder.start()
                for vertex in range(lane, count, lanes):
                    try:
                        records[vertex] = decoder.decode_vertex()
                    except LaneStop as stop:
                        records[vertex] = stop.record
                        raise
                if decoder.taken < WORD_CHUNKS * len(decoder.words) - 3:
                    raise LaneStop(ERROR_PART_UNUSED, True)
            except LaneStop as stop:
                stopped[lane] = True
                if stop.code != ERROR_READ_RESPONSE:
                    faults.append((stop.code, lane))

        must = len(result.vertices)
        whole = deliver(records)
        result.meshlet_counts.append(count)

        # chunk faults end the stream inside this meshlet
        if faults:
            codes = {code for code, _ in faults}
            result.ambiguous = len(codes) > 1 or (whole and 0 not in [lane for _, lane in faults])
            return close(ERROR_CHUNK_BEYOND if ERROR_CHUNK_BEYOND in codes else ERROR_PART_UNUSED, must)
        if not whole or all(stopped):
            return close(ERROR_READ_RESPONSE, 0)
        position += total


# ============================================================
# Events that end a stream
# ============================================================

# Windows of the Interface's ranking table, in core cycles at the block's
# ports. An ABORT counts from the hclk edge that ends its write, a beat
# from the cycle in which it is taken, and the failing header is the header
# whose check fails or the header of the meshlet of the lane fault.
ABORT_AFTER_HEADER = 14
ABORT_AFTER_LANE   = 0
READ_AFTER_HEADER  = 18
READ_AFTER_LANE    = 8
ABORT_BEFORE_READ  = 8
READ_BEFORE_ABORT  = 1

HEADER_ERRORS = (ERROR_VERTEX_COUNT, ERROR_MESHLET_WORDS, ERROR_LENGTH)
LANE_ERRORS   = (ERROR_CHUNK_BEYOND, ERROR_PART_UNUSED)


def ranked_codes(own, header_beat=None, closing=None, abort_end=None, error_beat=None):
    """Codes that a stream may end with, as a set.

    own is the code that the stream reaches alone (decode_stream), header_beat
    the cycle of the failing header's beat and closing the cycle of the
    closing record, both for an own error. abort_end and error_beat place an
    ABORT and a read-response error, or are None.
    """
    if abort_end is not None and error_beat is not None:
        if abort_end <= error_beat - ABORT_BEFORE_READ:
            error_beat = None
        elif abort_end >= error_beat - READ_BEFORE_ABORT:
            abort_end = None
        else:
            return (ranked_codes(own, header_beat, closing, abort_end=abort_end) |
                    ranked_codes(own, header_beat, closing, error_beat=error_beat))

    if abort_end is None and error_beat is None:
        return {own}
    code, time = (ERROR_ABORT, abort_end) if error_beat is None else (ERROR_READ_RESPONSE, error_beat)
    if own == ERROR_NONE:
        return {own, code}

    if own in HEADER_ERRORS:
        window = ABORT_AFTER_HEADER if code == ERROR_ABORT else READ_AFTER_HEADER
    else:
        window = ABORT_AFTER_LANE if code == ERROR_ABORT else READ_AFTER_LANE
    if time <= header_beat + window:
        return {code}
    if time > closing:
        return {own}
    return {own, code}


# ============================================================
# Encoder
# ============================================================

@dataclass
class Vertex:
    mode: int
    position: tuple
    texcoord: tuple = (0, 0)
    normal: tuple = (0, 0)


ORIGIN = Vertex(0, (0, 0, 0), (0, 0), (0, 0))


def vertex_symbols(vertex, previous, layout):
    symbols = [(0, vertex.mode & 15, 0)]
    for j in range(3):
        value = vertex.position[j] - previous.position[j] if vertex.mode & 1 else vertex.position[j]
        symbols.append((1 + j,) + split_residual(value))
    if layout & 1:
        for j in range(2):
            value = vertex.texcoord[j] - previous.texcoord[j] if vertex.mode & 2 else vertex.texcoord[j]
            symbols.append((4 + j,) + split_residual(value))
    if layout & 2:
        for j in range(2):
            symbols.append((6 + j,) + split_residual(vertex.normal[j]))
    return symbols


def expected_word(vertex, layout):
    texcoord = vertex.texcoord if layout & 1 else (0, 0)
    normal = unfold_normal(*vertex.normal) if layout & 2 else (0, 0, 0)
    return pack_vertex([value & 0xFFFF for value in vertex.position], [value & 0xFFFF for value in texcoord], normal)


class LaneEncoder:
    def __init__(self):
        self.contexts = [initial_context() for _ in range(CONTEXTS)]
        self.range = [RANGE_START] * STATES
        self.low = [0] * STATES
        self.held = [0] * STATES
        self.chunks = [1] * STATES
        self.history = [0] * STATES
        self.symbols = 0
        self.raw_value = 0
        self.raw_length = 0
        self.raw_held = 0
        self.raw_chunks = 0
        self.events = []

    def snapshot(self):
        saved = copy.copy(self.__dict__)
        saved["contexts"] = [list(context) for context in self.contexts]
        for name in ("range", "low", "held", "chunks", "history"):
            saved[name] = list(saved[name])
        saved["events"] = len(self.events)
        return saved

    def restore(self, saved):
        events = self.events
        del events[saved["events"]:]
        self.__dict__.update(saved)
        self.events = events

    def start(self):
        self.events.extend(range(STATES))

    def encode_symbol(self, channel, cls, raw):
        state = self.symbols % STATES
        context = self.contexts[channel * 8 + BUCKET[self.history[state]]]

        # interval of the symbol, with the decoder's bounds
        rng = self.range[state]
        low, high = interval(rng, bounds(rng, context), cls)
        span = high - low
        shift = 16 - span.bit_length()
        self.low[state] = (self.low[state] + low) << shift
        self.range[state] = span << shift
        adapt(context, cls)
        self.history[state] = cls

        # raw bits first, then the state's refill
        width = raw_bit_count(channel, cls)
        if self.raw_held < width:
            self.events.append(RAW_READER)
            self.raw_held += CHUNK_BITS
            self.raw_chunks += 1
        self.raw_held -= width
        self.raw_value = (self.raw_value << width) | raw
        self.raw_length += width
        if self.held[state] >= shift:
            self.held[state] -= shift
        else:
            self.held[state] += CHUNK_BITS - shift
            self.chunks[state] += 1
            self.events.append(state)
        self.symbols += 1

    def chunk_stream(self):
        sources = []
        for state in range(STATES):
            total = self.chunks[state]
            value = self.low[state] << self.held[state]
            assert value < 1 << (CHUNK_BITS * total)
            sources.append([(value >> (CHUNK_BITS * (total - 1 - j))) & CHUNK_MASK for j in range(total)])
        total = self.raw_chunks
        value = self.raw_value << (CHUNK_BITS * total - self.raw_length)
        sources.append([(value >> (CHUNK_BITS * (total - 1 - j))) & CHUNK_MASK for j in range(total)])

        # consumers interleaved in the decoder's order
        taken = [0] * len(sources)
        chunks = []
        for consumer in self.events:
            chunks.append(sources[consumer][taken[consumer]])
            taken[consumer] += 1
        assert taken == [len(source) for source in sources]
        return chunks


def chunks_to_words(chunks):
    chunks = chunks + [0] * (-len(chunks) % WORD_CHUNKS)
    words = []
    for index in range(0, len(chunks), WORD_CHUNKS):
        word = 0
        for j in range(WORD_CHUNKS):
            word |= chunks[index + j] << (CHUNK_BITS * j)
        words.append(word)
    return words


class StreamEncoder:
    def __init__(self, layout, lanes):
        self.layout = layout
        self.lanes = lanes
        self.encoders = [LaneEncoder() for _ in range(lanes)]
        self.counts = []
        self.ends = []
        self.vertices = []

    def add_meshlet(self, vertices, trial=False):
        assert 1 <= len(vertices) <= MAX_VERTICES
        saved = [encoder.snapshot() for encoder in self.encoders] if trial else None
        if not self.counts:
            for encoder in self.encoders:
                encoder.start()

        previous = ORIGIN
        for index, vertex in enumerate(vertices):
            encoder = self.encoders[index % self.lanes]
            for symbol in vertex_symbols(vertex, previous, self.layout):
                encoder.encode_symbol(*symbol)
            previous = vertex

        ends = [len(encoder.events) for encoder in self.encoders]
        starts = self.ends[-1] if self.ends else [0] * self.lanes
        words = 1 + sum(-(-end // WORD_CHUNKS) - (-(-start // WORD_CHUNKS)) for start, end in zip(starts, ends))
        if trial:
            for encoder, state in zip(self.encoders, saved):
                encoder.restore(state)
        else:
            self.counts.append(len(vertices))
            self.ends.append(ends)
            self.vertices.append(list(vertices))
        return words

    def words(self):
        ends = self.ends[-1] if self.ends else []
        return len(self.counts) + sum(-(-end // WORD_CHUNKS) for end in ends)

    def add_ending_on_line(self, vertices):
        used = self.words()
        for count in range(len(vertices), 0, -1):
            words = self.add_meshlet(vertices[:count], trial=True)
            if words <= MAX_WORDS and (used + words) % LINE_WORDS == 0:
                self.add_meshlet(vertices[:count])
                return count
        return None

    def add_fitting(self, vertices):
        count = len(vertices)
        while True:
            words = self.add_meshlet(vertices[:count], trial=True)
            if words <= MAX_WORDS:
                break
            count = max(1, min(count - 1, count * (MAX_WORDS - 1) // words))
        self.add_meshlet(vertices[:count])
        return count

    def finish(self):
        lane_words = [chunks_to_words(encoder.chunk_stream()) for encoder in self.encoders]
        meshlets = []
        previous = [0] * self.lanes
        for count, ends in zip(self.counts, self.ends):
            parts = []
            for lane in range(self.lanes):
                end = -(-ends[lane] // WORD_CHUNKS)
                parts.append(lane_words[lane][previous[lane]:end])
                previous[lane] = end
            meshlets.append(Meshlet(count, parts))
        assert previous == [len(words) for words in lane_words]
        return meshlets


def expected_words(meshlet_vertices, layout):
    return [[expected_word(vertex, layout) for vertex in vertices] for vertices in meshlet_vertices]


# ============================================================
# Case directory reading
# ============================================================

def read_hex_lines(path):
    values = []
    address = 0
    memory = {}
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                address = int(text[1:], 16)
                continue
            memory[address] = int(text, 16)
            values.append(int(text, 16))
            address += 1
    return values, memory


def read_case(directory):
    descriptors, _ = read_hex_lines(os.path.join(directory, "desc.hex"))
    _, memory = read_hex_lines(os.path.join(directory, "mem.hex"))
    slices = []
    for value in descriptors:
        base = value & ((1 << 40) - 1)
        layout = (value >> 42) & 3
        lines = (value >> 44) & 0xFFFFF
        first = base >> 3
        stream = [memory.get(first + index, 0) for index in range(LINE_WORDS * lines)]
        slices.append((stream, lines, layout))
    return slices


# ============================================================
# Self-test
# ============================================================

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 40:
                print(f"FAIL {name}: {detail}")
        return condition


def random_vertices(generator, count, layout, wild):
    vertices = []
    position = [generator.randrange(65536) for _ in range(3)]
    texcoord = [generator.randrange(65536) for _ in range(2)]
    for _ in range(count):
        if wild:
            mode = generator.randrange(16)
            step = [join_residual(cls, generator.getrandbits(raw_bit_count(1, cls)))
                    for cls in (generator.randrange(16) for _ in range(5))]
            normal = tuple(join_residual(cls, generator.getrandbits(raw_bit_count(6, cls)))
                           for cls in (generator.randrange(16) for _ in range(2)))
        else:
            mode = 3 if generator.random() < 0.9 else generator.randrange(16)
            step = [generator.randint(-40, 40) for _ in range(5)]
            normal = (generator.randint(-1023, 1023), generator.randint(-1023, 1023))
        if mode & 1:
            position = [(position[j] + step[j]) & 0xFFFF for j in range(3)]
        else:
            position = [step[j] & 0xFFFF for j in range(3)]
        if mode & 2:
            texcoord = [(texcoord[j] + step[3 + j]) & 0xFFFF for j in range(2)]
        else:
            texcoord = [step[3 + j] & 0xFFFF for j in range(2)]
        vertices.append(Vertex(mode, tuple(position), tuple(texcoord), normal))
    return vertices


def residual_of_class(generator, cls):
    if cls == 15:
        return join_residual(15, generator.randrange(1 << 14, 1 << 16))
    return join_residual(cls, generator.getrandbits(raw_bit_count(1, cls)))


# Lane vertex j carries class (offset + j + channel) mod 16 on every channel, so every bucket is reached
def sweep_vertices(generator, count, lanes, offset):
    vertices = []
    previous = ORIGIN
    for index in range(count):
        step = offset + index // lanes
        residual = [residual_of_class(generator, (step + channel) % 16) for channel in range(8)]
        mode = step % 16
        position = tuple(((previous.position[j] if mode & 1 else 0) + residual[1 + j]) & 0xFFFF for j in range(3))
        texcoord = tuple(((previous.texcoord[j] if mode & 2 else 0) + residual[4 + j]) & 0xFFFF for j in range(2))
        previous = Vertex(mode, position, texcoord, (residual[6], residual[7]))
        vertices.append(previous)
    return vertices


def random_meshlets(generator, layout, lanes, total, wild_share):
    encoder = StreamEncoder(layout, lanes)
    remaining = total
    while remaining > 0:
        count = min(remaining, generator.choice([1, 2, 3, 5, generator.randint(1, 64), 64]))
        wild = generator.random() < wild_share
        vertices = random_vertices(generator, count, layout, wild)
        remaining -= encoder.add_fitting(vertices)
    return encoder


def flatten(lists):
    return [item for sublist in lists for item in sublist]


def lines_for(words):
    return -(-len(words) // LINE_WORDS)


def test_residuals(checks):
    bad = [value for value in range(-32768, 32768) if join_residual(*split_residual(value)) != value]
    checks.check("residual round trip", not bad, f"{len(bad)} values, first {bad[:4]}")
    widths = [split_residual(value)[1] < (1 << raw_bit_count(1, split_residual(value)[0]))
              for value in range(-32768, 32768)]
    checks.check("residual raw width", all(widths))


def test_normals(checks, generator):
    worst = 0
    for _ in range(2000):
        a = generator.randint(-1200, 1200)
        b = generator.randint(-1200, 1200)
        normal = unfold_normal(a, b)
        length = math.sqrt(sum(c * c for c in normal))
        worst = max(worst, abs(length - SNORM_MAX))
        if max(abs(c) for c in normal) > SNORM_MAX:
            worst = float("inf")
    checks.check("normal length", worst < 120, f"worst deviation {worst}")
    checks.check("normal poles", unfold_normal(0, 0) == (0, 0, SNORM_MAX) and
                 unfold_normal(1023, 0) == (SNORM_MAX, 0, 0) and
                 unfold_normal(0, -1023) == (0, -SNORM_MAX, 0), str(unfold_normal(0, 0)))


def test_round_trips(checks, generator, lanes, layout, streams):
    for trial in range(streams):
        encoder = random_meshlets(generator, layout, lanes, generator.randint(40, 260), [0.0, 0.3, 1.0][trial % 3])
        meshlets = encoder.finish()
        if trial % 2:
            for meshlet in meshlets:
                meshlet.junk = generator.getrandbits(64) & ignored_header_bits(lanes)
        end = generator.getrandbits(64) & ~0x7F if trial % 2 else 0
        words = lay_out(meshlets, end)
        result = decode_stream(words, lines_for(words), layout, lanes)
        expected = flatten(expected_words(encoder.vertices, layout))
        got = [data for data, _ in result.vertices]
        name = f"round trip lanes {lanes} layout {layout} stream {trial}"
        if not checks.check(name + " error", result.error == ERROR_NONE, f"code {result.error}"):
            continue
        mismatch = next((i for i in range(min(len(got), len(expected))) if got[i] != expected[i]), None)
        checks.check(name + " vertices", len(got) == len(expected) and mismatch is None,
                     f"{len(got)} of {len(expected)}, first mismatch at {mismatch}")
        lasts = [last for _, last in result.vertices]
        wanted = flatten([[i == count - 1 for i in range(count)] for count in encoder.counts])
        checks.check(name + " last flags", lasts == wanted)
        checks.check(name + " length", result.words == len(words), f"{result.words} of {len(words)}")
        for meshlet, count in zip(meshlets, encoder.counts):
            checks.check(name + " meshlet size", 1 + sum(len(part) for part in meshlet.parts) <= MAX_WORDS)


def expect_error(checks, name, words, lines, layout, lanes, code, delivered, expected, available=None):
    result = decode_stream(words, lines, layout, lanes, available)
    got = [data for data, _ in result.vertices]
    checks.check(name + " code", result.error == code, f"code {result.error}, expected {code}")
    if delivered is not None:
        checks.check(name + " delivered", len(got) == delivered, f"{len(got)} vertices, expected {delivered}")
    checks.check(name + " values", got == expected[:len(got)], "delivered vertices differ from the input")
    return result


def test_errors(checks, generator, lanes):
    layout = 3
    encoder = StreamEncoder(layout, lanes)
    for _ in range(6):
        encoder.add_fitting(random_vertices(generator, 40, layout, False))
    meshlets = encoder.finish()
    expected = flatten(expected_words(encoder.vertices, layout))
    before = [sum(encoder.counts[:m]) for m in range(len(encoder.counts) + 1)]
    positions = header_positions(meshlets)
    words = lay_out(meshlets)
    lines = lines_for(words)
    tag = f"lanes {lanes}"

    result = decode_stream(words, lines, layout, lanes)
    checks.check(f"error base {tag}", result.error == ERROR_NONE and len(result.vertices) == before[-1])

    # vertex count over 64
    for count in (65, 127):
        broken = copy.deepcopy(meshlets)
        broken[3].header = header_word(count, [len(part) for part in broken[3].parts])
        expect_error(checks, f"error 1 count {count} {tag}", lay_out(broken), lines, layout, lanes,
                     ERROR_VERTEX_COUNT, before[3], expected)

    # meshlet over 64 words
    broken = copy.deepcopy(meshlets)
    lengths = [64 // lanes + (lane < 64 % lanes) for lane in range(lanes)]
    broken[2].header = header_word(broken[2].count, lengths)
    expect_error(checks, f"error 2 {tag}", lay_out(broken), lines + 8, layout, lanes,
                 ERROR_MESHLET_WORDS, before[2], expected)

    # meshlet beyond the length, and header at the length
    for m in range(len(meshlets)):
        short = (positions[m + 1] - 1) // LINE_WORDS
        if positions[m] < LINE_WORDS * short < positions[m + 1]:
            expect_error(checks, f"error 3 meshlet {m} {tag}", words, short, layout, lanes,
                         ERROR_LENGTH, before[m], expected)
    for m, position in enumerate(positions):
        if position % LINE_WORDS == 0 and position > 0:
            expect_error(checks, f"error 3 header {m} {tag}", words, position // LINE_WORDS, layout, lanes,
                         ERROR_LENGTH, before[m], expected)

    # no end header within the length
    aligned = StreamEncoder(layout, lanes)
    for _ in range(3):
        aligned.add_fitting(random_vertices(generator, 30, layout, False))
    count = aligned.add_ending_on_line(random_vertices(generator, 64, layout, False))
    if checks.check(f"error 3 no end header {tag} built", count is not None):
        short = lay_out(aligned.finish())
        expect_error(checks, f"error 3 no end header {tag}", short, (len(short) - 1) // LINE_WORDS, layout, lanes,
                     ERROR_LENGTH, sum(aligned.counts), flatten(expected_words(aligned.vertices, layout)))

    # chunk beyond the parts: a word moved to the next meshlet
    for lane in range(lanes):
        broken = copy.deepcopy(meshlets)
        broken[4].parts[lane].insert(0, broken[3].parts[lane].pop())
        result = expect_error(checks, f"error 4 moved lane {lane} {tag}", lay_out(broken), lines, layout, lanes,
                              ERROR_CHUNK_BEYOND, None, expected)
        checks.check(f"error 4 moved lane {lane} {tag} prefix",
                     before[3] <= len(result.vertices) <= before[4] and result.must == before[3])

    # chunk beyond the parts: 64 vertices in one-word parts
    broken = copy.deepcopy(meshlets)
    broken[1] = Meshlet(MAX_VERTICES, [[part[0]] for part in broken[1].parts])
    broken[1].header = header_word(MAX_VERTICES, [1] * lanes)
    expect_error(checks, f"error 4 one-word parts {tag}", lay_out(broken), lines, layout, lanes,
                 ERROR_CHUNK_BEYOND, None, expected)
    broken = copy.deepcopy(meshlets)
    broken[0] = Meshlet(MAX_VERTICES, [[part[0]] for part in broken[0].parts])
    expect_error(checks, f"error 4 start chunks {tag}", lay_out(broken), lines, layout, lanes,
                 ERROR_CHUNK_BEYOND, 0, expected)

    # part longer than its symbols use
    for lane in range(lanes):
        broken = copy.deepcopy(meshlets)
        broken[2].parts[lane].append(0)
        if positions[3] - positions[2] < MAX_WORDS:
            result = expect_error(checks, f"error 5 extra word lane {lane} {tag}", lay_out(broken), lines + 1,
                                  layout, lanes, ERROR_PART_UNUSED, before[3], expected)
            checks.check(f"error 5 extra word lane {lane} {tag} prefix", result.must == before[2])
        broken = copy.deepcopy(meshlets)
        if broken[4].parts[lane] and positions[4] - positions[3] < MAX_WORDS:
            broken[3].parts[lane].append(broken[4].parts[lane].pop(0))
            expect_error(checks, f"error 5 moved lane {lane} {tag}", lay_out(broken), lines, layout, lanes,
                         ERROR_PART_UNUSED, before[4], expected)

    # read response error: decodable prefix only
    for beat in (0, 1, 5, 17, len(words) // 4 - 1):
        result = expect_error(checks, f"read error beat {beat} {tag}", words, lines, layout, lanes,
                              ERROR_READ_RESPONSE, None, expected, available=4 * beat)
        checks.check(f"read error beat {beat} {tag} bound", result.must == 0)

    # empty stream
    result = decode_stream([0], 1, layout, lanes)
    checks.check(f"empty stream {tag}", result.error == ERROR_NONE and not result.vertices and result.words == 1)


def test_garbage(checks, generator):
    for trial in range(60):
        lanes = generator.randint(2, 4)
        words = [generator.getrandbits(64) for _ in range(64)]
        words[0] = header_word(generator.randint(1, 64), [generator.randint(1, 15) for _ in range(4)])
        try:
            result = decode_stream(words, 4, generator.randrange(4), lanes)
            checks.check("garbage stream", 0 <= result.error <= ERROR_PART_UNUSED, f"code {result.error}")
        except Exception as error:
            checks.check("garbage stream", False, repr(error))


def test_contexts(checks, generator, lanes):
    for layout in range(4):
        encoder = StreamEncoder(layout, lanes)
        for offset in (0, 8, 16):
            encoder.add_fitting(sweep_vertices(generator, 8 * lanes, lanes, offset))
        words = lay_out(encoder.finish())
        result = decode_stream(words, lines_for(words), layout, lanes)
        channels = channel_list(layout)
        wanted = {channel * 8 + bucket for channel in channels for bucket in range(8)}
        for decoder in result.lanes:
            checks.check(f"contexts lanes {lanes} layout {layout} lane {decoder.lane}", decoder.visited == wanted,
                         f"missing {sorted(wanted - decoder.visited)}")


def test_ranking(checks):
    header, closing = 1000, 1040
    for own in HEADER_ERRORS + LANE_ERRORS:
        header_like = own in HEADER_ERRORS
        abort_window = ABORT_AFTER_HEADER if header_like else ABORT_AFTER_LANE
        read_window = READ_AFTER_HEADER if header_like else READ_AFTER_LANE
        tag = f"ranking code {own}"
        checks.check(tag + " alone", ranked_codes(own, header, closing) == {own})
        checks.check(tag + " early ABORT", ranked_codes(own, header, closing, abort_end=header - 50) == {ERROR_ABORT})
        checks.check(tag + " ABORT at the window", ranked_codes(own, header, closing,
                                                                abort_end=header + abort_window) == {ERROR_ABORT})
        checks.check(tag + " ABORT in the free span",
                     ranked_codes(own, header, closing, abort_end=header + abort_window + 1) == {own, ERROR_ABORT})
        checks.check(tag + " ABORT after the closing record", ranked_codes(own, header, closing,
                                                                           abort_end=closing + 1) == {own})
        checks.check(tag + " read error at the window", ranked_codes(own, header, closing,
                                                                     error_beat=header + read_window) ==
                     {ERROR_READ_RESPONSE})
        checks.check(tag + " read error after the closing record", ranked_codes(own, header, closing,
                                                                                error_beat=closing + 1) == {own})

    # ABORT and read error ranked between themselves first
    beat = 900
    checks.check("ranking ABORT first", ranked_codes(ERROR_LENGTH, header, closing, abort_end=beat - ABORT_BEFORE_READ,
                                                     error_beat=beat) == {ERROR_ABORT})
    checks.check("ranking read error first", ranked_codes(ERROR_LENGTH, header, closing,
                                                          abort_end=beat - READ_BEFORE_ABORT, error_beat=beat) ==
                 {ERROR_READ_RESPONSE})
    checks.check("ranking ABORT and read error free", ranked_codes(ERROR_LENGTH, header, closing,
                                                                   abort_end=beat - 4, error_beat=beat) ==
                 {ERROR_ABORT, ERROR_READ_RESPONSE})
    checks.check("ranking normal end", ranked_codes(ERROR_NONE, abort_end=0) == {ERROR_NONE, ERROR_ABORT} and
                 ranked_codes(ERROR_NONE, error_beat=0) == {ERROR_NONE, ERROR_READ_RESPONSE})
    checks.check("ranking windows", ABORT_BEFORE_READ > READ_BEFORE_ABORT and ABORT_AFTER_HEADER < READ_AFTER_HEADER
                 and ABORT_AFTER_LANE < READ_AFTER_LANE)


def self_test(seed):
    generator = random.Random(seed)
    checks = Checks()
    test_residuals(checks)
    test_normals(checks, generator)
    for lanes in (2, 3, 4):
        for layout in range(4):
            test_round_trips(checks, generator, lanes, layout, 10)
        test_errors(checks, generator, lanes)
        test_contexts(checks, generator, lanes)
    test_garbage(checks, generator)
    test_ranking(checks)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return checks.failed == 0


# ============================================================
# Command line
# ============================================================

def print_trace(directory, slice_index, lanes):
    stream, lines, layout = read_case(directory)[slice_index]
    trace = []
    result = decode_stream(stream, lines, layout, lanes, trace=trace)
    print("lane symbol state context class range window held taken")
    for lane, symbol, state, address, sym, rng, window, held, taken in trace:
        print(f"{lane} {symbol} {state} {address} {sym} {rng:04x} {window:08x} {held} {taken}")
    print(f"vertices {len(result.vertices)} error {result.error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", nargs=2, metavar=("CASE", "SLICE"))
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 3, 4))
    arguments = parser.parse_args()
    if arguments.trace:
        print_trace(arguments.trace[0], int(arguments.trace[1]), arguments.lanes)
        return 0
    if arguments.self_test:
        return 0 if self_test(arguments.seed) else 1
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
