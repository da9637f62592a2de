#!/usr/bin/env python3
"""Kit update of the change order: met1 to met3 capacitance up by 12%."""

import argparse
import re
import sys
from pathlib import Path

SCALE = 1.12
LAYERS = ("met1", "met2", "met3")

# The extraction rules number the routing layers from li1
RULE_LAYERS = {"li1": 1, "met1": 2, "met2": 3, "met3": 4, "met4": 5, "met5": 6}
CORNERS = ("min", "nom", "max")


def scale_rules(text, layers):
    """Scale coupling and ground capacitance in every table of the given rule layers."""
    out = []
    metal = None
    resistance_table = False
    in_table = False
    scaled = 0
    for line in text.splitlines():
        header = re.match(r"Metal (\d+) (\S+)", line)
        if header:
            metal = int(header.group(1))
            resistance_table = header.group(2) == "RESOVER"
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and metal in layers and not resistance_table:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"FAIL: unexpected table row for Metal {metal}: {line!r}")
            distance, coupling, ground, resistance = fields
            line = f"{distance} {float(coupling) * SCALE:.6g} {float(ground) * SCALE:.6g} {resistance}"
            scaled += 1
        out.append(line)
    if in_table:
        sys.exit("FAIL: a table has no END DIST")
    return "\n".join(out) + "\n", scaled


def scale_layer_rc(text, layers):
    """Scale -capacitance on the set_layer_rc lines of the given layers."""
    out = []
    scaled = set()
    for line in text.splitlines():
        match = re.match(r"(set_layer_rc -layer (\S+) -capacitance )(\S+)( .*)$", line)
        if match and match.group(2) in layers:
            value = float(match.group(3)) * SCALE
            line = f"{match.group(1)}{value:.6E}{match.group(4)}"
            scaled.add(match.group(2))
        out.append(line)
    missing = set(layers) - scaled
    if missing:
        sys.exit(f"FAIL: no set_layer_rc capacitance for {', '.join(sorted(missing))}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules-dir", required=True, help="the kit's extraction rules")
    parser.add_argument("--layer-rc", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rule_layers = {RULE_LAYERS[layer] for layer in LAYERS}

    # Write the updated extraction rules of each corner
    for corner in CORNERS:
        name = f"rules.openrcx.sky130A.{corner}.calibre"
        text = Path(args.rules_dir, name).read_text()
        updated, scaled = scale_rules(text, rule_layers)
        if scaled == 0:
            sys.exit(f"FAIL: {name}: no capacitance row of {', '.join(LAYERS)} found")
        Path(out, name).write_text(f"{updated}")
        print(f"{name}: {scaled} table rows of {', '.join(LAYERS)} scaled by {SCALE}")

    # Write the updated layer RC for the router's estimates
    text = Path(args.layer_rc).read_text()
    Path(out, "setRC.tcl").write_text(
        "# Layer RC of the kit update, written by eco/kit_update.py\n" + scale_layer_rc(text, LAYERS))
    print(f"setRC.tcl: capacitance of {', '.join(LAYERS)} scaled by {SCALE}")


if __name__ == "__main__":
    main()
