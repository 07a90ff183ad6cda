import itertools
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import djr_model as dm                  # noqa: E402
import djr_scenarios as sc              # noqa: E402
import gen_cases                        # noqa: E402

CASES = ROOT / "tests" / "cases"
NS = dm.NUM_STREAMS
LAST = NS - 1
EXTREMES = [-32768, -32767, -3, -1, 0, 1, 2, 32766, 32767]


# CONCEALMENT ARITHMETIC

def test_rebuild_examples():
    assert dm.rebuild_chain([10, -3, 7, 0], 5, False, False) == [7, 2, 4, 2]
    assert dm.rebuild_chain([-3, 0, 0, 0], 0, False, False) == [-2, -1, -1, -1]
    assert dm.rebuild_chain([-32768] * 4, -32768, False, False) == [-32768] * 4
    assert dm.rebuild_chain([32767] * 4, 32767, False, False) == [32767] * 4
    assert dm.rebuild_chain([32767] * 4, -32768, False, False) == [-1, 16383, 24575, 28671]


def test_rebuild_edges():
    above = [100, -50, 20, 7]
    assert dm.rebuild_chain(above, 9, True, False) == [100, 25, 22, 14]
    assert dm.rebuild_chain(above, 9, False, True) == [9, 9, 9, 9]
    assert dm.rebuild_chain(above, 9, True, True) == [0, 0, 0, 0]


def test_closed_form_matches_chain():
    rng = random.Random(11)
    for sol, frow in itertools.product((False, True), repeat=2):
        for above in itertools.product(EXTREMES, repeat=4):
            for left in (-32768, -1, 0, 32767):
                assert dm.rebuild_closed_form(list(above), left, sol, frow) == \
                    dm.rebuild_chain(list(above), left, sol, frow)
        for _ in range(2000):
            above = [rng.randint(-32768, 32767) for _ in range(4)]
            left = rng.randint(-32768, 32767)
            result = dm.rebuild_closed_form(above, left, sol, frow)
            assert result == dm.rebuild_chain(above, left, sol, frow)
            assert all(-32768 <= value <= 32767 for value in result)


def tuser(stream, lost=0, low=1, sol=0, sop=0, frow=0):
    return (stream << dm.CU_STR_LSB) | lost | (low << 1) | (sol << 2) | (sop << 3) | (frow << 4)


def test_design_stream_count(tmp_path):
    top = tmp_path / "top.sv"
    top.write_text("module top #(\n  parameter int NUM_STREAMS = 3\n) ();\nendmodule\n")
    assert dm.design_streams(top) == 3
    top.write_text("module top ();\nendmodule\n")
    with pytest.raises(ValueError):
        dm.design_streams(top)
    assert 2 <= NS <= 6


def test_conceal_model_row_store():
    model = dm.ConcealModel(NS)
    row = [dm.pack_lanes([4 * beat + lane for lane in range(4)]) for beat in range(16)]

    # Received first row, then a lost row rebuilt from it.
    for beat, value in enumerate(row):
        assert model.step(tuser(1, sol=beat == 0, sop=beat == 0, frow=1), value) == \
            (tuser(1, sol=beat == 0, sop=beat == 0, frow=1), value)
    out = [model.step(tuser(1, lost=1, sol=beat == 0, sop=beat == 0), 0xDEAD)[1]
           for beat in range(16)]
    assert dm.unpack_lanes(out[0]) == [0, 0, 1, 2]
    assert dm.unpack_lanes(out[1]) == dm.rebuild_chain([4, 5, 6, 7], 2, False, False)

    # The rebuilt row was written back and feeds the next one.
    again = model.step(tuser(1, lost=1, sol=1, sop=1), 0)[1]
    assert dm.unpack_lanes(again) == dm.rebuild_chain(dm.unpack_lanes(out[0]), 0, True, False)


def test_conceal_high_band_and_index():
    model = dm.ConcealModel(NS)
    low = dm.pack_lanes([8, 8, 8, 8])
    model.step(tuser(0, sol=1, sop=1, frow=1), low)
    model.step(tuser(0, low=0, sol=1), dm.pack_lanes([1, 1, 1, 1]))
    model.step(tuser(0, sol=1), dm.pack_lanes([16, 16, 16, 16]))

    # A lost high-band beat is zero and does not move the beat index.
    assert model.step(tuser(0, lost=1, low=0, sol=1, sop=1), 123)[1] == 0
    first = model.step(tuser(0, lost=1, sol=1), 0)[1]
    assert dm.unpack_lanes(first) == [8, 8, 8, 8]
    second = model.step(tuser(0, lost=1, sol=1), 0)[1]
    assert dm.unpack_lanes(second) == [16, 16, 16, 16]


def test_conceal_region_limit():
    model = dm.ConcealModel(NS)
    region = 512 // NS
    assert model.region == region
    assert (dm.ConcealModel(2).region, dm.ConcealModel(3).region) == (256, 170)
    for beat in range(region + 2):
        model.step(tuser(LAST, sol=beat == 0, sop=beat == 0, frow=1), dm.pack_lanes([50] * 4))
    out = [model.step(tuser(LAST, lost=1, sol=beat == 0, sop=beat == 0), 0)[1]
           for beat in range(region + 2)]
    assert dm.unpack_lanes(out[region - 1]) == [50, 50, 50, 50]
    # Beats past the region have no row above and repeat their left neighbour.
    assert dm.unpack_lanes(out[region]) == [50, 50, 50, 50]
    model.step(tuser(LAST, sol=1, sop=1), dm.pack_lanes([-7] * 4))
    for beat in range(1, region + 1):
        model.step(tuser(LAST), dm.pack_lanes([-7] * 4))
    last = model.step(tuser(LAST, lost=1), 0)[1]
    assert dm.unpack_lanes(last) == [-7, -7, -7, -7]


# COMMITTED VECTORS

def conceal_mismatches(inputs, expected):
    model = dm.ConcealModel(dm.NUM_STREAMS)
    got = [model.step(user, data) for user, data in inputs]
    if len(got) != len(expected):
        return [("length", len(got), len(expected))]
    return [(index, a, b) for index, (a, b) in enumerate(zip(got, expected)) if a != b]


def test_conceal_files_match_model():
    inputs = gen_cases.read_coefficients(CASES / "conceal_in.hex")
    expected = gen_cases.read_coefficients(CASES / "conceal_out.hex")
    assert 1000 < len(inputs) < 4096
    assert conceal_mismatches(inputs, expected) == []
    assert {user >> dm.CU_STR_LSB for user, _ in inputs} == set(range(NS))


def test_corrupted_conceal_vector_is_caught():
    inputs = gen_cases.read_coefficients(CASES / "conceal_in.hex")
    expected = gen_cases.read_coefficients(CASES / "conceal_out.hex")
    index = next(i for i, (user, _) in enumerate(inputs) if user & 3 == 3)
    user, data = expected[index]
    expected[index] = (user, data ^ 1)
    assert conceal_mismatches(inputs, expected) == [(index, (user, data), (user, data ^ 1))]
    with pytest.raises(AssertionError):
        assert conceal_mismatches(inputs, expected) == []


def test_conceal_vectors_replay_back_to_back():
    inputs = gen_cases.read_coefficients(CASES / "conceal_in.hex")
    expected = gen_cases.read_coefficients(CASES / "conceal_out.hex")
    assert conceal_mismatches(inputs * 2, expected * 2) == []


def test_conceal_vectors_cover_edges():
    inputs = gen_cases.read_coefficients(CASES / "conceal_in.hex")
    # {frow, sol, low} of the lost beats: every edge rule and the high band
    seen = {user & 0x16 for user, _ in inputs if user & 1}
    assert seen == {0x00, 0x02, 0x06, 0x12, 0x16, 0x04, 0x10, 0x14}
    lanes = [lane for _, data in inputs for lane in dm.unpack_lanes(data)]
    assert -32768 in lanes and 32767 in lanes
    # A lost row of the last stream reaches past its region of the row store.
    model = dm.ConcealModel(NS)
    beyond = 0
    for user, data in inputs:
        stream = user >> dm.CU_STR_LSB
        if user & (1 << dm.CU_SOP):
            model.beat_index[stream] = 0
        index = model.beat_index[stream]
        model.step(user, data)
        if user & 3 == 3 and not user & (1 << dm.CU_FROW) and index >= model.region:
            beyond += 1
    assert beyond >= 8


def test_generated_files_are_current():
    files = gen_cases.all_files()
    on_disk = {path.name for path in CASES.glob("*.hex")}
    assert on_disk == set(files)
    for name, lines in files.items():
        text = (CASES / name).read_text()
        assert text.splitlines()[0] == gen_cases.BANNER
        assert text == "\n".join(lines) + "\n", name


# PACKET CONTENT

def test_packet_bytes():
    data = dm.build_packet(2, 0x1234, 40, 0xA1B2C3D4, 97, 0x01020304, frame_count=9,
                           last=True, packet_count=3)
    assert data[:16] == bytes([0x80, 0xE1, 0x12, 0x34, 1, 2, 3, 4, 0xA1, 0xB2, 0xC3, 0xD4,
                               0xA2, 0x40, 0x00, 0x03])
    assert data[16] == (0x1234 * 7 + 0 + 2 * 31) & 0xFF
    assert data[39] == (0x1234 * 7 + 23 + 2 * 31) & 0xFF
    header = dm.parse_header(data)
    assert (header.seq, header.frame_count, header.last, header.marker) == (0x1234, 9, 1, 1)


def test_checksum():
    assert dm.packet_checksum(bytes([1, 0, 0, 0, 1, 0, 0, 0])) == 0x3
    assert dm.packet_checksum(bytes([0, 0, 0, 0x80, 0, 0, 0, 0, 5])) == 0x7
    assert dm.packet_checksum(b"\xff\xff\xff\xff" * 2) == 0


def test_sizes():
    assert (dm.beats_of(1460), dm.words_of(1460), dm.pages_of(1460)) == (183, 92, 23)
    assert (dm.words_of(16), dm.pages_of(16), dm.pages_of(65)) == (1, 1, 2)


# PACKET PATH

def config(delays=(250,)):
    delays = list(delays) + [250] * (NS - len(delays))
    return sc.stream_configs([8 * delay for delay in delays])


def sender(configs, stream, first_seq=100):
    return sc.Sender(configs[stream], stream, first_seq, 4, random.Random(stream))


def run(configs, links, stalls=(), **options):
    return sc.run_case(sc.Case(configs, links.wire(), stalls=list(stalls)), **options)


def outcome_of(result, stream=0):
    return [(r.seq, r.loss) for r in result.per_stream().get(stream, [])]


def steady(configs, links, packets, start=0, period=500, lag=100, faults=None):
    for index, packet in enumerate(packets):
        time = start + index * period
        options = (faults or {}).get(index, {})
        time_a = None if options.get("drop_a") else time
        time_b = None if options.get("drop_b") else time + lag
        links.both(packet, time_a, time_b, error_a=options.get("error_a", False),
                   error_b=options.get("error_b", False))


def test_in_order_release_and_timing():
    configs = config()
    links = sc.Links()
    stream = sender(configs, 0)
    packets = [stream.next(300) for _ in range(5)]
    steady(configs, links, packets)
    result = run(configs, links)
    assert outcome_of(result) == [(100 + n, False) for n in range(5)]
    record = result.records[0]
    assert record.data == packets[0].data()
    assert record.time_ns >= record.due_ns >= 2000


def test_loss_needs_a_later_due_packet():
    configs = config()
    stream = sender(configs, 0)
    packets = [stream.next(200) for _ in range(4)]

    links = sc.Links()
    steady(configs, links, packets, faults={3: dict(drop_a=True, drop_b=True)})
    assert outcome_of(run(configs, links)) == [(100, False), (101, False), (102, False)]

    links = sc.Links()
    steady(configs, links, packets, faults={1: dict(drop_a=True, drop_b=True)})
    result = run(configs, links)
    assert outcome_of(result) == [(100, False), (101, True), (102, False), (103, False)]
    loss = result.records[1]
    assert loss.time_ns >= 500 + 100 + 2000


def test_error_copy_replaced_by_other_path():
    configs = config()
    stream = sender(configs, 0)
    packets = [stream.next(1000) for _ in range(3)]
    for lag in (50, 1500):
        links = sc.Links()
        steady(configs, links, packets, lag=lag, faults={1: dict(error_a=True)})
        result = run(configs, links)
        assert outcome_of(result) == [(100, False), (101, False), (102, False)]
        assert result.records[1].data == packets[1].data()

    links = sc.Links()
    steady(configs, links, packets, lag=50, faults={1: dict(error_a=True, error_b=True)})
    assert outcome_of(run(configs, links)) == [(100, False), (101, True), (102, False)]


def test_window_edges_and_wrap():
    configs = config((600,) * NS)
    stream = sender(configs, 1, first_seq=65500)
    packets = [stream.next(64) for _ in range(70)]
    links = sc.Links()
    for index, number in enumerate([0, 63, 64] + list(range(1, 63))):
        links.both(packets[number], 60 * index, 60 * index + 20)
    links.both(packets[65], 8000, 8020)
    result = run(configs, links)
    seqs = [(packet.seq, False) for packet in packets[:64]]
    assert outcome_of(result, 1) == seqs + [(packets[64].seq, True), (packets[65].seq, False)]
    assert result.streams[1].counters["ahead"] == 2
    assert packets[40].seq == 4


def test_relock_after_64_headers():
    configs = config()
    stream = sender(configs, LAST, first_seq=1000)
    links = sc.Links()
    old = [stream.next(100) for _ in range(3)]
    stream.restart(30000, random.Random(5))
    new = [stream.next(100) for _ in range(40)]
    steady(configs, links, old, period=300)
    steady(configs, links, new, start=6000, period=300, lag=100)
    result = run(configs, links)
    # Headers alternate between the links, so the 64th is B's copy of the 32nd.
    assert outcome_of(result, LAST) == [(1000, False), (1001, False), (1002, False)] + \
        [(30000 + n, False) for n in range(31, 40)]
    assert result.streams[LAST].counters["late"] + result.streams[LAST].counters["ahead"] == 63


def test_no_relock_while_packets_held():
    configs = config((2000,))
    stream = sender(configs, 0, first_seq=7)
    links = sc.Links()
    old = [stream.next(100) for _ in range(2)]
    stream.restart(20000, random.Random(5))
    new = [stream.next(100) for _ in range(45)]
    steady(configs, links, old, period=300)
    steady(configs, links, new[:40], start=1000, period=100, lag=40)
    steady(configs, links, new[40:], start=20000, period=300, lag=40)
    result = run(configs, links)
    # The old packets are held for 16 us. Headers meanwhile only saturate the
    # count, and the first one after the window empties relocks.
    assert outcome_of(result) == [(7, False), (8, False)] + [(20040 + n, False) for n in range(5)]


def test_parser_checks():
    configs = config()
    stream = sender(configs, LAST)
    faults = ["version", "padding", "pt", "marker", "foreign", "short"]
    packets = [stream.next(200) for _ in range(len(faults) + 1)]
    links = sc.Links()
    for index, fault in enumerate(faults):
        links.both(packets[index], 500 * index, 500 * index + 50, fault_a=fault, fault_b=fault)
    links.both(packets[-1], 500 * len(faults), None)
    result = run(configs, links)
    assert outcome_of(result, LAST) == [(packets[-1].seq, False)]
    counters = result.parsers[0].counters
    assert counters["no_match"] == 1
    assert counters["bad_header"] == 5
    assert counters["forwarded"] == 1


def test_timestamp_check():
    configs = config()
    stream = sender(configs, 0)
    packets = [stream.next(200) for _ in range(3)]
    links = sc.Links()
    links.both(packets[0], 0, None)
    links.both(packets[1], 500, None, fault_a="timestamp")
    links.both(packets[2], 1000, None)
    result = run(configs, links)
    assert outcome_of(result) == [(100, False), (101, True), (102, False)]


def test_first_packet_after_reset_is_discarded():
    configs = config()
    parser = dm.ParserModel(configs)
    good = sender(configs, 0).next(100).data()
    assert parser.accept(dm.WirePacket(0, good)) is None
    assert parser.accept(dm.WirePacket(100, good))[0] == 0


def test_page_exhaustion_under_stall():
    configs = config()
    stream = sender(configs, 0)
    packets = [stream.next(1460) for _ in range(26)]
    links = sc.Links()
    steady(configs, links, packets, period=600, lag=1000)
    result = run(configs, links, stalls=[(500, 20000)])
    got = outcome_of(result)
    assert got[:22] == [(100 + n, False) for n in range(22)]
    assert all(loss for _, loss in got[22:])
    assert result.min_free_pages == 0


def descriptor_burst(size):
    configs = config()
    senders = [sender(configs, s) for s in range(NS)]
    links = sc.Links()
    for number in range(150):
        links.both(senders[number % NS].next(size), 40 * number, 40 * number + 1000)
    for index, s in enumerate(senders):
        links.both(s.next(size), 12000 + 100 * index, None)
    return configs, links


@pytest.mark.parametrize("size, buffered", [(32, 4), (16, 9)])
def test_descriptor_exhaustion_under_stall(size, buffered):
    configs, links = descriptor_burst(size)
    result = run(configs, links, stalls=[(300, 9000)])
    released = sum(not record.loss for record in result.records)
    # The reader fills its nine output beats during the stall and frees the
    # packets it has read completely, so as many more copies are kept. At two
    # streams the windows hold only 128 packets, and the descriptors run out
    # because the released records waiting for the reader keep theirs.
    assert released == 128 + buffered + NS
    assert result.min_free_descs == 0

    held = run(configs, links, stalls=[(300, 9000)], output_beats=0)
    assert sum(not record.loss for record in held.records) == 128 + NS


def test_chain_free_pace():
    model = dm.PacketPathModel(config(), free_delay_ns=10)
    model.release_pool(3, True)
    model.release_pool(2, False)
    frees = sorted((time, args) for time, kind, _, args in model.events if kind == dm.EV_FREE)
    step = dm.FREE_PAGE_PS
    assert frees == [(10000, (0, 1)), (10000, (1, 0)), (10000 + step, (1, 0)),
                     (10000 + 2 * step, (1, 0)), (10000 + 3 * step, (1, 0)),
                     (10000 + 4 * step, (1, 0))]


def test_stability_check_covers_output_buffer():
    configs, links = descriptor_burst(32)
    with pytest.raises(AssertionError, match="output_beats': 0"):
        sc.check_stable(sc.Case(configs, links.wire(), stalls=[(300, 9000)]))


def test_early_release_when_pool_low():
    configs = config((1250,))
    stream = sender(configs, 0)
    links = sc.Links()
    for number in range(30):
        time = 240 * number
        links.both(stream.next(1460), time, None)
        links.both(stream.next(1460), None, time + 120)
    result = run(configs, links)
    assert [r.loss for r in result.records] == [False] * 60
    early = [r for r in result.records if r.early]
    assert early and all(r.time_ns < r.due_ns for r in early)
    assert result.min_free_pages < dm.POOL_LOW_PAGES


def test_stability_check_catches_a_race():
    configs = config()
    stream = sender(configs, 0)
    packets = [stream.next(200) for _ in range(3)]
    links = sc.Links()
    links.both(packets[0], 0, None)
    links.both(packets[2], 100, None)
    # The missing packet arrives on the other link just after the packet
    # behind it is due, so a header latency on link A alone changes the outcome.
    links.both(packets[1], None, 2115)
    with pytest.raises(AssertionError, match="depends on timing"):
        sc.check_stable(sc.Case(configs, links.wire()))


# COMMITTED PACKET CASES

@pytest.mark.parametrize("name", list(sc.SCENARIOS))
def test_packet_files_replay(name):
    configs, stalls = gen_cases.read_config(CASES / ("packets_%s_cfg.hex" % name))
    paths = [gen_cases.read_path(CASES / ("packets_%s_%s.hex" % (name, label)))
             for label in "ab"]
    for packets in paths:
        for first, second in zip(packets, packets[1:]):
            assert second.time_ns >= first.time_ns + sc.link_time_ns(len(first.data))
    model = dm.PacketPathModel(configs, stalls=stalls)
    result = model.run(paths)
    records, end_ns = gen_cases.read_expected(CASES / ("packets_%s_exp.hex" % name))
    got = [(r.stream, r.seq, r.loss, r.length, dm.packet_checksum(r.data) if not r.loss else 0)
           for stream, rs in sorted(result.per_stream().items()) for r in rs]
    assert got == [(r["stream"], r["seq"], r["kind"] == gen_cases.KIND_LOSS, r["length"],
                    r["checksum"]) for r in records]
    assert end_ns > max([r["time_ns"] for r in records], default=0)
    for record in result.records:
        if not record.loss:
            header = dm.parse_header(record.data)
            assert header.seq == record.seq
            assert record.data[16:] == bytes(dm.payload_byte(record.stream, record.seq, k)
                                             for k in range(record.length - 16))


def test_corrupted_expected_record_is_caught(tmp_path):
    source = (CASES / "packets_loss_reorder_exp.hex").read_text().splitlines()
    index = next(i for i, line in enumerate(source) if not line.startswith("//"))
    line = source[index]
    source[index] = line[:20] + "%04x" % ((int(line[20:24], 16) + 1) & 0xFFFF) + line[24:]
    corrupted = tmp_path / "exp.hex"
    corrupted.write_text("\n".join(source) + "\n")
    good, _ = gen_cases.read_expected(CASES / "packets_loss_reorder_exp.hex")
    bad, _ = gen_cases.read_expected(corrupted)
    assert good != bad
    assert [r for r in good if r not in bad] == [good[0]]
