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
# tiles of the text configuration that hold pin, I/O logic, bank, edge clock and PLL settings,
# leaving out the interconnect tiles beside them
PIN_TILE = re.compile(r"^(?!CIB).*(PIC|BANKREF|DQS|DDRDLL|ECLK|PLL)")
LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"[^"]+"\s*;')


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


def read_pin_tiles(path):
    """tile name to the sorted settings of every pin tile, routing left out"""
    tiles, name = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith((".tile ", ".tile_group ")):
                group = line.split()[1:]
                if not group or any(":" not in tile for tile in group):
                    raise ValueError(f"{path}:{number}: unparsed tile line")
                name = None
                if any(PIN_TILE.search(tile.split(":", 1)[1]) for tile in group):
                    name = " ".join(group)
                    tiles[name] = []
            elif line.startswith(".") or not line.strip():
                name = None
            elif name and not line.startswith("arc:"):
                tiles[name].append(line)
    tiles = {name: sorted(lines) for name, lines in tiles.items() if lines}
    if not tiles:
        raise ValueError(f"{path}: no pin tiles")
    return tiles


def compare(first_path, second_path, configs=None, lpf=None, out=sys.stdout):
    """list of differences, empty when the shells are identical"""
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
    if lpf:
        with open(lpf) as handle:
            located = sum(1 for line in handle if LOCATE.match(line))
        if located == 0 or pads < located:
            problems.append(f"{pads} pads placed, {located} located in {lpf}")
    if pads >= len(first):
        problems.append(f"{len(first)} shell cells, all of them pins")

    tiles = 0
    if configs:
        first_tiles, second_tiles = (read_pin_tiles(path) for path in configs)
        tiles = len(first_tiles)
        for name in sorted(first_tiles.keys() | second_tiles.keys()):
            if first_tiles.get(name) != second_tiles.get(name):
                problems.append(f"pin tile {name} differs")

    out.write(f"shell cells: {len(first)} and {len(second)}, {len(differ)} placed differently, "
              f"{pads} pads, {tiles} pin tiles compared\n")
    return problems


SHELL = ("u_shell.u_link_rx.word_TRELLIS_FF_Q\tX3/Y20/SLICEA.FF0\tGSR=DISABLED,SD=1\n"
         "u_shell.u_link_rx.word_LUT4_Z\tX3/Y20/SLICEA.COMB0\tINITVAL=0x6666,MODE=LOGIC\n"
         "u_shell.u_sram_a.mem.0.0$DPRAM_COMB0~>F:DI\tX80/Y5/SLICEA.FF0\tSD=1\n"
         "partner:u_shell.u_sram_a.mem.0.1$DPRAM_COMB0~>F:DI\tX80/Y6/SLICEA.FF0\tSD=1\n"
         "rx_clk_pad\tX0/Y20/PIOA\tDIR=INPUT\n"
         "$gbuf$core_clk\tX3/Y46/LDCC0\t\n"
         "u_core.u_picker.grant_TRELLIS_FF_Q\tX60/Y40/SLICEB.FF1\tSD=0\n")
CONFIG = (".device LFE5U-85F\n\n.tile R20C0:PICL0\nenum: PIOA.BASE_TYPE INPUT_LVDS\narc: A B\n\n"
          ".tile R20C3:PLC2\narc: C D\nword: SLICEA.K0.INIT 0110011001100110\n\n"
          ".tile_group R4C0:PLL0_UL R5C0:PLL1_UL\nword: CLKOP_DIV 0000001\n\n")
LPF = 'LOCATE COMP "rx_clk_pad" SITE "H2";\n'


def self_test():
    core_moved = SHELL.replace("X60/Y40/SLICEB.FF1", "X61/Y40/SLICEB.FF1")
    routed_apart = CONFIG.replace("arc: A B", "arc: A E").replace("arc: C D", "arc: C E")
    cases = (
        ("identical", SHELL, CONFIG, LPF, True),
        ("core moved", core_moved, CONFIG, LPF, True),
        ("core partner absent", SHELL.replace(SHELL.splitlines(True)[3], ""), CONFIG, LPF, True),
        ("other routing", SHELL, routed_apart, LPF, True),
        ("routing through a clock tile", SHELL, CONFIG + ".tile R4C125:CIB_PLL0\narc: E F\n\n", LPF, True),
        ("shell cell moved", SHELL.replace("X3/Y20/SLICEA.FF0", "X3/Y21/SLICEA.FF0"), CONFIG, LPF, False),
        ("cluster partner moved", SHELL.replace("X80/Y5", "X81/Y5"), CONFIG, LPF, False),
        ("parameter changed", SHELL.replace("MODE=LOGIC", "MODE=CCU2"), CONFIG, LPF, False),
        ("shell cell missing", SHELL.replace(SHELL.splitlines(True)[1], ""), CONFIG, LPF, False),
        ("pin moved", SHELL.replace("X0/Y20/PIOA", "X0/Y20/PIOB"), CONFIG, LPF, False),
        ("global buffer moved", SHELL.replace("LDCC0", "LDCC1"), CONFIG, LPF, False),
        ("pin setting changed", SHELL, CONFIG.replace("INPUT_LVDS", "INPUT"), LPF, False),
        ("PLL setting changed", SHELL, CONFIG.replace("CLKOP_DIV 0000001", "CLKOP_DIV 0000010"), LPF, False),
        ("fabric setting changed", SHELL, CONFIG.replace("0110011001100110", "0110011001100111"), LPF, True),
        ("fewer pads than located", SHELL, CONFIG, LPF + LPF.replace("rx_clk", "tx_clk"), False),
        ("shell key repeated", SHELL + SHELL.splitlines(True)[0], CONFIG, LPF, False),
        ("no shell cells", "u_core.a\tX1/Y1/SLICEA.FF0\t\n", CONFIG, LPF, None),
        ("unparsed line", SHELL + "u_shell.x X1/Y1/SLICEA.FF0\n", CONFIG, LPF, None),
        ("no pin tiles", SHELL, CONFIG.replace("PICL0", "PLC2").replace("PLL", "PLC"), LPF, None),
    )
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            return path

        reference = write("reference.place", SHELL)
        reference_config = write("reference.config", CONFIG)
        for name, place, config, lpf, same in cases:
            paths = (reference, write("image.place", place))
            configs = (reference_config, write("image.config", config))
            try:
                problems = compare(*paths, configs, write("pins.lpf", lpf), out=io.StringIO())
                verdict = not problems
            except ValueError:
                verdict = None
            if verdict != same:
                failed += 1
                print(f"compare_shell self-test: {name}: expected {same}, got {verdict}")
    print(f"compare_shell self-test: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description="compare the shell cells and pins of two routed images")
    parser.add_argument("first", help="placement of the reference image")
    parser.add_argument("second", help="placement of the image compared with it")
    parser.add_argument("--config", nargs=2, metavar="CONFIG", help="text configurations of both images")
    parser.add_argument("--lpf", help="constraints whose located pins must all be placed")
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
