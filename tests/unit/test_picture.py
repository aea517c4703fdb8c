import os
import re
import shutil
import subprocess
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "picture.py"
BUILD = ROOT / "build" / "tiny"
TINY_DEF = BUILD / "flow" / "results" / "asap7" / "tiny" / "base" / "6_final.def"
PYTHON = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
SIZE_LIMIT = 300 * 1024
WHITE = 0xffffff
CHANGED = 0xe0141e
MOVED = 0xf29b1d
STANDARD = 0x4f79b8

# Colour census of a PNG above a given row, counted by klayout because the test Python may have no image module
CENSUS = r"""
import sys
import klayout.lay as lay
image = lay.PixelBuffer.read_png(sys.argv[1])
counts = {}
for y in range(min(image.height(), int(sys.argv[2]))):
    for x in range(image.width()):
        colour = image.pixel(x, y) & 0xffffff
        counts[colour] = counts.get(colour, 0) + 1
print(image.width(), image.height())
for colour, count in counts.items():
    print(f"{colour:06x} {count}")
"""


# TINY BLOCK
@pytest.fixture(scope="module")
def tiny():
    for tool in ("openroad",):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed, so the picture cannot be drawn")
    if not Path(PYTHON).is_file():
        pytest.fail(f"{PYTHON} does not exist, so the picture cannot be drawn")
    done = subprocess.run(["bash", str(ROOT / "tests" / "cases" / "tiny" / "build.sh")], capture_output=True,
                          text=True, timeout=3600)
    if done.returncode != 0:
        pytest.fail(f"tiny block did not build: {done.stderr[-2000:]}")
    if not (BUILD / "tiny.odb").is_file():
        pytest.fail("tiny block has no tiny.odb")
    return BUILD


def cell_names(netlist, count):
    names = re.findall(r"^\s*[A-Za-z0-9_]+_ASAP7_75t_[RLS]+\s+(\S+)\s*\(", netlist.read_text(), re.M)
    names = [name for name in names if not name.startswith(("TAPCELL", "FILLER", "DECAP"))]
    if len(names) < count:
        pytest.fail(f"{netlist} names {len(names)} cells, {count} needed")
    return names[:count]


def picture(*arguments):
    started = time.monotonic()
    done = subprocess.run([PYTHON, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True, timeout=600)
    return done, time.monotonic() - started


def census(path, rows=100000):
    done = subprocess.run([PYTHON, "-c", CENSUS, str(path), str(rows)], capture_output=True, text=True, timeout=300)
    assert done.returncode == 0, done.stderr
    lines = done.stdout.split("\n")
    width, height = (int(value) for value in lines[0].split())
    counts = {int(colour, 16): int(count) for colour, count in (line.split() for line in lines[1:] if line)}
    return width, height, counts


@pytest.fixture(scope="module")
def changes(tiny, tmp_path_factory):
    swapped, moved = cell_names(tiny / "tiny.v", 2)
    path = tmp_path_factory.mktemp("changes") / "changes.tcl"
    path.write_text("# teco change list\n"
                    "eco::begin 1\n"
                    f"eco::swap {swapped} BUFx4f_ASAP7_75t_R\n"
                    f"eco::move {moved} 2000 2000 R0\n"
                    "eco::commit\n"
                    "eco::begin 2\n"
                    "eco::insert_buffer teco_buffer_2 BUFx2_ASAP7_75t_R {net 1} teco_net_2 {{u\\[1\\]/D}} "
                    "5000 5000 R0\n"
                    "eco::commit\n")
    return path


# PICTURES
def test_tiny_block_picture(tiny, changes, tmp_path):
    out = tmp_path / "placement.png"
    done, seconds = picture("--odb", tiny / "tiny.odb", "--out", out, "--highlight", changes)
    assert done.returncode == 0, done.stdout + done.stderr
    assert out.is_file()
    assert 0 < out.stat().st_size < SIZE_LIMIT
    assert out.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
    # The tiny die is square, so the rows below its width hold the legend alone
    width, height, counts = census(out, rows=900)
    assert width == 900 and height > width
    drawn = width * width - counts.get(WHITE, 0)
    assert drawn > 0.2 * width * width
    assert counts.get(STANDARD, 0) > 1000
    assert counts.get(CHANGED, 0) > 100 and counts.get(MOVED, 0) > 100
    _, _, legend = census(out)
    assert legend.get(CHANGED, 0) > counts[CHANGED]
    # The inserted buffer is not in the start database
    assert "2 of 3 changed names found" in done.stdout
    print(f"tiny block drawn in {seconds:.1f} s")


def test_plain_picture_has_no_highlight(tiny, tmp_path):
    out = tmp_path / "placement.png"
    done, _ = picture("--odb", tiny / "tiny.odb", "--out", out, "--width", "500")
    assert done.returncode == 0, done.stdout + done.stderr
    width, _, counts = census(out)
    assert width == 500
    assert counts.get(STANDARD, 0) > 0
    assert counts.get(CHANGED, 0) == 0 and counts.get(MOVED, 0) == 0


def test_def_picture_matches_the_database(tiny, tmp_path):
    if not TINY_DEF.is_file():
        pytest.fail(f"tiny flow left no {TINY_DEF}")
    from_odb, from_def = tmp_path / "odb.png", tmp_path / "def.png"
    done, _ = picture("--odb", tiny / "tiny.odb", "--out", from_odb)
    assert done.returncode == 0, done.stdout + done.stderr
    done, _ = picture("--def", TINY_DEF, "--out", from_def)
    assert done.returncode == 0, done.stdout + done.stderr
    assert from_odb.read_bytes() == from_def.read_bytes()


# FAILURES
@pytest.mark.parametrize("text, message", [
    ("eco::begin 1\neco::commit\n", "first line"),
    ("# teco change list\neco::begin 1\neco::swap u1\neco::commit\n", "changes.tcl:3"),
    ("# teco change list\neco::begin 1\nputs hello\neco::commit\n", "changes.tcl:3"),
    ("# teco change list\neco::swap u1 BUFx2_ASAP7_75t_R\n", "changes.tcl:2"),
    ("# teco change list\neco::begin 1\neco::swap u1 BUFx2_ASAP7_75t_R\n", "no eco::commit"),
    ("# teco change list\neco::begin 1\neco::swap u[1] BUFx2_ASAP7_75t_R\neco::commit\n", "substitution"),
])
def test_bad_change_list_fails(tiny, tmp_path, text, message):
    changes = tmp_path / "changes.tcl"
    changes.write_text(text)
    out = tmp_path / "placement.png"
    done, _ = picture("--odb", tiny / "tiny.odb", "--out", out, "--highlight", changes)
    assert done.returncode == 1
    assert message in done.stderr
    assert not out.exists()


def test_missing_database_fails(tmp_path):
    out = tmp_path / "placement.png"
    done, _ = picture("--odb", tmp_path / "none.odb", "--out", out)
    assert done.returncode == 1
    assert "does not exist" in done.stderr
    assert not out.exists()


def test_unreadable_database_fails(tmp_path):
    broken = tmp_path / "broken.odb"
    broken.write_bytes(b"not a database")
    out = tmp_path / "placement.png"
    done, _ = picture("--odb", broken, "--out", out)
    assert done.returncode == 1
    assert "dump failed" in done.stderr
    assert not out.exists()


def test_def_without_its_cells_fails(tiny, tmp_path):
    if not TINY_DEF.is_file():
        pytest.fail(f"tiny flow left no {TINY_DEF}")
    tech = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / \
        "asap7_tech_1x_201209.lef"
    out = tmp_path / "placement.png"
    done, _ = picture("--def", TINY_DEF, "--lef", tech, "--out", out)
    assert done.returncode == 1
    assert "dump failed" in done.stderr
    assert not out.exists()
