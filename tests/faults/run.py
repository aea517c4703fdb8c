import concurrent.futures
import csv
import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
import draw  # noqa: E402

WORK = ROOT / "build" / "faults"


def copy_tree(target):
    if target.exists():
        shutil.rmtree(target)
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True).stdout
    for name in filter(None, files.decode().split("\0")):
        source = ROOT / name
        if source.is_file():
            (target / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target / name)
    # the copy reads the clean build, so tool faults reuse the clean start
    (target / "build").symlink_to(ROOT / "build")


def plant(tree, row):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == row["original"]]
    if not matches:
        return f"line gone: {row['original']!r}"
    index = min(matches, key=lambda i: abs(i + 1 - int(row["line"])))
    body = lines[index].rstrip("\n")
    faulty = draw.OPERATORS[row["operator"]](body)
    if faulty is None or faulty.strip() != row["faulty"]:
        return f"operator {row['operator']} no longer gives {row['faulty']!r}"
    lines[index] = faulty + "\n"
    path.write_text("".join(lines))
    return None


def run(row):
    tree = WORK / row["id"] / "tree"
    copy_tree(tree)
    problem = plant(tree, row)
    if problem:
        return row, False, problem
    log = WORK / row["id"] / "catcher.log"
    env = dict(os.environ, FAULT_ID=row["id"], FAULT_OUT=str(WORK / row["id"]))
    with open(log, "w") as handle:
        try:
            status = subprocess.run(row["catcher"], shell=True, cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                    env=env, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            return row, False, "catcher timed out"
    if status == 0:
        return row, False, "not caught: the catcher passes with the fault in place"
    if row["catcher"].startswith("python3 -m pytest") and status != 1:
        return row, False, f"pytest exit {status}: the faulty copy does not build, see {log}"
    return row, True, f"caught (exit {status})"


def run_clean(index, catcher):
    # A catcher that fails on the clean tree would catch everything
    tree = WORK / f"clean{index}" / "tree"
    copy_tree(tree)
    env = dict(os.environ, FAULT_ID=f"clean{index}", FAULT_OUT=str(WORK / f"clean{index}"))
    with open(WORK / f"clean{index}" / "catcher.log", "w") as handle:
        status = subprocess.run(catcher, shell=True, cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                env=env, timeout=3600).returncode
    return catcher, status


def main():
    rows = list(csv.DictReader((HERE / "faults.csv").open()))
    if len(rows) < 3:
        print(f"faults: {len(rows)} rows, at least 3 needed")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)
    caught = 0
    catchers = sorted({row["catcher"] for row in rows})
    with concurrent.futures.ThreadPoolExecutor(len(rows) + len(catchers)) as pool:
        clean = list(pool.map(run_clean, range(len(catchers)), catchers))
        for catcher, status in clean:
            print(f"faults: clean tree, {catcher}: exit {status}")
        if any(status != 0 for _, status in clean):
            print("faults: a catcher fails on the clean tree")
            return 1
        for row, ok, note in pool.map(run, rows):
            caught += ok
            print(f"faults: {row['id']} {row['file']}:{row['line']} {row['operator']}: {note}")
    print(f"faults: {caught} of {len(rows)} caught")
    return 0 if caught == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
