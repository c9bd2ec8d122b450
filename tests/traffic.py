import ipaddress
import struct

# Header layouts follow Understanding Network Processors, section 2.1 (figure 7 for IPv4,
# figure 8 for IPv6, figure 13 for TCP, and the UDP field list). The Ethernet, 802.1Q and
# MPLS shim layouts are the standard ones.

HEADER_BYTES = 64

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_MPLS = 0x8847

TYPE_UNKNOWN = 0
TYPE_IPV4 = 1
TYPE_IPV6 = 2
TYPE_MPLS = 3
TYPE_VLAN_IPV4 = 4
TYPE_VLAN_IPV6 = 5

PROTOCOL_ICMP = 1
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17


def ones_complement_sum(data):
    if len(data) % 2:
        data += b"\0"
    total = 0
    for (word,) in struct.iter_unpack("!H", data):
        total += word
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_complement_sum(header) & 0xFFFF


def ethernet(destination_mac, source_mac, ethertype, vlan=None):
    data = destination_mac + source_mac
    if vlan is not None:
        data += struct.pack("!HH", ETHERTYPE_VLAN, vlan)
    return data + struct.pack("!H", ethertype)


def mpls_entry(label, traffic_class, bottom, ttl):
    return struct.pack("!I", (label << 12) | (traffic_class << 9) | (int(bottom) << 8) | ttl)


def ipv4(source, destination, protocol, ttl, total_length, identification=0, tos=0,
         flags=0x2, fragment_offset=0, options=b""):
    assert len(options) % 4 == 0
    ihl = 5 + len(options) // 4
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, tos, total_length, identification,
                         (flags << 13) | fragment_offset, ttl, protocol, 0,
                         ipaddress.IPv4Address(source).packed,
                         ipaddress.IPv4Address(destination).packed) + options
    checksum = ipv4_checksum(header)
    return header[:10] + struct.pack("!H", checksum) + header[12:]


def ipv6(source, destination, next_header, hop_limit, payload_length, traffic_class=0,
         flow_label=0):
    first = (6 << 28) | (traffic_class << 20) | flow_label
    return struct.pack("!IHBB16s16s", first, payload_length, next_header, hop_limit,
                       ipaddress.IPv6Address(source).packed,
                       ipaddress.IPv6Address(destination).packed)


def tcp(source_port, destination_port, sequence, acknowledgement, flags=0x10, window=0xFFFF):
    return struct.pack("!HHIIBBHHH", source_port, destination_port, sequence, acknowledgement,
                       5 << 4, flags, window, 0, 0)


def udp(source_port, destination_port, length):
    return struct.pack("!HHHH", source_port, destination_port, length, 0)


def icmp_echo(identifier, sequence):
    return struct.pack("!BBHHH", 8, 0, 0, identifier, sequence)


def descriptor(length, ingress_port, type_hint):
    return length | (ingress_port << 16) | (type_hint << 24)


def fit(data, filler):
    """Cut or pad a header to the 64 bytes an engine receives, padding with payload bytes."""
    data = data[:HEADER_BYTES]
    return data + filler[:HEADER_BYTES - len(data)]
