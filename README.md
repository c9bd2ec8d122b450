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

Every figure below comes from the release run of release 1.1, commit
3c5f19c, in one clean clone with an empty build folder. `make signoff
RECORD=1` at fff9ad4 rebuilt both levels and both ECOs and signed off the
engine and its ECO (S1, S2), whose layouts and inputs are the same at
3c5f19c. Its top failed DRC on four widened M7 straps (S3), so the top's
grid was fixed at 3c5f19c, the top and its ECO were rebuilt in that clone,
signed off with the record (S9, S10), and the project's checks and the
views were run on them (S11 to S13). The release bars followed on the
engine and its ECO (S7, S8). The record is `runs/010_release_1_1.rst`, and
the layout pictures are of the release layouts (3c5f19c). Slacks and clock figures
are the sign-off command's, on extracted wires, unless marked flat.

| Target | Limit | npc_engine | npc_cluster | Runs |
|---|---|---|---|---|
| Setup slack, SS, func | >= 0 at 1.111 ns | +51.7 ps | +32.5 ps (top, engines by their view); +42.4 ps flat | S1, S9, S11 |
| Hold slack, FF | >= 0 | +8.7 ps | +8.8 ps; +9.3 ps flat | S1, S9, S11 |
| Shift mode, 10 ns | setup and hold >= 0 | met | met | S1, S9 |
| Clock insertion (SS, late) | <= 600 ps at every register | 190 ps mean (engine alone) | 449.4 ps latest, 423.6 ps mean over all 38,629 clk registers, engines included | S1, S11 |
| Clock skew | <= 100 ps | 18 ps (engine alone) | 39.1 ps over all clk registers, engines included | S1, S11 |
| Header interval at header_out | <= 24 cycles | 20.65 cycles | 20.65 cycles | S9 |
| Engine cycles per packet | <= 192 cycles | 160.15 cycles | 160.15 cycles | S9 |
| Static IR drop | 0.5% engine, 2.5% top | 0.36% | 0.57% | S1, S9 |
| SLVT share | <= 25% of cells | 2.7% | 5.8% (engines included) | S11 |
| Utilization | 54% (engine) | 48.6%, missed and listed | 67.8% | S11 |
| Die area (locked goals of 1.1) | <= 11,059 and 141,135 um2 | 11,058 um2, 128.79 x 85.86 um | 141,134 um2, 594.00 x 237.60 um | S1, S9 |
| Outline | 1.5:1 and 2.5:1 | 1.500:1 | 2.500:1 | S11 |
| Channels between partitions | <= 12 um | | 9.88 um | S11 |
| Refill loop, own part | <= 12 cycles + store latency | 10 cycles + store latency | | S11 |
| Cells | at most 20,000 and 34,000 synthesized | 13,476 placed, 9,562 synthesized | 19,900 synthesized | S1, S9 |
| Top's repair and hold buffers (1.1 target) | <= 22,000 (1.0: 32,814) | | 18,751 (1,445 um2 of cells; 1.0: 2,968 um2), 18,799 after the ECO | S9, S10 |
| Power, workload (1.1 target) | below 186.5 mW at the cluster | 22.8 mW (20.0 mW SRAMs) | 186.9 mW | S1, S9 |
| Kit update ECO | 0 banned, < 5% beyond swaps, targets met on the new wires | 1,575 swaps, 0 beyond, 0 left, +49.5 ps / +5.6 ps | 6,679 swaps, 115 beyond (0.25%), 0 left, +74.0 ps / +9.0 ps; +38.1 / +5.9 ps flat | S2, S10, S12 |
| Sign-off | SIGNOFF PASS | **PASS** (base), **PASS** (ECO) | **FAIL** (base), **PASS** (ECO) | S1, S2, S9, S10 |
| Release bars | SIGNOFF PASS with --release | PASS (base), PASS (ECO) | not run (base), not run (ECO) | S7, S8 |

## Status

Release 1.1 is not signed off at the top. In the release run npc_engine
(S1) and npc_engine_eco (S2) end SIGNOFF PASS, and the release bars pass
on both (S7, S8). npc_cluster ends SIGNOFF FAIL on two pins of the electrical
check (S9, see Open), and npc_cluster_eco ends SIGNOFF PASS (S10). One of the project's own scripts still misses its target (the
engine's utilization), so the design as a whole is not signed off.

Closed in release 1.1:
- Both outlines meet the locked goals: the engine is 11,058 um2 against
  11,059 um2 and the top 141,134 um2 against 141,135 um2 (1.0: 12,345 and
  156,275 um2).
- The top's repair and hold buffers are 18,751 against the target of
  22,000 (32,814 in 1.0), with 1,445 um2 of cells against 2,968 um2,
  counted by class with `make buffer-classes`. Edge
  buffering against crosstalk is kept only on the return broadcasts and
  unload buses, slew and capacitance are repaired with 12% in hand, hold
  with the kit's delay cells, and the chains walk their clock leaves by
  arrival.
- The engine and its ECO meet every target of the specification, as the
  table shows. The top is judged by S9 and S10, whose state is given above. The kit-update ECO ran again on the 1.1
  databases by the same scripts (no banned cell left, 0.25% of the top's
  instances beyond one-for-one swaps, no SRAM, pin or partition moved).
- `make equiv-final` proves the routed netlists of both levels, base and
  ECO, against the RTL. This covers the 24 hash-index registers
  (`u_lookup.start_offset[2]` to `[25]`) that sign-off's `rtl` check on the
  top leaves to random cycles, through the outputs that they drive.
- The release bars of release 1.0 now pass on the top and its ECO as well
  (R9, R10).
- `make signoff` runs every step whatever an earlier one gave, and ends
  with each step's result and a non-zero exit if any failed.

Open:
- The rebuilt top's sign-off (S9) failed the electrical check on two pins
  of one net: an `HB2xp67` delay cell that setup repair put behind the
  input `lookup_rsp_data[127]` drives about 95 um of wire at 0.341 ns
  against 0.32 ns. Freeing the delay cells for hold repair freed them for
  every repair (1,267 setup buffers in S9 are delay cells). The fix, to
  free them around the hold repair alone, was not run. The top's ECO (S10)
  resized that cell to `BUFx3`.
- The engine's utilization is 48.6% against 54%, listed in
  `signoff/pending`. The 84 um data SRAM at 1.5:1 sets the outline.
- The release bars were not run on npc_cluster and npc_cluster_eco of
  1.1. The top's first sign-off (S3) failed DRC on four M7 straps that the
  grid had widened past 0.64 um at the east end, and the first ECO sign-off
  (S4) was killed by the kernel's out-of-memory killer with four sign-off
  runs of the top on the machine at once. The rebuilt top's two sign-offs
  (S9, S10) left no time for the bars, which take about 90 minutes each.
- The cluster's workload power is 186.9 mW, above 1.0's 186.5 mW. The
  top's own part fell by about 0.9 mW, and each engine copy rose by
  0.17 mW (22.76 against 22.59 mW) with its hold and repair buffers
  (3,228 against 2,920).
- Flat hold at FF is +5.9 ps after the kit update, at a lookup return
  input (S12).
- The smaller die holds 48 VSS bumps against 60 of VDD (design review
  DR-32). The top's static drop is 0.57% (S9) against its 2.5% share.
- The clock-gate mutant of the engine's register file survives the
  sign-off draw. The clock-gate check of `tb/run.sh` catches it, but the
  sign-off bench may not hold that check.
- The SRAMs have typical-only views, the locked top cell figure (34,000) is
  twice the plan's, and the scan-enable tree is judged by sign-off alone,
  as in 1.0.


## Releases

Release 1.1 is commit 3c5f19c, and release 1.0 is commit 66aeab9,
which still builds its own layouts and views from its own files. No
release tag is kept in the repository. The deliverables, the make target
that builds each, and the known misses of both releases are listed in
`doc/release.rst`. The integration notes (`doc/integration.rst`) give the
pin rows, clock arrival at the port registers, port budgets, supplies and
bump feed points, the views for base and ECO, and the reset and scan
hookup of release 1.1.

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
  equivalence proof, and the early constraint run of the top. On a fresh
  clone of the release commit into an empty build folder it passed 6 of 6
  steps in 1,489 s, with the release run's sign-off runs busy on the same
  machine.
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
  scripts and the views. It takes several hours on 15 cores, most of it in
  the top's two sign-off runs (1 h 26 min for S9). Every step runs
  whatever an earlier one gave, and the last lines count the steps that
  passed and failed. `RELEASE=1` applies the release bars instead, which
  compare the figures with the record.
- `make equiv-final` proves a level's routed netlist against the RTL
  (`EQUIV_STAGE=12_eco` for the ECO), and `make buffer-classes` counts the
  repair and hold buffers of both levels by class.
- `make model` runs the Murphi models.
