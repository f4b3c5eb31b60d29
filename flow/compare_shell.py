#!/usr/bin/env python3
import argparse
import io
import os
import re
import sys
import tempfile

from placement_keys import in_shell, is_partner

# sites of the pins, their I/O logic and the clocking, which hold shell cells whatever their names
PIN_SITE = re.compile(r"/((S?IOLOGIC|PIO)[A-D]|[LRTB]?DCC\w*|EHXPLL\w*|\w*ECLK\w*|CLKDIV\w*|DDRDLL\w*|DQSBUF\w*)$")
PAD_SITE = re.compile(r"/PIO[A-D]$")
# tile types of the text configuration compared line for line, arcs included. The top pins keep
# drive, slew and pull in PIOT tiles, and the side pins beside the block RAM rows sit in MIB_CIB_LR
# tiles. In the clock tiles the arcs are the settings (edge clock sources, global buffer inputs,
# centre muxes, PLL feedback). Spine and tap tiles follow each image's own loads and are left out.
PIN_TILE = re.compile(r"^(PIC[LRTB]|PIOT|SPICB|EFB\d_PICB|MIB_CIB_LR|BANKREF|DDRDLL)")
CLOCK_TILE = re.compile(r"^(ECLK_[LR]|[LRTB]MID_|CMUX_|PLL\d_)")
# the 25 MHz reference reaches the PLLs through the fabric, and the router takes either of a PLL's
# two reference inputs (REFCLK0, REFCLK1), so those arcs are routing and are left out
REFERENCE_ARC = re.compile(r"^arc: \w+_REFCLK[01] ")
LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"[^"]+"\s*;')
# the summary line of a comparison, which the release manifest reads
SUMMARY = re.compile(r"^shell cells: (\d+) and (\d+), (\d+) placed differently, (\d+) pads, "
                     r"(\d+) pin tiles and (\d+) clock tiles compared$")


def read_lines(path):
    """key to (bel, parameters) of every placed cell"""
    cells, repeated = {}, set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 3 or not parts[0] or not parts[1]:
                raise ValueError(f"{path}:{number}: unparsed line")
            if parts[0] in cells:
                repeated.add(parts[0])
            cells[parts[0]] = (parts[1], parts[2])
    return cells, repeated


def shell_cells(cells):
    return {key: value for key, value in cells.items()
            if (in_shell(key) or PIN_SITE.search(value[0])) and not is_partner(key)}


def read_tiles(path):
    """pin tiles and clock tiles, each tile name to its sorted lines"""
    pins, clocks, name = {}, {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith((".tile ", ".tile_group ")):
                group = line.split()[1:]
                if not group or any(":" not in tile for tile in group):
                    raise ValueError(f"{path}:{number}: unparsed tile line")
                kinds = [tile.split(":", 1)[1] for tile in group]
                name = " ".join(group)
                if any(PIN_TILE.match(kind) for kind in kinds):
                    pins[name] = []
                elif any(CLOCK_TILE.match(kind) for kind in kinds):
                    clocks[name] = []
                else:
                    name = None
            elif line.startswith(".") or not line.strip():
                name = None
            elif name in pins:
                pins[name].append(line)
            elif name and not REFERENCE_ARC.match(line):
                clocks[name].append(line)
    pins = {name: sorted(lines) for name, lines in pins.items() if lines}
    clocks = {name: sorted(lines) for name, lines in clocks.items() if lines}
    if not pins:
        raise ValueError(f"{path}: no pin tiles")
    if not clocks:
        raise ValueError(f"{path}: no clock tiles")
    return pins, clocks


def compare(first_path, second_path, configs, lpf, out=sys.stdout):
    """list of differences, empty when the shells are identical"""
    if not configs or not lpf:
        raise ValueError("the text configurations and the constraints are needed")

    # the placement is written before routing and the configuration after it
    for place, config in zip((first_path, second_path), configs):
        if os.path.getmtime(config) < os.path.getmtime(place):
            raise ValueError(f"{config} is older than {place}, so it comes from an earlier route")

    problems = []
    first, first_repeated = read_lines(first_path)
    second, second_repeated = read_lines(second_path)
    for path, repeated in ((first_path, first_repeated), (second_path, second_repeated)):
        shell_repeated = sorted(key for key in repeated if in_shell(key))
        if shell_repeated:
            problems.append(f"{path}: {len(shell_repeated)} shell keys repeated, first {shell_repeated[0]}")
    first, second = shell_cells(first), shell_cells(second)
    if not first or not second:
        raise ValueError("no shell cells")

    differ = sorted(key for key in first.keys() | second.keys() if first.get(key) != second.get(key))
    for key in differ[:20]:
        problems.append(f"{key}: {first.get(key, 'absent')} / {second.get(key, 'absent')}")
    if len(differ) > 20:
        problems.append(f"and {len(differ) - 20} more cells")

    pads = sum(1 for bel, _ in first.values() if PAD_SITE.search(bel))
    with open(lpf) as handle:
        located = sum(1 for line in handle if LOCATE.match(line))
    if located == 0 or pads < located:
        problems.append(f"{pads} pads placed, {located} located in {lpf}")
    if pads >= len(first):
        problems.append(f"{len(first)} shell cells, all of them pins")

    (first_pins, first_clocks), (second_pins, second_clocks) = (read_tiles(path) for path in configs)
    for kind, first_tiles, second_tiles in (("pin", first_pins, second_pins),
                                            ("clock", first_clocks, second_clocks)):
        for name in sorted(first_tiles.keys() | second_tiles.keys()):
            if first_tiles.get(name) != second_tiles.get(name):
                problems.append(f"{kind} tile {name} differs")

    out.write(f"shell cells: {len(first)} and {len(second)}, {len(differ)} placed differently, "
              f"{pads} pads, {len(first_pins)} pin tiles and {len(first_clocks)} clock tiles compared\n")
    return problems


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "shell")


def self_test_cases(place_lines):
    """name, changes to the placement, changes to the configuration, verdict (None: cannot compare)"""
    return (
        ("identical", (), (), True),
        ("core cell moved", (("X60/Y40/SLICEB.FF1", "X61/Y40/SLICEB.FF1"),), (), True),
        ("core partner absent", ((place_lines[3], ""),), (), True),
        ("other routing", (), (("E1_H02E0001 V06N0003", "E1_H02E0001 V06N0103"),
                               ("N1_V02N0101 W1_H02E0101", "N1_V02N0101 W1_H02E0301")), True),
        ("routing beside a PLL", (), ((None, ".tile CIB_R4C1:CIB_PLL0\narc: E1_H02E0001 V06N0003\n\n"),), True),
        ("PLL reference at its other input", (), (("REFCLK1 E1_JREFCLK1_4", "REFCLK0 E1_JREFCLK0_4"),), True),
        ("other spine taps", (), (("L_HPBX0400 G_VPTX0400", "R_HPBX0400 G_VPTX0400"),), True),
        ("core LUT contents", (), (("0000111111110000", "0000111111111111"),), True),
        ("shell LUT contents as routed", (), (("0110011001100110", "0101010101101010"),), True),

        ("shell cell on another bel", (("X3/Y20/SLICEA.FF0", "X3/Y21/SLICEA.FF0"),), (), False),
        ("cluster cell on another bel", (("X80/Y5", "X81/Y5"),), (), False),
        ("shell flip-flop parameter", (("GSR=DISABLED,SD=1", "GSR=DISABLED,SD=0"),), (), False),
        ("shell LUT contents", (("INITVAL=0110011001100110", "INITVAL=0110011001100111"),), (), False),
        ("shell cell missing", ((place_lines[1], ""),), (), False),
        ("shell cell renamed", (("word_LUT4_Z\t", "word_LUT4_Z_1\t"),), (), False),
        ("core cell on an I/O logic site", ((None, "u_core.u_picker.spare\tX0/Y14/IOLOGICA\tMODE=IREG_OREG\n"),),
         (), False),
        ("pad on another site", (("X0/Y47/PIOC", "X0/Y47/PIOD"),), (), False),
        ("input delay value in the placement", (("DEL_VALUE=00000000000000000000000000000000",
                                                 "DEL_VALUE=00000000000000000000000000000101"),), (), False),
        ("edge clock divider in the placement", (("DIV=2.0,GSR", "DIV=3.5,GSR"),), (), False),
        ("PLL divider in the placement", (("CLKOP_DIV=00000000000000000000000000000010",
                                           "CLKOP_DIV=00000000000000000000000000000011"),), (), False),
        ("global buffer on another site", (("LDCC0", "LDCC2"),), (), False),
        ("shell key repeated", ((None, place_lines[0]),), (), False),

        ("I/O type", (), (("INPUT_LVDS\nenum: PIOC.DIFF", "INPUT_LVCMOS25\nenum: PIOC.DIFF"),), False),
        ("termination", (), (("DIFFRESISTOR 100", "DIFFRESISTOR OFF"),), False),
        ("drive of a top pin", (), (("PIOA.DRIVE 8", "PIOA.DRIVE 4"),), False),
        ("slew rate of a top pin", (), (("PIOA.SLEWRATE FAST", "PIOA.SLEWRATE SLOW"),), False),
        ("I/O type of a pin beside a block RAM row", (),
         (("LVDS\n\n.tile MIB_R0", "LVCMOS25\n\n.tile MIB_R0"),), False),
        ("input delay of a pin beside a block RAM row", (),
         (("0000000\nenum: PIOC", "0000101\nenum: PIOC"),), False),
        ("input delay in the configuration", (), (("0000000\nenum: IOLOGICC", "0000101\nenum: IOLOGICC"),), False),
        ("bank voltage", (), (("VCCIO 2V5", "VCCIO 3V3"),), False),
        ("edge clock divider", (), (("CLKDIV_L1.DIV 2.0", "CLKDIV_L1.DIV 4.0"),), False),
        ("edge clock source", (), (("W2_ECLKI0 G_JULCPLL0CLKOP", "W2_ECLKI0 G_JULCPLL0CLKOS"),), False),
        ("edge clock of an I/O logic", (), (("arc: ECLKC BNK_ECLK1", "arc: ECLKC BNK_ECLK0"),), False),
        ("edge clock of an I/O logic beside a block RAM row", (),
         (("N2_ECLKC BNK_ECLK1", "N2_ECLKC BNK_ECLK0"),), False),
        ("global buffer input", (), (("G_LDCC0CLKI G_JLLCPLL0CLKOS2", "G_LDCC0CLKI G_JLLCPLL0CLKOS3"),), False),
        ("centre clock mux", (), (("G_ULPCLK0 G_HPFW0100", "G_ULPCLK0 G_HPFW0200"),), False),
        ("PLL feedback", (), (("E1_CLKFB E1_JCLKFB3", "E1_CLKFB E1_JCLKFB2"),), False),
        ("PLL divider", (), (("CLKOP_DIV 0000001", "CLKOP_DIV 0000010"),), False),

        ("no shell cells", "u_core.a\tX1/Y1/SLICEA.FF0\t\n", (), None),
        ("unparsed line", ((None, "u_shell.x X1/Y1/SLICEA.FF0\n"),), (), None),
        ("no pin tiles", (), ((":PICL0", ":PLC2"), (":PICL1", ":PLC2"), (":MIB_CIB_LR", ":PLC2"),
                              (":PIOT0", ":PLC2"), (":PICT0", ":PLC2"), (":BANKREF6", ":PLC2")), None),
        ("no clock tiles", (), ((":ECLK_L", ":PLC2"), (":LMID_0", ":PLC2"), (":CMUX_UL_0", ":PLC2"),
                                (":PLL0_UL\n", ":PLC2\n"), (":PLL0_UL M", ":PLC2 M"), (":PLL1_UL", ":PLC2")), None),
    )


def plant(text, changes):
    """text with each change made exactly once; a change without an old text appends"""
    if isinstance(changes, str):
        return changes
    for old, new in changes:
        if old is None:
            text += new
        elif text.count(old) != 1:
            raise AssertionError(f"{old!r} found {text.count(old)} times")
        else:
            text = text.replace(old, new)
    return text


def self_test():
    with open(os.path.join(CASES, "reference.config")) as handle:
        config = handle.read()
    with open(os.path.join(CASES, "reference.place")) as handle:
        place_lines = handle.readlines()
    place = "".join(place_lines)
    lpf = os.path.join(CASES, "pins.lpf")
    with open(lpf) as handle:
        located = handle.read()
    first = (os.path.join(CASES, "reference.place"), os.path.join(CASES, "reference.config"))
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            return path

        def verdict(second, configs, pins):
            out = io.StringIO()
            try:
                passed = not compare(first[0], second, configs, pins, out=out)
            except ValueError:
                return None
            if not SUMMARY.match(out.getvalue().splitlines()[-1]):
                return "a summary line that SUMMARY does not read"
            return passed

        results = []
        for name, place_changes, config_changes, expected in self_test_cases(place_lines):
            try:
                second = write("image.place", plant(place, place_changes))
                configs = (first[1], write("image.config", plant(config, config_changes)))
            except AssertionError as error:
                results.append((name, expected, f"nothing planted, {error}"))
                continue
            results.append((name, expected, verdict(second, configs, lpf)))

        # pins located in the constraints but placed in neither image
        second = write("image.place", place)
        configs = (first[1], write("image.config", config))
        more = write("pins.lpf", located + located.replace("sa_dq[0]", "sa_dq[1]"))
        results.append(("fewer pads than located", False, verdict(second, configs, more)))
        results.append(("no configurations", None, verdict(second, None, lpf)))
        results.append(("no constraints", None, verdict(second, configs, None)))

        # a configuration older than its placement was left by an earlier route
        stale = os.path.getmtime(second) - 60
        os.utime(configs[1], (stale, stale))
        results.append(("configuration older than its placement", None, verdict(second, configs, lpf)))

    for name, expected, got in results:
        if got != expected:
            failed += 1
            print(f"compare_shell self-test: {name}: expected {expected}, got {got}")
    print(f"compare_shell self-test: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description="compare the shell cells and pins of two routed images")
    parser.add_argument("first", help="placement of the reference image")
    parser.add_argument("second", help="placement of the image compared with it")
    parser.add_argument("--config", nargs=2, metavar="CONFIG", required=True,
                        help="text configurations of both images")
    parser.add_argument("--lpf", required=True, help="constraints whose located pins must all be placed")
    args = parser.parse_args()
    try:
        problems = compare(args.first, args.second, args.config, args.lpf)
    except (OSError, ValueError) as error:
        print(f"compare_shell: cannot compare: {error}")
        return 1
    for line in problems:
        print(line)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
