#!/usr/bin/env python3
"""Split the paused and full-load standard-cell power by cause and by unit.

Reads the per-cell power of each window (scripts/power_by_cell.tcl), the
netlist, and the paused window's net activity, and groups every cell:
the ungated clock trunk from core_clk to the gates and ungated flops, each
clock gate with the tree below it, flops gated or always clocked, the APB
clock tree, port buffers, and the rest of the combinational cells by unit.
Macros are left out, as in the paused-power check."""

import argparse
import collections
import sys

import idle_power
import netlist as netlist_reader


def read_cells(path):
    cells = {}
    for line in open(path):
        name, master, internal, switching, leakage = line.split()
        cells[name] = (float(internal), float(switching), float(leakage))
    return cells


def trace_clock(design, port):
    """Return ({cell: role}, {gate: [cells below]}) for the tree from one clock port."""
    role = {}
    below = collections.defaultdict(list)
    pending = [(port, None)]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for kind, load, pin in design.loads.get(net, []):
            if kind == "assign":
                pending.append((load, gate))
                continue
            if kind != "pin":
                continue
            if netlist_reader.CLOCK_GATE.search(load.master) and pin == "CLK":
                role[load.name] = "gate" if gate is None else "gate below gate"
                pending.append((load.pins.get("GCLK"), load.name if gate is None else gate))
                if gate is not None:
                    below[gate].append(load.name)
            elif design.is_buffer(load):
                role[load.name] = "trunk" if gate is None else "branch"
                if gate is not None:
                    below[gate].append(load.name)
                pending.extend((n, gate) for other, n in load.pins.items()
                               if design.lef_pins[load.master].get(other) == "OUTPUT")
            elif design.is_flop(load) and pin in ("CLK", "CLK_N"):
                role[load.name] = "ungated flop" if gate is None else "gated flop"
                if gate is not None:
                    below[gate].append(load.name)
    return role, below


def origin(design, instance):
    """Follow a chain of buffers and inverters back to the port or cell that it repeats."""
    seen = 0
    while design.is_buffer(instance) and seen < 64:
        net = instance.pins[design.inputs_of(instance)[0]]
        kind, source, _ = design.driver.get(net, (None, None, None))
        if kind == "port":
            return f"port {source.split('[')[0]}"
        if kind != "pin":
            return "(undriven)"
        instance = source
        seen += 1
    return netlist_reader.unit_of(instance.name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--idle-cells", required=True)
    parser.add_argument("--load-cells", required=True)
    parser.add_argument("--idle-saif", required=True, help="net activity of the paused window")
    parser.add_argument("--period-ns", type=float, default=12.475)
    args = parser.parse_args()

    design = netlist_reader.load(args.netlist, args.lef)
    idle = read_cells(args.idle_cells)
    load = read_cells(args.load_cells)
    missing = [name for name in design.instances if name not in idle or name not in load]
    if missing:
        print(f"FAIL  {len(missing)} cells have no power figure, first {missing[0]}")
        return 1
    duration, nets = idle_power.read_saif(args.idle_saif, ("phasmid_dtu_tb", "dut"))
    cycles = duration / (args.period_ns * 1000.0)

    core_role, core_below = trace_clock(design, "core_clk")
    apb_role, apb_below = trace_clock(design, "apb_pclk")

    def total(cells, names):
        return sum(sum(cells[name]) for name in names) * 1000.0

    groups = collections.OrderedDict()

    def add(group, name):
        groups.setdefault(group, []).append(name)

    for name, instance in design.instances.items():
        if instance.master.startswith("sky130_sram"):
            continue
        unit = netlist_reader.unit_of(name)
        if name in core_role:
            role = core_role[name]
            if role == "trunk":
                add("core_clk trunk: buffers to gates and ungated flops", name)
            elif role == "gate":
                add("core_clk root gates", name)
            elif role in ("branch", "gate below gate"):
                add("core_clk tree below the gates", name)
            elif role == "ungated flop":
                add(f"flops clocked always: {unit}", name)
            else:
                add(f"flops behind gates: {unit}", name)
        elif name in apb_role:
            role = apb_role[name]
            add("apb_pclk tree and gates" if role not in ("ungated flop", "gated flop")
                else "apb_pclk flops", name)
        elif name.startswith("port_buffer_") or name.startswith("input") or name.startswith("output"):
            add("port buffers", name)
        elif design.is_flop(instance):
            add(f"flops, clock not traced: {unit}", name)
        elif instance.master.split("__")[-1].startswith(("fill", "tapvpwr", "decap", "diode")):
            add("fill, taps, diodes, decap", name)
        elif unit == "(top)" and design.is_buffer(instance):
            add(f"repeaters of {origin(design, instance)}", name)
        else:
            add(f"logic: {unit}", name)

    idle_total = total(idle, [n for names in groups.values() for n in names])
    load_total = total(load, [n for names in groups.values() for n in names])
    print(f"paused window {duration / 1e6:.3f} us, {cycles:.0f} core cycles")
    print(f"{'group':<58} {'cells':>6} {'paused mW':>10} {'share':>6} {'load mW':>9}")
    for group, names in sorted(groups.items(), key=lambda item: -total(idle, item[1])):
        print(f"{group:<58} {len(names):>6} {total(idle, names):>10.4f} "
              f"{100 * total(idle, names) / idle_total:>5.1f}% {total(load, names):>9.4f}")
    print(f"{'all standard cells':<58} {sum(map(len, groups.values())):>6} {idle_total:>10.4f} "
          f"{100.0:>5.1f}% {load_total:>9.4f}")
    print(f"ratio {100 * idle_total / load_total:.2f}%")

    # The core clock tree by level: trunk, root gates, the tree below them, and its
    # leaf drivers, which drive register or macro clock pins
    def drives_sinks(instance):
        for other, net in instance.pins.items():
            if design.lef_pins[instance.master].get(other) != "OUTPUT":
                continue
            for kind, load, pin in design.loads.get(net, []):
                if kind == "pin" and (design.is_flop(load) or load.master.startswith("sky130_sram")):
                    return True
        return False

    levels = collections.OrderedDict((level, []) for level in (
        "trunk to the root gates and ungated flops", "root gates", "gates below the root gates",
        "tree below the gates, inner", "tree below the gates, leaf drivers"))
    for name, role in core_role.items():
        if role == "trunk":
            levels["trunk to the root gates and ungated flops"].append(name)
        elif role == "gate":
            levels["root gates"].append(name)
        elif role == "gate below gate":
            levels["gates below the root gates"].append(name)
        elif role == "branch":
            leaf = drives_sinks(design.instances[name])
            levels["tree below the gates, " + ("leaf drivers" if leaf else "inner")].append(name)
    print()
    print(f"{'core_clk tree level':<58} {'cells':>6} {'paused mW':>10} {'load mW':>9}")
    for level, names in levels.items():
        print(f"{level:<58} {len(names):>6} {total(idle, names):>10.4f} {total(load, names):>9.4f}")

    # Each root gate: how often it opened in the paused window, and what its branch took
    print()
    print(f"{'root gate':<64} {'opens':>6} {'below':>6} {'gate mW':>8} {'branch mW':>9}")
    for gate in sorted(core_below, key=lambda g: -total(idle, core_below[g])):
        gclk = design.instances[gate].pins.get("GCLK")
        toggles = nets.get(gclk, {}).get("TC", 0)
        print(f"{gate:<64} {toggles // 2:>6} {len(core_below[gate]):>6} {total(idle, [gate]):>8.4f} "
              f"{total(idle, core_below[gate]):>9.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
