Two faults that release 1.3's testbench passed
==============================================

Two one-line faults in the RTL of release 1.3 passed every test that CI
runs. With each put into a copy of the tree, the twelve runs of
``tb/run.sh`` pass (H2 and H3 at 3836878). A check for each was added, and
the faults were run again (H5 and H6). The RTL, constraints and
layouts are unchanged, so release 1.3's sign-off figures stand.

Refill credit returned after the line
-------------------------------------

In the engine's fetch unit, a miss that finds the refill credit still out
sets ``request_waiting``, and the request is sent once the credit is back.
With that assignment removed (``npc_engine_fetch.v``, line 81), such a miss
enters the refill state without sending a request, and the engine waits
for beats that never come.

No output of the cluster can show this. The refill arbiter returns
``engine_req_credit`` when it takes a request towards the store, so the
credit always reaches the engine before the first beat of its line, and
the waiting path is never taken. The cluster's coverage shows it: lines
84 and 85 of the fetch unit are the only RTL lines that the cluster bench
leaves uncovered (H7). The engine's interface allows the credit at any
time after the request, so the case is legal at the engine's ports.

The new engine bench drives one engine at its own ports with a 50-line
chain program and returns the credit at one of 13 points, from the cycle
after the request to 80 cycles after the line's last beat. With the fault
it stops at its watchdog after the eleventh line:

.. code-block:: text

   engine_refill FAIL  ERROR cycle 12000: watchdog: no lookup request after 12000 cycles, 11 lines requested, 11 returned, credit with the engine: 1

The fault is the same for any number of result slots, since the fetch
unit has no such parameter. The bench runs the engine's default of 12.

Last output beat at the reset's second edge
-------------------------------------------

``packet_sent`` registers a header's last beat on header_out and feeds the
``PACKETS_OUT`` counter one edge later. With its clear in the core reset
removed (``npc_cluster.v``, line 296), it keeps the value it took at the
reset's second edge, the last edge at which a port can still transfer.
If a header's last beat moved there, the counter, cleared by the reset,
adds 1 at the first edge after the release. The reset_core run cut output
headers after one, two and three beats, but never moved a last beat at
that edge.

The run now holds the fourth beat of a header, lowers rst_n half a cycle
after an edge and raises ready at the next edge, so the beat moves at the
second edge. With the fault:

.. code-block:: text

   reset_core    FAIL  ERROR cycle 14490: PACKETS_OUT after a core reset whose second edge took a header's last beat (0x024) reads 0x00000001, expected 0x00000000

Runs
----

=== ========= ===================================== =============================
Run Commit    What                                  Result
=== ========= ===================================== =============================
H1  3836878   ``tb/run.sh``                         12 passed, 0 failed
H2  3836878*  ``tb/run.sh``, credit fault           12 passed, 0 failed
H3  3836878*  ``tb/run.sh``, PACKETS_OUT fault      12 passed, 0 failed
H4  45b4e45   ``tb/run.sh``                         13 passed, 0 failed, runs 12.3 s
H5  45b4e45*  ``tb/run.sh``, credit fault           12 passed, 1 failed (engine_refill)
H6  45b4e45*  ``tb/run.sh``, PACKETS_OUT fault      12 passed, 1 failed (reset_core)
H7  45b4e45   npc_cluster function checks           PASS, lines 895 of 897, mutants 30 of 30
H8  45b4e45   npc_engine function checks            PASS, lines 392 of 392, mutants 28 of 30
=== ========= ===================================== =============================

Runs marked ``*`` ran on a copy of the tree with the fault put in. H1 is
release 1.3's state as CI ran it. H7 and H8 are ``signoff run --only
lock,design,bench,coverage,mutants``.

In H8 the engine bench counts as an extra bench, which brings the
engine's line and branch coverage from 99.5% and 99.6% to 100% (392 of
392, 235 of 235). Sign-off notes that the design's own bench alone binds
at a release, and its bench check does not run the extra bench. The two
survivors of H8's draw are known and were caught before only by checks
that sign-off may not hold: register x7's inverted gate clock (the
clock-gate check of ``tb/run.sh``) and the tag SRAM gate's enable stuck
at 1 (``make check-sram-clocks``).

Not run: the full sign-off of either level, since no RTL, constraint or
layout changed, and the gate-level runs with the new checks.
