import io
import subprocess

import pytest

from teco import changes, checks, config as config_io, engine as engine_io, parasitics, placement as placement_io
from teco.__main__ import dont_touch_cells
from teco.workers import Pool

from test_workers import CASE

NETCAP_TOLERANCE_FF = 0.01


@pytest.fixture(scope="module")
def started(tmp_path_factory):
    done = subprocess.run(["bash", str(CASE / "build.sh")], capture_output=True, text=True, timeout=3600)
    if done.returncode != 0:
        pytest.fail(f"tiny block did not build: {done.stderr[-2000:]}")
    config = config_io.load(CASE / "teco.toml")
    dump = checks.make_dump(config, tmp_path_factory.mktemp("dump"))
    liberty = checks.LibertyIndex(config, 1)
    estimators = {corner: parasitics.Estimator(corner) for corner in sorted(config.spef)}
    model = parasitics.ParasiticModel(dump, {corner: str(path) for corner, path in sorted(config.spef.items())},
                                      estimators, liberty.pin_cap)
    model.calibrate(1)
    placement = placement_io.Placement.from_dump(dump, config.cap_sites, config.window_rows, config.window_um,
                                                 extra_immovable=dont_touch_cells(dump, config))
    with Pool(config.scene_names(), config, log_dir=tmp_path_factory.mktemp("workers"), request_seconds=300) as pool:
        engine = engine_io.Engine(config, dump, pool, placement, model, log=io.StringIO())
        yield engine, pool, model


def loaded_nets(engine, model, pool):
    """Port nets whose pin capacitance in the timer exceeds their cell pins by over 0.5 fF."""
    nets = sorted(model.port_nets())
    replies = pool.broadcast(f"q::netcap {changes.tcl_list(nets)}")
    return [net for net in nets
            if all(reply["detail"][net]["pin_ff"] - model.cell_pin_cap(net, engine.corner[scene]) > 0.5
                   for scene, reply in replies.items())]


def test_port_load_set_by_the_sdc_reaches_the_annotation(started):
    engine, pool, model = started
    nets = loaded_nets(engine, model, pool)
    assert nets, "the tiny block's SDC loads its outputs, so some port nets must carry a load"
    net = nets[0]

    # Without the port load the master's capacitance falls short of the timer's by the load
    measured = pool.broadcast(f"q::netcap {changes.tcl_list([net])}")
    for scene in pool.order:
        short = measured[scene]["nets"][net] - model.net_cap(net, engine.corner[scene])
        assert short > 1.0

    engine.port_loads()
    pool.broadcast("eco::begin loaded")
    for scene in pool.order:
        corner = engine.corner[scene]
        assert model.net_cap(net, corner) == pytest.approx(measured[scene]["nets"][net], abs=NETCAP_TOLERANCE_FF)
        pi, elmore = model.annotation(net, corner)
        pool.call(scene, engine_io.parasitics_command(net, pi, elmore))
    pool.broadcast("eco::undo")
