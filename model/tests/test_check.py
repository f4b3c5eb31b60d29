import os
import shutil

import pytest

import reference as ref

IMAGE = ref.L2


def check(scenario, log):
    return ref.run_script("check.py", scenario, log)


def assert_passes(scenario, log):
    run = check(scenario, log)
    assert run.returncode == 0 and "PASS" in run.stdout, run.stdout + run.stderr
    return run.stdout


def assert_fails(scenario, log):
    run = check(scenario, log)
    assert run.returncode != 0 and "FAIL" in run.stdout, run.stdout + run.stderr
    return run.stdout


@pytest.fixture(scope="module")
def keys():
    crowded = ref.crowded_keys(IMAGE)
    lone, absent, added = 1 << 40, 1 << 41, 1 << 42
    places = [ref.place(IMAGE, key) for key in (crowded[0], lone, absent, added)]
    assert len(set(places)) == 4
    return {"full": list(crowded[:4]), "rejected": crowded[4], "lone": lone, "absent": absent, "added": added}


@pytest.fixture(scope="module")
def tiny(keys, code, tmp_path_factory):
    root = tmp_path_factory.mktemp("tiny")
    table = ref.ReferenceTable(IMAGE, code)
    for index, key in enumerate(keys["full"]):
        table.insert(key, 0x100 + index)
    table.insert(keys["lone"], 0x200)
    full_slot = ref.slot_of(IMAGE, *ref.place(IMAGE, keys["full"][0]), 0)
    commands = [(9000, 1, keys["added"], 0x300, 0),
                (12000, 1, keys["rejected"], 0x301, 0),
                (15000, 2, keys["full"][1], 0, 0),
                (18000, 3, keys["lone"], 0, 0),
                (21000, 4, 0, 0, full_slot),
                (24000, 9, 0, 0, 0)]
    lookups = [(1, keys["added"]), (1, keys["full"][1]), (1, keys["lone"]), (1, keys["rejected"]), (2, keys["lone"]),
               (1, keys["absent"])] * 2
    scenario = str(root / "scenario")
    ref.write_scenario(scenario, table, lookups, commands, {"rate_mlps": 0.5})
    params, loaded, lookups, commands = ref.read_scenario(scenario, code)
    replies, outcomes = ref.run_log(params, loaded, lookups, commands)
    log = str(root / "log")
    ref.write_log(log, params, replies, outcomes, loaded)
    return scenario, log


@pytest.fixture
def copy(tiny, tmp_path):
    scenario, log = (shutil.copytree(folder, tmp_path / name) for folder, name in zip(tiny, ("scenario", "log")))
    return str(scenario), str(log)


def edit(folder, name, change):
    rows = ref.read_lines(folder, name)
    ref.write_lines(folder, name, (" ".join(row) for row in change(rows)))


def set_pair(folder, name, key, value):
    edit(folder, name, lambda rows: [[row[0], value if row[0] == key else row[1]] for row in rows])


def set_field(index, position, value):
    def change(rows):
        rows[index][position] = value
        return rows
    return change


def first(rows, position, value):
    return next(index for index, row in enumerate(rows) if row[position] == value)


def test_tiny_log_passes(tiny):
    scenario, log = tiny
    statuses = [int(row[2]) for row in ref.read_lines(log, "replies.txt")]
    assert statuses == [1, 2, 2, 1, 3, 1, 2, 1, 2, 1, 3, 1]
    codes = [int(row[3]) for row in ref.read_lines(log, "commands_out.txt")]
    assert codes == [0, 1, 0, 0, 0, 4]
    assert_passes(scenario, log)


def wrong_result(scenario, log):
    rows = ref.read_lines(log, "replies.txt")
    index = first(rows, 2, "2")
    edit(log, "replies.txt", set_field(index, 3, f"{int(rows[index][3], 16) ^ 1:07x}"))


def hit_as_miss(scenario, log):
    index = first(ref.read_lines(log, "replies.txt"), 2, "2")
    edit(log, "replies.txt", lambda rows: set_field(index, 3, "0000000")(set_field(index, 2, "1")(rows)))


def error_as_miss(scenario, log):
    index = first(ref.read_lines(log, "replies.txt"), 2, "3")
    edit(log, "replies.txt", set_field(index, 2, "1"))


def missing_reply(scenario, log):
    edit(log, "replies.txt", lambda rows: rows[:-1])
    set_pair(log, "summary.txt", "replies", "11")


def duplicate_reply(scenario, log):
    edit(log, "replies.txt", lambda rows: rows + rows[:1])
    set_pair(log, "summary.txt", "replies", "13")


def unparsed_reply_line(scenario, log):
    edit(log, "replies.txt", lambda rows: rows + [["reply", "lost"]])


def unparsed_command_line(scenario, log):
    edit(log, "commands_out.txt", set_field(0, 3, "ok"))


def unparsed_lookup_line(scenario, log):
    edit(scenario, "lookups.txt", set_field(3, 1, "key"))


def unparsed_summary_line(scenario, log):
    edit(log, "summary.txt", lambda rows: rows + [["late", "line", "here"]])


def empty_replies(scenario, log):
    ref.write_lines(log, "replies.txt", [])


def wrong_command_code(scenario, log):
    edit(log, "commands_out.txt", set_field(1, 3, "0"))


def wrong_command_slot(scenario, log):
    rows = ref.read_lines(log, "commands_out.txt")
    edit(log, "commands_out.txt", set_field(2, 5, f"{int(rows[2][5], 16) ^ 1:04x}"))


def wrong_search_result(scenario, log):
    edit(log, "commands_out.txt", set_field(3, 7, "0000201"))


def missing_command(scenario, log):
    edit(log, "commands_out.txt", lambda rows: rows[:-1])


def command_before_its_time(scenario, log):
    edit(log, "commands_out.txt", set_field(0, 1, "8000.0"))


def summary_says_fail(scenario, log):
    set_pair(log, "summary.txt", "result", "fail")


def summary_lacks_a_figure(scenario, log):
    edit(log, "summary.txt", lambda rows: [row for row in rows if row[0] != "sim_end_ns"])


def late_reply(scenario, log):
    rows = ref.read_lines(log, "replies.txt")
    late = float(rows[0][4]) + 2100
    edit(log, "replies.txt", set_field(0, 5, f"{late:.1f}"))
    set_pair(log, "summary.txt", "latency_max_ns", "2100.0")


def image_word_flipped(scenario, log):
    slot = int(ref.read_lines(scenario, "table.txt")[0][0], 16)
    edit(scenario, "sram.hex", lambda rows: set_field(slot, 0, f"{int(rows[slot][0], 16) ^ 1:09x}")(rows))


def short_bank_file(scenario, log):
    edit(scenario, "bank07.hex", lambda rows: rows[:-1])


def table_key_changed(scenario, log):
    edit(scenario, "table.txt", lambda rows: set_field(0, 1, f"{int(rows[0][1], 16) ^ 1:x}")(rows))


def lookup_count_differs(scenario, log):
    set_pair(scenario, "params.txt", "lookups", "13")


def bucket_read_back_wrong(scenario, log):
    rows = ref.read_lines(log, "banks.hex")
    edit(log, "banks.hex", set_field(700, 0, f"{int(rows[700][0], 16) ^ 1 << 5:072x}"))


def result_word_read_back_wrong(scenario, log):
    rows = ref.read_lines(log, "sram.hex")
    edit(log, "sram.hex", set_field(123, 0, f"{int(rows[123][0], 16) ^ 1 << 30:09x}"))


def unparsed_window_line(scenario, log):
    ref.write_lines(log, "windows.txt", ["core 100.0 50.0"])


def removed(folder_index, name):
    def corrupt(scenario, log):
        os.remove(os.path.join((scenario, log)[folder_index], name))
    corrupt.__name__ = f"missing {name}"
    return corrupt


CORRUPTIONS = [wrong_result, hit_as_miss, error_as_miss, missing_reply, duplicate_reply, unparsed_reply_line,
               unparsed_command_line, unparsed_lookup_line, unparsed_summary_line, empty_replies, wrong_command_code,
               wrong_command_slot, wrong_search_result, missing_command, command_before_its_time, summary_says_fail,
               summary_lacks_a_figure, late_reply, image_word_flipped, short_bank_file, table_key_changed,
               lookup_count_differs, bucket_read_back_wrong, result_word_read_back_wrong, unparsed_window_line]
CORRUPTIONS += [removed(1, name) for name in ("replies.txt", "commands_out.txt", "summary.txt", "windows.txt",
                                              "banks.hex", "sram.hex")]
CORRUPTIONS += [removed(0, name) for name in ("params.txt", "table.txt", "lookups.txt", "commands.txt", "sram.hex",
                                              "bank07.hex", "faults.txt")]


# the follow-up reply frame is counted as injected, and it needs a bad request frame to follow
def test_reply_crc_follows_request(copy):
    scenario, log = copy
    edit(scenario, "params.txt", lambda rows: rows + [["reply_crc_follows_request", "1"]])
    assert "reply_crc_follows_request 1 needs" in assert_fails(scenario, log)
    set_pair(scenario, "params.txt", "crc_error_frames", "5")
    set_pair(log, "summary.txt", "crc_errors_injected", "1")
    assert "params.txt lists 2 frames" in assert_fails(scenario, log)


@pytest.mark.parametrize("corrupt", CORRUPTIONS, ids=lambda corrupt: corrupt.__name__.replace("_", " "))
def test_corrupted_log_fails(copy, corrupt):
    scenario, log = copy
    corrupt(scenario, log)
    assert_fails(scenario, log)


# one insert between 1000 and 2000 ns, one lookup of its key
@pytest.mark.parametrize("send, reply, status, passes", [
    (500, 900, 1, True),
    (500, 900, 2, False),
    (500, 1500, 1, True),
    (500, 1500, 2, True),
    (1999, 2500, 1, True),
    (2100, 2500, 2, True),
    (2100, 2500, 1, False),
])
def test_version_window(keys, code, tmp_path, send, reply, status, passes):
    table = ref.ReferenceTable(IMAGE, code)
    scenario, log = str(tmp_path / "scenario"), str(tmp_path / "log")
    key = keys["added"]
    ref.write_scenario(scenario, table, [(1, key)], [(0, 1, key, 0x1234, 0)])
    table.execute(1, key, 0x1234, 0)
    slot = ref.slot_of(IMAGE, *ref.place(IMAGE, key), 0)
    result = 0x1234 if status == 2 else 0
    params = dict(ref.read_lines(scenario, "params.txt"))
    ref.write_log(log, params, [(0, 5, status, result, float(send), float(reply))],
                  [(0, 1000.0, 2000.0, 0, 1, slot, key, 0x1234)], table)
    if passes:
        assert_passes(scenario, log)
    else:
        assert_fails(scenario, log)


def generated_pair(root, code, arguments, start_ns=8000.0):
    scenario = str(root / "scenario")
    run = ref.run_script("gen.py", scenario, *arguments)
    assert run.returncode == 0, run.stdout + run.stderr
    params, loaded, lookups, commands = ref.read_scenario(scenario, code)
    replies, outcomes = ref.run_log(params, loaded, lookups, commands, start_ns=start_ns)
    log = str(root / "log")
    ref.write_log(log, params, replies, outcomes, loaded)
    return scenario, log


# a generated scenario with commands, faults and reserved opcodes
@pytest.fixture(scope="module")
def generated(code, tmp_path_factory):
    return generated_pair(tmp_path_factory.mktemp("generated"), code,
                          ["--variant", "l2", "--seed", "17", "--lookups", "400", "--updates", "14", "--ecc-faults", "3",
                           "--parity-faults", "2", "--reserved", "0.05", "--rate-mlps", "12", "--crc-errors", "1",
                           "--reply-crc-errors", "1", "--focus", "0.5"])


def test_generated_log_passes(generated):
    scenario, log = generated
    statuses = {row[2] for row in ref.read_lines(log, "replies.txt")}
    assert statuses == {"1", "2", "3"}
    assert_passes(*generated)


def test_generated_log_with_wrong_result_fails(generated, tmp_path):
    scenario, log = (str(shutil.copytree(folder, tmp_path / name)) for folder, name in zip(generated, ("s", "l")))
    wrong_result(scenario, log)
    assert_fails(scenario, log)


# an empty table filled by the commands, with the lookups held until the last command is done
@pytest.fixture(scope="module")
def emptied(code, tmp_path_factory):
    return generated_pair(tmp_path_factory.mktemp("emptied"), code,
                          ["--variant", "l2", "--seed", "19", "--empty-table", "22", "--lookups", "60", "--rate-mlps", "8"],
                          start_ns=100000.0)


def test_empty_table_log_passes(emptied):
    scenario, log = emptied
    statuses = {row[2] for row in ref.read_lines(log, "replies.txt")}
    assert statuses == {"1", "2"}
    assert_passes(*emptied)


def test_lookup_before_last_command_fails(emptied, tmp_path):
    scenario, log = (str(shutil.copytree(folder, tmp_path / name)) for folder, name in zip(emptied, ("s", "l")))
    done = max(float(row[2]) for row in ref.read_lines(log, "commands_out.txt"))
    edit(log, "replies.txt", lambda rows: [row[:4] + [f"{done - 1:.1f}"] + row[5:] if row[0] == "0" else row
                                           for row in rows])
    run = check(scenario, log)
    assert run.returncode != 0 and "before the last command was done" in run.stdout, run.stdout


# one lookup of a present key across a core reset from 1000 to 1600 ns, followed by a retrain
@pytest.mark.parametrize("send, reply, acked, status, passes", [
    (500, 1500, 550, 3, True),
    (500, 2400, 550, 3, True),
    (500, 2400, -1, 2, True),
    (500, 2400, 550, 2, False),
    (500, 2400, 1200, 2, False),
    (500, 2400, 1700, 2, True),
    (500, 900, 550, 3, False),
    (1700, 2500, 1750, 3, False),
    (1700, 2500, 1750, 2, True),
])
def test_reset_window(keys, code, tmp_path, send, reply, acked, status, passes):
    table = ref.ReferenceTable(IMAGE, code)
    key = keys["lone"]
    table.insert(key, 0x4321)
    scenario, log = str(tmp_path / "scenario"), str(tmp_path / "log")
    ref.write_scenario(scenario, table, [(1, key)], [])
    params = dict(ref.read_lines(scenario, "params.txt"))
    result = 0x4321 if status == 2 else 0
    ref.write_log(log, params, [(0, 5, status, result, float(send), float(reply), float(acked))], [], table,
                  windows=[("core", 1000.0, 1600.0, True)])
    if passes:
        assert_passes(scenario, log)
    else:
        assert_fails(scenario, log)


# lookups of one present key, result 4321
def lone_key_scenario(keys, code, tmp_path, count, extra):
    table = ref.ReferenceTable(IMAGE, code)
    key = keys["lone"]
    table.insert(key, 0x4321)
    scenario, log = str(tmp_path / "scenario"), str(tmp_path / "log")
    ref.write_scenario(scenario, table, [(1, key)] * count, [], extra)
    return table, scenario, log, dict(ref.read_lines(scenario, "params.txt"))


# the wait of requests in flight across a retrain window from 1000 to 1600 ns, limited to 2000 ns
@pytest.mark.parametrize("limit, replies, windows, message", [
    ("2000", [(0, 5, 3, 0, 500.0, 2400.0, 550.0), (1, 6, 2, 0x4321, 1700.0, 2500.0)], "rx", None),
    ("2000", [(0, 5, 3, 0, 500.0, 2600.0, 550.0), (1, 6, 2, 0x4321, 1700.0, 2500.0)], "rx",
     "answered more than 2000 ns after their send: 1, worst 2100.0 ns (lookup 0)"),
    ("2000", [(0, 5, 2, 0x4321, 500.0, 900.0), (1, 6, 2, 0x4321, 1700.0, 2500.0)], "rx",
     "no request was in flight across a retrain window"),
    ("2000", [(0, 5, 3, 0, 500.0, 2600.0, 550.0), (1, 6, 2, 0x4321, 1700.0, 2500.0)], "sram_a",
     "no request was in flight across a retrain window"),
    ("0", [(0, 5, 3, 0, 500.0, 2400.0, 550.0)], "rx", "crossing_wait_max 0 is not a positive time"),
    ("soon", [(0, 5, 3, 0, 500.0, 2400.0, 550.0)], "rx", "crossing_wait_max soon is not a positive time"),
])
def test_crossing_wait(keys, code, tmp_path, limit, replies, windows, message):
    table, scenario, log, params = lone_key_scenario(keys, code, tmp_path, len(replies), {"crossing_wait_max": limit})
    ref.write_log(log, params, replies, [], table, windows=[(windows, 1000.0, 1600.0, windows == "rx")],
                  summary={"latency_max_ns": f"{max(reply[5] - reply[4] for reply in replies):.1f}"})
    if message is None:
        assert "crossing wait max ns: 1900.0 (lookup 0, limit 2000)" in assert_passes(scenario, log)
    else:
        assert message in assert_fails(scenario, log)


# an insert answered with return code 5, with and without a core reset across it, applied or not
@pytest.mark.parametrize("window, applied, status, passes", [
    (True, True, 2, True),
    (True, False, 1, True),
    (True, True, 1, False),
    (False, True, 2, False),
])
def test_aborted_command(keys, code, tmp_path, window, applied, status, passes):
    table = ref.ReferenceTable(IMAGE, code)
    key = keys["added"]
    scenario, log = str(tmp_path / "scenario"), str(tmp_path / "log")
    ref.write_scenario(scenario, table, [(1, key)], [(0, 1, key, 0x1234, 0)])
    if applied:
        table.execute(1, key, 0x1234, 0)
    params = dict(ref.read_lines(scenario, "params.txt"))
    result = 0x1234 if status == 2 else 0
    windows = [("core", 1200.0, 1500.0, True)] if window else []
    ref.write_log(log, params, [(0, 5, status, result, 2100.0, 2500.0)], [(0, 1000.0, 2000.0, 5, 0, 0, 0, 0)], table,
                  windows=windows)
    if passes:
        assert_passes(scenario, log)
    else:
        assert_fails(scenario, log)


# covers: an error reply in a window, and its tag reused by a request answered normally
@pytest.mark.parametrize("covers, replies, passes", [
    ("window_error", [(0, 5, 3, 0, 500.0, 1500.0)], True),
    ("window_error", [(0, 5, 2, 0x4321, 500.0, 900.0)], False),
    ("window_error,error_reuse", [(0, 5, 3, 0, 500.0, 1500.0), (1, 5, 2, 0x4321, 1800.0, 2400.0)], True),
    ("error_reuse", [(0, 5, 3, 0, 500.0, 1500.0), (1, 6, 2, 0x4321, 1800.0, 2400.0)], False),
])
def test_covers(keys, code, tmp_path, covers, replies, passes):
    table, scenario, log, params = lone_key_scenario(keys, code, tmp_path, len(replies), {"covers": covers})
    ref.write_log(log, params, replies, [], table, windows=[("rx", 1000.0, 1600.0, True)])
    if passes:
        assert_passes(scenario, log)
    else:
        assert_fails(scenario, log)


# covers counted by the testbench: each one named must be in covers.txt and above zero, and a
# scenario's room_refusals bounds the count of request frames refused for room
@pytest.mark.parametrize("extra, counted, message", [
    ({"covers": "queue_full,reply_hit"}, "queue_full 7\nreply_hit 1\n", None),
    ({"covers": "queue_full"}, "queue_full 0\nreply_hit 1\n", "cover queue_full stayed at zero"),
    ({"covers": "queue_full"}, "reply_hit 1\n", "cover queue_full was not counted"),
    ({"covers": "queue_full"}, None, "covers.txt is missing"),
    ({"covers": "reply_hit"}, "reply_hit 1\nno_such_cover 3\n", "no_such_cover 3 not understood"),
    ({"covers": "reply_hit", "room_refusals": "0"}, "reply_hit 1\nroom_refused 0\n", None),
    ({"room_refusals": "0"}, "room_refused 2\n", "2 request frames refused for room"),
    ({"room_refusals": "3"}, "room_refused 2\n", None),
    ({"room_refusals": "0"}, "reply_hit 1\n", "no count of request frames refused for room"),
    ({"room_refusals": "0"}, None, "covers.txt is missing"),
])
def test_testbench_covers(keys, code, tmp_path, extra, counted, message):
    table = ref.ReferenceTable(IMAGE, code)
    key = keys["lone"]
    table.insert(key, 0x4321)
    scenario, log = str(tmp_path / "scenario"), str(tmp_path / "log")
    ref.write_scenario(scenario, table, [(1, key)], [], extra)
    params = dict(ref.read_lines(scenario, "params.txt"))
    ref.write_log(log, params, [(0, 5, 2, 0x4321, 500.0, 900.0)], [], table)
    if counted is not None:
        with open(os.path.join(log, "covers.txt"), "w") as handle:
            handle.write(counted)
    if message is None:
        assert_passes(scenario, log)
    else:
        assert message in assert_fails(scenario, log)


# a lost reply frame must be received again, out of order or into the host's open gap, unless a
# burst's retrain took it; frames discarded after a retrain count among the injected ones
@pytest.mark.parametrize("extra, received_again, retrained, message", [
    ({"reply_crc_error_frames": "none"}, 0, 0, None),
    ({"reply_crc_error_frames": "3"}, 1, 0, None),
    ({"reply_crc_error_frames": "3"}, 0, 0, "device replayed none"),
    ({"reply_crc_error_frames": "3"}, 0, 1, None),
    ({"reply_crc_error_frames": "3,4"}, 0, 1, "device replayed none"),
    ({"reply_crc_error_frames": "3"}, 0, 2, "reply_errors_retrained 2"),
    ({"reply_crc_after_retrain": "1:2"}, 1, 0, None),
    ({"reply_crc_after_retrain": "1:2"}, 0, 0, "device replayed none"),
    ({"reply_crc_after_retrain": "1:2"}, 1, 3, "reply_errors_retrained 3"),
    ({"reply_crc_after_retrain": "2"}, 1, 0, "is not RETRAIN:COUNT"),
])
def test_reply_frame_received_again(keys, code, tmp_path, extra, received_again, retrained, message):
    table = ref.ReferenceTable(IMAGE, code)
    key = keys["lone"]
    table.insert(key, 0x4321)
    scenario, log = str(tmp_path / "scenario"), str(tmp_path / "log")
    ref.write_scenario(scenario, table, [(1, key)], [], extra)
    params = dict(ref.read_lines(scenario, "params.txt"))
    summary = {"replays_seen": received_again, "reply_errors_retrained": retrained}
    if "reply_crc_after_retrain" in extra:
        summary["crc_errors_injected"] = 2
    ref.write_log(log, params, [(0, 5, 2, 0x4321, 500.0, 900.0)], [], table, summary=summary)
    run = check(scenario, log)
    if message is None:
        assert run.returncode == 0 and "PASS" in run.stdout, run.stdout + run.stderr
    else:
        assert run.returncode != 0 and message in run.stdout, run.stdout

