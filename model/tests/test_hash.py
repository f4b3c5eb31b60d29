import random

import pytest

import le_model as lm
import reference as ref

VARIANTS = [(lm.L2, ref.L2), (lm.FLOW, ref.FLOW)]


def flow_key(source, destination, source_port, destination_port, protocol):
    return source << 72 | destination << 40 | source_port << 24 | destination_port << 8 | protocol


def test_check_value():
    assert ref.crc32c(b"123456789") == 0xE3069283
    assert lm.crc32c(b"123456789") == 0xE3069283


# iSCSI specification, appendix B.4 (CRC examples)
@pytest.mark.parametrize("data, value", [
    (bytes(32), 0x8A9136AA),
    (b"\xff" * 32, 0x62A8AB43),
    (bytes(range(32)), 0x46DD794E),
    (bytes(range(31, -1, -1)), 0x113FDB5C),
])
def test_published_vectors(data, value):
    assert ref.crc32c(data) == value
    assert lm.crc32c(data) == value


def test_model_crc_matches_bitwise():
    generator = random.Random(11)
    for length in range(24):
        for _ in range(20):
            data = bytes(generator.getrandbits(8) for _ in range(length))
            assert lm.crc32c(data) == ref.crc32c(data)


def test_l2_key_is_eight_bytes_msb_first():
    mac, vlan = 0x0123456789AB, 0xCDE
    key = mac << 12 | vlan
    assert key == 0x0123456789ABCDE
    assert lm.key_hash(lm.L2, key) == ref.crc32c(bytes.fromhex("00123456789abcde"))


def test_flow_key_is_thirteen_bytes_msb_first():
    key = flow_key(0x0A000001, 0xC0A80102, 1234, 80, 6)
    assert lm.key_hash(lm.FLOW, key) == ref.crc32c(bytes.fromhex("0a000001c0a8010204d2005006"))


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_bank_and_bucket(variant, image):
    generator = random.Random(12)
    keys = [0, image.key_mask] + [generator.getrandbits(image.key_bits) for _ in range(2000)]
    for key in keys:
        value = ref.crc32c(key.to_bytes(image.key_bytes, "big"))
        assert lm.key_hash(variant, key) == value
        assert lm.locate(variant, key) == (value & 0xF, value >> 4 & 0x1FF) == ref.place(image, key)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_slot_index(variant, image):
    assert variant.slots == image.slots
    assert lm.slot_index(variant, 15, 511, image.ways - 1) == image.slots - 1
    generator = random.Random(13)
    for _ in range(500):
        bank, bucket, way = generator.randrange(16), generator.randrange(512), generator.randrange(image.ways)
        slot = ref.slot_of(image, bank, bucket, way)
        assert lm.slot_index(variant, bank, bucket, way) == slot
        assert lm.split_slot(variant, slot) == (bank, bucket, way)


def test_slot_index_hand_worked():
    assert lm.slot_index(lm.L2, 0x5, 0x1A3, 2) == 0b0101_110100011_10
    assert lm.slot_index(lm.FLOW, 0x5, 0x1A3, 1) == 0b0101_110100011_1


# a model that took the key bytes least significant first would fail the tests above
@pytest.mark.parametrize("variant, image", VARIANTS, ids=["l2", "flow"])
def test_wrong_byte_order_is_caught(variant, image):
    generator = random.Random(14)
    keys = [generator.getrandbits(image.key_bits) for _ in range(200)]
    agree = sum(lm.locate(variant, key) == ref.place(image, key) for key in keys)
    swapped = sum(ref.crc32c(key.to_bytes(image.key_bytes, "little")) & 0x1FFF == lm.key_hash(variant, key) & 0x1FFF
                  for key in keys)
    assert agree == len(keys)
    assert swapped < 5
