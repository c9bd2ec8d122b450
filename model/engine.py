import random

from rv32i import Hart, Trap, MASK32

# MEMORY MAP
INSTRUCTION_LIMIT = 0x1000_0000
WORK_HALF = 0x1000_0000
OTHER_HALF = 0x1000_0800
HALF_END = 0x1000_1000
LOOKUP_PORT = 0x2000_0000
KEY_END = 0x2000_0010
LAUNCH = 0x2000_0010
PENDING = 0x2000_0014
RESULT_BASE = 0x2000_0100
CONTROL = 0x3000_0000
DONE = 0x3000_0000
STATUS = 0x3000_0004
ENGINE_ID = 0x3000_0008
SEQUENCE = 0x3000_000C
CYCLE = 0x3000_0010

HALF_WORDS = 256
PACKET_WORDS = 9
ERROR_BIT = 1 << 63
WATCHDOG_INSTRUCTIONS = 200_000     # stands in for the cycle limit, far above any program
SURELY_PENDING = 3                  # instructions after a launch, far less than a lookup's round trip
MASK64 = (1 << 64) - 1


class StopEngine(Exception):
    """The program polled for work after the engine's last packet."""


class Timing:
    """Cycle estimate of the pipeline for the budget table. Functional results never
    depend on it."""

    def __init__(self, lookup_latency=16, fixed=6, per_round=3, credit_return=5,
                 switch=3):
        self.lookup_latency = lookup_latency
        self.fixed = fixed
        self.per_round = per_round
        self.credit_return = credit_return
        self.switch = switch
        self.cycle = 0
        self.counts = {"instructions": 0, "load_use": 0, "taken": 0, "byte_store": 0,
                       "slot_wait": 0, "launch_wait": 0, "switch": 0}
        self.marks = []

    def lookup_cycles(self, op, addresses):
        if op == 0:
            rounds = len(addresses) // 2
            extra = rounds
        else:
            rounds = len(addresses)
            extra = 0
        return self.fixed + rounds * (self.lookup_latency + self.per_round) + extra

    def add(self, name, cycles):
        self.counts[name] += cycles
        self.cycle += cycles


class Half:
    def __init__(self):
        self.words = [0] * HALF_WORDS
        self.packet = None          # (index, sequence) while it holds a packet


class Engine:
    """One engine: the hart, its two scratchpad halves, its lookup port and its control
    registers. Packets are handed in as a list and handed back through `outputs`."""

    def __init__(self, number, firmware, accelerator, result_slots=8, next_policy="always",
                 seed=0, watchdog_instructions=WATCHDOG_INSTRUCTIONS, timing=None):
        self.number = number
        self.firmware = firmware
        self.accelerator = accelerator
        self.result_slots = result_slots
        self.next_policy = next_policy
        self.random = random.Random(seed)
        self.watchdog_instructions = watchdog_instructions
        self.timing = timing

        self.hart = Hart(self)
        self.halves = [Half(), Half()]
        self.work = None
        self.next_half = 0
        self.queue = []
        self.keys = [0, 0, 0, 0]
        self.slots = [0] * result_slots
        self.slot_ready = [0] * result_slots
        self.launched_at = [0] * result_slots
        self.collected = [True] * result_slots
        self.credit_ready = 0
        self.outputs = []
        self.errors = []
        self.lookups = []
        self.instructions = 0
        self.packet_instructions = 0

    # PACKET MOVEMENT

    def load_next(self):
        """Load the first queued packet into the next half if that half is free."""
        half = self.halves[self.next_half]
        if half.packet is not None or not self.queue:
            return False
        index, sequence, words = self.queue.pop(0)
        half.words[:PACKET_WORDS] = list(words)
        half.packet = (index, sequence)
        return True

    def next_loaded(self):
        return self.halves[self.next_half].packet is not None

    def switch(self):
        if self.work is None and self.next_loaded():
            self.work = self.next_half
            self.next_half ^= 1
            self.packet_instructions = 0
            if self.next_policy == "always":
                self.load_next()
            return True
        return False

    def hand_back(self, error):
        half = self.halves[self.work]
        index = half.packet[0]
        words = list(half.words[:PACKET_WORDS])
        if error:
            words[0] |= ERROR_BIT
        self.outputs.append((index, words, error))
        if self.timing:
            self.timing.marks.append((self.timing.cycle, dict(self.timing.counts)))
        half.packet = None
        self.work = None
        if self.timing:
            self.timing.add("switch", self.timing.switch)
        self.switch()

    def poll_status(self):
        if self.work is None:
            if not self.next_loaded():
                if not self.load_next():
                    raise StopEngine()
            self.switch()
        elif not self.next_loaded():
            policy = self.next_policy
            if policy == "always" or (policy == "random" and self.random.random() < 0.35):
                self.load_next()
        return int(self.work is not None) | (int(self.next_loaded()) << 1)

    # BUS

    def fetch(self, pc):
        if pc >= INSTRUCTION_LIMIT:
            raise Trap("fetch outside instruction space", pc, pc)
        return self.firmware.get(pc >> 2, 0)

    def half_for(self, address):
        if address < OTHER_HALF:
            return self.halves[self.work if self.work is not None else self.next_half ^ 1]
        return self.halves[self.next_half if self.work is not None else self.next_half ^ 1]

    def load(self, address, size, pc):
        if WORK_HALF <= address < HALF_END:
            half = self.half_for(address)
            offset = address & 0x7FF
            word = half.words[offset >> 3]
            return (word >> (8 * (offset & 7))) & ((1 << (8 * size)) - 1)
        if size != 4:
            raise Trap("narrow access to a register", pc, address)
        if LOOKUP_PORT <= address < KEY_END:
            return self.keys[(address - LOOKUP_PORT) >> 2]
        if address == PENDING:
            return self.pending_mask()
        if RESULT_BASE <= address < RESULT_BASE + 16 * self.result_slots:
            slot = (address - RESULT_BASE) >> 4
            self.collected[slot] = True
            if self.timing and self.slot_ready[slot] > self.timing.cycle:
                self.timing.add("slot_wait", self.slot_ready[slot] - self.timing.cycle)
            return (self.slots[slot] >> (32 * ((address >> 2) & 3))) & MASK32
        if address == STATUS:
            return self.poll_status()
        if address == ENGINE_ID:
            return self.number
        if address == SEQUENCE:
            if self.work is None:
                return 0
            return self.halves[self.work].packet[1]
        if address == CYCLE:
            return (self.timing.cycle if self.timing else self.instructions) & MASK32
        raise Trap("load from an unmapped address", pc, address)

    def store(self, address, size, value, pc):
        if WORK_HALF <= address < OTHER_HALF:
            half = self.half_for(address)
            offset = address & 0x7FF
            shift = 8 * (offset & 7)
            mask = ((1 << (8 * size)) - 1) << shift
            word = half.words[offset >> 3]
            half.words[offset >> 3] = (word & ~mask & MASK64) | ((value << shift) & mask)
            if self.timing and size < 4:
                self.timing.add("byte_store", 1)
            return
        if size != 4 and address >= LOOKUP_PORT:
            raise Trap("narrow access to a register", pc, address)
        if LOOKUP_PORT <= address < KEY_END:
            self.keys[(address - LOOKUP_PORT) >> 2] = value
            return
        if address == LAUNCH:
            self.launch(value & 0xF, (value >> 8) & 3, pc)
            return
        if address == DONE:
            if self.work is None:
                raise Trap("done without a work packet", pc, address)
            self.hand_back(False)
            return
        raise Trap("store to an unmapped or read-only address", pc, address)

    # LOOKUP PORT

    def pending_mask(self):
        """Without timing a slot is known to be pending just after its launch and known to
        be idle once a load has waited for its result. In between its bit is drawn at
        random, so that a program whose output depends on it fails the comparison
        between the runs of different seeds."""
        mask = 0
        for slot in range(self.result_slots):
            if self.timing:
                pending = self.slot_ready[slot] > self.timing.cycle
            elif self.collected[slot]:
                pending = False
            elif self.instructions - self.launched_at[slot] <= SURELY_PENDING:
                pending = True
            else:
                pending = self.random.random() < 0.5
            mask |= int(pending) << slot
        return mask

    def launch(self, slot, op, pc):
        if slot >= self.result_slots:
            raise Trap("launch to a slot beyond the last", pc, slot)
        key = self.keys[0] | (self.keys[1] << 32) | (self.keys[2] << 64) | (self.keys[3] << 96)
        data, addresses = self.accelerator.run(op, key)
        self.lookups.append((op, key, len(addresses)))
        self.slots[slot] = data
        self.launched_at[slot] = self.instructions
        self.collected[slot] = False
        if self.timing:
            timing = self.timing
            start = max(timing.cycle, self.slot_ready[slot], self.credit_ready)
            if start > timing.cycle:
                timing.add("launch_wait", start - timing.cycle)
            self.credit_ready = timing.cycle + timing.credit_return
            self.slot_ready[slot] = timing.cycle + timing.lookup_cycles(op, addresses)

    # EXECUTION

    def trap(self, trap):
        self.errors.append((trap.cause, trap.pc, trap.address,
                            self.halves[self.work].packet[0] if self.work is not None else None))
        if self.work is not None:
            self.hand_back(True)
        self.hart.pc = 0

    def run(self, packets, instruction_limit=50_000_000):
        """packets: list of (index, sequence, nine 64-bit words)."""
        self.queue = list(packets)
        previous = None
        traps_without_packet = 0
        while self.instructions < instruction_limit:
            try:
                ins, taken = self.hart.step()
            except StopEngine:
                return
            except Trap as trap:
                had_packet = self.work is not None
                self.trap(trap)
                previous = None
                traps_without_packet = 0 if had_packet else traps_without_packet + 1
                if traps_without_packet > 100:
                    raise RuntimeError("engine %d traps with no packet: %s at 0x%x"
                                       % (self.number, trap.cause, trap.pc))
                continue
            self.instructions += 1
            self.packet_instructions += 1
            if self.timing:
                timing = self.timing
                timing.add("instructions", 1)
                if previous is not None and previous.kind == "load" and previous.rd != 0 \
                        and previous.rd in ins.sources():
                    timing.add("load_use", 1)
                if taken:
                    timing.add("taken", 2)
            previous = ins
            if self.watchdog_instructions and self.work is not None \
                    and self.packet_instructions > self.watchdog_instructions:
                self.errors.append(("watchdog", self.hart.pc, None,
                                    self.halves[self.work].packet[0]))
                self.hand_back(True)
                self.hart.pc = 0
                previous = None
        raise RuntimeError("engine %d ran past %d instructions" % (self.number, instruction_limit))
