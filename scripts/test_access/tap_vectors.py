import math

RESET_CLOCKS = 5
TRST_LOW_NS = 20.0
# status reads around the end of a BIST run are this many clk cycles early and late
RUN_MARGIN = 256


def lsb_first(value, length):
    return "".join(str((value >> bit) & 1) for bit in range(length))


def trst(purpose):
    return {"action": "trst", "purpose": purpose, "low_ns": TRST_LOW_NS, "tms": "", "tdi": "", "tdo": ""}


def reset(purpose):
    return {"action": "reset", "purpose": purpose, "tms": "1" * RESET_CLOCKS + "0",
            "tdi": "0" * (RESET_CLOCKS + 1), "tdo": "x" * (RESET_CLOCKS + 1)}


def instruction(tap, name, purpose):
    length = tap["instruction_length"]
    code = tap["instructions"][name]["code"]
    return {"action": "ir", "purpose": purpose, "instruction": name, "code": code, "length": length, "first_shift": 4,
            "tms": "1100" + "0" * (length - 1) + "1" + "10",
            "tdi": "0000" + lsb_first(code, length) + "00",
            "tdo": "xxxx" + lsb_first(tap["instruction_capture"], length) + "xx"}


def data(tap, name, write, purpose, expect=None, care=None, report=False):
    """A DR scan from Run-Test/Idle back to it; expect and care give the captured bits to compare."""
    length = tap["instructions"][name]["length"]
    care = (1 << length) - 1 if care is None else care
    shifted = "".join("x" if expect is None or not (care >> bit) & 1 else str((expect >> bit) & 1)
                      for bit in range(length))
    step = {"action": "dr", "purpose": purpose, "register": name, "length": length, "write": write,
            "expect": expect, "care": care if expect is not None else 0, "first_shift": 3,
            "tms": "100" + "0" * (length - 1) + "1" + "10",
            "tdi": "000" + lsb_first(write, length) + "00",
            "tdo": "xxx" + shifted + "xx"}
    if report:
        step["report"] = True
    return step


def wait(cycles, periods, purpose):
    return {"action": "wait", "purpose": purpose, "clock": "clk", "cycles": cycles,
            "ns": round(cycles * periods["capture"]["clk"], 3), "tms": "", "tdi": "", "tdo": ""}


def tck_cycles(step):
    return len(step["tms"])


def reset_state(tap):
    """Read every TAP register that a reset sets, as after power-up."""
    bist = tap["instructions"]["BIST_CTRL"]["length"]
    return [
        trst("TAP reset"),
        reset("Test-Logic-Reset, then Run-Test/Idle"),
        data(tap, tap["reset_instruction"], 0, "read IDCODE, selected by the reset", expect=tap["idcode"]),
        instruction(tap, "BIST_CTRL", "select BIST_CTRL"),
        data(tap, "BIST_CTRL", ((1 << bist) - 1) & ~(1 << tap["bist_fields"]["start"]),
             "no run, no start and no fail flag; ones in the ignored bits tell the register from BYPASS",
             expect=0, care=(1 << bist) - 1),
        instruction(tap, "TEST_CTRL", "select TEST_CTRL"),
        data(tap, "TEST_CTRL", 0, "the test mode is off", expect=0),
    ]


def test_mode_entry(tap):
    test = tap["instructions"]["TEST_CTRL"]["length"]
    return [
        trst("TAP reset, with the core clocks stopped"),
        reset("Test-Logic-Reset, then Run-Test/Idle"),
        data(tap, tap["reset_instruction"], 0, "read IDCODE, selected by the reset", expect=tap["idcode"]),
        instruction(tap, "TEST_CTRL", "select TEST_CTRL"),
        data(tap, "TEST_CTRL", 1, "set the test mode; the capture shows it off", expect=0, care=(1 << test) - 1),
        data(tap, "TEST_CTRL", 1, "read the test mode back", expect=1),
    ]


def test_mode_exit(tap):
    return [
        instruction(tap, "TEST_CTRL", "select TEST_CTRL"),
        data(tap, "TEST_CTRL", 0, "clear the test mode; the capture shows it on", expect=1),
        data(tap, "TEST_CTRL", 0, "read the test mode back", expect=0),
    ]


def bist_run(tap, run, periods):
    """Start a run, read the status during it, just before its end and just after, then clear the start."""
    fields = tap["bist_fields"]
    length = tap["instructions"]["BIST_CTRL"]["length"]
    status = (1 << tap["bist_flags"]["first_bit"]) - 1
    start = 1 << fields["start"]
    running = start | 1 << fields["running"]
    done = start | 1 << fields["done"]
    read_cycles = math.ceil(tck_cycles(data(tap, "BIST_CTRL", 0, "")) * periods["tck"] / periods["capture"]["clk"])
    first_wait = run["run_cycles"] - RUN_MARGIN - read_cycles
    second_wait = 2 * RUN_MARGIN - read_cycles
    if first_wait < 0 or second_wait < 0:
        raise ValueError(f"a BIST_CTRL read of {read_cycles} clk cycles does not fit the margin of {RUN_MARGIN}")
    return [
        trst("TAP reset; the core has left its reset, and the lanes are disabled and idle"),
        reset("Test-Logic-Reset, then Run-Test/Idle"),
        data(tap, tap["reset_instruction"], 0, "read IDCODE, selected by the reset", expect=tap["idcode"]),
        instruction(tap, "BIST_CTRL", "select BIST_CTRL"),
        data(tap, "BIST_CTRL", start, "set the start bit; the capture shows no run and no fail flag", expect=0),
        data(tap, "BIST_CTRL", start, "the run has begun", expect=running, care=status),
        wait(first_wait, periods, f"until {RUN_MARGIN} cycles before the end of the run"),
        data(tap, "BIST_CTRL", start, "the run has not ended", expect=running, care=status),
        wait(second_wait, periods, f"until {RUN_MARGIN} cycles after the end of the run"),
        data(tap, "BIST_CTRL", start, "done, with the fail flags", expect=done, care=status, report=True),
        data(tap, "BIST_CTRL", 0, "clear the start bit", expect=done, care=status),
        data(tap, "BIST_CTRL", 0, "the status is clear and the fail flags are kept", expect=0, care=status,
             report=True),
    ]
