#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict

# Targets of the specification
UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
CORE_INSET_UM = 15.0
MACRO_SPACING_UM = 50.0
SRAM_TOP_PITCH_UM = 6.9
SRAM_TOP_OFFSET_UM = 0.8
SRAM_TOP_TOLERANCE_UM = 0.1
CHAINS = 16
CORE_CHAINS = 15
SIGNAL_LAYERS = ("met1", "met4")
ROW_HEIGHT_UM = 2.72
PIN_LAYERS = {"met1", "met2", "met3", "met4"}
PIN_SIDES = [
    (r"item_", "west"),
    (r"after_veto_", "east"),
    (r"accept|busy_lines|strobe_", "north"),
    (r"apb_|core_clk|core_rst_n|scan_", "south"),
]
BUNCH_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
HISTORY_SRAM = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# DEF names of the orientations; the LEF's west edge holds the port-0 controls
MIRRORED_WEST = {"FN", "S"}
SOUTH_ROW = {"west": "S", "other": "FS"}
NORTH_ROW = {"west": "FN", "other": "N"}


def read_lef_sizes(paths):
    """Return {master: (width, height, {pin: direction})} in microns."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = [0.0, 0.0, {}]
            elif name and words[0] == "SIZE":
                masters[name][0] = float(words[1])
                masters[name][1] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name][2][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def statements(lines):
    """Join the lines of a DEF section into statements that end in ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        section = None
        body = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    self.parse(section, body)
                    section, body = None, []
                else:
                    body.append(line)
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                self.die = tuple(n / self.units for n in numbers[:4])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                self.rows.append((x / self.units, y / self.units,
                                  (x + count * step) / self.units, y / self.units + ROW_HEIGHT_UM))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]

    def parse(self, section, body):
        for text in statements(body):
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)(.*)", text)
                name, master, rest = match.groups()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                if place:
                    self.components[name] = (master, int(place.group(2)) / self.units,
                                             int(place.group(3)) / self.units, place.group(4))
                else:
                    self.components[name] = (master, None, None, None)
            elif section == "PINS":
                name = text.split()[1]
                for layer, box, x, y in re.findall(
                        r"\+ LAYER (\S+) \( (-?\d+ -?\d+ \) \( -?\d+ -?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                        text):
                    x0, y0, x1, y1 = (int(n) for n in re.findall(r"-?\d+", box))
                    x, y = int(x), int(y)
                    self.pins.setdefault(name, []).append(
                        (layer, (x + x0) / self.units, (y + y0) / self.units,
                         (x + x1) / self.units, (y + y1) / self.units))
            elif section == "BLOCKAGES":
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
                if "PLACEMENT" in text and len(corners) == 2:
                    (x0, y0), (x1, y1) = corners
                    self.blockages.append((int(x0) / self.units, int(y0) / self.units,
                                           int(x1) / self.units, int(y1) / self.units))
            elif section == "NETS":
                name = text.split()[1]
                if name in ("VPWR", "VGND"):
                    continue
                self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", text)


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, what, detail=""):
        print(f"{'PASS' if condition else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not condition:
            self.failures += 1
        return condition


def core_of(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))


def utilization(start, masters):
    core = core_of(start.rows)
    area = 0.0
    for master, *_ in start.components.values():
        width, height, _ = masters[master]
        area += width * height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def macro_box(placed, masters, name):
    master, x, y, orientation = placed.components[name]
    width, height, _ = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(checker, start, placed, masters):
    print("== outline")
    util = utilization(start, masters)
    checker.check(abs(util - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"start utilization {util:.2f}% within {UTILIZATION_TOLERANCE} of {UTILIZATION}%")
    x0, y0, x1, y1 = placed.die
    aspect = (x1 - x0) / (y1 - y0)
    checker.check(abs(aspect - ASPECT) <= 0.005 * ASPECT, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um is 3:2 landscape",
                  f"{aspect:.4f}")
    core = core_of(start.rows)
    insets = (core[0] - x0, core[1] - y0, x1 - core[2], y1 - core[3])
    checker.check(min(insets) >= CORE_INSET_UM, f"core inset at least {CORE_INSET_UM} um on every side",
                  " ".join(f"{i:.2f}" for i in insets))
    return core


def check_macros(checker, placed, masters, core, halo):
    print("== macros")
    macros = {name: c for name, c in placed.components.items() if c[0] in (BUNCH_SRAM, HISTORY_SRAM)}
    bunch = [n for n, c in macros.items() if c[0] == BUNCH_SRAM]
    history = [n for n, c in macros.items() if c[0] == HISTORY_SRAM]
    checker.check(len(bunch) == 7 and len(history) == 2, "seven bunch and two history SRAMs",
                  f"{len(bunch)} and {len(history)}")
    boxes = {name: macro_box(placed, masters, name) for name in macros}
    row_height = ROW_HEIGHT_UM

    south = sorted((n for n in bunch if boxes[n][1] - core[1] < row_height), key=lambda n: boxes[n][0])
    north = sorted((n for n in bunch if core[3] - boxes[n][3] < row_height), key=lambda n: boxes[n][0])
    checker.check(len(south) == 4 and len(north) == 3, "four bunch SRAMs on the south edge and three on the north",
                  f"{len(south)} and {len(north)}")
    for row, wanted in ((south, SOUTH_ROW), (north, NORTH_ROW)):
        for index, name in enumerate(row):
            want = wanted["west" if index == 0 else "other"]
            checker.check(placed.components[name][3] == want, f"{name} orientation {want}", placed.components[name][3])
    if len(north) == 3:
        gap_west, gap_east = boxes[north[0]][2], boxes[north[1]][0]
        centre = (core[0] + core[2]) / 2
        checker.check((gap_west + gap_east) / 2 < centre, "north gap lies west of centre",
                      f"{gap_west:.1f} to {gap_east:.1f}, centre {centre:.1f}")
    middle = [n for n in history if boxes[n][1] > core[1] + row_height and boxes[n][3] < core[3] - row_height]
    checker.check(len(middle) == 2 and all(boxes[n][0] >= (core[0] + core[2]) / 2 for n in middle)
                  and all(placed.components[n][3] == "N" for n in middle),
                  "history SRAMs R0 in the middle band, east of centre")

    for name, box in boxes.items():
        orientation = placed.components[name][3]
        control_edge = box[2] if orientation in MIRRORED_WEST else box[0]
        core_edge = core[2] if orientation in MIRRORED_WEST else core[0]
        checker.check(abs(control_edge - core_edge) > 1.0, f"{name} control pins face a channel")
        top_error = (box[3] - SRAM_TOP_OFFSET_UM) % SRAM_TOP_PITCH_UM
        top_error = min(top_error, SRAM_TOP_PITCH_UM - top_error)
        checker.check(top_error <= SRAM_TOP_TOLERANCE_UM,
                      f"{name} top edge {box[3]:.3f} is {SRAM_TOP_OFFSET_UM} um above the {SRAM_TOP_PITCH_UM} um grid")
    names = sorted(boxes)
    closest = min((max(boxes[b][0] - boxes[a][2], boxes[a][0] - boxes[b][2], boxes[b][1] - boxes[a][3],
                       boxes[a][1] - boxes[b][3]), a, b)
                  for i, a in enumerate(names) for b in names[i + 1:])
    checker.check(closest[0] >= MACRO_SPACING_UM, f"SRAMs at least {MACRO_SPACING_UM} um apart",
                  f"closest {closest[0]:.1f} um, {closest[1]} and {closest[2]}")

    kept = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    rows_in_halo = sum(1 for row in placed.rows if any(overlap(row, box) for box in kept))
    checker.check(rows_in_halo == 0, f"no row within the {halo} um halo of an SRAM", f"{rows_in_halo} rows")
    cells_in_halo = 0
    for name, (master, x, y, orientation) in placed.components.items():
        if name in boxes or x is None:
            continue
        width, height, _ = masters[master]
        if any(overlap((x, y, x + width, y + height), box) for box in kept):
            cells_in_halo += 1
    checker.check(cells_in_halo == 0, f"no cell within the {halo} um halo of an SRAM", f"{cells_in_halo} cells")
    checker.check(all(any(overlap(box, blockage) and blockage[0] <= box[0] and blockage[2] >= box[2]
                          for blockage in placed.blockages) for box in boxes.values()),
                  "every SRAM is covered by a placement blockage")


def check_pins(checker, placed):
    print("== pins")
    x0, y0, x1, y1 = placed.die
    wrong_side = []
    wrong_layer = []
    unplaced = []
    for name, shapes in placed.pins.items():
        if name in ("VPWR", "VGND"):
            continue
        if not shapes:
            unplaced.append(name)
            continue
        layer, px0, py0, px1, py1 = shapes[0]
        side = ("west" if px0 <= x0 else "east" if px1 >= x1 else "south" if py0 <= y0
                else "north" if py1 >= y1 else "inside")
        want = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        if side != want:
            wrong_side.append(f"{name} {side}")
        if layer not in PIN_LAYERS:
            wrong_layer.append(f"{name} {layer}")
    checker.check(not unplaced, "every signal pin is placed", " ".join(unplaced[:5]))
    checker.check(not wrong_side, "every signal pin on its side", " ".join(wrong_side[:5]))
    checker.check(not wrong_layer, "every signal pin on met1 to met4", " ".join(wrong_layer[:5]))
    feeds = defaultdict(set)
    for name in ("VPWR", "VGND"):
        for layer, px0, py0, px1, py1 in placed.pins.get(name, []):
            feeds[name].add("west" if px0 <= x0 else "east" if px1 >= x1 else "inside")
    checker.check(all(feeds[n] == {"west", "east"} for n in ("VPWR", "VGND")),
                  "supplies fed only at strap ends on the west and east edges",
                  ", ".join(f"{n} {sorted(feeds[n])}" for n in ("VPWR", "VGND")))


class Netlist:
    """Connectivity of the placed DEF, traced through buffers and clock gates."""

    def __init__(self, placed, masters):
        self.master = {name: c[0] for name, c in placed.components.items()}
        self.masters = masters
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, terms in placed.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.net_of[("PIN", pin)] = net
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                direction = masters.get(self.master.get(inst), (0, 0, {}))[2].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def kind(self, inst):
        return re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", self.master.get(inst, ""))

    def source(self, net):
        """Follow a net back through buffers, inverters and clock gates."""
        for _ in range(100):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                return ("port", pin) if inst else (None, None)
            kind = self.kind(inst)
            if re.match(r"s?dlclkp$", kind):
                net = self.net_of.get((inst, "CLK"))
            elif re.match(r"(clk)?(buf|inv|dlygate4sd\d|dlymetal\w+)$", kind):
                net = self.net_of.get((inst, "A"))
            elif kind == "conb":
                return ("constant", inst)
            else:
                return ("cell", inst)
        return (None, None)

    def nets_behind(self, net):
        """The nets that buffers and inverters drive from a net, itself included."""
        seen, todo = set(), [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if pin == "A" and re.match(r"(clk)?(buf|inv)|dlygate|dlymetal", self.kind(inst)):
                    out = self.net_of.get((inst, "X")) or self.net_of.get((inst, "Y"))
                    if out:
                        todo.append(out)
        return seen

    def next_scan_loads(self, net):
        """The SCD pins that a net reaches, through buffers and inverters."""
        return [inst for behind in self.nets_behind(net)
                for inst, pin in self.loads.get(behind, []) if pin == "SCD"]


def check_scan(checker, placed, masters):
    print("== scan")
    netlist = Netlist(placed, masters)
    # Spare flops of the base layers are on no chain by design
    spares = [n for n, c in placed.components.items()
              if re.match(r"spare_\d+_", n) and re.match(r"sky130_fd_sc_hd__s(e)?df", c[0])]
    flops = [n for n, c in placed.components.items()
             if re.match(r"sky130_fd_sc_hd__s(e)?df", c[0]) and n not in spares]
    print(f"  {len(spares)} spare flops left out of the chain checks")
    plain = [n for n, c in placed.components.items() if re.match(r"sky130_fd_sc_hd__e?df", c[0])]
    checker.check(not plain, "every flop is a scan flop", f"{len(plain)} plain flops, such as {plain[:2]}")
    clock_of = {}
    for flop in flops:
        kind, clock = netlist.source(netlist.net_of.get((flop, "CLK")))
        clock_of[flop] = clock if kind == "port" else None

    first_stages = set()
    for flop in flops:
        kind, driver = netlist.source(netlist.net_of.get((flop, "D")))
        if "first_stage" in flop or (kind == "cell" and driver in clock_of and clock_of[driver] != clock_of[flop]):
            first_stages.add(flop)

    chained = {}
    chains = []
    for chain in range(CHAINS):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net:
            loads = netlist.next_scan_loads(net)
            if len(loads) != 1 or loads[0] in chained:
                break
            flop = loads[0]
            chained[flop] = chain
            order.append(flop)
            net = netlist.net_of.get((flop, "Q"))
        out = netlist.net_of.get(("PIN", f"scan_out[{chain}]"))
        ends_at_port = bool(order) and out is not None and out == netlist.net_of.get((order[-1], "Q"))
        if not ends_at_port and order and out:
            ends_at_port = out in netlist.nets_behind(netlist.net_of.get((order[-1], "Q")))
        chains.append(order)
        clocks = {clock_of[f] for f in order}
        checker.check(ends_at_port, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]",
                      f"{len(order)} flops")
        checker.check(len(clocks) == 1 and None not in clocks, f"chain {chain} stays in one clock", str(sorted(map(str, clocks))))
        checker.check(bool(order) and order[-1] not in first_stages and order[0] not in first_stages,
                      f"chain {chain} neither starts nor ends on a synchronizer first stage")
    domains = [next(iter({clock_of[f] for f in order}), None) for order in chains]
    checker.check(domains.count("core_clk") == CORE_CHAINS and domains.count("apb_pclk") == CHAINS - CORE_CHAINS,
                  f"{CORE_CHAINS} chains in core_clk and {CHAINS - CORE_CHAINS} in apb_pclk", str(domains))
    missing = [f for f in flops if f not in chained]
    checker.check(not missing, "every scan flop is on a chain", f"{len(missing)} missing, such as {missing[:2]}")

    gates = [n for n, c in placed.components.items() if re.search(r"__sdlclkp_", c[0])]
    loose = [g for g in gates if netlist.source(netlist.net_of.get((g, "SCE"))) != ("port", "scan_en")]
    checker.check(bool(gates) and not loose, f"every clock gate's SCE is on scan_en",
                  f"{len(gates)} gates, {len(loose)} not, such as {loose[:2]}")
    loose = [f for f in flops if netlist.source(netlist.net_of.get((f, "SCE"))) != ("port", "scan_en")]
    checker.check(not loose, "every scan flop's SCE is on scan_en", f"{len(loose)} not")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(checker, config, layers_file):
    print("== settings")
    want = f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}"
    checker.check(config.get("SIGNAL_LAYERS") == want, f"flow routes signals on {want}", config.get("SIGNAL_LAYERS", "unset"))
    checker.check(float(config.get("CORE_UTILIZATION", 0)) == UTILIZATION, f"flow sizes the core for {UTILIZATION}%",
                  config.get("CORE_UTILIZATION", "unset"))
    checker.check(int(config.get("SCAN_CHAINS", 0)) == CHAINS, f"flow stitches {CHAINS} chains",
                  config.get("SCAN_CHAINS", "unset"))
    layers = open(layers_file).read().split() if os.path.exists(layers_file) else []
    checker.check(tuple(layers) == SIGNAL_LAYERS, f"database routes signals on {want}",
                  " ".join(layers) or f"{layers_file} missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the floorplan, before any cell is placed")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--layers", help="routing layers the placed database carries (default: beside --placed)")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd/lef")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros/lef")
    masters = read_lef_sizes([os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
                              os.path.join(srams, BUNCH_SRAM + ".lef"), os.path.join(srams, HISTORY_SRAM + ".lef")])
    config = read_config(args.config)
    print(f"reading {args.start}")
    start = Def(args.start)
    print(f"reading {args.placed}")
    placed = Def(args.placed)

    checker = Checker()
    core = check_outline(checker, start, placed, masters)
    check_macros(checker, placed, masters, core, float(config.get("MACRO_HALO", 0)))
    check_pins(checker, placed)
    check_scan(checker, placed, masters)
    check_settings(checker, config, args.layers or os.path.splitext(args.placed)[0] + ".layers")

    if checker.failures:
        print(f"FLOORPLAN CHECK FAILED: {checker.failures} failures")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
