import os
import re

from netlist import PLATFORM, ROOT, NetlistError, read_liberty

PLATFORM_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
MACRO_MODEL = os.path.join(ROOT, "tb", "models", "fakeram7_2048x39.v")
MACRO = "fakeram7_2048x39"
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")


def signal_pins(cell):
    return [(pin, info["direction"], info["bus"]) for pin, info in cell["pins"].items()
            if info.get("direction") in ("input", "output")]


def sequential(cell):
    return cell["ff"] is not None or cell["latch"] is not None


def port_list(cell, name):
    header = ", ".join(pin for pin, _, _ in signal_pins(cell))
    lines = [f"module {name} ({header});"]
    for pin, direction, bus in signal_pins(cell):
        if bus:
            raise NetlistError(f"{name}: bus pin {pin} on a standard cell")
        lines.append(f"  {direction} {pin};")
    return lines


# Liberty function to Verilog expression
def _function_tokens(text):
    return re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)


def verilog_of(function):
    tokens = _function_tokens(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expression():
        terms = [and_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(and_expression())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def and_expression():
        terms = [xor_expression()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(xor_expression())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def xor_expression():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def primary():
        token = take()
        if token == "(":
            value = or_expression()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function {function!r}")
            return value
        if token in ("0", "1"):
            return f"1'b{token}"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"cannot read Liberty function {function!r}")
        return token

    value = or_expression()
    if position != len(tokens):
        raise NetlistError(f"cannot read Liberty function {function!r}")
    return value


def _edge(expression, what):
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", expression)
    if not match:
        raise NetlistError(f"{what} {expression!r} is not a single pin")
    return ("negedge" if match.group(1) else "posedge"), match.group(2)


def behavioural(name, cell):
    """A zero-delay model from the cell's Liberty description."""
    lines = port_list(cell, name)
    outputs = [pin for pin, direction, _ in signal_pins(cell) if direction == "output"]
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise NetlistError(f"{name}: clock gate {cell['icg']} has no model")
        lines += ["  reg enabled;", "  always_latch if (!CLK) enabled = ENA | SE;", "  assign GCLK = CLK & enabled;"]
    elif cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["state"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        edge, clock = ("negedge", ff["clocked_on"].lstrip("!").strip("() ")) if ff["clocked_on"].startswith("!") \
            else ("posedge", ff["clocked_on"].strip("() "))
        events = [f"{edge} {clock}"]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in ff:
                level, pin = _edge(ff[kind], f"{name} {kind}")
                events.append(f"{level} {pin}")
                branches.append((verilog_of(ff[kind]), value))
        if len(branches) == 2 and ff.get("clear_preset_var1") == "H":
            branches.reverse()
        body = "".join(f"if ({condition}) {state} <= {value}; else " for condition, value in branches)
        lines.append(f"  always @({' or '.join(events)}) {body}{state} <= {verilog_of(ff['next_state'])};")
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["state"]
        if "clear" in latch or "preset" in latch:
            raise NetlistError(f"{name}: latch with clear or preset has no model")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always_latch if ({verilog_of(latch['enable'])}) {state} = {verilog_of(latch['data_in'])};"]
    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None and not cell["icg"]:
            raise NetlistError(f"{name}: output {pin} has no function")
        if function is not None:
            lines.append(f"  assign {pin} = {verilog_of(function)};")
    lines.append("endmodule")
    return lines


def write_verilator(cells, path, physical=()):
    """Models of every cell but the macro, from the Liberty alone."""
    liberty = read_liberty(set(cells) - {MACRO} - set(physical))
    lines = []
    for name in sorted(cells):
        if name == MACRO:
            continue
        if name in physical:
            lines += [f"module {name};", "endmodule", ""]
            continue
        if name not in liberty:
            raise NetlistError(f"no Liberty cell {name}")
        lines += behavioural(name, liberty[name]) + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return [path, MACRO_MODEL]


def platform_modules():
    modules = {}
    for file in sorted(os.listdir(PLATFORM_MODELS)):
        if not file.startswith("asap7sc7p5t_") and file != "empty.v":
            continue
        for match in re.finditer(r"^module\s+(\w+)", open(os.path.join(PLATFORM_MODELS, file)).read(), re.M):
            modules[match.group(1)] = os.path.join(PLATFORM_MODELS, file)
    return modules


def write_icarus(cells, path, physical=()):
    """The platform's own models where they lie, with twins for the LVT and SLVT flavours and a
    10 ps output delay on every register, latch and macro.

    The platform has RVT models only, so an LVT or SLVT cell becomes a module that instantiates
    its RVT twin. Zero-delay registers behind a clock tree race in Icarus, because a register
    that is clocked a few delta cycles early changes the data of one clocked later; the delay
    ends the race. Returns the files and the cells that the netlist must rename."""
    modules = platform_modules()
    liberty = read_liberty(set(cells) - set(physical))
    files = sorted({file for file in modules.values()})
    lines = ["`timescale 1ns/1ps", ""]
    delayed = {}
    for name in sorted(cells):
        if name == MACRO:
            delayed[name] = f"delayed_{name}"
            lines += [f"module delayed_{name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);",
                      "  output [38:0] rd_out;", "  input [10:0] addr_in;", "  input we_in;",
                      "  input [38:0] wd_in;", "  input clk;", "  input ce_in;", "  wire [38:0] rd_out_cell;",
                      f"  {name} u_macro (.rd_out(rd_out_cell), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));",
                      "  assign #0.01 rd_out = rd_out_cell;", "endmodule", ""]
            continue
        if name in physical:
            if name not in modules:
                lines += [f"module {name};", "endmodule", ""]
            continue
        if name not in liberty:
            raise NetlistError(f"no Liberty cell {name}")
        cell = liberty[name]
        if name not in modules:
            match = FLAVOUR.match(name)
            twin = match and match.group(1) + "R"
            if not twin or twin not in modules:
                raise NetlistError(f"{name}: the platform has no model of it or of an RVT twin")
            pins = signal_pins(cell)
            lines += port_list(cell, name)
            if pins:
                lines.append(f"  {twin} u_cell ({', '.join(f'.{pin}({pin})' for pin, _, _ in pins)});")
            lines += ["endmodule", ""]
        if sequential(cell) and not cell["icg"]:
            delayed[name] = f"delayed_{name}"
            pins = signal_pins(cell)
            lines += port_list(cell, f"delayed_{name}")
            connections = []
            for pin, direction, _ in pins:
                if direction == "output":
                    lines += [f"  wire {pin}_cell;", f"  assign #0.01 {pin} = {pin}_cell;"]
                    connections.append(f".{pin}({pin}_cell)")
                else:
                    connections.append(f".{pin}({pin})")
            lines += [f"  {name} u_cell ({', '.join(connections)});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return files + [MACRO_MODEL, path], delayed


def rename_cells(source, target, renames, edit=None):
    """A run-time copy of the netlist with some cell names replaced and an optional text edit."""
    text = open(source).read()
    if renames:
        pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, renames)) + r")(?=\s)", re.M)
        text = pattern.sub(lambda m: m.group(1) + renames[m.group(2)], text)
    if edit:
        text = edit(text)
    with open(target, "w") as handle:
        handle.write(text)
    return target
