import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "tiny"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
          ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
FLAVORS = ["RVT", "LVT", "SLVT"]
CORNERS = {"slow": "SS", "fast": "FF"}
JOBS = "2"


# TINY BLOCK
@pytest.fixture(scope="module")
def tiny():
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed, so the input checks cannot run")
    result = subprocess.run(["bash", str(ROOT / "tests" / "cases" / "tiny" / "build.sh")], capture_output=True,
                            text=True, timeout=3600)
    if result.returncode != 0:
        pytest.fail(f"tiny block did not build: {result.stderr[-2000:]}")
    for name in ("tiny.odb", "tiny.v", "slow.spef", "fast.spef"):
        if not (BUILD / name).is_file():
            pytest.fail(f"tiny block has no {name}")
    return BUILD


def liberty(corner):
    folder = PLATFORM / "lib" / "NLDM"
    files = [folder / f"asap7sc7p5t_{group}_{flavor}_{CORNERS[corner]}_nldm_{date}{suffix}"
             for flavor in FLAVORS for group, date, suffix in GROUPS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        pytest.fail(f"Liberty missing: {missing}")
    return [str(path) for path in files]


def lef():
    folder = PLATFORM / "lef"
    return [str(folder / "asap7_tech_1x_201209.lef")] + [str(folder / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
                                                         for flavor in ("R", "L", "SL")]


def toml_list(items):
    return "[" + ", ".join(json.dumps(str(item)) for item in items) + "]"


def write_config(folder, extra="", libraries=None, sdc='"constraint.sdc"'):
    libraries = libraries or {corner: liberty(corner) for corner in CORNERS}
    text = "\n".join([
        'odb = "tiny.odb"', 'verilog = "tiny.v"', f"lef = {toml_list(lef())}",
        'scenes = ["func:slow", "func:fast"]', 'setup_corner = "slow"', 'hold_corners = ["fast"]',
        'fillers = ["FILLER*", "DECAP*"]', 'physical_only = ["TAPCELL*", "FILLER*", "DECAP*"]',
        extra, "",
        "[liberty]", *(f"{corner} = {toml_list(files)}" for corner, files in sorted(libraries.items())), "",
        "[spef]", 'slow = "slow.spef"', 'fast = "fast.spef"', "",
        "[sdc]", f"func = {sdc}", "",
        "[masters]",
        f"delay = {toml_list(f'HB{size}xp67_ASAP7_75t_R' for size in range(1, 5))}",
        'buffer = ["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]', "",
        "[limits]", "cap_sites = 20", "window_rows = 3", "area_growth = 0.03", "minutes = 5", ""])
    (folder / "teco.toml").write_text(text)
    return folder / "teco.toml"


@pytest.fixture
def inputs(tiny, tmp_path):
    folder = tmp_path / "inputs"
    folder.mkdir()
    for name in ("tiny.odb", "tiny.v", "slow.spef", "fast.spef"):
        shutil.copy(tiny / name, folder / name)
    sdc = (ROOT / "tests" / "cases" / "tiny" / "constraint.sdc").read_text()
    (folder / "constraint.sdc").write_text(sdc)
    write_config(folder)
    return folder


def hashes(folder):
    return {path.name: hashlib.sha256(path.read_bytes()).hexdigest() for path in sorted(folder.iterdir())
            if path.is_file()}


def teco(*args, cwd=None):
    environment = dict(os.environ, PYTHONPATH=str(ROOT))
    return subprocess.run([sys.executable, "-m", "teco", *map(str, args)], capture_output=True, text=True,
                          timeout=1800, cwd=cwd, env=environment)


def run_bad(folder, *patterns, config="teco.toml", options=()):
    """Run on bad inputs: status 2, a message naming input and fault, nothing written, inputs intact."""
    before = hashes(folder)
    out = folder.parent / "out"
    result = teco("run", folder / config, "--out", out, "--jobs", JOBS, *options)
    message = result.stderr.strip()
    assert result.returncode == 2, f"status {result.returncode}: {message[-3000:]}"
    for pattern in patterns:
        assert re.search(pattern, message), f"{pattern!r} not in {message!r}"
    assert hashes(folder) == before
    assert not out.exists()
    assert sorted(path.name for path in folder.parent.iterdir()) == ["inputs"]
    return message


def spef_blocks(text):
    """(start, end, net token) of every *D_NET block."""
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    blocks = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(text)
        blocks.append((start, end, text[start:end].split()[1]))
    return blocks


def resolve(text, token):
    if token.startswith("*"):
        found = re.search(rf"^\{token}\s+(\S+)", text, re.M)
        return found.group(1) if found else token
    return token


def routed_block(text, minimum_pins=2):
    """A SPEF net of a few pins, with wire."""
    for start, end, token in spef_blocks(text):
        block = text[start:end]
        pins = re.findall(r"^\*I ", block, re.M)
        if len(pins) >= minimum_pins and block.count("\n") > 10:
            return start, end, token
    pytest.fail("no routed net in the SPEF")


# GOOD INPUT
def test_tiny_block_passes_every_check(inputs):
    before = hashes(inputs)
    result = teco("check", inputs / "teco.toml", "--jobs", JOBS)
    assert result.returncode == 0, result.stderr[-3000:]
    assert "pass every check" in result.stdout
    assert hashes(inputs) == before
    assert sorted(path.name for path in inputs.parent.iterdir()) == ["inputs"]


# BAD INPUTS
def test_net_without_annotation(inputs):
    path = inputs / "slow.spef"
    text = path.read_text()
    start, end, token = routed_block(text)
    path.write_text(text[:start] + text[end:])
    name = resolve(text, token)
    run_bad(inputs, r"spef\.slow", re.escape(name.replace("\\", "")), "no SPEF net")


def test_stale_spef_capacitance(inputs):
    path = inputs / "fast.spef"
    text = path.read_text()
    start, end, token = routed_block(text, minimum_pins=3)
    block = text[start:end]

    def scaled(match):
        return f"{match.group(1)}{float(match.group(2)) * 40:.6g}"

    header, _, body = block.partition("\n")
    words = header.split()
    words[2] = f"{float(words[2]) * 40:.6g}"
    section = re.sub(r"^(\d+ \S+ )([\d.eE+-]+)$", scaled, body.split("*RES")[0], flags=re.M)
    block = " ".join(words) + "\n" + section + ("*RES" + body.split("*RES", 1)[1] if "*RES" in body else "")
    path.write_text(text[:start] + block + text[end:])
    run_bad(inputs, r"spef\.fast", "stale", re.escape(resolve(text, token).replace("\\", "")))


def test_stale_spef_pins(inputs):
    path = inputs / "slow.spef"
    text = path.read_text()
    start, end, token = routed_block(text, minimum_pins=3)
    block = text[start:end]
    conn = re.search(r"^\*I (\S+):(\S+) I", block, re.M)
    assert conn, "no input pin in the chosen net"
    wrong = f"*I {conn.group(1)}:ZZ I"
    block = block.replace(conn.group(0), wrong, 1)
    block = block.replace(f"{conn.group(1)}:{conn.group(2)} ", f"{conn.group(1)}:ZZ ")
    path.write_text(text[:start] + block + text[end:])
    run_bad(inputs, r"spef\.slow", "connections differ", "ZZ")


def test_choosable_master_without_liberty_at_one_corner(inputs):
    sys.path.insert(0, str(ROOT))
    from teco import config as config_io
    from teco.checks import make_dump, read_liberty
    from teco.engine import choosable_masters

    config = config_io.load(inputs / "teco.toml")
    dump = make_dump(config, inputs.parent)
    (inputs.parent / "dump.json").unlink()
    placed = {inst["master"] for inst in dump["insts"]}
    chosen = set(choosable_masters(dump, config))
    fast = liberty("fast")
    victim = None
    for file in fast:
        cells = set(read_liberty(file))
        if cells & chosen and not cells & placed:
            victim = file
            break
    assert victim, "every Liberty file holds a placed master"
    write_config(inputs, libraries={"slow": liberty("slow"), "fast": [file for file in fast if file != victim]})
    run_bad(inputs, r"liberty\.fast", "may choose", "corner fast")


def test_sdc_with_unknown_object(inputs):
    path = inputs / "constraint.sdc"
    path.write_text(path.read_text() + "\nset_false_path -to [get_pins no_such_cell/D]\n")
    run_bad(inputs, r"sdc\.func", "no_such_cell")


def test_sdc_that_does_not_read(inputs):
    path = inputs / "constraint.sdc"
    path.write_text(path.read_text() + "\ncreate_clock -period\n")
    run_bad(inputs, r"sdc\.func")


def test_unplaced_cell(inputs, tmp_path):
    script = tmp_path / "unplace.tcl"
    script.write_text(
        f"read_db {inputs / 'tiny.odb'}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "    set master [[$inst getMaster] getName]\n"
        "    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue\n"
        "    if {[$inst getPlacementStatus] ne \"PLACED\"} continue\n"
        "    $inst setPlacementStatus UNPLACED\n"
        "    puts \"@@ [$inst getName]\"\n"
        "    break\n"
        "}\n"
        f"write_db {inputs / 'tiny.odb'}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                            timeout=600, cwd=tmp_path)
    found = re.search(r"^@@ (\S+)", result.stdout, re.M)
    assert result.returncode == 0 and found, result.stdout + result.stderr
    script.unlink()
    for name in os.listdir(tmp_path):
        if name != "inputs":
            path = tmp_path / name
            shutil.rmtree(path) if path.is_dir() else path.unlink()
    run_bad(inputs, r"odb", "unplaced", re.escape(found.group(1)))


def test_unknown_option(inputs):
    run_bad(inputs, "unrecognized arguments: --speed", options=["--speed", "3"])


def test_unknown_configuration_key(inputs):
    write_config(inputs, extra="speed = 3")
    run_bad(inputs, r"teco\.toml", "unknown key speed")


def test_missing_input_file(inputs):
    (inputs / "fast.spef").unlink()
    run_bad(inputs, r"spef\.fast", "not found")


# SDC OF A MODE IN SEVERAL FILES
# An overlay that uses the first file's period, so it reads only after it, and raises the hold uncertainty
OVERLAY = """\
set_clock_uncertainty -hold [expr {0.02 * $period + 1}] [get_clocks clk]
"""


def test_overlay_is_read_after_the_modes_sdc(inputs):
    (inputs / "overlay.sdc").write_text(OVERLAY)
    write_config(inputs, sdc='["constraint.sdc", "overlay.sdc"]')
    result = teco("check", inputs / "teco.toml", "--jobs", JOBS)
    assert result.returncode == 0, result.stderr[-3000:]
    assert "pass every check" in result.stdout


def test_overlay_read_first_fails(inputs):
    (inputs / "overlay.sdc").write_text(OVERLAY)
    write_config(inputs, sdc='["overlay.sdc", "constraint.sdc"]')
    run_bad(inputs, r"sdc\.func \S*overlay\.sdc", "period")


def test_overlay_with_unknown_object(inputs):
    (inputs / "overlay.sdc").write_text("set_max_transition 40 [get_pins no_such_cell/Y]\n")
    write_config(inputs, sdc='["constraint.sdc", "overlay.sdc"]')
    message = run_bad(inputs, r"sdc\.func \S*overlay\.sdc", "no_such_cell")
    assert "constraint.sdc:" not in message


@pytest.mark.parametrize("sdc, words", [
    ("[]", ["sdc.func names no file"]),
    ('["constraint.sdc", "constraint.sdc"]', ["twice"]),
    ('["*.sdc"]', ["must name one file, it names 2"]),
    ('["constraint.sdc", "missing.sdc"]', ["sdc.func", "missing.sdc", "not found"]),
])
def test_bad_sdc_list(inputs, sdc, words):
    (inputs / "overlay.sdc").write_text(OVERLAY)
    write_config(inputs, sdc=sdc)
    run_bad(inputs, *map(re.escape, words))


def test_worker_times_with_the_overlay(inputs):
    sys.path.insert(0, str(ROOT))
    from teco import config as config_io
    from teco.workers import Worker

    (inputs / "overlay.sdc").write_text(OVERLAY)
    write_config(inputs, sdc='["constraint.sdc", "overlay.sdc"]')
    config = config_io.load(inputs / "teco.toml")
    assert [path.name for path in config.sdc["func"]] == ["constraint.sdc", "overlay.sdc"]
    summaries = {}
    for name, files in (("own", config.sdc["func"][:1]), ("overlay", config.sdc["func"])):
        worker = Worker(f"func:fast:{name}", config.odb, config.liberty["fast"], files, config.spef["fast"], "func",
                        "fast", fillers=config.fillers, request_seconds=300)
        try:
            worker.wait_loaded()
            summaries[name] = worker.call("q::summary")
        finally:
            worker.close()
    # 5 ps in the SDC, 0.02 * 950 + 1 = 20 ps in the overlay
    assert summaries["own"]["worst_hold_ps"] - summaries["overlay"]["worst_hold_ps"] == pytest.approx(15.0, abs=0.01)

