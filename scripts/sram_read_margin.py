#!/usr/bin/env python3
"""SRAM half-cycle read margin at the slow corner"""

import argparse
import bisect
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
from collections import Counter

import gate_sim

CLOCK = "core_clk"
SETUP_UNCERTAINTY_NS = 0.37
DUTY_CYCLE_ERROR = 0.05
TOOL_TIMEOUT_S = 600
READ_PORTS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": (7, (0,)),
    "sky130_sram_1kbyte_1rw1r_8x1024_8": (2, (0, 1)),
}
CELL_KINDS = {
    "flop": r"(sed|ed|sd|d)f[a-z]+",
    "inverter": r"(clk)?inv(lp)?|bufinv",
    "buffer": r"(clk)?buf|bufbuf",
    "gate": r"(n?and|n?or)[234]b{0,2}|xn?or2|a2[12]oi?|o2[12]ai?|mux2i?",
}
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
NUMBER = r"(-?\d+\.\d+)"
TOOL_LINES = {
    "parasitics": re.compile(r"^MARGIN parasitics (extracted|estimated)$"),
    "period": re.compile(r"^MARGIN period (\d+\.\d+)$"),
    "macro": re.compile(r"^MARGIN macro (\S+) (\S+)$"),
    "port": re.compile(r"^MARGIN port (\S+) ([01]) (\d+)$"),
    "nopath": re.compile(r"^MARGIN nopath (\S+) ([01]) (\S+) (rise|fall)$"),
    "path": re.compile(r"^MARGIN path (\S+) ([01]) (\S+) (rise|fall) (\S+) (\S+) (\S+) (\S+) (\S+)$"),
    "done": re.compile(r"^MARGIN done$"),
}
REPORT_ENDPOINT = re.compile(r"^Endpoint: (\S+)")
REPORT_CLOCK = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
REPORT_PIN = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+([v^])\s+(\S+) \((\S+)\)$")
REPORT_UNCERTAINTY = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(?:inter-clock|clock) uncertainty$")
REPORT_SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((?:MET|VIOLATED)\)$")
DCALC_ARC = re.compile(r"^(\S+) ([v^]) -> (\S+) ([v^])$")
DCALC_DELAY = re.compile(rf"^Delay = {NUMBER}$")


class MarginError(Exception):
    pass


def read_liberty(path):
    """Return the top-level statements of a Liberty file as (name, value or args, body) tuples."""
    text = open(path).read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise MarginError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    if position != len(text):
        raise MarginError(f"{path}: unreadable text at offset {position}")

    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            raise MarginError(f"{path}: ends inside a group")
        index += 1
        return tokens[index - 1]

    def statement(name):
        separator = take()
        if separator == ":":
            value = take()
            if index < len(tokens) and tokens[index] == ";":
                take()
            return (name, value, None)
        if separator != "(":
            raise MarginError(f"{path}: {separator!r} after {name!r}")
        arguments = []
        while (token := take()) != ")":
            if token != ",":
                arguments.append(token)
        if index < len(tokens) and tokens[index] == "{":
            take()
            body = []
            while (token := take()) != "}":
                body.append(statement(token))
            return (name, arguments, body)
        if index < len(tokens) and tokens[index] == ";":
            take()
        return (name, arguments, None)

    if take() != "library":
        raise MarginError(f"{path}: not a Liberty library")
    library = statement("library")
    if index != len(tokens) or library[2] is None:
        raise MarginError(f"{path}: text after the library group")
    return library[2]


def numbers(arguments):
    text = " ".join(argument.strip('"') for argument in arguments)
    return [float(value) for value in text.replace(",", " ").split()]


def kit_arcs(path):
    """Return {(cell, pin, related pin, type, sense, edge): (kind, delay, transition)} of the chosen kinds."""
    arcs = {}
    attributes = {}
    for name, value, body in read_liberty(path):
        if body is None and isinstance(value, str):
            attributes[name] = value.strip('"')
        if name != "cell" or body is None:
            continue
        cell = value[0].strip('"')
        base = re.sub(r"_\d+$", "", cell.split("__", 1)[-1])
        kind = next((kind for kind, pattern in CELL_KINDS.items() if re.fullmatch(pattern, base)), None)
        if kind is None:
            continue
        for pin_name, pin_value, pin_body in body:
            if pin_name != "pin" or pin_body is None:
                continue
            for timing_name, _, timing_body in pin_body:
                if timing_name != "timing":
                    continue
                simple = {item[0]: item[1].strip('"') for item in timing_body
                          if item[2] is None and isinstance(item[1], str)}
                timing_type = simple.get("timing_type", "combinational")
                wanted = ("rising_edge", "falling_edge") if kind == "flop" else ("combinational",)
                if timing_type not in wanted:
                    continue
                tables = {}
                for table_name, _, table_body in timing_body:
                    if table_name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        table = {item[0]: numbers(item[1]) for item in table_body if item[2] is None}
                        if set(table) != {"index_1", "index_2", "values"} or \
                                len(table["values"]) != len(table["index_1"]) * len(table["index_2"]):
                            raise MarginError(f"{path}: {cell} {table_name} is not a two-index table")
                        tables[table_name] = table
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in tables or f"{edge}_transition" not in tables:
                        raise MarginError(f"{path}: {cell} pin {pin_value[0]} has no {edge} delay and transition")
                    key = (cell, pin_value[0].strip('"'), simple.get("related_pin", "?"), timing_type,
                           simple.get("timing_sense", "?"), edge)
                    if key in arcs:
                        raise MarginError(f"{path}: {' '.join(key)} is given twice")
                    arcs[key] = (kind, tables[f"cell_{edge}"], tables[f"{edge}_transition"])
    if not arcs:
        raise MarginError(f"{path}: no cell of the chosen kinds")
    return arcs, attributes


def look_up(table, slew, load):
    """Interpolate a delay table as the timing engine does, inside its index range."""
    slews, loads, values = table["index_1"], table["index_2"], table["values"]
    if not (slews[0] <= slew <= slews[-1] and loads[0] <= load <= loads[-1]):
        raise MarginError(f"slew {slew} or load {load} lies outside the table")

    def bracket(index, point):
        low = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
        return low, (point - index[low]) / (index[low + 1] - index[low])

    row, across = bracket(slews, slew)
    column, down = bracket(loads, load)
    width = len(loads)
    return (values[row * width + column] * (1 - across) * (1 - down)
            + values[(row + 1) * width + column] * across * (1 - down)
            + values[row * width + column + 1] * (1 - across) * down
            + values[(row + 1) * width + column + 1] * across * down)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def derive_ratio(slow_lib, typical_lib, work):
    """Return the slow-to-typical delay ratio of the kit's logic, printing how it was found."""
    slow, slow_corner = kit_arcs(slow_lib)
    typical, typical_corner = kit_arcs(typical_lib)
    if set(slow) != set(typical):
        raise MarginError("the two kit libraries do not hold the same arcs")
    for name, path, corner in (("slow", slow_lib, slow_corner), ("typical", typical_lib, typical_corner)):
        print(f"  {name}: {os.path.basename(path)}, {float(corner['nom_voltage']):.2f} V, "
              f"{float(corner['nom_temperature']):.0f} C", flush=True)

    # Compare each arc at the typical table's middle point
    # The two corners index their tables at different slews and loads, so the slow
    # table is interpolated. Its input slew is scaled by the arc's own slow-to-typical
    # output transition, as in a chain of like stages at one corner.
    ratios = {}
    rows = []
    for key, (kind, typical_delay, typical_transition) in sorted(typical.items()):
        _, slow_delay, slow_transition = slow[key]
        slew = typical_delay["index_1"][len(typical_delay["index_1"]) // 2]
        load = typical_delay["index_2"][len(typical_delay["index_2"]) // 2]
        base = look_up(typical_delay, slew, load)
        if base <= 0:
            raise MarginError(f"{key[0]} has a typical delay of {base} ns at its middle point")
        stretch = look_up(slow_transition, slew, load) / look_up(typical_transition, slew, load)
        ratio = look_up(slow_delay, slew * stretch, load) / base
        same_edge = look_up(slow_delay, slew, load) / base
        ratios.setdefault(kind, []).append((ratio, key))
        rows.append(f"{kind:<9} {' '.join(key):<72} {slew:7.4f} {load:7.4f} {base:7.4f} {stretch:6.3f} "
                    f"{same_edge:6.3f} {ratio:6.3f}")
    with open(os.path.join(work, "kit_ratios.txt"), "w") as file:
        file.write(f"{'kind':<9} {'cell pin related type sense edge':<72} {'slew':>7} {'load':>7} {'typ ns':>7} "
                   f"{'slew x':>6} {'same':>6} {'ratio':>6}\n")
        file.write("\n".join(rows) + "\n")

    # Summarize by kind and take the maximum
    everything = [ratio for entries in ratios.values() for ratio, _ in entries]
    print(f"  {'kind':<9} {'arcs':>5} {'median':>7} {'90th':>7} {'maximum':>8}  worst arc")
    for kind in CELL_KINDS:
        values = [ratio for ratio, _ in ratios[kind]]
        worst, key = max(ratios[kind])
        print(f"  {kind:<9} {len(values):>5} {statistics.median(values):>7.3f} {percentile(values, 0.9):>7.3f} "
              f"{worst:>8.3f}  {key[0]} {key[2]} to {key[1]} {key[5]}")
    print(f"  {'all':<9} {len(everything):>5} {statistics.median(everything):>7.3f} "
          f"{percentile(everything, 0.9):>7.3f} {max(everything):>8.3f}")
    return max(everything), percentile(everything, 0.9)


def run_tool(args, sdc):
    """Run the timing engine on the layout; return its lines of results."""
    reports = os.path.join(args.work, "reports")
    os.makedirs(reports, exist_ok=True)
    for name in os.listdir(reports):
        os.remove(os.path.join(reports, name))
    environment = dict(os.environ, MARGIN_DB=args.db, MARGIN_SPEF=args.spef or "", MARGIN_SDC=sdc,
                       MARGIN_REPORTS=reports)
    log_path = os.path.join(args.work, "timing.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(os.environ["PNR"]) + ["scripts/sram_read_margin.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TOOL_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise MarginError(f"the timing run passed its time-out of {TOOL_TIMEOUT_S} s, see {log_path}")
    lines = open(log_path).read().splitlines()
    errors = [line for line in lines if "[ERROR" in line or line.startswith("Error")]
    if status != 0 or errors:
        first = f": {errors[0]}" if errors else ""
        raise MarginError(f"the timing run failed (exit {status}){first}, see {log_path}")
    for line in lines:
        if "[WARNING" in line:
            print(f"  {line}")
    results = []
    for line in lines:
        if not line.startswith("MARGIN"):
            continue
        kind = next((kind for kind, pattern in TOOL_LINES.items() if pattern.match(line)), None)
        if kind is None:
            raise MarginError(f"unparsed line in {log_path}: {line}")
        results.append((kind, TOOL_LINES[kind].match(line).groups()))
    if not results or results[-1][0] != "done":
        raise MarginError(f"the timing run stopped before its end, see {log_path}")
    return results


def read_path_reports(path, macro, port):
    """Return {(data pin, edge, endpoint register): (source clock and edge, target clock and edge, arc delay,
    uncertainty, slack)}."""
    reports = []
    for line in open(path).read().splitlines():
        if line.startswith("Startpoint:"):
            reports.append({"clocks": [], "pins": [], "uncertainty": 0.0, "slack": None, "endpoint": None})
        elif not reports:
            continue
        elif match := REPORT_ENDPOINT.match(line):
            reports[-1]["endpoint"] = match.group(1)
        elif match := REPORT_CLOCK.match(line):
            reports[-1]["clocks"].append((match.group(3), match.group(4)))
        elif match := REPORT_PIN.match(line):
            reports[-1]["pins"].append((match.group(4), float(match.group(1)), match.group(3)))
        elif match := REPORT_UNCERTAINTY.match(line):
            reports[-1]["uncertainty"] = -float(match.group(1))
        elif match := REPORT_SLACK.match(line):
            reports[-1]["slack"] = float(match.group(1))
    found = {}
    clock_pin = f"{macro}/clk{port}"
    for report in reports:
        names = [name for name, _, _ in report["pins"]]
        if len(report["clocks"]) != 2 or report["slack"] is None or clock_pin not in names or not report["endpoint"]:
            raise MarginError(f"{path}: a path report without both clocks, a slack, an endpoint or {clock_pin}")
        place = names.index(clock_pin)
        if place + 1 >= len(names) or not names[place + 1].startswith(f"{macro}/dout{port}["):
            raise MarginError(f"{path}: {clock_pin} is not followed by a read data pin")
        data_pin, arc, edge = report["pins"][place + 1]
        found[(data_pin, "rise" if edge == "^" else "fall", report["endpoint"])] = (
            *report["clocks"], arc, report["uncertainty"], report["slack"])
    return found


def read_dcalc(path):
    """Return {(clock pin, clock edge, data pin, data edge): typical delay} of the macro arcs."""
    delays = {}
    current = None
    for line in open(path).read().splitlines():
        if match := DCALC_ARC.match(line):
            current = match.groups()
        elif (match := DCALC_DELAY.match(line)) and current:
            delays[current] = float(match.group(1))
            current = None
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="the layout database")
    parser.add_argument("--spef", help="extracted parasitics at the slow corner; else placement estimates")
    parser.add_argument("--sdc", help="functional constraints (default: FUNC_SDC)")
    parser.add_argument("--ratio", type=float, help="slow-to-typical delay ratio to use instead of the kit's")
    parser.add_argument("--work", default="build/checks/sram_read")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    try:
        return check(args, started)
    except (OSError, KeyError, ValueError, MarginError, gate_sim.SimulationError) as error:
        print(f"FAIL  {error}")
        return 1


def check(args, started):
    for variable in ("PNR", "SLOW_LIB", "TYPICAL_LIB", "MACRO_LIBS", "FUNC_SDC", "PLATFORM_DIR"):
        if not os.environ.get(variable):
            raise MarginError(f"the environment has no {variable}")
    sdc = args.sdc or os.environ["FUNC_SDC"]
    inputs = [args.db, sdc, os.environ["SLOW_LIB"], os.environ["TYPICAL_LIB"], *os.environ["MACRO_LIBS"].split()]
    inputs += [args.spef] if args.spef else []
    for path in inputs:
        if not os.path.isfile(path):
            raise MarginError(f"{path} not found")
    prints = gate_sim.fingerprint(inputs)

    # Derive the kit's slow-to-typical ratio
    print("slow-to-typical delay ratio of the kit's logic", flush=True)
    kit_ratio, kit_ninetieth = derive_ratio(os.environ["SLOW_LIB"], os.environ["TYPICAL_LIB"], args.work)
    if args.ratio is None:
        ratio = kit_ratio
        print(f"  ratio {ratio:.3f}, the maximum over all arcs (90th percentile {kit_ninetieth:.3f})")
        print("  The maximum is taken because a macro's read path is a chain of stages in an unknown mix,")
        print("  and its bit-line stage, which no kit cell resembles, is its most supply-sensitive part.")
        print("  The macros have no slow view, so the margins below are estimates.")
    else:
        ratio = args.ratio
        print(f"  ratio {ratio:.3f} as given on the command line, in place of the kit's {kit_ratio:.3f}")
    print(f"  arcs and their figures are in {args.work}/kit_ratios.txt", flush=True)

    # Time the read paths
    print(f"worst read paths in {args.db}", flush=True)
    print(f"  constraints {sdc}")
    print(f"  parasitics {'extracted, ' + args.spef if args.spef else 'estimated from the placement'}", flush=True)
    results = run_tool(args, sdc)
    gate_sim.check_unchanged(prints)

    period = next((float(values[0]) for kind, values in results if kind == "period"), None)
    if period is None:
        raise MarginError("the timing run gave no clock period")
    duty_floor = SETUP_UNCERTAINTY_NS + DUTY_CYCLE_ERROR * period
    macros = [(values[0], values[1]) for kind, values in results if kind == "macro"]
    ports = {(values[0], int(values[1])): int(values[2]) for kind, values in results if kind == "port"}
    paths = {}
    for kind, values in results:
        if kind == "path":
            paths.setdefault((values[0], int(values[1])), []).append(values[2:])
    problems = [f"{values[0]} dout{values[1]}: no timed path from {values[2]} {values[3]}"
                for kind, values in results if kind == "nopath"]

    # Hold the macros and their used ports to the specification
    for cell, (count, used) in READ_PORTS.items():
        found = [name for name, master in macros if master == cell]
        if len(found) != count:
            problems.append(f"{len(found)} instances of {cell}, expected {count}")
        for name in found:
            for port in used:
                if not ports.get((name, port)):
                    problems.append(f"{name} dout{port} drives no load")
    for name, master in macros:
        if master not in READ_PORTS:
            problems.append(f"{name} is an unknown macro {master}")
    for (name, port), loaded in sorted(ports.items()):
        if not loaded:
            print(f"  {name} dout{port} drives no load, so it has no read path to check")

    # Work out the margin of each pin's path to each capture register and keep the
    # least of each port
    rows = []
    captures = {}
    for (name, port), entries in sorted(paths.items()):
        reports = read_path_reports(entries[0][5], name, port)
        typicals = read_dcalc(entries[0][6])
        least = None
        for pin, edge, endpoint, slack_s, uncertainty_s, _, _ in entries:
            register = endpoint.rsplit("/", 1)[0]
            captures.setdefault((name, port), set()).add(register)
            if (pin, edge, register) not in reports:
                raise MarginError(f"{entries[0][5]}: no path report from {pin} {edge} to {register}")
            source, target, arc, reported_uncertainty, reported_slack = reports[(pin, edge, register)]
            slack = float(slack_s) * 1e9
            uncertainty = float(uncertainty_s) * 1e9
            if abs(uncertainty - reported_uncertainty) > 0.0002 or abs(slack - reported_slack) > 0.0002:
                raise MarginError(f"{pin}: the report disagrees with the path found (uncertainty "
                                  f"{uncertainty:.4f} against {reported_uncertainty:.4f}, slack {slack:.4f} "
                                  f"against {reported_slack:.4f})")
            if source[0] != CLOCK or target[0] != CLOCK:
                raise MarginError(f"{pin}: the path runs from {source[0]} to {target[0]}, not within {CLOCK}")
            if source[1] != "fall":
                raise MarginError(f"{pin}: the path launches on the {source[1]} edge, not the falling one")
            arc_key = (f"clk{port}", "v", pin.rsplit("/", 1)[-1], "^" if edge == "rise" else "v")
            if arc_key not in typicals:
                raise MarginError(f"{entries[0][6]}: no typical delay of {' '.join(arc_key)}")
            typical = typicals[arc_key]
            extra = max(0.0, ratio * typical - arc)
            shortfall = max(0.0, duty_floor - uncertainty) if source[1] != target[1] else 0.0
            required = extra + shortfall
            label = pin.rsplit("/", 1)[-1] + (" ^" if edge == "rise" else " v")
            row = (name.removesuffix(".u_macro"), label, slack, uncertainty, arc, typical,
                   extra, shortfall, required, slack - required, endpoint, len(entries))
            if least is None or row[9] < least[9]:
                least = row
        rows.append(least)

    # Tabulate
    print()
    print(f"clock {CLOCK}, period {period:.3f} ns, half-cycle reads from the falling to the rising edge")
    print(f"uncertainty needed between opposite edges: {SETUP_UNCERTAINTY_NS:.2f} + {DUTY_CYCLE_ERROR:.2f} x "
          f"{period:.3f} = {duty_floor:.3f} ns")
    print(f"extra macro delay at the slow corner: {ratio:.3f} x typical arc - timed arc")
    print(f"each row is the read data pin and edge with the least margin of its port, out of "
          f"{sum(row[11] for row in rows)} paths timed to {sum(map(len, captures.values()))} capture registers")
    print()
    header = (f"{'macro':<32} {'pin':<11} {'paths':>5} {'slack':>7} {'uncert':>7} {'arc':>7} {'typical':>7} "
              f"{'extra':>7} {'duty':>7} {'required':>8} {'margin':>7}  result")
    print(header)
    print("-" * len(header))
    failed = 0
    for name, pin, slack, uncertainty, arc, typical, extra, shortfall, required, margin, _, count in rows:
        result = "PASS" if margin >= 0 else "FAIL"
        failed += result == "FAIL"
        print(f"{name:<32} {pin:<11} {count:>5} {slack:>7.3f} {uncertainty:>7.3f} {arc:>7.3f} {typical:>7.3f} "
              f"{extra:>7.3f} {shortfall:>7.3f} {required:>8.3f} {margin:>7.3f}  {result}")
    print()
    print("endpoints:")
    for name, pin, *_, endpoint, _ in rows:
        print(f"  {name}/{pin} -> {endpoint}")

    # List each port's capture registers by the instance that holds them
    # The bunch macros' capture registers stand in their SRAM wrappers, and each
    # history macro's collar captures both of its ports there, so a used port
    # without a register inside its wrapper has lost one of them.
    print()
    print("capture registers of each port, by the instance that holds them:")
    for (name, port), registers in sorted(captures.items()):
        holders = Counter(register.rsplit(".", 1)[0] if "." in register else "(top)" for register in registers)
        print(f"  {name.removesuffix('.u_macro')} dout{port}: {len(registers)}, "
              + ", ".join(f"{count} in {holder}" for holder, count in sorted(holders.items())))
    for name, master in macros:
        wrapper = name.rsplit(".", 1)[0]
        for port in READ_PORTS.get(master, (0, ()))[1]:
            if not any(register.startswith(wrapper + ".") for register in captures.get((name, port), ())):
                problems.append(f"{name} dout{port} has no capture register inside {wrapper}")
    short = [row for row in rows if row[7] > 0]
    if short:
        print(f"{len(short)} ports have less than {duty_floor:.3f} ns of uncertainty, and the shortfall "
              f"is counted against their slack")
    print(f"path reports are in {args.work}/reports")
    print(f"run time {time.time() - started:.0f} s")

    for problem in problems:
        print(f"  {problem}")
    if not rows:
        print("FAIL  no SRAM read path was found")
        return 1
    worst = min(rows, key=lambda row: row[9])
    print(f"FIGURE sram_read_margin_ns {worst[9]:.3f}")
    if failed or problems:
        misses = [f"{failed} of {len(rows)} SRAM read ports miss their margin"] if failed else []
        misses += [f"{len(problems)} problems listed above"] if problems else []
        print(f"FAIL  {' and '.join(misses)}, worst margin {worst[9]:.3f} ns at {worst[0]}/{worst[1]}")
        return 1
    print(f"PASS  all {len(rows)} SRAM read ports keep their margin at ratio {ratio:.3f}, "
          f"worst {worst[9]:.3f} ns at {worst[0]}/{worst[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
