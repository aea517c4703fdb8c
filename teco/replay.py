import argparse
import json
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TCL = Path(__file__).resolve().parent / "tcl"
REPLAY_SECONDS = 1800
DUMP_SECONDS = 1800


class ReplayError(Exception):
    pass


def replay(odb, changes, out, fillers=(), log_path=None):
    """Applies a change list to a fresh copy of the start database and writes the result."""
    environment = dict(os.environ)
    environment.update({"TECO_ODB": str(odb), "TECO_CHANGES": str(changes), "TECO_OUT": str(out),
                        "TECO_FILLERS": " ".join(fillers)})
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL / "replay.tcl")]
    try:
        done = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=REPLAY_SECONDS)
    except subprocess.TimeoutExpired:
        raise ReplayError(f"replay of {changes} took over {REPLAY_SECONDS} s") from None
    if log_path:
        Path(log_path).write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not Path(out).is_file():
        # OpenROAD sends Tcl's stderr to its standard output.
        lines = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("replay: ")]
        raise ReplayError(lines[0] if lines else f"replay failed with status {done.returncode}: {done.stderr[-500:]}")
    return out


def dump(odb, out, fillers=()):
    """The design dump of a database, as teco/tcl/dump.py writes it."""
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", str(TCL / "dump.py"), str(odb), str(out)]
    if fillers:
        command += ["--fillers", *fillers]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=DUMP_SECONDS)
    except subprocess.TimeoutExpired:
        raise ReplayError(f"dump of {odb} took over {DUMP_SECONDS} s") from None
    if done.returncode != 0 or not Path(out).is_file():
        raise ReplayError(f"dump of {odb} failed with status {done.returncode}: {done.stderr[-500:]}")
    with open(out) as stream:
        return json.load(stream)


def instances(document):
    """{instance: (master, x, y, orient, {pin: net})}, connections of signal pins only."""
    return {inst["name"]: (inst["master"], inst["x"], inst["y"], inst["orient"], dict(sorted(inst["pins"].items())))
            for inst in document["insts"]}


def compare_databases(odb_a, odb_b):
    """Every difference between two databases in an instance's master, place, orientation or connections."""
    with tempfile.TemporaryDirectory(prefix="teco-compare-") as folder:
        with ThreadPoolExecutor(2) as pool:
            first = pool.submit(dump, odb_a, Path(folder) / "a.json")
            second = pool.submit(dump, odb_b, Path(folder) / "b.json")
            a, b = instances(first.result()), instances(second.result())
    differences = []
    for name in sorted(set(a) | set(b)):
        if name not in b:
            differences.append(f"{name}: only in {odb_a}")
            continue
        if name not in a:
            differences.append(f"{name}: only in {odb_b}")
            continue
        for label, left, right in zip(("master", "x", "y", "orient"), a[name][:4], b[name][:4]):
            if left != right:
                differences.append(f"{name}: {label} {left} against {right}")
        pins_a, pins_b = a[name][4], b[name][4]
        for pin in sorted(set(pins_a) | set(pins_b)):
            if pins_a.get(pin) != pins_b.get(pin):
                differences.append(f"{name}/{pin}: net {pins_a.get(pin)} against {pins_b.get(pin)}")
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(prog="teco replay")
    parser.add_argument("odb")
    parser.add_argument("changes")
    parser.add_argument("out")
    parser.add_argument("--fillers", nargs="*", default=[])
    options = parser.parse_args(argv)
    try:
        replay(options.odb, options.changes, options.out, options.fillers)
    except ReplayError as error:
        print(f"teco: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
