#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from clat_model import (  # noqa: E402
    COUNTERS, DATAGRAM_LIMIT, PORT_RANGE, REASSEMBLY_CONTEXTS, TABLE_SETS, Clat, Config, be16, counter_address,
    hash_set, header_checksum, ones_sum, put16,
)

COMMAND = "python3 tests/gen_cases.py"
MAGIC = 0x434C4154

# record types
LAN_BEAT = 0x01
WAN_BEAT = 0x02
LAN_OUTCOME = 0x10
LAN_OUTCOME_ALT = 0x11
WAN_OUTCOME = 0x12
WAN_OUTCOME_ALT = 0x13
EXPECTED_BEAT = 0x20
SCRIPT = 0x30
CASE_NAME = 0x31
HEADER = 0xF0
END = 0xFF

# output streams
NONE = 0
WAN_OUT = 1
LAN_DIRECT = 2
LAN_REASM = 3

# script operations
OP_WRITE = 0x01
OP_READ = 0x02
OP_POLL = 0x03
OP_RELEASE = 0x04
OP_SETTLE = 0x05
OP_WAIT = 0x06
OP_SINK = 0x07
OP_SOURCE = 0x08
OP_ALT = 0x09
OP_CORE_RESET = 0x0A
OP_CTL_RESET = 0x0B
OP_BOTH_RESET = 0x0C
OP_BIST_PIN = 0x0D
OP_COUNTERS = 0x0E
OP_COUNT = 0x0F
OP_CLOSED = 0x10
OP_MEASURE = 0x11
OP_LATENCY = 0x12
OP_READ_ASYNC = 0x13
OP_WRITE_ASYNC = 0x14
OP_AXI_SYNC = 0x15
OP_PINS = 0x16
OP_END = 0x17
OP_TEST_MODE = 0x18
OP_WAIT_PIN = 0x19

# responses, as bits of an allowed set
OKAY = 1
SLVERR = 4
DECERR = 8
ABANDON = 16
DATA_ALWAYS = 32

# registers
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
BIST_RESULT = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
HASH_SEED = 0x020
PORT_BASE = 0x024
TABLE_INDEX = 0x060
TABLE_STATUS = 0x064
TABLE_DATA_LO = 0x068
TABLE_DATA_HI = 0x06C
ID_VALUE = 0x434C0100

RUNNING = 1
CLEARING = 2
DRAINING = 4
BIST_BUSY = 8
BIST_DONE = 16
BIST_FAIL = 32
CORE_RESET = 64

SINK_READY = 0
SINK_STALLED = 1
SINK_RANDOM = 2

CODE_PROTO = {0: 1, 1: 6, 2: 17}
PROTO_V6 = {1: 58, 6: 6, 17: 17}


def mask_of(names):
    value = 0
    for name in names:
        value |= 1 << COUNTERS.index(name)
    return value


# packet builders

def ipv4(protocol, source, dest, upper, tos=0, ttl=64, ident=0, flags=0, options=b"", total=None):
    header = bytearray(20 + len(options))
    header[0] = 0x40 | (len(header) // 4)
    header[1] = tos
    put16(header, 2, total if total is not None else len(header) + len(upper))
    put16(header, 4, ident)
    put16(header, 6, flags)
    header[8] = ttl
    header[9] = protocol
    header[12:16] = source.to_bytes(4, "big")
    header[16:20] = dest.to_bytes(4, "big")
    header[20:] = options
    put16(header, 10, header_checksum(header))
    return bytes(header) + upper


def transport(protocol, sport_or_type, dport_or_ident, payload, rng):
    if protocol == 6:
        upper = bytearray(20)
        put16(upper, 0, sport_or_type)
        put16(upper, 2, dport_or_ident)
        upper[4:12] = rng.randbytes(8)
        upper[12] = 0x50
        upper[13] = 0x18
        put16(upper, 14, rng.randrange(1, 0x10000))
        return upper + payload, 16
    if protocol == 17:
        upper = bytearray(8)
        put16(upper, 0, sport_or_type)
        put16(upper, 2, dport_or_ident)
        put16(upper, 4, 8 + len(payload))
        return upper + payload, 6
    upper = bytearray(8)
    upper[0] = sport_or_type
    put16(upper, 4, dport_or_ident)
    put16(upper, 6, rng.randrange(0x10000))
    return upper + payload, 2


def finish_checksum(upper, at, pseudo, udp):
    put16(upper, at, 0)
    value = ~ones_sum(pseudo + upper) & 0xFFFF
    if udp and value == 0:
        value = 0xFFFF
    put16(upper, at, value)
    return bytes(upper)


def lan_packet(rng, protocol, source, sport, dest, length, tos=0, ttl=64, icmp_type=8,
               payload=None, checksum=None):
    header_length = {6: 20, 17: 8, 1: 8}[protocol]
    if payload is None:
        payload = rng.randbytes(length - 20 - header_length)
    first = icmp_type if protocol == 1 else sport
    second = sport if protocol == 1 else rng.randrange(1, 0x10000)
    upper, at = transport(protocol, first, second, payload, rng)
    if protocol == 1:
        pseudo = b""
    else:
        pseudo = source.to_bytes(4, "big") + dest.to_bytes(4, "big") + bytes([0, protocol]) \
            + len(upper).to_bytes(2, "big")
    upper = bytearray(finish_checksum(upper, at, pseudo, protocol == 17))
    if checksum is not None:
        put16(upper, at, checksum)
    return ipv4(protocol, source, dest, bytes(upper), tos=tos, ttl=ttl, ident=rng.randrange(0x10000))


def wan_header(next_header, payload_length, source6, dest6, traffic_class=0, hop_limit=64, flow_label=0):
    header = bytearray(8)
    header[0] = 0x60 | (traffic_class >> 4)
    header[1] = ((traffic_class & 0xF) << 4) | (flow_label >> 16)
    put16(header, 2, flow_label & 0xFFFF)
    put16(header, 4, payload_length)
    header[6] = next_header
    header[7] = hop_limit
    return bytes(header) + source6 + dest6


def wan_upper(rng, protocol, port, source6, dest6, length, icmp_type=129, payload=None, checksum=None):
    header_length = {6: 20, 17: 8, 1: 8}[protocol]
    if payload is None:
        payload = rng.randbytes(length - header_length)
    first = icmp_type if protocol == 1 else rng.randrange(1, 0x10000)
    upper, at = transport(protocol, first, port, payload, rng)
    next_header = PROTO_V6[protocol]
    pseudo = source6 + dest6 + len(upper).to_bytes(4, "big") + bytes([0, 0, 0, next_header])
    upper = bytearray(finish_checksum(upper, at, pseudo, protocol == 17))
    if checksum is not None:
        put16(upper, at, checksum)
    return bytes(upper)


def fragment_packets(datagram, next_header, source6, dest6, ident, pieces, traffic_class=0, hop_limit=64):
    packets = []
    for first, count, more in pieces:
        data = datagram[8 * first:8 * (first + count)]
        fragment = bytes([next_header, 0]) + ((first << 3) | more).to_bytes(2, "big") + ident.to_bytes(4, "big")
        # only the fragment at offset 0 gives the traffic class and hop limit
        tc = traffic_class if first == 0 else traffic_class ^ (0x11 * (first % 15 + 1))
        hop = hop_limit if first == 0 else (hop_limit + first) % 255 + 1
        header = wan_header(44, 8 + len(data), source6, dest6, tc, hop, (ident * 7919 + first) & 0xFFFFF)
        packets.append(header + fragment + data)
    return packets


def toggled(rng, length):
    # each word is the inverse of the one before, so most payload bits
    # change on every beat
    words = []
    word = rng.getrandbits(64)
    while len(words) * 8 < length:
        words.append(word.to_bytes(8, "big"))
        word ^= (1 << 64) - 1
        word ^= 1 << rng.randrange(64)
    return b"".join(words)[:length]


def wire(data, rng, beats=None):
    padded = bytes(data) + rng.randbytes(-len(data) % 8)
    if beats is None:
        return padded, len(padded) // 8
    padded = padded[:beats * 8] + rng.randbytes(max(0, beats * 8 - len(padded)))
    return padded, beats


def ambiguous(output, upstream):
    # a one's-complement zero can be sent as 0x0000 or 0xffff, and only the
    # udp rule fixes it, so such packets are avoided
    if output is None:
        return False
    if upstream:
        code = {58: 0, 6: 1, 17: 2}[output[6]]
        upper = output[40:]
    else:
        if header_checksum(output[:20]) != 0:
            return True
        if be16(output, 10) in (0, 0xFFFF):
            return True
        code = {1: 0, 6: 1, 17: 2}[output[9]]
        upper = output[20:]
    at = {0: 2, 1: 16, 2: 6}[code]
    if code == 2 or len(upper) < at + 2:
        return False
    return be16(upper, at) in (0, 0xFFFF)


class Run:
    def __init__(self, name, seed, watchdog):
        self.name = name
        self.rng = random.Random(seed)
        self.watchdog = watchdog
        self.model = Clat()
        self.config = Config()
        self.script = []
        self.lan = []
        self.wan = []
        self.expected = []
        self.released = [0, 0]

    # script

    def op(self, opcode, a=0, b=0, c=0, d=0):
        self.script.append((SCRIPT, opcode | (a << 8) | (b << 40) | (c << 72) | (d << 104)))

    def case(self, name):
        text = name.encode()
        assert len(text) <= 15, name
        self.script.append((CASE_NAME, int.from_bytes(text, "big")))

    def write(self, address, data, strb=0xF, resp=OKAY):
        self.op(OP_WRITE, address, data, strb, resp)

    def read(self, address, data=0, mask=0xFFFFFFFF, resp=OKAY):
        self.op(OP_READ, address, data, mask, resp)

    def poll(self, address, value, mask, timeout=20000):
        self.op(OP_POLL, address, value, mask, timeout)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def sink(self, stream, mode, rate=256):
        self.op(OP_SINK, stream, mode, rate)

    def source(self, stream, rate):
        self.op(OP_SOURCE, stream, rate)

    def configure(self, config):
        self.config = config
        self.model.config = config
        for address, value in config.registers():
            self.write(address, value)

    def enable(self, alt=None, update=True):
        self.op(OP_CLOSED, 0)
        if alt is not None:
            self.op(OP_ALT, alt)
        self.write(CONTROL, 1)
        self.poll(STATUS, RUNNING, RUNNING | CLEARING | DRAINING)
        if update:
            self.model.enable(self.config)

    def disable(self, closed=True):
        self.write(CONTROL, 0)
        self.poll(STATUS, 0, RUNNING | CLEARING | DRAINING)
        if closed:
            self.op(OP_CLOSED, 1)

    def restart(self):
        self.disable()
        self.enable()

    def release(self):
        for stream, packets in ((0, self.lan), (1, self.wan)):
            count = len(packets) - self.released[stream]
            if count:
                self.op(OP_RELEASE, stream, count)
                self.released[stream] = len(packets)

    def settle(self, idle=40, timeout=200000, directions=3):
        self.release()
        self.op(OP_SETTLE, idle, timeout, directions)
        self.model.settle()

    def counters(self):
        self.settle()
        self.op(OP_COUNTERS)

    def check_entry(self, index, entry_word, mask=(1 << 51) - 1):
        self.write(TABLE_INDEX, index)
        self.poll(TABLE_STATUS, 0, 1, 2000)
        self.read(TABLE_DATA_LO, entry_word & 0xFFFFFFFF, mask & 0xFFFFFFFF)
        self.read(TABLE_DATA_HI, entry_word >> 32, mask >> 32)

    def end(self):
        self.counters()
        self.op(OP_END)

    # expected packets

    def expect(self, data):
        self.expected.append(bytes(data))
        return len(self.expected) - 1

    def outcome(self, kind, result, upstream, optional=False, skip=(), deliver=()):
        stream = NONE
        identity = 0
        loose = 0
        if upstream and result.output is not None:
            stream, identity = WAN_OUT, self.expect(result.output)
        elif not upstream and result.output is not None:
            stream, identity = LAN_DIRECT, self.expect(result.output)
        elif not upstream and result.loose_beats:
            stream, identity, loose = LAN_DIRECT, result.loose_beats, 1
        elif not upstream and result.reassembled:
            stream, identity = LAN_REASM, self.expect(result.reassembled[0])
        accept = mask_of(result.counts)
        if optional:
            accept &= ~mask_of(deliver)
        value = stream | (int(optional) << 2) | (loose << 3) | (identity << 8) | (accept << 24)
        value |= mask_of(skip) << 46
        value |= mask_of(deliver) << 68
        return (kind, value)

    def up(self, packet, beats=None, gap=0, model=None, alternative=None):
        data, beats = wire(packet, self.rng, beats)
        result = (model or self.model).upstream(data, beats)
        if result.either:
            # only a hit keeps the table the same whichever way it goes
            assert "UP_INSERTS" not in result.counts, result.counts
            records = [self.outcome(LAN_OUTCOME, result, True, True, ("UP_DROP_MALFORMED",), ("UP_PACKETS",))]
        else:
            records = [self.outcome(LAN_OUTCOME, result, True)]
        if alternative is not None:
            records.append(self.outcome(LAN_OUTCOME_ALT, alternative.upstream(data, beats), True))
        self.lan.append((records, data, gap))
        return result

    def down(self, packet, beats=None, gap=0, optional=False, alternative=None):
        data, beats = wire(packet, self.rng, beats)
        result = self.model.downstream(data, beats)
        skip = ("DN_DROP_ENTRY",) if optional else ()
        deliver = ("DN_PACKETS",) if optional else ()
        records = [self.outcome(WAN_OUTCOME, result, False, optional, skip, deliver)]
        if alternative is not None:
            records.append(self.outcome(WAN_OUTCOME_ALT, alternative.downstream(data, beats), False))
        self.wan.append((records, data, gap))
        return result

    # flows

    def host(self):
        return 0xC0A80000 | self.rng.randrange(1, 0x10000)

    def destination(self):
        return 0x08000000 | self.rng.randrange(0x1000000)

    def flow(self, protocol, sets=None, seed=None, taken=None):
        seed = self.config.hash_seed if seed is None else seed
        code = {1: 0, 6: 1, 17: 2}[protocol]
        while True:
            source = self.host()
            port = self.rng.randrange(1, 0x10000)
            chosen = hash_set(code, source, port, seed)
            if sets is not None and chosen not in sets:
                continue
            if taken is not None:
                if (code, source, port) in taken:
                    continue
                taken.add((code, source, port))
            return protocol, source, port

    def up_flow(self, flow, length=None, payload=None, tos=None, ttl=None, icmp_type=None, checksum=None,
                dest=None, gap=0, beats=None, model=None, alternative=None):
        protocol, source, port = flow
        if length is None:
            length = 40 if protocol == 6 else 28
        if icmp_type is None:
            icmp_type = self.rng.choice((0, 8))
        for _ in range(100):
            packet = lan_packet(self.rng, protocol, source, port, dest or self.destination(), length,
                                tos=self.rng.randrange(256) if tos is None else tos,
                                ttl=self.rng.randrange(1, 256) if ttl is None else ttl,
                                icmp_type=icmp_type, payload=payload, checksum=checksum)
            data, count = wire(packet, random.Random(0))
            if not ambiguous((model or self.model).probe_upstream(data, count), True):
                break
        return self.up(packet, beats=beats, gap=gap, model=model, alternative=alternative)

    def entry_packet(self, index, length=None, protocol=None, icmp_type=129, payload=None, checksum=None,
                     port=None, traffic_class=None, hop_limit=None, source=None):
        entry = self.model.entry(index)
        if protocol is None:
            protocol = CODE_PROTO[entry.code]
        if length is None:
            length = 20 if protocol == 6 else 8
        if port is None:
            port = self.model.public_port(index)
        source6 = bytes(self.config.dst_prefix) + (source or self.destination()).to_bytes(4, "big")
        dest6 = self.config.own_address()
        traffic_class = self.rng.randrange(256) if traffic_class is None else traffic_class
        hop_limit = self.rng.randrange(1, 256) if hop_limit is None else hop_limit
        flow_label = self.rng.randrange(1 << 20)
        for _ in range(100):
            upper = wan_upper(self.rng, protocol, port, source6, dest6, length, icmp_type, payload, checksum)
            packet = wan_header(PROTO_V6[protocol], len(upper), source6, dest6, traffic_class, hop_limit,
                                flow_label) + upper
            data, beats = wire(packet, random.Random(0))
            if not ambiguous(self.model.probe_downstream(data, beats), False):
                break
            hop_limit = (hop_limit % 255) + 1
        return packet

    def down_entry(self, index, **options):
        gap = options.pop("gap", 0)
        optional = options.pop("optional", False)
        alternative = options.pop("alternative", None)
        return self.down(self.entry_packet(index, **options), gap=gap, optional=optional, alternative=alternative)

    def datagram(self, index, length, protocol=None, icmp_type=129, payload=None, source=None, port=None,
                 checksum=None):
        entry = self.model.entry(index)
        if protocol is None:
            protocol = CODE_PROTO[entry.code]
        source6 = bytes(self.config.dst_prefix) + (source or self.destination()).to_bytes(4, "big")
        dest6 = self.config.own_address()
        if port is None:
            port = self.model.public_port(index)
        header_length = {6: 20, 17: 8, 1: 8}[protocol]
        traffic_class = self.rng.randrange(256)
        hop_limit = self.rng.randrange(1, 256)
        for _ in range(100):
            body = payload if payload is not None else toggled(self.rng, length - header_length)
            upper = wan_upper(self.rng, protocol, port, source6, dest6, length, icmp_type, body, checksum)
            whole = wan_header(PROTO_V6[protocol], len(upper), source6, dest6, traffic_class, hop_limit) + upper
            data, beats = wire(whole, random.Random(0))
            if not ambiguous(self.model.probe_downstream(data, beats), False):
                break
        return upper, PROTO_V6[protocol], source6, dest6, traffic_class, hop_limit

    def send_fragments(self, datagram, ident, pieces, **options):
        upper, next_header, source6, dest6, traffic_class, hop_limit = datagram
        results = []
        for packet in fragment_packets(upper, next_header, source6, dest6, ident, pieces, traffic_class,
                                       hop_limit):
            results.append(self.down(packet, **options))
        return results

    def stable_entries(self, changed, code=None):
        found = []
        for index in range(len(self.model.table)):
            entry = self.model.entry(index)
            if entry.valid and index not in changed and (code is None or entry.code == code):
                found.append(index)
        return found

    # output

    def records(self):
        lines = [(HEADER, MAGIC | (self.watchdog << 32))]
        lines += self.script
        for kind, packets in ((LAN_BEAT, self.lan), (WAN_BEAT, self.wan)):
            for outcomes, data, gap in packets:
                lines += outcomes
                count = len(data) // 8
                for beat in range(count):
                    word = int.from_bytes(data[8 * beat:8 * beat + 8][::-1], "big")
                    last = int(beat == count - 1)
                    pause = gap if beat == 0 else 0
                    lines.append((kind, word | (last << 64) | (pause << 72)))
        for data in self.expected:
            count = -(-len(data) // 8)
            for beat in range(count):
                chunk = data[8 * beat:8 * beat + 8]
                word = int.from_bytes(chunk.ljust(8, b"\0")[::-1], "big")
                keep = (1 << len(chunk)) - 1
                last = int(beat == count - 1)
                first = int(beat == 0)
                lines.append((EXPECTED_BEAT, word | (keep << 64) | (last << 72) | (first << 73)))
        lines.append((END, 0))
        return lines

    def save(self, folder):
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write(f"// generated by {COMMAND}, do not edit\n")
            for kind, value in self.records():
                handle.write(f"{(value << 8) | kind:x}\n")
        return path

    # run building blocks

    def start(self, config):
        self.configure(config)
        self.enable()

    def set_of(self, flow, seed=None):
        protocol, source, port = flow
        return hash_set({1: 0, 6: 1, 17: 2}[protocol], source, port,
                        self.config.hash_seed if seed is None else seed)

    def distinct_flows(self, count, protocols=(1, 6, 17), exclude=(), fresh=False):
        used = set(exclude)
        if fresh:
            used |= {index % TABLE_SETS for index in range(len(self.model.table)) if self.model.entry(index).valid}
        flows = []
        while len(flows) < count:
            flow = self.flow(self.rng.choice(protocols))
            if self.set_of(flow) in used:
                continue
            used.add(self.set_of(flow))
            flows.append(flow)
        return flows

    def flows_in_set(self, chosen, count, protocols=(1, 6, 17)):
        return [self.flow(self.rng.choice(protocols), sets={chosen}) for _ in range(count)]

    def establish(self, flows, settle=True):
        indices = [self.up_flow(flow).index for flow in flows]
        if settle:
            self.settle()
        return indices

    def reset_op(self, opcode, delay, low, phase, background=False):
        self.op(opcode, delay, low, phase, int(background))

    def bist_pins_first(self):
        # the pins rise when the march test ends, and the registers only
        # once the table clear after it has ended
        self.op(OP_WAIT_PIN, 0, 20000)
        self.op(OP_WAIT_PIN, 1, 30000)
        self.op(OP_PINS, 1, 0, 0, 3)
        self.read(STATUS, 0, BIST_DONE | BIST_FAIL)
        self.read(IRQ_STATUS, 0, 2)
        self.read(BIST_RESULT, 0, 0x10000)


def base_config(rng, port_base=None):
    return Config(
        hash_seed=rng.getrandbits(32),
        port_base=rng.randrange(0x0400, 0xF000) if port_base is None else port_base,
        public_addr=0xCB007100 | rng.randrange(1, 255),
        src_prefix=bytes.fromhex("20010db8") + rng.randbytes(8),
        dst_prefix=bytes.fromhex("0064ff9b") + bytes(8),
    )


def udp_word_v4(packet, word):
    data = bytearray(packet)
    put16(data, 28, word)
    put16(data, 26, 0)
    pseudo = bytes(data[12:20]) + bytes([0, 17]) + (len(data) - 20).to_bytes(2, "big")
    value = ~ones_sum(pseudo + bytes(data[20:])) & 0xFFFF
    put16(data, 26, value or 0xFFFF)
    return bytes(data)


def udp_word_v6(packet, word):
    data = bytearray(packet)
    put16(data, 48, word)
    put16(data, 46, 0)
    pseudo = bytes(data[8:40]) + (len(data) - 40).to_bytes(4, "big") + bytes([0, 0, 0, 17])
    value = ~ones_sum(pseudo + bytes(data[40:])) & 0xFFFF
    put16(data, 46, value or 0xFFFF)
    return bytes(data)


def changed(data, offset, value):
    data = bytearray(data)
    data[offset] = value
    return bytes(data)


def split_words(rng, words, pieces):
    # the last piece keeps two words, so a short tail still carries the
    # 8 bytes that every fragment needs
    cuts = sorted(rng.sample(range(1, words - 1), pieces - 1)) if pieces > 1 else []
    bounds = [0] + cuts + [words]
    return [(bounds[i], bounds[i + 1] - bounds[i], int(i < pieces - 1)) for i in range(pieces)]


# runs

def latency_run(seed=11):
    run = Run("latency", seed, 600000)
    rng = run.rng
    run.start(base_config(rng))
    run.op(OP_LATENCY, 1)

    def one_up(flow, **options):
        result = run.up_flow(flow, **options)
        run.settle(idle=8)
        return result

    def one_down(index, **options):
        result = run.down_entry(index, **options)
        run.settle(idle=8)
        return result

    def one_raw(direction, packet, beats=None):
        result = (run.up if direction == 0 else run.down)(packet, beats=beats)
        run.settle(idle=8)
        return result

    # index 0 and 1023 bound the range, so this runs on an empty table
    run.case("port_range")
    first = run.flows_in_set(0, 1, (17,))
    last = run.flows_in_set(127, 8, (6, 17, 1))
    indices = [one_up(flow).index for flow in first + last]
    assert indices[0] == 0 and indices[-1] == 1023, indices
    one_down(0)
    one_down(1023)
    base = run.config.port_base
    for port in ((base - 1) & 0xFFFF, (base + PORT_RANGE) & 0xFFFF):
        for protocol in (17, 6, 1):
            result = one_down(0, protocol=protocol, port=port)
            assert result.counts == ["DN_DROP_PORT"], result.counts
    assert one_down(1, protocol=17, port=(base + 1) & 0xFFFF).counts == ["DN_DROP_ENTRY"]

    run.case("translate")
    flows = run.distinct_flows(24, exclude={0, 127})
    sizes = [28, 29, 40, 41, 47, 64, 100, 255, 576, 1024, 1499, 1500]
    established = []
    for i, flow in enumerate(flows):
        length = sizes[i % len(sizes)]
        if flow[0] == 6:
            length = max(length, 40)
        established.append(one_up(flow, length=length).index)
    for i, index in enumerate(established):
        protocol = CODE_PROTO[run.model.entry(index).code]
        length = sizes[(i + 5) % len(sizes)] - 20
        length = max(length, 20 if protocol == 6 else 8)
        one_down(index, length=length, icmp_type=rng.choice((128, 129)))

    run.case("icmp_echo")
    host = run.host()
    first_id, second_id = rng.sample(range(1, 0x10000), 2)
    echo = [(1, host, first_id), (1, host, second_id)]
    results = [one_up(flow, icmp_type=8) for flow in echo]
    assert results[0].index != results[1].index
    one_up(echo[0], icmp_type=0)
    for result in results:
        one_down(result.index, icmp_type=129)
        one_down(result.index, icmp_type=128)

    run.case("udp_zero")
    flow = run.flows_in_set(5, 1, (17,))[0]
    assert one_up(flow, checksum=0).counts == ["UP_DROP_UDP_ZERO"]
    template = lan_packet(rng, 17, flow[1], flow[2], run.destination(), 30, payload=b"\0\0")
    probe = run.model.probe_upstream(*wire(template, random.Random(0)))
    crafted = udp_word_v4(template, be16(probe, 46))
    result = one_raw(0, crafted)
    assert result.output[46:48] == b"\xff\xff", result.output[40:48].hex()
    index = result.index
    zero = run.entry_packet(index, protocol=17, checksum=0)
    assert one_raw(1, zero).counts == ["DN_DROP_MALFORMED"]
    template = run.entry_packet(index, protocol=17, length=10, payload=b"\0\0")
    probe = run.model.probe_downstream(*wire(template, random.Random(0)))
    crafted = udp_word_v6(template, be16(probe, 26))
    result = one_raw(1, crafted)
    assert result.output[26:28] == b"\xff\xff", result.output[20:28].hex()

    run.case("up_drops")
    known = next(flow for flow in flows if flow[0] == 17)
    template = lan_packet(rng, 17, known[1], known[2], run.destination(), 60)
    short_udp = lan_packet(rng, 17, known[1], known[2], run.destination(), 28)
    drops = [
        (changed(template, 0, 0x55), None, "UP_DROP_MALFORMED"),
        (changed(template, 0, 0x44), None, "UP_DROP_MALFORMED"),
        (changed(short_udp, 3, 16), None, "UP_DROP_MALFORMED"),
        (template, 4, "UP_DROP_MALFORMED"),
        (template, 2, "UP_DROP_MALFORMED"),
        (short_udp, 3, "UP_DROP_MALFORMED"),
        (changed(short_udp, 3, 27), None, "UP_DROP_MALFORMED"),
        (changed(changed(template[:39], 9, 6), 3, 39), None, "UP_DROP_MALFORMED"),
        (changed(changed(short_udp, 9, 1), 3, 27), None, "UP_DROP_MALFORMED"),
        (changed(changed(template, 0, 0x46), 9, 6), None, "UP_DROP_OPTIONS"),
        (changed(template, 0, 0x47), None, "UP_DROP_OPTIONS"),
        (changed(changed(template, 0, 0x46), 6, 0x20), None, "UP_DROP_OPTIONS"),
        (changed(template, 6, 0x20), None, "UP_DROP_FRAGMENT"),
        (changed(template, 7, 0x05), None, "UP_DROP_FRAGMENT"),
        (changed(changed(template, 6, 0x20), 9, 47), None, "UP_DROP_FRAGMENT"),
        (changed(template, 9, 47), None, "UP_DROP_PROTOCOL"),
        (changed(template, 9, 2), None, "UP_DROP_PROTOCOL"),
        (changed(changed(template, 9, 1), 20, 3), None, "UP_DROP_PROTOCOL"),
        (changed(changed(changed(template, 9, 1), 20, 8), 21, 1), None, "UP_DROP_PROTOCOL"),
        (changed(changed(template, 26, 0), 27, 0), None, "UP_DROP_UDP_ZERO"),
    ]
    for packet, beats, counter in drops:
        result = one_raw(0, packet, beats)
        assert result.counts == [counter], (counter, result.counts)
    kept = changed(template, 6, 0x40)
    assert one_raw(0, kept).counts == ["UP_PACKETS"]

    # types that differ from 0 or 8 in one bit
    run.case("icmp_type_bits")
    echo = lan_packet(rng, 1, known[1], known[2], run.destination(), 28, icmp_type=8)
    for icmp_type in (0x40, 0x48, 0x01, 0x09, 0x80, 0x88):
        result = one_raw(0, changed(echo, 20, icmp_type))
        assert result.counts == ["UP_DROP_PROTOCOL"], (icmp_type, result.counts)

    # tlast after beat 3 is overruled by T, with extra beats discarded or
    # missing beats sent as zero bytes
    run.case("up_late_tlast")
    long_udp = lan_packet(rng, 17, known[1], known[2], run.destination(), 300)
    tcp_flow = next(flow for flow in flows if flow[0] == 6)
    short_tcp = lan_packet(rng, 6, tcp_flow[1], tcp_flow[2], run.destination(), 40)
    for packet, beats in ((template, 5), (template, 7), (template, 9), (template, 12), (long_udp, 5),
                          (long_udp, 20), (long_udp, 40), (short_tcp, 6), (short_tcp, 9)):
        data, count = wire(packet, random.Random(0), beats)
        assert not ambiguous(run.model.probe_upstream(data, count), True)
        result = one_raw(0, packet, beats)
        assert result.counts == ["UP_PACKETS"], (beats, result.counts)
    assert one_raw(0, short_tcp, 4).counts == ["UP_DROP_MALFORMED"]

    # the interface does not say whether a missing tlast on beat 3 of a
    # 4-beat packet drops it, so either outcome is taken
    result = run.up(short_udp, beats=5)
    assert result.either, result
    run.settle(idle=40)

    run.case("down_drops")
    udp_index = next(i for i in established if run.model.entry(i).code == 2)
    tcp_index = next(i for i in established if run.model.entry(i).code == 1)
    good = run.entry_packet(udp_index, length=8)
    wrong_dest = changed(good, 39, good[39] ^ 1)
    wrong_prefix = changed(good, 30, good[30] ^ 0x80)
    wrong_source = changed(good, 9, good[9] ^ 0x01)
    no_next = changed(good, 6, 59)
    fragment_inner = wan_header(44, 16, good[8:24], good[24:40]) + bytes([47, 0, 0, 0, 0, 0, 0, 1]) + bytes(8)
    partial_words = wan_header(44, 20, good[8:24], good[24:40]) + bytes([17, 0, 0, 1, 0, 0, 0, 2]) + bytes(12)
    tiny_fragment = wan_header(44, 12, good[8:24], good[24:40]) + bytes([17, 0, 0, 0, 0, 0, 0, 3]) + bytes(4)
    short_tcp = run.entry_packet(tcp_index, length=20)
    short_tcp = changed(short_tcp[:59], 5, 19)
    short_udp = changed(good[:47], 5, 7)
    unreachable = run.entry_packet(udp_index, protocol=1, icmp_type=1)
    bad_code = changed(run.entry_packet(udp_index, protocol=1, icmp_type=128), 41, 1)
    drops = [
        (changed(good, 0, 0x40), None, "DN_DROP_MALFORMED"),
        (good, 5, "DN_DROP_MALFORMED"),
        (good, 7, "DN_DROP_MALFORMED"),
        (good, 8, "DN_DROP_MALFORMED"),
        (short_tcp, None, "DN_DROP_MALFORMED"),
        (short_udp, None, "DN_DROP_MALFORMED"),
        (partial_words, None, "DN_DROP_MALFORMED"),
        (tiny_fragment, None, "DN_DROP_MALFORMED"),
        (changed(wrong_dest, 0, 0x50), None, "DN_DROP_MALFORMED"),
        (wrong_dest, None, "DN_DROP_ADDRESS"),
        (wrong_prefix, None, "DN_DROP_ADDRESS"),
        (wrong_source, None, "DN_DROP_ADDRESS"),
        (changed(wrong_dest, 6, 59), None, "DN_DROP_ADDRESS"),
        (no_next, None, "DN_DROP_PROTOCOL"),
        (fragment_inner, None, "DN_DROP_PROTOCOL"),
        (unreachable, None, "DN_DROP_PROTOCOL"),
        (bad_code, None, "DN_DROP_PROTOCOL"),
        (run.entry_packet(udp_index, protocol=1, icmp_type=2, port=(base - 5) & 0xFFFF), None,
         "DN_DROP_PROTOCOL"),
        (run.entry_packet(udp_index, protocol=17, checksum=0, port=(base - 5) & 0xFFFF), None,
         "DN_DROP_MALFORMED"),
        (run.entry_packet(udp_index, protocol=6), None, "DN_DROP_ENTRY"),
        (run.entry_packet(tcp_index, protocol=17), None, "DN_DROP_ENTRY"),
    ]
    for packet, beats, counter in drops:
        result = one_raw(1, packet, beats)
        assert result.counts == [counter], (counter, result.counts)

    # past beat 7 a length error can no longer stop the packet, so it is
    # sent and counted as malformed, and a short one is not compared
    run.case("down_length")
    icmp_index = next(i for i in established if run.model.entry(i).code == 0)
    long_udp = run.entry_packet(udp_index, length=200)
    long_tcp = run.entry_packet(tcp_index, length=120)
    long_icmp = run.entry_packet(icmp_index, length=64)
    cases = ((long_udp, 31, True), (long_udp, 40, True), (long_udp, 12, False), (long_udp, 9, False),
             (long_tcp, 21, True), (long_tcp, 10, False), (long_icmp, 14, True), (long_icmp, 11, False))
    for packet, beats, later in cases:
        result = one_raw(1, packet, beats)
        assert result.counts == ["DN_DROP_MALFORMED"], result.counts
        assert (result.output is not None) == later and (result.loose_beats != 0) != later
    for packet, beats in ((long_udp, 8), (long_udp, 5), (long_tcp, 7), (good, 9), (good, 20)):
        result = one_raw(1, packet, beats)
        assert result.counts == ["DN_DROP_MALFORMED"] and result.output is None, result
    one_down(udp_index)

    run.case("mixed")
    for _ in range(40):
        flow = rng.choice(flows)
        length = rng.choice((28, 40, 64, 200, 600))
        result = one_up(flow, length=max(length, 40) if flow[0] == 6 else length)
        protocol = CODE_PROTO[run.model.entry(result.index).code]
        one_down(result.index, length=rng.choice((20, 44, 300)) if protocol == 6 else rng.choice((8, 9, 44, 300)))

    run.end()
    return run


def workload_run(seed=3):
    run = Run("workload", seed, 400000)
    rng = run.rng
    run.start(base_config(rng))

    # flows that the downstream traffic targets fill sets 0 to 7, which the
    # upstream virus never touches, so every reverse lookup is stable
    run.case("establish")
    protected = set(range(8))
    taken = set()
    targets = []
    for chosen in sorted(protected):
        for _ in range(8):
            flow = run.flow(rng.choice((1, 17)), sets={chosen}, taken=taken)
            targets.append(run.up_flow(flow).index)
    run.settle()

    # downstream virus
    # Each 2,048-byte datagram comes in two fragments, the first filling a
    # 1,500-byte packet, and is followed by two minimum-size direct packets.
    # The fragment writer needs about 24 cycles beyond the 256 words of a
    # datagram, which the fragment headers and the direct packets give, and a
    # fifth direct packet would wait for the read-out while holding the head
    # of the downstream beat buffer.
    run.case("virus")
    pieces = [(0, 181, 1), (181, 75, 0)]
    wan_beats = 0
    ident = rng.getrandbits(32)
    for _ in range(28):
        datagram = run.datagram(rng.choice(targets), DATAGRAM_LIMIT)
        results = run.send_fragments(datagram, ident, pieces)
        assert results[-1].reassembled
        wan_beats += sum(6 + count for _, count, _ in pieces)
        ident = (ident + 0x9E3779B9) & 0xFFFFFFFF
        for _ in range(2):
            run.down_entry(rng.choice(targets), icmp_type=129)
            wan_beats += 6

    # upstream virus
    # Every packet is a 28-byte datagram of a new flow, so each one misses and
    # inserts, and every second packet complements the key and the free
    # header fields of the one before. The upstream runs out just after the
    # downstream, as wan_out takes 6 beats for each packet.
    others = set(range(TABLE_SETS)) - protected
    for _ in range(wan_beats // 12 + 20):
        while True:
            protocol = rng.choice((1, 17))
            source = run.host()
            port = rng.randrange(1, 0xFFFF)
            pair = [(protocol, source, port), (protocol, source ^ 0xFFFF, port ^ 0xFFFF)]
            keys = {({1: 0, 17: 2}[flow[0]], flow[1], flow[2]) for flow in pair}
            if len(keys) == 2 and not keys & taken and all(run.set_of(flow) in others for flow in pair) \
                    and source & 0xFFFF != 0xFFFF:
                break
        taken |= keys
        tos = rng.randrange(256)
        ttl = rng.randrange(1, 255)
        dest = run.destination()
        for flip, flow in enumerate(pair):
            run.up_flow(flow, icmp_type=8, tos=tos ^ (0xFF * flip), ttl=ttl ^ (0xFF * flip),
                        dest=dest ^ (0xFFFFFF * flip))

    run.release()
    run.wait(300)
    run.op(OP_MEASURE, wan_beats - 500)
    run.settle(timeout=400000)
    run.end()
    return run


def drop_variant(run, flow):
    template = lan_packet(run.rng, flow[0], flow[1], flow[2], run.destination(), 64 if flow[0] != 6 else 80)
    variant = run.rng.choice(("options", "fragment", "protocol"))
    if variant == "options":
        return changed(template, 0, 0x46)
    if variant == "fragment":
        return changed(template, 6, 0x20)
    return changed(template, 9, 47)


def stall_run(seed=5):
    run = Run("stall", seed, 1000000)
    rng = run.rng
    run.start(base_config(rng, port_base=0xFE80))
    base = run.config.port_base

    run.case("establish")
    known = run.distinct_flows(48)
    run.establish(known)

    rates = [(200, 220, 170, 140), (120, 256, 90, 200), (256, 140, 256, 60), (170, 170, 120, 120),
             (90, 90, 230, 230)]
    ident = 0x2000
    for phase, (lan_rate, wan_rate, wan_out_rate, lan_out_rate) in enumerate(rates):
        run.case(f"phase_{phase}")
        run.source(0, lan_rate)
        run.source(1, wan_rate)
        run.sink(0, SINK_RANDOM, wan_out_rate)
        run.sink(1, SINK_RANDOM, lan_out_rate)

        written = set()
        for _ in range(60):
            pick = rng.random()
            if pick < 0.1:
                run.up(drop_variant(run, rng.choice(known)))
                continue
            if pick < 0.5:
                flow = run.flow(rng.choice((1, 6, 17)))
                known.append(flow)
            else:
                flow = rng.choice(known)
            length = 1500 if rng.random() < 0.04 else rng.choice((28, 29, 40, 64, 128, 300, 600))
            result = run.up_flow(flow, length=max(length, 40) if flow[0] == 6 else length)
            if "UP_INSERTS" in result.counts:
                written.add(result.index)

        # downstream packets only use entries that no upstream packet of this
        # phase writes, so their outcome does not depend on the interleaving
        stable = run.stable_entries(written)
        invalid = [i for i in range(len(run.model.table)) if not run.model.entry(i).valid and i not in written]
        for _ in range(60):
            pick = rng.random()
            if pick < 0.75:
                index = rng.choice(stable)
                protocol = CODE_PROTO[run.model.entry(index).code]
                length = 1480 if rng.random() < 0.04 else rng.choice((8, 9, 20, 44, 100, 300, 580))
                run.down_entry(index, length=max(length, 20) if protocol == 6 else length)
            elif pick < 0.85 and invalid:
                run.down_entry(rng.choice(invalid), protocol=rng.choice((1, 6, 17)))
            else:
                run.down_entry(rng.choice(stable), port=(base + PORT_RANGE + rng.randrange(64000)) & 0xFFFF)
        for _ in range(3):
            index = rng.choice(stable)
            length = rng.randrange(100, 900)
            pieces = split_words(rng, -(-length // 8), rng.randrange(2, 7))
            last = pieces[-1]
            rng.shuffle(pieces)
            datagram = run.datagram(index, length)
            results = run.send_fragments(datagram, ident, pieces)
            ident += 1
            assert any("DN_REASM_DONE" in result.counts for result in results), last

        run.release()
        if phase == 2:
            run.sink(0, SINK_STALLED)
            run.wait(600)
            run.sink(0, SINK_RANDOM, wan_out_rate)
        run.settle(timeout=400000)

    run.source(0, 256)
    run.source(1, 256)
    run.sink(0, SINK_READY)
    run.sink(1, SINK_READY)

    # long packets arrive while wan_out is stopped, so the upstream beat
    # buffer fills and lan_in must wait
    run.case("buffer_full")
    udp_flows = [flow for flow in known if flow[0] == 17]
    rounds = [(1000, 1499, 1500, 1500)] + [(600, second, 28, 28) for second in range(360, 540, 16)]
    for lengths in rounds:
        run.sink(0, SINK_STALLED)
        for length in lengths:
            run.up_flow(rng.choice(udp_flows), length=length)
        run.release()
        run.wait(300)
        run.sink(0, SINK_READY)
        run.settle()
    run.end()
    return run


def table_run(seed=7):
    run = Run("table", seed, 400000)
    rng = run.rng
    run.start(base_config(rng))
    chosen = rng.sample(range(TABLE_SETS), 19)
    first, second, third = chosen[:3]
    background_sets = chosen[3:]

    run.case("evict_return")
    full = run.flows_in_set(first, 8)
    run.establish(full)
    newcomer = run.flow(rng.choice((1, 6, 17)), sets={first})
    for flow in (newcomer, full[0], full[1], full[2], newcomer, full[0]):
        run.up_flow(flow)
    run.settle()

    run.case("two_flows_full")
    full = run.flows_in_set(second, 8)
    run.establish(full)
    x, y = run.flows_in_set(second, 2)
    for flow in (x, y, full[0], full[1], x, y, full[2]):
        run.up_flow(flow)
    run.settle()

    # reverse lookups keep banks 0 and 1 busy while the next two inserts of
    # the third set go to ways 0 and 1
    run.case("deferred_insert")
    background = []
    for chosen_set in background_sets:
        background += run.flows_in_set(chosen_set, 2)
    background_indices = run.establish(background)
    full = run.flows_in_set(third, 8)
    run.establish(full)
    for i in range(90):
        run.down_entry(background_indices[i % len(background_indices)])
    x, y = run.flows_in_set(third, 2)
    sequence = (x, full[0], y, full[1], x, full[0], full[2], y)
    for position, flow in enumerate(sequence):
        run.up_flow(flow, gap=24 if position == 0 else 0)
    run.settle()

    run.case("fresh_reverse")
    for i in range(40):
        run.down_entry(background_indices[(7 * i) % len(background_indices)])
    z = run.flows_in_set(third, 1)[0]
    fresh = run.up_flow(z, gap=30)
    run.release()
    run.settle(idle=0, directions=1)
    run.down_entry(fresh.index)
    run.settle()

    run.case("eviction_entry")
    for chosen_set in (first, second, third):
        for way in range(8):
            index = way * TABLE_SETS + chosen_set
            run.check_entry(index, run.model.entry(index).word())
    empty = next(i for i in range(len(run.model.table)) if not run.model.entry(i).valid)
    run.check_entry(empty, 0)
    for way in range(8):
        run.down_entry(way * TABLE_SETS + third)
        run.down_entry(way * TABLE_SETS + first)
    run.settle()

    run.case("table_busy")
    one = first
    other = 7 * TABLE_SETS + second
    run.write(TABLE_INDEX, one)
    run.write(TABLE_INDEX, other)
    run.poll(TABLE_STATUS, 0, 1, 2000)
    word = run.model.entry(other).word()
    run.read(TABLE_INDEX, other)
    run.read(TABLE_DATA_LO, word & 0xFFFFFFFF)
    run.read(TABLE_DATA_HI, word >> 32)

    # two full sets evict in turn, each by its own victim pointer
    run.case("victim_per_set")
    spare = [s for s in range(TABLE_SETS) if s not in chosen]
    left, right = rng.sample(spare, 2)
    run.establish(run.flows_in_set(left, 8) + run.flows_in_set(right, 8))
    for chosen_set in (left, right, left, left, right, left, right, right, right, left):
        result = run.up_flow(run.flows_in_set(chosen_set, 1)[0])
        assert "UP_EVICTIONS" in result.counts, result.counts
    run.settle()
    for chosen_set in (left, right):
        for way in range(8):
            index = way * TABLE_SETS + chosen_set
            run.check_entry(index, run.model.entry(index).word())

    # forward lookups of hits every few cycles while entries are read
    run.case("read_under_load")
    hits = run.establish(run.distinct_flows(4, protocols=(17,), fresh=True))
    hit_flows = [(17, run.model.entry(index).address, run.model.entry(index).port) for index in hits]
    for n in range(360):
        run.up_flow(hit_flows[n % len(hit_flows)], length=28)
    run.release()
    stable = run.stable_entries(set())
    ways = [index for index in stable if index // TABLE_SETS in (3, 4, 5)]
    for n in range(48):
        index = rng.choice(ways if n % 4 else stable)
        run.check_entry(index, run.model.entry(index).word())
    run.settle()

    # every insert and every reverse lookup below goes to bank 0, and the
    # read-out of single-fragment datagrams adds reverse lookups next to the
    # direct ones, so an insert can still be pending when the second packet
    # of its flow is looked up. A burst sends at most one datagram for each
    # context, because a read-out may still hold its context at the next one.
    run.case("pending_hit")
    idents = iter(range(0x5000, 0x6000))
    for burst in range(6):
        run.restart()
        targets = run.establish(run.distinct_flows(12, protocols=(17, 6)))
        pairs = run.distinct_flows(22, protocols=(17, 17, 6), fresh=True)
        for position, flow in enumerate(pairs):
            gap = burst if position == 0 else 0
            first = run.up_flow(flow, length=28 if flow[0] == 17 else 40, gap=gap)
            second = run.up_flow(flow, length=28 if flow[0] == 17 else 40)
            assert first.index < TABLE_SETS and second.index == first.index
        for n in range(30):
            index = targets[n % len(targets)]
            if n % 5 == 4 and n < 5 * REASSEMBLY_CONTEXTS:
                datagram = run.datagram(index, 16 if run.model.entry(index).code == 2 else 24)
                words = 2 if run.model.entry(index).code == 2 else 3
                run.send_fragments(datagram, next(idents), [(0, words, 0)])
            else:
                run.down_entry(index)
        run.settle()

    # every set is filled, one set evicts three times, and then every set
    # once, in an order that does not start with that set: each newcomer
    # must take the way that its own set's victim pointer names, whatever
    # the other sets evicted before it
    run.case("victim_all_sets")
    run.restart()
    for chosen_set in range(TABLE_SETS):
        run.establish(run.flows_in_set(chosen_set, 8), settle=False)
    run.settle()
    repeated = rng.randrange(TABLE_SETS)
    order = rng.sample(range(TABLE_SETS), TABLE_SETS)
    if order[0] == repeated:
        order.append(order.pop(0))
    taken = []
    for chosen_set in [repeated] * 3 + order:
        result = run.up_flow(run.flows_in_set(chosen_set, 1)[0])
        assert "UP_EVICTIONS" in result.counts, result.counts
        taken.append(result.index)
    run.settle()
    for index in taken:
        run.check_entry(index, run.model.entry(index).word())
    run.restart()
    clear_reads_case(run)
    payload_limit_case(run)
    run.end()
    return run


def reassembly_run(seed=13):
    run = Run("reassembly", seed, 800000)
    rng = run.rng
    config = base_config(rng)
    run.start(config)
    idents = iter(rng.sample(range(1 << 32), 4096))

    def flows():
        chosen = run.distinct_flows(8, protocols=(17,)) + run.distinct_flows(4, protocols=(6,)) \
            + run.distinct_flows(4, protocols=(1,))
        indices = run.establish(chosen)
        return indices[:8], indices[8:12], indices[12:]

    def send(index, length, pieces, **options):
        options.setdefault("source", rng.getrandbits(32))
        datagram = run.datagram(index, length, **options)
        return run.send_fragments(datagram, next(idents), pieces)

    udp, tcp, icmp = flows()

    run.case("in_order")
    send(udp[0], 203, [(0, 8, 1), (8, 8, 1), (16, 10, 0)])
    run.settle()

    run.case("out_of_order")
    send(tcp[0], 500, [(48, 15, 0), (16, 32, 1), (0, 16, 1)])
    run.settle()

    run.case("atomic")
    send(icmp[0], 64, [(0, 8, 0)])
    run.settle()

    run.case("interleaved")
    parts = []
    for index, length in ((udp[1], 300), (tcp[1], 260), (icmp[1], 180)):
        datagram = run.datagram(index, length)
        parts.append((datagram, next(idents), split_words(rng, -(-length // 8), 3)))
    for step in range(3):
        for datagram, ident, pieces in parts:
            run.send_fragments(datagram, ident, [pieces[step]])
    run.settle()

    run.case("duplicate_kept")
    results = send(udp[2], 64, [(0, 4, 1), (0, 4, 1), (4, 4, 0)])
    assert results[1].counts == ["DN_REASM_DUPLICATE"] and results[2].reassembled
    run.settle()

    run.case("partial_overlap")
    datagram = run.datagram(udp[3], 64)
    ident = next(idents)
    results = run.send_fragments(datagram, ident, [(0, 4, 1), (2, 4, 1)])
    assert results[1].counts == ["DN_REASM_OVERLAP"]
    results = run.send_fragments(datagram, ident, [(0, 4, 1), (4, 4, 0)])
    assert results[1].reassembled
    run.settle()

    run.case("duplicate_lost")
    datagram = run.datagram(udp[4], 96)
    ident = next(idents)
    results = run.send_fragments(datagram, ident, [(0, 4, 1), (0, 4, 1), (8, 4, 0)])
    assert not results[2].reassembled
    run.settle()
    results = run.send_fragments(datagram, ident, [(4, 4, 1)])
    assert results[0].reassembled
    run.settle()

    run.case("missing_word")
    results = send(udp[5], 80, [(0, 4, 1), (8, 2, 1), (6, 2, 0)])
    assert results[2].counts == ["DN_REASM_OVERLAP"]
    run.settle(idle=200)

    run.case("end_rules")
    results = send(tcp[2], 112, [(8, 4, 0), (12, 2, 1)])
    assert results[1].counts == ["DN_REASM_OVERLAP"]
    results = send(udp[6], 80, [(6, 2, 0), (8, 2, 0)])
    assert results[1].counts == ["DN_REASM_OVERLAP"]
    results = send(udp[7], 64, [(4, 4, 1), (0, 3, 0)])
    assert results[1].counts == ["DN_REASM_OVERLAP"]
    results = send(icmp[2], 48, [(0, 4, 1), (4, 2, 0)])
    assert results[1].reassembled
    run.settle(idle=200)

    run.case("readout_drops")
    base = run.config.port_base
    empty = next(i for i in range(len(run.model.table)) if not run.model.entry(i).valid)
    drops = [
        (udp[0], {"port": (base - 1) & 0xFFFF}, "DN_DROP_PORT"),
        (udp[1], {"checksum": 0}, "DN_DROP_MALFORMED"),
        (icmp[3], {"icmp_type": 1}, "DN_DROP_PROTOCOL"),
        (empty, {"protocol": 17}, "DN_DROP_ENTRY"),
        (udp[2], {"protocol": 6}, "DN_DROP_ENTRY"),
    ]
    # a dropped datagram holds its context until its read-out ends, so the
    # drops go in groups of at most one per context
    for position, (index, options, counter) in enumerate(drops):
        if position and position % REASSEMBLY_CONTEXTS == 0:
            run.settle()
        results = send(index, 72, [(0, 5, 1), (5, 4, 0)], **options)
        assert results[-1].counts[-1] == counter, (counter, results[-1].counts)
    stray = fragment_packets(bytes(64), 17, bytes(run.config.dst_prefix) + bytes(4),
                             run.config.own_address()[:15] + b"\x00", 5, [(0, 4, 1)])[0]
    assert run.down(stray).counts == ["DN_DROP_ADDRESS"]
    run.settle(idle=200)

    run.case("oversize")
    source = run.destination()
    datagram = run.datagram(udp[3], 2048, source=source)
    ident = next(idents)
    results = run.send_fragments(datagram, ident, [(0, 4, 1), (250, 6, 1)])
    assert [result.counts for result in results] == [["DN_FRAGMENTS"]] * 2
    over = run.datagram(udp[3], 2056, source=source)
    results = run.send_fragments(over, ident, [(250, 7, 0)])
    assert results[0].counts == ["DN_REASM_OVERSIZE"]
    results = run.send_fragments(datagram, ident, [(0, 4, 1)])
    assert results[0].counts == ["DN_FRAGMENTS"]
    run.settle(idle=100)

    # a length error seen by beat 7 drops the fragment alone, and a later
    # one discards the datagram
    run.case("late_length")
    datagram = run.datagram(udp[5], 128)
    ident = next(idents)
    whole = fragment_packets(*datagram[:4], ident, [(0, 4, 1), (4, 8, 1), (12, 4, 0)], *datagram[4:])
    run.down(whole[0])
    assert run.down(whole[1], beats=8).counts == ["DN_DROP_MALFORMED"]
    assert run.down(whole[1], beats=6).counts == ["DN_DROP_MALFORMED"]
    run.down(whole[1])
    assert run.down(whole[2]).reassembled
    run.settle()
    for beats in (9, 13, 15, 30):
        datagram = run.datagram(tcp[3], 128)
        ident = next(idents)
        whole = fragment_packets(*datagram[:4], ident, [(0, 4, 1), (4, 8, 1), (12, 4, 0)], *datagram[4:])
        run.down(whole[0])
        assert run.down(whole[1], beats=beats).counts == ["DN_DROP_MALFORMED"]
        run.down(whole[2])
        assert not run.model.open[-1].words.get(0)
        run.down(whole[0])
        assert run.down(whole[1]).reassembled
        run.settle()

    # a duplicate of a finished datagram opens a new context, and that
    # context and the oversize one stay until the restart below
    run.case("done_no_match")
    datagram = run.datagram(udp[4], 64)
    ident = next(idents)
    run.send_fragments(datagram, ident, [(0, 4, 1), (4, 4, 0)])
    run.settle()
    results = run.send_fragments(datagram, ident, [(4, 4, 0)])
    assert results[0].counts == ["DN_FRAGMENTS"]
    run.settle()
    run.restart()
    udp, tcp, icmp = flows()

    run.case("contexts_full")
    targets = udp + tcp + icmp
    contexts = REASSEMBLY_CONTEXTS
    parts = []
    for n in range(contexts + 1):
        datagram = run.datagram(targets[n], 1024)
        parts.append((datagram, next(idents), [(32 * i, 32, int(i < 3)) for i in range(4)]))
    for datagram, ident, pieces in parts[:contexts]:
        run.send_fragments(datagram, ident, pieces[:1])
    results = run.send_fragments(parts[contexts][0], parts[contexts][1], parts[contexts][2][:1])
    assert results[0].counts == ["DN_REASM_NO_CONTEXT"]
    for step in range(1, 4):
        for datagram, ident, pieces in parts[:contexts]:
            run.send_fragments(datagram, ident, [pieces[step]])
    run.settle()
    results = run.send_fragments(*parts[contexts])
    assert results[-1].reassembled
    run.settle()

    # with four contexts every context holds its guaranteed 2,048 bytes at
    # once and the pool is full, so the next datagram finds no context
    run.case("pool_full")
    parts = []
    for n in range(contexts):
        datagram = run.datagram(targets[n], 2048)
        pieces = [(62 * i, 62, 1) for i in range(4)] + [(248, 8, 0)]
        parts.append((datagram, next(idents), pieces))
        run.send_fragments(datagram, parts[-1][1], pieces[:4])
    small = run.datagram(targets[5], 64)
    ident = next(idents)
    results = run.send_fragments(small, ident, [(0, 4, 1)])
    assert results[0].counts == ["DN_REASM_NO_CONTEXT"], results[0].counts
    for datagram, ident_value, pieces in parts:
        results = run.send_fragments(datagram, ident_value, pieces[4:])
        assert results[0].reassembled
    run.settle()
    results = run.send_fragments(small, ident, [(0, 4, 1), (4, 4, 0)])
    assert results[-1].reassembled
    run.settle()

    # direct packets take the lookup credits behind a stopped lan_out while
    # a datagram completes and waits for its read-out
    run.case("stalled_readout")
    direct = udp + tcp + icmp
    for count in (4, 8, 9, 10, 11, 12, 16):
        run.sink(1, SINK_STALLED)
        datagram = run.datagram(udp[count % len(udp)], 64)
        ident = next(idents)
        run.send_fragments(datagram, ident, [(0, 4, 1)])
        for n in range(count):
            run.down_entry(direct[(count + n) % len(direct)])
        results = run.send_fragments(datagram, ident, [(4, 4, 0)])
        assert results[0].reassembled
        for n in range(6):
            run.down_entry(direct[n % len(direct)])
        run.release()
        run.wait(400)
        run.sink(1, SINK_READY)
        run.settle()

    # four datagrams of one protocol are open at once, so that every context
    # holds one of each protocol; half of the TCP datagrams carry word 2, and
    # with it the checksum, in their second fragment
    run.case("each_context")
    for group in (tcp, icmp, udp[:contexts]):
        parts = []
        for n, index in enumerate(group):
            datagram = run.datagram(index, 96)
            split = 2 if n % 2 else 4
            parts.append((datagram, next(idents), [(0, split, 1), (split, 12 - split, 0)]))
        for datagram, ident, pieces in parts:
            run.send_fragments(datagram, ident, pieces[:1])
        for datagram, ident, pieces in parts:
            results = run.send_fragments(datagram, ident, pieces[1:])
            assert results[0].reassembled
        run.settle()

    # one tick is 64 cycles and the lifetime four ticks, so a context times
    # out between 192 and 256 cycles after it is taken
    run.case("timeout")
    run.disable()
    short = Config(**{**config.__dict__, "reasm_tick": 63, "reasm_limit": 4})
    run.configure(short)
    run.write(0x014, 4)
    run.enable()
    run.write(IRQ_STATUS, 7)
    udp, tcp, icmp = flows()
    datagram = run.datagram(udp[0], 64)
    ident = next(idents)
    run.send_fragments(datagram, ident, [(0, 4, 1)])
    run.settle(idle=600)
    run.op(OP_COUNT, COUNTERS.index("DN_REASM_TIMEOUT"), run.model.expire())
    run.read(IRQ_STATUS, 4, 4)
    run.op(OP_PINS, 0, 0, 1, 4)
    run.write(IRQ_STATUS, 4)
    run.read(IRQ_STATUS, 0, 4)
    run.op(OP_PINS, 0, 0, 0, 4)
    results = run.send_fragments(datagram, ident, [(4, 4, 0)])
    assert not results[0].reassembled
    run.settle(idle=600)
    run.op(OP_COUNT, COUNTERS.index("DN_REASM_TIMEOUT"), run.model.expire())
    results = send(tcp[0], 200, [(0, 8, 1), (8, 8, 1), (16, 9, 0)])
    assert results[-1].reassembled
    run.settle()
    run.write(0x014, 0)
    run.end()
    return run


def fresh_for_both(run, other, count):
    used = {index % TABLE_SETS for index in range(len(run.model.table)) if run.model.entry(index).valid}
    used_other = set()
    flows = []
    while len(flows) < count:
        flow = run.flow(run.rng.choice((1, 6, 17)))
        mine = run.set_of(flow)
        theirs = run.set_of(flow, other.config.hash_seed)
        if mine in used or theirs in used_other:
            continue
        used.add(mine)
        used_other.add(theirs)
        flows.append(flow)
    return flows


def sized(rng, protocol, lengths):
    length = rng.choice(lengths)
    return max(length, 40) if protocol == 6 else length


def control_run(seed=17):
    run = Run("control", seed, 400000)
    rng = run.rng

    run.case("reset_values")
    run.read(ID, ID_VALUE)
    run.read(CONTROL, 0)
    run.read(STATUS, 0)
    run.read(BIST_RESULT, 0)
    run.read(IRQ_STATUS, 0)
    run.read(IRQ_ENABLE, 0)
    for address, value in Config().registers():
        run.read(address, value)
    for address in (TABLE_INDEX, TABLE_STATUS, TABLE_DATA_LO, TABLE_DATA_HI):
        run.read(address, 0)
    for name in COUNTERS:
        run.read(counter_address(name), 0)

    run.case("decode")
    for address in (0x018, 0x01C, 0x02C, 0x03C, 0x04C, 0x058, 0x05C, 0x070, 0x0FC, 0x158, 0x15C, 0x200, 0x800,
                    0xFFC):
        run.read(address, resp=DECERR)
        run.write(address, 0xFFFFFFFF, resp=DECERR)
    for low in (1, 2, 3):
        run.read(ID | low, ID_VALUE)
    run.write(HASH_SEED | 3, 0x5A5A5A5A)
    run.read(HASH_SEED, 0x5A5A5A5A)

    run.case("read_only")
    for address, value in ((ID, ID_VALUE), (STATUS, 0), (BIST_RESULT, 0), (TABLE_STATUS, 0), (TABLE_DATA_LO, 0),
                           (TABLE_DATA_HI, 0), (0x100, 0), (0x154, 0)):
        run.write(address, 0xFFFFFFFF)
        run.read(address, value)

    run.case("strobes")
    run.write(HASH_SEED, 0)
    run.write(HASH_SEED, 0xAABBCCDD, 0b0101)
    run.read(HASH_SEED, 0x00BB00DD)
    run.write(HASH_SEED, 0x11223344, 0b1010)
    run.read(HASH_SEED, 0x11BB33DD)
    run.write(PORT_BASE, 0xFFFFFFFF)
    run.read(PORT_BASE, 0xFFFF)
    run.write(0x054, 0x1FF)
    run.read(0x054, 0xFF)
    run.write(IRQ_ENABLE, 0xFFFFFFFF)
    run.read(IRQ_ENABLE, 7)
    run.write(IRQ_ENABLE, 0)
    run.write(CONTROL, 0xFFFFFFFC)
    run.read(CONTROL, 0)
    run.write(TABLE_INDEX, 0xFFFFFD55)
    run.read(TABLE_INDEX, 0x155)
    run.poll(TABLE_STATUS, 0, 1, 2000)

    # packets wait at both inputs until the enable, and their outcome is
    # that of the table the enable clears
    run.case("before_enable")
    config = base_config(rng)
    run.configure(config)
    run.model.enable(config)
    for flow in run.distinct_flows(6):
        run.up_flow(flow)
    for _ in range(3):
        run.down_entry(0, protocol=17, port=(config.port_base + 2000) & 0xFFFF)
    run.release()
    run.wait(300)
    run.op(OP_CLOSED, 0)
    run.write(CONTROL, 1)
    run.read(STATUS, CLEARING, RUNNING | CLEARING | DRAINING)
    run.poll(STATUS, RUNNING, RUNNING | CLEARING | DRAINING)
    run.read(IRQ_STATUS, 1, 1)
    run.write(IRQ_ENABLE, 1)
    run.wait(8)
    run.op(OP_PINS, 0, 0, 1, 4)
    run.write(IRQ_STATUS, 1)
    run.wait(8)
    run.op(OP_PINS, 0, 0, 0, 4)
    run.read(IRQ_STATUS, 0, 1)
    run.write(IRQ_ENABLE, 0)
    run.settle()

    run.case("config_locked")
    for address, value in config.registers():
        run.write(address, value ^ 1, resp=SLVERR)
    for address, value in config.registers():
        run.read(address, value)

    run.case("drain")
    run.sink(0, SINK_STALLED)
    for flow in run.distinct_flows(6, fresh=True):
        run.up_flow(flow)
    run.release()
    run.wait(200)
    run.write(CONTROL, 0)
    run.read(STATUS, RUNNING | DRAINING, RUNNING | CLEARING | DRAINING)
    run.write(HASH_SEED, 0, resp=SLVERR)
    run.sink(0, SINK_READY)
    run.poll(STATUS, 0, RUNNING | CLEARING | DRAINING)
    run.op(OP_CLOSED, 1)
    run.write(HASH_SEED, config.hash_seed)
    run.enable(update=False)
    run.settle()
    run.restart()

    run.case("new_prefix")
    targets = run.establish(run.distinct_flows(4, fresh=True))
    second = base_config(rng)
    second.dst_prefix = rng.randbytes(12)
    other = Clat()
    other.enable(second)
    run.sink(0, SINK_STALLED)
    for flow in fresh_for_both(run, other, 6):
        run.up_flow(flow, length=sized(rng, flow[0], (28, 40, 100)), alternative=other)
    for index in targets:
        run.down_entry(index, alternative=other)
    run.release()
    run.wait(200)
    run.write(CONTROL, 0)
    run.read(STATUS, RUNNING | DRAINING, RUNNING | CLEARING | DRAINING)
    run.write(0x030, 0, resp=SLVERR)
    run.sink(0, SINK_READY)
    run.poll(STATUS, 0, RUNNING | CLEARING | DRAINING)
    run.op(OP_CLOSED, 1)
    run.configure(second)
    run.enable(alt=1, update=False)
    run.settle()
    run.op(OP_ALT, 0)
    run.restart()

    run.case("table_read")
    indices = run.establish(run.distinct_flows(5, fresh=True))
    for index in indices:
        run.check_entry(index, run.model.entry(index).word())
    empty = next(i for i in range(len(run.model.table)) if not run.model.entry(i).valid)
    run.check_entry(empty, 0)

    # the downstream checksum under prefixes whose address byte 10 bit 0 is
    # clear, and once set, with random bits around it so its sums carry
    run.case("prefix_bits")
    for low_bit in (0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0):
        run.disable()
        config = base_config(rng)
        prefix = bytearray(rng.randbytes(12))
        prefix[10] = (prefix[10] & 0xFE) | low_bit
        config.dst_prefix = bytes(prefix)
        run.configure(config)
        run.enable()
        indices = run.establish(run.distinct_flows(6))
        for _ in range(12):
            index = rng.choice(indices)
            protocol = CODE_PROTO[run.model.entry(index).code]
            length = rng.choice((8, 9, 20, 33, 64, 150))
            run.down_entry(index, length=max(length, 20) if protocol == 6 else length,
                           source=rng.getrandbits(32))
        run.settle()
    run.end()
    return run


def reset_core_run(seed=19):
    run = Run("reset_core", seed, 600000)
    rng = run.rng
    config = base_config(rng)
    run.start(config)
    run.establish(run.distinct_flows(4))

    run.case("access_in_reset")
    run.reset_op(OP_CORE_RESET, 0, 240, 3, background=True)
    run.wait(24)
    run.read(STATUS, CORE_RESET, 0xFFFFFFFF, resp=SLVERR | DATA_ALWAYS)
    for address in (0x100, 0x13C, BIST_RESULT, TABLE_STATUS, TABLE_DATA_LO):
        run.read(address, 0, 0, resp=SLVERR)
    run.write(TABLE_INDEX, 0x2AA, resp=SLVERR)
    run.read(ID, ID_VALUE)
    run.read(CONTROL, 0)
    run.read(HASH_SEED, config.hash_seed)
    run.wait(250)
    run.read(TABLE_INDEX, 0)
    run.model.core_reset()
    run.enable()
    run.counters()

    phases = [(2, 8, 0), (5, 9, 1), (9, 8, 3), (14, 12, 5), (22, 8, 7), (37, 10, 2), (61, 8, 4), (90, 8, 6)]
    for n, (delay, low, phase) in enumerate(phases):
        run.case(f"mid_packet_{n}")
        targets = run.establish(run.distinct_flows(4, fresh=True))
        for flow in run.distinct_flows(6, fresh=True):
            run.up_flow(flow, length=sized(rng, flow[0], (28, 120, 300, 600)))
        for _ in range(6):
            index = rng.choice(targets)
            protocol = CODE_PROTO[run.model.entry(index).code]
            run.down_entry(index, length=sized(rng, protocol, (8, 100, 280, 580)) - (20 if protocol == 6 else 0))
        run.release()
        run.reset_op(OP_CORE_RESET, delay, low, phase)
        run.model.core_reset()
        run.model.enable(config)

        # a beat and a register read in the first cycle after the reset
        run.up_flow(run.distinct_flows(1)[0])
        run.release()
        run.op(OP_READ_ASYNC, 0x100, 0, 0xFFFFFFFF, OKAY | SLVERR)
        run.op(OP_AXI_SYNC)
        run.enable(update=False)
        run.counters()
    run.end()
    return run


def reset_ctl_run(seed=23):
    run = Run("reset_ctl", seed, 600000)
    rng = run.rng
    config = base_config(rng)
    run.start(config)

    # packets held behind a stalled wan_out leave with the configuration
    # that they were accepted under
    run.case("held_packets")
    targets = run.establish(run.distinct_flows(4, fresh=True))
    second = base_config(rng)
    second.dst_prefix = bytes(~byte & 0xFF for byte in config.dst_prefix)
    other = Clat()
    other.enable(second)
    run.sink(0, SINK_STALLED)
    for flow in fresh_for_both(run, other, 8):
        run.up_flow(flow, length=sized(rng, flow[0], (28, 64, 200)), alternative=other)
    for index in targets + targets:
        run.down_entry(index, alternative=other)
    run.release()
    run.wait(150)
    run.reset_op(OP_CTL_RESET, 0, 4, 1)
    run.read(ID, ID_VALUE)
    for address, value in Config().registers():
        run.read(address, value)
    run.read(CONTROL, 0)
    run.wait(100)
    run.sink(0, SINK_READY)
    run.poll(STATUS, 0, RUNNING | CLEARING | DRAINING)
    run.op(OP_CLOSED, 1)
    run.configure(second)
    run.enable(alt=1, update=False)
    run.settle()
    run.op(OP_ALT, 0)
    run.restart()

    run.case("first_cycle")
    third = base_config(rng)
    other = Clat()
    other.enable(third)
    for flow in fresh_for_both(run, other, 2):
        run.up_flow(flow, alternative=other)
    run.reset_op(OP_CTL_RESET, 0, 4, 5)
    run.release()
    run.read(ID, ID_VALUE)
    run.poll(STATUS, 0, RUNNING | CLEARING | DRAINING)
    run.op(OP_CLOSED, 1)
    run.configure(third)
    run.enable(alt=1, update=False)
    run.settle()
    run.op(OP_ALT, 0)
    run.restart()

    # a control reset leaves the bist and table request toggles as they are,
    # so it neither starts a request nor loses the next one
    run.case("toggles_kept")
    index = run.establish(run.distinct_flows(1, fresh=True))[0]
    run.check_entry(index, run.model.entry(index).word())
    run.write(IRQ_STATUS, 7)
    run.write(CONTROL, 3)
    run.bist_pins_first()
    run.poll(IRQ_STATUS, 2, 2, 30000)
    run.model.bist()
    run.poll(STATUS, RUNNING, RUNNING | CLEARING)
    run.reset_op(OP_CTL_RESET, 0, 4, 3)
    run.wait(600)
    run.op(OP_PINS, 1, 0, 0, 3)
    run.read(STATUS, BIST_DONE, BIST_DONE | BIST_BUSY)
    run.poll(STATUS, 0, RUNNING | CLEARING | DRAINING)
    run.op(OP_CLOSED, 1)
    run.configure(config)
    run.enable()
    index = run.establish(run.distinct_flows(1, fresh=True))[0]
    run.check_entry(index, run.model.entry(index).word())
    run.write(CONTROL, 3)
    run.bist_pins_first()
    run.poll(IRQ_STATUS, 2, 2, 30000)
    run.model.bist()
    run.poll(STATUS, RUNNING, RUNNING | CLEARING)
    index = run.establish(run.distinct_flows(1, fresh=True))[0]
    run.check_entry(index, run.model.entry(index).word())
    run.down_entry(index)
    run.counters()

    run.case("axi_abandon")
    accesses = ((OP_WRITE_ASYNC, HASH_SEED, 0x12345678, 0xF), (OP_READ_ASYNC, STATUS, 0, 0),
                (OP_WRITE_ASYNC, CONTROL, 1, 0xF), (OP_READ_ASYNC, 0x100, 0, 0))
    for opcode, address, value, mask in accesses:
        for delay in range(6):
            run.op(opcode, address, value, mask, OKAY | SLVERR | ABANDON)
            run.reset_op(OP_CTL_RESET, delay, 4, (3 * delay) % 8)
            run.op(OP_AXI_SYNC)
            run.read(ID, ID_VALUE)
            run.read(HASH_SEED, 0)
            run.read(CONTROL, 0)
    run.poll(STATUS, 0, RUNNING | CLEARING | DRAINING)
    run.op(OP_CLOSED, 1)
    run.configure(config)
    run.enable()
    for flow in run.distinct_flows(4):
        index = run.up_flow(flow).index
        run.settle(idle=8)
        run.down_entry(index)
    run.end()
    return run


def reset_min_run(seed=29):
    run = Run("reset_min", seed, 900000)
    config = base_config(run.rng)
    run.start(config)
    kinds = ((OP_CORE_RESET, 8, "core"), (OP_CTL_RESET, 4, "ctl"), (OP_BOTH_RESET, 8, "both"))
    transfers = ((OP_READ_ASYNC, 0x100, 0, 0, "counter"), (OP_READ_ASYNC, STATUS, 0, 0, "status"),
                 (OP_WRITE_ASYNC, CONTROL, 0, 0xF, "enable"), (OP_WRITE_ASYNC, TABLE_INDEX, 3, 0xF, "table"))
    for opcode, low, kind in kinds:
        for access, address, value, mask, name in transfers:
            run.case(f"{kind}_{name}")
            for offset in range(8):
                run.op(access, address, value, mask, OKAY | SLVERR | ABANDON)
                run.reset_op(opcode, offset, low, (3 * offset) % 8)
                run.op(OP_AXI_SYNC)

                # recovery, then one packet each way
                run.write(CONTROL, 0)
                run.poll(STATUS, 0, RUNNING | CLEARING | DRAINING)
                run.op(OP_CLOSED, 1)
                if kind != "core":
                    run.configure(config)
                if kind != "ctl":
                    run.model.core_reset()
                run.enable()
                index = run.up_flow(run.distinct_flows(1, fresh=True)[0]).index
                run.settle(idle=8)
                run.down_entry(index)
                run.settle(idle=8)
            run.counters()

    # the reset pins drive the internal resets directly in test mode
    run.case("test_mode")
    run.op(OP_TEST_MODE, 1)
    run.reset_op(OP_BOTH_RESET, 0, 16, 2, background=True)
    run.wait(2)
    run.op(OP_PINS, 0, 0, 0, 8 | 16)
    run.wait(24)
    run.op(OP_TEST_MODE, 0)
    run.reset_op(OP_BOTH_RESET, 0, 8, 0)
    run.model.core_reset()
    run.configure(config)
    run.enable()
    index = run.up_flow(run.distinct_flows(1, fresh=True)[0]).index
    run.settle(idle=8)
    run.down_entry(index)
    run.end()
    return run


def bist_run(seed=31):
    run = Run("bist", seed, 900000)
    rng = run.rng
    config = base_config(rng)
    run.start(config)
    idents = iter(range(0x3000, 0x4000))

    def wait_done():
        run.bist_pins_first()
        run.poll(IRQ_STATUS, 2, 2, 30000)
        run.read(BIST_RESULT, 0x10000)
        run.read(STATUS, BIST_DONE, BIST_DONE | BIST_FAIL | BIST_BUSY)
        run.op(OP_PINS, 1, 0, 0, 3)

    # downstream packets in flight when the test starts are either sent or
    # dropped on the table that the test clears
    def mid_traffic(trigger):
        targets = run.establish(run.distinct_flows(8, fresh=True))
        partial = run.datagram(targets[0], 64)
        ident = next(idents)
        run.send_fragments(partial, ident, [(0, 4, 1)])
        run.settle()
        run.write(IRQ_STATUS, 7)
        for flow in run.distinct_flows(24, fresh=True):
            run.up_flow(flow, length=sized(rng, flow[0], (28, 64, 200)))
        for n in range(40):
            run.down_entry(targets[n % len(targets)], optional=True)
        run.release()
        run.wait(60)
        trigger()
        wait_done()
        run.poll(STATUS, RUNNING, RUNNING | CLEARING)
        run.settle()
        run.model.bist()
        for index in targets:
            run.check_entry(index, 0)
        results = run.send_fragments(partial, ident, [(4, 4, 0)])
        assert not results[0].reassembled
        for index in targets:
            run.down_entry(index)
        run.settle()
        run.restart()

    def by_register():
        run.write(CONTROL, 3)
        run.poll(STATUS, BIST_BUSY, BIST_BUSY, 2000)
        run.write(CONTROL, 3)

    def by_pin():
        run.op(OP_BIST_PIN, 4)

    run.case("bist_register")
    mid_traffic(by_register)

    run.case("busy_ignored")
    run.write(IRQ_STATUS, 2)
    run.wait(6000)
    run.read(IRQ_STATUS, 0, 2)
    run.op(OP_PINS, 1, 0, 0, 3)

    run.case("bist_pin")
    mid_traffic(by_pin)

    run.case("bist_disabled")
    run.disable()
    run.write(IRQ_STATUS, 7)
    run.op(OP_BIST_PIN, 2)
    wait_done()
    run.read(STATUS, 0, RUNNING)
    run.model.bist()
    run.enable()
    index = run.up_flow(run.distinct_flows(1)[0]).index
    run.settle()
    run.down_entry(index)
    run.settle()

    # a packet dropped for its length after its reverse lookup has been
    # asked for, with the test started while the result is on its way
    run.case("bist_in_lookup")
    for delay in range(4, 16, 2):
        index = run.establish(run.distinct_flows(1, protocols=(17,), fresh=True))[0]
        long_udp = run.entry_packet(index, length=200)
        result = run.down(long_udp, beats=8)
        assert result.counts == ["DN_DROP_MALFORMED"] and result.output is None, result
        run.write(IRQ_STATUS, 7)
        run.release()
        run.wait(delay)
        run.op(OP_BIST_PIN, 2)
        run.bist_pins_first()
        run.poll(STATUS, RUNNING, RUNNING | CLEARING)
        run.model.bist()
        index = run.establish(run.distinct_flows(1, protocols=(17,), fresh=True))[0]
        run.down_entry(index)
        run.down_entry(index, length=100)
        run.settle()

    run.case("done_cleared")
    run.reset_op(OP_CORE_RESET, 0, 12, 2)
    run.op(OP_PINS, 0, 0, 0, 3)
    run.model.core_reset()
    run.enable()
    run.read(BIST_RESULT, 0)
    index = run.up_flow(run.distinct_flows(1)[0]).index
    run.settle()
    run.down_entry(index)
    run.end()
    return run


# The run's plusargs give bank 4 a read bit stuck at 1 and the upstream beat
# buffer one stuck at 0, so the test must fail for those two macros alone.
BIST_FAULTY = (1 << 4) | (1 << 8)


def bist_fault_run(seed=37):
    run = Run("bist_fault", seed, 200000)
    rng = run.rng
    run.start(base_config(rng))

    def wait_failed():
        run.op(OP_WAIT_PIN, 1, 30000)
        run.op(OP_PINS, 1, 1, 0, 3)
        run.poll(IRQ_STATUS, 2, 2, 30000)
        run.read(BIST_RESULT, 0x10000 | BIST_FAULTY, 0x103FF)
        run.read(STATUS, BIST_DONE | BIST_FAIL, BIST_DONE | BIST_FAIL | BIST_BUSY)
        run.poll(STATUS, RUNNING, RUNNING | CLEARING)
        run.model.bist()

    run.case("fault_register")
    run.write(IRQ_STATUS, 7)
    run.write(CONTROL, 3)
    wait_failed()

    # a second start clears the results, which the pins show until the end
    run.case("fault_pin")
    run.write(IRQ_STATUS, 7)
    run.op(OP_BIST_PIN, 4)
    run.op(OP_WAIT_PIN, 0, 2000)
    run.op(OP_PINS, 0, 0, 0, 3)
    run.read(BIST_RESULT, 0, 0x103FF)
    wait_failed()
    run.end()
    return run


def stress_run(seed=41):
    run = Run("stress", seed, 1500000)
    rng = run.rng
    idents = iter(rng.sample(range(1 << 32), 4096))

    # the downstream checksum takes both prefixes out as one constant, so
    # random prefixes reach carries that the fixed ones never set
    run.case("prefixes")
    for n in range(16):
        config = base_config(rng)
        config.src_prefix = rng.randbytes(12)
        config.dst_prefix = rng.randbytes(12)
        if n:
            run.disable()
        run.start(config)
        indices = run.establish(run.distinct_flows(3, protocols=(1, 6, 17)))
        for index in indices:
            protocol = CODE_PROTO[run.model.entry(index).code]
            run.down_entry(index, icmp_type=129)
            length = rng.choice((20, 100, 300)) if protocol == 6 else rng.choice((8, 50, 300))
            run.down_entry(index, length=length)
        run.settle()

    # tlast long before the end given by the header, with wan_out stopped,
    # so the zero beats fill the beat buffer
    run.case("pad_full")
    udp_flows = run.distinct_flows(4, protocols=(17,))
    run.establish(udp_flows)
    for beats in (5, 6, 9, 40):
        run.sink(0, SINK_STALLED)
        run.up_flow(rng.choice(udp_flows), length=1500, beats=beats)
        run.up_flow(rng.choice(udp_flows), length=28)
        run.release()
        run.wait(400)
        run.sink(0, SINK_READY)
        run.settle()

    # lan_out slow, so direct packets hold every lookup credit when a
    # datagram completes
    run.case("credits")
    targets = run.establish(run.distinct_flows(8, protocols=(17,)))
    for rate in (0, 8, 16, 24, 40, 0, 8, 16):
        if rate:
            run.sink(1, SINK_RANDOM, rate)
        else:
            run.sink(1, SINK_STALLED)
        for n in range(36):
            if n % 12 == 5:
                datagram = run.datagram(rng.choice(targets), rng.choice((24, 48, 64)))
                words = -(-len(datagram[0]) // 8)
                run.send_fragments(datagram, next(idents), split_words(rng, words, 2))
            else:
                run.down_entry(rng.choice(targets), length=8)
        run.release()
        run.wait(1000)
        run.sink(1, SINK_READY)
        run.settle()
    run.end()
    return run


def table_reads(run, index, count):
    # each write is sent when the one before has been answered, which is a
    # read about every 8 core cycles
    for _ in range(count):
        run.op(OP_WRITE_ASYNC, TABLE_INDEX, index, 0xF, OKAY)


def fill_last_set(run, ways):
    flows = run.flows_in_set(TABLE_SETS - 1, len(ways), (17,))
    indices = run.establish(flows)
    assert indices == [way * TABLE_SETS + TABLE_SETS - 1 for way in ways], indices
    return flows[-1], indices[-1]


def clear_reads_case(run):
    # bank 7 clears set 127 last, and a table read that delays its clear
    # would leave the last flow's entry at index 1023 for a lookup to hit
    run.case("clear_reads")
    flow, old = fill_last_set(run, range(8))
    run.check_entry(old, run.model.entry(old).word())
    run.disable()

    # the flow's next packet waits at lan_in while the reads run
    run.op(OP_CLOSED, 0)
    run.write(CONTROL, 1)
    run.model.enable(run.config)
    table_reads(run, old, 24)
    result = run.up_flow(flow)
    assert result.index == TABLE_SETS - 1 and "UP_INSERTS" in result.counts, result
    run.release()
    run.poll(STATUS, RUNNING, RUNNING | CLEARING | DRAINING)
    run.op(OP_AXI_SYNC)
    run.settle()

    # the new port answers and the old one no longer does
    assert run.down_entry(result.index).counts == ["DN_PACKETS"]
    assert run.down_entry(old, protocol=17).counts == ["DN_DROP_ENTRY"]
    again = run.up_flow(flow)
    assert again.index == result.index and again.counts == ["UP_PACKETS"], again
    run.settle()
    run.poll(TABLE_STATUS, 0, 1, 2000)
    run.read(TABLE_INDEX, old)
    run.read(TABLE_DATA_LO, 0)
    run.read(TABLE_DATA_HI, 0)
    run.check_entry(result.index, run.model.entry(result.index).word())

    # the clear after the march test, with reads from 0 to 40 cycles after
    # bist_done rises, and way 0 of the set taken by the step before
    run.case("bist_clear")
    for delay in range(0, 41, 8):
        flow, old = fill_last_set(run, range(1, 8))

        # pin and register starts in turn
        if delay % 16:
            run.op(OP_BIST_PIN, 2)
        else:
            run.write(CONTROL, 3)
        run.op(OP_WAIT_PIN, 0, 20000)
        run.op(OP_WAIT_PIN, 1, 30000)
        run.wait(delay)
        run.model.bist()
        table_reads(run, old, 20)
        result = run.up_flow(flow)
        assert result.index == TABLE_SETS - 1 and "UP_INSERTS" in result.counts, result
        run.release()
        run.op(OP_AXI_SYNC)
        run.poll(STATUS, RUNNING, RUNNING | CLEARING | BIST_BUSY)
        run.read(BIST_RESULT, 0x10000)
        run.settle()
        run.check_entry(old, 0)
        assert run.down_entry(result.index).counts == ["DN_PACKETS"]
    run.settle()


def payload_limit_case(run):
    # P above 65,515 has no ipv4 total length. A translation at the limit
    # is 8,192 beats, more than the bench takes in one packet, so that one
    # is cut short by tlast and must still start on lan_out.
    run.case("payload_limit")
    index = run.establish(run.distinct_flows(1, protocols=(17,), fresh=True))[0]
    run.counters()
    largest = run.down_entry(index, protocol=17, length=65_535)
    assert largest.counts == ["DN_DROP_MALFORMED"] and largest.output is None, largest.counts
    run.counters()
    above = run.down_entry(index, protocol=17, length=65_516)
    assert above.counts == ["DN_DROP_MALFORMED"] and above.output is None, above.counts
    for length, sent in ((65_515, True), (65_516, False)):
        result = run.down(run.entry_packet(index, protocol=17, length=length), beats=24)
        assert result.counts == ["DN_DROP_MALFORMED"] and result.output is None, result.counts
        assert result.loose_beats == (24 if sent else 0), result.loose_beats
    assert run.down_entry(index).counts == ["DN_PACKETS"]


RUNS = {
    "workload": (workload_run, "+test=workload"),
    "latency": (latency_run, "+test=latency"),
    "stall": (stall_run, "+test=stall +seed=1"),
    "table": (table_run, "+test=table"),
    "reassembly": (reassembly_run, "+test=reassembly"),
    "control": (control_run, "+test=control"),
    "reset_core": (reset_core_run, "+test=reset_core +seed=2"),
    "reset_ctl": (reset_ctl_run, "+test=reset_ctl"),
    "reset_min": (reset_min_run, "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5"),
    "bist": (bist_run, "+test=bist"),
    "bist_fault": (bist_fault_run, "+test=bist_fault +stuck_ram=g_slice[4] +stuck_regfile=u_upstream"),
    "stress": (stress_run, "+test=stress"),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of tests/cases.")
    parser.add_argument("names", nargs="*", help="runs to write, all by default")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--plusargs", action="store_true", help="print the plusargs of every run and stop")
    args = parser.parse_args()
    if args.plusargs:
        for _, plusargs in RUNS.values():
            print(plusargs)
        return 0
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or RUNS:
        run = RUNS[name][0]()
        path = run.save(args.out)
        print(f"{os.path.relpath(path, ROOT)}: {len(run.lan)} lan and {len(run.wan)} wan packets, "
              f"{len(run.expected)} expected, {os.path.getsize(path)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
