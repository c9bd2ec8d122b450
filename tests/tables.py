import ipaddress
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from lookup import (Allocator, HashTable, LookupConfig, LookupMemory, Trie,  # noqa: E402
                    IPV4_STRIDES, IPV6_STRIDES)
from reference import FORWARD, DROP, TO_CONTROL, action, flow_key, label_key  # noqa: E402

# LOOKUP MEMORY LAYOUT (byte addresses)
DIRECT_TABLE = 0x0000               # 64 words read by the slot program
DIRECT_WORDS = 64
HASH_BASE = 0x0400
HASH_MASK = 0x3F
TRIE4_BASE = 0xB000
TRIE6_BASE = 0x0800
TABLES_START = HASH_BASE + 32 * (HASH_MASK + 1)

# Only these level-0 entries are held in the image. Traffic never leaves them, and the rest
# of each 64K-entry level-0 table is left to other tables, which keeps the image small.
IPV4_WINDOW = (0x0A00, 0x0B00)      # 10.0.0.0/8
IPV6_WINDOW = (0x2000, 0x2010)      # 2000::/12

WATCHDOG_LIMIT_ERRORS = 0x400
PAST_LAST_LEVEL = action(99, FORWARD)   # result of a walk that goes on past its last level

# Every result holds the egress port in bits 15:0 and the descriptor's action flags (bits
# 55:48) in bits 23:16. A label result also holds the outgoing label in bits 51:32. Hash keys
# carry a class in key byte 15 (1 for an IPv4 5-tuple, 2 for an MPLS label).
ROUTES4 = [
    ("10.0.0.0", 9, action(1, FORWARD)),
    ("10.1.0.0", 16, action(2, FORWARD)),
    ("10.1.2.0", 24, action(3, FORWARD)),
    ("10.1.2.128", 25, action(4, FORWARD)),
    ("10.1.2.200", 32, action(0, TO_CONTROL)),
    ("10.1.64.0", 18, action(5, FORWARD)),
    ("10.2.3.0", 24, action(6, FORWARD)),
    ("10.3.0.0", 20, action(0, DROP)),
    ("10.100.0.0", 14, action(9, FORWARD)),
    ("10.101.7.0", 24, action(10, FORWARD)),
    ("10.101.7.64", 26, action(11, FORWARD)),
    ("10.200.0.0", 16, action(7, FORWARD)),
    ("10.200.5.0", 24, action(8, FORWARD)),
    ("10.200.5.7", 32, action(12, FORWARD)),
]

ROUTES6 = [
    ("2001::", 16, action(19, FORWARD)),
    ("2001:db8::", 32, action(20, FORWARD)),
    ("2001:db8:100::", 40, action(21, FORWARD)),
    ("2001:db8:101::", 48, action(22, FORWARD)),
    ("2001:db8:a00::", 44, action(23, FORWARD)),
    ("2001:db8:1::", 48, action(24, FORWARD)),
    ("2001:db8:1:2300::", 56, action(25, FORWARD)),
    ("2001:db8:1:2345::", 64, action(26, FORWARD)),
    ("2001:db8:1:5::", 64, action(0, TO_CONTROL)),
    ("2001:db8:ff00::", 40, action(0, DROP)),
    ("2003::", 16, action(27, FORWARD)),
    ("2003:0:4000::", 34, action(28, FORWARD)),
]


def ipv4_prefix(text):
    return int(ipaddress.IPv4Address(text))


def ipv6_prefix(text):
    return int(ipaddress.IPv6Address(text)) >> 64


def ipv4_routes():
    return [(ipv4_prefix(p), n, r) for p, n, r in ROUTES4]


def ipv6_routes():
    return [(ipv6_prefix(p), n, r) for p, n, r in ROUTES6]


class Tables:
    """Route, flow and label tables and the lookup-memory image that holds them."""

    def __init__(self, flows, labels):
        self.memory = LookupMemory()
        self.config = LookupConfig(HASH_BASE, HASH_MASK, TRIE4_BASE, TRIE6_BASE)
        self.routes4 = ipv4_routes()
        self.routes6 = ipv6_routes()
        self.flows = flows
        self.labels = labels

        allocator = Allocator(TABLES_START)
        self.windows = [
            (TRIE4_BASE + 8 * IPV4_WINDOW[0], TRIE4_BASE + 8 * IPV4_WINDOW[1]),
            (TRIE6_BASE + 8 * IPV6_WINDOW[0], TRIE6_BASE + 8 * IPV6_WINDOW[1]),
        ]
        for start, end in self.windows:
            allocator.reserve(start, end)
        allocator.reserve(0, TABLES_START)

        for index in range(DIRECT_WORDS):
            self.memory.write_word(DIRECT_TABLE + 16 * index, direct_word(index))

        self.hash = HashTable(self.memory, HASH_BASE, HASH_MASK, allocator)
        self.chain_position = {}
        for key, result in flows.items():
            self.chain_position[key] = self.hash.insert(flow_key(*key), result)
        for label, (result, outgoing) in labels.items():
            self.chain_position[label] = self.hash.insert(label_key(label),
                                                          result | (outgoing << 32))

        trie4 = Trie(self.memory, TRIE4_BASE, 32, IPV4_STRIDES, allocator)
        for prefix, length, result in sorted(self.routes4, key=lambda route: route[1]):
            self.check_window(prefix >> 16, length, 16, IPV4_WINDOW)
            trie4.insert(prefix, length, result)
        trie6 = Trie(self.memory, TRIE6_BASE, 64, IPV6_STRIDES, allocator)
        for prefix, length, result in sorted(self.routes6, key=lambda route: route[1]):
            self.check_window(prefix >> 48, length, 16, IPV6_WINDOW)
            trie6.insert(prefix, length, result)

        # Every last-level entry also has a child, whose entries all hold PAST_LAST_LEVEL,
        # so a walk that goes on past its last level returns a route that no list holds.
        past = allocator.take(16)
        entry = PAST_LAST_LEVEL | (1 << 62)
        self.memory.write_word(past, entry | (entry << 64))
        for trie in (trie4, trie6):
            deepest = sum(trie.strides[:-1])
            for address, length in trie.lengths.items():
                if length > deepest:
                    entry = self.memory.read_lane(address) | (1 << 63) | ((past >> 4) << 32)
                    self.memory.write_lane(address, entry)
        self.allocated_end = allocator.next

    @staticmethod
    def check_window(first, length, stride, window):
        span = 1 << max(0, stride - length)
        assert window[0] <= first and first + span <= window[1], "route outside its window"

    def config_lines(self):
        return [HASH_BASE, HASH_MASK, TRIE4_BASE, TRIE6_BASE, WATCHDOG_LIMIT_ERRORS]

    def chains(self):
        return {index: len(chain) for index, chain in self.hash.chains.items()}


def direct_word(index):
    """Distinct contents for the direct-read table."""
    value = 0
    for lane in range(4):
        value |= (((index * 0x9E37_79B9) ^ (lane * 0x85EB_CA6B) ^ 0x5A00_00A5)
                  & 0xFFFF_FFFF) << (32 * lane)
    return value
