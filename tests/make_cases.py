#!/usr/bin/env python3

import argparse
import ipaddress
import os
import random
import subprocess
import sys

sys.dont_write_bytecode = True
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from npc_model import (firmware_words, run_cluster, stream_from_packets,  # noqa: E402
                       header_bytes, words_from_header)
from reference import (Reference, FORWARD, DROP, TO_CONTROL, action,  # noqa: E402
                       flow_key, label_key)
from tables import (Tables, IPV4_WINDOW, IPV6_WINDOW, HASH_MASK,  # noqa: E402
                    ipv4_routes)
from lookup import Accelerator, hash_index, OP_IPV4, OP_IPV6  # noqa: E402
from engine import Engine, Timing, WORK_HALF, OTHER_HALF  # noqa: E402
import traffic as t  # noqa: E402
import cycle_budget  # noqa: E402

SEED = 0x5E1E7A
ENGINE_FIELD = 0x7 << 56
PROGRAMS = {
    "firmware": "forwarding.S",
    "firmware_isa": "isa.S",
    "firmware_errors": "errors.S",
    "firmware_slots": "slots.S",
}
# The ISA program is larger than the 4 KB instruction cache on purpose, so its first lines
# are evicted and refilled on every header.
CACHE_BYTES = 4096
LARGER_THAN_CACHE = ("firmware_isa",)
ASSEMBLER = "riscv64-unknown-elf-as"
LINKER = "riscv64-unknown-elf-ld"
OBJCOPY = "riscv64-unknown-elf-objcopy"
SYMBOLS = "riscv64-unknown-elf-nm"


# FIRMWARE

def link(source, result_slots, folder):
    objectfile = os.path.join(folder, "program.o")
    elffile = os.path.join(folder, "program.elf")
    subprocess.run([ASSEMBLER, "-march=rv32i", "-mabi=ilp32",
                    "--defsym", "RESULT_SLOTS=%d" % result_slots,
                    "-o", objectfile, source], check=True)
    subprocess.run([LINKER, "-m", "elf32lriscv", "-Ttext=0", "-e", "_start",
                    "--no-warn-rwx-segments", "-o", elffile, objectfile], check=True)
    return elffile


def assemble(source, result_slots):
    with tempfile.TemporaryDirectory() as folder:
        elffile = link(source, result_slots, folder)
        binfile = os.path.join(folder, "program.bin")
        subprocess.run([OBJCOPY, "-O", "binary", "-j", ".text", elffile, binfile], check=True)
        with open(binfile, "rb") as handle:
            image = handle.read()
    image += bytes(-len(image) % 64)
    return [int.from_bytes(image[k:k + 16], "little") for k in range(0, len(image), 16)]


def symbols(source, result_slots):
    with tempfile.TemporaryDirectory() as folder:
        elffile = link(source, result_slots, folder)
        text = subprocess.run([SYMBOLS, elffile], check=True, capture_output=True,
                              text=True).stdout
    table = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 3:
            table[fields[2]] = int(fields[0], 16)
    return table


# TABLE CONTENTS

def make_flows(rng, routes, count):
    flows = {}
    destinations = [route for route in routes if (route[2] >> 16) & FORWARD]
    while len(flows) < count:
        prefix, length, _ = rng.choice(destinations)
        destination = address_in(rng, prefix, length, 32)
        source = "192.0.2.%d" % rng.randrange(1, 255)
        protocol = rng.choice((t.PROTOCOL_TCP, t.PROTOCOL_TCP, t.PROTOCOL_UDP))
        key = (source, int_to_ipv4(destination), rng.randrange(1024, 65536),
               rng.choice((80, 443, 53, 22, 179, 4789)), protocol)
        pick = rng.random()
        if pick < 0.7:
            result = action(32 + len(flows), FORWARD)
        elif pick < 0.9:
            result = action(0, DROP)
        else:
            result = action(0, TO_CONTROL)
        flows[key] = result
    return flows


def make_labels(rng, count):
    labels = {}
    while len(labels) < count:
        label = rng.randrange(16, 1 << 20)
        pick = len(labels)
        if pick == 1:
            result = action(0, TO_CONTROL)
        elif pick == 2:
            result = action(0, DROP)
        else:
            result = action(64 + pick, FORWARD)
        labels[label] = (result, rng.randrange(16, 1 << 20))
    return labels


def address_in(rng, prefix, length, width):
    host = rng.getrandbits(width - length) if length < width else 0
    return prefix | host


def int_to_ipv4(value):
    return "%d.%d.%d.%d" % (value >> 24, (value >> 16) & 255, (value >> 8) & 255, value & 255)


# HEADERS
# The formats follow Understanding Network Processors, section 2.1 (see traffic.py).

class HeaderMaker:
    def __init__(self, rng, tables):
        self.rng = rng
        self.tables = tables

    def mac(self):
        return bytes([0x02] + [self.rng.randrange(256) for _ in range(5)])

    def filler(self):
        return bytes(self.rng.randrange(256) for _ in range(64))

    def ipv4_destination(self, miss=False):
        rng = self.rng
        if miss:
            return "10.%d.%d.%d" % (rng.randrange(201, 256), rng.randrange(256), rng.randrange(256))
        prefix, length, _ = rng.choice(self.tables.routes4)
        return int_to_ipv4(address_in(rng, prefix, length, 32))

    def ipv6_destination(self, miss=False):
        rng = self.rng
        if miss:
            return "2002:%x:%x::1" % (rng.randrange(65536), rng.randrange(65536))
        prefix, length, _ = rng.choice(self.tables.routes6)
        high = address_in(rng, prefix, length, 64)
        return str(ipaddress.IPv6Address((high << 64) | rng.getrandbits(64)))

    def ipv4(self, vlan=False, protocol=None, destination=None, source=None, ttl=None,
             flow=None, options=b"", fragment_offset=0, ports=None):
        rng = self.rng
        if flow is not None:
            source, destination, source_port, destination_port, protocol = flow
        else:
            source_port = rng.randrange(1024, 65536)
            destination_port = rng.choice((80, 443, 53, 123, 8080))
            if ports is not None:
                source_port, destination_port = ports
        if protocol is None:
            protocol = rng.choice((t.PROTOCOL_TCP, t.PROTOCOL_TCP, t.PROTOCOL_UDP))
        destination = destination or self.ipv4_destination()
        source = source or "198.51.100.%d" % rng.randrange(1, 255)
        ttl = rng.randrange(2, 129) if ttl is None else ttl
        length = rng.randrange(64, 1519)
        l3_length = length - 18 - (4 if vlan else 0)
        if protocol == t.PROTOCOL_TCP:
            transport = t.tcp(source_port, destination_port, rng.getrandbits(32),
                              rng.getrandbits(32), flags=rng.choice((0x02, 0x10, 0x18, 0x11)))
        elif protocol == t.PROTOCOL_UDP:
            transport = t.udp(source_port, destination_port, l3_length - 20 - len(options))
        else:
            transport = t.icmp_echo(rng.randrange(65536), rng.randrange(65536))
        flags = 0x1 if fragment_offset else rng.choice((0x0, 0x2))
        network = t.ipv4(source, destination, protocol, ttl, l3_length,
                         identification=rng.randrange(65536), tos=rng.choice((0, 0x10, 0xB8)),
                         flags=flags, fragment_offset=fragment_offset, options=options)
        link = t.ethernet(self.mac(), self.mac(), t.ETHERTYPE_IPV4,
                          vlan=rng.randrange(1, 4095) | (rng.randrange(8) << 13) if vlan else None)
        kind = t.TYPE_VLAN_IPV4 if vlan else t.TYPE_IPV4
        return self.finish(length, kind, link + network + transport)

    def ipv6(self, vlan=False, destination=None, hop_limit=None, next_header=None):
        rng = self.rng
        destination = destination or self.ipv6_destination()
        source = "2001:db8:ffff::%x" % rng.randrange(1, 65536)
        next_header = next_header or rng.choice((t.PROTOCOL_TCP, t.PROTOCOL_UDP))
        hop_limit = rng.randrange(2, 256) if hop_limit is None else hop_limit
        length = rng.randrange(78, 1519)
        payload = length - 18 - 40 - (4 if vlan else 0)
        if next_header == t.PROTOCOL_TCP:
            transport = t.tcp(rng.randrange(1024, 65536), 443, rng.getrandbits(32),
                              rng.getrandbits(32))
        else:
            transport = t.udp(rng.randrange(1024, 65536), 53, payload)
        network = t.ipv6(source, destination, next_header, hop_limit, payload,
                         traffic_class=rng.randrange(256), flow_label=rng.getrandbits(20))
        link = t.ethernet(self.mac(), self.mac(), t.ETHERTYPE_IPV6,
                          vlan=rng.randrange(1, 4095) if vlan else None)
        kind = t.TYPE_VLAN_IPV6 if vlan else t.TYPE_IPV6
        return self.finish(length, kind, link + network + transport)

    def mpls(self, label=None, ttl=None, depth=1):
        rng = self.rng
        if label is None:
            label = rng.choice(sorted(self.tables.labels))
        ttl = rng.randrange(2, 256) if ttl is None else ttl
        stack = b""
        for level in range(depth):
            stack += t.mpls_entry(label if level == 0 else rng.randrange(16, 1 << 20),
                                  rng.randrange(8), level == depth - 1,
                                  ttl if level == 0 else 64)
        length = rng.randrange(64, 1519)
        inner = t.ipv4("198.51.100.%d" % rng.randrange(1, 255), self.ipv4_destination(),
                       t.PROTOCOL_UDP, 64, length - 18 - 4 * depth)
        link = t.ethernet(self.mac(), self.mac(), t.ETHERTYPE_MPLS)
        return self.finish(length, t.TYPE_MPLS, link + stack + inner)

    def unknown(self, type_hint=t.TYPE_UNKNOWN):
        rng = self.rng
        link = t.ethernet(self.mac(), self.mac(), rng.choice((0x0806, 0x88CC, 0x8863)))
        return self.finish(rng.randrange(64, 1519), type_hint, link)

    def raw(self, type_hint=t.TYPE_UNKNOWN):
        return self.finish(64, type_hint, b"")

    def finish(self, length, kind, data):
        descriptor = t.descriptor(length, self.rng.randrange(256), kind)
        return descriptor, t.fit(data, self.filler())


def workload(maker, flows, count):
    rng = maker.rng
    flow_list = sorted(flows)
    headers = []
    for _ in range(count):
        pick = rng.random()
        if pick < 0.30:
            flow = rng.choice(flow_list) if rng.random() < 0.5 else None
            headers.append(maker.ipv4(flow=flow, protocol=None if flow else t.PROTOCOL_TCP))
        elif pick < 0.42:
            headers.append(maker.ipv4(protocol=t.PROTOCOL_UDP))
        elif pick < 0.46:
            headers.append(maker.ipv4(protocol=t.PROTOCOL_ICMP))
        elif pick < 0.60:
            headers.append(maker.ipv6())
        elif pick < 0.72:
            headers.append(maker.mpls())
        elif pick < 0.84:
            flow = rng.choice(flow_list) if rng.random() < 0.3 else None
            headers.append(maker.ipv4(vlan=True, flow=flow))
        elif pick < 0.94:
            headers.append(maker.ipv6(vlan=True))
        else:
            headers.append(maker.unknown())
    return headers


def chained_miss(rng, tables):
    """A 5-tuple that is not installed and lands in a bucket holding a chain of two or more."""
    chains = tables.chains()
    while True:
        key = ("203.0.113.%d" % rng.randrange(1, 255), "10.1.2.%d" % rng.randrange(1, 128),
               rng.randrange(1024, 65536), 80, t.PROTOCOL_TCP)
        if chains.get(hash_index(flow_key(*key), HASH_MASK), 0) >= 2:
            return key


def mixed(maker, tables):
    rng = maker.rng
    flows_by_position = {}
    forwarded_first = sorted(tables.flows, key=lambda key: not (tables.flows[key] >> 16) & 1)
    for key in forwarded_first:
        flows_by_position.setdefault(tables.chain_position[key][1], []).append(key)
    labels_by_position = {}
    for key, (_, position) in tables.chain_position.items():
        if not isinstance(key, tuple):
            labels_by_position.setdefault(position, []).append(key)
    deepest = max(flows_by_position)
    headers = [
        maker.ipv4(protocol=t.PROTOCOL_TCP),
        maker.ipv4(protocol=t.PROTOCOL_UDP),
        maker.ipv4(protocol=t.PROTOCOL_ICMP),
        maker.ipv4(flow=flows_by_position[1][0]),
        maker.ipv4(flow=flows_by_position[2][0]),
        maker.ipv4(flow=flows_by_position[deepest][0]),
        maker.ipv4(vlan=True, flow=flows_by_position[2][-1]),
        maker.ipv4(flow=chained_miss(rng, tables)),
        maker.ipv4(destination="10.1.2.200"),
        maker.ipv4(destination="10.1.2.130"),
        maker.ipv4(destination="10.1.2.7"),
        maker.ipv4(destination="10.1.77.1"),
        maker.ipv4(destination="10.1.200.1", options=bytes([1] * 40)),
        maker.ipv4(destination="10.2.3.9"),
        maker.ipv4(destination="10.2.4.9"),
        maker.ipv4(destination="10.3.5.5"),
        maker.ipv4(destination="10.102.0.1"),
        maker.ipv4(destination="10.101.7.70"),
        maker.ipv4(destination="10.200.5.7"),
        maker.ipv4(destination="10.250.1.1"),
        maker.ipv4(ttl=1),
        maker.ipv4(ttl=0),
        maker.ipv4(ttl=2),
        maker.ipv4(options=bytes([1, 1, 1, 0])),
        maker.ipv4(vlan=True, options=bytes([7, 7, 4]) + bytes(5)),
        maker.ipv4(fragment_offset=185),
        maker.ipv4(vlan=True, protocol=t.PROTOCOL_UDP, destination="10.200.77.1"),
        maker.ipv4(vlan=True, ttl=1),
        maker.ipv6(destination="2001:db8:1:2345::9"),
        maker.ipv6(destination="2001:db8:1:2399::9"),
        maker.ipv6(destination="2001:db8:1:77::9"),
        maker.ipv6(destination="2001:db8:a0f:1::1"),
        maker.ipv6(destination="2001:db8:101:4::1"),
        maker.ipv6(destination="2001:db8:1:5::1"),
        maker.ipv6(destination="2001:db8:ff12::1"),
        maker.ipv6(destination="2001:db9::1"),
        maker.ipv6(destination="2002:c000:201::1"),
        maker.ipv6(destination="2003:0:7fff::1"),
        maker.ipv6(hop_limit=1),
        maker.ipv6(vlan=True, destination="2001:db8:100:1::1"),
        maker.ipv6(vlan=True, hop_limit=0),
        maker.mpls(label=labels_by_position[1][0]),
        maker.mpls(label=sorted(tables.labels)[1]),
        maker.mpls(label=sorted(tables.labels)[2], depth=2),
        maker.mpls(label=0x12345 if 0x12345 not in tables.labels else 0x12346),
        maker.mpls(ttl=1),
        maker.unknown(),
        maker.unknown(type_hint=7),
    ]
    # The directed cases after the main traffic take the last headers in this order: an
    # IPv6 seven-level walk, an IPv4 flow hit on the deepest chain, two more IPv6 walks
    # and a tagged IPv4 flow hit.
    tail = [headers[index] for index in (28, 5, 29, 31, 6)]
    return [header for header in headers if header not in tail] + tail


def isa_headers(maker, count):
    rng = maker.rng
    headers = []
    for index in range(count):
        data = bytearray(rng.randrange(256) for _ in range(64))
        if index == 0:
            data[0:8] = bytes(8)
        elif index == 1:
            data[0:8] = b"\xff" * 8
        headers.append((t.descriptor(64, rng.randrange(256), t.TYPE_UNKNOWN), bytes(data)))
    return headers


# Selector in header byte 0x30 of the error program. Selectors 16 to 32 are R-type and shift
# encodings with a funct7 that RV32I does not have, and 33 to 74 opcodes one bit away from a
# legal one. Selector 75 is a healthy program that runs about 400 cycles. Each selector up to 32
# is sent 8 times in a row, so every engine runs it (header k goes to engine k mod 8). The first
# three runs of 8 put a header without an error and one with an error in the two halves of every
# engine.
#
# The watchdog counts from the cycle a packet's half becomes the work half, so a packet that
# waits in the other half behind an endless one still gets the whole limit, and every result
# stays independent of timing. The endless loops come at positions n, n+7, n+8 and n+15 of the
# set. The ones at n+8 and n+15 wait in the next half of the engine that runs the one 8 before,
# the first in half 1 and the second in half 0, and each is handed back one limit after the one
# ahead of it. All 16 fit in the order queue while the first waits for the watchdog.
#
# The set ends with an endless loop and, 8 places behind it, the slow healthy program, which
# is loaded into the other half of the same engine soon after the endless one starts and must
# come back without the error bit. Counted from the end of its load it would run out of time.
# The 18 headers before them let the first group leave the order queue, so the endless one
# starts as soon as it is loaded.
#
# One more endless loop closes the set. The errors run keeps it back and runs it alone with the
# watchdog off for longer than the 16-bit count can hold.
SLOW_SELECTOR = 75
ERROR_SELECTORS = tuple(selector for selector in (0, 1, 0, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 15)
                        + tuple(range(16, 33)) for _ in range(8)) + tuple(range(33, 75))
ERROR_SELECTORS += (0,) * ((2 - len(ERROR_SELECTORS)) % 16)
ERROR_SELECTORS += (7,) + (0,) * 6 + (7, 7) + (0,) * 6 + (7,)
ERROR_SELECTORS += (0,) * 18 + (7,) + (0,) * 7 + (SLOW_SELECTOR,)
ERROR_SELECTORS += (7,)
ERROR_CAUSES = {
    1: "ecall", 2: "ebreak", 3: "illegal instruction", 4: "misaligned load",
    5: "store to an unmapped or read-only address", 6: "load from an unmapped address",
    7: "watchdog", 8: "misaligned store", 9: "store to an unmapped or read-only address",
    10: "narrow access to a register", 11: "launch to a slot beyond the last",
    12: "misaligned fetch", 13: "load from an unmapped address",
    14: "load from an unmapped address", 15: "store to an unmapped or read-only address",
}
ERROR_CAUSES.update({selector: "illegal instruction" for selector in range(16, 75)})
ERROR_SELECTOR_BYTE = 0x30


def error_headers(maker):
    # Headers past the first 16 draw from a generator of their own, which leaves the sets
    # made after this one as they were before the set grew.
    extra = HeaderMaker(random.Random(SEED + len(ERROR_SELECTORS)), maker.tables)
    headers = []
    for position, selector in enumerate(ERROR_SELECTORS):
        descriptor, data = (maker if position < 16 else extra).ipv4()
        data = bytearray(data)
        data[ERROR_SELECTOR_BYTE] = selector
        headers.append((descriptor, bytes(data)))
    return headers


# WATCHDOG AGAINST THE LAST STORE
# Selector 76 runs a fixed delay and then the error program's last header store (AFTER_MARK,
# header bytes 0x38 to 0x3B) right before DONE. The errors run sends the set below after its
# own, one step per watchdog limit. A step is 8 endless headers and then 8 of selector 76,
# each of which waits in the other half of the engine that runs the endless one 8 places
# ahead of it. That one is handed back when the watchdog fires and the program restarts at 0,
# so the header behind it starts in the next cycle and runs to its stores in a fixed number of
# cycles. The mark bytes are sent as zero, so a store that did not land can be told apart.
SWEEP_SELECTOR = 76
SWEEP_STEPS = 10
SWEEP_BEFORE = 5                    # limits below the one that fires in DONE's cycle
SWEEP_MODEL_WATCHDOG = 4000         # instructions, far above a sweep header and far below the bench's limits in cycles
MARK_BYTE = 0x38
ORDINALS = ("first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth", "ninth")
ENGINES = 8
SEQUENCE_NUMBERS = 32


def sweep_headers(tables):
    maker = HeaderMaker(random.Random(SEED + SWEEP_SELECTOR), tables)
    headers = []
    for _ in range(SWEEP_STEPS):
        for selector in (7,) * ENGINES + (SWEEP_SELECTOR,) * ENGINES:
            descriptor, data = maker.ipv4()
            data = bytearray(data)
            data[ERROR_SELECTOR_BYTE] = selector
            data[MARK_BYTE:MARK_BYTE + 4] = bytes(4)
            headers.append((descriptor, bytes(data)))
    return headers


def run_sweep(program, tables, packets, first_sequence, result_slots):
    """The sweep set as the cluster hands it back with the watchdog far off: header k on engine
    k mod 8 and sequence numbers counted on from the set before it."""
    accelerator = Accelerator(tables.memory, tables.config)
    outputs = {}
    errors = []
    for number in range(ENGINES):
        own = [(index, (first_sequence + index) % SEQUENCE_NUMBERS, packets[index])
               for index in range(number, len(packets), ENGINES)]
        engine = Engine(number, program, accelerator, result_slots=result_slots,
                        watchdog_instructions=SWEEP_MODEL_WATCHDOG)
        engine.run(own)
        outputs.update({index: words for index, words, _ in engine.outputs})
        errors += engine.errors
    assert accelerator.requests == 0
    return [outputs[index] for index in range(len(packets))], errors


class StoreCounter(Engine):
    """Notes the pipeline counts when the instruction at final_pc stores."""

    def __init__(self, *arguments, final_pc, **options):
        super().__init__(*arguments, **options)
        self.final_pc = final_pc
        self.scratch_stores = 0
        self.at_final = None

    def store(self, address, size, value, pc):
        if pc == self.final_pc and self.at_final is None:
            self.at_final = dict(self.timing.counts, scratch_stores=self.scratch_stores)
        if WORK_HALF <= address < OTHER_HALF:
            self.scratch_stores += 1
        return super().store(address, size, value, pc)


def sweep_limits(program, tables, header, final_pc, result_slots):
    """Watchdog limits of the sweep, from the pipeline's rules and a warm cache.

    Counted from the program's first instruction in MEM, the final store reaches MEM after
    one cycle per instruction ahead of it, a bubble per load-use pair, two cycles per taken
    branch or jump and a second MEM cycle for every store to the half. The trap that restarts
    the program at 0 puts that first instruction into MEM 4 cycles later, and the switch to
    the waiting header in the cycle after the trap clears its count. A limit of L then fires
    L + 3 cycles after the trap, so the watchdog fires in the final store's second MEM cycle
    at L = P + 2 and in DONE's single MEM cycle at L = P + 3."""
    counter = StoreCounter(0, program, Accelerator(tables.memory, tables.config),
                           result_slots=result_slots, timing=Timing(), final_pc=final_pc)
    counter.run([(0, 0, words_from_header(*header))])
    counts = counter.at_final
    assert counts is not None and counter.outputs and not counter.errors
    ahead = (counts["instructions"] + counts["load_use"] + counts["taken"]
             + counts["scratch_stores"])
    in_done = ahead + 3
    return [in_done - SWEEP_BEFORE + step for step in range(SWEEP_STEPS)]


def slot_headers(maker, tables, count):
    rng = maker.rng
    keys = [flow_key(*key) for key in sorted(tables.flows, key=lambda key: -tables.chain_position[key][1])[:3]]
    keys += [label_key(label) for label in sorted(tables.labels)[:2]]
    keys += [flow_key("203.0.113.1", "10.1.2.3", 1, 2, t.PROTOCOL_UDP)]
    headers = []
    for index in range(count):
        data = bytearray(rng.randrange(256) for _ in range(64))
        data[0:8] = bytes(rng.randrange(64) for _ in range(8))
        if data[1] == data[0]:
            data[1] ^= 1                    # the two launches to slot 0 must read different words
        address4 = maker.ipv4_destination(miss=index == 5)
        data[8:12] = int(ipaddress.IPv4Address(address4)).to_bytes(4, "little")
        address6 = int(ipaddress.IPv6Address(maker.ipv6_destination(miss=index == 6))) >> 64
        data[16:24] = address6.to_bytes(8, "little")
        data[24:40] = keys[index % len(keys)].to_bytes(16, "little")
        headers.append((t.descriptor(64, rng.randrange(256), t.TYPE_UNKNOWN), bytes(data)))
    return headers


# CHECKS

def check_windows(engines):
    for engine in engines:
        for op, key, _ in engine.lookups:
            if op == OP_IPV4:
                first = (key >> 16) & 0xFFFF
                assert IPV4_WINDOW[0] <= first < IPV4_WINDOW[1], hex(key)
            elif op == OP_IPV6:
                first = (key >> 48) & 0xFFFF
                assert IPV6_WINDOW[0] <= first < IPV6_WINDOW[1], hex(key)


def run_checked(name, program, tables, headers, result_slots, reference=None,
                expect_errors=None, watchdog=True):
    packets = [words_from_header(descriptor, data) for descriptor, data in headers]
    results = []
    for policy, seed in (("always", 0), ("never", 0), ("random", 1), ("random", 2)):
        results.append(run_cluster(program, tables.memory, tables.config, packets,
                                   result_slots, policy, seed, watchdog=watchdog))
    first = results[0]
    for other in results[1:]:
        assert [strip(p) for p in other.packets] == [strip(p) for p in first.packets], \
            "%s: output depends on when the next half is seen" % name
        assert other.requests == first.requests, "%s: lookup count depends on timing" % name
    check_windows(first.engines)
    errors = first.errors()
    if expect_errors is None:
        assert not errors, "%s: unexpected errors %s" % (name, errors[:4])
    else:
        expect_errors(errors)
    if reference is not None:
        for index, ((descriptor, data), words) in enumerate(zip(headers, first.packets)):
            upper, expected = reference.forward(descriptor, data)
            assert words[0] & ~ENGINE_FIELD == (descriptor & 0xFFFF_FFFF) | (upper << 32), \
                "%s header %d: descriptor %016x, reference %06x" % (name, index, words[0], upper)
            assert header_bytes(words) == expected, "%s header %d differs" % (name, index)
    return packets, first


def strip(words):
    return [words[0] & ~ENGINE_FIELD] + words[1:]


# OUTPUT FORMATS
# The note written into the folder describes every file, since the files themselves carry no
# comments.

README = """Test cases
==========

The testbench and the model tests take their programs, lookup tables and
traffic from this folder. Every file here, this note included, is written by
``tests/make_cases.py`` and none is edited by hand. It is run from the
project's root::

    python3 tests/make_cases.py

The script assembles the programs in ``firmware/`` with the RISC-V binutils,
builds the lookup tables, draws every traffic set from one fixed seed and runs
each set through the reference model. It stops if a set's output depends on
when the model's engines see their next half loaded, or if a header differs
from the forwarding reference. ``--slots`` gives RESULT_SLOTS (12 by default)
and ``--output`` another folder. The model tests (``python3
tests/test_model.py``) run the script into a temporary folder and fail if any
file differs from the one here, so it must be run again after a change to the
firmware, the tables or the model.

Files
-----

=================== ==========================================================
File                Contents
=================== ==========================================================
firmware.hex        forwarding program (``firmware/forwarding.S``)
firmware_isa.hex    instruction set program, larger than the 4 KB cache
firmware_errors.hex error and watchdog program
firmware_slots.hex  result slot program
lookup_memory.hex   hash table and tries, from lookup memory byte address 0
config.hex          words written over APB before traffic
NAME_in.hex         headers of a traffic set, in the order they are sent
NAME_out.hex        the same headers as the cluster hands them back
NAME_count.hex      headers in the set
NAME_lookups.hex    lookup memory requests that the set causes
watchdog_limits.hex the watchdog limits that the errors run steps through
redirect_lines.hex  the error program's lines around its redirects at line ends
cycle_budget.txt    the forwarding program's cycles per packet by protocol
=================== ==========================================================

Every file but ``cycle_budget.txt`` is hex with one value per line, and has
no comments or address markers. The testbench loads the files with
``$readmemh``, and the model's reader takes every nonblank line as one number,
so a comment would break the model tests and the tools that decode a set (such
as ``tests/show_case.py``).

- A program image holds one 128-bit line of 32 hex digits per 16 bytes from
  address 0. The instruction at byte address 16k + 4j is bits 32j+31:32j of
  line k.
- ``lookup_memory.hex`` holds one 128-bit word per 16 bytes, with byte 16k + j
  in bits 8j+7:8j of line k. Words past the last line read as zero.
- ``config.hex`` holds the 32-bit values of HASH_BASE, HASH_MASK, TRIE4_BASE
  and TRIE6_BASE, then the watchdog limit of the error program's set.
- A header takes five lines: the 64-bit descriptor as 32 hex digits, then
  beats 0 to 3. Beat b holds header bytes 16b to 16b + 15, with byte 16b + j
  in bits 8j+7:8j, so the first byte on the wire is the least significant.
- ``NAME_out.hex`` lists the headers in arrival order. Its descriptor bits
  58:56 hold the engine that the model gave the header (header k to engine
  k mod 8), which the testbench masks.
- A header starts with the Ethernet destination address, and the bytes past
  its protocol headers are payload.
- ``NAME_count.hex`` and ``NAME_lookups.hex`` hold one value of 8 hex digits.
- ``watchdog_limits.hex`` holds one limit for each step of 16 headers of the
  watchdog set, one cycle apart. The {done_place} is the limit that fires in the
  cycle where DONE is in MEM, derived from the program's instruction count
  and the pipeline's stalls.
- ``redirect_lines.hex`` holds four 64-byte line addresses for each engine:
  the line that ends in a taken jump, the line behind it, the line that ends
  in a taken branch and the line behind that. Engine e runs its own four lines
  from reset, and no refill may ask for the second or the fourth.

Traffic sets
------------

Requests are the lookup memory requests of a set, which the testbench checks
in every run whose traffic no core reset cuts.

{sets}
"""

SET_CONTENTS = {
    "workload": "the sustained mix of IPv4, IPv6, MPLS, VLAN and unknown headers",
    "mixed": "one header per forwarding case, hits, misses and chains included",
    "isa": "random bytes for the instruction set program",
    "errors": "a selector per header for the error program, endless loops among them",
    "slots": "keys and addresses for the result slot program",
    "resets": "a longer draw of the workload mix, for the core resets",
    "watchdog": "endless headers and the last-store program, 16 per watchdog limit",
}


def set_table(summary):
    rows = [("Set", "Headers", "Requests", "Program", "Contents")]
    rows += [(name, str(count), str(requests), program, SET_CONTENTS[name])
             for name, count, requests, program in summary]
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_set(folder, name, packets, result):
    write_lines(os.path.join(folder, name + "_in.hex"), stream_from_packets(packets))
    write_lines(os.path.join(folder, name + "_out.hex"), stream_from_packets(result.packets))
    write_lines(os.path.join(folder, name + "_count.hex"), ["%08x" % len(packets)])
    write_lines(os.path.join(folder, name + "_lookups.hex"), ["%08x" % result.requests])


def main():
    parser = argparse.ArgumentParser(description="Regenerate the testbench's cases.")
    parser.add_argument("--output", default=os.path.join(HERE, "cases"))
    parser.add_argument("--slots", type=int, default=12, help="RESULT_SLOTS of the engine")
    arguments = parser.parse_args()
    folder = arguments.output
    os.makedirs(folder, exist_ok=True)

    rng = random.Random(SEED)
    firmware = os.path.join(ROOT, "firmware")
    images = {name: assemble(os.path.join(firmware, source), arguments.slots)
              for name, source in PROGRAMS.items()}
    for name, lines in images.items():
        assert (len(lines) * 16 > CACHE_BYTES) == (name in LARGER_THAN_CACHE), name
        write_lines(os.path.join(folder, name + ".hex"), ["%032x" % line for line in lines])
    programs = {name: firmware_words(lines) for name, lines in images.items()}

    flows = make_flows(rng, ipv4_routes(), 44)
    labels = make_labels(rng, 14)
    tables = Tables(flows, labels)
    chains = tables.chains()
    assert max(chains.values()) >= 3 and sum(1 for n in chains.values() if n >= 2) >= 4
    size = tables.memory.size_words()
    write_lines(os.path.join(folder, "lookup_memory.hex"),
                ["%032x" % tables.memory.words.get(k, 0) for k in range(size)])
    write_lines(os.path.join(folder, "config.hex"), ["%08x" % v for v in tables.config_lines()])

    reference = Reference(tables.routes4, tables.routes6,
                          flows, {label: value for label, value in labels.items()})
    maker = HeaderMaker(rng, tables)
    summary = []

    headers = workload(maker, flows, 128)
    workload_headers = headers
    packets, result = run_checked("workload", programs["firmware"], tables, headers,
                                  arguments.slots, reference)
    write_set(folder, "workload", packets, result)
    summary.append(("workload", len(packets), result.requests, "firmware"))

    headers = mixed(maker, tables)
    assert len(headers) == 48
    packets, result = run_checked("mixed", programs["firmware"], tables, headers,
                                  arguments.slots, reference)
    write_set(folder, "mixed", packets, result)
    summary.append(("mixed", len(packets), result.requests, "firmware"))

    # The bench runs the ISA program with WATCHDOG_LIMIT at 0, because on cold lines it
    # runs far past the reset limit, so no header of this set may come back with an error.
    headers = isa_headers(maker, 8)
    packets, result = run_checked("isa", programs["firmware_isa"], tables, headers,
                                  arguments.slots, watchdog=False)
    write_set(folder, "isa", packets, result)
    summary.append(("isa", len(packets), result.requests, "firmware_isa"))

    headers = error_headers(maker)

    def expect_errors(errors):
        by_header = {index: cause for cause, _, _, index in errors}
        assert len(by_header) == len(errors), errors
        for index, selector in enumerate(ERROR_SELECTORS):
            assert by_header.get(index) == ERROR_CAUSES.get(selector), (index, selector, errors)

    packets, result = run_checked("errors", programs["firmware_errors"], tables, headers,
                                  arguments.slots, expect_errors=expect_errors)
    write_set(folder, "errors", packets, result)
    summary.append(("errors", len(packets), result.requests, "firmware_errors"))

    errors_program = os.path.join(firmware, PROGRAMS["firmware_errors"])
    labels_at = symbols(errors_program, arguments.slots)
    first_sequence = len(packets) % SEQUENCE_NUMBERS
    headers = sweep_headers(tables)
    packets = [words_from_header(descriptor, data) for descriptor, data in headers]
    outputs, errors = run_sweep(programs["firmware_errors"], tables, packets, first_sequence,
                                arguments.slots)
    assert [cause for cause, _, _, _ in errors] == ["watchdog"] * (ENGINES * SWEEP_STEPS), errors
    for index, words in enumerate(outputs):
        landed = header_bytes(words)[MARK_BYTE:MARK_BYTE + 4]
        assert (landed == bytes(4)) == (index % (2 * ENGINES) < ENGINES), index
    write_lines(os.path.join(folder, "watchdog_in.hex"), stream_from_packets(packets))
    write_lines(os.path.join(folder, "watchdog_out.hex"), stream_from_packets(outputs))
    write_lines(os.path.join(folder, "watchdog_count.hex"), ["%08x" % len(packets)])
    write_lines(os.path.join(folder, "watchdog_lookups.hex"), ["%08x" % 0])
    limits = sweep_limits(programs["firmware_errors"], tables, headers[ENGINES],
                          labels_at["not_taken"], arguments.slots)
    write_lines(os.path.join(folder, "watchdog_limits.hex"), ["%08x" % limit for limit in limits])
    summary.append(("watchdog", len(packets), 0, "firmware_errors"))

    # Four lines per engine: the line ending in the jump, the one behind it, the line ending
    # in the branch and the one behind that.
    base = labels_at["redirect_blocks"]
    assert base % 256 == 0
    write_lines(os.path.join(folder, "redirect_lines.hex"),
                ["%08x" % (base + 256 * engine + 64 * line)
                 for engine in range(ENGINES) for line in range(4)])

    headers = slot_headers(maker, tables, 8)
    packets, result = run_checked("slots", programs["firmware_slots"], tables, headers,
                                  arguments.slots)
    write_set(folder, "slots", packets, result)
    summary.append(("slots", len(packets), result.requests, "firmware_slots"))

    budget = cycle_budget.table(programs["firmware"], tables, maker, arguments.slots,
                                workload_headers)
    with open(os.path.join(folder, "cycle_budget.txt"), "w") as handle:
        handle.write(budget)

    # The reset run cuts this set with seven core resets, each of which loses the headers in
    # flight, so it is twice the size of the workload set. It is drawn last to leave the other
    # sets as they were.
    headers = workload(maker, flows, 256)
    packets, result = run_checked("resets", programs["firmware"], tables, headers,
                                  arguments.slots, reference)
    write_set(folder, "resets", packets, result)
    summary.append(("resets", len(packets), result.requests, "firmware"))

    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(README.format(sets=set_table(summary),
                                   done_place=ORDINALS[SWEEP_BEFORE]))

    for name, count, requests, _ in summary:
        print("%-10s %4d headers %5d lookup-memory requests" % (name, count, requests))
    print("lookup memory %d words, hash chains %s" % (size, sorted(chains.values())[-6:]))
    print(budget)


if __name__ == "__main__":
    main()
