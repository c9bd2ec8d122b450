Suleja-NPC protocol models
==========================

Two protocols carry the cluster's function, so both are model-checked in
Murphi at the smallest size at which their requests collide. The first is
the lookup slot protocol, with the engine's return cycle modelled clock by
clock, because the MEM stage reads a slot's pending bit and data and the
return port writes them a cycle later. The second is in-order completion
with double-buffered scratchpads and the engine's next-half pointer, which
is a message-level model. Each model checks ownership, data, order and
deadlock, and each treats a message that arrives in a state that does not
expect it as an error.

Both models pass against the design as the specification
(*Suleja-NPC packet-engine cluster*) describes it. What had to be decided to
write them is stated below as rules of the design. Each was then shown to
catch a planted fault, and each counterexample is written out as a bench
test.

============== ===================== =========== ============ ========== ========
Model          Size                  States      Rules fired  Time       Result
============== ===================== =========== ============ ========== ========
lookup_slots   2 engines, 2 slots,   2,042,774   11,295,062   53 to 70 s no error
               2 contexts
completion     2 engines of 2        116,448     681,440      5 s        no error
               halves, queue of 4
============== ===================== =========== ============ ========== ========

Times are on 4 threads of this machine.

Running the models
------------------

``make model`` runs both from ``model/murphi/`` outside CI. Each model is
turned into C by rumur (Debian package ``rumur``), compiled with
``-O2 -mcx16`` and run on 4 pinned threads. The build folder is
``build/murphi/``. A run fails on an error, on a deadlock, on a cover that
is never hit, and when it takes more than 300 seconds. Fields that hold no
information in a state (the slot of an empty register, the data of a free
context) are undefined, which keeps the state count down and turns any read
of them into an error.

The covers are there to show that the collisions were reached. They are
listed with each model.


Lookup slot model
-----------------

The file is ``model/murphi/lookup_slots.m``. One rule firing of ``clock``
is one cycle of the whole cluster. Between clocks the program may put one
instruction into an empty MEM stage (a launch to a slot, or a load from a
slot launched since reset), and the core reset may be asserted.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register or table
     - Behaviour in the model
   * - MEM stage
     - One instruction (launch or load) and its slot. It stalls on a pending
       slot unless the return register holds that slot, and a launch also
       stalls without the credit.
   * - Pending bits and slot registers
     - One of each per engine and slot. The slot registers are not reset.
   * - Request credit
     - One per engine, held after reset.
   * - lookup_req output register
     - Valid for one cycle per launch, with the slot and the key.
   * - Request buffer (top)
     - One entry per engine, filled from the engine's register in the next
       cycle.
   * - Arbiter
     - Moves one buffer into the lowest free context per cycle, in any engine
       order, and pulses the credit back.
   * - Credit input register
     - Returns the credit to the engine one cycle later.
   * - Contexts
     - Free, assigned, issued or answered, with engine, slot, and key or
       result.
   * - Lookup memory
     - Outside the cluster and not reset. It takes one request per cycle
       (lowest assigned context first) and answers any owed tag, one per
       cycle, in any order.
   * - Cluster response register
     - Worked on in the next cycle, or dropped during the window.
   * - Return bus
     - One answered context per cycle, lowest first, into the engine's return
       register.
   * - Engine return register
     - In the next cycle it releases a held instruction on its slot,
       bypasses its data into a held load, writes the slot and clears
       pending, with a launch's set winning.
   * - Core reset
     - Clears the cluster for one cycle. The drop window then runs for
       DROP_WINDOW cycles, in which responses are dropped and no memory
       request is issued.

The data is a version number. Each launch to a slot flips the slot's
version, a lookup carries its version as the key and the memory returns it
as the result. A request that a reset cut off returns a value that no new
launch can have. A load that reads anything but the version of the last
launch to its slot in program order is caught.

The memory may hold a request as long as it likes, except one that a reset
cut off, which it must answer within LATENCY cycles of its issue. At reset
the younger of two such requests is given the full LATENCY and the older
one a cycle less, since the memory takes at most one request per cycle.
LATENCY and DROP_WINDOW are 5, standing for 64 and 64. Five is the smallest
latency at which a new request can reach the memory on the tag of a request
that a reset cut off, because the path from the release to the memory
request is four cycles. At a latency of 2 the window was never needed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Property
   * - Ownership
     - A slot is pending exactly while one lookup for it is in flight (in the
       output register, the buffer, a context or the return register). An
       issued context is owed exactly one response, and the memory owes a
       fresh response only to an issued context. Nothing stale is left in the
       memory or the response register once the window ends.
   * - Data
     - A slot that is not pending holds its last launch's result, and every
       lookup in flight carries the last launch of its slot.
   * - Order
     - A load reads the result of the last launch to its slot before it in
       program order.
   * - Unexpected messages
     - A return for a slot that is not pending, a response for a tag with
       nothing in flight, a request on a tag that the memory still owes, a
       request that finds the buffer full and a credit returned to an engine
       that holds one are errors.
   * - Deadlock
     - From any state a rule may stop the programs. The memory then answers
       something every cycle and no reset is asserted, and the cluster must
       reach the idle state (no pending slot, credits home, contexts free,
       window over). A drain that stops short repeats one state and is
       reported as a deadlock.

========================================================= ==========
Cover                                                     Hits
========================================================= ==========
a return releases a held load through the bypass          460,194
a launch meets a return on its slot                       216,648
a return passes a load held on another slot               314,960
a reset cuts off two lookups in the memory                93,878
a stale response is dropped in the window                 14,000
a stale response is dropped in the last cycle of the      4,256
window
========================================================= ==========

Left out
~~~~~~~~

- Only the MEM stage is modelled. The other stages, forwarding, the key
  staging registers and the ``PENDING`` register do not touch the slot
  state.
- A lookup is one memory read. Hash chains and trie walks, which hold a
  context over several reads on one tag, are not modelled, so the memory's
  in-order rule for one tag is not exercised.
- The memory's 64-cycle bound is applied only to requests cut off by a
  reset. Other requests may take any time, which allows more orders than
  the bound does.
- The model's credit loop is 4 cycles, one shorter than the RTL's. The
  top's return bus register and the mid-spine registers are not modelled.
- The engines and the top leave reset in the same cycle, where the RTL
  releases the engines 4 cycles after the top. The reset lasts one cycle.
- The refill path, which follows the same window rule, is not modelled.
- An error or watchdog flush of a held instruction, and a launch to a slot
  number of RESULT_SLOTS or more, are not modelled.

Rules of the design
~~~~~~~~~~~~~~~~~~~

The following had to be fixed to write the model. The specification states
the first three and the window's length. The point the window is counted
from and the last three rules should be added to it.

- A load held in MEM on a pending slot, or a launch held on one, is
  released in the cycle in which the engine's return register holds that
  slot. The load takes the returned word by bypass. The slot register and
  the pending bit change at the end of that cycle.
- A launch released that way sets pending again, so setting wins over the
  return's clear. The returned word is still written, and it is never read
  because the slot stays pending.
- A launch also waits for the request credit. The top returns the credit
  when it moves the request from its buffer into a context, not when the
  memory request leaves.
- The window alone drops every response left over from before a reset. It
  must last at least the memory's bound, counted from the first cycle after
  the top's release and applied to responses in the cluster's response
  register. With a window one cycle shorter than the bound the model fails,
  so the 64-cycle window has no cycle to spare.
- During the window the engines may launch and the accelerator may assign
  contexts. Only the memory request waits for the window's end.
- With a memory inside its bound, no response for an idle tag and no
  return for a slot that is not pending ever occurs. The two drops in the
  specification guard against a memory outside its bound, and the model
  treats either event as an error.
- The slot registers are not reset, so after a reset the program must
  launch a slot before it loads from it. A load from a slot not launched
  since reset returns an unknown value.


Completion model
----------------

The file is ``model/murphi/completion.m``. Every step of the protocol is a
separate rule, and any enabled rule may fire next.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Behaviour in the model
   * - Distributor
     - Holds one load credit per engine. It sends the next sequence number to
       any engine whose credit it holds, while the order queue has room, and
       pushes the engine's number into the queue.
   * - Engine halves
     - Empty, loading, loaded, work or unloading, each with its sequence
       number.
   * - Next-half pointer
     - One per engine, half 0 after reset. Loading writes the half it names,
       and the switch takes that half and flips the pointer.
   * - Load credit
     - Offered when the next half is empty, engine_enable is 1 and no credit
       is outstanding.
   * - DONE and watchdog
     - Either one hands the work half to the unload side. The watchdog may
       fire at any time on a work packet.
   * - engine_enable
     - May change at any time.
   * - Completion unit
     - One grant at a time, to the head engine, when its output buffer is
       empty. It checks the sequence number and pops the queue when the packet
       arrives.
   * - header_out
     - The output buffer drains at any time.

Sequence numbers are 3 bits, twice the 4 halves, as the RTL's 5 bits are
twice its 16 halves.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Property
   * - Ownership
     - Every packet between assignment and departure is held in exactly one
       place (load port, a half, unload port or output buffer), and no other
       is held anywhere. A load credit is for an empty next half, and an
       engine works on at most one half.
   * - Order
     - The order queue lists the engines that hold the packets in arrival
       order. The completion unit's sequence check passes, headers leave on
       header_out in arrival order, and the sequence numbers in flight never
       wrap.
   * - Unexpected messages
     - A load into a half that is not empty, a load without a credit, a
       second credit or grant, an unload from an engine that is not at the
       head, a busy load or unload port and a full output buffer are errors.
   * - Deadlock
     - A liveness property requires that from every state the cluster can
       reach the point where every header that arrived has left.

======================================================== =========
Cover                                                    Hits
======================================================== =========
both halves wait to unload                               2,560
a grant reaches an engine before its packet is done      13,120
a header is sent to a disabled engine on an earlier      12,400
credit
a load credit waits on a full order queue                6,144
======================================================== =========

Left out
~~~~~~~~

- Timing. Loads and unloads are single steps, the switch after ``DONE`` is
  not delayed by a cycle, and the mid-spine registers are not modelled.
- The load bus is shared in the RTL, while the model lets loads to two
  engines overlap, which allows more orders.
- The core reset and the framing of headers it cuts short.
- Errors other than the watchdog, which hand the packet back the same way,
  and a store to ``DONE`` without a work packet, which the specification
  ignores. The model's program stores to ``DONE`` only with a work packet.
- The distributor's round-robin choice, which the model replaces by any
  choice.

Rules of the design
~~~~~~~~~~~~~~~~~~~

The plan's single pointer holds up. The following had to be fixed, and the
specification should state the second, third and last.

- A load always writes the half the pointer names, and the pointer moves
  only at a switch.
- When both halves of an engine are unloading, the next half holds the
  older packet and is unloaded first. The pointer passes a half only when
  the engine switches into it, so the half it names was handed back
  earlier. Unloading in a fixed half order breaks the order.
- One grant is outstanding in the cluster. The head engine may get it
  before its packet is handed back and keeps it until it sends the packet.
  The queue's head is popped when the packet's last word reaches the
  completion unit.
- The watchdog hands back only the work packet. A packet waiting in the
  next half starts its count when it becomes the work packet, so it is
  handed back at most one limit after the packet ahead of it. The model
  lets the watchdog fire at any time on a work packet, which covers both.
- ``engine_enable`` at 0 stops new credits only, and a credit the
  distributor already holds may still be used.
- The order queue can be full while the distributor holds a credit,
  because the half of a packet on its way to the completion unit is empty
  before its entry leaves the queue. The distributor then waits for that
  packet, which costs at most one unload and never deadlocks.
- At most one packet more than the queue holds lies between assignment and
  departure (5 of 8 in the model, 17 of 32 in the cluster), so the
  sequence number never wraps onto a packet in flight.


Planted faults
--------------

Each fault below was put into a copy of a model outside the repository and
run on one thread, which gives the shortest trace. Steps count rule
firings after the start state.

.. list-table::
   :header-rows: 1
   :widths: 22 44 22 12

   * - Fault
     - Change to the model
     - First failure
     - Steps
   * - Clear wins
     - A launch released by a return on its slot leaves pending cleared.
     - Slot ownership invariant
     - 11
   * - No bypass
     - A released load reads the slot register.
     - Read of an unknown slot register
     - 11
   * - No drop window
     - DROP_WINDOW is 0.
     - Nothing stale after the window
     - 8
   * - No window, idle-tag drop kept
     - DROP_WINDOW is 0, responses for idle tags are dropped, and the
       owed-tag checks are removed.
     - Stale result in a new lookup
     - 14
   * - Window one cycle short
     - DROP_WINDOW is 4.
     - Nothing stale after the window
     - 12
   * - Lost credit
     - The credit pulse is lost when the engine's return register is busy.
     - Deadlock in the drain
     - 17
   * - Load into the lowest empty half
     - The load side picks the lowest empty half, and the credit waits
       for any empty half.
     - Sequence check
     - 23
   * - Fixed unload order
     - Half 0 unloads first when both halves are waiting.
     - Sequence check
     - 26
   * - Early grant dropped
     - An engine keeps a grant only if its packet is already handed back.
     - Liveness
     - 60 (not the shortest)

The traces, cycle by cycle where the model has cycles:

- **Clear wins.** Engine 1 launches slot 1 (version 0) in cycle 1, and a
  second launch to slot 1 waits in MEM from cycle 2. The request reaches a
  context in cycle 3 and the memory in cycle 4, the memory answers in
  cycle 5, and the result is on the return bus in cycle 7. In cycle 8 the
  return register releases the second launch. Its set and the return's
  clear meet, and with clear winning the slot is idle while version 1 is in
  flight. A load of slot 1 would then read version 0 without a stall.
- **No bypass.** The same launch is followed by a load from slot 1, which
  waits in MEM. In cycle 8 the return releases it and it reads the slot
  register before the write at the end of the cycle. As the first launch
  since reset the register is still unknown. With an earlier result in the
  slot the load gets that result.
- **No drop window.** Engine 1's lookup is on tag 0 in the memory when the
  reset is asserted, and the model fails as the reset ends because the
  memory still owes that tag.
- **No window, idle-tag drop kept.** After the same start, engine 0
  launches slot 0 in the first cycle after the release and its request
  leaves on tag 0 in the fourth. In that cycle the memory answers the old
  request, inside its bound, and the old word becomes the new lookup's
  result (DR-06).
- **Window one cycle short.** The old request is answered in the fifth
  cycle from the reset's assertion, and the response register holds it in the cycle
  the window has ended.
- **Lost credit.** The credit comes back while the engine's return register
  is busy and is lost. The drain completes every lookup but leaves the
  engine without a credit, so its next launch would wait for good. This
  fault shows that the drain check finds a deadlock.
- **Load into the lowest empty half.** One engine takes packet 0 into half
  0 and switches (the pointer now names half 1). It offers a credit for
  half 1, packet 1 is sent, and packet 0 is done and unloaded before packet
  1's first word arrives. Packet 1 goes into half 0, the lowest empty one,
  while the switch waits on half 1. Packet 2 then goes into half 1, the
  engine switches to it and packet 2 reaches the completion unit when the
  sequence check expects packet 1. Without packet 2 the engine waits on
  half 1 for good, which is the case of DR-04.
- **Fixed unload order.** One engine works packet 0 in half 0 with packet 1
  loaded in half 1. Both are done, packet 0 is unloaded, packet 2 is loaded
  into half 0 and done while packet 1 still waits for its grant, which
  comes only once packet 0 has reached the completion unit. Both halves
  are unloading, half 0 goes first and packet 2 fails the sequence check.
- **Early grant dropped.** The head engine gets its grant while still
  working and drops it. No second grant comes, the queue fills and the
  cluster stops.


Bench tests from the counterexamples
------------------------------------

Each trace above becomes a directed case of the cluster testbench. The
lookup memory latency is fixed for each case unless the case says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Case
     - Run
     - Scenario and pass condition
   * - Launch meets return
     - ``+test=slots``
     - Launch slot s with key A, then at once launch slot s with key B,
       which stalls, then load slot s. The load must return B's result, the
       memory must see exactly two requests, and ``PENDING`` bit s must read
       1 between A's and B's returns.
   * - Return releases a held load
     - ``+test=slots``
     - With slot s holding an earlier, different result, launch slot s and
       load it in the next instruction. The load must return the new result.
       Repeat with a return for another slot arriving while the load waits,
       which must not release it.
   * - First lookup after reset
     - ``+test=reset_core``
     - The same held load as the first lookup after a core reset. No X may
       appear on the engine's ports and the result must be right.
   * - Stale response at the bound
     - ``+test=reset_core``
     - Latency 64. A lookup request leaves in the last cycle before rst_n
       and is answered exactly 64 cycles later. An engine launches in its
       first cycle out of reset with another key, so the new request takes
       the same tag as early as it can. The new lookup must return its own
       result and ``RESPONSES_DROPPED`` must count the old response. Repeat
       with two lookups in flight on two tags, answered in reverse order at
       63 and 64 cycles.
   * - Spaced headers on one engine
     - ``+test=malformed``
     - Only one engine enabled. Send header 0, then header 1 timed so that
       its load begins after header 0 has been unloaded, then header 2. All
       three must leave in order, with no watchdog error.
   * - Both halves unloading
     - ``+test=backpressure``
     - Only one engine enabled and header_out_ready held low. Send three
       headers and release header_out_ready once the engine has handed back
       headers 1 and 2. They must leave as 0, 1, 2 with ``SEQUENCE_ERRORS``
       at 0.
   * - Grant before done
     - ``+test=backpressure``
     - A header whose program runs long reaches the head of the queue with
       the output buffer empty, so the grant arrives before ``DONE``. It must
       leave without a hang.

The two deadlock faults need no directed case, because a run in which
either occurs stops before its last header leaves.
