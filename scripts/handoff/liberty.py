"""A small reader of Liberty files as OpenSTA writes timing models: groups, attributes
and the text span of every value, so that values can be read and replaced in place."""
import bisect
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, name, args, span):
        self.name = name
        self.args = args
        self.span = span
        self.attributes = {}
        self.groups = []

    def attribute(self, name):
        if name not in self.attributes:
            raise LibertyError(f"{self.name}({', '.join(self.args)}) has no {name}")
        return self.attributes[name][0][0]

    def find(self, name):
        return [group for group in self.groups if group.name == name]


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"unreadable text at offset {position}")
        position = match.end()
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word, match.start(), match.end()
    if position != len(text):
        raise LibertyError(f"unreadable text at offset {position}")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [], (0, len(text)))
    stack = [root]
    index = 0
    while index < len(stream):
        word, start, end = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"unbalanced '}}' at offset {start}")
            closed = stack.pop()
            closed.span = (closed.span[0], end)
            index += 1
            continue
        following = stream[index + 1][0] if index + 1 < len(stream) else None
        if following == ":":
            values = []
            index += 2
            while stream[index][0] != ";":
                values.append(stream[index])
                index += 1
            if not values:
                raise LibertyError(f"empty attribute {word} at offset {start}")
            value = " ".join(unquote(item[0]) for item in values)
            stack[-1].attributes.setdefault(word, []).append((value, (values[0][1], values[-1][2])))
            index += 1
        elif following == "(":
            args = []
            index += 2
            first = stream[index][1]
            last = first
            while stream[index][0] != ")":
                if stream[index][0] != ",":
                    args.append(unquote(stream[index][0]))
                last = stream[index][2]
                index += 1
            index += 1
            closing = stream[index][0] if index < len(stream) else None
            if closing == "{":
                group = Group(word, args, (start, None))
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            elif closing == ";":
                stack[-1].attributes.setdefault(word, []).append((args, (first, last)))
                index += 1
            else:
                raise LibertyError(f"{word}(...) at offset {start} is neither a group nor an attribute")
        else:
            raise LibertyError(f"unexpected '{word}' at offset {start}")
    if len(stack) != 1:
        raise LibertyError("a group is not closed")
    return root


def numbers(args):
    return [float(item) for arg in args for item in arg.split(",") if item.strip()]


class Arc:
    """One timing group of a pin: kind is setup, hold, output, tree_min or tree_max (the
    clock-tree latency of a clock pin), edge the clock's."""

    def __init__(self, pin, group):
        self.pin = pin
        self.group = group
        kind = group.attribute("timing_type")
        self.clock = group.attribute("related_pin") if "related_pin" in group.attributes else None
        found = re.fullmatch(r"(setup|hold)_(rising|falling)|(rising|falling)_edge", kind)
        self.kind = None
        self.inverting = False
        if found and self.clock is None:
            raise LibertyError(f"{pin} {kind}: no related_pin")
        if found:
            self.kind = found.group(1) or "output"
            self.edge = "rise" if (found.group(2) or found.group(3)) == "rising" else "fall"
        tree = re.fullmatch(r"(min|max)_clock_tree_path", kind)
        if tree:
            self.kind = "tree_" + tree.group(1)
            self.clock = pin
            sense = group.attribute("timing_sense")
            if sense not in ("positive_unate", "negative_unate"):
                raise LibertyError(f"{pin} {kind}: timing_sense {sense}")
            self.inverting = sense == "negative_unate"
        self.timing_type = kind

    def source_edge(self, transition):
        """The clock edge of a table: its own for a check or an output, and for a latency
        arc the edge at the clock pin that gives this transition at the registers."""
        if not self.kind.startswith("tree"):
            return self.edge
        if self.inverting:
            return "fall" if transition == "rise" else "rise"
        return transition

    def key(self, transition):
        return (self.kind, self.pin, transition, self.clock, self.source_edge(transition))

    def tables(self):
        names = ("rise_constraint", "fall_constraint") if self.kind in ("setup", "hold") else ("cell_rise", "cell_fall")
        found = {}
        for name in names:
            groups = self.group.find(name)
            if len(groups) > 1:
                raise LibertyError(f"{self.pin} {self.timing_type}: {len(groups)} {name} tables")
            if groups:
                found["rise" if "rise" in name else "fall"] = groups[0]
        if not found:
            raise LibertyError(f"{self.pin} {self.timing_type}: no table")
        return found


def table_values(table):
    values = table.attribute("values")
    return numbers(values), table.attributes["values"][0][1]


def table_index(table):
    if "index_1" not in table.attributes:
        return None
    return numbers(table.attribute("index_1"))


def interpolate(index, values, load):
    if index is None:
        if len(values) != 1:
            raise LibertyError("a table without index has several values")
        return values[0]
    if len(index) != len(values):
        raise LibertyError("index and values differ in length")
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (load - low) / (high - low)


class Model:
    def __init__(self, path, text=None):
        if text is None:
            with open(path) as handle:
                text = handle.read()
        self.text = text
        self.path = path
        root = parse(self.text)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise LibertyError(f"{path}: {len(libraries)} libraries")
        self.library = libraries[0]
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell.find("pin") + [pin for bus in self.cell.find("bus") for pin in bus.find("pin")]:
            self.pins[group.args[0]] = group

    def direction(self, pin):
        return self.pins[pin].attribute("direction")

    def capacitance(self, pin):
        return float(self.pins[pin].attribute("capacitance"))

    def arcs(self):
        for name, group in self.pins.items():
            for timing in group.find("timing"):
                yield Arc(name, timing)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "port", "transition", "clock", "edge", "ps"]:
            raise LibertyError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise LibertyError(f"{path}:{number}: unreadable line")
            figures[tuple(fields[:5])] = float(fields[5])
    if not figures:
        raise LibertyError(f"{path}: no figures")
    return figures


def read_loads(sdc):
    loads = {}
    pattern = re.compile(r"^set_load\s+(?:-pin_load\s+)?([\d.eE+-]+)\s+\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]\s*$")
    with open(sdc) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                for port in (found.group(2) or found.group(3)).split():
                    loads[port] = float(found.group(1))
            elif line.startswith("set_load"):
                raise LibertyError(f"{sdc}: unreadable set_load: {line.strip()}")
    return loads


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)
