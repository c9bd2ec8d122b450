# Suleja-NPC packet-engine cluster

Suleja-NPC is the packet-engine cluster of a router network processor. A
cluster takes 64-byte packet headers from the parser on its west edge, hands
each one to one of eight RV32I engines, and returns the processed headers to
the traffic manager on its east edge in arrival order. The engines share a
lookup accelerator (CRC-32 hash for exact match, multibit trie for
longest-prefix match) on the chip's lookup memory and fetch their code through
a refill arbiter from the chip's instruction store. The engine is hardened
once and placed eight times under a top that holds the shared units. The
design is closed in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![Routed cluster: eight engines in two rows about the spine](doc/npc_cluster_layout.png)

The routed engine partition is in `doc/npc_engine_layout.png`.

## Targets and results

Every figure below comes from the release runs of release 1.2, commit
43b9908, each in a clean clone with an empty build folder. In the first,
`make signoff RECORD=1` rebuilt both levels and both ECOs, signed them off
with the record (N1 to N4), ran the project's checks (N5, N6) and built
the views (N7); `signoff run --release` then passed on the engine (N8),
and a machine stop ended the other three bar runs (N9 to N11). In the
second, `make signoff RELEASE=1` rebuilt everything against that record
and signed off all four configurations with the release bars (Q1 to Q4),
with the same figures, checks and views (Q5 to Q7). `make buffer-classes`
and `make equiv-final` ran on the layouts of both clones (N12, N13; Q8,
Q9). The record is `runs/012_release_1_2_sram_clock_gating.rst`, and the
layout pictures are of the release layouts. Commits after 43b9908 change
only documents, run records, the recorded figures and check scripts that
no build step reads (`make sram-arrivals`, the ECO default of
`checks/power_parts.py`). Slacks and clock figures are the sign-off
command's, on extracted wires, unless marked flat.

| Target | Limit | npc_engine | npc_cluster | Runs |
|---|---|---|---|---|
| Setup slack, SS, func | >= 0 at 1.111 ns | +73.4 ps | +53.6 ps (top, engines by their view); +60.5 ps flat | N1, N3, N5 |
| Hold slack, FF | >= 0 | +7.9 ps | +2.9 ps; +5.8 ps flat | N1, N3, N5 |
| Shift mode, 10 ns | setup and hold >= 0 | met | met | N1, N3 |
| Clock insertion (SS, late) | <= 600 ps at every register | 188 ps mean (engine alone) | 498.2 ps latest, 470.8 ps mean over all 38,636 clk registers and SRAM pins, engines included | N1, N5 |
| Clock skew | <= 100 ps | 17 ps (engine alone) | 46.5 ps over all clk registers, engines included | N1, N5 |
| Clock slew at typical | <= 60 ps | 38.8 ps (SRAM gates included) | 32.7 ps | N1, N3 |
| Header interval at header_out | <= 24 cycles | 20.65 cycles | 20.65 cycles | N3 |
| Engine cycles per packet | <= 192 cycles | 160.15 cycles | 160.15 cycles | N3 |
| Static IR drop | 0.5% engine, 2.5% top | 0.29% | 0.42% | N1, N3 |
| SLVT share | <= 25% of cells | 6.3% | 7.4% (engines included) | N5 |
| Utilization | 54% (engine) | 47.7%, missed and listed | 67.8% | N5, N3 |
| Die area (locked goals of 1.1) | <= 11,059 and 141,135 um2 | 11,058 um2, 128.79 x 85.86 um | 141,134 um2, 594.00 x 237.60 um | N1, N3 |
| Outline | 1.5:1 and 2.5:1 | 1.500:1 | 2.500:1 | N5 |
| Channels between partitions | <= 12 um | | 9.88 um | N5 |
| Refill loop, own part | <= 12 cycles + store latency | 10 cycles + store latency | | N5 |
| Cells | at most 20,000 and 34,000 synthesized | 12,554 placed, 9,685 synthesized | 19,826 synthesized | N1, N3 |
| Repair and hold buffers (1.2: no rise on 1.1) | 2,219 and 18,199 (1.1, L12) | 2,182 | **18,246**, a rise of 47, listed; no delay cell outside hold | N12 |
| Power, workload (locked goal of 1.2) | at most 155 mW at the cluster | 16.77 mW (14.26 mW SRAMs; 1.1: 22.56) | **139.25 mW** (1.1: 185.33); 139.66 mW after the ECO (1.1: 185.77) | N1, N3, N4 |
| Kit update ECO | 0 banned, < 5% beyond swaps, targets met on the new wires | 587 swaps, 0 beyond, 0 left, +66.1 ps / +7.8 ps | 7,533 swaps, 45 beyond (0.10%), 0 left, +50.1 ps / +3.1 ps; +52.5 / +7.0 ps flat | N2, N4, N6 |
| Sign-off | SIGNOFF PASS | **PASS** (base), **PASS** (ECO) | **PASS** (base), **PASS** (ECO) | N1 to N4 |
| Release bars | SIGNOFF PASS with --release | **PASS** (base), **PASS** (ECO) | **PASS** (base), **PASS** (ECO) | N8, Q1 to Q4 |

## Status

Release 1.2 is signed off at both levels, base and ECO: npc_engine,
npc_engine_eco, npc_cluster and npc_cluster_eco end SIGNOFF PASS in the
release run (N1 to N4), and with the release bars (Q1 to Q4). One of the
project's own scripts still misses its target (the engine's utilization,
47.7% against 54%, listed in `signoff/pending`), so the design as a whole
is not signed off.

Closed in release 1.2:
- Every SRAM is clocked by a gate of its own (ICGx5) only in the cycles
  that access it. The cluster's workload power is 139.25 mW against the
  locked goal of 155 mW (N3), 139.66 mW after the kit update (N4), from
  185.33 mW in 1.1. The engine's SRAM clock pins fell from 9.68 to
  3.92 mW; the stated SRAM figures (9.8 mW an engine) stay at full
  activity, as the requirements fix them for IR analysis.
- The instruction cache's chip enables became `(running & ~hold) |
  beat_write` and `(running & ~hold) | tag_write`. The locked bench passes
  unchanged on the RTL and the netlists of both levels (N1 to N4), with
  coverage and mutants.
- `make check-sram-clocks` (CI and `make checks`) shows that every
  chip-enable cycle clocks its SRAM and that no SRAM is clocked without an
  access, and binds the gated-clock check to the new gates. Each check was
  seen failing on an altered copy. It also kills the one sign-off mutant
  on the new enables that the locked bench cannot (the tag gate's enable
  stuck at 1).
- The tree step hangs each SRAM gate two levels above the nearest register
  leaf, so that the SRAM pins sit 9 to 13 ps before the registers' mean.
  `checks/sram_clock_gates.sh` (CI and `make checks`) fails unless every
  SRAM clock pin has a gate of its own; it fails on 1.1's engine.
- The top holds each port's buffer from detailed placement on, after the
  tree step's repair took two out in the first release run (M3).
- The top's kit-update ECO repairs hold with 7 ps in hand, covering the
  offset that sign-off read below the ECO's own timing (4.0 ps in N4,
  3.8 ps in 1.1).
- The clock spread over all registers is 46.5 ps, from 64.3 ps in 1.1.
- `make equiv-final` proves the routed netlists of both levels, base and
  ECO, against the RTL (N13). The views' manifest names 43b9908 without
  `-dirty` (N7).

Open:
- The top's repair and hold buffers are 18,246 against 1.1's 18,199 (N12),
  a rise of 47. The engine's fell from 2,219 to 2,182.
- The engine's utilization is 47.7% against 54%, listed in
  `signoff/pending`. The 84 um data SRAM at 1.5:1 sets the outline.
- The clock spread is 46.5 ps, not back to 1.1's first run's 39.1 ps, and
  every arrival is about 50 ps later than in 1.1 (470.8 ps mean). The
  late end is the lookup accelerator's gated storage rows, 18 ps after the
  engines' mean, behind trees four levels deep below their clock gates
  (Q10). Routing brought most of the top's tree 26 to 39 ps earlier than
  the tree step's estimate, and those branches 4 ps. Three settings of the
  top's tree builder gave the same tree and a fourth a wider spread (Q11
  to Q14).
- The top's hold at FF is +2.9 ps at sign-off (N3), +5.8 ps flat (N5).
- The SRAM access checks run on the RTL. In shift they cover one 64-cycle
  window with `scan_en` forced, and the netlist shift test does not watch
  the SRAM pins.
- The smaller die holds 48 VSS bumps against 60 of VDD (design review
  DR-32). The top's static drop is 0.42% (N3) against its 2.5% share.
- The clock-gate mutant of the engine's register file survives the
  sign-off draw, as in 1.1. The clock-gate check of `tb/run.sh` catches
  it, but the sign-off bench may not hold that check.
- The SRAMs have typical-only views, the locked top cell figure (34,000) is
  twice the plan's, and the scan-enable tree is judged by sign-off alone,
  as in 1.0.
- The flow's power estimate, which judged the changes at global routing,
  propagates a fixed input activity; only its clock part was used.


## Releases

Release 1.2 is commit 43b9908, release 1.1 is commit 39c8a7c and release
1.0 is commit 66aeab9. Each still builds its own layouts and views from
its own files. 1.2's first release run, at 18a6dd6, failed the top's port
buffer check and is superseded. No release tag is kept in the repository.
The deliverables, the make target that builds each, and the known misses
of every release are listed in `doc/release.rst`. The integration notes
(`doc/integration.rst`) give the pin rows, clock arrival at the port
registers, port budgets, supplies and bump feed points, the views for base
and ECO, and the reset and scan hookup of release 1.2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the wrappers (`common/`), the engine (`engine/`) and the top (`top/`) |
| `tb/` | the self-checking cluster testbench and behavioural SRAM models |
| `model/` | the reference model (instruction-set model, lookups) and the Murphi models |
| `firmware/` | the forwarding program and the test programs, RV32I assembly |
| `tests/` | the test-case generator, generated cases in `tests/cases/`, CI targets |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, settings per level |
| `eco/` | the kit update, the margin trial and the ECO stage |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys,
Debian's RISC-V binutils (for the test cases) and rumur (for `make model`)
must be installed, and the PDK must be at `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, which the project needs and
does not contain.

- `make test` runs what CI runs: the model tests, the function checks of
  both levels with coverage and mutants, the own bench with the clock-gate
  check, the SRAM clock checks, the engine flow through placement with its
  checks, the SRAM gate trace and the equivalence proof, and the early
  constraint run of the top. `.ci/run` on a fresh clone of cbd4243
  (release 1.2's record; its build files are 43b9908's), with an empty
  HOME, passed 7 of 7 steps in 733 s.
- `make place-engine`, `make route-engine`, `make gds-engine` and the same
  with `-cluster` build a level's stages into `build/`. A stage runs again
  only when the content of its inputs, settings or command changes.
- `make checks` runs the project's own scripts, and `make checks-eco` the
  same on the ECO databases. They judge a database current by the flow's
  own stamps.
- `make views` writes the hand-off views of both levels, base and ECO,
  into `build/views/` with a manifest.
- `make signoff RECORD=1` rebuilds both levels and their ECOs, runs the
  sign-off command on each and records the figures, then the project's own
  scripts and the views. The release runs took 2 h 13 min (N1 to N7)
  and, with `RELEASE=1`, 1 h 50 min (Q1 to Q7) on 15 cores, most of it in
  the top's two sign-off runs. Every step runs
  whatever an earlier one gave, and the last lines count the steps that
  passed and failed. `RELEASE=1` applies the release bars instead, which
  compare the figures with the record.
- `make equiv-final` proves a level's routed netlist against the RTL
  (`EQUIV_STAGE=12_eco` for the ECO), and `make buffer-classes` counts the
  repair and hold buffers of both levels by class, with the delay cells
  of each class (`CHECK_VARIANT=eco` for the ECO). `make sram-arrivals`
  reports the engine's clock arrivals at its registers, SRAM pins and SRAM
  gates.
- `make limits-engine` and `make limits-cluster` (part of `gds`) list the
  pins over the slew and capacitance limits of the final layout on
  OpenROAD's extraction; `eco-limits` does the same for the ECO.
- `make model` runs the Murphi models.
