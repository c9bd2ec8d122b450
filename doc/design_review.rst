Suleja-NPC design review
========================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it and recomputing its
budgets. Each finding below was shown with a failing case. Every fix is in
the specification, and each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-01
     - serious
     - Only the work half was mapped, so the next packet's lookups could not
       start early. An IPv6 LPM of 7 levels costs 7(L + 3) + 6 cycles, and
       with about 55 cycles of other work the 192-cycle budget held only for
       L of 15 or less. Slots beyond 2 bought nothing.
     - The loaded other half is readable, with a ``next loaded`` status bit.
       Both memory latencies are stated (16 and 24 in the workload, 64 at
       most), and the specification gives the per-protocol budget.
     - ``+test=workload`` with its two figures against the goals.
       ``+test=slots`` reads the next half and launches its lookups before
       ``DONE``.
   * - DR-02
     - serious
     - A return registered in one cycle released a load held in MEM, which
       read the slot register before the slot took the new data. A launch
       held on the same slot set pending as the return cleared it, and with
       clear winning a later load read stale data without stalling.
     - The returned data is bypassed into the MEM load on a slot match.
       Setting pending wins over clearing it.
     - ``+test=slots`` (launch and return on one slot in one cycle, return
       releasing a held load). The lookup slot model in ``make model``.
   * - DR-03
     - serious
     - With a flop on each side of the boundary and at mid-spine, about four
       unload words arrived after ready fell. A lookup request seen for one
       extra cycle was taken twice, and the second result overwrote the
       slot.
     - Boundary ports use credits or grants. Load and unload move whole
       packets, and a request is a one-cycle pulse counted once.
     - ``+test=backpressure`` with long and toggling header_out_ready stalls
       and a check of one memory request set per launch.
   * - DR-04
     - serious
     - The engine waited for half 1 while the distributor loaded packet 25
       into half 0. The watchdog counted from the switch and never fired,
       the order queue filled and input stopped for good.
     - One next-half pointer, half 0 after reset, used by both loading and
       switching. The watchdog counts from the end of the load.
     - ``+test=malformed`` with widely spaced headers. The completion model
       in ``make model``.
   * - DR-05
     - serious
     - ``addi x1; nop; nop; add x2, x1, x1`` read the register file in the
       cycle x1 was written, and no bypass covered distance 3.
     - Write-through register file (WB to ID).
     - ``+test=isa`` over every dependency distance from 1 to 4 for each
       source operand.
   * - DR-06
     - serious
     - A refill answered after a core reset alone was written into a new
       miss's line with a valid tag. Beats after a reset cut went to an
       unreset FIFO head. An old lookup tag 0 became the result of the
       first new lookup.
     - Both memories answer within 64 cycles. Responses during the reset, in
       the 64 cycles after it or with nothing in flight are dropped and
       counted, and both request valids stay low for those 64 cycles.
     - ``+test=reset_core`` with lookups and refills in flight and answered
       after the release, and an access in the first cycle after it. The
       lookup slot model in ``make model`` (window one cycle short fails).
       The four-state run with resets in mid-traffic (``make
       check-unknowns``).
   * - DR-07
     - serious
     - An APB read during a core reset held apb_ready low for the whole reset
       and could hang the bus. A core reset just after an answer gave mixed
       read data with no error, and a toggle handshake took the reset's
       acknowledge flip as the next answer.
     - The core's reset state is synchronized into ``pclk``, and such an
       access ends at once with apb_slverr and a dropped write. Four-phase
       handshake, each reset clearing its own end, and an unreset read data
       holding register.
     - ``+test=apb`` (access during a core reset). ``+test=reset_apb``
       (presetn during an access and during a handshake, access in the
       first cycle after).
   * - DR-08
     - serious
     - A core reset after beats 1 and 2 left the parser to send beats 3 and
       4 as a new header, so every later header was split. The traffic
       manager got two beats with no last. Ready and valid with a
       synchronous reset stayed live for a cycle after rst_n fell.
     - Headers are delimited by ``last``, and a header whose ``last`` is not
       on its fourth beat is dropped and counted. The traffic manager
       applies the same rule. Every valid and ready output is gated by the
       reset, retimed to the clock since DR-23, with a filler after the
       release since DR-24.
     - ``+test=reset_core`` in the middle of an input and of an output
       header. ``+test=malformed``.
   * - DR-09
     - serious
     - From an all-ones start, a slot's pending bit behind a clock gate that
       opened only on a launch or a return left reset at 1. The first launch
       stalled for good and the watchdog then failed every packet.
     - Every clock gate is held open while its reset is asserted.
     - Sign-off gate simulation from all ones. The four-state run (``make
       check-unknowns``), in which no control signal may be unknown after
       reset.
   * - DR-10
     - serious
     - The top came to 592.4 x 244.8 um, which is 2.42:1. At 592 x 237 the
       spine was 36 um, with 2,322 tracks for about 1,100 through-wires.
     - About 630 x 252 um, with 24 um end regions and a 52 um spine.
     - ``make check-targets`` on the top (outline ratio, two rows about the
       spine with its height, channel widths, pin edges). Global route
       overflow at the spine's middle.
   * - DR-11
     - serious
     - In a 90.4 um core the 11.2 um tag SRAM could only stand in front of
       the data SRAM's M4 pin face, blocking its read data or its address,
       control and clock pins.
     - The tag SRAM stands at least 6 um from that pin face behind a
       keep-out, with its own pins facing the fetch logic.
     - The engine's floorplan check (``make check-floorplan``) of keep-outs
       and macro orientation. The engine's global route.
   * - DR-12
     - serious
     - No engine pin carried the watchdog limit or the sequence number that
       the completion unit checks.
     - watchdog_limit, engine_enable and engine_error pins, and load_seq and
       unload_seq sidebands.
     - ``+test=errors`` (watchdog). The completion unit's sequence check in
       every run.
   * - DR-13
     - serious
     - One slot is about 230 cells, so 4 to 12 slots move the engine by
       about 3.5%. A count above the estimate would pick 4 slots and miss
       the throughput that assumes 8.
     - The rule stands (nearest the cell estimate within 4 to 12), and the
       throughput goals are not relaxed, so a setting below 8 must still
       meet them.
     - The engine's first synthesis (9,783 cells at 8 slots, 10,614 at 12,
       so 12 were set), then ``+test=workload``.
   * - DR-14
     - serious
     - 64 contexts of 173 bits came to about 11,100 flops, 65% of the top's
       17,000 cells, in the middle of the spine.
     - 16 contexts (4-bit tag), sized from about 9 in flight at 16 cycles.
       A context keeps only the key bits its operation uses. The RTL's
       contexts are 169 bits, 2,704 flops in all.
     - The cluster's first synthesis: 17,610 cells of its own against
       17,000 planned, with 7,983 registers.
   * - DR-15
     - minor
     - One key per bucket left about 11.5% of keys uninstallable at 25% load,
       and the bucket's two words were read one after the other.
     - Chained entries, with a chain pointer in the result word. The two
       words are requested back to back.
     - ``+test=mixed`` with hash collision chains of at least two.
   * - DR-16
     - minor
     - The engine figure left out the switch after ``DONE`` (about 3
       cycles), so 192 allowed about 24.4 at header_out.
     - The figure is the mean interval between successive hand-backs of one
       engine.
     - ``+test=workload``.
   * - DR-17
     - minor
     - A chain stitched by location could end on a synchronizer's first
       stage, which fails the crossings check after layout.
     - Synchronizer flops stay out of the chains.
     - Sign-off crossings on the routed levels. The chain trace in
       ``make check-floorplan``, which fails on a synchronizer flop in a
       chain. ``make check-scan`` shifts every chain.
   * - DR-18
     - minor
     - The ECO margin trial scaled only RC. The ban also turns SLVT flops
       into LVT (42.4 to 51.7 ps clock to output) and removes BUFx2, the
       flow's hold buffer.
     - The base uses the library as released. The margin trial swaps the
       banned cells as well as scaling RC.
     - The margin trial (``make margin-trial``) and its run record, before
       RTL freeze.
   * - DR-19
     - minor
     - A 1.0% and 2.0% split gave the top too little. The kit's own
       measurement was 2.7% at 1.6 W/mm2 with single-point bumps 50 um
       apart, against about 0.2% inside a block.
     - 0.5% for the engine and 2.5% for the top, with pad-sized feed points
       and a power estimate in the specification.
     - Sign-off ir at both levels.
   * - DR-20
     - minor
     - 550 ps stated as a mean left 50 ps to the 600 ps limit before derate
       and skew.
     - 550 ps is the latest arrival at SS with the late derate, with 250 ps
       at the top and 250 ps in the engine.
     - ``make check-clock``, the latest arrival and the spread over every
       register of the flat cluster, engines included.
   * - DR-21
     - minor
     - With the boundary and mid-spine registers a drain takes about 15
       cycles, not 10.
     - Still under 24. The RTL takes 18 cycles from one grant to the next,
       which the specification states.
     - ``+test=workload``.

Second review
-------------

A second reading of the plan against the requirements gave five more
cases. Each held for the plan as written, each now has a directed run, and
each needed a change to the design.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-22
     - serious
     - Both words of a hash entry carried the context number as their tag.
       A memory that returned the result word first had it compared with
       the key as if it were the stored key, and the chain was followed
       from the wrong word. A memory model with in-order returns per tag
       never showed it.
     - The tag is five bits, with the word in bit 4. A result word that
       arrives first waits in the context's early-result register.
     - ``+test=latency_max``, whose second part returns responses in any
       order and then holds every key word back until its result word has
       returned.
   * - DR-23
     - serious
     - The valid and ready outputs were ANDed with a reset that fell with
       the pin (DR-08), so they could fall inside a running neighbour's
       setup and hold window. A memory that keeps running through the cluster's reset
       could take a request in some of its flops and not in others. The
       same held for apb_ready and presetn.
     - The reset synchronizer catches the pin asynchronously and retimes
       its assertion as well as its release. The port gate falls at the
       same edge as the internal reset.
     - An edge checker in every bench run, which fails on any change of a
       valid, ready or APB output away from its clock's rising edge.
       ``+test=reset_core`` and ``+test=reset_apb`` with their resets at
       four phases of the period.
   * - DR-24
     - serious
     - A header cut after one to three beats on header_out ran into the
       next good header at the traffic manager, which dropped both as one
       frame of five to seven beats. A bench that checked only the
       cluster's own port passed.
     - Five filler beats with ``last`` on the fifth follow every core
       reset, so a cut header and the filler make a frame of six to eight
       beats, and the next header is kept.
     - ``+test=reset_core`` with cuts after one, two and three beats, and
       a traffic-manager model in the header sink that frames by ``last``
       only.
   * - DR-25
     - serious
     - The watchdog counted from the end of the load (DR-04). A healthy
       packet loaded about 104 cycles after a stuck one in the other half
       had only that gap left when it started, and came back with the error
       bit.
     - The count starts when the half becomes the work half. The single
       next-half pointer of DR-04 still guarantees the switch, so the
       order queue waits at most two limits on one engine.
     - ``+test=errors``, with a healthy header queued behind an endless
       program on the same engine.
   * - DR-26
     - moderate
     - A core reset shorter than a ``pclk`` period could go unseen on the
       APB side, and a longer one could let a cut write land after the
       access had ended with apb_slverr. The core side already waited for
       the request to fall, which held while a request was up. A write
       queued behind a read, with no request up at the reset, was still
       carried out after a reset of 1 to 7 ns.
     - The ``pclk`` side returns its sight of the core's down state, and
       the core side comes up only once that has arrived and the request
       is low.
     - ``+test=apb``, with the pulses of the case and a sweep of pulse
       start and width across a ``pclk`` period, on an idle bus and behind
       a read.


Release 1.1
-----------

The plan's section Release 1.1 was reviewed before the work started
(DR-27 to DR-31). Once the outlines of 1.1 were set and specified, the
changed floorplan was reviewed again, independently of its design, from
the requirements and the changed plan alone, by recomputing its derived
sizes (DR-32 to DR-35). The run names refer to ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-27
     - serious
     - A hold repair margin taken from the flat offset alone drops to about
       2 ps, while the ECO's swaps cost 1 to 3 ps of hold at FF on the
       endpoints that repair leaves at the margin. The 1.1 ECO then fails
       hold or needs more than 5% of its instances beyond swaps.
     - The margin is the flat offset plus the swaps' hold cost. The flat
       check's hold at the top's own registers equals the top's own (10.1
       ps, offset 0.0 ps, F1), and the swaps cost 1.3, 4.6, 0.2 and 0.9 ps
       in the margin trials U1 to U3 and P7. The top repairs hold with
       5 ps. The engine takes the same rule: offset 0 (S11), swaps 3.1 ps
       (S1 to S2) and 1.0 ps (P3's trial), so 4 ps.
     - Margin trials U1 to U3 and P7, TOP_HOLD line of the flat check (F1,
       L5), ECO sign-off of both levels in the release run (L2, L4) and
       their release bars (L9, L11).
   * - DR-28
     - serious
     - 1.0's top met the update's capacitance only because swapping weak
       repeaters on the return broadcasts gave back about 45 ps. Without
       edge buffering little is left to swap, and a 300 ps net reads 324 to
       336 ps after the update against the 320 ps limit.
     - Edge buffering stays on the nets at the engines' lookup and refill
       return and unload pins (5,080 nets at U3's global route). Every net
       is repaired for slew and capacitance with 12% in hand. Setup was
       repaired with 45 ps, because the trials put the capacitance's cost
       at 28 to 44 ps; trial P7 then showed the ECO recovering the update
       from a 30 ps margin as from 45 ps, and the top repairs setup with
       30 ps. The flow's final check of limits reads OpenROAD's extraction,
       which the router's own read 15% light on the net that failed S9.
     - Margin trials U1 to U3 and P7, limit report V1, ECO sign-off L4
       (electrical and slack) and its release bars L11.
   * - DR-29
     - minor
     - The top's chains are already ordered by clock leaf (1,196 leaves),
       so that step saves no hold buffers.
     - Hold buffers are counted by class on the 1.0 layout first
       (``make buffer-classes``). The leaves of a chain are walked from the
       latest clock arrival to the earliest, and hold repair takes the
       kit's delay cells.
     - Counts by class before and after in ``010_release_1_1.rst`` and
       ``011_release_1_1_closure.rst`` (V2, P4, P9), with the delay cells
       of each class.
   * - DR-30
     - minor
     - The 2.5:1 ratio and the engine row, not the spine, set the top:
       593.16 um rounds to 594.00 x 237.60 um, and any smaller spine
       setting is overridden.
     - The top is specified and fixed as 594.00 x 237.60 um (141,134 um2)
       with a 49.68 um spine.
     - Locked die-area goal of 141,135 um2 in sign-off S9 and L3.
   * - DR-31
     - minor
     - The least legal outline still misses 54% utilization, and it moves
       every pin, SRAM and bump feed point of a frozen outline.
     - 1.1 is a new freeze point. The die-area goals are locked at 11,059
       and 141,135 um2, the utilization miss stays listed with the routed
       figure, and the integration notes are reissued.
     - Locked goals in S1, S9, L1 and L3, ``signoff/pending``, integration
       notes.
   * - DR-32
     - serious
     - The bumps are centred on the die with the VSS grid offset by half a
       pitch in both directions. On 594.00 x 237.60 um only four rows of
       VSS bumps fit (48 against 60 of VDD, 1.0 had 60 and 65). At 1.0's
       186 mW each VSS bump carries 6.1 mA in place of 4.9 mA, and a
       rough estimate from the kit's figures puts the VSS drop near the
       top's 2.5% share.
     - The drop is measured by sign-off on the 1.1 top with the bumps as
       feed points before the grid is changed. The VSS grid can be offset
       in x alone, which keeps five rows of each net, if it misses.
     - Static IR drop of the top in S9, S10, L3 and L4.
   * - DR-33
     - minor
     - The 49.68 um spine gives 1,289 M2 tracks across its middle, but one in
       seven lies under a rail, and the grid's M2 to M7 stacks block M4 and
       M6 beside the rails every 2.7 um. The 1,753 nets that 1.0 counted
       across the middle would take 97% of M4 and M6 alone, and the die
       cannot grow without breaking the locked goal.
     - Judge the 1.1 top at global routing before routing it. If it
       overflows, take rows from the north and south margins.
     - Global route overflow of U1 to U3 and P5 to P9 (one or two gcell
       edges over, 0 router violations after detailed routing in C10, S9,
       P9 and L3).
   * - DR-34
     - minor
     - The specification said that no engine row reaches the west or east
       die edge. The two top rows pass over the data SRAM and its halo,
       which end at 84.711 um, and reach x = 0, and the top one also reaches
       the east edge.
     - The statement is corrected. The rails end at the die edge without
       forming supply pins, and the engines stand 9.882 um apart at the top.
     - Floorplan check (supply pins on M6 alone), sign-off DRC of the
       engine (S1, L1) and of the merged top (S9, L3). S3 failed on four M7
       straps that the grid had widened, fixed before S9.
   * - DR-35
     - minor
     - The west pins of the engine stand 0.1916 um apart, which leaves gaps
       of three tracks, and seven of the eight scan pins land one track
       (0.048 um) from a signal pin (five in 1.0).
     - The engine routes with no violation. The top's wires to these pins
       are judged by the router and by sign-off DRC.
     - Router violations and sign-off DRC of S1, S9, L1 and L3.


Release 1.2
-----------

The plan's section Release 1.2 (SRAM clock gating) was reviewed before the
work started (DR-36 to DR-40).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-36
     - serious
     - The tree step hung each SRAM clock pin on a twin of the nearest
       leaf, found by walking the pin's old net. Behind a gate that net
       holds only the gate's output, so the walk finds no leaf, and a step
       patched to walk past the gate would drive the SRAM from the ungated
       tree without an error.
     - The gate's clock pin is unhooked and hung, two tree levels above
       the nearest register leaf, and the gate-to-SRAM net is kept. The
       step stops on an SRAM pin without a gate of its own, and a check
       fails unless each SRAM clock pin is driven by its own gate.
     - ``checks/sram_clock_gates.sh`` in the engine's CI flow and in
       ``make checks`` (N5), seen failing on L1's database (V3); sign-off
       power on the workload (N1, N3).
   * - DR-37
     - serious
     - The register gates' ICGx2 on a 25 fF SRAM pin gives a 96 to 114 ps
       edge at TT against the 60 ps clock slew limit, and 82 to 95 ps of
       delay at SS.
     - The SRAM gates are an ICGx5 in a wrapper of their own. The routed
       engine reads 52 ps at SS on the SRAM pins (G6), and sign-off's clock
       slew is 38.8 ps at TT (N1). Sign-off's setup slack is +73.4 ps with
       no enable retimed (N1).
     - Sign-off clocks and electrical checks of the engine (N1, N2); the
       flow's limits report.
   * - DR-38
     - serious
     - A load-use cycle in the idle loop holds the pipeline with the data
       SRAM's chip enable still true. A gate enable that drops in hold
       misses that edge, and one that drops in the refill wait loses the
       beats.
     - Chip enable and gate enable are one signal,
       ``(running & ~hold) | beat_write`` for the data and
       ``(running & ~hold) | tag_write`` for the tag, so the clock runs in
       the refill wait.
     - Locked bench, all twelve runs, on the RTL and the netlists (N1, N3);
       the access check, which misses 278 tag edges an engine when the tag
       gate loses ``tag_write`` (V4).
   * - DR-39
     - minor
     - A retimed enable opens a gate where the access is then refused, and
       scan shift opens every gate, so a strict check of no edge without an
       access fails on a correct design.
     - Every enabled cycle must have an edge, in every mode. Edges without
       an access are counted outside shift against a bound stated from the
       design's enable (0, as no enable was retimed).
     - ``checks/sram_clocks.sh`` in CI and ``make checks``, each check seen
       failing on a stuck enable (V4).
   * - DR-40
     - minor
     - An idle engine spins in its wait loop, so its instruction cache
       does not stop, and loads and unloads are nine words each. The
       instruction cache saves only its hold fraction.
     - The estimate was restated from the measured rates: the fetch holds
       in 0.149 of its running cycles, and the prediction was 139.2 mW for
       the cluster.
     - Access rates and hold fraction from the workload run, sign-off
       power of the engine and the cluster (N1, N3).


Release 1.3
-----------

Three defects were found at the cluster's ports of release 1.2, each with
legal stimulus but the last (DR-41 to DR-43).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-41
     - serious
     - The core side came up on an acknowledgement that the ``pclk`` side
       had given to an earlier reset. It stayed up for three or four
       ``pclk`` cycles after a core reset, and after presetn, which forced
       it. A second core reset in that time came up at its release, before
       ``pclk`` had seen it, and a write raised behind it was carried out.
     - In the first cycle of each reset the core side sets an epoch bit
       against the copy that comes back from ``pclk``, so the bit flips as
       a reset begins. The
       ``pclk`` side copies it only while it sees the core side down, and
       presetn does not touch the copy. The core side comes up when the
       copy equals the bit and the request is low.
     - ``+test=reset_core`` (88 placements of a second pulse 36 to 60 ns
       after the first release) and ``+test=reset_apb`` (48 placements of
       a core reset in a write's setup cycle just after presetn). Both
       failed on 1.2's RTL.
   * - DR-42
     - serious
     - An access set up while the last one's acknowledge was still falling
       was started only in its access phase. presetn just after its setup
       cycle then cleared it before its request was raised, and a write
       whose setup cycle had ended was never done.
     - The access is taken in its setup cycle in any state and waits as
       pending, and its request is raised as soon as the acknowledge has
       fallen.
     - ``+test=reset_apb`` (48 placements of presetn after a write behind
       a read), which failed on 1.2's RTL.
   * - DR-43
     - moderate
     - The accelerator counted the requests in flight per context, so a
       response whose own tag had nothing in flight was taken when the
       other word of its context was. A direct read returned the stray
       data, and its context was reused while its request was still at the
       memory. Only a memory outside its rules sends such a response.
     - One in-flight bit per tag, set when the memory takes the request and
       cleared when its response is worked. A response is worked only when
       its own bit is set, and is otherwise dropped and counted.
     - ``+test=slots`` (four stray responses, counted in
       ``RESPONSES_DROPPED``), and the memory model's check in every run
       that no tag is issued while in flight. Both failed on 1.2's RTL.
