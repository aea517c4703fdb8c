"""Stage runner: input dates are settled so that only the content key decides a rerun."""
import importlib.util
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]


def load_stage(root):
    spec = importlib.util.spec_from_file_location("stage_under_test", ROOT / "flow" / "stage.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    module.ROOT = root
    return module


def test_repository_inputs_are_settled_and_others_keep_their_dates(tmp_path):
    stage = load_stage(tmp_path)
    (tmp_path / "flow").mkdir()
    (tmp_path / "build").mkdir()
    source = tmp_path / "flow" / "config.mk"
    result = tmp_path / "build" / "6_final.odb"
    outside = tmp_path / "installed.rules"
    for path in (source, result, outside):
        path.write_text("x\n")
    before = {path: path.stat().st_mtime for path in (result, outside)}
    stage.settle_dates({"flow/config.mk": "d1", "build/6_final.odb": "d2", str(outside): "d3"})
    assert source.stat().st_mtime == stage.SETTLED_DATE
    assert result.stat().st_mtime == before[result]
    assert outside.stat().st_mtime == before[outside]


def test_a_date_only_rewrite_no_longer_reruns_a_make_based_step(tmp_path):
    """A make rule that decides by dates sees its result current once the inputs are settled."""
    stage = load_stage(tmp_path)
    (tmp_path / "src.v").write_text("module m; endmodule\n")
    (tmp_path / "Makefile").write_text("out.txt: src.v\n\tcp src.v out.txt\n")
    subprocess.run(["make", "-s", "-C", str(tmp_path)], check=True)
    # The same content written again is newer than the result
    future = (tmp_path / "out.txt").stat().st_mtime + 60
    os.utime(tmp_path / "src.v", (future, future))
    stale = subprocess.run(["make", "-q", "-C", str(tmp_path)])
    assert stale.returncode == 1, "make should first see the rewritten source as newer"
    stage.settle_dates({"src.v": "digest"})
    current = subprocess.run(["make", "-q", "-C", str(tmp_path)])
    assert current.returncode == 0


def test_an_excluded_list_entry_leaves_the_key(tmp_path):
    stage = load_stage(tmp_path)
    (tmp_path / "rtl").mkdir()
    for name in ("core.sv", "full.sv", "small.sv"):
        (tmp_path / "rtl" / name).write_text(f"// {name}\n")
    (tmp_path / "rtl" / "files.f").write_text("core.sv\nfull.sv\nsmall.sv\n")
    listing = str(tmp_path / "rtl" / "files.f")
    excluded = [str(tmp_path / "rtl" / "small.sv")]
    before = stage.collect_inputs([], [listing], excluded)
    assert "rtl/small.sv" not in before and "rtl/full.sv" in before
    (tmp_path / "rtl" / "small.sv").write_text("// changed\n")
    assert stage.collect_inputs([], [listing], excluded) == before
    (tmp_path / "rtl" / "full.sv").write_text("// changed\n")
    assert stage.collect_inputs([], [listing], excluded) != before


def test_an_excluded_list_entry_is_settled_before_the_stage_runs(tmp_path):
    """The key leaves the entry out, but the tools inside the stage still see its date."""
    stage = load_stage(tmp_path)
    (tmp_path / "rtl").mkdir()
    for name in ("full.sv", "small.sv"):
        (tmp_path / "rtl" / name).write_text(f"// {name}\n")
    (tmp_path / "rtl" / "files.f").write_text("full.sv\nsmall.sv\n")
    args = stage.argparse.Namespace(
        env=[], input=[], input_list=[str(tmp_path / "rtl" / "files.f")],
        exclude=[str(tmp_path / "rtl" / "small.sv")], key_only=False, block="b", stage="s",
        output=[], command=["true"])
    assert stage.run(args) == 0
    assert (tmp_path / "rtl" / "small.sv").stat().st_mtime == stage.SETTLED_DATE
    assert (tmp_path / "rtl" / "full.sv").stat().st_mtime == stage.SETTLED_DATE
