import copy
import random

import pytest

import le_model as lm
import reference as ref

VARIANTS = [(lm.L2, ref.L2), (lm.FLOW, ref.FLOW)]
IDS = ["l2", "flow"]


@pytest.fixture(scope="module")
def crowded():
    return {image.name: ref.crowded_keys(image) for image in (ref.L2, ref.FLOW)}


def snapshot(table):
    return copy.deepcopy(table.buckets), list(table.sram)


def assert_response(response, expected):
    for name, value in expected.items():
        assert getattr(response, name) == value, f"{name}: model {getattr(response, name)}, expected {value}"


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_insert_fills_lowest_ways_then_rejects(variant, image, crowded):
    keys = crowded[image.name]
    table = lm.Table(variant)
    bank, bucket = ref.place(image, keys[0])
    for way in range(image.ways):
        response = table.insert(keys[way], 0x100 + way)
        assert_response(response, {"code": 0, "slot": ref.slot_of(image, bank, bucket, way)})
    before = snapshot(table)
    assert table.insert(keys[image.ways], 0x999).code == lm.RC_FULL
    assert snapshot(table) == before


def full_bucket(variant, image, keys):
    table = lm.Table(variant)
    for way in range(image.ways):
        table.insert(keys[way], way)
    return (table, *ref.place(image, keys[0]))


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_insert_of_present_key_rewrites_its_way(variant, image, crowded):
    keys = crowded[image.name]
    table, bank, bucket = full_bucket(variant, image, keys)
    words = lm.bucket_ways(variant, table.buckets[bank][bucket])
    last = image.ways - 1
    response = table.insert(keys[last], 0xABCDEF1)
    assert_response(response, {"code": 0, "slot": ref.slot_of(image, bank, bucket, last)})
    assert lm.bucket_ways(variant, table.buckets[bank][bucket]) == words
    assert table.search(keys[last]).result == 0xABCDEF1
    assert table.lookup(lm.OP_LOOKUP, keys[last]) == (lm.ST_HIT, 0xABCDEF1)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
@pytest.mark.parametrize("bad_parity", [False, True], ids=["good parity", "bad parity"])
def test_present_key_wins_over_lower_free_way(variant, image, crowded, bad_parity):
    keys = crowded[image.name]
    table, bank, bucket = full_bucket(variant, image, keys)
    table.delete(keys[0])
    slot = ref.slot_of(image, bank, bucket, 1)
    if bad_parity:
        table.buckets[bank][bucket] ^= 1 << (image.way_bits + image.parity_bit)
        assert table.lookup(lm.OP_LOOKUP, keys[1]) == (lm.ST_ERROR, 0)
    assert_response(table.search(keys[1]), {"code": 0, "slot": slot, "key": keys[1], "result": 1})
    assert_response(table.insert(keys[1], 0x4444), {"code": 0, "slot": slot})
    assert lm.bucket_ways(variant, table.buckets[bank][bucket])[0] == 0
    assert table.lookup(lm.OP_LOOKUP, keys[1]) == (lm.ST_HIT, 0x4444)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_delete_and_reinsert_into_lowest_free_way(variant, image, crowded):
    keys = crowded[image.name]
    table, bank, bucket = full_bucket(variant, image, keys)
    freed = list(range(image.ways))[-2:]

    for way in reversed(freed):
        assert_response(table.delete(keys[way]), {"code": 0, "slot": ref.slot_of(image, bank, bucket, way)})
        assert lm.bucket_ways(variant, table.buckets[bank][bucket])[way] == 0
    assert table.delete(keys[freed[0]]).code == lm.RC_NOT_FOUND
    assert table.lookup(lm.OP_LOOKUP, keys[freed[0]]) == (lm.ST_MISS, 0)

    newcomers = keys[image.ways:image.ways + 3]
    for way, key in zip(freed, newcomers):
        assert_response(table.insert(key, 0x55), {"code": 0, "slot": ref.slot_of(image, bank, bucket, way)})
    assert table.insert(newcomers[2], 0x66).code == lm.RC_FULL


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_search(variant, image, crowded, code):
    key, absent = crowded[image.name][:2]
    table = lm.Table(variant)
    slot = table.insert(key, 0x1234567).slot
    assert_response(table.search(key), {"code": 0, "valid": 1, "slot": slot, "key": key, "result": 0x1234567})
    assert table.search(absent).code == lm.RC_NOT_FOUND

    table.sram[slot] ^= 1 << 3
    assert_response(table.search(key), {"code": 0, "result": 0x1234567})
    table.sram[slot] ^= 1 << 4
    assert table.search(key).code == lm.RC_ECC


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_read_slot(variant, image, crowded):
    key = crowded[image.name][0]
    table = lm.Table(variant)
    slot = table.insert(key, 0x0ABCDEF).slot
    assert_response(table.read_slot(slot), {"code": 0, "valid": 1, "key": key, "result": 0x0ABCDEF})
    assert_response(table.read_slot(slot + 1), {"code": 0, "valid": 0})
    assert_response(table.read_slot(image.slots - 1), {"code": 0, "valid": 0})


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_read_slot_of_uncorrectable_word(variant, image, crowded):
    key = crowded[image.name][0]
    table = lm.Table(variant)
    slot = table.insert(key, 0x0ABCDEF).slot
    table.sram[slot] ^= 1 << 1 | 1 << 20
    assert table.read_slot(slot).code == lm.RC_ECC
    table.sram[slot] ^= 1 << 1
    assert_response(table.read_slot(slot), {"code": 0, "valid": 1, "key": key, "result": 0x0ABCDEF})


def test_read_slot_outside_flow_image():
    table = lm.Table(lm.FLOW)
    assert table.read_slot(ref.FLOW.slots).code == lm.RC_BAD_CMD
    assert table.read_slot((1 << 15) - 1).code == lm.RC_BAD_CMD


# commands go by the valid bits and keys, lookups by the parity as well
@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_commands_ignore_parity(variant, image, crowded):
    keys = crowded[image.name]
    table, bank, bucket = full_bucket(variant, image, keys)
    last = image.ways - 1
    table.delete(keys[last])
    table.buckets[bank][bucket] ^= 1 << (image.way_bits * last + 5)
    assert table.lookup(lm.OP_LOOKUP, keys[0]) == (lm.ST_ERROR, 0)
    assert_response(table.search(keys[0]), {"code": 0, "slot": ref.slot_of(image, bank, bucket, 0), "result": 0})
    assert_response(table.insert(keys[image.ways], 9), {"code": 0, "slot": ref.slot_of(image, bank, bucket, last)})

    table.buckets[bank][bucket] ^= 1 << 5
    assert table.lookup(lm.OP_LOOKUP, keys[image.ways]) == (lm.ST_ERROR, 0)
    assert_response(table.delete(keys[image.ways]), {"code": 0, "slot": ref.slot_of(image, bank, bucket, last)})


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_cleared_valid_bit_frees_its_way(variant, image, crowded):
    keys = crowded[image.name]
    table, bank, bucket = full_bucket(variant, image, keys)
    table.buckets[bank][bucket] ^= 1 << image.valid_bit
    assert table.lookup(lm.OP_LOOKUP, keys[1]) == (lm.ST_ERROR, 0)
    assert table.search(keys[0]).code == lm.RC_NOT_FOUND
    assert_response(table.insert(keys[image.ways], 9), {"code": 0, "slot": ref.slot_of(image, bank, bucket, 0)})
    assert table.lookup(lm.OP_LOOKUP, keys[image.ways]) == (lm.ST_HIT, 9)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_clear(variant, image, crowded):
    keys = crowded[image.name]
    table = lm.Table(variant)
    slots = [table.insert(key, 7).slot for key in keys[:image.ways]]
    assert table.clear().code == lm.RC_OK
    assert all(value == 0 for bank in table.buckets for value in bank)
    for key, slot in zip(keys, slots):
        assert table.lookup(lm.OP_LOOKUP, key) == (lm.ST_MISS, 0)
        assert table.read_slot(slot).valid == 0
    assert table.insert(keys[0], 8).slot == slots[0]


@pytest.mark.parametrize("op", [0, 6, 7, 9, 15])
def test_unknown_command_changes_nothing(op, crowded):
    table = lm.Table(lm.L2)
    table.insert(crowded["l2"][0], 1)
    before = snapshot(table)
    assert table.execute(op, crowded["l2"][1], 2, 0).code == lm.RC_BAD_CMD
    assert snapshot(table) == before


# full-table load, model and reference side by side
@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_full_load_counts_rejections(variant, image, code):
    generator = random.Random(31)
    model = lm.Table(variant)
    reference = ref.ReferenceTable(image, code)
    rejected = 0
    keys = set()
    while len(keys) < image.slots:
        key = generator.getrandbits(image.key_bits)
        if key in keys:
            continue
        keys.add(key)
        result = generator.getrandbits(28)
        response = model.insert(key, result)
        expected = reference.insert(key, result)
        assert_response(response, expected)
        if expected["code"] == 1:
            rejected += 1
            bank, bucket = ref.place(image, key)
            assert all(ref.way_valid(image, word) for word in reference.words(bank, bucket))
    loaded = sorted(model.entries())
    assert len(loaded) + rejected == image.slots
    assert loaded == sorted(reference.entries())
    assert_same_image(model, reference)


def assert_same_image(model, reference):
    image = reference.image
    for bank in range(16):
        for bucket in range(512):
            assert model.buckets[bank][bucket] == reference.bucket(bank, bucket), (bank, bucket)
            for way, word in enumerate(reference.words(bank, bucket)):
                if ref.way_valid(image, word):
                    slot = ref.slot_of(image, bank, bucket, way)
                    assert model.sram[slot] == reference.word_at(slot), slot


# random commands on a few crowded buckets
def run_commands(variant, reference, seed, steps=600):
    image = reference.image
    generator = random.Random(seed)
    pool = list(ref.crowded_keys(image)[:-1] + ref.crowded_keys(image, 1 << 20)[:-1])
    pool += [generator.getrandbits(image.key_bits) for _ in range(4)]
    model = lm.Table(variant)
    for _ in range(steps):
        op = generator.choice([1, 1, 1, 2, 2, 3, 4, 5, 9] if generator.random() < 0.02 else [1, 1, 1, 2, 2, 3, 4])
        key = generator.choice(pool)
        result = generator.getrandbits(28)
        slot = ref.slot_of(image, *ref.place(image, generator.choice(pool)), generator.randrange(image.ways))
        expected = reference.execute(op, key, result, slot)
        assert_response(model.execute(op, key, result, slot), expected)
        for opcode, probe in [(1, key), (1, generator.choice(pool)), (2, key), (3, key)]:
            assert model.lookup(opcode, probe) == reference.lookup(opcode, probe)
    assert_same_image(model, reference)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_commands_match_reference(variant, image, seed, code):
    run_commands(variant, ref.ReferenceTable(image, code), seed)


class HighestFreeWay(ref.ReferenceTable):
    def find(self, key):
        bank, bucket, matches, free = super().find(key)
        return bank, bucket, matches, free[::-1]


class KeepsFullInsert(ref.ReferenceTable):
    def insert(self, key, result):
        answer = super().insert(key, result)
        if answer["code"] == 1:
            bank, bucket = ref.place(self.image, key)
            self.write_way(bank, bucket, 0, ref.way_word(self.image, key))
        return answer


@pytest.mark.parametrize("wrong", [HighestFreeWay, KeepsFullInsert], ids=["highest free way", "full insert kept"])
def test_wrong_reference_is_caught(wrong, code):
    with pytest.raises(AssertionError):
        run_commands(lm.L2, wrong(ref.L2, code), 1)
