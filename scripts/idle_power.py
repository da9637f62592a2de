#!/usr/bin/env python3
"""Paused-run standard-cell power against full load"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

import gate_sim
import netlist as netlist_reader

TARGET_PCT = 15.0
BENCH_INSTANCE = "dut"
WINDOWS = (("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))
SIM_TIMEOUT_S = 600
POWER_TIMEOUT_S = 600
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


class PowerError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scope):
    """Return (duration, {net: {'T0': .., 'T1': .., 'TX': .., 'TC': ..}}) of one instance."""
    stack = [[]]
    for token in SAIF_TOKEN.findall(open(path).read()):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise PowerError(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise PowerError(f"{path}: not a SAIF file")
    root = stack[0][0]
    duration = next((int(entry[1]) for entry in root if isinstance(entry, list) and entry[0] == "DURATION"), None)
    if duration is None:
        raise PowerError(f"{path}: no DURATION")
    level = root
    for name in scope:
        level = next((entry for entry in level if isinstance(entry, list) and entry[0] == "INSTANCE"
                      and unescape(entry[1]) == name), None)
        if level is None:
            raise PowerError(f"{path}: no instance {'/'.join(scope)}")
    nets = {}
    for entry in level:
        if isinstance(entry, list) and entry[0] == "NET":
            for net in entry[1:]:
                nets[unescape(net[0])] = {field[0]: int(field[1]) for field in net[1:]}
    return duration, nets


def write_pin_saif(path, design, duration, nets, scope):
    """Give every cell pin the activity of its net; return (pins written, pins without one)."""
    written = missing = 0
    with open(path, "w") as file:
        file.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                   f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for name in scope:
            file.write(f"(INSTANCE {escape(name)}\n")

        def entry(pin, net):
            counts = nets[net]
            return (f"({escape(pin)} (T0 {counts.get('T0', 0)}) (T1 {counts.get('T1', 0)}) "
                    f"(TX {counts.get('TX', 0)}) (TC {counts.get('TC', 0)}))")

        ports = [bit for bit, _ in design.port_bits() if bit in nets]
        file.write("(NET\n" + "\n".join(entry(bit, bit) for bit in ports) + "\n)\n")
        for instance in design.instances.values():
            rows = []
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    continue
                if net not in nets:
                    missing += 1
                    continue
                rows.append(entry(pin, net))
            if rows:
                written += len(rows)
                file.write(f"(INSTANCE {escape(instance.name)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
        file.write(")\n" * (len(scope) + 1))
    return written, missing


def clock_tree_buffers(design, port):
    """Count the buffers and inverters that the clock port reaches, above and below the gates."""
    counts = {"above": 0, "below": 0}
    pending = [(port, "above")]
    seen = set()
    while pending:
        net, side = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, load, pin in design.loads.get(net, []):
            if kind == "assign":
                pending.append((load, side))
            elif kind == "pin" and netlist_reader.CLOCK_GATE.search(load.master) and pin == "CLK":
                pending.append((load.pins.get("GCLK"), "below"))
            elif kind == "pin" and design.is_buffer(load):
                counts[side] += 1
                pending.extend((net, side) for other, net in load.pins.items()
                               if design.lef_pins[load.master].get(other) == "OUTPUT")
    return counts


def bench_figures(log):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M)}


def bench_lines(log):
    return [line for line in log.splitlines() if line.startswith("[")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the netlist to simulate")
    parser.add_argument("--db", required=True, help="the layout database of the same netlist")
    parser.add_argument("--spef", help="extracted parasitics at the typical corner; else placement estimates")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    try:
        return measure(args, started)
    except (OSError, KeyError, ValueError, PowerError, gate_sim.SimulationError,
            netlist_reader.NetlistError) as error:
        print(f"FAIL  {error}")
        return 1


def measure(args, started):
    for path in [args.netlist, args.db] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            raise PowerError(f"{path} not found")
    inputs = gate_sim.fingerprint([args.netlist, args.db] + ([args.spef] if args.spef else []))
    for variable in ("PNR", "TYPICAL_LIB", "MACRO_LIBS", "FUNC_SDC", "PLATFORM_DIR"):
        if not os.environ.get(variable):
            raise PowerError(f"the environment has no {variable}")
    design_file = json.load(open(args.design))
    bench = design_file["bench"]
    period_ns = design_file["clocks"][0]["period_ns"]
    scope = (bench["top"], BENCH_INSTANCE)
    plusargs = ["+test=workload", f"+period_ns={period_ns}"]
    sources = gate_sim.prepare_models(args.cell_models, args.sram_models, os.path.join(args.work, "models"))
    sources += [args.netlist] + bench["files"]

    # Run the workload once for its windows
    print(f"workload on {args.netlist}, for the windows", flush=True)
    cache = os.path.join(args.work, "cache")
    probe_log = os.path.join(args.work, "workload.log")
    status = gate_sim.run(gate_sim.command(bench["top"], sources, cache, args.threads, bench["inc"], plusargs),
                          probe_log, SIM_TIMEOUT_S, "workload run")
    probe = open(probe_log).read()
    figures = bench_figures(probe)
    if status != 0 or "BENCH PASS" not in probe or "BENCH FAIL" in probe:
        raise PowerError(f"the workload run did not pass on the netlist (exit {status}), see {probe_log}")
    for _, start, end in WINDOWS:
        if start not in figures or end not in figures or figures[end] <= figures[start]:
            raise PowerError(f"the workload run gave no window {start} to {end}")

    # Record each window's activity, both runs side by side
    print("activity of the full-load and paused windows", flush=True)
    runs = []
    for window, start, end in WINDOWS:
        activity = {"file": os.path.join(args.work, f"{window}_nets.saif"), "scope": ".".join(scope),
                    "from_ns": figures[start], "until_ns": figures[end]}
        print(f"  {window}: {figures[start]:.1f} to {figures[end]:.1f} ns", flush=True)
        runs.append(gate_sim.start(
            gate_sim.command(bench["top"], sources, os.path.join(args.work, f"cache_{window}"),
                             max(1, args.threads // len(WINDOWS)), bench["inc"], plusargs, activity),
            os.path.join(args.work, f"{window}.log")))
    statuses = gate_sim.wait(runs, SIM_TIMEOUT_S, "window runs")

    # Check that each window run repeated the workload run up to its end
    expected_lines = bench_lines(probe)
    for (window, start, end), status in zip(WINDOWS, statuses):
        log = open(os.path.join(args.work, f"{window}.log")).read()
        lines = bench_lines(log)
        if status != 0 or "BENCH FAIL" in log or not lines or lines != expected_lines[:len(lines)]:
            raise PowerError(f"the {window} window run parted from the workload run, see {args.work}/{window}.log")

    # Read the netlist and give each cell pin its net's activity
    gate_sim.check_unchanged(inputs)
    design = netlist_reader.load(args.netlist, args.lef)
    totals = {}
    for window, start, end in WINDOWS:
        duration, nets = read_saif(os.path.join(args.work, f"{window}_nets.saif"), scope)
        # The bench prints its times to 0.1 ns, and the record ends at the last event
        # before the window's end, which can be up to half a clock period earlier.
        window_ps = (figures[end] - figures[start]) * 1000.0
        slack_ps = 500.0 * period_ns + 100.0
        if not window_ps - slack_ps <= duration <= window_ps + 100.0:
            raise PowerError(f"the {window} activity covers {duration} ps, not the window's {window_ps:.0f}")
        pin_saif = os.path.join(args.work, f"{window}_pins.saif")
        written, missing = write_pin_saif(pin_saif, design, duration, nets, scope)
        print(f"  {window}: {len(nets)} nets, {written} cell pins with activity, {missing} without", flush=True)
        if missing:
            raise PowerError(f"{missing} cell pins of the {window} window have no activity")

        # Report power at the typical corner
        report = os.path.join(args.work, f"{window}_power.json")
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, POWER_DB=args.db, POWER_SPEF=args.spef or "", POWER_SAIF=pin_saif,
                           POWER_SCOPE="/".join(scope), POWER_REPORT=report)
        power_log = os.path.join(args.work, f"{window}_power.log")
        print(f"  {window}: power analysis", flush=True)
        try:
            with open(power_log, "w") as log:
                status = subprocess.run(shlex.split(os.environ["PNR"]) + ["scripts/idle_power.tcl"],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=POWER_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise PowerError(f"the {window} power analysis passed its time-out of {POWER_TIMEOUT_S} s")
        text = open(power_log).read()
        annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
        if status != 0 or not os.path.isfile(report) or not annotated or not unannotated:
            raise PowerError(f"the {window} power analysis failed (exit {status}), see {power_log}")
        share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
        print(f"  {window}: {share:.2f}% of pins annotated from the simulation", flush=True)
        if share < 95.0:
            raise PowerError(f"only {share:.1f}% of the {window} window's pins have simulated activity")
        groups = json.load(open(report))
        totals[window] = {group: 1000.0 * values["total"] for group, values in groups.items()}
        totals[window]["cells"] = sum(value for group, value in totals[window].items()
                                      if group not in ("Macro", "Total"))

    # Tabulate
    gate_sim.check_unchanged(inputs)
    buffers = clock_tree_buffers(design, "core_clk")
    print()
    print(f"corner: typical, {os.path.basename(os.environ['TYPICAL_LIB'])}, macros left out")
    if args.spef:
        print(f"parasitics: extracted, {args.spef}")
    else:
        print(f"parasitics: estimated from the placement in {args.db}")
    if buffers["above"] + buffers["below"]:
        print(f"clock tree: included, {buffers['above']} buffers and inverters from core_clk to the "
              f"clock gates and ungated flops, {buffers['below']} below the gates")
    else:
        print("clock tree: none in this netlist, so the figure lacks the tree's trunk")
    print()
    print(f"{'window':<8} {'from ns':>10} {'to ns':>10} {'sequential':>11} {'combinational':>14} "
          f"{'clock':>8} {'cells mW':>9} {'macros mW':>10}")
    for window, start, end in WINDOWS:
        power = totals[window]
        print(f"{window:<8} {figures[start]:>10.1f} {figures[end]:>10.1f} {power['Sequential']:>11.3f} "
              f"{power['Combinational']:>14.3f} {power['Clock']:>8.3f} {power['cells']:>9.3f} "
              f"{power['Macro']:>10.3f}")
    ratio = 100.0 * totals["idle"]["cells"] / totals["load"]["cells"]
    print()
    print(f"the highest-power cells of each window are in {args.work}/*_power_top.txt")
    print(f"run time {time.time() - started:.0f} s")
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    if ratio > TARGET_PCT:
        print(f"FAIL  paused standard-cell power is {ratio:.2f}% of full load, target at most {TARGET_PCT:.0f}%")
        return 1
    print(f"PASS  paused standard-cell power is {ratio:.2f}% of full load, target at most {TARGET_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
