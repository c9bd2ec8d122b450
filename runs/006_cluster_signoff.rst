Top routing and first whole sign-off
====================================

The top was routed on M1 to M7 with the eight engine layouts merged into its
GDS (6491761, 7fc886b). clk runs as a trunk from its south pin through the
middle channel to a root buffer at the middle of the engines' clock pins,
and the tree below it takes each engine's own tree delay into the balance.

The first sign-off run without the decks (C3) failed on four items::

    hold/shift/SS: -0.055396 ns, scan_in[3] to u_apb.core_rdata[22]$_DFF_P_/SI
    slew/func/SS: 39 pins over; worst scan_en_buffer_0_352/A 0.3487 ns (at most 0.32)
    structure: 10 constant outputs not listed ... lookup_req_addr[0] ...
    levels: build/signoff/npc_engine/report.json says FAIL

The scan ports were false-pathed in functional mode, so the flow's hold
repair, which runs in that mode, never saw the first flop behind each scan
input. They are now timed as every other port (7fc886b). The scan enable
tree is driven by BUFx6f, whose stronger edges keep its buffer inputs under
the 320 ps limit. The constant outputs are the aligned low address bits of
the lookup and refill requests, listed with ``apb_addr[1:0]`` (b896db7).
The engine's own run then passed (E6).

The whole run (C5, started at ff7c3eb) passed every check but the record::

    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL npc_cluster

=================== =========== ==========
Figure              C3          C5
=================== =========== ==========
Setup (SS)          +51.4 ps    +51.4 ps
Hold (FF)           +9.9 ps     +9.9 ps
Shift hold (SS)     -55.4 ps    met
Slew misses         39          0
IR drop (2.5%)      0.40%       0.40%
Power (workload)    187 mW      187 mW
DRC                 not run     0
Verdict             FAIL        FAIL (record only)
=================== =========== ==========

Flat timing over the hierarchy (``make checks``) reads +25.9 ps of setup at
SS and +10.2 ps of hold at FF, and the latest clock arrival over all 37,247
clk registers is 428.1 ps with 41.7 ps of spread. The top's timing in the
sign-off run reads each engine through its Liberty view, so its slack leaves
out paths inside the engines, which the engine's own run and the flat check
cover. The record row is not written yet, because a whole run with
``--record`` takes about an hour.
