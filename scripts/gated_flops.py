#!/usr/bin/env python3
"""Clock-gated share of the core flops"""

import argparse
import sys
import time
from collections import Counter

import netlist as netlist_reader

TARGET_PCT = 90.0
CORE_CLOCK = "core_clk"
MAX_DEPTH = 200


def trace_clock(design, net):
    """Follow a clock net back to its port; return (port, gates passed, problem)."""
    gates = 0
    for _ in range(MAX_DEPTH):
        driver = design.driver.get(net)
        if driver is None:
            return None, gates, f"{net} has no driver"
        kind, source, pin = driver
        if kind == "port":
            return source, gates, None
        if kind == "assign":
            net = source
            continue
        instance = source
        if netlist_reader.CLOCK_GATE.search(instance.master):
            gates += 1
            net = instance.pins.get("CLK")
        elif design.is_buffer(instance):
            net = instance.pins.get(design.inputs_of(instance)[0])
        else:
            return None, gates, f"{net} is driven by {instance.master} {instance.name}"
        if net is None or net.startswith("1'b"):
            return None, gates, f"{instance.name} has no clock input"
    return None, gates, f"no port within {MAX_DEPTH} cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    args = parser.parse_args()
    started = time.time()

    try:
        design = netlist_reader.load(args.netlist, args.lef)
    except (OSError, netlist_reader.NetlistError) as error:
        print(f"FAIL  cannot read the netlist: {error}")
        return 1

    # Trace every flop's clock
    print("tracing flop clocks", flush=True)
    total = Counter()
    gated = Counter()
    domains = Counter()
    problems = []
    idle_spares = 0
    for instance in design.instances.values():
        if not design.is_flop(instance):
            continue
        # Spare flops of the base layers have their clock tied low until a metal fix takes them
        if design.is_idle_spare(instance):
            idle_spares += 1
            continue
        port, gates, problem = trace_clock(design, instance.pins.get(design.clock_pin(instance)))
        if problem:
            problems.append(f"{instance.name}: {problem}")
            continue
        domains[port] += 1
        if port != CORE_CLOCK:
            continue
        unit = netlist_reader.unit_of(instance.name)
        total[unit] += 1
        if gates:
            gated[unit] += 1
    gates = sum(1 for instance in design.instances.values()
                if netlist_reader.CLOCK_GATE.search(instance.master))
    print(f"  {sum(domains.values())} flops by clock port: "
          + ", ".join(f"{port} {count}" for port, count in sorted(domains.items())))
    print(f"  {gates} clock gates")
    print(f"  {idle_spares} spare flops with the clock tied low, left out")

    # Tabulate by unit
    print()
    print(f"{'unit':<24} {'flops':>7} {'gated':>7} {'share':>8}")
    for unit in sorted(total):
        print(f"{unit:<24} {total[unit]:>7} {gated[unit]:>7} {100.0 * gated[unit] / total[unit]:>7.1f}%")
    core = sum(total.values())
    behind = sum(gated.values())
    share = 100.0 * behind / core if core else 0.0
    print(f"{'core domain':<24} {core:>7} {behind:>7} {share:>7.1f}%")
    print()

    if problems:
        for line in problems[:20]:
            print(f"  untraced: {line}")
        print(f"FAIL  {len(problems)} flops have a clock that cannot be traced to a port")
        return 1
    if core == 0:
        print(f"FAIL  no flop is clocked from {CORE_CLOCK}")
        return 1
    print(f"run time {time.time() - started:.0f} s")
    print(f"FIGURE gated_flops_pct {share:.2f}")
    if share < TARGET_PCT:
        print(f"FAIL  {share:.1f}% of core flops are behind a clock gate, target at least {TARGET_PCT:.0f}%")
        return 1
    print(f"PASS  {share:.1f}% of core flops are behind a clock gate, target at least {TARGET_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
