import subprocess
from pathlib import Path

import pytest

from teco import config as config_io
from teco.workers import Pool, tcl_list, tcl_word

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "tiny"


@pytest.fixture(scope="module")
def pool(tmp_path_factory):
    done = subprocess.run(["bash", str(CASE / "build.sh")], capture_output=True, text=True, timeout=3600)
    if done.returncode != 0:
        pytest.fail(f"tiny block did not build: {done.stderr[-2000:]}")
    tiny = config_io.load(CASE / "teco.toml")
    with Pool(tiny.scene_names(), tiny, log_dir=tmp_path_factory.mktemp("workers"), request_seconds=300) as workers:
        yield workers


def fresh_fanout(pool, scene, pins):
    """Endpoints in the fan-out of the pins by a search of their own, past every cache."""
    script = (f"q::object [list names [q::sequence [lmap pin [get_fanout -from [lmap name {tcl_list(pins)} "
              f"{{q::find_pin $name}}] -endpoints_only -flat] {{q::str [q::name $pin]}}]]]")
    return sorted(set(pool.call(scene, script)["names"]))


def cone(pool, scene, pins):
    return pool.call(scene, f"q::cone {tcl_list(pins)}")["endpoints"]


def check_cone(pool, scene, pins):
    found = cone(pool, scene, pins)
    assert found and sorted(found) == fresh_fanout(pool, scene, pins)
    return found


def test_fanout_cache_follows_edits_and_undo(pool):
    scene = pool.order[0]
    endpoint = pool.call(scene, "q::endpoints setup 1")["endpoints"][0]["pin"]
    points = pool.call(scene, f"q::paths {tcl_word(endpoint)} setup 1")["paths"][0]["points"]
    points = [point for point in points if point["cell"]]
    drivers = [at for at, point in enumerate(points[:-1])
               if point["dir"] == "output" and points[at + 1]["dir"] == "input"]
    driver, load = points[drivers[1]], points[drivers[1] + 1]
    inst = driver["pin"].rsplit("/", 1)[0]
    net = pool.call(scene, f"q::pins {tcl_list([driver['pin']])}")["pins"][driver["pin"]]["net"]
    pins = [driver["pin"], load["pin"]]
    start = check_cone(pool, scene, pins)

    # A buffer in front of the load gives a new connection state, and the undo returns to the first
    pool.call(scene, "eco::begin 1")
    pool.call(scene, f"eco::insert_buffer teco_buffer_1 BUFx2_ASAP7_75t_R {tcl_word(net)} teco_net_1 "
                     f"{tcl_list([load['pin']])} 0 0 R0")
    check_cone(pool, scene, pins + ["teco_buffer_1/A", "teco_buffer_1/Y"])
    pool.call(scene, "eco::undo")
    assert cone(pool, scene, pins) == start

    # The same names on another load give another fan-out, never the cached one
    other = next(point for point in reversed(points) if point["dir"] == "input" and point["pin"] != load["pin"])
    other_net = pool.call(scene, f"q::pins {tcl_list([other['pin']])}")["pins"][other["pin"]]["net"]
    pool.call(scene, "eco::begin 2")
    pool.call(scene, f"eco::insert_buffer teco_buffer_1 BUFx2_ASAP7_75t_R {tcl_word(other_net)} teco_net_1 "
                     f"{tcl_list([other['pin']])} 0 0 R0")
    check_cone(pool, scene, ["teco_buffer_1/A", "teco_buffer_1/Y", other["pin"]])
    pool.call(scene, "eco::undo")

    # A swap and its undo keep the connection state
    version = pool.call(scene, "set ::eco::netlist_version")["value"]
    master = driver["cell"]
    other_master = master[:-2] + "_L" if master.endswith("_R") else master.rsplit("_", 1)[0] + "_R"
    pool.call(scene, "eco::begin 3")
    pool.call(scene, f"eco::swap {tcl_word(inst)} {other_master}")
    check_cone(pool, scene, pins)
    pool.call(scene, "eco::undo")
    assert pool.call(scene, "set ::eco::netlist_version")["value"] == version
    assert cone(pool, scene, pins) == start


def test_loaded_nets_read_again_give_the_full_read(pool):
    scene = pool.order[0]
    assert int(pool.call(scene, "llength $q::loaded_ports")["value"]) > 0
    queries = ["q::endpoints setup 0", "q::endpoints hold 0", "q::drv", "q::summary"]
    loaded = [pool.call(scene, query) for query in queries]
    pool.call(scene, "q::read_parasitics $q::spef")
    assert [pool.call(scene, query) for query in queries] == loaded
