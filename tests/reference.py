import ipaddress
import struct

from traffic import (TYPE_IPV4, TYPE_IPV6, TYPE_MPLS, TYPE_VLAN_IPV4, TYPE_VLAN_IPV6,
                     PROTOCOL_TCP, PROTOCOL_UDP, ones_complement_sum)

# Forwarding rules written straight from the header formats and the route, flow and label
# lists, with no trie, hash or instruction-set model in between. The generator compares the
# instruction-set model's output with this for every header.

FORWARD = 0x01
DROP = 0x02
TO_CONTROL = 0x04
MISSED = 0x08


def action(port, flags):
    return port | (flags << 16)


def flow_key(source, destination, source_port, destination_port, protocol):
    data = (ipaddress.IPv4Address(source).packed + ipaddress.IPv4Address(destination).packed
            + struct.pack("!HHB", source_port, destination_port, protocol) + b"\0\0\x01")
    return int.from_bytes(data, "little")


def label_key(label):
    return label | (0x02 << 120)


def longest_prefix(routes, address, width):
    best = None
    for prefix, length, result in routes:
        if length and (address >> (width - length)) == (prefix >> (width - length)):
            if best is None or length > best[0]:
                best = (length, result)
    return None if best is None else best[1]


def rfc1624_ttl(header, offset):
    """Decrement the TTL at offset+8 and update the checksum at offset+10 (RFC 1624, eq. 3)."""
    old_word = struct.unpack_from("!H", header, offset + 8)[0]
    new_word = old_word - 0x100
    checksum = struct.unpack_from("!H", header, offset + 10)[0]
    total = (~checksum & 0xFFFF) + (~old_word & 0xFFFF) + new_word
    total = (total & 0xFFFF) + (total >> 16)
    total = (total & 0xFFFF) + (total >> 16)
    header[offset + 8] -= 1
    struct.pack_into("!H", header, offset + 10, ~total & 0xFFFF)


class Reference:
    def __init__(self, routes4, routes6, flows, labels):
        self.routes4 = routes4
        self.routes6 = routes6
        self.flows = flows
        self.labels = labels

    def forward(self, descriptor, header):
        """Returns the expected upper descriptor word without the engine field, and the
        expected header."""
        header = bytearray(header)
        type_hint = (descriptor >> 24) & 15
        if type_hint in (TYPE_IPV4, TYPE_VLAN_IPV4):
            return self.ipv4(header, 14 if type_hint == TYPE_IPV4 else 18), bytes(header)
        if type_hint in (TYPE_IPV6, TYPE_VLAN_IPV6):
            return self.ipv6(header, 14 if type_hint == TYPE_IPV6 else 18), bytes(header)
        if type_hint == TYPE_MPLS:
            return self.mpls(header, 14), bytes(header)
        return action(0, TO_CONTROL), bytes(header)

    def ipv4(self, header, offset):
        if header[offset + 8] < 2:
            return action(0, TO_CONTROL)
        destination = struct.unpack_from("!I", header, offset + 16)[0]
        result = longest_prefix(self.routes4, destination, 32)
        if result is None:
            result = action(0, TO_CONTROL | MISSED)
        protocol = header[offset + 9]
        fragment = struct.unpack_from("!H", header, offset + 6)[0] & 0x1FFF
        ports = offset + 4 * (header[offset] & 15)
        if protocol in (PROTOCOL_TCP, PROTOCOL_UDP) and not fragment and ports + 4 <= 64:
            key = (str(ipaddress.IPv4Address(bytes(header[offset + 12:offset + 16]))),
                   str(ipaddress.IPv4Address(bytes(header[offset + 16:offset + 20]))),
                   struct.unpack_from("!H", header, ports)[0],
                   struct.unpack_from("!H", header, ports + 2)[0], protocol)
            if key in self.flows:
                result = self.flows[key]
        if (result >> 16) & FORWARD:
            rfc1624_ttl(header, offset)
            length = 4 * (header[offset] & 15)
            if offset + length <= len(header):
                assert ones_complement_sum(bytes(header[offset:offset + length])) == 0xFFFF
        return result & 0xFFFFFF

    def ipv6(self, header, offset):
        if header[offset + 7] < 2:
            return action(0, TO_CONTROL)
        destination = struct.unpack_from("!Q", header, offset + 24)[0]
        result = longest_prefix(self.routes6, destination, 64)
        if result is None:
            return action(0, TO_CONTROL | MISSED)
        if (result >> 16) & FORWARD:
            header[offset + 7] -= 1
        return result & 0xFFFFFF

    def mpls(self, header, offset):
        entry = struct.unpack_from("!I", header, offset)[0]
        if entry & 0xFF < 2:
            return action(0, TO_CONTROL)
        label = entry >> 12
        if label not in self.labels:
            return action(0, TO_CONTROL | MISSED)
        result, outgoing = self.labels[label]
        if (result >> 16) & FORWARD:
            entry = (outgoing << 12) | (entry & 0xF00) | ((entry & 0xFF) - 1)
            struct.pack_into("!I", header, offset, entry)
        return result & 0xFFFFFF
