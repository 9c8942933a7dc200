#!/usr/bin/env python3
"""Writes the cell models, chain table and file list of a scan shift run on one netlist."""

import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
CHAINS = 8


def cell_models(path):
    # the kit models RVT only; the other flavours have the same function under their own names
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    primitives = {}
    modules = []
    for source in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]:
        text = open(source).read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += [match.group(0) for match in re.finditer(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)]
    with open(path, "w") as models:
        models.write("`timescale 1ns/10ps\n\n")
        for primitive in primitives.values():
            models.write(primitive + "\n\n")
        for module in modules:
            for flavour in FLAVOURS:
                models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module, count=1) + "\n\n")
    return len(modules) * len(FLAVOURS)


def chain_table(chains_file, path):
    chains = {}
    with open(chains_file) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains[int(words[1])] = (int(words[5]), words[7].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"setup_run: {chains_file} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    with open(path, "w") as table:
        lengths = ", ".join(str(chains[index][0]) for index in range(CHAINS))
        table.write(f"localparam int LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        for index in range(CHAINS):
            table.write(f"assign first_qn[{index}] = dut.\\{chains[index][1]} .QN;\n")
    return chains


def main():
    netlist, chains_file, folder = sys.argv[1:4]
    os.makedirs(folder, exist_ok=True)
    count = cell_models(os.path.join(folder, "cells.v"))
    chains = chain_table(chains_file, os.path.join(folder, "chains.svh"))
    here = os.path.dirname(os.path.abspath(__file__))
    macro = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "fakeram_256x64.v")
    with open(os.path.join(folder, "run.f"), "w") as files:
        files.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in (os.path.join(folder, "cells.v"), macro, netlist, os.path.join(here, "scan_shift_tb.sv")):
            files.write(os.path.abspath(path) + "\n")
    print(f"setup_run: {count} cell models, chains of {', '.join(str(chains[i][0]) for i in sorted(chains))} flops")


if __name__ == "__main__":
    main()
