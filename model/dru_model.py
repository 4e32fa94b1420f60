from dataclasses import dataclass

# FORMAT CONSTANTS

SEGMENT_BYTES = 1024
LINE_BYTES = 64
BEAT_BYTES = 32
CHUNK_BYTES = 64
LINES = SEGMENT_BYTES // LINE_BYTES
MAX_CHUNKS = SEGMENT_BYTES // CHUNK_BYTES
MAX_LITERAL = 128
MIN_MATCH = 3
MAX_MATCH = 34
MAX_DISTANCE = 1024
PIECE_BYTES = 8
BYPASS_BYTES = 16
ADDRESS_BITS = 34
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1

ERROR_DISTANCE = "distance"
ERROR_OVERRUN = "overrun"
ERROR_TRUNCATED = "truncated"


# TOKENS

@dataclass(frozen=True)
class Literal:
    data: bytes

    @property
    def length(self):
        return len(self.data)


@dataclass(frozen=True)
class Match:
    length: int
    distance: int


def token_bytes(token):
    if isinstance(token, Literal):
        return bytes([token.length - 1]) + token.data
    word = 0x8000 | (token.length - MIN_MATCH) << 10 | (token.distance - 1)
    return bytes([word >> 8, word & 0xFF])


def check_token(token):
    if isinstance(token, Literal):
        if not 1 <= token.length <= MAX_LITERAL:
            raise ValueError(f"literal run of {token.length} bytes")
    elif not (MIN_MATCH <= token.length <= MAX_MATCH and 1 <= token.distance <= MAX_DISTANCE):
        raise ValueError(f"match of {token.length} bytes at distance {token.distance}")


def pack_tokens(tokens):
    stream = bytearray()
    for token in tokens:
        check_token(token)
        stream += token_bytes(token)
    return bytes(stream)


def needs_history(token, start, piece):
    # A match part starting at output byte start, in a piece starting at byte piece, reads the
    # history macros unless its source lies in the piece or in the 16 bytes before the piece's word.
    return isinstance(token, Match) and token.distance > start - piece + BYPASS_BYTES + piece % PIECE_BYTES


def segment_cycles(tokens, raw):
    # A piece of up to 8 bytes a cycle, from the tail of one token and the head of the next. The
    # second part waits when both parts would read the macros. A raw segment moves a beat a cycle.
    if raw:
        return SEGMENT_BYTES // BEAT_BYTES
    cycles = 0
    position = 0
    index = 0
    left = tokens[0].length if tokens else 0
    while position < SEGMENT_BYTES and index < len(tokens):
        cycles += 1
        piece = position
        first = min(left, PIECE_BYTES)
        history = needs_history(tokens[index], position, piece)
        position += first
        left -= first
        if left:
            continue
        index += 1
        if index == len(tokens):
            break
        left = tokens[index].length
        room = PIECE_BYTES - first
        if room == 0 or history and needs_history(tokens[index], position, piece):
            continue
        second = min(left, room)
        position += second
        left -= second
        if left == 0:
            index += 1
            left = tokens[index].length if index < len(tokens) else 0
    return cycles


# DECODER

@dataclass
class Decoded:
    data: bytes
    error: object
    position: int
    tokens: list
    stream_used: int

    @property
    def poison_line(self):
        if self.error is None:
            return LINES
        return self.position // LINE_BYTES


def decode(stream):
    output = bytearray()
    tokens = []
    offset = 0

    def finish(error, position):
        data = bytes(output[:position]) + bytes(SEGMENT_BYTES - position)
        return Decoded(data, error, position, tokens, offset)

    while len(output) < SEGMENT_BYTES:
        start = len(output)
        if offset >= len(stream):
            return finish(ERROR_TRUNCATED, start)
        head = stream[offset]

        # literal run
        if head & 0x80 == 0:
            length = (head & 0x7F) + 1
            if start + length > SEGMENT_BYTES:
                return finish(ERROR_OVERRUN, start)
            body = stream[offset + 1:offset + 1 + length]
            output += body
            if len(body) < length:
                offset = len(stream)
                return finish(ERROR_TRUNCATED, len(output))
            tokens.append(Literal(bytes(body)))
            offset += 1 + length
            continue

        # match
        if offset + 1 >= len(stream):
            return finish(ERROR_TRUNCATED, start)
        word = head << 8 | stream[offset + 1]
        length = (word >> 10 & 0x1F) + MIN_MATCH
        distance = (word & 0x3FF) + 1
        if distance > start:
            return finish(ERROR_DISTANCE, start)
        if start + length > SEGMENT_BYTES:
            return finish(ERROR_OVERRUN, start)
        for _ in range(length):
            output.append(output[-distance])
        tokens.append(Match(length, distance))
        offset += 2

    return Decoded(bytes(output), None, SEGMENT_BYTES, tokens, offset)


# ENCODER

def compress(data, min_match=MIN_MATCH, min_distance=1, max_distance=MAX_DISTANCE):
    """Greedy LZ77 over one segment: the longest match wins, the nearest on a tie."""
    if len(data) != SEGMENT_BYTES:
        raise ValueError("a segment is 1,024 bytes")
    if min_match < MIN_MATCH or max_distance > MAX_DISTANCE:
        raise ValueError("match limits outside the format")
    tokens = []
    literal = bytearray()
    candidates = {}
    indexed = 0
    position = 0

    def flush_literal():
        while literal:
            tokens.append(Literal(bytes(literal[:MAX_LITERAL])))
            del literal[:MAX_LITERAL]

    while position < SEGMENT_BYTES:
        limit = min(MAX_MATCH, SEGMENT_BYTES - position)
        best_length = 0
        best_distance = 0
        if limit >= min_match:
            for source in reversed(candidates.get(data[position:position + 3], [])):
                distance = position - source
                if distance > max_distance:
                    break
                if distance < min_distance:
                    continue
                length = 0
                while length < limit and data[source + length] == data[position + length]:
                    length += 1
                if length > best_length:
                    best_length = length
                    best_distance = distance
                    if length == limit:
                        break

        if best_length >= min_match:
            flush_literal()
            tokens.append(Match(best_length, best_distance))
            position += best_length
        else:
            literal.append(data[position])
            position += 1

        # index every 3-byte prefix that now lies behind the position
        while indexed < min(position, SEGMENT_BYTES - 2):
            candidates.setdefault(data[indexed:indexed + 3], []).append(indexed)
            indexed += 1

    flush_literal()
    return tokens


@dataclass
class Stored:
    raw: bool
    stream: bytes
    tokens: list

    @property
    def chunks(self):
        if self.raw:
            return MAX_CHUNKS
        return max(1, -(-len(self.stream) // CHUNK_BYTES))


def store_segment(data, force_raw=False, **limits):
    # A segment whose stream needs more than 16 chunks is kept raw.
    if not force_raw:
        tokens = compress(data, **limits)
        stream = pack_tokens(tokens)
        if len(stream) <= SEGMENT_BYTES:
            return Stored(False, stream, tokens)
    return Stored(True, bytes(data), [Literal(bytes(data[index:index + MAX_LITERAL]))
                                      for index in range(0, SEGMENT_BYTES, MAX_LITERAL)])


# METADATA TABLE ENTRY

@dataclass
class Entry:
    base: int
    lengths: tuple = (0, 0, 0, 0)
    raw: tuple = (False, False, False, False)
    reserved: int = 0


def pack_entry(entry):
    value = entry.base & ADDRESS_MASK
    for seg in range(4):
        if not 0 <= entry.lengths[seg] < 32:
            raise ValueError(f"length field {entry.lengths[seg]}")
        value |= entry.lengths[seg] << (34 + 5 * seg)
        value |= int(bool(entry.raw[seg])) << (54 + seg)
    return value | (entry.reserved & 0x3F) << 58


def unpack_entry(value):
    return Entry(
        base=value & ADDRESS_MASK,
        lengths=tuple(value >> (34 + 5 * seg) & 0x1F for seg in range(4)),
        raw=tuple(bool(value >> (54 + seg) & 1) for seg in range(4)),
        reserved=value >> 58 & 0x3F,
    )


def segment_address(entry, seg):
    return (entry.base + sum(entry.lengths[:seg])) & ADDRESS_MASK


def segment_chunks(entry, seg):
    if entry.raw[seg]:
        return MAX_CHUNKS
    return min(max(entry.lengths[seg], 1), MAX_CHUNKS)


def table_unit(table_base, page):
    return (table_base + (page >> 3)) & ADDRESS_MASK


# DRAM IMAGE

class Dram:
    def __init__(self):
        self.units = {}

    def read(self, unit):
        return self.units.get(unit & ADDRESS_MASK, bytes(CHUNK_BYTES))

    def write(self, unit, data):
        if len(data) % CHUNK_BYTES:
            data = bytes(data) + bytes(CHUNK_BYTES - len(data) % CHUNK_BYTES)
        for index in range(0, len(data), CHUNK_BYTES):
            self.units[(unit + index // CHUNK_BYTES) & ADDRESS_MASK] = bytes(data[index:index + CHUNK_BYTES])

    def read_entry(self, table_base, page):
        unit = self.read(table_unit(table_base, page))
        lane = 8 * (page & 7)
        return unpack_entry(int.from_bytes(unit[lane:lane + 8], "little"))

    def write_entry(self, table_base, page, entry):
        address = table_unit(table_base, page)
        unit = bytearray(self.read(address))
        lane = 8 * (page & 7)
        unit[lane:lane + 8] = pack_entry(entry).to_bytes(8, "little")
        self.units[address] = bytes(unit)


# SEGMENT READ

@dataclass
class SegmentResult:
    page: int
    seg: int
    address: int
    chunks: int
    raw: bool
    data: bytes
    error: object
    position: int
    tokens: list

    @property
    def poison_line(self):
        if self.error is None:
            return LINES
        return self.position // LINE_BYTES

    def line(self, index):
        return self.data[LINE_BYTES * index:LINE_BYTES * (index + 1)]


def expand_segment(dram, entry, page, seg):
    address = segment_address(entry, seg)
    chunks = segment_chunks(entry, seg)
    read = b"".join(dram.read(address + index) for index in range(chunks))
    if entry.raw[seg]:
        tokens = [Literal(read[index:index + MAX_LITERAL]) for index in range(0, SEGMENT_BYTES, MAX_LITERAL)]
        return SegmentResult(page, seg, address, chunks, True, read, None, SEGMENT_BYTES, tokens)
    decoded = decode(read)
    return SegmentResult(page, seg, address, chunks, False, decoded.data,
                         decoded.error, decoded.position, decoded.tokens)


def read_segment(dram, table_base, page, seg):
    return expand_segment(dram, dram.read_entry(table_base, page), page, seg)


# METADATA CACHE

SETS = 256
WAYS = 4


class MetadataCache:
    """Contents of the cache when every lookup completes before the next.

    The interface fixes the victim as the first invalid way, else the way
    named by the set's round-robin pointer. It does not say when the
    pointer moves. The model starts it at way 0 after the tag sweep and
    moves it one way on after every replacement of a valid way.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.victim = [0] * SETS

    def lookup(self, page):
        index, tag = page & 0xFF, page >> 8
        for way in self.ways[index]:
            if way is not None and way[0] == tag:
                return way[1]
        return None

    def fill(self, page, entry):
        index, tag = page & 0xFF, page >> 8
        row = self.ways[index]
        if any(way is not None and way[0] == tag for way in row):
            raise AssertionError(f"page {page:#x} filled into a second way")
        if None in row:
            chosen = row.index(None)
        else:
            chosen = self.victim[index]
            self.victim[index] = (chosen + 1) % WAYS
        row[chosen] = (tag, entry)
        return chosen

    def invalidate(self, page):
        index, tag = page & 0xFF, page >> 8
        row = self.ways[index]
        for way in range(WAYS):
            if row[way] is not None and row[way][0] == tag:
                row[way] = None

    def invalidate_all(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]


class ReferenceUnit:
    """The unit serving one request at a time, with its counters."""

    def __init__(self, dram, table_base):
        self.dram = dram
        self.table_base = table_base
        self.cache = MetadataCache()
        self.counters = dict(req=0, hit=0, miss=0, err=0, line=0)

    def request(self, page, seg):
        self.counters["req"] += 1
        entry = self.cache.lookup(page)
        if entry is None:
            self.counters["miss"] += 1
            entry = self.dram.read_entry(self.table_base, page)
            self.cache.fill(page, entry)
        else:
            self.counters["hit"] += 1
        result = expand_segment(self.dram, entry, page, seg)
        self.counters["err"] += result.error is not None
        self.counters["line"] += LINES
        return result


# RESPONSE ORDER

@dataclass(frozen=True)
class Beat:
    tag: int
    line: int
    beat: int
    last: bool
    poison: bool
    data: bytes = b""


def check_response_order(beats):
    """Lines of one tag in order, the two beats of a line back to back, last and poison consistent."""
    errors = []
    next_line = {}
    open_line = None
    for number, beat in enumerate(beats):
        where = f"beat {number} (tag {beat.tag}, line {beat.line}, beat {beat.beat})"
        if beat.last != (beat.beat == 1 and beat.line == LINES - 1):
            errors.append(f"{where}: last is {int(beat.last)}")
        if open_line is not None:
            if (beat.tag, beat.line, beat.beat) != (open_line.tag, open_line.line, 1):
                errors.append(f"{where}: beat 1 of tag {open_line.tag} line {open_line.line} expected")
            elif beat.poison != open_line.poison:
                errors.append(f"{where}: poison differs between the beats")
            open_line = None
            continue
        if beat.beat != 0:
            errors.append(f"{where}: a line must start with beat 0")
            continue
        expected = next_line.get(beat.tag, 0)
        if beat.line != expected:
            errors.append(f"{where}: line {expected} expected")
        next_line[beat.tag] = (beat.line + 1) % LINES
        open_line = beat
    if open_line is not None:
        errors.append(f"tag {open_line.tag} line {open_line.line}: beat 1 missing at the end")
    return errors


def segment_beats(tag, result):
    beats = []
    for line in range(LINES):
        poison = line >= result.poison_line
        data = result.line(line)
        for half in range(2):
            beats.append(Beat(tag, line, half, line == LINES - 1 and half == 1, poison,
                              data[BEAT_BYTES * half:BEAT_BYTES * (half + 1)]))
    return beats
