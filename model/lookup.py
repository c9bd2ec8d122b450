import zlib

OP_HASH = 0
OP_IPV4 = 1
OP_IPV6 = 2
OP_DIRECT = 3

IPV4_STRIDES = (16, 8, 8)
IPV6_STRIDES = (16, 8, 8, 8, 8, 8, 8)
HASH_MAX_ENTRIES = 8

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


class LookupMemory:
    """Sparse image of the lookup memory in 128-bit words; unwritten words read as zero."""

    def __init__(self):
        self.words = {}
        self.reads = []

    def read(self, address):
        self.reads.append(address & ~15)
        return self.words.get((address & 0xFFFF_FFFF) >> 4, 0)

    def write_word(self, address, value):
        assert address % 16 == 0
        self.words[address >> 4] = value & MASK128

    def write_lane(self, address, value):
        assert address % 8 == 0
        index = address >> 4
        shift = 64 * ((address >> 3) & 1)
        word = self.words.get(index, 0)
        word &= ~(MASK64 << shift)
        word |= (value & MASK64) << shift
        self.words[index] = word

    def read_lane(self, address):
        word = self.words.get(address >> 4, 0)
        return (word >> (64 * ((address >> 3) & 1))) & MASK64

    def size_words(self):
        return max(self.words) + 1 if self.words else 0


def key_bytes(key):
    return (key & MASK128).to_bytes(16, "little")


def hash_index(key, mask):
    return zlib.crc32(key_bytes(key)) & mask


class LookupConfig:
    def __init__(self, hash_base, hash_mask, trie4_base, trie6_base):
        self.hash_base = hash_base
        self.hash_mask = hash_mask
        self.trie4_base = trie4_base
        self.trie6_base = trie6_base


class Accelerator:
    """Lookup operations over a memory image. Each call returns the 128-bit response and
    the list of memory requests it made, in order."""

    def __init__(self, memory, config):
        self.memory = memory
        self.config = config
        self.requests = 0

    def run(self, op, key):
        if op == OP_HASH:
            data, addresses = self.exact_match(key)
        elif op == OP_IPV4:
            data, addresses = self.prefix_match(key & 0xFFFF_FFFF, 32, IPV4_STRIDES,
                                                self.config.trie4_base)
        elif op == OP_IPV6:
            data, addresses = self.prefix_match(key & MASK64, 64, IPV6_STRIDES,
                                                self.config.trie6_base)
        else:
            address = key & 0xFFFF_FFF0
            data = self.memory.read(address)
            addresses = [address]
        self.requests += len(addresses)
        return data, addresses

    # EXACT MATCH

    def exact_match(self, key):
        key &= MASK128
        index = hash_index(key, self.config.hash_mask)
        entry = (self.config.hash_base + 32 * index) & 0xFFFF_FFFF
        addresses = []
        for _ in range(HASH_MAX_ENTRIES):
            stored = self.memory.read(entry)
            control = self.memory.read(entry + 16)
            addresses += [entry, entry + 16]
            if (control >> 127) & 1 and stored == key:
                return (control & MASK64) | (1 << 64), addresses
            if not (control >> 96) & 1:
                break
            entry = (control >> 64) & 0xFFFF_FFE0
        return 0, addresses

    # LONGEST PREFIX MATCH

    def prefix_match(self, key, width, strides, base):
        addresses = []
        result = 0
        found = False
        consumed = 0
        for level, stride in enumerate(strides):
            consumed += stride
            index = (key >> (width - consumed)) & ((1 << stride) - 1)
            address = (base + 8 * index) & 0xFFFF_FFFF
            word = self.memory.read(address & ~15)
            addresses.append(address & ~15)
            entry = (word >> (64 * ((address >> 3) & 1))) & MASK64
            if (entry >> 62) & 1:
                result = entry & 0xFFFF_FFFF
                found = True
            if (entry >> 63) & 1 and level + 1 < len(strides):
                base = ((entry >> 32) & 0x0FFF_FFFF) << 4
            else:
                break
        return result | (int(found) << 64), addresses


# TABLE BUILDERS

class Allocator:
    """Hands out aligned byte ranges of the lookup memory and refuses overlaps with
    ranges reserved for level-0 trie windows."""

    def __init__(self, start):
        self.next = start
        self.reserved = []

    def reserve(self, start, end):
        self.reserved.append((start, end))

    def take(self, size, align=16):
        address = (self.next + align - 1) // align * align
        moved = True
        while moved:
            moved = False
            for start, end in self.reserved:
                if address < end and address + size > start:
                    address = (end + align - 1) // align * align
                    moved = True
        self.next = address + size
        return address


class HashTable:
    def __init__(self, memory, base, mask, allocator):
        self.memory = memory
        self.base = base
        self.mask = mask
        self.allocator = allocator
        self.chains = {}

    def insert(self, key, result):
        key &= MASK128
        index = hash_index(key, self.mask)
        chain = self.chains.setdefault(index, [])
        assert all(stored != key for stored, _ in chain), "duplicate key"
        if chain:
            address = self.allocator.take(32, 32)
            previous = chain[-1][1]
            control = self.memory.words.get((previous + 16) >> 4, 0)
            control |= (address << 64) | (1 << 96)
            self.memory.write_word(previous + 16, control)
        else:
            address = self.base + 32 * index
        assert len(chain) < HASH_MAX_ENTRIES
        chain.append((key, address))
        self.memory.write_word(address, key)
        self.memory.write_word(address + 16, (result & MASK64) | (1 << 127))
        return index, len(chain)


class Trie:
    """Multibit trie with fixed strides and controlled prefix expansion."""

    def __init__(self, memory, base, width, strides, allocator):
        self.memory = memory
        self.base = base
        self.width = width
        self.strides = strides
        self.allocator = allocator
        self.lengths = {}

    def insert(self, prefix, length, result):
        assert 0 < length <= sum(self.strides)
        table = self.base
        consumed = 0
        for level, stride in enumerate(self.strides):
            consumed += stride
            if length <= consumed:
                low_bits = consumed - length
                first = (prefix >> (self.width - consumed)) & ((1 << stride) - 1)
                first &= ~((1 << low_bits) - 1)
                for index in range(first, first + (1 << low_bits)):
                    address = table + 8 * index
                    if self.lengths.get(address, -1) > length:
                        continue
                    self.lengths[address] = length
                    entry = self.memory.read_lane(address)
                    entry = (entry & ~(0xFFFF_FFFF | (1 << 62))) | (result & 0xFFFF_FFFF) | (1 << 62)
                    self.memory.write_lane(address, entry)
                return
            index = (prefix >> (self.width - consumed)) & ((1 << stride) - 1)
            address = table + 8 * index
            entry = self.memory.read_lane(address)
            if not (entry >> 63) & 1:
                child = self.allocator.take(8 << self.strides[level + 1], 16)
                entry |= (1 << 63) | ((child >> 4) << 32)
                self.memory.write_lane(address, entry)
            table = ((entry >> 32) & 0x0FFF_FFFF) << 4
