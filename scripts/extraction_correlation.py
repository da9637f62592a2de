#!/usr/bin/env python3
"""Flow and sign-off extraction of one routed layout"""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

TOOL_TIMEOUT_S = 900
CORNER_ORDER = ("slow", "fast", "typical")
TOOL_LINE = re.compile(r"^CORRELATION (flow|signoff) (setup|hold|slew|margin) (.*)$")
SLEW_ROW = re.compile(r"^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)")
ROUTE_LINE = re.compile(r"^\s*(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class CorrelationError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "resistors", "pins")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0
        self.pins = set()


def read_spef(path):
    """Return {net: Net} with capacitance in pF and resistance in ohms."""
    if not os.path.isfile(path):
        raise CorrelationError(f"no SPEF file {path}")
    names = {}
    nets = {}
    units = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                net = Net(float(words[2]))
                nets[names.get(words[1], words[1])] = net
                section = None
                continue
            if net is None:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                elif len(words) == 3 and words[0] in ("*C_UNIT", "*R_UNIT"):
                    units[words[0]] = (words[1], words[2])
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
            else:
                words = line.split()
                if not words:
                    continue
                if section == "conn" and words[0] in ("*I", "*P"):
                    pin = words[1]
                    instance, _, port = pin.rpartition(":")
                    if instance:
                        pin = f"{names.get(instance, instance)}:{port}"
                    else:
                        pin = names.get(pin, pin)
                    net.pins.add(pin)
                elif section == "cap" and len(words) == 3:
                    net.ground += float(words[2])
                elif section == "cap" and len(words) == 4:
                    net.coupling += float(words[3])
                elif section == "res" and len(words) == 4:
                    net.resistance += float(words[3])
                    net.resistors += 1
    if units.get("*C_UNIT") != ("1", "PF") or units.get("*R_UNIT") != ("1", "OHM"):
        raise CorrelationError(f"{path}: units {units}, expected 1 PF and 1 OHM")
    if not nets:
        raise CorrelationError(f"{path}: no nets")
    return nets


def read_routes(path):
    """Return {net: (length by layer in um, via count)} from the NETS section of a DEF."""
    if not os.path.isfile(path):
        raise CorrelationError(f"no DEF file {path}")
    routes = {}
    units = None
    in_nets = False
    current = None
    with open(path) as layout:
        for line in layout:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = [{}, 0]
                routes[stripped.split()[1].replace("\\", "")] = current
                continue
            match = ROUTE_LINE.match(line)
            if current is None or not match or "RECT" in match.group(2):
                continue
            layer, rest = match.groups()
            x = y = None
            length = 0
            for text_x, text_y in POINT.findall(rest):
                next_x = x if text_x == "*" else int(text_x)
                next_y = y if text_y == "*" else int(text_y)
                if x is not None:
                    length += abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y
            if length:
                current[0][layer] = current[0].get(layer, 0) + length
            current[1] += len([word for word in POINT.sub(" ", rest).replace(";", " ").split()
                               if not word.isdigit() and word not in ("MASK", "TAPER", "TAPERRULE", "STYLE")])
    if units is None or not routes:
        raise CorrelationError(f"{path}: no units or no nets")
    return {name: ({layer: length / units for layer, length in lengths.items()}, vias)
            for name, (lengths, vias) in routes.items()}


def check_layout(layout, report_path):
    """Fail unless sign-off's run read this DEF, by the digests in its report."""
    if not os.path.isfile(report_path):
        raise CorrelationError(f"no sign-off report {report_path}")
    inputs = json.load(open(report_path)).get("inputs", {})
    digest = hashlib.sha256()
    with open(layout, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in inputs.values():
        read = ", ".join(name for name in inputs if name.endswith(".def")) or "no DEF"
        raise CorrelationError(f"sign-off's run read {read}, and none has the content of {layout}")
    print(f"  sign-off's run read {layout} as it is now", flush=True)


def compare_netlists(flow, signoff, corner):
    """Fail unless both files describe the same nets and pins; return the shared nets."""
    shared = sorted(set(flow) & set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    only_flow = sorted(set(flow) - set(signoff))
    unwired = [name for name in only_flow if flow[name].resistors == 0 and flow[name].total < 1e-3]
    changed = [name for name in shared if flow[name].pins != signoff[name].pins]
    print(f"  {corner}: {len(shared)} nets in both, {len(only_flow)} only in the flow's "
          f"({len(unwired)} of them without wires), {len(only_signoff)} only in sign-off's", flush=True)
    if only_signoff or len(unwired) != len(only_flow) or changed:
        examples = (only_signoff + [name for name in only_flow if name not in unwired] + changed)[:5]
        raise CorrelationError(f"{corner}: the two files are of different netlists "
                               f"({len(changed)} nets with other pins; for example {', '.join(examples)})")
    return shared


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def run_timing(args, corner, flow_spef, signoff_spef, liberty):
    """Time the layout on both files in one session; return {side: {figure: value}}."""
    work = os.path.join(args.work, f"timing_{corner}")
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, CORRELATION_DB=args.db, CORRELATION_WORK=work, CORNER_LIB=liberty,
                       FLOW_SPEF=flow_spef, SIGNOFF_SPEF=signoff_spef,
                       SLEW_MARGIN=str(args.slew_margin))
    log_path = os.path.join(work, "timing.log")
    command = shlex.split(os.environ["PNR"]) + [os.path.join(os.path.dirname(__file__), "extraction_timing.tcl")]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TOOL_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise CorrelationError(f"{corner}: the timing session passed {TOOL_TIMEOUT_S} s (log {log_path})")
    lines = open(log_path).read().splitlines()
    if status != 0 or "CORRELATION done" not in lines:
        raise CorrelationError(f"{corner}: the timing session failed with status {status} (log {log_path})")
    figures = {"flow": {}, "signoff": {}}
    for line in lines:
        match = TOOL_LINE.match(line)
        if match:
            side, figure, value = match.groups()
            figures[side][figure] = value.split()
    for side, values in figures.items():
        if set(values) != {"setup", "hold", "slew", "margin"}:
            raise CorrelationError(f"{corner}: the timing session gave {sorted(values)} for {side} (log {log_path})")

        # Read the slew of each pin within the margin
        pins = {}
        for line in open(os.path.join(work, f"margin_{side}.txt")):
            match = SLEW_ROW.match(line)
            if match:
                pins[match.group(1)] = float(match.group(3))
        if len(pins) != int(values["margin"][0]):
            raise CorrelationError(f"{corner}: {len(pins)} pins listed within the margin for {side}, "
                                   f"{values['margin'][0]} counted (log {log_path})")
        values["pins"] = pins
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that sign-off extracted")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run that wrote its SPEF")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "FLOW_SPEF", "SIGNOFF_SPEF", "LIBERTY"))
    parser.add_argument("--nets", type=int, default=20, help="nets listed with the largest difference")
    parser.add_argument("--slew-margin", type=float, default=10.0, help="percent of the slew limit kept in hand")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    corners = {name: (flow, signoff, liberty) for name, flow, signoff, liberty in args.corner}
    order = [name for name in CORNER_ORDER if name in corners] + \
        [name for name in corners if name not in CORNER_ORDER]
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    try:
        missing = [name for name in ("PNR", "MACRO_LIBS", "FUNC_SDC") if not os.environ.get(name)]
        if missing:
            raise CorrelationError(f"no {', '.join(missing)} in the environment")
        for path in [args.db, args.layout] + [path for entry in corners.values() for path in entry]:
            if not os.path.isfile(path):
                raise CorrelationError(f"no file {path}")
        print("== layout", flush=True)
        check_layout(args.layout, args.signoff_report)

        # Read both extractions of each corner
        print("== extraction, flow against sign-off", flush=True)
        extractions = {}
        for name in order:
            flow_spef, signoff_spef, _ = corners[name]
            print(f"  reading {flow_spef} and {signoff_spef}", flush=True)
            flow, signoff = read_spef(flow_spef), read_spef(signoff_spef)
            extractions[name] = (flow, signoff, compare_netlists(flow, signoff, name))

        # Time the layout on each in one session per corner
        print("== timing, the func mode on both files in one session per corner", flush=True)
        timing = {}
        for name in order:
            flow_spef, signoff_spef, liberty = corners[name]
            print(f"  {name}: {os.path.basename(liberty)}", flush=True)
            timing[name] = run_timing(args, name, flow_spef, signoff_spef, liberty)

        print(f"  reading the routes of {args.layout}", flush=True)
        routes = read_routes(args.layout)
    except CorrelationError as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    # Tabulate the extraction by corner
    print()
    print("Total capacitance and resistance of the nets in both files (flow over sign-off)")
    print(f"{'corner':8} {'nets':>6} {'flow pF':>9} {'sign-off pF':>11} {'C ratio':>8} "
          f"{'net C ratio p5/p50/p95':>24} {'R ratio':>8}")
    for name in order:
        flow, signoff, shared = extractions[name]
        flow_total = sum(flow[net].total for net in shared)
        signoff_total = sum(signoff[net].total for net in shared)
        ratios = [flow[net].total / signoff[net].total for net in shared if signoff[net].total > 0]
        resistance = sum(flow[net].resistance for net in shared) / sum(signoff[net].resistance for net in shared)
        spread = "/".join(f"{percentile(ratios, share):.2f}" for share in (0.05, 0.5, 0.95))
        print(f"{name:8} {len(shared):6} {flow_total:9.2f} {signoff_total:11.2f} {flow_total / signoff_total:8.3f} "
              f"{spread:>24} {resistance:8.3f}")

    # Tabulate timing by corner
    print()
    print("Timing of the func mode (ns). Worst slew is at the pin nearest its limit. Pins in")
    print(f"margin are within {args.slew_margin:g}% of their limit, and missed pins are those in it by")
    print("sign-off's file alone, which a repair on the flow's file would leave.")
    print(f"{'corner':8} {'figure':14} {'flow':>8} {'sign-off':>9} {'flow - sign-off':>16}")
    for name in order:
        for figure, index in (("setup", 0), ("hold", 0), ("slew", 2), ("margin", 0)):
            flow_value = float(timing[name]["flow"][figure][index])
            signoff_value = float(timing[name]["signoff"][figure][index])
            label = {"setup": "setup slack", "hold": "hold slack", "slew": "worst slew",
                     "margin": "pins in margin"}[figure]
            digits = 0 if figure == "margin" else 3
            print(f"{name:8} {label:14} {flow_value:8.{digits}f} {signoff_value:9.{digits}f} "
                  f"{flow_value - signoff_value:16.{digits}f}")
        missed = sorted(set(timing[name]["signoff"]["pins"]) - set(timing[name]["flow"]["pins"]))
        print(f"{name:8} {'missed pins':14} {len(missed):8d} {'':9} {'':16}")
        for side in ("flow", "signoff"):
            pin, limit, slew, slack, over = timing[name][side]["slew"]
            print(f"{'':8} {'':14} {side} worst slew at {pin}: {slew} ns of {limit} ns, {over} pins over")
        for pin in sorted(missed, key=lambda pin: -timing[name]["signoff"]["pins"][pin])[:5]:
            print(f"{'':8} {'':14} missed: {pin} at {timing[name]['signoff']['pins'][pin]:.4f} ns by sign-off's file")

    # List the nets with the largest difference at the first corner
    name = order[0]
    flow, signoff, shared = extractions[name]
    largest = [net for net in sorted(shared, key=lambda net: -abs(flow[net].total - signoff[net].total))[:args.nets]
               if flow[net].total != signoff[net].total]
    print()
    if not largest:
        print(f"No net differs in total capacitance at the {name} corner")
    else:
        print(f"The {len(largest)} nets with the largest difference in total capacitance, {name} corner")
        print(f"{'net':44} {'um':>6} {'main layer':>10} {'vias':>5} {'flow pF':>8} {'sign-off pF':>11} "
              f"{'ratio':>6} {'coupling flow/sign-off':>22}")
    for net in largest:
        lengths, vias = routes.get(net.replace("\\", ""), ({}, 0))
        length = sum(lengths.values())
        layer = max(lengths, key=lengths.get) if lengths else "none"
        coupling = f"{flow[net].coupling / flow[net].total:.2f}/{signoff[net].coupling / signoff[net].total:.2f}"
        print(f"{net[:44]:44} {length:6.0f} {layer:>10} {vias:5d} {flow[net].total:8.4f} {signoff[net].total:11.4f} "
              f"{flow[net].total / signoff[net].total:6.2f} {coupling:>22}")

    # Write every shared net of every corner
    table = os.path.join(args.work, "nets.tsv")
    with open(table, "w") as output:
        output.write("corner\tnet\tlength_um\tvias\tflow_pf\tsignoff_pf\tflow_coupling_pf\tsignoff_coupling_pf"
                     "\tflow_ohm\tsignoff_ohm\n")
        for name in order:
            flow, signoff, shared = extractions[name]
            for net in shared:
                lengths, vias = routes.get(net.replace("\\", ""), ({}, 0))
                output.write(f"{name}\t{net}\t{sum(lengths.values()):.2f}\t{vias}\t{flow[net].total:.6g}\t"
                             f"{signoff[net].total:.6g}\t{flow[net].coupling:.6g}\t{signoff[net].coupling:.6g}\t"
                             f"{flow[net].resistance:.6g}\t{signoff[net].resistance:.6g}\n")
    print()
    print(f"every net in {table}; took {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
