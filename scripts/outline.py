#!/usr/bin/env python3
"""Outline aspect and utilization from a DEF"""

import argparse
import re
import sys
import time
from collections import Counter

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
START_UTILIZATION_PCT = 45.0
START_TOLERANCE_PCT = 1.0


class DefError(Exception):
    pass


def read_lef(paths):
    """Return {master: (width, height, class)} and {site: (width, height)} in microns."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = [0.0, 0.0, ""]
            elif name and words[0] == "CLASS" and kind == "MACRO":
                masters[name][2] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name][:2] = size
                else:
                    sites[name] = size
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
    return masters, sites


def read_def(path, sites):
    """Return (die box, core box, Counter of component masters), boxes in microns."""
    units = None
    die = None
    rows = []
    masters = Counter()
    in_components = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if in_components:
            if words[0] == "-":
                if len(words) < 3:
                    raise DefError(f"{path}:{number}: cannot read the component '{line.strip()}'")
                masters[words[2]] += 1
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                in_components = False
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            xs = sorted({x for x, _ in points})
            ys = sorted({y for _, y in points})
            if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                raise DefError(f"{path}:{number}: the die is not a rectangle")
            die = (xs[0], ys[0], xs[1], ys[1])
        elif words[0] == "ROW":
            site = words[2]
            x, y, across, up, step_x, step_y = (int(words[i]) for i in (3, 4, 7, 9, 11, 12))
            if site not in sites:
                raise DefError(f"{path}:{number}: no LEF gives the size of site {site}")
            if units is None:
                raise DefError(f"{path}: ROW before UNITS")
            width, height = (round(size * units) for size in sites[site])
            rows.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
        elif words[0] == "COMPONENTS":
            in_components = True
    if units is None or die is None or not rows:
        raise DefError(f"{path}: no UNITS, DIEAREA or ROW")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return tuple(v / units for v in die), tuple(v / units for v in core), masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--start", action="store_true",
                        help="the floorplan's DEF, held to the starting utilization")
    args = parser.parse_args()
    started = time.time()

    try:
        masters, sites = read_lef(args.lef)
        print(f"reading {args.def_file}", flush=True)
        die, core, components = read_def(args.def_file, sites)
    except (OSError, DefError) as error:
        print(f"FAIL  {error}")
        return 1

    # Sum areas by kind
    areas = Counter()
    counts = Counter()
    unknown = sorted(master for master in components if master not in masters)
    if unknown:
        print(f"FAIL  no LEF for {len(unknown)} masters, such as {unknown[0]}")
        return 1
    for master, count in components.items():
        width, height, lef_class = masters[master]
        if lef_class.startswith("BLOCK") or lef_class == "RING":
            kind = "macros"
        elif lef_class == "CORE SPACER" or re.search(r"__(fill|decap)", master):
            kind = "fill and decap"
        elif lef_class == "CORE WELLTAP":
            kind = "taps"
        else:
            kind = "cells"
        areas[kind] += count * width * height
        counts[kind] += count

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    aspect = die_width / die_height
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area

    print(f"die     {die_width:10.2f} x {die_height:8.2f} um, aspect {aspect:.4f}")
    print(f"core    {core_width:10.2f} x {core_height:8.2f} um, {core_area / 1e6:.3f} mm2")
    print()
    print(f"{'kind':<16} {'count':>8} {'area um2':>12} {'of core':>8}")
    for kind in ("cells", "taps", "macros", "fill and decap"):
        print(f"{kind:<16} {counts[kind]:>8} {areas[kind]:>12.0f} {100.0 * areas[kind] / core_area:>7.2f}%")
    print()
    print(f"run time {time.time() - started:.0f} s")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    print(f"FIGURE aspect_ratio {aspect:.4f}")

    failures = []
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(f"the die's aspect is {aspect:.4f}, not 3:2 within {100 * ASPECT_TOLERANCE:.0f}%")
    if die_width < die_height:
        failures.append("the die stands upright, not landscape")
    if args.start and abs(utilization - START_UTILIZATION_PCT) > START_TOLERANCE_PCT:
        failures.append(f"starting utilization is {utilization:.2f}%, not {START_UTILIZATION_PCT:.0f}% "
                        f"within {START_TOLERANCE_PCT:.0f} point")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    target = f", target {START_UTILIZATION_PCT:.0f}% at the start" if args.start else ""
    print(f"PASS  die {die_width:.2f} x {die_height:.2f} um is 3:2 ({aspect:.4f}), "
          f"utilization {utilization:.2f}%{target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
