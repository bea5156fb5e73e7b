#!/usr/bin/env python3
# Sangamon-ILKN reference model

import argparse
from collections import deque
from dataclasses import dataclass, field

# Sizing
CHANNELS = 64
PAGES = (CHANNELS + 15) // 16
BLOCKS = 128
BLOCK_BEATS = 16
LANES = 8
IN_FLIGHT_RESERVE = 4
CONFIG_CREDITS = 4
FAST_HOLD = 64
GRANT_TO_CREDIT = 2

# Link format
MASK64 = (1 << 64) - 1
MASK67 = (1 << 67) - 1
HEADER_DATA = 0b01
HEADER_CONTROL = 0b10
SYNC_WORD = 0x78F6_78F6_78F6_78F6
SKIP_WORD = 0x1E1E_1E1E_1E1E_1E1E
DIAG_TAG = 0x64
METAFRAME_LENGTH = 2048
DISPARITY_LIMIT = 127
CRC24_POLY = 0x328B63
CRC32_POLY = 0x1EDC6F41
CRC24_INIT = 0xFFFFFF
CRC32_INIT = 0xFFFF_FFFF


class ProtocolError(Exception):
    pass


# CRCs over 64-bit words, bit 63 first, no final inversion
def crc_word(crc, word, poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for i in range(63, -1, -1):
        feedback = bool(crc & top) ^ bool((word >> i) & 1)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc24(words, crc=CRC24_INIT):
    for word in words:
        crc = crc_word(crc, word, CRC24_POLY, 24)
    return crc


def crc32(words, crc=CRC32_INIT):
    for word in words:
        crc = crc_word(crc, word, CRC32_POLY, 32)
    return crc


# Control words
@dataclass
class ControlWord:
    burst: bool = False
    sop: bool = False
    eop: bool = False
    last_bytes: int = 16
    stop: bool = False
    page: int = 0
    xon: int = 0
    channel: int = 0
    crc: int = 0

    def pack(self):
        word = 1 << 63
        word |= self.burst << 62 | self.sop << 61 | self.eop << 60
        if self.eop:
            word |= (self.last_bytes % 16) << 56
        word |= self.stop << 54 | self.page << 51 | self.xon << 35
        if self.burst:
            word |= self.channel << 24
        return word | self.crc

    @classmethod
    def unpack(cls, word):
        if not word >> 63:
            return None
        eop = bool(word >> 60 & 1)
        return cls(burst=bool(word >> 62 & 1), sop=bool(word >> 61 & 1), eop=eop,
                   last_bytes=((word >> 56 & 0xF) or 16) if eop else 16,
                   stop=bool(word >> 54 & 1), page=word >> 51 & 0x7, xon=word >> 35 & 0xFFFF,
                   channel=word >> 24 & 0x7F, crc=word & 0xFFFFFF)


def seal(word, crc):
    """Return the control word with its CRC24, given the CRC24 over the words since the last control word."""
    word &= ~0xFFFFFF
    return word | crc24([word], crc)


def crc24_good(word, crc):
    return seal(word, crc) == word


# 64/67 blocks
class LaneEncoder:
    def __init__(self):
        self.disparity = 0

    def encode(self, word, control):
        word_disparity = 2 * bin(word).count("1") - 64
        invert = word_disparity != 0 and self.disparity != 0 and (word_disparity > 0) == (self.disparity > 0)
        if invert:
            word ^= MASK64
            word_disparity = -word_disparity

        # Update the running disparity of the 67 bits sent, the header being balanced
        self.disparity += word_disparity + (1 if invert else -1)
        self.disparity = max(-DISPARITY_LIMIT, min(DISPARITY_LIMIT, self.disparity))
        return invert << 66 | (HEADER_CONTROL if control else HEADER_DATA) << 64 | word


def decode_block(block):
    """Return the word, whether it has the control header, and whether the header is valid."""
    header = block >> 64 & 0b11
    word = block & MASK64
    if block >> 66:
        word ^= MASK64
    return word, header == HEADER_CONTROL, header in (HEADER_DATA, HEADER_CONTROL)


# Gearbox, bit 0 of each 16-bit sample first in time
def gearbox(blocks, cycles):
    stream = 0
    for i, block in enumerate(blocks):
        stream |= block << (67 * i)
    return [stream >> (16 * n) & 0xFFFF for n in range(cycles)]


def ungearbox(samples):
    stream = 0
    for n, sample in enumerate(samples):
        stream |= sample << (16 * n)
    return [stream >> (67 * i) & MASK67 for i in range(16 * len(samples) // 67)]


# Transmit calendar page selection
class CalendarSender:
    def __init__(self, pages=PAGES, channels=CHANNELS):
        self.pages = pages
        self.channels = channels
        self.xon = [channel < channels - 1 for channel in range(16 * pages)]
        self.changed = [False] * pages
        self.rotation = 0
        self.last_page = pages - 1
        self.odd = False

    def set_xon(self, channel, value):
        if channel < self.channels - 1 and self.xon[channel] != value:
            self.xon[channel] = value
            self.changed[channel // 16] = True

    def next_page(self):
        page = None
        if self.odd:
            for k in range(1, self.pages + 1):
                candidate = (self.last_page + k) % self.pages
                if self.changed[candidate]:
                    page = candidate
                    self.last_page = page
                    break

        # Even words send the rotation page and advance it; odd words without a change send it as it stands
        if page is None:
            page = self.rotation
            if not self.odd:
                self.rotation = (self.rotation + 1) % self.pages
        self.changed[page] = False
        self.odd = not self.odd
        bits = sum(self.xon[16 * page + i] << i for i in range(16))
        return page, bits


# Bursts from packets
@dataclass
class Burst:
    channel: int
    beats: list
    sop: bool
    eop: bool
    last_bytes: int


def packet_beats(payload):
    return [int.from_bytes(payload[i:i + 16], "little") for i in range(0, len(payload), 16)]


def packet_bursts(channel, payload):
    beats = packet_beats(payload)
    last_bytes = len(payload) % 16 or 16
    bursts = []
    for start in range(0, len(beats), BLOCK_BEATS):
        eop = start + BLOCK_BEATS >= len(beats)
        bursts.append(Burst(channel, beats[start:start + BLOCK_BEATS], start == 0, eop, last_bytes))
    return bursts


def schedule(packets):
    """Order the bursts of (channel, payload) packets round robin by block, as the scheduler would with every block queued."""
    queues = {}
    for channel, payload in packets:
        queues.setdefault(channel, deque()).extend(packet_bursts(channel, payload))
    order = []
    last = CHANNELS - 1
    while any(queues.values()):
        last = next(c for c in [(last + k) % CHANNELS for k in range(1, CHANNELS + 1)] if queues.get(c))
        order.append(queues[last].popleft())
    return order


def stream_words(bursts, calendar=None, stop=False, idle_words=0):
    """Yield (word, control) for idle_words idle control words, the bursts, then idle control words for ever."""
    calendar = calendar or CalendarSender()
    crc = CRC24_INIT
    previous = None

    def control_word(burst):
        nonlocal crc, previous
        page, xon = calendar.next_page()
        word = ControlWord(burst=burst is not None, sop=bool(burst and burst.sop), channel=burst.channel if burst else 0,
                           eop=bool(previous and previous.eop), last_bytes=previous.last_bytes if previous else 16,
                           stop=stop, page=page, xon=xon)
        word = seal(word.pack(), crc)
        crc = CRC24_INIT
        previous = burst
        return word

    def data_word(word):
        nonlocal crc
        crc = crc24([word], crc)
        return word, False

    def idle():
        yield control_word(None), True
        for _ in range(3):
            yield data_word(0)

    for _ in range(idle_words):
        yield from idle()
    for burst in bursts:
        yield control_word(burst), True
        for beat in burst.beats:
            yield data_word(beat & MASK64)
            yield data_word(beat >> 64)

        # Fill the gap after a one-beat burst
        if len(burst.beats) == 1:
            yield data_word(0)
    while True:
        yield from idle()


# Striping and metaframes
class TransmitLanes:
    """Rows listed in starved_rows find fewer than eight stream words waiting and send skip words."""

    def __init__(self, words, metaframe_length=METAFRAME_LENGTH, starved_rows=()):
        self.words = iter(words)
        self.starved_rows = set(starved_rows)
        self.length = metaframe_length
        self.encoders = [LaneEncoder() for _ in range(LANES)]
        self.crc = [CRC32_INIT] * LANES
        self.previous_crc = [CRC32_INIT] * LANES
        self.row = 0

    def next_row(self):
        """Return the row's (word, control, kind) per lane and its 67-bit blocks."""
        position = self.row % self.length
        self.row += 1
        if position == 0:
            row = [(SYNC_WORD, True, "sync")] * LANES
        elif position == 1 or self.row - 1 in self.starved_rows:
            row = [(SKIP_WORD, True, "skip")] * LANES
        elif position == self.length - 1:
            row = [(DIAG_TAG << 56 | self.previous_crc[lane], True, "diag") for lane in range(LANES)]
            self.previous_crc = self.crc
            self.crc = [CRC32_INIT] * LANES
        else:
            row = []
            for _ in range(LANES):
                word, control = next(self.words)
                row.append((word, control, "control" if control else "data"))
        if position != self.length - 1:
            self.crc = [crc32([row[lane][0]], self.crc[lane]) for lane in range(LANES)]
        blocks = [self.encoders[lane].encode(row[lane][0], row[lane][1]) for lane in range(LANES)]
        return row, blocks


def receive_lanes(lane_samples, metaframe_length=METAFRAME_LENGTH):
    """Decode lanes aligned at bit 0 of their first sample; return the stream words and the CRC32 errors per lane."""
    lanes = [[decode_block(block) for block in ungearbox(samples)] for samples in lane_samples]
    crc = [CRC32_INIT] * LANES
    previous_crc = [None] * LANES
    errors = [0] * LANES
    words = []
    for row_index in range(min(len(lane) for lane in lanes)):
        position = row_index % metaframe_length
        row = [lane[row_index] for lane in lanes]
        if position == metaframe_length - 1:
            for lane, (word, _, _) in enumerate(row):
                if previous_crc[lane] is not None and word & 0xFFFF_FFFF != previous_crc[lane]:
                    errors[lane] += 1
            previous_crc = crc
            crc = [CRC32_INIT] * LANES
            continue
        crc = [crc32([row[lane][0]], crc[lane]) for lane in range(LANES)]
        if position == 0 and any(word != SYNC_WORD for word, _, _ in row):
            raise ProtocolError(f"sync row {row_index} not aligned")

        # Drop framing rows wherever they stand; a block with a bad header goes on as data
        if not any(control and not word >> 63 for word, control, _ in row):
            words.extend((word, control and valid) for word, control, valid in row)
    return words, errors


# Lane lock
SYNC_BLOCKS = (HEADER_CONTROL << 64 | SYNC_WORD, 1 << 66 | HEADER_CONTROL << 64 | (SYNC_WORD ^ MASK64))


def lane_bits(blocks):
    """Return a lane's blocks as a string of bits in the order sent, bit 0 of the first block first."""
    return "".join(format(block, "067b")[::-1] for block in blocks)


def sync_offsets(bits):
    """Return every bit offset at which a whole sync block, plain or inverted, starts."""
    offsets = []
    for block in SYNC_BLOCKS:
        pattern = format(block, "067b")[::-1]
        found = bits.find(pattern)
        while found >= 0:
            offsets.append(found)
            found = bits.find(pattern, found + 1)
    return sorted(offsets)


def header_search_holds(bits, offset, lock_blocks=64, loss_errors=16):
    """Follow the header search that release 1.1 used at one bit offset from the first block boundary.

    Return the block at which it would take word lock, or None, and whether that lock would last to the end
    of the bits. The lane locks after lock_blocks valid headers in a row and loses the lock at loss_errors
    invalid headers in a window of 64 blocks.
    """
    start = offset % 67
    headers = [bits[position + 64:position + 66] in ("10", "01") for position in range(start, len(bits) - 66, 67)]
    run = 0
    for index, good in enumerate(headers):
        run = run + 1 if good else 0
        if run == lock_blocks:
            locked = index
            break
    else:
        return None, False
    for window in range(locked + 1, len(headers), 64):
        if headers[window:window + 64].count(False) >= loss_errors:
            return locked, False
    return locked, True


# Transmit credits
class TransmitCredits:
    """Call the events of a cycle, then step(), which returns that cycle's tx_credit_channel or None."""

    def __init__(self, channels=CHANNELS, blocks=BLOCKS):
        self.data_channels = channels - 1
        self.config_channel = channels - 1
        self.pool = blocks - self.data_channels - IN_FLIGHT_RESERVE
        self.held = [0] * channels
        self.pending = [1] * self.data_channels + [CONFIG_CREDITS]
        self.borrowed = [False] * channels
        self.cycle = 0
        self.returns = {}
        self.waiting = [(0, channel) for channel in range(self.data_channels)] + [(0, self.config_channel)] * CONFIG_CREDITS
        self.config_returns = []

    def outstanding(self, channel):
        return self.held[channel] + self.pending[channel]

    def start_segment(self, channel):
        if self.held[channel] == 0:
            raise ProtocolError(f"segment on channel {channel} without a credit")
        self.held[channel] -= 1

        # Borrow a unit from the pool, sent as a top-up from the next cycle on
        if channel < self.data_channels and not self.borrowed[channel] and self.pool > 0:
            self.pool -= 1
            self.borrowed[channel] = True
            self.pending[channel] += 1
            self.waiting.append((self.cycle + 1, channel))

    def grant(self, channel):
        # Count credits waiting for the port and in the return pipeline as held
        if self.outstanding(channel) == 0:
            self.pending[channel] += 1
            self.returns[self.cycle + GRANT_TO_CREDIT] = channel
        else:
            if not self.borrowed[channel]:
                raise ProtocolError(f"channel {channel} returns a unit it did not borrow")
            self.pool += 1
            self.borrowed[channel] = False

    def config_executed(self):
        self.pending[self.config_channel] += 1
        self.config_returns.append(self.cycle + 1)

    def step(self):
        channel = self.returns.pop(self.cycle, None)
        ready = [entry for entry in self.waiting if entry[0] <= self.cycle]
        if channel is None and ready:
            entry = min(ready, key=lambda item: item[1])
            self.waiting.remove(entry)
            channel = entry[1]
        elif channel is None and self.config_returns and self.config_returns[0] <= self.cycle:
            self.config_returns.pop(0)
            channel = self.config_channel
        if channel is not None:
            self.pending[channel] -= 1
            self.held[channel] += 1
        self.cycle += 1
        return channel


# Received calendar
class ReceivedCalendar:
    def __init__(self, channels=CHANNELS):
        self.channels = channels
        self.pages = (channels + 15) // 16
        self.cycle = 0
        self.reset()

    def reset(self):
        self.checked = [False] * self.channels
        self.checked_stop = False
        self.seen = [False] * self.pages
        self.holds = [set(), set()]

    def alignment_loss(self):
        self.checked = [False] * self.channels
        self.seen = [False] * self.pages

    def step(self):
        self.cycle += 1
        if self.cycle % FAST_HOLD == 0:
            self.holds[(self.cycle // FAST_HOLD) % 2].clear()

    def fast(self, page, xon, stop):
        turned_off = range(self.channels - 1) if stop else [16 * page + i for i in range(16) if not xon >> i & 1]
        self.holds[(self.cycle // FAST_HOLD) % 2].update(c for c in turned_off if c < self.channels - 1)

    def checked_word(self, page, xon, stop):
        for i in range(16):
            if 16 * page + i < self.channels:
                self.checked[16 * page + i] = bool(xon >> i & 1)
        self.checked_stop = stop
        self.seen[page] = True

    def xon(self, channel):
        held = channel in self.holds[0] or channel in self.holds[1]
        return self.checked[channel] and not held and not self.checked_stop and all(self.seen)


# Receive burst check, reassembly and egress
@dataclass
class ReceivedBlock:
    channel: int
    beats: list
    sop: bool
    eop: bool
    last_bytes: int = 16
    error: bool = False


@dataclass
class OpenBurst:
    channel: int
    sop: bool
    good: bool
    allocated: bool = False
    words: list = field(default_factory=list)


class ReceivePath:
    def __init__(self, channels=CHANNELS, blocks=BLOCKS, reserve=73, threshold=4):
        self.channels = channels
        self.free = blocks
        self.reserve = reserve
        self.threshold = threshold
        self.queues = [deque() for _ in range(channels)]
        self.open_packets = set()
        self.discarding = set()
        self.burst = None
        self.crc = None
        self.errors = set()
        self.crc24_count = 0
        self.discard_count = 0
        self.control_words = []

    def word(self, word, control):
        if not control:
            if self.crc is not None:
                self.crc = crc24([word], self.crc)
            if self.burst:
                self.burst.words.append(word)
            return

        # Check the control word; the first one after alignment only starts the CRC24
        good = self.crc is not None and crc24_good(word, self.crc)
        first = self.crc is None
        self.crc = CRC24_INIT
        fields = ControlWord.unpack(word)
        self.close_burst(fields, good)
        if not good and not first:
            self.crc24_count += 1
            self.errors.add("crc24")
            self.close_open_packets()
        self.control_words.append((fields, good))
        self.burst = OpenBurst(fields.channel, fields.sop, good) if fields.burst else None
        if self.burst and good:
            if self.free == 0:
                self.errors.add("overflow")
            else:
                self.free -= 1
                self.burst.allocated = True

    def close_burst(self, closing, good):
        burst = self.burst
        if burst is None:
            return
        beats = [burst.words[i] | burst.words[i + 1] << 64 for i in range(0, len(burst.words) - 1, 2)]
        channel = burst.channel
        reason = None
        if not burst.good:
            reason = "opening control word failed"
        elif not burst.allocated:
            reason = "no free block"
        elif not good:
            reason = "closing control word failed"
        elif channel >= self.channels or channel == self.channels - 1:
            reason = "not a data channel"
        elif channel in self.discarding and not burst.sop:
            reason = "channel discards until its next SOP"
        elif not burst.sop and channel not in self.open_packets:
            reason = "SOP clear with no open packet"
        elif not 1 <= len(beats) <= BLOCK_BEATS or (len(beats) < BLOCK_BEATS and not closing.eop):
            reason = "wrong beat count"
        if burst.allocated:
            self.free += reason is not None
        if reason:
            self.discard(channel, burst.good)
            return

        # Close a packet that a new SOP finds open, and keep the new packet
        if burst.sop and channel in self.open_packets:
            self.close_packet(channel)
        self.discarding.discard(channel)
        self.queues[channel].append(ReceivedBlock(channel, beats, burst.sop, closing.eop, closing.last_bytes))
        if closing.eop:
            self.open_packets.discard(channel)
        else:
            self.open_packets.add(channel)

    def discard(self, channel, owner_known):
        self.discard_count += 1
        self.errors.add("discard")

        # Close the packet that a discarded burst breaks
        if owner_known and channel in self.open_packets:
            self.close_packet(channel)

    def close_packet(self, channel):
        self.queues[channel].append(ReceivedBlock(channel, [], False, True, 0, True))
        self.open_packets.discard(channel)
        self.discarding.add(channel)

    def close_open_packets(self):
        for channel in sorted(self.open_packets):
            self.close_packet(channel)

    def alignment_loss(self):
        self.close_open_packets()
        if self.burst and self.burst.allocated:
            self.free += 1
        self.burst = None
        self.crc = None
        self.errors.add("alignment")

    def take(self, channel):
        """Send the channel's oldest block; return its beats as (tdata, tkeep, tlast, tuser)."""
        block = self.queues[channel].popleft()
        if block.beats:
            self.free += 1
        if not block.beats:
            return [(0, 0, True, True)]
        out = []
        for i, beat in enumerate(block.beats):
            last = i == len(block.beats) - 1 and block.eop
            keep = (1 << block.last_bytes) - 1 if last and not block.error else 0xFFFF
            out.append((beat, keep, last, last and block.error))
        return out

    def stop(self):
        return self.free <= self.reserve

    def local_xon(self, channel):
        return len(self.queues[channel]) < self.threshold


# Configuration registers
REGISTERS = {"ID": 0x00, "CONTROL": 0x01, "RX_RESERVE": 0x02, "XOFF_THRESHOLD": 0x03, "STATUS": 0x04,
             "ERROR": 0x05, "CRC24_COUNT": 0x06, "CRC32_COUNT": 0x07, "DISCARD_COUNT": 0x08, "FREE": 0x09}
OPCODE_READ = 0x01
OPCODE_WRITE = 0x02
ERROR_BITS = {"crc24": 0, "crc32": 1, "alignment": 2, "overflow": 3, "discard": 4}


def command_beat(opcode, address, tag=0, data=0):
    return opcode | address << 8 | tag << 16 | data << 32


def response_fields(beat):
    return {"opcode": beat & 0xFF, "address": beat >> 8 & 0xFF, "tag": beat >> 16 & 0xFFFF,
            "value": beat >> 32 & 0xFFFF_FFFF, "error": bool(beat >> 64 & 1)}


class ConfigRegisters:
    def __init__(self):
        self.values = {"ID": 0x494C_4B01, "CONTROL": 0x800, "RX_RESERVE": 0x49, "XOFF_THRESHOLD": 4, "ERROR": 0,
                       "CRC24_COUNT": 0, "CRC32_COUNT": 0, "DISCARD_COUNT": 0}
        self.status = 0
        self.free = 0
        self.restarts = 0

    def flag(self, name):
        self.values["ERROR"] |= 1 << ERROR_BITS[name]

    def count(self, name):
        self.values[name] = min(self.values[name] + 1, 0xFFFF)

    def read(self, name):
        if name == "STATUS":
            return self.status
        if name == "FREE":
            return self.free
        return self.values[name]

    def write(self, name, data):
        if name == "CONTROL":
            self.values[name] = max(data & 0xFFF, 64)
            self.restarts += 1
        elif name == "RX_RESERVE":
            self.values[name] = data & 0x7F
        elif name == "XOFF_THRESHOLD":
            self.values[name] = max(data & 0x1F, 1)
        elif name == "ERROR":
            self.values[name] &= ~data & 0x1F
        elif name.endswith("_COUNT"):
            self.values[name] = 0

    def command(self, beat):
        opcode = beat & 0xFF
        address = beat >> 8 & 0xFF
        names = {value: key for key, value in REGISTERS.items()}
        response = beat & 0xFFFF_FFFF
        if opcode not in (OPCODE_READ, OPCODE_WRITE) or address not in names:
            return response | 1 << 64
        if opcode == OPCODE_WRITE:
            self.write(names[address], beat >> 32 & 0xFFFF_FFFF)
        return response | self.read(names[address]) << 32

    def link_error(self):
        return self.values["ERROR"] != 0


# Command line
def parse_packets(text):
    packets = []
    for index, item in enumerate(text.split(",")):
        channel, length = (int(part, 0) for part in item.split(":"))
        packets.append((channel, bytes((16 * index + n) & 0xFF for n in range(length))))
    return packets


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the transmit words and 16-bit lane samples for a stream of packets.")
    parser.add_argument("--packets", default="0:64", help="channel:bytes,... ; byte n of packet p is (16*p + n) mod 256")
    parser.add_argument("--cycles", type=int, default=20, help="lane cycles to print from the first sync word")
    parser.add_argument("--metaframe", type=int, default=METAFRAME_LENGTH, help="metaframe length in blocks")
    parser.add_argument("--stop", action="store_true", help="set the stop bit in every control word")
    parser.add_argument("--xoff", default="", help="channels sent as XOFF, comma separated")
    parser.add_argument("--starved", default="", help="rows that find fewer than eight stream words and send skip words")
    args = parser.parse_args(argv)

    calendar = CalendarSender()
    for channel in filter(None, args.xoff.split(",")):
        calendar.set_xon(int(channel, 0), False)
    starved = [int(row, 0) for row in filter(None, args.starved.split(","))]
    lanes = TransmitLanes(stream_words(schedule(parse_packets(args.packets)), calendar, args.stop), args.metaframe, starved)

    # Print every row that starts within the cycles
    rows = []
    print("row  cycle  lane  kind     word")
    for row_index in range(16 * args.cycles // 67 + 1):
        row, blocks = lanes.next_row()
        rows.append(blocks)
        for lane, (word, _, kind) in enumerate(row):
            print(f"{row_index:3d}  {67 * row_index // 16:5d}  {lane:4d}  {kind:7s}  {word:016x}")

    print()
    print("cycle  " + "  ".join(f"lane{lane}" for lane in range(LANES)))
    samples = [gearbox([blocks[lane] for blocks in rows], args.cycles) for lane in range(LANES)]
    for cycle in range(args.cycles):
        print(f"{cycle:5d}  " + "  ".join(f" {samples[lane][cycle]:04x}" for lane in range(LANES)))


if __name__ == "__main__":
    main()
