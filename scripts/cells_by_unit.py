#!/usr/bin/env python3
"""Cell count by unit"""

import argparse
import os
import sys
from collections import Counter, defaultdict

import netlist as netlist_reader

KINDS = ("flops", "gates", "buf+inv", "logic")
TOP = "(top)"


def read_lef_macros(paths):
    """Return {master: (class, area in um2)} for every LEF macro."""
    macros = {}
    for path in paths:
        master = None
        kind = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                master = words[1]
                kind = None
            elif master and words[0] == "CLASS":
                kind = words[1]
            elif master and words[0] == "SIZE":
                macros[master] = (kind, float(words[1]) * float(words[3]))
            elif words == ["END", master]:
                master = None
    return macros


class UnitCount:
    """Cells of one netlist by unit, kind and master."""

    def __init__(self, path, lefs):
        design = netlist_reader.load(path, lefs)
        lef_macros = read_lef_macros(lefs)
        self.kinds = defaultdict(Counter)
        self.masters = defaultdict(Counter)
        self.area = Counter()
        self.macro_area = 0.0
        self.physical = 0

        # Sort every instance by unit and kind
        print(f"  sorting {len(design.instances)} instances by unit", flush=True)
        for instance in design.instances.values():
            kind = self.kind_of(design, instance, lef_macros)
            if kind is None:
                self.physical += 1
                continue
            unit = netlist_reader.unit_of(instance.name)
            self.kinds[unit][kind] += 1
            self.masters[unit][instance.master] += 1
            area = lef_macros.get(instance.master, (None, 0.0))[1]
            if kind == "macros":
                self.macro_area += area
            else:
                self.area[unit] += area
        print(f"  {self.total()} standard cells ({sum(self.area.values()):.0f} um2) and {self.total('macros')} macros "
              f"({self.macro_area:.0f} um2) in {len(self.kinds)} units", flush=True)
        if self.physical:
            print(f"  {self.physical} fill, tap, decap and diode cells left out", flush=True)

    @staticmethod
    def kind_of(design, instance, lef_macros):
        # Leave out cells without an output (fill, tap, decap, antenna diode)
        directions = design.lef_pins[instance.master]
        if "OUTPUT" not in directions.values():
            return None
        if lef_macros.get(instance.master, ("",))[0] == "BLOCK":
            return "macros"
        if netlist_reader.CLOCK_GATE.search(instance.master):
            return "gates"
        if design.is_flop(instance):
            return "flops"
        if design.is_buffer(instance):
            return "buf+inv"
        return "logic"

    def cells(self, unit):
        return sum(self.kinds[unit][kind] for kind in KINDS)

    def total(self, kind=None):
        if kind is None:
            return sum(self.cells(unit) for unit in self.kinds)
        return sum(counts[kind] for counts in self.kinds.values())


def ordered_units(*counts):
    units = set()
    for count in counts:
        units.update(count.kinds)
    return sorted(units, key=lambda unit: (unit != TOP, unit))


def signed(value, width):
    return f"{value:>+{width},}" if value else f"{'0':>{width}}"


def percent(before, after):
    if before == 0:
        return "new" if after else ""
    return f"{100.0 * (after - before) / before:+.1f}%"


def print_units(count, label):
    print(f"\nCells by unit, {label}")
    print(f"{'unit':<22} {'cells':>8} " + " ".join(f"{kind:>8}" for kind in KINDS)
          + f" {'macros':>7} {'area_um2':>12}")
    for unit in ordered_units(count):
        kinds = count.kinds[unit]
        print(f"{unit:<22} {count.cells(unit):>8,} " + " ".join(f"{kinds[kind]:>8,}" for kind in KINDS)
              + f" {kinds['macros']:>7} {count.area[unit]:>12,.0f}")
    print(f"{'total':<22} {count.total():>8,} " + " ".join(f"{count.total(kind):>8,}" for kind in KINDS)
          + f" {count.total('macros'):>7} {sum(count.area.values()):>12,.0f}")


def print_comparison(before, after, labels):
    width = max(8, *(len(label) for label in labels))
    print(f"\nCells by unit, {labels[0]} against {labels[1]}")
    print(f"{'unit':<22} {labels[0]:>{width}} {labels[1]:>{width}} {'change':>8} {'':>7} "
          + " ".join(f"{kind:>8}" for kind in KINDS) + f" {'area_um2':>10}")
    for unit in ordered_units(before, after):
        cells = before.cells(unit), after.cells(unit)
        kinds = " ".join(signed(after.kinds[unit][kind] - before.kinds[unit][kind], 8) for kind in KINDS)
        print(f"{unit:<22} {cells[0]:>{width},} {cells[1]:>{width},} {signed(cells[1] - cells[0], 8)} "
              f"{percent(*cells):>7} {kinds} {after.area[unit] - before.area[unit]:>+10,.0f}")
    totals = before.total(), after.total()
    kinds = " ".join(signed(after.total(kind) - before.total(kind), 8) for kind in KINDS)
    area = sum(after.area.values()) - sum(before.area.values())
    print(f"{'total':<22} {totals[0]:>{width},} {totals[1]:>{width},} {signed(totals[1] - totals[0], 8)} "
          f"{percent(*totals):>7} {kinds} {area:>+10,.0f}")
    macros = before.total("macros"), after.total("macros")
    if macros[0] != macros[1]:
        print(f"macros: {macros[0]} in {labels[0]}, {macros[1]} in {labels[1]}")


def print_masters(unit, counts, labels, rows):
    width = max(8, *(len(label) for label in labels))
    masters = Counter()
    for count in counts:
        masters.update(count.masters[unit])
    print(f"\nCell masters of {unit}")
    if len(counts) == 1:
        print(f"{'master':<36} {labels[0]:>{width}}")
        for master, number in counts[0].masters[unit].most_common(rows):
            print(f"{master:<36} {number:>{width},}")
        return
    before, after = (count.masters[unit] for count in counts)
    changes = sorted(masters, key=lambda master: (-abs(after[master] - before[master]), master))
    print(f"{'master':<36} {labels[0]:>{width}} {labels[1]:>{width}} {'change':>8}")
    for master in changes[:rows]:
        if after[master] == before[master]:
            break
        print(f"{master:<36} {before[master]:>{width},} {after[master]:>{width},} "
              f"{signed(after[master] - before[master], 8)}")
    unchanged = sum(1 for master in masters if after[master] == before[master])
    print(f"{unchanged} of {len(masters)} masters unchanged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="one netlist, or two to compare")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--labels", nargs="+", help="column names of the netlists")
    parser.add_argument("--masters", nargs="*", default=[], metavar="UNIT",
                        help="also list the cell masters of these units")
    parser.add_argument("--rows", type=int, default=20, help="masters listed for each unit")
    args = parser.parse_args()
    if len(args.netlists) > 2:
        parser.error("give one netlist, or two to compare")
    labels = args.labels or ["A", "B"][:len(args.netlists)]
    if len(labels) != len(args.netlists):
        parser.error("give one label for each netlist")

    # Read and sort each netlist
    counts = []
    for path, label in zip(args.netlists, labels):
        print(f"{label}: {os.path.normpath(path)}", flush=True)
        try:
            counts.append(UnitCount(path, args.lef))
        except (OSError, netlist_reader.NetlistError) as error:
            print(f"cannot read {path}: {error}")
            return 1

    # Report each, then the change
    for count, label in zip(counts, labels):
        print_units(count, label)
    if len(counts) == 2:
        print_comparison(*counts, labels)
    for unit in args.masters:
        print_masters(unit, counts, labels, args.rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
