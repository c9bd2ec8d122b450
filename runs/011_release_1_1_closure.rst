Release 1.1 closed: the electrical miss at its cause, power, release bars
========================================================================

Release 1.1's first release run (S1 to S13, ``010_release_1_1.rst``) left
the top's base sign-off failing two pins of the electrical check (S9), the
cluster's workload power at 186.9 mW against the release's target of below
186.5 mW, and no release bars on the top. This record takes each at its
cause, judges the changes in development runs (V1, V2, P1 to P9) and
closes with a second release run from one clean clone (L1 to L13). The
function, the testbench, the limits and every target of the specification
are unchanged, and no RTL changed.

The electrical miss at its cause
--------------------------------

The failing net runs from the input ``lookup_rsp_data[127]`` at the north
edge through ``rebuffer14``, an ``HB2xp67`` delay cell, over about 95 um to
a hold cell at the spine. Two things let it through: a delay cell where
only a buffer should stand, and a final report that did not see the miss.

The delay cells. ``HOLD_CELLS`` freed ``HB2xp67`` to
``HB4xp67`` for the whole of every repair call, and setup repair took them
as buffers. ``make buffer-classes`` now counts the delay cells of each
class and fails when one stands outside the hold classes. On S9's database
it fails (V2)::

    setup                             10705        794.814                    1258
    total_design                       3901        334.655                      11
    total_port                          806         58.903                     707
    total_synthesis                      31          2.289                       9
    FAIL buffer_classes_npc_cluster: 1985 delay cells of 11_final stand outside the hold classes

The flow now bars the delay cells everywhere and frees them only while hold
is repaired: ``repair_timing`` runs as ``-setup`` and then ``-hold`` at the
clock tree and at global routing, and the routed repair, which repairs
setup, limits and hold in one call under one set of usable cells, runs
twice, first for setup and limits, then for hold alone with setup only by
sizing. The first runs with that split (P3, P5) still had 321 and 401
delay cells outside the hold classes: hold repair had resized port
buffers and setup buffers into delay cells, which then drove those steps'
wires as in S9. Hold repair now holds every standing buffer untouched
(P4, P9), and the tables of both levels then pass with no delay cell
outside the hold classes.

The report. The flow's final report of slew and capacitance read
the wires from the router's own extraction, which put the failing net at
11.9 fF where OpenROAD's extractor, with the same rules, puts it at
14.1 fF (11.6 fF to ground, 2.4 fF coupled). With that load the flow read
292 ps at ``hold22998/A`` against sign-off's 342 ps. The limit it read
(320 ps, the library's) and the corner (SS) were the same as sign-off's;
reading the SPEF per corner changed nothing. The extraction options of the
router changed nothing either. The final check of limits (``make limits``,
part of ``make gds``, and ``eco-limits`` for the ECO with the updated
rules) now reads OpenROAD's extraction of the final DEF, with the
platform's cut resistances, and lists every pin over a limit at SS, FF and
TT. On S9's database it lists the two pins (V1)::

    ## corner ss
    Pin                                    Limit    Slew   Slack
    hold22998/A                           320.00  342.19  -22.19 (VIOLATED)
    rebuffer14/Y                          320.00  340.94  -20.94 (VIOLATED)
    pins over the slew limit: 2

and on S10's ECO database none, as sign-off found.

Power by part
-------------

Sign-off's power report splits the workload power by part. At the top,
the macro part is the eight engine copies (8 x the engine's figure); the
rest is the top's own logic. In mW:

=========================== ========== ========== ========== ==========
Part                        1.0 (R1,   1.1 (S1,   1.1 (L1,   change,
                            R3, R4)    S9, S10)   L3, L4)    1.0 to L
=========================== ========== ========== ========== ==========
engine, clock               1.002      1.172      1.018      +0.016
engine, sequential          1.060      1.054      1.062      +0.002
engine, combinational       0.514      0.523      0.472      -0.042
engine, SRAMs               20.009     20.008     20.009     0.000
engine, total               22.585     22.758     22.561     -0.024
top's own, clock            2.688      2.193      2.277      -0.411
top's own, sequential       1.322      1.353      1.350      +0.028
top's own, combinational    1.780      1.301      1.217      -0.563
eight engines               180.682    182.062    180.486    -0.196
cluster                     186.471    186.910    185.330    -1.141
cluster after the ECO       187.002    187.385    185.774    -1.228
=========================== ========== ========== ========== ==========

The engine's rise from 1.0 to S1 was its clock (+0.170 mW), not its hold
buffers (combinational +0.009 mW): the 1.1 tree had 435 cells of
79.7 um2 against 419 of 72.4 um2. Eight copies made +1.36 mW of the
cluster, against the top's own fall of 0.94 mW.

Attempt 2: the engine
---------------------

Each run is the engine to GDS in the flow, judged by its own power
estimate (TT, every input toggling at 0.1, the flow's extraction) beside
its buffer counts. The estimate reads far more combinational power than
the workload, so its clock column is the one to compare.

=========================== ====== ====== ====== ====== ====== ======
Engine, flow                R1     S1     P1     P2     P3     P4
=========================== ====== ====== ====== ====== ====== ======
clock slew aim (ps)         45     45     45     55     60     60
hold cells                  BUFx   BUFx   HB2-4  HB2-4  HB2-4  HB2-4
hold margin (ps)            8      8      4      4      4      4
chain order                 place  place  arrival arrival arrival arrival
standing buffers held       n/a    n/a    no     no     no     yes
clock cells                 419    435    435    428    424    424
clock cell area (um2)       72.4   79.7   79.7   73.3   73.4   73.4
setup at SS (ps)            +51.3  +42.4  +54.8  +39.5  +52.3  +45.7
hold at FF (ps)             +8.0   +8.5   +7.8   +6.0   +9.8   +8.2
repair and hold buffers     2,920  3,228  2,155  2,114  2,124  2,219
delay cells outside hold    0      0      250    218    321    0
estimate, clock (mW)        1.13   1.30   1.30   1.19   1.14   1.14
estimate, combinational     2.15   1.94   1.85   1.78   1.74   1.74
=========================== ====== ====== ====== ====== ====== ======

- P1 makes the issue's own changes: the chains walk their leaves by
  arrival, hold takes the delay cells alone, and the hold margin follows
  DR-27's rule. The flat check read no hold inside the engines worse than
  the engine alone (S11: 9.3 ps at the top's own registers, the engine
  alone 8.7 ps), so the offset is 0, and the kit update's swaps cost
  3.1 ps (S1 to S2); the margin is 4 ps. P3's margin trial on the routed
  engine read a swaps' hold cost of 1.0 ps at FF (9.8 to 8.8 ps). The
  repair and hold buffers fell from 3,228 to 2,155, but the clock stayed.
- The tree aimed its register pins at 45 ps of slew, while the
  specification's clock slew limit is 60 ps at TT (S1 read 30.9 ps). An
  aim of 55 ps (P2) and of 60 ps (P3) took the tree's cells back to 1.0's
  area and its clock estimate to 1.0's 1.13 mW. P3's worst clock slew at
  TT, on OpenROAD's extraction, is 38.5 ps at a clock gate's pin (P1:
  48.9 ps). P3 was taken.
- P3's settings also went through the kit-update ECO in development: 688
  swaps and nothing beyond, +44.2 ps and +8.9 ps on the updated wires, and
  no pin in its limit report.
- P4 is P3 with the standing buffers held during hold repair (see above),
  the release's engine.

Attempt 3: the top
------------------

Each run is the top at global routing, judged there by the flow's power
estimate (the top's own logic, as above) beside its buffer counts. P5 to
P8 take P3's engine, P9 takes P4's.

============================= ====== ====== ====== ====== ====== ======
Top at global routing         S9     P5     P6     P7     P8     P9
============================= ====== ====== ====== ====== ====== ======
delay cells for hold alone    no     yes    yes    yes    yes    yes
standing buffers held         no     no     no     no     yes    yes
clock slew aim (ps)           45     45     60     45     45     45
setup margin (ps)             45     45     45     30     45     30
setup at SS (ps)              +35.2  +46.1  +54.9  +50.7  +66.9  +57.3
hold at FF (ps)               +9.3   +6.5   +6.2   +6.5   +6.5   +8.5
repair buffers                14,588 14,322 13,118 14,071 14,392 14,231
repair inverters              4,244  4,645  4,789  4,543  4,768  4,033
clock cells                   1,677  1,753  1,764  1,753  1,753  1,653
delay cells                   4,284  3,424  2,734  3,514  2,907  3,030
gcell edges over capacity     1      1      0      1      1      2
estimate, clock (mW)          4.35   4.18   4.02   4.17   4.18   4.27
estimate, combinational (mW)  13.0   12.1   13.0   12.0   12.2   13.1
estimate, sequential (mW)     6.58   6.51   6.78   6.51   6.51   6.75
============================= ====== ====== ====== ====== ====== ======

- The top's own clock is its largest part (2.19 mW of 4.85 in S9). Its
  tree is set by distance, not by the slew aim: an aim of 60 ps (P6)
  added 11 cells and moved the clock estimate by 4%, so the top's aim
  stays at 45 ps.
- The setup margin of 45 ps was set for the kit update in U2. P7 repairs
  setup with 30 ps, and its margin trial on the routed guides read::

      ss  base               8.4    scaled_rc_swapped   -5.4
      ss  scaled_rc        -14.9    swapped             17.8
      ff  base (hold)        6.3    scaled_rc_swapped    5.4

  against U3's -9.6 ps with both parts at 45 ps: the update's
  capacitance costs about 23 ps either way and the ECO recovers it, so the
  15 ps bought nothing and 30 ps was taken. It saved 353 setup cells.
- The hold classes at the tree (engine-to-top, inputs and scan hops
  between leaves of equal arrival) were not mended: no change to the tree
  or the chain order was made in this release. With the standing buffers
  held, hold repair inserts its own cells where it used to resize port
  buffers, so the top's hold buffers rose (see the routed table below).
- The estimate's combinational and sequential columns move with the
  activity that it propagates from the inputs (P9's sequential part is
  4% above P8's with the same registers), so they were not used to choose.
  P9 is the release's top.

Release run
-----------

``make signoff RECORD=1`` ran from a clean clone of 39c8a7c into an empty
build folder, then ``signoff run --release`` on each configuration, each
with its own ``--out``, at most two runs of the top at once. The engine's
release bars ran beside the top's sign-off runs at two cores each. The
clone had no lock beside it, so each run's lock check was not applicable;
the release bars each passed their ``record`` check against the figures
that L1 to L4 wrote. ``make signoff`` took 2 h 38 min and ended 9 steps
passed, 2 failed (the two check steps, on the utilization miss); the bars
took 72, 69, 88 and 85 minutes.

================= ========================== ==========================
Configuration     Sign-off (record)          Release bars
================= ========================== ==========================
npc_engine        PASS, 27 checks (L1)       PASS, 28 checks (L8)
npc_engine_eco    PASS, 28 checks (L2)       PASS, 29 checks (L9)
npc_cluster       PASS, 28 checks (L3)       PASS, 29 checks (L10)
npc_cluster_eco   PASS, 29 checks (L4)       PASS, 30 checks (L11)
================= ========================== ==========================

The top's layout is byte for byte P9's (same DEF), and its flow read
+62.7 ps and +6.3 ps; sign-off read +77.0 ps and +5.3 ps. Its electrical
check passed, and the flow's limit report listed no pin on the base or
the ECO. The ECO took 7,879 swaps and 51 changes beyond them (16 cells
added, 35 resized, 0.11% of 45,665 instances), with no banned cell left
and no pin, SRAM or partition moved; the engine's ECO took 1,180 swaps
and nothing beyond. The ECO's own timing read +58.0 ps and +4.5 ps at the
top, and sign-off read +72.4 ps and +0.7 ps, the latter on a scan hop
inside the lookup unit (``u_lookup.g_context[6].stored[152]`` to
``u_lookup.response_data[76]``, SI). The ECO repairs hold with 3 ps, and
on this layout sign-off read 3.8 ps less than the ECO's own timing there.

The project's checks pass 14 of 15 on the base (L5) and 14 of 15 on
the ECO (L6); the miss is the engine's utilization, now 47.6% with fewer
repair cells. Flat timing reads +53.7 ps and +6.3 ps on the base, and the
clock over all 38,629 clk registers arrives at 459.5 ps latest and
420.9 ps mean, with 64.3 ps of spread (39.1 ps in S11; the limit is
100 ps). The views were built from the clean tree (L7): their
manifest names 39c8a7c without ``-dirty`` in all 40 rows (628 MB). Its
test of the tree now leaves out ``runs/``, where the recorded sign-off
writes ``signoff.csv`` before the views are built; the records of this
release were written into the repository afterwards, from outside the
clone.

``make buffer-classes`` on the release databases (L12):

============================== ========== ========== ========== ===============
Class, routed top              1.0 (R3)   1.1 (S9)   1.1 (L3)   Area L3 (um2)
============================== ========== ========== ========== ===============
design, at or over an engine   11,667     3,121      2,756      239.5
design, long wire              1,661      83         103        10.2
design, slew and capacitance   4,286      697        546        45.8
setup rebuffering              6,426      10,705     9,604      704.9
hold, scan hop between leaves  1,778      966        855        64.2
hold, inputs                   2,559      1,096      1,573      135.6
hold, engine to top            1,973      702        852        64.5
hold, outputs                  343        0          375        27.4
hold, inside the top           1,326      575        722        55.8
port buffers                   795        806        813        59.8
total                          32,814     18,751     18,199     1,407.6
total area (um2)               2,967.7    1,444.8    1,407.6
delay cells outside hold       0          1,985      0
============================== ========== ========== ========== ===============

The engine has 2,219 (1.0: 2,920; S1: 3,228), 1,176 of them for hold, and
no delay cell outside the hold classes. After the ECO the top has 18,214
(1,526.4 um2) and the engine 2,219, with none outside either. Setup
rebuffering fell by 1,101 with the 30 ps margin and the delay cells
barred from it. The hold classes rose by 1,038 against S9: with the
standing buffers held, hold repair inserts cells where it had resized port
buffers (806 port buffers in S9 held 707 delay cells), and the inputs'
class grew most.

``make equiv-final`` proved the routed netlists of both levels, base and
ECO, against the RTL (L13): the
engine and the top, base and ECO, each EQUIVALENT (exit 0) in 18 to 33 s,
the engines compared at their pins at the top and the registers not
paired one to one.

Before and after
----------------

Sign-off figures of release 1.0 (R1 to R4), of 1.1's first release run
(S1, S2, S9, S10) and of this release run (L1 to L4). Slacks are the
sign-off command's, powers on the workload.

============================== ========== ========== ========== ========== ========== ==========
Figure                         1.0 base   1.1 S      1.1 L      1.0 ECO    1.1 S ECO  1.1 L ECO
============================== ========== ========== ========== ========== ========== ==========
Engine cell area (um2)         2,390.9    2,403.1    2,297.0    2,410.0    2,426.1    2,314.3
Engine wire length (um)        110,106    107,688    114,898    110,500    108,252    115,114
Engine setup at SS (ps)        +58.3      +51.7      +55.2      +50.2      +49.5      +50.4
Engine hold at FF (ps)         +6.5       +8.7       +7.8       +6.1       +5.6       +8.4
Engine workload power (mW)     22.59      22.76      22.56      22.62      22.80      22.60
Engine clock power (mW)        1.002      1.172      1.018      1.015      1.185      1.031
Top cell area (um2)            8,052.8    6,487.3    6,418.9    8,295.8    6,590.8    6,538.1
Top wire length (um)           896,938    877,957    858,943    905,983    878,143    860,021
Top setup at SS (ps)           +40.6      +32.5      +77.0      +40.1      +74.0      +72.4
Top hold at FF (ps)            +9.5       +8.8       +5.3       +9.4       +9.0       +0.7
Cluster workload power (mW)    186.47     186.91     185.33     187.00     187.39     185.77
Top own clock power (mW)       2.688      2.193      2.277      2.729      2.236      2.316
Top own comb. power (mW)       1.780      1.301      1.217      1.953      1.404      1.326
Top static IR drop (%)         0.39       0.57       0.56       0.40       0.57       0.56
Top repair and hold buffers    32,814     18,751     18,199     32,814     18,799     18,214
Flat setup (ps)                +20.6      +42.4      +53.7      +30.7      +38.1      +44.3
Flat hold (ps)                 +8.5       +9.3       +6.3       +8.8       +5.9       +4.7
Clock, latest (ps)             465.6      449.4      459.5      n/a        459.8      469.3
============================== ========== ========== ========== ========== ========== ==========

Not checked or still open
-------------------------

- The engine's utilization is 47.6% against 54%, a listed miss.
- The top's hold classes were not mended at the clock tree (attempt 3
  left them), and with the standing buffers held the top's hold buffers
  rose to 4,377.
- The top's ECO meets hold at FF by 0.7 ps at sign-off (L4), 3.8 ps below
  its own timing on that scan hop; the ECO's 3 ps hold margin does not
  cover that offset on every layout.
- The clock spread over all clk registers rose from 39.1 to 64.3 ps
  (limit 100 ps). Its earliest register is now inside an engine
  (``u_engine2``, 341.2 ps), whose own tree is 11 ps shorter than in S1
  (179 against 190 ps mean); the top's tree was not rebalanced to it.
- The flow's power estimate propagates a fixed input activity, and its
  combinational and sequential parts were not used to choose.
- Repair still runs on the router's own extraction, which reads some
  wires lighter than OpenROAD's; only the final limit report reads
  OpenROAD's.
- The margin trials time the functional mode at SS and FF only, with the
  swaps not legalized.
