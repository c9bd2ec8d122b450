Engine clock tree, routing and first sign-off
=============================================

The back end adds the clock tree, global and detailed routing, fill and the
GDS merge (0b22188). The SRAM clock pins are taken off the net before the
tree is built and hung on the register tree afterwards, and the scan chains
are reordered by clock leaf after the tree.

============ ========= ============== =========== ==========
Stage        Setup ps  Hold ps SS/FF  Overflow    Area um2
============ ========= ============== =========== ==========
8_cts        45.1      25.7 / 8.2     n/a         5,270
9_global     33.2      27.6 / 10.1    0           5,313
10_detail    37.1      29.9 / 10.1    0 markers   n/a
11_final     36.8      29.9 / 10.2    0 markers   5,313
============ ========= ============== =========== ==========

Reordering the chains by leaf cut the fast-corner hold failures on scan
inputs from 580 to 69 and the hold buffers from more than 2,505 to 1,399.

The first whole sign-off run failed on three items::

    structure: 6 constant outputs not listed ... refill_req_addr[0] ...
    ir: drop/VSS: 0.64271 % (at most 0.5), 4.5 mV at u_fetch.u_tag.u_macro
    record: no row in runs/signoff.csv

The six constant outputs are the refill address's low bits, tied to zero by
the 64-byte line alignment, and are now listed. The tag SRAM's drop came
from the M5 straps over the SRAMs at 2.16 um pitch; at 1.08 um (50eef7a)
it fell to 0.36%. The two scratchpad SRAMs were moved 0.2 um apart because
their abutted M4 supply edges were flagged by the router.

=================== ============ ===========
Figure              First run    5e637dc
=================== ============ ===========
Setup (SS)          41.0 ps      41.0 ps
Hold (FF)           9.9 ps       9.9 ps
IR drop             0.643%       0.358%
Clock latency (SS)  n/a          181 ps
Clock skew          n/a          18 ps
Utilization         n/a          45.8%
Power (workload)    n/a          22.75 mW
DRC                 0            0
Verdict             FAIL         OPEN (record)
=================== ============ ===========

Not checked: the SRAMs have typical timing views only, so paths through them
are estimates, and they have no layout, so DRC and LVS treat them as black
boxes. ASAP7 has no antenna rules.

Second whole run
----------------

With the record written and its pending row removed, the whole run on the
same layout (b896db7) passed::

    PASS  slack        42 of 42 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  clocks       10 of 10 items passed, 324 s
    PASS  gatesim      24 of 24 items passed, 539 s
    PASS  mutants      2 of 2 items passed, 572 s
    PASS  drc          3 of 3 items passed, 581 s
    PASS  ir           2 of 2 items passed, 716 s
    SIGNOFF PASS npc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
