Release 1.2: SRAM clock gating
==============================

Release 1.1 (39c8a7c) signed off at 185.33 mW on the workload (L3), and
160.1 mW of it was the 32 SRAMs. Every SRAM clock pin hung on the ungated
register tree and toggled in every cycle, with or without an access. This
release gives each SRAM a clock gate of its own that opens only in the
cycles that read or write it. The function at the cluster's pins, the
locked testbench, the die-area goals and every other target are unchanged.
The locked cluster limits gain one goal, ``power_mw`` at most 155 mW for
``npc_cluster`` and ``npc_cluster_eco``. The cluster now signs off at
139.25 mW (N3) and 139.66 mW after the kit update (N4).

Development runs are G1 to G6 and V3, V4. The first release run, at
18a6dd6, is M1 to M4. The release run from one clean clone of 43b9908 is
N1 to N13.

Where the milliwatts were
-------------------------

``checks/power_parts.py`` splits a sign-off power report into parts and
checks that they add up to the report's figures. Sign-off's power is the
timer's power for each instance (``power/instances.tsv``) plus the
configuration's stated figure for each SRAM (``[power] macro_mw``), which
does not appear in ``instances.tsv``. L1's ``power_mw`` of 22.5607 mW is the
tsv total of 12.7607 mW plus 9.8 mW of stated figures. At the top each
engine copy has no power of its own in the tsv and counts with the
engine's own run, 22.5607 mW, whose activity is engine 0's.

Release 1.1, by part (mW, L1 for the engine, L3 for the cluster):

================================= ======== ====== ====== ======= ======= ========
Part                              Count    Clock  Data   Leakage Stated  Total
                                           pin    pins
================================= ======== ====== ====== ======= ======= ========
Data SRAM 256x128                 1        2.419  0.007  0.129   4.0     6.555
Tag SRAM 64x21                    1        2.419  0.000  0.129   0.8     3.348
Scratchpad SRAM 256x64            2        4.838  0.009  0.258   5.0     10.105
Engine clock tree and gates       495                                    1.018
Engine sequential                 3,647                                  1.062
Engine combinational              8,329                                  0.472
**Engine (L1)**                                                          22.561
Top's own clock tree and gates    1,793                                  2.277
Top's own sequential              9,510                                  1.350
Top's own combinational           29,121                                 1.217
Eight engine copies                                                      180.486
**Cluster (L3)**                                                         185.330
================================= ======== ====== ====== ======= ======= ========

The SRAMs were 20.01 mW of the engine: 9.68 mW of model clock-pin energy,
0.52 mW leakage and 9.8 mW of stated figures. In the cluster that was
77.4 mW of clock pins, 4.1 mW leakage and 78.4 mW stated.

Access rates and the prediction
-------------------------------

The access rates come from sign-off's activity run, the workload test of
the cluster bench over its whole length (4,266 clock cycles). Release
1.1's rates are L1's own activity. Release 1.2's are the clock edges that
``checks/sram_clocks.sh`` counts at each SRAM pin on the new RTL, which
equal its chip-enable cycles (N5):

====================== ================ ================ ================
SRAM                   1.1 chip enable  1.2 clock edges  1.2, all engines
                       (engine 0)       (engine 0)
====================== ================ ================ ================
Data 256x128           0.870            0.743            0.741
Tag 64x21              0.880            0.753            0.751
Scratchpad half 0      0.060            0.060            0.064
Scratchpad half 1      0.066            0.066            0.066
====================== ================ ================ ================

The fetch stage holds in 543 of its 3,650 running cycles on engine 0
(hold fraction 0.149), 0.150 over all eight engines, from 0.116 to 0.185
by engine. An idle engine spins in its wait loop, so its instruction cache
keeps running.

A macro clocked in every cycle draws 2.419 mW at its clock pin. Gated,
that part scales with the edge rate, while leakage and the stated figure
stay. On engine 0's rates the engine saves 2.419 x (0.257 + 0.247 + 0.940
+ 0.934) = 5.75 mW. The four x5 gates and their nets add about 0.03 mW,
and the register tree sheds four SRAM pin loads (-0.04 mW). The
prediction was 16.80 mW an engine and 8 x 16.80 + 4.84 = 139.2 mW for the
cluster, below the 155 mW goal. Sign-off then read 16.77 and 139.25 mW
(N1, N3).

The change
----------

- ``npc_sram_clock_gate`` wraps an ICGx5 with ``scan_en`` forcing it open.
  It is the only driver of one SRAM clock pin. The register gates' x2 gives
  about 100 ps edges on a 25 fF SRAM pin. The x5 gives 52 ps at SS on the
  routed engine (G6), and sign-off's clock slew is 38.8 ps at TT (N1).
- Instruction cache: chip enable and gate enable are one signal,
  ``(running & ~hold) | beat_write`` for the data and
  ``(running & ~hold) | tag_write`` for the tag. The word captured on the
  first held cycle serves the hold, and the first cycle after the hold
  reads the fetch address again.
- Scratchpad halves: their access-only enables also gate the clock.
- No enable was retimed. The engine's routed setup slack is +66.1 ps in
  the flow (G2) and +73.4 ps at sign-off (N1).

The tree step
-------------

The tree step used to unhook each SRAM clock pin and hang it on a twin of
the nearest leaf buffer. Behind a gate, that walk finds only the gate. The
step now unhooks the gate's clock pin, keeps the gate-to-SRAM net, moves
the gate beside the SRAM pin and hangs the gate on the tree. An SRAM pin
that is not driven by a gate of its own stops the step.

Hung on the leaf's input net (G1), the gate's own delay of about 53 ps at
SS clocked the SRAMs 18 ps after the registers' mean, and the engine needed
151 more setup and 99 more hold buffers than L12. Two levels above the
leaf (G2) the SRAMs are clocked 9 to 13 ps before the registers' mean late
arrival of 206.4 ps (registers 193.5 to 213.3 ps, ``make sram-arrivals``
on G2's layout, G6), routed setup is +66.1 ps and hold +7.8 ps, and the
repair and hold buffers fall to 2,182. On L1's layout the same report
gives a register mean of 196.5 ps (186.6 to 211.3 ps) and then fails,
since its SRAM pins have no gate.

``checks/sram_clock_gates.sh`` traces each SRAM clock pin to a gate's GCLK
with no other load. The engine's CI flow runs it on the stitched database
and ``make checks`` on the final one. On L1's database it fails (V3)::

    FAULT u_fetch.u_data.u_macro/clk is driven by clock_macro_u_fetch_u_data_u_macro (BUFx8_ASAP7_75t_L), not by a clock gate
    FAIL sram_clock_gates_npc_engine: 4 of 4 SRAM clock pins in 11_final are not driven by a clock gate of their own

At global routing the flow's clock power estimate reads 1.16 mW for the
engine (G2) against 1.17 mW on L1's layout, with the repair and hold
buffers at 2,182 against 2,219. The top's reads 4.57 mW (G4) against
4.27 mW on L3's layout: the top's tree came out 89 buffers larger and
about 35 ps later overall with the engine's new views.

Access checks
-------------

``tb/sram_clock_check.sv`` binds into every SRAM model of the locked bench,
and ``checks/sram_clocks.sh`` runs the twelve bench runs with it (CI and
``make checks``). Every cycle with a chip enable must have an SRAM clock
edge, in every mode. Edges without an access outside shift are counted for
each SRAM against a bound of 0, since chip enable and gate enable are one
signal. The gated-clock glitch check is bound to the x5 gates as well. A
workload run with ``scan_en`` forced high for 64 cycles shows every gate
passing every edge in shift. That covers the gates' scan override at RTL
only; the netlist shift test does not watch the SRAM pins.

Each check was seen failing on an altered copy of the RTL or cell model
(V4):

=============================== ===============================================
Copy                            Result
=============================== ===============================================
Gate enable stuck at 0          12 of 12 runs fail, 417 missed edges on one data SRAM
Gate enable stuck at 1          1,096 edges without access on one data SRAM
Tag gate enable ``advance``     278 missed edges an engine (refill tag writes)
only
Data gate on 1.1's enable       543 edges without access (the held cycles)
Tag gate enable stuck at 1      1,054 edges without access
x5 gate output 10 ps late       glitch check fails in 12 of 12 runs
x5 gate without its latch       edges without access; the glitch check stays silent
=============================== ===============================================

Sign-off's mutant draw put five mutants on the new enables. Four were
caught by the locked bench. The fifth, the tag gate's enable stuck at 1,
changes only the SRAM clock and survives the bench. ``check-sram-clocks``
kills it (the tag row above).

First release run: the port buffers
-----------------------------------

The first release run, from a clean clone of 18a6dd6, signed off the
engine and its ECO (M1, M2). Its layouts are those of G2 and G4, DEF for
DEF. The top failed one item of the electrical check, base and ECO
(M3, M4)::

    FAIL  electrical   12 of 13 items passed, 591 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: refill_rsp_valid, rst_n

Everything else of M3 passed, DRC included, with the cluster at
139.26 mW. M4 was stopped during DRC once the fix was in hand.

Both ports had a buffer after detailed placement (``rebuffer48``, placed
by global placement's repair, and ``u_reset_sync/rebuffer10977``). The
setup repair at the clock tree step took both out, so that
``refill_rsp_valid`` drove an inverter and the refill return gate, and
``rst_n`` the reset synchronizer's two flops. Release 1.1's top had kept
them only because its placement differed. The top now holds each port's
own buffer (``HOLD_PORT_BUFFERS``, 888 buffers) as dont_touch from
detailed placement to the end, as sized there. The engine leaves it off,
since none of its ports has lost its buffer.

A first launch with the held buffers (0020956) stopped at the top's tree
step: the scan reorder rewires each chain's end to its ``scan_out``
buffer, and the database refuses to disconnect a pin of a dont_touch
instance (ODB-0370). The ECO's one-for-one swaps would have met the same
refusal on a held ``BUFx2`` (ODB-0368, tried on M3's database). Both now
clear the flag for that one edit and restore it (43b9908).

Holding the port buffers also moved the top's placement back: design
repair left 3,316 buffers against G4's 4,460, and the top's repair and
hold buffers came to 18,246 (N12) against G4's 19,402.

Release run
-----------

``make signoff RECORD=1`` ran from a clean clone of 43b9908 into an empty
build folder in 2 h 13 min and ended 9 steps passed, 2 failed (the checks
of base and ECO, on the engine's utilization). The engine's layouts are
those of M1 and M2, DEF for DEF. ``signoff run --release`` then ran on each
configuration with its own ``--out``, at most two runs of the top at once;
the engine's ran beside the top's sign-off at one to three cores. ``make
equiv-final`` and ``make buffer-classes`` ran on the clone's layouts
afterwards.

=== ============================== =============================================
Run What                           Result
=== ============================== =============================================
N1  npc_engine sign-off            SIGNOFF PASS, +73.4 / +7.9 ps, 16.77 mW, IR 0.29%
N2  npc_engine_eco sign-off        SIGNOFF PASS, +66.1 / +7.8 ps, 16.80 mW, 587 swaps, 0 beyond
N3  npc_cluster sign-off           SIGNOFF PASS, +53.6 / +2.9 ps, 139.25 mW, IR 0.42%
N4  npc_cluster_eco sign-off       SIGNOFF PASS, +50.1 / +3.1 ps, 139.66 mW, 7,533 swaps, 45 beyond (0.10%)
N5  make checks                    16 of 17, utilization 47.7% missed; flat +60.5 / +5.8 ps
N6  make checks-eco                16 of 17, utilization 47.8% missed; flat +52.5 / +7.0 ps
N7  make views                     40 files, every row 43b9908 without -dirty, 633 MB
N8  npc_engine release bars        SIGNOFF PASS, 28 checks, record compared
N9  npc_engine_eco release bars    not finished: 26 checks passed, DRC and gate-level simulation among them, when a machine stop ended the run
N10 npc_cluster release bars       not finished: 25 checks passed, DRC still running, when a machine stop ended the run
N11 npc_cluster_eco release bars   not finished: 25 checks passed, DRC still running, when a machine stop ended the run
N12 make buffer-classes            engine 2,182, top 18,246, ECO 2,182 and 18,268; no delay cell outside hold
N13 make equiv-final               engine and top, base and ECO, EQUIVALENT in 12 to 25 s
=== ============================== =============================================

The top ECO's own timing read +7.1 ps of hold at FF, and sign-off +3.1 ps
(N4): an offset of 4.0 ps, inside the 7 ps margin that replaced 3 ps.

Release bars, second clone
--------------------------

A machine stop ended N9 to N11 before their DRC had finished, and took
the clone's build folder with it. A second clean clone of 43b9908, with
N1 to N4's record (``runs/signoff.csv`` as committed after the release
commit) in its working tree, ran ``make signoff RELEASE=1`` into an empty
build folder: both levels and both ECOs rebuilt, each configuration signed
off with the release bars, then the checks and the views. It took 1 h
50 min and ended 9 steps passed, 2 failed (the checks of base and ECO, on
the engine's utilization), as the first clone did. The views' manifest
ignores ``runs/``, so the record in the working tree leaves no ``-dirty``
mark. ``make buffer-classes`` and ``make equiv-final`` ran on this
clone's layouts afterwards.

=== ============================== =============================================
Run What                           Result
=== ============================== =============================================
Q1  npc_engine release bars        SIGNOFF PASS, 28 checks, +73.4 / +7.9 ps, 16.771 mW, record compared
Q2  npc_engine_eco release bars    SIGNOFF PASS, 29 checks, +66.1 / +7.8 ps, 16.804 mW
Q3  npc_cluster release bars       SIGNOFF PASS, 29 checks, +53.6 / +2.9 ps, 139.25 mW, 66 min
Q4  npc_cluster_eco release bars   SIGNOFF PASS, 30 checks, +50.1 / +3.1 ps, 139.66 mW, 62 min
Q5  make checks                    16 of 17, utilization 47.7% missed; flat +60.5 / +5.8 ps
Q6  make checks-eco                16 of 17, utilization 47.8% missed; flat +52.5 / +7.0 ps
Q7  make views                     40 rows, every row 43b9908 without -dirty, 633 MB
Q8  make buffer-classes            engine 2,182, top 18,246, ECO 2,182 and 18,268; no delay cell outside hold
Q9  make equiv-final               engine and top, base and ECO, EQUIVALENT in 7 to 13 s
=== ============================== =============================================

The last lines of the four runs and of the release make (excerpts):

.. code-block:: text

   SIGNOFF PASS npc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS npc_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS npc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS npc_cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   signoff-step-checks: fail
   signoff-step-checks-eco: fail
   signoff-step-views: pass
   9 passed, 2 failed

The two failed steps are the checks of base and ECO, each on the engine's
utilization alone (47.7% and 47.8% against 54%).

Every figure of Q1 to Q8 equals N1 to N8's and N12's: the layouts of the
two clones give the same sign-off figures, clock arrivals and buffer
counts. The record bar compared each configuration's figures with N1 to
N4's record and passed (17 of 17 items each).

Clock arrivals by unit
----------------------

To find what sets the 46.5 ps spread, the flat session of the clock check
ran once more on a development build of the same build inputs, with every
register's late arrival written out (Q10; its latest, mean and spread
equal Q5's). The session ran from a copy of ``checks/flat_timing.tcl`` whose
list of the ten latest registers was opened to all of them; that copy is
not kept. Late arrivals at SS, functional mode, in ps:

======================== ======= ======= ======= =======
Registers                Count   Least   Mean    Latest
======================== ======= ======= ======= =======
Engines (all eight)      29,184  454.1   467.5   475.9
Engine SRAM clock pins   32      451.7   455.9   459.9
Top: lookup accelerator  6,135   457.8   485.6   498.2
Top: refill arbiter      468     454.3   483.3   493.3
Top: APB block           370     474.6   486.5   490.1
Top: completion unit     739     465.5   471.5   486.5
Top: distributor         713     454.7   464.5   484.4
Top: spine               175     453.8   469.5   483.7
Top: header slices       780     460.4   467.0   472.2
======================== ======= ======= ======= =======

The engines' registers span 22 ps and their SRAM pins sit just before
them, as G6 aimed. The late end is the top's own: the lookup
accelerator's gated storage rows, 18 ps after the engines' mean. The
latest of them (``u_lookup.g_early[6].stored[57]``) passes its row's clock
gate at 359.1 ps, and the tree that the builder grew behind the gate
takes four more levels and 139 ps to reach it, one of them a 46.5 ps
stage into 5.7 fF. The spread is so set by the top's tree behind its own
clock gates, not by the aim at the engines' insertion.

The same session on the tree step's and the final database of that build
shows where the gap opens (late arrivals at SS, ps):

============================================ ========= ========
Pin                                          Tree step Routed
============================================ ========= ========
``u_lookup.g_early[6].stored[57]`` clock     502.5     498.2
``u_lookup.g_early[6].u_gate`` clock         351.8     339.9
``u_spine.load_data[12]`` clock              493.1     453.8
``u_completion.g_half[4].stored[49]`` clock  502.3     475.7
``u_engine0`` clock pin                      306.4     271.9
============================================ ========= ========

On the tree step's estimate the builder held its tree to 22.2 ps of skew
and expected routing to add up to 28.5 ps (its own report). Routing then
brought most of the tree 26 to 39 ps earlier, and the lookup rows' gated
branches only 4 ps: the spread is what the estimate missed on those
branches.

Four settings of the top's tree builder were tried on copies of that
build (Q11 to Q14), each with the flow otherwise as committed and the
engine as released:

=== ======================================= ============ ========= ==========
Run Top tree setting                        Tree step    Spread    Buffers
=== ======================================= ============ ========= ==========
Q11 non-default rule on no level            same skew    59.7 ps   18,249
Q12 non-default rule on every level         same tree    46.5 ps   18,246
Q13 skew limit 15 ps in place of 25         same tree    as Q5     as Q8
Q14 no skew on purpose, limit 0            same tree    as Q5     as Q8
=== ======================================= ============ ========= ==========

Q12 to Q14 built the same tree, DEF for DEF, as the release (Q12's spread
and buffers were measured; Q13's and Q14's checks would not run on
databases made under a changed setting or hook, and their final DEFs are
the release's): every level
of the top's tree already takes the non-default rule, and neither bound
moves a tree whose skew the builder holds at 22.2 ps on its estimate.
Q11 made the spread worse. Closing the spread needs the top's gated
branches timed on routed wires and padded, or their gates hung higher as
the SRAM gates are; neither is in 1.2.

Before and after
----------------

=============================== ========== ========== ========== ==========
Figure                          1.1 base   1.2 base   1.1 ECO    1.2 ECO
                                (L)        (N)        (L)        (N)
=============================== ========== ========== ========== ==========
Cluster power (mW)              185.33     139.25     185.77     139.66
Engine power (mW)               22.56      16.77      22.60      16.80
Engine SRAM clock pins (mW)     9.68       3.92       9.68       3.92
Engine clock tree and gates     1.018      1.000      1.031      1.013
Engine sequential               1.062      1.066      1.065      1.068
Engine combinational            0.472      0.450      0.492      0.466
Top's own clock (mW)            2.277      2.480      2.316      2.521
Top's own sequential            1.350      1.349      1.353      1.353
Top's own combinational         1.217      1.257      1.326      1.355
Engine setup / hold (ps)        +55.2/+7.8 +73.4/+7.9 +50.4/+8.4 +66.1/+7.8
Top setup / hold (ps)           +77.0/+5.3 +53.6/+2.9 +72.4/+0.7 +50.1/+3.1
Flat setup / hold (ps)          +53.7/+6.3 +60.5/+5.8 +44.3/+4.7 +52.5/+7.0
Clock latest, flat (ps)         459.5      498.2      469.3      511.0
Clock mean, flat (ps)           420.9      470.8      429.2      482.5
Clock spread, flat (ps)         64.3       46.5       64.3       47.6
Top static IR drop              0.56%      0.42%      0.56%      0.42%
Engine IR drop                  0.36%      0.29%      0.36%      0.29%
Engine repair and hold buffers  2,219      2,182      2,219      2,182
Top repair and hold buffers     18,199     18,246     18,214     18,268
Engine utilization              47.6%      47.7%      47.8%      47.8%
=============================== ========== ========== ========== ==========

Not checked or still open
-------------------------

- The top's repair and hold buffers are 18,246 against L12's 18,199, a
  rise of 47 where none was asked for. The top's netlist and placement
  follow the engine's new views; held port buffers took G4's 19,402 down
  to this, and no further change was tried.
- The clock spread over all registers is 46.5 ps (64.3 ps in L5), not
  back to 1.1's first run's 39.1 ps. The top's tree is built to the
  engine's views, and no other aim was tried. The late end is the lookup
  accelerator's gated storage rows, whose trees behind their gates run
  four levels deep (Q10). Three settings of the top's tree builder gave
  the same tree and a fourth a wider spread (Q11 to Q14). Its mean arrival rose by
  50 ps to 470.8 ps, inside the 600 ps limit, and the interface port
  registers' means now lie 7 ps before to 13 ps after the mean over all
  registers (12 before to 24 after in L5).
- The top's sign-off hold at FF is +2.9 ps (N3), against +5.3 ps in L3,
  with the top's own 5 ps margin.
- The engine's utilization is 47.7% against 54%, the listed miss.
- The SRAM access checks run on the RTL only. In shift they cover one
  64-cycle window with ``scan_en`` forced, and the netlist shift test does
  not watch the SRAM pins.
- The stated SRAM figures stay at full activity, so the workload figure
  does not show a real memory's data-side saving.
- The flow's power estimate at global routing was used for its clock part
  only, as in 1.1.
