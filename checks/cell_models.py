#!/usr/bin/env python3
import glob
import re
import sys

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same functions and pins, so each model is written once for
# every flavour under the flavour's suffix. The user-defined primitives are
# repeated in each of the kit's files and are kept once.
FLAVOURS = ("R", "L", "SL")


def main():
    if len(sys.argv) != 3:
        print("usage: cell_models.py STDCELL_DIR OUTPUT")
        return 1
    folder, output = sys.argv[1:]
    files = sorted(glob.glob(f"{folder}/asap7sc7p5t_*.v")) + [f"{folder}/empty.v"]
    primitives = {}
    modules = []
    for path in files:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"cannot read the cell models: {error}")
            return 1
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)
    if not modules:
        print(f"no cell models in {folder}")
        return 1

    with open(output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for primitive in primitives.values():
            handle.write(primitive + "\n")
        for flavour in FLAVOURS:
            for module in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) + "\n")
    print(f"{len(modules)} cell models in {len(FLAVOURS)} flavours")
    return 0


if __name__ == "__main__":
    sys.exit(main())
