import random

import pytest

import rule_compiler
import trm_model as model

TOKEN_CHARS = b"abcdefghijklmnopqrstuvwxyz0123456789"


def bits(value):
    return [value >> i & 1 for i in range(64)]


def value_of(bit_list):
    return sum(bit << i for i, bit in enumerate(bit_list))


def reference_round(value, first, second):
    x = bits(value)
    y = [x[i] ^ x[(i - first) % 64] ^ x[(i - second) % 64] for i in range(64)]
    return value_of([y[i] ^ ((1 - y[(i + 1) % 64]) & y[(i + 2) % 64]) for i in range(64)])


def reference_hash(token, seed):
    blocks = [token[k:k + 8] for k in range(0, len(token), 8)]
    last = len(blocks) - 1
    fold = [0] * 64
    for k, block in enumerate(blocks):
        block_bits = bits(int.from_bytes(block.ljust(8, b"\0"), "little"))
        amount = last - k
        fold = [fold[i] ^ block_bits[(i + amount) % 64] for i in range(64)]
    key = (seed << 32) | seed
    x = bits(reference_round(reference_round(value_of(fold) ^ key, 3, 17), 29, 47))
    h = [x[i] ^ (x[39 + i] if i < 25 else 0) for i in range(39)]
    return value_of(h[:11]), value_of(h[11:])


def random_token(rng, length):
    return bytes(rng.choice(TOKEN_CHARS) for _ in range(length))


# known answers

@pytest.mark.parametrize("value, expected", [
    (0, 0),
    (1, 0x400000000002800B),
    (0x0123456789ABCDEF, 0xA272FC4D4F6188C5),
    ((1 << 64) - 1, (1 << 64) - 1),
])
def test_round_known_answers(value, expected):
    assert model.round_function(value, model.ROUND_ROTATIONS[0]) == expected


@pytest.mark.parametrize("token, expected", [
    (b"a", 0x61),
    (b"example", 0x00656C706D617865),
    (b"abcdefgh", 0x6867666564636261),
    (b"abcdefghi", 0xB433B332B231B159),
    (b"0123456789abcdef", 0x7DFE7EF97BF821A0),
    (b"0123456789abcdefg", 0x3EFF3F7CBDFC10B7),
    (b"thequickbrownfoxjumpsoverthelazydog0123", 0xAC6843014733B0CC),
])
def test_fold_known_answers(token, expected):
    assert model.block_fold(token) == expected


@pytest.mark.parametrize("token, seed, address, fingerprint", [
    (b"a", 0x00000000, 0x0F0, 0xDAC78AE),
    (b"a", 0x00000001, 0x451, 0xCE810F5),
    (b"example", 0x12345678, 0x5B5, 0x3B3AF15),
    (b"abcdefgh", 0xFFFFFFFF, 0x0F1, 0x3347B3F),
    (b"abcdefghi", 0xDEADBEEF, 0x4EE, 0x82EFBEA),
    (b"0123456789abcdefg", 0x00000007, 0x1C8, 0x0FB2DFB),
    (b"thequickbrownfoxjumpsoverthelazydog0123", 0x9E3779B9, 0x64A, 0x5E49DD6),
    (b"paypal", 0x00000002, 0x5E2, 0xBF5DCF1),
])
def test_hash_known_answers(token, seed, address, fingerprint):
    assert model.dictionary_hash(token, seed) == (address, fingerprint)


def test_hash_matches_bit_level_definition():
    rng = random.Random(11)
    for _ in range(150):
        token = random_token(rng, rng.randint(1, 40))
        seed = rng.randrange(1 << 32)
        assert model.dictionary_hash(token, seed) == reference_hash(token, seed)


def test_hash_folds_case():
    assert model.dictionary_hash(b"PayPal", 5) == model.dictionary_hash(b"paypal", 5)


def test_vector_hash_matches_scalar():
    rng = random.Random(12)
    tokens = [random_token(rng, rng.randint(1, 30)) for _ in range(40)]
    seeds = [0, 1, 0xFFFFFFFF] + [rng.randrange(1 << 32) for _ in range(20)]
    addresses = rule_compiler.hash_addresses([model.block_fold(t) for t in tokens], seeds)
    for row, token in enumerate(tokens):
        for column, seed in enumerate(seeds):
            assert addresses[row, column] == model.dictionary_hash(token, seed)[0]


# incremental fold

def fold_through_beats(token, alignment, sizes, rng):
    """Fold of a token that starts at byte `alignment` of a beat, with the given beat sizes."""
    running = model.RunningFold()
    offset = 0
    lane = alignment
    for size in sizes:
        room = min(size, len(token) - offset) if size else 0
        if room:
            data = bytearray(rng.randrange(256) for _ in range(8))
            data[lane:lane + room] = token[offset:offset + room]
            running.add(int.from_bytes(data, "little"), lane, lane + room - 1)
            offset += room
        lane = 0
        if offset == len(token):
            break
    assert offset == len(token)
    return running.value


def test_incremental_fold_every_alignment_and_length():
    rng = random.Random(13)
    for length in range(1, 41):
        for alignment in range(8):
            for _ in range(3):
                token = random_token(rng, length)
                first = 8 - alignment
                sizes = [first] + [8] * 6
                assert fold_through_beats(token, alignment, sizes, rng) == model.block_fold(token)


def test_incremental_fold_with_partial_beats():
    rng = random.Random(14)
    for _ in range(400):
        token = random_token(rng, rng.randint(1, 40))
        alignment = rng.randrange(8)
        sizes = [rng.randint(1, 8 - alignment)]
        while sum(sizes) < len(token):
            sizes.append(rng.randint(0, 8))
        assert fold_through_beats(token, alignment, sizes, rng) == model.block_fold(token)


def test_beat_token_folds_follow_the_stream():
    rng = random.Random(15)
    for _ in range(100):
        name = bytes(rng.choice(TOKEN_CHARS + b"./-") for _ in range(rng.randint(0, 60)))
        sizes = []
        while sum(sizes) < len(name):
            sizes.append(rng.randint(0, min(8, len(name) - sum(sizes))))
        beats = model.beats_from_name(name, 0, sizes or [0], lambda n: bytes(rng.randrange(256) for _ in range(n)))
        assert model.beat_token_folds(beats) == [model.block_fold(t) for t in model.tokens(name)]


# seed and aliasing

def address_pairs(tokens, seed):
    by_address = {}
    for token in tokens:
        by_address.setdefault(model.dictionary_hash(token, seed)[0], []).append(token)
    return {(a, b) for group in by_address.values() for a in group for b in group if a < b}


def test_seed_changes_which_tokens_share_an_address():
    rng = random.Random(16)
    tokens = sorted({random_token(rng, rng.randint(3, 12)) for _ in range(300)})
    first = address_pairs(tokens, 1)
    second = address_pairs(tokens, 2)
    assert first and second
    assert first != second
    assert first - second


def test_equal_folds_share_address_and_fingerprint_for_every_seed():
    # bit 1 of byte 0 lands on bit 0 of the fold after the rotation, where
    # byte 8 lands unrotated, so these two 9-byte tokens fold alike
    assert model.block_fold(b"aaaaaaaab") == model.block_fold(b"caaaaaaac")
    for seed in (1, 2, 0xDEADBEEF):
        assert model.dictionary_hash(b"aaaaaaaab", seed) == model.dictionary_hash(b"caaaaaaac", seed)
