import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from engine import Engine, Timing  # noqa: E402
from lookup import Accelerator  # noqa: E402
from npc_model import words_from_header  # noqa: E402
import traffic as t  # noqa: E402

ENGINE_BUDGET = 192
LOOKUP_LATENCY = 16
STREAM = 10
STEADY_FROM = 4

# Each path is the worst case of its protocol in the tables: the longest trie walk and, for
# flows, the deepest hash chain.


def paths(maker, tables):
    deepest_flow = max((key for key in tables.flows if (tables.flows[key] >> 16) & 1),
                       key=lambda key: tables.chain_position[key][1])
    first_label = min((key for key in tables.labels if (tables.labels[key][0] >> 16) & 1),
                      key=lambda key: tables.chain_position[key][1])
    return [
        ("IPv4 TCP, flow hit", lambda: maker.ipv4(flow=deepest_flow)),
        ("IPv4 TCP, flow miss", lambda: maker.ipv4(destination="10.1.2.130",
                                                   protocol=t.PROTOCOL_TCP)),
        ("IPv4 ICMP", lambda: maker.ipv4(destination="10.1.2.130",
                                         protocol=t.PROTOCOL_ICMP)),
        ("VLAN IPv4 TCP, flow hit", lambda: maker.ipv4(vlan=True, flow=deepest_flow)),
        ("IPv6", lambda: maker.ipv6(destination="2001:db8:1:2345::9")),
        ("VLAN IPv6", lambda: maker.ipv6(vlan=True, destination="2001:db8:1:2345::9")),
        ("MPLS swap", lambda: maker.mpls(label=first_label)),
        ("unknown type", lambda: maker.unknown()),
    ]


def measure(program, tables, headers, result_slots, policy):
    packets = [(index, index, words_from_header(*header)) for index, header in enumerate(headers)]
    timing = Timing(lookup_latency=LOOKUP_LATENCY)
    engine = Engine(0, program, Accelerator(tables.memory, tables.config),
                    result_slots=result_slots, next_policy=policy, timing=timing)
    engine.run(packets)
    assert not engine.errors
    marks = timing.marks
    first_cycle, first_counts = marks[STEADY_FROM - 1]
    last_cycle, last_counts = marks[-1]
    packets_counted = len(marks) - STEADY_FROM
    per_packet = {name: (last_counts[name] - first_counts[name]) / packets_counted
                  for name in last_counts}
    return (last_cycle - first_cycle) / packets_counted, per_packet


def table(program, tables, maker, result_slots, workload):
    lines = [
        "Forwarding program, cycles per packet in steady state on one engine",
        "lookup memory %d cycles, warm instruction cache, engine budget %d cycles"
        % (LOOKUP_LATENCY, ENGINE_BUDGET),
        "",
        "%-26s %6s %6s %6s %6s %6s %6s %9s %9s" % (
            "path", "instr", "ld-use", "branch", "rmw", "slot", "switch",
            "overlap", "no ovlp"),
    ]
    rows = [(name, [make() for _ in range(STREAM)]) for name, make in paths(maker, tables)]
    rows.append(("workload mix, mean", workload))
    for name, headers in rows:
        overlap, counts = measure(program, tables, headers, result_slots, "always")
        serial, _ = measure(program, tables, headers, result_slots, "never")
        lines.append("%-26s %6.0f %6.0f %6.0f %6.0f %6.0f %6.0f %9.0f %9.0f%s" % (
            name, counts["instructions"], counts["load_use"], counts["taken"],
            counts["byte_store"], counts["slot_wait"] + counts["launch_wait"],
            counts["switch"], overlap, serial,
            "" if serial <= ENGINE_BUDGET else "  over budget without overlap"))
    lines += [
        "",
        "instr: instructions, one cycle each, including the status polls",
        "ld-use: one bubble when an instruction uses the result of the load before it",
        "branch: two cycles per taken branch or jump",
        "rmw: one stall per byte or halfword store",
        "slot: cycles held on a load from a pending slot or a launch without a credit",
        "switch: cycles from DONE to the next packet in the work half",
        "overlap: the next packet's lookups are launched from the other half",
        "no ovlp: the next half is never seen loaded before DONE",
        "A lookup takes 6 + n(L + 3) cycles from launch to result for n dependent memory",
        "reads at latency L, plus one cycle for the second word of each hash entry.",
        "A launch gets its credit back 5 cycles after the one before it.",
    ]
    return "\n".join(lines) + "\n"
