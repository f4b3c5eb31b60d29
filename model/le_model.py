from dataclasses import dataclass
from functools import cached_property
from typing import NamedTuple

# table geometry
BANKS = 16
BUCKETS = 512
BUCKET_BITS = 288
SRAM_WORDS = 32768
RESULT_BITS = 28
RESULT_MASK = (1 << RESULT_BITS) - 1
SLOT_BITS_MAX = 15

# request opcode and reply status
OP_EMPTY = 0
OP_LOOKUP = 1
ST_EMPTY = 0
ST_MISS = 1
ST_HIT = 2
ST_ERROR = 3

# table commands and return codes
CMD_NOP = 0
CMD_INSERT = 1
CMD_DELETE = 2
CMD_SEARCH = 3
CMD_READ_SLOT = 4
CMD_CLEAR = 5
RC_OK = 0
RC_FULL = 1
RC_NOT_FOUND = 2
RC_ECC = 3
RC_BAD_CMD = 4

# link framing
SYNC_DATA = 0xD5
SYNC_IDLE = 0x6B
FRAME_BITS = 960
IDLE_BITS = 96
RX_WORD_BITS = 96
TX_WORD_BITS = 48
TAG_BITS = 10
REPLY_BITS = 40
REPLY_SLOTS = 22


@dataclass(frozen=True)
class Variant:
    name: str
    key_bits: int
    ways: int
    way_bits: int
    key_bytes: int
    request_bits: int
    requests_per_frame: int
    variant_id: int

    @cached_property
    def way_index_bits(self):
        return (self.ways - 1).bit_length()

    @cached_property
    def slot_bits(self):
        return 4 + 9 + self.way_index_bits

    @cached_property
    def slots(self):
        return 1 << self.slot_bits

    @cached_property
    def key_mask(self):
        return (1 << self.key_bits) - 1


L2 = Variant("l2", 60, 4, 72, 8, 80, 11, 0)
FLOW = Variant("flow", 104, 2, 144, 13, 128, 7, 1)
VARIANTS = {"l2": L2, "flow": FLOW}


# crc tables
def _reflected_table(poly):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ poly if crc & 1 else crc >> 1
        table.append(crc)
    return table


def _forward_table(poly):
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ poly if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


# 0x82F63B78 is 0x1EDC6F41 bit-reversed, as the reflected form needs
_CRC32C_TABLE = _reflected_table(0x82F63B78)
_LINK_CRC_TABLE = _forward_table(0x04C11DB7)


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC32C_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def link_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ _LINK_CRC_TABLE[(crc >> 24) ^ byte]
    return crc


# hash and placement
def key_hash(variant, key):
    if key < 0 or key >> variant.key_bits:
        raise ValueError(f"key {key:x} is wider than {variant.key_bits} bits")
    return crc32c(key.to_bytes(variant.key_bytes, "big"))


def locate(variant, key):
    value = key_hash(variant, key)
    return value & 0xF, (value >> 4) & 0x1FF


def slot_index(variant, bank, bucket, way):
    return (((bank << 9) | bucket) << variant.way_index_bits) | way


def split_slot(variant, slot):
    if slot < 0 or slot >= variant.slots:
        raise ValueError(f"slot {slot:x} is outside the {variant.name} table")
    way = slot & (variant.ways - 1)
    rest = slot >> variant.way_index_bits
    return rest >> 9, rest & 0x1FF, way


# ways and buckets
def way_word(variant, key):
    parity = (1 + key.bit_count()) & 1
    return (1 << (variant.way_bits - 1)) | (parity << variant.key_bits) | key


def way_fields(variant, word):
    valid = word >> (variant.way_bits - 1) & 1
    key = word & variant.key_mask
    parity = word >> variant.key_bits & 1
    parity_ok = (valid + key.bit_count() + parity) % 2 == 0
    return valid, key, parity_ok


def bucket_ways(variant, bucket):
    mask = (1 << variant.way_bits) - 1
    return [(bucket >> (variant.way_bits * way)) & mask for way in range(variant.ways)]


def set_way(variant, bucket, way, word):
    shift = variant.way_bits * way
    mask = ((1 << variant.way_bits) - 1) << shift
    return (bucket & ~mask) | (word << shift)


def match_bucket(variant, bucket, key):
    """Return (status, way) of a lookup: ST_ERROR on any bad way, ST_HIT with its way, or ST_MISS."""
    hit = None
    for way, word in enumerate(bucket_ways(variant, bucket)):
        valid, stored, parity_ok = way_fields(variant, word)
        if not parity_ok:
            return ST_ERROR, None
        if valid and stored == key and hit is None:
            hit = way
    if hit is None:
        return ST_MISS, None
    return ST_HIT, hit


# result word code
def ecc_columns():
    """The slot bits take the first 15 weight-3 bytes in increasing order, all below 0x40.
    The result bits take the first 28 weight-3 bytes with exactly one of bits 7 and 6 set.
    Slot columns never touch bits 7:6 and an odd number of result columns (15 and 13) has
    each of them, so the all-zero and the all-one word show both bits in their syndrome at
    every slot, which no column and no single check bit has."""
    weight3 = [byte for byte in range(256) if byte.bit_count() == 3]
    slot_columns = weight3[:15]
    result_columns = [byte for byte in weight3 if (byte >> 6) in (1, 2)][:RESULT_BITS]
    return tuple(result_columns + slot_columns)


ECC_COLUMNS = ecc_columns()
ECC_DATA_BITS = len(ECC_COLUMNS)
ECC_MASKS = tuple(
    sum(1 << bit for bit, column in enumerate(ECC_COLUMNS) if column >> check & 1)
    for check in range(8)
)
_RESULT_COLUMN_BIT = {column: bit for bit, column in enumerate(ECC_COLUMNS[:RESULT_BITS])}

ECC_GOOD = 0
ECC_CORRECTED = 1
ECC_CHECK_BIT = 2
ECC_UNCORRECTABLE = 3


def ecc_check_bits(slot, result):
    data = (slot << RESULT_BITS) | result
    check = 0
    for bit, mask in enumerate(ECC_MASKS):
        check |= ((data & mask).bit_count() & 1) << bit
    return check


def result_word(slot, result):
    if result < 0 or result > RESULT_MASK:
        raise ValueError(f"result {result:x} is wider than 28 bits")
    return ((~ecc_check_bits(slot, result) & 0xFF) << RESULT_BITS) | result


def decode_result_word(slot, word):
    """Return (kind, result) with kind one of ECC_GOOD, ECC_CORRECTED, ECC_CHECK_BIT, ECC_UNCORRECTABLE."""
    result = word & RESULT_MASK
    stored = ~(word >> RESULT_BITS) & 0xFF
    syndrome = ecc_check_bits(slot, result) ^ stored
    if syndrome == 0:
        return ECC_GOOD, result
    if syndrome in _RESULT_COLUMN_BIT:
        return ECC_CORRECTED, result ^ (1 << _RESULT_COLUMN_BIT[syndrome])
    if syndrome.bit_count() == 1:
        return ECC_CHECK_BIT, result
    return ECC_UNCORRECTABLE, 0


def empty_sram_image():
    return [result_word(address, 0) for address in range(SRAM_WORDS)]


# table
class Response(NamedTuple):
    code: int
    valid: int = 0
    slot: int = 0
    key: int = 0
    result: int = 0


def defined_fields(op, code):
    """Response fields that the interface defines for a command and its return code."""
    if code != RC_OK:
        return ("code",)
    if op in (CMD_INSERT, CMD_DELETE):
        return ("code", "slot")
    if op == CMD_SEARCH:
        return ("code", "valid", "slot", "key", "result")
    if op == CMD_READ_SLOT:
        return ("code", "valid", "key", "result")
    return ("code",)


class Table:
    def __init__(self, variant, buckets=None, sram=None):
        self.variant = variant
        self.buckets = buckets if buckets is not None else [[0] * BUCKETS for _ in range(BANKS)]
        self.sram = sram if sram is not None else empty_sram_image()
        self.dirty_buckets = set()
        self.dirty_words = set()

    def _find(self, key):
        bank, bucket = locate(self.variant, key)
        ways = bucket_ways(self.variant, self.buckets[bank][bucket])
        match = free = None
        for way, word in enumerate(ways):
            valid, stored, _ = way_fields(self.variant, word)
            if valid and stored == key and match is None:
                match = way
            if not valid and free is None:
                free = way
        return bank, bucket, match, free

    def _write_way(self, bank, bucket, way, word):
        self.buckets[bank][bucket] = set_way(self.variant, self.buckets[bank][bucket], way, word)
        self.dirty_buckets.add((bank, bucket))

    def _write_result(self, slot, result):
        self.sram[slot] = result_word(slot, result)
        self.dirty_words.add(slot)

    def _read_result(self, slot):
        return decode_result_word(slot, self.sram[slot])

    def insert(self, key, result):
        bank, bucket, match, free = self._find(key)
        way = match if match is not None else free
        if way is None:
            return Response(RC_FULL, key=key, result=result)
        slot = slot_index(self.variant, bank, bucket, way)
        self._write_way(bank, bucket, way, way_word(self.variant, key))
        self._write_result(slot, result)
        return Response(RC_OK, 1, slot, key, result)

    def delete(self, key):
        bank, bucket, match, _ = self._find(key)
        if match is None:
            return Response(RC_NOT_FOUND, key=key)
        self._write_way(bank, bucket, match, 0)
        return Response(RC_OK, 0, slot_index(self.variant, bank, bucket, match), key)

    def search(self, key):
        bank, bucket, match, _ = self._find(key)
        if match is None:
            return Response(RC_NOT_FOUND, key=key)
        slot = slot_index(self.variant, bank, bucket, match)
        kind, result = self._read_result(slot)
        if kind == ECC_UNCORRECTABLE:
            return Response(RC_ECC, 1, slot, key)
        return Response(RC_OK, 1, slot, key, result)

    def read_slot(self, slot):
        if slot >= self.variant.slots:
            return Response(RC_BAD_CMD)
        bank, bucket, way = split_slot(self.variant, slot)
        word = bucket_ways(self.variant, self.buckets[bank][bucket])[way]
        valid, key, _ = way_fields(self.variant, word)
        if not valid:
            return Response(RC_OK, 0, slot)
        kind, result = self._read_result(slot)
        if kind == ECC_UNCORRECTABLE:
            return Response(RC_ECC, 1, slot, key)
        return Response(RC_OK, 1, slot, key, result)

    def clear(self):
        for bank in range(BANKS):
            for bucket in range(BUCKETS):
                if self.buckets[bank][bucket]:
                    self.buckets[bank][bucket] = 0
                    self.dirty_buckets.add((bank, bucket))
        return Response(RC_OK)

    def execute(self, op, key=0, result=0, slot=0):
        if op == CMD_INSERT:
            return self.insert(key, result)
        if op == CMD_DELETE:
            return self.delete(key)
        if op == CMD_SEARCH:
            return self.search(key)
        if op == CMD_READ_SLOT:
            return self.read_slot(slot)
        if op == CMD_CLEAR:
            return self.clear()
        return Response(RC_BAD_CMD)

    def lookup(self, opcode, key):
        """Return (status, result) of a request, or None for an empty slot."""
        return lookup_in(self.variant, self.buckets, self.sram, opcode, key)

    def entries(self):
        for bank in range(BANKS):
            for bucket in range(BUCKETS):
                for way, word in enumerate(bucket_ways(self.variant, self.buckets[bank][bucket])):
                    valid, key, _ = way_fields(self.variant, word)
                    if valid:
                        slot = slot_index(self.variant, bank, bucket, way)
                        yield slot, key, decode_result_word(slot, self.sram[slot])[1]


def apply_faults(table, faults):
    """faults: ("sram", address, mask) flips result word bits, ("bucket", (bank, bucket), bit) one bucket bit."""
    for kind, where, what in faults:
        if kind == "sram":
            table.sram[where] ^= what
        else:
            bank, bucket = where
            table.buckets[bank][bucket] ^= 1 << what


def lookup_in(variant, buckets, sram, opcode, key):
    if opcode == OP_EMPTY:
        return None
    if opcode != OP_LOOKUP:
        return ST_ERROR, 0
    bank, bucket = locate(variant, key)
    status, way = match_bucket(variant, buckets[bank][bucket], key)
    if status != ST_HIT:
        return status, 0
    slot = slot_index(variant, bank, bucket, way)
    kind, result = decode_result_word(slot, sram[slot])
    if kind == ECC_UNCORRECTABLE:
        return ST_ERROR, 0
    return ST_HIT, result


# link frames
class FrameError(ValueError):
    pass


def _field(value, bits, name):
    if value < 0 or value >> bits:
        raise ValueError(f"{name} {value:x} does not fit in {bits} bits")
    return value


def header(sync, seq, ack, nak, epoch):
    return (sync << 24) | (_field(seq, 8, "seq") << 16) | (_field(ack, 8, "ack") << 8) | \
        (_field(nak, 1, "nak") << 4) | _field(epoch, 4, "epoch")


def seal(body, width):
    """Fill in the CRC of a frame whose low 32 bits are zero."""
    covered = (body >> 32).to_bytes((width - 32) // 8, "big")
    return body | link_crc(covered)


def _pack_slots(items, slot_bits, count):
    if len(items) > count:
        raise ValueError(f"{len(items)} slots given, a frame has {count}")
    packed = 0
    for index in range(count):
        packed = (packed << slot_bits) | (items[index] if index < len(items) else 0)
    return packed


def request_slot(variant, tag, opcode, key):
    low = variant.request_bits - 12
    return (_field(tag, TAG_BITS, "tag") << (variant.request_bits - TAG_BITS)) | \
        (_field(opcode, 2, "opcode") << low) | _field(key, variant.key_bits, "key")


def reply_slot(tag, status, result):
    return (_field(tag, TAG_BITS, "tag") << 30) | (_field(status, 2, "status") << 28) | \
        _field(result, RESULT_BITS, "result")


def request_frame(variant, seq, ack, nak, epoch, requests):
    """requests: (tag, opcode, key) per slot, slot 0 first; missing slots are empty."""
    slots = _pack_slots([request_slot(variant, *item) for item in requests],
                        variant.request_bits, variant.requests_per_frame)
    low = FRAME_BITS - 32 - variant.request_bits * variant.requests_per_frame
    body = (header(SYNC_DATA, seq, ack, nak, epoch) << (FRAME_BITS - 32)) | (slots << low)
    return seal(body, FRAME_BITS)


def reply_frame(seq, ack, nak, epoch, replies):
    """replies: (tag, status, result) per slot, slot 0 first; missing slots are empty."""
    slots = _pack_slots([reply_slot(*item) for item in replies], REPLY_BITS, REPLY_SLOTS)
    body = (header(SYNC_DATA, seq, ack, nak, epoch) << (FRAME_BITS - 32)) | (slots << 48)
    return seal(body, FRAME_BITS)


def idle_frame(seq, ack, nak, epoch):
    return seal(header(SYNC_IDLE, seq, ack, nak, epoch) << 64, IDLE_BITS)


@dataclass
class Frame:
    sync: int
    seq: int
    ack: int
    nak: int
    epoch: int
    slots: list


def parse_frame(bits, width, variant=None):
    """Unpack a frame of 960 or 96 bits. A data frame of 960 bits is a request frame when a variant
    is given and a reply frame otherwise. Raises FrameError on a bad CRC or a nonzero fixed field."""
    if width not in (FRAME_BITS, IDLE_BITS) or bits >> width:
        raise FrameError(f"not a {width}-bit frame")
    if seal(bits & ~0xFFFFFFFF, width) != bits:
        raise FrameError("bad CRC")
    head = bits >> (width - 32)
    sync = head >> 24
    if head >> 5 & 0x7:
        raise FrameError("header bits 7:5 are not zero")
    fields = dict(sync=sync, seq=head >> 16 & 0xFF, ack=head >> 8 & 0xFF, nak=head >> 4 & 1, epoch=head & 0xF)
    if width == IDLE_BITS:
        if sync != SYNC_IDLE or bits >> 32 & 0xFFFFFFFF:
            raise FrameError("bad idle frame")
        return Frame(slots=[], **fields)
    if sync != SYNC_DATA:
        raise FrameError(f"sync {sync:02x} in a data frame")
    if variant is None:
        slot_bits, count = REPLY_BITS, REPLY_SLOTS
    else:
        slot_bits, count = variant.request_bits, variant.requests_per_frame
    low = FRAME_BITS - 32 - slot_bits * count
    if (bits >> 32) & ((1 << (low - 32)) - 1):
        raise FrameError("padding below the slots is not zero")
    slots = []
    for index in range(count):
        value = bits >> (low + slot_bits * (count - 1 - index)) & ((1 << slot_bits) - 1)
        if variant is None:
            slots.append((value >> 30, value >> 28 & 3, value & RESULT_MASK))
        else:
            zero_bits = slot_bits - 12 - variant.key_bits
            if value >> variant.key_bits & ((1 << zero_bits) - 1):
                raise FrameError(f"zero field of request slot {index} is not zero")
            slots.append((value >> (slot_bits - TAG_BITS), value >> (slot_bits - 12) & 3, value & variant.key_mask))
    return Frame(slots=slots, **fields)


def frame_words(bits, width, word_bits):
    """Split a frame into link words, first word first."""
    count = width // word_bits
    mask = (1 << word_bits) - 1
    return [bits >> (word_bits * (count - 1 - index)) & mask for index in range(count)]


def lane_nibbles(word, lanes):
    """Nibble carried by each lane in one word cycle; its bit 3 is sent first."""
    return [word >> (4 * lane) & 0xF for lane in range(lanes)]


# check values, so that every tool fails at import if a table is wrong
def _self_test():
    if crc32c(b"123456789") != 0xE3069283:
        raise RuntimeError("CRC-32C check value mismatch")
    if link_crc(b"123456789") != 0x0376E6E7:
        raise RuntimeError("link CRC-32 check value mismatch")
    if len(set(ECC_COLUMNS)) != ECC_DATA_BITS or ECC_DATA_BITS != 43:
        raise RuntimeError("result word columns are not 43 distinct bytes")


_self_test()
