#!/usr/bin/env python3
"""Summary of one nextpnr-ecp5 run from its log: device use, the placer's and the router's
frequency for every clock, the router's overuse per iteration and how the run ended.

usage: pnr_summary.py LOG [--self-test]

Exits 1 when the log has no utilisation table or no frequency line, so that a run that
stopped early is never summarized as if it had finished."""

import re
import sys

USE = re.compile(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
FREQ = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
ITER = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")
# router2 ends with router1 checking the routes, which prints this only when they are legal
ROUTED = re.compile(r"Info: Routing complete\.")
CLOCK = re.compile(r"^\$glbnet\$")


def summarize(text):
    use = {}
    for line in text.splitlines():
        match = USE.search(line)
        if match and match.group(1) not in use:
            use[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    if "TRELLIS_COMB" not in use:
        raise ValueError("no device utilisation table")
    # frequency lines come once after placement and once after routing
    blocks, current = [], {}
    for line in text.splitlines():
        match = FREQ.search(line)
        if match:
            name = CLOCK.sub("", match.group(1))
            if name in current:
                blocks.append(current)
                current = {}
            current[name] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if current:
        blocks.append(current)
    if not blocks:
        raise ValueError("no frequency line")
    iterations = [tuple(int(g) for g in m.groups()) for m in ITER.finditer(text)]
    routed = bool(ROUTED.search(text))
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    return use, blocks, iterations, routed, errors


def report(text, out):
    use, blocks, iterations, routed, errors = summarize(text)
    out.write("| Resource | Used | Available | % |\n|---|---|---|---|\n")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "IOLOGIC",
                 "SIOLOGIC", "EHXPLLL", "DCCA"):
        if name in use:
            used, total, share = use[name]
            out.write(f"| {name} | {used:,} | {total:,} | {share} |\n")
    stages = ["placement estimate", "routed"] if len(blocks) > 1 else ["placement estimate"]
    clocks = list(blocks[0])
    out.write("\n| Clock | Target (MHz) | " + " | ".join(stages) + " |\n")
    out.write("|---|---|" + "---|" * len(stages) + "\n")
    for clock in clocks:
        cells = []
        for block in blocks[:len(stages)]:
            fmax, verdict, _ = block.get(clock, (0.0, "none", 0.0))
            cells.append(f"{fmax:.2f} {verdict}")
        out.write(f"| {clock} | {blocks[0][clock][2]:.2f} | " + " | ".join(cells) + " |\n")
    if iterations:
        out.write("\nrouter2 overused wires by iteration: "
                  + ", ".join(f"{i[0]}: {i[2]:,}" for i in iterations) + "\n")
    out.write(f"\nrouting finished: {'yes' if routed else 'no'}\n")
    for line in errors:
        out.write(f"{line}\n")


SAMPLE = """Info: Device utilisation:
Info: \t          TRELLIS_IO:   165/  365    45%
Info: \t        TRELLIS_COMB: 50000/83640    59%
Info: Max frequency for clock '$glbnet$core_clk': 55.00 MHz (FAIL at 75.00 MHz)
Info:     iter=1 wires=10 overused=5 overuse=6 archfail=NA
Info: Max frequency for clock '$glbnet$core_clk': 60.00 MHz (FAIL at 75.00 MHz)
Info: Router2 time 100.0s
Info: Routing complete.
"""


def self_test():
    import io
    buffer = io.StringIO()
    report(SAMPLE, buffer)
    text = buffer.getvalue()
    assert "| core_clk | 75.00 | 55.00 FAIL | 60.00 FAIL |" in text, text
    assert "routing finished: yes" in text, text
    unrouted = io.StringIO()
    report(SAMPLE.replace("Info: Routing complete.\n", ""), unrouted)
    assert "routing finished: no" in unrouted.getvalue(), unrouted.getvalue()
    for broken in (SAMPLE.replace("TRELLIS_COMB", "X"), SAMPLE.replace("Max frequency", "Min")):
        try:
            report(broken, io.StringIO())
        except ValueError:
            continue
        raise AssertionError("a broken log was summarized")
    print("pnr_summary self-test: 4 passed, 0 failed")


def main():
    if sys.argv[1:] == ["--self-test"]:
        self_test()
        return 0
    if len(sys.argv) != 2:
        sys.stderr.write(__doc__)
        return 2
    try:
        report(open(sys.argv[1]).read(), sys.stdout)
    except (OSError, ValueError) as error:
        sys.stderr.write(f"pnr_summary: {sys.argv[1]}: {error}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
