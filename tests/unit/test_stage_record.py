"""Stage record: keys, digests and repair trajectories from synthetic stage folders and log excerpts."""
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "stage_record.py"
CASES = ROOT / "tests" / "cases" / "records"

# The script imports the stage runner as its neighbour; the flow folder leaves the path afterwards
sys.path.insert(0, str(ROOT / "flow"))
import stage_record  # noqa: E402
sys.path.remove(str(ROOT / "flow"))


# HELPERS
def start_folder(build, tree_log="cts_repair.txt", route_log="5_1_grt.log"):
    """A finished start of block blk: manifest, key, target times, two step logs and result files."""
    folder = build / "start-p1000"
    manifest = json.loads((CASES / "manifest.json").read_text())
    base = folder / "results" / "asap7" / "blk" / "base"
    logs = folder / "logs" / "asap7" / "blk" / "base"
    base.mkdir(parents=True)
    logs.mkdir(parents=True)
    (folder / "manifest.json").write_text(json.dumps(manifest))
    (folder / "key").write_text(manifest["key"] + "\n")
    shutil.copy(CASES / "stage_times.tsv", folder / "stage_times.tsv")
    for name in manifest["outputs"]:
        (folder / name).write_text(Path(name).name)
    (base / "1_2_yosys.v").write_text("module blk; endmodule\n")
    (base / "mem.json").write_text("{}\n")
    shutil.copy(CASES / tree_log, logs / "4_1_cts.log")
    if route_log:
        (logs / route_log).write_text("global_route -congestion_iterations 30\n"
                                      "Elapsed time: 2:30:01[h:]min:sec. CPU time: user 1.0 sys 1.0 (99%). "
                                      "Peak memory: 2048KB.\n")
    return folder


def run_record(build, *stages, out=None):
    out = out or build.parent / "record.md"
    result = subprocess.run([sys.executable, str(SCRIPT), str(build), *stages, "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def table_row(text, first_cells):
    prefix = "| " + " | ".join(first_cells) + " |"
    rows = [line for line in text.splitlines() if line.startswith(prefix)]
    assert rows, f"no row starting {prefix}"
    return [cell.strip() for cell in rows[0].strip("|").split("|")]


# FINISHED START
def test_a_finished_start_gives_key_inputs_outputs_and_results(tmp_path):
    build = tmp_path / "build" / "blk"
    start_folder(build)
    result, out = run_record(build)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.splitlines()[0].startswith("<!-- written by flow/stage_record.py ")

    manifest = json.loads((CASES / "manifest.json").read_text())
    listing = "".join(f"{digest}  {name}\n" for name, digest in sorted(manifest["inputs"].items()))
    assert table_row(text, ["key"])[1] == "ab" * 32
    assert table_row(text, ["inputs"])[1] == f"3, list digest {hashlib.sha256(listing.encode()).hexdigest()}"
    assert table_row(text, ["started"])[1] == "2026-01-02T03:04:05Z"
    assert table_row(text, ["seconds"])[1] == "28793"

    name = "results/asap7/blk/base/6_final.v"
    assert table_row(text, [name])[1:] == [str(len("6_final.v")), hashlib.sha256(b"6_final.v").hexdigest(), "same"]
    netlist = table_row(text, ["1_2_yosys.v"])
    assert netlist[2] == hashlib.sha256(b"module blk; endmodule\n").hexdigest()
    assert "mem.json" not in text
    assert table_row(text, ["cts"])[1:] == ["17630", "0"]
    assert table_row(text, ["4_1_cts", "done"])[2:] == ["4:53:11", "6144", "0a1b2c3d4e5f60718293"]
    assert table_row(text, ["5_1_grt", "done"])[2:] == ["2:30:01", "2", ""]


def test_an_output_changed_after_its_stage_is_shown(tmp_path):
    build = tmp_path / "build" / "blk"
    folder = start_folder(build)
    (folder / "results/asap7/blk/base/4_cts.odb").write_text("other")
    (folder / "results/asap7/blk/base/1_synth.odb").unlink()
    result, out = run_record(build)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert table_row(text, ["results/asap7/blk/base/4_cts.odb"])[3] == \
        f"differs ({hashlib.sha256(b'other').hexdigest()})"
    assert table_row(text, ["results/asap7/blk/base/1_synth.odb"])[3] == "missing"


# TRAJECTORIES
def test_the_tree_step_trajectory_keeps_the_printed_precision(tmp_path):
    build = tmp_path / "build" / "blk"
    start_folder(build)
    result, out = run_record(build)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert table_row(text, ["0", "0*"])[2:6] == ["-571.204", "-90211.5", "-180422.9", "1024"]
    assert table_row(text, ["500", "500*"])[2] == "-247.310"
    assert table_row(text, ["2000", "2000*"])[2:6] == ["-106.118", "-35010.4", "-70020.7", "700"]
    assert table_row(text, ["final", "final"])[2:6] == ["-98.612", "-18801.3", "-37602.6", "584"]

    # 1000 is printed twice with different figures, 1500 twice with the same
    thousand = [line for line in text.splitlines() if line.startswith("| 1000 | 1000* |")]
    assert [line.split("|")[3].strip() for line in thousand] == ["-188.462", "-188.301"]
    assert "1 of 2 different rows" in thousand[0]
    assert table_row(text, ["1500", "1500*"])[-1] == "printed 2 times"

    assert "[WARNING RSZ-0075] makeBufferedNet failed" in text
    assert "[WARNING RSZ-0062] Unable to repair all setup violations." in text
    assert table_row(text, ["final", "0", "7247"])[3:6] == ["+4.1%", "-6.902", "-30.118"]
    for line in ("[INFO RSZ-0046] Found 3492 endpoints with hold violations.",
                 "[INFO RSZ-0032] Inserted 7247 hold buffers.",
                 "[WARNING RSZ-0064] Unable to repair all hold checks within margin."):
        assert line in text.split("Hold repair summary:")[1]
    assert "Took 17591 seconds: repair_timing" in text
    assert "wns max -98.55\ntns max -37601.93" in text.split("After the repair and detailed placement:")[1]
    assert "### Repair in 5_1_grt.log (done, 2 lines)" in text
    assert "No repair_timing run in this log." in text


def test_a_running_route_log_gives_its_last_row_and_marks_its_results(tmp_path):
    build = tmp_path / "build" / "blk"
    folder = start_folder(build, route_log=None)
    (folder / "manifest.json").unlink()
    shutil.copy(CASES / "grt_repair_running.txt", folder / "logs/asap7/blk/base/5_1_grt.tmp.log")
    (folder / "results/asap7/blk/base/5_1_grt.odb").write_text("half")
    result, out = run_record(build, "start-p1000")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "(key file; no manifest, so the stage is running or stopped)" in text
    assert "### Repair in 5_1_grt.tmp.log (running" in text
    assert "The last line is still being written and is left out." in text
    route = text.split("### Repair in 5_1_grt.tmp.log")[1]
    assert table_row(route, ["1000", "1000*"])[2] == "-150.002"
    assert table_row(route, ["500", ""])[-1] == "no row at this count"
    last = table_row(route, ["last", "1340*"])
    assert last[2:6] + last[-1:] == ["-141.870", "-45020.0", "-90040.0", "822", "no final row yet"]
    assert table_row(text, ["5_1_grt.odb"])[3] == "its step is running"
    assert table_row(text, ["5_1_grt", "running"])


def test_the_repair_design_table_before_repair_timing_is_not_taken_for_it():
    parsed = stage_record.parse_repair_log((CASES / "grt_repair_running.txt").read_text(), "grt", running=True)
    assert len(parsed["runs"]) == 1
    run = parsed["runs"][0]
    assert run["before"] == ["[INFO RSZ-0094] Found 921 endpoints with setup violations.",
                             "[INFO RSZ-0099] Repairing 921 out of 921 (100.00%) violating endpoints..."]
    assert [row["Iter"] for row in run["setup"]["rows"]] == ["0*", "510*", "1000*", "1340*"]
    assert parsed["partial"].strip().startswith("1350*")


def test_an_unfinished_last_line_of_a_finished_log_fails():
    with pytest.raises(stage_record.RecordError, match="grt:19: setup row with 8 of 12 columns"):
        stage_record.parse_repair_log((CASES / "grt_repair_running.txt").read_text(), "grt", running=False)


# LINES THAT DO NOT PARSE
@pytest.mark.parametrize("case, message", [
    ("cts_bad_row.txt", r"4_1_cts.log:16: Viol '9OO' not understood"),
    ("cts_stray_line.txt", r"4_1_cts.log:14: setup row with 1 of 12 columns"),
])
def test_a_line_in_a_table_that_does_not_parse_fails_the_run(tmp_path, case, message):
    build = tmp_path / "build" / "blk"
    start_folder(build, tree_log=case)
    result, out = run_record(build)
    assert result.returncode == 1
    assert re.search(message, result.stderr), result.stderr
    assert not out.exists()


def test_a_finished_start_without_its_route_log_fails(tmp_path):
    build = tmp_path / "build" / "blk"
    start_folder(build, route_log=None)
    result, out = run_record(build)
    assert result.returncode == 1
    assert "has no 5_1_grt log" in result.stderr
    assert not out.exists()


def test_an_unknown_stage_fails(tmp_path):
    build = tmp_path / "build" / "blk"
    start_folder(build)
    result, out = run_record(build, "judge-start-p1000")
    assert result.returncode == 1
    assert "holds neither manifest.json nor key" in result.stderr


def test_a_stage_without_orfs_folder_gives_its_manifest_alone(tmp_path):
    build = tmp_path / "build" / "blk"
    start_folder(build)
    spef = build / "spef-p1000"
    spef.mkdir()
    (spef / "SS.spef").write_text("*SPEF\n")
    manifest = {"key": "cd" * 32, "inputs": {"build/blk/start-p1000/results/asap7/blk/base/6_final.odb": "4" * 64},
                "outputs": {"SS.spef": {"sha256": hashlib.sha256(b"*SPEF\n").hexdigest(), "bytes": 6}},
                "started": "2026-01-02T11:04:05Z", "seconds": 38}
    (spef / "manifest.json").write_text(json.dumps(manifest))
    (spef / "key").write_text(manifest["key"] + "\n")
    result, out = run_record(build)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    section = text.split("## spef-p1000")[1].split("\n## ")[0]
    assert table_row(section, ["key"])[1] == "cd" * 32
    assert table_row(section, ["SS.spef"])[3] == "same"
    assert "ORFS" not in section
    assert text.index("## spef-p1000") > text.index("## start-p1000"), "stages go in the order they started"


def test_the_row_interval_is_chosen_and_the_last_count_is_kept(tmp_path):
    build = tmp_path / "build" / "blk"
    start_folder(build)
    out = tmp_path / "record.md"
    result = subprocess.run([sys.executable, str(SCRIPT), str(build), "--every", "1000", "--out", str(out)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    tree = out.read_text().split("### Repair in 4_1_cts.log")[1]
    counts = [line.split("|")[1].strip() for line in tree.splitlines()
              if line.startswith("| ") and line.split("|")[2].strip().endswith(("*", "+", "final"))]
    assert counts == ["0", "1000", "1000", "2000", "last count", "final"]
    assert table_row(tree, ["last count", "2010+"])[2] == "-104.220"
