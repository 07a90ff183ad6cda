import itertools
import math
import random
from dataclasses import dataclass, field

import djr_model as dm

SSRC_BASE = 0x1A2B3C40
FOREIGN_SSRC = 0x0BADF00D
PT_BASE = 96
GAP_BEATS = 8                       # idle beats between packets on a link
TICKS_PER_FRAME = 1500              # 90 kHz RTP clock at 60 frames/s
MAX_STALLS = 4


def stream_configs(delays_ns, enable=True):
    return [dm.StreamConfig(enable, SSRC_BASE + stream, PT_BASE + stream,
                            math.ceil(delay / 8))
            for stream, delay in enumerate(delays_ns)]


@dataclass
class Case:
    configs: list
    paths: list
    stalls: list = field(default_factory=list)

    @property
    def last_arrival_ns(self):
        return max((packet.time_ns for path in self.paths for packet in path), default=0)


class Sender:
    """One RTP sender: sequence numbers, frames and headers of a stream."""

    def __init__(self, config, stream, first_seq, packets_per_frame, rng):
        self.config = config
        self.stream = stream
        self.seq = first_seq
        self.packets_per_frame = packets_per_frame
        self.index = 0
        self.frame = 0
        self.timestamp_base = rng.getrandbits(32)

    def next(self, size):
        position = self.index % self.packets_per_frame
        packet = SentPacket(self, self.seq, size, self.frame, position,
                            position == self.packets_per_frame - 1)
        self.index += 1
        if packet.last:
            self.frame += 1
        self.seq = (self.seq + 1) % dm.SEQ_MOD
        return packet

    def restart(self, first_seq, rng):
        """Sender restart: new sequence and timestamp bases, a new frame."""
        if self.index % self.packets_per_frame:
            self.frame += 1
        self.index = 0
        self.seq = first_seq
        self.timestamp_base = rng.getrandbits(32)


def new_sender(configs, stream, first_seq, packets_per_frame, rng):
    return Sender(configs[stream], stream, first_seq, packets_per_frame, rng)


@dataclass
class SentPacket:
    sender: Sender
    seq: int
    size: int
    frame: int
    position: int
    last: bool

    def data(self, fault=None):
        config = self.sender.config
        fields = dict(
            stream=self.sender.stream, seq=self.seq, size=self.size, ssrc=config.ssrc,
            pt=config.pt, timestamp=self.sender.timestamp_base + self.frame * TICKS_PER_FRAME,
            frame_count=self.frame, last=self.last, packet_count=self.position)
        if fault == "version":
            fields["version"] = 1
        elif fault == "padding":
            fields["padding"] = 1
        elif fault == "pt":
            fields["pt"] = config.pt + 1
        elif fault == "marker":
            fields["marker"] = not self.last
        elif fault == "timestamp":
            fields["timestamp"] += 1
        elif fault == "foreign":
            fields["ssrc"] = FOREIGN_SSRC
        elif fault == "short":
            fields["size"] = 12
        elif fault == "oversize":
            fields["size"] = 1500
        elif fault is not None:
            raise ValueError(fault)
        return dm.build_packet(**fields)


class Links:
    """Collects copies per path at wanted times, then lays them on the wire."""

    def __init__(self):
        self.copies = [[], []]

    def send(self, path, time_ns, data, mac_error=False):
        self.copies[path].append((time_ns, len(self.copies[path]), data, mac_error))

    def both(self, packet, time_a, time_b, fault_a=None, fault_b=None,
             error_a=False, error_b=False):
        if time_a is not None:
            self.send(0, time_a, packet.data(fault_a), error_a)
        if time_b is not None:
            self.send(1, time_b, packet.data(fault_b), error_b)

    def foreign(self, path, time_ns, size, rng):
        ssrc = FOREIGN_SSRC + rng.randint(1, 1000)
        data = dm.build_packet(7, rng.getrandbits(16), size, ssrc, rng.randint(0, 127),
                               rng.getrandbits(32))
        self.send(path, time_ns, data)

    def wire(self):
        """Packets in wanted-time order, pushed back where the link is still busy.

        Each path opens with a short foreign packet, because after reset the
        parser discards everything up to and including the first tlast.
        """
        paths = []
        for copies in self.copies:
            packets = [dm.WirePacket(0, dm.build_packet(7, 0, 16, FOREIGN_SSRC, 0, 0))]
            free_ns = link_time_ns(16)
            for time_ns, _, data, mac_error in sorted(copies, key=lambda c: (c[0], c[1])):
                start = max(int(math.ceil(time_ns)), free_ns)
                packets.append(dm.WirePacket(start, data, mac_error))
                free_ns = start + link_time_ns(len(data))
            paths.append(packets)
        return paths


def link_time_ns(size):
    return int(math.ceil((dm.beats_of(size) + GAP_BEATS) * dm.RX_BEAT_PS / 1000))


# STABILITY

def variants():
    """Timing the model cannot know: pipeline latencies, back-pressure, prefetched pages."""
    latencies = [(0, 0), (40, 0), (0, 40), (20, 20)]
    schedule = [0, 30]
    reader = [dict(reader_latency_ns=0, word_ns=0.888, free_delay_ns=0),
              dict(reader_latency_ns=30, word_ns=3.552, free_delay_ns=25)]
    pool = [dict(num_pages=512, queue_depth=9), dict(num_pages=509, queue_depth=4)]
    output = [dm.OUTPUT_BEATS, 0]
    for latency, delay, read, pages, beats in itertools.product(latencies, schedule, reader,
                                                                 pool, output):
        yield dict(header_latency_ns=latency, schedule_delay_ns=delay, output_beats=beats,
                   **read, **pages)


def outcome(result):
    return {stream: [(r.seq, r.loss, bytes(r.data)) for r in records]
            for stream, records in result.per_stream().items()}


def run_case(case, **options):
    model = dm.PacketPathModel(case.configs, stalls=case.stalls, **options)
    return model.run(case.paths)


def check_stable(case):
    """Result of the plain run, and the last output time over every variant."""
    base = run_case(case)
    expected = outcome(base)
    last_output_ns = base.last_output_ns
    for options in variants():
        result = run_case(case, **options)
        got = outcome(result)
        if got != expected:
            raise AssertionError("outcome depends on timing with %s: %s" % (
                options, first_difference(expected, got)))
        last_output_ns = max(last_output_ns, result.last_output_ns)
    return base, last_output_ns


def first_difference(expected, got):
    for stream in sorted(set(expected) | set(got)):
        left = expected.get(stream, [])
        right = got.get(stream, [])
        for index in range(max(len(left), len(right))):
            a = left[index][:2] if index < len(left) else None
            b = right[index][:2] if index < len(right) else None
            if a != b:
                return "stream %d record %d: (seq, loss) %s against %s" % (stream, index, a, b)
    return "payload differs"


# SCENARIOS

def random_size(rng, low=200, high=1460):
    return rng.randint(low, high)


def cycle(values, num_streams):
    """One value per stream, taken in turn from the list."""
    return [values[stream % len(values)] for stream in range(num_streams)]


def loss_reorder(num_streams=dm.NUM_STREAMS):
    rng = random.Random(1)
    configs = stream_configs(cycle([2000, 3000, 1500, 4000], num_streams))
    senders = [new_sender(configs, stream, rng.getrandbits(16), 6, rng)
               for stream in range(num_streams)]
    links = Links()
    skew = 300
    for stream, sender in enumerate(senders):
        delay_ns = configs[stream].delay * 8
        time = 200 * stream
        for _ in range(160 // num_streams):
            time += rng.randint(550, 800)
            packet = sender.next(random_size(rng, 64, 600))
            time_a = time + rng.randint(0, 60)
            time_b = time + skew + rng.randint(0, 60)
            pick = rng.random()
            if pick < 0.08:
                time_a = None
            elif pick < 0.16:
                time_b = None
            elif pick < 0.21:
                time_a = time_b = None
            elif pick < 0.27:
                time_a += rng.randint(1, 3) * 700
            elif pick < 0.33:
                time_b += rng.randint(1, 3) * 700
            elif pick < 0.38:
                shift = rng.randint(300, delay_ns - 900)
                time_a += shift
                time_b += shift
            elif pick < 0.41:
                time_a += delay_ns + 3500
                time_b += delay_ns + 3500
            links.both(packet, time_a, time_b)
            if rng.random() < 0.08:
                links.send(rng.randint(0, 1), time + rng.randint(900, 5000), packet.data())
            if rng.random() < 0.1:
                links.foreign(rng.randint(0, 1), time + 300, random_size(rng, 16, 300), rng)
    return Case(configs, links.wire())


def copy_error(num_streams=dm.NUM_STREAMS):
    rng = random.Random(2)
    configs = stream_configs([3000] * num_streams)
    senders = [new_sender(configs, stream, rng.getrandbits(16), 5, rng)
               for stream in range(num_streams)]
    links = Links()

    # Copies overlap on the two links (skew below one packet time), then B lags
    # by 2 us so that every second copy starts after the first has ended.
    faults = [
        dict(error_a=True), dict(error_b=True), dict(error_a=True, error_b=True),
        dict(fault_a="oversize"), dict(fault_b="oversize"),
        dict(fault_a="oversize", fault_b="oversize"), dict(fault_a="version"),
        dict(fault_b="pt"), dict(fault_a="marker"), dict(fault_b="padding"),
        dict(fault_a="foreign"), dict(fault_a="version", fault_b="pt"),
        dict(fault_a="timestamp"), dict(error_a=True, drop_b=True),
        dict(drop_a=True, error_b=True), {},
    ]
    time = 0
    for skew in (60, 2000):
        for round_number in range(2):
            order = list(range(len(faults)))
            rng.shuffle(order)
            for fault_index in order:
                stream = rng.randrange(num_streams)
                fault = dict(faults[fault_index])
                if fault.get("fault_a") == "timestamp" and senders[stream].index % 5 == 0:
                    fault.pop("fault_a")
                if skew < 1000:
                    size = rng.choice([1460, rng.randint(400, 900), rng.randint(400, 900)])
                else:
                    size = rng.choice([1460, rng.randint(16, 400)])
                packet = senders[stream].next(size)
                time += rng.randint(300, 500) if size < 500 else rng.randint(550, 700)
                time_a = None if fault.pop("drop_a", False) else time
                time_b = None if fault.pop("drop_b", False) else time + skew
                links.both(packet, time_a, time_b, **fault)
                if rng.random() < 0.3:
                    links.send(0, time + 150, dm.build_packet(0, 0, 12, 0, 0, 0))
        time += 6000
    return Case(configs, links.wire())


def skew(num_streams=dm.NUM_STREAMS):
    rng = random.Random(3)
    configs = stream_configs([9000] * num_streams)
    senders = [new_sender(configs, stream, rng.getrandbits(16), 8, rng)
               for stream in range(num_streams)]
    links = Links()
    lag = 8000
    time = 0
    outage = (14000, 17000)
    for number in range(110):
        burst = 17000 <= time < 20000
        size = 1460 if burst else rng.randint(200, 900)
        time += link_time_ns(size) if burst else rng.randint(450, 650)
        stream = number % num_streams
        packet = senders[stream].next(size)
        time_a = time
        time_b = time + lag + rng.randint(0, 100)
        if outage[0] <= time < outage[1] or rng.random() < 0.07:
            time_a = None
        elif rng.random() < 0.04:
            time_b = None
        links.both(packet, time_a, time_b)
    return Case(configs, links.wire())


def lock(num_streams=dm.NUM_STREAMS):
    rng = random.Random(4)
    configs = stream_configs(cycle([5000, 2000], num_streams))
    links = Links()

    # Stream 0: random first number, then a sender restart after a pause that
    # drains the window. The 64th header outside the window relocks the stream
    # 16 numbers before the wrap, which it then runs through with losses on
    # both sides of 0.
    sender = new_sender(configs, 0, rng.getrandbits(16), 8, rng)
    time = 0
    for _ in range(20):
        time += 420
        links.both(sender.next(random_size(rng, 100, 400)), time, time + 150)
    time += 7000
    sender.restart(dm.SEQ_MOD - 48, rng)
    for _ in range(60):
        time += 420
        packet = sender.next(random_size(rng, 64, 400))
        time_a, time_b = time, time + 150
        if packet.seq in (65534, 1):
            time_a = time_b = None
        elif packet.seq in (65535, 0):
            time_a = None
        links.both(packet, time_a, time_b)

    # Stream 0 again once the window has drained: window edges. Head+63 is
    # kept, head+64 is ahead and dropped, and after the window has drained
    # head+64 is declared lost. Its copies that come after that are late.
    packets = [sender.next(64) for _ in range(80)]
    time += 7000
    for index in [0, 63, 64] + list(range(1, 63)):
        time += 60
        links.both(packets[index], time, time + 30)
    time += 8000
    for index in range(65, 80):
        time += 300
        links.both(packets[index], time, time + 30)
    time += 1000
    links.both(packets[64], time, time + 30)

    # Stream 1: a slow stream, one packet every 5 us against a 2 us delay. A
    # gap is declared lost only once the packet after it is due.
    sender = new_sender(configs, 1, rng.getrandbits(16), 4, rng)
    time = 500
    for number in range(9):
        time += 5000
        packet = sender.next(random_size(rng, 64, 400))
        if number in (3, 5, 6):
            continue
        links.both(packet, time, time + 400)
    return Case(configs, links.wire())


def exhaust(num_streams=dm.NUM_STREAMS):
    rng = random.Random(5)
    configs = stream_configs([2000] * (num_streams - 1) + [10000])
    senders = [new_sender(configs, stream, rng.getrandbits(16), 10, rng)
               for stream in range(num_streams)]
    short_delay = range(num_streams - 1)
    links = Links()
    lag = 1000

    def closing_packets(time):
        # Two packets per stream after the drain, so that the copies that ran
        # out of room are declared lost.
        for stream in range(num_streams):
            for _ in range(2):
                time += 400
                links.both(senders[stream].next(200), time, time + lag)
        return time

    # Pages: full-size packets at line rate while the decoder holds tready low
    # from before the first due time until after the last copy. Nothing is
    # freed meanwhile, so 22 packets fit and every later copy runs out. Link B
    # repeats only the packets around that point, to keep the case short.
    time = 0
    for number in range(30):
        time += link_time_ns(1460)
        time_b = time + lag if number >= 18 or number % 4 == 0 else None
        links.both(senders[rng.choice(short_delay)].next(1460), time, time_b)
    stalls = [(1000, time + lag + 1500)]
    time = closing_packets(time + 10000)

    # Descriptors: one-page packets of every stream, so the 128 descriptors
    # run out first. At two streams the windows alone hold 128 packets, and
    # the descriptors run out only because released records wait for the
    # stalled reader. The first packet to fall due is 25 words long. The
    # reader stops inside it with its output buffer full and frees nothing
    # before the stall ends, so the outcome does not depend on the depth of
    # that buffer.
    time += 6000
    start = time
    number = 0
    while time < start + 6500:
        time += link_time_ns(48)
        stream = number % num_streams
        size = rng.randint(16, 48)
        links.both(senders[stream].next(400 if number == 0 else size), time, time + lag)
        number += 1
    stalls.append((start + 500, time + lag + 1500))
    time = closing_packets(time + 8000)

    # Early release: the last stream against a 10 us delay at twice the line
    # rate, every packet on one link only. The free pages fall below 48 long
    # before anything is due.
    time += 6000
    last = senders[num_streams - 1]
    for number in range(12):
        time += link_time_ns(1460)
        links.both(last.next(1460), time, None)
        links.both(last.next(1460), None, time + 100)
    return Case(configs, links.wire(), stalls=stalls)


def collide(num_streams=dm.NUM_STREAMS):
    rng = random.Random(6)
    configs = stream_configs([8] * (num_streams - 1) + [400])
    senders = [new_sender(configs, stream, rng.getrandbits(16), 6, rng)
               for stream in range(num_streams)]
    links = Links()
    time = 0
    for _ in range(160):
        time += rng.randint(60, 500)
        stream = rng.choice([0] + list(range(num_streams)))
        packet = senders[stream].next(rng.choice([16, 32, rng.randint(17, 300)]))
        pick = rng.random()
        if pick < 0.1:
            links.both(packet, time, time, error_a=True)
        elif pick < 0.2:
            links.both(packet, time, time, error_b=True)
        elif pick < 0.24:
            links.both(packet, time, time, error_a=True, error_b=True)
        else:
            links.both(packet, time, time)
    return Case(configs, links.wire())


def workload(num_streams=dm.NUM_STREAMS):
    rng = random.Random(7)
    configs = stream_configs(cycle([2500, 3000, 3500, 4000], num_streams))
    senders = [new_sender(configs, stream, rng.getrandbits(16), 12, rng)
               for stream in range(num_streams)]
    links = Links()
    time = 0
    while time < 14000:
        size = random_size(rng)
        stream = rng.randrange(num_streams)
        packet = senders[stream].next(size)
        time_a = time
        time_b = time + rng.randint(250, 350)
        if rng.random() < 0.02:
            time_a = None
        elif rng.random() < 0.02:
            time_b = None
        links.both(packet, time_a, time_b)
        time += link_time_ns(size)
    return Case(configs, links.wire())


def idle(num_streams=dm.NUM_STREAMS):
    rng = random.Random(8)
    configs = stream_configs([2000] * num_streams, enable=False)
    links = Links()
    for path in (0, 1):
        time = 0
        while time < 3000:
            size = random_size(rng, 64)
            links.foreign(path, time, size, rng)
            time += link_time_ns(size)
    senders = [new_sender(configs, stream, rng.getrandbits(16), 4, rng)
               for stream in range(num_streams)]
    for number in range(8):
        links.both(senders[number % num_streams].next(400), 3200 + 600 * number,
                   3300 + 600 * number)
    return Case(configs, links.wire())


SCENARIOS = {
    "workload": workload,
    "idle": idle,
    "loss_reorder": loss_reorder,
    "copy_error": copy_error,
    "skew": skew,
    "lock": lock,
    "exhaust": exhaust,
    "collide": collide,
}
