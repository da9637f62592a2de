#!/usr/bin/env python3
"""Metal revision cones"""

import argparse
import fnmatch
import random
import re
import sys
from collections import Counter

import netlist as netlist_reader

# Registers whose next state the metal revision changes: the new CTRL bit, the
# answer word that carries ID and CTRL, and the decision registers behind veto_high.
# Every other register that reads the new bit is added from the netlist.
CHANGED = [
    "u_register_bus.prevent_high",
    "u_register_bus.acknowledge_read_data[*]",
    "u_decision.accept",
    "u_decision.accept_decided",
    "u_decision.accept_recorded",
    "u_decision.pass_high",
    "u_decision.pass_low",
]
NEW_REGISTER = "u_register_bus.prevent_high"

# Registers whose next state must show the new bit in the simulation
MUST_READ = ["u_decision.accept", "u_decision.pass_high"]

STANDARD_CELL = "sky130_fd_sc_"
PREFIX = "sky130_fd_sc_hd__"

# Random patterns, in blocks of 64 that share one bias per register group. Wide OR
# and AND trees settle on one value under unbiased patterns, and a changed function
# could then pass for an old one, so each block leans every group towards 0 or 1.
# A bias is the number of random words ANDed, or else ORed, into each block.
BLOCKS = 1024
MASK = (1 << (64 * BLOCKS)) - 1
BIASES = [(1, 0), (2, 0), (3, 0), (5, 0), (8, 0), (0, 2), (0, 3), (0, 5), (0, 8)]


def register_name(instance):
    return instance.name.split("$", 1)[0]


def group_of(key):
    return re.sub(r"\[\d+\]", "", key)


def read_functions(path):
    """Return {cell: {output pin: (function text, input names)}} from a Liberty file."""
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, text in pins.items():
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v['{match.group(0)}']", expression)
            compiled[cell][pin] = (eval(f"lambda v: ({expression})"), names)
    return compiled


class Patterns:
    """Random values of registers, ports and macro outputs, the same in both netlists."""

    def __init__(self, seed):
        self.seed = seed
        self.group_biases = {}
        self.values = {}
        self.flipped = set()

    def biases(self, group):
        if group not in self.group_biases:
            generator = random.Random(f"{self.seed}:{group}")
            self.group_biases[group] = [generator.choice(BIASES) for _ in range(BLOCKS)]
        return self.group_biases[group]

    def value(self, key):
        if key not in self.values:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for block, (and_count, or_count) in enumerate(self.biases(group_of(key))):
                word = generator.getrandbits(64)
                for _ in range(and_count - 1):
                    word &= generator.getrandbits(64)
                for _ in range(or_count - 1):
                    word |= generator.getrandbits(64)
                value |= word << (64 * block)
            self.values[key] = value
        value = self.values[key]
        return value ^ MASK if key in self.flipped else value


class Design:
    """One synthesized netlist: its registers, cones and simulated net values."""

    def __init__(self, path, lefs, functions, patterns):
        self.netlist = netlist_reader.load(path, lefs)
        self.functions = functions
        self.patterns = patterns
        self.registers = {}
        for instance in self.netlist.instances.values():
            if self.netlist.is_flop(instance):
                self.registers[register_name(instance)] = instance
        self.values = {}

    def is_gate(self, instance):
        return bool(netlist_reader.CLOCK_GATE.search(instance.master))

    def function(self, instance, pin):
        return self.functions.get(instance.master, {}).get(pin)

    # Registers, macros and cells without a logic function end a cone
    def is_leaf(self, instance):
        return (self.netlist.is_flop(instance) or not instance.master.startswith(STANDARD_CELL)
                or not any(self.function(instance, pin) for pin in self.outputs_of(instance)))

    def outputs_of(self, instance):
        directions = self.netlist.lef_pins[instance.master]
        return [pin for pin in instance.pins if directions.get(pin) == "OUTPUT"]

    # Trace a net back to the cell that drives it, through assigns
    def driver(self, net):
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("const", net, None)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] != "assign" or net in seen:
                return driver
            seen.add(net)
            net = driver[1]

    # Nets that set a register's next state: its data pins, and the enable of the
    # clock gate in front of it
    def next_state_nets(self, register):
        flop = self.registers[register]
        clock_pin = self.netlist.clock_pin(flop)
        nets = [flop.pins[pin] for pin in self.netlist.inputs_of(flop) if pin != clock_pin]
        clock = self.driver(flop.pins.get(clock_pin))
        gates = []
        if clock and clock[0] == "pin" and self.is_gate(clock[1]):
            gates.append(clock[1])
            nets.extend(clock[1].pins[pin] for pin in self.netlist.inputs_of(clock[1]) if pin != "CLK")
        return nets, gates

    def cone(self, register):
        nets, gates = self.next_state_nets(register)
        cells = {gate.name for gate in gates}
        while nets:
            driver = self.driver(nets.pop())
            if driver is None or driver[0] != "pin":
                continue
            instance = driver[1]
            if instance.name in cells or self.is_leaf(instance):
                continue
            cells.add(instance.name)
            nets.extend(instance.pins[pin] for pin in self.netlist.inputs_of(instance))
        return cells

    # Registers that read a register's output through logic or a clock gate
    def readers(self, register):
        flop = self.registers[register]
        found = set()
        seen = set()
        nets = [flop.pins[pin] for pin in self.outputs_of(flop)]
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, load, pin in self.netlist.loads.get(net, []):
                if kind == "assign":
                    nets.append(load)
                elif kind == "pin" and self.netlist.is_flop(load):
                    found.add(register_name(load))
                elif kind == "pin" and load.master.startswith(STANDARD_CELL):
                    nets.extend(load.pins[output] for output in self.outputs_of(load))
        return found

    # Simulate a net on every pattern at once
    def value(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.driver(net)
        if driver is None or driver[0] == "assign":
            value = self.patterns.value(f"net:{net}")
        elif driver[0] == "const":
            value = MASK if driver[1] == "1'b1" else 0
        elif driver[0] == "port":
            value = self.patterns.value(f"port:{driver[1]}")
        else:
            instance, pin = driver[1], driver[2]
            if self.netlist.is_flop(instance):
                value = self.patterns.value(f"reg:{register_name(instance)}")
                if pin.endswith("_N"):
                    value ^= MASK
            elif self.is_leaf(instance) or not self.function(instance, pin):
                value = self.patterns.value(f"cell:{instance.name}.{pin}")
            else:
                function, names = self.function(instance, pin)
                inputs = {name: self.value(instance.pins[name]) if name in instance.pins else 0 for name in names}
                value = function(inputs) & MASK
        self.values[net] = value
        return value

    # Whether flipping one leaf moves a register's next state on some pattern
    def depends(self, register, key):
        nets, _ = self.next_state_nets(register)
        before = [self.value(net) for net in nets]
        saved = self.values
        self.values = {}
        self.patterns.flipped.add(key)
        after = [self.value(net) for net in nets]
        self.patterns.flipped.discard(key)
        self.values = saved
        return before != after

    def driven_values(self):
        values = set()
        for instance in self.netlist.instances.values():
            for pin in self.outputs_of(instance):
                values.add(self.value(instance.pins[pin]))
        for bit, direction in self.netlist.port_bits():
            if direction == "input":
                values.add(self.value(bit))
        return values

    # Walk back from a register's next state to nets whose function the other
    # netlist already has, and return the cells on the way
    def needed(self, register, known):
        nets, gates = self.next_state_nets(register)
        cells = set()
        for gate in gates:
            if any(self.value(gate.pins[pin]) not in known for pin in self.netlist.inputs_of(gate) if pin != "CLK"):
                cells.add(gate.name)
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen or self.value(net) in known:
                continue
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] != "pin":
                continue
            instance = driver[1]
            cells.add(instance.name)
            if not self.is_leaf(instance):
                nets.extend(instance.pins[pin] for pin in self.netlist.inputs_of(instance))
        return cells

    def masters(self, names):
        return Counter(self.netlist.instances[name].master.replace(PREFIX, "") for name in names)


def count_table(lines, title, frozen, metal):
    lines.append(title)
    lines.append(f"  {'cell':<20} {'frozen':>7} {'metal':>7} {'difference':>11}")
    for master in sorted(set(frozen) | set(metal)):
        if frozen[master] != metal[master]:
            lines.append(f"  {master:<20} {frozen[master]:>7} {metal[master]:>7} {metal[master] - frozen[master]:>+11}")
    total_frozen = sum(frozen.values())
    total_metal = sum(metal.values())
    lines.append(f"  {'total':<20} {total_frozen:>7} {total_metal:>7} {total_metal - total_frozen:>+11}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="synthesized netlist of the frozen RTL")
    parser.add_argument("metal", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--liberty", required=True, help="cell Liberty, for the logic functions")
    parser.add_argument("--out", required=True, help="cone list to write")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    print(f"reading {arguments.liberty}", flush=True)
    functions = read_functions(arguments.liberty)
    patterns = Patterns(arguments.seed)
    frozen = Design(arguments.frozen, arguments.lef, functions, patterns)
    metal = Design(arguments.metal, arguments.lef, functions, patterns)

    # Pick the changed registers, and every other one that reads the new bit
    if NEW_REGISTER not in metal.registers:
        print(f"FAIL: {NEW_REGISTER} is not a register of {arguments.metal}")
        return 1
    registers = set()
    for pattern in CHANGED:
        matches = [name for name in metal.registers if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
        if not matches:
            print(f"FAIL: no register of {arguments.metal} matches {pattern}")
            return 1
        registers.update(matches)
    readers = metal.readers(NEW_REGISTER)
    print(f"{NEW_REGISTER} is read by {len(readers)} registers")
    registers.update(readers)

    # Simulate both netlists on the same patterns
    print(f"simulating both netlists on {64 * BLOCKS} patterns", flush=True)
    frozen_known = frozen.driven_values()
    metal_known = metal.driven_values()

    # Check that the patterns make the new bit visible where it must be
    for register in MUST_READ:
        if not metal.depends(register, f"reg:{NEW_REGISTER}"):
            print(f"FAIL: no pattern shows {NEW_REGISTER} at the next state of {register}")
            return 1

    # Compare register by register
    lines = ["Metal revision: fan-in cones of the changed registers", "",
             f"frozen netlist: {arguments.frozen}", f"metal netlist: {arguments.metal}", ""]
    frozen_cells = len(frozen.netlist.instances)
    metal_cells = len(metal.netlist.instances)
    lines.append(f"cells: frozen {frozen_cells}, metal {metal_cells}, difference {metal_cells - frozen_cells:+d}")
    lines.append(f"registers: frozen {len(frozen.registers)}, metal {len(metal.registers)}")
    lines.append(f"registers that read {NEW_REGISTER}: {len(readers)}")
    lines.append("")
    lines.append("Each register's cone: its cells in each netlist, whether its next state matches a")
    lines.append(f"function of the frozen netlist on {64 * BLOCKS} random patterns, and the cells on the way")
    lines.append("back from it to nets whose function the frozen netlist has.")
    lines.append(f"  {'register':<44} {'frozen':>7} {'metal':>7} {'next state':>11} {'needed':>7}")
    frozen_union = set()
    metal_union = set()
    needed = set()
    for register in sorted(registers):
        metal_cone = metal.cone(register)
        frozen_cone = frozen.cone(register) if register in frozen.registers else set()
        nets, _ = metal.next_state_nets(register)
        same = all(metal.value(net) in frozen_known for net in nets)
        register_needs = metal.needed(register, frozen_known)
        if register not in frozen.registers:
            register_needs.add(metal.registers[register].name)
        frozen_size = len(frozen_cone) if register in frozen.registers else "-"
        lines.append(f"  {register:<44} {frozen_size:>7} {len(metal_cone):>7} "
                     f"{'same' if same else 'changed':>11} {len(register_needs):>7}")
        frozen_union |= frozen_cone
        metal_union |= metal_cone
        needed |= register_needs
    lines.append("")

    # Find the frozen cells whose function the revision no longer uses
    unused = set()
    for register in sorted(registers & set(frozen.registers)):
        unused |= frozen.needed(register, metal_known)

    # Match each needed cell with an unused frozen cell of its type that already
    # has its other inputs, on any pins, which rewired inputs turn into it
    index = {}
    for name in unused:
        instance = frozen.netlist.instances[name]
        for pin in frozen.netlist.inputs_of(instance):
            index.setdefault((instance.master, frozen.value(instance.pins[pin])), set()).add(name)
    rewired = {}
    taken = set()
    for name in sorted(needed):
        instance = metal.netlist.instances[name]
        if metal.is_leaf(instance):
            continue
        known = [metal.value(instance.pins[pin]) for pin in metal.netlist.inputs_of(instance)
                 if metal.value(instance.pins[pin]) in frozen_known]
        if not known:
            continue
        candidates = set.intersection(*(index.get((instance.master, value), set()) for value in known))
        candidates -= taken
        if candidates:
            rewired[name] = min(candidates)
            taken.add(rewired[name])
    spares = needed - set(rewired)

    # Sum the cones by cell type, then list the cells that the change needs
    count_table(lines, "All cones together, by cell type where the counts differ",
                frozen.masters(frozen_union), metal.masters(metal_union))
    lines.append("Cells of the metal netlist whose function the frozen netlist lacks, on the way back from")
    lines.append("the changed registers. Rewired: an unused frozen cell of the same type already has the")
    lines.append("cell's other inputs, and gives it with its new inputs rewired. Spare: the rest.")
    lines.append(f"  {'cell':<20} {'needed':>7} {'rewired':>8} {'spare':>6}")
    needed_masters = metal.masters(needed)
    rewired_masters = metal.masters(rewired)
    spare_masters = metal.masters(spares)
    for master in sorted(needed_masters):
        lines.append(f"  {master:<20} {needed_masters[master]:>7} {rewired_masters[master]:>8} {spare_masters[master]:>6}")
    lines.append(f"  {'total':<20} {len(needed):>7} {len(rewired):>8} {len(spares):>6}")
    lines.append("")
    lines.append("Needed cells, with the frozen cell that a rewire gives")
    for name in sorted(needed):
        instance = metal.netlist.instances[name]
        inputs = ", ".join(f"{pin}={instance.pins[pin]}" for pin in sorted(metal.netlist.inputs_of(instance)))
        source = f" <- {rewired[name]}" if name in rewired else " (spare)"
        lines.append(f"  {name} ({instance.master.replace(PREFIX, '')}): {inputs}{source}")
    lines.append("")
    lines.append("Cells of the frozen cones whose function the metal netlist lacks")
    unused_masters = frozen.masters(unused)
    for master, count in sorted(unused_masters.items()):
        lines.append(f"  {master:<20} {count:>5}")
    lines.append(f"  {'total':<20} {len(unused):>5}")
    lines.append("")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
