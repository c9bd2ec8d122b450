#!/usr/bin/env python3
import argparse
import ipaddress
import os
import struct
import sys

sys.dont_write_bytecode = True

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from npc_model import header_bytes, packets_from_stream, read_hex  # noqa: E402

TYPES = {0: "unknown", 1: "IPv4", 2: "IPv6", 3: "MPLS", 4: "VLAN+IPv4", 5: "VLAN+IPv6"}
FLAGS = ((0, "forward"), (1, "drop"), (2, "control"), (3, "miss"))


def describe_descriptor(descriptor):
    flags = (descriptor >> 48) & 0xFF
    names = [name for bit, name in FLAGS if flags >> bit & 1] or ["none"]
    text = "len %d in %d type %s" % (descriptor & 0xFFFF, (descriptor >> 16) & 0xFF,
                                     TYPES.get((descriptor >> 24) & 15, "reserved"))
    if descriptor >> 32:
        text += " | port %d %s engine %d" % ((descriptor >> 32) & 0xFFFF, "+".join(names),
                                              (descriptor >> 56) & 7)
    if descriptor >> 63:
        text += " ERROR"
    return text


def describe_network(data, kind):
    offset = 18 if kind in (4, 5) else 14
    if kind in (1, 4):
        ihl = data[offset] & 15
        checksum = struct.unpack_from("!H", data, offset + 10)[0]
        ports = offset + 4 * ihl
        text = "%s > %s ttl %d proto %d ihl %d csum %04x" % (
            ipaddress.IPv4Address(data[offset + 12:offset + 16]),
            ipaddress.IPv4Address(data[offset + 16:offset + 20]),
            data[offset + 8], data[offset + 9], ihl, checksum)
        if data[offset + 9] in (6, 17) and ports + 4 <= 64:
            text += " ports %d > %d" % struct.unpack_from("!HH", data, ports)
        return text
    if kind in (2, 5):
        return "%s > %s hop %d next %d" % (
            ipaddress.IPv6Address(data[offset + 8:offset + 24]),
            ipaddress.IPv6Address(data[offset + 24:offset + 40]), data[offset + 7],
            data[offset + 6])
    if kind == 3:
        entry = struct.unpack_from("!I", data, 14)[0]
        return "label %d tc %d s %d ttl %d" % (entry >> 12, (entry >> 9) & 7,
                                              (entry >> 8) & 1, entry & 0xFF)
    return data[:16].hex()


def main():
    parser = argparse.ArgumentParser(description="Decode a header stream of tests/cases.")
    parser.add_argument("stream", nargs="+")
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--count", type=int, default=8)
    arguments = parser.parse_args()
    streams = [packets_from_stream(read_hex(path)) for path in arguments.stream]
    for index in range(arguments.first, min(arguments.first + arguments.count,
                                           len(streams[0]))):
        for stream in streams:
            words = stream[index]
            kind = (words[0] >> 24) & 15
            print("%3d %s" % (index, describe_descriptor(words[0])))
            print("    %s" % describe_network(header_bytes(words), kind))


if __name__ == "__main__":
    main()
