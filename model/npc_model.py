#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from engine import Engine, PACKET_WORDS, WATCHDOG_INSTRUCTIONS  # noqa: E402
from lookup import Accelerator, LookupConfig, LookupMemory  # noqa: E402

ENGINES = 8
SEQUENCE_NUMBERS = 32
ENGINE_FIELD_SHIFT = 56


# FILE FORMATS

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def firmware_words(lines):
    """128-bit instruction store lines to a map of 32-bit words by word address."""
    words = {}
    for line_index, value in enumerate(lines):
        for lane in range(4):
            words[4 * line_index + lane] = (value >> (32 * lane)) & 0xFFFF_FFFF
    return words


def memory_image(lines):
    memory = LookupMemory()
    for index, value in enumerate(lines):
        if value:
            memory.words[index] = value
    return memory


def packets_from_stream(lines):
    """Five lines per header (descriptor, beats 0 to 3) to nine 64-bit scratchpad words."""
    assert len(lines) % 5 == 0
    packets = []
    for start in range(0, len(lines), 5):
        words = [lines[start] & ((1 << 64) - 1)]
        for beat in lines[start + 1:start + 5]:
            words += [beat & ((1 << 64) - 1), beat >> 64]
        packets.append(words)
    return packets


def stream_from_packets(packets):
    lines = []
    for words in packets:
        lines.append("%032x" % words[0])
        for beat in range(4):
            lines.append("%032x" % (words[1 + 2 * beat] | (words[2 + 2 * beat] << 64)))
    return lines


def header_bytes(words):
    return b"".join(word.to_bytes(8, "little") for word in words[1:PACKET_WORDS])


def words_from_header(descriptor, data):
    assert len(data) == 64
    return [descriptor] + [int.from_bytes(data[8 * k:8 * k + 8], "little") for k in range(8)]


# CLUSTER

class ClusterResult:
    def __init__(self, packets, requests, engines):
        self.packets = packets
        self.requests = requests
        self.engines = engines

    def errors(self):
        return [error for engine in self.engines for error in engine.errors]


def run_cluster(firmware, memory, config, packets, result_slots=8, next_policy="always",
                seed=0, engines=ENGINES, watchdog=True):
    """Runs every header through the engine that the distributor gives it under saturated
    input (header k to engine k mod 8) and returns the headers in arrival order. With
    watchdog False no packet is ever handed back for running too long."""
    accelerator = Accelerator(memory, config)
    models = []
    for number in range(engines):
        own = [(index, index % SEQUENCE_NUMBERS, packets[index])
               for index in range(number, len(packets), engines)]
        engine = Engine(number, firmware, accelerator, result_slots=result_slots,
                        next_policy=next_policy, seed=seed * 131 + number,
                        watchdog_instructions=WATCHDOG_INSTRUCTIONS if watchdog else None)
        engine.run(own)
        models.append(engine)
    outputs = {}
    for engine in models:
        for index, words, _ in engine.outputs:
            assert index not in outputs
            outputs[index] = words
    missing = [index for index in range(len(packets)) if index not in outputs]
    if missing:
        raise RuntimeError("headers never handed back: %s" % missing[:8])
    ordered = [outputs[index] for index in range(len(packets))]
    return ClusterResult(ordered, accelerator.requests, models)


def config_from_lines(lines):
    return LookupConfig(lines[0], lines[1], lines[2], lines[3])


def main():
    parser = argparse.ArgumentParser(description="Expected header_out stream of the cluster.")
    parser.add_argument("--firmware", required=True)
    parser.add_argument("--memory", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--slots", type=int, default=8)
    parser.add_argument("--policy", choices=("always", "never", "random"), default="always")
    parser.add_argument("--seed", type=int, default=0)
    arguments = parser.parse_args()

    firmware = firmware_words(read_hex(arguments.firmware))
    memory = memory_image(read_hex(arguments.memory))
    config = config_from_lines(read_hex(arguments.config))
    packets = packets_from_stream(read_hex(arguments.input))
    result = run_cluster(firmware, memory, config, packets, arguments.slots,
                         arguments.policy, arguments.seed)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(stream_from_packets(result.packets)) + "\n")
    print("headers %d, lookup-memory requests %d" % (len(result.packets), result.requests))
    for cause, pc, address, index in result.errors():
        print("error %s at pc 0x%x, header %s" % (cause, pc, index))


if __name__ == "__main__":
    main()
