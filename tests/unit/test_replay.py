import os
import re
import subprocess
from pathlib import Path

import pytest

from teco import config as config_io
from teco.replay import ReplayError, compare_databases, dump, replay
from teco.workers import Worker, tcl_list, tcl_word

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "tiny"
BUILD_SECONDS = 1800


@pytest.fixture(scope="session")
def tiny():
    done = subprocess.run(["bash", str(CASE / "build.sh")], capture_output=True, text=True, timeout=BUILD_SECONDS)
    if done.returncode != 0:
        pytest.fail(f"tiny block did not build: {done.stdout[-1000:]} {done.stderr[-2000:]}")
    return config_io.load(CASE / "teco.toml")


LENGTHS = r"""
read_db ODB
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last {}
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {0 1 2}} { set last {} }
        if {$opcode in {4 5}} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    puts "LENGTH [$net getName] [expr {double($total) / $dbu}]"
}
"""


def pick_edits(document):
    """A swap, a buffer in front of one load and a move, on plain logic cells of the start database."""
    insts = {inst["name"]: inst for inst in document["insts"]}
    logic = sorted(name for name, inst in insts.items()
                   if not inst["flags"] and inst["master"].endswith("_R") and inst["master"].startswith(("NAND2", "INV", "AND2", "NOR2")))
    swapped = logic[0]
    moved = logic[1]
    nets = {net["name"]: net for net in document["nets"]}
    for name in sorted(nets):
        net = nets[name]
        loads = [pin for pin in net["pins"] if pin["dir"] == "INPUT" and pin["inst"] in insts and not insts[pin["inst"]]["flags"]]
        drivers = [pin for pin in net["pins"] if pin["dir"] == "OUTPUT"]
        if net["flags"] or len(loads) < 2 or len(drivers) != 1 or drivers[0]["inst"] in (swapped, moved):
            continue
        if any(pin["inst"] in (swapped, moved) for pin in loads):
            continue
        load = loads[0]
        place = insts[load["inst"]]
        return {
            "swap": (swapped, insts[swapped]["master"][:-2] + "_L"),
            "insert": ("teco_buffer_1", "BUFx2_ASAP7_75t_R", name, "teco_net_1", f"{load['inst']}/{load['pin']}",
                       place["x"], place["y"], place["orient"]),
            "move": (moved, insts[moved]["x"] + 54, insts[moved]["y"], insts[moved]["orient"]),
        }
    pytest.fail("no net with two plain loads in the tiny block")


def change_list(edits):
    swap, insert, move = edits["swap"], edits["insert"], edits["move"]
    name, master, net, new_net, load, x, y, orient = insert
    return [
        "# teco change list",
        "eco::begin 1",
        f"eco::swap {tcl_word(swap[0])} {swap[1]}",
        "eco::commit",
        "eco::begin 2",
        f"eco::insert_buffer {name} {master} {tcl_word(net)} {new_net} {tcl_list([load])} {x} {y} {orient}",
        f"eco::move {tcl_word(move[0])} {move[1]} {move[2]} {move[3]}",
        "eco::commit",
    ]


@pytest.fixture(scope="module")
def edited(tiny, tmp_path_factory):
    """The tiny block edited in a worker, its database and DEF, and the change list it replays from."""
    folder = tmp_path_factory.mktemp("replay")
    start = dump(tiny.odb, folder / "start.json", tiny.fillers)
    edits = pick_edits(start)
    lines = change_list(edits)
    (folder / "changes.tcl").write_text("\n".join(lines) + "\n")

    scene = tiny.scene_names()[0]
    mode, _, corner = scene.partition(":")
    worker = Worker(scene, tiny.odb, tiny.liberty[corner], tiny.sdc[mode], tiny.spef[corner], mode, corner,
                    fillers=tiny.fillers, log_path=folder / "worker.log")
    try:
        worker.wait_loaded()
        net, new_net, load = edits["insert"][2], edits["insert"][3], edits["insert"][4]
        for line in lines[1:]:
            worker.call(line)
            if line.startswith("eco::insert_buffer"):
                caps = worker.call(f"q::netcap {tcl_list([net, new_net])}")["detail"]
                worker.call(f"eco::parasitics {tcl_word(net)} {{0.1 0.05 {caps[net]['pin_ff'] + 0.4:.5f}}} {{}}")
                worker.call(f"eco::parasitics {new_net} {{0.1 0.05 {caps[new_net]['pin_ff'] + 0.4:.5f}}} "
                            f"{{{tcl_word(load)} 0.3}}")
        worker.call(f"q::write_db {tcl_word(folder / 'worker.odb')}")
        written = worker.call(f"q::write_def {tcl_word(folder / 'eco.def')}")
        touched = worker.call("q::touched")["nets"]
    finally:
        worker.close()
    return {"folder": folder, "edits": edits, "written": written, "touched": touched, "start": start}


def test_dump_of_the_start_database(tiny, edited):
    document = edited["start"]
    assert document["dbu"] == 1000 and document["site"]["width"] == 54 and document["site"]["height"] == 270
    assert document["rows"] and all(row["sites"] > 0 for row in document["rows"])
    x0, y0, x1, y1 = document["die"]
    insts = {inst["name"]: inst for inst in document["insts"]}
    flops = {name for name, inst in insts.items() if inst["master"].startswith("DFF")}
    assert flops and flops == {name for name, inst in insts.items() if "sink" in inst["flags"]}
    assert all("clock" in inst["flags"] for name, inst in insts.items() if name.startswith("clkbuf"))
    assert all("physical" in inst["flags"] and "fixed" in inst["flags"]
               for inst in insts.values() if inst["master"].startswith("TAPCELL"))
    fillers = {name for name, inst in insts.items() if "filler" in inst["flags"]}
    assert fillers and all(insts[name]["master"].startswith(("FILLER", "DECAP")) for name in fillers)

    nets = {net["name"]: net for net in document["nets"]}
    clock_pins = {f"{name}/CLK" for name in flops}
    for net in nets.values():
        pins = {f"{pin['inst']}/{pin['pin']}" for pin in net["pins"] if pin["inst"]}
        if pins & clock_pins:
            assert "clock" in net["flags"], net["name"]
        for pin in net["pins"]:
            assert x0 <= pin["x"] <= x1 and y0 <= pin["y"] <= y1
    assert "clock" in nets["clk"]["flags"]
    assert "clock" not in nets["reset"]["flags"]

    # Routed lengths against the sum of the wire's path segments, read by the wire decoder
    script = edited["folder"] / "lengths.tcl"
    script.write_text(LENGTHS.replace("ODB", tcl_word(tiny.odb)))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                          timeout=600)
    decoded = {name: float(value) for name, value in re.findall(r"^LENGTH (\S+) (\S+)$", done.stdout, re.M)}
    assert done.returncode == 0 and len(decoded) > 100, done.stdout[-1000:]
    for name, length in decoded.items():
        assert nets[name]["length_um"] == pytest.approx(length, rel=0.03, abs=0.05), name
    assert all(nets[name]["length_um"] == 0 for name in nets if name not in decoded)
    assert {"clk", "reset", "zero"} <= {port["name"] for port in document["ports"]}
    assert document["masters"]["BUFx2_ASAP7_75t_R"]["pins"]["A"]["shapes"]


def test_replay_gives_the_workers_database(tiny, edited):
    folder = edited["folder"]
    out = replay(tiny.odb, folder / "changes.tcl", folder / "replayed.odb", tiny.fillers, log_path=folder / "replay.log")
    assert compare_databases(folder / "worker.odb", out) == []

    # The comparison sees each edit against the start.
    differences = compare_databases(tiny.odb, out)
    swapped, moved = edited["edits"]["swap"][0], edited["edits"]["move"][0]
    assert any(line.startswith(f"{swapped}: master") for line in differences)
    assert any(line.startswith(f"{moved}: x") for line in differences)
    assert any(line.startswith("teco_buffer_1: only in") for line in differences)
    assert any("net" in line and "teco_net_1" in line for line in differences)


def test_eco_def_gives_the_same_instances(tiny, edited):
    folder = edited["folder"]
    script = folder / "read_def.tcl"
    lefs = " ".join(tcl_word(path) for path in tiny.lef)
    script.write_text(f"foreach lef [list {lefs}] {{ read_lef $lef }}\n"
                      f"read_def {tcl_word(folder / 'eco.def')}\nwrite_db {tcl_word(folder / 'from_def.odb')}\n")
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                          timeout=600)
    assert done.returncode == 0, done.stderr[-2000:]
    replayed = folder / "replayed_for_def.odb"
    replay(tiny.odb, folder / "changes.tcl", replayed, tiny.fillers)
    assert compare_databases(folder / "from_def.odb", replayed) == []

    # The touched nets go out without wires.
    assert edited["written"]["stripped"] >= 2
    net, new_net = edited["edits"]["insert"][2], edited["edits"]["insert"][3]
    assert {net, new_net} <= set(edited["touched"])
    document = dump(folder / "from_def.odb", folder / "from_def.json")
    lengths = {item["name"]: item["length_um"] for item in document["nets"]}
    assert lengths[net] == 0 and lengths[new_net] == 0
    assert sum(1 for length in lengths.values() if length > 0) > 100


def test_replay_refuses_a_bad_change_list(tiny, tmp_path):
    headless = tmp_path / "headless.tcl"
    headless.write_text("eco::begin 1\neco::commit\n")
    with pytest.raises(ReplayError, match="first line"):
        replay(tiny.odb, headless, tmp_path / "out.odb", tiny.fillers)
    unknown = tmp_path / "unknown.tcl"
    unknown.write_text("# teco change list\neco::begin 1\neco::swap no_such_cell BUFx2_ASAP7_75t_R\neco::commit\n")
    with pytest.raises(ReplayError, match="no instance"):
        replay(tiny.odb, unknown, tmp_path / "out.odb", tiny.fillers)
    unclosed = tmp_path / "unclosed.tcl"
    unclosed.write_text("# teco change list\neco::begin 1\n")
    with pytest.raises(ReplayError, match="never committed"):
        replay(tiny.odb, unclosed, tmp_path / "out.odb", tiny.fillers)
    assert not (tmp_path / "out.odb").exists()
    assert os.listdir(tmp_path)
