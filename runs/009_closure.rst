Closure of the last misses and release 1.0
==========================================

Both levels and both ECOs had signed off (E8, C7, X3, X6) with the
project's checks at 14 of 15. This record covers what was done about what
was left and the clean run that the release rests on.

Fixed outlines
--------------

The outlines are now fixed settings of each level (``DIE_WIDTH``,
``DIE_HEIGHT``, ``CORE_WIDTH``, ``CORE_HEIGHT``): engine die 136.08 x
90.72 um with a 134.352 x 86.4 um core, cluster die 625.05 x 250.02 um with
a 624.186 x 248.94 um core. The floorplan scripts still derive an outline
from the netlist and the engine's view and stop when it lies more than a
row from the fixed one, or when the fixed core does not match the die less
its margins. Both stops were seen::

    floorplan: the netlist now asks for a die of 136.080 x 90.720 um, more than a row from the fixed 140.130 x 93.420 um
    floorplan: the fixed core 134.0 x 86.4 um does not match the die 136.08 x 90.72 um less its margins

A rebuild of the engine with the fixed figures gave the same floorplan as
E8, with an identical netlist. The locked limits now bound ``die_area_um2``
at 12,346 and 156,276 um2 and the engine's cells at 20,000.

Engine utilization
------------------

Three outlines were judged at global routing (``008_engine_outline.rst``).
The least legal landscape engine (T2) reaches 48.4% and a portrait engine
(T3) 54.1%, but the portrait's top cannot be 2.5:1 with 12 um channels and
needs 242,705 um2. None meets every target of both levels, so the frozen
outline stays and the miss stands in ``signoff/pending`` with the best
figure.

Hold at the top's inputs
------------------------

The flat check read +0.7 ps of hold at FF on the top's inputs (C8), because
the top's own timing counts port budgets from the mean clock arrival of its
own registers, while over the flat cluster the engines' registers pull the
mean 13.3 ps earlier at FF. The base flow now repairs hold with the inputs'
budget 15 ps earlier at every repair step (clock tree, global route,
detailed route) and puts the budget back before each database is written,
as the ECO stage already did. A rebuild of the top (C9, de3e635's flow on
the RTL of fe82879) gave:

=========================================== ========== ==========
Figure                                      C7/C8      C9
=========================================== ========== ==========
Top's own setup at SS, final stage          +18.0 ps   +23.5 ps
Top's own hold at FF, final stage           +10.2 ps   +10.3 ps
Hold buffers inserted (tree, GRT, route)    7,563      7,988
Flat setup at SS, func                      +17.5 ps   +24.2 ps
Flat hold at FF, func                       +0.7 ps    +8.5 ps
Router violations after detailed route      0          0
=========================================== ========== ==========

The flat hold's worst path now lies inside the engines (the reset
synchronizer of u_engine1), and no input is among the five worst. The 425
extra hold buffers cost no setup.

Freshness of the project's checks
---------------------------------

The checks now ask the flow's stamps whether the database they read, and
every stage before it, is current with the committed inputs, settings and
command. A query mode recomputes each digest as the flow does and writes
nothing. Cached results keep a digest of their sources. A date-only touch
of a stage database now leaves it current, and a changed setting fails
every check that reads the level, naming the first stale stage::

    FAIL outline_npc_cluster: 11_final of npc_cluster is not current, first stale stage npc_engine 1_synth (its inputs, settings or command differ from those of its stamp)

The query takes a stamp written at another thread count as current,
because the stages up to placement were seen to write the same database at
4 and 8 threads, and the stages from the clock tree on run at a fixed
count.

Surviving mutants
-----------------

The specification now states the three rules that the survivors broke, and
the bench checks them (*Suleja-NPC packet-engine cluster*, section
Testbench). Rebuilt on the mutant netlists of the earlier draws, the runs
fail as follows::

    ERROR cycle 186: refill of line 0x00000740, which engine 2 flushed behind its taken jump and never runs
    ERROR cycle 85381: engine 0: 2 limits (260 261) gave the error bit with the last store landed, expected exactly one
    %Error: clock_gate_check.sv:16: Assertion failed in npc_cluster_tb.dut.u_engine0.u_core.u_regfile.gen_register[7].u_gate.u_icg...

The gate check is bound into the kit's clock-gate cell, which the sign-off
command's design check refuses (``bench/inside``), so it runs in
``tb/run.sh`` and CI only, and register x7's inverted gate is still a
survivor of the sign-off draw. The gate-level runs of both levels pass with
the new checks (gatesim, 24 of 24 items each, on the E8 and C7 netlists).

Scan-enable tree
----------------

The first release run (from 409c33c) passed the engine and its ECO, and
failed the top on one check::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 38 pins over; worst scan_en_buffer_0_394/A 0.3361 ns (at most 0.32)

The scan-enable tree is built when the chains are stitched, 1,093 BUFx6f
with at most 16 loads each. scan_en is held by case analysis in both
modes, so the timer gave the tree no slew and repair treated it as idle
logic: by the clock-tree stage it had thinned the tree to 575 buffers, and
by global routing shrunk 117 of them to BUFx2. One BUFx2 ended with 37
loads. C7 had passed with 27 loads on the same buffer, so the margin had
always been thin and the extra hold buffers of C9 tipped it. Timed with
scan_en free, the placed tree also had 500 ps on its upper nets, which
span up to 300 um of thin metal.

The tree was then built for slew and kept as built, with a repeater
wherever a load lay farther than 40 um from its buffer and every cell of
the tree dont_touch. Placed, the worst slew in the tree fell to 176 ps
(946 repeaters), but detailed routing of the top left 1,347 violations
in the middle of the spine (T4), where the repeaters crowd the lookup
accelerator. With repeaters every 80 um (246 of them, 219 ps placed) the
route still left 1,533 violations in the same place (T5), so keeping all
1,093 BUFx6f of the stitched tree costs more room there than the spine
has.

The failing net of R0 was a BUFx6f with 51 loads after the clock tree,
and repair at global routing shrank it to a BUFx2. The flow now leaves
every buffer between scan_en and the SE pins as it stands from global
routing on, and repair before that still thins the tree as in C9. Two
attempts did not hold on the way: dont_touch set while the tree was still
being wired stopped the stitch (ODB-0370), and design repair with scan_en
freed from its case analysis left the 500 ps nets as they were.

Release run
-----------

The release run is one ``make signoff RECORD=1`` from a clean clone of
db766c5 into an empty build folder, at ``THREADS=4`` with the sign-off runs
at 7 cores each, two side by side. The top's ECO stopped on 15 router
violations left after its one call of the router, so the stage now calls
the router again while violations are left (66aeab9), and the ECO of both
levels was run again in the same clone. The engine's ECO came out with the
same netlist and DEF, so R2 stands on it. Then the release bars were
applied to the engine and its ECO (R7, R8), each in a run of its own.

============ ================ ========== ========== ============ ============
Run          Configuration    Setup SS   Hold FF    Verdict      Wall time
============ ================ ========== ========== ============ ============
R1           npc_engine       +58.3 ps   +6.5 ps    SIGNOFF PASS 15 min
R2           npc_engine_eco   +50.2 ps   +6.1 ps    SIGNOFF PASS 49 min
R3           npc_cluster      +40.6 ps   +9.5 ps    SIGNOFF PASS 99 min
R4           npc_cluster_eco  +40.1 ps   +9.4 ps    SIGNOFF PASS 91 min
R5           make checks      +20.6 ps   +8.5 ps    14 of 15     4 min
R6           checks-eco       +30.7 ps   +8.8 ps    14 of 15     4 min
R6           make views       n/a        n/a        done         5 min
R7           engine, release  +58.3 ps   +6.5 ps    SIGNOFF PASS 46 min
R8           ECO, release     +50.2 ps   +6.1 ps    SIGNOFF PASS 51 min
============ ================ ========== ========== ============ ============

The engine's figures equal E8 and X3 to the last digit, since the engine's
layout came out the same. At the top, setup fell from +43.8 ps (C7) to
+40.6 ps and hold from +9.9 to +9.5 ps. The flat check moved from +17.5 /
+0.7 ps (C8) to +20.6 / +8.5 ps. Clock insertion is 465.6 ps at the
latest register (423.3 ps mean) and the spread 69.3 ps, against 600 and
100 ps. The top's ECO swapped 15,746 banned cells with no change beyond
the swaps, and needed no input hold repair (8.2 ps against the flat
reference before repair). The mutant draws caught 29 of 30 in the engine
(x7's clock gate survives) and 30 of 30 at the top. The wall times were
taken with two sign-off runs side by side, and R7 and R8 beside them.

Not run: the release bars on npc_cluster and npc_cluster_eco, and a timed
``make test`` on the release clone.

