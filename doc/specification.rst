Suleja-NPC packet-engine cluster
================================

Suleja-NPC is the packet-engine cluster of the router's network processor.
The chip carries twelve of them. Headers arrive from the parser on the west
edge, each goes to one of eight engines, which runs it to completion, and
the headers leave on the east edge to the traffic manager in the order they
arrived. The engines share one lookup accelerator on the chip's lookup
memory and fetch their code from the chip's instruction store through a
refill arbiter. This is the shared lookup coprocessor and completion unit
arrangement of the surveyed network processors (Understanding Network
Processors, sections 3.13 and 4.2).

The engine is hardened once and placed eight times. The top holds the
shared units and the wiring between them. The process is ASAP7 with the
platform's fakeram macros, closed at 900 MHz in the SS corner (0.63 V,
100 C).

========== ============= ============================= ======= =========== ================
Level      RTL top       Contents                      Planned First       Laid out
                                                               synthesis
========== ============= ============================= ======= =========== ================
partition  npc_engine    RV32I pipeline, cache,        26,000  10,614      13,476 (routed)
                         scratchpad, lookup port,
                         4 SRAMs, placed 8 times
top        npc_cluster   distributor, completion,      17,000  17,610      31,089 (placed)
                         lookup, refill, APB, wiring
========== ============= ============================= ======= =========== ================

The planned counts were estimates. The engine's first synthesis came to
about 40% of its plan, which sets its outline by the height of its tallest
SRAM rather than by utilization (see Floorplan). The top came to its plan,
and its placement then added about 12,700 repair buffers, most of them on
the long wires of the spine. Counts exclude taps and fill. The ports, registers and
formats are specified in *Suleja-NPC interfaces*, and what chip integration
must provide is in *Suleja-NPC integration notes*.


Packet flow
-----------

A header is 64 bytes with a 64-bit descriptor. It crosses header_in as four
128-bit beats with the descriptor on the first beat and ``last`` on the
fourth. The distributor gives it the next 5-bit sequence number and an
engine that has offered a free scratchpad half, round-robin over the
engines. It writes the header into that engine as nine 64-bit words
(descriptor, then header words 0 to 7) and pushes the engine number into
the order queue.

The engine switches to the loaded half and runs the forwarding program on
it. The program reads the header, launches lookups into result slots,
writes the egress port and action into the descriptor and stores to
``DONE``. The half then waits to be unloaded, and the engine goes on with
its other half.

The completion unit only unloads the engine at the head of the order queue,
so headers leave in arrival order by construction. It checks each returned
sequence number against the one it expects and counts a mismatch.


Engine
------

Pipeline
~~~~~~~~

The engine is a five-stage RV32I pipeline (IF, ID, EX, MEM, WB) without
the privileged architecture.

- Forwarding from EX/MEM and MEM/WB into EX. The register file is written
  through, so a WB write is seen by the ID read in the same cycle.
- One bubble on a load-use dependency.
- Branches and jumps resolve in EX with not-taken prediction, so a taken
  branch flushes two instructions.
- FENCE is a no-op.
- The register file is 31 x 32 flops with one clock gate per register. It
  is not reset, so the program sets a register before it reads it.

A stall holds the stage registers through their clock gates, so releasing a
stall drives a few gate enables rather than every register's enable. Every
clock gate in front of flops that have a reset is held open while the reset
is asserted, because the scan flop has no reset pin and the synchronous
reset must reach those flops through the gated clock (DR-09). Every gate is
a latch-based cell clocked by clk itself, so a gated clock is never high
while clk is low.

Instruction cache
~~~~~~~~~~~~~~~~~

The cache is direct mapped, 4 KB, with 64 lines of 64 bytes. Data is in one
256x128 SRAM holding four instructions a word, and the tags in one 64x21
SRAM holding a valid bit and a 20-bit tag.

============= ==================== =====================================
Field         Bits of the PC       Use
============= ==================== =====================================
tag           pc[31:12]            compared with the tag word
index         pc[11:6]             tag address, data address bits [7:2]
word          pc[5:4]              data address bits [1:0]
instruction   pc[3:2]              selects 32 bits of the 128-bit word
============= ==================== =====================================

Both SRAMs are clocked only in the cycles that use them. Their chip enable
is also the enable of the SRAM's own clock gate: ``(running & ~hold) |
beat_write`` for the data and ``(running & ~hold) | tag_write`` for the tag.
In a held cycle the word captured on the first held cycle serves, and the
first cycle after the hold reads the fetch address again, after a redirect
during the hold too. The clock runs while a refill writes its beats.

After reset the engine clears the 64 tags in 64 cycles before its first
fetch. A miss requests the line at ``{pc[31:6], 6'b0}``, writes the four
returned beats into the data SRAM, writes the tag and restarts the fetch.
The engine holds at most one miss.

A miss is taken on the word in ID. A word that a taken branch or jump in EX
flushes in the same cycle never requests its line, so every refill request
is for the line of a word that reaches EX. A taken branch as the last word
of a line therefore does not fetch the next line.

Scratchpad
~~~~~~~~~~

The scratchpad is two 256x64 halves of 2 KB. One half is the engine's work
half. The other is empty, loading, loaded or unloading. A packet occupies
words 0 to 8 of its half (descriptor, then header), and the rest of the
half is free for the program. Bytes are little-endian, so header byte i
(byte 0 first on the wire) is at byte address 8 + i of the half.

The engine owns one next-half pointer, which is half 0 after reset. Loading
always writes the half it names, and the switch to a new work half always
takes it, so a packet is always loaded into the half the engine will switch
to next (DR-04).

- The engine offers a load credit when the next half is empty and
  ``engine_enable`` is 1.
- The switch happens when the engine has no work packet and the next half
  is loaded. The pointer then flips.
- A store to ``DONE`` hands the work half to the unload side. If the next
  half is already loaded, the switch follows in the next cycle.
- Until the switch, the work half's addresses still map the half just
  handed back, and a store there changes that packet if it has not been
  unloaded yet. A program must not store to words 0 to 8 of the work half
  after ``DONE``.
- A half becomes empty when its ninth word has been unloaded.

The loaded other half can be read by the program, with its state in
``STATUS`` bit 1, so the program can launch the next packet's lookups while
it finishes the current one (DR-01). The SRAM has 64-bit words and no write
mask, so every store to a half is a read-modify-write and costs one stall
cycle. Each half is
clocked by a gate of its own only in the cycles that load, unload or access
it, with its chip enable as the gate enable.

Lookup port
~~~~~~~~~~~

The program writes a key into four staging registers and then the operation
and slot number into ``LAUNCH``. The launch sends one request and marks the
slot pending. A load from a pending slot stalls until the result returns. A
launch to a pending slot, or a launch without a request credit, stalls until
the slot is free and a credit is held.

RESULT_SLOTS could be set from 4 to 12, and the rule was to take the setting
that brings npc_engine nearest its planned count. The first synthesis gave
9,783 cells at 8 slots and 10,614 at 12, about 208 cells a slot, so the
engine has 12 slots (DR-13).

The return port is registered at the engine's edge. In the cycle in which
that register holds a result, the hold on its slot is released, and the
slot's data and pending bit are updated at the end of the cycle. This is
the engine's high-fanout path. A load held in MEM on that slot takes the
returned data by bypass, because the slot register only holds the result
after that edge (DR-02). When a launch and a return meet on one slot in one
cycle, the pending bit stays set and the returned data is still written,
but never read, because the slot stays pending. A return for a slot that is
not pending is dropped. The slot registers are not reset, so after a reset
the program must launch a slot before it loads from it. A load from a slot
not launched since the reset returns an unknown value.

Each launch uses the engine's one request credit, and the top returns it
when it takes the request out of its buffer. Launches from one engine are
therefore at least 5 cycles apart.

Errors and watchdog
~~~~~~~~~~~~~~~~~~~

ECALL, EBREAK, an illegal instruction, a misaligned access or fetch target,
and an unmapped or read-only access are errors. An error pulses
``engine_error``, hands the work packet back with descriptor bit 63 set if
there is one, flushes the pipeline and restarts the program at address 0.
The registers keep their values. A store to ``DONE`` without a work
packet is ignored. A jump or taken branch whose target is misaligned or
outside the instruction space is itself the error, so its link register is
not written. Running off the end of the instruction space is an error of
the fetch.

The watchdog counts the cycles since the work half was switched in, and the
count stops at 65,535. When the count reaches or passes ``watchdog_limit``
(0 disables it), the packet is handed back in the same way. The instruction
in MEM in the firing cycle does not complete. A store to a half reads its
word in the first MEM cycle and writes it in the second, and the next
instruction enters MEM in the cycle after, so a store whose second MEM
cycle is the firing cycle does not land, and a ``DONE`` store right behind
it is not done either. A packet that waits in the next half behind a stuck
one starts its count only when it becomes the work packet, so it gets the
whole limit. A count from its load would give it only the gap between the
two loads, about 104 cycles in a burst, which is less than its budget of
192. The order queue still never waits longer than two limits on one engine
(DR-04, DR-12).

Memory map
~~~~~~~~~~

========================== ========================== ============================
Address                    Region                     Access
========================== ========================== ============================
0x0000_0000 to 0x0FFF_FFFF instruction space          fetch only
0x1000_0000 to 0x1000_07FF work half                  read and write, all widths
0x1000_0800 to 0x1000_0FFF other half                 read only, all widths
0x2000_0000 to 0x2000_01FF lookup port                32-bit only
0x3000_0000 to 0x3000_001F control                    32-bit only
========================== ========================== ============================

Any other address is an error. The registers of the lookup port and the
control region are listed in *Suleja-NPC interfaces*.


Shared units
------------

Distributor
~~~~~~~~~~~

The distributor (``npc_distributor``) takes one beat a cycle into a header
buffer, which decouples the four input beats from the nine load words. It
holds one load credit per engine and takes beats only while some engine
holds a credit, the order queue has room and the buffer is not being
loaded. A header therefore passes in 14 cycles at best, four beats, one to
choose the engine and nine load words. The first sequence number after a
core reset is 0. Traced on the workload run, loads started 14 cycles apart
at first and 18 apart in steady state, where the completion unit sets the
pace. The load bus is shared by all engines, with a valid per engine, and
has one register at mid-spine.

Headers are delimited by ``last``. A header whose ``last`` is not on its
fourth beat is dropped and counted in ``HEADERS_DROPPED``, and the
distributor starts afresh after it. This keeps the framing after a core
reset cuts a header short on either side (DR-08).

Completion unit
~~~~~~~~~~~~~~~

The completion unit (``npc_completion``) holds the order queue with 16
entries, one per scratchpad half of the cluster. It grants an unload only
to the engine at the head of the queue and only when its packet buffer is
empty, then packs the nine words into a descriptor and four beats. Since
only one engine holds a grant, the unload buses are merged by an OR at the
mid-spine register. A beat leaves as soon as its two words are in.

Exactly one grant is outstanding in the cluster. The head engine may get it
before its packet is handed back, and keeps it until it sends the packet.
The queue's head is popped when the packet's last word reaches the
completion unit. An engine unloads its halves in turn, so when both wait,
the older packet goes first. At most 17 packets lie between assignment and
departure (16 in the queue and one in the completion unit's buffer after
its entry has left the queue), so the 32 sequence numbers never wrap onto
a packet in flight. The queue can be full
while the distributor holds a credit, because the half of a packet on its
way to the completion unit is empty before its entry leaves the queue. The
distributor then waits for that one packet.

With the completion register, the mid-spine register, the engine's port
registers and its SRAM read, a packet takes 18 cycles from one grant to the
next (DR-21 estimated about 15). Traced in the simulator on the workload
run, 110 of the 127 intervals between grants were 18 cycles and the rest
longer, waiting on an engine.

Lookup accelerator
~~~~~~~~~~~~~~~~~~

The lookup accelerator (``npc_lookup``) holds each engine's request in a
one-entry buffer and serves the buffers round-robin into 16 contexts. The
tag on the lookup memory interface is the context number in bits 3:0 and
the word in bit 4, 1 for the result word of a hash entry. A request waits
in its buffer while every context is busy, and at most one lookup memory
request leaves per cycle. A context is 169 bits (a 128-bit payload that
holds the key and then the result so far, the next address, level, slot,
engine and operation), so the 16 contexts take 2,704 flops (DR-14), and
their early-result registers 1,488 more.

A response is registered at the port and worked on in the next cycle, but
only when its own tag is in flight. Each of the 32 tags has an in-flight
bit, set when the memory takes its request and cleared when its response is
worked, so a response for any other tag is dropped and counted, even when
the other word of its context is in flight. A trie step or a chain step
writes the context back and queues its next read, and the last step drives
the result onto one return bus. The bus is driven from the middle of the
spine, with a valid per engine, and reaches every engine in one cycle.

The operations follow the two usual lookup kernels, exact match by hashing
and longest-prefix match on a trie (Understanding Network Processors,
sections 2.1 and 2.2).

== ============== ==================== ==========================================
Op Name           Key                  Result to the slot
== ============== ==================== ==========================================
0  hash           key[127:0]           data[63:0] result (0 on a miss), data[64] hit
1  IPv4 LPM       key[31:0]            data[31:0] result, data[64] found
2  IPv6 LPM       key[63:0]            data[31:0] result, data[64] found
3  direct read    key[31:0] address    the 128-bit word
== ============== ==================== ==========================================

Result bits not listed are 0. For the LPM keys the first address byte on
the wire is the most significant byte of the key. A direct read returns the
128-bit word that holds byte key[31:0], so key[3:0] is ignored.

**Hash.** The index is the CRC-32 of the 16 key bytes (the reflected
Ethernet polynomial 0xEDB88320, initial value and final XOR 0xFFFFFFFF,
byte j = key[8j+7:8j], byte 0 first), ANDed with ``HASH_MASK``. Entry k is
32 bytes at ``HASH_BASE + 32k`` and both its words are requested back to
back. The memory may return them in either order, so each carries its own
tag. When the result word returns first, its hit flag, chain flag, chain
pointer and result (93 bits) are held in the context's early-result
register, and the step is taken when the key word arrives. Both words in
one tag would leave the accelerator unable to tell them apart.

========= ========== ======================================
Word      Bits       Field
========= ========== ======================================
0 (+0)    127:0      stored key
1 (+16)   63:0       result
1         95:64      next entry byte address (32-byte aligned)
1         96         next valid
1         127        entry valid
========= ========== ======================================

An entry hits when it is valid and its stored key equals the key. When an
entry does not hit (invalid, or another key) and its next pointer is valid,
the walk follows the chain (DR-15). At
most 8 entries are visited, and the lookup then misses.

**Trie.** The walker does longest-prefix match on a multibit trie with
fixed strides, one memory read per level.

=============== =============================== ========
Operation       Strides (bits)                  Levels
=============== =============================== ========
IPv4            16, 8, 8                        3
IPv6            16, 8, 8, 8, 8, 8, 8 (64 bits)  7
=============== =============================== ========

The level 0 table starts at ``TRIE4_BASE`` or ``TRIE6_BASE``. The entry for
index i of a table at base B is 64 bits at ``B + 8i``, which is lane i[0]
of the 128-bit word at ``(B + 8i) & ~15`` (lane 0 is bits 63:0).

======= ===================================================
Bits    Field
======= ===================================================
31:0    result
59:32   child table byte address bits [31:4]
62      result valid
63      child valid
======= ===================================================

At each level a valid result is remembered. The walk goes on to the child
table while the child is valid and levels remain, and otherwise stops and
returns the last remembered result.

Refill arbiter
~~~~~~~~~~~~~~

The refill arbiter (``npc_refill``) serves the eight refill request ports
round-robin with one line outstanding per engine. The engine numbers wait in
a FIFO in request order to route the returns, because the store answers in
order. The return data is shared by all engines with a valid per engine.

APB register block
~~~~~~~~~~~~~~~~~~

``npc_apb`` is an APB3 slave in ``pclk``. The registers live in the ``clk``
domain and are reached through a four-phase request and acknowledge
handshake with a two-flop synchronizer each way, and apb_ready stays low
until the core side answers. The core's reset state is synchronized into
``pclk`` too, so an access that meets a core reset ends at once with an
error instead of waiting for it (DR-07). In the first cycle of each reset,
the core side sets an epoch bit to the opposite of the copy of it that
comes back from ``pclk``, so the bit flips when a reset begins. The
``pclk`` side copies the bit back only while it sees the core side down,
and the core side comes up only when the copy equals the bit and the
request is low. An acknowledgement from before the reset therefore never
lets it up (DR-26, DR-41). An access is taken in its setup cycle even when
it follows another at once, and its request is raised as soon as the last
acknowledge has fallen (DR-42).


Throughput
----------

The cluster must take one 64-byte header every 24 cycles (37.5 million
headers a second at 900 MHz). With eight engines, each engine has 192
cycles per packet. The shared paths have room at that rate.

======================================= ================== ==========
Resource                                Cycles per header  Of 24
======================================= ================== ==========
distributor, four beats and nine words  14                 58%
completion, grant to grant              18                 75%
lookup memory requests, workload mean   4.1                17%
lookup memory requests, worst header    9 (7 trie, 2 hash) 38%
======================================= ================== ==========

The bench reports two figures on the sustained workload, with header_in
always valid, header_out always ready, the lookup memory at 16 cycles and
the instruction store at 24. Both are taken over at least 64 headers after
the first 32.

- ``cycles_per_packet`` is the mean interval between headers at
  header_out, with a goal of at most 24.
- ``engine_cycles_per_packet`` is the mean interval between successive
  hand-backs of one engine, with a goal of at most 192. Counting between
  hand-backs includes the switch between halves after ``DONE`` (DR-16).

These goals were set for 8 result slots and would not have been relaxed for
fewer (DR-13). The engine has 12. On the RTL in the simulator, the workload
run gives 20.6 cycles per packet and 159.9 engine cycles per packet.

Forwarding program budget
~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup of n dependent memory reads at a latency of L cycles takes
6 + n(L + 3) cycles from the launch to the result in the slot, plus one
cycle for the second word of each hash entry. An IPv4 walk is 3 reads and
an IPv6 walk 7, so at L = 16 they take 63 and 139 cycles.

The reference model runs the forwarding program on one engine in steady
state, at L = 16 with a warm cache, for the worst case of each protocol in
the test tables (the longest trie walk and the deepest hash chain). The
first figure lets the program launch the next packet's lookups from the
other half before it stores ``DONE``. The second never lets it see the next
half loaded before ``DONE``.

=========================== ============ ============ ==============
Path                        Instructions With overlap Without overlap
=========================== ============ ============ ==============
IPv4 TCP, flow hit          108          135          161
IPv4 TCP, flow miss         106          135          152
IPv4 ICMP                   78           106          143
VLAN IPv4 TCP, flow hit     114          141          168
IPv6                        74           111          217
VLAN IPv6                   80           115          224
MPLS swap                   83           107          117
unknown type                49           66           73
workload mix, mean          97           123          145
=========================== ============ ============ ==============

Without the overlap both IPv6 paths miss 192, as the design review found
(DR-01). With it every path fits, and the worst leaves 51 cycles. The rest
of each figure is load-use bubbles, taken branches, read-modify-write
stores, cycles held on a pending slot and 3 cycles of switching. The
overlap needs slots for two packets at once. The goals are measured at the
workload's latencies only, and the runs at other latencies check the order
and the results.

Lookup contexts
~~~~~~~~~~~~~~~

A context is held for about L + 3 cycles per memory read. The workload
makes 4.1 reads per header (525 for its 128 headers), which at L = 16 keeps
about 3.3 contexts busy, and 11.4 at L = 64. The worst header makes 9 reads,
which keeps about 7.1 busy at L = 16 and would fill all 16 at L = 40 if
every header were the worst. A request that finds no free context waits in
its buffer, so a shortage costs time, never results.

Refill loop
~~~~~~~~~~~

The block's own part of an instruction cache refill is planned at no more
than 12 cycles plus the store's latency S, without contention. S counts
from the edge that takes the request to the edge that takes the first beat.
The RTL takes 10 cycles plus S, counted from the cycle the missing word
would have been in decode to the cycle it is.

=================================================== ========= ========
Step                                                Level     Cycles
=================================================== ========= ========
miss seen in decode, request into the port register engine    1
request into the per-engine buffer                  top       1
arbitration, request into the refill_req slice      top       1
store latency                                       outside   S
beat onto the return bus register                   top       1
beat into the engine's port register                engine    1
beats 0 to 3 written, tag written with beat 3       engine    4
fetch restarts, tag and data read                   engine    1
total                                                         10 + S
=================================================== ========= ========

The count assumes the four beats arrive on consecutive cycles. Each cycle of
gap between beats adds one. Traced in the simulator on the workload run
(``+test=workload``, S = 24), the uncontended misses took 34 cycles from
the miss in decode to the missing word in decode. The four-state reset run
(``make check-unknowns``) measures the same span on every uncontended miss
and reports the longest own part as ``refill_loop_own_cycles``, against a
limit of 12.


Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous and active low at
the pins. Each level synchronizes its own reset in four flops. The first
two are cleared asynchronously, so a pulse of any width is caught and held
until two edges after its release. The last two retime that state to the
clock, so that both the assertion and the release reach the logic on a
clock edge. The top's logic enters reset on the second ``clk`` edge after
``rst_n`` falls and leaves it 4 cycles after ``rst_n`` rises.

A port gate behind the top's synchronizer falls at the same edge and rises
2 cycles after the top's logic leaves reset. It drives every engine's
``rst_n`` pin and holds the cluster's valid and ready outputs low. Each
engine synchronizes its pin again, so the engines leave reset 6 cycles
after the top's logic, and the top is running when they give their first
credits. The APB block synchronizes ``presetn`` on ``pclk`` in the same
way. All other flops take a synchronous reset from their level's
synchronizer.

Every valid and ready output of both levels is ANDed at the port with a
retimed reset. A reset pin can fall at any moment, and a neighbour that
keeps running through the cluster's reset samples these outputs on its own flops. If
the pin cleared them directly, they would fall inside the neighbour's setup
and hold window, where a shared memory could take a request in some flops
and not in others. Retimed, they change only on a clock edge, like any
other registered output, and the clock-to-output budgets cover them. The
last transfer at a port can take place on the second edge after the
assertion, and none comes after it (DR-08).

**rst_n alone** resets the engines, the distributor, the completion unit,
the lookup accelerator, the refill arbiter, the counters and the
configuration registers, which return to their reset values. Headers in the
cluster are lost.

- header_in_ready, header_out_valid, lookup_req_valid and refill_req_valid
  fall on the second edge after the assertion. A header cut short on
  header_in is completed by the parser after the release and dropped as
  malformed.
- After the release the completion side sends five filler beats on
  header_out, with data and descriptor 0 and ``last`` on the fifth, ahead
  of any header. A header cut short on header_out after k beats (k from 1
  to 3) and the filler then make one frame of k + 5 beats, which the
  traffic manager drops by the framing rule, and the next header is kept.
  Without a cut, the filler alone is dropped. A single beat with ``last``
  would not do, because after a cut of three beats it would complete a
  frame of exactly four. ``PACKETS_OUT`` counts no filler.
- header_in_ready rises 2 cycles after the top's logic leaves reset. The
  input register takes two beats, and further beats wait until the engines
  have offered their first credits.
- The memories keep running through the reset. Responses that arrive while
  the top is in reset and in the 64 cycles after its release are dropped,
  and both request valids stay low for those 64 cycles. Those in the 64
  cycles are counted in ``RESPONSES_DROPPED``. Because both memories answer
  within 64 cycles, no old response can reach a new request (DR-06).
- The window counts from the first cycle after the top's release and
  applies to responses in the cluster's response registers. It must last at
  least the memories' bound, and the lookup slot model fails with a window
  one cycle shorter, so 64 has no cycle to spare. During the window the
  engines may launch and the accelerator may assign contexts. Only the
  memory requests wait for its end.
- With memories inside their bound, neither a response for an idle tag nor
  a return for a slot that is not pending can occur. Those two drops guard
  against a memory outside its bound.
- An APB access during the reset ends at once with apb_slverr, and a write
  is dropped. The core's state reaches ``pclk`` through a synchronizer, so
  accesses keep ending this way until the ``pclk`` side has seen the core
  side up again, that is, up to the third ``pclk`` edge after the release or
  the sixth after the assertion, whichever is later. After the reset the
  core side stays down until the ``pclk`` side has seen it down, which ends
  any open access with apb_slverr, and until the request is low. A reset
  shorter than a ``pclk`` period is therefore still seen there, and no
  access can hang. No write that was open when the reset began, or raised
  behind it before ``pclk`` saw it, is carried out after the reset. One done
  before it is undone by it, so the register reads its reset value whatever
  the response. An access that a reset meets ends within 16 ``pclk`` cycles
  of its setup cycle. The ``pclk`` side answers only a reset that it has
  seen begin, so this holds for a second reset soon after the first and in
  either order of the two resets. It answers while ``presetn`` is asserted
  too, and ``presetn`` itself gives no answer.

**presetn alone** resets the ``pclk`` side of the APB block. The
configuration, the counters and all packet traffic are unaffected.

- apb_ready falls on the second ``pclk`` edge after the assertion and an
  access in progress gets no answer. A write whose setup cycle had ended
  before the assertion is done in the core all the same, also when it
  followed another access at once.
- apb_ready stays low until 4 ``pclk`` cycles after the release. An access
  set up in those cycles waits for their end and is then answered as one
  set up then. The first access after them waits until the core side has
  dropped the old acknowledge, then proceeds normally.

The outcome of each case at the ports is given in *Suleja-NPC interfaces*.
The bench tests each reset alone in mid-traffic, followed by an access in
the first cycle after its release (``+test=reset_core``,
``+test=reset_apb``).


Testbench
---------

The cluster testbench checks every header at the traffic manager's side of
header_out against the reference model, with a header sink that frames by
``last`` alone and drops any frame that is not four beats, as the traffic
manager does. A checker in every run fails on any change of a valid, ready
or APB output away from a rising edge of its clock. The twelve runs are:

============== ===================================================================
Run            Scenario
============== ===================================================================
workload       sustained workload, throughput figures and the activity for power
mixed          IPv4, IPv6, MPLS, VLAN, TCP and UDP headers
backpressure   long and toggling header_out_ready stalls
latency_min    lookup and store at their shortest latency
latency_max    both at 64 cycles, then responses in any order with key words
               held back behind their result words
isa            the instruction-set program
errors         every error cause, endless programs, a healthy header behind a
               stuck one, and the watchdog's count at its top
reset_core     rst_n in mid-traffic, at four phases of the period, and after one,
               two and three beats of an output header, then writes across a
               second short core reset soon after the first, and an output
               header whose last beat is taken at the reset's second edge
reset_apb      presetn during accesses and at four phases of the period, a core
               reset in the setup cycle of a write just after presetn, and
               presetn just after the setup cycle of a write behind a read
apb            the register map, and short core resets around writes
malformed      headers whose ``last`` is early or missing
slots          result slots, launches and returns on one slot, and stray lookup
               responses for the idle word of a context with a read in flight
============== ===================================================================

Three runs carry directed checks for rules that results alone do not show.

- The errors and apb runs take every engine through four cold lines after
  each core reset, with a taken jump ending the first and a taken branch
  ending the third. A refill of the second or fourth line fails the run,
  and so does a missing refill of the first or third.
- The errors run steps ``watchdog_limit`` over ten values around the end
  of a program whose last store to the half is followed by the store to
  ``DONE``. On every engine the hand-backs must read error without the
  store, then exactly one limit with the error bit and the store landed,
  then no error. The limits are derived from the program's instruction
  count and stalls by the case generator.
- The reset_core run holds the last beat of an output header until rst_n
  has fallen and takes it at the reset's second edge. The header must
  arrive whole, and ``PACKETS_OUT`` must read 0 after the release, since a
  header that leaves as the reset begins is not counted.

In every run the lookup memory model fails a request whose tag is still in
flight.

A check on every clock gate fails when a gated clock rises while clk is
low or is still high after clk falls. It is bound into the kit's gate cell,
and the sign-off command refuses a bench that reaches inside the design, so
it runs in ``tb/run.sh`` only. ``make check-sram-clocks`` runs the twelve
runs again with two more checks bound into every SRAM: a cycle with the chip
enable asserted must have an edge at the SRAM's clock pin, in every mode,
and edges without an access, outside shift, must stay within a bound
stated from the gate enable (0, since the gate enable is the chip enable).
It also binds the gate check to the SRAM gates.

The engine testbench drives one engine at its own ports in a single run
(``+test=refill``). The engine's interface lets the top return the refill
credit at any time after it has taken the request, but the cluster's refill
arbiter returns it when it grants, before the line's first beat. A miss
that finds the credit still out, and must wait for it before it requests
its line, can therefore occur only at the engine's own ports. The run's
program is a chain of 50 lines, built by the bench, each entered once from
the line before, and every other line is left by a jump at once. The store
answers each request after 2 to 8 cycles, with or without an idle cycle
between beats, and returns the credit at one of 13 points, from the cycle
after the request to 80 cycles after the last beat. The run fails on a
request without the credit, a request while a line is returning, a line
out of chain order, a wrong lookup key, or no lookup within 12,000 cycles.
It must also see at least one request that waited for its credit. The
engine keeps its default of 12 result slots, because a sign-off bench may
not set parameters, and the fetch unit has no such parameter. The run is
part of ``tb/run.sh`` and, as an extra bench of the engine's sign-off
configuration, of its coverage and mutant checks. Sign-off's bench check
does not run it.

With these checks the redirect flag held set (cluster draw) and a store
landing in the watchdog's cycle (engine draw) are caught. The inverted
clock of register x7's gate (engine draw) is caught by the gate check in
``tb/run.sh`` and still survives the sign-off draw, since at the ports it
only writes x7 half a cycle early, where every read in that half cycle
takes the write-through path.

Floorplan
---------

Engine outline
~~~~~~~~~~~~~~

The engine is specified as a 1.5:1 rectangle, wider than tall, at 54%
utilization. Utilization counts standard cells plus macros over the
core area, as sign-off does, on the routed partition.

========================= ======= ============= ==========
Macro                     Count   Size (um)     Area (um2)
========================= ======= ============= ==========
fakeram_256x128 (data)    1       16.72 x 84.0  1,404.5
fakeram_256x64 (halves)   2       16.72 x 42.0  1,404.5
fakeram7_64x21 (tags)     1       5.51 x 11.2   61.7
total                                           2,870.7
========================= ======= ============= ==========

The plan took 3,750 um2 of cells (26,000 cells at about 0.144 um2 each),
for which the core needs (3,750 + 2,871) / 0.54 = 12,261 um2, or
135.6 x 90.4 um at 1.5:1. The floorplan script derives the core from the
synthesized netlist in the same way. It adds the area that the scan flops
gain over the plain flops and then 15% for the clock tree, repair, hold
buffers, spares and ECO sizing.

The engine has much less logic than planned, and its macros set the
outline. Release 1.1 takes the least legal landscape outline, which is a new
freeze point. The die is made exactly 1.5:1 on the site grid with an even
number of rows, and the core height follows from the scratchpad stack:

- The scratchpad halves (2 x 42.0 um) stand 0.2 um apart, and each is
  lifted by less than one M4 pitch to put its pins on tracks. From a core
  edge at 0.54 um the upper half ends at 84.792 um, 0.012 um above a
  312-row core, and 313 rows is the least.
- The halo above and below the macros is half a row (0.135 um), which keeps
  the count at 313. Beside the macros the halo stays 1.0 um. At 0.135 um
  the router left 32 shorts and spacing faults on the tag SRAM's M4 pins,
  where cells stood 0.135 um from its pin face.
- With two margin rows at the north and two at the south the die needs 317
  rows. The even row count raises this to 318 rows (85.86 um), with a
  314-row core of 84.78 um, and the width follows as 128.79 um.

The macros stand at both core edges and the rows run between them, except
the two top rows. These pass over the data SRAM and its halo, which end at
84.711 um, and reach the west die edge, and the top one also passes over the
scratchpad stack to the east edge. The core has no margin in x. The
floorplan check still finds the supply pins on M6 alone, and the engine's
DRC in sign-off is clean (design review DR-34).

The signal pins reach 0.384 um into the die on M5, and an M5
strap can end on the core's last rail with its via enclosure 0.023 um past
the core edge. With the 0.04 um end-to-end spacing of M5, the core edge
must lie at least 0.447 um inside the die, which takes two rows (0.54 um).
The script applies the same margin at the south edge.

============================== ======================= =====================
Dimension                      1.1                     1.0 was
============================== ======================= =====================
die                            128.79 x 85.86 um       136.08 x 90.72 um
die area                       11,058 um2              12,345 um2
die rows                       318                     336
core                           128.79 x 84.78 um       134.352 x 86.40 um
core area                      10,918.8 um2            11,608.0 um2
core rows                      314                     320
core margin, west and east     0                       0.864 um
core margin, north and south   0.54 um (2 rows)        2.16 um (8 rows)
macro halo, above and below    0.135 um                1.0 um
macro halo, beside             1.0 um                  1.0 um
============================== ======================= =====================

The locked goal for the engine die is at most 11,059 um2. The floorplan
stage's sizing report and the routed engine's area report give:

=============================== ================================ =================
Item                            Floorplan stage                  Routed engine
=============================== ================================ =================
standard cell area              1,712.4 um2 synthesized          2,437.8 um2
scan swap growth                265.1 um2
routed cell estimate (+15%)     2,274.1 um2
macro area                      2,870.7 um2                      2,870.7 um2
core for 54%                    9,527.4 um2
die                             128.790 x 85.860 um              same
utilization                     42.0%, 47.1% estimated routed    48.6%
=============================== ================================ =================

The routed engine fills 48.6% of its core (1.0 was 45.6%) and still misses
54%, which stays a listed miss. A core that holds the routed engine at 54%
and 1.5:1 would be 80.9 um tall, less than the 84 um data SRAM. The cells
would have to grow to 0.54 x 10,918.8 - 2,871 = 3,025 um2 to reach the
target in this outline. The routed engine has 13,476 standard cells (taps
and fill aside), of which 3,647 are sequential cells, 435 clock buffers
and 3,245 repair buffers and inverters.

Across the core, the data SRAM (16.72 um), the 6 um keep-out at its pin
face, the tag SRAM (5.51 um) and a scratchpad column (16.72 um) take 45 um,
which leaves about 84 um of the width to the pipeline. Macro places, pin
order and the supply grid are those of 1.0.

- The data SRAM stands flush on the west edge with its pins facing east.
- The tag SRAM sits east of it, at least 6 um from the data SRAM's pin face,
  with its pins facing the fetch logic. The keep-out leaves room for the
  pin escape and hold buffers (DR-11).
- The two scratchpad SRAMs are stacked on the east edge with their pins
  facing west, 0.2 um apart, because abutted they would join the supply
  stripes of their M4 edges.
- The pipeline runs between them with fetch in the west, the register file
  and execute in the middle, and memory and the lookup port in the east.
- The macros are never turned by 90 degrees, because their pins are M4
  shapes on one edge.
- Routing uses M1 to M6. The supply straps and power pins are on M6.

Engine pins
~~~~~~~~~~~

Every signal pin is on the north edge on M5, with the clock pin at the
middle. The west half carries refill, lookup request, control and reset,
over the fetch logic and the register file. The east half carries the lookup
return, load and unload, over the memory stage and the scratchpad. Each
chain's scan input and output sit over the quarter of the core that the
chain covers.

===================================== =====
Group                                 Pins
===================================== =====
clock, reset, engine_id               5
engine_enable, watchdog_limit, error  18
packet load                           72
packet unload                         72
lookup request                        136
lookup return                         133
refill request and return             163
scan                                  9
total                                 608
===================================== =====

The west half holds 322 pins and the east half 277. M5 runs north-south at
a 0.048 um pitch, about 1,340 tracks in each half of the 128.79 um edge.
The pins are spread about 0.19 um apart in the west and 0.22 um in the east
(1.0 was 0.21 and 0.24 um), which is every fourth track in the west and
every fourth or fifth in the east. The routed engine has no router
violation.

Top outline
~~~~~~~~~~~

The top is a 2.5:1 rectangle with two rows of four engines about a spine
that runs west to east. The plan sized it for an engine of 138 x 92 um as
630 x 252 um. The floorplan script builds it from the engine's outline:

- The least width is two 24 um end regions, four engines and three 10 um
  channels. The least height is two 8 um margins, two engines and the
  spine setting, with each margin and the spine rounded up to whole rows.
- The die then grows in steps of two rows (0.54 um) by 25 sites (1.35 um),
  which keep both sides on the grid at exactly 2.5:1, until it holds both.
- Extra width goes to the end regions and extra height to the spine.
- The engine columns stand on a 0.432 um step, which holds both the site
  grid and the M5 pitch, so every engine's pins land on the top's M5
  tracks.

For the 1.1 engine the least width is 2 x 24 + 4 x 128.79 + 3 x 10 =
593.16 um. The ratio's step rounds it up to 594.00 um (440 steps), and the
height follows as 237.60 um. With the spine set at 49.68 um the least
height is 2 x 8.10 + 2 x 85.86 + 49.68 = 237.60 um, which is the same 440
steps. The width therefore sets the die, and a smaller spine setting is
overridden (DR-30). Further area can come only from the end regions or the
channels. The locked goal for the top die is at most 141,135 um2.

================================ ========== ==================== ===================
Dimension (um)                   Plan       1.1                  1.0 was
================================ ========== ==================== ===================
engine                           138 x 92   128.79 x 85.86       136.08 x 90.72
least width                      630        593.16               622.32
least height                     252        237.60               249.75
die                              630 x 252  594.00 x 237.60      625.05 x 250.02
die area (um2)                   158,760    141,134              156,275
core                                        593.136 x 236.52     624.186 x 248.94
engine column pitch              148        138.672              146.016
channels (limit 12)              10         9.882                9.936
west and east end regions        24         24.192 and 25.002    25.06 and 25.87
south and north margins          8          8.10                 8.10
spine                            52         49.68                52.38
================================ ========== ==================== ===================

The column pitch is 321 steps of 0.432 um, and the engines stand at
x = 24.192, 162.864, 301.536 and 440.208 um. The south row is placed R0 at
y = 8.10 um and the north row MX at y = 143.64 um, so every engine's pin
edge faces the spine. The core is inset 0.432 um at the west and east and
0.54 um at the north and south, which leaves 140,288.5 um2. The engines
take 88,463 um2, 63% of the die.

A cell in a channel or a margin could reach the spine only through the
channel's vertical tracks or over an engine on M7, so the channels carry
wires alone and the margins have rows only within 70 um of the middle,
under the north and south pins. The top's units are placed by their pins,
not fenced into regions.

- The distributor sits at the west end of the spine next to header_in and
  the completion unit at the east end next to header_out.
- The lookup accelerator and the refill arbiter sit in the middle under the
  north-edge pins. The APB block, the reset synchronizer and the clock root
  sit in the middle on the south side.
- North and south ports reach the spine through the channels, and on M7
  over the engines. The top routes on M1 to M7 and crosses an engine only on
  M7.
- The header and unload buses take one pipeline register at mid-spine, so
  no single-cycle wire is longer than about 300 um.

Top pins
~~~~~~~~

============ ===== ===== ======================================================
Edge         Pins  Layer Placement
============ ===== ===== ======================================================
west         195   M4    header_in, across the spine, 0.144 um apart
east         195   M4    header_out, across the spine, 0.144 um apart
north        336   M5    lookup memory west of the middle and instruction store
                         east of it, 0.192 um apart
south        166   M5    clk at the middle, APB to the west, rst_n, scan_en and
                         the top's chains to the east, each engine's chains
                         under its column
============ ===== ===== ======================================================

The header rows take 28 um of the 49.68 um spine's edge. The north rows
take about 33 um each side of the middle, over the two middle engines of
the north row and the channel between them, so those wires reach the spine
on M7.

Spine routing
~~~~~~~~~~~~~

The wires crossing the spine's middle are those between the units in the
middle and the four engines of one side, with the buses that pass through.
The lookup accelerator, the refill arbiter and the mid-spine register sit at
the middle, so one side's engines send their requests and unload buses
across, and the merged unload bus passes on to the completion unit.

=================================================== ======
Group on the east side of the middle                Wires
=================================================== ======
lookup requests of four engines                     544
refill requests of four engines                     136
lookup return bus (data, slot, four valids)         136
refill return (data, four valids)                   132
load bus (data, last, sequence, valids, credits)    78
unload buses of four engines, with grants           288
merged unload bus to the completion unit            71
order queue push and pop                            10
engine control and error                            24
scan chains of four engines                         32
total                                               about 1,450
=================================================== ======

The horizontal layers across the 49.68 um spine give 1,289 tracks on M2
(seven a row), 1,035 on M4 and 777 on M6, 3,101 in all, as the floorplan
stage reports them. The 52.38 um spine of 1.0 gave 3,269. The estimate
uses 47% of the tracks, or 80% of M4 and M6 alone. At the 36 um spine that
an earlier outline gave there would have been about 2,300 tracks (DR-10).

Release 1.0's placed top counted 1,753 nets across the cut at the middle,
1,675 of them with a pin in the spine's rows. That is more than the
estimate, because placement spreads the lookup accelerator and the refill
arbiter over 130 to 160 um around the middle. It was 54% of 1.0's tracks,
and that top's global route showed no overflow. The 1.1 top has not been
measured yet. The same count would take 57% of its tracks.


Clocks and timing budgets
-------------------------

========= ============ ================================================
Clock     Period       Use
========= ============ ================================================
clk       1.111 ns     core, functional mode
pclk      10 ns        APB, asynchronous to clk
clk, pclk 10 ns        scan shift
========= ============ ================================================

Two modes are timed, functional (scan_en held at 0) and shift (scan_en held
at 1), each at SS and FF with 5% on-chip variation. The setup uncertainty
is 35 ps and the hold uncertainty 10 ps.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge, runs north through the
middle channel of the south row to the middle of the spine, and fans out
over a balanced tree to the eight engine clock pins and the top's leaf
clusters. Each SRAM clock pin is driven by a clock gate of its own, and the
gate hangs on the register tree. ``pclk`` has its own small tree in the APB
block.

The neighbours' port registers are balanced to the cluster's insertion
delay, so it is held to 600 ps with 100 ps of skew. The budget is at SS
with the late derate.

=============================================== ==========
Segment                                         Budget
=============================================== ==========
clk port to each engine's clock pin             250 ps
engine clock pin to its registers' mean         250 ps
spread of any register about that mean          +-50 ps
latest register                                 550 ps
limit                                           600 ps
skew across every register of the cluster       100 ps
=============================================== ==========

The top's registers are balanced to the engines' mean arrival of 500 ps,
and 50 ps of margin is left under the limit. The engine's tree is built
from LVT buffers of x4 and up with a 25 ps skew bound. Each SRAM's gate
(ICGx5, since the register gates' x2 gives about 100 ps edges on a 25 fF
SRAM pin) stands beside the SRAM's clock pin and hangs two tree levels above
the nearest register leaf, because its own delay of about 53 ps at SS
equals two levels. In release 1.2 the SRAM pins are clocked 9 to 13 ps
before the registers' mean late arrival of 206.4 ps (G6, ``make
sram-arrivals`` on a layout identical to N1's). In the routed engine it reaches the
registers and SRAM clock pins between 95 ps (early) and 232 ps (late) at
SS, inside the engine's 250 ps. Before the tree is built, the
engine is timed with 250 ps of ideal clock latency and the top with 500 ps.
``make check-clock`` takes the latest arrival and the spread over every
register of the routed cluster, engines included, from a flat timing
session at SS (DR-20). In the routed cluster (run C8) the latest arrival is
458.3 ps and the mean 422.6 ps over 38,636 clk registers, with 62.3 ps of
spread, so the top's tree came out about 80 ps shorter than budgeted.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, because
the neighbours' port registers are balanced to it. What the cluster keeps
is the period less the outside delay and the setup uncertainty.

=============== ============== ============= =====================================
Interface       Outside delay  Inside        Path inside
=============== ============== ============= =====================================
header in       450 ps         626 ps        west pins to the distributor's register
header out      500 ps         576 ps        completion register to the east pins
lookup, refill  550 ps         526 ps        middle units to the north pins
APB             4.0 ns         5.965 ns      to pclk
=============== ============== ============= =====================================

Every engine port is registered just inside the engine, so each
engine-to-top path runs from one register to one register across the
boundary. The engine's constraints give the top 550 ps of every such path,
and 600 ps of the lookup and refill return buses, which are driven from the
middle of the spine to all eight engines. The engine keeps the rest.

=============================== ========== =============
Engine ports                    Top share  Engine share
=============================== ========== =============
lookup and refill return        600 ps     476 ps
every other signal port         550 ps     526 ps
=============================== ========== =============

The engine's share covers a pin buffer and a short wire to a register
placed near its pin. The top's share covers the launch and up to about
300 um of buffered wire to the mid-spine register or a middle unit. The
flat timing of the cluster is the final judge of the split.

Crossings
~~~~~~~~~

The only crossings are the APB handshake (request, acknowledge and the
core's reset state, each through npc_sync) and the two reset inputs. The
address, write data and read data that the handshake qualifies are held
steady while it is up. Every path between ``pclk`` and ``clk`` and from
either reset pin has a ``set_max_delay`` of 1.111 ns that ignores clock
latency and a hold false path, and there are no clock groups. The synchronizer flops stay out of the scan chains, so no
chain ends on a synchronizer's first stage (DR-17).


Power and IR drop
-----------------

Static IR drop is held to 3% of 0.63 V per rail over both levels, because
the drops of the two levels add. The top carries the whole cluster's
current through the thin M8 and M9, so it takes the larger share (DR-19).

======== ======= ========
Level    Share   Drop
======== ======= ========
engine   0.5%    3.2 mV
top      2.5%    15.8 mV
total    3.0%    18.9 mV
======== ======= ========

The grids are built as follows.

- The engine has M1 and M2 rails along the rows, with M5 straps and M6
  straps above them. The M6 straps are the block's supply pins. The SRAMs'
  supply pins are M4 stripes across each macro, which denser M5 straps over
  the macro pick up.
- The top has M1 and M2 rails along the rows of the spine, the end
  regions and the middle of the margins, tied straight up to M7 straps at a
  5.4 um pitch. The pitch is below the narrowest row piece, so every piece
  meets straps of both nets. The same M7 straps cross every engine and join
  its M6 pins.
- The top's mesh is M8 and M9 straps 1.6 um wide at a 6.25 um pitch, an
  eighth of the bump pitch, placed so that three straps of a bump's own net
  run under its 16 um pad.
- VDD and VSS bumps each stand on a 50 um grid, the VSS grid offset by half
  a pitch both ways. Each bump feeds its net at a group of points on the M9
  straps under its pad.

The power estimate below sets the current. It is an estimate, and the
sign-off power check on the workload's activity replaces it.

======================================= ========== ==============================================
Part                                    Power      Basis
======================================= ========== ==============================================
SRAMs, 8 x (4.0 + 2 x 2.5 + 0.8) mW     78.4 mW    the stated per-macro figures
clock, gated flops                      20 mW      37,300 flops, at most half clocked in a cycle
data switching                          5 mW       139,000 cells, 0.1 toggle a cycle, 1 fF each
leakage, SS 100 C                       3 mW       LVT 8 to 21 nW a cell, SLVT at 6 times that
total                                   106 mW     about 0.17 A at 0.63 V
======================================= ========== ==============================================

The counts take the routed engine (13,498 cells, 3,662 flops, eight times)
and the placed top (31,089 cells, 8,005 flops, most of them in the lookup
contexts and the header buffers). A clocked flop costs about 1.2 fJ a
cycle, from the library's clock pin capacitance (0.46 fF) and internal
energy (about 0.4 fJ an edge) of an LVT flop at SS, with a share of the
tree. The leakage allows a quarter of the cells to be SLVT, the most the
targets permit.

Over the 625.05 x 250.02 um die of 1.0 this was about 0.68 W/mm2. The
kit's own measurement of a similar grid gave 2.7% at 1.6 W/mm2 with
single-point bumps, so about 1.1% was expected at the top with single points
and less with pad-sized feeds, inside the 2.5%. Sign-off measured 186 mW on
the workload and 0.39% at the top in release 1.0. The 594.00 x 237.60 um die
of 1.1 holds 60 VDD and 48 VSS bumps (65 and 60 on 1.0), since only four
rows of the offset VSS grid fit its height (DR-32). Release 1.1 measured
185.33 mW on the workload, 22.56 mW an engine, and 0.56% at the top (L1,
L3).

Sign-off's power of an SRAM is the kit model's power at the workload's
activity plus the stated per-macro figure in the table above, which
sign-off adds to every copy at any activity. The stated figures stay at
full activity, because the requirements fix them for IR analysis. The
model draws 1.345 pJ at each clock edge whatever the chip enable, plus
0.129 mW of leakage, so in 1.1 it cost 2.42 mW a macro at 900 MHz. Release
1.2 clocks each SRAM only in the cycles that access it. On the workload the
data and tag SRAMs of engine 0 are then clocked in 0.743 and 0.753 of the
cycles, the fetch stage holding in 0.149 of its running cycles, and the
scratchpad halves in 0.060 and 0.066.

======================= =========== =========== ============
Part of one engine      1.1 (L1)    1.2 (N1)    Basis
======================= =========== =========== ============
SRAM clock pins         9.68 mW     3.92 mW     model, workload
SRAM leakage            0.52 mW     0.52 mW     model
SRAM stated figures     9.80 mW     9.80 mW     at any activity
clock tree and gates    1.02 mW     1.00 mW     workload
sequential              1.06 mW     1.07 mW     workload
combinational           0.47 mW     0.45 mW     workload
engine                  22.56 mW    16.77 mW
cluster                 185.33 mW   139.25 mW   eight engines and the top
======================= =========== =========== ============

In release 1.2 sign-off measures 139.25 mW for the cluster (N3), of which
5.09 mW are the top's own, and 0.42% of static drop at the top. One
engine draws 16.77 mW, 85% of it in its SRAMs, on 0.012 mm2 of its own M2
to M6 grid, with 0.29% of drop (N1).


Scan
----

Scan uses SDFH flops swapped in after the floorplan, with the chains
stitched by placement after a first global placement. The engine has 4
chains and the top 8. The top's chain 7 holds the ``pclk`` flops and chains
0 to 6 the core flops by place, so no chain changes clock and no lockup
latch is needed. Synchronizer and reset
synchronizer flops stay out of the chains. scan_en reaches every clock gate
and scan flop through a buffer tree, built when the chains are stitched
with at most 16 loads a buffer. scan_en is held by case analysis in both
modes, so the timer sees no slew on the tree. Repair up to the clock tree
may thin and resize it, and from global routing on it is kept as it
stands. Its slew is checked by sign-off against the 320 ps limit.

At the cluster's ports, chains 0 to 7 are the top's own, and chain 8 + 4e + c
is chain c of engine e. A project script flushes every chain in simulation.


Late kit update and ECO
-----------------------

After base sign-off, the kit update bans every SLVT flip-flop and latch and
the weakest drive of every buffer and inverter in all Vts. It also raises
wire capacitance by 12% on M1 to M3 and by 8% on M4 to M7, with resistance
unchanged. The ban is read as covering the SLVT integrated clock gates too,
because each holds a latch.

A script derives the update from the installed platform:

- The wire capacitance is raised in the layer values, the extraction rules
  and the technology LEF. In the LEF it is added as area capacitance, so
  that a reader of the LEF alone sees it.
- The banned list holds 62 cells, 26 flip-flops, 6 latches and 10 clock
  gates in SLVT and 12 buffers and 8 inverters over the four flavours. Every
  SLVT flop, latch and clock gate is replaced by the LVT cell of the same
  name and footprint. Each buffer or inverter family (letter stem, function
  and any letter after the drive, in one flavour) loses its member with the
  highest drive resistance, and is replaced by the next weakest. Members
  within 2% of the weakest count as equal and the smallest is taken,
  because the hold buffers HB1 to HB4 share one output stage. In every
  flavour this bans BUFx2, BUFx4f, HB1xp67, INVxp33 and CKINVDCx5p33, which
  are replaced by BUFx3, BUFx6f, HB2xp67, INVxp67 and CKINVDCx6p67.
- The dont_use patterns cover exactly the banned cells.

A check holds the derived files to the update as stated.

The base is built with the library as released, since the update arrives
after base sign-off. It keeps the setup and hold margin that a trial shows
the update will cost. The trial times a level's latest database at SS and
FF four ways, with the kit's wires, the scaled wires, the banned cells
swapped one for one and both, and counts the banned instances by kind. The
swap turns an SLVT flop into LVT (42.4 to 51.7 ps clock to output) and
removes BUFx2, the flow's hold buffer (DR-18).

The ECO runs on the frozen engine and top databases:

- Every banned cell is swapped one for one, which costs nothing against
  the change limit.
- Slew, capacitance, setup and hold are repaired on global routes of the
  updated wires by sizing and buffering, and no cell of the start is
  removed.
- Cells are legalized with every unchanged cell locked, only the nets of
  changed or moved cells are rerouted, and the gaps are filled.
- The run fails on a moved SRAM, pin or partition, a banned cell left at
  any level, or changes to 5% of a level's instances beyond the swaps.

Spare cells, about 0.5% of the instances, are spread in each level after
global placement for later functional changes. The ECO has its own sign-off
configuration at each level, with the base limits, the frozen routed base
as its start, and the updated technology LEF and extraction rules at every
corner.


.. include:: protocol_models.rst
