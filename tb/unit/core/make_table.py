#!/usr/bin/env python3
"""Writes the small table of the core unit testbench: bank images, SRAM image, entries and faults."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import le_model as model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=sorted(model.VARIANTS))
    parser.add_argument("folder")
    parser.add_argument("--keys", type=int, default=0, help="keys offered (default: 60%% of the slots)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    variant = model.VARIANTS[arguments.variant]
    generator = random.Random(arguments.seed)
    table = model.Table(variant)
    offered = arguments.keys or variant.slots * 6 // 10

    entries = {}
    for _ in range(offered):
        key = generator.getrandbits(variant.key_bits)
        result = generator.getrandbits(model.RESULT_BITS)
        response = table.insert(key, result)
        if response.code == model.RC_OK:
            entries[response.slot] = (key, result)

    # faults: bad parity in a few buckets, single and double errors in a few result words
    slots = sorted(entries)
    generator.shuffle(slots)
    faults = []
    bad_buckets = set()
    for slot in slots[:3]:
        bank, bucket, way = model.split_slot(variant, slot)
        table.buckets[bank][bucket] ^= 1 << (variant.way_bits * way + generator.randrange(variant.key_bits))
        bad_buckets.add((bank, bucket))
        faults.append(f"bucket {bank:x} {bucket:x}")
    word_faults = [slot for slot in slots[3:] if model.split_slot(variant, slot)[:2] not in bad_buckets]
    for index, slot in enumerate(word_faults[:6]):
        if index < 2:
            flips, kind = [generator.randrange(model.RESULT_BITS)], 1
        elif index < 4:
            flips, kind = [model.RESULT_BITS + generator.randrange(8)], 2
        else:
            flips, kind = generator.sample(range(36), 2), 3
        for bit in flips:
            table.sram[slot] ^= 1 << bit
        faults.append(f"word {slot:x} {kind}")

    os.makedirs(arguments.folder, exist_ok=True)
    for bank in range(model.BANKS):
        with open(os.path.join(arguments.folder, f"bank{bank:02d}.hex"), "w") as out:
            out.writelines(f"{bucket:072x}\n" for bucket in table.buckets[bank])
    with open(os.path.join(arguments.folder, "sram.hex"), "w") as out:
        out.writelines(f"{word:09x}\n" for word in table.sram)
    with open(os.path.join(arguments.folder, "table.txt"), "w") as out:
        out.writelines(f"{slot:x} {key:x} {result:x}\n" for slot, (key, result) in sorted(entries.items()))
    with open(os.path.join(arguments.folder, "faults.txt"), "w") as out:
        out.writelines(line + "\n" for line in faults)
    print(f"{variant.name}: {len(entries)} entries of {offered} offered, {len(faults)} faults")


if __name__ == "__main__":
    main()
