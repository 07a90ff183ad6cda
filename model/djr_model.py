import heapq
import pathlib
import re
from collections import deque
from dataclasses import dataclass, field

TOP_RTL = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "borneo_djr.sv"


def design_streams(path=TOP_RTL):
    """NUM_STREAMS as the top level sets it, so that the cases follow the design."""
    match = re.search(r"parameter\s+int\s+NUM_STREAMS\s*=\s*(\d+)", pathlib.Path(path).read_text())
    if match is None:
        raise ValueError("%s: no NUM_STREAMS parameter" % path)
    return int(match.group(1))


# SIZES
NUM_STREAMS = design_streams()
NUM_SLOTS = 64
SEQ_MOD = 1 << 16
DUE_MOD = 1 << 12
NUM_PAGES = 512
NUM_DESCS = 128
PAGE_WORDS = 4
MAX_PAYLOAD = 1460
POOL_LOW_PAGES = 48
POOL_LOW_DESCS = 4
RELOCK_HEADERS = 63
OUTPUT_BEATS = 9                # output FIFO of 8 words and the m_pkt port register
OVERSIZE_END_BYTES = (MAX_PAYLOAD // 16 + 1) * 16    # the word that crosses 1,460 bytes ends it

# TIMING IN PICOSECONDS
RX_BEAT_PS = 2560
CORE_CYCLE_PS = 888
UNIT_PS = 8000
FREE_PAGE_PS = 2 * CORE_CYCLE_PS

# COEFFICIENT SIDEBAND
CU_LOST = 0
CU_LOW = 1
CU_SOL = 2
CU_SOP = 3
CU_FROW = 4
CU_STR_LSB = 5
ROW_STORE_BEATS = 512


# PACKET CONTENT

def payload_byte(stream, seq, k):
    return (seq * 7 + k + stream * 31) & 0xFF


def build_packet(stream, seq, size, ssrc, pt, timestamp, frame_count=0,
                 last=False, packet_count=0, marker=None, version=2,
                 padding=0, payload_stream=None):
    if marker is None:
        marker = last
    if payload_stream is None:
        payload_stream = stream
    header = bytearray(16)
    header[0] = (version << 6) | (padding << 5)
    header[1] = (int(marker) << 7) | (pt & 0x7F)
    header[2:4] = (seq & 0xFFFF).to_bytes(2, "big")
    header[4:8] = (timestamp & 0xFFFFFFFF).to_bytes(4, "big")
    header[8:12] = (ssrc & 0xFFFFFFFF).to_bytes(4, "big")
    # T=1, K=0, I=0, SEP counter 0, P counter = packet index in the frame
    frame_count &= 0x1F
    packet_count &= 0x7FF
    header[12] = 0x80 | (int(last) << 5) | (frame_count >> 2)
    header[13] = (frame_count & 0x3) << 6
    header[14] = packet_count >> 8
    header[15] = packet_count & 0xFF
    body = bytes(payload_byte(payload_stream, seq, k) for k in range(max(size - 16, 0)))
    return (bytes(header) + body)[:size]


@dataclass
class Header:
    version: int
    padding: int
    extension: int
    csrc_count: int
    marker: int
    pt: int
    seq: int
    timestamp: int
    ssrc: int
    last: int
    frame_count: int


def parse_header(data):
    return Header(
        version=data[0] >> 6,
        padding=(data[0] >> 5) & 1,
        extension=(data[0] >> 4) & 1,
        csrc_count=data[0] & 0xF,
        marker=data[1] >> 7,
        pt=data[1] & 0x7F,
        seq=int.from_bytes(data[2:4], "big"),
        timestamp=int.from_bytes(data[4:8], "big"),
        ssrc=int.from_bytes(data[8:12], "big"),
        last=(data[12] >> 5) & 1,
        frame_count=((data[12] & 0x7) << 2) | (data[13] >> 6),
    )


def packet_checksum(data):
    value = 0
    padded = bytes(data) + bytes(-len(data) % 4)
    for index in range(0, len(padded), 4):
        word = int.from_bytes(padded[index:index + 4], "little")
        value = (((value << 1) | (value >> 31)) & 0xFFFFFFFF) ^ word
    return value


def beats_of(size):
    return (size + 7) // 8


def words_of(size):
    return (size + 15) // 16


def pages_of(size):
    return (words_of(size) + PAGE_WORDS - 1) // PAGE_WORDS


# CONCEALMENT

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_lanes(tdata):
    return [to_signed16(tdata >> (16 * lane)) for lane in range(4)]


def pack_lanes(lanes):
    value = 0
    for lane, coefficient in enumerate(lanes):
        value |= (coefficient & 0xFFFF) << (16 * lane)
    return value


def rebuild_chain(above, left, sol, frow):
    """Lane by lane, as the rule is stated: out_i = floor((above_i + left_i) / 2)."""
    lanes = []
    for lane in range(4):
        has_left = lane > 0 or not sol
        left_value = lanes[lane - 1] if lane > 0 else left
        if frow and not has_left:
            lanes.append(0)
        elif frow:
            lanes.append(left_value)
        elif not has_left:
            lanes.append(above[lane])
        else:
            lanes.append((above[lane] + left_value) >> 1)
    return lanes


def rebuild_closed_form(above, left, sol, frow):
    """One weighted sum per lane, the form the hardware uses.

    Unrolling the chain gives out_i = floor((sum_{j<=i} 2^j above_j + left) / 2^(i+1)),
    because floor(floor(x/2)/2) = floor(x/4) for integers. At the start of a line
    lane 0 has no left neighbour, which is the same sum with left = above_0.
    """
    if frow:
        return [0 if sol else left] * 4
    if sol:
        left = above[0]
    lanes = []
    total = left
    for lane in range(4):
        total += above[lane] << lane
        lanes.append(total >> (lane + 1))
    return lanes


class ConcealModel:
    def __init__(self, num_streams=NUM_STREAMS):
        self.region = ROW_STORE_BEATS // num_streams
        self.row_store = {}
        self.beat_index = [0] * 8
        self.last_lane3 = 0

    def step(self, tuser, tdata):
        lost = (tuser >> CU_LOST) & 1
        low = (tuser >> CU_LOW) & 1
        sol = (tuser >> CU_SOL) & 1
        sop = (tuser >> CU_SOP) & 1
        frow = (tuser >> CU_FROW) & 1
        stream = (tuser >> CU_STR_LSB) & 0x7

        if sop:
            self.beat_index[stream] = 0
        index = self.beat_index[stream]
        stored = low and index < self.region
        address = stream * self.region + index

        if not lost:
            out = tdata
        elif not low:
            out = 0
        else:
            above = self.row_store.get(address) if stored else None
            no_above = frow or not stored
            if not no_above and above is None:
                raise ValueError("lost beat reads an unwritten row-store entry at %d" % address)
            lanes = rebuild_closed_form(above if above else [0] * 4, self.last_lane3,
                                        sol, no_above)
            out = pack_lanes(lanes)

        if low:
            if stored:
                self.row_store[address] = unpack_lanes(out)
            self.beat_index[stream] = index + 1
        self.last_lane3 = to_signed16(out >> 48)
        return tuser, out


# PARSER

PARSER_EVENTS = ("forwarded", "no_match", "bad_header", "oversize", "overflow", "mac_error")
STREAM_EVENTS = ("released", "lost", "kept", "duplicate", "late", "ahead")


@dataclass
class StreamConfig:
    enable: bool
    ssrc: int
    pt: int
    delay: int                      # 8 ns units


@dataclass
class WirePacket:
    time_ns: int
    data: bytes
    mac_error: bool = False


class ParserModel:
    def __init__(self, configs):
        self.configs = configs
        self.synced = False
        self.last_forwarded = {}
        self.counters = dict.fromkeys(PARSER_EVENTS, 0)

    def accept(self, packet):
        """Returns (stream, header, good end) for a forwarded packet, else None."""
        if not self.synced:
            self.synced = True
            return None

        data = packet.data
        if len(data) < 16:
            self.counters["bad_header"] += 1
            return None
        header = parse_header(data)
        stream = None
        for index, config in enumerate(self.configs):
            if config.enable and config.ssrc == header.ssrc:
                stream = index
                break
        if stream is None:
            self.counters["no_match"] += 1
            return None

        bad = (header.version != 2 or header.padding or header.extension
               or header.csrc_count or header.pt != self.configs[stream].pt
               or header.marker != header.last)
        previous = self.last_forwarded.get(stream)
        if previous and previous[0] == header.frame_count and previous[1] != header.timestamp:
            bad = True
        if bad:
            self.counters["bad_header"] += 1
            return None

        self.last_forwarded[stream] = (header.frame_count, header.timestamp)
        self.counters["forwarded"] += 1
        good = True
        if len(data) > MAX_PAYLOAD:
            self.counters["oversize"] += 1
            good = False
        elif packet.mac_error:
            self.counters["mac_error"] += 1
            good = False
        return stream, header, good


# PACKET PATH

@dataclass
class Record:
    stream: int
    seq: int
    loss: bool
    time_ns: float
    data: bytes = b""
    early: bool = False
    due_ns: float = 0.0

    @property
    def length(self):
        return len(self.data)

    def key(self):
        return (self.stream, self.seq, self.loss, bytes(self.data), self.early)


@dataclass
class Slot:
    state: str = "empty"
    desc: int = 0
    due: int = 0
    due_abs: int = 0
    data: bytes = b""
    pages: int = 0


@dataclass
class Copy:
    path: int
    stream: int
    seq: int
    data: bytes
    good: bool
    start_ps: int
    end_ps: int
    words: int
    pages: int = 0
    desc: bool = False
    aborted: bool = False
    ended: bool = False


@dataclass
class StreamState:
    locked: bool = False
    head: int = 0
    relock_count: int = 0
    slots: list = field(default_factory=lambda: [Slot() for _ in range(NUM_SLOTS)])
    complete: set = field(default_factory=set)
    counters: dict = field(default_factory=lambda: dict.fromkeys(STREAM_EVENTS, 0))


@dataclass
class Result:
    records: list
    streams: list
    parsers: list
    min_free_pages: int
    min_free_descs: int
    end_ns: float
    last_output_ns: float

    def per_stream(self):
        grouped = {}
        for record in self.records:
            grouped.setdefault(record.stream, []).append(record)
        return grouped


# Event kinds in their order within one instant. An end event of a copy takes
# effect before a header judged at the same time, as in the hardware bypass.
EV_END = 0
EV_PAGE = 1
EV_HEADER = 2
EV_FREE = 3
EV_TICK = 4
EV_READER = 5


class PacketPathModel:
    def __init__(self, configs, header_latency_ns=(0, 0), schedule_delay_ns=0,
                 reader_latency_ns=0, word_ns=CORE_CYCLE_PS / 1000, free_delay_ns=0,
                 num_pages=NUM_PAGES, num_descs=NUM_DESCS, queue_depth=8, stalls=(),
                 output_beats=OUTPUT_BEATS):
        self.configs = configs
        self.queue_depth = queue_depth
        self.stalls = sorted((int(start * 1000), int(stop * 1000)) for start, stop in stalls)
        self.header_latency = [int(round(value * 1000)) for value in header_latency_ns]
        self.schedule_delay = int(round(schedule_delay_ns * 1000))
        self.reader_latency = int(round(reader_latency_ns * 1000))
        self.word_ps = int(round(word_ns * 1000))
        self.free_delay = int(round(free_delay_ns * 1000))
        self.output_beats = output_beats
        self.free_walk_end = 0
        self.free_pages = num_pages
        self.free_descs = num_descs
        self.min_free_pages = num_pages
        self.min_free_descs = num_descs
        self.streams = [StreamState() for _ in configs]
        self.parsers = [ParserModel(configs), ParserModel(configs)]
        self.in_flight = [None, None]
        self.events = []
        self.order = 0
        self.now = 0
        self.reader_queue = deque()
        self.reader_busy = False
        self.port_times = deque(maxlen=output_beats)
        self.port_last = 0
        self.last_output = 0
        self.records = []

    # EVENT QUEUE

    def push(self, time_ps, kind, *args):
        self.order += 1
        heapq.heappush(self.events, (time_ps, kind, self.order, args))

    def run(self, paths):
        for path, packets in enumerate(paths):
            for packet in packets:
                self.push(packet.time_ns * 1000 + self.header_latency[path], EV_HEADER, path, packet)

        while self.events:
            self.now, kind, _, args = heapq.heappop(self.events)
            if kind == EV_HEADER:
                self.header(*args)
            elif kind == EV_PAGE:
                self.page(*args)
            elif kind == EV_END:
                self.end(*args)
            elif kind == EV_FREE:
                self.free_pages += args[0]
                self.free_descs += args[1]
                continue
            elif kind == EV_READER:
                self.reader_done(*args)
            self.schedule()

        end_ns = max([record.time_ns for record in self.records], default=0)
        return Result(self.records, self.streams, self.parsers, self.min_free_pages,
                      self.min_free_descs, end_ns, self.last_output / 1000)

    def units(self, time_ps):
        return (time_ps // UNIT_PS) % DUE_MOD

    # MERGE

    def header(self, path, packet):
        accepted = self.parsers[path].accept(packet)
        if accepted is None:
            return
        stream, header, good = accepted
        seq = header.seq
        state = self.streams[stream]
        size = min(len(packet.data), OVERSIZE_END_BYTES)
        copy = Copy(path, stream, seq, packet.data, good, self.now,
                    self.now + beats_of(size) * RX_BEAT_PS, words_of(size))
        assert self.in_flight[path] is None, "header before the end of the previous copy"

        if not state.locked:
            state.locked = True
            state.head = seq
            state.relock_count = 0
            self.first_copy(state, copy)
            return

        offset = (seq - state.head) % SEQ_MOD
        if offset >= NUM_SLOTS:
            if state.relock_count >= RELOCK_HEADERS and self.stream_empty(stream):
                state.head = seq
                state.relock_count = 0
                self.first_copy(state, copy)
                return
            if (state.head - seq) % SEQ_MOD < SEQ_MOD // 2:
                state.counters["late"] += 1
            else:
                state.counters["ahead"] += 1
            state.relock_count = min(state.relock_count + 1, RELOCK_HEADERS)
            return

        state.relock_count = 0
        slot = state.slots[seq % NUM_SLOTS]
        if slot.state == "empty":
            self.first_copy(state, copy)
        elif slot.state == "filling":
            other = self.in_flight[1 - path]
            assert other and (other.stream, other.seq) == (stream, seq) and not other.aborted, \
                "filling slot without a copy on the other path"
            self.write(copy)
        else:
            state.counters["duplicate"] += 1

    def stream_empty(self, stream):
        state = self.streams[stream]
        if any(slot.state != "empty" for slot in state.slots):
            return False
        return not any(copy and copy.stream == stream for copy in self.in_flight)

    def first_copy(self, state, copy):
        slot = state.slots[copy.seq % NUM_SLOTS]
        slot.state = "filling"
        absolute = self.now // UNIT_PS + self.configs[copy.stream].delay
        slot.due = absolute % DUE_MOD
        slot.due_abs = absolute
        self.write(copy)

    # WRITER AND POOL

    def write(self, copy):
        self.in_flight[copy.path] = copy
        if self.free_descs == 0 or self.free_pages == 0:
            self.end(copy, exhausted=True)
            return
        self.free_descs -= 1
        self.free_pages -= 1
        copy.desc = True
        copy.pages = 1
        self.note_pool()

        # A new page is taken when word 4k arrives, two beats per word.
        for page in range(1, (copy.words + PAGE_WORDS - 1) // PAGE_WORDS):
            self.push(copy.start_ps + 2 * PAGE_WORDS * page * RX_BEAT_PS, EV_PAGE, copy)
        self.push(copy.end_ps, EV_END, copy)

    def note_pool(self):
        self.min_free_pages = min(self.min_free_pages, self.free_pages)
        self.min_free_descs = min(self.min_free_descs, self.free_descs)

    def page(self, copy):
        if copy.ended or copy.aborted:
            return
        if self.free_pages == 0:
            self.end(copy, exhausted=True)
            return
        self.free_pages -= 1
        copy.pages += 1
        self.note_pool()

    def release_pool(self, pages, desc):
        # The pool walks one chain at a time and returns a page every two cycles.
        start = max(self.now + self.free_delay, self.free_walk_end)
        if desc:
            self.push(start, EV_FREE, 0, 1)
        for page in range(pages):
            self.push(start + page * FREE_PAGE_PS, EV_FREE, 1, 0)
        self.free_walk_end = start + pages * FREE_PAGE_PS

    def pool_low(self):
        return self.free_pages < POOL_LOW_PAGES or self.free_descs < POOL_LOW_DESCS

    # COPY END

    def end(self, copy, exhausted=False):
        if copy.ended:
            return
        copy.ended = True
        state = self.streams[copy.stream]
        slot = state.slots[copy.seq % NUM_SLOTS]
        other = self.in_flight[1 - copy.path]
        twin = other if other and (other.stream, other.seq) == (copy.stream, copy.seq) \
            and not other.aborted else None
        self.in_flight[copy.path] = None

        if copy.good and not exhausted and not copy.aborted and slot.state == "filling":
            slot.state = "complete"
            slot.data = copy.data
            slot.pages = copy.pages
            state.complete.add(copy.seq % NUM_SLOTS)
            state.counters["kept"] += 1
            if twin:
                twin.aborted = True
            self.push(max(self.now, slot.due_abs * UNIT_PS + self.schedule_delay), EV_TICK)
            return

        self.release_pool(copy.pages, copy.desc)
        if not copy.aborted and slot.state == "filling" and not twin:
            slot.state = "empty"

    # PLAYOUT

    def is_due(self, slot):
        now = self.units(max(self.now - self.schedule_delay, 0))
        return (now - slot.due) % DUE_MOD < DUE_MOD // 2

    def schedule(self):
        moved = True
        while moved:
            moved = False
            for stream, state in enumerate(self.streams):
                if not state.locked:
                    continue
                head = state.slots[state.head % NUM_SLOTS]
                if head.state == "filling" or self.queue_full():
                    continue
                later_due = any(self.is_due(state.slots[index]) for index in state.complete
                                if index != state.head % NUM_SLOTS)
                if head.state == "complete":
                    head_due = self.is_due(head)
                    if head_due or later_due or self.pool_low():
                        early = not (head_due or later_due)
                        self.emit(stream, state.head, head.data, head.pages, early, head.due_abs)
                        state.counters["released"] += 1
                        state.complete.discard(state.head % NUM_SLOTS)
                        head.state = "empty"
                        head.data = b""
                        state.head = (state.head + 1) % SEQ_MOD
                        moved = True
                elif later_due:
                    self.emit(stream, state.head, None, 0, False, 0)
                    state.counters["lost"] += 1
                    state.head = (state.head + 1) % SEQ_MOD
                    moved = True

    # READER

    def queue_full(self):
        return len(self.reader_queue) + int(self.reader_busy) > self.queue_depth

    def emit(self, stream, seq, data, pages, early, due_units):
        record = Record(stream, seq, data is None, self.now / 1000, data or b"", early,
                        due_units * UNIT_PS / 1000)
        self.records.append(record)
        self.reader_queue.append((record, pages))
        self.reader_start()

    def reader_start(self):
        if self.reader_busy or not self.reader_queue:
            return
        record, pages = self.reader_queue.popleft()
        words = 1 if record.loss else words_of(record.length)
        issue = self.now + self.reader_latency
        for _ in range(words):
            issue = self.read_word(issue) + self.word_ps
        self.reader_busy = True
        self.push(issue, EV_READER, record, pages)

    def reader_done(self, record, pages):
        self.reader_busy = False
        self.last_output = max(self.last_output, self.now)
        if not record.loss:
            self.release_pool(pages, True)
        self.reader_start()

    def read_word(self, time):
        """Bank read time of the next word, given the earliest time the reader can issue it.

        A read needs a credit, which comes back when the word issued
        output_beats words before has left the m_pkt port. With no output
        buffer the reader stops for the whole stall window.
        """
        if self.output_beats == 0:
            time = self.after_stall(time)
            leave = time
        else:
            if len(self.port_times) == self.output_beats:
                time = max(time, self.port_times[0])
            leave = self.after_stall(max(time, self.port_last + CORE_CYCLE_PS))
            self.port_times.append(leave)
        self.port_last = leave
        self.last_output = max(self.last_output, leave)
        return time

    def after_stall(self, time):
        for stall_start, stall_stop in self.stalls:
            if stall_start <= time < stall_stop:
                return stall_stop
        return time
