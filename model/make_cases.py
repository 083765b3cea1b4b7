import argparse
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_format  # noqa: E402
import rule_compiler  # noqa: E402
import trm_model as model  # noqa: E402

LANE_FILES = 6
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "make cases (python3 model/make_cases.py)"

# inputs of other tests that share the folder
HAND_WRITTEN = ["peak_ir", "chip_top", "footprint"]
CASES = ("basic", "reload", "dense", "workload", "capacity")

LETTERS = b"abcdefghijklmnopqrstuvwxyz"
TOKEN_CHARS = LETTERS + b"0123456789"
DELIMITERS = b"./-_:?=&%~+@" + bytes([0x00, 0x20, 0x7F, 0x80, 0xC3, 0xFF])

BASIC_RULES = """\
# hosts
10 paypal * com
11 paypal login
12 secure login
13 secure account verify
14 bank login
15 bank online
18 doubleclick net
19 ads tracker
20 ads 2o7 net
21 xn p1ai
1 malware
2047 evil onion
# paths
30 wp admin
31 wp content plugins * php
32 wp login php
33 cgi bin
34 cgi bin php
35 wp xmlrpc php
37 etc passwd
38 login php
39 login verify account
40 admin config php
41 admin phpmyadmin
42 shell exe
"""

RELOAD_RULES = """\
# hosts
100 www * com
101 login
102 net
103 secure verify
104 onion
105 paypal com
106 ads
107 ru
# paths
200 php
201 cgi bin php
202 wp * php
203 etc passwd
204 api v1
205 exe
206 admin
"""

DENSE_RULES = """\
1 a b c d e
2 x y z
3 d * a
4 1 2 3
5 e e
6 f * * f
7 ab cd
8 c 3
9 k
"""

BASIC_WORDS = [
    b"www", b"mail", b"api", b"cdn", b"static", b"images", b"v1", b"v2", b"example", b"shop",
    b"index", b"html", b"js", b"css", b"img", b"user", b"home", b"news", b"search", b"q",
    b"org", b"io", b"de", b"ru", b"co", b"uk", b"app", b"login2", b"paypa1", b"secur",
    b"0", b"42", b"2023", b"bin", b"com", b"net", b"php", b"verify", b"account", b"content",
]


# name helpers

def random_token(rng, low, high, chars=TOKEN_CHARS):
    return bytes(rng.choice(chars) for _ in range(rng.randint(low, high)))


def shuffle_case(rng, token, share=0.3):
    return bytes(byte - 0x20 if 0x61 <= byte <= 0x7A and rng.random() < share else byte for byte in token)


def delimiter_run(rng, longest=1):
    return bytes(rng.choice(DELIMITERS) for _ in range(rng.randint(1, longest)))


def join_tokens(rng, words, longest=3, lead=0.2, trail=0.2, upper=0.3):
    parts = []
    if rng.random() < lead:
        parts.append(delimiter_run(rng, longest))
    for index, word in enumerate(words):
        if index:
            parts.append(delimiter_run(rng, longest if rng.random() < 0.3 else 1))
        parts.append(shuffle_case(rng, word, upper))
    if rng.random() < trail:
        parts.append(delimiter_run(rng, longest))
    return b"".join(parts)


def instantiate(rng, rule, vocabulary):
    return [rng.choice(vocabulary) if pattern is None else pattern for pattern in rule.patterns]


def random_sizes(rng, length, empty=0.08):
    sizes = []
    left = length
    while left:
        if rng.random() < empty:
            sizes.append(0)
            continue
        size = min(left, 8 if rng.random() < 0.5 else rng.randint(1, 8))
        sizes.append(size)
        left -= size
    if not sizes or rng.random() < empty:
        sizes.append(0)
    return sizes


def junk(rng):
    return lambda count: bytes(rng.randrange(256) for _ in range(count))


def name_beats(rng, name, tag, sizes=None):
    return model.beats_from_name(name, tag, sizes, junk(rng), rng.randrange(1 << 16))


# name sets

def basic_names(rng, rules, count):
    vocabulary = BASIC_WORDS + [pattern for rule in rules for pattern in rule.patterns if pattern]
    names = []
    for index in range(count):
        kind = index % 6
        if kind in (0, 1):
            words = instantiate(rng, rng.choice(rules), vocabulary)
            words = rng.sample(vocabulary, rng.randint(0, 2)) + words + rng.sample(vocabulary, rng.randint(0, 2))
            names.append(join_tokens(rng, words))
        elif kind == 2:
            names.append(join_tokens(rng, rng.sample(vocabulary, rng.randint(1, 6))))
        elif kind == 3:
            words = [random_token(rng, 1, 20) for _ in range(rng.randint(1, 4))]
            names.append(join_tokens(rng, words, longest=5, upper=0.5))
        elif kind == 4:
            choice = rng.randrange(4)
            if choice == 0:
                names.append(b"")
            elif choice == 1:
                names.append(bytes(rng.choice(DELIMITERS) for _ in range(rng.randint(1, 19))))
            else:
                names.append(join_tokens(rng, [random_token(rng, 17, 40)] + rng.sample(vocabulary, 2)))
        else:
            words = instantiate(rng, rng.choice(rules), vocabulary)
            words = [w.upper() for w in words]
            names.append(b"/" + b"//".join(words) + b"?" + random_token(rng, 1, 6))
    return names


def dense_names(rng, rules, count):
    vocabulary = [pattern for rule in rules for pattern in rule.patterns if pattern] + [b"g", b"h", b"9", b"zz"]
    singles = [word for word in vocabulary if len(word) == 1]
    short_rules = [rule for rule in rules if all(p is None or len(p) == 1 for p in rule.patterns)]
    names = []
    for index in range(count):
        kind = index % 4
        if kind in (0, 1):
            # every beat after the first starts with a delimiter and holds
            # four one-byte tokens, so the last beat carries five token ends
            tail = instantiate(rng, rng.choice(short_rules), singles) if kind == 0 else []
            length = 4 * rng.randint(1, 3)
            while len(tail) < length or len(tail) % 4:
                tail.insert(0, rng.choice(singles))
            name = random_token(rng, 8, 8, LETTERS) + b"".join(b"/" + shuffle_case(rng, w) for w in tail)
            names.append((name, [8] * (len(name) // 8)))
        elif kind == 2:
            words = [rng.choice(vocabulary) for _ in range(rng.randint(3, 12))]
            names.append(join_tokens(rng, words, longest=1, lead=0.5, trail=0.1))
        else:
            words = instantiate(rng, rng.choice(rules), vocabulary) + [rng.choice(vocabulary) for _ in range(3)]
            names.append(join_tokens(rng, words, longest=1))
    return names


def workload_names(rng, long_words, beat_target):
    names = []
    beats = 0
    while beats < beat_target:
        words = []
        for _ in range(rng.randint(2, 7)):
            if rng.random() < 0.4:
                words.append(rng.choice(long_words))
            else:
                words.append(random_token(rng, 16, 40))
        name = join_tokens(rng, words, longest=3, lead=0.3, trail=0.0, upper=0.2)
        name += b"/" * (-len(name) % 8)
        names.append(name)
        beats += len(name) // 8
    return names


def workload_rules(rng):
    long_words = sorted({random_token(rng, 16, 32, LETTERS) for _ in range(24)})
    lines = []
    for number in range(1, 13):
        words = rng.sample(long_words, rng.randint(1, 3))
        if len(words) == 3 and number % 3 == 0:
            words[1] = b"*"
        lines.append(f"{number} " + " ".join(word.decode() for word in words))
    return "\n".join(lines) + "\n", long_words


def capacity_rules(rng, heads=2, count=260):
    """192 random tokens, two rule heads, each rule a head and two to four other tokens."""
    chosen = set()
    while len(chosen) < rule_compiler.DICTIONARY_CAPACITY:
        chosen.add(random_token(rng, 1, 1, LETTERS) + random_token(rng, 2, 9))
    words = sorted(chosen)
    rng.shuffle(words)
    others = words[heads:]
    unused = list(others)
    lines = []
    for number in range(1, count + 1):
        tail = [unused.pop() if unused else rng.choice(others) for _ in range(rng.randint(2, 4))]
        patterns = [rng.choice(words[:heads])] + tail
        lines.append(f"{number} " + " ".join(word.decode() for word in patterns))
    return "\n".join(lines) + "\n", words


# case writer

def lane_tag(lane, index):
    return (lane << 12) | index


def write_case(out, name, description, rules_text, trans_seed, lane_names, extra=()):
    compiled = rule_compiler.compile_rules(rules_text, trans_seed)
    tables = (compiled.dictionary, compiled.transition)
    seeds = (compiled.dict_seed, compiled.trans_seed)
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)

    case_format.write_tables(os.path.join(folder, "tables.hex"), *tables)
    case_format.write_seeds(os.path.join(folder, "seeds.hex"), *seeds)
    with open(os.path.join(folder, "rules.txt"), "w", newline="\n") as handle:
        handle.write(f"# generated by {COMMAND}, trans seed {trans_seed:#05x}\n")
        handle.write(rules_text)

    info = [
        f"generated by {COMMAND}",
        f"case {name}: {description}",
        rule_compiler.summary(compiled),
    ]
    info.extend(extra)
    for lane, (beats, rng_names) in enumerate(lane_names):
        result = model.schedule(beats, None, tables, seeds)
        verdicts = []
        for (text, tag), slot in zip(model.names_from_beats(beats), result.verdicts):
            expected = rule_compiler.match_rules(text, compiled.rules)
            if (slot.match, slot.rule) != expected:
                raise AssertionError(f"{name} lane {lane}: tables give {slot} for {text!r}, rules {expected}")
            verdicts.append((tag, slot.match, slot.rule))
        case_format.write_lane(os.path.join(folder, f"lane{lane}.hex"), beats)
        case_format.write_verdicts(os.path.join(folder, f"verdicts{lane}.hex"), verdicts)
        matches = sum(match for _, match, _ in verdicts)
        line = (
            f"lane {lane}: names {len(verdicts)}, beats {len(beats)}, token ends {sum(result.token_ends)}, "
            f"matches {matches}, bytes {result.byte_count}"
        )
        if name == "dense":
            late = sum(
                1 for beat, edge, cycles in zip(beats, result.accept_edges, result.t_cycles)
                if beat.tlast and len(cycles) == 5 and cycles[0] == edge + 1
            )
            line += f", last beats with five token ends starting a cycle late {late}"
        if name == "workload":
            line += f", bytes per cycle with TVALID always high {result.bytes_per_cycle():.3f}"
        info.append(line)
    with open(os.path.join(folder, "info.txt"), "w", newline="\n") as handle:
        handle.write("\n".join(info) + "\n")
    return compiled


def lanes_from_names(seed, make_names):
    lanes = []
    for lane in range(LANE_FILES):
        rng = random.Random(seed * 100 + lane)
        beats = []
        for index, item in enumerate(make_names(rng)):
            text, sizes = item if isinstance(item, tuple) else (item, "random")
            if sizes == "random":
                sizes = random_sizes(rng, len(text))
            beats += name_beats(rng, text, lane_tag(lane, index), sizes)
        lanes.append((beats, None))
    return lanes


def generate(out):
    for case in CASES:
        shutil.rmtree(os.path.join(out, case), ignore_errors=True)
    os.makedirs(out, exist_ok=True)

    basic_rules = rule_compiler.parse_rules(BASIC_RULES)
    basic_lanes = lanes_from_names(1, lambda rng: basic_names(rng, basic_rules, 60))
    write_case(out, "basic", "DNS and URL rule set, names that hit and miss, upper case, delimiter runs, "
               "names without a token, zero-byte beats and bytes past TKEEP", BASIC_RULES, 0x5A3, basic_lanes)
    write_case(out, "reload", "second rule set over the beats of basic, for a table reload", RELOAD_RULES,
               0x2DC, basic_lanes)

    dense_rules = rule_compiler.parse_rules(DENSE_RULES)
    write_case(out, "dense", "one-byte tokens, non-last beats with four token ends and last beats with five",
               DENSE_RULES, 0x0F1, lanes_from_names(2, lambda rng: dense_names(rng, dense_rules, 40)))

    rng = random.Random(3)
    text, long_words = workload_rules(rng)
    write_case(out, "workload", "full beats, tokens of 16 to 40 bytes ending at every byte offset, long names",
               text, 0x000, lanes_from_names(3, lambda lane_rng: [
                   (name, [8] * (len(name) // 8)) for name in workload_names(lane_rng, long_words, 1500)]))

    rng = random.Random(4)
    text, words = capacity_rules(rng)
    capacity = rule_compiler.parse_rules(text)

    def capacity_names(lane_rng):
        names = []
        for index in range(12):
            chosen = [lane_rng.choice(words) for _ in range(lane_rng.randint(1, 3))]
            if index % 3 != 2:
                chosen += instantiate(lane_rng, lane_rng.choice(capacity), words)
            names.append(join_tokens(lane_rng, chosen))
        return names

    write_case(out, "capacity", "192 dictionary tokens and a well filled transition table", text, 0x7FF,
               lanes_from_names(4, capacity_names))

    with open(os.path.join(out, "README.md"), "w", newline="\n") as handle:
        handle.write(README.format(command=COMMAND))


README = """\
# Test cases

The case folders and this file are generated by {command} and must not be
edited by hand. Three folders are exceptions. `peak_ir` holds three small
sign-off report files, written by hand, on which `make peak-ir-faults` runs the
peak IR script. `chip_top` holds the chip-style top of four matchers and its SDC,
on which `make handoff` times the hand-off views; `make handoff-top-case`
(scripts/handoff/chip_top.py) writes them. `footprint` holds release 1.0's
footprint, against which `make handoff` checks the abstract; `make
handoff-footprint-case` (scripts/handoff/footprint.py) writes it from that
release's LEF.
Every case folder holds the tables and seeds of one rule set, the beats of
six lanes and the verdicts the reference model gives for them. Each `.hex`
list ends with a word of all zeros.

| file | word | fields |
| --- | --- | --- |
| `tables.hex` | 64 bits | 63 entry, 56 table (0 dictionary, 1 transition), 50:40 index, 38:0 data; non-zero entries only |
| `seeds.hex` | 32 bits | dictionary seed on the first line, transition seed on the second |
| `lane<k>.hex` | 96 bits | 95 beat, 88 TLAST, 87:80 TKEEP, 79:64 TUSER, 63:0 TDATA |
| `verdicts<k>.hex` | 32 bits | 31 verdict, 28 match, 26:16 rule, 15:0 tag; one for each name of `lane<k>.hex` |
| `rules.txt` | | rule list the tables were compiled from |
| `info.txt` | | what the case covers, its compiler summary and the counts of each lane |

Tags are `lane << 12 | name index`. TUSER of a beat other than the last of a
name and the TDATA bytes past TKEEP hold random values, so a lane that uses
them gives a wrong verdict. The `reload` case uses the beats of `basic` with a
second rule set.
"""


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the Handan-TRM testbench cases.")
    parser.add_argument("--out", default=DEFAULT_OUT, help="case folder (default tests/cases)")
    args = parser.parse_args(argv)
    generate(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
