#!/usr/bin/env python3
"""Writes the command list and expected answers for tb_update from the Python model.

usage: update_cases.py <l2|flow> <output file>

Every line is generated here and never edited by hand. Numbers are hex.
  cmd op key result slot code valid slot key result   one command and its answer
  reset key result                                    an insert cut by a core reset after its bucket write
  flip slot mask                                      xor mask into the slot's word in both SRAMs
  bucket bank index value                             expected bucket at the end
  word slot value                                     expected SRAM word at the end
"""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import le_model as m  # noqa: E402


def bucket_mates(variant, count, rng, avoid):
    """Return count keys that share one bucket, none in a bucket of avoid."""
    seen = {}
    while True:
        key = rng.getrandbits(variant.key_bits)
        place = m.locate(variant, key)
        if place in avoid:
            continue
        group = seen.setdefault(place, [])
        if key not in group:
            group.append(key)
        if len(group) == count:
            return group


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in m.VARIANTS:
        sys.exit(__doc__)
    variant = m.VARIANTS[sys.argv[1]]
    rng = random.Random(20 + variant.variant_id)
    table = m.Table(variant)
    lines = []

    def run(op, key=0, result=0, slot=0):
        answer = table.execute(op, key, result, slot)
        lines.append(f"cmd {op:x} {key:x} {result:x} {slot:x} "
                     f"{answer.code:x} {answer.valid:x} {answer.slot:x} {answer.key:x} {answer.result:x}")
        return answer

    def bad(op, slot=0):
        lines.append(f"cmd {op:x} 0 0 {slot:x} {m.RC_BAD_CMD:x} 0 0 0 0")

    def flip(slot, mask):
        table.sram[slot] ^= mask
        table.dirty_words.add(slot)
        lines.append(f"flip {slot:x} {mask:x}")

    ways = variant.ways
    keys = bucket_mates(variant, ways + 1, rng, set())
    others = bucket_mates(variant, 2, rng, {m.locate(variant, keys[0])})

    def result():
        return rng.getrandbits(m.RESULT_BITS)

    # fill a bucket and overflow it
    for key in keys[:ways]:
        run(m.CMD_INSERT, key, result())
    run(m.CMD_INSERT, keys[ways], result())

    # rewrite, search, delete
    run(m.CMD_INSERT, keys[1], result())
    run(m.CMD_SEARCH, keys[1])
    run(m.CMD_SEARCH, keys[ways])
    run(m.CMD_DELETE, keys[1])
    run(m.CMD_DELETE, keys[1])

    # a freed way is reused, lowest first
    run(m.CMD_INSERT, keys[ways], result())
    run(m.CMD_SEARCH, keys[ways])
    run(m.CMD_DELETE, keys[0])
    run(m.CMD_INSERT, keys[1], result())

    # other buckets
    run(m.CMD_INSERT, others[0], result())
    run(m.CMD_INSERT, others[1], result())
    run(m.CMD_DELETE, others[0])

    # slots
    bank, bucket = m.locate(variant, keys[0])
    for way in range(ways):
        run(m.CMD_READ_SLOT, slot=m.slot_index(variant, bank, bucket, way))
    bank, bucket = m.locate(variant, others[0])
    run(m.CMD_READ_SLOT, slot=m.slot_index(variant, bank, bucket, 0))
    run(m.CMD_READ_SLOT, slot=m.slot_index(variant, bank ^ 5, bucket ^ 0x1A3, 0))
    if variant.slots < 1 << m.SLOT_BITS_MAX:
        bad(m.CMD_READ_SLOT, slot=variant.slots)
    bad(0)
    bad(6)
    bad(15)

    # result word errors: a result bit, a check bit, two result bits
    slot = run(m.CMD_SEARCH, keys[ways]).slot
    flip(slot, 1 << 5)
    run(m.CMD_SEARCH, keys[ways])
    flip(slot, 1 << 5 | 1 << 30)
    run(m.CMD_SEARCH, keys[ways])
    flip(slot, 1 << 30 | 1 << 3 | 1 << 17)
    run(m.CMD_SEARCH, keys[ways])
    run(m.CMD_READ_SLOT, slot=slot)
    run(m.CMD_INSERT, keys[ways], result())
    run(m.CMD_SEARCH, keys[ways])

    # an insert cut by a core reset between its bucket write and its sram write
    fresh = bucket_mates(variant, 1, rng, set())[0]
    value = result()
    table.insert(fresh, value)
    lines.append(f"reset {fresh:x} {value:x}")
    run(m.CMD_SEARCH, fresh)
    run(m.CMD_INSERT, keys[2], result())

    # clear and start again
    run(m.CMD_CLEAR)
    run(m.CMD_SEARCH, keys[1])
    run(m.CMD_READ_SLOT, slot=slot)
    run(m.CMD_INSERT, keys[ways], result())
    run(m.CMD_SEARCH, keys[ways])

    for bank, bucket in sorted(table.dirty_buckets):
        lines.append(f"bucket {bank:x} {bucket:x} {table.buckets[bank][bucket]:x}")
    for slot in sorted(table.dirty_words):
        lines.append(f"word {slot:x} {table.sram[slot]:x}")

    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
