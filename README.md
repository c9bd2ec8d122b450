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

Each figure names its run in `runs/runs.rst`. Slacks and clock figures are
the sign-off command's, on extracted wires, unless marked flat.

| Target | Limit | npc_engine | npc_cluster | Runs |
|---|---|---|---|---|
| Setup slack, SS, func | >= 0 at 1.111 ns | +58.3 ps | +43.8 ps (top, engines by their view); +17.5 ps flat | E8, C7, C8 |
| Hold slack, FF | >= 0 | +6.5 ps | +9.9 ps; +0.7 ps flat | E8, C7, C8 |
| Shift mode, 10 ns | setup and hold >= 0 | met | met | E8, C7 |
| Clock insertion (SS, late) | <= 600 ps at every register | 181 ps mean (engine alone) | 458.3 ps latest, 422.6 ps mean over all 38,636 clk registers, engines included | E8, C8 |
| Clock skew | <= 100 ps | 17 ps (engine alone) | 62.3 ps over all clk registers, engines included | E8, C8 |
| Header interval at header_out | <= 24 cycles | 20.65 cycles | 20.65 cycles | workload run, C7 |
| Engine cycles per packet | <= 192 cycles | 160.15 cycles | 160.15 cycles | workload run, C7 |
| Static IR drop | 0.5% engine, 2.5% top | 0.43% | 0.39% | E8, C7 |
| SLVT share | <= 25% of cells | 1.6% | 5.0% (engines included) | C8 |
| Utilization | 54% (engine) | 45.6%, missed and listed | 68.8% | E8, C7 |
| Outline | 1.5:1 and 2.5:1 | 136.08 x 90.72 um | 625.05 x 250.02 um | C8 |
| Channels between partitions | <= 12 um | | 9.94 um | C8 |
| Refill loop, own part | <= 12 cycles + store latency | 10 cycles + store latency | | C8 |
| Cells | about 26,000 and 17,000 | 13,222 placed, 9,562 synthesized | 19,854 synthesized | E8, C7 |
| Power, workload | estimate only in the plan | 22.6 mW (20.0 mW SRAMs) | 186 mW | E8, C7 |
| Kit update ECO | 0 banned, < 5% beyond swaps, targets met on the new wires | 1,307 swaps, 0 beyond, 0 left, +50.2 / +6.1 ps | 16,226 swaps, 15 beyond, 0 left, +49.0 / +8.1 ps; +24.0 / +0.4 ps flat | X3, X6 |
| Sign-off | SIGNOFF PASS | **PASS** (base), **PASS** (ECO) | **PASS** (base), **PASS** (ECO) | E8, X3, C7, X6 |

Runs: E8 is the engine's whole sign-off run and C7 the cluster's, both at
131c399, with the RTL of fe82879; C8 is `make checks` on the same
databases; X3 and X6 are the ECOs' whole runs, with the scripts of
341f732. A clean clone of 341f732 passed all five steps of `make test`. The
throughput figures come from the bench's workload run, which the sign-off
command repeats. Figures on SRAM paths rest on their typical-only timing
views and are estimates.

## Status

The RTL was frozen at 99f31ff and changed since at fe82879 for the five
cases of the design review's second reading (DR-22 to DR-26): five-bit
lookup tags, reset assertion retimed to the clock, filler beats after a
core reset, the watchdog counted from the switch, and the APB block's core
side held down until `pclk` has seen its reset. Both levels were rebuilt
from those sources with the same outlines.

Every level and both ECOs end SIGNOFF PASS, but one of the project's own
scripts misses its target (the engine's utilization, below), so the design
as a whole is not signed off.

Closed:
- RTL of both levels, the cluster testbench (12 runs, all passing, 99.8% of
  the cluster's lines and branches, mutants above both bars at both
  levels), the reference model and firmware, and the protocol models
  (`make model`).
- The engine from synthesis to GDS, signed off (SIGNOFF PASS, E8), and its
  ECO for the late kit update (SIGNOFF PASS, X3).
- The cluster from synthesis to GDS with the engine's GDS merged in,
  signed off (SIGNOFF PASS, C7), DRC and LVS included, and its ECO for the
  kit update (SIGNOFF PASS, X6).
- The project's own scripts: 14 of 15 pass on the base and on the ECO
  databases (C8). The miss is the engine's utilization.

Open:
- The engine's utilization is 45.6% against 54%, listed in `signoff/pending`
  with its cause.
- The outlines are derived by the floorplan scripts from the netlists. They
  are not written into the flow settings as fixed figures.
- The freshness test of the project's own scripts compares file dates, not
  content. A build at another thread count writes early stages again with
  the same content, and the later stages then read as stale until their
  dates are set in line.
- Flat hold at FF is +0.7 ps on the base and +0.4 ps on the ECO, at the
  top's input ports. The top's own timing counts port budgets from its own
  registers' mean arrival, and the flat check from all registers', which
  lies 13 ps earlier at FF.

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
