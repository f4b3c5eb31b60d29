import random

import pytest

import le_model as lm
import reference as ref

KINDS = {lm.ECC_GOOD: ref.GOOD, lm.ECC_CORRECTED: ref.CORRECTED, lm.ECC_CHECK_BIT: ref.CHECK_BIT,
         lm.ECC_UNCORRECTABLE: ref.UNCORRECTABLE}


def decode(slot, word):
    kind, result = lm.decode_result_word(slot, word)
    return KINDS[kind], result


def samples(count, seed):
    generator = random.Random(seed)
    return [(generator.getrandbits(15), generator.getrandbits(28)) for _ in range(count)]


def assert_words_match(code, pairs):
    for slot, result in pairs:
        assert lm.result_word(slot, result) == code.word(slot, result), (slot, result)


def test_columns(code):
    columns = code.columns
    assert len(set(columns)) == 43
    assert all(ref.popcount(column) == 3 for column in columns)
    assert (columns[0], columns[14], columns[15], columns[27]) == (0x43, 0x70, 0x83, 0xA4)
    assert (columns[28], columns[42]) == (0x07, 0x2A)
    assert all(column < 0x40 for column in columns[28:])
    assert sum(column >> 6 & 1 for column in columns[:28]) == 15
    assert sum(column >> 7 & 1 for column in columns[:28]) == 13
    assert tuple(lm.ECC_COLUMNS) == tuple(columns)


def test_single_data_bit_gives_its_column(code):
    for bit in range(28):
        assert lm.result_word(0, 1 << bit) >> 28 == ~code.columns[bit] & 0xFF
    for bit in range(15):
        assert lm.result_word(1 << bit, 0) >> 28 == ~code.columns[28 + bit] & 0xFF
    assert lm.result_word(0, 0) == 0xFF << 28


def test_empty_words_hold_result_zero(code):
    image = lm.empty_sram_image()
    assert len(image) == 32768
    for slot in range(0, 32768, 7):
        assert image[slot] == code.word(slot, 0)


def test_word_layout(code):
    pairs = samples(2000, 41) + [(0, 0), (0x7FFF, lm.RESULT_MASK)]
    assert_words_match(code, pairs)
    for slot, result in pairs:
        word = lm.result_word(slot, result)
        assert word & lm.RESULT_MASK == result
        assert word >> 36 == 0


def test_good_words_decode(code):
    for slot, result in samples(500, 42):
        assert decode(slot, code.word(slot, result)) == (ref.GOOD, result)


def test_every_single_error(code):
    for slot, result in samples(40, 43):
        word = code.word(slot, result)
        for bit in range(36):
            broken = word ^ (1 << bit)
            expected = (ref.CORRECTED, result) if bit < 28 else (ref.CHECK_BIT, result)
            assert code.decode(slot, broken) == expected
            assert decode(slot, broken) == expected, bit


def test_every_double_error(code):
    for slot, result in samples(6, 44):
        word = code.word(slot, result)
        for first in range(36):
            for second in range(first + 1, 36):
                broken = word ^ (1 << first) ^ (1 << second)
                assert code.decode(slot, broken) == (ref.UNCORRECTABLE, 0)
                assert decode(slot, broken) == (ref.UNCORRECTABLE, 0), (first, second)


# a word read at the wrong address leaves the syndrome of a slot bit
def test_slot_bit_syndrome_is_uncorrectable(code):
    for slot, result in samples(40, 45):
        word = code.word(slot, result)
        for bit in range(15):
            assert code.decode(slot ^ (1 << bit), word) == (ref.UNCORRECTABLE, 0)
            assert decode(slot ^ (1 << bit), word) == (ref.UNCORRECTABLE, 0)


def all_zero_codeword_slots(columns):
    slot_parts = [0]
    for column in columns[28:]:
        slot_parts += [part ^ column for part in slot_parts]
    return [slot for slot, part in enumerate(slot_parts) if part == 0xFF]


def test_all_zero_and_all_one_words_at_every_slot(code):
    columns = code.columns
    result_columns = set(columns[:28])
    every_result_bit = 0
    for column in columns[:28]:
        every_result_bit ^= column
    for slot in range(32768):
        slot_part = 0
        for bit in range(15):
            if slot >> bit & 1:
                slot_part ^= columns[28 + bit]
        # syndrome is the computed check bits xor the inverse of the stored ones
        for word, syndrome in ((0, slot_part ^ 0xFF), ((1 << 36) - 1, slot_part ^ every_result_bit)):
            assert syndrome != 0 and ref.popcount(syndrome) != 1 and syndrome not in result_columns, (slot, word)
            assert decode(slot, word) == (ref.UNCORRECTABLE, 0), (slot, word)


def test_brute_force_decoder_spot_check(code):
    for slot in (0, 1, 0x4000, 0x7FFF):
        assert code.decode(slot, 0) == (ref.UNCORRECTABLE, 0)
        assert code.decode(slot, (1 << 36) - 1) == (ref.UNCORRECTABLE, 0)


# the first 43 weight-3 bytes, taken in order, would not do
def test_plain_columns_make_zero_a_codeword():
    assert all_zero_codeword_slots(ref.document_columns()) == []
    assert len(all_zero_codeword_slots(ref.weight3_bytes()[:43])) == 256


def test_swapped_columns_are_caught():
    columns = ref.document_columns()
    columns[0], columns[1] = columns[1], columns[0]
    with pytest.raises(AssertionError):
        assert_words_match(ref.Code(columns), samples(50, 46))


def test_wrong_decode_expectation_is_caught(code):
    slot, result = 0x1234, 0x0FEDCBA
    broken = code.word(slot, result) ^ 0b11
    assert decode(slot, broken) != (ref.CORRECTED, result)
    assert code.decode(slot, broken) != (ref.CORRECTED, result)
