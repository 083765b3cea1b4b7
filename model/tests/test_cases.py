import collections
import filecmp
import os
import random

import pytest

import case_format
import make_cases
import rule_compiler
import trm_model as model

CASES = os.path.join(make_cases.REPOSITORY, "tests", "cases")
LANES = range(make_cases.LANE_FILES)


def load(case, lane):
    folder = os.path.join(CASES, case)
    tables = case_format.read_tables(os.path.join(folder, "tables.hex"))
    seeds = case_format.read_seeds(os.path.join(folder, "seeds.hex"))
    beats = case_format.read_lane(os.path.join(folder, f"lane{lane}.hex"))
    verdicts = case_format.read_verdicts(os.path.join(folder, f"verdicts{lane}.hex"))
    return tables, seeds, beats, verdicts


def test_committed_cases_are_current(tmp_path):
    make_cases.generate(str(tmp_path))
    comparison = filecmp.dircmp(CASES, str(tmp_path), ignore=make_cases.HAND_WRITTEN)
    assert sorted(comparison.left_list) == sorted(comparison.right_list)
    for case in make_cases.CASES:
        files = sorted(os.listdir(tmp_path / case))
        assert sorted(os.listdir(os.path.join(CASES, case))) == files
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES, case), str(tmp_path / case), files, shallow=False)
        assert not mismatch and not errors, (case, mismatch, errors)
    assert filecmp.cmp(os.path.join(CASES, "README.md"), str(tmp_path / "README.md"), shallow=False)


@pytest.mark.parametrize("case", make_cases.CASES)
def test_verdicts_follow_from_the_files(case):
    for lane in LANES:
        tables, seeds, beats, verdicts = load(case, lane)
        result = model.schedule(beats, None, tables, seeds)
        assert [(v.tag, v.match, v.rule) for v in result.verdicts] == verdicts
        assert [tag for tag, _, _ in verdicts] == [make_cases.lane_tag(lane, i) for i in range(len(verdicts))]
        for name in os.listdir(os.path.join(CASES, case)):
            assert os.path.getsize(os.path.join(CASES, case, name)) < 200_000


def load_rule_set(case):
    folder = os.path.join(CASES, case)
    tables = case_format.read_tables(os.path.join(folder, "tables.hex"))
    seeds = case_format.read_seeds(os.path.join(folder, "seeds.hex"))
    with open(os.path.join(folder, "rules.txt")) as handle:
        rules = rule_compiler.parse_rules(handle.read())
    return tables, seeds, rules


def live_positions(words, rules):
    # (rule, count) where the first count patterns of the rule end the words, short of the whole rule
    return frozenset(
        (index, count)
        for index, rule in enumerate(rules)
        for count in range(1, min(len(rule.patterns), len(words) + 1))
        if all(p is None or p == word for p, word in zip(rule.patterns, words[len(words) - count:]))
    )


@pytest.mark.parametrize("case", make_cases.CASES)
def test_tables_follow_the_rules(case):
    tables, seeds, rules = load_rule_set(case)

    # accepting entries lead back to state 0, every other entry away from it
    steps = [
        model.Step(True, entry >> 12 & model.INDEX_MASK, bool(entry >> 11 & 1), entry & model.INDEX_MASK)
        for entry in tables[1] if entry
    ]
    assert any(step.accept for step in steps)
    for step in steps:
        assert (step.state == 0) == step.accept, step
        assert step.accept or step.rule == 0, step

    # random names against the string-level rules
    rng = random.Random(f"{case} names")
    words = sorted({pattern for rule in rules for pattern in rule.patterns if pattern})
    vocabulary = words + [make_cases.random_token(rng, 1, 12) for _ in range(len(words) // 4 + 4)]
    numbers = []
    for index in range(400):
        chosen = [rng.choice(vocabulary) for _ in range(rng.randint(0, 4))]
        for _ in range(index % 4 // 2 + index % 2):
            chosen += make_cases.instantiate(rng, rng.choice(rules), vocabulary)
            chosen += [rng.choice(vocabulary) for _ in range(rng.randint(0, 3))]
        name = make_cases.join_tokens(rng, chosen)
        expected = rule_compiler.match_rules(name, rules)
        assert model.verdict(name, tables, seeds) == expected, name
        if expected[0]:
            numbers.append(expected[1])
    assert 400 - len(numbers) >= 25
    assert len(set(numbers)) >= min(len(rules) * 3 // 4, 100)


@pytest.mark.parametrize("case", make_cases.CASES)
def test_every_entry_follows_the_rules(case):
    # every state takes the live rule prefixes of the first name reaching it
    # and every entry and miss is checked against them, which covers every
    # name made of rule tokens and other tokens
    tables, seeds, rules = load_rule_set(case)
    dict_seed, trans_seed = seeds
    words = {pattern for rule in rules for pattern in rule.patterns if pattern}
    by_identifier = {model.lookup(tables[0], word, dict_seed): word for word in words}
    assert len(by_identifier) == len(words) and 0 not in by_identifier
    strangers = (word for word in (b"x%d" % number for number in range(100)) if word not in words)
    by_identifier[0] = next(word for word in strangers if model.lookup(tables[0], word, dict_seed) == 0)
    tokens = sorted(by_identifier.items())

    # first path to every state, over entries that do not accept
    paths = {0: []}
    queue = [0]
    for state in queue:
        for identifier, word in tokens:
            step = model.step(tables[1], state, identifier, trans_seed)
            if step.hit and not step.accept and step.state not in paths:
                paths[step.state] = paths[state] + [word]
                queue.append(step.state)
    live = {state: live_positions(path, rules) for state, path in paths.items()}
    assert all(live[state] for state in paths if state)

    used = set()
    for state, path in paths.items():
        following = {rules[index].patterns[count] for index, count in live[state]}
        following.update(rule.patterns[0] for rule in rules)
        for identifier, word in tokens:
            step = model.step(tables[1], state, identifier, trans_seed)
            if not step.hit:
                assert None not in following and word not in following, (path, word)
                continue
            used.add(model.transition_address(state, identifier, trans_seed))
            name = path + [word]
            expected = rule_compiler.match_rules(b"/".join(name), rules)
            assert (int(step.accept), step.rule) == expected, (name, step)
            if not step.accept:
                assert live_positions(name, rules) == live[step.state], (name, step)
    assert used == {address for address, entry in enumerate(tables[1]) if entry}


def test_basic_covers_its_corners():
    for lane in LANES:
        _, _, beats, verdicts = load("basic", lane)
        names = model.names_from_beats(beats)
        assert 50 <= len(names) <= 70
        matches = sum(match for _, match, _ in verdicts)
        assert 0.3 * len(names) <= matches <= 0.7 * len(names)
        assert any(beat.tkeep == 0 and not beat.tlast for beat in beats)
        assert any(beat.tkeep == 0 and beat.tlast for beat in beats)
        assert any(not model.tokens(name) for name, _ in names)
        assert any(any(0x41 <= byte <= 0x5A for byte in name) for name, _ in names)
        assert any(b"\xff" in name or b"\x80" in name for name, _ in names)


def test_reload_changes_the_verdicts_of_the_same_beats():
    for lane in LANES:
        _, _, basic_beats, basic = load("basic", lane)
        _, _, reload_beats, reload = load("reload", lane)
        assert basic_beats == reload_beats
        assert sum(a != b for a, b in zip(basic, reload)) >= len(basic) // 4
    assert case_format.read_seeds(os.path.join(CASES, "basic", "seeds.hex")) != \
        case_format.read_seeds(os.path.join(CASES, "reload", "seeds.hex"))


def test_dense_has_four_and_five_token_ends():
    for lane in LANES:
        _, _, beats, verdicts = load("dense", lane)
        counts = collections.Counter((k, beat.tlast) for k, beat in zip(model.token_end_counts(beats), beats))
        assert counts[(5, True)] >= 10
        assert counts[(4, False)] >= 10
        result = model.schedule(beats)
        late = [
            cycles for beat, edge, cycles in zip(beats, result.accept_edges, result.t_cycles)
            if beat.tlast and len(cycles) == 5 and cycles[0] == edge + 1
        ]
        assert len(late) >= 10
        assert 30 <= len(verdicts) <= 50


def test_workload_takes_a_beat_every_cycle():
    for lane in LANES:
        _, _, beats, _ = load("workload", lane)
        assert len(beats) >= 1500
        assert all(beat.tkeep == 0xFF for beat in beats)
        words = [token for name, _ in model.names_from_beats(beats) for token in model.tokens(name)]
        assert min(len(token) for token in words) >= 16
        offsets = {offset for ends in model.beat_token_ends(beats) for offset in ends}
        assert offsets >= set(range(8))
        result = model.schedule(beats)
        assert result.bytes_per_cycle() >= 7.84
        with open(os.path.join(CASES, "workload", "info.txt")) as handle:
            assert f"lane {lane}:" in handle.read()


def test_capacity_fills_both_tables():
    tables, seeds, _, verdicts = load("capacity", 0)
    dictionary, transition = tables
    assert sum(1 for word in dictionary if word) == rule_compiler.DICTIONARY_CAPACITY
    assert sum(1 for word in transition if word) >= 0.75 * model.TABLE_WORDS
    assert any(match for _, match, _ in verdicts)
