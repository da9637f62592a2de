#!/usr/bin/env python3
"""Cells of a netlist that the kit update bans."""

import argparse
import re
import sys
from collections import Counter
from fnmatch import fnmatch

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--banned", nargs="+", required=True, help="cell name patterns")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = INSTANCE.findall(text)
    if not cells:
        sys.exit(f"FAIL: no kit cell found in {args.netlist}")
    print(f"read {len(cells)} cell instances from {args.netlist}")

    # Count the instances of each banned cell
    found = Counter(master for master, _ in cells if any(fnmatch(master, pattern) for pattern in args.banned))
    for master, count in sorted(found.items()):
        print(f"banned: {count} {master}")
    if found:
        print(f"FAIL  {sum(found.values())} banned cells in the netlist")
        sys.exit(1)
    print(f"PASS  none of {len(args.banned)} banned cell patterns in the netlist")


if __name__ == "__main__":
    main()
