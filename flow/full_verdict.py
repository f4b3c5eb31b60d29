#!/usr/bin/env python3
import argparse
import io
import os
import re
import shutil
import sys
import tempfile
from itertools import combinations
from pathlib import Path

import compare_shell
import manifest
from cdc_crossings import DOMAINS

ROUTE = re.compile(r"^(pnr|locked)/(\w+)-s(\d+)$")
CLOCKS = [domain for domain in DOMAINS if domain not in manifest.EDGE_CLOCKS]
# timeout's status when it stopped nextpnr, and when it had to kill it
STALLED = {"124", "137"}
OTHER_SEEDS = 3
REPORTS = (".log", ".cdc.txt", ".hold.txt")


def judge(build, route, reference):
    """figures, problems and result of one route: pass, miss, stalled, stale or missing"""
    image, seed = ROUTE.match(route).group(2, 3)
    stem = build / route
    entry = {"route": route, "image": image, "seed": int(seed), "clocks": {}, "hold": None,
             "crossings": None, "problems": []}
    problems = entry["problems"]

    netlist = build / "synth" / f"{image}.json"
    rc_path = Path(f"{stem}.rc")
    missing = [path for path in (netlist, rc_path) if not path.is_file()]
    if missing:
        problems.extend(f"{path}: missing" for path in missing)
        entry["result"] = "missing"
        return entry

    # every file of a route is removed when it starts again, so its status file dates the run
    if rc_path.stat().st_mtime < netlist.stat().st_mtime:
        problems.append(f"{rc_path}: older than {netlist}")
    if route != reference:
        reference_rc = build / f"{reference}.rc"
        if not reference_rc.is_file() or rc_path.stat().st_mtime < reference_rc.stat().st_mtime:
            problems.append(f"{rc_path}: not newer than the reference route's {reference_rc}")
    if problems:
        entry["result"] = "stale"
        return entry

    # a stalled route may have stopped before any report was written
    rc = rc_path.read_text().strip()
    if rc in STALLED:
        problems.append(f"{stem}: stopped at the time-out (status {rc})")
        entry["result"] = "stalled"
        return entry

    reports = [Path(f"{stem}{suffix}") for suffix in REPORTS]
    missing = [path for path in reports if not path.is_file()]
    problems.extend(f"{path}: missing" for path in missing)
    problems.extend(f"{path}: older than {rc_path}" for path in reports[1:]
                    if path.is_file() and path.stat().st_mtime < rc_path.stat().st_mtime)
    if problems:
        entry["result"] = "missing" if missing else "stale"
        return entry

    clocks, _ = manifest.route_figures(f"{stem}.log", problems)
    entry["clocks"] = clocks or {}
    entry["hold"] = manifest.hold_figures(f"{stem}.hold.txt", f"{stem}.sdf", problems)
    entry["crossings"] = manifest.crossing_figures(f"{stem}.cdc.txt", problems)
    if rc != "0":
        problems.append(f"{stem}.rc: nextpnr exited with {rc or 'nothing'}")

    # a route that missed keeps its configuration as .config.tmp, which is never taken here
    config, place = Path(f"{stem}.config"), Path(f"{stem}.place")
    if not config.is_file():
        problems.append(f"{config}: missing")
    elif not place.is_file():
        problems.append(f"{place}: missing")
    elif config.stat().st_mtime < place.stat().st_mtime:
        problems.append(f"{config}: older than {place}")
    entry["result"] = "miss" if problems else "pass"
    return entry


def compare_shells(build, passing, lpf):
    """one line per pair of passing routes, every difference, and the count of pairs that differ"""
    lines, failures, differ = [], [], 0
    for first, second in combinations(passing, 2):
        out = io.StringIO()
        stems = [build / first["route"], build / second["route"]]
        try:
            problems = compare_shell.compare(f"{stems[0]}.place", f"{stems[1]}.place",
                                             [f"{stems[0]}.config", f"{stems[1]}.config"], lpf, out=out)
        except (OSError, ValueError) as error:
            problems = [f"cannot compare: {error}"]
        summary = out.getvalue().strip()
        lines.append(f"{first['route']} against {second['route']}: {summary or 'no summary'}")
        for problem in problems:
            failures.append(f"shell of {first['route']} against {second['route']}: {problem}")
        differ += bool(problems)
    return lines, failures, differ


def cell(entry, domain):
    figure = entry["clocks"].get(domain)
    if figure is None:
        return "-"
    text = f"{figure['routed_mhz']:.2f} / {figure['target_mhz']:.2f}"
    if figure["verdict"] != "PASS" or figure["routed_mhz"] < figure["target_mhz"]:
        text += " miss"
    return text


def hold_cell(entry):
    hold = entry["hold"]
    if hold is None:
        return "-" if entry["result"] in ("missing", "stale", "stalled") else "no table"
    verdict = "pass" if hold["faults"] == 0 and hold["worst_slack_ns"] >= 0 else "FAIL"
    return f"{verdict}, {hold['worst_slack_ns']:.3f} ns"


def crossing_cell(entry):
    crossings = entry["crossings"]
    if crossings is None:
        return "-" if entry["result"] in ("missing", "stale", "stalled") else "no table"
    if crossings["faults"]:
        return f"FAIL, {crossings['faults']} faults"
    return f"pass, {crossings['crossings']} rows"


def verdict(build, routes, releases, lpf, out):
    """True when both images pass; the table and every reason go to out"""
    build = Path(build)
    reference = routes[0]
    entries = [judge(build, route, reference) for route in routes]
    failures = []

    # inputs
    for entry in entries:
        if entry["result"] in ("missing", "stale"):
            failures.extend(entry["problems"])
    if entries[0]["result"] != "pass":
        failures.append(f"the reference route {reference} did not pass, so no route locked to it is taken")

    # release seed and one other per image
    summaries = []
    for image, seed in releases:
        own = [entry for entry in entries if entry["image"] == image]
        release = [entry for entry in own if entry["seed"] == seed]
        others = [entry for entry in own if entry["seed"] != seed]
        passed = sum(1 for entry in others if entry["result"] == "pass")
        if not release:
            failures.append(f"{image}: release seed {seed} was not routed")
        elif release[0]["result"] != "pass":
            failures.append(f"{image}: release seed {seed} ({release[0]['route']}) did not pass")
        if len(others) < OTHER_SEEDS:
            failures.append(f"{image}: {len(others)} other seeds routed, {OTHER_SEEDS} needed")
        if passed == 0:
            failures.append(f"{image}: none of the other seeds passed")
        state = release[0]["result"] if release else "not routed"
        summaries.append(f"{image}: release seed {seed} {state}, {passed} of {len(others)} other seeds pass")
        for entry in own:
            entry["release"] = bool(release) and entry is release[0]

    # shells of every pair of passing routes
    passing = [entry for entry in entries if entry["result"] == "pass"]
    shell_lines, shell_failures, differ = compare_shells(build, passing, lpf)
    failures.extend(shell_failures)
    summaries.append(f"shell: {len(shell_lines)} pairs of the {len(passing)} passing routes compared, "
                     f"{len(shell_lines) - differ} equal")

    # table
    out.write("| Route | Seed | " + " | ".join(CLOCKS) + " | Hold | Crossings | Result |\n")
    out.write("|---|---|" + "---|" * len(CLOCKS) + "---|---|---|\n")
    for image, _ in releases:
        for entry in sorted((entry for entry in entries if entry["image"] == image), key=lambda entry: entry["seed"]):
            name = entry["route"] + (" (release)" if entry.get("release") else "")
            out.write(f"| {name} | {entry['seed']} | " + " | ".join(cell(entry, domain) for domain in CLOCKS)
                      + f" | {hold_cell(entry)} | {crossing_cell(entry)} | {entry['result']} |\n")
    unjudged = [entry for entry in entries if entry["image"] not in {image for image, _ in releases}]
    for entry in unjudged:
        failures.append(f"{entry['route']}: no release seed given for image {entry['image']}")

    out.write("\nClock cells are routed against constrained MHz.\n\n")
    for line in summaries:
        out.write(line + "\n")
    for line in shell_lines:
        out.write(f"  {line}\n")
    problems = [problem for entry in entries if entry["result"] not in ("missing", "stale")
                for problem in entry["problems"]]
    if problems:
        out.write("\nroute problems:\n")
        for problem in problems:
            out.write(f"  {problem}\n")
    for failure in failures:
        out.write(f"FAIL: {failure}\n")
    out.write("PASS\n" if not failures else "FAIL\n")
    return not failures


CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
ROUTES = ["pnr/l2-s1", "locked/l2-s2", "locked/l2-s3", "locked/l2-s4",
          "locked/flow-s1", "locked/flow-s2", "locked/flow-s3", "locked/flow-s4"]
RELEASES = [("l2", 1), ("flow", 4)]
MISSED = "93.55 MHz (PASS at 75.00 MHz)", "72.41 MHz (FAIL at 75.00 MHz)"
# seconds after the placement at which each file of a route is written
ORDER = {".place": 0, ".log": 5, ".rc": 10, ".cdc.txt": 15, ".hold.txt": 15, ".config": 20}
HOLD_MISS = "0.276           0.000            pass", "-0.012          0.000            FAIL"


def make_build(folder, log, hold, crossings):
    """a build folder in which every route passed, with the reference made first"""
    build = Path(folder)
    start = 1_000_000_000
    for image in ("l2", "flow"):
        path = build / "synth" / f"{image}.json"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("{}\n")
        os.utime(path, (start, start))
    for number, route in enumerate(ROUTES):
        stem = build / route
        stem.parent.mkdir(parents=True, exist_ok=True)
        placed = start + 100 * (number + 1)
        files = {".place": (CASES / "shell" / "reference.place").read_text(), ".rc": "0\n", ".log": log,
                 ".cdc.txt": crossings, ".hold.txt": hold.replace("{sdf}", f"{stem}.sdf"),
                 ".config": (CASES / "shell" / "reference.config").read_text()}
        for suffix, text in files.items():
            Path(f"{stem}{suffix}").write_text(text)
            moment = placed + ORDER[suffix]
            os.utime(f"{stem}{suffix}", (moment, moment))
    return build


def edit(build, route, suffix, old=None, new=None):
    """one change to a route's file, keeping its time; no old text removes the file"""
    path = Path(f"{build / route}{suffix}")
    if old is None:
        path.unlink()
        return
    moment = path.stat().st_mtime
    text = path.read_text()
    if text.count(old) != 1:
        raise AssertionError(f"{path}: {old!r} found {text.count(old)} times")
    path.write_text(text.replace(old, new))
    os.utime(path, (moment, moment))


def failed(build, route, status="1"):
    """the files nextpnr or a check leave when they fail: .config.tmp and no .config"""
    edit(build, route, ".rc", "0\n", f"{status}\n")
    config = Path(f"{build / route}.config")
    config.rename(f"{config}.tmp")


def missed(build, route):
    edit(build, route, ".log", *MISSED)
    failed(build, route)


def stalled(build, route, status="124"):
    edit(build, route, ".log", "Info: Routing complete.\n", "")
    failed(build, route, status)


def later(build, name, seconds):
    path = build / name
    moment = path.stat().st_mtime + seconds
    os.utime(path, (moment, moment))


def self_test_cases():
    """name, steps planted, expected verdict, text the output must hold"""
    return (
        ("good set", [], True, "shell: 28 pairs of the 8 passing routes compared, 28 equal"),
        ("missed clock on another seed", [(missed, "locked/l2-s3")], True, "| 72.41 / 75.00 miss |"),
        ("stalled route on another seed", [(stalled, "locked/flow-s2")], True,
         "| locked/flow-s2 | 2 | - | - | - | - | - | - | - | - | - | stalled |"),
        ("stalled route without reports", [(stalled, "locked/l2-s4"), (edit, "locked/l2-s4", ".log"),
                                           (edit, "locked/l2-s4", ".cdc.txt"), (edit, "locked/l2-s4", ".hold.txt")],
         True, "| locked/l2-s4 | 4 | - | - | - | - | - | - | - | - | - | stalled |"),
        ("hold check of another route", [(edit, "locked/l2-s2", ".hold.txt", "l2-s2.sdf", "l2-s3.sdf")], True,
         "locked/l2-s3.sdf, not"),
        ("nextpnr failed with every check passed", [(failed, "locked/l2-s4")], True,
         "locked/l2-s4.rc: nextpnr exited with 1"),

        ("missed clock on the release seed", [(missed, "locked/flow-s4")], False,
         "flow: release seed 4 (locked/flow-s4) did not pass"),
        ("missed clock with .config present", [(edit, "locked/flow-s4", ".log", *MISSED)], False,
         "core_clk at 72.41 MHz, under its target"),
        ("every other seed missed", [(missed, "locked/flow-s1"), (missed, "locked/flow-s2"),
                                     (missed, "locked/flow-s3")], False, "flow: none of the other seeds passed"),
        ("reference missed", [(missed, "pnr/l2-s1")], False, "the reference route pnr/l2-s1 did not pass"),
        ("hold miss", [(edit, "pnr/l2-s1", ".hold.txt", *HOLD_MISS),
                       (edit, "pnr/l2-s1", ".hold.txt", "0 faults", "1 faults"), (failed, "pnr/l2-s1")], False,
         "hold fails from sram_clk to core_clk"),
        ("hold miss with .config present", [(edit, "locked/flow-s4", ".hold.txt", *HOLD_MISS),
                                            (edit, "locked/flow-s4", ".hold.txt", "0 faults", "1 faults")], False,
         "| FAIL, -0.012 ns |"),
        ("crossing fault", [(edit, "locked/flow-s4", ".cdc.txt", "0 faults", "FAULT: x\n1 faults"),
                            (failed, "locked/flow-s4")], False, "crossing check reports 1 faults"),
        ("stalled release route", [(stalled, "locked/flow-s4")], False, "stopped at the time-out (status 124)"),
        ("nextpnr killed at the time-out", [(stalled, "pnr/l2-s1", "137")], False,
         "| pnr/l2-s1 (release) | 1 | - | - | - | - | - | - | - | - | - | stalled |"),
        ("missing crossing report", [(edit, "locked/l2-s2", ".cdc.txt")], False, "l2-s2.cdc.txt: missing"),
        ("missing hold report", [(edit, "locked/flow-s1", ".hold.txt")], False, "flow-s1.hold.txt: missing"),
        ("missing route log", [(edit, "locked/flow-s3", ".log")], False, "flow-s3.log: missing"),
        ("hold report older than its route", [(later, "locked/flow-s4.rc", 7)], False,
         "flow-s4.hold.txt: older than"),
        ("route never run", [(edit, "locked/l2-s3", ".rc")], False, "l2-s3.rc: missing"),
        ("unfinished log", [(edit, "locked/flow-s4", ".log", "Info: Routing complete.\n", "")], False,
         "the route did not finish"),
        ("missing clock figure", [(edit, "pnr/l2-s1", ".log", "Info: Max frequency for clock         "
                                   "'$glbnet$u_shell.mgmt_clk': 125.19 MHz (PASS at 50.00 MHz)\n", "")], False,
         "no routed figure for mgmt_clk"),
        ("locked route older than the reference", [(later, "pnr/l2-s1.rc", 10_000)], False,
         "not newer than the reference route"),
        ("route older than its netlist", [(later, "synth/flow.json", 100_000)], False, "flow-s1.rc: older than"),
        ("configuration older than its placement", [(later, "locked/flow-s4.place", 50)], False,
         "flow-s4.config: older than"),
        ("shell difference", [(edit, "locked/flow-s3", ".place", "X3/Y20/SLICEA.FF0", "X3/Y21/SLICEA.FF0")],
         False, "shell of pnr/l2-s1 against locked/flow-s3: u_shell.u_link_rx.word_TRELLIS_FF_Q"),
        ("pin setting difference", [(edit, "locked/l2-s2", ".config", "PIOA.DRIVE 8", "PIOA.DRIVE 4")], False,
         "pin tile"),
    )


def self_test():
    log = (CASES / "full" / "route.log").read_text()
    hold = (CASES / "full" / "route.hold.txt").read_text()
    crossings = (CASES / "full" / "route.cdc.txt").read_text()
    lpf = str(CASES / "shell" / "pins.lpf")
    results = []
    for name, steps, expected, text in self_test_cases():
        folder = tempfile.mkdtemp()
        try:
            build = make_build(folder, log, hold, crossings)
            for step, *arguments in steps:
                step(build, *arguments)
            out = io.StringIO()
            got = verdict(build, ROUTES, RELEASES, lpf, out)
            if text not in out.getvalue():
                got = f"{got}, without {text!r}:\n{out.getvalue()}"
        except AssertionError as error:
            got = f"nothing planted, {error}"
        finally:
            shutil.rmtree(folder)
        results.append((name, expected, got))

    # the release seed is not among the routes
    folder = tempfile.mkdtemp()
    try:
        out = io.StringIO()
        got = verdict(make_build(folder, log, hold, crossings), ROUTES, [("l2", 1), ("flow", 5)], lpf, out)
        if "flow: release seed 5 was not routed" not in out.getvalue():
            got = f"{got}: {out.getvalue()}"
    finally:
        shutil.rmtree(folder)
    results.append(("release seed not routed", False, got))

    failed = 0
    for name, expected, got in results:
        if got is not expected:
            failed += 1
            print(f"full_verdict self-test: {name}: expected {expected}, got {got}")
    print(f"full_verdict self-test: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def release_seed(text):
    image, _, seed = text.partition(":")
    if not image or not seed.isdigit():
        raise argparse.ArgumentTypeError(f"{text}: expected IMAGE:SEED")
    return image, int(seed)


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description="judge the full-size routes of both images")
    parser.add_argument("build", help="the build folder, holding synth/, pnr/ and locked/")
    parser.add_argument("routes", nargs="+", help="routes relative to the build folder, the reference first")
    parser.add_argument("--release", type=release_seed, action="append", required=True,
                        help="an image's release seed, IMAGE:SEED")
    parser.add_argument("--lpf", required=True, help="constraints whose located pins must all be placed")
    args = parser.parse_args()
    for route in args.routes:
        if not ROUTE.match(route):
            parser.error(f"{route}: expected pnr/IMAGE-sSEED or locked/IMAGE-sSEED")
    try:
        return 0 if verdict(args.build, args.routes, args.release, args.lpf, sys.stdout) else 1
    except OSError as error:
        print(f"full_verdict: {error}\nFAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
