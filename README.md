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

Each figure names its run in `runs/runs.rst` and the commit it came from.
Slacks and clock figures are the sign-off command's, on extracted wires.

| Target | Limit | npc_engine | npc_cluster | Run, commit |
|---|---|---|---|---|
| Setup slack, SS, func | >= 0 at 1.111 ns | +41.0 ps | +51.4 ps (top, engines by their view); +25.9 ps flat | E6, C3, C4 |
| Hold slack, FF | >= 0 | +9.9 ps | +9.9 ps; +10.2 ps flat | E6, C3, C4 |
| Shift mode, 10 ns | setup and hold >= 0 | met | met | E6, C3 |
| Clock insertion (SS, late) | <= 600 ps at every register | 181 ps mean (engine alone) | 428.1 ps latest, 401.5 ps mean over all 37,247 clk registers, engines included | E6, C4 |
| Clock skew | <= 100 ps | 18 ps (engine alone) | 41.7 ps over all clk registers, engines included | E6, C4 |
| Header interval at header_out | <= 24 cycles | 20.62 cycles | 20.62 cycles | workload run, E6 |
| Engine cycles per packet | <= 192 cycles | 159.88 cycles | 159.88 cycles | workload run, E6 |
| Static IR drop | 0.5% engine, 2.5% top | 0.36% | 0.40% | E6, C3 |
| SLVT share | <= 25% of cells | 2.1% | 4.5% (engines included) | C4 |
| Utilization | 54% (engine) | 45.8%, missed and listed | 68.1% | E6, C3 |
| Outline | 1.5:1 and 2.5:1 | 136.08 x 90.72 um | 625.05 x 250.02 um | C4 |
| Channels between partitions | <= 12 um | | 9.94 um | C4 |
| Refill loop, own part | <= 12 cycles + store latency | 10 cycles + store latency | | C4 |
| Cells | about 26,000 and 17,000 | 13,530 placed, 9,632 synthesized | 17,642 synthesized | E6, C3 |
| Power, workload | estimate only in the plan | 22.75 mW (20.0 mW SRAMs) | 187 mW | E6, C3 |
| Kit update ECO | 0 banned, < 5% beyond swaps, targets met on the new wires | 1,391 swaps, 0 beyond, 0 left, +36.7 / +7.5 ps | 16,842 swaps, 0 beyond, 0 left, +66.0 / +8.1 ps; +42.9 / +8.2 ps flat | X1, X2 |
| Sign-off | SIGNOFF PASS | **PASS** (base), **PASS** (ECO) | not signed off: 29 checks pass, DRC and LVS included; `record` has no row yet (pending) | E6, X1, C5 |

Runs: E6 is the engine's whole sign-off at b896db7; C3 the cluster's sign-off
run without the decks at 7fc886b and C5 its whole run at ff7c3eb; C4 `make checks` on the
same databases at d3eaa24 (14 of 15 scripts pass; utilization is the miss); X1 and X2 the ECOs at ff7c3eb. The throughput figures come
from the bench's workload run, which the sign-off command repeats.

## Status

RTL freeze: the RTL is frozen at 99f31ff. Both outlines are fixed at the
figures above: the flow derives them from the frozen netlists, and
`make checks` holds them to their ratios. Later RTL changes need a reason
from a report, a review finding or a failing test.

Closed:
- RTL of both levels, the cluster testbench (12 runs, all passing, 99.8% of
  lines and branches, mutants above both bars at both levels), the reference
  model and firmware, and the protocol models (`make model`).
- The engine from synthesis to GDS, signed off (SIGNOFF PASS). A clean
  rebuild of the engine from the committed scripts gives a byte-identical
  final DEF and netlist.
- The engine's ECO for the late kit update, signed off (SIGNOFF PASS).
- The cluster from synthesis to GDS, with the engine's GDS merged in.

Open:
- The top is not signed off. Its whole sign-off run (C5) passed every
  check, DRC, LVS, gate-level simulation, mutants, IR and both modes at
  every corner included, but ended SIGNOFF FAIL on `record`, because
  `runs/signoff.csv` has no row for the top yet. That row is written by a
  whole run with `--record`, which takes about an hour and was not made.
  The item stands in `signoff/pending`.
- The top's ECO is built (X2: 0 banned cells left, 0 changes beyond the
  swaps, +66.0 ps setup and +8.1 ps hold on the updated wires) and its run
  without the decks failed only on the same structure and record items. Its
  whole run has not been made.
- The engine's utilization is 45.8% against 54%, listed in `signoff/pending`
  with its cause.
- The outlines are derived by the floorplan scripts from the frozen netlists.
  They are not yet written into the flow settings as fixed figures, which
  would rerun every stage.
- The freshness test of the project's own scripts compares file dates, not
  content, so a stage rerun with identical results marks its later stages
  stale until they are rerun.

## Layout of the repository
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
Sign-off is the installed `signoff` command.

- `make test` runs what CI runs: the model tests, the function checks of both
  levels with coverage and mutants, the engine flow through placement with its checks and
  the equivalence proof, and the early constraint run of the top.
- `make place-engine`, `make route-engine`, `make gds-engine` and the same
  with `-cluster` build a level's stages into `build/`.
- `make checks` runs the project's own scripts, and `make checks-eco` the
  same on the ECO databases.
- `make signoff` rebuilds both levels and their ECOs and runs the sign-off
  command and the project's own scripts on each (about two hours).
- `make model` runs the Murphi models.
- `signoff run signoff/npc_engine.toml` and `signoff run signoff/npc_cluster.toml`
  sign off each level.
