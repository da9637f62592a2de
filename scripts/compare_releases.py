#!/usr/bin/env python3
"""Check that a new hand-off set drops into the place of an earlier one.

Outline, pin names, directions, shapes, layers and supply pins of the LEF
abstracts must be equal, and so must every port budget of the hand-off SDCs.
The mean clock arrivals beside the timing models may move, and are listed."""

import argparse
import csv
import os
import re
import sys


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        antenna = sorted(re.findall(r"(ANTENNA\w+ \S+ LAYER \S+)", pin_body))
        pins[name] = {"direction": direction and direction.group(1), "use": use and use.group(1),
                      "shapes": sorted(shapes), "antenna": antenna}
    obstructions = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    return {"size": size and size.groups(), "pins": pins,
            "obs": obstructions.group(1).split() if obstructions else []}


def read_budgets(path):
    budgets = {}
    for line in open(path):
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]", line)
        if match:
            kind, value, clock, bound, port = match.groups()
            budgets[(kind, port, clock, bound)] = float(value)
    if not budgets:
        raise ValueError(f"{path}: no port delays")
    return budgets


def read_arrivals(path):
    with open(path) as file:
        rows = [row for row in csv.reader(line for line in file if not line.startswith("#"))]
    return {(row[0], row[1]): float(row[2]) for row in rows[1:]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the earlier hand-off folder")
    parser.add_argument("new", help="the new hand-off folder")
    parser.add_argument("--top", default="phasmid_dtu")
    args = parser.parse_args()
    failures = []

    try:
        old = read_lef(os.path.join(args.old, f"{args.top}.lef"))
        new = read_lef(os.path.join(args.new, f"{args.top}.lef"))
        print(f"abstract: {len(old['pins'])} pins before, {len(new['pins'])} now")
        if old["size"] != new["size"]:
            failures.append(f"outline {' x '.join(old['size'])} became {' x '.join(new['size'])}")
        for name in sorted(set(old["pins"]) | set(new["pins"])):
            if name not in new["pins"]:
                failures.append(f"pin {name} is gone")
                continue
            if name not in old["pins"]:
                failures.append(f"pin {name} is new")
                continue
            for key in ("direction", "use", "shapes"):
                if old["pins"][name][key] != new["pins"][name][key]:
                    failures.append(f"pin {name}: {key} {old['pins'][name][key]} became {new['pins'][name][key]}")
        antenna = [name for name in new["pins"] if name in old["pins"]
                   and old["pins"][name]["antenna"] != new["pins"][name]["antenna"]]
        print(f"antenna figures changed on {len(antenna)} pins (listed for the chip's antenna check, not compared)")
        print(f"obstructions {'equal' if old['obs'] == new['obs'] else 'changed'}")

        for mode in ("func", "shift"):
            old_budgets = read_budgets(os.path.join(args.old, f"{args.top}_{mode}.sdc"))
            new_budgets = read_budgets(os.path.join(args.new, f"{args.top}_{mode}.sdc"))
            moved = [key for key in old_budgets if new_budgets.get(key) != old_budgets[key]]
            added = [key for key in new_budgets if key not in old_budgets]
            print(f"{mode} port budgets: {len(old_budgets)} before, {len(new_budgets)} now, "
                  f"{len(moved)} changed or gone, {len(added)} new")
            for key in moved[:20] + added[:20]:
                failures.append(f"{mode} budget {' '.join(key)}: {old_budgets.get(key)} became {new_budgets.get(key)}")

        print(f"{'corner':<8} {'clock':<9} {'mean arrival before':>20} {'now':>8} {'moved ns':>9}")
        for corner in ("slow", "typical", "fast"):
            old_arrivals = read_arrivals(os.path.join(args.old, f"{args.top}_{corner}_clock_arrival.csv"))
            new_arrivals = read_arrivals(os.path.join(args.new, f"{args.top}_{corner}_clock_arrival.csv"))
            for key in sorted(old_arrivals):
                if key not in new_arrivals:
                    failures.append(f"no mean arrival of {key[1]} at {key[0]}")
                    continue
                print(f"{key[0]:<8} {key[1]:<9} {old_arrivals[key]:>20.3f} {new_arrivals[key]:>8.3f} "
                      f"{new_arrivals[key] - old_arrivals[key]:>+9.3f}")
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1

    for failure in failures:
        print(f"  differs: {failure}")
    if failures:
        print(f"FAIL  {len(failures)} differences keep {args.new} from replacing {args.old}")
        return 1
    print(f"PASS  outline, pins, supply pins and port budgets of {args.new} equal those of {args.old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
