#!/usr/bin/env python3
"""Split a sign-off power run into parts and check them against report.json."""
import argparse
import json
import math
import pathlib
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILLER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOLERANCE_MW = 0.005  # summation order only, because report.json holds full precision


def fail(code, text):
    print(f"ERROR: {text}", file=sys.stderr)
    sys.exit(code)


def need(path):
    if not path.is_file():
        fail(2, f"{path} is missing")
    return path


def read_tsv(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(1, f"{path}:1: header is not {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError(f"{len(fields)} fields")
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError("a value is not a finite, non-negative number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, values[3]) + 1e-15:
                raise ValueError("total_w is not internal + switching + leakage")
        except ValueError as error:
            fail(1, f"{path}:{number}: cannot parse ({error}): {line[:120]!r}")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(1, f"{path}: no instances")
    return rows


# Mean internal energy per clk edge of each macro cell in pJ, from the
# Liberty that the power run read
def clock_pin_energy_pj(power):
    energy = {}
    for lib in sorted(power.glob("macro*.lib")):
        text = lib.read_text()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*(?:pin|bus)\s*\(", text, re.S)
        if cell and pin:
            tables = re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", pin[1])
            values = [float(v) for table in tables for v in table.split(",")]
            if values:
                energy[cell[1]] = sum(values) / len(values)
    return energy


def pin_rates(activity, pins):
    rates = {}
    if activity.is_file():
        for match in re.finditer(r'^set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}', activity.read_text(), re.M):
            if match[1] in pins:
                rates[match[1]] = float(match[2])
    return rates


# Each part in mW is [count, internal, switching, leakage, adder, total].
def split(folder, config=None, blocks=None):
    # INPUTS
    folder = pathlib.Path(folder)
    report = json.loads(need(folder / "report.json").read_text())
    name = report["name"]
    rows = read_tsv(folder / "power" / "instances.tsv")
    groups = {}
    for group, instance in re.findall(r"^GROUP (\w+) (\S+)$", need(folder / "power" / "clocks.log").read_text(), re.M):
        groups[instance] = group

    # instances.tsv holds no per-macro figure. The power_mw of report.json is
    # the tsv total plus [power] macro_mw of the configuration for each macro copy.
    config = pathlib.Path(config or pathlib.Path(__file__).resolve().parent.parent / "signoff" / f"{name}.toml")
    adders = tomllib.loads(need(config).read_text()).get("power", {}).get("macro_mw", {})
    energy = clock_pin_energy_pj(folder / "power")
    macros = {cell for _, cell, *_ in rows if cell in adders or cell in energy}
    rates = pin_rates(folder / "activity" / "activity.tcl", {f"{inst}.clk" for inst, cell, *_ in rows if cell in macros})

    # HARDENED BLOCKS
    # A block held as a macro (npc_engine in the top) has no power in
    # instances.tsv. Each copy counts with power_mw of the block's own run.
    blocks = dict(blocks or {})
    hard = {}
    for _, cell, *values in rows:
        if cell not in macros and not FILLER.match(cell) and not re.search(r"_ASAP7_", cell):
            # An ECO configuration counts the block's own ECO run.
            variant = "_eco" if folder.name.endswith("_eco") else ""
            where = pathlib.Path(blocks.get(cell) or folder.parent / f"{cell}{variant}")
            if not (where / "report.json").is_file():
                fail(2, f"{cell} is a hardened block; its sign-off folder {where} (--block {cell}=FOLDER) is missing")
            hard[cell] = where

    parts, detail = {}, {}

    def add(part, internal, switching, leakage, adder=0.0, count=1):
        row = parts.setdefault(part, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        row[0] += count
        for index, value in enumerate((internal, switching, leakage, adder, internal + switching + leakage + adder), 1):
            row[index] += value

    # PARTS
    # The flops' and SRAMs' clock-pin internal power stays in their own cells.
    # The switching power of the clock nets goes to the driving buffer or gate.
    by_group = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    for instance, cell, internal, switching, leakage, total in rows:
        internal, switching, leakage, total = (value * 1e3 for value in (internal, switching, leakage, total))
        if cell in hard:
            block = split(hard[cell], None, blocks)
            detail[cell] = block
            power = block[1]["figures"]["power_mw"]
            add(f"{cell} copies (each at its own run's power_mw)", 0.0, 0.0, 0.0, power)
            by_group["macro"] += power
        elif cell in macros:
            adder = float(adders.get(cell, 0.0))
            clock_pin = rates.get(f"{instance}.clk", 0.0) * energy.get(cell, 0.0) * 1e-12 * 1e3
            if not rates and internal:
                clock_pin = internal  # without activity, all internal power shown as clock pin
            add(f"SRAM {cell}: clock pin (internal)", clock_pin, 0.0, 0.0)
            add(f"SRAM {cell}: other pins (internal)", internal - clock_pin, 0.0, 0.0, count=0)
            add(f"SRAM {cell}: data out (switching)", 0.0, switching, 0.0, count=0)
            add(f"SRAM {cell}: leakage", 0.0, 0.0, leakage, count=0)
            add(f"SRAM {cell}: stated adder (macro_mw)", 0.0, 0.0, 0.0, adder, count=0)
            by_group["macro"] += total + adder
        else:
            # An instance listed in both groups of clocks.log counts as clock.
            group = groups.get(instance, "combinational")
            if group == "clock":
                part = "clock: gates (ICG)" if cell.startswith("ICG") else "clock: tree buffers"
            elif group == "sequential":
                part = "sequential (flops, latches; their clock-pin internal power)"
            elif FILLER.match(cell):
                part = "fillers, decaps, taps"
            else:
                part = "combinational"
            add(part, internal, switching, leakage)
            by_group[group if group in by_group else "combinational"] += total
    return parts, report, by_group, detail


def show(title, parts, scale=1):
    print(title)
    print(f"  {'part':<58}{'count':>7}{'internal':>10}{'switching':>10}{'leakage':>9}{'adder':>9}{'total':>10}")
    total = [0.0] * 5
    for part, (count, *values) in parts.items():
        values = [value * scale for value in values]
        total = [a + b for a, b in zip(total, values)]
        print(f"  {part:<58}{count * scale if count else '':>7}" + "".join(f"{v:>{w}.4f}" for v, w in zip(values, (10, 10, 9, 9, 10))))
    print(f"  {'total (mW)':<58}{'':>7}" + "".join(f"{v:>{w}.4f}" for v, w in zip(total, (10, 10, 9, 9, 10))))
    return total[4]


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(2, "usage: power_parts.py SIGNOFF_FOLDER [--config TOML] [--block NAME=FOLDER]")


def main(argv):
    parser = Parser(
        description="Split the power of one sign-off run into parts (clock tree, clock gates, flops, "
        "combinational cells, fillers, each SRAM and each hardened block copy) and check the sums "
        "against the figures of its report.json.",
        epilog="The folder must contain report.json, power/instances.tsv and power/clocks.log. "
        "power/macro*.lib and activity/activity.tcl give the SRAM clock pin power. "
        "Exit status is 1 if a line of instances.tsv cannot be parsed, 2 if a file is missing "
        "and 3 if the totals do not match report.json.",
    )
    parser.add_argument("folder", metavar="SIGNOFF_FOLDER", help="sign-off folder of one configuration, "
                        "for example build/signoff/npc_engine")
    parser.add_argument("--config", metavar="TOML", help="configuration with the [power] macro_mw "
                        "table (default signoff/NAME.toml of this repository)")
    parser.add_argument("--block", metavar="NAME=FOLDER", action="append", default=[],
                        help="sign-off folder of a hardened block (default the sibling folder of that name, with _eco for an ECO folder)")
    options = parser.parse_args(argv)

    blocks = {}
    for block in options.block:
        name, _, where = block.partition("=")
        blocks[name] = where

    parts, report, by_group, detail = split(options.folder, options.config, blocks)
    figures = report["figures"]
    total = show(f"{report['name']} ({options.folder}), mW, run {report['checks']['power']['items'][1]['text'] if 'power' in report.get('checks', {}) else ''}", parts)
    for cell, (block_parts, block_report, _, _) in detail.items():
        copies = sum(1 for part, row in parts.items() if part.startswith(cell) for _ in range(row[0]))
        print()
        show(f"one {cell} copy as counted by the top (= its own run, {block_report['figures']['power_mw']:.4f} mW)", block_parts)
        print()
        show(f"all {copies} {cell} copies", block_parts, copies)
    own = total - sum(row[5] for part, row in parts.items() if any(part.startswith(cell) for cell in detail))
    if detail:
        print(f"\n  top's own parts (total less the block copies): {own:.4f} mW")
    print()

    # TOTALS AGAINST REPORT.JSON
    bad = []
    for key, value in [("power_mw", total)] + [(f"{group}_power_mw", watts) for group, watts in by_group.items()]:
        if key in figures:
            ok = abs(figures[key] - value) <= TOLERANCE_MW
            bad += [] if ok else [key]
            print(f"  check {key:<24} parts {value:10.4f}  report.json {figures[key]:10.4f}  {'ok' if ok else 'MISMATCH'}")
        elif key == "power_mw":
            bad.append(key)
            print("  check power_mw: report.json has no power_mw")
    if bad:
        fail(3, f"the parts do not add up to report.json: {', '.join(bad)}")
    print("TOTALS MATCH")


if __name__ == "__main__":
    main(sys.argv[1:])
