MASK32 = 0xFFFF_FFFF


class Trap(Exception):
    """Raised for any condition that makes the engine hand the packet back with an error."""

    def __init__(self, cause, pc, address=None):
        super().__init__(cause)
        self.cause = cause
        self.pc = pc
        self.address = address


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def signed32(value):
    return sign_extend(value, 32)


# IMMEDIATE FORMATS

def imm_i(word):
    return sign_extend(word >> 20, 12)


def imm_s(word):
    return sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)


def imm_b(word):
    value = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) \
        | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1)
    return sign_extend(value, 13)


def imm_u(word):
    return word & 0xFFFF_F000


def imm_j(word):
    value = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) \
        | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1)
    return sign_extend(value, 21)


class Decoded:
    """One decoded instruction with the fields the pipeline and the timing estimate need."""

    __slots__ = ("word", "name", "rd", "rs1", "rs2", "imm", "kind", "funct3")

    def __init__(self, word, name, rd=0, rs1=0, rs2=0, imm=0, kind="alu", funct3=0):
        self.word = word
        self.name = name
        self.rd = rd
        self.rs1 = rs1
        self.rs2 = rs2
        self.imm = imm
        self.kind = kind
        self.funct3 = funct3

    def sources(self):
        if self.kind in ("lui", "auipc", "jal", "system", "fence"):
            return ()
        if self.kind in ("alu_imm", "load", "jalr"):
            return (self.rs1,)
        return (self.rs1, self.rs2)


BRANCH_NAMES = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}
LOAD_NAMES = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}
STORE_NAMES = {0: "sb", 1: "sh", 2: "sw"}
ALU_IMM_NAMES = {0: "addi", 2: "slti", 3: "sltiu", 4: "xori", 6: "ori", 7: "andi"}
ALU_NAMES = {
    (0, 0x00): "add", (0, 0x20): "sub", (1, 0x00): "sll", (2, 0x00): "slt",
    (3, 0x00): "sltu", (4, 0x00): "xor", (5, 0x00): "srl", (5, 0x20): "sra",
    (6, 0x00): "or", (7, 0x00): "and",
}


def decode(word):
    """Decode a 32-bit word. Returns None for an illegal instruction."""
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 0x7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25

    if opcode == 0x37:
        return Decoded(word, "lui", rd=rd, imm=imm_u(word), kind="lui")
    if opcode == 0x17:
        return Decoded(word, "auipc", rd=rd, imm=imm_u(word), kind="auipc")
    if opcode == 0x6F:
        return Decoded(word, "jal", rd=rd, imm=imm_j(word), kind="jal")
    if opcode == 0x67 and funct3 == 0:
        return Decoded(word, "jalr", rd=rd, rs1=rs1, imm=imm_i(word), kind="jalr")
    if opcode == 0x63 and funct3 in BRANCH_NAMES:
        return Decoded(word, BRANCH_NAMES[funct3], rs1=rs1, rs2=rs2, imm=imm_b(word),
                       kind="branch", funct3=funct3)
    if opcode == 0x03 and funct3 in LOAD_NAMES:
        return Decoded(word, LOAD_NAMES[funct3], rd=rd, rs1=rs1, imm=imm_i(word),
                       kind="load", funct3=funct3)
    if opcode == 0x23 and funct3 in STORE_NAMES:
        return Decoded(word, STORE_NAMES[funct3], rs1=rs1, rs2=rs2, imm=imm_s(word),
                       kind="store", funct3=funct3)
    if opcode == 0x13:
        if funct3 in ALU_IMM_NAMES:
            return Decoded(word, ALU_IMM_NAMES[funct3], rd=rd, rs1=rs1, imm=imm_i(word),
                           kind="alu_imm", funct3=funct3)
        if funct3 == 1 and funct7 == 0:
            return Decoded(word, "slli", rd=rd, rs1=rs1, imm=rs2, kind="alu_imm", funct3=1)
        if funct3 == 5 and funct7 == 0:
            return Decoded(word, "srli", rd=rd, rs1=rs1, imm=rs2, kind="alu_imm", funct3=5)
        if funct3 == 5 and funct7 == 0x20:
            return Decoded(word, "srai", rd=rd, rs1=rs1, imm=rs2, kind="alu_imm", funct3=5)
        return None
    if opcode == 0x33 and (funct3, funct7) in ALU_NAMES:
        return Decoded(word, ALU_NAMES[(funct3, funct7)], rd=rd, rs1=rs1, rs2=rs2,
                       kind="alu", funct3=funct3)
    if opcode == 0x0F and funct3 == 0:
        return Decoded(word, "fence", kind="fence")
    if word == 0x0000_0073:
        return Decoded(word, "ecall", kind="system")
    if word == 0x0010_0073:
        return Decoded(word, "ebreak", kind="system")
    return None


def alu(name, a, b):
    """Register-register and register-immediate operations on 32-bit values."""
    shift = b & 0x1F
    if name in ("add", "addi"):
        return (a + b) & MASK32
    if name == "sub":
        return (a - b) & MASK32
    if name in ("sll", "slli"):
        return (a << shift) & MASK32
    if name in ("slt", "slti"):
        return int(signed32(a) < signed32(b))
    if name in ("sltu", "sltiu"):
        return int((a & MASK32) < (b & MASK32))
    if name in ("xor", "xori"):
        return (a ^ b) & MASK32
    if name in ("srl", "srli"):
        return (a & MASK32) >> shift
    if name in ("sra", "srai"):
        return (signed32(a) >> shift) & MASK32
    if name in ("or", "ori"):
        return (a | b) & MASK32
    if name in ("and", "andi"):
        return (a & b) & MASK32
    raise ValueError(name)


def branch_taken(name, a, b):
    if name == "beq":
        return a == b
    if name == "bne":
        return a != b
    if name == "blt":
        return signed32(a) < signed32(b)
    if name == "bge":
        return signed32(a) >= signed32(b)
    if name == "bltu":
        return a < b
    return a >= b


class Hart:
    """Architectural state and one-instruction step. Memory goes through the bus object."""

    def __init__(self, bus):
        self.bus = bus
        self.regs = [0] * 32
        self.pc = 0
        self.decode_cache = {}

    def fetch(self, pc):
        if pc & 3:
            raise Trap("misaligned fetch", pc, pc)
        word = self.bus.fetch(pc)
        decoded = self.decode_cache.get(word)
        if decoded is None:
            decoded = decode(word)
            if decoded is None:
                raise Trap("illegal instruction", pc)
            self.decode_cache[word] = decoded
        return decoded

    def step(self):
        """Execute one instruction. Returns (decoded, taken) where taken is True for a
        control transfer that redirects fetch."""
        pc = self.pc
        ins = self.fetch(pc)
        regs = self.regs
        kind = ins.kind
        next_pc = (pc + 4) & MASK32
        taken = False
        result = None

        if kind == "alu":
            result = alu(ins.name, regs[ins.rs1], regs[ins.rs2])
        elif kind == "alu_imm":
            result = alu(ins.name, regs[ins.rs1], ins.imm & MASK32)
        elif kind == "lui":
            result = ins.imm
        elif kind == "auipc":
            result = (pc + ins.imm) & MASK32
        elif kind == "jal":
            target = (pc + ins.imm) & MASK32
            if target & 3:
                raise Trap("misaligned fetch", pc, target)
            result = next_pc
            next_pc = target
            taken = True
        elif kind == "jalr":
            target = (regs[ins.rs1] + ins.imm) & MASK32 & ~1
            if target & 3:
                raise Trap("misaligned fetch", pc, target)
            result = next_pc
            next_pc = target
            taken = True
        elif kind == "branch":
            if branch_taken(ins.name, regs[ins.rs1], regs[ins.rs2]):
                target = (pc + ins.imm) & MASK32
                if target & 3:
                    raise Trap("misaligned fetch", pc, target)
                next_pc = target
                taken = True
        elif kind == "load":
            address = (regs[ins.rs1] + ins.imm) & MASK32
            size = 1 << (ins.funct3 & 3)
            if address & (size - 1):
                raise Trap("misaligned load", pc, address)
            value = self.bus.load(address, size, pc)
            if ins.funct3 == 0:
                value = sign_extend(value, 8) & MASK32
            elif ins.funct3 == 1:
                value = sign_extend(value, 16) & MASK32
            result = value
        elif kind == "store":
            address = (regs[ins.rs1] + ins.imm) & MASK32
            size = 1 << ins.funct3
            if address & (size - 1):
                raise Trap("misaligned store", pc, address)
            value = regs[ins.rs2] & ((1 << (8 * size)) - 1)
            self.bus.store(address, size, value, pc)
        elif kind == "system":
            raise Trap(ins.name, pc)

        if result is not None and ins.rd != 0:
            regs[ins.rd] = result
        self.pc = next_pc
        return ins, taken
