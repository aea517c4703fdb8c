import pytest

from teco import report
from teco.engine import Candidate

import test_engine
from test_engine import FACTORS, SLOW, Block, FakeWorker, cell_of, final_slack, make_engine, master_name
from test_path_bound import reached, report_edits
from test_setup_candidates import off_path_block, path_stages, without_flavors

# Least estimate that keeps a load candidate, and the margin over a stage's delay per fF
ESTIMATE_FLOOR_PS = 0.5
SLEW_FACTOR = 2.0

# AO21x1 input A1 at the slow corner, fF by flavor
FLAVOR_CAP = {"R": 0.515, "L": 0.535, "SL": 0.556}

# Wire delay per fF of a net's pin load, at unit corner factor
WIRE_PS_PER_FF = 0.05


# FAKE TIMER WITH WIRE DELAY
class WireWorker(FakeWorker):
    """Fake timer whose net arcs take a delay that grows with the net's pin load, so that a
    stage has a wire delay to its load as well as a cell delay."""

    def wire(self, net):
        return self.factor * WIRE_PS_PER_FF * self.load_cap(net)

    def net_at(self, inst, pin):
        return self.state["insts"][inst]["pins"][pin] if inst is not None else self.port_net(pin)

    def fanin(self, inst, pin):
        found = super().fanin(inst, pin)
        if self.direction(inst, pin) != "INPUT":
            return found
        return [(source, self.wire(self.net_at(inst, pin))) for source, _ in found]

    def fanout(self, inst, pin):
        found = super().fanout(inst, pin)
        if self.direction(inst, pin) != "OUTPUT":
            return found
        return [(item, self.wire(self.net_at(inst, pin))) for item, _ in found]


class ClockPointWorker(WireWorker):
    """Paths that begin at the clock port and the launching register's clock pin, as the
    timer reports them."""

    def q_paths(self, pin, kind, count):
        reply = super().q_paths(pin, kind, count)
        for path in reply["paths"]:
            inst, _ = self.split(path["points"][0]["pin"])
            if self.is_register(inst):
                latency = self.latency.get(inst, 0.0)
                path["points"][:0] = [{"pin": "clk", "arrival": 0.0}, {"pin": f"{inst}/CLK", "arrival": latency}]
        return reply


def timer_engine(tmp_path, block, latency, period, worker=WireWorker):
    engine, pool, log = make_engine(tmp_path, block, latency, period)
    dump = block.build()
    pool.workers = {scene: worker(scene, dump, latency, period) for scene in pool.workers}
    engine.start()
    return engine, pool, log


# HELPERS
def driven_nets(stages):
    """Path nets by the stage that drives them."""
    return {stage["net"]: stage for stage in stages if stage["net"] and stage["load"]}


def stage_on(stages, net):
    return next(stage for stage in stages if stage["net"] == net)


def resize(inst, master):
    return Candidate(f"resize {inst} {master}", "resize", inst=inst, master=master)


def estimated_lines(log, name=None):
    return [line for line in log.getvalue().splitlines()
            if line.startswith("estimated") and (name is None or f"| {name} |" in line)]


def slow_cap(engine, net):
    return engine.parasitics.net_cap(net, "slow")


# ESTIMATE FIGURES
def chain_block():
    """Four buffers from launch to capture. Off the path, q loads n1, x loads n1 and n2, y
    loads n2 and the net of another register, and r loads n0 of the launching register."""
    block = Block(rows=6)
    block.register("launch", 0, 0)
    block.register("aside", 0, 4)
    extra = {0: ["r/A"], 1: ["q/A", "x/A"], 2: ["x/B", "y/A"]}
    block.cell("q", master_name("BUFx8"), 40, 1)
    block.cell("x", master_name("AND2x4"), 40, 2)
    block.cell("y", master_name("AND2x4"), 60, 3)
    block.cell("r", master_name("BUFx8"), 60, 1)
    previous = "launch/QN"
    for index in range(4):
        block.cell(f"b{index}", master_name("BUFx2"), 24 + 14 * index, 0)
        block.net(f"n{index}", [previous, f"b{index}/A"] + extra.get(index, []))
        previous = f"b{index}/Y"
    block.register("capture", 130, 0)
    block.net("n4", [previous, "capture/D"])
    block.net("aside_q", ["aside/QN", "y/B"])
    for row, name in enumerate(("q", "x", "y", "r")):
        block.register(f"{name}_side", 120, 1 + row)
        block.net(f"{name}_out", [f"{name}/Y", f"{name}_side/D"])
    block.clock()
    return block


CHAIN_PERIOD = 150.0


def chain_engine(tmp_path, worker=WireWorker):
    engine, pool, log = timer_engine(tmp_path, chain_block(), {}, CHAIN_PERIOD, worker=worker)
    stages = path_stages(engine, "capture/D")
    assert [stage["net"] for stage in stages] == ["n0", "n1", "n2", "n3", "n4"]
    return engine, pool, stages


def check_stage(pool, stage):
    """Cell and wire delay of a stage as the fake timer makes them."""
    worker = pool.workers[SLOW]
    assert stage["delay"] == pytest.approx(worker.delay(stage["inst"]), abs=1e-9)
    assert stage["wire"] == pytest.approx(worker.wire(stage["net"]), abs=1e-9)
    assert stage["wire"] > 0.0


def test_downsize_on_one_path_net_is_estimated_from_its_stage_delay_per_ff(tmp_path):
    engine, pool, stages = chain_engine(tmp_path)
    stage = stage_on(stages, "n1")
    assert stage["inst"] == "b0"
    check_stage(pool, stage)

    # BUFx8 to BUFx2: input A from 4 fF to 1 fF
    small = master_name("BUFx2")
    model = engine.parasitics
    assert model.pin_cap("slow", master_name("BUFx8"), "A") == 4.0
    assert model.pin_cap("slow", small, "A") == 1.0
    expected = 2.0 * 3.0 * (stage["delay"] + stage["wire"]) / slow_cap(engine, "n1")
    found = engine.unload_estimate(resize("q", small), driven_nets(stages))
    assert found == pytest.approx(expected, rel=1e-9)
    assert found >= ESTIMATE_FLOOR_PS

    # Half the fall, half the estimate
    half = engine.unload_estimate(resize("q", master_name("BUFx4")), driven_nets(stages))
    assert half == pytest.approx(2.0 * 2.0 * (stage["delay"] + stage["wire"]) / slow_cap(engine, "n1"), rel=1e-9)


def test_falls_on_two_path_nets_add(tmp_path):
    engine, pool, stages = chain_engine(tmp_path)
    first, second = stage_on(stages, "n1"), stage_on(stages, "n2")
    check_stage(pool, first)
    check_stage(pool, second)

    # AND2x4 to AND2x2: A and B each from 2 fF to 1 fF
    per_ff = [(stage["delay"] + stage["wire"]) / slow_cap(engine, stage["net"]) for stage in (first, second)]
    expected = 2.0 * (1.0 * per_ff[0] + 1.0 * per_ff[1])
    found = engine.unload_estimate(resize("x", master_name("AND2x2")), driven_nets(stages))
    assert found == pytest.approx(expected, rel=1e-9)
    assert found > 2.0 * max(per_ff)


def test_input_whose_capacitance_rises_counts_as_no_fall(tmp_path, monkeypatch):
    plain = test_engine.pin_cap
    small = master_name("AND2x2")

    def rising(corner, master, pin):
        return 2.5 if master == small and pin == "B" else plain(corner, master, pin)

    monkeypatch.setattr(test_engine, "pin_cap", rising)
    engine, pool, stages = chain_engine(tmp_path)
    assert engine.parasitics.pin_cap("slow", small, "B") == 2.5
    assert engine.parasitics.pin_cap("slow", master_name("AND2x4"), "B") == 2.0

    # A falls 1 fF on n1; B rises 0.5 fF on n2 and is left out, not set against A
    first = stage_on(stages, "n1")
    expected = 2.0 * 1.0 * (first["delay"] + first["wire"]) / slow_cap(engine, "n1")
    found = engine.unload_estimate(resize("x", small), driven_nets(stages))
    assert found == pytest.approx(expected, rel=1e-9)


def test_input_on_a_net_off_the_path_adds_nothing(tmp_path):
    engine, pool, stages = chain_engine(tmp_path)
    assert "aside_q" not in driven_nets(stages)

    # y falls 1 fF on n2 and 1 fF on aside_q; only n2 is a path net
    second = stage_on(stages, "n2")
    expected = 2.0 * 1.0 * (second["delay"] + second["wire"]) / slow_cap(engine, "n2")
    found = engine.unload_estimate(resize("y", master_name("AND2x2")), driven_nets(stages))
    assert found == pytest.approx(expected, rel=1e-9)


def test_load_on_the_net_of_the_launching_register_counts_its_clock_to_output_delay(tmp_path):
    engine, pool, stages = chain_engine(tmp_path, worker=ClockPointWorker)
    path = engine.timer.paths(SLOW, "capture/D", "setup", 1)[0]
    points = {point["pin"]: point["arrival"] for point in path["points"]}
    assert list(points)[:3] == ["clk", "launch/CLK", "launch/QN"]

    # The cell delay of the first stage is the register's clock to output, 24 ps here
    clock_to_output = points["launch/QN"] - points["launch/CLK"]
    assert clock_to_output == pytest.approx(test_engine.CLOCK_TO_Q * FACTORS["slow"], abs=1e-9)
    wire = pool.workers[SLOW].wire("n0")
    assert points["b0/A"] - points["launch/QN"] == pytest.approx(wire, abs=1e-9)
    expected = 2.0 * 3.0 * (clock_to_output + wire) / slow_cap(engine, "n0")
    found = engine.unload_estimate(resize("r", master_name("BUFx2")), driven_nets(stages))
    assert found == pytest.approx(expected, rel=1e-9)


# STEP ON A WIDE NET
def flavored_input_caps(monkeypatch):
    """Input capacitance by flavor in the ratio of AO21x1's A1, for the timer and the model."""
    plain = test_engine.pin_cap

    def flavored(corner, master, pin):
        _, flavor = cell_of(master)
        return plain(corner, master, pin) * FLAVOR_CAP[flavor] / FLAVOR_CAP["R"]

    monkeypatch.setattr(test_engine, "pin_cap", flavored)


def wide_block():
    """A strong dont-touch driver d whose net carries four heavy dont-touch loads, the path
    through p and r, and off the path an SLVT buffer q with room."""
    block = Block(rows=6)
    block.register("launch", 0, 0)
    block.cell("d", master_name("BUFx8"), 22, 0, flags=("dont_touch",))
    block.cell("p", master_name("HB1xp67"), 40, 0)
    block.cell("r", master_name("HB2xp67"), 60, 0)
    block.cell("q", master_name("BUFx2", "SL"), 40, 1)
    block.register("capture", 130, 0)
    block.register("side", 130, 1)
    block.net("launch_q", ["launch/QN", "d/A"])
    loads = ["p/A", "q/A"]
    for index in range(4):
        block.cell(f"heavy{index}", master_name("BUFx8"), 30 + 20 * index, 2 + index % 3, flags=("dont_touch",))
        loads.append(f"heavy{index}/A")
        block.net(f"heavy{index}_out", [f"heavy{index}/Y"])
    block.net("wide", ["d/Y"] + loads)
    block.net("p_out", ["p/Y", "r/A"])
    block.net("r_out", ["r/Y", "capture/D"])
    block.net("q_out", ["q/Y", "side/D"])
    block.clock()
    without_flavors(block, "HB")
    return block


WIDE_PERIOD = 130.0
STEPS = [f"swap q {master_name('BUFx2', flavor)}" for flavor in ("L", "R")]


def wide_engine(tmp_path, monkeypatch):
    flavored_input_caps(monkeypatch)
    engine, pool, log = make_engine(tmp_path, wide_block(), {}, WIDE_PERIOD)
    assert final_slack(pool, SLOW, "setup", "capture/D") < -5.0
    assert final_slack(pool, SLOW, "setup", "side/D") > engine.margins.setup_guard_ps + 40.0
    engine.start()
    return engine, pool, log


def check_steps_are_dropped_untimed(engine, pool, log):
    engine.fix_setup("capture/D", SLOW)
    for name in STEPS:
        assert len(estimated_lines(log, name)) == 1
    assert all(count == 0 for count in reached(pool, "eco::swap q ").values())
    assert engine.estimated == len(STEPS)
    edits = report_edits(engine)
    assert edits["estimated_trials"] == len(STEPS)
    text = report.text(report.build(engine, {"total": 0.0}, {}))
    assert f"{len(STEPS)} below the unloading estimate" in text


def test_vt_step_estimate_on_a_wide_net_is_below_the_floor(tmp_path, monkeypatch):
    engine, pool, log = wide_engine(tmp_path, monkeypatch)
    stages = path_stages(engine, "capture/D")
    stage = stage_on(stages, "wide")
    assert stage["inst"] == "d"
    assert slow_cap(engine, "wide") > 15.0

    # SLVT to RVT lowers q/A from 1.0 x 0.556 / 0.515 fF to 1.0 fF
    for flavor, name in zip(("L", "R"), STEPS):
        fall = (FLAVOR_CAP["SL"] - FLAVOR_CAP[flavor]) / FLAVOR_CAP["R"]
        expected = 2.0 * fall * (stage["delay"] + stage["wire"]) / slow_cap(engine, "wide")
        step = Candidate(name, "swap", inst="q", master=master_name("BUFx2", flavor))
        found = engine.unload_estimate(step, driven_nets(stages))
        assert found == pytest.approx(expected, rel=1e-9)
        assert 0.0 < found < ESTIMATE_FLOOR_PS
    assert engine.load_candidates(stages) == []


@pytest.mark.parametrize("estimate", ["on", "off"])
def test_vt_step_of_a_load_on_a_wide_net_is_dropped_untimed(tmp_path, monkeypatch, estimate):
    engine, pool, log = wide_engine(tmp_path, monkeypatch)
    if estimate == "on":
        check_steps_are_dropped_untimed(engine, pool, log)
        return

    # Without the estimate the steps reach every worker
    monkeypatch.setattr(engine, "unload_estimate", lambda candidate, driven: None)
    with pytest.raises(AssertionError):
        check_steps_are_dropped_untimed(engine, pool, log)
    assert engine.estimated == 0
    assert not estimated_lines(log)
    for name in STEPS:
        master = name.split()[-1]
        assert all(count >= 1 for count in reached(pool, f"eco::swap q {master}").values())


# DOWNSIZE ON A SMALL SLOW NET
OFF_PATH_PERIOD = 185.0


def test_downsize_of_a_heavy_load_on_a_small_slow_net_is_kept_and_timed(tmp_path):
    engine, pool, log = make_engine(tmp_path, off_path_block(), {}, OFF_PATH_PERIOD)
    assert final_slack(pool, SLOW, "setup", "capture/D") < -10.0
    engine.start()
    stages = path_stages(engine, "capture/D")
    stage = stage_on(stages, "shared")
    assert stage["inst"] == "d"
    per_ff = (stage["delay"] + stage["wire"]) / slow_cap(engine, "shared")

    # BUFx8 input A of 4 fF falls to 2 fF in BUFx4 and to 1 fF in BUFx2
    falls = {master_name("BUFx4"): 2.0, master_name("BUFx2"): 3.0}
    found = engine.load_candidates(stages)
    assert sorted(candidate.master for candidate in found) == sorted(falls)
    for candidate in found:
        most = engine.unload_estimate(candidate, driven_nets(stages))
        assert most == pytest.approx(2.0 * falls[candidate.master] * per_ff, rel=1e-9)
        assert most >= ESTIMATE_FLOOR_PS
    assert engine.estimated == 0
    assert not estimated_lines(log)

    assert engine.fix_setup("capture/D", SLOW)
    for master in falls:
        assert all(count >= 1 for count in reached(pool, f"eco::swap q {master}").values())
    assert engine.estimated == 0
    assert report_edits(engine)["estimated_trials"] == 0


@pytest.mark.parametrize("most, kept", [(0.49, False), (0.5, True)])
def test_estimate_below_half_a_picosecond_drops_the_candidate(tmp_path, monkeypatch, most, kept):
    engine, pool, log = make_engine(tmp_path, off_path_block(), {}, OFF_PATH_PERIOD)
    engine.start()
    monkeypatch.setattr(engine, "unload_estimate", lambda candidate, driven: most)
    found = engine.load_candidates(path_stages(engine, "capture/D"))
    if kept:
        assert len(found) == 2
        assert engine.estimated == 0
        assert not estimated_lines(log)
    else:
        assert found == []
        assert engine.estimated == 2
        assert len(estimated_lines(log)) == 2
