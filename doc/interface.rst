Suleja-NPC interfaces
=====================

This note gives what is seen at the ports and registers of npc_cluster and
npc_engine. Signals are active high unless named ``_n``. Every port but
``pclk``, ``presetn`` and the APB signals is timed on the rising edge of
``clk``. A valid and ready pair transfers on an edge where both are 1.


Cluster ports
-------------

================== ===== ===== ====== ===== ==================================================
Port               Dir   Width Edge   Reset Meaning
================== ===== ===== ====== ===== ==================================================
header_in_valid    in    1     west         a beat is offered
header_in_ready    out   1     west   0     the cluster takes the beat
header_in_data     in    128   west         beat data, header byte 16b + j in bits 8j+7:8j
header_in_desc     in    64    west         descriptor, sampled with the first beat
header_in_last     in    1     west         marks the fourth beat
header_out_valid   out   1     east   0     a beat is offered
header_out_ready   in    1     east         the traffic manager takes the beat
header_out_data    out   128   east   X     as header_in_data
header_out_desc    out   64    east   X     descriptor, held on all four beats
header_out_last    out   1     east   0     marks the fourth beat
lookup_req_valid   out   1     north  0     a lookup memory read is offered
lookup_req_ready   in    1     north        the memory takes the read
lookup_req_addr    out   32    north  X     byte address, 16-byte aligned
lookup_req_tag     out   5     north  X     tag, context in 3:0 and word in 4
lookup_rsp_valid   in    1     north        a response word
lookup_rsp_tag     in    5     north        tag of the request it answers
lookup_rsp_data    in    128   north        the 16 bytes at the address, byte 0 in 7:0
refill_req_valid   out   1     north  0     a line read is offered
refill_req_ready   in    1     north        the store takes the read
refill_req_addr    out   32    north  X     byte address, 64-byte aligned
refill_rsp_valid   in    1     north        a beat of a line
refill_rsp_data    in    128   north        beat data, beat 0 holds bytes 0 to 15
pclk               in    1     south        APB clock, 100 MHz
presetn            in    1     south        APB reset, asynchronous, active low
apb_sel            in    1     south        PSEL
apb_enable         in    1     south        PENABLE
apb_write          in    1     south        PWRITE
apb_addr           in    12    south        PADDR, byte address
apb_wdata          in    32    south        PWDATA
apb_rdata          out   32    south  X     PRDATA, held from the last good read
apb_ready          out   1     south  0     PREADY
apb_slverr         out   1     south  0     PSLVERR, valid with apb_ready
clk                in    1     south        core clock, 900 MHz
rst_n              in    1     south        core reset, asynchronous, active low
scan_en            in    1     south        shift enable, 0 in functional mode
scan_in            in    40    south        chain inputs
scan_out           out   40    south  X     chain outputs
================== ===== ===== ====== ===== ==================================================

The reset column gives the value while the logic behind the port is in
reset (rst_n for the core ports, presetn for apb_ready and apb_slverr). X
marks data that is undefined until its first transfer. Both resets are
asynchronous at the pins, and the cluster retimes their assertion as well
as their release, so every output changes only on a rising edge of its own
clock. Valid and ready outputs fall on the second rising edge after the
assertion (the third if the reset falls inside the first edge's setup and
hold window), so the last transfer can take place on that edge. Reset at
the ports, below, gives the release.

Header streams
~~~~~~~~~~~~~~

A header is exactly four beats. The descriptor is sampled with the first
beat and ``last`` is 1 on the fourth beat only. A sender holds valid, data,
descriptor and last steady from the cycle valid rises until the beat is
taken, except when the sender's logic is reset. Ready may change in any
cycle. Both cluster outputs are registered, and header_in is taken into a
skid buffer, so the cluster's ready never depends combinationally on its
valid and header_out_valid never depends on header_out_ready.

Headers are delimited by ``last``. A run of beats that ends in ``last`` and
is not exactly four beats long is a malformed header. On header_in the
cluster takes every beat of it, drops it and counts it in
``HEADERS_DROPPED``. The receiver on header_out must discard a malformed
header in the same way.

After every core reset the cluster sends five filler beats on header_out
before any header. Their data and descriptor are 0 and ``last`` is 1 on the
fifth beat only, so the receiver drops them as one malformed header. A
header that the reset cut short after one, two or three beats runs into the
filler, and the receiver drops the cut beats and the filler together as one
frame of six to eight beats. The next header is then kept, whatever the
cut. The receiver therefore counts one dropped frame for each core reset,
or one for several resets that come before the filler is out, and
``PACKETS_OUT`` counts no filler.

Headers leave in the order they arrived, less those dropped. Each leaves
with the descriptor that the forwarding program wrote.

Lookup memory
~~~~~~~~~~~~~

The cluster reads the chip's lookup memory with a tagged request and
response. A request transfers when lookup_req_valid and lookup_req_ready
are both 1, and the cluster then holds address and tag steady while valid
is 1. The memory must:

- Return exactly one response for every request taken, with the tag of
  the request.
- Return every response within 64 cycles of taking its request.

Responses may return in any order. The tag's bits 3:0 name the
accelerator's context, and bit 4 names the word: 0 for the stored key of a
hash entry and for the single word of a trie or direct read, 1 for the
result word of a hash entry (the entry address plus 16). The two words of a
hash entry are requested back to back and may return in either order, and
the one that returns first is held until the other arrives. There is no
response ready, because a context is held for every tag in flight. At most
32 requests are outstanding, one per tag. A tag is not issued again until
its response has arrived.

Instruction store
~~~~~~~~~~~~~~~~~

A refill request transfers when refill_req_valid and refill_req_ready are
both 1, with address steady while valid is 1. The store returns the 64-byte
line as four beats, beat 0 first, one per refill_rsp_valid. Lines return in
request order, and every beat of a line arrives within 64 cycles of taking
its request. Beats of a line may have gaps between them. At most eight lines
are outstanding, one per engine.

APB
~~~

The APB port is an APB3 slave on ``pclk``. A transfer has a setup cycle
(apb_sel 1, apb_enable 0) and then an access phase (apb_sel 1, apb_enable 1)
that lasts until apb_ready is 1. Address, write and write data stay steady
through the transfer. apb_rdata and apb_slverr are valid in the cycle
apb_ready is 1.

The block starts every access in its setup cycle, also one that follows
another at once. Each access crosses to ``clk`` and back through two-flop
synchronizers, so an access that completes normally has 3 or 4 wait states,
depending on the phase of the two clocks. An access that follows another
at once raises its request as soon as the last acknowledge has fallen, so
it can wait 1 cycle more. An access set up within the 4 ``pclk`` cycles
after presetn's release, while apb_ready is still held low, waits for the
end of those cycles and is then answered as one set up then. An access
that meets a core reset ends in its first access cycle with apb_slverr.

apb_rdata holds the value of the last read that completed without an error.
A read that ends with apb_slverr leaves it unchanged, except a read of an
unmapped address, which returns 0. Only 32-bit accesses exist, and
apb_addr[1:0] is ignored.


APB registers
-------------

============ ================= ====== ============= ======= ============================================
Address      Name              Access Reset         Bits    Meaning
============ ================= ====== ============= ======= ============================================
0x000        ID                R      0x4E50_0100   31:0    identification
0x004        ENGINE_ENABLE     RW     0x0000_00FF   7:0     bit e enables load credits of engine e
0x008        WATCHDOG_LIMIT    RW     0x0000_0800   15:0    cycles of work to forced hand-back, 0 off
0x00C        ENGINE_ERROR      R/W1C  0             7:0     bit e set by engine e's error pulse
0x010        HASH_BASE         RW     0             31:5    hash table byte address, 32-byte aligned
0x014        HASH_MASK         RW     0             23:0    index mask, entries less 1
0x018        TRIE4_BASE        RW     0             31:4    IPv4 level 0 table, 16-byte aligned
0x01C        TRIE6_BASE        RW     0             31:4    IPv6 level 0 table, 16-byte aligned
0x020        PACKETS_IN        R      0             31:0    headers whose load into an engine began
0x024        PACKETS_OUT       R      0             31:0    last beats taken on header_out
0x028        HEADERS_DROPPED   R      0             31:0    malformed headers dropped at header_in
0x02C        LOOKUPS           R      0             31:0    lookup operations completed
0x030        RESPONSES_DROPPED R      0             31:0    lookup and refill responses dropped
0x034        SEQUENCE_ERRORS   R      0             31:0    unloads whose sequence number was not expected
============ ================= ====== ============= ======= ============================================

- Every register is in the ``clk`` domain and returns to its reset value on
  a core reset. ``presetn`` does not touch them.
- The counters are 32 bits, wrap, and are cleared only by the core reset.
- A write to a read-only register is ignored without an error.
- Clearing an ``ENGINE_ENABLE`` bit stops that engine's new load credits. A
  credit it has already given is still used, so it can take one more
  header.
- An ``engine_error`` pulse sets its bit even in the cycle that a write of 1
  clears it.
- ``RESPONSES_DROPPED`` counts a dropped lookup response and a dropped
  refill beat in one cycle as two.
- Bits outside a register's field read 0 and ignore writes.


Engine ports
------------

Every engine port is registered just inside the engine, and no ready is
used combinationally across the boundary. Every control crossing the
boundary is a one-cycle pulse or a whole-packet transfer, so any number of
register stages may lie between an engine and the units it talks to.

================ ===== ===== ===== ============================================================
Port             Dir   Width Reset Meaning
================ ===== ===== ===== ============================================================
clk              in    1           core clock
rst_n            in    1           core reset, asynchronous, synchronized inside
engine_id        in    3           engine number, tied at the top
engine_enable    in    1           0 stops new load credits, all else goes on
watchdog_limit   in    16          cycles of work on a packet, 0 disables the watchdog
engine_error     out   1     0     one-cycle pulse per error or watchdog hand-back
load_valid       in    1           one word of a packet
load_ready       out   1     0     load credit pulse
load_data        in    64          word 0 descriptor, words 1 to 8 header
load_last        in    1           with word 8
load_seq         in    5           sequence number, sampled with word 0
unload_valid     out   1     0     one word of a packet
unload_ready     in    1           unload grant pulse
unload_data      out   64    X     word 0 descriptor (bit 63 set on error), words 1 to 8 header
unload_last      out   1     0     with word 8
unload_seq       out   5     X     sequence number of the packet, with every word
lookup_req_valid out   1     0     request pulse
lookup_req_ready in    1           request credit pulse
lookup_req_key   out   128   X     key staging registers, KEY3 in bits 127:96
lookup_req_op    out   2     X     operation
lookup_req_slot  out   4     X     result slot
lookup_rsp_valid in    1           result pulse
lookup_rsp_slot  in    4           result slot
lookup_rsp_data  in    128         result
refill_req_valid out   1     0     line request pulse
refill_req_ready in    1           refill credit pulse
refill_req_addr  out   32    X     line byte address, 64-byte aligned
refill_rsp_valid in    1           one beat of the line
refill_rsp_data  in    128         beat data, beat 0 first
scan_en          in    1           shift enable
scan_in          in    4           chain inputs
scan_out         out   4     X     chain outputs
================ ===== ===== ===== ============================================================

The engine retimes its reset like the top. Valid and ready outputs fall on
the second ``clk`` edge after rst_n falls, and engine_error on the third
(one edge later each if rst_n falls inside the first edge's setup and hold
window).

Packet load
~~~~~~~~~~~

The engine pulses load_ready once for each packet it can take. It gives a
credit when its next half is empty, engine_enable is 1 and no credit for
that half is outstanding. After a credit the top sends exactly nine words,
one per cycle of load_valid, with load_last on the ninth. Words may have
gaps between them. The engine holds at most one credit outstanding.

Packet unload
~~~~~~~~~~~~~

The completion unit pulses unload_ready to grant one whole packet, only to
the engine at the head of its order queue and only when it has room for
nine words. The engine remembers one grant. When its unloading half is
ready it sends nine words on nine consecutive cycles with unload_valid 1,
unload_last on the ninth and unload_seq on every word.

Lookup request and return
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine holds one lookup credit after reset. It pulses lookup_req_valid
once per request and only while it holds a credit, which the request uses.
lookup_req_key is driven by the key staging registers, which the program
can rewrite one cycle after the pulse at the earliest, so the key must be
taken in the cycle of the pulse.
The top pulses lookup_req_ready to return the credit when it has moved the
request out of its one-entry buffer for that engine. A request is counted
once, however it is registered on the way.

A result arrives as one cycle of lookup_rsp_valid with its slot. The top
drives the return bus to all engines with a valid per engine.

Refill
~~~~~~

The engine holds one refill credit after reset and pulses refill_req_valid
once per line, which uses the credit. The top pulses refill_req_ready to
return it when it has taken the request. The line comes back as four
refill_rsp_valid pulses in order, beat 0 first.


Engine registers
----------------

The lookup port and the control registers take 32-bit accesses only. Any
other width, and any address in these regions not listed, is an error.

============================ ========= ====== =====================================================
Address                      Name      Access Meaning
============================ ========= ====== =====================================================
0x2000_0000                  KEY0      RW     key[31:0]
0x2000_0004                  KEY1      RW     key[63:32]
0x2000_0008                  KEY2      RW     key[95:64]
0x2000_000C                  KEY3      RW     key[127:96]
0x2000_0010                  LAUNCH    W      [3:0] slot, [9:8] operation, sends the request, other bits ignored
0x2000_0014                  PENDING   R      bit s is 1 while slot s is pending
0x2000_0100 + 16s + 4w       RESULT    R      slot s, word w (w = 0 to 3) = result[32w+31:32w]
0x3000_0000                  DONE      W      any value, hands the work half back
0x3000_0004                  STATUS    R      bit 0 work packet present, bit 1 next half loaded
0x3000_0008                  ENGINE_ID R      engine_id
0x3000_000C                  SEQ       R      sequence number of the work packet
0x3000_0010                  CYCLE     R      free-running cycle counter, 0 at reset
============================ ========= ====== =====================================================

- A write to ``LAUNCH`` stalls while the slot is pending or no credit is
  held, then sends the key staging registers as they are in that cycle.
  A slot number of RESULT_SLOTS or more is an error.
- A load from ``RESULT`` of a pending slot stalls until the result returns,
  and the load takes the returned data.
- The operations are 0 hash exact match, 1 IPv4 LPM, 2 IPv6 LPM and
  3 direct read. Their keys and results are given in the specification.
- A load from ``LAUNCH`` or ``DONE``, or from ``RESULT`` of a slot of
  RESULT_SLOTS or more, is an error.

Scratchpad words
~~~~~~~~~~~~~~~~

Each half holds a packet in words 0 to 8. Bytes are little-endian, so byte
address A of a half is bits 8(A mod 8) + 7 to 8(A mod 8) of word A / 8.
Header byte i (byte 0 first on the wire) is at byte address 8 + i. Beat b of
a header holds header bytes 16b to 16b + 15, which are scratchpad words
2b + 1 and 2b + 2.


Descriptor
----------

The descriptor travels with header_in_desc, scratchpad word 0 and
header_out_desc.

====== ========================================================================
Bits   Field
====== ========================================================================
15:0   packet length in bytes, from the parser
23:16  ingress port, from the parser
27:24  header type hint from the parser: 0 unknown, 1 IPv4, 2 IPv6, 3 MPLS,
       4 VLAN and IPv4, 5 VLAN and IPv6
31:28  reserved, 0
47:32  egress port or next hop, written by the program
55:48  action flags, written by the program: 48 forward, 49 drop, 50 to the
       control plane, 51 lookup miss
58:56  number of the engine that ran the packet, written by the program
62:59  reserved, 0
63     error, set by the engine on an error or the watchdog
====== ========================================================================


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two engines' lookup requests in one cycle
     - Each waits in its own buffer. The arbiter takes one a cycle,
       round-robin from the last engine served, so the order between
       engines is free.
   * - Lookup requests while all 16 contexts are busy
     - The requests wait in their buffers, and their credits return only
       when they move on.
   * - A launch and a return on one slot in one cycle
     - Pending stays set and the returned data is written. The new result
       overwrites it when it returns, and a load of that slot waits for it.
   * - A launch to a pending slot, or without a credit
     - The launch stalls until the slot's return or the credit.
   * - A load from a pending slot meeting its return
     - The load takes the returned data by bypass.
   * - A return for a slot that is not pending
     - Dropped by the engine.
   * - Refill requests from several engines
     - One is taken a cycle, round-robin. The beats go back to the engines
       in the order the store was asked.
   * - A load or store to a half in a cycle the load or unload side writes
       or reads it
     - The access stalls for that cycle.
   * - ``DONE`` while the other half is empty
     - The work half goes to unloading and ``STATUS`` bit 0 reads 0. The
       switch happens as soon as the next half is loaded.
   * - ``DONE`` without a work packet
     - Ignored.
   * - An error without a work packet
     - ``engine_error`` pulses and the program restarts at 0. Nothing is
       handed back.
   * - The watchdog expiry and a ``DONE`` store in MEM in one cycle
     - The watchdog wins. The store is not done, and the packet is handed
       back once, with the error bit.
   * - A write of 1 to an ``ENGINE_ERROR`` bit and an error pulse on it
     - The bit stays set.
   * - An APB access during a core reset
     - Ends in its first access cycle with apb_slverr, and a write is
       dropped. This holds after the release too, until the ``pclk`` side
       sees the core side up again.
   * - A core reset during an APB access, of any width
     - The core side stays down after the reset until the ``pclk`` side has
       seen it down since the reset began, ended the open access and dropped
       its request, so a reset too short for ``pclk`` to sample is still seen
       there. This holds for a reset that closely follows another core reset
       or presetn. The access ends within 16 ``pclk`` cycles of its setup
       cycle, with apb_slverr unless the acknowledge of a write done before
       the reset had already crossed. A write open at the reset, or raised
       behind it before ``pclk`` saw it, is never done after the reset, so
       once the core is up the register reads its reset value.
   * - presetn during an APB access or its handshake
     - apb_ready falls on the second ``pclk`` edge after the assertion and
       the access gets no answer. presetn resets the requester too, which
       abandons the access. A write whose setup cycle had ended before
       the assertion is done in the core, also when it followed another
       access at once. The first access after the release waits until the
       core has dropped the old acknowledge.
   * - Lookup or refill responses during a core reset
     - Dropped, and not counted.
   * - Lookup or refill responses in the 64 cycles after a core reset
     - Dropped and counted in ``RESPONSES_DROPPED``.
   * - A lookup response for a tag with nothing in flight
     - Dropped and counted, also when the other word of its context is in
       flight.
   * - A write of a table base or ``HASH_MASK`` while lookups run
     - Each lookup reads the bases and the mask once, when its first read
       address is formed. A lookup between a write of ``HASH_BASE`` and one
       of ``HASH_MASK`` uses one old value and one new.
   * - A refill beat with no line outstanding
     - Dropped and counted.
   * - The two words of a hash entry returning in either order
     - The first one is held in the context until the other arrives, and
       the step's outcome is the same.
   * - A header whose ``last`` comes before its fourth beat
     - Every beat is taken, the header is dropped and counted, and the next
       beat starts a new header.
   * - A fourth beat without ``last``
     - The header is dropped and counted, and beats are taken and dropped up
       to and including the next ``last``.
   * - An unload whose sequence number is not the expected one
     - The header is sent, and ``SEQUENCE_ERRORS`` counts it.
   * - An APB access to an unmapped address
     - apb_slverr, a write is ignored and a read returns 0.


Reset at the ports
------------------

======================== =========================================== ====================================
Port group               While rst_n is asserted                     While presetn is asserted
======================== =========================================== ====================================
header_in                ready falls on the second edge              no effect
header_out               valid falls on the second edge, a header in no effect
                         progress is cut short, five filler beats
                         follow the release
lookup_req, refill_req   valid falls on the second edge, and stays 0 no effect
                         for 64 cycles after release
lookup_rsp, refill_rsp   dropped, and for 64 cycles after release    no effect
APB                      an access ends at once with apb_slverr      apb_ready falls on the second edge
======================== =========================================== ====================================

The top's logic leaves reset 4 cycles after rst_n is released, and the
engines 6 cycles after that. header_in_ready rises 2 cycles after the top's
logic, and the input register then takes two beats before it waits for the
engines' first load credits. The engines clear their tag SRAMs for 64
cycles before their first fetch, which does not delay the first header's
load.
