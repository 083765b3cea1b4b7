import glob
import gzip
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

TOKEN = re.compile(r"""
    (?P<skip>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Netlist:
    """A flat structural netlist: ports, instances with pin-to-net maps, and aliases from assigns."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}
        self._parse(open(path).read())

    def _tokens(self, text):
        position = 0
        tokens = []
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"{self.path}:{line}: cannot read {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind == "skip":
                continue
            value = match.group(kind)
            tokens.append((kind if kind != "escaped" else "name", value))
        return tokens

    def _parse(self, text):
        tokens = self._tokens(text)
        self.tokens = tokens
        index = 0
        modules = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if value == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.path}: more than one module, the netlist is not flat")
                self.top = tokens[index + 1][1]
                index = self._skip_to(index, ";") + 1
            elif value in ("input", "output", "inout", "wire"):
                index = self._declaration(index)
            elif value == "assign":
                end = self._skip_to(index, ";")
                equal = next(i for i in range(index, end) if tokens[i][1] == "=")
                left = self._expression(index + 1, equal)
                right = self._expression(equal + 1, end)
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for a, b in zip(left, right):
                    self._join(a, b)
                index = end + 1
            elif value == "endmodule":
                index += 1
            elif kind == "name":
                index = self._instance(index)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r}")
        if modules != 1:
            raise NetlistError(f"{self.path}: no module")
        self.tokens = None

    def _skip_to(self, index, symbol):
        while self.tokens[index][1] != symbol:
            index += 1
        return index

    def _declaration(self, index):
        direction = self.tokens[index][1]
        end = self._skip_to(index, ";")
        index += 1
        width = None
        if self.tokens[index][1] == "[":
            width = (int(self.tokens[index + 1][1]), int(self.tokens[index + 3][1]))
            index += 5
        while index < end:
            name = self.tokens[index][1]
            if width:
                self.ranges[name] = width
            if direction != "wire":
                self.ports[name] = direction
            index += 2
        return end + 1

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def _expression(self, start, end):
        tokens = self.tokens
        bits = []
        index = start
        while index < end:
            kind, value = tokens[index]
            if value in "{},":
                index += 1
            elif kind == "constant":
                size, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
                number = int(digits[1:].replace("_", ""), base)
                width = int(size) if size else 32
                bits += [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)]
                index += 1
            elif kind == "name":
                if index + 1 < end and tokens[index + 1][1] == "[":
                    if tokens[index + 3][1] == ":":
                        high, low = int(tokens[index + 2][1]), int(tokens[index + 4][1])
                        step = -1 if high >= low else 1
                        bits += [f"{value}[{i}]" for i in range(high, low + step, step)]
                        index += 6
                    else:
                        bits.append(f"{value}[{tokens[index + 2][1]}]")
                        index += 4
                else:
                    bits += self.bits_of(value)
                    index += 1
            else:
                raise NetlistError(f"{self.path}: cannot read {value!r} in a connection")
        return bits

    def _instance(self, index):
        tokens = self.tokens
        cell = tokens[index][1]
        name = tokens[index + 1][1]
        if tokens[index + 2][1] != "(":
            raise NetlistError(f"{self.path}: {cell} {name}: parameters or arrays are not expected")
        pins = {}
        index += 3
        while tokens[index][1] != ")":
            if tokens[index][1] == ",":
                index += 1
                continue
            if tokens[index][1] != ".":
                raise NetlistError(f"{self.path}: {name}: connections must be by name")
            pin = tokens[index + 1][1]
            depth = 0
            start = index + 3
            index = start
            while depth > 0 or tokens[index][1] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[index][1], 0)
                index += 1
            pins[pin] = self._expression(start, index)
            index += 1
        if tokens[index + 1][1] != ";":
            raise NetlistError(f"{self.path}: {name}: missing ;")
        self.instances[name] = (cell, pins)
        return index + 2

    def _find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _join(self, a, b):
        a, b = self._find(a), self._find(b)
        if a != b:
            # a port keeps its own name as the net's name
            if self._port_bit(b) and not self._port_bit(a):
                a, b = b, a
            self.parent[b] = a

    def _port_bit(self, bit):
        return bit.split("[")[0] in self.ports

    def net(self, bit):
        return self._find(bit)

    def pin_nets(self, name):
        """Pin bit name (rd_out[3] for buses) to net, for one instance."""
        cell, pins = self.instances[name]
        nets = {}
        for pin, bits in pins.items():
            if len(bits) == 1:
                nets[pin] = self.net(bits[0])
            else:
                for i, bit in enumerate(bits):
                    nets[f"{pin}[{len(bits) - 1 - i}]"] = self.net(bit)
        return nets

    def cells(self):
        return sorted({cell for cell, _ in self.instances.values()})

    def physical_cells(self):
        """Cells with no connection on any instance, such as tap cells."""
        connected = {cell for cell, pins in self.instances.values() if pins}
        return sorted(set(self.cells()) - connected)


def liberty_files(corner="TT"):
    files = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_*VT_{corner}_nldm_2*.lib*")))
    files.append(os.path.join(PLATFORM, "lib", "NLDM", "fakeram7_2048x39.lib"))
    missing = [f for f in files if not os.path.exists(f)]
    if len(files) < 16 or missing:
        raise NetlistError(f"Liberty files missing under {PLATFORM}/lib/NLDM: {missing or 'fewer than 15 standard-cell files'}")
    return files


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


GROUP = re.compile(r'\b(\w+)\s*\(([^)]*)\)\s*\{|\}|\b(direction|function|clocked_on|next_state|clear|preset|data_in|enable|clock_gating_integrated_cell|clear_preset_var1|clear_preset_var2)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(wanted, files=None):
    """Pins, directions, functions and ff or latch groups of the wanted cells."""
    cells = {}
    for path in files or liberty_files():
        text = _open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            cells[name] = _cell(text, match.start(), name)
    return cells


def _cell(text, start, name):
    cell = {"pins": {}, "ff": None, "latch": None, "icg": None, "test_cell": False}
    stack = []
    for match in GROUP.finditer(text, start):
        group, argument, key, value = match.groups()
        if group:
            argument = argument.replace('"', "")
            stack.append((group, argument.strip()))
            if group in ("pin", "bus") and len(stack) == 2:
                cell["pins"][argument.strip()] = {"bus": group == "bus"}
            elif group in ("ff", "latch") and len(stack) == 2:
                cell[group] = {"state": [a.strip() for a in argument.split(",")]}
            elif group == "test_cell":
                cell["test_cell"] = True
        elif key:
            if any(g not in ("cell", "pin", "bus", "ff", "latch") for g, _ in stack):
                continue
            if len(stack) == 1 and key == "clock_gating_integrated_cell":
                cell["icg"] = value.strip()
            elif len(stack) == 2 and stack[1][0] in ("pin", "bus"):
                cell["pins"][stack[1][1]][key] = value.strip()
            elif len(stack) == 2 and stack[1][0] in ("ff", "latch"):
                cell[stack[1][0]][key] = value.strip()
        else:
            stack.pop()
            if not stack:
                return cell
    raise NetlistError(f"Liberty cell {name} does not end")


def outputs_of(liberty, cell):
    pins = liberty[cell]["pins"]
    return {pin for pin, info in pins.items() if info.get("direction") == "output"}


def drivers(netlist, liberty):
    """Net to (instance, pin) of its driver; top inputs drive themselves."""
    driven = {}
    physical = set(netlist.physical_cells())
    for name, (cell, _) in netlist.instances.items():
        if cell in physical:
            continue
        if cell not in liberty:
            raise NetlistError(f"no Liberty cell {cell} (instance {name})")
        outputs = outputs_of(liberty, cell)
        for pin, net in netlist.pin_nets(name).items():
            if pin.split("[")[0] in outputs:
                if net in driven:
                    raise NetlistError(f"net {net} has two drivers, {driven[net]} and {(name, pin)}")
                driven[net] = (name, pin)
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits_of(port):
                driven[netlist.net(bit)] = (None, bit)
    return driven


def lanes_of(netlist):
    high, low = netlist.ranges.get("s_axis_tvalid", (0, 0))
    return abs(high - low) + 1
