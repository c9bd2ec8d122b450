Suleja-NPC integration notes
============================

The cluster is one hard block, placed twelve times on the chip. It takes
headers from the parser on its west edge, returns them to the traffic
manager on its east edge, reads the lookup memory and the instruction store
through its north edge, and has APB, clock, reset and scan on its south
edge. This note lists what the chip must provide around it. The ports and
registers are specified in *Suleja-NPC interfaces*, and the outline and pin
rows in *Suleja-NPC packet-engine cluster*, section Floorplan.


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
run for every core reset.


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
until the core's state has crossed into ``pclk``, about two ``pclk`` cycles
after the release. The configuration registers are back at their reset
values, so the table bases and the mask must be written again before
traffic that needs lookups.


Clocks
------

======= ========= ================================= ========================
Clock   Period    Pin                               Shift mode
======= ========= ================================= ========================
clk     1.111 ns  middle of the south edge          10 ns
pclk    10 ns     south edge, asynchronous to clk   10 ns
======= ========= ================================= ========================

The cluster's insertion delay from the clk pin to its registers is built to
500 ps at their mean, with the latest register by 550 ps, at most 600 ps,
and 100 ps of skew at SS with the late derate. The neighbours' port
registers must be balanced to the cluster's mean arrival, because the port
budgets count from it.

============== ========================= ==========================
Interface      Outside delay allowed     Neighbour
============== ========================= ==========================
header in      450 ps                    parser
header out     500 ps                    traffic manager
lookup memory  550 ps                    lookup memory
instruction    550 ps                    instruction store
APB            4.0 ns of pclk            system bus
============== ========================= ==========================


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
