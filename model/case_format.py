import trm_model as model

TABLE_FLAG = 1 << 63
BEAT_FLAG = 1 << 95
VERDICT_FLAG = 1 << 31


# writers

def _write_words(path, words, digits):
    with open(path, "w", newline="\n") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
        handle.write("0" * digits + "\n")


def table_words(dictionary, transition):
    words = []
    for table, entries in ((0, dictionary), (1, transition)):
        for index, data in enumerate(entries):
            if data:
                words.append(TABLE_FLAG | table << 56 | index << 40 | (data & model.ENTRY_MASK))
    return words


def write_tables(path, dictionary, transition):
    _write_words(path, table_words(dictionary, transition), 16)


def write_seeds(path, dict_seed, trans_seed):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"{dict_seed & 0xFFFFFFFF:08x}\n{trans_seed & model.INDEX_MASK:08x}\n")


def beat_word(beat):
    return (
        BEAT_FLAG
        | int(bool(beat.tlast)) << 88
        | (beat.tkeep & 0xFF) << 80
        | (beat.tuser & 0xFFFF) << 64
        | (beat.tdata & model.MASK64)
    )


def write_lane(path, beats):
    _write_words(path, [beat_word(beat) for beat in beats], 24)


def verdict_word(tag, match, rule):
    return VERDICT_FLAG | int(bool(match)) << 28 | (rule & model.INDEX_MASK) << 16 | (tag & 0xFFFF)


def write_verdicts(path, verdicts):
    _write_words(path, [verdict_word(tag, match, rule) for tag, match, rule in verdicts], 8)


# readers

def _read_words(path, digits):
    words = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        if len(line) != digits or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"{path}:{number}: not a {digits}-digit hex word")
        words.append(int(line, 16))
    if not words or words[-1] != 0:
        raise ValueError(f"{path}: no closing zero word")
    if 0 in words[:-1]:
        raise ValueError(f"{path}: zero word before the end")
    return words[:-1]


def read_tables(path):
    tables = ([0] * model.TABLE_WORDS, [0] * model.TABLE_WORDS)
    for word in _read_words(path, 16):
        if not word & TABLE_FLAG or word & ~(TABLE_FLAG | 1 << 56 | model.INDEX_MASK << 40 | model.ENTRY_MASK):
            raise ValueError(f"{path}: malformed table word {word:016x}")
        tables[word >> 56 & 1][word >> 40 & model.INDEX_MASK] = word & model.ENTRY_MASK
    return tables


def read_seeds(path):
    with open(path) as handle:
        lines = handle.read().split()
    if len(lines) != 2 or any(len(line) != 8 for line in lines):
        raise ValueError(f"{path}: expected two 8-digit hex words")
    return int(lines[0], 16), int(lines[1], 16)


def read_lane(path):
    beats = []
    for word in _read_words(path, 24):
        if not word & BEAT_FLAG or word >> 89 & 0x3F:
            raise ValueError(f"{path}: malformed beat word {word:024x}")
        beats.append(model.Beat(word & model.MASK64, word >> 80 & 0xFF, bool(word >> 88 & 1), word >> 64 & 0xFFFF))
    return beats


def read_verdicts(path):
    verdicts = []
    for word in _read_words(path, 8):
        if not word & VERDICT_FLAG or word & 0x6800_0000:
            raise ValueError(f"{path}: malformed verdict word {word:08x}")
        verdicts.append((word & 0xFFFF, word >> 28 & 1, word >> 16 & model.INDEX_MASK))
    return verdicts
