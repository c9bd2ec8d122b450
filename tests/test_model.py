#!/usr/bin/env python3
import filecmp
import ipaddress
import os
import random
import re
import subprocess
import sys
import tempfile
import unittest
import zlib

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from rv32i import MASK32, alu, branch_taken, decode  # noqa: E402
from lookup import Accelerator, OP_HASH, OP_IPV4, OP_IPV6, key_bytes  # noqa: E402
from reference import flow_key, label_key, longest_prefix  # noqa: E402
from tables import IPV4_WINDOW, IPV6_WINDOW  # noqa: E402
import make_cases  # noqa: E402

OBJDUMP = "riscv64-unknown-elf-objdump"


def crc32_bitwise(data):
    crc = 0xFFFF_FFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB8_8320 if crc & 1 else 0)
    return crc ^ 0xFFFF_FFFF


def disassembly(words):
    """Objdump's text for each word, with raw mnemonics and numeric register names."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "words.bin")
        with open(path, "wb") as handle:
            handle.write(b"".join(word.to_bytes(4, "little") for word in words))
        text = subprocess.run([OBJDUMP, "-D", "-b", "binary", "-m", "riscv:rv32",
                               "-M", "no-aliases,numeric", path],
                              check=True, capture_output=True, text=True).stdout
    lines = {}
    for line in text.splitlines():
        match = re.match(r"\s*([0-9a-f]+):\s+[0-9a-f]{8}\s+(\S+)\s*([^#<]*)", line)
        if match:
            lines[int(match.group(1), 16)] = (match.group(2), match.group(3).strip())
    return lines


def our_text(ins, pc):
    """The same instruction printed the way objdump prints it."""
    name = ins.name
    if ins.kind in ("lui", "auipc"):
        return name, "x%d,0x%x" % (ins.rd, ins.imm >> 12)
    if ins.kind == "jal":
        return name, "x%d,0x%x" % (ins.rd, (pc + ins.imm) & MASK32)
    if ins.kind in ("jalr", "load"):
        return name, "x%d,%d(x%d)" % (ins.rd, ins.imm, ins.rs1)
    if ins.kind == "store":
        return name, "x%d,%d(x%d)" % (ins.rs2, ins.imm, ins.rs1)
    if ins.kind == "branch":
        return name, "x%d,x%d,0x%x" % (ins.rs1, ins.rs2, (pc + ins.imm) & MASK32)
    if ins.kind == "alu_imm":
        if name in ("slli", "srli", "srai"):
            return name, "x%d,x%d,0x%x" % (ins.rd, ins.rs1, ins.imm)
        return name, "x%d,x%d,%d" % (ins.rd, ins.rs1, ins.imm)
    if ins.kind == "alu":
        return name, "x%d,x%d,x%d" % (ins.rd, ins.rs1, ins.rs2)
    return name, None


BASE_NAMES = {
    "lui", "auipc", "jal", "jalr", "beq", "bne", "blt", "bge", "bltu", "bgeu", "lb", "lh",
    "lw", "lbu", "lhu", "sb", "sh", "sw", "addi", "slti", "sltiu", "xori", "ori", "andi",
    "slli", "srli", "srai", "add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or",
    "and", "fence", "ecall", "ebreak",
}


class DecodeTest(unittest.TestCase):
    def check_words(self, words):
        # A word whose low bits give another instruction length (the compressed or the
        # 48-bit and longer encodings) would make the disassembler lose step.
        for word in words:
            if word & 3 != 3 or word & 0x1C == 0x1C:
                self.assertIsNone(decode(word), hex(word))
        words = [word for word in words if word & 3 == 3 and word & 0x1C != 0x1C]
        reference = disassembly(words)
        for index, word in enumerate(words):
            pc = 4 * index
            ins = decode(word)
            name, operands = reference[pc]
            if name in ("fence.tso", "pause"):
                name = "fence"
            if ins is None:
                if name in ("slli", "srli", "srai") and int(operands.split(",")[2], 16) > 31:
                    continue                # a shift amount of 32 or more is not RV32I
                self.assertNotIn(name, BASE_NAMES, hex(word))
                continue
            ours = our_text(ins, pc)
            if ours[0] == "fence" and name == ".insn":
                continue                    # reserved fence fields are ignored, as RV32I asks
            self.assertEqual(ours[0], name, hex(word))
            if ours[1] is not None:
                self.assertEqual(ours[1], operands.replace(" ", ""), hex(word))

    def test_programs(self):
        for source in make_cases.PROGRAMS.values():
            lines = make_cases.assemble(os.path.join(ROOT, "firmware", source), 8)
            words = [(line >> (32 * lane)) & MASK32 for line in lines for lane in range(4)]
            self.check_words([word for word in words if word])

    def test_random_words(self):
        rng = random.Random(7)
        opcodes = (0x37, 0x17, 0x6F, 0x67, 0x63, 0x03, 0x23, 0x13, 0x33, 0x0F, 0x73)
        words = [(rng.getrandbits(25) << 7) | rng.choice(opcodes) for _ in range(4000)]
        self.check_words(words)


class AluTest(unittest.TestCase):
    def test_edges(self):
        cases = [
            ("add", 0xFFFF_FFFF, 1, 0), ("sub", 0, 1, 0xFFFF_FFFF),
            ("sll", 1, 33, 2), ("srl", 0x8000_0000, 31, 1),
            ("sra", 0x8000_0000, 31, 0xFFFF_FFFF), ("sra", 0x8000_0000, 32, 0x8000_0000),
            ("slt", 0x8000_0000, 1, 1), ("sltu", 0x8000_0000, 1, 0),
            ("slti", 0xFFFF_FFFF, 0, 1), ("sltiu", 5, 0xFFFF_FFFF, 1),
            ("xor", 0xF0F0_F0F0, 0xFFFF_FFFF, 0x0F0F_0F0F),
            ("or", 0x1200_0000, 0x34, 0x1200_0034), ("and", 0xFF00, 0x0FF0, 0x0F00),
        ]
        for name, first, second, expected in cases:
            self.assertEqual(alu(name, first, second), expected, name)

    def test_branches(self):
        self.assertTrue(branch_taken("blt", 0x8000_0000, 0))
        self.assertFalse(branch_taken("bltu", 0x8000_0000, 0))
        self.assertTrue(branch_taken("bge", 0, 0x8000_0000))
        self.assertTrue(branch_taken("bgeu", 0x8000_0000, 0x7FFF_FFFF))


class LookupTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(make_cases.SEED)
        flows = make_cases.make_flows(rng, make_cases.ipv4_routes(), 44)
        labels = make_cases.make_labels(rng, 14)
        cls.tables = make_cases.Tables(flows, labels)
        cls.accelerator = Accelerator(cls.tables.memory, cls.tables.config)

    def test_crc(self):
        rng = random.Random(3)
        for _ in range(200):
            key = rng.getrandbits(128)
            self.assertEqual(zlib.crc32(key_bytes(key)), crc32_bitwise(key_bytes(key)))
        self.assertEqual(crc32_bitwise(b"123456789"), 0xCBF4_3926)

    def test_every_key_hits(self):
        for key, result in self.tables.flows.items():
            data, _ = self.accelerator.run(OP_HASH, flow_key(*key))
            self.assertEqual(data, result | (1 << 64))
        for label, (result, outgoing) in self.tables.labels.items():
            data, _ = self.accelerator.run(OP_HASH, label_key(label))
            self.assertEqual(data, result | (outgoing << 32) | (1 << 64))

    def test_other_keys_miss(self):
        rng = random.Random(5)
        for _ in range(300):
            data, requests = self.accelerator.run(OP_HASH, rng.getrandbits(128))
            self.assertEqual(data, 0)
            self.assertEqual(len(requests) % 2, 0)

    def test_ipv4_against_route_list(self):
        rng = random.Random(11)
        for _ in range(3000):
            address = (rng.randrange(*IPV4_WINDOW) << 16) | rng.getrandbits(16)
            expected = longest_prefix(self.tables.routes4, address, 32)
            data, requests = self.accelerator.run(OP_IPV4, address)
            self.assertEqual(data, 0 if expected is None else expected | (1 << 64),
                             str(ipaddress.IPv4Address(address)))
            self.assertLessEqual(len(requests), 3)

    def test_ipv6_against_route_list(self):
        rng = random.Random(13)
        routes = self.tables.routes6
        for _ in range(3000):
            prefix, length, _ = rng.choice(routes)
            address = prefix | (rng.getrandbits(64 - length) if rng.random() < 0.5 else 0)
            if rng.random() < 0.3:
                address = (rng.randrange(*IPV6_WINDOW) << 48) | rng.getrandbits(48)
            expected = longest_prefix(routes, address, 64)
            data, requests = self.accelerator.run(OP_IPV6, address)
            self.assertEqual(data, 0 if expected is None else expected | (1 << 64), hex(address))
            self.assertLessEqual(len(requests), 7)


class CasesTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"),
                            "--output", folder], check=True, capture_output=True)
            committed = os.path.join(HERE, "cases")
            names = sorted(os.listdir(folder))
            self.assertEqual(names, sorted(os.listdir(committed)))
            match, mismatch, errors = filecmp.cmpfiles(folder, committed, names, shallow=False)
            self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
