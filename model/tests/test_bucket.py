import random

import pytest

import le_model as lm
import reference as ref

VARIANTS = [(lm.L2, ref.L2), (lm.FLOW, ref.FLOW)]


def assert_way_layout(image, word, key):
    assert ref.field(word, image.valid_bit, image.valid_bit) == 1
    assert ref.field(word, image.spare_high, image.spare_low) == 0
    assert ref.field(word, image.key_bits - 1, 0) == key
    assert (1 + ref.popcount(key) + ref.field(word, image.parity_bit, image.parity_bit)) % 2 == 0
    assert word >> image.way_bits == 0


def test_way_hand_worked():
    assert lm.way_word(lm.L2, 0) == 0x801000000000000000
    assert lm.way_word(lm.L2, 1) == 0x800000000000000001
    assert lm.way_word(lm.L2, 0x3) == 0x801000000000000003
    assert lm.way_word(lm.FLOW, 0) == 1 << 143 | 1 << 104


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_way_layout(variant, image):
    generator = random.Random(21)
    for key in [0, image.key_mask] + [generator.getrandbits(image.key_bits) for _ in range(500)]:
        word = lm.way_word(variant, key)
        assert_way_layout(image, word, key)
        assert word == ref.way_word(image, key)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_way_position_in_bucket(variant, image):
    generator = random.Random(22)
    words = [ref.way_word(image, generator.getrandbits(image.key_bits)) for _ in range(image.ways)]
    bucket = 0
    for way, word in enumerate(words):
        bucket = lm.set_way(variant, bucket, way, word)
        assert bucket >> (image.way_bits * way) & ((1 << image.way_bits) - 1) == word
    assert bucket == ref.bucket_value(image, words)
    assert bucket < 1 << 288
    assert lm.bucket_ways(variant, bucket) == words


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_empty_way_is_zero_with_good_parity(variant, image):
    assert ref.way_parity_ok(image, 0)
    assert lm.match_bucket(variant, 0, 0) == (lm.ST_MISS, None)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_match_every_way(variant, image):
    generator = random.Random(23)
    keys = [generator.getrandbits(image.key_bits) for _ in range(image.ways)]
    bucket = ref.bucket_value(image, [ref.way_word(image, key) for key in keys])
    for way, key in enumerate(keys):
        assert lm.match_bucket(variant, bucket, key) == (lm.ST_HIT, way)
    assert lm.match_bucket(variant, bucket, keys[0] ^ 1)[0] == lm.ST_MISS


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_invalid_way_never_matches(variant, image):
    key = 0b1011
    stale = key | (ref.popcount(key) % 2) << image.parity_bit
    assert ref.way_parity_ok(image, stale)
    assert lm.match_bucket(variant, ref.bucket_value(image, [stale]), key) == (lm.ST_MISS, None)


def covered_bits(image):
    return [image.valid_bit, image.parity_bit, 0, image.key_bits - 1]


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_bad_parity_way_answers_error(variant, image):
    generator = random.Random(24)
    keys = [generator.getrandbits(image.key_bits) for _ in range(image.ways)]
    words = [ref.way_word(image, key) for key in keys]
    for bad_way in range(image.ways):
        for bit in covered_bits(image):
            broken = list(words)
            broken[bad_way] ^= 1 << bit
            bucket = ref.bucket_value(image, broken)
            for key in keys + [generator.getrandbits(image.key_bits)]:
                assert lm.match_bucket(variant, bucket, key)[0] == lm.ST_ERROR


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_bad_parity_in_empty_way_answers_error(variant, image):
    key = 0x5A
    words = [ref.way_word(image, key)] + [0] * (image.ways - 1)
    words[-1] = 1 << image.parity_bit
    assert lm.match_bucket(variant, ref.bucket_value(image, words), key)[0] == lm.ST_ERROR


# spare bits are outside the parity, so a flip there changes no outcome
@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_spare_bit_is_not_checked(variant, image):
    key = 0x1234
    for bit in range(image.spare_low, image.spare_high + 1):
        word = ref.way_word(image, key) ^ (1 << bit)
        assert lm.match_bucket(variant, ref.bucket_value(image, [word]), key) == (lm.ST_HIT, 0)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_layout_check_rejects_wrong_words(variant, image):
    key = 0x77
    good = lm.way_word(variant, key)
    assert_way_layout(image, good, key)
    for bit in (image.parity_bit, image.valid_bit, image.spare_low, image.spare_high, 3):
        with pytest.raises(AssertionError):
            assert_way_layout(image, good ^ (1 << bit), key)
    with pytest.raises(AssertionError):
        assert_way_layout(image, good << 1, key)
