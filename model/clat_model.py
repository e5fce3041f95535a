import copy
from dataclasses import dataclass, field

COUNTERS = [
    "UP_PACKETS",
    "UP_DROP_MALFORMED",
    "UP_DROP_OPTIONS",
    "UP_DROP_FRAGMENT",
    "UP_DROP_PROTOCOL",
    "UP_DROP_UDP_ZERO",
    "UP_INSERTS",
    "UP_EVICTIONS",
    "DN_PACKETS",
    "DN_DROP_MALFORMED",
    "DN_DROP_ADDRESS",
    "DN_DROP_PROTOCOL",
    "DN_DROP_PORT",
    "DN_DROP_ENTRY",
    "DN_FRAGMENTS",
    "DN_REASM_DONE",
    "DN_REASM_DUPLICATE",
    "DN_REASM_OVERLAP",
    "DN_REASM_NO_CONTEXT",
    "DN_REASM_NO_BLOCK",
    "DN_REASM_OVERSIZE",
    "DN_REASM_TIMEOUT",
]
COUNTER_BASE = 0x100

PROTO_CODE = {1: 0, 6: 1, 17: 2}
CODE_V6 = {0: 58, 1: 6, 2: 17}
V6_CODE = {58: 0, 6: 1, 17: 2}
CHECKSUM_OFFSET = {0: 2, 1: 16, 2: 6}

TABLE_SETS = 128
TABLE_WAYS = 8
# the build's REASSEMBLY_CONTEXTS
REASSEMBLY_CONTEXTS = 4
TABLE_SIZE = TABLE_SETS * TABLE_WAYS
PORT_RANGE = 1024

BLOCK_WORDS = 16
POOL_BLOCKS = 64
DATAGRAM_LIMIT = 2048
FRAGMENT_DATA_OFFSET = 48


class NonDeterministic(Exception):
    pass


def counter_address(name):
    return COUNTER_BASE + 4 * COUNTERS.index(name)


def fold(value):
    while value > 0xFFFF:
        value = (value & 0xFFFF) + (value >> 16)
    return value


def ones_sum(data, start=0):
    if len(data) % 2:
        data = bytes(data) + b"\0"
    total = start
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    return fold(total)


def header_checksum(header):
    return ~ones_sum(header) & 0xFFFF


def carried_checksum(input_sum, output_sum):
    # the input's own checksum error is carried into the new one, so a
    # packet with a bad checksum leaves with the same error
    return ~fold(output_sum + (~input_sum & 0xFFFF)) & 0xFFFF


def be16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def put16(data, offset, value):
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def ceil_div(a, b):
    return -(-a // b)


@dataclass
class Config:
    hash_seed: int = 0
    port_base: int = 0
    public_addr: int = 0
    src_prefix: bytes = bytes(12)
    dst_prefix: bytes = bytes(12)
    reasm_tick: int = 0xFFFFFFFF
    reasm_limit: int = 0x3C

    def registers(self):
        regs = [
            (0x020, self.hash_seed),
            (0x024, self.port_base),
            (0x028, self.public_addr),
        ]
        for i in range(3):
            regs.append((0x030 + 4 * i, int.from_bytes(self.src_prefix[4 * i:4 * i + 4], "big")))
        for i in range(3):
            regs.append((0x040 + 4 * i, int.from_bytes(self.dst_prefix[4 * i:4 * i + 4], "big")))
        regs.append((0x050, self.reasm_tick))
        regs.append((0x054, self.reasm_limit))
        return regs

    def own_address(self):
        return bytes(self.src_prefix) + self.public_addr.to_bytes(4, "big")


@dataclass
class Entry:
    address: int = 0
    port: int = 0
    code: int = 0
    valid: bool = False

    def word(self):
        return self.address | (self.port << 32) | (self.code << 48) | (int(self.valid) << 50)


def hash_set(code, address, port, seed):
    key = (code << 48) | (address << 16) | port
    x = key ^ (((seed & 0x3FFFF) << 32) | seed)
    result = 0
    for i in range(7):
        result ^= (x >> (7 * i)) & 0x7F
    result ^= (x >> 49) & 1
    return result


@dataclass
class Result:
    output: bytes = None
    reassembled: list = field(default_factory=list)
    counts: list = field(default_factory=list)
    index: int = None
    # a packet sent with content that the interface leaves open, at most
    # this many beats long
    loose_beats: int = 0
    # the interface allows the packet to be sent or dropped
    either: bool = False


@dataclass
class Context:
    source: bytes
    ident: int
    code: int
    words: dict = field(default_factory=dict)
    blocks: set = field(default_factory=set)
    end: int = None
    byte0: int = 0
    byte1: int = 0
    hop_limit: int = 0
    source6: bytes = b""
    dest6: bytes = b""
    age: int = 0


class Clat:
    def __init__(self, contexts=REASSEMBLY_CONTEXTS):
        self.contexts = contexts
        self.config = Config()
        self.active = Config()
        self.table = [Entry() for _ in range(TABLE_SIZE)]
        self.victim = [0] * TABLE_SETS
        self.open = []
        self.free_blocks = POOL_BLOCKS
        self.counts = {name: 0 for name in COUNTERS}
        # completed datagrams whose read-out may not have freed their
        # context and blocks yet, as (beats since completion, blocks)
        self.pending = []
        self.pending_window = 400
        self.dry = False

    def copy(self):
        return copy.deepcopy(self)

    def count(self, result, name):
        if not self.dry:
            self.counts[name] += 1
        result.counts.append(name)

    # dry runs change nothing, so a caller can see a packet's output first

    def probe_upstream(self, data, beats):
        self.dry = True
        try:
            return self.upstream(data, beats).output
        finally:
            self.dry = False

    def probe_downstream(self, data, beats):
        self.dry = True
        try:
            return self.downstream(data, beats).output
        finally:
            self.dry = False

    # enable, bist and resets

    def enable(self, config=None):
        if config is not None:
            self.config = copy.deepcopy(config)
        self.active = copy.deepcopy(self.config)
        self.clear_table()
        self.flush_contexts()

    def clear_table(self):
        self.table = [Entry() for _ in range(TABLE_SIZE)]
        self.victim = [0] * TABLE_SETS

    def flush_contexts(self):
        self.open = []
        self.free_blocks = POOL_BLOCKS
        self.pending = []

    def bist(self):
        self.flush_contexts()
        self.clear_table()

    def core_reset(self):
        self.counts = {name: 0 for name in COUNTERS}
        self.flush_contexts()

    def expire(self):
        expired = len(self.open)
        for context in self.open:
            self.free_blocks += len(context.blocks)
        self.open = []
        self.counts["DN_REASM_TIMEOUT"] += expired
        return expired

    def settle(self):
        self.pending = []

    def entry(self, index):
        return self.table[index]

    def public_port(self, index):
        return (self.active.port_base + index) & 0xFFFF

    # table

    def lookup(self, result, code, address, port):
        cfg = self.active
        set_index = hash_set(code, address, port, cfg.hash_seed)
        for way in range(TABLE_WAYS):
            entry = self.table[way * TABLE_SETS + set_index]
            if entry.valid and entry.address == address and entry.port == port and entry.code == code:
                return way * TABLE_SETS + set_index
        way = None
        for candidate in range(TABLE_WAYS):
            if not self.table[candidate * TABLE_SETS + set_index].valid:
                way = candidate
                break
        self.count(result, "UP_INSERTS")
        if way is None:
            way = self.victim[set_index]
            self.count(result, "UP_EVICTIONS")
            if not self.dry:
                self.victim[set_index] = (way + 1) % TABLE_WAYS
        index = way * TABLE_SETS + set_index
        if not self.dry:
            self.table[index] = Entry(address, port, code, True)
        return index

    # upstream

    def upstream(self, data, beats):
        result = Result()
        received = bytes(data[:8 * beats])
        total = be16(received + bytes(4), 2)
        data = received + bytes(max(0, 48 - len(received), total - len(received)))
        version = data[0] >> 4
        ihl = data[0] & 0xF
        protocol = data[9]

        # tlast is checked on beats 0 to 3 only, and a later tlast is
        # overruled by T (beats discarded or zero bytes supplied)
        expected = ceil_div(total, 8)
        tlast_error = beats != expected and beats <= 4
        result.either = beats > 4 and expected <= 4
        minimum = {6: 40, 17: 28, 1: 28}.get(protocol, 20)
        if version != 4 or ihl < 5 or total < 20 or tlast_error or total < minimum:
            self.count(result, "UP_DROP_MALFORMED")
            return result
        if ihl != 5:
            self.count(result, "UP_DROP_OPTIONS")
            return result
        if be16(data, 6) & 0x3FFF:
            self.count(result, "UP_DROP_FRAGMENT")
            return result
        if protocol not in PROTO_CODE or (protocol == 1 and (data[20] not in (0, 8) or data[21] != 0)):
            self.count(result, "UP_DROP_PROTOCOL")
            return result
        if protocol == 17 and be16(data, 26) == 0:
            self.count(result, "UP_DROP_UDP_ZERO")
            return result

        code = PROTO_CODE[protocol]
        source = int.from_bytes(data[12:16], "big")
        private_port = be16(data, 24) if code == 0 else be16(data, 20)
        index = self.lookup(result, code, source, private_port)
        result.index = index
        public_port = self.public_port(index)

        cfg = self.active
        next_header = CODE_V6[code]
        length = total - 20
        upper = bytearray(data[20:total])
        checksum_at = CHECKSUM_OFFSET[code]

        if code == 0:
            input_sum = ones_sum(data[20:total])
        else:
            pseudo4 = data[12:20] + bytes([0, protocol]) + length.to_bytes(2, "big")
            input_sum = ones_sum(pseudo4 + data[20:total])

        if code == 0:
            upper[0] = 128 if upper[0] == 8 else 129
            put16(upper, 4, public_port)
        else:
            put16(upper, 0, public_port)

        source6 = cfg.own_address()
        dest6 = bytes(cfg.dst_prefix) + bytes(data[16:20])
        pseudo6 = source6 + dest6 + length.to_bytes(4, "big") + bytes([0, 0, 0, next_header])
        put16(upper, checksum_at, 0)
        checksum = carried_checksum(input_sum, ones_sum(pseudo6 + upper))
        if code == 2 and checksum == 0:
            checksum = 0xFFFF
        put16(upper, checksum_at, checksum)

        tos = data[1]
        header = bytearray(8)
        header[0] = 0x60 | (tos >> 4)
        header[1] = (tos & 0xF) << 4
        put16(header, 4, length)
        header[6] = next_header
        header[7] = data[8]
        result.output = bytes(header) + source6 + dest6 + bytes(upper)
        self.count(result, "UP_PACKETS")
        return result

    # downstream

    def downstream(self, data, beats):
        result = Result()
        received = bytes(data[:8 * beats])
        payload = be16(received + bytes(6), 4)
        data = received + bytes(max(0, 64 - len(received), 40 + payload - len(received)))
        if not self.dry:
            self.age_pending(beats)
        cfg = self.active
        version = data[0] >> 4
        next_header = data[6]
        fragment = next_header == 44

        # a tlast that disagrees with P is seen in time to drop the packet
        # only within the first 8 beats
        expected = ceil_div(40 + payload, 8)
        early = beats != expected and min(beats, expected) <= 8
        late = beats != expected and not early
        header_length = {6: 20, 17: 8, 58: 8, 44: 16}.get(next_header, 0)
        # the ipv4 total length P + 20 must fit in 16 bits
        malformed = version != 6 or early or payload < header_length or payload > 0xFFFF - 20
        if fragment and not malformed and data[43] & 1:
            if (payload - 8) % 8 or payload - 8 < 8:
                malformed = True
        if malformed:
            self.count(result, "DN_DROP_MALFORMED")
            return result
        if data[24:40] != cfg.own_address() or data[8:20] != bytes(cfg.dst_prefix):
            self.count(result, "DN_DROP_ADDRESS")
            return result
        upper_header = data[40] if fragment else next_header
        if next_header not in (6, 17, 58, 44) or upper_header not in (6, 17, 58):
            self.count(result, "DN_DROP_PROTOCOL")
            return result

        if fragment and late:
            if not self.dry:
                context = self.find_context(bytes(data[20:24]), int.from_bytes(data[44:48], "big"),
                                            V6_CODE[data[40]])
                if context is not None:
                    self.discard(context)
            self.count(result, "DN_DROP_MALFORMED")
            return result

        if fragment:
            if not self.dry:
                self.reassemble(result, data, payload)
            return result

        if late:
            scratch = Result()
            dry, self.dry = self.dry, True
            try:
                output = self.translate_down(scratch, data[8:24], data[24:40], data[0], data[1],
                                             data[7], next_header, bytes(data[40:40 + payload]))
            finally:
                self.dry = dry
            if output is None:
                raise NonDeterministic("a late length error meets a later drop rule")
            result.index = scratch.index
            self.count(result, "DN_DROP_MALFORMED")
            if beats < expected:
                result.loose_beats = beats
            else:
                result.output = output
            return result

        result.output = self.translate_down(result, data[8:24], data[24:40], data[0], data[1],
                                            data[7], next_header, bytes(data[40:40 + payload]))
        return result

    def translate_down(self, result, source6, dest6, byte0, byte1, hop_limit, next_header, upper_in):
        cfg = self.active
        code = V6_CODE[next_header]
        length = len(upper_in)
        if code == 0 and (upper_in[0] not in (128, 129) or upper_in[1] != 0):
            self.count(result, "DN_DROP_PROTOCOL")
            return None
        if code == 2 and be16(upper_in, 6) == 0:
            self.count(result, "DN_DROP_MALFORMED")
            return None
        port = be16(upper_in, 4) if code == 0 else be16(upper_in, 2)
        index = (port - cfg.port_base) & 0xFFFF
        result.index = index
        if index >= PORT_RANGE:
            self.count(result, "DN_DROP_PORT")
            return None
        entry = self.table[index]
        if not entry.valid or entry.code != code:
            self.count(result, "DN_DROP_ENTRY")
            return None

        protocol = {0: 1, 1: 6, 2: 17}[code]
        pseudo6 = source6 + dest6 + length.to_bytes(4, "big") + bytes([0, 0, 0, next_header])
        input_sum = ones_sum(pseudo6 + upper_in)
        upper = bytearray(upper_in)
        checksum_at = CHECKSUM_OFFSET[code]
        if code == 0:
            upper[0] = 8 if upper[0] == 128 else 0
            put16(upper, 4, entry.port)
        else:
            put16(upper, 2, entry.port)
        put16(upper, checksum_at, 0)

        source4 = bytes(source6[12:16])
        dest4 = entry.address.to_bytes(4, "big")
        if code == 0:
            output_sum = ones_sum(upper)
        else:
            pseudo4 = source4 + dest4 + bytes([0, protocol]) + length.to_bytes(2, "big")
            output_sum = ones_sum(pseudo4 + upper)
        checksum = carried_checksum(input_sum, output_sum)
        if code == 2 and checksum == 0:
            checksum = 0xFFFF
        put16(upper, checksum_at, checksum)

        traffic_class = ((byte0 & 0xF) << 4) | (byte1 >> 4)
        header = bytearray(20)
        header[0] = 0x45
        header[1] = traffic_class
        put16(header, 2, length + 20)
        put16(header, 6, 0x4000)
        header[8] = hop_limit
        header[9] = protocol
        header[12:16] = source4
        header[16:20] = dest4
        put16(header, 10, header_checksum(header))
        output = bytes(header) + bytes(upper)
        self.count(result, "DN_PACKETS")
        return output

    # reassembly

    def age_pending(self, beats):
        self.pending = [(age + beats, blocks) for age, blocks in self.pending
                        if age + beats < self.pending_window]

    def find_context(self, source, ident, code):
        for context in self.open:
            if context.source == source and context.ident == ident and context.code == code:
                return context
        return None

    def discard(self, context):
        self.open.remove(context)
        self.free_blocks += len(context.blocks)

    def reassemble(self, result, data, payload):
        source = bytes(data[20:24])
        ident = int.from_bytes(data[44:48], "big")
        code = V6_CODE[data[40]]
        offset = be16(data, 42) >> 3
        more = data[43] & 1
        size = payload - 8
        content = bytes(data[FRAGMENT_DATA_OFFSET:FRAGMENT_DATA_OFFSET + size])
        first = offset
        count = ceil_div(size, 8)
        last = first + count - 1
        end = offset * 8 + size

        context = self.find_context(source, ident, code)
        if end > DATAGRAM_LIMIT:
            if context is not None:
                self.discard(context)
            self.count(result, "DN_REASM_OVERSIZE")
            return

        if context is None:
            if len(self.open) >= self.contexts:
                self.count(result, "DN_REASM_NO_CONTEXT")
                return
            if len(self.open) + len(self.pending) >= self.contexts:
                raise NonDeterministic("a free context depends on read-out timing")
            context = Context(source, ident, code)
            self.open.append(context)

        received = sum(1 for word in range(first, last + 1) if word in context.words)
        if received == count:
            self.count(result, "DN_REASM_DUPLICATE")
            return
        if received:
            self.discard(context)
            self.count(result, "DN_REASM_OVERLAP")
            return

        if context.end is not None:
            end_words = ceil_div(context.end, 8)
            if last >= end_words or (not more and end != context.end):
                self.discard(context)
                self.count(result, "DN_REASM_OVERLAP")
                return
        if not more and context.words and max(context.words) >= ceil_div(end, 8):
            self.discard(context)
            self.count(result, "DN_REASM_OVERLAP")
            return

        needed = {word // BLOCK_WORDS for word in range(first, last + 1)} - context.blocks
        if len(needed) > self.free_blocks:
            self.discard(context)
            self.count(result, "DN_REASM_NO_BLOCK")
            return
        pending_blocks = sum(blocks for _, blocks in self.pending)
        if len(needed) > self.free_blocks - pending_blocks:
            raise NonDeterministic("a free block depends on read-out timing")
        self.free_blocks -= len(needed)
        context.blocks |= needed

        for i in range(count):
            context.words[first + i] = content[8 * i:8 * i + 8]
        if not more:
            context.end = end
        if offset == 0:
            context.byte0 = data[0]
            context.byte1 = data[1]
            context.hop_limit = data[7]
        context.source6 = bytes(data[8:24])
        context.dest6 = bytes(data[24:40])
        self.count(result, "DN_FRAGMENTS")

        if context.end is not None and len(context.words) == ceil_div(context.end, 8):
            self.count(result, "DN_REASM_DONE")
            self.open.remove(context)
            self.free_blocks += len(context.blocks)
            self.pending.append((0, len(context.blocks)))
            datagram = b"".join(context.words[i] for i in range(len(context.words)))[:context.end]
            output = self.translate_down(result, context.source6, context.dest6,
                                         context.byte0, context.byte1,
                                         context.hop_limit, CODE_V6[code], datagram)
            if output is not None:
                result.reassembled.append(output)
