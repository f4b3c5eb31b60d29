#!/usr/bin/env python3
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "mutants.csv"
FIELDS = ["id", "file", "line", "operator", "text", "status"]

# operator: (files it applies to, pattern, replacement)
OPERATORS = {
    "eq-to-ne": ("rtl", r"(?<![=!<>])==(?!=)", "!="),
    "ne-to-eq": ("rtl", r"!=(?!=)", "=="),
    "and-to-or": ("rtl", r"&&", "||"),
    "or-to-and": ("rtl", r"\|\|", "&&"),
    "drop-not": ("rtl", r"!(?=[A-Za-z_(])", ""),
    "plus-to-minus": ("rtl", r"(?<=[A-Za-z0-9_\])]) \+ (?=[A-Za-z0-9_('])", " - "),
    "literal-plus-one": ("rtl", r"(?<![A-Za-z0-9_'.])([1-9][0-9]*)(?![0-9'.A-Za-z_])", None),
    "iotype-swap": ("lpf", r"IO_TYPE=(LVDS|LVCMOS33|LVCMOS25)", None),
    "site-shift": ("lpf", r'SITE "([A-Z]+)([0-9]+)"', None),
}
IOTYPE_SWAP = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}


def candidate_files(kind):
    if kind == "lpf":
        return [ROOT / "constraints" / "le_top.lpf"]
    return sorted(p for p in (ROOT / "rtl").rglob("*.sv") if not p.name.endswith("_pkg.sv"))


DECLARATION = re.compile(r"^\s*(\(\*.*\*\)\s*)?(logic|wire|reg|input|output|inout|parameter|localparam|typedef|int|bit|genvar|module|import|function|task)\b")


def is_code(text):
    stripped = text.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return False
    return not DECLARATION.match(text)


def apply(operator, text):
    kind, pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, text)
    if not match:
        return None
    if operator == "literal-plus-one":
        new = str(int(match.group(1)) + 1)
    elif operator == "iotype-swap":
        new = "IO_TYPE=" + IOTYPE_SWAP[match.group(1)]
    elif operator == "site-shift":
        new = 'SITE "%s%d"' % (match.group(1), int(match.group(2)) + 1)
    else:
        new = replacement
    return text[:match.start()] + new + text[match.end():]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"{TABLE}: unparsed row {row}")
    return rows


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(count, kind, seed):
    rows = read_table()
    rng = random.Random(seed)
    operators = [name for name, spec in OPERATORS.items() if spec[0] == kind]
    taken = {(row["file"], row["line"]) for row in rows}
    added = 0
    while added < count:
        path = rng.choice(candidate_files(kind))
        lines = path.read_text().splitlines()
        number = rng.randrange(len(lines))
        operator = rng.choice(operators)
        text = lines[number]
        rel = str(path.relative_to(ROOT))
        if not is_code(text) or (rel, str(number + 1)) in taken or apply(operator, text) is None:
            continue
        rows.append({"id": str(len(rows) + 1), "file": rel, "line": str(number + 1),
                     "operator": operator, "text": text.strip(), "status": "drawn"})
        taken.add((rel, str(number + 1)))
        added += 1
    write_table(rows)


def checks_for(row, build):
    if row["file"].endswith(".lpf"):
        return [["python3", "flow/check_pins.py"]]
    return [["make", "--no-print-directory", f"BUILD={build}", "lint"],
            ["make", "--no-print-directory", f"BUILD={build}", "sim-smoke"]]


def copy_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True,
                             capture_output=True, text=True).stdout.split()
    for name in tracked:
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)


def first_failure(row, tree):
    for command in checks_for(row, tree / "build"):
        result = subprocess.run(command, cwd=tree, capture_output=True, text=True)
        if result.returncode != 0:
            return " ".join(command)
    return None


def run(ids, build_root):
    rows = [row for row in read_table() if not ids or row["id"] in ids]
    if not rows:
        print("no mutants to run")
        return 1

    # the checks must pass on the unchanged tree, or a fault proves nothing
    baseline = Path(build_root) / "baseline"
    copy_tree(baseline)
    for kind in sorted({row["file"].endswith(".lpf") for row in rows}):
        probe = {"file": "constraints/le_top.lpf" if kind else "rtl/le_top.sv"}
        failure = first_failure(probe, baseline)
        if failure:
            print(f"baseline fails {failure}, so no mutant can be judged")
            return 1

    failed = []
    for row in rows:
        if row["status"] in ("no-build", "line-gone", "equivalent"):
            print(f"mutant {row['id']}: {row['status']}, listed and not run")
            continue
        tree = Path(build_root) / f"mutant-{row['id']}"
        copy_tree(tree)
        path = tree / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        number = int(row["line"]) - 1
        if number >= len(lines) or lines[number].strip() != row["text"]:
            # a line that other edits moved is taken where it now stands, if it stands once
            matches = [index for index, line in enumerate(lines) if line.strip() == row["text"]]
            if len(matches) != 1:
                print(f"mutant {row['id']}: line gone from {row['file']}:{row['line']}")
                failed.append(row["id"])
                continue
            number = matches[0]
            print(f"mutant {row['id']}: line {row['line']} of {row['file']} now at {number + 1}")
        lines[number] = apply(row["operator"], lines[number])
        path.write_text("".join(lines))
        caught = first_failure(row, tree)
        where = f"{row['operator']} at {row['file']}:{row['line']}"
        if caught:
            print(f"mutant {row['id']} ({where}): caught by {caught}")
        else:
            print(f"mutant {row['id']} ({where}): NOT caught")
            failed.append(row["id"])
    if failed:
        print(f"mutants not caught or not run: {', '.join(failed)}")
        return 1
    print(f"{len(rows)} passed, 0 failed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", choices=["rtl", "lpf"], default="rtl")
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default=str(ROOT / "build" / "mutants"))
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.kind, args.seed)
        return 0
    return run(set(args.ids), args.build)


if __name__ == "__main__":
    sys.exit(main())
