Suleja-NPC integration notes
============================

The cluster is one hard block, placed twelve times on the chip. It takes
headers from the parser on its west edge, returns them to the traffic
manager on its east edge, reads the lookup memory and the instruction store
through its north edge, and has APB, clock, reset and scan on its south
edge. This note lists what the chip must provide around it. The ports and
registers are specified in *Suleja-NPC interfaces*, and the derivation of
the outline in *Suleja-NPC packet-engine cluster*, section Floorplan. This
edition of the notes is for release 1.3. Its outline, pin rows and bump feed
points are those of 1.1 (1.0's differ), the engine's views are those of
1.2, and the top's clock arrivals, power and timing views are new.


Outline and pins
----------------

The cluster is 594.00 x 237.60 um (1.0 was 625.05 x 250.02 um). Its signal
pins stand in rows on the four edges, in the cluster's own coordinates
(origin at the south-west corner), as the routed layout of release 1.1
places them:

========== ===== ================================== ===================== ======
Edge       Layer Pins                               Row                   Pitch
========== ===== ================================== ===================== ======
west       M4    header_in (195)                    y 104.844 to 132.780  0.144
east       M4    header_out (195)                   y 104.844 to 132.780  0.144
north      M5    lookup_req and lookup_rsp (173)    x 262.860 to 295.884  0.192
north      M5    refill_req and refill_rsp (163)    x 298.092 to 329.196  0.192
south      M5    pclk, presetn and APB (83)         x 280.140 to 295.884  0.192
south      M5    clk                                x 296.988
south      M5    rst_n, scan_en                     x 298.092, 298.284
south      M5    scan_in and scan_out (80)          x 82.908 to 510.252   pairs
========== ===== ================================== ===================== ======

The west and east rows stay at the middle of the spine (y 93.96 to
143.64 um). Each engine's four chains sit under its column, and the top's
own eight chains east of the middle. The pin shapes, with their exact
places, are in the LEF abstract of the views.


Memories
--------

Both memories must keep to these rules, which the cluster relies on to
drop stale responses after a core reset.

- Every response (lookup word or refill beat) arrives within 64 cycles of
  the cycle its request was taken.
- Exactly one lookup response arrives per request taken, with its tag.
  Lookup responses may arrive in any order.
- Refill lines arrive in request order as four beats, beat 0 first.
- Neither response has a ready, so the memory must never hold a response
  back for the cluster.

Both memories keep running through a core reset of the cluster. The cluster
drops every response that arrives while its rst_n is asserted and in the 64
cycles after the release, and keeps both request valids low over the same
window.

The cluster issues at most one lookup request per cycle, with at most 32
requests in flight on 16 contexts, and at most eight refill lines, one per
engine. The lookup tag carries the context in bits 3:0 and, in bit 4, the
word of a hash entry that the request reads, so no two requests in flight
share a tag. On the sustained workload a
cluster sends about 0.17 lookup requests a cycle (4.1 per header), and a
header of the worst kind causes 9.


Header framing
--------------

A header is four beats with the descriptor on the first and ``last`` on the
fourth. Headers are delimited by ``last``.

- The parser must send every header whole. If it cannot, the cluster drops
  any run of beats ending in ``last`` that is not four beats long and counts
  it.
- The traffic manager must apply the same rule. A core reset of the cluster
  can cut a header short on header_out, and that header must be discarded
  there.

After every core reset the cluster sends five filler beats, with data and
descriptor 0 and ``last`` on the fifth, ahead of any header. The beats of a
header cut short and the filler form one run of six to eight beats, which
the rule discards, and the next header is kept. The traffic manager
therefore needs no sight of the cluster's reset, and counts one discarded
run for every core reset, or one for several resets that come before the
filler is out.


Reset
-----

======== ======= ========================================== ==========================
Reset    Clock   What it resets                             Released
======== ======= ========================================== ==========================
rst_n    clk     engines, shared units, registers, counters synchronized on clk
presetn  pclk    the APB block's pclk side only             synchronized on pclk
======== ======= ========================================== ==========================

Both are asynchronous and active low at the pins, and the cluster retimes
both their assertion and their release to its own clocks, so its outputs
change only on clock edges. Each may be asserted alone, and no order is
required between them. A pulse of any width is caught. At power-up, assert both and
keep each asserted for at least 4 cycles of its clock with the clocks
running, because most flops have a synchronous reset that reaches them
through held-open clock gates.

The valid and ready outputs fall on the second clk edge after rst_n falls.
After rst_n is released, the top's logic leaves reset 4 cycles later and
the engines 6 cycles after that. The engines clear their cache tags (64
cycles) before their first fetch. The memory request valids stay low, and
responses are dropped, for the 64 cycles after the top's logic leaves
reset, which is 68 cycles after the pin. APB accesses end with apb_slverr
until the ``pclk`` side has seen the core side down since the reset began
and then up again, up to the third ``pclk`` edge after the release or the
sixth after the assertion, whichever is later. The configuration
registers are back at their reset values, so the table bases and the mask
must be written again before traffic that needs lookups.


Clocks
------

======= ========= ================================= ========================
Clock   Period    Pin                               Shift mode
======= ========= ================================= ========================
clk     1.111 ns  middle of the south edge          10 ns
pclk    10 ns     south edge, asynchronous to clk   10 ns
======= ========= ================================= ========================

pclk may stop between APB accesses, and the core runs on without it. After
a core reset in that time, the first access once pclk runs again may end
with apb_slverr.

The clk pin feeds a trunk to a root buffer in the middle of the spine, and
the tree is built from there. Run B5 (flat timing over both netlists of
release 1.3, SS, functional mode, late derate) measured these arrivals
from the clk pin:

============================== ========== ========== ========== =========
Registers                      Count      Earliest   Mean       Latest
============================== ========== ========== ========== =========
every clk register             38,639     337.5 ps   415.3 ps   433.7 ps
behind header_in               391        342.0 ps   404.7 ps   427.6 ps
behind header_out              199        346.1 ps   404.9 ps   427.6 ps
behind the lookup ports        220        350.1 ps   419.7 ps   427.6 ps
behind the refill ports        185        350.6 ps   421.1 ps   427.6 ps
============================== ========== ========== ========== =========

The earliest figures are early arrivals with the early derate. The count
includes the SRAM clock pins of the engines. The limits are 600 ps for the
latest arrival and 100 ps of spread between the late arrivals, and the
spread is 41.0 ps. At FF the means behind the four interfaces are 252.2,
257.8, 264.1 and 265.2 ps. The interfaces' means lie from 11 ps before to
6 ps after the mean over all registers (7 ps before to 13 ps after in
1.2, N5). The top was synthesized and placed afresh, and against 1.2
(N5: 470.8 ps mean, 498.2 ps latest) every arrival is about 55 ps earlier,
so a neighbour balanced to 1.2's mean must move with it. After the kit update
the mean rises by about 10 ps (425.0 ps mean, 443.8 ps latest, B6).
The neighbours' port registers must be balanced to the
mean arrival over all registers, because the port budgets below count from
it.
The flat check prints the rows again in each mode and corner
(``PORT_ARRIVALS`` lines of its reports).

============== ========================= ==========================
Interface      Outside delay allowed     Neighbour
============== ========================= ==========================
header in      450 ps                    parser
header out     500 ps                    traffic manager
lookup memory  550 ps                    lookup memory
instruction    550 ps                    instruction store
APB            4.0 ns of pclk            system bus
============== ========================= ==========================

Every input has a hold budget of 0 ps from the same mean arrival. The
cluster's input hold is repaired against a reference 15 ps earlier, which
covers the engines' registers pulling the flat mean earlier at FF (13.3 ps
in run C8). The flat hold at FF is +7.8 ps in B5, where the top alone
reads +9.7 ps (B3), and +7.7 ps after the kit update (B6).


Supplies and bumps
------------------

The cluster has one supply pair, VDD (0.63 V at SS) and VSS. Both are pins on the
M9 straps of the top's mesh (1.6 um wide, 6.25 um pitch). The chip's bumps
must sit on a 50 um grid for each net, the VSS grid offset by half a pitch
in both directions, with a 16 um pad centred over three straps of its own
net. On the 1.1 die this places 60 VDD bumps (five rows of 12) and 48 VSS
bumps (four rows of 12), against 65 and 60 on 1.0's die. The feed points
that sign-off uses, 12 a bump in the cluster's own coordinates, are listed
in the sign-off configuration's sources file
(``signoff/npc_cluster_sources.toml``), which ``make power-sources-cluster``
writes from the grid.

Static IR drop is held to 3% of VDD over both levels, 0.5% in the engine
and 2.5% in the top. Run B3 read 0.42% at the top with 48 VSS bumps, and
run B1 0.29% in the engine, on the workload's activity, with the cluster
at 139.19 mW (139.25 mW in 1.2; 185.33 mW, 0.56% and 0.36% in 1.1). These figures rest on
the SRAMs' stated power (4.0, 2.5 and 0.8 mW a macro), which sign-off
counts at full activity and which has only a typical corner, so they are
estimates. With the SRAM clocks gated, a cluster's current follows its
memories' access rates more than in 1.1, and the stated figures cover a
memory at every cycle.


Views
-----

``make views`` writes the hand-off views of both levels, base and ECO, into
``build/views/`` with a manifest that names each file's level, variant,
corner and commit.

=============== ============================================ ===========================
Variant         Use                                          Engine views inside
=============== ============================================ ===========================
base            the design as signed off at the kit it was   base
                built with
eco             the design after the kit update, for a chip  the engine's own ECO
                on the updated kit
=============== ============================================ ===========================

Each variant has the merged GDS, a LEF abstract, Liberty models at SS, FF
and TT, the final netlist and one with supply connections, SPEF for each
extraction corner, and the SDC of both modes. The Liberty models are
written one corner per session, from constraints without a driving cell,
so a model carries no other corner's delays and no port driver. The SRAMs
have a typical view only, so every arc through an SRAM is an estimate at
SS and FF, derated as the constraints state.

The views of release 1.3 are built by the release run (B7), 40 files whose
manifest names c0cdec8. The engine's equal 1.2's in timing and layout,
since its layouts are 1.2's. The top's replace 1.2's as a whole: the
outline and the pins are 1.1's, but the timing, the netlists and the
layouts differ. The top's own flow and its sign-off runs (B3, B4) read the
engine's Liberty and LEF views, base for B3 and the engine's ECO views for
B4. The flat timing check (B5, B6) reads neither: it links both final
netlists with their SPEF.


Scan
----

The cluster has 40 chains, shifted at 100 MHz with scan_en at 1. Chains 0
to 7 are the top's own, and chain 8 + 4e + c at the cluster's ports is chain
c of engine e (e from 0 to 7, c from 0 to 3). The top's chain 7 holds the
``pclk`` flops and is shifted by pclk, while every other chain is shifted
by clk, so both clocks must run during shift. The reset synchronizers
and the clock-crossing synchronizers are not scanned.


APB map
-------

The cluster's registers take 4 KB of the APB space (apb_addr[11:0]). The
register map is in *Suleja-NPC interfaces*, section APB registers. An
access outside it ends with apb_slverr.


Known weaknesses
----------------

- The SRAMs have typical-only timing and power views and no layout. Their
  arcs at SS and FF are the typical ones with a wider derate, and DRC and
  LVS take them as black boxes.
- Flat hold at FF is +7.8 ps on the base (B5) and +7.7 ps after the kit
  update (B6). Sign-off of each level alone gives +7.9 ps in the engine
  (B1) and +9.7 ps at the top (B3), and +9.8 ps at the top after the kit
  update (B4).
- The port registers behind the four interfaces are clocked from 11 ps
  before to 6 ps after the mean over all registers (B5), within the port
  skew bound that sign-off checks (21.5 ps at SS, B3).
- The scan-enable tree is held by case analysis in both modes. The top's
  design repair and the limits report lift that case analysis to see its
  slew; the engine's repair does not, and its tree is judged by sign-off
  and the limits report.
- The core side of the APB block cannot come up after a core reset while
  ``pclk`` is stopped, so APB accesses end with apb_slverr until it runs
  again (Reset).
- The engine fills 47.7% of its core against the 54% of its specification.
  The outline is set by the 84 um data SRAM at 1.5:1, so the cluster is
  larger than its logic needs.
- The Liberty model of the cluster leaves out exceptions to internal pins,
  so the clk to pclk crossing arcs in it are tighter than the constraints.
