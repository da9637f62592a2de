"""Flat netlist reader"""

import re
from collections import defaultdict

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>.)
""", re.S | re.X)

CLOCK_GATE = re.compile(r"__s?dlclkp_")
TIE_CELL = re.compile(r"__conb_")
# Spare cells of the base layers, named by the placement stage
SPARE = re.compile(r"^spare_\d+_")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            yield "name", value[1:]
        elif kind == "word":
            yield "name", value
        else:
            yield kind, value


def read_lef_pins(paths):
    """Return {master: {pin: direction}} for the signal pins of every LEF macro."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif master and words[0] == "PIN":
                pin = words[1]
                masters[master][pin] = None
            elif master and pin and words[0] == "DIRECTION":
                masters[master][pin] = words[1]
            elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[master].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = pin = None
    return masters


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """One flat module: its ports, instances and assigns, every net one bit."""

    def __init__(self, path, lef_pins):
        self.path = path
        self.lef_pins = lef_pins
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parse(open(path).read())
        self.connect()

    # Parse the module
    def parse(self, text):
        stream = tokens(text)
        pushed = []

        def next_token():
            if pushed:
                return pushed.pop()
            return next(stream, (None, None))

        def push(token):
            pushed.append(token)

        def expect(value):
            kind, text = next_token()
            if text != value:
                raise NetlistError(f"{self.path}: expected '{value}', found '{text}'")

        def bit_range():
            expect("[")
            _, msb = next_token()
            expect(":")
            _, lsb = next_token()
            expect("]")
            return int(msb), int(lsb)

        def bits_of(name, msb, lsb):
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

        def expression():
            kind, text = next_token()
            if text == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    kind, text = next_token()
                    if text == "}":
                        return bits
                    if text != ",":
                        raise NetlistError(f"{self.path}: bad concatenation near '{text}'")
            if kind == "constant":
                return self.constant_bits(text)
            if kind != "name":
                raise NetlistError(f"{self.path}: unexpected '{text}' in a connection")
            name = text
            kind, text = next_token()
            if text == "[":
                _, first = next_token()
                kind, text = next_token()
                if text == ":":
                    _, last = next_token()
                    expect("]")
                    return bits_of(name, int(first), int(last))
                if text != "]":
                    raise NetlistError(f"{self.path}: bad bit select of {name}")
                return [f"{name}[{first}]"]
            push((kind, text))
            if name in self.ranges:
                return bits_of(name, *self.ranges[name])
            return [name]

        while True:
            kind, text = next_token()
            if kind is None:
                break
            if text == "module":
                _, self.module = next_token()
                while next_token()[1] != ";":
                    pass
            elif text in ("input", "output", "inout", "wire"):
                kind, word = next_token()
                span = None
                if word == "[":
                    push((kind, word))
                    span = bit_range()
                    kind, word = next_token()
                while True:
                    if span:
                        self.ranges[word] = span
                    if text != "wire":
                        self.ports[word] = (text, span)
                    kind, mark = next_token()
                    if mark == ";":
                        break
                    kind, word = next_token()
            elif text == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif text == "endmodule":
                break
            elif kind == "name":
                master = text
                kind, name = next_token()
                if name == "#":
                    raise NetlistError(f"{self.path}: parameters on {master} are not read")
                instance = Instance(name, master)
                expect("(")
                kind, text = next_token()
                while text != ")":
                    if text != ".":
                        raise NetlistError(f"{self.path}: {name} has a connection by order")
                    _, pin = next_token()
                    expect("(")
                    kind, text = next_token()
                    if text != ")":
                        push((kind, text))
                        bits = expression()
                        expect(")")
                        if len(bits) == 1 and pin in self.lef_pins.get(master, {pin: None}):
                            instance.pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    kind, text = next_token()
                    if text == ",":
                        kind, text = next_token()
                expect(";")
                if name in self.instances:
                    raise NetlistError(f"{self.path}: instance {name} appears twice")
                self.instances[name] = instance
            else:
                raise NetlistError(f"{self.path}: cannot read '{text}'")
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")

    @staticmethod
    def constant_bits(text):
        width, _, value = text.partition("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "").lower()
        if base != "b":
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        width = int(width) if width else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]

    # Index drivers and loads
    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in self.port_bits():
            if direction == "input":
                self.driver[bit] = ("port", bit, None)
            else:
                self.loads[bit].append(("port", bit, None))
        for left, right in self.assigns:
            self.driver[left] = ("assign", right, None)
            self.loads[right].append(("assign", left, None))
        for instance in self.instances.values():
            directions = self.lef_pins.get(instance.master)
            if directions is None:
                raise NetlistError(f"{self.path}: no LEF for {instance.master} ({instance.name})")
            for pin, net in instance.pins.items():
                direction = directions.get(pin)
                if direction is None and pin not in directions:
                    raise NetlistError(f"{self.path}: {instance.master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("pin", instance, pin)
                else:
                    self.loads[net].append(("pin", instance, pin))

    def port_bits(self):
        for port, (direction, span) in self.ports.items():
            if span is None:
                yield port, direction
            else:
                for index in range(min(span), max(span) + 1):
                    yield f"{port}[{index}]", direction

    def verilog_name(self, name):
        bus_bit = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", name)
        if name.startswith("1'b") or (bus_bit and bus_bit.group(1) in self.ranges):
            return name
        if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name):
            return name
        return f"\\{name} "

    def rewritten(self, changes):
        """Return the netlist's text with pins of some instances connected anew.

        changes maps an instance name to {pin: net}."""
        text = open(self.path).read()
        for name, pins in changes.items():
            instance = self.instances[name]
            start = re.search(re.escape(instance.master) + r"\s+" + re.escape(self.verilog_name(name).strip())
                              + r"\s*\(", text)
            if start is None:
                raise NetlistError(f"{self.path}: cannot find instance {name} in the text")
            end = text.index(";", start.end())
            statement = text[start.start():end]
            for pin, net in pins.items():
                statement, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(pin),
                                           lambda match: f".{pin}({self.verilog_name(net)})", statement)
                if count != 1:
                    raise NetlistError(f"{self.path}: {name} has no connection of {pin}")
            text = text[:start.start()] + statement + text[end:]
        return text

    def inputs_of(self, instance):
        directions = self.lef_pins[instance.master]
        return [pin for pin in instance.pins if directions.get(pin) == "INPUT"]

    def is_buffer(self, instance):
        """A cell with one input and one output, such as a buffer or inverter."""
        directions = self.lef_pins[instance.master]
        inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1 and not CLOCK_GATE.search(instance.master)

    def inverts(self, instance):
        # The kit names a one-input cell's output Y when it inverts (inv, clkinv,
        # bufinv) and X when it does not.
        return "Y" in self.lef_pins[instance.master]

    def is_flop(self, instance):
        directions = self.lef_pins[instance.master]
        return ("CLK" in directions or "CLK_N" in directions) and "GCLK" not in directions

    def clock_pin(self, instance):
        return "CLK" if "CLK" in instance.pins else "CLK_N"

    def is_idle_spare(self, instance):
        """A spare flop whose clock still comes from its group's tie cell."""
        if not SPARE.match(instance.name) or not self.is_flop(instance):
            return False
        driver = self.driver.get(instance.pins.get(self.clock_pin(instance)))
        return driver is not None and driver[0] == "pin" and bool(TIE_CELL.search(driver[1].master))


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def load(path, lefs):
    print(f"reading {path}", flush=True)
    netlist = Netlist(path, read_lef_pins(lefs))
    print(f"  {len(netlist.instances)} instances, {len(netlist.ports)} ports", flush=True)
    return netlist
