import os
import subprocess
import sys
from dataclasses import dataclass
from functools import lru_cache

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MISS = 1
HIT = 2
ERROR = 3

GOOD = "good"
CORRECTED = "corrected"
CHECK_BIT = "check bit"
UNCORRECTABLE = "uncorrectable"

RESULT_MASK = (1 << 28) - 1
SRAM_WORDS = 32768


@dataclass(frozen=True)
class Image:
    name: str
    key_bits: int
    ways: int
    way_bits: int
    key_bytes: int
    slot_bits: int
    request_bits: int
    requests: int
    valid_bit: int
    parity_bit: int
    spare_high: int
    spare_low: int

    @property
    def key_mask(self):
        return (1 << self.key_bits) - 1

    @property
    def slots(self):
        return 1 << self.slot_bits


L2 = Image("l2", 60, 4, 72, 8, 15, 80, 11, 71, 60, 70, 61)
FLOW = Image("flow", 104, 2, 144, 13, 14, 128, 7, 143, 104, 142, 105)
IMAGES = {"l2": L2, "flow": FLOW}


def popcount(value):
    return bin(value).count("1")


def field(value, high, low):
    return value >> low & ((1 << (high - low + 1)) - 1)


def reflect(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


# crc, one bit at a time
def crc32c(data):
    register = 0xFFFFFFFF
    for byte in data:
        for bit in range(8):
            feedback = (register >> 31) ^ (byte >> bit & 1)
            register = (register << 1) & 0xFFFFFFFF
            if feedback:
                register ^= 0x1EDC6F41
    return reflect(register, 32) ^ 0xFFFFFFFF


def link_crc(value, width):
    register = 0xFFFFFFFF
    for position in reversed(range(width)):
        feedback = (register >> 31) ^ (value >> position & 1)
        register = (register << 1) & 0xFFFFFFFF
        if feedback:
            register ^= 0x04C11DB7
    return register


# placement
def place(image, key):
    value = crc32c(key.to_bytes(image.key_bytes, "big"))
    return field(value, 3, 0), field(value, 12, 4)


def slot_of(image, bank, bucket, way):
    way_digits = image.slot_bits - 13
    return int(f"{bank:04b}{bucket:09b}{way:0{way_digits}b}", 2)


def slot_parts(image, slot):
    text = f"{slot:0{image.slot_bits}b}"
    return int(text[:4], 2), int(text[4:13], 2), int(text[13:], 2)


# keys of the first bucket to collect three more than it holds, counting up from start
@lru_cache(maxsize=None)
def crowded_keys(image, start=0):
    seen = {}
    key = start
    while True:
        keys = seen.setdefault(place(image, key), [])
        keys.append(key)
        if len(keys) == image.ways + 3:
            return tuple(keys)
        key += 1


# ways and buckets
def way_word(image, key):
    parity = (1 + popcount(key)) % 2
    return 1 << image.valid_bit | parity << image.parity_bit | key


def bucket_value(image, words):
    return sum(word << (image.way_bits * way) for way, word in enumerate(words))


def bucket_words(image, value):
    return [field(value, image.way_bits * (way + 1) - 1, image.way_bits * way) for way in range(image.ways)]


def way_valid(image, word):
    return word >> image.valid_bit & 1


def way_key(image, word):
    return field(word, image.key_bits - 1, 0)


def way_parity_ok(image, word):
    covered = way_valid(image, word) + popcount(way_key(image, word)) + (word >> image.parity_bit & 1)
    return covered % 2 == 0


def bucket_lookup(image, words, key):
    if not all(way_parity_ok(image, word) for word in words):
        return ERROR, None
    for way, word in enumerate(words):
        if way_valid(image, word) and way_key(image, word) == key:
            return HIT, way
    return MISS, None


# result word code
def weight3_bytes():
    return [value for value in range(256) if popcount(value) == 3]


def pairs_below(width):
    return sorted(1 << high | 1 << low for high in range(width) for low in range(high))


def document_columns():
    result_columns = [0x40 | pair for pair in pairs_below(6)] + [0x80 | pair for pair in pairs_below(6)][:13]
    return result_columns + weight3_bytes()[:15]


class Code:
    def __init__(self, columns):
        self.columns = list(columns)
        # data bit i is result bit i below 28 and slot bit i - 28 above
        self.masks = [sum(1 << bit for bit, column in enumerate(self.columns) if column >> position & 1)
                      for position in range(8)]

    def check_bits(self, slot, result):
        data = slot << 28 | result
        return sum((popcount(data & mask) & 1) << position for position, mask in enumerate(self.masks))

    def word(self, slot, result):
        return (~self.check_bits(slot, result) & 0xFF) << 28 | result

    def decode(self, slot, word):
        result = word & RESULT_MASK
        if self.word(slot, result) == word:
            return GOOD, result

        # every single-bit change of the word
        for bit in range(36):
            trial = word ^ (1 << bit)
            if self.word(slot, trial & RESULT_MASK) == trial:
                if bit < 28:
                    return CORRECTED, trial & RESULT_MASK
                return CHECK_BIT, result
        return UNCORRECTABLE, 0


# table
class ReferenceTable:
    def __init__(self, image, code, buckets=None, sram=None):
        self.image = image
        self.code = code
        self.buckets = buckets if buckets is not None else {}
        self.sram = sram if sram is not None else {}

    def words(self, bank, bucket):
        return self.buckets.get((bank, bucket), [0] * self.image.ways)

    def bucket(self, bank, bucket):
        return bucket_value(self.image, self.words(bank, bucket))

    def word_at(self, slot):
        if slot not in self.sram:
            self.sram[slot] = self.code.word(slot, 0)
        return self.sram[slot]

    def find(self, key):
        bank, bucket = place(self.image, key)
        words = self.words(bank, bucket)
        matches = [way for way, word in enumerate(words)
                   if way_valid(self.image, word) and way_key(self.image, word) == key]
        free = [way for way, word in enumerate(words) if not way_valid(self.image, word)]
        return bank, bucket, matches, free

    def write_way(self, bank, bucket, way, word):
        words = list(self.words(bank, bucket))
        words[way] = word
        self.buckets[(bank, bucket)] = words

    def insert(self, key, result):
        bank, bucket, matches, free = self.find(key)
        chosen = (matches or free)[:1]
        if not chosen:
            return {"code": 1}
        slot = slot_of(self.image, bank, bucket, chosen[0])
        self.write_way(bank, bucket, chosen[0], way_word(self.image, key))
        self.sram[slot] = self.code.word(slot, result)
        return {"code": 0, "slot": slot}

    def delete(self, key):
        bank, bucket, matches, _ = self.find(key)
        if not matches:
            return {"code": 2}
        self.write_way(bank, bucket, matches[0], 0)
        return {"code": 0, "slot": slot_of(self.image, bank, bucket, matches[0])}

    def search(self, key):
        bank, bucket, matches, _ = self.find(key)
        if not matches:
            return {"code": 2}
        slot = slot_of(self.image, bank, bucket, matches[0])
        kind, result = self.code.decode(slot, self.word_at(slot))
        if kind == UNCORRECTABLE:
            return {"code": 3}
        return {"code": 0, "valid": 1, "slot": slot, "key": key, "result": result}

    def read_slot(self, slot):
        if slot >= self.image.slots:
            return {"code": 4}
        bank, bucket, way = slot_parts(self.image, slot)
        word = self.words(bank, bucket)[way]
        if not way_valid(self.image, word):
            return {"code": 0, "valid": 0}
        kind, result = self.code.decode(slot, self.word_at(slot))
        if kind == UNCORRECTABLE:
            return {"code": 3}
        return {"code": 0, "valid": 1, "key": way_key(self.image, word), "result": result}

    def clear(self):
        self.buckets = {}
        return {"code": 0}

    def execute(self, op, key=0, result=0, slot=0):
        if op == 1:
            return self.insert(key, result)
        if op == 2:
            return self.delete(key)
        if op == 3:
            return self.search(key)
        if op == 4:
            return self.read_slot(slot)
        if op == 5:
            return self.clear()
        return {"code": 4}

    def lookup(self, opcode, key):
        if opcode == 0:
            return None
        if opcode != 1:
            return ERROR, 0
        bank, bucket = place(self.image, key)
        status, way = bucket_lookup(self.image, self.words(bank, bucket), key)
        if status != HIT:
            return status, 0
        slot = slot_of(self.image, bank, bucket, way)
        kind, result = self.code.decode(slot, self.word_at(slot))
        if kind == UNCORRECTABLE:
            return ERROR, 0
        return HIT, result

    def entries(self):
        for (bank, bucket), words in sorted(self.buckets.items()):
            for way, word in enumerate(words):
                if way_valid(self.image, word):
                    slot = slot_of(self.image, bank, bucket, way)
                    yield slot, way_key(self.image, word), self.code.decode(slot, self.word_at(slot))[1]


# scenario and log folders
def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.writelines(f"{line}\n" for line in lines)


def read_lines(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [line.split() for line in handle if line.strip()]


def write_scenario(folder, table, lookups, commands, params=None):
    image = table.image
    os.makedirs(folder, exist_ok=True)
    values = {"variant": image.name, "seed": 1, "rate_mlps": 12, "outstanding": 144, "host_ppm": 0,
              "lane_skew_ps": 0, "crc_error_frames": "none", "reply_crc_error_frames": "none",
              "lookups": len(lookups)}
    values.update(params or {})
    write_lines(folder, "params.txt", (f"{name} {value}" for name, value in values.items()))
    for bank in range(16):
        write_lines(folder, f"bank{bank:02d}.hex", (f"{table.bucket(bank, bucket):072x}" for bucket in range(512)))
    write_lines(folder, "sram.hex", (f"{table.word_at(slot):09x}" for slot in range(SRAM_WORDS)))
    write_lines(folder, "table.txt", (f"{slot:04x} {key:x} {result:07x}" for slot, key, result in table.entries()))
    write_lines(folder, "lookups.txt", (f"{opcode:02x} {key:x}" for opcode, key in lookups))
    write_lines(folder, "commands.txt", (f"{time} {op} {key:x} {result:07x} {slot:04x}"
                                         for time, op, key, result, slot in commands))
    write_lines(folder, "faults.txt", [])


def read_scenario(folder, code):
    params = dict(read_lines(folder, "params.txt"))
    image = IMAGES[params["variant"]]
    buckets = {}
    for bank in range(16):
        rows = read_lines(folder, f"bank{bank:02d}.hex")
        assert len(rows) == 512 and all(len(text) == 72 for text, in rows)
        for bucket, (text,) in enumerate(rows):
            if int(text, 16):
                buckets[(bank, bucket)] = bucket_words(image, int(text, 16))
    rows = read_lines(folder, "sram.hex")
    assert len(rows) == SRAM_WORDS and all(len(text) == 9 for text, in rows)
    sram = {slot: int(text, 16) for slot, (text,) in enumerate(rows)}
    table = ReferenceTable(image, code, buckets, sram)
    lookups = [(int(opcode, 16), int(key, 16)) for opcode, key in read_lines(folder, "lookups.txt")]
    commands = [(float(time), int(op), int(key, 16), int(result, 16), int(slot, 16))
                for time, op, key, result, slot in read_lines(folder, "commands.txt")]
    return params, table, lookups, commands


# each lookup sees the table version current at its send time
def run_log(params, table, lookups, commands, start_ns=8000.0, latency_ns=800.0, command_ns=1000.0):
    period = 1000.0 / float(params["rate_mlps"])
    command_rows = []
    done = -1.0
    for index, (not_before, op, key, result, slot) in enumerate(commands):
        start = max(not_before, done) + 0.5
        done = start + command_ns
        command_rows.append((index, start, done, op, key, result, slot))

    replies = []
    pending = list(command_rows)
    outcomes = []
    for index, (opcode, key) in enumerate(lookups):
        send = start_ns + index * period
        while pending and pending[0][2] <= send:
            outcomes.append(run_command(table, pending.pop(0)))
        status, result = table.lookup(opcode, key)
        replies.append((index, index % 1024, status, result, send, send + latency_ns))
    for row in pending:
        outcomes.append(run_command(table, row))
    return replies, outcomes


def run_command(table, row):
    index, start, done, op, key, result, slot = row
    response = table.execute(op, key, result, slot)
    full = {"code": 0, "valid": 0, "slot": 0, "key": 0, "result": 0}
    full.update(response)
    return (index, start, done, full["code"], full["valid"], full["slot"], full["key"], full["result"])


# replies are (index, tag, status, result, send, reply) with the frame acknowledged 50 ns after the
# send, or carry the acknowledgement time as a seventh item; the table is the one after the commands
def write_log(folder, params, replies, outcomes, table, summary=None, windows=()):
    os.makedirs(folder, exist_ok=True)
    rows = [reply if len(reply) == 7 else (*reply, reply[4] + 50.0) for reply in replies]
    write_lines(folder, "replies.txt", (f"{index} {tag} {status} {result:07x} {send:.1f} {reply:.1f} {acked:.1f}"
                                        if acked >= 0 else f"{index} {tag} {status} {result:07x} {send:.1f} {reply:.1f} -1"
                                        for index, tag, status, result, send, reply, acked in rows))
    write_lines(folder, "windows.txt", (f"{kind} {start:.1f} {end:.1f} {int(retrain)}"
                                        for kind, start, end, retrain in windows))
    write_lines(folder, "banks.hex", (f"{table.bucket(bank, bucket):072x}" for bank in range(16) for bucket in range(512)))
    write_lines(folder, "sram.hex", (f"{table.word_at(slot):09x}" for slot in range(SRAM_WORDS)))
    write_lines(folder, "commands_out.txt",
                (f"{index} {start:.1f} {done:.1f} {code} {valid} {slot:04x} {key:x} {result:07x}"
                 for index, start, done, code, valid, slot, key, result in outcomes))
    injected = sum(len(params[name].split(",")) for name in ("crc_error_frames", "reply_crc_error_frames")
                   if params[name] != "none")
    latencies = [reply[5] - reply[4] for reply in replies]
    values = {"lookups_sent": len(replies), "replies": len(replies), "rate_mlps": params["rate_mlps"],
              "latency_max_ns": f"{max(latencies):.1f}", "latency_p99_ns": f"{max(latencies):.1f}",
              "crc_errors_injected": injected, "replays_seen": injected, "reply_errors_retrained": 0,
              "sim_end_ns": f"{max(reply[5] for reply in replies) + 100:.1f}", "result": "pass"}
    values.update(summary or {})
    write_lines(folder, "summary.txt", (f"{name} {value}" for name, value in values.items()))


def run_script(name, *arguments):
    return subprocess.run([sys.executable, os.path.join(MODEL, name), *map(str, arguments)],
                          capture_output=True, text=True, timeout=600)
