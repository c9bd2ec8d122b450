Release 1.3: three defects at the ports
=======================================

Release 1.2 (43b9908) had three defects that show at the cluster's ports.
Two are in the APB block's crossing to ``clk``, and one in the lookup
accelerator's bookkeeping of requests in flight. This release mends them
at their cause, adds a check for each to the testbench, and signs off both
levels again, base and kit-update ECO. The engine's logic does not change
(its only change is a comment), and its layouts are 1.2's. The top is
synthesized, placed and routed afresh.

The first release run, from a clean clone of a5592ef, is A1 to A7. Its
top failed sign-off on two counts, both mended below. The release run,
from a clean clone of c0cdec8, is B1 to B9.

A write that survived a core reset
----------------------------------

The core side of the APB block comes up after a core reset only once the
``pclk`` side has seen it down, so that an access cut by the reset, or
raised behind it, ends with apb_slverr and is not carried out. In 1.2 the
``pclk`` side answered with a level, ``down_seen``, which stayed 1 for
three or four ``pclk`` cycles after the core side came up, and which
presetn forced to 1. A second core reset inside that window came up at
its release on the old answer, before ``pclk`` had seen it, and a write
raised behind it was done (DR-41).

The answer now names the reset it answers. While in reset, the core side
sets ``core_epoch`` to the opposite of the copy that comes back from
``pclk``, so the bit flips as a reset begins. The ``pclk`` side copies the
bit into ``down_copy`` only while it sees the core side down, and presetn
does not touch the copy. The core side comes up when the copy, back
through its synchronizer, equals the bit and the request is low. Each of
the two bits crosses through ``npc_sync``, and the crossing list in the
sign-off configurations names them.

Neither bit has a reset value. In hardware the scheme works from any
start. In four-state simulation the epoch is written by a branch on the
copy, so an unknown copy at power-up takes the branch's else arm and the
loop settles on known values within the power-up reset. ``make
check-unknowns`` passes (no control signal unknown in 2,553 cycles after
reset), and a probe of the same run showed ``core_epoch``, ``down_copy``
and ``core_up`` known and the table writes answered after power-up.

A write lost to presetn
-----------------------

The ``pclk`` side started an access only in its idle state. After a read
was answered it waited about two ``pclk`` cycles for the acknowledge to
fall, so a write set up in that time was started only in its access
phase. presetn just after its setup cycle then cleared the state before
the request was raised, and a write whose setup cycle had ended was never
done (DR-42).

The block now takes an access in its setup cycle in any state and holds
it as pending, and raises its request as soon as the last acknowledge has
fallen. An access whose setup cycle fell in the block's own reset is taken
in its access phase, as before. A probe on the four-state bench measured
4 wait states for a read right behind another and 3 after one idle cycle
(5 and 4 in 1.2), at one phase of the two clocks.

A stray lookup response
-----------------------

The lookup accelerator counted the requests in flight per context (0 to
2), and took any response whose context had something in flight, whatever
its word bit. A response with tag 17 while only tag 1 was in flight
completed context 1's direct read with the stray data, and context 1 was
reused while its request was still at the memory (DR-43). Only a memory
outside its rules sends such a response. The count became 32 in-flight
bits, one per tag, set when the memory takes the request and cleared when
its response is worked, and a response is worked only when its own bit is
set.

The checks
----------

The three files of the testbench that these checks needed were taken out
of the locked set. The checks went into the existing runs, and every
earlier check stands. Each was run on 1.2's RTL (f61d3fe's ``npc_apb.v``
and ``npc_lookup.v``) and failed there, and passes on a86795b's.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Check
     - First line on 1.2's RTL
   * - reset_core
     - 88 placements of a second core reset of 1.11 ns or 200 ps, 36 to
       60 ns after the first release in half-clk steps, with writes to
       TRIE4_BASE back to back. The register must read 0.
     - ``ERROR cycle 23079: TRIE4_BASE after a write set up 19.61 ns into
       a 1.11 ns core reset 43.93 ns after the first (0x018) reads
       0x000101c0, expected 0x00000000``
   * - reset_apb
     - 48 placements of a core reset of 200 ps, half a clk period or 3 clk
       periods in the setup cycle of a write right after presetn's
       release. The register must read 0.
     - ``ERROR cycle 5561: TRIE4_BASE after a write behind presetn with a
       0.20 ns core reset 0.3 ns into its setup cycle (0x018) reads
       0x00020000, expected 0x00000000``
   * - reset_apb
     - 48 placements of presetn 0.02 to 1.22 ``pclk`` periods after the
       setup cycle of a write right behind a read, or up to 0.22 after one
       idle cycle. The write must be done.
     - ``ERROR cycle 5480: TRIE4_BASE reads 0x0000b000 after a write of
       0x00010000 with presetn 0.02 pclk periods after its setup cycle,
       right behind a read``
   * - slots
     - Four stray responses with tag bit 4 set for a context whose other
       word is in flight, counted in RESPONSES_DROPPED. In every run, no
       request with a tag still in flight.
     - ``ERROR cycle 546: lookup memory: request with tag 0 issued while
       the one taken at cycle 534 is still in flight``

On 1.2's RTL the reset_core check failed 25 of 88 placements, with the
second pulse 43.9 to 52.8 ns after the first release. The first reset_apb
check stops the run at the bench's limit of 30 errors, so the second was
run on 1.2's RTL from a copy of the bench with the first left out, and
stopped at 30 errors too. The guard checks beside them (too few writes
set up near the pulse, a write that ended before the pulse, too few
strays sent) were each seen failing on an altered copy.

One existing check had to be mended. The release check of the request
valids judged the value sampled at the first edge after a reset pulse
that held one ``clk`` edge. The cluster retimes the assertion, so its
valids fall on the second edge, and the value sampled there is the one
from before the reset. With the APB mend the core side stays down a few
``pclk`` cycles longer after a short reset, the engines were fetching
when the next pulse came, and the ``apb`` run failed with
``refill_req_valid high 1 cycles after rst_n release``. The check now
counts edges from the pin's fall and rise, judges from the third edge
after the assertion, and also covers pulses that hold no edge at all. A
copy with refill_req_valid forced high over the third edge after a 1 ns
pulse failed with ``refill_req_valid high 2 cycles after rst_n release``.

The twelve runs pass in ``tb/run.sh`` in 13.3 s (reset_core 1.7 s and
reset_apb 1.3 s, from 0.8 and 0.3 s). ``.ci/run`` passed 7 of 7 steps on
fresh clones with an empty HOME, in 647 s at ec45da3 and in 555 s at
cd8cbc8, whose build files are c0cdec8's.

First release run
-----------------

``make signoff RECORD=1`` ran from a clean clone of a5592ef. The engine's
layouts are 1.2's, DEF for DEF, and both its configurations passed. The
top's two failed on the same two checks, with every other check passing.

=== ============================== =============================================
Run What                           Result
=== ============================== =============================================
A1  npc_engine sign-off            SIGNOFF PASS, +73.4 / +7.9 ps, 16.77 mW
A2  npc_engine_eco sign-off        SIGNOFF PASS, +66.1 / +7.8 ps, 16.80 mW
A3  npc_cluster sign-off           SIGNOFF FAIL on gatesim and electrical, +60.1 / +7.9 ps, 139.26 mW
A4  npc_cluster_eco sign-off       SIGNOFF FAIL on gatesim and electrical, +45.3 / +8.3 ps, 139.67 mW
A5  make checks                    16 of 17, utilization 47.7% missed; flat +52.2 / +7.8 ps
A6  make checks-eco                16 of 17, utilization 47.8% missed; flat +35.4 / +7.7 ps
A7  make views                     40 rows, a5592ef
=== ============================== =============================================

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 286 s
           fail slew/func/SS: 30 pins over; worst rebuffer16003/A 0.3263 ns (at most 0.32), rebuffer16002/A 0.3262 ns (at most 0.32)
   FAIL  gatesim      13 of 24 items passed, 967 s
           fail final/test=workload: fails from seed1, seed3: BENCH FAIL: 31 errors in workload, after: ERROR cycle 75: APB write of 0x010 ended with apb_slverr

**Gate-level runs from random starts.** Every run of the final netlist
failed from seeds 1 and 3 with the bench's first write after the
power-up reset ending with apb_slverr; the synthesized netlist passed from
every start. A probe of the final netlist from seed 1 showed the cause.
The core side set its epoch bit in every reset cycle. The ``pclk`` side,
whose copy of the core's up state started at 0, copied the bit back at the
second ``pclk`` edge, while the core side was still in reset, and the bit
flipped again. The second round trip brought the core side up at 52 ns,
``pclk`` saw it at 70 ns, and the write, taken at the block's first edge
out of its own reset, found it still down. The RTL fails the same way in
the simulator from random starts (12 of 50 seeds of the isa run). The
epoch is now set in the first cycle of each reset only (96cf20b), and the
RTL passed from 100 of 100 random starts of the isa run, and from 5 each
of reset_core, reset_apb, apb, slots and workload. The twelve runs and
the four-state check pass as before.

**Slew on the scan-enable tree.** The 30 pins over the limit are on one
branch of the scan-enable tree: an INVx1, put there by design repair at the
clock tree step, drove eleven inverters at 0.326 ns. The flow's limits
report, on OpenROAD's extraction, counted no pin over. The timer gives a
net held by case analysis no slew (18.8 ps on that pin), so neither repair
nor the report saw it. With the case analysis on scan_en lifted, the same
session read 326.3 ps, as sign-off did. Design repair at the top now lifts
it (``REPAIR_SCAN_ENABLE``), and the limits report of both levels judges
the tree too (c0cdec8). On a development build of c0cdec8's build inputs
the worst slew at SS is 248 ps, with no pin over, and sign-off's
electrical and gate-level checks alone passed on it (D1: 13 of 13, 24 of
24).

Release run
-----------

``make signoff RECORD=1`` ran from a clean clone of c0cdec8 into an empty
build folder in 55 min and ended 9 steps passed, 2 failed (the checks of
base and ECO, on the engine's utilization). The engine's layouts are 1.2's
and A1's, DEF for DEF. ``make buffer-classes`` and ``make equiv-final``
ran on the clone's layouts afterwards.

=== ============================== =============================================
Run What                           Result
=== ============================== =============================================
B1  npc_engine sign-off            SIGNOFF PASS, +73.4 / +7.9 ps, 16.77 mW, IR 0.29%
B2  npc_engine_eco sign-off        SIGNOFF PASS, +66.1 / +7.8 ps, 16.80 mW, 587 swaps, 0 beyond
B3  npc_cluster sign-off           SIGNOFF PASS, +80.0 / +9.7 ps, 139.19 mW, IR 0.42%, 34 min
B4  npc_cluster_eco sign-off       SIGNOFF PASS, +71.8 / +9.8 ps, 139.61 mW, 7,611 swaps, 0 beyond, 32 min
B5  make checks                    16 of 17, utilization 47.7% missed; flat +65.3 / +7.8 ps
B6  make checks-eco                16 of 17, utilization 47.8% missed; flat +55.6 / +7.7 ps
B7  make views                     40 rows, every row c0cdec8 without -dirty, 613 MB
B8  make buffer-classes            engine 2,182, top 17,563, ECO 2,182 and 17,563; no delay cell outside hold
B9  make equiv-final               engine and top, base and ECO, EQUIVALENT in 4 to 8 s
=== ============================== =============================================

.. code-block:: text

   SIGNOFF PASS npc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS npc_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS npc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS npc_cluster_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS  electrical   13 of 13 items passed, 329 s
   PASS  gatesim      24 of 24 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 1466 s
   PASS  clock_skew: spread 41.0 ps of the late arrivals (earliest early arrival 337.5 ps at u_engine7/spare_0_2_sdfhx1/CLK), limit 100 ps
   PASS buffer_classes_npc_cluster: 17563 repair and hold buffers in 11_final, each in a class, no delay cell outside the hold classes

The mutant draw of B3 caught 30 of 30 and 20 of 20 control mutants, and
line coverage of the cluster's RTL is 99.8% (two lines of the engine's
fetch unit uncovered). The crossing check passed with the two
new crossings listed.

Release bars
------------

A second clean clone of c0cdec8, with B1 to B4's record
(``runs/signoff.csv`` as committed in cd8cbc8) in its working tree, ran
``make signoff RELEASE=1`` into an empty build folder in 56 min, beside a
run of ``.ci/run``. It ended 9 steps passed, 2 failed (the checks of base
and ECO, on the engine's utilization), as B did.

=== ============================== =============================================
Run What                           Result
=== ============================== =============================================
C1  npc_engine release bars        SIGNOFF PASS, 28 checks, record 17 of 17
C2  npc_engine_eco release bars    SIGNOFF PASS, 29 checks, record 17 of 17
C3  npc_cluster release bars       SIGNOFF PASS, 29 checks, record 17 of 17, 32 min
C4  npc_cluster_eco release bars   SIGNOFF PASS, 30 checks, record 17 of 17, 33 min
C5  make checks                    16 of 17, utilization 47.7% missed; flat +65.3 / +7.8 ps
C6  make checks-eco                16 of 17, utilization 47.8% missed; flat +55.6 / +7.7 ps
C7  make views                     40 rows, every row c0cdec8 without -dirty
=== ============================== =============================================

.. code-block:: text

   SIGNOFF PASS npc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS npc_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS npc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS npc_cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   signoff-step-checks: fail
   signoff-step-checks-eco: fail
   signoff-step-views: pass
   9 passed, 2 failed

Every figure of C1 to C6 equals B1 to B6's.

Before and after
----------------

=============================== ========== ========== ========== ==========
Figure                          1.2 base   1.3 base   1.2 ECO    1.3 ECO
                                (N)        (B)        (N)        (B)
=============================== ========== ========== ========== ==========
Cluster power (mW)              139.25     139.19     139.66     139.61
Top setup / hold (ps)           +53.6/+2.9 +80.0/+9.7 +50.1/+3.1 +71.8/+9.8
Flat setup / hold (ps)          +60.5/+5.8 +65.3/+7.8 +52.5/+7.0 +55.6/+7.7
Clock latest, flat (ps)         498.2      433.7      511.0      443.8
Clock mean, flat (ps)           470.8      415.3      482.5      425.0
Clock spread, flat (ps)         46.5       41.0       47.6       42.0
Top static IR drop              0.42%      0.42%      0.42%      0.42%
Top repair and hold buffers     18,246     17,563     18,268     17,563
Top cells, synthesized          19,826     20,378     19,826     20,378
ECO swaps / beyond swaps                              7,533 / 45 7,611 / 0
=============================== ========== ========== ========== ==========

The engine's figures are 1.2's. The top's cells rose by 552 at synthesis,
more than the in-flight bits and the APB block's two registers account
for; the synthesized netlist was not compared cell by cell with 1.2's.

Not checked or still open
-------------------------

- After a core reset, APB accesses end with apb_slverr until the ``pclk``
  side has seen the core side up again, and the core side cannot come up
  while ``pclk`` is stopped. The wait after a short reset was not measured
  across clock phases in these runs.
- The epoch bit and its copy have no reset value. The four-state run
  resolves them through an if-else branch on an unknown, which is
  optimistic in the way Verilog's ``if`` is; the gate-level runs from
  random starts and all ones pass.
- The wait states of an access right behind another (4 against 5 in 1.2)
  were measured at one phase of the two clocks only.
- The stray lookup responses of the slots run carry tag bit 4 for a
  context whose single word is in flight. A stray key word beside a hash
  result word in flight is not sent.
- The RTL's start from random states was run for the isa run (100 seeds)
  and five other runs (5 seeds each), outside the project's scripts; no
  project check runs the RTL from random starts, which sign-off's
  gate-level runs do.
- The engine's utilization is 47.7% against 54%, the listed miss.
