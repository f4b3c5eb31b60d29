import pytest

import le_model as lm
import reference as ref

VARIANTS = [(lm.L2, ref.L2), (lm.FLOW, ref.FLOW)]
IDS = ["l2", "flow"]


@pytest.fixture(scope="module")
def loaded(code):
    tables = {}
    for variant, image in VARIANTS:
        full = ref.crowded_keys(image)[:image.ways]
        lone = 1 << 40
        assert ref.place(image, lone) != ref.place(image, full[0])
        table = lm.Table(variant)
        for index, key in enumerate(full + (lone,)):
            table.insert(key, 0x1000000 + index)
        tables[image.name] = (table, list(full), lone)
    return tables


def fresh(loaded, image):
    table, full, lone = loaded[image.name]
    copy = lm.Table(table.variant, [list(bank) for bank in table.buckets], list(table.sram))
    return copy, full, lone


def slot_of_key(image, key, way):
    return ref.slot_of(image, *ref.place(image, key), way)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_hit_and_miss(variant, image, loaded):
    table, full, lone = fresh(loaded, image)
    for index, key in enumerate(full + [lone]):
        assert table.lookup(lm.OP_LOOKUP, key) == (lm.ST_HIT, 0x1000000 + index)
    assert table.lookup(lm.OP_LOOKUP, lone ^ 1 << 7) == (lm.ST_MISS, 0)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_opcodes(variant, image, loaded):
    table, full, _ = fresh(loaded, image)
    assert table.lookup(lm.OP_EMPTY, full[0]) is None
    assert table.lookup(2, full[0]) == (lm.ST_ERROR, 0)
    assert table.lookup(3, full[0]) == (lm.ST_ERROR, 0)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_bad_parity_bucket_answers_error(variant, image, loaded):
    table, full, lone = fresh(loaded, image)
    bank, bucket = ref.place(image, full[0])
    table.buckets[bank][bucket] ^= 1 << (image.way_bits * (image.ways - 1) + 5)
    for key in full + [full[0] ^ 1]:
        if ref.place(image, key) == (bank, bucket):
            assert table.lookup(lm.OP_LOOKUP, key) == (lm.ST_ERROR, 0)
    assert table.lookup(lm.OP_LOOKUP, lone) == (lm.ST_HIT, 0x1000000 + image.ways)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_result_word_errors(variant, image, loaded, code):
    table, _, lone = fresh(loaded, image)
    slot = slot_of_key(image, lone, 0)
    expected = 0x1000000 + image.ways
    good = table.sram[slot]
    assert good == code.word(slot, expected)

    cases = [(1 << 0, (lm.ST_HIT, expected)),
             (1 << 27, (lm.ST_HIT, expected)),
             (1 << 28, (lm.ST_HIT, expected)),
             (1 << 35, (lm.ST_HIT, expected)),
             (1 << 2 | 1 << 30, (lm.ST_ERROR, 0)),
             (good, (lm.ST_ERROR, 0)),
             (good ^ ((1 << 36) - 1), (lm.ST_ERROR, 0))]
    for flips, outcome in cases:
        table.sram[slot] = good ^ flips
        assert table.lookup(lm.OP_LOOKUP, lone) == outcome, hex(flips)

    # the word of the next slot holds a good code for another address
    table.sram[slot] = code.word(slot ^ 1, expected)
    assert table.lookup(lm.OP_LOOKUP, lone) == (lm.ST_ERROR, 0)


def test_wrong_outcome_is_caught(loaded):
    table, full, _ = fresh(loaded, ref.L2)
    bank, bucket = ref.place(ref.L2, full[0])
    table.buckets[bank][bucket] ^= 1 << 3
    assert table.lookup(lm.OP_LOOKUP, full[1]) != (lm.ST_HIT, 0x1000001)
    assert table.lookup(lm.OP_LOOKUP, full[1]) != (lm.ST_MISS, 0)
