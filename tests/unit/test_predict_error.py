import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "predict_error.py"


# HELPERS
def write_report(path, predicted):
    report = {"version": 1, "scenes": {}, "left": []}
    if predicted is not None:
        report["predicted"] = predicted
    path.write_text(json.dumps(report))
    return path


def write_scene(folder, mode, corner, slacks):
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"{pin}\t{setup}\t{hold}" for pin, (setup, hold) in slacks.items()]
    (folder / f"endpoints_{mode}_{corner}.tsv").write_text("\n".join(lines) + "\n")


def run(tmp_path, report="report.json", judged="judged"):
    out = tmp_path / "error.json"
    done = subprocess.run([sys.executable, str(SCRIPT), "--teco", str(tmp_path / report),
                           "--judged", str(tmp_path / judged), "--json", str(out)],
                          capture_output=True, text=True, timeout=120)
    result = json.loads(out.read_text()) if out.exists() else None
    return done, result


def predicted_row(setup, hold):
    return {"setup_ps": setup, "hold_ps": hold}


# DISTRIBUTION
def test_known_shift_is_the_median(tmp_path):
    predicted = {f"r{index}/D": predicted_row(float(index), float(-index)) for index in range(101)}
    # Judged setup is 7 ps better and hold 3 ps worse, with spread around the shift
    judged = {f"r{index}/D": (f"{index + 7 + (index % 5 - 2) * 0.5}", f"{-index - 3 + (index % 3 - 1)}")
              for index in range(101)}
    write_report(tmp_path / "report.json", {"func:slow": predicted})
    write_scene(tmp_path / "judged", "func", "slow", judged)
    done, result = run(tmp_path)
    assert done.returncode == 0, done.stdout + done.stderr
    setup, hold = result["func:slow"]["setup"], result["func:slow"]["hold"]
    assert setup["count"] == hold["count"] == 101
    assert setup["p50"] == pytest.approx(7.0)
    assert hold["p50"] == pytest.approx(-3.0)
    assert setup["min"] == pytest.approx(6.0) and setup["max"] == pytest.approx(8.0)
    assert result["func:slow"]["missing"] == 0
    assert "func:slow" in done.stdout and "7.00" in done.stdout


def test_quantiles_and_rms_of_a_ramp(tmp_path):
    predicted = {f"r{index}/D": predicted_row(0.0, 0.0) for index in range(101)}
    judged = {f"r{index}/D": (f"{index - 50}.0", "2.0") for index in reversed(range(101))}
    write_report(tmp_path / "report.json", {"func:fast": predicted})
    write_scene(tmp_path / "judged", "func", "fast", judged)
    done, result = run(tmp_path)
    assert done.returncode == 0, done.stdout + done.stderr
    setup = result["func:fast"]["setup"]
    expected = {"min": -50, "p01": -49, "p05": -45, "p50": 0, "p95": 45, "p99": 49, "max": 50}
    for key, value in expected.items():
        assert setup[key] == pytest.approx(value), key
    assert setup["rms"] == pytest.approx((sum((index - 50) ** 2 for index in range(101)) / 101) ** 0.5)
    assert result["func:fast"]["hold"]["rms"] == pytest.approx(2.0)


def test_each_scene_meets_its_own_table(tmp_path):
    predicted = {"func:slow": {"r1/D": predicted_row(10.0, 5.0)},
                 "scan:fast": {"r1/D": predicted_row(20.0, 1.0)}}
    write_report(tmp_path / "report.json", predicted)
    write_scene(tmp_path / "judged", "func", "slow", {"r1/D": ("12.0", "4.0")})
    write_scene(tmp_path / "judged", "scan", "fast", {"r1/D": ("15.0", "1.5")})
    done, result = run(tmp_path)
    assert done.returncode == 0, done.stdout + done.stderr
    assert result["func:slow"]["setup"]["p50"] == pytest.approx(2.0)
    assert result["func:slow"]["hold"]["p50"] == pytest.approx(-1.0)
    assert result["scan:fast"]["setup"]["p50"] == pytest.approx(-5.0)
    assert result["scan:fast"]["hold"]["p50"] == pytest.approx(0.5)


# NAMES
@pytest.mark.parametrize("predicted_name, judged_name", [(r"q\[1\]/D", "q[1]/D"), ("q[1]/D", r"q\[1\]/D"),
                                                        (r"u\.a\[0\]/D", r"u\.a\[0\]/D")])
def test_escaped_brackets_meet(tmp_path, predicted_name, judged_name):
    write_report(tmp_path / "report.json", {"func:slow": {predicted_name: predicted_row(1.0, 1.0),
                                                          "r2/D": predicted_row(1.0, 1.0)}})
    write_scene(tmp_path / "judged", "func", "slow", {judged_name: ("3.0", "3.0"), "r2/D": ("3.0", "3.0")})
    done, result = run(tmp_path)
    assert done.returncode == 0, done.stdout + done.stderr
    assert result["func:slow"]["missing"] == 0
    assert result["func:slow"]["setup"]["count"] == 2


def test_missing_endpoints_are_counted(tmp_path):
    predicted = {"r1/D": predicted_row(1.0, 1.0), "r2/D": predicted_row(1.0, 1.0), "gone/D": predicted_row(1.0, 1.0)}
    write_report(tmp_path / "report.json", {"func:slow": predicted})
    write_scene(tmp_path / "judged", "func", "slow", {"r1/D": ("2.0", "2.0"), "r2/D": ("2.0", "2.0")})
    done, result = run(tmp_path)
    assert done.returncode == 0, done.stdout + done.stderr
    assert result["func:slow"]["missing"] == 1
    assert result["func:slow"]["missing_names"] == ["gone/D"]
    assert result["func:slow"]["setup"]["count"] == 2


def test_open_slack_is_left_out(tmp_path):
    predicted = {"r1/D": predicted_row(1.0, 1.0), "r2/D": predicted_row(None, 1.0), "r3/D": predicted_row(1.0, 1.0)}
    write_report(tmp_path / "report.json", {"func:slow": predicted})
    write_scene(tmp_path / "judged", "func", "slow",
                {"r1/D": ("2.0", "2.0"), "r2/D": ("2.0", "2.0"), "r3/D": ("1e+30", "INF")})
    done, result = run(tmp_path)
    assert done.returncode == 0, done.stdout + done.stderr
    row = result["func:slow"]
    assert row["setup"]["count"] == 1 and row["setup_open"] == 2
    assert row["hold"]["count"] == 2 and row["hold_open"] == 1
    assert row["setup"]["max"] == pytest.approx(1.0)


# FAILURES
def test_report_without_predicted_field_fails(tmp_path):
    write_report(tmp_path / "report.json", None)
    write_scene(tmp_path / "judged", "func", "slow", {"r1/D": ("2.0", "2.0")})
    done, result = run(tmp_path)
    assert done.returncode == 1
    assert "no 'predicted' field" in done.stderr
    assert result is None


def test_report_that_predicts_nothing_fails(tmp_path):
    write_report(tmp_path / "report.json", {"func:slow": {}})
    write_scene(tmp_path / "judged", "func", "slow", {"r1/D": ("2.0", "2.0")})
    done, _ = run(tmp_path)
    assert done.returncode == 1
    assert "predicts no endpoint" in done.stderr


def test_missing_report_fails(tmp_path):
    write_scene(tmp_path / "judged", "func", "slow", {"r1/D": ("2.0", "2.0")})
    done, _ = run(tmp_path)
    assert done.returncode == 1
    assert "cannot be read" in done.stderr


def test_missing_judged_folder_fails(tmp_path):
    write_report(tmp_path / "report.json", {"func:slow": {"r1/D": predicted_row(1.0, 1.0)}})
    done, _ = run(tmp_path)
    assert done.returncode == 1
    assert "does not exist" in done.stderr


def test_missing_scene_table_fails(tmp_path):
    write_report(tmp_path / "report.json", {"func:slow": {"r1/D": predicted_row(1.0, 1.0)},
                                            "func:fast": {"r1/D": predicted_row(1.0, 1.0)}})
    write_scene(tmp_path / "judged", "func", "slow", {"r1/D": ("2.0", "2.0")})
    done, _ = run(tmp_path)
    assert done.returncode == 1
    assert "endpoints_func_fast.tsv is missing" in done.stderr


def test_unparsed_table_line_fails(tmp_path):
    write_report(tmp_path / "report.json", {"func:slow": {"r1/D": predicted_row(1.0, 1.0)}})
    folder = tmp_path / "judged"
    folder.mkdir()
    (folder / "endpoints_func_slow.tsv").write_text("r1/D\t2.0\t2.0\nr2/D 2.0 2.0\n")
    done, _ = run(tmp_path)
    assert done.returncode == 1
    assert "endpoints_func_slow.tsv:2" in done.stderr


def test_no_endpoint_found_fails(tmp_path):
    write_report(tmp_path / "report.json", {"func:slow": {"r1/D": predicted_row(1.0, 1.0)}})
    write_scene(tmp_path / "judged", "func", "slow", {"other/D": ("2.0", "2.0")})
    done, result = run(tmp_path)
    assert done.returncode == 1
    assert "no predicted endpoint found" in done.stderr
    assert result["func:slow"]["missing"] == 1
