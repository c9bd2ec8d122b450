Engine first synthesis and the result slot count
================================================

The plan estimated npc_engine at about 26,000 cells and sets RESULT_SLOTS,
within 4 to 12, to bring the engine nearest that count after the first
synthesis. The complete engine was synthesized at the slow corner with a
1,111 ps clock, once per slot count.

============ ========================= ===========================
RESULT_SLOTS Cells, first trial (3d0321b) Cells, flow settings (c308e20)
============ ========================= ===========================
4            8,695                     7,846
8            9,783                     8,649
12           10,614                    9,636
============ ========================= ===========================

The first trial used a plain command line with the LVT and RVT libraries.
The flow's settings add SLVT, keep registers and infer clock gates, which
explains the difference. One slot costs about 230 cells at the plan's
estimate and 200 to 250 here.

Decision: RESULT_SLOTS = 12 (b90da01), the setting nearest 26,000. More
slots than the 8 the throughput figures assume cannot lower throughput, and
the forwarding program uses four slots in two alternating pairs.

The engine is about 2.6 times smaller than planned. No logic was added to
reach a size. The consequence is in the floorplan: the 84 um data SRAM fixes
the core height at 86.4 um, the 1.5:1 rule then fixes the width, and cells
plus macros fill about 46% of that core against the 54% target. The miss is
listed in ``signoff/pending`` under ``utilization_npc_engine``.

The top's own logic came to 17,610 cells (7,983 registers) against 17,000
planned, at the first placement of npc_cluster (f97c747).
