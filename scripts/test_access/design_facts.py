import os
import re

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# sources by role; a fault run points one of them at a wrong copy
SOURCES = {
    "tap": "rtl/jtag_tap.sv",
    "controller": "rtl/mbist_controller.sv",
    "synchronizer": "rtl/sync_2ff.sv",
    "interface": "doc/interface.rst",
    "specification": "doc/plan.rst",
    "clocks": "constraints/clocks.sdc",
    "modes": "constraints/modes.sdc",
    "scan": "constraints/scan.sdc",
}


class FactError(Exception):
    pass


def read(role):
    with open(os.path.join(ROOT, SOURCES[role])) as handle:
        return handle.read()


def find(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise FactError(f"cannot find {what}")
    return match


def verilog_number(text):
    size, value = text.replace("_", "").split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    return int(size), int(value[1:], base)


def lanes_expression(text, lanes):
    expression = text.replace(" x ", " * ").replace("LANES", str(lanes))
    if not re.fullmatch(r"[\d\s+*()]+", expression):
        raise FactError(f"cannot evaluate the length {text!r}")
    return eval(expression, {"__builtins__": {}})


def section(text, title):
    """The body of a reStructuredText section, up to the next heading of the same level."""
    match = find(r"^" + re.escape(title) + r"\n([-~=^])\1+\n", text, f"the section {title}", re.M)
    underline = match.group(1)
    rest = text[match.end():]
    following = re.search(r"^\S[^\n]*\n" + re.escape(underline) + r"{3,}\n", rest, re.M)
    return rest[:following.start()] if following else rest


def tap_from_rtl(lanes):
    text = read("tap")
    idcode_width, idcode = verilog_number(find(r"localparam logic \[31:0\] IDCODE_VALUE = ([\d'hH_0-9A-Fa-f]+);",
                                               text, "IDCODE_VALUE in the TAP").group(1))
    high = int(find(r"^\s*logic \[(\d+):0\] instruction;", text, "the instruction register", re.M).group(1))
    codes = {}
    for name, value in re.findall(r"localparam logic \[\d+:0\] INSTRUCTION_(\w+)\s*=\s*([\d'hHbB_0-9A-Fa-f]+);", text):
        codes[name] = verilog_number(value)[1]
    if not codes:
        raise FactError("no INSTRUCTION_ codes in the TAP")
    capture_width, capture = verilog_number(find(r"instruction_shift <= ([\d'bB01_]+);", text,
                                                 "the instruction capture value").group(1))
    reset = find(r"if \(tap_reset\) begin\s*instruction <= INSTRUCTION_(\w+);", text,
                 "the instruction loaded by a TAP reset").group(1)
    bist_bits = find(r"localparam int BIST_BITS = ([^;]+);", text, "BIST_BITS").group(1)
    status = find(r"\.d\s*\(\{([^}]*)\}\)", text, "the BIST status synchronizer input").group(1)
    captured = find(r"data_shift <= \{\{\(32 - BIST_BITS\)\{1'b0\}\},\s*([^}]*)\};", text,
                    "the BIST_CTRL capture").group(1)
    fields = []
    for item in reversed([word.strip() for word in captured.split(",")]):
        if item == "status":
            fields += list(reversed([word.strip() for word in status.split(",")]))
        else:
            fields.append(item)
    return {"idcode": idcode, "idcode_length": idcode_width, "instruction_length": high + 1, "codes": codes,
            "capture": capture, "capture_length": capture_width, "reset": reset,
            "bist_length": lanes_expression(bist_bits.replace("*", " x "), lanes), "bist_fields": fields}


def tap_from_manual(lanes):
    text = section(read("interface"), "TAP")
    match = find(r"The instruction register is (\d+) bits and captures ``(\d+'[bB][01]+)``", text,
                 "the instruction register length in the interface manual")
    length = int(match.group(1))
    capture = verilog_number(match.group(2))[1]
    reset = find(r"Test-Logic-Reset selects (\w+)", text, "the reset instruction in the interface manual").group(1)
    registers = {}
    rows = re.findall(r"^\s*\* - (0x[0-9A-Fa-f]+)([^\n]*)\n\s*- (\w+)\n\s*- ([^\n]+)", text, re.M)
    for code, others, name, description in rows:
        found = re.match(r"``([^`]+)`` bits|(\d+) bits?", description)
        if not found:
            raise FactError(f"cannot read the length of {name} in the interface manual")
        bits = lanes_expression(found.group(1), lanes) if found.group(1) else int(found.group(2))
        registers[name] = {"code": int(code, 16), "length": bits, "other_codes": "every other code" in others}
        value = re.search(r"``(0x[0-9A-Fa-f_]+)``", description)
        if value:
            registers[name]["value"] = int(value.group(1).replace("_", ""), 16)
        if "captures 0" in description:
            registers[name]["captures"] = 0
    fields = find(r"BIST_CTRL captures ``\[0\]`` (\w+) as last written, ``\[1\]`` (\w+), ``\[2\]`` (\w+), "
                  r"``\[3\]`` (\w+) and ``\[4\+2k\]`` and ``\[5\+2k\]`` the fail flags of lane ``k``'s (\w+) "
                  r"and (\w+) macros", text, "the BIST_CTRL fields in the interface manual")
    find(r"TEST_CTRL's update sets the test mode", text, "the TEST_CTRL field in the interface manual")
    return {"instruction_length": length, "capture": capture, "reset": reset, "registers": registers,
            "bist_fields": fields.groups()}


def tap(lanes):
    """TAP facts from the RTL, held against the interface manual; any disagreement stops the generator."""
    rtl = tap_from_rtl(lanes)
    manual = tap_from_manual(lanes)
    problems = []
    if rtl["instruction_length"] != manual["instruction_length"] or rtl["capture_length"] != rtl["instruction_length"]:
        problems.append(f"instruction length {rtl['instruction_length']} in the RTL, {manual['instruction_length']} in the manual")
    if rtl["capture"] != manual["capture"]:
        problems.append(f"instruction capture {rtl['capture']:b} in the RTL, {manual['capture']:b} in the manual")
    if rtl["reset"] != manual["reset"]:
        problems.append(f"reset instruction {rtl['reset']} in the RTL, {manual['reset']} in the manual")
    registers = manual["registers"]
    for name, code in rtl["codes"].items():
        if name not in registers:
            problems.append(f"instruction {name} of the RTL is not in the manual")
        elif registers[name]["code"] != code:
            problems.append(f"{name} is {code:#x} in the RTL and {registers[name]['code']:#x} in the manual")
    for name, register in registers.items():
        if name not in rtl["codes"] and not register["other_codes"]:
            problems.append(f"instruction {name} of the manual is not decoded in the RTL")
    idcode = registers.get("IDCODE", {})
    if idcode.get("value") != rtl["idcode"] or idcode.get("length") != rtl["idcode_length"]:
        problems.append(f"IDCODE {rtl['idcode']:#010x} of {rtl['idcode_length']} bits in the RTL, "
                        f"{idcode.get('value', 0):#010x} of {idcode.get('length')} bits in the manual")
    if registers.get("BIST_CTRL", {}).get("length") != rtl["bist_length"]:
        problems.append(f"BIST_CTRL is {rtl['bist_length']} bits in the RTL, "
                        f"{registers.get('BIST_CTRL', {}).get('length')} in the manual")
    start, running, done, refused, first_table, second_table = manual["bist_fields"]
    expected = [f"bist_{start}", f"bist_{running}", f"bist_{done}", f"bist_{refused}", "bist_fail"]
    if rtl["bist_fields"] != expected:
        problems.append(f"BIST_CTRL holds {rtl['bist_fields']} in the RTL, {expected} in the manual")
    controller = read("controller")
    for pattern, table in ((r"bist_fail\[2\*lane\]", first_table), (r"bist_fail\[2\*lane\+1\]", second_table)):
        if not re.search(pattern + rf"\s*=\s*{table}_fail\[lane\];", controller):
            problems.append(f"the BIST controller does not place the {table} flag of each lane as the manual does")
    if problems:
        raise FactError("the RTL and the interface manual disagree: " + "; ".join(problems))

    bypass = next((name for name, register in registers.items() if register["other_codes"]), None)
    if bypass is None:
        raise FactError("the interface manual names no instruction for the other codes")
    instructions = {name: {"code": register["code"], "register": name, "length": register["length"]}
                    for name, register in registers.items()}
    return {
        "instruction_length": rtl["instruction_length"],
        "instruction_capture": rtl["capture"],
        "reset_instruction": rtl["reset"],
        "idcode": rtl["idcode"],
        "instructions": instructions,
        "bypass": bypass,
        "bist_fields": {start: 0, running: 1, done: 2, refused: 3},
        "bist_flags": {"first_bit": 4, "tables": [first_table, second_table]},
    }


def march():
    """March C- from the specification, its length from the BIST controller."""
    text = section(read("specification"), "Memory BIST")
    notation = find(r"``(\{[^`]*\})``", text, "the march in the specification").group(1)
    elements = re.findall(r"(up|down)\(([^)]*)\)", notation)
    if not elements:
        raise FactError(f"cannot read the march {notation}")
    operations = sum(len(element[1].split(",")) for element in elements)
    controller = read("controller")
    names = re.findall(r"^\s*ELEMENT_(\w+),?\s*$", controller, re.M)
    if len([name for name in names if name != "SETTLE"]) != len(elements):
        raise FactError(f"the BIST controller has {len(names)} elements {names}, the specification's march {len(elements)}")
    address = int(find(r"output logic \[(\d+):0\]\s+bist_address", controller, "the BIST address width").group(1)) + 1
    settle = verilog_number(find(r"SETTLE_CYCLES = ([\d'dD_0-9]+);", controller, "SETTLE_CYCLES").group(1))[1]
    stages = len(re.findall(r"^\s*stage\d+ <=", read("synchronizer"), re.M))
    if stages < 2:
        raise FactError("cannot count the stages of sync_2ff")
    words = 1 << address
    return {"notation": notation, "elements": len(elements), "operations_per_word": operations, "words": words,
            "march_cycles": operations * words, "settle_cycles": settle + 1, "start_cycles": stages + 1,
            "run_cycles": stages + 1 + operations * words + settle + 1}


def clock_periods():
    """Periods of the shift and the other modes from the clock constraints, in ns."""
    text = read("clocks")
    match = find(r'if \{\$timing_mode eq "shift"\} \{\s*set clk_period (\d+)\s*set ring_period (\d+)\s*\} else \{'
                 r'\s*set clk_period (\d+)\s*set ring_period (\d+)\s*\}\s*set tck_period (\d+)', text,
                 "the shift and functional periods in the clock constraints")
    shift_clk, shift_ring, clk, ring, tck = (int(value) / 1000 for value in match.groups())
    return {"shift": {"clk": shift_clk, "ring_clk": shift_ring}, "capture": {"clk": clk, "ring_clk": ring},
            "tck": tck}


def mode_values():
    """The values each mode holds, from the mode constraints."""
    text = read("modes")
    names = {"$test_mode_pin": "test_mode", "[get_ports scan_en]": "scan_en", "$collar_select_pin": "collar_select"}
    pins = {name: find(rf"set {name[1:]} \[get_pins ([^\]]+)\]", text, name).group(1)
            for name in names if name.startswith("$")}
    modes = {}
    for mode, body in re.findall(r"^\s{4}(\w+) \{\n(.*?)^\s{4}\}", text, re.M | re.S):
        held = {}
        for value, target in re.findall(r"set_case_analysis ([01]) (\$\w+|\[get_ports \w+\])", body):
            if target not in names:
                raise FactError(f"unknown case analysis target {target} in mode {mode}")
            held[names[target]] = int(value)
        modes[mode] = held
    if not {"shift", "capture", "bist"} <= set(modes):
        raise FactError(f"modes {sorted(modes)} in the mode constraints lack shift, capture or bist")
    return modes, {names[name]: pin for name, pin in pins.items()}


def scan_enable_settle():
    """The bound on scan_en's tree in ns, from the capture mode, which times it against the shift period."""
    text = read("scan")
    block = r'if \{\$timing_mode eq "capture"\} \{\n(?:    .*\n)*?    set_max_delay -ignore_clock_latency -from \[get_ports scan_en\] (\d+)'
    return int(find(block, text, "the capture mode's scan_en delay").group(1)) / 1000


def capture_scan_enable(modes):
    """scan_en in the capture pulses: low, where the capture mode leaves it free to time its tree."""
    if "scan_en" in modes["capture"]:
        return modes["capture"]["scan_en"]
    scan_enable_settle()
    return 0
