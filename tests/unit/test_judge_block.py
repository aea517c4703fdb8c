import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import asap7_libs  # noqa: E402
import block as block_file  # noqa: E402

SCRIPT = ROOT / "flow" / "block.py"
FUNC = "tests/cases/pktbuf/flow/func.sdc"
DERIVED = "tests/cases/pktbuf/flow/derived.sdc"
OVERLAY = "tests/cases/tiny/constraint.sdc"
GOOD = {
    "top": '"pktbuf_small"',
    "signoff": '"signoff/pktbuf_small.toml"',
    "corners": '["SS", "TT", "FF"]',
    "setup_corner": '"SS"',
    "fillers": '["TAPCELL*", "FILLER*", "DECAP*"]',
}
MODES = [{"name": '"func"', "sdc": f'"{FUNC}"'}, {"name": '"derived"', "sdc": f'"{DERIVED}"'}]


def write_block(folder, drop=(), extra=None, modes=None, name="case.block.toml"):
    """A block file like the reduced packet buffer's, with keys dropped or added."""
    lines = [f"{key} = {value}" for key, value in GOOD.items() if key not in drop]
    lines += [f"{key} = {value}" for key, value in (extra or {}).items()]
    for mode in MODES if modes is None else modes:
        lines += ["", "[[mode]]"] + [f"{key} = {value}" for key, value in mode.items()]
    path = Path(folder) / name
    path.write_text("\n".join(lines) + "\n")
    return path


def refused(path, *words):
    with pytest.raises(block_file.BlockError) as error:
        block_file.load(path)
    for word in words:
        assert word in str(error.value), str(error.value)
    return str(error.value)


# COMMITTED BLOCK FILES
@pytest.mark.parametrize("name", ["pktbuf_full", "pktbuf_small", "pktbuf_q34"])
def test_committed_block_file_reads_and_agrees_with_its_signoff(name):
    block = block_file.load(ROOT / "tests" / "cases" / "pktbuf" / f"{name}.block.toml")
    assert block.top == name
    assert list(block.modes) == ["func", "derived"]
    assert block.setup_corner in block.corners
    table = block_file.signoff_table(block)
    assert [entry["name"] for entry in table["mode"]] == list(block.modes)
    assert block_file.signoff_config(block, "unused") == ROOT / block.signoff


def test_good_block_file(tmp_path):
    block = block_file.load(write_block(tmp_path))
    assert block.modes == {"func": FUNC, "derived": DERIVED}
    assert block.scenes() == [f"{mode}/{corner}" for mode in ("func", "derived") for corner in ("SS", "TT", "FF")]
    assert block.sdc_files("func") == [FUNC]
    assert block.overlay == ""


# BAD BLOCK FILES
@pytest.mark.parametrize("key", ["top", "signoff", "corners", "setup_corner", "fillers"])
def test_missing_key_fails(tmp_path, key):
    refused(write_block(tmp_path, drop=[key]), f"key {key} missing")


def test_block_without_modes_fails(tmp_path):
    refused(write_block(tmp_path, modes=[]), "key mode missing")


def test_unknown_key_fails(tmp_path):
    refused(write_block(tmp_path, extra={"period": "1150"}), "unknown key period")


def test_unknown_key_in_a_mode_fails(tmp_path):
    modes = [dict(MODES[0], corners='["SS"]'), MODES[1]]
    refused(write_block(tmp_path, modes=modes), "unknown key corners")


def test_mode_without_sdc_fails(tmp_path):
    refused(write_block(tmp_path, modes=[MODES[0], {"name": '"derived"'}]), "mode derived has no sdc")


def test_mode_without_name_fails(tmp_path):
    refused(write_block(tmp_path, modes=[MODES[0], {"sdc": f'"{DERIVED}"'}]), "has no name")


def test_mode_listed_twice_fails(tmp_path):
    refused(write_block(tmp_path, modes=[MODES[0], MODES[0]]), "mode func is listed twice")


def test_mode_with_a_list_of_sdc_fails(tmp_path):
    refused(write_block(tmp_path, modes=[{"name": '"func"', "sdc": f'["{FUNC}"]'}]), "mode func sdc", "string")


def test_setup_corner_outside_the_corners_fails(tmp_path):
    refused(write_block(tmp_path, extra={"setup_corner": '"SSG"'}, drop=["setup_corner"]), "SSG")


def test_corner_named_twice_fails(tmp_path):
    refused(write_block(tmp_path, extra={"corners": '["SS", "FF", "SS"]'}, drop=["corners"]), "each corner once")


def test_missing_sdc_file_fails(tmp_path):
    modes = [MODES[0], {"name": '"derived"', "sdc": '"tests/cases/pktbuf/flow/no_such.sdc"'}]
    refused(write_block(tmp_path, modes=modes), "no_such.sdc not found")


def test_missing_overlay_fails(tmp_path):
    refused(write_block(tmp_path, extra={"overlay": '"tests/cases/pktbuf/no_such_overlay.sdc"'}), "overlay", "not found")


def test_absolute_path_fails(tmp_path):
    refused(write_block(tmp_path, extra={"signoff": f'"{ROOT / "signoff" / "pktbuf_small.toml"}"'},
                        drop=["signoff"]), "relative to the repository root")


def test_unreadable_toml_fails(tmp_path):
    path = tmp_path / "case.block.toml"
    path.write_text('top = "pktbuf_small\n')
    refused(path, "block file")


def test_command_line_fails_with_status_two(tmp_path):
    path = write_block(tmp_path, drop=["corners"])
    run = subprocess.run([sys.executable, str(SCRIPT), "get", str(path), "corners"], capture_output=True,
                         text=True, timeout=60)
    assert run.returncode == 2
    assert "key corners missing" in run.stderr
    good = subprocess.run([sys.executable, str(SCRIPT), "get", str(write_block(tmp_path, name="good.block.toml")),
                           "corners"], capture_output=True, text=True, timeout=60)
    assert good.returncode == 0 and good.stdout.split() == ["SS", "TT", "FF"]


# SIGNOFF CONFIGURATION
def test_overlay_is_read_after_each_modes_sdc_in_signoff(tmp_path):
    block = block_file.load(write_block(tmp_path, extra={"overlay": f'"{OVERLAY}"'}))
    assert block.sdc_files("derived") == [DERIVED, OVERLAY]
    path = block_file.signoff_config(block, tmp_path / "judge")
    assert path == tmp_path / "judge" / "signoff.toml"
    derived = tomllib.loads(path.read_text())
    original = tomllib.loads((ROOT / "signoff" / "pktbuf_small.toml").read_text())
    assert [entry["sdc"] for entry in derived["mode"]] == [[FUNC, OVERLAY], [DERIVED, OVERLAY]]
    assert derived.pop("name") == "pktbuf_small"
    for entry in original["mode"]:
        entry["sdc"] = entry["sdc"] + [OVERLAY]
    assert derived == original


def test_signoff_modes_that_differ_from_the_block_fail(tmp_path):
    block = block_file.load(write_block(tmp_path, modes=[MODES[0]]))
    with pytest.raises(block_file.BlockError, match="differ from the block file"):
        block_file.signoff_config(block, tmp_path)


@pytest.mark.parametrize("path", sorted(str(path.relative_to(ROOT)) for path in (ROOT / "signoff").glob("*.toml"))
                         + ["tests/cases/pktbuf/teco.toml"])
def test_written_toml_reads_back_the_same(path):
    table = tomllib.loads((ROOT / path).read_text())
    assert tomllib.loads(block_file.dump_toml(table)) == table


# TOOL CONFIGURATION
def test_tool_configuration_takes_the_modes_sdc_and_overlay(tmp_path):
    block = block_file.load(write_block(tmp_path, extra={"overlay": f'"{OVERLAY}"'}))
    base = ROOT / "tests" / "cases" / "pktbuf" / "teco.toml"
    path = block_file.teco_config(block, base, tmp_path / "teco" / "teco.toml")
    written = tomllib.loads(path.read_text())
    original = tomllib.loads(base.read_text())
    assert written["sdc"] == {"func": [str(ROOT / FUNC), str(ROOT / OVERLAY)],
                              "derived": [str(ROOT / DERIVED), str(ROOT / OVERLAY)]}
    assert written["odb"] == original["odb"] == "$TECO_START"
    assert written["liberty"] == original["liberty"]
    assert written["masters"] == original["masters"]


def test_tool_configuration_with_other_modes_fails(tmp_path):
    block = block_file.load(write_block(tmp_path, modes=[MODES[0]]))
    with pytest.raises(block_file.BlockError, match="differ from the block file"):
        block_file.teco_config(block, ROOT / "tests" / "cases" / "pktbuf" / "teco.toml", tmp_path / "teco.toml")


# INPUTS
def test_inputs_hold_the_sdc_it_sources_and_the_signoff_files(tmp_path):
    block = block_file.load(write_block(tmp_path, extra={"overlay": f'"{OVERLAY}"'}))
    found = block_file.inputs(block)
    for name in (FUNC, DERIVED, OVERLAY, "tests/cases/pktbuf/flow/flow.sdc", "tests/cases/pktbuf/flow/periods.tcl",
                 "signoff/pktbuf_small.toml", "signoff/pktbuf_small.limits.toml", "tests/cases/pktbuf/design_small.json",
                 "tests/cases/pktbuf/sim/fakeram7_64x21.v"):
        assert name in found, name
    assert all((ROOT / name).is_file() or Path(name).is_file() for name in found)
    constraints = block_file.inputs(block, constraints_only=True)
    assert "signoff/pktbuf_small.toml" not in constraints and OVERLAY in constraints


def test_inputs_follow_an_sdc_that_sources_another_folder():
    block = block_file.load(ROOT / "tests" / "cases" / "pktbuf" / "pktbuf_q34.block.toml")
    found = block_file.inputs(block, constraints_only=True)
    for name in ("tests/cases/pktbuf/drop/func.sdc", "tests/cases/pktbuf/drop/periods.tcl",
                 "tests/cases/pktbuf/flow/func.sdc", "tests/cases/pktbuf/flow/flow.sdc",
                 "tests/cases/pktbuf/flow/periods.tcl"):
        assert name in found, name


# JUDGE SCRIPTS
def test_macros_come_from_the_netlist(tmp_path, monkeypatch):
    folder = tmp_path / "platforms" / "asap7" / "lib" / "NLDM"
    folder.mkdir(parents=True)
    (folder / "fakeram7_64x21.lib").write_text("library (x) {}\n")
    monkeypatch.setenv("FLOW_HOME", str(tmp_path))
    netlist = tmp_path / "final.v"
    netlist.write_text("module top (a);\n  input a;\n  fakeram7_64x21 \\u_bank.mem  (.clk(a));\n"
                       "  BUFx2_ASAP7_75t_R u_buf (.A(a));\n  fakeram7_256x32 u_other (.clk(a));\nendmodule\n")
    assert asap7_libs.macros_in(netlist) == ["fakeram7_64x21"]


def test_table_with_spef_for_other_corners_than_the_block_fails(tmp_path):
    path = write_block(tmp_path)
    netlist = tmp_path / "final.v"
    netlist.write_text("module pktbuf_small ();\nendmodule\n")
    run = subprocess.run([sys.executable, str(ROOT / "flow" / "sta_table.py"), "--block", str(path), "--netlist",
                          str(netlist), "--spef", "SS=a.spef", "--spef", "FF=b.spef", "--out", str(tmp_path / "sta")],
                         capture_output=True, text=True, timeout=60)
    assert run.returncode == 2
    assert "block's corners are SS TT FF" in run.stderr
    assert not (tmp_path / "sta").exists()


def write_scene(folder, scene):
    folder.mkdir(parents=True, exist_ok=True)
    mode, corner = scene.split("/")
    (folder / f"endpoints_{mode}_{corner}.tsv").write_text("u1/D\t10.0\t5.0\n")


def test_noise_needs_every_scene_of_the_block(tmp_path):
    path = write_block(tmp_path)
    scenes = block_file.load(path).scenes()
    for scene in scenes:
        write_scene(tmp_path / "first", scene)
        write_scene(tmp_path / "second", scene)

    def noise():
        return subprocess.run([sys.executable, str(ROOT / "flow" / "noise.py"), "--block", str(path),
                               str(tmp_path / "first"), str(tmp_path / "second"), "--json", str(tmp_path / "n.json")],
                              capture_output=True, text=True, timeout=60)

    assert noise().returncode == 0
    (tmp_path / "first" / "endpoints_derived_TT.tsv").unlink()
    (tmp_path / "second" / "endpoints_derived_TT.tsv").unlink()
    run = noise()
    assert run.returncode == 1
    assert "derived/TT" in run.stdout
