#!/usr/bin/env python3
"""Write a small scenario for running the testbench against its own stand-in device.

The result words carry no valid check bits, because the stand-in does not check them,
so these scenarios are not for the real design.
"""
import argparse
import os
import random


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--variant", choices=["l2", "flow"], default="l2")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lookups", type=int, default=2000)
    parser.add_argument("--rate", type=float, default=120.0)
    parser.add_argument("--entries", type=int, default=500)
    parser.add_argument("--commands", type=int, default=4)
    parser.add_argument("--ppm", type=float, default=-100.0)
    parser.add_argument("--skew", type=float, default=16000.0)
    parser.add_argument("--crc-errors", default="none")
    parser.add_argument("--reply-crc-errors", default="none")
    args = parser.parse_args()

    flow = args.variant == "flow"
    key_bits = 104 if flow else 60
    key_bytes = 13 if flow else 8
    ways = 2 if flow else 4
    way_width = 288 // ways
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    buckets = [[0] * ways for _ in range(16 * 512)]
    results = [rng.getrandbits(36) for _ in range(32768)]
    keys = []
    for _ in range(args.entries):
        key = rng.getrandbits(key_bits)
        digest = crc32c(key.to_bytes(key_bytes, "big"))
        index = (digest & 15) * 512 + ((digest >> 4) & 511)
        free = [w for w in range(ways) if buckets[index][w] == 0]
        if key in keys or not free:
            continue
        buckets[index][free[0]] = key
        keys.append(key)

    with open(os.path.join(args.out, "params.txt"), "w") as out:
        out.write(f"variant {args.variant}\nseed {args.seed}\nrate_mlps {args.rate}\noutstanding 144\n")
        out.write(f"host_ppm {args.ppm:g}\nlane_skew_ps {args.skew:g}\ncrc_error_frames {args.crc_errors}\n")
        out.write(f"reply_crc_error_frames {args.reply_crc_errors}\nlookups {args.lookups}\n")

    for bank in range(16):
        with open(os.path.join(args.out, f"bank{bank:02d}.hex"), "w") as out:
            for bucket in range(512):
                word = 0
                for w, key in enumerate(buckets[bank * 512 + bucket]):
                    if key:
                        parity = (bin(key).count("1") + 1) & 1
                        word |= ((1 << (way_width - 1)) | (parity << key_bits) | key) << (way_width * w)
                out.write(f"{word:072x}\n")

    with open(os.path.join(args.out, "sram.hex"), "w") as out:
        out.writelines(f"{value:09x}\n" for value in results)

    with open(os.path.join(args.out, "table.txt"), "w") as out:
        for index, bucket in enumerate(buckets):
            for w, key in enumerate(bucket):
                if key:
                    out.write(f"{index * ways + w:x} {key:x} {results[index * ways + w] & 0xFFFFFFF:x}\n")

    with open(os.path.join(args.out, "lookups.txt"), "w") as out:
        for _ in range(args.lookups):
            opcode = 2 if rng.random() < 0.01 else 1
            key = rng.choice(keys) if keys and rng.random() < 0.5 else rng.getrandbits(key_bits)
            out.write(f"{opcode:02x} {key:x}\n")

    with open(os.path.join(args.out, "commands.txt"), "w") as out:
        for number in range(args.commands):
            op = [1, 3, 2, 4, 1][number % 5]
            key = rng.choice(keys) if keys else 1
            out.write(f"{number * 5000} {op} {key:x} {rng.getrandbits(28):x} {rng.getrandbits(15 - flow):x}\n")


if __name__ == "__main__":
    main()
