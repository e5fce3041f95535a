import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from clat_model import POOL_BLOCKS, REASSEMBLY_CONTEXTS, Clat, Config, hash_set, ones_sum  # noqa: E402

SRC_PREFIX = bytes.fromhex("20010db8 00000000 00000000".replace(" ", ""))
DST_PREFIX = bytes.fromhex("0064ff9b 00000000 00000000".replace(" ", ""))
PUBLIC = 0xC6336401


def config(**changes):
    cfg = Config(port_base=0x8000, public_addr=PUBLIC, src_prefix=SRC_PREFIX, dst_prefix=DST_PREFIX)
    for name, value in changes.items():
        setattr(cfg, name, value)
    return cfg


def block(config_=None, contexts=REASSEMBLY_CONTEXTS):
    clat = Clat(contexts)
    clat.enable(config_ or config())
    return clat


def pad(data):
    return data + bytes(-len(data) % 8)


def beats(data):
    return len(pad(data)) // 8


def udp4(source="c0a8010a", port="1234", checksum="1bb3", payload=""):
    length = 28 + len(payload) // 2
    return bytes.fromhex(
        "4500" + f"{length:04x}" + "00010000" + "4011" + "0000" + source + "08080808"
        + port + "0035" + f"{length - 20:04x}" + checksum + payload)


def echo4(ident="0abc", checksum="ed42", kind="08"):
    return bytes.fromhex("4500001c 00020000 40010000 c0a80114 08080404".replace(" ", "")
                         + kind + "00" + checksum + ident + "0001")


def reply6(ident, checksum, kind="81"):
    return bytes.fromhex("60000000 00083a3f".replace(" ", "")
                         + "0064ff9b000000000000000008080404"
                         + "20010db8000000000000000000000000"[:24] + "c6336401"
                         + kind + "00" + checksum + ident + "0001")


def fragment6(ident, offset, more, data, next_header=17, source="08080808"):
    payload = 8 + len(data)
    header = bytes.fromhex("60000000" + f"{payload:04x}" + "2c40"
                           + "0064ff9b0000000000000000" + source
                           + "20010db80000000000000000c6336401")
    word = (offset << 3) | more
    return header + bytes([next_header, 0]) + word.to_bytes(2, "big") + ident.to_bytes(4, "big") + data


class Hash(unittest.TestCase):
    def test_hand_computed_sets(self):
        self.assertEqual(hash_set(2, 0xC0A8010A, 0x1234, 0), 0x14)
        self.assertEqual(hash_set(2, 0xC0A8010A, 0x1234, 0x12345678), 0x5B)
        self.assertEqual(hash_set(0, 0xC0A80114, 0x0ABC, 0), 0x54)


class Upstream(unittest.TestCase):
    def test_udp_translation(self):
        clat = block()
        packet = udp4()
        result = clat.upstream(pad(packet), beats(packet))
        expected = bytes.fromhex(
            "60000000 00081140"
            "20010db8 00000000 00000000 c6336401"
            "0064ff9b 00000000 00000000 08080808"
            "8014 0035 0008 1797".replace(" ", ""))
        self.assertEqual(result.output, expected)
        self.assertEqual(result.counts, ["UP_INSERTS", "UP_PACKETS"])

    def test_second_packet_hits(self):
        clat = block()
        packet = udp4()
        clat.upstream(pad(packet), beats(packet))
        result = clat.upstream(pad(packet), beats(packet))
        self.assertEqual(result.counts, ["UP_PACKETS"])
        self.assertEqual(result.index, 0x14)

    def test_echo_request(self):
        clat = block()
        packet = echo4()
        result = clat.upstream(pad(packet), beats(packet))
        expected = bytes.fromhex(
            "60000000 00083a40"
            "20010db8 00000000 00000000 c6336401"
            "0064ff9b 00000000 00000000 08080404"
            "8000 9b6d 8054 0001".replace(" ", ""))
        self.assertEqual(result.output, expected)

    def test_two_identifiers_two_entries(self):
        clat = block()
        first = clat.upstream(pad(echo4("0abc")), 4)
        second = clat.upstream(pad(echo4("0abd", "ed41")), 4)
        self.assertNotEqual(first.index, second.index)
        self.assertEqual(clat.entry(first.index).port, 0x0ABC)
        self.assertEqual(clat.entry(second.index).port, 0x0ABD)

    def test_udp_zero_dropped(self):
        clat = block()
        result = clat.upstream(pad(udp4(checksum="0000")), 4)
        self.assertEqual(result.counts, ["UP_DROP_UDP_ZERO"])
        self.assertIsNone(result.output)

    def test_adjusted_zero_sent_as_ffff(self):
        # with a 2-byte payload both length words become 0x000a, so the
        # IPv6 sum without the payload word is 0xe86c
        clat = block()
        payload_word = ~0xE86C & 0xFFFF
        v4_sum = ones_sum(bytes.fromhex("c0a8010a080808080011000a12340035000a")
                          + payload_word.to_bytes(2, "big"))
        packet = udp4(checksum=f"{~v4_sum & 0xFFFF:04x}", payload=f"{payload_word:04x}")
        result = clat.upstream(pad(packet), beats(packet))
        self.assertEqual(result.output[46:48], b"\xff\xff")

    def test_drop_order(self):
        clat = block()
        options = bytearray(pad(udp4(payload="00" * 20)))
        options[0] = 0x46
        self.assertEqual(clat.upstream(options, beats(options)).counts, ["UP_DROP_OPTIONS"])
        short = bytearray(pad(udp4()))
        short[3] = 27
        self.assertEqual(clat.upstream(short, 4).counts, ["UP_DROP_MALFORMED"])
        fragment = bytearray(pad(udp4()))
        fragment[6] = 0x20
        self.assertEqual(clat.upstream(fragment, 4).counts, ["UP_DROP_FRAGMENT"])
        dont_fragment = bytearray(pad(udp4()))
        dont_fragment[6] = 0x40
        self.assertEqual(clat.upstream(dont_fragment, 4).counts, ["UP_INSERTS", "UP_PACKETS"])
        gre = bytearray(pad(udp4()))
        gre[9] = 47
        self.assertEqual(clat.upstream(gre, 4).counts, ["UP_DROP_PROTOCOL"])
        unreachable = bytearray(pad(echo4(kind="03")))
        self.assertEqual(clat.upstream(unreachable, 4).counts, ["UP_DROP_PROTOCOL"])
        self.assertEqual(clat.upstream(pad(udp4()), 3).counts, ["UP_DROP_MALFORMED"])

    def test_tlast_on_first_four_beats(self):
        clat = block()
        packet = pad(udp4(payload="a5" * 32))
        self.assertEqual(clat.upstream(packet, 4).counts, ["UP_DROP_MALFORMED"])
        self.assertEqual(clat.upstream(packet, 2).counts, ["UP_DROP_MALFORMED"])
        short = clat.upstream(pad(udp4()), 5)
        self.assertTrue(short.either)
        self.assertFalse(clat.upstream(packet, 8).either)

    def test_late_tlast_discards_extra_beats(self):
        clat = block()
        packet = pad(udp4(payload="a5" * 32))
        normal = clat.upstream(packet, 8)
        longer = clat.upstream(packet + bytes(range(16)), 10)
        self.assertEqual(longer.counts, ["UP_PACKETS"])
        self.assertEqual(longer.output, normal.output)

    def test_early_tlast_after_beat_three_fills_zeros(self):
        clat = block()
        packet = pad(udp4(payload="a5" * 32))
        filled = clat.upstream(packet[:40] + bytes(24), 8)
        early = clat.upstream(packet[:40], 5)
        self.assertEqual(early.counts, ["UP_PACKETS"])
        self.assertEqual(early.output, filled.output)
        self.assertEqual(len(early.output), 80)

    def test_victim_rotation(self):
        clat = block()
        indices = []
        port = 0
        while len(indices) < 10:
            port += 1
            if hash_set(2, 0xC0A8010A, port, 0) == 7:
                packet = udp4(port=f"{port:04x}", checksum="ffff")
                result = clat.upstream(pad(packet), 4)
                indices.append(result.index)
                last = result
        self.assertEqual(indices, [7 + 128 * way for way in range(8)] + [7, 7 + 128])
        self.assertEqual(last.counts, ["UP_INSERTS", "UP_EVICTIONS", "UP_PACKETS"])


class Downstream(unittest.TestCase):
    def established(self):
        clat = block()
        clat.upstream(pad(echo4()), 4)
        return clat

    def test_echo_reply(self):
        clat = self.established()
        packet = reply6("8054", "9a6d")
        result = clat.downstream(pad(packet), beats(packet))
        expected = bytes.fromhex(
            "4500001c 00004000 3f016e19 08080404 c0a80114"
            "0000 f542 0abc 0001".replace(" ", ""))
        self.assertEqual(result.output, expected)

    def test_port_range(self):
        clat = self.established()
        below = reply6(f"{0x8000 - 1:04x}", "0000")
        above = reply6(f"{0x8000 + 1024:04x}", "0000")
        top = reply6(f"{0x8000 + 1023:04x}", "0000")
        self.assertEqual(clat.downstream(pad(below), 6).counts, ["DN_DROP_PORT"])
        self.assertEqual(clat.downstream(pad(above), 6).counts, ["DN_DROP_PORT"])
        self.assertEqual(clat.downstream(pad(top), 6).counts, ["DN_DROP_ENTRY"])

    def test_address_and_protocol(self):
        clat = self.established()
        wrong = bytearray(pad(reply6("8054", "9a6d")))
        wrong[39] ^= 1
        self.assertEqual(clat.downstream(wrong, 6).counts, ["DN_DROP_ADDRESS"])
        request = reply6("8054", "9a6d", kind="85")
        self.assertEqual(clat.downstream(pad(request), 6).counts, ["DN_DROP_PROTOCOL"])

    def test_payload_limit(self):
        clat = self.established()
        for payload in (65515, 65516, 65535):
            packet = bytearray(reply6("8054", "9a6d"))
            packet[4:6] = payload.to_bytes(2, "big")
            packet = bytes(packet) + bytes(40 + payload - len(packet))
            result = clat.downstream(pad(packet), beats(packet))
            if payload == 65515:
                self.assertEqual(result.counts, ["DN_PACKETS"])
                self.assertEqual(len(result.output), 65535)
                self.assertEqual(result.output[2:4], b"\xff\xff")
            else:
                self.assertEqual(result.counts, ["DN_DROP_MALFORMED"])
                self.assertIsNone(result.output)


class LateLength(unittest.TestCase):
    def setUp(self):
        self.clat = block()
        self.clat.upstream(pad(echo4()), 4)

    def long_reply(self):
        packet = bytearray(reply6("8054", "9a6d"))
        packet[4:6] = (8 + 64).to_bytes(2, "big")
        return bytes(packet) + bytes(64)

    def test_within_eight_beats_dropped(self):
        packet = pad(reply6("8054", "9a6d"))
        for count in (5, 7, 8):
            result = self.clat.downstream(packet + bytes(16), count)
            self.assertEqual(result.counts, ["DN_DROP_MALFORMED"])
            self.assertIsNone(result.output)
        self.assertEqual(self.clat.downstream(packet + bytes(64), 10).counts, ["DN_DROP_MALFORMED"])

    def test_longer_direct_packet(self):
        packet = self.long_reply()
        normal = self.clat.downstream(packet, 14)
        self.assertEqual(normal.counts, ["DN_PACKETS"])
        later = self.clat.downstream(packet + bytes(32), 18)
        self.assertEqual(later.counts, ["DN_DROP_MALFORMED"])
        self.assertEqual(later.output, normal.output)
        earlier = self.clat.downstream(packet, 11)
        self.assertEqual(earlier.counts, ["DN_DROP_MALFORMED"])
        self.assertIsNone(earlier.output)
        self.assertEqual(earlier.loose_beats, 11)
        self.assertEqual(self.clat.counts["DN_PACKETS"], 1)

    def test_fragment(self):
        words = b"".join(bytes([i] * 8) for i in range(16))
        first = fragment6(7, 0, 1, words[:32])
        self.clat.downstream(pad(first), beats(first))
        self.assertEqual(len(self.clat.open), 1)
        second = fragment6(7, 4, 1, words[32:128])
        self.assertEqual(self.clat.downstream(second, 8).counts, ["DN_DROP_MALFORMED"])
        self.assertEqual(len(self.clat.open), 1)
        self.assertEqual(self.clat.downstream(second, 9).counts, ["DN_DROP_MALFORMED"])
        self.assertEqual(len(self.clat.open), 0)
        self.assertEqual(self.clat.free_blocks, 64)


class Reassembly(unittest.TestCase):
    def setUp(self):
        self.clat = block()
        self.words = [bytes([i] * 8) for i in range(64)]

    def send(self, ident, first, count, more, next_header=17):
        data = b"".join(self.words[first:first + count])
        packet = fragment6(ident, first, more, data, next_header)
        return self.clat.downstream(pad(packet), beats(packet))

    def test_missing_word(self):
        self.send(1, 0, 4, 1)
        self.send(1, 8, 2, 1)
        result = self.send(1, 6, 2, 0)
        self.assertEqual(result.counts, ["DN_REASM_OVERLAP"])
        self.assertEqual(result.reassembled, [])

    def test_duplicate_kept_and_overlap(self):
        self.send(2, 0, 4, 1)
        self.assertEqual(self.send(2, 0, 4, 1).counts, ["DN_REASM_DUPLICATE"])
        self.assertEqual(self.send(2, 2, 4, 1).counts, ["DN_REASM_OVERLAP"])
        self.assertEqual(self.clat.open, [])

    def test_duplicate_with_lost_fragment(self):
        self.send(3, 0, 4, 1)
        self.send(3, 0, 4, 1)
        result = self.send(3, 8, 4, 0)
        self.assertEqual(result.counts, ["DN_FRAGMENTS"])
        self.assertEqual(len(self.clat.open), 1)

    def test_oversize(self):
        data = bytes(56)
        packet = fragment6(4, 250, 0, data)
        self.assertEqual(self.clat.downstream(pad(packet), beats(packet)).counts, ["DN_REASM_OVERSIZE"])

    def test_contexts_full(self):
        for ident in range(REASSEMBLY_CONTEXTS):
            self.assertEqual(self.send(10 + ident, 0, 1, 1).counts, ["DN_FRAGMENTS"])
        self.assertEqual(self.send(99, 0, 1, 1).counts, ["DN_REASM_NO_CONTEXT"])
        self.assertEqual(len(self.clat.open), REASSEMBLY_CONTEXTS)

    def test_pool_full(self):
        # every context holds a datagram of 16 blocks, which this build's
        # pool can always give, so the next datagram lacks a context
        self.assertLessEqual(REASSEMBLY_CONTEXTS * 16, POOL_BLOCKS)
        words = bytes(8 * 248)
        for ident in range(REASSEMBLY_CONTEXTS):
            packet = fragment6(20 + ident, 0, 1, words)
            self.assertEqual(self.clat.downstream(pad(packet), beats(packet)).counts, ["DN_FRAGMENTS"])
        packet = fragment6(30, 0, 1, bytes(8))
        self.assertEqual(self.clat.downstream(pad(packet), beats(packet)).counts, ["DN_REASM_NO_CONTEXT"])
        self.assertEqual(self.clat.free_blocks, POOL_BLOCKS - 16 * REASSEMBLY_CONTEXTS)

    def test_pool_exhausted(self):
        # with more contexts than the pool can fill, the fifth large datagram
        # finds a context but no block
        clat = block(contexts=8)
        words = bytes(8 * 248)
        for ident in range(4):
            packet = fragment6(20 + ident, 0, 1, words)
            clat.downstream(pad(packet), beats(packet))
        packet = fragment6(30, 0, 1, bytes(8))
        self.assertEqual(clat.downstream(pad(packet), beats(packet)).counts, ["DN_REASM_NO_BLOCK"])
        self.assertEqual(clat.free_blocks, 0)
        self.assertEqual(len(clat.open), 4)

if __name__ == "__main__":
    unittest.main()
