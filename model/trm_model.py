from collections import namedtuple

MASK64 = (1 << 64) - 1
TABLE_WORDS = 2048
ENTRY_MASK = (1 << 39) - 1
INDEX_MASK = 0x7FF
FINGERPRINT_MASK = (1 << 28) - 1
CHECK_MARKER = 0b10110
VERDICT_LATENCY = 12
BEAT_BYTES = 8

Beat = namedtuple("Beat", "tdata tkeep tlast tuser")
Step = namedtuple("Step", "hit state accept rule")
Verdict = namedtuple("Verdict", "slot tag match rule")


# bytes and tokens

def fold_byte(byte):
    if 0x41 <= byte <= 0x5A:
        return byte + 0x20
    return byte


def is_token_char(byte):
    byte = fold_byte(byte)
    return 0x30 <= byte <= 0x39 or 0x61 <= byte <= 0x7A


def tokens(name):
    result = []
    current = bytearray()
    for byte in name:
        if is_token_char(byte):
            current.append(fold_byte(byte))
        elif current:
            result.append(bytes(current))
            current = bytearray()
    if current:
        result.append(bytes(current))
    return result


# dictionary hash

def ror64(value, amount):
    amount %= 64
    return ((value >> amount) | (value << (64 - amount))) & MASK64


def rol64(value, amount):
    return ror64(value, 64 - amount % 64)


def token_blocks(token):
    token = bytes(fold_byte(byte) for byte in token)
    if not token:
        raise ValueError("a token has at least one byte")
    count = (len(token) - 1) // BEAT_BYTES + 1
    return [int.from_bytes(token[8 * k:8 * k + 8].ljust(8, b"\0"), "little") for k in range(count)]


def block_fold(token):
    blocks = token_blocks(token)
    last = len(blocks) - 1
    value = 0
    for k, block in enumerate(blocks):
        value ^= ror64(block, last - k)
    return value


ROUND_ROTATIONS = ((3, 17), (29, 47))


def round_function(value, rotations):
    first, second = rotations
    y = value ^ rol64(value, first) ^ rol64(value, second)
    return y ^ (~ror64(y, 1) & ror64(y, 2) & MASK64)


def finalise(fold, seed):
    seed &= 0xFFFFFFFF
    key = (seed << 32) | seed
    mixed = fold ^ key
    for rotations in ROUND_ROTATIONS:
        mixed = round_function(mixed, rotations)
    folded = (mixed & ENTRY_MASK) ^ (mixed >> 39)
    return folded & INDEX_MASK, folded >> 11


def dictionary_hash(token, seed):
    return finalise(block_fold(token), seed)


class RunningFold:
    """Token fold built beat by beat, kept relative to the token's current block.

    add() takes the whole 64-bit beat and the lanes that hold this token's
    bytes. The bytes are rotated to the token's alignment, the part that still
    fits the current block is added, and when some bytes spill into the next
    block the value is rotated right by one bit before they are added.
    """

    def __init__(self):
        self.value = 0
        self.count = 0

    def add(self, tdata, first_lane, last_lane):
        if not 0 <= first_lane <= last_lane < BEAT_BYTES:
            raise ValueError("lanes out of range")
        lanes = last_lane - first_lane + 1
        mask = ((1 << (8 * lanes)) - 1) << (8 * first_lane)
        shift = (self.count - first_lane) % BEAT_BYTES
        aligned = rol64(tdata & mask, 8 * shift)

        position = self.count % BEAT_BYTES
        if self.count and position == 0:
            position = BEAT_BYTES
        low_mask = (1 << (8 * position)) - 1
        current = aligned & ~low_mask & MASK64
        spill = aligned & low_mask

        if spill:
            self.value = ror64(self.value ^ current, 1) ^ spill
        else:
            self.value ^= current
        self.count += lanes
        return self.value


# tables

def dictionary_entry(fingerprint, identifier):
    return ((fingerprint & FINGERPRINT_MASK) << 11) | (identifier & INDEX_MASK)


def transition_check(identifier):
    return (CHECK_MARKER << 11) | (identifier & INDEX_MASK)


def transition_entry(identifier, next_state, accept, rule):
    return (
        (transition_check(identifier) << 23)
        | ((next_state & INDEX_MASK) << 12)
        | (int(bool(accept)) << 11)
        | (rule & INDEX_MASK)
    )


def lookup(dictionary, token, seed):
    address, fingerprint = dictionary_hash(token, seed)
    entry = dictionary[address]
    if entry >> 11 == fingerprint:
        return entry & INDEX_MASK
    return 0


def transition_address(state, identifier, trans_seed):
    return (state ^ identifier ^ trans_seed) & INDEX_MASK


def step(transition, state, identifier, trans_seed):
    entry = transition[transition_address(state, identifier, trans_seed)]
    if entry >> 23 != transition_check(identifier):
        return Step(False, 0, False, 0)
    return Step(True, (entry >> 12) & INDEX_MASK, bool(entry >> 11 & 1), entry & INDEX_MASK)


def run_automaton(identifiers, transition, trans_seed):
    state = 0
    match = 0
    rule = 0
    for identifier in identifiers:
        result = step(transition, state, identifier, trans_seed)
        state = result.state
        if result.accept and not match:
            match = 1
            rule = result.rule
    return match, rule


def verdict(name, tables, seeds):
    dictionary, transition = tables
    dict_seed, trans_seed = seeds
    identifiers = [lookup(dictionary, token, dict_seed) for token in tokens(name)]
    return run_automaton(identifiers, transition, trans_seed)


# beats

def keep_count(tkeep):
    count = 0
    while count < BEAT_BYTES and tkeep >> count & 1:
        count += 1
    if tkeep >> count:
        raise ValueError(f"TKEEP {tkeep:#04x} is not contiguous from byte 0")
    return count


def beat_bytes(beat):
    return beat.tdata.to_bytes(8, "little")[:keep_count(beat.tkeep)]


def beats_from_name(name, tag, sizes=None, filler=None, tuser_before_last=0):
    if sizes is None:
        sizes = [min(BEAT_BYTES, len(name) - start) for start in range(0, len(name), BEAT_BYTES)] or [0]
    if sum(sizes) != len(name) or not sizes:
        raise ValueError("beat sizes do not cover the name")
    beats = []
    start = 0
    for index, size in enumerate(sizes):
        if not 0 <= size <= BEAT_BYTES:
            raise ValueError("a beat holds 0 to 8 bytes")
        data = bytearray(filler(8) if filler else bytes(8))
        data[:size] = name[start:start + size]
        start += size
        last = index == len(sizes) - 1
        beats.append(Beat(
            int.from_bytes(data, "little"),
            (1 << size) - 1,
            last,
            tag if last else tuser_before_last,
        ))
    return beats


def names_from_beats(beats):
    names = []
    current = bytearray()
    for beat in beats:
        current += beat_bytes(beat)
        if beat.tlast:
            names.append((bytes(current), beat.tuser))
            current = bytearray()
    if current or (beats and not beats[-1].tlast):
        raise ValueError("the stream ends inside a name")
    return names


def beat_token_ends(beats):
    """Token ends of each beat as byte offsets, 8 standing for the end of the name."""
    result = []
    previous = False
    for beat in beats:
        ends = []
        for offset, byte in enumerate(beat_bytes(beat)):
            token = is_token_char(byte)
            if previous and not token:
                ends.append(offset)
            previous = token
        if beat.tlast:
            if previous:
                ends.append(BEAT_BYTES)
            previous = False
        result.append(ends)
    return result


def token_end_counts(beats):
    return [len(ends) for ends in beat_token_ends(beats)]


def beat_token_folds(beats):
    """Fold of every token as the tokenizer builds it from the beats, in order."""
    folds = []
    running = RunningFold()
    for beat in beats:
        data = bytes(fold_byte(byte) for byte in beat.tdata.to_bytes(8, "little"))
        tdata = int.from_bytes(data, "little")
        first = None
        for offset, byte in enumerate(beat_bytes(beat)):
            if is_token_char(byte):
                if first is None:
                    first = offset
                continue
            if first is not None:
                running.add(tdata, first, offset - 1)
                first = None
            if running.count:
                folds.append(running.value)
                running = RunningFold()
        if first is not None:
            running.add(tdata, first, keep_count(beat.tkeep) - 1)
        if beat.tlast:
            if running.count:
                folds.append(running.value)
            running = RunningFold()
    return folds


# lane schedule

class ScheduleError(AssertionError):
    pass


class LaneSchedule:
    """Acceptance rule of one lane, advanced one rising edge at a time."""

    def __init__(self):
        self.busy = -2
        self.next = -2
        self.edge = 0

    def tready(self):
        return self.busy <= self.edge - 1 and self.next <= self.edge + 1

    def accept(self, token_ends):
        edge = self.edge
        if not self.tready():
            raise ScheduleError(f"beat taken at edge {edge} with TREADY low")
        if token_ends == 0:
            self.busy = edge
            cycles = []
        else:
            first = max(edge, self.next)
            cycles = [first + 2 * index for index in range(token_ends)]
            self.busy = cycles[-1]
            self.next = self.busy + 2
        return cycles

    def advance(self):
        self.edge += 1


class ScheduleResult:
    def __init__(self):
        self.tready = []
        self.tvalid = []
        self.accept_edges = []
        self.token_ends = []
        self.t_cycles = []
        self.verdicts = []
        self.stalls = 0
        self.byte_count = 0

    def bytes_per_cycle(self):
        if not self.accept_edges:
            return 0.0
        span = self.accept_edges[-1] - self.accept_edges[0] + 1
        return self.byte_count / span


def schedule(beats, tvalid=None, tables=None, seeds=None):
    """Edge-by-edge TREADY, acceptance edges, T cycles and verdict slots of one lane.

    tvalid gives the source's wish to offer at each edge (a list of booleans,
    high past its end, or a function of the edge). A beat once offered stays
    offered until it is taken, as AXI4-Stream requires. The lane is taking
    beats from edge 0 with no beat held. Without tables the verdicts carry
    match and rule as None.
    """
    if callable(tvalid):
        wants = tvalid
    elif tvalid is None:
        def wants(edge):
            return True
    else:
        def wants(edge):
            return edge >= len(tvalid) or bool(tvalid[edge])

    ends = beat_token_ends(beats)
    names = names_from_beats(beats)
    result = ScheduleResult()
    lane = LaneSchedule()
    offered = False
    name_index = 0
    name_last_t = None

    index = 0
    while index < len(beats):
        offered = offered or wants(lane.edge)
        ready = lane.tready()
        result.tready.append(ready)
        result.tvalid.append(offered)

        if offered and ready:
            beat = beats[index]
            cycles = lane.accept(len(ends[index]))
            result.accept_edges.append(lane.edge)
            result.token_ends.append(len(ends[index]))
            result.t_cycles.append(cycles)
            result.byte_count += keep_count(beat.tkeep)
            if cycles:
                name_last_t = cycles[-1]
            if beat.tlast:
                slot = lane.edge + VERDICT_LATENCY
                if name_last_t is not None and name_last_t + 3 > slot:
                    raise ScheduleError(f"name {name_index} steps its last token after its slot {slot}")
                name, tag = names[name_index]
                if tables is None:
                    match = rule = None
                else:
                    match, rule = verdict(name, tables, seeds)
                result.verdicts.append(Verdict(slot, tag, match, rule))
                name_index += 1
                name_last_t = None
            index += 1
            offered = False
        elif offered:
            result.stalls += 1

        lane.advance()
    return result
