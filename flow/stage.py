#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHUNK = 1 << 20


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(CHUNK), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_list(path):
    """Paths named in a file list, relative to the list's folder, with the headers of its +incdir+ folders."""
    folder = Path(path).parent
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line.startswith("+incdir+"):
            include = folder / line[len("+incdir+"):]
            names.extend(str(header) for header in sorted(include.iterdir())
                         if header.suffix in (".svh", ".vh"))
        elif line and not line.startswith(("+", "-")):
            names.append(str(folder / line))
    return names


def relative(path):
    # build/ is a symbolic link, so paths are made relative without resolving links
    path = os.path.abspath(path)
    if path.startswith(str(ROOT) + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def collect_inputs(files, lists, excludes=()):
    paths = list(files)
    for file_list in lists:
        paths.append(file_list)
        paths.extend(read_list(file_list))
    left_out = {relative(path) for path in excludes}
    inputs = {}
    for path in paths:
        if relative(path) in left_out:
            continue
        if not Path(path).is_file():
            raise SystemExit(f"stage: input {path} is missing")
        inputs[relative(path)] = file_digest(path)
    return dict(sorted(inputs.items()))


def stage_key(inputs, command, environment):
    digest = hashlib.sha256()
    record = {"inputs": inputs, "command": command, "environment": environment}
    digest.update(json.dumps(record, sort_keys=True).encode())
    return digest.hexdigest()


def output_digests(folder, patterns):
    found = {}
    for pattern in patterns:
        matches = sorted(folder.glob(pattern))
        if not matches:
            raise SystemExit(f"stage: declared output {pattern} is missing in {folder}")
        for path in matches:
            found[str(path.relative_to(folder))] = {
                "sha256": file_digest(path),
                "bytes": path.stat().st_size,
            }
    return found


# Date given to every input before a stage runs. The stage's content key decides whether its
# results are current; the tools inside a stage (ORFS's make) decide by file dates, and a
# checkout laid anew, or a file rewritten with the same content, would look newer than the
# results of an interrupted run of the same key and send it back to synthesis. Settling the
# dates leaves the content key as the only judge.
SETTLED_DATE = 946684800  # 2000-01-01T00:00:00Z


def settle_dates(inputs):
    """Date the repository's own inputs; installed files and earlier stages' results keep theirs."""
    for name in inputs:
        if os.path.isabs(name) or name.split(os.sep, 1)[0] == "build":
            continue
        os.utime(ROOT / name, (SETTLED_DATE, SETTLED_DATE))


def utc_now():
    return datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def run(args):
    environment = dict(item.split("=", 1) for item in args.env)
    inputs = collect_inputs(args.input, args.input_list, args.exclude)
    command = args.command
    key = stage_key(inputs, command, environment)
    if args.key_only:
        print(key)
        return 0

    folder = ROOT / "build" / args.block / args.stage
    manifest_path = folder / "manifest.json"
    key_path = folder / "key"

    if manifest_path.is_file():
        manifest = json.loads(manifest_path.read_text())
        if manifest.get("key") == key:
            print(f"stage: {args.block}/{args.stage} is up to date ({key[:12]})")
            return 0

    # A folder left by an interrupted run of the same key is resumed; any other is cleared
    if folder.exists() and not (key_path.is_file() and key_path.read_text().strip() == key):
        shutil.rmtree(folder)
    folder.mkdir(parents=True, exist_ok=True)
    manifest_path.unlink(missing_ok=True)
    key_path.write_text(key + "\n")
    # A file that the key leaves out is still a prerequisite of the tools inside the stage
    settle_dates([*inputs, *(relative(path) for path in args.exclude)])

    expanded = [part.replace("{out}", str(folder)) for part in command]
    print(f"stage: {args.block}/{args.stage} runs ({key[:12]}): {' '.join(expanded)}", flush=True)
    started = utc_now()
    clock = time.monotonic()
    status = subprocess.call(expanded, cwd=ROOT, env={**os.environ, **environment})
    seconds = round(time.monotonic() - clock)
    if status != 0:
        print(f"stage: {args.block}/{args.stage} failed with status {status}", file=sys.stderr)
        return status

    manifest = {
        "block": args.block,
        "stage": args.stage,
        "key": key,
        "command": command,
        "environment": environment,
        "inputs": inputs,
        "outputs": output_digests(folder, args.output),
        "started": started,
        "seconds": seconds,
    }
    temporary = manifest_path.with_suffix(".tmp")
    temporary.write_text(json.dumps(manifest, indent=2) + "\n")
    temporary.rename(manifest_path)
    print(f"stage: {args.block}/{args.stage} done in {seconds} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run a stage unless its content key is unchanged.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--input", action="append", default=[], help="input file")
    parser.add_argument("--key-only", action="store_true",
                        help="print the stage's key and run nothing")
    parser.add_argument("--input-list", action="append", default=[],
                        help="file list whose entries are inputs too")
    parser.add_argument("--exclude", action="append", default=[],
                        help="file that a list names but the key leaves out")
    parser.add_argument("--env", action="append", default=[], help="NAME=VALUE, part of the key")
    parser.add_argument("--output", action="append", default=[],
                        help="glob under the stage folder that must exist afterwards")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="-- COMMAND...; {out} stands for the stage folder")
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        parser.error("no command after --")
    if any("=" not in item for item in args.env):
        parser.error("--env takes NAME=VALUE")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
