import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "tiny"

CHECK = """
read_db {odb}
check_placement -verbose
puts "@@placement legal"
"""


@pytest.fixture(scope="module")
def replayed(tmp_path_factory):
    built = subprocess.run(["bash", str(CASE / "build.sh")], capture_output=True, text=True, timeout=1800)
    if built.returncode != 0:
        pytest.fail(f"tiny block did not build: {built.stderr[-2000:]}")
    out = tmp_path_factory.mktemp("teco")
    run = subprocess.run([sys.executable, "-m", "teco", "run", str(CASE / "teco.toml"), "--out", str(out / "run"),
                          "--minutes", "3", "--jobs", "2"], cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert run.returncode == 0, run.stderr[-3000:]
    changes = out / "run" / "changes.tcl"
    assert "eco::insert_buffer" in changes.read_text(), "the run inserted no cell, so the check shows nothing"
    odb = out / "replayed.odb"
    again = subprocess.run([sys.executable, "-m", "teco", "replay", str(CASE / "teco.toml"), str(changes), str(odb)],
                           cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert again.returncode == 0, again.stderr[-3000:]
    return odb


def test_replayed_edits_pass_the_detailed_placement_check(replayed, tmp_path):
    script = tmp_path / "check.tcl"
    script.write_text(CHECK.format(odb=replayed))
    done = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], capture_output=True, text=True,
                          timeout=600)
    assert "@@placement legal" in done.stdout, done.stdout[-3000:] + done.stderr[-2000:]
