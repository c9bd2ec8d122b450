ECO margin trial and first ECO of the engine
============================================

The late kit update bans every SLVT flip-flop, latch and clock gate and the
weakest drive of every buffer and inverter family, and raises wire
capacitance by 12% on M1 to M3 and 8% on M4 to M7. Design review DR-18 asks
that the base keep the margin that a trial with both parts shows the update
will cost. The trial ran on the engine at global route and on its routed
final database, then the ECO stage itself ran on that final database and
was signed off with the updated kit.

Derived kit
-----------

``make kit-update`` writes the updated layer values, extraction rules and
technology LEF into ``build/kit_update`` from the installed ASAP7 platform.
The kit's technology LEF holds no wire values, so the derived LEF adds the
updated capacitance of M1 to M7 and states no resistance, as before. The
coupling and ground capacitance of every extraction table on M1 to M7 is
scaled, and the resistance column and the resistance-only tables are kept.
Extracted on the routed engine, the total net capacitance rose from
18.25 pF to 20.03 pF (9.8%) and the total resistance stayed at exactly
5.036 MOhm.

The banned list is read from the slow-corner Liberty files of every flavour.
A family is a name stem with its function, so ``BUFx4f`` is a family apart
from ``BUFx2``. The weakest member has the highest drive resistance, and
members within 2% of it count as equal, in which case the smallest is taken.
This picks ``HB1xp67`` among the hold buffers, which share one output stage
(17.39 to 17.58 kOhm). ``families.tsv`` lists every member with its figures.

========================== ======= ===============================================
Kind                       Cells   Replacement
========================== ======= ===============================================
SLVT flip-flop             26      LVT cell of the same name (9 are multi-bit)
SLVT latch                 6       LVT cell of the same name
SLVT clock gate            10      LVT cell of the same name
Weakest buffer             12      BUFx3, BUFx6f, HB2xp67 in the same flavour
Weakest inverter           8       INVxp67, CKINVDCx6p67 in the same flavour
========================== ======= ===============================================

The weakest cells are ``BUFx2``, ``BUFx4f``, ``HB1xp67``, ``INVxp33`` and
``CKINVDCx5p33`` in the L, R, SL and SRAM flavours. Ten dont_use patterns
cover exactly these 62 cells among all cells of the kit.

``make check-kit-update`` compares each derived file with the kit line by
line. With M4 to M7 scaled by 1.12 in place of 1.08 it reported 2,127
faults and exited 1. With one hold buffer taken off the list it reported 4.

Trial
-----

``make margin-trial-engine`` times the latest database in one session per
corner with the functional constraints (5% derates, 35 ps setup and 10 ps
hold uncertainty). Global routes are estimated from their guides, and routed
metal is extracted with each set of rules before any swap, so the swapped
states read the same wires. The swaps are made in place, without
legalization.

The engine's synthesis already bars SLVT sequential cells, so every banned
instance is a weakest buffer, and most are the flow's hold buffers.

=================== ============= ==========
Banned instances    Global route  Final
=================== ============= ==========
BUFx2 (L, R, SL)    13, 1170, 1   13, 1418, 1
BUFx4f (R)          2             2
Total               1,186         1,434
=================== ============= ==========

Slack in ps, worst of the functional mode:

================ ======== ========= ============ ============
State            SS setup SS hold   FF setup     FF hold
================ ======== ========= ============ ============
*Global route*
Kit as released  35.6     28.0      307.3        8.6
Capacitance      24.7     29.3      301.6        8.7
Both             26.4     29.3      304.1        8.7
*Final, extracted*
Kit as released  41.2     35.2      321.5        11.7
Capacitance      37.9     34.7      317.3        11.7
Both             37.9     34.7      319.8        11.7
================ ======== ========= ============ ============

TNS stayed at zero in every state. An earlier global route of the same RTL
lost more, 39.6 to 25.8 ps of setup at SS and 10.6 to 7.6 ps of hold at FF,
because the faster hold buffers gave back 7 ps of hold at SS there.

The worst setup paths after the update end in ``u_core.target_e`` (37.9 ps at
SS). The worst hold paths at FF are scan inputs of the lookup result slots
(``u_lookup.gen_slot[6].value[76]/SI``, 11.7 ps), which hold buffers don't
touch.

The base should keep 15 ps of setup at SS and 3 ps of hold at FF at global
route beyond sign-off for the update. The flow's repair margins (20 ps and
8 ps) cover both.

ECO on the routed engine
------------------------

``make eco-engine`` swapped the 1,434 banned instances, repaired on the
updated wires and rerouted only the nets of changed cells::

    eco: 1434 banned instances swapped (weakest_buffer 1434)
    eco: 32 of 13219 instances changed beyond the swaps (0.24%, limit 5%): 10 added, 22 resized, 0 removed
    eco: 2715 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

==================== =========== ===========
Updated kit          Frozen base After ECO
==================== =========== ===========
SS setup (ps)        37.9        37.6
FF hold (ps)         11.7        11.7
Banned instances     1,434       0
Router violations    0           0
==================== =========== ===========

Sign-off of the ECO configuration read 41.7 ps of setup and 11.6 ps of hold
slack, and passed slack, frozen (ports, pins, pin order, outline, logic and
clock tree), equivalence, routing, DRC and LVS. It failed four checks, none
of them on the ECO's changes:

- structure lists six constant outputs (``refill_req_addr[0]`` and more),
  as the base configuration will.
- gatesim fails the ISA run on the synthesized netlist as well as the final
  one, so the fault lies before layout.
- ir reads 0.643% on VSS at the tag SRAM against the engine's 0.5%. The
  base configuration reads the same figure on the frozen base, so the grid
  falls short there, and the derived LEF, which states no resistance, leaves
  the drop as it was.
- record has no row for the ECO yet.

With the change limit set to 0.1%, the stage failed as it should
(``eco: FAILED, 0.24% of instances changed``).

This ECO ran on an engine base that was later routed again (the scratchpad
gap, the strap pitch and the whole back end changed), so its figures hold
for that base only. The record of the ECO of both levels covers the
current bases.

Trial on the current routed bases
---------------------------------

The trial ran again on the final databases of both levels as they now
stand, with the engine's base views at the top. Slack in ps, worst of the
functional mode:

================ ======== ======== ======== ======== ======== ======== ======== ========
State            Engine                              Top
---------------- ----------------------------------- -----------------------------------
\                SS setup SS hold  FF setup FF hold  SS setup SS hold  FF setup FF hold
================ ======== ======== ======== ======== ======== ======== ======== ========
Kit as released  36.8     29.9     320.7    10.2     24.8     30.1     280.2    10.2
Capacitance      33.0     29.2     316.9    10.3     -12.7    31.9     275.8    10.4
Both             31.9     29.2     319.4    9.7      53.2     31.9     281.9    8.2
Swaps alone      35.8     29.9     323.2    9.3      68.4     30.1     286.0    8.1
================ ======== ======== ======== ======== ======== ======== ======== ========

The engine has 1,391 banned instances (``BUFx2`` 12 LVT and 1,378 RVT,
one RVT ``BUFx4f``) and the top 16,842, all of them weakest buffers. The
raised capacitance alone takes 37 ps of setup from the top, which then
misses by 12.7 ps. The ECO stage's timing of the same state puts the worst
paths on the unload bus from the engines to the mid-spine registers. The
swaps give that back and more, because the faster ``BUFx3``
drive the repeater chains of those long wires. Hold at FF loses 2 ps at the
top, where the swapped hold buffers are faster. Every margin holds once
both parts of the update are applied, so the base needs no more margin
than the flow already keeps.

Not checked
-----------

- The trial times the functional mode only, and SS and FF only.
- Swaps in the trial are not legalized, so wires to grown cells are those
  of the old cells.
- The first ECO above ran only on the engine, and its checks for a moved
  macro or pin and for banned cells left were not seen to fail then.
- The figures above rest on the SRAMs' typical-only views with a 10% derate,
  so paths through the SRAMs are estimates.
