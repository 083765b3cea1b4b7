import random

import pytest

import rule_compiler
import trm_model as model


def full_beats(name, tag=0):
    sizes = [8] * (len(name) // 8)
    if len(name) % 8:
        sizes.append(len(name) % 8)
    return model.beats_from_name(name, tag, sizes or [0])


# bytes and tokens

def test_fold_and_token_characters():
    assert model.fold_byte(ord("A")) == ord("a")
    assert model.fold_byte(ord("Z")) == ord("z")
    assert model.fold_byte(ord("@")) == ord("@")
    assert model.fold_byte(ord("[")) == ord("[")
    token_chars = {byte for byte in range(256) if model.is_token_char(byte)}
    assert token_chars == set(b"0123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ")


def test_tokens():
    assert model.tokens(b"www.Example.COM") == [b"www", b"example", b"com"]
    assert model.tokens(b"//a--b__9/") == [b"a", b"b", b"9"]
    assert model.tokens(b"") == []
    assert model.tokens(b"...\x00\xff") == []
    assert model.tokens(b"caf\xc3\xa9") == [b"caf"]


def test_token_ends_carry_across_beats():
    beats = model.beats_from_name(b"abcdefgh/ijk/lmn", 0, [8, 0, 4, 4])
    assert model.beat_token_ends(beats) == [[], [], [0], [0, 8]]
    beats = model.beats_from_name(b"abc", 0, [3, 0])
    assert model.beat_token_ends(beats) == [[], [8]]
    beats = model.beats_from_name(b"abc.", 0, [3, 1, 0])
    assert model.beat_token_ends(beats) == [[], [0], []]


def test_most_token_ends_in_a_beat():
    beats = full_beats(b"abcdefgh/b/c/d/e/f/g/h/i")
    assert model.token_end_counts(beats) == [0, 4, 5]


def test_tkeep_must_be_contiguous():
    with pytest.raises(ValueError):
        model.beat_bytes(model.Beat(0, 0b101, True, 0))


def test_names_from_beats_take_the_last_tag():
    beats = model.beats_from_name(b"example.com", 7, [8, 3], tuser_before_last=0x1234)
    assert beats[0].tuser == 0x1234
    assert model.names_from_beats(beats) == [(b"example.com", 7)]


# tables and automaton

def test_lookup_hit_and_miss():
    dictionary = [0] * model.TABLE_WORDS
    address, fingerprint = model.dictionary_hash(b"example", 9)
    dictionary[address] = model.dictionary_entry(fingerprint, 5)
    assert model.lookup(dictionary, b"example", 9) == 5
    assert model.lookup(dictionary, b"EXAMPLE", 9) == 5
    assert model.lookup(dictionary, b"example", 10) == 0
    dictionary[address] = model.dictionary_entry(fingerprint ^ 1, 5)
    assert model.lookup(dictionary, b"example", 9) == 0


def test_step_needs_the_check():
    transition = [0] * model.TABLE_WORDS
    address = model.transition_address(3, 7, 0x155)
    assert address == 3 ^ 7 ^ 0x155
    transition[address] = model.transition_entry(7, 12, True, 99)
    assert model.step(transition, 3, 7, 0x155) == model.Step(True, 12, True, 99)
    # same address from another state and identifier
    assert model.step(transition, 3 ^ 1, 7 ^ 1, 0x155) == model.Step(False, 0, False, 0)
    assert model.step([0] * model.TABLE_WORDS, 0, 0, 0) == model.Step(False, 0, False, 0)


def test_entry_layout():
    assert model.transition_entry(0x7FF, 0x7FF, True, 0x7FF) == (0b10110 << 34) | ((1 << 34) - 1)
    assert model.transition_entry(1, 2, False, 3) == (0b10110 << 34) | (1 << 23) | (2 << 12) | 3
    assert model.dictionary_entry(0xFFFFFFF, 0x7FF) == (1 << 39) - 1


def test_accepting_entry_with_rule_zero_gives_match():
    transition = [0] * model.TABLE_WORDS
    transition[model.transition_address(0, 0, 0)] = model.transition_entry(0, 0, True, 0)
    assert model.run_automaton([0], transition, 0) == (1, 0)


def test_first_accepting_transition_wins():
    compiled = rule_compiler.compile_rules("5 a b\n3 b c\n", 0x321)
    tables = (compiled.dictionary, compiled.transition)
    seeds = (compiled.dict_seed, compiled.trans_seed)
    assert model.verdict(b"a.b.c", tables, seeds) == (1, 5)
    assert model.verdict(b"x.b.c", tables, seeds) == (1, 3)
    assert model.verdict(b"a.x.b", tables, seeds) == (0, 0)
    assert model.verdict(b"a.a.b", tables, seeds) == (1, 5)
    assert model.verdict(b"", tables, seeds) == (0, 0)


# schedule

def long_token_stream(rng, names, low=16, high=40):
    beats = []
    for index in range(names):
        words = [bytes(rng.choice(b"abcdefghij") for _ in range(rng.randint(low, high))) for _ in range(4)]
        name = b"/".join(words)
        name += b"/" * (-len(name) % 8)
        beats += full_beats(name, index)
    return beats


def check_schedule(result, beats):
    t_cycles = [cycle for cycles in result.t_cycles for cycle in cycles]
    assert all(b - a >= 2 for a, b in zip(t_cycles, t_cycles[1:]))
    for edge, cycles, count in zip(result.accept_edges, result.t_cycles, result.token_ends):
        assert len(cycles) == count
        if cycles:
            assert cycles[0] in (edge, edge + 1)
    for edge in result.accept_edges:
        assert result.tready[edge] and result.tvalid[edge]
    # the input register holds a beat until its last T cycle
    for index in range(1, len(result.accept_edges)):
        held = result.t_cycles[index - 1] or [result.accept_edges[index - 1]]
        assert held[-1] < result.accept_edges[index]
    assert len(result.verdicts) == sum(beat.tlast for beat in beats)


def test_long_tokens_give_one_beat_a_cycle():
    beats = []
    # a token of 16 + k bytes that starts a name ends at byte k of its third beat
    for offset in range(8):
        for length in (16, 23, 31, 40):
            name = b"x" * (16 + offset) + b"/" + b"q" * length + b"." + b"z" * 16
            name += b"/" * (-len(name) % 8)
            beats += full_beats(name)
    offsets = {offset for ends in model.beat_token_ends(beats) for offset in ends}
    assert offsets >= set(range(8))
    result = model.schedule(beats)
    check_schedule(result, beats)
    assert result.accept_edges == list(range(len(beats)))
    assert result.bytes_per_cycle() == 8.0
    assert result.stalls == 0


def test_random_long_tokens_give_one_beat_a_cycle():
    beats = long_token_stream(random.Random(21), 60)
    result = model.schedule(beats)
    assert result.accept_edges == list(range(len(beats)))


def test_slash_after_fifteen_letters_gives_one_beat_a_cycle():
    name = b"/" + b"abcdefghijklmno/" * 40 + b"abcdefg"
    beats = full_beats(name)
    ends = model.beat_token_ends(beats)
    assert ends[2:-1:2] == [[0]] * 39
    assert all(e == [] for e in ends[1:-1:2])
    result = model.schedule(beats)
    check_schedule(result, beats)
    assert result.accept_edges == list(range(len(beats)))
    assert result.bytes_per_cycle() == 8.0


def test_short_tokens_take_one_token_end_every_two_cycles():
    beats = full_beats(b"a/b/c/d/" * 20 + b"e/f/g/hi")
    result = model.schedule(beats)
    check_schedule(result, beats)
    t_cycles = [cycle for cycles in result.t_cycles for cycle in cycles]
    assert [b - a for a, b in zip(t_cycles, t_cycles[1:])] == [2] * (len(t_cycles) - 1)


def test_five_token_ends_meet_the_slot():
    # the beat before the last holds four ends, so the last beat starts a cycle late
    name = b"abcdefgh" + b"/b/c/d/e" + b"/f/g/h/i"
    beats = full_beats(name, 0x5A5A)
    result = model.schedule(beats)
    check_schedule(result, beats)
    accept = result.accept_edges[-1]
    assert result.token_ends[-1] == 5
    assert result.t_cycles[-1] == [accept + 1 + 2 * i for i in range(5)]
    assert result.t_cycles[-1][-1] + 3 == accept + model.VERDICT_LATENCY
    assert result.verdicts[-1].slot == accept + 12
    assert result.verdicts[-1].tag == 0x5A5A


def test_verdict_slot_is_twelve_edges_after_the_last_beat():
    rng = random.Random(22)
    compiled = rule_compiler.compile_rules("1 ab\n2 c * d\n3 e f g\n", 0x0AB)
    tables = (compiled.dictionary, compiled.transition)
    seeds = (compiled.dict_seed, compiled.trans_seed)
    for _ in range(30):
        beats = []
        names = []
        for index in range(20):
            name = bytes(rng.choice(b"abcdefgAB./-") for _ in range(rng.randint(0, 30)))
            sizes = []
            while sum(sizes) < len(name):
                sizes.append(rng.randint(0, min(8, len(name) - sum(sizes))))
            beats += model.beats_from_name(name, index, sizes or [0])
            names.append(name)
        tvalid = [rng.random() < 0.7 for _ in range(400)]
        result = model.schedule(beats, tvalid, tables, seeds)
        check_schedule(result, beats)
        last_edges = [edge for edge, beat in zip(result.accept_edges, beats) if beat.tlast]
        assert [v.slot for v in result.verdicts] == [edge + 12 for edge in last_edges]
        for verdict, name, index in zip(result.verdicts, names, range(20)):
            assert verdict.tag == index
            assert (verdict.match, verdict.rule) == rule_compiler.match_rules(name, compiled.rules)


def test_tready_follows_busy_and_next():
    lane = model.LaneSchedule()
    assert lane.tready()
    assert lane.accept(1) == [0]
    lane.advance()
    assert lane.tready()
    assert lane.accept(1) == [2]
    lane.advance()
    assert not lane.tready()
    lane.advance()
    assert lane.tready()
    assert lane.accept(0) == []
    lane.advance()
    assert lane.tready()
    assert lane.accept(2) == [4, 6]
    with pytest.raises(model.ScheduleError):
        lane.advance()
        lane.accept(1)


def test_valid_stays_high_until_taken():
    beats = full_beats(b"a/b/c/d/e/f/g/h/")
    result = model.schedule(beats, [True, True, False, False, False, False, False, False])
    assert result.tready[:8] == [True, False, False, False, False, False, False, True]
    assert result.tvalid[:8] == [True] * 8
    assert result.accept_edges == [0, 7]
    assert result.stalls == sum(v and not r for v, r in zip(result.tvalid, result.tready))


class BusyOnly(model.LaneSchedule):
    def tready(self):
        return self.busy <= self.edge - 1


class NextOnly(model.LaneSchedule):
    def tready(self):
        return self.next <= self.edge + 1


def test_either_tready_condition_alone_gives_the_same_stream():
    # after a beat with token ends next is busy + 2, and after one without
    # busy is its own acceptance edge, so the two conditions always agree
    rng = random.Random(23)
    for _ in range(200):
        counts = [rng.choice((0, 0, 1, 1, 2, 3, 4, 5)) for _ in range(40)]
        valid = [rng.random() < 0.8 for _ in range(1000)]
        traces = []
        for kind in (model.LaneSchedule, BusyOnly, NextOnly):
            lane = kind()
            trace = []
            pending = list(counts)
            while pending:
                ready = lane.tready()
                trace.append(ready)
                if ready and valid[lane.edge]:
                    lane.accept(pending.pop(0))
                lane.advance()
            traces.append(trace)
        assert traces[0] == traces[1] == traces[2]
