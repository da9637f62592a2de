#!/usr/bin/env python3
"""DEF of the macros and spare cells alone, for a picture of the spare groups"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    args = parser.parse_args()

    # Keep the header, the macros and the spares, and drop wires and the other cells
    kept = 0
    spares = 0
    out = []
    section = None
    component = []
    with open(args.def_in) as source:
        for line in source:
            start = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|ROWS|TRACKS|GCELLGRID|VIAS|BLOCKAGES)\b", line)
            if start:
                section = start.group(1)
            if section in ("NETS", "SPECIALNETS"):
                if line.startswith("END "):
                    section = None
                continue
            if section == "COMPONENTS" and not line.startswith(("COMPONENTS", "END COMPONENTS")):
                component.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(component)
                    component = []
                    name = text.split()[1]
                    if "sky130_sram" in text or name.startswith("spare_"):
                        out.append(text)
                        kept += 1
                        spares += name.startswith("spare_")
                continue
            if line.startswith("END COMPONENTS"):
                out.append(line)
                section = None
                continue
            if line.startswith("COMPONENTS"):
                out.append("COMPONENTS @COUNT@ ;\n")
                continue
            out.append(line)
    if not spares:
        print(f"FAIL  no spare cell in {args.def_in}")
        return 1

    text = "".join(out).replace("@COUNT@", str(kept))
    with open(args.def_out, "w") as target:
        target.write(text)
    print(f"wrote {args.def_out}: {spares} spare cells and {kept - spares} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
