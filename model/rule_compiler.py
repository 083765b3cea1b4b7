import argparse
import os
import sys
from collections import namedtuple

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trm_model as model  # noqa: E402
import case_format  # noqa: E402

DICTIONARY_CAPACITY = 192
MAX_STATES = model.TABLE_WORDS
MAX_RULE = 2047
SEED_BOUND = 1 << 22
SEED_BATCH = 2048

Rule = namedtuple("Rule", "number patterns")
Compiled = namedtuple(
    "Compiled",
    "dictionary transition dict_seed trans_seed token_ids state_count entry_count rules",
)


class RuleError(ValueError):
    pass


# rule list

def parse_rules(text):
    rules = []
    for line_number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"line {line_number}"
        try:
            number = int(fields[0], 10)
        except ValueError:
            raise RuleError(f"{where}: rule number {fields[0]!r} is not a decimal number") from None
        if not 1 <= number <= MAX_RULE:
            raise RuleError(f"{where}: rule number {number} is outside 1 to {MAX_RULE}")
        if len(fields) < 2:
            raise RuleError(f"{where}: rule {number} has no pattern")
        patterns = []
        for field in fields[1:]:
            if field == "*":
                patterns.append(None)
                continue
            literal = bytes(model.fold_byte(byte) for byte in field.encode("latin-1"))
            if not all(model.is_token_char(byte) for byte in literal):
                raise RuleError(f"{where}: pattern {field!r} holds a delimiter")
            patterns.append(literal)
        rules.append(Rule(number, tuple(patterns)))
    if not rules:
        raise RuleError("the rule list is empty")
    return rules


def assign_identifiers(rules):
    # Rule heads take the lowest identifiers. Every state has an entry for
    # every head, and heads within a small aligned range let the XOR of the
    # packing rule fit many states side by side.
    token_ids = {}
    heads = [rule.patterns[0] for rule in rules]
    others = [pattern for rule in rules for pattern in rule.patterns[1:]]
    for pattern in heads + others:
        if pattern is not None and pattern not in token_ids:
            token_ids[pattern] = len(token_ids) + 1
    if len(token_ids) > DICTIONARY_CAPACITY:
        raise RuleError(f"{len(token_ids)} distinct tokens, the dictionary holds {DICTIONARY_CAPACITY}")
    return token_ids


def match_rules(name, rules):
    # string-level reference, used to check compiled tables
    words = model.tokens(name)
    for end in range(len(words)):
        numbers = []
        for rule in rules:
            start = end - len(rule.patterns) + 1
            if start < 0:
                continue
            if all(p is None or p == words[start + i] for i, p in enumerate(rule.patterns)):
                numbers.append(rule.number)
        if numbers:
            return 1, min(numbers)
    return 0, 0


# automaton

def build_automaton(rules, token_ids):
    """Subset construction over identifiers 0 to N.

    A state is the set of rule positions reached after the last token, the
    start positions left implicit, so the start state is the empty set. Only
    the first accepting transition of a name counts, so an entry that
    completes a rule accepts and leads back to state 0, and no state holds a
    completed position.
    """
    ids = [tuple(0 if p is None else token_ids[p] for p in rule.patterns) for rule in rules]
    wild = [tuple(p is None for p in rule.patterns) for rule in rules]
    identifier_count = len(token_ids) + 1

    start_by_id = {}
    start_wild = []
    for index, rule in enumerate(rules):
        if wild[index][0]:
            start_wild.append((index, 1))
        else:
            start_by_id.setdefault(ids[index][0], []).append((index, 1))

    def advance(state, identifier, wildcard_only):
        reached = set(start_wild)
        if not wildcard_only:
            reached.update(start_by_id.get(identifier, ()))
        for index, position in state:
            if position == len(ids[index]):
                continue
            if wild[index][position] or (not wildcard_only and ids[index][position] == identifier):
                reached.add((index, position + 1))
        return frozenset(reached)

    start = frozenset()
    numbers = {start: 0}
    order = [start]
    moves = []
    cursor = 0
    while cursor < len(order):
        state = order[cursor]
        cursor += 1
        literal = set(start_by_id)
        for index, position in state:
            if position < len(ids[index]) and not wild[index][position]:
                literal.add(ids[index][position])
        literal.discard(0)

        targets = {}
        other = advance(state, 0, True)
        if other:
            for identifier in range(identifier_count):
                if identifier not in literal:
                    targets[identifier] = other
        for identifier in literal:
            reached = advance(state, identifier, False)
            if reached:
                targets[identifier] = reached

        row = {}
        for identifier, reached in targets.items():
            completed = [rules[i].number for i, p in reached if p == len(ids[i])]
            if completed:
                row[identifier] = (0, True, min(completed))
                continue
            if reached not in numbers:
                if len(order) >= MAX_STATES:
                    raise RuleError(f"the automaton has more than {MAX_STATES} states")
                numbers[reached] = len(order)
                order.append(reached)
            row[identifier] = (numbers[reached], False, 0)
        moves.append(row)
    return moves


# transition packing

def pack_states(moves, trans_seed=0):
    """State numbers for a packed table, state 0 first, then by decreasing entry count."""
    count = len(moves)
    if count > MAX_STATES:
        raise RuleError(f"the automaton has {count} states, the table holds {MAX_STATES}")
    entries = sum(len(row) for row in moves)
    if entries > model.TABLE_WORDS:
        raise RuleError(f"the automaton has {entries} transitions, the table holds {model.TABLE_WORDS}")

    numbers = np.arange(model.TABLE_WORDS)
    free_number = np.ones(model.TABLE_WORDS, dtype=bool)
    free_address = np.ones(model.TABLE_WORDS, dtype=bool)
    assigned = [0] * count

    ranked = sorted(range(1, count), key=lambda s: -len(moves[s]))
    for state in [0] + ranked:
        identifiers = np.fromiter(moves[state], dtype=np.int64, count=len(moves[state]))
        if state == 0:
            number = 0
        else:
            fits = free_number.copy()
            for identifier in identifiers:
                fits &= free_address[numbers ^ identifier ^ trans_seed]
            if not fits.any():
                raise RuleError(
                    f"the transition table cannot be packed: no free number for a state "
                    f"with {len(identifiers)} transitions ({entries} in all)"
                )
            number = int(np.argmax(fits))
        free_number[number] = False
        free_address[number ^ identifiers ^ trans_seed] = False
        assigned[state] = number
    return assigned


def transition_table(moves, assigned, trans_seed):
    table = [0] * model.TABLE_WORDS
    for state, row in enumerate(moves):
        number = assigned[state]
        for identifier, (target, accept, rule) in row.items():
            address = model.transition_address(number, identifier, trans_seed)
            if table[address]:
                raise RuleError(f"transition address {address} used twice")
            table[address] = model.transition_entry(identifier, assigned[target], accept, rule)
    return table


# dictionary seed search

def _rotl(values, amount):
    amount = np.uint64(amount)
    return (values << amount) | (values >> (np.uint64(64) - amount))


def _round(values, rotations):
    first, second = rotations
    y = values ^ _rotl(values, first) ^ _rotl(values, second)
    return y ^ (~_rotl(y, 63) & _rotl(y, 62))


def hash_addresses(folds, seeds):
    """Dictionary addresses of every fold (rows) under every seed (columns)."""
    folds = np.asarray(folds, dtype=np.uint64)[:, None]
    seeds = np.asarray(seeds, dtype=np.uint64)[None, :]
    mixed = folds ^ ((seeds << np.uint64(32)) | seeds)
    for rotations in model.ROUND_ROTATIONS:
        mixed = _round(mixed, rotations)
    folded = (mixed & np.uint64(model.ENTRY_MASK)) ^ (mixed >> np.uint64(39))
    return (folded & np.uint64(model.INDEX_MASK)).astype(np.int64)


def find_dictionary_seed(token_list, bound=SEED_BOUND):
    """First seed of 1, 2, 3 ... bound that gives every token its own address."""
    folds = [model.block_fold(token) for token in token_list]
    seen = {}
    for token, fold in zip(token_list, folds):
        if fold in seen:
            # the fold is linear, so equal folds collide under every seed
            raise RuleError(f"tokens {seen[fold].decode()} and {token.decode()} have the same fold")
        seen[fold] = token
    if len(token_list) < 2:
        return 1
    for first in range(1, bound + 1, SEED_BATCH):
        seeds = np.arange(first, min(first + SEED_BATCH, bound + 1), dtype=np.uint64)
        addresses = np.sort(hash_addresses(folds, seeds), axis=0)
        distinct = (np.diff(addresses, axis=0) != 0).all(axis=0)
        if distinct.any():
            return int(seeds[int(np.argmax(distinct))])
    raise RuleError(f"no dictionary seed from 1 to {bound} separates the {len(token_list)} tokens")


def dictionary_table(token_ids, seed):
    table = [0] * model.TABLE_WORDS
    for token, identifier in token_ids.items():
        address, fingerprint = model.dictionary_hash(token, seed)
        if table[address]:
            raise RuleError(f"dictionary address {address} used twice under seed {seed}")
        table[address] = model.dictionary_entry(fingerprint, identifier)
    return table


# compiler

def compile_rules(rules, trans_seed=0, seed_bound=SEED_BOUND):
    if isinstance(rules, str):
        rules = parse_rules(rules)
    trans_seed &= model.INDEX_MASK
    token_ids = assign_identifiers(rules)
    dict_seed = find_dictionary_seed(list(token_ids), seed_bound)
    moves = build_automaton(rules, token_ids)
    assigned = pack_states(moves, trans_seed)
    return Compiled(
        dictionary=dictionary_table(token_ids, dict_seed),
        transition=transition_table(moves, assigned, trans_seed),
        dict_seed=dict_seed,
        trans_seed=trans_seed,
        token_ids=token_ids,
        state_count=len(moves),
        entry_count=sum(len(row) for row in moves),
        rules=rules,
    )


def summary(compiled):
    fill = compiled.entry_count / model.TABLE_WORDS
    return (
        f"rules {len(compiled.rules)}, tokens {len(compiled.token_ids)}, "
        f"states {compiled.state_count}, transitions {compiled.entry_count} ({100 * fill:.1f}% fill), "
        f"dictionary seed {compiled.dict_seed:#010x}, transition seed {compiled.trans_seed:#05x}"
    )


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compile a Handan-TRM rule list into tables and seeds.")
    parser.add_argument("rules", help="rule list, one rule a line: number and patterns")
    parser.add_argument("--trans-seed", type=lambda text: int(text, 0), default=0,
                        help="11-bit transition seed (default 0)")
    parser.add_argument("--seed-bound", type=lambda text: int(text, 0), default=SEED_BOUND,
                        help="last dictionary seed tried")
    parser.add_argument("--out", help="folder for tables.hex, seeds.hex and tokens.txt")
    args = parser.parse_args(argv)

    with open(args.rules, encoding="latin-1") as handle:
        text = handle.read()
    try:
        compiled = compile_rules(text, args.trans_seed, args.seed_bound)
    except RuleError as error:
        print(f"rule_compiler: {error}", file=sys.stderr)
        return 1

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        case_format.write_tables(os.path.join(args.out, "tables.hex"), compiled.dictionary, compiled.transition)
        case_format.write_seeds(os.path.join(args.out, "seeds.hex"), compiled.dict_seed, compiled.trans_seed)
        with open(os.path.join(args.out, "tokens.txt"), "w") as handle:
            for token, identifier in compiled.token_ids.items():
                handle.write(f"{identifier} {token.decode()}\n")
    print(summary(compiled))
    return 0


if __name__ == "__main__":
    sys.exit(main())
