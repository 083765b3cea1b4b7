import random
import time

import pytest

import case_format
import make_cases
import rule_compiler
import trm_model as model

LETTERS = b"abcdefghijklmnopqrstuvwxyz"


def tables_of(compiled):
    return (compiled.dictionary, compiled.transition), (compiled.dict_seed, compiled.trans_seed)


def random_tokens(rng, count):
    chosen = set()
    while len(chosen) < count:
        chosen.add(bytes(rng.choice(LETTERS) for _ in range(rng.randint(3, 10))))
    return sorted(chosen)


def random_dfa(rng, states, low, high, identifiers=193):
    moves = []
    for _ in range(states):
        chosen = rng.sample(range(identifiers), rng.randint(low, high))
        moves.append({i: (rng.randrange(states), rng.random() < 0.1, rng.randrange(2048)) for i in chosen})
    return moves


def check_packing(moves, trans_seed):
    assigned = rule_compiler.pack_states(moves, trans_seed)
    table = rule_compiler.transition_table(moves, assigned, trans_seed)
    assert assigned[0] == 0
    assert len(set(assigned)) == len(moves)
    for state, row in enumerate(moves):
        for identifier, (target, accept, rule) in row.items():
            step = model.step(table, assigned[state], identifier, trans_seed)
            assert step == model.Step(True, assigned[target], accept, rule)
    return sum(1 for word in table if word)


# rule list

def test_parse_rules():
    rules = rule_compiler.parse_rules("# comment\n\n12 PayPal * com  # trailing\n7 x\n")
    assert rules == [rule_compiler.Rule(12, (b"paypal", None, b"com")), rule_compiler.Rule(7, (b"x",))]


@pytest.mark.parametrize("text, message", [
    ("0 a", "outside"),
    ("2048 a", "outside"),
    ("x a", "decimal"),
    ("5", "no pattern"),
    ("5 ex-ample", "delimiter"),
    ("5 caf\xe9", "delimiter"),
    ("# only a comment", "empty"),
])
def test_parse_errors(text, message):
    with pytest.raises(rule_compiler.RuleError, match=message):
        rule_compiler.parse_rules(text)


def test_rule_heads_take_the_lowest_identifiers():
    rules = rule_compiler.parse_rules("1 a b c\n2 d a\n3 * e\n")
    assert rule_compiler.assign_identifiers(rules) == {b"a": 1, b"d": 2, b"b": 3, b"c": 4, b"e": 5}


# automaton against the string-level rules

def test_compiled_tables_match_the_rules():
    rng = random.Random(31)
    words = [b"a", b"b", b"c", b"d", b"ab", b"q1"]
    for trial in range(12):
        lines = []
        for number in rng.sample(range(1, 2048), rng.randint(1, 6)):
            patterns = [rng.choice(words + ["*"]) for _ in range(rng.randint(1, 4))]
            if patterns[0] == "*" and trial % 2:
                patterns[0] = rng.choice(words)
            lines.append(f"{number} " + " ".join(p if isinstance(p, str) else p.decode() for p in patterns))
        compiled = rule_compiler.compile_rules("\n".join(lines), rng.randrange(2048))
        tables, seeds = tables_of(compiled)
        for _ in range(150):
            name = b"/".join(rng.choice(words + [b"z", b"AB"]) for _ in range(rng.randint(0, 8)))
            assert model.verdict(name, tables, seeds) == rule_compiler.match_rules(name, compiled.rules), lines


def test_transitions_to_the_start_state_are_omitted():
    compiled = rule_compiler.compile_rules("1 a b\n", 0x155)
    table, seed = compiled.transition, compiled.trans_seed
    a, b = compiled.token_ids[b"a"], compiled.token_ids[b"b"]

    # start on a, then from "a" on a and on b, the last accepting
    assert sum(1 for word in table if word) == 3
    assert compiled.state_count == 2
    after_a = model.step(table, 0, a, seed)
    assert after_a.hit and after_a.state != 0 and not after_a.accept
    assert model.step(table, after_a.state, a, seed) == after_a
    assert model.step(table, after_a.state, b, seed) == model.Step(True, 0, True, 1)
    for state, identifier in ((0, 0), (0, b), (after_a.state, 0)):
        assert not model.step(table, state, identifier, seed).hit


def test_accepting_entries_lead_to_the_start_state():
    rules = rule_compiler.parse_rules("1 a b\n2 a b c\n3 b\n4 * c a\n5 c * *\n")
    moves = rule_compiler.build_automaton(rules, rule_compiler.assign_identifiers(rules))
    entries = [entry for row in moves for entry in row.values()]
    assert any(accept for _, accept, _ in entries)
    for target, accept, rule in entries:
        assert (target == 0) == accept
        assert accept or rule == 0


def test_compiler_is_deterministic():
    first = rule_compiler.compile_rules(make_cases.BASIC_RULES, 0x5A3)
    second = rule_compiler.compile_rules(make_cases.BASIC_RULES, 0x5A3)
    assert first == second


def test_transition_seed_moves_every_entry():
    first = rule_compiler.compile_rules(make_cases.BASIC_RULES, 0)
    second = rule_compiler.compile_rules(make_cases.BASIC_RULES, 0x2AA)
    assert second.transition == [first.transition[address ^ 0x2AA] for address in range(model.TABLE_WORDS)]


# packing

def test_random_dfa_packs_over_three_quarters():
    rng = random.Random(32)
    for states, low, high in ((400, 3, 6), (850, 1, 3), (300, 4, 7)):
        moves = random_dfa(rng, states, low, high)
        used = check_packing(moves, rng.randrange(2048))
        assert used >= 0.75 * model.TABLE_WORDS


def test_rule_set_packs_over_three_quarters():
    text, _ = make_cases.capacity_rules(random.Random(4))
    compiled = rule_compiler.compile_rules(text, 0x7FF)
    tables, seeds = tables_of(compiled)
    used = sum(1 for word in compiled.transition if word)
    assert used == compiled.entry_count
    assert used >= 0.75 * model.TABLE_WORDS
    assert compiled.state_count >= 400
    for rule in compiled.rules[::7]:
        name = b".".join(rule.patterns)
        assert model.verdict(name, tables, seeds) == rule_compiler.match_rules(name, compiled.rules)


def test_too_many_transitions_are_rejected():
    with pytest.raises(rule_compiler.RuleError, match="transitions"):
        rule_compiler.pack_states(random_dfa(random.Random(33), 400, 6, 8))


def unpackable_rules(chains):
    heads = [f"h{i}" for i in range(17)]
    lines = [f"{i + 1} {head} t{i}" for i, head in enumerate(heads)]
    lines += [f"{i + 100} {heads[0]} u{i} v{i}" for i in range(chains)]
    return rule_compiler.parse_rules("\n".join(lines))


def test_unpackable_table_is_rejected():
    # 17 heads span five identifier bits, so one state fits each block of 32
    # numbers and no more than 64 states can be packed
    rules = unpackable_rules(43)
    assert rule_compiler.compile_rules(rules).state_count == 61

    rules = unpackable_rules(47)
    moves = rule_compiler.build_automaton(rules, rule_compiler.assign_identifiers(rules))
    assert len(moves) == 65
    assert sum(len(row) for row in moves) < model.TABLE_WORDS
    with pytest.raises(rule_compiler.RuleError, match="cannot be packed"):
        rule_compiler.compile_rules(rules)


def test_too_many_states_are_rejected():
    # go, four base-7 digits and end reach 1 + 7 + 49 + 343 + 2047 states past the start
    letters = "abcdefg"
    lines = []
    for number in range(1, 2048):
        digits = []
        value = number
        for _ in range(4):
            digits.append(letters[value % 7])
            value //= 7
        lines.append(f"{number} go " + " ".join(digits) + " end")
    with pytest.raises(rule_compiler.RuleError, match="more than 2048 states"):
        rule_compiler.compile_rules("\n".join(lines))


# dictionary

def test_dictionary_holds_192_tokens():
    words = random_tokens(random.Random(34), 192)
    start = time.time()
    seed = rule_compiler.find_dictionary_seed(words)
    assert time.time() - start < 20
    token_ids = {word: index + 1 for index, word in enumerate(words)}
    dictionary = rule_compiler.dictionary_table(token_ids, seed)
    assert len({model.dictionary_hash(word, seed)[0] for word in words}) == 192
    assert sum(1 for word in dictionary if word) == 192
    for word, identifier in token_ids.items():
        assert model.lookup(dictionary, word, seed) == identifier
    # the search takes the first seed that works, so every smaller one collides
    folds = [model.block_fold(word) for word in words]
    earlier = rule_compiler.hash_addresses(folds, list(range(1, seed)))
    for column in range(earlier.shape[1]):
        assert len(set(earlier[:, column])) < 192


def test_rule_set_with_192_tokens_compiles():
    text, words = make_cases.capacity_rules(random.Random(4))
    compiled = rule_compiler.compile_rules(text, 0x7FF)
    assert len(compiled.token_ids) == 192 == len(words)
    assert sum(1 for word in compiled.dictionary if word) == 192
    for word, identifier in compiled.token_ids.items():
        assert model.lookup(compiled.dictionary, word, compiled.dict_seed) == identifier


def test_193_tokens_are_rejected():
    words = random_tokens(random.Random(35), 193)
    text = "\n".join(f"{i + 1} {word.decode()}" for i, word in enumerate(words))
    with pytest.raises(rule_compiler.RuleError, match="193 distinct tokens"):
        rule_compiler.compile_rules(text)


def test_seed_search_bound():
    words = random_tokens(random.Random(36), 190)
    with pytest.raises(rule_compiler.RuleError, match="no dictionary seed"):
        rule_compiler.find_dictionary_seed(words, bound=10)


def test_equal_folds_are_rejected_at_once():
    with pytest.raises(rule_compiler.RuleError, match="same fold"):
        rule_compiler.compile_rules("1 aaaaaaaab\n2 caaaaaaac\n")


# command line

def test_command_line(tmp_path, capsys):
    rules = tmp_path / "rules.txt"
    rules.write_text(make_cases.BASIC_RULES)
    out = tmp_path / "out"
    assert rule_compiler.main([str(rules), "--trans-seed", "0x5a3", "--out", str(out)]) == 0
    assert "fill" in capsys.readouterr().out
    compiled = rule_compiler.compile_rules(make_cases.BASIC_RULES, 0x5A3)
    assert case_format.read_tables(out / "tables.hex") == (compiled.dictionary, compiled.transition)
    assert case_format.read_seeds(out / "seeds.hex") == (compiled.dict_seed, 0x5A3)
    assert (out / "tokens.txt").read_text().splitlines()[0] == "1 paypal"

    rules.write_text("1 ex-ample\n")
    assert rule_compiler.main([str(rules)]) == 1
    assert "delimiter" in capsys.readouterr().err
