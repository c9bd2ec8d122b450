ECO of the engine and the top for the kit update
================================================

The late kit update bans every SLVT flip-flop, latch and clock gate and the
weakest drive of every buffer and inverter family, and raises wire
capacitance by 12% on M1 to M3 and by 8% on M4 to M7. The ECO stage ran
on the routed bases as they stand now: the engine's final database, and the
top's final database after its scan ports were timed in functional mode.
The top's ECO reads the engine's ECO views, written from the engine's ECO
database with the updated wires.

The stage swaps every banned instance for its replacement in place,
legalizes with every unchanged cell locked, lets the router mend the nets
of the changed cells and fills the rows again. Repair runs only where the
extracted wires miss the 5 ps setup or 3 ps hold margin or a slew,
capacitance or fanout limit. Neither level needed any. A stage of its own
then compares the written database with the frozen one.

Engine
------

Synthesis already bars SLVT sequential cells, so every banned instance is a
weakest buffer, and most are the flow's hold buffers.

===================== =========== ==========
Banned cell           Replacement Instances
===================== =========== ==========
``BUFx2`` (LVT)       ``BUFx3``   12
``BUFx2`` (RVT)       ``BUFx3``   1,378
``BUFx4f`` (RVT)      ``BUFx6f``  1
Total                             1,391
===================== =========== ==========

From the stage's change report::

    instances        14760
    swapped          1391
    beyond swaps     0 (0.00%, limit 5%)
    banned left      0
    pins             0 of 610 changed
    macros           0 of 4 moved or changed

Slack in ps, worst of the functional mode. The flow's rows are its own
extraction with the updated rules, the sign-off rows the command's own.

================================== ======== ========
State                              SS setup FF hold
================================== ======== ========
Base, kit as released (sign-off)   41.0     9.9
Base, updated wires                33.0     10.3
Swapped, wires of the base         31.9     9.1
ECO, rerouted                      32.0     9.2
ECO, updated wires (sign-off)      36.7     7.5
================================== ======== ========

The router mended the 2,581 nets on swapped cells with no violation, wiring
fault or antenna left. The worst hold path is an input port
(``load_data[43]`` to ``load_data_q[43]``), whose hold buffer is now a
faster ``BUFx3``. The ECO configuration passes whole (SIGNOFF PASS, 28
checks), frozen included (ports, pins, pin order, outline, logic and clock
tree unchanged), with 0.36% static drop on VSS against the engine's 0.5%.
Its figures are recorded.

Top
---

================================= =========== ==========
Banned cell                       Replacement Instances
================================= =========== ==========
``BUFx2`` (LVT, RVT, SLVT)        ``BUFx3``   2,570, 12,142, 1,198
``BUFx4f`` (LVT, RVT, SLVT)       ``BUFx6f``  76, 822, 34
Total                                         16,842
================================= =========== ==========

::

    instances        55845
    swapped          16842
    beyond swaps     0 (0.00%, limit 5%)
    banned left      0
    pins             0 of 892 changed
    macros           0 of 8 moved or changed

================================== ======== ========
State                              SS setup FF hold
================================== ======== ========
Base, updated wires                -16.1    10.4
Swapped, wires of the base         53.2     8.2
ECO, rerouted                      53.0     8.1
ECO, updated wires (sign-off)      66.0     8.1
Flat, both ECO levels              42.9     8.2
================================== ======== ========

With the raised capacitance alone the frozen top misses by 16.1 ps on the
unload bus from engine 4 to the mid-spine registers. The swaps raise the
worst slack by 69 ps, because the repeater chains of the long spine wires
are ``BUFx2`` and ``BUFx4f`` that become ``BUFx3`` and ``BUFx6f``. The router
mended the 25,998 nets on swapped cells in 455 s with no violation, wiring
fault or antenna left. The flat row is the project's flat timing check on
both levels' ECO netlists and parasitics.

A whole run of the ECO configuration with ``--record`` passed all 30 of its
checks, frozen included, with DRC and LVS clean on the merged GDS and
0.40% static drop against the top's 2.5%. Its record check failed only on
the pending row for the record, which the run itself made stale. The row
was then removed and the figures committed (93afbe6).

Faults met on the way
---------------------

- The router's hold repair pads ends that meet the margin narrowly. On the
  engine it resized 365 cells and added 97 buffers (3.13% of the
  instances) where no end missed. Hold repair now mends only ends that
  miss.
- The engine's ECO views were written with an ideal clock, because the
  abstract script takes the clock tree as built only for a source named by
  its stage number. Every engine input then asked for 202 ps of hold at FF
  instead of 65. The top then read -86 ps of hold, and its repair added
  1,244 hold buffers. The views are now written from links that carry the stage's
  name.
- Repair on global-route estimates at the top resized 641 cells and added
  464 buffers for slew and load, where the extraction of the frozen wires
  shows every limit met. Repair now runs only where that extraction misses.
- Destroying the wires of every net on a swapped cell made the router
  route 25,998 nets of the top afresh, which took 1,830 s of processor
  time and left two rings of wire (a spare cell's tie net and a clock leaf
  net). The router now mends the nets from the wires that the incremental
  global route leaves (760 s), and a ring that remains is opened.

Checks of the stage
-------------------

Each check of the change stage was made to fail once, on a copy of the
engine's ECO database with one fault written into it, compared with the
frozen engine::

    faults           1 macros moved, changed or missing (u_fetch.u_data.u_macro)
    faults           1 pins changed (engine_id[2])
    faults           1 banned instances left (rebuffer21)
    faults           5.01% of instances changed beyond the swaps

The macro was moved by 1.08 um, one box of a pin by 0.216 um, one swapped
buffer was set back to ``BUFx2``, and 740 buffers were resized. Each run
exited 1.

Project checks
--------------

``make checks-eco`` passed 14 of its 15 checks on both levels' ECO
databases: scan shift of every chain, flat timing, clock insertion
(436.8 ps) and spread (41.3 ps over the clk registers), the SLVT share
(2.1% in the engine, 4.5% in the cluster), outlines, rows, channels, pin
edges, the four-state reset run and the refill loop. The engine's
utilization reads 46.0% against 54%, where the base reads 45.8%, because
the swaps add 20 um2 of cells. It stands in the pending list.

Not checked
-----------

- The change stage's checks were made to fail on engine copies only. The
  top's stage runs the same scripts.
- The top is timed in its own sign-off by the engine's ECO views. Paths
  inside the engines are timed flat only by the project's check.
- Before the engine's stages 7 to 11 were written again, the project's
  checks took its stage 6 as current and found no ECO database. Their first
  run went through a folder that linked only the final and ECO
  files, with the same results.
- The ECO ran on the bases without rebuilding them, since their stages are
  no longer current after later changes to the build files. The ECO's own
  stages were current against both bases when the sign-off runs started.
- Paths through the SRAMs rest on their typical-only views with a 10%
  derate and are estimates.
