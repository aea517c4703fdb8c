#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

from stage import file_digest

RESULT_SUFFIXES = (".odb", ".v", ".def", ".sdc", ".spef", ".gds")
REPAIR_LOGS = ("4_", "5_1_grt")
ROW_INTERVAL = 500
MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR) [A-Z]+-\d+\]")
ITERATION = re.compile(r"^(\d+)([^\d\s])?$")
NUMBER = re.compile(r"^-?(\d+(\.\d*)?|INF)$")
AREA = re.compile(r"^[+-]?(\d+(\.\d*)?|inf)%$")
SETUP_COLUMNS = {"count": ("Removed", "Resized", "Inserted", "Cloned", "Pin", "Viol"),
                 "slack": ("WNS", "StTNS", "EnTNS", "TNS")}
HOLD_COLUMNS = {"count": ("Resized", "Buffers", "Cloned Gates"), "slack": ("WNS", "TNS")}


class RecordError(Exception):
    pass


# STAGE FOLDERS
def input_list_digest(inputs):
    """Digest of the lines that sha256sum prints for the inputs, sorted by name."""
    listing = "".join(f"{digest}  {name}\n" for name, digest in sorted(inputs.items()))
    return hashlib.sha256(listing.encode()).hexdigest()


def read_manifest(folder):
    path = folder / "manifest.json"
    if not path.is_file():
        return None
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise RecordError(f"{path}: {error}") from None


def stage_folders(build, names):
    if not build.is_dir():
        raise RecordError(f"{build} is not a folder")
    if names:
        folders = [build / name for name in names]
        for folder in folders:
            if not ((folder / "manifest.json").is_file() or (folder / "key").is_file()):
                raise RecordError(f"{folder} holds neither manifest.json nor key")
        return folders
    folders = {path.parent for pattern in ("*/key", "*/manifest.json") for path in build.glob(pattern)}
    if not folders:
        raise RecordError(f"no stage folder under {build}")

    # Stages in the order they started; a stage without a manifest has not finished
    def started(folder):
        manifest = read_manifest(folder)
        return (manifest is None, manifest["started"] if manifest else "", folder.name)
    return sorted(folders, key=started)


DIGESTS = {}


def steady_digest(path):
    """The file's digest, or None when it changed while it was read."""
    if path in DIGESTS:
        return DIGESTS[path]
    before = path.stat()
    digest = file_digest(path)
    after = path.stat()
    if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns):
        return None, after.st_size
    DIGESTS[path] = digest, after.st_size
    return DIGESTS[path]


def on_disk(path, recorded):
    if not path.is_file():
        return "missing"
    digest, _ = steady_digest(path)
    if digest is None:
        return "changed while read"
    return "same" if digest == recorded else f"differs ({digest})"


# ORFS WORK FOLDER
def orfs_design(folder):
    designs = sorted(path for path in folder.glob("results/*/*/base") if path.is_dir())
    if len(designs) > 1:
        raise RecordError(f"{folder} holds more than one ORFS design: {designs}")
    return designs[0] if designs else None


def step_logs(log_folder):
    """Each step's current log: a .tmp.log belongs to a step that is still running."""
    steps = {}
    for path in sorted(log_folder.glob("*.log")):
        name = path.name
        if name.endswith(".tmp.log"):
            steps[name[:-len(".tmp.log")]] = (path, True)
        elif name[:-len(".log")] not in steps:
            steps[name[:-len(".log")]] = (path, False)
    return dict(sorted(steps.items()))


def step_summary(step, text):
    """Elapsed time, peak memory and the head of the database's SHA-1 that ORFS writes at a step's end."""
    elapsed = memory = prefix = ""
    match = re.search(r"^Elapsed time: (\S+)\[h:\]min:sec\..*Peak memory: (\d+)KB", text, re.M)
    if match:
        elapsed, memory = match.group(1), f"{int(match.group(2)) / 1024:.0f}"
    match = re.search(rf"^{re.escape(step)}\s+\d+\s+\d+\s+([0-9a-f]+)\s*$", text, re.M)
    if match:
        prefix = match.group(1)
    return elapsed, memory, prefix


def read_stage_times(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].lstrip("-").isdigit():
            raise RecordError(f"{path}:{number}: not a stage time: {line!r}")
        rows.append(fields)
    return rows


# REPAIR LOGS
def cells(line):
    return [cell.strip() for cell in line.split("|")]


def table_kind(line):
    names = cells(line)
    if names[:2] == ["Iter", "Removed"]:
        return "setup"
    if names[:3] == ["Iteration", "Resized", "Buffers"]:
        return "hold"
    return None


def parse_row(kind, columns, line, where):
    fields = [field.strip() for field in line.split("|", len(columns) - 1)]
    if len(fields) != len(columns):
        raise RecordError(f"{where}: {kind} row with {len(fields)} of {len(columns)} columns: {line!r}")
    row = dict(zip(columns, fields))
    first = row[columns[0]]
    iteration = ITERATION.match(first)
    if first != "final" and not iteration:
        raise RecordError(f"{where}: iteration {first!r} not understood: {line!r}")
    expected = SETUP_COLUMNS if kind == "setup" else HOLD_COLUMNS
    for name in columns[1:]:
        value = row[name]
        good = True
        if name in expected["count"]:
            good = value.isdigit()
        elif name in expected["slack"]:
            good = bool(NUMBER.match(value))
        elif name == "Area":
            good = bool(AREA.match(value))
        if not good:
            raise RecordError(f"{where}: {name} {value!r} not understood: {line!r}")
    row["iteration"] = int(iteration.group(1)) if iteration else None
    row["line"] = where.rsplit(":", 1)[1]
    return row


def new_run(command):
    return {"command": command, "took": None, "before": [], "setup": None, "after_setup": [],
            "hold": None, "hold_messages": [], "in_table": []}


def parse_repair_log(text, name, running=False):
    """Every repair_timing run in a flow log: its setup and hold tables and its RSZ lines.

    A line inside a table that is neither a row nor a tool message raises RecordError.
    """
    lines = text.split("\n")
    partial = None
    if lines and lines[-1] == "":
        lines.pop()
    elif running and lines:
        # The tool is still writing the last line
        partial = lines.pop()

    runs = []
    run = None
    table = None
    for number, line in enumerate(lines, 1):
        where = f"{name}:{number}"
        kind = table_kind(line)

        if table is not None:
            stripped = line.strip()
            if table["expect_header"]:
                if stripped.startswith("-") and set(stripped) == {"-"}:
                    table["expect_header"] = False
                    continue
                if cells(line)[0] == "" and "|" in line:
                    continue
                if table["kind"] == "hold" and not table["rows"]:
                    table["expect_header"] = False
                else:
                    raise RecordError(f"{where}: {table['kind']} table header not understood: {line!r}")
            if stripped and set(stripped) == {"-"}:
                table["closed"] = True
                table = None
                continue
            if MESSAGE.match(line):
                run["in_table"].append(line)
                continue
            row = parse_row(table["kind"], table["columns"], line, where)
            table["rows"].append(row)
            if row["iteration"] is None:
                table["closed"] = True
                table = None
            continue

        if line.startswith("repair_timing"):
            run = new_run(line)
            runs.append(run)
        elif line.startswith("Took ") and ": repair_timing" in line and run is not None:
            run["took"] = line
            run = None
        elif kind is not None:
            if run is None:
                run = new_run(None)
                runs.append(run)
            if run[kind] is not None:
                raise RecordError(f"{where}: a second {kind} table in one repair_timing run")
            table = {"kind": kind, "columns": cells(line), "rows": [], "closed": False, "expect_header": True}
            run[kind] = table
        elif run is not None and MESSAGE.match(line) and "RSZ-" in line:
            if run["hold"] is not None or run["hold_messages"] or "hold" in line:
                run["hold_messages"].append(line)
            elif run["setup"] is not None:
                run["after_setup"].append(line)
            else:
                run["before"].append(line)
    reports = [line for line in lines if re.match(r"^(wns|tns) (max|min) ", line)]
    return {"runs": runs, "partial": partial, "lines": len(lines), "reports": reports}


def row_values(row):
    return {name: value for name, value in row.items() if name != "line"}


def trajectory(table, every=ROW_INTERVAL):
    """Rows at iteration 0 and at each multiple of every, the last counted row and the final one."""
    counted = [row for row in table["rows"] if row["iteration"] is not None]
    picks = []
    if counted:
        last_count = max(row["iteration"] for row in counted)
        for count in range(0, last_count + 1, every):
            at_count = [row for row in counted if row["iteration"] == count]
            if not at_count:
                picks.append((str(count), None, ""))
            # A count can be printed more than once with other figures, so each distinct row is kept
            distinct = []
            for row in at_count:
                if not distinct or row_values(row) != row_values(distinct[-1]):
                    distinct.append(row)
            for index, row in enumerate(distinct, 1):
                note = f"{index} of {len(distinct)} different rows" if len(distinct) > 1 else ""
                if len(at_count) > 1 and len(distinct) == 1:
                    note = f"printed {len(at_count)} times"
                picks.append((str(count), row, note))
    if table["rows"]:
        last = table["rows"][-1]
        if last["iteration"] is None:
            if counted and counted[-1]["iteration"] % every:
                picks.append(("last count", counted[-1], ""))
            picks.append(("final", last, ""))
        elif table["closed"]:
            picks.append(("last", last, "table closed without a final row"))
        else:
            picks.append(("last", last, "no final row yet"))
    return picks


# MARKDOWN
def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return lines + [""]


def code_block(lines):
    return ["```"] + lines + ["```", ""] if lines else []


def stage_section(folder, every=ROW_INTERVAL):
    manifest = read_manifest(folder)
    lines = [f"## {folder.name}", ""]
    if manifest:
        rows = [("key", manifest["key"]),
                ("inputs", f"{len(manifest['inputs'])}, list digest {input_list_digest(manifest['inputs'])}"),
                ("started", manifest["started"]), ("seconds", manifest["seconds"])]
    else:
        key = (folder / "key").read_text().strip()
        rows = [("key", f"{key} (key file; no manifest, so the stage is running or stopped)"),
                ("inputs", "no manifest"), ("started", "no manifest"), ("seconds", "no manifest")]
    lines += markdown_table(("item", "value"), rows)

    if manifest:
        outputs = [(name, entry["bytes"], entry["sha256"], on_disk(folder / name, entry["sha256"]))
                   for name, entry in sorted(manifest["outputs"].items())]
        lines += ["### Declared outputs", ""] + markdown_table(("file", "bytes", "sha256", "on disk now"), outputs)

    design = orfs_design(folder)
    if design is not None:
        lines += orfs_section(folder, design, manifest is not None, every)
    return lines


def orfs_section(folder, design, finished, every):
    platform, top = design.parts[-3], design.parts[-2]
    log_folder = folder / "logs" / platform / top / "base"
    steps = step_logs(log_folder) if log_folder.is_dir() else {}
    running = [step for step, (_, is_running) in steps.items() if is_running]
    lines = [f"### ORFS steps of {top}", ""]

    step_rows = []
    for step, (path, is_running) in steps.items():
        summary = step_summary(step, path.read_text(errors="replace"))
        step_rows.append((step, "running" if is_running else "done", *summary))
    lines += markdown_table(("step", "log", "elapsed", "peak MB", "odb SHA-1 head"), step_rows)

    result_rows = []
    for path in sorted(design.iterdir()):
        if path.suffix not in RESULT_SUFFIXES or not path.is_file():
            continue
        digest, size = steady_digest(path)
        note = ""
        if digest is None:
            digest, note = "", "changed while read"
        elif any(path.name.startswith(step + ".") or path.name.startswith(step + "_") for step in running):
            note = "its step is running"
        result_rows.append((path.name, size, digest, note))
    lines += [f"### ORFS results of {top}", ""]
    lines += markdown_table(("file", "bytes", "sha256", "note"), result_rows)

    times = folder / "stage_times.tsv"
    if times.is_file():
        rows = [(target, seconds, status) for _, target, seconds, status in read_stage_times(times)]
        lines += ["### ORFS target times", ""] + markdown_table(("target", "seconds", "exit"), rows)
    elif finished:
        raise RecordError(f"{times} is missing from a finished start")

    repair_steps = [step for step in steps if step.startswith(REPAIR_LOGS)]
    if finished:
        for needed in ("4_1_cts", "5_1_grt"):
            if needed not in steps:
                raise RecordError(f"{log_folder}: the finished start has no {needed} log")
    for step in repair_steps:
        path, is_running = steps[step]
        lines += repair_section(path, is_running, every)
    return lines


def row_cells(row, columns):
    return [row.get(name, "") for name in columns]


def repair_section(path, running, every):
    parsed = parse_repair_log(path.read_text(errors="replace"), path.name, running)
    state = "running" if running else "done"
    lines = [f"### Repair in {path.name} ({state}, {parsed['lines']} lines)", ""]
    if not parsed["runs"]:
        return lines + [f"No repair_timing run in this log{' yet' if running else ''}.", ""]
    if parsed["partial"]:
        lines += ["The last line is still being written and is left out.", ""]

    for number, run in enumerate(parsed["runs"], 1):
        lines += [f"#### repair_timing run {number}", ""]
        lines += code_block([run["command"] or "(command line not in the log)"] + run["before"])
        setup = run["setup"]
        if setup is not None:
            slack = [name for name in ("WNS", "StTNS", "EnTNS", "TNS") if name in setup["columns"]]
            header = ["iterations", "row", *slack, "Viol Endpts", "log line", "note"]
            rows = []
            for count, row, note in trajectory(setup, every):
                if row is None:
                    rows.append([count, "", *([""] * len(slack)), "", "", "no row at this count"])
                else:
                    rows.append([count, row[setup["columns"][0]], *row_cells(row, slack),
                                 row.get("Viol", ""), row["line"], note])
            lines += [f"Setup repair at every {every} iterations, as printed:", ""] + markdown_table(header, rows)
        lines += code_block(run["in_table"] + run["after_setup"])
        hold = run["hold"]
        if hold is not None and hold["rows"]:
            header = ["row", "Resized", "Buffers", "Area", "WNS", "TNS", "log line"]
            picks = [hold["rows"][0]] + ([hold["rows"][-1]] if len(hold["rows"]) > 1 else [])
            rows = [row_cells(row, ("Iteration", "Resized", "Buffers", "Area", "WNS", "TNS")) + [row["line"]]
                    for row in picks]
            lines += ["Hold repair, first and last rows:", ""] + markdown_table(header, rows)
        if run["hold_messages"]:
            lines += ["Hold repair summary:", ""] + code_block(run["hold_messages"])
        if run["took"]:
            lines += code_block([run["took"]])
    if parsed["reports"]:
        lines += ["After the repair and detailed placement:", ""] + code_block(parsed["reports"])
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Write a stage-by-stage record of a block's build folder: keys, inputs, outputs, "
                    "ORFS results and the timing repair trajectories.")
    parser.add_argument("build", help="block's build folder, e.g. build/pktbuf_small")
    parser.add_argument("stages", nargs="*", help="stage folders (every one found if none)")
    parser.add_argument("--every", type=int, default=ROW_INTERVAL,
                        help=f"iterations between the repair rows shown (default {ROW_INTERVAL})")
    parser.add_argument("--out", required=True, help="markdown file to write")
    args = parser.parse_args()
    if args.every < 1:
        parser.error("--every takes a positive count")

    build = Path(args.build)
    command = " ".join(["flow/stage_record.py", *sys.argv[1:]])
    try:
        lines = [f"<!-- written by {command} -->", "", f"# Stage record of {build.name}", ""]
        for folder in stage_folders(build, args.stages):
            lines += stage_section(folder, args.every)
    except (RecordError, OSError) as error:
        print(f"stage_record: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    temporary = out.with_name(out.name + ".tmp")
    temporary.write_text("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, out)
    print(f"stage_record: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
