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

Every figure below comes from the release run of release 1.3, commit
c0cdec8, in a clean clone with an empty build folder. `make signoff
RECORD=1` rebuilt both levels and both ECOs, signed them off with the
record (B1 to B4), ran the project's checks (B5, B6) and built the views
(B7). `make buffer-classes` and `make equiv-final` ran on its layouts (B8,
B9). A second clean clone then ran `make signoff RELEASE=1` against that
record (C1 to C7), and all four configurations passed with the release
bars and the same figures. The engine's layouts are those of release
1.2, DEF for DEF, and the top's are new. The record is
`runs/013_release_1_3_port_defects.rst`, and the layout pictures are of
the release layouts. Commits after c0cdec8 change only documents, run
records and the recorded figures. Slacks and clock figures are the
sign-off command's, on extracted wires, unless marked flat.

| Target | Limit | npc_engine | npc_cluster | Runs |
|---|---|---|---|---|
| Setup slack, SS, func | >= 0 at 1.111 ns | +73.4 ps | +80.0 ps (top, engines by their view); +65.3 ps flat | B1, B3, B5 |
| Hold slack, FF | >= 0 | +7.9 ps | +9.7 ps; +7.8 ps flat | B1, B3, B5 |
| Shift mode, 10 ns | setup and hold >= 0 | met | met | B1, B3 |
| Clock insertion (SS, late) | <= 600 ps at every register | 188 ps mean (engine alone) | 433.7 ps latest, 415.3 ps mean over all 38,639 clk registers and SRAM pins, engines included | B1, B5 |
| Clock skew | <= 100 ps | 17 ps (engine alone) | 41.0 ps over all clk registers, engines included | B1, B5 |
| Clock slew at typical | <= 60 ps | 38.8 ps (SRAM gates included) | 31.5 ps | B1, B3 |
| Header interval at header_out | <= 24 cycles | 20.65 cycles | 20.65 cycles | B3 |
| Engine cycles per packet | <= 192 cycles | 160.15 cycles | 160.15 cycles | B3 |
| Static IR drop | 0.5% engine, 2.5% top | 0.29% | 0.42% | B1, B3 |
| SLVT share | <= 25% of cells | 6.3% | 6.5% (engines included) | B5 |
| Utilization | 54% (engine) | 47.7%, missed and listed | 67.8% | B5, B3 |
| Die area (locked goals of 1.1) | <= 11,059 and 141,135 um2 | 11,058 um2, 128.79 x 85.86 um | 141,134 um2, 594.00 x 237.60 um | B1, B3 |
| Outline | 1.5:1 and 2.5:1 | 1.500:1 | 2.500:1 | B5 |
| Channels between partitions | <= 12 um | | 9.88 um | B5 |
| Refill loop, own part | <= 12 cycles + store latency | 10 cycles + store latency | | B5 |
| Cells | at most 20,000 and 34,000 synthesized | 12,554 placed, 9,685 synthesized | 20,378 synthesized | B1, B3 |
| Repair and hold buffers (no rise on 1.1) | 2,219 and 18,199 (1.1, L12) | 2,182 | 17,563; no delay cell outside hold | B8 |
| Power, workload (locked goal of 1.2) | at most 155 mW at the cluster | 16.77 mW (1.1: 22.56) | **139.19 mW** (1.2: 139.25); 139.61 mW after the ECO | B1, B3, B4 |
| Kit update ECO | 0 banned, < 5% beyond swaps, targets met on the new wires | 587 swaps, 0 beyond, 0 left, +66.1 ps / +7.8 ps | 7,611 swaps, 0 beyond, 0 left, +71.8 ps / +9.8 ps; +55.6 / +7.7 ps flat | B2, B4, B6 |
| Sign-off | SIGNOFF PASS | **PASS** (base), **PASS** (ECO) | **PASS** (base), **PASS** (ECO) | B1 to B4 |
| Release bars | SIGNOFF PASS with --release | **PASS** (base), **PASS** (ECO) | **PASS** (base), **PASS** (ECO) | C1 to C4 |

## Status

Release 1.3 is signed off at both levels, base and ECO: npc_engine,
npc_engine_eco, npc_cluster and npc_cluster_eco end SIGNOFF PASS in the
release run (B1 to B4), and with the release bars (C1 to C4). One of the
project's own scripts still
misses its target (the engine's utilization, 47.7% against 54%, listed in
`signoff/pending`), so the design as a whole is not signed off.

Since release 1.3 the testbench has two more checks, and the RTL, the
constraints and the layouts are unchanged, so the figures above stand.
- The reset_core run takes the last beat of an output header at the
  second edge of a core reset, and `PACKETS_OUT` must read 0 after the
  release.
- An engine bench drives one engine at its own ports, with the refill
  credit returned from the cycle after each request to 80 cycles after its
  line, which the cluster's refill arbiter never does. It runs in
  `tb/run.sh` and in the engine's coverage and mutant checks, where it
  brings line and branch coverage to 100% (run H8). Sign-off's bench check
  and the release bars do not count it.
- Release 1.3's testbench passed with either fault that these checks
  catch (runs H2 and H3, `runs/014_bench_faults.rst`), and each check
  fails with its fault (H5, H6).

Closed in release 1.3:
- After a core reset the APB block's core side comes up only on an
  acknowledgement that the `pclk` side gave after that reset began, so a
  write raised behind a second reset soon after the first, or behind a
  core reset just after presetn, is not carried out (design review
  DR-41).
- An APB access is taken in its setup cycle even right behind another, so
  presetn just after its setup cycle no longer loses a write (DR-42).
- The lookup accelerator keeps one in-flight bit per tag, and a response
  whose own tag has nothing in flight is dropped and counted, also when
  the other word of its context is in flight (DR-43).
- The testbench checks each case in its existing runs (reset_core,
  reset_apb, slots). Each check failed on release 1.2's RTL and passes
  now. The release check of the request valids judges from the third
  edge after a reset's assertion, as the ports behave.
- The top's design repair and the limits report see the slew of the
  scan-enable tree, which case analysis hid from the flow's timer; the
  first release run's top failed sign-off on one branch of it (A3).
- The specification, interface and integration notes state the rules a
  verifier needs that they had left open or stated wrongly: the reset
  edges of both levels' ports, the stall of every store to a half, jump
  target errors, the work half after DONE, the hash chain rule, the first
  sequence number, the watchdog at a lowered limit, the direct read's
  word, table writes during lookups, loads of write-only engine
  registers, a stopped pclk and accesses held after presetn.
- The top's repair and hold buffers are 17,563 (B8), below 1.1's 18,199,
  and its sign-off hold at FF is +9.7 ps (B3).

Open:
- The engine's utilization is 47.7% against 54%, listed in
  `signoff/pending`. The 84 um data SRAM at 1.5:1 sets the outline.
- The clock spread is 41.0 ps (B5), not back to 1.1's first run's
  39.1 ps.
- After a core reset, APB accesses end with apb_slverr until the `pclk`
  side has seen the core side up again (specification, Resets), and the
  core side cannot come up while `pclk` is stopped.
- The APB block's epoch bit and its copy have no reset value; in
  four-state simulation they settle through an if-else branch on an
  unknown.
- The stray lookup responses of the slots run (four) carry tag bit 4 for
  a context whose single word is in flight. A stray key word beside a
  hash result word in flight is not sent.
- The SRAM access checks run on the RTL. In shift they cover one 64-cycle
  window with `scan_en` forced, and the netlist shift test does not watch
  the SRAM pins.
- The smaller die holds 48 VSS bumps against 60 of VDD (design review
  DR-32). The top's static drop is 0.42% (B3) against its 2.5% share.
- The clock-gate mutant of the engine's register file can survive the
  sign-off draw, as in 1.1 and 1.2. The clock-gate check of `tb/run.sh`
  catches it, but the sign-off bench may not hold that check. The tag
  SRAM gate's enable stuck at 1 survives the engine's draw too (H8), and
  only `make check-sram-clocks` catches it.
- The SRAMs have typical-only views, the stated SRAM figures stay at full
  activity, the locked top cell figure (34,000) is twice the plan's, and
  the scan-enable tree is judged by sign-off and the limits report alone.


## Releases

Release 1.3 is commit c0cdec8, release 1.2 is commit 43b9908, release 1.1
is commit 39c8a7c and release 1.0 is commit 66aeab9. Each still builds its
own layouts and views from its own files. 1.3's first release run, at
a5592ef, failed the top's gate-level runs and one slew branch, and is
superseded. No release tag is kept in the repository. The deliverables,
the make target that builds each, and the known misses of every release
are listed in `doc/release.rst`. The integration notes
(`doc/integration.rst`) give the pin rows, clock arrival at the port
registers, port budgets, supplies and bump feed points, the views for base
and ECO, and the reset and scan hookup of release 1.3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the wrappers (`common/`), the engine (`engine/`) and the top (`top/`) |
| `tb/` | the self-checking cluster and engine testbenches and behavioural SRAM models |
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
  both levels with coverage and mutants, the own bench (the twelve cluster
  runs with the clock-gate check, and the engine bench), the SRAM clock
  checks, the engine flow through placement with its
  checks, the SRAM gate trace and the equivalence proof, and the early
  constraint run of the top. `.ci/run` on a fresh clone of 45b4e45
  (release 1.3's build files and the two checks added since), with an
  empty HOME, passed 7 of 7 steps in 461 s, the own bench 13 of 13 runs.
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
  scripts and the views. The release run took 55 min (B1 to B7) on 15
  cores, most of it in the top's two sign-off runs. Every step runs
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
