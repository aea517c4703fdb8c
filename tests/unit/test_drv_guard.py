import re
import subprocess

import pytest

from teco import config as config_io
from teco.accept import Acceptor, Margins, SceneState
from teco.batches import judge_repair_batch
from teco.engine import Timer
from teco.workers import Pool
from test_engine import SLOW, Block, make_config, make_engine, master_name
from test_workers import BUILD_SECONDS, CASE

GUARD = 0.09
SLEW_LIMIT = 80.0


# PIN RECORDS
def record(slew, cap=1.0):
    return {"slew": slew, "slew_limit": SLEW_LIMIT, "cap": cap, "cap_limit": 40.0, "fanout": None, "fanout_limit": None}


def states(timer, slew):
    """One scene whose only DRV pin is u1/Y at this slew, as a trial measures it."""
    drv = {"slew u1/Y": 0.0, "cap u1/Y": 0.0, "fanout u1/Y": 0.0}
    drv.update(timer.pin_drv(SLOW, "u1/Y", record(slew)))
    return {SLOW: SceneState(setup={"e1": 20.0}, hold={"h1": 20.0}, drv=drv)}


def test_pin_within_the_guard_counts_and_is_no_violation():
    timer = Timer(None, [SLOW], drv_guard=GUARD)
    found = timer.pin_drv(SLOW, "u1/Y", record(76.0))
    # 76 ps lies under the 80 ps limit but over 80 * (1 - 0.09) = 72.8 ps
    assert found == {"slew u1/Y": pytest.approx(3.2)}
    assert timer.over_limit(SLOW, "slew u1/Y", found["slew u1/Y"]) == pytest.approx(-4.0)
    assert timer.pin_drv(SLOW, "u1/Y", record(72.0)) == {}


def test_acceptance_refuses_a_pin_pushed_into_the_guard():
    timer = Timer(None, [SLOW], drv_guard=GUARD)
    before = states(timer, 70.0)
    after = states(timer, 76.0)
    after[SLOW].hold["h1"] = 25.0
    acceptor = Acceptor(before, Margins())
    accepted, reason = acceptor.judge("hold", (SLOW, "h1"), before, after, 0.0, 1.0)
    assert not accepted and reason.startswith("new DRV")
    verdict = judge_repair_batch(before, after, before, Margins(), {SLOW: 0.0}, {"h1": (SLOW, "hold", "h1")})
    assert not verdict.accepted and (SLOW, "drv", "slew u1/Y") in verdict.culprits

    # Below the guarded limit the same edit passes
    clear = states(timer, 72.0)
    clear[SLOW].hold["h1"] = 25.0
    assert acceptor.judge("hold", (SLOW, "h1"), before, clear, 0.0, 1.0)[0]


# ENGINE
def guarded_net(tmp_path, guard):
    """A BUFx2 driving 19 fF: 76 ps at the slow corner against a limit of 80 ps."""
    block = Block(rows=4)
    block.register("r1", 0, 0)
    block.cell("drv", master_name("BUFx2"), 30, 0)
    block.net("n0", ["r1/QN", "drv/A"])
    loads = []
    for index, cell in enumerate(["BUFx8", "BUFx8", "BUFx8", "BUFx8", "BUFx4", "BUFx2"]):
        name = f"load{index}"
        block.cell(name, master_name(cell), 20 + 16 * index, 2)
        loads.append(f"{name}/A")
    block.net("heavy", ["drv/Y"] + loads)
    block.clock()
    return make_engine(tmp_path, block, {}, 400.0, config=make_config(margins=Margins(drv_guard=guard)))


def test_engine_takes_a_pin_within_the_guard_as_a_drv_member_and_repairs_it(tmp_path):
    engine, pool, log = guarded_net(tmp_path, GUARD)
    assert pool.workers[SLOW].q_pins("drv/Y")["pins"]["drv/Y"]["slew"] == pytest.approx(76.0)
    assert pool.workers[SLOW].q_drv()["drv"] == []
    engine.start()
    assert engine.start_state[SLOW].drv == {"slew drv/Y": pytest.approx(3.2)}
    # Within the guard is not a violation left
    assert not [item for item in engine.explain() if item["kind"] == "slew"]
    engine.run()
    assert engine.pass_counts["drv"]["commits"] >= 1
    assert pool.workers[SLOW].q_drv(str(GUARD))["drv"] == []


def test_engine_without_a_guard_leaves_the_pin_alone(tmp_path):
    engine, pool, log = guarded_net(tmp_path, 0.0)
    engine.run()
    assert engine.pass_counts["drv"]["commits"] == 0


# WORKER
@pytest.fixture(scope="module")
def pool(tmp_path_factory):
    done = subprocess.run(["bash", str(CASE / "build.sh")], capture_output=True, text=True, timeout=BUILD_SECONDS)
    if done.returncode != 0:
        pytest.fail(f"tiny block did not build: {done.stdout[-1000:]} {done.stderr[-2000:]}")
    tiny = config_io.load(CASE / "teco.toml")
    scenes = [name for name in tiny.scene_names() if name.endswith(":slow")]
    with Pool(scenes, tiny, log_dir=tmp_path_factory.mktemp("workers"), request_seconds=300) as workers:
        yield workers


def every_pin(pool, scene, check):
    """The timer's own listing of every pin for one check: {pin: (limit, slack)}."""
    text = pool.call(scene, f"sta::redirect_string_begin; report_check_types -{check} -max_count 10000000 "
                            f"-no_line_splits -digits 6; sta::redirect_string_end")["value"]
    rows = re.findall(r"^\s*(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+\((?:MET|VIOLATED)\)",
                      text, re.M)
    return {pin: (float(limit), float(slack)) for pin, limit, value, slack in rows}


def test_worker_lists_every_pin_within_the_guard(pool):
    scene = pool.order[0]
    slews = every_pin(pool, scene, "max_slew")
    assert len(slews) > 128, "too few pins to see the listing grow"
    # A guard that takes in more pins than the first listing holds
    ranked = sorted(slack / limit for limit, slack in slews.values())
    guard = ranked[100] + 1e-6
    expected = {pin for pin, (limit, slack) in slews.items() if slack < guard * limit}
    reply = pool.call(scene, f"q::drv {guard}")["drv"]
    listed = {item["pin"] for item in reply if item["kind"] == "slew"}
    assert len(expected) > 64
    assert {pin.replace("\\", "") for pin in listed} == {pin.replace("\\", "") for pin in expected}
    # Without a guard only pins over their limit are listed
    plain = {item["pin"] for item in pool.call(scene, "q::drv")["drv"] if item["kind"] == "slew"}
    over = {pin for pin, (limit, slack) in slews.items() if slack < 0.0}
    assert {pin.replace("\\", "") for pin in plain} == {pin.replace("\\", "") for pin in over}


# BUFFER SHARES
def test_buffer_shares_put_the_loads_nearest_the_hold_margin_behind_the_buffer(tmp_path):
    engine, pool, log = guarded_net(tmp_path, GUARD)
    loads = [f"load{index}/A" for index in range(6)]
    far = sorted(loads, key=lambda load: -int(load[4]))
    plain = engine.drv_shares("heavy", hold={load: 50.0 for load in loads})
    assert plain == [sorted(far[:3]), sorted(far[:2]), sorted(loads)]
    # load0 lies next to the driver, so only the hold share takes it behind the buffer
    near_margin = dict({load: 50.0 for load in loads}, **{"load0/A": Margins().hold_ps + 1.0})
    shares = engine.drv_shares("heavy", hold=near_margin)
    assert shares[:2] == plain[:2] and shares[-1] == plain[-1]
    assert shares[2] == sorted(["load0/A"] + far[:2])
