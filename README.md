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
39c8a7c, in one clean clone with an empty build folder: `make signoff
RECORD=1` rebuilt both levels and both ECOs, signed them off with the
record (L1 to L4), ran the project's checks (L5, L6) and built the views
(L7), and `signoff run --release` then applied the release bars to all
four configurations (L8 to L11). The record is
`runs/011_release_1_1_closure.rst`, and the layout pictures are of the
release layouts. Commits after 39c8a7c change only documents, run records,
the recorded figures and one comment of `checks/checks.mk`. Slacks and
clock figures are the sign-off command's, on extracted wires, unless
marked flat.

| Target | Limit | npc_engine | npc_cluster | Runs |
|---|---|---|---|---|
| Setup slack, SS, func | >= 0 at 1.111 ns | +55.2 ps | +77.0 ps (top, engines by their view); +53.7 ps flat | L1, L3, L5 |
| Hold slack, FF | >= 0 | +7.8 ps | +5.3 ps; +6.3 ps flat | L1, L3, L5 |
| Shift mode, 10 ns | setup and hold >= 0 | met | met | L1, L3 |
| Clock insertion (SS, late) | <= 600 ps at every register | 179 ps mean (engine alone) | 459.5 ps latest, 420.9 ps mean over all 38,629 clk registers, engines included | L1, L5 |
| Clock skew | <= 100 ps | 15 ps (engine alone) | 64.3 ps over all clk registers, engines included | L1, L5 |
| Header interval at header_out | <= 24 cycles | 20.65 cycles | 20.65 cycles | L3 |
| Engine cycles per packet | <= 192 cycles | 160.15 cycles | 160.15 cycles | L3 |
| Static IR drop | 0.5% engine, 2.5% top | 0.36% | 0.56% | L1, L3 |
| SLVT share | <= 25% of cells | 2.5% | 3.6% (engines included) | L5 |
| Utilization | 54% (engine) | 47.6%, missed and listed | 67.7% | L5 |
| Die area (locked goals of 1.1) | <= 11,059 and 141,135 um2 | 11,058 um2, 128.79 x 85.86 um | 141,134 um2, 594.00 x 237.60 um | L1, L3 |
| Outline | 1.5:1 and 2.5:1 | 1.500:1 | 2.500:1 | L5 |
| Channels between partitions | <= 12 um | | 9.88 um | L5 |
| Refill loop, own part | <= 12 cycles + store latency | 10 cycles + store latency | | L5 |
| Cells | at most 20,000 and 34,000 synthesized | 12,471 placed, 9,562 synthesized | 19,841 synthesized | L1, L3 |
| Top's repair and hold buffers (1.1 target) | <= 22,000 (1.0: 32,814) | 2,219 (1.0: 2,920) | 18,199 (1,408 um2 of cells; 1.0: 2,968 um2), no delay cell outside hold | L12 |
| Power, workload (1.1 target) | below 186.5 mW at the cluster | 22.56 mW (20.01 mW SRAMs) | **185.33 mW** (1.0: 186.47); 185.77 mW after the ECO (1.0: 187.00) | L1, L3, L4 |
| Kit update ECO | 0 banned, < 5% beyond swaps, targets met on the new wires | 1,180 swaps, 0 beyond, 0 left, +50.4 ps / +8.4 ps | 7,879 swaps, 51 beyond (0.11%), 0 left, +72.4 ps / +0.7 ps; +44.3 / +4.7 ps flat | L2, L4, L6 |
| Sign-off | SIGNOFF PASS | **PASS** (base), **PASS** (ECO) | **PASS** (base), **PASS** (ECO) | L1 to L4 |
| Release bars | SIGNOFF PASS with --release | PASS (base), PASS (ECO) | PASS (base), PASS (ECO) | L8 to L11 |

## Status

Release 1.1 is signed off at both levels, base and ECO: npc_engine,
npc_engine_eco, npc_cluster and npc_cluster_eco end SIGNOFF PASS in the
release run (L1 to L4) and pass the release bars (L8 to L11). One of the
project's own scripts still misses its target (the engine's utilization,
47.6% against 54%, listed in `signoff/pending`), so the design as a whole
is not signed off.

Closed in release 1.1:
- Both outlines meet the locked goals: the engine is 11,058 um2 against
  11,059 um2 and the top 141,134 um2 against 141,135 um2 (1.0: 12,345 and
  156,275 um2).
- The cluster's workload power is 185.33 mW, below the release's target
  of 186.5 mW and 1.0's 186.47 mW (L3). The 1.1 engine's rise had been its
  clock tree (+0.17 mW a copy); the tree now aims its register pins at the
  specification's clock slew limit, and each copy is 22.56 mW (L1).
- The top's repair and hold buffers are 18,199 against the target of
  22,000 (32,814 in 1.0), with 1,408 um2 of cells against 2,968 um2,
  counted by class with `make buffer-classes`. Edge buffering against
  crosstalk is kept only on the return broadcasts and unload buses, slew
  and capacitance are repaired with 12% in hand and setup with 30 ps, and
  the chains walk their clock leaves by arrival.
- The kit's delay cells serve hold alone: they are freed only while hold
  is repaired, and every standing buffer is held untouched then. `make
  buffer-classes` fails on a delay cell outside the hold classes; it fails
  on 1.1's first release top (1,985 such cells) and passes on both levels
  of this release (L12).
- The flow's final check of slew and capacitance (`make limits`, and
  `eco-limits`) reads OpenROAD's extraction of the final DEF, because the
  router's own extraction read the wire that failed 1.1's first release
  top 15% light. On that database it lists the two pins that sign-off
  failed; on this release's layouts it lists none.
- The engine and its ECO, and the top and its ECO, end SIGNOFF PASS in
  the release run, and the release bars are applied to all four (see the
  table). The kit-update ECO ran again on the new databases by the same
  scripts (no banned cell left, 0.11% of the top's instances beyond
  one-for-one swaps, no SRAM, pin or partition moved).
- `make equiv-final` proves the routed netlists of both levels, base and
  ECO, against the RTL (L13). This covers the 24 hash-index registers
  (`u_lookup.start_offset[2]` to `[25]`) that sign-off's `rtl` check on
  the top leaves to random cycles, through the outputs that they drive.
- The views' manifest names the release commit without `-dirty`: the run
  records under `runs/` are left out of its test (L7).
- `make signoff` runs every step whatever an earlier one gave, and ends
  with each step's result and a non-zero exit if any failed.

Open:
- The engine's utilization is 47.6% against 54%, listed in
  `signoff/pending`. The 84 um data SRAM at 1.5:1 sets the outline.
- The top's hold classes were not mended at the clock tree: the
  engine-to-top and input classes wait on port registers clocked later
  than the mean arrival that the budgets count from, and 855 scan
  hops remain between leaves of equal arrival. With the standing buffers
  held, hold repair inserts its own cells, so the top's hold buffers are
  4,377 (3,339 in 1.1's first release top).
- Flat hold at FF is +6.3 ps on the base and +4.7 ps after the
  kit update (L5, L6).
- The smaller die holds 48 VSS bumps against 60 of VDD (design review
  DR-32). The top's static drop is 0.56% (L3) against its 2.5% share.
- The clock-gate mutant of the engine's register file survives the
  sign-off draw. The clock-gate check of `tb/run.sh` catches it, but the
  sign-off bench may not hold that check.
- The SRAMs have typical-only views, the locked top cell figure (34,000) is
  twice the plan's, and the scan-enable tree is judged by sign-off alone,
  as in 1.0.
- The flow's power estimate, which judged the changes at global routing,
  propagates a fixed input activity and reads far more combinational
  power than the workload; only its clock part was used to choose.


## Releases

Release 1.1 is commit 39c8a7c, and release 1.0 is commit 66aeab9, which
still builds its own layouts and views from its own files. 1.1's first
release run, at 3c5f19c, is recorded in `runs/010_release_1_1.rst`; its top
failed the electrical check and is superseded. No release tag is kept in
the repository. The deliverables, the make target that builds each, and
the known misses of both releases are listed in `doc/release.rst`. The
integration notes (`doc/integration.rst`) give the pin rows, clock arrival
at the port registers, port budgets, supplies and bump feed points, the
views for base and ECO, and the reset and scan hookup of release 1.1.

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
  clone of d660dd2 (the release commit's flow, with this record's
  documents) into an empty build folder and an empty HOME it passed 6 of 6
  steps in 800 s.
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
  scripts and the views. The release run took 2 h 38 min on 15 cores
  (L1 to L7), most of it in the top's two sign-off runs. Every step runs
  whatever an earlier one gave, and the last lines count the steps that
  passed and failed. `RELEASE=1` applies the release bars instead, which
  compare the figures with the record.
- `make equiv-final` proves a level's routed netlist against the RTL
  (`EQUIV_STAGE=12_eco` for the ECO), and `make buffer-classes` counts the
  repair and hold buffers of both levels by class, with the delay cells
  of each class (`CHECK_VARIANT=eco` for the ECO).
- `make limits-engine` and `make limits-cluster` (part of `gds`) list the
  pins over the slew and capacitance limits of the final layout on
  OpenROAD's extraction; `eco-limits` does the same for the ECO.
- `make model` runs the Murphi models.
