import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import block as block_file  # noqa: E402


def read_endpoints(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        pin, setup, hold = line.split("\t")
        slacks[pin] = (parse(setup), parse(hold))
    return slacks


def parse(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def quantiles(values):
    if not values:
        return {}
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return {"count": len(values), "p01": pick(0.01), "p05": pick(0.05), "p50": pick(0.5), "p95": pick(0.95),
            "p99": pick(0.99), "min": values[0], "max": values[-1],
            "mean": sum(values) / len(values),
            "rms": math.sqrt(sum(v * v for v in values) / len(values))}


def compare(first, second):
    # Endpoints on both sides with finite slack; the difference is second minus first.
    setup, hold = [], []
    for pin in sorted(set(first) & set(second)):
        (setup_a, hold_a), (setup_b, hold_b) = first[pin], second[pin]
        if setup_a is not None and setup_b is not None:
            setup.append(setup_b - setup_a)
        if hold_a is not None and hold_b is not None:
            hold.append(hold_b - hold_a)
    return {"setup": quantiles(setup), "hold": quantiles(hold),
            "endpoints_first": len(first), "endpoints_second": len(second)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="sta_table.py output folder of the first run")
    parser.add_argument("second", help="sta_table.py output folder of the second run")
    parser.add_argument("--json", required=True)
    parser.add_argument("--block", help="block file; every scene it names must be in both folders")
    args = parser.parse_args()

    result = {}
    first_files = sorted(Path(args.first).glob("endpoints_*.tsv"))
    if not first_files:
        print(f"noise: no endpoint slacks in {args.first}")
        return 1
    if args.block:
        try:
            scenes = block_file.load(args.block).scenes()
        except block_file.BlockError as error:
            print(f"noise: {error}")
            return 1
        found = sorted("/".join(path.stem.removeprefix("endpoints_").rsplit("_", 1)) for path in first_files)
        if found != sorted(scenes):
            print(f"noise: {args.first} holds the scenes {' '.join(found)}, the block file names {' '.join(scenes)}")
            return 1
    for path in first_files:
        other = Path(args.second) / path.name
        if not other.exists():
            print(f"noise: {other} missing")
            return 1
        scene = "/".join(path.stem.removeprefix("endpoints_").rsplit("_", 1))
        result[scene] = compare(read_endpoints(path), read_endpoints(other))
    Path(args.json).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")

    print(f"{'scene':14s} {'check':6s} {'count':>7s} {'p01':>7s} {'p05':>7s} {'p50':>7s} {'p95':>7s} {'p99':>7s} "
          f"{'min':>8s} {'max':>8s} {'rms':>6s}")
    for scene, row in result.items():
        for check in ("setup", "hold"):
            q = row[check]
            if not q:
                print(f"{scene:14s} {check:6s} no endpoints")
                continue
            print(f"{scene:14s} {check:6s} {q['count']:7d} {q['p01']:7.2f} {q['p05']:7.2f} {q['p50']:7.2f} "
                  f"{q['p95']:7.2f} {q['p99']:7.2f} {q['min']:8.2f} {q['max']:8.2f} {q['rms']:6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
