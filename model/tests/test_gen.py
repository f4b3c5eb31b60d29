import filecmp
import math
import os
from collections import Counter

import pytest

import reference as ref

PARAM_KEYS = ["variant", "seed", "rate_mlps", "outstanding", "host_ppm", "lane_skew_ps", "crc_error_frames",
              "reply_crc_error_frames", "lookups"]
FAULTY = ["--variant", "l2", "--seed", "7", "--lookups", "400", "--updates", "7", "--ecc-faults", "3",
          "--parity-faults", "2", "--reserved", "0.05", "--rate-mlps", "12", "--crc-errors", "1",
          "--reply-crc-errors", "1", "--host-ppm", "-100"]
FLOW = ["--variant", "flow", "--seed", "3", "--lookups", "300", "--updates", "7"]


def generate(folder, arguments):
    run = ref.run_script("gen.py", folder, *arguments)
    assert run.returncode == 0, run.stdout + run.stderr
    return str(folder)


@pytest.fixture(scope="session")
def faulty(tmp_path_factory):
    return generate(tmp_path_factory.mktemp("gen") / "faulty", FAULTY)


@pytest.fixture(scope="session")
def flow(tmp_path_factory):
    return generate(tmp_path_factory.mktemp("gen") / "flow", FLOW)


def zipf_scenario(tmp_path_factory, *extra):
    return generate(tmp_path_factory.mktemp("gen") / "zipf", ["--variant", "l2", "--seed", "5", "--lookups", "20000",
                                                            "--absent", "0", *extra])


def origin_figures(folder):
    figures = {}
    for fields in ref.read_lines(folder, "origin.txt"):
        if fields[-1].isdigit():
            figures[" ".join(fields[:-1])] = int(fields[-1])
    return figures


# table.txt and faults.txt, applied one bit at a time
def expected_image(folder, image, code):
    table = ref.ReferenceTable(image, code)
    results = {}
    for slot_text, key_text, result_text in ref.read_lines(folder, "table.txt"):
        slot, key, result = int(slot_text, 16), int(key_text, 16), int(result_text, 16)
        bank, bucket, way = ref.slot_parts(image, slot)
        assert ref.place(image, key) == (bank, bucket)
        assert not ref.way_valid(image, table.words(bank, bucket)[way])
        table.write_way(bank, bucket, way, ref.way_word(image, key))
        table.sram[slot] = code.word(slot, result)
        results[slot] = (key, result)
    faults = []
    for kind, *where in ref.read_lines(folder, "faults.txt"):
        if kind == "sram":
            slot, mask = int(where[0], 16), int(where[1], 16)
            table.sram[slot] = table.word_at(slot) ^ mask
        else:
            bank, bucket, bit = map(int, where)
            value = table.bucket(bank, bucket) ^ (1 << bit)
            table.buckets[(bank, bucket)] = ref.bucket_words(image, value)
        faults.append((kind, *where))
    return table, results, faults


def head_mass_problems(folder, exponent):
    keys = [key for _, key in ref.read_lines(folder, "lookups.txt")]
    loaded = len(ref.read_lines(folder, "table.txt"))
    counts = sorted(Counter(keys).values(), reverse=True)
    weights = [rank ** -exponent for rank in range(1, loaded + 1)]
    total = sum(weights)
    problems = []
    for head in (1, 10, 100):
        expected = sum(weights[:head]) / total
        seen = sum(counts[:head]) / len(keys)
        tolerance = 4 * math.sqrt(expected * (1 - expected) / len(keys)) + 0.005
        if abs(seen - expected) > tolerance:
            problems.append(f"top {head} keys take {seen:.4f} of the lookups, {expected:.4f} expected")
    return problems


# six standard deviations around uniform hashing
def fill_problem(offered, loaded, ways, buckets=8192):
    chance = 1 / buckets
    pmf = [math.comb(offered, count) * chance ** count * (1 - chance) ** (offered - count) for count in range(ways)]
    tail = 1 - sum(pmf)
    mean = sum(count * pmf[count] for count in range(ways)) + ways * tail
    square = sum(count * count * pmf[count] for count in range(ways)) + ways * ways * tail
    deviation = math.sqrt(buckets * (square - mean * mean))
    if abs(loaded - buckets * mean) > 6 * deviation:
        return f"{loaded} keys loaded, {buckets * mean:.0f} +- {6 * deviation:.0f} expected"
    return None


def test_same_seed_same_files(flow, tmp_path):
    again = generate(tmp_path / "again", FLOW)
    names = sorted(os.listdir(flow))
    assert names == sorted(os.listdir(again))
    match, mismatch, errors = filecmp.cmpfiles(flow, again, names, shallow=False)
    assert mismatch == [] and errors == []


def test_other_seed_other_files(flow, tmp_path):
    other = generate(tmp_path / "other", [item if item != "3" else "4" for item in FLOW])
    for name in ("table.txt", "lookups.txt", "sram.hex"):
        assert not filecmp.cmp(os.path.join(flow, name), os.path.join(other, name), shallow=False)


def test_file_formats(faulty):
    params = ref.read_lines(faulty, "params.txt")
    assert [name for name, _ in params] == PARAM_KEYS
    values = dict(params)
    assert values["variant"] == "l2" and values["seed"] == "7" and values["lookups"] == "400"
    assert float(values["rate_mlps"]) == 12 and float(values["host_ppm"]) == -100
    for name in ("crc_error_frames", "reply_crc_error_frames"):
        assert len([int(item) for item in values[name].split(",")]) == 1

    for bank in range(16):
        rows = ref.read_lines(faulty, f"bank{bank:02d}.hex")
        assert len(rows) == 512 and all(len(text) == 72 and int(text, 16) >= 0 for text, in rows)
    rows = ref.read_lines(faulty, "sram.hex")
    assert len(rows) == 32768 and all(len(text) == 9 and int(text, 16) >= 0 for text, in rows)

    lookups = ref.read_lines(faulty, "lookups.txt")
    assert len(lookups) == 400
    assert {opcode for opcode, _ in lookups} == {"01", "02", "03"}
    assert all(int(key, 16) >> 60 == 0 for _, key in lookups)

    commands = ref.read_lines(faulty, "commands.txt")
    assert len(commands) == 7
    times = [int(time) for time, *_ in commands]
    assert times == sorted(times)
    for _, op, key, result, slot in commands:
        assert 0 <= int(op) < 16 and int(key, 16) >> 60 == 0 and int(result, 16) >> 28 == 0 and int(slot, 16) >> 15 == 0

    entries = ref.read_lines(faulty, "table.txt")
    assert len({slot for slot, _, _ in entries}) == len({key for _, key, _ in entries}) == len(entries)


@pytest.mark.parametrize("scenario", ["faulty", "flow"])
def test_image_is_table_with_faults(scenario, request, code):
    folder = request.getfixturevalue(scenario)
    params, loaded, _, _ = ref.read_scenario(folder, code)
    image = loaded.image
    expected, results, faults = expected_image(folder, image, code)
    for bank in range(16):
        for bucket in range(512):
            assert loaded.bucket(bank, bucket) == expected.bucket(bank, bucket), (bank, bucket)
    for slot in range(ref.SRAM_WORDS):
        assert loaded.sram[slot] == expected.word_at(slot), slot

    touched = {(int(where[0]), int(where[1])) for kind, *where in faults if kind == "bucket"}
    for (bank, bucket), words in loaded.buckets.items():
        if (bank, bucket) in touched:
            continue
        for word in words:
            assert ref.field(word, image.spare_high, image.spare_low) == 0
            assert ref.way_parity_ok(image, word)
            assert ref.way_valid(image, word) or word == 0


def test_fault_outcomes(faulty, code):
    _, loaded, _, _ = ref.read_scenario(faulty, code)
    image = loaded.image
    _, results, faults = expected_image(faulty, image, code)
    assert Counter(kind for kind, *_ in faults) == {"sram": 3, "bucket": 2}
    for kind, *where in faults:
        if kind == "sram":
            slot, mask = int(where[0], 16), int(where[1], 16)
            key, result = results[slot]
            wanted = (ref.HIT, result) if ref.popcount(mask) == 1 else (ref.ERROR, 0)
            assert loaded.lookup(1, key) == wanted, where
            continue
        bank, bucket, bit = map(int, where)
        way, position = divmod(bit, image.way_bits)
        key, result = results[ref.slot_of(image, bank, bucket, way)]
        if image.spare_low <= position <= image.spare_high:
            assert loaded.lookup(1, key) == (ref.HIT, result), where
        else:
            assert loaded.lookup(1, key) == (ref.ERROR, 0), where


@pytest.mark.parametrize("scenario, image", [("faulty", ref.L2), ("flow", ref.FLOW)])
def test_full_load_counts_rejections(scenario, image, request):
    folder = request.getfixturevalue(scenario)
    figures = origin_figures(folder)
    loaded = len(ref.read_lines(folder, "table.txt"))
    assert figures["keys offered"] == image.slots
    assert figures["keys loaded"] == loaded
    assert figures["keys loaded"] + figures["inserts rejected"] == image.slots
    assert fill_problem(image.slots, loaded, image.ways) is None


def test_fill_check_rejects_wrong_count(flow):
    loaded = len(ref.read_lines(flow, "table.txt"))
    assert fill_problem(ref.FLOW.slots, loaded, 4) is not None
    assert fill_problem(ref.FLOW.slots, int(loaded * 0.95), 2) is not None


def test_zipf_head_mass(tmp_path_factory):
    folder = zipf_scenario(tmp_path_factory, "--dist", "zipf")
    assert head_mass_problems(folder, 0.99) == []


@pytest.mark.parametrize("extra", [["--dist", "zipf", "--zipf-exponent", "0.8"], ["--dist", "uniform"]],
                         ids=["exponent 0.8", "uniform"])
def test_head_mass_check_rejects_other_distributions(tmp_path_factory, extra):
    folder = zipf_scenario(tmp_path_factory, *extra)
    assert head_mass_problems(folder, 0.99) != []


def test_two_hot_keys_share_a_bank(tmp_path):
    folder = generate(tmp_path / "hot2", ["--variant", "l2", "--seed", "9", "--lookups", "40", "--dist", "hot2"])
    keys = [int(key, 16) for _, key in ref.read_lines(folder, "lookups.txt")]
    first, second = keys[0], keys[1]
    assert keys == [first, second] * 20
    (bank, bucket), (other_bank, other_bucket) = ref.place(ref.L2, first), ref.place(ref.L2, second)
    assert bank == other_bank and bucket != other_bucket
    present = {int(key, 16) for _, key, _ in ref.read_lines(folder, "table.txt")}
    assert {first, second} <= present


def test_crc_errors_at_chosen_frames(tmp_path):
    folder = generate(tmp_path / "chosen", ["--variant", "l2", "--seed", "9", "--lookups", "40",
                                            "--reply-crc-error-frames", "101,100", "--crc-error-frames", "206",
                                            "--reply-crc-burst", "101:2"])
    values = dict(ref.read_lines(folder, "params.txt"))
    assert values["reply_crc_error_frames"] == "100,101,102"
    assert values["crc_error_frames"] == "206"


def test_reply_crc_follows_request(tmp_path):
    folder = generate(tmp_path / "follows", ["--variant", "l2", "--seed", "9", "--lookups", "40",
                                             "--crc-error-frames", "12", "--reply-crc-follows-request"])
    assert dict(ref.read_lines(folder, "params.txt"))["reply_crc_follows_request"] == "1"
    alone = ref.run_script("gen.py", tmp_path / "alone", "--lookups", "40", "--reply-crc-follows-request")
    assert alone.returncode != 0


# a table filled over SPI from empty
@pytest.fixture(scope="session", params=[("l2", ref.L2), ("flow", ref.FLOW)], ids=["l2", "flow"])
def emptied(request, tmp_path_factory):
    name, image = request.param
    folder = generate(tmp_path_factory.mktemp("gen") / "empty", ["--variant", name, "--seed", "9",
                                                                 "--empty-table", "24", "--lookups", "80"])
    return folder, image


def test_empty_table_image(emptied, code):
    folder, image = emptied
    params, loaded, _, _ = ref.read_scenario(folder, code)
    assert ref.read_lines(folder, "table.txt") == [] and ref.read_lines(folder, "faults.txt") == []
    assert loaded.buckets == {}
    assert all(loaded.sram[slot] == code.word(slot, 0) for slot in range(ref.SRAM_WORDS))
    assert list(params)[-1] == "lookups_after_commands" and params["lookups_after_commands"] == "1"


def test_empty_table_commands(emptied, code):
    folder, image = emptied
    _, table, lookups, commands = ref.read_scenario(folder, code)
    outcomes = [(op, table.execute(op, key, result, slot)) for _, op, key, result, slot in commands]
    inserted = [key for _, op, key, _, _ in commands if op == 1]
    assert all(time == 0 for time, *_ in commands)
    assert len(set(inserted)) == 24
    assert [response["code"] for op, response in outcomes if op == 1].count(1) == 1
    assert {response["code"] for op, response in outcomes if op == 2} == {0, 2}
    assert {ref.place(image, key)[0] for key in inserted} == set(range(16))
    assert max(Counter(ref.place(image, key) for key in set(inserted)).values()) == image.ways + 1

    keys = {key for _, key in lookups}
    present = {key for _, key in lookups if table.lookup(1, key)[0] == ref.HIT}
    assert set(inserted) <= keys
    assert present < set(inserted) and keys - set(inserted)


# commands chosen by kind: a delete of an absent key and an insert into a full bucket
@pytest.mark.parametrize("name, image", [("l2", ref.L2), ("flow", ref.FLOW)], ids=["l2", "flow"])
def test_command_kinds(tmp_path, code, name, image):
    folder = generate(tmp_path / "kinds", ["--variant", name, "--seed", "9", "--lookups", "200", "--updates", "6",
                                           "--command-kinds", "delete_absent,insert_full,change"])
    _, table, _, commands = ref.read_scenario(folder, code)
    codes = [table.execute(op, key, result, slot)["code"] for _, op, key, result, slot in commands]
    assert [op for _, op, *_ in commands] == [2, 1, 1] * 2
    assert codes == [2, 1, 0] * 2


@pytest.mark.parametrize("extra", [["--command-kinds", "delete,clear"],
                                   ["--command-kinds", "delete", "--dist", "hot1"]])
def test_command_kinds_refused(tmp_path, extra):
    run = ref.run_script("gen.py", str(tmp_path / "refused"), "--variant", "l2", "--lookups", "40", *extra)
    assert run.returncode != 0 and "--command-kinds" in run.stderr
