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

![Routed engine partition](doc/npc_engine_layout.png)

## Targets and results

Figures come from the runs named in `runs/runs.rst`, at the commit given.

| Target | Limit | npc_engine | npc_cluster | Run, commit |
|---|---|---|---|---|
| Setup slack, SS, func | >= 0 at 1.111 ns | +41.0 ps | open | E5, 5e637dc |
| Hold slack, FF | >= 0 | +9.9 ps | open | E5, 5e637dc |
| Clock insertion (SS, late) | <= 600 ps over the cluster | 181 ps mean in the engine | open | E5, 5e637dc |
| Clock skew | <= 100 ps over the cluster | 18 ps in the engine | open | E5, 5e637dc |
| Header interval at header_out | <= 24 cycles | 20.62 cycles (workload run) | | E5, 5e637dc |
| Engine cycles per packet | <= 192 cycles | 159.88 cycles (workload run) | | E5, 5e637dc |
| Static IR drop | 0.5% engine, 2.5% top | 0.36% | open | E5, 5e637dc |
| SLVT share | <= 25% of cells | 2.8% | open | make checks, 7729b3f |
| Utilization | 54% | 45.8% (missed, listed) | | E5, 5e637dc |
| Outline | 1.5:1 and 2.5:1 | 136.08 x 90.72 um | 625.05 x 250.02 um | E5; C2, f97c747 |
| Refill loop, own part | <= 12 cycles + store latency | 10 cycles + store latency | | make checks, 7729b3f |
| Cells | about 26,000 and 17,000 | 13,530 placed (9,632 synthesized) | 17,610 synthesized | E5; C2 |
| Sign-off | SIGNOFF PASS | record written; pending row for utilization | not run | E5, 7729b3f |

## Status

Closed:
- RTL of both levels, the cluster testbench (12 runs, all passing), the
  reference model and firmware, and the protocol models (`make model`).
- The engine from synthesis to GDS. Its whole sign-off run passed every
  check of the sign-off command. The project's utilization target is missed
  and stands in `signoff/pending`.

Open:
- The top's clock tree, routing, GDS and sign-off, and the project's own
  flat timing and clock checks over the whole cluster.
- The ECO for the late kit update on both levels (the engine's first trial
  is recorded in `runs/eco_margin_trial.rst`).
- RTL freeze is not declared yet.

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
  levels with mutants, the engine flow through placement with its checks and
  the equivalence proof, and the early constraint run of the top.
- `make place-engine`, `make route-engine`, `make gds-engine` and the same
  with `-cluster` build a level's stages into `build/`.
- `make checks` runs the project's own scripts.
- `make model` runs the Murphi models.
- `signoff run signoff/npc_engine.toml` and `signoff run signoff/npc_cluster.toml`
  sign off each level.
