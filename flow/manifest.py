#!/usr/bin/env python3
import argparse
import hashlib
import json
import platform
import re
import subprocess
import sys
import tempfile
from itertools import combinations
from pathlib import Path

import check_pins
import compare_shell
import pnr_summary
from cdc_crossings import DOMAINS

ROOT = Path(__file__).resolve().parent.parent

# nextpnr reports no figure for the edge clocks, which clock only the link's I/O gearing
EDGE_CLOCKS = {"rx_eclk", "tx_eclk"}
# a PLL output is constrained at its exact frequency (tx_clk and rx_clk at 120.02 MHz), so a
# target within this fraction of the nominal is taken as the nominal
TARGET_TOLERANCE = 0.001
RESOURCES = {"logic_cells": "TRELLIS_COMB", "flops": "TRELLIS_FF", "lut_ram": "TRELLIS_RAMW",
             "ebr": "DP16KD", "io": "TRELLIS_IO"}
PREAMBLE = bytes.fromhex("ffffbdb3")

ROUTED = "Info: Routing complete."
HOLD_HEAD = re.compile(r"^hold check of (.+?): margin ")
HOLD_ROW = re.compile(r"^  (\S+)\s+(\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(pass|FAIL)$")
CHECKED = re.compile(r"^  (\d+) paths checked$")
FAULTS = re.compile(r"^(\d+) faults$")
CDC_HEAD = re.compile(r"^crossing\s+method\s+from\s+to\s+ends\s")
SHELL_PAIR = re.compile(r"^compare_shell (\S+) (\S+)$")
YOSYS = re.compile(r"^\s*(Yosys \d\S*.*?)\s*$", re.M)


def read(path, misses):
    try:
        return Path(path).read_text()
    except OSError as error:
        misses.append(f"{path}: cannot be read ({error.strerror})")
        return None


def domain_of(net):
    name = re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)
    for domain, (pattern, _) in DOMAINS.items():
        if re.search(pattern, name):
            return domain
    return None


def route_figures(log_path, misses):
    text = read(log_path, misses)
    if text is None:
        return None, None
    try:
        use = pnr_summary.summarize(text)[0]
    except ValueError as error:
        misses.append(f"{log_path}: {error}")
        return None, None

    utilization = {}
    for field, cell in RESOURCES.items():
        if cell not in use:
            misses.append(f"{log_path}: no {cell} row in the utilisation table")
            continue
        used, available, _ = use[cell]
        utilization[field] = {"used": used, "available": available,
                              "percent": round(100.0 * used / available, 1)}

    if ROUTED not in text:
        misses.append(f"{log_path}: the route did not finish")
        return None, utilization
    clocks, unknown = {}, []
    for match in pnr_summary.FREQ.finditer(text.rsplit(ROUTED, 1)[1]):
        domain = domain_of(match.group(1))
        if domain is None:
            unknown.append(match.group(1))
            continue
        clocks[domain] = {"routed_mhz": float(match.group(2)), "target_mhz": float(match.group(4)),
                          "verdict": match.group(3)}
    for net in unknown:
        misses.append(f"{log_path}: clock {net} is no domain of the crossing inventory")
    for domain, (_, nominal) in DOMAINS.items():
        if domain in EDGE_CLOCKS:
            continue
        figure = clocks.get(domain)
        if figure is None:
            misses.append(f"{log_path}: no routed figure for {domain}")
            continue
        figure["margin_percent"] = round(100.0 * (figure["routed_mhz"] / figure["target_mhz"] - 1), 2)
        if figure["routed_mhz"] < figure["target_mhz"] or figure["verdict"] != "PASS":
            misses.append(f"{log_path}: {domain} at {figure['routed_mhz']:.2f} MHz, under its target "
                          f"{figure['target_mhz']:.2f} MHz")
        if abs(figure["target_mhz"] - nominal) > nominal * TARGET_TOLERANCE:
            misses.append(f"{log_path}: {domain} constrained to {figure['target_mhz']:.2f} MHz, "
                          f"the specification's is {nominal:.2f} MHz")
    return clocks, utilization


def fault_count(path, lines, check, misses):
    faults = FAULTS.match(lines[-1])
    if not faults:
        misses.append(f"{path}: no fault count at the end")
        return None
    if int(faults.group(1)):
        misses.append(f"{path}: {check} check reports {faults.group(1)} faults")
    return int(faults.group(1))


def hold_figures(path, sdf, misses):
    text = read(path, misses)
    if text is None:
        return None
    lines = text.splitlines()
    heads = [match for match in map(HOLD_HEAD.match, lines) if match]
    rows = [row for row in map(HOLD_ROW.match, lines) if row]
    checked = [match for match in map(CHECKED.match, lines) if match]
    if not heads or not rows or not checked:
        misses.append(f"{path}: no hold table")
        return None
    if Path(heads[0].group(1)).resolve() != Path(sdf).resolve():
        misses.append(f"{path}: checks {heads[0].group(1)}, not {sdf}")
    faults = fault_count(path, lines, "hold", misses)
    if faults is None:
        return None
    worst = min(rows, key=lambda row: float(row.group(4)))
    for row in rows:
        if row.group(6) != "pass" or float(row.group(4)) < 0:
            misses.append(f"{path}: hold fails from {row.group(1)} to {row.group(2)} ({row.group(4)} ns)")
    return {"worst_slack_ns": float(worst.group(4)), "launch": worst.group(1), "capture": worst.group(2),
            "paths": int(checked[0].group(1)), "faults": faults}


def crossing_figures(path, misses):
    text = read(path, misses)
    if text is None:
        return None
    lines = text.splitlines()
    if len(lines) < 3 or not CDC_HEAD.match(lines[0]):
        misses.append(f"{path}: no crossing table")
        return None
    faults = fault_count(path, lines, "crossing", misses)
    if faults is None:
        return None
    return {"crossings": len(lines) - 2, "faults": faults}


def shell_figures(path, routes, misses):
    text = read(path, misses)
    if text is None:
        return None
    expected = set(combinations(routes, 2))
    pairs, current = [], None
    for line in text.splitlines():
        pair = SHELL_PAIR.match(line)
        figures = compare_shell.SUMMARY.match(line)
        if pair:
            current = (pair.group(1), pair.group(2))
            if current not in expected:
                misses.append(f"{path}: unexpected pair {current[0]} and {current[1]}")
        elif figures and current:
            first, second, differ, pads, tiles, clocks = (int(group) for group in figures.groups())
            if differ or first != second:
                misses.append(f"{path}: shells of {current[0]} and {current[1]} differ: {line}")
            if tiles == 0 or clocks == 0:
                misses.append(f"{path}: no pin or clock tiles compared for {current[0]} and {current[1]}")
            pairs.append({"routes": list(current), "shell_cells": first, "differ": differ, "pads": pads,
                          "pin_tiles": tiles, "clock_tiles": clocks})
            expected.discard(current)
            current = None
        else:
            misses.append(f"{path}: {line}")
    for first, second in sorted(expected):
        misses.append(f"{path}: no comparison of {first} and {second}")
    return pairs


def bitstream(path, misses):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        misses.append(f"{path}: cannot be read ({error.strerror})")
        return None
    if PREAMBLE not in data[:4096]:
        misses.append(f"{path}: no ECP5 preamble")
    return {"file": Path(path).name, "bytes": len(data), "sha256": hashlib.sha256(data).hexdigest()}


def git_state():
    def git(*args):
        return subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True, check=True).stdout
    try:
        return {"commit": git("rev-parse", "HEAD").strip(),
                "dirty": git("status", "--porcelain", "--untracked-files=all").splitlines()}
    except (OSError, subprocess.CalledProcessError) as error:
        return {"error": str(error)}


def tool_versions():
    versions = {"python": platform.python_version()}
    for tool, option in (("nextpnr-ecp5", "--version"), ("ecppack", "--version")):
        try:
            result = subprocess.run([tool, option], capture_output=True, text=True, timeout=60)
            lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
            versions[tool] = lines[0] if result.returncode == 0 and lines else None
        except (OSError, subprocess.TimeoutExpired):
            versions[tool] = None
    try:
        database = check_pins.trellis_db()
    except check_pins.Fault:
        versions["trellis_database"] = None
        return versions
    # the installed database carries no commit or version file, so its ECP5 content is hashed
    files = sorted(path for path in (database / "ECP5").rglob("*") if path.is_file())
    digest = hashlib.sha256()
    for path in files:
        digest.update(str(path.relative_to(database)).encode() + b"\0" + path.read_bytes())
    commit = None
    if (database / ".git").exists():
        result = subprocess.run(["git", "-C", str(database), "rev-parse", "HEAD"], capture_output=True, text=True)
        commit = result.stdout.strip() or None
    versions["trellis_database"] = {"commit": commit, "ecp5_files": len(files),
                                    "ecp5_sha256": digest.hexdigest() if files else None}
    return versions


def collect(build, reference, images, git=git_state, tools=tool_versions):
    build = Path(build)
    release = build / "release"
    misses = []

    state = git()
    if "error" in state:
        misses.append(f"git: {state['error']}")
    elif state["dirty"]:
        misses.append(f"the tree is dirty: {len(state['dirty'])} paths, first {state['dirty'][0].strip()}")

    versions = tools()
    for name, value in versions.items():
        if not value:
            misses.append(f"no version of {name}")

    synthesis = set()
    manifest_images = {}
    for image, seed, route in images:
        text = read(build / "synth" / f"{image}.log", misses)
        match = YOSYS.search(text) if text is not None else None
        if text is not None and not match:
            misses.append(f"{build / 'synth' / (image + '.log')}: no yosys version")
        if match:
            synthesis.add(match.group(1))
        stem = build / route
        rc = read(f"{stem}.rc", misses)
        if rc is not None and rc.strip() != "0":
            misses.append(f"{stem}.rc: nextpnr exited with {rc.strip() or 'nothing'}")
        if not Path(f"{stem}.config").is_file():
            misses.append(f"{stem}.config: missing, so the route missed a target or did not finish")
        clocks, utilization = route_figures(f"{stem}.log", misses)
        manifest_images[image] = {
            "seed": seed, "route": route, "locked": route != reference[2],
            "clocks": clocks, "utilization": utilization,
            "hold": hold_figures(release / f"{image}.hold.txt", f"{stem}.sdf", misses),
            "crossings": crossing_figures(release / f"{image}.cdc.txt", misses),
            "bitstream": bitstream(release / f"{image}.bit", misses),
        }
    if len(synthesis) > 1:
        misses.append(f"the netlists come from different yosys versions: {sorted(synthesis)}")
    versions["yosys"] = synthesis.pop() if len(synthesis) == 1 else None

    routes = list(dict.fromkeys([reference[2]] + [route for _, _, route in images]))
    manifest = {
        "commit": state.get("commit"), "tree_clean": not state.get("dirty", True) and "error" not in state,
        "reference": {"image": reference[0], "seed": reference[1], "route": reference[2]},
        "images": manifest_images,
        "shell": shell_figures(release / "shell.txt", routes, misses) if len(routes) > 1 else [],
        "tools": versions,
    }
    if len(routes) < 2:
        misses.append("one route only, so no shell comparison between the images")
    return manifest, misses


def text_form(manifest):
    lines = [f"commit {manifest['commit']}, tree clean",
             f"reference {manifest['reference']['route']} (seed {manifest['reference']['seed']})", ""]
    for image, entry in manifest["images"].items():
        hold = entry["hold"]
        lines.append(f"{image}: seed {entry['seed']}, route {entry['route']}"
                     f"{', shell locked' if entry['locked'] else ''}")
        for domain, figure in entry["clocks"].items():
            lines.append(f"  {domain:12s} {figure['routed_mhz']:7.2f} MHz against {figure['target_mhz']:7.2f} "
                         f"({figure['margin_percent']:+.2f} %)")
        lines.append(f"  hold: worst slack {hold['worst_slack_ns']:.3f} ns ({hold['launch']} to {hold['capture']}), "
                     f"{hold['paths']} paths, {hold['faults']} faults")
        lines.append(f"  crossings: {entry['crossings']['crossings']} rows, {entry['crossings']['faults']} faults")
        lines.append("  " + ", ".join(f"{field} {use['used']}/{use['available']} ({use['percent']} %)"
                                      for field, use in entry["utilization"].items()))
        lines.append(f"  {entry['bitstream']['file']} {entry['bitstream']['bytes']} bytes "
                     f"sha256 {entry['bitstream']['sha256']}")
        lines.append("")
    for pair in manifest["shell"]:
        lines.append(f"shell {pair['routes'][0]} against {pair['routes'][1]}: {pair['shell_cells']} cells, "
                     f"{pair['pads']} pads, {pair['pin_tiles']} pin tiles, {pair['clock_tiles']} clock tiles, "
                     f"{pair['differ']} differ")
    lines.append("")
    for tool, version in manifest["tools"].items():
        if isinstance(version, dict):
            version = (f"commit {version['commit']}" if version["commit"] else "no commit or version found") + \
                f", {version['ecp5_files']} ECP5 files, sha256 {version['ecp5_sha256']}"
        lines.append(f"{tool}: {version}")
    return "\n".join(lines) + "\n"


def write(build, reference, images, **probes):
    release = Path(build) / "release"
    for name in ("manifest.json", "manifest.txt"):
        (release / name).unlink(missing_ok=True)
    manifest, misses = collect(build, reference, images, **probes)
    if misses:
        return misses
    (release / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    (release / "manifest.txt").write_text(text_form(manifest))
    return []


LOG = """Info: Device utilisation:
Info: \t          TRELLIS_IO:     165/    365    45%
Info: \t              DP16KD:     142/    208    68%
Info: \t          TRELLIS_FF:   38639/  83640    46%
Info: \t        TRELLIS_COMB:   58106/  83640    69%
Info: \t        TRELLIS_RAMW:    1396/  10455    13%
Info: Max frequency for clock                 '$glbnet$core_clk': 65.49 MHz (FAIL at 75.00 MHz)
Info: Routing complete.
Info: Max frequency for clock      '$glbnet$u_shell.capture_clk': 253.94 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock           '$glbnet$u_shell.tx_clk': 145.16 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock '$glbnet$u_shell.u_link_rx.rx_clk': 121.40 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock         '$glbnet$u_shell.sram_clk': 153.09 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   '$glbnet$spi_sclk$TRELLIS_IO_IN': 198.02 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock         '$glbnet$u_shell.mgmt_clk': 119.76 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                 '$glbnet$core_clk': 85.16 MHz (PASS at 75.00 MHz)
Info: Program finished normally.
"""
HOLD = """hold check of {sdf}: margin 0.30 ns, 94792 register inputs with a register launch, 4463 fed from pins
  launch       capture      paths  worst slack ns  its edge gap ns  result
  core_clk     core_clk     73804  0.092           0.000            pass
  sram_clk     core_clk     302    0.276           0.000            pass
  rx_clk       core_clk     10     -               -                crossing, unrelated clocks
  74106 paths checked
worst paths:
0 faults
"""
CDC = """crossing                               method     from            to           ends  worst ns  limit ns  result
receive queue write pointer            gray       rx_clk          core_clk     8     0.58      6.93      pass
0 faults
"""
SHELL = """compare_shell pnr/l2-s1 locked/flow-s4
shell cells: 22247 and 22247, 0 placed differently, 165 pads, 258 pin tiles and 11 clock tiles compared
"""
CLEAN = {"commit": "0" * 40, "dirty": []}
TOOLS = {"python": "3", "nextpnr-ecp5": "nextpnr", "ecppack": "ecppack", "trellis_database": {
    "commit": None, "ecp5_files": 1, "ecp5_sha256": "0" * 64}}


def self_test():
    reference = ("l2", 1, "pnr/l2-s1")
    images = [reference, ("flow", 4, "locked/flow-s4")]
    hold = HOLD.format(sdf="{build}/pnr/l2-s1.sdf")
    files = {"synth/l2.log": "Yosys 0.69 (git sha1 v0.69)\n", "synth/flow.log": "Yosys 0.69 (git sha1 v0.69)\n",
             "pnr/l2-s1.log": LOG, "pnr/l2-s1.rc": "0\n", "pnr/l2-s1.config": ".device LFE5U-85F\n",
             "locked/flow-s4.log": LOG, "locked/flow-s4.rc": "0\n", "locked/flow-s4.config": ".device LFE5U-85F\n",
             "release/l2.hold.txt": hold,
             "release/flow.hold.txt": HOLD.format(sdf="{build}/locked/flow-s4.sdf"), "release/l2.cdc.txt": CDC,
             "release/flow.cdc.txt": CDC, "release/shell.txt": SHELL}
    bits = b"LSCC\0" + PREAMBLE + bytes(64)
    cases = [
        ("good", {}, None, None),
        ("missing clock", {"locked/flow-s4.log": LOG.replace(
            "Info: Max frequency for clock         '$glbnet$u_shell.sram_clk': 153.09 MHz (PASS at 120.00 MHz)\n",
            "")}, None, "no routed figure for sram_clk"),
        ("clock under target", {"locked/flow-s4.log": LOG.replace("121.40 MHz (PASS", "119.97 MHz (FAIL")},
         None, "rx_clk at 119.97 MHz, under its target"),
        ("target off the specification", {"pnr/l2-s1.log": LOG.replace("(PASS at 75.00", "(PASS at 70.00")}, None,
         "core_clk constrained to 70.00 MHz"),
        ("unknown clock", {"pnr/l2-s1.log": LOG.replace(
            "Info: Program", "Info: Max frequency for clock '$glbnet$other': 90.00 MHz (PASS at 50.00 MHz)\nInfo: Program")},
         None, "clock $glbnet$other is no domain"),
        ("route unfinished", {"pnr/l2-s1.log": LOG.replace("Info: Routing complete.\n", "")}, None,
         "the route did not finish"),
        ("no utilisation table", {"pnr/l2-s1.log": LOG.replace("TRELLIS_COMB", "COMB")}, None,
         "no device utilisation table"),
        ("missing utilisation row", {"pnr/l2-s1.log": LOG.replace("TRELLIS_RAMW", "RAMW")}, None,
         "no TRELLIS_RAMW row"),
        ("missing hold file", {"release/flow.hold.txt": None}, None, "flow.hold.txt: cannot be read"),
        ("missing route log", {"locked/flow-s4.log": None}, None, "flow-s4.log: cannot be read"),
        ("missing configuration", {"pnr/l2-s1.config": None}, None, "l2-s1.config: missing"),
        ("nextpnr failed", {"pnr/l2-s1.rc": "1\n"}, None, "nextpnr exited with 1"),
        ("hold of another route", {"release/flow.hold.txt": HOLD.format(sdf="{build}/locked/flow-s2.sdf")}, None,
         "locked/flow-s2.sdf, not"),
        ("hold fault", {"release/l2.hold.txt": hold.replace("0.276           0.000            pass",
                                                             "-0.012          0.000            FAIL")
                        .replace("0 faults", "1 faults")}, None, "hold fails from sram_clk to core_clk"),
        ("hold table missing", {"release/l2.hold.txt": "0 faults\n"}, None, "no hold table"),
        ("hold stopped early", {"release/l2.hold.txt": hold.replace("0 faults\n", "")},
         None, "no fault count"),
        ("crossing fault", {"release/flow.cdc.txt": CDC.replace("0 faults", "FAULT: x\n1 faults")}, None,
         "crossing check reports 1 faults"),
        ("crossing table missing", {"release/flow.cdc.txt": "0 faults\n"}, None, "no crossing table"),
        ("shell differs", {"release/shell.txt": SHELL.replace("0 placed", "3 placed")}, None, "differ"),
        ("shell difference listed", {"release/shell.txt": SHELL + "pin tile R20C0:PICL0 differs\n"}, None,
         "pin tile R20C0:PICL0 differs"),
        ("shell not compared", {"release/shell.txt": ""}, None, "no comparison of pnr/l2-s1 and locked/flow-s4"),
        ("no clock tiles compared", {"release/shell.txt": SHELL.replace("11 clock", "0 clock")}, None,
         "no pin or clock tiles compared"),
        ("shell line without clock tiles", {"release/shell.txt": SHELL.replace(" and 11 clock tiles", "")}, None,
         "258 pin tiles compared"),
        ("bitstream missing", {"release/flow.bit": None}, None, "flow.bit: cannot be read"),
        ("bitstream without preamble", {"release/flow.bit": b"LSCC" + bytes(64)}, None, "no ECP5 preamble"),
        ("no yosys version", {"synth/flow.log": "-- Running command\n"}, None, "no yosys version"),
        ("dirty tree", {}, {"dirty": [" M rtl/le_top.sv"]}, "the tree is dirty"),
        ("no tool", {}, {"tools": {**TOOLS, "ecppack": None}}, "no version of ecppack"),
    ]
    failed = 0
    for name, changes, probe, expect in cases:
        with tempfile.TemporaryDirectory() as folder:
            build = Path(folder)
            for path, content in {**files, "release/l2.bit": bits, "release/flow.bit": bits, **changes}.items():
                if content is None:
                    continue
                (build / path).parent.mkdir(parents=True, exist_ok=True)
                if isinstance(content, bytes):
                    (build / path).write_bytes(content)
                else:
                    (build / path).write_text(content.replace("{build}", folder))
            probe = probe or {}
            state = {**CLEAN, "dirty": probe.get("dirty", [])}
            tools = probe.get("tools", TOOLS)
            misses = write(build, reference, images, git=lambda: state, tools=lambda: dict(tools))
            written = (build / "release" / "manifest.json").is_file()
            if expect is None:
                good = not misses and written
                if good:
                    loaded = json.loads((build / "release" / "manifest.json").read_text())
                    good = (loaded["images"]["flow"]["clocks"]["rx_clk"]["routed_mhz"] == 121.40
                            and loaded["images"]["l2"]["hold"]["worst_slack_ns"] == 0.092
                            and loaded["images"]["l2"]["utilization"]["ebr"]["used"] == 142
                            and len(loaded["images"]["l2"]["clocks"]) == 7)
            else:
                good = not written and any(expect in miss for miss in misses)
            if not good:
                failed += 1
                print(f"manifest self-test: {name}: expected {expect or 'a manifest'}, got {misses}")
    print(f"manifest self-test: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def image_route(text):
    parts = text.split(":")
    if len(parts) != 3 or not parts[1].isdigit():
        raise argparse.ArgumentTypeError(f"{text}: expected IMAGE:SEED:ROUTE")
    return parts[0], int(parts[1]), parts[2]


def main():
    parser = argparse.ArgumentParser(description="write the release manifest, or fail on any miss")
    parser.add_argument("build", nargs="?", help="the build folder, holding synth/, the routes and release/")
    parser.add_argument("--reference", type=image_route, help="the shell's reference route, IMAGE:SEED:ROUTE")
    parser.add_argument("--image", type=image_route, action="append", default=[],
                        help="an image's release route, IMAGE:SEED:ROUTE, ROUTE relative to the build folder")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.build or not args.reference or not args.image:
        parser.error("a build folder, the reference and at least one image are needed")
    misses = write(args.build, args.reference, args.image)
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"{len(misses)} misses, no manifest written")
        return 1
    print((Path(args.build) / "release" / "manifest.txt").read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
