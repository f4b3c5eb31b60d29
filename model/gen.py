#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import itertools
import os
import random
import shlex
import sys

import le_model as lm

DESCRIPTION = """Make a scenario folder for the top-level testbench: params.txt, bank00.hex to bank15.hex,
sram.hex, table.txt, lookups.txt and commands.txt, plus faults.txt (image faults, read by check.py)
and origin.txt (how the folder was made). The table is a full load: as many distinct random keys as
the image has slots are offered in order and the rejected ones are dropped. With --empty-table the
table starts empty and is filled by the commands, and the lookups follow the last command. Output
depends only on the arguments."""

EPILOG = """faults.txt has one fault a line: "sram ADDRESS MASK" (hex) flips the MASK bits of a result
word, "bucket BANK BUCKET BIT" (decimal) flips one bit of a bucket. table.txt lists the entries as
loaded, before the faults."""

UPDATE_CYCLE = ("change", "reinsert", "insert_new", "delete", "search", "read_slot", "bad")
HOT_UPDATE_CYCLE = ("change", "delete", "insert_same", "search", "read_slot")
# kinds that --command-kinds may name besides those of the cycles
EXTRA_KINDS = ("delete_absent", "insert_full")
ECC_FAULTS = ("result_bit", "check_bit", "double")
PARITY_FAULTS = ("key_bit", "spare_bit")
BAD_COMMAND = 9


def parse_frames(text):
    if text in ("none", ""):
        return []
    return sorted({int(item) for item in text.split(",")})


def arguments(argv):
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=EPILOG)
    parser.add_argument("out", nargs="?", help="scenario folder to write")
    parser.add_argument("--variant", choices=sorted(lm.VARIANTS), default="l2")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lookups", type=int, default=500)
    parser.add_argument("--dist", choices=("uniform", "zipf", "hot1", "hot2"), default="uniform",
                        help="hot1 is one key, hot2 two keys in different buckets of one bank")
    parser.add_argument("--hot-share", type=float, default=0.0,
                        help="with hot1 or hot2, the fraction of lookups sent to the hot keys, the others "
                             "going to loaded keys of the other banks (0 sends every lookup to them)")
    parser.add_argument("--zipf-exponent", type=float, default=0.99)
    parser.add_argument("--absent", type=float, default=0.125, help="fraction of absent keys (uniform, zipf)")
    parser.add_argument("--reserved", type=float, default=0.0, help="fraction of requests with a reserved opcode")
    parser.add_argument("--rate-mlps", type=float, help="offered rate (default 120 for l2, 75 for flow)")
    parser.add_argument("--outstanding", type=int, default=144)
    parser.add_argument("--host-ppm", type=float, default=0)
    parser.add_argument("--lane-skew-ps", type=int, default=0)
    parser.add_argument("--crc-error-frames", default="none", help="request frame indices, comma list")
    parser.add_argument("--crc-errors", type=int, default=0, help="that many request frames, drawn by seed")
    parser.add_argument("--reply-crc-error-frames", default="none", help="reply frame indices, comma list")
    parser.add_argument("--reply-crc-errors", type=int, default=0, help="that many reply frames, drawn by seed")
    parser.add_argument("--reply-crc-follows-request", action="store_true",
                        help="the host also discards the first new reply frame that answers a request of the "
                             "first bad request frame")
    parser.add_argument("--updates", type=int, default=0, help="number of table commands")
    parser.add_argument("--start-ns", type=float, default=8000,
                        help="expected time of the first request, used only to place the commands")
    parser.add_argument("--command-ns", type=float, default=19300,
                        help="expected time from one command's issue to the next over SPI, used only to place them")
    parser.add_argument("--command-kinds", default="",
                        help="comma list of command kinds cycled in place of the default cycle, from "
                             + ", ".join(UPDATE_CYCLE + EXTRA_KINDS) + " (not with hot keys)")
    parser.add_argument("--focus", type=float, default=1 / 16,
                        help="fraction of the lookups near a command that ask for its keys")
    parser.add_argument("--ecc-faults", type=int, default=0, help="result words with injected bit errors")
    parser.add_argument("--parity-faults", type=int, default=0, help="buckets with an injected bit flip")
    parser.add_argument("--empty-table", type=int, default=0, metavar="ENTRIES",
                        help="start from an empty table and insert that many keys, one more than its "
                             "ways into one bucket of bank 0 and the others into the banks in turn, then "
                             "rewrite one, delete a present and an absent key, insert the refused key "
                             "again, search and read a slot; the lookups start after the last command")
    parser.add_argument("--resets", default="", help="reset plan for the testbench, domain@when[/hold_ns] items "
                        "(see the testbench's documentation)")
    parser.add_argument("--lane-faults", default="", help="lane faults, lane@from_ns/length_ns:garbage or :stuck items")
    parser.add_argument("--pause", default="", metavar="AFTER/IDLE_NS/LENGTH_NS[/stop]",
                        help="the host holds the lookups from index AFTER on: once every earlier one is answered and "
                        "acknowledged, the link idles IDLE_NS, then the pause lasts LENGTH_NS, with the host's forwarded "
                        "clock stopped throughout with /stop (reset items at pause<ns> count from its start)")
    parser.add_argument("--crc-burst", default="", metavar="FIRST:COUNT",
                        help="that many consecutive request frames with a bad CRC, added to the others")
    parser.add_argument("--reply-crc-burst", default="", metavar="FIRST:COUNT",
                        help="that many consecutive reply frames discarded by the host, added to the others")
    parser.add_argument("--burst-limit", type=int, default=0,
                        help="bad frames among 16 that retrain a receiver (0 leaves bursts unwatched)")
    parser.add_argument("--ack-lag", type=int, default=0,
                        help="reply frames by which the host's data frames acknowledge late")
    parser.add_argument("--retrain-offer", choices=("pause", "hold", "keep"),
                        help="the host's lookup schedule across a retrain: pause while its own direction "
                             "trains (the default), hold from the assertion of an rx, tx, core or board reset "
                             "until both directions carry frames again, or keep running, so the lookups due "
                             "meanwhile follow at the link's peak")
    parser.add_argument("--reply-crc-after-retrain", default="", metavar="RETRAIN:COUNT",
                        help="the host discards the first COUNT new reply data frames of the epoch that its "
                             "RETRAIN-th reply epoch change starts (from 1), each on its first arrival")
    parser.add_argument("--room-refusals", type=int, metavar="COUNT",
                        help="check.py fails the run if the device refuses more request frames for room "
                             "(counter 0x33) than this, as the testbench counts them")
    parser.add_argument("--crossing-wait-max", type=float, metavar="NS",
                        help="check.py fails the run if a request in flight across a retrain window is answered "
                             "more than NS after it was sent, or if no request crosses such a window")
    parser.add_argument("--covers", default="", help="cases check.py must see reached, comma list of "
                        "window_error (an error reply for a request in flight across a window) and error_reuse "
                        "(a tag answered with an error, then reused by a request answered normally)")
    parser.add_argument("--batch", help="list of scenarios, one 'name arguments' a line")
    parser.add_argument("--root", help="with --batch, folder that receives the scenarios")
    parser.add_argument("--digests", help="with --batch, fail unless every file has this SHA-256")
    parser.add_argument("--write-digests", help="with --batch, write the SHA-256 of every file here")
    args = parser.parse_args(argv)
    if args.batch is None and args.out is None:
        parser.error("a scenario folder or --batch is needed")
    if args.batch is not None and args.root is None:
        parser.error("--batch needs --root")
    if args.rate_mlps is None:
        args.rate_mlps = 75.0 if args.variant == "flow" else 120.0
    if args.lookups < 1 or args.rate_mlps <= 0:
        parser.error("lookups and rate must be positive")
    if not 0 <= args.hot_share < 1 or (args.hot_share and args.dist not in ("hot1", "hot2")):
        parser.error("--hot-share lies below 1 and needs --dist hot1 or hot2")
    for burst in (args.crc_burst, args.reply_crc_burst):
        if burst and not (len(burst.split(":")) == 2 and all(part.isdigit() for part in burst.split(":"))):
            parser.error(f"burst {burst} is not FIRST:COUNT")
    after = args.reply_crc_after_retrain.split(":")
    if args.reply_crc_after_retrain and not (len(after) == 2 and all(part.isdigit() for part in after)
                                             and int(after[0]) >= 1 and 1 <= int(after[1]) <= 15):
        parser.error(f"--reply-crc-after-retrain {args.reply_crc_after_retrain} is not RETRAIN:COUNT "
                     "with RETRAIN from 1 and COUNT from 1 to 15")
    if args.room_refusals is not None and args.room_refusals < 0:
        parser.error("--room-refusals must not be negative")
    if args.crossing_wait_max is not None and not 0 < args.crossing_wait_max < float("inf"):
        parser.error("--crossing-wait-max must be a positive time in ns")
    kinds = [kind for kind in args.command_kinds.split(",") if kind]
    if any(kind not in UPDATE_CYCLE + EXTRA_KINDS for kind in kinds) or (kinds and args.dist.startswith("hot")):
        parser.error(f"--command-kinds {args.command_kinds} not understood")
    if args.reply_crc_follows_request and args.crc_error_frames in ("none", "") and not args.crc_errors \
            and not args.crc_burst:
        parser.error("--reply-crc-follows-request needs a bad request frame")
    pause = args.pause.split("/")
    if args.pause and not (len(pause) in (3, 4) and all(part.isdigit() for part in pause[:3])
                           and 0 < int(pause[0]) < args.lookups and int(pause[2]) > 0
                           and pause[3:] in ([], ["stop"])):
        parser.error(f"--pause {args.pause} is not AFTER/IDLE_NS/LENGTH_NS[/stop] with AFTER below the lookups")
    if not 0 <= args.ack_lag <= 15 or args.burst_limit < 0:
        parser.error("--ack-lag must lie in 0 to 15 and --burst-limit must not be negative")
    if args.empty_table:
        ways = lm.VARIANTS[args.variant].ways
        if args.updates or args.ecc_faults or args.parity_faults or args.dist != "uniform":
            parser.error("--empty-table takes no --updates, faults or hot keys")
        if args.empty_table < ways + lm.BANKS:
            parser.error(f"--empty-table needs at least {ways + lm.BANKS} entries for {args.variant}")
        if args.lookups < args.empty_table + 2:
            parser.error("--empty-table needs a lookup of every command key and of absent keys")
    return args


class Scenario:
    def __init__(self, args):
        self.args = args
        self.variant = lm.VARIANTS[args.variant]
        self.random = {name: random.Random(f"{args.seed}/{name}")
                       for name in ("table", "lookups", "commands", "faults", "frames")}
        self.used_keys = set()
        self.stats = {}

    def fresh_key(self, generator):
        while True:
            key = generator.getrandbits(self.variant.key_bits)
            if key not in self.used_keys:
                self.used_keys.add(key)
                return key

    # full table load
    def load_table(self):
        generator = self.random["table"]
        self.table = lm.Table(self.variant)
        self.loaded = []
        rejected = 0
        for _ in range(self.variant.slots):
            key = self.fresh_key(generator)
            result = generator.getrandbits(lm.RESULT_BITS)
            response = self.table.insert(key, result)
            if response.code == lm.RC_OK:
                self.loaded.append((key, response.slot))
            else:
                rejected += 1
        self.initial_entries = sorted(self.table.entries())
        self.shadow = lm.Table(self.variant, [list(bank) for bank in self.table.buckets], list(self.table.sram))
        self.stats["keys offered"] = self.variant.slots
        self.stats["keys loaded"] = len(self.loaded)
        self.stats["inserts rejected"] = rejected

    def empty_table(self):
        self.table = lm.Table(self.variant)
        self.loaded = []
        self.initial_entries = []
        self.shadow = lm.Table(self.variant)
        self.stats["keys loaded"] = 0

    # hot keys
    def pick_hot_keys(self):
        generator = self.random["lookups"]
        if self.args.dist == "hot1":
            self.hot = [generator.choice(self.loaded)[0]]
        elif self.args.dist == "hot2":
            first = generator.choice(self.loaded)[0]
            bank, bucket = lm.locate(self.variant, first)
            places = {key: lm.locate(self.variant, key) for key, _ in self.loaded}
            partners = [key for key, (other_bank, other_bucket) in places.items()
                        if other_bank == bank and other_bucket != bucket]
            self.hot = [first, generator.choice(partners)]
        else:
            self.hot = []

    # image faults, kept away from every command
    def pick_faults(self):
        generator = self.random["faults"]
        hot_buckets = {lm.locate(self.variant, key) for key in self.hot}
        candidates = [item for item in self.loaded
                      if lm.split_slot(self.variant, item[1])[:2] not in hot_buckets]
        generator.shuffle(candidates)
        self.faults = []
        self.fault_keys = []
        self.fault_buckets = set()
        for index in range(self.args.ecc_faults + self.args.parity_faults):
            key, slot = candidates[index]
            bank, bucket, way = lm.split_slot(self.variant, slot)
            self.fault_keys.append(key)
            self.fault_buckets.add((bank, bucket))
            if index < self.args.ecc_faults:
                kind = ECC_FAULTS[index % len(ECC_FAULTS)]
                if kind == "result_bit":
                    mask = 1 << generator.randrange(lm.RESULT_BITS)
                elif kind == "check_bit":
                    mask = 1 << (lm.RESULT_BITS + generator.randrange(8))
                else:
                    mask = sum(1 << bit for bit in generator.sample(range(36), 2))
                self.faults.append(("sram", slot, mask))
            else:
                kind = PARITY_FAULTS[(index - self.args.ecc_faults) % len(PARITY_FAULTS)]
                if kind == "key_bit":
                    bit = self.variant.way_bits * way + generator.randrange(self.variant.key_bits)
                else:
                    bit = self.variant.way_bits * way + self.variant.key_bits + 1 + \
                        generator.randrange(self.variant.way_bits - self.variant.key_bits - 2)
                self.faults.append(("bucket", (bank, bucket), bit))
            self.stats[f"fault {kind}"] = self.stats.get(f"fault {kind}", 0) + 1

    # table commands
    def present_key(self, generator, full_bucket=False):
        """A random (slot, key) of the current table, away from the faults."""
        while True:
            slot = generator.randrange(self.variant.slots)
            bank, bucket, way = lm.split_slot(self.variant, slot)
            if (bank, bucket) in self.fault_buckets:
                continue
            ways = [lm.way_fields(self.variant, word)
                    for word in lm.bucket_ways(self.variant, self.shadow.buckets[bank][bucket])]
            if ways[way][0] and (not full_bucket or all(valid for valid, _, _ in ways)):
                return slot, ways[way][1]

    def key_in_bucket(self, generator, bank, bucket):
        while True:
            key = generator.getrandbits(self.variant.key_bits)
            if key not in self.used_keys and lm.locate(self.variant, key) == (bank, bucket):
                self.used_keys.add(key)
                return key

    def safe_fresh_key(self, generator):
        while True:
            key = self.fresh_key(generator)
            if lm.locate(self.variant, key) not in self.fault_buckets:
                return key

    def make_commands(self):
        generator = self.random["commands"]
        kinds = [kind for kind in self.args.command_kinds.split(",") if kind]
        cycle = itertools.cycle(HOT_UPDATE_CYCLE if self.hot else kinds or UPDATE_CYCLE)
        self.commands = []
        groups = []
        while len(self.commands) < self.args.updates:
            kind = next(cycle)
            result = generator.getrandbits(lm.RESULT_BITS)
            target = self.hot[len(groups) // len(HOT_UPDATE_CYCLE) % len(self.hot)] if self.hot else None
            if kind == "change":
                key = target if target is not None else self.present_key(generator)[1]
                group = [(lm.CMD_INSERT, key, result, 0)]
            elif kind == "reinsert":
                slot, key = self.present_key(generator, full_bucket=True)
                bank, bucket, _ = lm.split_slot(self.variant, slot)
                group = [(lm.CMD_DELETE, key, 0, 0),
                         (lm.CMD_INSERT, self.key_in_bucket(generator, bank, bucket), result, 0)]
            elif kind == "insert_new":
                group = [(lm.CMD_INSERT, self.safe_fresh_key(generator), result, 0)]
            elif kind == "delete":
                key = target if target is not None else self.present_key(generator)[1]
                group = [(lm.CMD_DELETE, key, 0, 0)]
            elif kind == "delete_absent":
                group = [(lm.CMD_DELETE, self.safe_fresh_key(generator), 0, 0)]
            elif kind == "insert_full":
                slot, _ = self.present_key(generator, full_bucket=True)
                bank, bucket, _ = lm.split_slot(self.variant, slot)
                group = [(lm.CMD_INSERT, self.key_in_bucket(generator, bank, bucket), result, 0)]
            elif kind == "insert_same":
                group = [(lm.CMD_INSERT, target, result, 0)]
            elif kind == "search":
                key = target if target is not None else self.present_key(generator)[1]
                group = [(lm.CMD_SEARCH, key, 0, 0)]
            elif kind == "read_slot":
                if target is not None and self.shadow.search(target).code == lm.RC_OK:
                    slot = self.shadow.search(target).slot
                else:
                    slot = self.present_key(generator)[0]
                group = [(lm.CMD_READ_SLOT, 0, 0, slot)]
            else:
                group = [(BAD_COMMAND, 0, 0, 0)]
            group = group[:self.args.updates - len(self.commands)]
            keys = []
            for op, key, value, slot in group:
                if op == lm.CMD_READ_SLOT:
                    bank, bucket, way = lm.split_slot(self.variant, slot)
                    key = lm.way_fields(self.variant, lm.bucket_ways(
                        self.variant, self.shadow.buckets[bank][bucket])[way])[1]
                if op in (lm.CMD_INSERT, lm.CMD_DELETE, lm.CMD_SEARCH, lm.CMD_READ_SLOT):
                    keys.append(key)
                self.shadow.execute(op, key, value, slot)
                self.commands.append((op, key, value, slot))
            groups.append((group, keys))
            self.stats[f"command {kind}"] = self.stats.get(f"command {kind}", 0) + 1

        # spread over the lookups, a group's commands issued back to back
        span = self.args.lookups * 1000.0 / self.args.rate_mlps
        self.command_times = []
        self.focus_windows = []
        expected = self.args.start_ns
        for index, (group, keys) in enumerate(groups):
            not_before = int(self.args.start_ns + (index + 1) * span / (len(groups) + 1))
            expected = max(expected, not_before)
            self.command_times += [not_before] * len(group)
            end = expected + self.args.command_ns * len(group)
            self.focus_windows.append((expected, end, keys))
            expected = end

    # commands that fill an empty table
    def key_in_bank(self, generator, bank, avoid):
        while True:
            key = self.fresh_key(generator)
            place = lm.locate(self.variant, key)
            if place[0] == bank and place != avoid:
                return key
            self.used_keys.discard(key)

    def make_table_commands(self):
        generator = self.random["commands"]
        ways = self.variant.ways
        first = self.key_in_bank(generator, 0, None)
        full_bucket = lm.locate(self.variant, first)
        bucket_keys = [first] + [self.key_in_bucket(generator, *full_bucket) for _ in range(ways)]
        spread = [self.key_in_bank(generator, (index + 1) % lm.BANKS, full_bucket)
                  for index in range(self.args.empty_table - ways - 1)]
        absent = self.fresh_key(generator)

        def insert(key):
            return (lm.CMD_INSERT, key, generator.getrandbits(lm.RESULT_BITS), 0)

        commands = [insert(key) for key in bucket_keys[:ways] + spread]
        commands.append(insert(bucket_keys[ways]))
        commands.append(insert(spread[0]))
        commands.append((lm.CMD_DELETE, bucket_keys[1], 0, 0))
        commands.append((lm.CMD_DELETE, spread[1], 0, 0))
        commands.append((lm.CMD_DELETE, absent, 0, 0))
        commands.append(insert(bucket_keys[ways]))
        commands.append((lm.CMD_SEARCH, spread[2], 0, 0))
        commands.append((lm.CMD_READ_SLOT, 0, 0, lm.slot_index(self.variant, *full_bucket, 1)))

        self.commands = []
        for op, key, value, slot in commands:
            response = self.shadow.execute(op, key, value, slot)
            self.commands.append((op, key, value, slot))
            name = {lm.CMD_INSERT: "insert", lm.CMD_DELETE: "delete", lm.CMD_SEARCH: "search",
                    lm.CMD_READ_SLOT: "read_slot"}[op]
            outcome = f"command {name} code {response.code}"
            self.stats[outcome] = self.stats.get(outcome, 0) + 1
        self.command_times = [0] * len(self.commands)
        self.focus_windows = []
        self.command_keys = bucket_keys + spread + [absent]

    # every command key at least once, then command keys and absent keys at random
    def make_empty_table_lookups(self):
        generator = self.random["lookups"]
        keys = list(self.command_keys)
        kinds = {"command key": len(keys), "absent": 0}
        while len(keys) < self.args.lookups:
            if generator.random() < self.args.absent:
                keys.append(self.fresh_key(generator))
                kinds["absent"] += 1
            else:
                keys.append(generator.choice(self.command_keys))
                kinds["command key"] += 1
        generator.shuffle(keys)
        self.lookups = [(lm.OP_LOOKUP, key) for key in keys]
        for name, value in kinds.items():
            self.stats[f"lookups {name}"] = value

    # requests
    def make_lookups(self):
        generator = self.random["lookups"]
        count = self.args.lookups
        loaded_keys = [key for key, _ in self.loaded]
        if self.args.dist == "zipf":
            ranked = list(loaded_keys)
            generator.shuffle(ranked)
            weights = list(itertools.accumulate(1.0 / rank ** self.args.zipf_exponent
                                                for rank in range(1, len(ranked) + 1)))

        keys = []
        kinds = {"hot": 0} if self.hot else {"loaded": 0, "absent": 0}
        if self.args.hot_share:
            hot_banks = {lm.locate(self.variant, key)[0] for key in self.hot}
            others = [key for key in loaded_keys if lm.locate(self.variant, key)[0] not in hot_banks]
            kinds["other bank"] = 0
        hot_sent = 0
        for index in range(count):
            if self.hot and self.args.hot_share and generator.random() >= self.args.hot_share:
                keys.append(generator.choice(others))
                kinds["other bank"] += 1
                continue
            if self.hot:
                keys.append(self.hot[hot_sent % len(self.hot)])
                hot_sent += 1
                kinds["hot"] += 1
                continue
            if generator.random() < self.args.absent:
                keys.append(self.fresh_key(generator))
                kinds["absent"] += 1
            elif self.args.dist == "zipf":
                keys.append(ranked[bisect.bisect_right(weights, generator.random() * weights[-1])])
                kinds["loaded"] += 1
            else:
                keys.append(generator.choice(loaded_keys))
                kinds["loaded"] += 1

        # keys of the commands near their expected time
        for start, end, targets in self.focus_windows:
            if not targets or self.hot:
                continue
            first = int((start - self.args.start_ns) * self.args.rate_mlps / 1000.0)
            last = min(count, int((end - self.args.start_ns) * self.args.rate_mlps / 1000.0) + 1)
            for index in range(max(0, first), last):
                if generator.random() < self.args.focus:
                    keys[index] = generator.choice(targets)
                    kinds["command key"] = kinds.get("command key", 0) + 1

        # every faulty entry is asked for at a few places
        for key in self.fault_keys:
            for _ in range(min(4, count)):
                keys[generator.randrange(count)] = key
                kinds["fault key"] = kinds.get("fault key", 0) + 1

        opcodes = []
        for _ in range(count):
            if generator.random() < self.args.reserved:
                opcodes.append(generator.choice((2, 3)))
                kinds["reserved opcode"] = kinds.get("reserved opcode", 0) + 1
            else:
                opcodes.append(lm.OP_LOOKUP)
        self.lookups = list(zip(opcodes, keys))
        for name, value in kinds.items():
            self.stats[f"lookups {name}"] = value

    def crc_frames(self):
        generator = self.random["frames"]
        request_frames = max(2, self.args.lookups // self.variant.requests_per_frame)
        reply_frames = max(2, self.args.lookups // lm.REPLY_SLOTS)
        requests = parse_frames(self.args.crc_error_frames)
        if self.args.crc_errors:
            requests = sorted(generator.sample(range(1, request_frames), min(self.args.crc_errors, request_frames - 1)))
        replies = parse_frames(self.args.reply_crc_error_frames)
        if self.args.reply_crc_errors:
            replies = sorted(generator.sample(range(1, reply_frames), min(self.args.reply_crc_errors, reply_frames - 1)))
        return add_burst(requests, self.args.crc_burst), add_burst(replies, self.args.reply_crc_burst)

    # files
    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        variant = self.variant
        key_digits = (variant.key_bits + 3) // 4
        requests, replies = self.crc_frames()

        def frames(items):
            return ",".join(str(item) for item in items) if items else "none"

        params = [("variant", variant.name), ("seed", self.args.seed), ("rate_mlps", number(self.args.rate_mlps)),
                  ("outstanding", self.args.outstanding), ("host_ppm", number(self.args.host_ppm)),
                  ("lane_skew_ps", self.args.lane_skew_ps), ("crc_error_frames", frames(requests)),
                  ("reply_crc_error_frames", frames(replies)), ("lookups", self.args.lookups)]
        if self.args.empty_table:
            params.append(("lookups_after_commands", 1))
        if self.args.reply_crc_follows_request:
            params.append(("reply_crc_follows_request", 1))
        for name in ("resets", "lane_faults", "pause", "ack_lag", "burst_limit", "retrain_offer",
                     "reply_crc_after_retrain", "covers"):
            if getattr(self.args, name):
                params.append((name, getattr(self.args, name)))
        if self.args.room_refusals is not None:
            params.append(("room_refusals", self.args.room_refusals))
        if self.args.crossing_wait_max is not None:
            params.append(("crossing_wait_max", number(self.args.crossing_wait_max)))
        write_lines(folder, "params.txt", (f"{name} {value}" for name, value in params))

        image = lm.Table(variant, [list(bank) for bank in self.table.buckets], list(self.table.sram))
        lm.apply_faults(image, self.faults)
        for bank in range(lm.BANKS):
            write_lines(folder, f"bank{bank:02d}.hex", (f"{bucket:072x}" for bucket in image.buckets[bank]))
        write_lines(folder, "sram.hex", (f"{word:09x}" for word in image.sram))
        write_lines(folder, "table.txt", (f"{slot:04x} {key:0{key_digits}x} {result:07x}"
                                          for slot, key, result in self.initial_entries))
        write_lines(folder, "lookups.txt", (f"{opcode:02x} {key:0{key_digits}x}" for opcode, key in self.lookups))
        write_lines(folder, "commands.txt", (f"{time} {op} {key:0{key_digits}x} {result:07x} {slot:04x}"
                                             for time, (op, key, result, slot)
                                             in zip(self.command_times, self.commands)))
        write_lines(folder, "faults.txt", (format_fault(fault) for fault in self.faults))
        origin = ["generated by model/gen.py, do not edit",
                  "arguments " + canonical_arguments(self.args),
                  f"distribution {self.args.dist}"]
        origin += [f"{name} {value}" for name, value in self.stats.items()]
        write_lines(folder, "origin.txt", origin)


# options added later are listed only when given, so earlier scenarios keep their origin.txt
def canonical_arguments(args):
    skip = ("out", "batch", "root", "digests", "write_digests")
    later = ("empty_table", "resets", "lane_faults", "crc_burst", "reply_crc_burst", "burst_limit", "ack_lag",
             "covers", "hot_share", "command_kinds", "reply_crc_follows_request", "pause", "retrain_offer",
             "reply_crc_after_retrain", "room_refusals", "crossing_wait_max")

    def given(name, value):
        return value is not None if name in ("room_refusals", "crossing_wait_max") else bool(value)

    return " ".join(f"--{name.replace('_', '-')} {value}" for name, value in vars(args).items()
                    if name not in skip and (name not in later or given(name, value)))


def add_burst(frames, burst):
    if not burst:
        return frames
    first, count = (int(part) for part in burst.split(":"))
    return sorted(set(frames) | set(range(first, first + count)))


def number(value):
    return str(int(value)) if float(value).is_integer() else str(value)


def format_fault(fault):
    if fault[0] == "sram":
        return f"sram {fault[1]:04x} {fault[2]:09x}"
    (bank, bucket), bit = fault[1], fault[2]
    return f"bucket {bank} {bucket} {bit}"


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def generate(argv):
    args = arguments(argv)
    scenario = Scenario(args)
    if args.empty_table:
        scenario.empty_table()
    else:
        scenario.load_table()
    scenario.pick_hot_keys()
    scenario.pick_faults()
    if args.empty_table:
        scenario.make_table_commands()
        scenario.make_empty_table_lookups()
    else:
        scenario.make_commands()
        scenario.make_lookups()
    scenario.write(args.out)
    return scenario


def file_digests(root, names):
    rows = []
    for name in names:
        folder = os.path.join(root, name)
        for file in sorted(os.listdir(folder)):
            with open(os.path.join(folder, file), "rb") as handle:
                rows.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {name}/{file}")
    return rows


def run_batch(args):
    names = []
    with open(args.batch) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, *rest = shlex.split(line)
            scenario = generate([os.path.join(args.root, name)] + rest)
            names.append(name)
            print(f"{name}: {scenario.stats['keys loaded']} keys loaded, {len(scenario.lookups)} lookups, "
                  f"{len(scenario.commands)} commands")
    if not names:
        print(f"FAIL {args.batch} lists no scenario")
        return 1
    rows = file_digests(args.root, names)
    if args.write_digests:
        write_lines(os.path.dirname(args.write_digests) or ".", os.path.basename(args.write_digests), rows)
    if args.digests:
        with open(args.digests) as handle:
            expected = [line.rstrip("\n") for line in handle if line.strip()]
        if expected != rows:
            for line in sorted(set(expected) ^ set(rows))[:20]:
                print("differs:", line)
            print(f"FAIL generated scenarios do not match {args.digests}")
            return 1
        print(f"{len(rows)} files match {args.digests}")
    return 0


def main(argv):
    args = arguments(argv)
    if args.batch:
        return run_batch(args)
    scenario = generate(argv)
    for name, value in scenario.stats.items():
        print(f"{name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
