import argparse
import hashlib
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LISTS = sorted((ROOT / "freeze").glob("*.sha256"))
FROZEN = {
    "pktbuf": ["tests/cases/pktbuf/rtl", "tests/cases/pktbuf/flow"],
    "pktbuf_small": ["tests/cases/pktbuf/rtl", "tests/cases/pktbuf/flow", "tests/cases/pktbuf/tight_small.sdc"],
    "pktbuf_q34": ["tests/cases/pktbuf/rtl", "tests/cases/pktbuf/flow", "tests/cases/pktbuf/drop"],
    "hdrparse": ["tests/cases/hdrparse/rtl", "tests/cases/hdrparse/flow", "tests/cases/hdrparse/sim"],
}
# Each block's list leaves out the other block's own top and settings
DROP = ["tests/cases/pktbuf/rtl/pktbuf_q34.sv", "tests/cases/pktbuf/flow/pktbuf_q34.mk"]
LEFT_OUT = {
    "pktbuf": ["tests/cases/pktbuf/rtl/pktbuf_small.sv", "tests/cases/pktbuf/flow/pktbuf_small.mk", *DROP],
    "pktbuf_small": ["tests/cases/pktbuf/rtl/pktbuf_full.sv", "tests/cases/pktbuf/flow/pktbuf_full.mk", *DROP],
    "pktbuf_q34": ["tests/cases/pktbuf/rtl/pktbuf_full.sv", "tests/cases/pktbuf/flow/pktbuf_full.mk",
                   "tests/cases/pktbuf/rtl/pktbuf_small.sv", "tests/cases/pktbuf/flow/pktbuf_small.mk"],
}


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def frozen_files(root, block):
    files = []
    for entry in FROZEN[block]:
        path = root / entry
        if path.is_dir():
            files += sorted(p for p in path.rglob("*") if p.is_file())
        elif path.exists():
            files.append(path)
    left_out = {root / name for name in LEFT_OUT.get(block, [])}
    return [path for path in files if path not in left_out]


def write(root, block):
    lines = [f"# written by freeze/check.py --write {block}"]
    for path in frozen_files(root, block):
        lines.append(f"{digest(path)}  {path.relative_to(root).as_posix()}")
    (root / "freeze" / f"{block}.sha256").write_text("\n".join(lines) + "\n")


def check(root, listing):
    faults = []
    block = listing.stem
    listed = {}
    for line in listing.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        value, name = line.split(None, 1)
        listed[name.strip()] = value
    if not listed:
        faults.append(f"{listing.name}: empty list")
    for name, value in sorted(listed.items()):
        path = root / name
        if not path.is_file():
            faults.append(f"{name}: missing")
        elif digest(path) != value:
            faults.append(f"{name}: changed")
    for path in frozen_files(root, block):
        name = path.relative_to(root).as_posix()
        if name not in listed:
            faults.append(f"{name}: not in {listing.name}")
    return faults


def self_test():
    # A copy with one frozen file changed must fail.
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "tree"
        for block, entries in FROZEN.items():
            for entry in entries + ["freeze"]:
                source = ROOT / entry
                if source.is_dir():
                    shutil.copytree(source, copy / entry, dirs_exist_ok=True)
                elif source.is_file():
                    (copy / entry).parent.mkdir(parents=True, exist_ok=True)
                    shutil.copy2(source, copy / entry)
        clean = [fault for listing in sorted((copy / "freeze").glob("*.sha256")) for fault in check(copy, listing)]
        if clean:
            print("freeze self-test: the unchanged copy fails:", *clean, sep="\n  ")
            return 1
        victim = frozen_files(copy, "pktbuf")[0]
        victim.write_bytes(victim.read_bytes() + b"\n")
        faults = check(copy, copy / "freeze" / "pktbuf.sha256")
        if not faults:
            print(f"freeze self-test: a change to {victim.name} was not caught")
            return 1
        print(f"freeze self-test: caught {faults[0]}")
        return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", metavar="BLOCK")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.write:
        write(ROOT, args.write)
        return 0
    if args.self_test:
        return self_test()
    if not LISTS:
        print("freeze: no hash list")
        return 1
    faults = [fault for listing in LISTS for fault in check(ROOT, listing)]
    for fault in faults:
        print(f"freeze: {fault}")
    print(f"freeze: {len(faults)} faults in {len(LISTS)} lists")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
