#!/usr/bin/env python3
"""Decoupling capacitance of a netlist's decap cells, from the kit's transistor models at tt."""

import argparse
import collections
import os
import re
import subprocess
import sys

DECK = """* {cell} capacitance between the supplies at tt
.lib {models} tt
.include {cells}
Xdecap 0 0 supply supply {cell}
Vsupply supply 0 DC {volts} AC 1
.control
ac lin 1 1e6 1e6
let capacitance = -imag(i(Vsupply)) / (2 * 3.14159265 * 1e6)
print capacitance
.endc
.end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, help="the kit's combined SPICE library")
    parser.add_argument("--cells", required=True, help="the cell library's SPICE netlist")
    parser.add_argument("--volts", type=float, default=1.8)
    parser.add_argument("--work", default="build/checks/decap")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    counts = collections.Counter(re.findall(r"^\s*(sky130_fd_sc_hd__decap_\d+)\s", open(args.netlist).read(), re.M))
    if not counts:
        print(f"FAIL  {args.netlist} holds no decap cells")
        return 1
    total_ff = 0.0
    print(f"{'cell':<28} {'count':>8} {'fF each':>9} {'nF':>8}")
    for cell in sorted(counts, key=lambda name: int(name.rsplit("_", 1)[1])):
        deck = os.path.join(args.work, f"{cell}.sp")
        with open(deck, "w") as file:
            file.write(DECK.format(cell=cell, models=args.models, cells=args.cells, volts=args.volts))
        result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True, timeout=300)
        match = re.search(r"^capacitance = (\S+)", result.stdout, re.M)
        if result.returncode != 0 or not match:
            print(f"FAIL  the simulation of {cell} gave no capacitance, see {deck}")
            return 1
        each_ff = float(match.group(1)) * 1e15
        total_ff += each_ff * counts[cell]
        print(f"{cell:<28} {counts[cell]:>8} {each_ff:>9.2f} {each_ff * counts[cell] / 1e6:>8.3f}")
    print(f"FIGURE decap_capacitance_nf {total_ff / 1e6:.3f}")
    print(f"{sum(counts.values())} decap cells give {total_ff / 1e6:.2f} nF between VPWR and VGND at {args.volts} V, tt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
