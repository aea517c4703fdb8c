import argparse
import csv
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).resolve().parent / "faults.csv"
FIELDS = ["id", "file", "line", "operator", "original", "faulty", "catcher"]

# OPERATORS
# Each takes a line and returns the faulty line, or None where it does not apply.
COMPARISONS = [("<=", ">"), (">=", "<"), ("==", "!="), ("!=", "=="), ("<", ">="), (">", "<=")]


def flip_comparison(line):
    for old, new in COMPARISONS:
        pattern = rf"(?<![<>=!-]){re.escape(old)}(?![<>=])"
        if re.search(pattern, line):
            return re.sub(pattern, new, line, count=1)
    return None


def swap_arithmetic(line):
    match = re.search(r"(?<=[\w\)\]]) ([+-]) (?=[\w\(])", line)
    if not match:
        return None
    new = "-" if match.group(1) == "+" else "+"
    return line[:match.start(1)] + new + line[match.end(1):]


def off_by_one(line):
    match = re.search(r"(?<![\w.])(\d+)(?![\w.])", line)
    if not match:
        return None
    return line[:match.start()] + str(int(match.group()) + 1) + line[match.end():]


def halve_number(line):
    match = re.search(r"(?<![\w.])(\d+\.?\d*)(?![\w.])", line)
    if not match or float(match.group()) == 0:
        return None
    value = float(match.group()) / 2
    text = f"{value:g}"
    return line[:match.start()] + text + line[match.end():]


def negate_condition(line):
    match = re.match(r"^(\s*)(if|elif|while) (.+):\s*$", line)
    if not match:
        return None
    return f"{match.group(1)}{match.group(2)} not ({match.group(3)}):"


OPERATORS = {"flip_comparison": flip_comparison, "swap_arithmetic": swap_arithmetic,
             "off_by_one": off_by_one, "halve_number": halve_number, "negate_condition": negate_condition}

# TARGETS
# file, operators allowed there, which lines count, and the check that must catch a fault
TARGETS = {
    "teco/placement.py": (["flip_comparison", "swap_arithmetic", "negate_condition", "off_by_one"],
                          r"^\s+(if|elif|while|return|[\w.\[\], ]+ [+-]?= )",
                          "python3 -m pytest -q -x -p no:cacheprovider tests/unit/test_placement.py"),
    "teco/accept.py": (["flip_comparison", "swap_arithmetic", "negate_condition"],
                       r"^\s+(if|elif|while|return|[\w.\[\], ]+ [+-]?= )",
                       "python3 -m pytest -q -x -p no:cacheprovider tests/unit/test_accept.py"),
    "teco/repair_pass.py": (["flip_comparison", "swap_arithmetic", "negate_condition", "off_by_one"],
                            r"^\s+(if|elif|while|return|[\w.\[\], ]+ [+-]?= )",
                            "python3 -m pytest -q -x -p no:cacheprovider tests/unit/test_hold_batches.py"),
    "teco/batches.py": (["flip_comparison", "swap_arithmetic", "negate_condition", "off_by_one"],
                        r"^\s+(if|elif|while|return|[\w.\[\], ]+ [+-]?= )",
                        "python3 -m pytest -q -x -p no:cacheprovider tests/unit/test_hold_batches.py "
                        "tests/unit/test_batch_rule.py tests/unit/test_batch_pass.py"),
    "flow/block.py": (["flip_comparison", "negate_condition", "off_by_one"],
                      r"^\s+(if|elif|while|return|[\w.\[\], ]+ [+-]?= )",
                      "python3 -m pytest -q -x -p no:cacheprovider tests/unit/test_judge_block.py"),
    "tests/cases/pktbuf/flow/flow.sdc": (["halve_number", "off_by_one"],
                                         r"^\s*set_(clock_uncertainty|timing_derate|input_delay|output_delay|load)\b",
                                         "tests/faults/judge_sdc.sh"),
}


def candidates(path, operators, population):
    lines = (ROOT / path).read_text().splitlines()
    found = []
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#") or not re.search(population, line):
            continue
        for name in operators:
            faulty = OPERATORS[name](line)
            if faulty is not None and faulty != line:
                found.append((number, name, line, faulty))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file", choices=sorted(TARGETS))
    parser.add_argument("--seed", type=int, required=True)
    args = parser.parse_args()

    operators, population, catcher = TARGETS[args.file]
    pool = candidates(args.file, operators, population)
    if not pool:
        print(f"draw: no line of {args.file} takes an operator")
        return 1
    number, name, original, faulty = random.Random(args.seed).choice(pool)
    rows = list(csv.DictReader(TABLE.open())) if TABLE.exists() else []
    row = {"id": f"F{len(rows) + 1}", "file": args.file, "line": number, "operator": name,
           "original": original.strip(), "faulty": faulty.strip(), "catcher": catcher}
    rows.append(row)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"draw: {row['id']} {args.file}:{number} {name}: {row['original']!r} -> {row['faulty']!r}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
