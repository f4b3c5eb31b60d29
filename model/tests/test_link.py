import random

import pytest

import le_model as lm
import reference as ref

VARIANTS = [(lm.L2, ref.L2), (lm.FLOW, ref.FLOW)]
IDS = ["l2", "flow"]


def bits(value, width):
    assert 0 <= value < 1 << width
    return f"{value:0{width}b}"


def header_bits(sync, seq, ack, nak, epoch):
    return bits(sync, 8) + bits(seq, 8) + bits(ack, 8) + "000" + bits(nak, 1) + bits(epoch, 4)


def sealed(text):
    body = int(text, 2)
    return body << 32 | ref.link_crc(body, len(text))


def request_frame(image, seq, ack, nak, epoch, requests):
    text = header_bits(0xD5, seq, ack, nak, epoch)
    for index in range(image.requests):
        tag, opcode, key = requests[index] if index < len(requests) else (0, 0, 0)
        zero = "0" * (image.request_bits - 12 - image.key_bits)
        text += bits(tag, 10) + bits(opcode, 2) + zero + bits(key, image.key_bits)
    text += "0" * {"l2": 16, "flow": 0}[image.name]
    assert len(text) == 928
    return sealed(text)


def reply_frame(seq, ack, nak, epoch, replies):
    text = header_bits(0xD5, seq, ack, nak, epoch)
    for index in range(22):
        tag, status, result = replies[index] if index < len(replies) else (0, 0, 0)
        text += bits(tag, 10) + bits(status, 2) + bits(result, 28)
    return sealed(text + "0" * 16)


def idle_frame(seq, ack, nak, epoch):
    return sealed(header_bits(0x6B, seq, ack, nak, epoch) + "0" * 32)


def random_requests(image, generator, count):
    return [(generator.getrandbits(10), generator.choice((1, 1, 1, 2, 3)), generator.getrandbits(image.key_bits))
            for _ in range(count)]


def random_header(generator):
    return generator.getrandbits(8), generator.getrandbits(8), generator.getrandbits(1), generator.getrandbits(4)


# training blocks, sequence numbers and replay are outside the model and are not tested here
def test_check_value():
    message = int.from_bytes(b"123456789", "big")
    assert ref.link_crc(message, 72) == 0x0376E6E7
    assert lm.link_crc(b"123456789") == 0x0376E6E7


def test_model_crc_matches_bitwise():
    generator = random.Random(51)
    for length in range(1, 40):
        data = bytes(generator.getrandbits(8) for _ in range(length))
        assert lm.link_crc(data) == ref.link_crc(int.from_bytes(data, "big"), 8 * length)


def test_header():
    assert lm.header(0xD5, 0x12, 0x34, 1, 0x9) == 0xD5123419
    assert lm.header(0x6B, 0xFF, 0x00, 0, 0xF) == 0x6BFF000F
    generator = random.Random(52)
    for _ in range(200):
        fields = random_header(generator)
        assert lm.header(0xD5, *fields) == int(header_bits(0xD5, *fields), 2)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
@pytest.mark.parametrize("count", [0, 1, 5, None])
def test_request_frame(variant, image, count):
    generator = random.Random(53)
    count = image.requests if count is None else count
    for _ in range(20):
        header = random_header(generator)
        requests = random_requests(image, generator, count)
        frame = lm.request_frame(variant, *header, requests)
        assert frame == request_frame(image, *header, requests)
        assert frame >> 960 == 0 and frame >> 952 == 0xD5


def test_request_slot_positions_hand_worked():
    frame = lm.request_frame(lm.L2, 0, 0, 0, 0, [(0x3FF, 1, 0xABC)])
    assert frame >> 918 & 0x3FF == 0x3FF
    assert frame >> 916 & 0x3 == 1
    assert frame >> 848 & ((1 << 60) - 1) == 0xABC
    frame = lm.request_frame(lm.L2, 0, 0, 0, 0, [(0, 0, 0)] * 10 + [(0x155, 2, 1)])
    assert frame >> 48 & ((1 << 80) - 1) == 0x155 << 70 | 2 << 68 | 1
    assert frame >> 32 & 0xFFFF == 0
    frame = lm.request_frame(lm.FLOW, 0, 0, 0, 0, [(0, 0, 0)] * 6 + [(0x2AA, 1, 1 << 103)])
    assert frame >> 32 & ((1 << 128) - 1) == 0x2AA << 118 | 1 << 116 | 1 << 103


def test_reply_frame():
    generator = random.Random(54)
    for count in (0, 1, 21, 22):
        header = random_header(generator)
        replies = [(generator.getrandbits(10), generator.randrange(1, 4), generator.getrandbits(28))
                   for _ in range(count)]
        assert lm.reply_frame(*header, replies) == reply_frame(*header, replies)
    frame = lm.reply_frame(0, 0, 0, 0, [(0, 0, 0)] * 21 + [(0x201, 2, 0x0FFFFFF)])
    assert frame >> 48 & ((1 << 40) - 1) == 0x201 << 30 | 2 << 28 | 0x0FFFFFF


def test_idle_frame():
    generator = random.Random(55)
    for _ in range(50):
        header = random_header(generator)
        frame = lm.idle_frame(*header)
        assert frame == idle_frame(*header)
        assert frame >> 88 == 0x6B and frame >> 32 & 0xFFFFFFFF == 0


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_crc_covers_bits_959_to_32(variant, image):
    generator = random.Random(56)
    frame = lm.request_frame(variant, *random_header(generator), random_requests(image, generator, image.requests))
    assert frame & 0xFFFFFFFF == ref.link_crc(frame >> 32, 928)
    idle = lm.idle_frame(*random_header(generator))
    assert idle & 0xFFFFFFFF == ref.link_crc(idle >> 32, 64)


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_parse_round_trip(variant, image):
    generator = random.Random(57)
    header = random_header(generator)
    requests = random_requests(image, generator, image.requests)
    parsed = lm.parse_frame(lm.request_frame(variant, *header, requests), 960, variant)
    assert (parsed.sync, parsed.seq, parsed.ack, parsed.nak, parsed.epoch) == (0xD5, *header)
    assert parsed.slots == requests

    replies = [(generator.getrandbits(10), 2, generator.getrandbits(28)) for _ in range(22)]
    assert lm.parse_frame(lm.reply_frame(*header, replies), 960).slots == replies
    parsed = lm.parse_frame(lm.idle_frame(*header), 96)
    assert (parsed.sync, parsed.seq, parsed.ack, parsed.nak, parsed.epoch, parsed.slots) == (0x6B, *header, [])


def test_words_and_lanes():
    generator = random.Random(58)
    frame = lm.reply_frame(*random_header(generator), [(1, 2, 3)])
    text = bits(frame, 960)
    receive = lm.frame_words(frame, 960, 96)
    transmit = lm.frame_words(frame, 960, 48)
    assert len(receive) == 10 and len(transmit) == 20
    assert receive[0] >> 95 == frame >> 959
    assert [bits(word, 96) for word in receive] == [text[96 * index:96 * index + 96] for index in range(10)]
    assert [bits(word, 48) for word in transmit] == [text[48 * index:48 * index + 48] for index in range(20)]
    assert len(lm.frame_words(lm.idle_frame(0, 0, 0, 0), 96, 48)) == 2

    word = receive[0]
    word_text = bits(word, 96)
    nibbles = lm.lane_nibbles(word, 24)
    for lane in range(24):
        assert bits(nibbles[lane], 4) == word_text[92 - 4 * lane:96 - 4 * lane]


# frames of 10 receive or 20 transmit words at 120 MHz
def test_frame_rates():
    request_frames_per_us = 120 / 10
    reply_frames_per_us = 120 / 20
    assert lm.L2.requests_per_frame * request_frames_per_us == 132
    assert lm.FLOW.requests_per_frame * request_frames_per_us == 84
    assert lm.REPLY_SLOTS * reply_frames_per_us == 132
    assert round(132 / 120, 2) == 1.10 and round(84 / 75, 2) == 1.12
    assert 132 * (1 - 100e-6) > 131.98


@pytest.mark.parametrize("variant, image", VARIANTS, ids=IDS)
def test_any_flipped_bit_is_rejected(variant, image):
    generator = random.Random(59)
    frame = lm.request_frame(variant, *random_header(generator), random_requests(image, generator, 3))
    for bit in list(range(0, 960, 7)) + [0, 31, 32, 959]:
        with pytest.raises(lm.FrameError):
            lm.parse_frame(frame ^ (1 << bit), 960, variant)
    idle = lm.idle_frame(1, 2, 0, 3)
    for bit in range(96):
        with pytest.raises(lm.FrameError):
            lm.parse_frame(idle ^ (1 << bit), 96)


def test_wrong_slot_order_is_caught():
    generator = random.Random(60)
    requests = random_requests(ref.L2, generator, 11)
    frame = lm.request_frame(lm.L2, 1, 2, 0, 3, requests)
    assert frame != request_frame(ref.L2, 1, 2, 0, 3, requests[::-1])
    assert frame != request_frame(ref.L2, 1, 2, 1, 3, requests)
