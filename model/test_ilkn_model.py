# Reference model tests

import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ilkn_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "ilkn_pkg.sv"
CRC_PACKAGE = REPOSITORY / "rtl" / "ilkn_crc_pkg.sv"

# CRCs of single words from the initial value, cross-checked against the RTL package
KNOWN_CRCS = [
    (0x0000_0000_0000_0000, 0xCFBB28, 0xAEB2EBCE),
    (0xFFFF_FFFF_FFFF_FFFF, 0x8BEA9E, 0x1C2D19ED),
    (0x0123_4567_89AB_CDEF, 0x1FE7A2, 0x141AC92C),
    (0x8000_0000_0000_0001, 0x1B4926, 0x54D0B81D),
]


# Independent CRC by polynomial division: (message * x^width + init * x^length) mod poly
def division_crc(message, length, width, poly, init):
    remainder = message << width ^ init << length
    divisor = 1 << width | poly
    for bit in range(length + width - 1, width - 1, -1):
        if remainder >> bit & 1:
            remainder ^= divisor << (bit - width)
    return remainder


def division_crc_words(words, width, poly):
    message = 0
    for word in words:
        message = message << 64 | word
    return division_crc(message, 64 * len(words), width, poly, (1 << width) - 1)


def reflect(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


def test_division_crc_gives_published_check_values():
    check = b"123456789"
    message = int.from_bytes(check, "big")

    # CRC-24/INTERLAKEN has the same polynomial and initial value, and a final inversion
    assert division_crc(message, 72, 24, 0x328B63, 0xFFFFFF) ^ 0xFFFFFF == 0xB4F3E6

    # CRC-32C reflects its input bytes and its result, and inverts the result
    reflected = int.from_bytes(bytes(reflect(byte, 8) for byte in check), "big")
    crc = division_crc(reflected, 72, 32, 0x1EDC6F41, 0xFFFF_FFFF)
    assert reflect(crc, 32) ^ 0xFFFF_FFFF == 0xE306_9283


@pytest.mark.parametrize("word, expected24, expected32", KNOWN_CRCS)
def test_known_word_crcs(word, expected24, expected32):
    assert model.crc24([word]) == expected24 == division_crc_words([word], 24, 0x328B63)
    assert model.crc32([word]) == expected32 == division_crc_words([word], 32, 0x1EDC6F41)


def test_crcs_match_division_over_word_sequences():
    generator = random.Random(1)
    for length in range(1, 6):
        words = [generator.getrandbits(64) for _ in range(length)]
        assert model.crc24(words) == division_crc_words(words, 24, 0x328B63)
        assert model.crc32(words) == division_crc_words(words, 32, 0x1EDC6F41)


def test_crcs_match_rtl_package(tmp_path):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is needed to run the RTL CRC functions"
    lines = [f"$display(\"%06h %08h\", crc24_word(24'hFFFFFF, 64'h{word:016x}), crc32_word(32'hFFFFFFFF, 64'h{word:016x}));"
             for word, _, _ in KNOWN_CRCS]
    bench = tmp_path / "crc_bench.sv"
    bench.write_text("module crc_bench;\n  import ilkn_pkg::*;\n  initial begin\n    "
                     + "\n    ".join(lines) + "\n    $finish;\n  end\nendmodule\n")
    subprocess.run([verilator, "--binary", "-Wno-fatal", "--Mdir", str(tmp_path / "obj"), "-o", "crc_bench",
                    str(CRC_PACKAGE), str(PACKAGE), str(bench)], check=True, capture_output=True)
    output = subprocess.run([str(tmp_path / "obj" / "crc_bench")], check=True, capture_output=True, text=True).stdout
    results = re.findall(r"^([0-9a-f]{6}) ([0-9a-f]{8})$", output, re.MULTILINE)
    assert [(int(a, 16), int(b, 16)) for a, b in results] == [(c24, c32) for _, c24, c32 in KNOWN_CRCS]


def test_package_constants_match_model():
    text = PACKAGE.read_text()

    def value(name):
        literal = re.search(rf"\b{name}\s*=\s*([^;]+);", text).group(1).replace("_", "")
        sized = re.fullmatch(r"\d*'([hbd])([0-9a-fA-F]+)", literal)
        return int(sized.group(2), {"h": 16, "b": 2, "d": 10}[sized.group(1)]) if sized else int(literal)

    assert value("SYNC_WORD") == model.SYNC_WORD
    assert value("SKIP_WORD") == model.SKIP_WORD
    assert value("DIAG_TAG") == model.DIAG_TAG
    assert value("HEADER_DATA") == model.HEADER_DATA
    assert value("HEADER_CONTROL") == model.HEADER_CONTROL
    assert value("BLOCKS") == model.BLOCKS
    word = model.ControlWord(burst=True, sop=True, eop=True, last_bytes=5, stop=True, page=3, xon=1, channel=1).pack()
    for name, lsb in [("CW_BURST", 62), ("CW_SOP", 61), ("CW_EOP", 60), ("CW_STOP", 54), ("CW_XON_LSB", 35),
                      ("CW_CHANNEL_LSB", 24)]:
        assert value(name) == lsb and word >> lsb & 1
    assert value("CW_BYTES_LSB") == 56 and word >> 56 & 0xF == 5
    assert value("CW_PAGE_LSB") == 51 and word >> 51 & 0x7 == 3


def test_control_word_layout():
    word = model.ControlWord(burst=True, sop=True, eop=True, last_bytes=16, stop=False, page=2, xon=0x8001,
                             channel=62).pack()
    assert word == (1 << 63 | 1 << 62 | 1 << 61 | 1 << 60 | 2 << 51 | 0x8001 << 35 | 62 << 24)

    # An idle word without EOP sends no byte count or channel
    idle = model.ControlWord(last_bytes=7, channel=9, page=1).pack()
    assert idle == 1 << 63 | 1 << 51


def test_control_word_round_trip():
    generator = random.Random(2)
    for _ in range(200):
        fields = model.ControlWord(burst=True, sop=generator.random() < 0.5, eop=True,
                                   last_bytes=generator.randint(1, 16), stop=generator.random() < 0.5,
                                   page=generator.randrange(4), xon=generator.getrandbits(16),
                                   channel=generator.randrange(63), crc=generator.getrandbits(24))
        assert model.ControlWord.unpack(fields.pack()) == fields
    assert model.ControlWord.unpack(model.SYNC_WORD) is None


def test_control_word_crc_covers_burst_and_itself():
    data = [0x1111_2222_3333_4444, 0, 0xDEAD_BEEF_0000_0001]
    word = model.ControlWord(eop=True, last_bytes=3, page=1, xon=0xFFFF).pack()
    sealed = model.seal(word, model.crc24(data))
    assert sealed & 0xFFFFFF == division_crc_words(data + [word], 24, 0x328B63)
    assert model.crc24_good(sealed, model.crc24(data))

    # Every single-bit error in the burst or the word fails the check
    for bit in range(64):
        assert not model.crc24_good(sealed ^ 1 << bit, model.crc24(data))
        assert not model.crc24_good(sealed, model.crc24([data[0] ^ 1 << bit] + data[1:]))


def test_inversion_rule():
    encoder = model.LaneEncoder()

    # Running disparity 0: sent as is, then the disparity is that of the block
    block = encoder.encode(model.MASK64, False)
    assert block == model.HEADER_DATA << 64 | model.MASK64
    assert encoder.disparity == 63

    # Both positive: inverted, flag set
    block = encoder.encode(0xFFFF_FFFF_FFFF_FFF0, False)
    assert block == 1 << 66 | model.HEADER_DATA << 64 | 0xF
    assert encoder.disparity == 63 - 56 + 1

    # Opposite signs and balanced words: sent as is
    assert encoder.encode(0x0F, True) >> 66 == 0
    assert encoder.encode(0xFFFF_FFFF_0000_0000, True) >> 66 == 0


def test_disparity_stays_bounded_and_blocks_decode():
    generator = random.Random(3)
    encoder = model.LaneEncoder()
    running = 0
    for _ in range(2000):
        word = generator.choice([model.MASK64, 0, generator.getrandbits(64)])
        control = generator.random() < 0.3
        block = encoder.encode(word, control)
        running = max(-127, min(127, running + 2 * bin(block).count("1") - 67))
        assert encoder.disparity == running
        assert model.decode_block(block) == (word, control, True)
    assert model.decode_block(0b111 << 64 | 5) == (model.MASK64 ^ 5, False, False)


def test_gearbox_sends_least_significant_bit_first():
    generator = random.Random(4)
    blocks = [generator.getrandbits(67) for _ in range(32)]
    samples = model.gearbox(blocks, 134)
    assert samples[0] == blocks[0] & 0xFFFF
    assert samples[4] == (blocks[0] >> 64 | (blocks[1] & 0x1FFF) << 3)
    assert samples[67] == blocks[16] & 0xFFFF
    assert model.ungearbox(samples) == blocks


def transmit(packets, rows, metaframe_length=64, idle_words=1, starved_rows=()):
    lanes = model.TransmitLanes(model.stream_words(model.schedule(packets), idle_words=idle_words), metaframe_length,
                                starved_rows)
    rows = [lanes.next_row() for _ in range(rows)]
    samples = [model.gearbox([blocks[lane] for _, blocks in rows], 67 * len(rows) // 16) for lane in range(8)]
    return rows, samples


def test_metaframe_layout_and_striping():
    rows, _ = transmit([(3, bytes(range(64)))], 128)
    for index, (row, _) in enumerate(rows):
        kinds = {kind for _, _, kind in row}
        expected = {0: {"sync"}, 1: {"skip"}, 63: {"diag"}}.get(index % 64)
        assert kinds == expected if expected else not kinds & {"sync", "skip", "diag"}

    # Stream word k sits on lane k mod 8
    stream = model.stream_words(model.schedule([(3, bytes(range(64)))]), idle_words=1)
    expected_words = [next(stream)[0] for _ in range(16)]
    assert [word for word, _, _ in rows[2][0] + rows[3][0]] == expected_words


def test_diagnostic_word_carries_previous_metaframe_crc():
    rows, _ = transmit([(1, bytes(300))], 192)
    for lane in range(8):
        first = [row[lane][0] for row, _ in rows[0:63]]
        assert rows[63][0][lane][0] == 0x64 << 56 | 0xFFFF_FFFF
        assert rows[127][0][lane][0] == 0x64 << 56 | model.crc32(first)


def receive(samples, metaframe_length=64):
    words, errors = model.receive_lanes(samples, metaframe_length)
    path = model.ReceivePath()
    for word, control in words:
        path.word(word, control)
    return path, errors


def drain(path, channel):
    data = b""
    packets = []
    while path.queues[channel]:
        for tdata, tkeep, tlast, tuser in path.take(channel):
            data += tdata.to_bytes(16, "little")[:bin(tkeep).count("1")]
            if tlast:
                packets.append((data, tuser))
                data = b""
    return packets


@pytest.mark.parametrize("starved_rows", [(), (2, 3, 40, 70, 100)])
def test_link_round_trip(starved_rows):
    generator = random.Random(5)
    packets = [(generator.randrange(4), generator.randbytes(generator.randint(1, 300))) for _ in range(12)]
    _, samples = transmit(packets, 256, starved_rows=starved_rows)
    path, errors = receive(samples)
    assert errors == [0] * 8
    assert path.crc24_count == 0 and path.discard_count == 0
    for channel in range(4):
        assert drain(path, channel) == [(payload, False) for c, payload in packets if c == channel]
    assert path.free == model.BLOCKS


def test_lane_bit_error_is_caught():
    _, samples = transmit([(2, bytes(range(200)))] * 4, 256)
    samples[5][40] ^= 0x0100
    path, errors = receive(samples)
    assert errors[5] == 1 and sum(errors) == 1
    assert path.crc24_count == 1 and "crc24" in path.errors


def test_bad_header_on_control_word_is_caught_by_crc24():
    rows, samples = transmit([(2, bytes(range(200)))] * 4, 256)
    row_index, lane = next((r, lane) for r, (row, _) in enumerate(rows) for lane in range(8)
                           if row[lane][2] == "control" and r > 8)
    bit = 67 * row_index + 65
    samples[lane][bit // 16] ^= 1 << (bit % 16)
    path, errors = receive(samples)
    assert errors == [0] * 8
    assert path.crc24_count == 1


def idle_lanes(metaframes, metaframe_length=2048):
    lanes = model.TransmitLanes(model.stream_words([], stop=True), metaframe_length)
    rows = [lanes.next_row() for _ in range(metaframes * metaframe_length)]
    return [model.lane_bits([blocks[lane] for _, blocks in rows]) for lane in range(8)]


def test_header_search_holds_false_offsets_on_idle_lanes():
    # While the link is down the lanes carry idle control words and fill words only. Lanes 0 and 4 carry
    # the control words, the other lanes fill words alone.
    bits = idle_lanes(2)
    held = {lane: [offset for offset in range(-33, 34) if offset and model.header_search_holds(bits[lane], offset)[1]]
            for lane in range(8)}
    print(f"header search: false offsets held on idle lanes: {held}")
    for lane in (0, 4):
        assert {-2, -10, -11} <= set(held[lane])
    assert all(held[lane] for lane in range(8))

    # At the true boundary the header search locks at once and holds
    assert all(model.header_search_holds(bits[lane], 0) == (63, True) for lane in range(8))


def test_sync_search_finds_only_true_boundaries():
    # Idle lanes
    for lane, bits in enumerate(idle_lanes(3)):
        assert model.sync_offsets(bits) == [0, 67 * 2048, 2 * 67 * 2048], f"lane {lane}"

    # Loaded lanes, both polarities of the sync block among them
    generator = random.Random(9)
    packets = [(generator.randrange(47), generator.randbytes(generator.randint(1, 512))) for _ in range(200)]
    rows, _ = transmit(packets, 640)
    polarities = set()
    for lane in range(8):
        blocks = [blocks[lane] for _, blocks in rows]
        offsets = model.sync_offsets(model.lane_bits(blocks))
        assert offsets == [67 * row for row in range(0, 640, 64)], f"lane {lane}"
        polarities |= {blocks[row] >> 66 for row in range(0, 640, 64)}
    assert polarities == {0, 1}


def test_sync_search_fails_on_a_damaged_sync_block():
    bits = idle_lanes(1, 64)[0]
    damaged = bits[:5] + ("1" if bits[5] == "0" else "0") + bits[6:]
    assert model.sync_offsets(bits) == [0]
    assert model.sync_offsets(damaged) == []


def test_control_word_spacing():
    packets = [(0, bytes(16)), (1, bytes(40)), (2, bytes(256))]
    stream = model.stream_words(model.schedule(packets))
    words = [next(stream) for _ in range(80)]
    starts = [i for i, (_, control) in enumerate(words) if control]
    assert all(b - a >= 4 for a, b in zip(starts, starts[1:]))
    assert starts[:5] == [0, 4, 11, 44, 48]

    # EOP and the byte count ride on the next control word
    fields = [model.ControlWord.unpack(words[i][0]) for i in starts[:4]]
    assert [(f.burst, f.sop, f.channel) for f in fields[:3]] == [(True, True, 0), (True, True, 1), (True, True, 2)]
    assert [(f.eop, f.last_bytes) for f in fields[1:4]] == [(True, 16), (True, 8), (True, 16)]
    assert words[3] == (0, False)


def test_initial_credits_and_top_up():
    credits = model.TransmitCredits()
    pulses = [credits.step() for _ in range(70)]
    assert pulses == list(range(63)) + [63] * 4 + [None] * 3
    assert credits.pool == 128 - 63 - 4

    # A segment start borrows and the top-up follows in the next cycle
    credits.start_segment(7)
    assert credits.step() is None
    assert credits.step() == 7
    assert credits.held[7] == 1 and credits.borrowed[7] and credits.pool == 60


def test_grant_returns_credit_two_cycles_later_and_idle_channel_settles():
    credits = model.TransmitCredits()
    for _ in range(67):
        credits.step()
    credits.start_segment(4)
    credits.step()
    credits.step()
    credits.start_segment(4)
    credits.step()

    # No credit held: the first grant returns one two cycles later
    credits.grant(4)
    assert [credits.step() for _ in range(3)] == [None, None, 4]

    # One credit held: the second grant ends the borrow
    credits.grant(4)
    assert [credits.step() for _ in range(3)] == [None, None, None]
    assert credits.held[4] == 1 and not credits.borrowed[4] and credits.pool == 61


def test_grant_with_top_up_waiting_returns_unit_to_pool():
    credits = model.TransmitCredits()
    credits.step()
    credits.start_segment(0)

    # The top-up of channel 0 waits behind nothing but the cycle rule; grant before it leaves
    credits.grant(0)
    pulses = [credits.step() for _ in range(70)]
    assert pulses.count(0) == 1
    assert credits.held[0] == 1 and not credits.borrowed[0] and credits.pool == 61


def test_grant_return_takes_port_before_top_up():
    credits = model.TransmitCredits()
    for _ in range(67):
        credits.step()
    credits.start_segment(9)
    credits.step()
    credits.step()
    credits.start_segment(9)
    credits.grant(9)
    credits.step()
    credits.start_segment(2)
    assert [credits.step() for _ in range(3)] == [None, 9, 2]


def test_segment_without_credit_is_an_error():
    credits = model.TransmitCredits()
    with pytest.raises(model.ProtocolError):
        credits.start_segment(5)


def test_page_selection_bounds():
    generator = random.Random(6)
    calendar = model.CalendarSender()
    last_sent = [0] * 4
    changed_at = {}
    for index in range(4000):
        if generator.random() < 0.7:
            channel = generator.choice([0, 1, 17])
            calendar.set_xon(channel, not calendar.xon[channel])
            changed_at.setdefault(channel // 16, index)
        page, xon = calendar.next_page()
        assert xon == sum(calendar.xon[16 * page + i] << i for i in range(16))
        last_sent[page] = index
        if page in changed_at:
            assert index - changed_at.pop(page) < 2 * 4
        assert all(index - sent < 2 * 4 for sent in last_sent) or index < 8


def test_fast_hold_lasts_one_to_two_periods():
    for offset in (0, 1, 63):
        calendar = model.ReceivedCalendar()
        calendar.checked_word(0, 0xFFFF, False)
        for page in range(1, 4):
            calendar.checked_word(page, 0xFFFF, False)
        for _ in range(offset):
            calendar.step()
        calendar.fast(0, 0xFFFE, False)
        held = 0
        while not calendar.xon(0):
            calendar.step()
            held += 1
        assert model.FAST_HOLD <= held <= 2 * model.FAST_HOLD
        assert calendar.xon(1)


def test_checked_xon_applies_after_hold_and_all_pages_needed():
    calendar = model.ReceivedCalendar()
    for page in range(3):
        calendar.checked_word(page, 0xFFFF, False)
    assert not calendar.xon(0)
    calendar.checked_word(3, 0x7FFF, False)
    assert calendar.xon(0) and not calendar.xon(63)

    # A fast stop holds every channel; a newer checked word with stop clear applies after the hold
    calendar.fast(2, 0xFFFF, True)
    calendar.checked_word(2, 0xFFFF, True)
    calendar.checked_word(1, 0xFFFF, False)
    assert not calendar.xon(5)
    for _ in range(2 * model.FAST_HOLD):
        calendar.step()
    assert calendar.xon(5)
    calendar.alignment_loss()
    assert not calendar.xon(5)


def burst_stream(*bursts):
    """Build received stream words: each burst is (channel, sop, eop, beats, corrupt)."""
    words = []
    crc = model.CRC24_INIT
    previous_eop = False
    for channel, sop, eop, beats, corrupt in list(bursts) + [(None, False, False, 0, False)]:
        word = model.ControlWord(burst=channel is not None, sop=sop, channel=channel or 0, eop=previous_eop,
                                 last_bytes=16, page=0, xon=0xFFFF).pack()
        word = model.seal(word, crc) ^ corrupt
        words.append((word, True))
        crc = model.CRC24_INIT
        for beat in range(beats):
            for half in (beat, 0):
                words.append((half, False))
                crc = model.crc24([half], crc)
        previous_eop = eop
    return words


def run_path(*bursts, take_before=None, path=None):
    path = path or model.ReceivePath()
    path.crc = model.CRC24_INIT
    control_words = 0
    for word, control in burst_stream(*bursts):
        if control and take_before and control_words == take_before[0]:
            path.take(take_before[1])
        control_words += control
        path.word(word, control)
    return path


@pytest.mark.parametrize("bursts, discards", [
    ([(1, True, True, 2, False)], 0),
    ([(1, False, True, 2, False)], 1),
    ([(1, True, False, 2, False)], 1),
    ([(1, True, True, 17, False)], 1),
    # A new SOP on an open packet closes that packet and is kept
    ([(1, True, False, 16, False), (1, True, True, 1, False)], 0),
    ([(1, True, True, 2, True)], 1),
    ([(63, True, True, 1, False)], 1),
])
def test_receive_discard_rules(bursts, discards):
    path = run_path(*bursts)
    assert path.discard_count == discards
    assert path.free + sum(1 for queue in path.queues for block in queue if block.beats) == model.BLOCKS


def test_receive_reserve_and_threshold():
    path = run_path((1, True, False, 16, False), (1, False, False, 16, False),
                    path=model.ReceivePath(blocks=63, reserve=60, threshold=2))
    assert path.free == 61 and not path.stop()
    assert not path.local_xon(1) and path.local_xon(2)
    assert [good for _, good in path.control_words] == [True] * 3
    run_path((2, True, True, 1, False), path=path)
    assert path.free == 60 and path.stop()


def test_overflow_discards_and_closes_open_packet():
    path = run_path((1, True, False, 16, False), (1, False, True, 3, False),
                    path=model.ReceivePath(blocks=1, reserve=0))
    assert "overflow" in path.errors and path.discard_count == 1
    assert [(b.eop, b.error) for b in path.queues[1]] == [(False, False), (True, True)]
    assert path.discarding == {1} and path.free == 0


def test_crc24_failure_closes_open_packets():
    bursts = [(1, True, False, 16, False), (2, True, False, 16, False), (3, True, True, 1, False), (3, True, True, 1, True)]
    path = run_path(*bursts, take_before=(3, 2))
    assert path.crc24_count == 1 and path.discard_count == 2

    # Every open packet gets a separate close beat after its queued blocks
    assert [(b.eop, b.error) for b in path.queues[1]] == [(False, False), (True, True)]
    assert path.take(1)[-1][2:] == (False, False)
    assert path.take(1) == [(0, 0, True, True)]
    assert path.take(2) == [(0, 0, True, True)]
    assert path.discarding == {1, 2}


def test_configuration_commands():
    registers = model.ConfigRegisters()
    response = model.response_fields(registers.command(model.command_beat(0x01, 0x00, tag=0xBEEF)))
    assert response == {"opcode": 1, "address": 0, "tag": 0xBEEF, "value": 0x494C_4B01, "error": False}

    # Writes: limits, a read-only register, an unknown address and opcode
    def write(address, data):
        return model.response_fields(registers.command(model.command_beat(0x02, address, tag=7, data=data)))

    assert write(0x01, 10)["value"] == 64 and registers.restarts == 1
    assert write(0x03, 0)["value"] == 1
    assert write(0x00, 5) == {"opcode": 2, "address": 0, "tag": 7, "value": 0x494C_4B01, "error": False}
    assert write(0x0A, 5)["error"] and write(0x0A, 5)["value"] == 0
    assert model.response_fields(registers.command(model.command_beat(0x03, 0x01)))["error"]

    # ERROR clears by writing ones, counters clear on any write
    registers.flag("crc24")
    registers.flag("discard")
    registers.count("CRC24_COUNT")
    assert registers.link_error()
    assert write(0x05, 0x01)["value"] == 0x10
    assert write(0x06, 0x1234)["value"] == 0


def test_command_line_prints_words_and_samples(capsys):
    model.main(["--packets", "0:17,5:32", "--cycles", "9", "--metaframe", "64"])
    lines = capsys.readouterr().out.splitlines()
    assert lines[1].split()[3:] == ["sync", "78f678f678f678f6"]
    samples = [line.split() for line in lines if re.match(r"^\s+\d+\s+[0-9a-f]{4}\s", line)]
    assert samples[0][1:] == ["78f6"] * 8
    assert samples[4][1:] == ["f0f2"] * 8
    assert len(samples) == 9
