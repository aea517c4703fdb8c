import re

import pytest

from teco import report
from teco.engine import Candidate

import test_engine
from test_engine import SLOW, Block, final_slack, make_engine, master_name, setup_chain, tcl_split
from test_setup_pass import add_register_flavors, shared_pair_block, vt_engine

# Paths read per endpoint for the bound
BOUND_PATHS = 20


# HELPERS
def edit_transactions(worker, prefix, word=None):
    """Transactions the worker saw with an edit line that starts with prefix and, if given,
    has word among its words."""
    found = 0
    group = None
    for line in worker.commands:
        if line.startswith("eco::begin"):
            group = []
        elif line in ("eco::undo", "eco::commit"):
            if group is not None and any(item.startswith(prefix) and (word is None or word in tcl_split(item))
                                         for item in group):
                found += 1
            group = None
        elif group is not None:
            group.append(line)
    return found


def reached(pool, prefix, word=None):
    return {scene: edit_transactions(worker, prefix, word) for scene, worker in pool.workers.items()}


def bounded_lines(log, endpoint, name):
    return [line for line in log.getvalue().splitlines()
            if line.startswith("bounded") and f" {endpoint} " in line and f"| {name} |" in line]


def bound_of(engine, scene, endpoint):
    return engine.path_bound(engine.timer.paths(scene, endpoint, "setup", BOUND_PATHS))


def switch_off(engine):
    engine.path_bound = lambda paths: None


def report_edits(engine):
    engine.final = engine.refresh()
    engine.explain()
    return report.build(engine, {"total": 0.0}, {})["edits"]


def reason_of(outcomes, name):
    return next(outcome.reason for outcome in outcomes if outcome.plan.candidate.name == name)


def parallel_block(abut=False):
    """Failing endpoint c/D reached from a_launch through s and from b_launch through t, the two
    paths meeting at the dont-touch gate g and tied at the same slack. Registers s_side and t_side
    load s_out and t_out alike, with room of their own. With abut, s sits between a_launch and t
    in one row, so an upsize of s pushes t."""
    block = Block(rows=4)
    block.register("a_launch", 0, 0)
    block.register("b_launch", 0, 1)
    block.cell("s", master_name("BUFx2"), 20 if abut else 30, 0)
    block.cell("t", master_name("BUFx2"), 24 if abut else 30, 0 if abut else 1)
    block.cell("g", master_name("AND2x2"), 60, 1, flags=("dont_touch",))
    block.cell("h", master_name("BUFx2"), 80, 1, flags=("dont_touch",))
    block.register("c", 100, 1)
    block.register("s_side", 60, 2)
    block.register("t_side", 60, 3)
    block.net("a_q", ["a_launch/QN", "s/A"])
    block.net("b_q", ["b_launch/QN", "t/A"])
    block.net("s_out", ["s/Y", "g/A", "s_side/D"])
    block.net("t_out", ["t/Y", "g/B", "t_side/D"])
    block.net("g_out", ["g/Y", "h/A"])
    block.net("h_out", ["h/Y", "c/D"])
    block.clock()
    return block


PARALLEL_PERIOD = 80.0


def parallel_engine(tmp_path, lag, abut=False):
    """The path through t starts lag ps early, so it ends lag ps behind the worst."""
    latency = {"b_launch": -lag}
    engine, pool, log = make_engine(tmp_path, parallel_block(abut), latency, PARALLEL_PERIOD)
    paths = pool.workers[SLOW].q_paths("c/D", "setup", BOUND_PATHS)["paths"]
    starts = {path["points"][0]["pin"]: path["slack"] for path in paths}
    assert set(starts) == {"a_launch/QN", "b_launch/QN"}
    assert abs(starts["b_launch/QN"] - starts["a_launch/QN"] - lag) < 1e-6
    assert starts["a_launch/QN"] < -10.0
    engine.start()
    return engine, pool, log


# EDIT OFF THE WORST PATH
def two_chains():
    block = Block(rows=4)
    setup_chain(block, "a", 3, 0)
    setup_chain(block, "z", 3, 2)
    block.clock()
    return block


def check_off_path_edit_is_refused(engine, pool, log):
    target = (SLOW, "a_capture/D")
    on_path = f"swap a_1 {master_name('BUFx2', 'SL')}"
    off_path = f"swap z_1 {master_name('BUFx2', 'SL')}"
    candidates = [Candidate(on_path, "swap", inst="a_1", master=master_name("BUFx2", "SL")),
                  Candidate(off_path, "swap", inst="z_1", master=master_name("BUFx2", "SL"))]
    assert engine.choose("setup", target, candidates, "setup", bound=bound_of(engine, *target))

    # The edit on the path is timed and committed, the other never reaches a worker
    assert engine.netlist.insts["a_1"].master == master_name("BUFx2", "SL")
    assert all(count == 1 for count in reached(pool, "eco::swap a_1 ").values())
    assert all(count == 0 for count in reached(pool, "eco::swap z_1 ").values())
    assert engine.trials == 1
    assert len(bounded_lines(log, "a_capture/D", off_path)) == 1
    assert not bounded_lines(log, "a_capture/D", on_path)

    assert engine.bounded == 1
    edits = report_edits(engine)
    assert edits["bounded_trials"] == 1
    assert edits["trials"] == 1


@pytest.mark.parametrize("bound", ["on", "off"])
def test_edit_whose_nets_the_worst_path_avoids_is_refused_untimed(tmp_path, bound):
    engine, pool, log = make_engine(tmp_path, two_chains(), {}, 60.0)
    for endpoint in ("a_capture/D", "z_capture/D"):
        assert final_slack(pool, SLOW, "setup", endpoint) < -20.0
    engine.start()
    if bound == "on":
        check_off_path_edit_is_refused(engine, pool, log)
        return

    # Without the bound the same checks must fail, since the edit of z_1 is timed
    switch_off(engine)
    with pytest.raises(AssertionError):
        check_off_path_edit_is_refused(engine, pool, log)
    assert all(count == 1 for count in reached(pool, "eco::swap z_1 ").values())
    assert engine.bounded == 0


# TIED PARALLEL PATH
def fix_pair_endpoint(tmp_path, bound):
    engine, pool, log = make_engine(tmp_path, shared_pair_block(), {}, 60.0)
    engine.start()
    if not bound:
        switch_off(engine)
    commits = engine.fix_setup("c1/D", SLOW)
    return engine, pool, log, commits


def test_edit_tied_with_a_path_that_avoids_it_is_refused_with_the_same_outcome(tmp_path):
    (tmp_path / "on").mkdir()
    (tmp_path / "off").mkdir()
    engine, pool, log, commits = fix_pair_endpoint(tmp_path / "on", True)
    plain, plain_pool, plain_log, plain_commits = fix_pair_endpoint(tmp_path / "off", False)

    # The 20 worst paths are read before the trials
    assert any(re.fullmatch(rf"q::paths c1/D setup {BOUND_PATHS}", line) for line in pool.workers[SLOW].commands)

    # Every candidate edits s, and the tied path from b1 keeps its slack
    assert engine.bounded >= 2
    assert engine.trials == 0
    assert all(count == 0 for count in reached(pool, "eco::swap s ").values())
    assert all(count == 0 for count in reached(pool, "eco::insert_buffer").values())
    swap = f"swap s {master_name('BUFx2', 'SL')}"
    assert len(bounded_lines(log, "c1/D", swap)) == 1
    assert report_edits(engine)["bounded_trials"] == engine.bounded

    # Timed without the bound, and rejected all the same
    assert plain.bounded == 0
    assert plain.trials >= engine.bounded
    assert all(count >= 1 for count in reached(plain_pool, "eco::swap s ").values())
    assert commits == plain_commits == 0
    assert engine.changes.text() == plain.changes.text()
    for endpoint in ("c1/D", "c2/D"):
        assert final_slack(pool, SLOW, "setup", endpoint) == final_slack(plain_pool, SLOW, "setup", endpoint)


def test_bound_changes_no_decision_of_a_run(tmp_path):
    results = {}
    for bound in (True, False):
        folder = tmp_path / str(bound)
        folder.mkdir()
        engine, pool, log = make_engine(folder, shared_pair_block(), {}, 60.0)
        if not bound:
            switch_off(engine)
        engine.run()
        slacks = {endpoint: final_slack(pool, SLOW, "setup", endpoint)
                  for endpoint in ("c1/D", "c2/D", "z_capture/D")}
        results[bound] = (engine.changes.text(), slacks, engine.commits, engine.bounded, engine.trials)
    assert results[True][0] == results[False][0]
    assert results[True][1] == results[False][1]
    assert results[True][2] == results[False][2] >= 1
    assert results[True][3] >= 1 and results[False][3] == 0
    assert results[True][4] < results[False][4]


@pytest.mark.parametrize("lag, timed", [(0.3, False), (1.0, True)])
def test_parallel_path_within_half_a_picosecond_refuses_and_beyond_it_does_not(tmp_path, lag, timed):
    engine, pool, log = parallel_engine(tmp_path, lag)
    start = final_slack(pool, SLOW, "setup", "c/D")
    commits = engine.fix_setup("c/D", SLOW)
    swaps = reached(pool, "eco::swap s ")
    if timed:
        assert engine.bounded == 0
        assert all(count >= 1 for count in swaps.values())
        assert not [line for line in log.getvalue().splitlines() if line.startswith("bounded")]

        # The gain stops where the parallel path becomes the worst
        assert commits >= 1
        assert final_slack(pool, SLOW, "setup", "c/D") == pytest.approx(start + lag, abs=1e-6)
    else:
        assert engine.bounded >= 2
        assert engine.trials == 0
        assert all(count == 0 for count in swaps.values())
        assert commits == 0
        assert final_slack(pool, SLOW, "setup", "c/D") == start


# EVERY PATH THROUGH THE EDIT
def reconverging_block():
    """Tied paths from l1 and l2 meet at g, and both pass through g and u."""
    block = Block(rows=4)
    block.register("l1", 0, 0)
    block.register("l2", 0, 1)
    block.cell("g", master_name("AND2x2"), 40, 0)
    block.cell("u", master_name("BUFx2"), 60, 0)
    block.register("capture", 100, 0)
    block.net("l1_q", ["l1/QN", "g/A"])
    block.net("l2_q", ["l2/QN", "g/B"])
    block.net("g_out", ["g/Y", "u/A"])
    block.net("u_out", ["u/Y", "capture/D"])
    block.clock()
    return block


def test_edit_that_every_read_path_passes_through_is_timed(tmp_path):
    engine, pool, log = make_engine(tmp_path, reconverging_block(), {}, 50.0)
    paths = pool.workers[SLOW].q_paths("capture/D", "setup", BOUND_PATHS)["paths"]
    assert len(paths) == 2 and paths[0]["slack"] == paths[1]["slack"] < -10.0
    engine.start()
    assert engine.fix_setup("capture/D", SLOW) >= 1
    assert engine.bounded == 0
    assert not [line for line in log.getvalue().splitlines() if line.startswith("bounded")]
    for prefix in ("eco::swap g ", "eco::swap u "):
        assert all(count >= 1 for count in reached(pool, prefix).values())


# NETS AN EDIT TOUCHES
@pytest.mark.parametrize("abut", [False, True])
def test_nets_of_cells_the_legalizer_moves_count_as_touched(tmp_path, abut):
    engine, pool, log = parallel_engine(tmp_path, 0.0, abut=abut)
    target = (SLOW, "c/D")
    swap = engine.size_candidates("s", up=0, toward=+1)[-1]
    resize = next(item for item in engine.size_candidates("s", up=1) if item.action == "resize")
    assert swap.master == master_name("BUFx2", "SL") and resize.master == master_name("BUFx4")
    outcomes = engine.evaluate("setup", target, [swap, resize], pass_name="setup", bound=bound_of(engine, *target))
    moved = next(outcome.plan for outcome in outcomes if outcome.plan.candidate.name == resize.name).affected
    engine.close_open(None)

    # A Vt step moves nothing, so the tied path through t still avoids it
    assert reason_of(outcomes, swap.name).startswith("bounded")
    assert len(bounded_lines(log, "c/D", swap.name)) == 1
    if abut:
        # The upsize pushes t, so no path read avoids the edit
        assert "t" in moved
        assert not reason_of(outcomes, resize.name).startswith("bounded")
        assert all(count == 1 for count in reached(pool, f"eco::swap s {resize.master}").values())
        assert all(count == 1 for count in reached(pool, "eco::move t ").values())
        assert engine.bounded == 1
    else:
        assert "t" not in moved
        assert reason_of(outcomes, resize.name).startswith("bounded")
        assert all(count == 0 for count in reached(pool, "eco::swap s ").values())
        assert engine.bounded == 2


@pytest.mark.parametrize("lag, timed", [(0.0, False), (1.0, True)])
def test_buffered_net_counts_as_touched(tmp_path, lag, timed):
    engine, pool, log = parallel_engine(tmp_path, lag)
    target = (SLOW, "c/D")
    buffer = engine.buffer_candidate(master_name("BUFx2"), "s_out", ["s_side/D"])
    assert buffer is not None
    outcomes = engine.evaluate("setup", target, [buffer], pass_name="setup", bound=bound_of(engine, *target))
    engine.close_open(None)
    assert "t" not in outcomes[0].plan.affected
    inserts = reached(pool, "eco::insert_buffer", "s_out")
    if timed:
        # The worst path crosses s_out, the path through t is 1 ps behind
        assert not outcomes[0].reason.startswith("bounded")
        assert all(count == 1 for count in inserts.values())
        assert engine.bounded == 0
    else:
        # Tied with the path through t, which avoids s_out and the new net
        assert outcomes[0].reason.startswith("bounded")
        assert len(bounded_lines(log, "c/D", buffer.name)) == 1
        assert all(count == 0 for count in inserts.values())
        assert engine.bounded == 1


# SHARED INPUT NET
STEP = master_name("BUFx2", "SL")
SHARED_PERIOD = 60.0


def scale_input_cap(monkeypatch, master, scale):
    """One master's input A at scale times its usual capacitance, for the fake timer and the
    parasitic model alike."""
    plain = test_engine.pin_cap

    def scaled(corner, name, pin):
        value = plain(corner, name, pin)
        return value * scale if name == master and pin == "A" else value

    monkeypatch.setattr(test_engine, "pin_cap", scaled)


def shared_net_block():
    """Failing endpoint capture/D reached from launch through d and then c or o, the two loads
    of d_out, the paths meeting at the dont-touch gate g and tied at the same slack."""
    block = Block(rows=4)
    block.register("launch", 0, 0)
    block.cell("d", master_name("BUFx2"), 20, 0)
    block.cell("c", master_name("BUFx2"), 40, 0)
    block.cell("o", master_name("BUFx2"), 40, 1)
    block.cell("g", master_name("AND2x2"), 60, 0, flags=("dont_touch",))
    block.register("capture", 100, 0)
    block.net("launch_q", ["launch/QN", "d/A"])
    block.net("d_out", ["d/Y", "c/A", "o/A"])
    block.net("c_out", ["c/Y", "g/A"])
    block.net("o_out", ["o/Y", "g/B"])
    block.net("g_out", ["g/Y", "capture/D"])
    block.clock()
    return block


def shared_net_engine(tmp_path):
    engine, pool, log = make_engine(tmp_path, shared_net_block(), {}, SHARED_PERIOD)
    paths = pool.workers[SLOW].q_paths("capture/D", "setup", BOUND_PATHS)["paths"]
    pins = [[point["pin"] for point in path["points"]] for path in paths]
    assert len(paths) == 2 and paths[1]["slack"] - paths[0]["slack"] < 0.5
    assert paths[0]["slack"] < -10.0
    assert "c/A" in pins[0] and "o/A" in pins[1]
    assert all("d/Y" in found and "c/Y" not in pins[1] for found in pins)
    engine.start()
    return engine, pool, log


def check_shared_net_step_is_refused(engine, pool, log):
    target = (SLOW, "capture/D")
    step = Candidate(f"swap c {STEP}", "swap", inst="c", master=STEP)
    outcomes = engine.evaluate("setup", target, [step], pass_name="setup", bound=bound_of(engine, *target))
    engine.close_open(None)

    # The path through o keeps its slack or loses some, so the step is never timed
    assert outcomes[0].reason.startswith("bounded")
    assert len(bounded_lines(log, "capture/D", step.name)) == 1
    assert all(count == 0 for count in reached(pool, f"eco::swap c {STEP}").values())
    assert engine.bounded == 1
    assert engine.trials == 0


@pytest.mark.parametrize("bound", ["on", "off"])
@pytest.mark.parametrize("scale", [1.0, 1.5])
def test_vt_step_on_a_shared_input_net_whose_capacitance_holds_is_refused_untimed(tmp_path, monkeypatch,
                                                                                  scale, bound):
    scale_input_cap(monkeypatch, STEP, scale)
    engine, pool, log = shared_net_engine(tmp_path)
    if bound == "on":
        check_shared_net_step_is_refused(engine, pool, log)
        return

    # Without the bound the step reaches every worker
    switch_off(engine)
    with pytest.raises(AssertionError):
        check_shared_net_step_is_refused(engine, pool, log)
    assert all(count == 1 for count in reached(pool, f"eco::swap c {STEP}").values())
    assert engine.bounded == 0


def test_vt_step_that_lowers_the_capacitance_of_a_shared_net_is_timed(tmp_path, monkeypatch):
    scale_input_cap(monkeypatch, STEP, 0.25)
    engine, pool, log = shared_net_engine(tmp_path)
    start = final_slack(pool, SLOW, "setup", "capture/D")
    target = (SLOW, "capture/D")
    step = Candidate(f"swap c {STEP}", "swap", inst="c", master=STEP)
    assert engine.choose("setup", target, [step], "setup", bound=bound_of(engine, *target))
    assert engine.bounded == 0
    assert not [line for line in log.getvalue().splitlines() if line.startswith("bounded")]
    assert all(count == 1 for count in reached(pool, f"eco::swap c {STEP}").values())
    assert engine.netlist.insts["c"].master == STEP

    # The lighter d_out speeds d, and with it the path through o: 2 x 0.75 fF at the slow corner
    assert final_slack(pool, SLOW, "setup", "capture/D") == pytest.approx(start + 1.5, abs=1e-6)


@pytest.mark.parametrize("scale", [1.0, 1.5, 0.25])
def test_fix_through_a_shared_net_has_the_same_outcome_with_the_bound_off(tmp_path, monkeypatch, scale):
    scale_input_cap(monkeypatch, STEP, scale)
    runs = {}
    for bound in (True, False):
        folder = tmp_path / str(bound)
        folder.mkdir()
        engine, pool, log = shared_net_engine(folder)
        if not bound:
            switch_off(engine)
        runs[bound] = (engine, pool, log, engine.fix_setup("capture/D", SLOW))
    engine, pool, log, commits = runs[True]
    plain, plain_pool, plain_log, plain_commits = runs[False]

    # LVT keeps the input capacitance, SLVT keeps it or lowers it with the scale
    lvt = f"swap c {master_name('BUFx2', 'L')}"
    slvt = f"swap c {STEP}"
    assert len(bounded_lines(log, "capture/D", lvt)) == 1
    assert all(count == 0 for count in reached(pool, f"eco::swap c {master_name('BUFx2', 'L')}").values())
    if scale < 1.0:
        assert not bounded_lines(log, "capture/D", slvt)
        assert all(count >= 1 for count in reached(pool, f"eco::swap c {STEP}").values())
    else:
        assert len(bounded_lines(log, "capture/D", slvt)) == 1
        assert all(count == 0 for count in reached(pool, f"eco::swap c {STEP}").values())

    # Steps of d lie on both paths and are timed either way
    assert all(count >= 1 for count in reached(pool, "eco::swap d ").values())
    assert report_edits(engine)["bounded_trials"] == engine.bounded >= 1

    # Same decisions with the bound off, which times every step of c
    assert plain.bounded == 0
    assert not [line for line in plain_log.getvalue().splitlines() if line.startswith("bounded")]
    assert all(count >= 1 for count in reached(plain_pool, "eco::swap c ").values())
    assert plain.trials > engine.trials
    assert commits == plain_commits >= 1
    assert engine.commits == plain.commits
    assert engine.changes.text() == plain.changes.text()
    assert final_slack(pool, SLOW, "setup", "capture/D") == final_slack(plain_pool, SLOW, "setup", "capture/D")


# CLOCK NET
def test_vt_step_of_a_register_on_the_clock_net_is_timed_beside_a_tied_path(tmp_path):
    block = parallel_block()
    add_register_flavors(block)
    engine, pool, log = vt_engine(tmp_path, block, {}, PARALLEL_PERIOD)
    paths = pool.workers[SLOW].q_paths("c/D", "setup", BOUND_PATHS)["paths"]
    assert [path["points"][0]["pin"] for path in paths] == ["a_launch/QN", "b_launch/QN"]
    assert paths[0]["slack"] == paths[1]["slack"] < -10.0
    engine.start()
    target = (SLOW, "c/D")
    register = master_name("DFFHQNx1", "SL")
    launch = Candidate(f"swap a_launch {register}", "swap", inst="a_launch", master=register)
    capture = Candidate(f"swap c {register}", "swap", inst="c", master=register)
    step = Candidate(f"swap s {STEP}", "swap", inst="s", master=STEP)
    bound = bound_of(engine, *target)
    outcomes = engine.evaluate("setup", target, [launch, capture, step], pass_name="setup", bound=bound)
    engine.close_open(None)

    # The step of s is refused, both register steps touch clk and are timed
    assert reason_of(outcomes, step.name).startswith("bounded")
    assert all(count == 0 for count in reached(pool, "eco::swap s ").values())
    for candidate in (launch, capture):
        assert not reason_of(outcomes, candidate.name).startswith("bounded")
        assert not bounded_lines(log, "c/D", candidate.name)
        assert all(count == 1 for count in reached(pool, f"eco::swap {candidate.inst} {register}").values())
    assert engine.bounded == 1
    assert engine.trials == 2

    # The launch step keeps the path from b_launch at its slack, so it gains nothing
    assert not next(outcome for outcome in outcomes if outcome.plan.candidate.name == launch.name).accepted

    # The path from b_launch avoids a_launch and every input net whose capacitance falls, so
    # only the clock net keeps the launch step timed
    plan = engine.plan(launch, engine.commits + 1)
    assert "clk" in plan.nets
    cells, strict = engine.bound_reach(plan, set(plan.nets))
    assert cells == {"a_launch"} and not strict
    clock = engine.netlist.nets["clk"]
    assert "clock" in clock.flags
    clock.flags.discard("clock")
    try:
        assert bound(plan) == pytest.approx(0.0, abs=1e-9)
    finally:
        clock.flags.add("clock")
    assert bound(plan) is None
