#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys

import le_model as lm

DESCRIPTION = """Check a testbench log folder against its scenario folder with the model. Every lookup
must be answered exactly once with the status and result of a table version that could have been
current between its send and reply times: version k (after command k) counts when command k started
before the reply and command k+1 finished after the send. Commands run one at a time and must
match exactly. When params.txt sets lookups_after_commands, every lookup must also have been sent
after the last command was done. A reply with status error and a zero result is also taken when the
request was in flight across a reset or retrain window of windows.txt (sent before the window ended,
answered after it started). A request whose frame the device had acknowledged before a retrain window
ended was taken in the old epoch, so after that window it may only be answered with status error.
When params.txt sets crossing_wait_max, every request in flight across a retrain window must be
answered within that many ns of its send time, and at least one request must cross such a window.
The bucket RAMs and SRAM A, as read back at the end of the run, must hold the table after the last
command. Exits 1 on any mismatch, missing or duplicate line, unparsed line or missing file."""

EPILOG = """Log formats, one record a line, fields separated by spaces. replies.txt: index tag status
result send_ns reply_ns acked_ns (index, tag and status decimal, result hex, times decimal ns,
acked_ns -1 when the request's frame was not acknowledged before its reply).
commands_out.txt: index start_ns done_ns code valid slot key result (index, code and valid decimal,
times decimal ns, slot, key and result hex). windows.txt: kind start_ns end_ns retrain (retrain 1 or
0). banks.hex: 8,192 buckets of 72 hex digits in bank order, sram.hex: 32,768 words of 9 hex digits,
both as read back at the end. summary.txt: name value."""

DEC = r"(\d+)"
HEX = r"([0-9a-fA-F]+)"
TIME = r"(\d+(?:\.\d+)?)"
SUMMARY_KEYS = ("lookups_sent", "replies", "rate_mlps", "latency_max_ns", "latency_p99_ns",
                "crc_errors_injected", "replays_seen", "reply_errors_retrained", "sim_end_ns", "result")
PARAM_KEYS = ("variant", "seed", "rate_mlps", "outstanding", "host_ppm", "lane_skew_ps",
              "crc_error_frames", "reply_crc_error_frames", "lookups")
OPTIONAL_PARAM_KEYS = ("lookups_after_commands", "resets", "lane_faults", "pause", "ack_lag", "burst_limit", "covers",
                       "reply_crc_follows_request", "retrain_offer", "reply_crc_after_retrain", "room_refusals",
                       "crossing_wait_max")
COVERS = ("window_error", "error_reuse")
# counted by the testbench (tb/le_tb_covers.sv) and written to covers.txt
TB_COVERS = ("bucket_shared", "two_banks", "four_lookups", "window_full", "queue_full", "link_backpressure",
             "outstanding_limit", "insert_rejected", "delete_absent", "reply_miss", "reply_hit", "reply_error",
             "read_write_a", "read_write_b", "write_read_a", "write_read_b", "ecc_corrected", "ecc_uncorrectable",
             "write_race_old", "write_race_new", "read_in_traffic")
# counted by the testbench beside the covers; a scenario's room_refusals is the most it allows
TB_COUNTS = ("room_refused",)
STATUS_NAMES = {lm.ST_MISS: "miss", lm.ST_HIT: "hit", lm.ST_ERROR: "error"}
RC_ABORTED = 5


class CheckError(Exception):
    pass


class Report:
    def __init__(self, show):
        self.show = show
        self.errors = 0
        self.figures = []

    def error(self, text):
        self.errors += 1
        if self.errors <= self.show:
            print("FAIL", text)

    def figure(self, name, value):
        self.figures.append((name, value))


def read_rows(folder, name, fields, report):
    """Parse every line of a file by the field patterns; returns (line number, groups) rows."""
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise CheckError(f"{name} is missing in {folder}")
    pattern = re.compile(r"\s*" + r"\s+".join(fields) + r"\s*")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = pattern.fullmatch(line.rstrip("\n"))
            if match is None:
                report.error(f"{name}:{number}: cannot parse '{line.strip()[:80]}'")
                continue
            rows.append((number, match.groups()))
    return rows


def read_pairs(folder, name, report):
    pairs = {}
    for number, (key, value) in read_rows(folder, name, (r"([a-z_0-9]+)", r"(\S+)"), report):
        if key in pairs:
            report.error(f"{name}:{number}: {key} given twice")
        pairs[key] = value
    return pairs


def hex_value(text, bits, what):
    value = int(text, 16)
    if value >> bits:
        raise ValueError(f"{what} {text} is wider than {bits} bits")
    return value


# scenario
def load_scenario(folder, report):
    params = read_pairs(folder, "params.txt", report)
    missing = [key for key in PARAM_KEYS if key not in params]
    unknown = [key for key in params if key not in PARAM_KEYS + OPTIONAL_PARAM_KEYS]
    if missing or unknown:
        raise CheckError(f"params.txt: missing {missing}, unknown {unknown}")
    if params["variant"] not in lm.VARIANTS:
        raise CheckError(f"params.txt: variant {params['variant']} is unknown")
    variant = lm.VARIANTS[params["variant"]]
    try:
        lookups_expected = int(params["lookups"])
        crc_frames = [len(frame_list(params[key])) for key in ("crc_error_frames", "reply_crc_error_frames")]
        follows = int(params.get("reply_crc_follows_request", "0"))
        if follows not in (0, 1) or (follows and not crc_frames[0]):
            raise ValueError(f"reply_crc_follows_request {follows} needs 0, or 1 with a bad request frame")
        crc_frames[1] += follows
        after = params.get("reply_crc_after_retrain", "1:0").split(":")
        if len(after) != 2 or not all(part.isdigit() for part in after):
            raise ValueError(f"reply_crc_after_retrain {params['reply_crc_after_retrain']} is not RETRAIN:COUNT")
        crc_frames[1] += int(after[1])
        room_refusals = int(params.get("room_refusals", "-1"))
        crossing_wait_max = params.get("crossing_wait_max")
        if crossing_wait_max is not None:
            if not re.fullmatch(TIME, crossing_wait_max) or not float(crossing_wait_max) > 0:
                raise ValueError(f"crossing_wait_max {crossing_wait_max} is not a positive time in ns")
            crossing_wait_max = float(crossing_wait_max)
        after_commands = int(params.get("lookups_after_commands", "0")) != 0
    except ValueError as error:
        raise CheckError(f"params.txt: {error}")
    covers = [name for name in params.get("covers", "").split(",") if name]
    if any(name not in COVERS + TB_COVERS for name in covers):
        raise CheckError(f"params.txt: covers {params['covers']} not understood")

    # image from table.txt and faults.txt
    table = lm.Table(variant)
    for number, (slot_text, key_text, result_text) in read_rows(folder, "table.txt", (HEX, HEX, HEX), report):
        try:
            slot = hex_value(slot_text, variant.slot_bits, "slot")
            key = hex_value(key_text, variant.key_bits, "key")
            result = hex_value(result_text, lm.RESULT_BITS, "result")
            bank, bucket, way = lm.split_slot(variant, slot)
        except ValueError as error:
            report.error(f"table.txt:{number}: {error}")
            continue
        if lm.locate(variant, key) != (bank, bucket):
            report.error(f"table.txt:{number}: key {key_text} does not hash to slot {slot_text}")
            continue
        if lm.bucket_ways(variant, table.buckets[bank][bucket])[way]:
            report.error(f"table.txt:{number}: slot {slot_text} given twice")
        table.buckets[bank][bucket] = lm.set_way(variant, table.buckets[bank][bucket], way, lm.way_word(variant, key))
        table.sram[slot] = lm.result_word(slot, result)

    lm.apply_faults(table, [fault for _, fault in read_fault_rows(folder, report)])

    # images as loaded by the testbench
    for bank in range(lm.BANKS):
        rows = read_rows(folder, f"bank{bank:02d}.hex", (r"([0-9a-fA-F]{72})",), report)
        compare_image(f"bank{bank:02d}.hex", [int(text, 16) for _, (text,) in rows], table.buckets[bank], report)
    rows = read_rows(folder, "sram.hex", (r"([0-9a-fA-F]{9})",), report)
    compare_image("sram.hex", [int(text, 16) for _, (text,) in rows], table.sram, report)

    lookups = []
    for number, (opcode_text, key_text) in read_rows(folder, "lookups.txt", (HEX, HEX), report):
        try:
            opcode = hex_value(opcode_text, 2, "opcode")
            key = hex_value(key_text, variant.key_bits, "key")
        except ValueError as error:
            report.error(f"lookups.txt:{number}: {error}")
            opcode, key = lm.OP_LOOKUP, 0
        if opcode == lm.OP_EMPTY:
            report.error(f"lookups.txt:{number}: opcode 00 gets no reply and cannot be listed")
        lookups.append((opcode, key))
    if len(lookups) != lookups_expected:
        report.error(f"lookups.txt has {len(lookups)} requests, params.txt says {lookups_expected}")

    commands = []
    for number, (time, op, key, result, slot) in read_rows(folder, "commands.txt", (TIME, DEC, HEX, HEX, HEX), report):
        try:
            commands.append((float(time), int(op), hex_value(key, variant.key_bits, "key"),
                             hex_value(result, lm.RESULT_BITS, "result"), hex_value(slot, lm.SLOT_BITS_MAX, "slot")))
        except ValueError as error:
            report.error(f"commands.txt:{number}: {error}")
    return variant, table, lookups, commands, crc_frames, after_commands, covers, room_refusals, crossing_wait_max


def frame_list(text):
    return [] if text == "none" else [int(item) for item in text.split(",")]


def read_fault_rows(folder, report):
    rows = []
    for number, (kind, first, second) in read_rows(folder, "faults.txt", (r"(sram|bucket)", HEX, r"(\w+|\w+\s+\w+)"), report):
        parts = second.split()
        try:
            if kind == "sram" and len(parts) == 1:
                rows.append((number, ("sram", hex_value(first, lm.SLOT_BITS_MAX, "address"),
                                      hex_value(parts[0], 36, "mask"))))
                continue
            if kind == "bucket" and len(parts) == 2:
                bank, bucket, bit = int(first), int(parts[0]), int(parts[1])
                if bank < lm.BANKS and bucket < lm.BUCKETS and bit < lm.BUCKET_BITS:
                    rows.append((number, ("bucket", (bank, bucket), bit)))
                    continue
        except ValueError:
            pass
        report.error(f"faults.txt:{number}: cannot parse")
    return rows


def compare_image(name, loaded, expected, report):
    if len(loaded) != len(expected):
        report.error(f"{name} has {len(loaded)} lines, {len(expected)} expected")
        return
    for index, (have, want) in enumerate(zip(loaded, expected)):
        if have != want:
            report.error(f"{name}:{index + 1}: image differs from table.txt and faults.txt")
            return


# table versions
class History:
    def __init__(self, table):
        self.variant = table.variant
        self.buckets = [list(bank) for bank in table.buckets]
        self.sram = list(table.sram)
        self.bucket_changes = {}
        self.word_changes = {}
        self.changed = set()
        self.steady = {}

    def record(self, version, table):
        for bank, bucket in table.dirty_buckets:
            versions, values = self.bucket_changes.setdefault((bank, bucket), ([], []))
            versions.append(version)
            values.append(table.buckets[bank][bucket])
            self.changed.add((bank, bucket))
        for address in table.dirty_words:
            versions, values = self.word_changes.setdefault(address, ([], []))
            versions.append(version)
            values.append(table.sram[address])
            self.changed.add(lm.split_slot(self.variant, address)[:2])
        table.dirty_buckets.clear()
        table.dirty_words.clear()

    @staticmethod
    def _at(changes, base, version):
        if changes is None or version < changes[0][0]:
            return base
        return changes[1][bisect.bisect_right(changes[0], version) - 1]

    @staticmethod
    def _between(changes, low, high):
        if changes is None:
            return []
        versions = changes[0]
        return versions[bisect.bisect_right(versions, low):bisect.bisect_right(versions, high)]

    def outcomes(self, bank, bucket, key, low, high):
        """Outcomes of a lookup at every version from low to high."""
        if (bank, bucket) not in self.changed:
            if key not in self.steady:
                self.steady[key] = self._outcomes(bank, bucket, key, 0, 0)
            return self.steady[key]
        return self._outcomes(bank, bucket, key, low, high)

    def _outcomes(self, bank, bucket, key, low, high):
        slots = [lm.slot_index(self.variant, bank, bucket, way) for way in range(self.variant.ways)]
        bucket_changes = self.bucket_changes.get((bank, bucket))
        versions = {low}
        versions.update(self._between(bucket_changes, low, high))
        for slot in slots:
            versions.update(self._between(self.word_changes.get(slot), low, high))
        found = set()
        for version in versions:
            value = self._at(bucket_changes, self.buckets[bank][bucket], version)
            status, way = lm.match_bucket(self.variant, value, key)
            if status != lm.ST_HIT:
                found.add((status, 0))
                continue
            slot = slots[way]
            word = self._at(self.word_changes.get(slot), self.sram[slot], version)
            kind, result = lm.decode_result_word(slot, word)
            found.add((lm.ST_ERROR, 0) if kind == lm.ECC_UNCORRECTABLE else (lm.ST_HIT, result))
        return found


# reset and retrain windows
def read_windows(log, report):
    windows = []
    for number, (kind, start, end, retrain) in read_rows(log, "windows.txt",
                                                         (r"([a-z_0-9]+)", TIME, TIME, r"([01])"), report):
        if float(end) < float(start):
            report.error(f"windows.txt:{number}: window ends before it starts")
        windows.append((kind, float(start), float(end), retrain == "1"))
    report.figure("reset and retrain windows", ", ".join(f"{kind} {start:.0f}-{end:.0f}"
                                                         for kind, start, end, _ in windows) or "none")
    return windows


def in_flight(windows, send, reply):
    return any(send < end and reply > start for _, start, end, _ in windows)


# an acknowledgement that reached the host before the first frame after a retrain covers a request
# frame of the old epoch
def stale(windows, acked, reply):
    return acked >= 0 and any(retrain and acked < end and reply > end for _, start, end, retrain in windows)


# commands
# a command aborted by a core reset may or may not have changed its bucket, which the read-back
# decides as long as no later command touches that bucket
def aborted_applies(index, variant, table, commands, read_back, report):
    _, op, key, result, slot = commands[index]
    trial = lm.Table(variant, [list(bank) for bank in table.buckets], list(table.sram))
    trial.execute(op, key, result, slot)
    changed = sorted(trial.dirty_buckets)
    if not changed:
        return False
    later = set()
    for _, other_op, other_key, _, _ in commands[index + 1:]:
        if other_op == lm.CMD_CLEAR:
            later.update(changed)
        elif other_op in (lm.CMD_INSERT, lm.CMD_DELETE):
            later.add(lm.locate(variant, other_key))
    if read_back is None or later.intersection(changed):
        report.error(f"command {index} (op {op}) was aborted by a core reset and its outcome cannot be told "
                     f"from the table read back")
        return False
    bank, bucket = changed[0]
    return read_back[bank * lm.BUCKETS + bucket] == trial.buckets[bank][bucket]


def check_commands(log, variant, table, commands, windows, read_back, report):
    history = History(table)
    rows = read_rows(log, "commands_out.txt", (DEC, TIME, TIME, DEC, DEC, HEX, HEX, HEX), report)
    logged = {}
    starts = [math.inf] * len(commands)
    dones = [math.inf] * len(commands)
    seen = set()
    previous_done = -math.inf
    for number, fields in rows:
        index, start, done, code, valid = int(fields[0]), float(fields[1]), float(fields[2]), int(fields[3]), int(fields[4])
        slot, key, result = (int(text, 16) for text in fields[5:])
        where = f"commands_out.txt:{number}"
        if index >= len(commands) or index in seen:
            report.error(f"{where}: command {index} is {'a duplicate' if index in seen else 'not in commands.txt'}")
            continue
        if index != len(seen):
            report.error(f"{where}: command {index} logged out of order")
        seen.add(index)
        logged[index] = fields
        not_before, op, command_key, command_result, command_slot = commands[index]
        if start < not_before or start < previous_done or done < start:
            report.error(f"{where}: times {start} to {done} break the order (not before {not_before}, "
                         f"previous done {previous_done})")
        previous_done = done
        starts[index], dones[index] = start, done

    # the model runs the commands in order, whatever the log says
    aborted = 0
    for index, (_, op, key, result, slot) in enumerate(commands):
        if index in seen and int(logged[index][3]) == RC_ABORTED and any(
                kind in ("core", "board") and starts[index] < end and dones[index] > start for kind, start, end, _ in windows):
            aborted += 1
            if aborted_applies(index, variant, table, commands, read_back, report):
                table.execute(op, key, result, slot)
            history.record(index + 1, table)
            continue
        try:
            expected = table.execute(op, key, result, slot)
        except ValueError as error:
            report.error(f"commands.txt line {index + 1}: {error}")
            expected = lm.Response(lm.RC_BAD_CMD)
        history.record(index + 1, table)
        if index not in seen:
            report.error(f"command {index} (op {op}) has no line in commands_out.txt")
            continue
        fields = logged[index]
        got = lm.Response(int(fields[3]), int(fields[4]), *(int(text, 16) for text in fields[5:]))
        for field in lm.defined_fields(op, expected.code):
            if getattr(got, field) != getattr(expected, field):
                report.error(f"command {index} (op {op}): {field} {getattr(got, field):x}, "
                             f"model {getattr(expected, field):x}")
                break
    report.figure("commands", f"{len(seen)} of {len(commands)} logged")
    if aborted:
        report.figure("commands aborted by a core reset", aborted)
    return history, starts, dones


# replies
def check_replies(log, variant, history, lookups, starts, dones, after_commands, windows, covers, report):
    rows = read_rows(log, "replies.txt", (DEC, DEC, DEC, HEX, TIME, TIME, r"(-1|\d+(?:\.\d+)?)"), report)
    answered = [None] * len(lookups)
    located = {}
    latencies = []
    crossing = []
    retrain_waits = []
    retrain_windows = [window for window in windows if window[3]]
    reply_times = []
    counts = {name: 0 for name in STATUS_NAMES.values()}
    raced = 0
    in_flight_errors = 0
    errored_tags = {}
    reused = 0
    last_done = max((done for done in dones if done < math.inf), default=-math.inf) if after_commands else -math.inf
    for number, fields in rows:
        index, tag, status = int(fields[0]), int(fields[1]), int(fields[2])
        result = int(fields[3], 16)
        send, reply, acked = float(fields[4]), float(fields[5]), float(fields[6])
        where = f"replies.txt:{number}"
        if index >= len(lookups):
            report.error(f"{where}: index {index} is beyond lookups.txt")
            continue
        if answered[index] is not None:
            report.error(f"{where}: duplicate reply for lookup {index} (first at line {answered[index]})")
            continue
        answered[index] = number
        if tag >> lm.TAG_BITS or status not in STATUS_NAMES or result >> lm.RESULT_BITS or reply < send:
            report.error(f"{where}: tag {tag}, status {status}, result {result:x} or times out of range")
            continue
        counts[STATUS_NAMES[status]] += 1
        latencies.append(reply - send)
        crossing.append(in_flight(windows, send, reply))
        if in_flight(retrain_windows, send, reply):
            retrain_waits.append((reply - send, index))
        reply_times.append(reply)

        if send < last_done:
            report.error(f"{where}: lookup {index} sent at {send} ns, before the last command was done at "
                         f"{last_done} ns")
        opcode, key = lookups[index]
        low = bisect.bisect_right(dones, send)
        high = bisect.bisect_left(starts, reply)
        if low > high:
            report.error(f"{where}: no table version fits times {send} to {reply}")
            continue
        if opcode != lm.OP_LOOKUP:
            allowed = {(lm.ST_ERROR, 0)}
        else:
            if key not in located:
                located[key] = lm.locate(variant, key)
            allowed = history.outcomes(*located[key], key, low, high)
        if len(allowed) > 1:
            raced += 1
        if status != lm.ST_ERROR and send > errored_tags.get(tag, math.inf):
            reused += 1
            del errored_tags[tag]
        if status == lm.ST_ERROR and in_flight(windows, send, reply):
            errored_tags[tag] = reply
        if status != lm.ST_ERROR and stale(windows, acked, reply):
            report.error(f"{where}: lookup {index} got {STATUS_NAMES[status]} {result:07x} after a retrain, "
                         f"though its frame was acknowledged at {acked:g} ns, before the retrain ended")
            continue
        if (status, result) in allowed:
            continue
        if status == lm.ST_ERROR and result == 0 and in_flight(windows, send, reply):
            in_flight_errors += 1
            continue
        wanted = " or ".join(f"{STATUS_NAMES[s]} {r:07x}" for s, r in sorted(allowed))
        report.error(f"{where}: lookup {index} key {key:x} got {STATUS_NAMES[status]} {result:07x}, "
                     f"model {wanted} (versions {low} to {high})")

    missing = [index for index, line in enumerate(answered) if line is None]
    if missing:
        report.error(f"{len(missing)} lookups have no reply, first {missing[:8]}")

    report.figure("replies", len(rows))
    report.figure("hits / misses / errors", f"{counts['hit']} / {counts['miss']} / {counts['error']}")
    report.figure("lookups racing a command with two outcomes", raced)
    if windows:
        report.figure("error replies of requests in flight across a window", in_flight_errors)
        report.figure("tags answered with an error in a window and reused", reused)
    if "window_error" in covers and not in_flight_errors:
        report.error("case not reached: no request in flight across a window was answered with an error")
    if "error_reuse" in covers and not reused:
        report.error("case not reached: no tag answered with an error was reused by a request answered normally")
    for kind, start, end, _ in windows:
        inside = sum(1 for time in reply_times if start <= time <= end)
        report.figure(f"replies during the {kind} window at {start:.0f} ns",
                      f"{inside} in {(end - start) / 1000.0:.2f} us, {inside * 1000.0 / max(end - start, 1.0):.1f} per us")
    return latencies, crossing, retrain_waits, reply_times, len(rows)


def check_covers(log, covers, report):
    wanted = [name for name in covers if name in TB_COVERS]
    if not wanted:
        return
    counts = {}
    for key, value in read_pairs(log, "covers.txt", report).items():
        if key in TB_COUNTS and value.isdigit():
            continue
        if key not in TB_COVERS or not value.isdigit():
            report.error(f"covers.txt: {key} {value} not understood")
            continue
        counts[key] = int(value)
    for name in wanted:
        if name not in counts:
            report.error(f"cover {name} was not counted by the testbench")
        elif counts[name] == 0:
            report.error(f"case not reached: cover {name} stayed at zero")
        else:
            report.figure(f"cover {name}", counts[name])


# a request in flight across a retrain waits for the retrain's stages and for its error reply, which
# the specification bounds from the request's send time
def check_crossing_waits(retrain_waits, limit, report):
    if limit is None:
        return
    if not retrain_waits:
        report.error(f"case not reached: no request was in flight across a retrain window, so the wait "
                     f"limit of {limit:g} ns was not tested")
        return
    worst, index = max(retrain_waits)
    report.figure("requests in flight across a retrain window", len(retrain_waits))
    report.figure("crossing wait max ns", f"{worst:.1f} (lookup {index}, limit {limit:g})")
    over = sum(1 for wait, _ in retrain_waits if wait > limit)
    if over:
        report.error(f"requests in flight across a retrain window answered more than {limit:g} ns after "
                     f"their send: {over}, worst {worst:.1f} ns (lookup {index})")


def check_room_refusals(log, allowed, report):
    if allowed < 0:
        return
    value = read_pairs(log, "covers.txt", report).get("room_refused")
    if value is None or not value.isdigit():
        report.error("covers.txt has no count of request frames refused for room")
        return
    report.figure("request frames refused for room", value)
    if int(value) > allowed:
        report.error(f"{value} request frames refused for room (counter 0x33), the scenario allows {allowed}")


def read_banks(log, report):
    return [int(text, 16) for _, (text,) in read_rows(log, "banks.hex", (r"([0-9a-fA-F]{72})",), report)]


def check_readback(log, history, loaded, report):
    """The bucket RAMs and SRAM A at the end against the table after the last command."""
    final = [[history._at(history.bucket_changes.get((bank, bucket)), history.buckets[bank][bucket], math.inf)
              for bucket in range(lm.BUCKETS)] for bank in range(lm.BANKS)]
    expected = [bucket for bank in final for bucket in bank]
    if len(loaded) != len(expected):
        report.error(f"banks.hex has {len(loaded)} lines, {len(expected)} expected")
    else:
        wrong = [index for index, (have, want) in enumerate(zip(loaded, expected)) if have != want]
        for index in wrong[:4]:
            report.error(f"banks.hex: bank {index // lm.BUCKETS} bucket {index % lm.BUCKETS} reads "
                         f"{loaded[index]:072x}, table {expected[index]:072x}")
        if wrong:
            report.error(f"{len(wrong)} buckets differ from the table after the last command")
    rows = read_rows(log, "sram.hex", (r"([0-9a-fA-F]{9})",), report)
    words = [int(text, 16) for _, (text,) in rows]
    expected = [history._at(history.word_changes.get(address), history.sram[address], math.inf)
                for address in range(len(history.sram))]
    if len(words) != len(expected):
        report.error(f"sram.hex has {len(words)} lines, {len(expected)} expected")
        return
    wrong = [address for address, (have, want) in enumerate(zip(words, expected)) if have != want]
    for address in wrong[:4]:
        report.error(f"sram.hex: word {address:04x} reads {words[address]:09x}, table {expected[address]:09x}")
    if wrong:
        report.error(f"{len(wrong)} result words differ from the table after the last command")
    report.figure("table read back", f"{len(loaded)} buckets and {len(words)} result words")


# the latency bound holds for requests that no window crossed
def figures(latencies, crossing, reply_times, args, report):
    if not latencies:
        report.error("no replies to measure")
        return {}
    if any(crossing):
        report.figure("latency max ns, requests in flight across a window",
                      f"{max(value for value, crossed in zip(latencies, crossing) if crossed):.1f}")
    ordered = sorted(latencies)
    p99 = ordered[max(0, math.ceil(0.99 * len(ordered)) - 1)]
    worst = ordered[-1]
    times = sorted(reply_times)
    first, last = len(times) // 10, (len(times) * 9) // 10
    rate = (last - first) / (times[last] - times[first]) * 1000.0 if last > first and times[last] > times[first] else 0.0
    report.figure("latency max ns", f"{worst:.1f}")
    report.figure("latency p99 ns", f"{p99:.1f}")
    report.figure("latency mean ns", f"{sum(latencies) / len(latencies):.1f}")
    report.figure("rate M/s (replies 10% to 90%)", f"{rate:.2f}")
    bounded = [value for value, crossed in zip(latencies, crossing) if not crossed]
    if any(crossing) and bounded:
        report.figure("latency max ns, requests no window crossed", f"{max(bounded):.1f}")
    if args.latency_limit_ns and bounded and max(bounded) > args.latency_limit_ns:
        over = sum(1 for value in bounded if value > args.latency_limit_ns)
        report.error(f"{over} replies exceed {args.latency_limit_ns:g} ns, worst {max(bounded):.1f} ns")
    if args.min_rate_mlps and rate < args.min_rate_mlps:
        report.error(f"rate {rate:.2f} M/s is below {args.min_rate_mlps:g} M/s")
    return {"latency_max_ns": worst, "last_reply": times[-1]}


def check_summary(log, lookups, reply_lines, injected, reply_errors, measured, report):
    summary = read_pairs(log, "summary.txt", report)
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        report.error(f"summary.txt lacks {', '.join(missing)}")
        return
    try:
        values = {key: float(summary[key]) for key in SUMMARY_KEYS if key != "result"}
    except ValueError as error:
        report.error(f"summary.txt: {error}")
        return
    if summary["result"] != "pass":
        report.error(f"summary.txt says result {summary['result']}")
    if values["lookups_sent"] != len(lookups):
        report.error(f"summary.txt: lookups_sent {values['lookups_sent']:g}, lookups.txt has {len(lookups)}")
    if values["replies"] != reply_lines:
        report.error(f"summary.txt: replies {values['replies']:g}, replies.txt has {reply_lines}")
    if values["crc_errors_injected"] != injected:
        report.error(f"summary.txt: crc_errors_injected {values['crc_errors_injected']:g}, "
                     f"params.txt lists {injected} frames")
    # bad reply frames that a burst's retrain took are answered with errors, not repaired
    retrained = values["reply_errors_retrained"]
    if retrained > reply_errors:
        report.error(f"summary.txt: reply_errors_retrained {retrained:g}, params.txt lists {reply_errors} "
                     f"reply frames")
    elif reply_errors > retrained and values["replays_seen"] < 1:
        report.error("summary.txt: reply frames were corrupted outside a retraining burst but the device "
                     "replayed none")
    # each logged time is rounded to the ns on its own, so the two figures can differ by 2 ns
    if measured and abs(values["latency_max_ns"] - measured["latency_max_ns"]) > 2.0:
        report.error(f"summary.txt: latency_max_ns {values['latency_max_ns']:g}, "
                     f"replies.txt gives {measured['latency_max_ns']:.1f}")
    if measured and values["sim_end_ns"] < measured["last_reply"]:
        report.error(f"summary.txt: sim_end_ns {values['sim_end_ns']:g} is before the last reply")
    report.figure("testbench rate M/s", summary["rate_mlps"])
    report.figure("testbench latency max / p99 ns", f"{summary['latency_max_ns']} / {summary['latency_p99_ns']}")
    report.figure("crc errors injected / replays seen / reply errors retrained",
                  f"{summary['crc_errors_injected']} / {summary['replays_seen']} / {summary['reply_errors_retrained']}")


def main(argv):
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=EPILOG)
    parser.add_argument("scenario", help="scenario folder made by gen.py")
    parser.add_argument("log", help="testbench log folder")
    parser.add_argument("--latency-limit-ns", type=float, default=2000.0,
                        help="fail if a reply took longer (0 turns it off; default 2000)")
    parser.add_argument("--min-rate-mlps", type=float, default=0.0, help="fail below this rate (default off)")
    parser.add_argument("--no-readback", action="store_true",
                        help="skip the table read-back, for a design without the bank RAMs' backdoor")
    parser.add_argument("--show", type=int, default=20, help="faults printed (default 20)")
    args = parser.parse_args(argv)

    report = Report(args.show)
    try:
        variant, table, lookups, commands, (request_errors, reply_errors), after_commands, covers, room_refusals, \
            crossing_wait_max = load_scenario(args.scenario, report)
        windows = read_windows(args.log, report)
        read_back = None if args.no_readback else read_banks(args.log, report)
        history, starts, dones = check_commands(args.log, variant, table, commands, windows, read_back, report)
        latencies, crossing, retrain_waits, reply_times, reply_lines = check_replies(
            args.log, variant, history, lookups, starts, dones, after_commands, windows, covers, report)
        check_crossing_waits(retrain_waits, crossing_wait_max, report)
        check_covers(args.log, covers, report)
        check_room_refusals(args.log, room_refusals, report)
        if not args.no_readback:
            check_readback(args.log, history, read_back, report)
        measured = figures(latencies, crossing, reply_times, args, report)
        check_summary(args.log, lookups, reply_lines, request_errors + reply_errors, reply_errors, measured, report)
    except CheckError as error:
        report.error(str(error))
    except (OSError, UnicodeDecodeError) as error:
        report.error(f"cannot read: {error}")

    for name, value in report.figures:
        print(f"{name}: {value}")
    if report.errors:
        print(f"FAIL {report.errors} faults")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
