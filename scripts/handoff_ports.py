#!/usr/bin/env python3
"""Hand-off view ports against the hand-off netlist."""

import argparse
import re
import sys


def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {top} "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
                continue
            high, low = int(high), int(low)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def lef_ports(path):
    ports = {}
    supplies = []
    name = None
    direction = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                name, direction = words[1], None
            elif name and words[:1] == ["DIRECTION"]:
                direction = words[1].lower()
            elif name and words[:1] == ["USE"]:
                if words[1] in ("POWER", "GROUND"):
                    supplies.append(name)
                else:
                    ports[name] = direction
            elif name and words[:2] == ["END", name]:
                if name not in supplies and name not in ports:
                    ports[name] = direction
                name = None
    return ports, supplies


def liberty_ports(path):
    ports = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if found and name:
                ports[name] = found.group(1)
                name = None
    return ports


def compare(label, view, reference):
    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    turned = sorted(port for port in set(view) & set(reference) if view[port] != reference[port])
    print(f"{label}: {len(view)} ports, {len(missing)} missing, {len(extra)} extra, {len(turned)} with another direction")
    for kind, names in (("missing", missing), ("extra", extra), ("direction", turned)):
        for port in names[:20]:
            print(f"  {kind}: {port}")
    return not (missing or extra or turned)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()

    # Read the netlist's ports
    reference = netlist_ports(args.netlist, args.top)
    print(f"netlist {args.netlist}: {len(reference)} ports")
    if not reference:
        print("no ports read from the netlist")
        return 1

    # Compare the abstract, without its supply pins
    good = True
    ports, supplies = lef_ports(args.lef)
    good &= compare(f"abstract {args.lef}", ports, reference)
    print(f"  supply pins: {' '.join(sorted(supplies)) or 'none'}")
    if sorted(supplies) != ["VGND", "VPWR"]:
        print("  the abstract must have exactly VPWR and VGND as supply pins")
        good = False

    # Compare each timing model
    for path in args.lib:
        good &= compare(f"timing model {path}", liberty_ports(path), reference)

    print("hand-off ports: " + ("all views match the netlist" if good else "MISMATCH"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
