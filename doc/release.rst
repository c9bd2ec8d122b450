Suleja-NPC release 1.0
======================

Release 1.0 is the packet-engine cluster as built and signed off at commit 66aeab9 (tag
``v1.0``), in
ASAP7 at 900 MHz (SS, 0.63 V, 100 C), with the kit update absorbed by ECO.
Every deliverable below is rebuilt from the committed files by the make
target beside it. Nothing built is kept in the repository.

Deliverables
------------

======================================== ================== ==========================================
Deliverable                              Make target        Where
======================================== ================== ==========================================
Engine layout, base and ECO              ``gds-engine``,    ``build/npc_engine/11_final.gds``,
                                         ``eco-gds-engine`` ``12_eco.gds``
Cluster layout with the engines merged   ``gds-cluster``,   ``build/npc_cluster/11_final.gds``,
                                         ``eco-gds-cluster`` ``12_eco.gds``
Hand-off views of both levels, base and  ``views``          ``build/views/``, listed in
ECO (GDS, LEF, Liberty SS/FF/TT, netlists,                  ``MANIFEST.tsv``
SPEF, SDC of both modes)
Sign-off of both levels and ECOs, the    ``signoff``        ``build/signoff/``, ``build/checks/``
project's checks and the views
Continuous integration                   ``test``           ``build/ci/``
======================================== ================== ==========================================

The integration notes (*Suleja-NPC integration notes*) give what the views
do not carry: clock arrival at the port registers, port budgets, supplies,
reset and scan hookup.

Release run
-----------

One ``make signoff RECORD=1`` from a clean clone (runs R1 to R6 in
*Suleja-NPC runs*, record *Closure of the last misses and release 1.0*),
then ``signoff run --release`` on the engine and its ECO (R7, R8).

================= ================ ================ ================
Configuration     Sign-off         Release bars     Run
================= ================ ================ ================
npc_engine        SIGNOFF PASS     SIGNOFF PASS     R1, R7
npc_engine_eco    SIGNOFF PASS     SIGNOFF PASS     R2, R8
npc_cluster       SIGNOFF PASS     not run          R3
npc_cluster_eco   SIGNOFF PASS     not run          R4
================= ================ ================ ================

The release bars were not applied to the top and its ECO. Each whole run
of the top takes about an hour, and they did not fit after the release
run. The project's own scripts pass 14 of 15 on the base (R5) and
14 of 15 on the ECO (R6). The miss is the engine's utilization.

Known misses and weaknesses
---------------------------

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
