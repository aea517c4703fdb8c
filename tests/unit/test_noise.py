import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "noise.py"


# HELPERS
def write_scene(folder, mode, corner, slacks):
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"{pin}\t{setup}\t{hold}" for pin, (setup, hold) in slacks.items()]
    (folder / f"endpoints_{mode}_{corner}.tsv").write_text("\n".join(lines) + "\n")


def noise(tmp_path, first="first", second="second"):
    out = tmp_path / "noise.json"
    run = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / first), str(tmp_path / second),
                          "--json", str(out)], capture_output=True, text=True, timeout=120)
    result = json.loads(out.read_text()) if run.returncode == 0 and out.exists() else None
    return run, result


# DIFFERENCES
def test_difference_is_taken_per_endpoint(tmp_path):
    write_scene(tmp_path / "first", "func", "SS",
                {"u1/D": ("10.0", "5.0"), "u2/D": ("-20.0", "7.5"), "u3/D": ("3.0", "1.0")})
    # Same slacks in another order, so only a per-pin match gives zero
    write_scene(tmp_path / "second", "func", "SS",
                {"u3/D": ("3.0", "1.0"), "u1/D": ("10.0", "5.0"), "u2/D": ("-20.0", "7.5")})
    run, result = noise(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    for check in ("setup", "hold"):
        figures = result["func/SS"][check]
        assert figures["count"] == 3
        assert figures["min"] == figures["max"] == figures["p50"] == 0.0


def test_difference_is_second_minus_first(tmp_path):
    write_scene(tmp_path / "first", "func", "FF", {"u1/D": ("10.0", "5.0"), "u2/D": ("12.0", "6.0")})
    write_scene(tmp_path / "second", "func", "FF", {"u1/D": ("7.0", "9.0"), "u2/D": ("9.0", "10.0")})
    run, result = noise(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    setup, hold = result["func/FF"]["setup"], result["func/FF"]["hold"]
    assert setup["min"] == setup["max"] == pytest.approx(-3.0)
    assert hold["min"] == hold["max"] == pytest.approx(4.0)


def test_quantiles_of_a_known_distribution(tmp_path):
    first = {f"r{index}/D": ("0.0", "0.0") for index in range(101)}
    # Setup shifts 0 to 100 ps, hold the mirror image
    second = {f"r{index}/D": (f"{index}.0", f"{-index}.0") for index in reversed(range(101))}
    write_scene(tmp_path / "first", "func", "SS", first)
    write_scene(tmp_path / "second", "func", "SS", second)
    run, result = noise(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    setup, hold = result["func/SS"]["setup"], result["func/SS"]["hold"]
    assert setup["count"] == hold["count"] == 101
    expected = {"min": 0, "p01": 1, "p05": 5, "p50": 50, "p95": 95, "p99": 99, "max": 100}
    for key, value in expected.items():
        assert setup[key] == pytest.approx(value), key
        assert hold[key] == pytest.approx(-(100 - value)), key
    assert setup["mean"] == pytest.approx(50.0)


def test_infinite_slack_is_left_out(tmp_path):
    write_scene(tmp_path / "first", "func", "SS", {
        "u1/D": ("10.0", "5.0"),
        "unconstrained_out": ("1e+30", "1e+30"),
        "scan_in": ("INF", "-INF"),
        "u2/D": ("1e+30", "2.0"),
    })
    write_scene(tmp_path / "second", "func", "SS", {
        "u1/D": ("8.0", "6.0"),
        "unconstrained_out": ("1e+30", "1e+30"),
        "scan_in": ("5.0", "4.0"),
        "u2/D": ("4.0", "-1.0"),
    })
    run, result = noise(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    setup, hold = result["func/SS"]["setup"], result["func/SS"]["hold"]
    assert setup["count"] == 1 and setup["max"] == pytest.approx(-2.0)
    assert hold["count"] == 2
    assert sorted((hold["min"], hold["max"])) == pytest.approx([-3.0, 1.0])
    assert abs(hold["max"]) < 1e3 and abs(setup["min"]) < 1e3


def test_endpoint_on_one_side_only_is_left_out(tmp_path):
    write_scene(tmp_path / "first", "func", "SS", {"u1/D": ("10.0", "5.0"), "gone/D": ("1.0", "1.0")})
    write_scene(tmp_path / "second", "func", "SS", {"u1/D": ("11.0", "5.5"), "new/D": ("-9.0", "-9.0")})
    run, result = noise(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    assert result["func/SS"]["setup"]["count"] == 1
    assert result["func/SS"]["setup"]["max"] == pytest.approx(1.0)


def test_every_scene_is_reported(tmp_path):
    for mode in ("func", "derived"):
        for corner in ("SS", "FF"):
            write_scene(tmp_path / "first", mode, corner, {"u1/D": ("10.0", "5.0")})
            write_scene(tmp_path / "second", mode, corner, {"u1/D": ("9.0", "5.0")})
    run, result = noise(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    assert sorted(result) == ["derived/FF", "derived/SS", "func/FF", "func/SS"]


# FAILURES
def test_missing_counterpart_file_fails(tmp_path):
    write_scene(tmp_path / "first", "func", "SS", {"u1/D": ("10.0", "5.0")})
    write_scene(tmp_path / "first", "func", "FF", {"u1/D": ("10.0", "5.0")})
    write_scene(tmp_path / "second", "func", "SS", {"u1/D": ("10.0", "5.0")})
    run, _ = noise(tmp_path)
    assert run.returncode != 0


def test_folder_without_endpoint_files_fails(tmp_path):
    (tmp_path / "first").mkdir()
    write_scene(tmp_path / "second", "func", "SS", {"u1/D": ("10.0", "5.0")})
    run, _ = noise(tmp_path)
    assert run.returncode != 0


def test_unparsed_line_fails(tmp_path):
    write_scene(tmp_path / "first", "func", "SS", {"u1/D": ("10.0", "5.0")})
    (tmp_path / "second").mkdir()
    (tmp_path / "second" / "endpoints_func_SS.tsv").write_text("u1/D\t10.0\n")
    run, _ = noise(tmp_path)
    assert run.returncode != 0


def test_mode_name_with_an_underscore_keeps_it(tmp_path):
    write_scene(tmp_path / "first", "half_rate", "FF", {"u1/D": ("10.0", "5.0")})
    write_scene(tmp_path / "second", "half_rate", "FF", {"u1/D": ("9.0", "6.0")})
    run, result = noise(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    assert set(result) >= {"half_rate/FF"}
    assert "half/rate_FF" not in result
