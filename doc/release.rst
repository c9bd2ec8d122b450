Suleja-NPC releases
===================

Each release is the packet-engine cluster as built and signed off at one
commit, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), with the kit update
absorbed by ECO. Every deliverable is rebuilt from that commit's files by
the make target beside it, and nothing built is kept in the repository.
The repository holds no release tags.


Release 1.3
-----------

Release 1.3 is commit c0cdec8. It mends three defects at the cluster's
ports, two in the APB block's crossing to ``clk`` and one in the lookup
accelerator. The engine's logic, layouts and views are those of 1.2, and
the top is synthesized, placed and routed afresh. The outline, pins and
bump feed points are 1.1's, as in 1.2.

- A write raised just after a core reset could be carried out after it,
  when the core side came up on an acknowledgement that the ``pclk`` side
  had given to an earlier core reset or to presetn. The core side now
  flips an epoch bit as each reset begins and comes up only when the
  ``pclk`` side has copied it back, which it does only while it sees the
  core side down (DR-41).
- A write that followed another access closely was started only in its
  access phase, and presetn just after its setup cycle lost it. An access
  is now taken in its setup cycle whatever the state of the last one
  (DR-42). An access right behind another has 1 wait state less than in
  1.2 at the phase of the two clocks measured (4 against 5).
- A lookup response whose own tag had nothing in flight was taken when
  the other word of its context was in flight. The accelerator now keeps
  one in-flight bit per tag and drops and counts any other response
  (DR-43).
- The testbench checks each case in its existing runs (reset_core,
  reset_apb, slots). The three files that needed the checks were taken
  out of the locked set, and every earlier check stands.
- The top's design repair sees the slew of the scan-enable tree, which
  case analysis hid from the flow's timer, and the limits report judges
  that tree too.

================= ================ ================ ================
Configuration     Sign-off         Release bars     Run
================= ================ ================ ================
npc_engine        SIGNOFF PASS     SIGNOFF PASS     B1, C1
npc_engine_eco    SIGNOFF PASS     SIGNOFF PASS     B2, C2
npc_cluster       SIGNOFF PASS     SIGNOFF PASS     B3, C3
npc_cluster_eco   SIGNOFF PASS     SIGNOFF PASS     B4, C4
================= ================ ================ ================

=============================== ============== ============== ==========
Figure                          1.2 (N runs)   1.3 (B runs)   Runs
=============================== ============== ============== ==========
Cluster power, workload         139.25 mW      139.19 mW      N3, B3
Cluster power after the ECO     139.66 mW      139.61 mW      N4, B4
Top setup / hold                +53.6 / +2.9   +80.0 / +9.7   N3, B3
Top setup / hold after the ECO  +50.1 / +3.1   +71.8 / +9.8   N4, B4
Top static IR drop              0.42%          0.42%          N3, B3
Clock latest / mean, flat       498.2 / 470.8  433.7 / 415.3  N5, B5
Clock spread, flat              46.5 ps        41.0 ps        N5, B5
Top repair and hold buffers     18,246         17,563         N12, B8
Top cells, synthesized          19,826         20,378         N3, B3
=============================== ============== ============== ==========

The release run ran from a clean clone of c0cdec8 into an empty build
folder: ``make signoff RECORD=1`` (B1 to B7), then ``make buffer-classes``
and ``make equiv-final`` on its layouts (B8, B9). A second clean clone of
c0cdec8, with B1 to B4's record in its working tree, then ran ``make
signoff RELEASE=1`` in 56 min (C1 to C7): all four configurations SIGNOFF
PASS with the release bars and B's figures, and the checks and views as
in B. The first release run, at a5592ef (A1 to A7), is
superseded: its top failed sign-off's gate-level runs from two random
starts, on the APB block's power-up, and the slew of one branch of the
scan-enable tree.

The engine's views are 1.2's and drop in where they stood. The top's
views are new: its timing, netlists and layout differ, while its outline
and pins do not.

Known misses and weaknesses of 1.3:

- The engine fills 47.7% of its core against the specification's 54%, as
  in 1.1 and 1.2 (pending row ``utilization_npc_engine``).
- After a core reset, APB accesses end with apb_slverr until the
  ``pclk`` side has seen the core side down and up again (specification,
  Resets). The core side cannot come up while ``pclk`` is stopped.
- The epoch bit and its copy have no reset value. In four-state
  simulation they settle through an if-else branch on an unknown, which
  takes one arm as hardware would take one value.
- The stray responses of the slots run (four) carry tag bit 4 for a
  context whose single word is in flight. A stray key word beside a hash
  result word in flight is not sent.
- The clock spread is 41.0 ps (B5), not back to 1.1's first run's
  39.1 ps.
- The testbench of 1.3 passes with the core reset's clear of
  ``packet_sent`` removed, and with the fetch unit's wait for a refill
  credit returned after the line removed. The checks that catch both were
  added on main after the release, and 1.3's RTL passes them.
- The weaknesses of 1.2 below that are not named here stand, but for the
  top's repair and hold buffers (17,563 now, below 1.1's 18,199), its hold
  at FF (+9.7 ps now) and the scan-enable tree, which the top's repair
  and the limits report now see.

Release 1.2
-----------

Release 1.2 is commit 43b9908. It gates the clock of every SRAM by its
access. The function at the cluster's pins, the testbench (locked, and
passing unchanged), the outlines and every target of the specification are
those of 1.1. The locked cluster limits gain one goal, a workload power of
at most 155 mW, base and ECO.

- Each of an engine's four SRAMs has an ICGx5 of its own, opened by its
  chip enable and forced open by ``scan_en``. The instruction cache's SRAMs
  are read only in cycles that advance the fetch, ``(running & ~hold)``,
  and written by the refill. The scratchpad halves are clocked on load,
  unload and access.
- The engine's tree step hangs each SRAM gate two levels above the nearest
  register leaf and keeps the gate-to-SRAM net. A check fails unless every
  SRAM clock pin has a gate of its own (CI and ``make checks``).
- ``make check-sram-clocks`` checks that every chip-enable cycle clocks its
  SRAM and that no SRAM is clocked without an access, and binds the
  gated-clock check to the new gates (CI and ``make checks``).
- The top holds each port's buffer from detailed placement on, since the
  tree step's setup repair took two out in the first release run (M3).
- The top's kit-update ECO repairs hold with 7 ps in hand: its own 3 ps
  plus the 3.8 ps that sign-off read below the ECO's own timing in 1.1
  (L4). In N4 that offset was 4.0 ps, and sign-off read +3.1 ps.

Sign-off's power of an SRAM is the kit model's power at the workload's
activity plus the specification's stated figure (4.0, 2.5 and 0.8 mW),
which sign-off adds at any activity. The stated figures stay at full
activity, as the requirements fix them for IR analysis, so the saving that
sign-off counts is the model's clock energy alone (1.345 pJ an edge). On
the workload the data and tag SRAMs are clocked in 0.743 and 0.753 of the
cycles on engine 0 (0.870 and 0.880 before), the fetch stage holds in
0.149 of its running cycles, and the scratchpad halves are clocked in
0.060 and 0.066 of the cycles (1.0 before). A real memory's saving would
be larger than the figure shows.

================= ================ ================ ================
Configuration     Sign-off         Release bars     Run
================= ================ ================ ================
npc_engine        SIGNOFF PASS     SIGNOFF PASS     N1, N8, Q1
npc_engine_eco    SIGNOFF PASS     SIGNOFF PASS     N2, Q2
npc_cluster       SIGNOFF PASS     SIGNOFF PASS     N3, Q3
npc_cluster_eco   SIGNOFF PASS     SIGNOFF PASS     N4, Q4
================= ================ ================ ================

=============================== ============== ============== ==========
Figure                          1.1 (L runs)   1.2 (N runs)   Runs
=============================== ============== ============== ==========
Engine power, workload          22.56 mW       16.77 mW       L1, N1
Cluster power, workload         185.33 mW      139.25 mW      L3, N3
Cluster power after the ECO     185.77 mW      139.66 mW      L4, N4
Engine setup / hold             +55.2 / +7.8   +73.4 / +7.9   L1, N1
Top setup / hold                +77.0 / +5.3   +53.6 / +2.9   L3, N3
Top static IR drop              0.56%          0.42%          L3, N3
Engine repair and hold buffers  2,219          2,182          L12, N12
Top repair and hold buffers     18,199         18,246         L12, N12
=============================== ============== ============== ==========

The release run ran from a clean clone of 43b9908 into an empty build
folder: ``make signoff RECORD=1`` (N1 to N7), then ``signoff run
--release`` on each configuration (N8 to N11). The engine's bars passed
(N8); a machine stop ended the other three before their DRC had finished
(N9 to N11). A second clean clone of 43b9908, with N1 to N4's record in
place, then ran ``make signoff RELEASE=1`` in 1 h 50 min: all four
configurations SIGNOFF PASS with the release bars (Q1 to Q4), with the
same figures as N1 to N4, and the checks and views as before (Q5 to Q7).
The first release run, at 18a6dd6 (M1 to M4), is superseded: its top
failed sign-off's port buffer check.

The outline, pins and bump feed points are those of 1.1, so the views of
1.2 drop in where 1.1's stood. The engine's timing views differ, and the
top's tree is balanced to them.

Known misses and weaknesses of 1.2:

- The top's repair and hold buffers are 18,246 against 1.1's 18,199
  (N12), a rise of 47 where none was asked for. The top's placement moved
  with the engine's new views; the engine's own fell from 2,219 to 2,182.
- The engine fills 47.7% of its core against the specification's 54%, as
  in 1.1 (pending row ``utilization_npc_engine``).
- The top's hold at FF is +2.9 ps at sign-off (N3), against +5.3 ps in
  1.1, and +5.8 ps flat (N5). The clock spread over all registers is
  46.5 ps (64.3 ps in 1.1), and every arrival is about 50 ps later than in
  1.1. Its late end is the lookup accelerator's gated storage rows, 18 ps
  after the engines' mean, behind trees four levels deep below their
  clock gates (Q10), which routing sped up less than the rest of the
  tree. Three settings of the top's tree builder gave the same tree and a
  fourth a wider spread (Q11 to Q14).
- The stated SRAM figures (78.4 mW of the cluster's 139.25 mW) do not
  follow the access rates, so the workload figure overstates the SRAMs.
- The SRAM access checks run on the RTL. In shift they cover one 64-cycle
  window with ``scan_en`` forced, and the netlist shift test does not watch
  the SRAM pins.
- Sign-off's mutant draw has the tag gate's enable stuck at 1 as a
  survivor, which only ``make check-sram-clocks`` catches, since the
  sign-off bench may not reach inside the design. The register-file gate
  mutant of 1.1 stands as before.
- The weaknesses of 1.1 below that are not named here stand.

Release 1.1
-----------

Release 1.1 is commit 39c8a7c. It recovers area and power of the
cluster, which is placed twelve times on the chip, with the function, the
testbench and every target of the specification unchanged. The testbench
(``tb/`` and ``tests/cases/``) is locked for this release and passes
unchanged, and no RTL changed.

- The engine takes the least legal landscape outline, 128.79 x 85.86 um
  (11,058 um2, 1.0 was 12,345 um2), with the halo beside the macros kept
  at 1 um.
- The top follows at 594.00 x 237.60 um (141,134 um2, 1.0 was 156,275 um2),
  with a 49.68 um spine and 9.882 um channels.
- The router's edge buffering against crosstalk is kept only on the lookup
  and refill return broadcasts and the unload buses. Slew and capacitance
  are repaired with 12% in hand, setup with 30 ps at the top and 20 ps in
  the engine, and hold with 5 ps at the top and 4 ps in the engine. Scan
  chains of both levels walk their clock leaves from the latest arrival to
  the earliest.
- The kit's delay cells ``HB2xp67`` to ``HB4xp67`` are freed only while
  hold is repaired, with every standing buffer held untouched then, so no
  delay cell stands outside the hold classes.
- The engine's clock tree aims its register pins at 60 ps of slew, the
  specification's clock slew limit, which took its clock power back to
  1.0's.
- The flow's final check of slew and capacitance reads OpenROAD's
  extraction (``make limits``, ``eco-limits``).
- The top's repair and hold buffers fall from 32,814 to 18,199
  (2,968 to 1,408 um2 of cells), and the cluster's workload power
  from 186.47 to 185.33 mW.

================= ================ ================ ================
Configuration     Sign-off         Release bars     Run
================= ================ ================ ================
npc_engine        SIGNOFF PASS     SIGNOFF PASS     L1, L8
npc_engine_eco    SIGNOFF PASS     SIGNOFF PASS     L2, L9
npc_cluster       SIGNOFF PASS     SIGNOFF PASS     L3, L10
npc_cluster_eco   SIGNOFF PASS     SIGNOFF PASS     L4, L11
================= ================ ================ ================

The release run ran from a clean clone of 39c8a7c into an empty build
folder: ``make signoff RECORD=1`` (L1 to L7), then ``signoff run
--release`` on each configuration (L8 to L11). The project's own scripts
pass 14 of 15 on the base (L5) and 14 of 15 on the ECO (L6), the
miss being the engine's utilization, and ``make views`` built the views
(L7), whose manifest names 39c8a7c. 1.1's first release run at 3c5f19c
(S1 to S13) is superseded: its top failed two pins of the electrical
check (S9).

The outline is a new freeze point: every pin, SRAM and bump feed point
moved from 1.0, so the integration notes and all views are reissued, and
the views of 1.0 do not fit a 1.1 cluster. The views of 39c8a7c replace
those of 3c5f19c, whose pins and outlines are the same but whose timing
differs.

Known misses and weaknesses of 1.1:

- The engine fills 47.6% of its core against the specification's 54%
  (pending row ``utilization_npc_engine``).
- The top's hold classes were not mended at the clock tree: the
  engine-to-top and input classes wait on port registers clocked later
  than the mean arrival, and scan hops remain between leaves of equal
  arrival. Hold repair now inserts its own cells rather than resizing
  port buffers, so the top's hold buffers rose to 4,377 (3,339 in S9).
- Flat hold at FF is +6.3 ps (L5) and +4.7 ps after the kit
  update (L6).
- The bump grid gives the smaller top 48 VSS bumps against 60 of VDD
  (design review DR-32). The drop is sign-off's figure with those bumps.
- The top's sign-off ``rtl`` check leaves 24 of 31,662 compare points
  (``u_lookup.start_offset[2]`` to ``[25]``, the hash index) to 20,000
  random cycles, on base and ECO. They are CRC parity trees grouped
  differently from the RTL, which its search does not settle. ``make
  equiv-final`` proves the whole routed top, base and ECO, against the RTL
  with the engines compared at their pins (L13), and so covers these
  registers through the outputs they drive, but it does not pair them one
  to one.
- The flow's final limit report reads an extraction that the router's
  repair does not: repair still runs on the router's own extraction, with
  12% in hand.
- The SRAMs' typical-only views, the locked top cell figure, the
  surviving clock-gate mutant of the engine's draw and the scan-enable
  tree stand as in 1.0 below.


Release 1.0
-----------

Release 1.0 is commit 66aeab9.

Deliverables
~~~~~~~~~~~~

========================================== ==================== ==========================================
Deliverable                                Make target          Where
========================================== ==================== ==========================================
Engine layout, base and ECO                ``gds-engine``,      ``build/npc_engine/11_final.gds``,
                                           ``eco-gds-engine``   ``12_eco.gds``
Cluster layout with the engines merged     ``gds-cluster``,     ``build/npc_cluster/11_final.gds``,
                                           ``eco-gds-cluster``  ``12_eco.gds``
Hand-off views of both levels, base and    ``views``            ``build/views/``, listed in
ECO (GDS, LEF, Liberty SS/FF/TT, netlists,                      ``MANIFEST.tsv``
SPEF, SDC of both modes)
Sign-off of both levels and ECOs, the      ``signoff``          ``build/signoff/``, ``build/checks/``
project's checks and the views
Continuous integration                     ``test``             ``build/ci/``
========================================== ==================== ==========================================

The integration notes (*Suleja-NPC integration notes*) give what the views
do not carry: clock arrival at the port registers, port budgets, supplies,
reset and scan hookup.

Release run
~~~~~~~~~~~

One ``make signoff RECORD=1`` from a clean clone (runs R1 to R6 in
*Suleja-NPC runs*, record *Closure of the last misses and release 1.0*),
then ``signoff run --release`` on every configuration (R7 to R10).

================= ================ ================ ================
Configuration     Sign-off         Release bars     Run
================= ================ ================ ================
npc_engine        SIGNOFF PASS     SIGNOFF PASS     R1, R7
npc_engine_eco    SIGNOFF PASS     SIGNOFF PASS     R2, R8
npc_cluster       SIGNOFF PASS     SIGNOFF PASS     R3, R9
npc_cluster_eco   SIGNOFF PASS     SIGNOFF PASS     R4, R10
================= ================ ================ ================

The release bars on the top and its ECO (R9, R10) were run later, from
the release commit's layouts in a clone of that commit, and both passed
with figures equal to the record. The project's own scripts pass 14 of 15
on the base (R5) and 14 of 15 on the ECO (R6). The miss is the engine's
utilization.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The engine fills 45.6% of its core against the specification's 54%
  (pending row ``utilization_npc_engine``). The least legal landscape
  outline reaches 48.4% (run T2) and none of the outlines tried meets the
  targets of both levels, so the design as a whole is not signed off.
- The locked ``cells`` figure of the top (34,000) is twice the plan's
  17,000. It bounds synthesis from above and passes.
- The SRAMs have typical-only timing and power views and no layout, so
  their arcs at SS and FF, the power figures and the IR drop rest on
  estimates, and DRC and LVS take them as black boxes. ASAP7 has no
  antenna rules and no device-level LVS deck.
- One mutant of the sign-off draw survives (register x7's clock gate
  inverted), caught only by the clock-gate check of ``tb/run.sh``, which
  the sign-off bench may not hold.
- The scan-enable tree has no slew in the flow's timer, because scan_en is
  held by case analysis in both modes. It is kept as it stands from global
  routing on, and its slew is judged by sign-off alone.
- The Liberty model of the cluster leaves out exceptions to internal pins,
  so its clk to pclk crossing arcs are tighter than the constraints. The
  SDCs in the views name their reference registers by the layout's own
  clock arrivals, so they fit that layout only.
