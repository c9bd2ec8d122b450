#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = {}
    stray = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "stray" and len(words) == 2:
                stray = int(words[1])
                continue
            if words[0] != "chain" or len(words) != 14:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            fields = dict(zip(words[2::2], words[3::2]))
            chains[int(words[1])] = {
                "flops": int(fields["flops"]),
                "inversions": int(fields["inversions"]),
                "end": fields["end"],
                "blocks": [] if fields["blocks"] == "-" else fields["blocks"].split(","),
            }
    if stray is None:
        raise ValueError(f"{path}: no count of scan cells off the chains")
    return chains, stray


def module_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(([^)]*)\)", text)
    if not match:
        raise ValueError(f"{netlist}: no module {module}")
    return {name.strip().lstrip("\\") for name in match.group(1).split(",")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", help="MODULE=CHAINS_TABLE of the hardened block")
    parser.add_argument("--own-chains", type=int, default=0)
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--block-prefix", default="u_engine")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    try:
        chains, stray = read_chains(args.chains)
        inner = {}
        if args.block:
            module, table = args.block.split("=", 1)
            inner, inner_stray = read_chains(table)
            if inner_stray:
                problems.append(f"{module} has {inner_stray} scan cells off its chains")
        ports = module_ports(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"cannot read the chains: {error}")
        return 1

    if not chains:
        problems.append("no scan_in port found")
    if stray:
        problems.append(f"{stray} scan cells off every chain")

    # EXPECTED LENGTH AND POLARITY
    expected = []
    for index in sorted(chains):
        chain = chains[index]
        length = chain["flops"]
        inversions = chain["inversions"]
        if chain["end"] != f"scan_out[{index}]":
            problems.append(f"chain {index} from scan_in[{index}] ends at {chain['end']}")
        if args.block:
            if index < args.own_chains:
                wanted = []
            else:
                engine, inner_index = divmod(index - args.own_chains, args.block_chains)
                wanted = [f"{args.block_prefix}{engine}:{inner_index}"]
            if chain["blocks"] != wanted:
                problems.append(f"chain {index} runs through {', '.join(chain['blocks']) or 'no block'}, "
                                f"not {', '.join(wanted) or 'no block'}")
        for segment in chain["blocks"]:
            name, inner_index = segment.rsplit(":", 1)
            if int(inner_index) not in inner:
                problems.append(f"chain {index}: {name} has no chain {inner_index}")
                continue
            length += inner[int(inner_index)]["flops"]
            inversions += inner[int(inner_index)]["inversions"]
        if length == 0:
            problems.append(f"chain {index} holds no flop")
        expected.append((index, length, inversions % 2))

    for problem in problems:
        print(f"database: {problem}")

    # BENCH FILES
    with open(f"{args.out}/scan_expect.hex", "w") as handle:
        for index, length, parity in expected:
            handle.write(f"{length:05x}{parity:01x}\n")
    connections = [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for clock in ("clk", "pclk"):
        if clock in ports:
            connections.append(f".{clock}(clk)")
    for reset in ("rst_n", "presetn"):
        if reset in ports:
            connections.append(f".{reset}(1'b1)")
    longest = max((length for _, length, _ in expected), default=1)
    with open(f"{args.out}/scan_sizes.vh", "w") as handle:
        handle.write(f"localparam CHAINS = {len(expected)};\n")
        handle.write(f"localparam LONGEST = {longest};\n")
    with open(f"{args.out}/scan_dut.vh", "w") as handle:
        handle.write(f"{args.top} dut ({', '.join(connections)});\n")
    print(f"{len(expected)} chains, {sum(length for _, length, _ in expected)} flops in the database")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
