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

Every figure below comes from the release run of commit 66aeab9 (tag
`v1.0`): one `make signoff RECORD=1` from a clean clone into an empty
build folder, which rebuilt both levels and both ECOs, ran the sign-off
command on each, then the project's own checks and the hand-off views
(runs R1 to R6 in `runs/runs.rst`, record `runs/009_closure.rst`). The
clone started at db766c5, and the ECO stages were run again at 66aeab9,
whose only change lets the ECO call the router again.
Slacks and clock figures are the sign-off command's, on extracted wires,
unless marked flat.

| Target | Limit | npc_engine | npc_cluster | Runs |
|---|---|---|---|---|
| Setup slack, SS, func | >= 0 at 1.111 ns | +58.3 ps | +40.6 ps (top, engines by their view); +20.6 ps flat | R1, R3, R5 |
| Hold slack, FF | >= 0 | +6.5 ps | +9.5 ps; +8.5 ps flat | R1, R3, R5 |
| Shift mode, 10 ns | setup and hold >= 0 | met | met | R1, R3 |
| Clock insertion (SS, late) | <= 600 ps at every register | 181 ps mean (engine alone) | 465.6 ps latest, 423.3 ps mean over all 38,636 clk registers, engines included | R1, R5 |
| Clock skew | <= 100 ps | 17 ps (engine alone) | 69.3 ps over all clk registers, engines included | R1, R5 |
| Header interval at header_out | <= 24 cycles | 20.65 cycles | 20.65 cycles | R3 |
| Engine cycles per packet | <= 192 cycles | 160.15 cycles | 160.15 cycles | R3 |
| Static IR drop | 0.5% engine, 2.5% top | 0.43% | 0.39% | R1, R3 |
| SLVT share | <= 25% of cells | 1.6% | 5.7% (engines included) | R5 |
| Utilization | 54% (engine) | 45.6%, missed and listed (best legal outline 48.4%, T2) | 68.8% | R1, R5 |
| Outline | 1.5:1 and 2.5:1, fixed | 136.08 x 90.72 um | 625.05 x 250.02 um | R5 |
| Channels between partitions | <= 12 um | | 9.94 um | R5 |
| Refill loop, own part | <= 12 cycles + store latency | 10 cycles + store latency | | R5 |
| Cells | at most 20,000 and 34,000 synthesized | 13,222 placed, 9,562 synthesized | 19,854 synthesized | R1, R3 |
| Power, workload | estimate only in the plan | 22.6 mW (20.0 mW SRAMs) | 186 mW | R1, R3 |
| Kit update ECO | 0 banned, < 5% beyond swaps, targets met on the new wires | 1,307 swaps, 0 beyond, 0 left, +50.2 ps / +6.1 ps | 15,746 swaps, 0 beyond, 0 left, +40.1 ps / +9.4 ps; +30.7 / +8.8 ps flat | R2, R4, R6 |
| Sign-off | SIGNOFF PASS | **PASS** (base), **PASS** (ECO) | **PASS** (base), **PASS** (ECO) | R1 to R4 |
| Release bars | SIGNOFF PASS with --release | PASS (base), PASS (ECO) | not run (base), not run (ECO) | R7, R8 |

## Status

Every level and both ECOs end SIGNOFF PASS in the release run (R1 to R4),
and the release bars pass on the engine and its ECO (R7, R8). The release
bars were not applied to the top and its ECO, whose runs take an hour each
and did not fit after the release run. One of the project's own scripts
still misses its target (the engine's utilization), so the design as a
whole is not signed off.

Closed:
- RTL of both levels, the cluster testbench (12 runs, all passing, 99.8%
  of the cluster's lines and 99.8% of its branches), with directed
  checks for the refill rule after a taken branch, the watchdog against a
  store, and every clock gate. Mutants are above both bars at both levels
  (engine 96.7% / 100%, cluster 100.0% / 100% of all and control draws).
- Both levels from synthesis to GDS with fixed outlines, signed off with
  DRC and LVS, and their ECOs for the kit update (R1 to R4).
- Flat hold at the top's inputs, now repaired against the flat reference
  (+0.7 ps in C8, +8.5 ps overall in R5 with the worst inside an engine).
- The project's own scripts judge freshness by the flow's stamps, and pass
  14 of 15 on the base (R5) and 14 of 15 on the ECO (R6).
- Hand-off views of both levels, base and ECO, built by `make views` (R6),
  with the integration notes in `doc/integration.rst`.

Open:
- The engine's utilization is 45.6% against 54%, listed in `signoff/pending`.
  The least legal landscape outline reaches 48.4% (T2), and a portrait
  engine that reaches 54.1% (T3) needs a top off 2.5:1. No outline is
  adopted.
- The release bars on npc_cluster and npc_cluster_eco were not run.
- One mutant of the engine's draw survives (register x7's inverted clock
  gate). The clock-gate check of `tb/run.sh` catches it, but the sign-off
  bench may not hold that check.
- `make test` was not timed on the release clone, since the machine was
  busy with the release run. CI's own run of the previous landing took
  712 s.

## Release 1.0

Release 1.0 is commit 66aeab9. The deliverables, the make target that
builds each, and the known misses are listed in `doc/release.rst`. The
integration notes (`doc/integration.rst`) give clock arrival at the port
registers, port budgets, supplies and bump feed points, the views for base
and ECO, and the reset and scan hookup.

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
  check, the engine flow through placement with its checks and the
  equivalence proof, and the early constraint run of the top.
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
  scripts and the views (about two and a half hours on 15 cores).
  `RELEASE=1` applies the release bars instead, which compare the figures
  with the record.
- `make model` runs the Murphi models.
