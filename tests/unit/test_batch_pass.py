import re

from teco import batches, setup_pass
from teco.accept import Margins
from teco.batches import Verdict
from teco.setup_pass import SetupBatches

from test_engine import (CELLS, FAST, ROW_HEIGHT, ROW_X, ROW_Y, SETUP_TIME, SITE, SLOW, VT, Block, FakeWorker,
                         final_slack, hold_pair, make_config, make_engine, master_name, pin_cap, setup_chain,
                         tcl_split)

COUNTER_HOLD_MARGIN = 20.0
COUNTER_PERIOD = 125.0


# BLOCKS
def fill_rows(block):
    """Fixed taps on every free site, so that no cell can be inserted or grown."""
    taken = {}
    for inst in block.insts:
        row = (inst["y"] - ROW_Y) // ROW_HEIGHT
        first = (inst["x"] - ROW_X) // SITE
        taken.setdefault(row, set()).update(range(first, first + inst["width"] // SITE))
    count = 0
    for row in range(len(block.rows)):
        for site in range(block.sites):
            if site not in taken.get(row, set()):
                block.cell(f"tap{count}", master_name("TAPCELL"), site, row, status="FIXED")
                count += 1


def counter(bits=6, room=True):
    """A counter: bit k's register q_k feeds its own xor_k and the carry chain, and the carry into
    bit k feeds xor_k. The chain fails setup at the top bits, and each short path q_k -> xor_k ->
    q_k/D sits 0.6 ps over a hold margin of 20 ps, so a Vt step of xor_k takes it below."""
    block = Block(sites=160, rows=3)
    for bit in range(bits):
        block.register(f"q{bit}", 20 * bit, 0)
    carries = range(1, bits - 1)
    for bit in range(bits):
        block.cell(f"xor{bit}", master_name("AND2x2"), 5 * bit, 1)
    for bit in carries:
        block.cell(f"carry{bit}", master_name("AND2x2"), 5 * (bits + bit), 1)
    for bit in range(bits):
        pins = [f"q{bit}/QN", f"xor{bit}/A"]
        if bit in carries:
            pins.append(f"carry{bit}/B")
        if bit == 0:
            pins += ["carry1/A", "xor1/B"]
        block.net(f"q{bit}_out", pins)
        block.net(f"d{bit}", [f"xor{bit}/Y", f"q{bit}/D"])
    for bit in carries:
        pins = [f"carry{bit}/Y", f"xor{bit + 1}/B"]
        if bit + 1 in carries:
            pins.append(f"carry{bit + 1}/A")
        block.net(f"carry{bit}_out", pins)
    block.clock()
    if not room:
        fill_rows(block)
    return block


def counter_engine(tmp_path, room, bits=6):
    config = make_config(margins=Margins(hold_ps=COUNTER_HOLD_MARGIN), window_rows=3 if room else 0)
    return make_engine(tmp_path, counter(bits, room), {}, COUNTER_PERIOD, config=config)


def side_load_chain(room=True):
    """A failing chain launch -> x -> y -> z -> capture whose first cell x also drives the register
    h, so that launch -> x -> h/D is a short path, and one more failing chain."""
    block = Block(rows=3)
    block.register("launch", 0, 0)
    block.cell("x", master_name("BUFx2"), 24, 0)
    block.cell("y", master_name("BUFx2"), 36, 0)
    block.cell("z", master_name("BUFx2"), 48, 0)
    block.register("capture", 130, 0)
    block.register("h", 60, 1)
    block.net("launch_out", ["launch/QN", "x/A"])
    block.net("x_out", ["x/Y", "y/A", "h/D"])
    block.net("y_out", ["y/Y", "z/A"])
    block.net("z_out", ["z/Y", "capture/D"])
    setup_chain(block, "other", 3, 2)
    block.clock()
    if not room:
        fill_rows(block)
    return block


def side_load_engine(tmp_path, room, hold_over_margin, period=74.0):
    """The side-load chain with h's hold slack at the fast corner set to the margin plus the given
    amount, by the capture latency of h."""
    config = make_config(window_rows=3 if room else 0)
    probe_folder = tmp_path / "probe"
    probe_folder.mkdir(exist_ok=True)
    probe, probe_pool, _ = make_engine(probe_folder, side_load_chain(room), {}, period, config=config)
    latency = {"h": final_slack(probe_pool, FAST, "hold", "h/D") - Margins().hold_ps - hold_over_margin}
    engine, pool, log = make_engine(tmp_path, side_load_chain(room), latency, period, config=config)
    assert abs(final_slack(pool, FAST, "hold", "h/D") - Margins().hold_ps - hold_over_margin) < 1e-6
    return engine, pool, log


# OBSERVATION
def edit_groups(worker, committed_only=False):
    """Each transaction the worker saw that held an edit: its swaps {inst: master}, its inserted
    instance names and the command that closed it. With committed_only, only transactions under
    an identifier that was committed at some time (a batch tried again keeps its identifier)."""
    found = []
    group = None
    for line in worker.commands:
        words = tcl_split(line)
        if words[0] == "eco::begin":
            group = {"ident": words[1], "swaps": {}, "inserts": []}
        elif words[0] in ("eco::commit", "eco::undo"):
            if group["swaps"] or group["inserts"]:
                group["closed"] = words[0]
                found.append(group)
            group = None
        elif words[0] == "eco::swap":
            group["swaps"][words[1]] = words[2]
        elif words[0] == "eco::insert_buffer":
            group["inserts"].append(words[1])
    if committed_only:
        idents = {group["ident"] for group in found if group["closed"] == "eco::commit"}
        found = [group for group in found if group["ident"] in idents]
    return found


def hold_below_margin(engine, pool, margin):
    found = []
    for scene in engine.hold_scenes():
        for item in pool.workers[scene].q_endpoints("hold", 1000)["endpoints"]:
            if item["slack"] < margin:
                found.append((scene, item["pin"], round(item["slack"], 3)))
    return found


def watch_commits(engine, pool, margin):
    """Hold endpoints below the margin just after each commit, in commit order."""
    seen = []
    add = engine.changes.add

    def watched(ident, edits):
        seen.append((ident, hold_below_margin(engine, pool, margin)))
        return add(ident, edits)

    engine.changes.add = watched
    return seen


def flavor(master):
    return master.rsplit("_", 1)[1]


def setup_tns(pool, scene):
    return pool.workers[scene].q_summary()["tns_ps"]


# COUNTER
def test_counter_keeps_its_carry_steps_and_drops_only_the_xor_without_room(tmp_path):
    engine, pool, log = counter_engine(tmp_path, room=False)
    assert final_slack(pool, SLOW, "setup", "q5/D") < -20.0
    start = setup_tns(pool, SLOW)
    assert hold_below_margin(engine, pool, COUNTER_HOLD_MARGIN) == []
    seen = watch_commits(engine, pool, COUNTER_HOLD_MARGIN)
    engine.run()

    # The first batch held xor5 with the carry chain; xor5 alone left it
    groups = edit_groups(pool.workers[SLOW], committed_only=True)
    first = next(group for group in groups if "xor5" in group["swaps"])
    assert first["closed"] == "eco::undo"
    following = groups[groups.index(first) + 1]
    assert following["closed"] == "eco::commit"
    assert set(following["swaps"]) == set(first["swaps"]) - {"xor5"}
    assert {f"carry{bit}" for bit in range(1, 5)} <= set(following["swaps"])
    assert engine.batch_pass.removed_for_hold >= 1

    # The whole fan-in of q5/D never left: the carry steps stay committed
    masters = {name: inst.master for name, inst in engine.netlist.insts.items()}
    assert all(flavor(masters[f"carry{bit}"]) in ("L", "SL") for bit in range(1, 5))
    assert flavor(masters["xor5"]) == "R"
    assert "insert_buffer" not in engine.changes.text()
    assert setup_tns(pool, SLOW) > 0.5 * start

    # No hold debt after any commit
    assert seen and all(below == [] for _, below in seen)
    assert final_slack(pool, FAST, "hold", "q5/D") >= COUNTER_HOLD_MARGIN


def test_counter_xor_step_is_repaired_where_there_is_room(tmp_path):
    engine, pool, log = counter_engine(tmp_path, room=True)
    seen = watch_commits(engine, pool, COUNTER_HOLD_MARGIN)
    engine.run()

    # The repair went in with the batch, in one group of the change list
    text = engine.changes.text()
    groups = re.findall(r"^eco::begin \S+\n(.*?)^eco::commit$", text, re.M | re.S)
    with_xor = [group for group in groups if re.search(r"^eco::swap xor5 ", group, re.M)]
    assert with_xor
    batch = with_xor[0]
    assert re.search(r"^eco::insert_buffer \S+ HB\S+ ", batch, re.M)
    assert all(re.search(rf"^eco::swap carry{bit} ", batch, re.M) for bit in range(1, 5))
    assert any(repair["endpoint"] == "q5/D" for repair in engine.batch_pass.repairs)

    masters = {name: inst.master for name, inst in engine.netlist.insts.items()}
    assert all(flavor(masters[f"carry{bit}"]) in ("L", "SL") for bit in range(1, 5))
    assert seen and all(below == [] for _, below in seen)
    assert final_slack(pool, FAST, "hold", "q5/D") >= COUNTER_HOLD_MARGIN


# REPAIR WITHOUT ROOM
def test_batch_whose_repair_has_no_room_loses_only_its_short_path_member(tmp_path):
    engine, pool, log = side_load_engine(tmp_path, room=False, hold_over_margin=0.5)
    assert final_slack(pool, SLOW, "setup", "capture/D") < -10.0
    seen = watch_commits(engine, pool, Margins().hold_ps)
    engine.run()

    groups = edit_groups(pool.workers[SLOW], committed_only=True)
    first = next(group for group in groups if "x" in group["swaps"])
    assert {"x", "y", "z"} <= set(first["swaps"])
    assert first["closed"] == "eco::undo"
    following = groups[groups.index(first) + 1]
    assert set(following["swaps"]) == set(first["swaps"]) - {"x"}
    assert following["closed"] == "eco::commit"

    assert engine.netlist.insts["x"].master == master_name("BUFx2")
    assert flavor(engine.netlist.insts["y"].master) in ("L", "SL")
    assert "insert_buffer" not in engine.changes.text()
    assert seen and all(below == [] for _, below in seen)
    assert final_slack(pool, FAST, "hold", "h/D") >= Margins().hold_ps


# HOLD RESERVATION
def reservation_before_batches(tmp_path, monkeypatch, hold_over_margin):
    engine, pool, log = side_load_engine(tmp_path, room=True, hold_over_margin=hold_over_margin)
    assert hold_below_margin(engine, pool, Margins().hold_ps) == []
    found = []
    try_batch = SetupBatches.try_batch

    def first_batch(self, members, kind, step):
        if not found:
            found.append((engine.hold_reserve_area, engine.commits))
        return try_batch(self, members, kind, step)

    monkeypatch.setattr(SetupBatches, "try_batch", first_batch)
    engine.run()
    assert found, "no batch was tried"
    return found[0]


def test_start_above_the_margin_gets_a_reservation_for_the_debt_its_steps_make(tmp_path, monkeypatch):
    (tmp_path / "exposed").mkdir()
    (tmp_path / "clear").mkdir()
    exposed, commits = reservation_before_batches(tmp_path / "exposed", monkeypatch, 0.5)
    assert commits == 0
    assert exposed > 0.0

    # The same block with h far over the margin owes less
    clear, _ = reservation_before_batches(tmp_path / "clear", monkeypatch, 30.0)
    assert exposed > clear


# STOP RULE
class ModeWorker(FakeWorker):
    """A mode with its own clock period."""

    PERIODS = {"func": 90.0, "test": 84.0}

    def __init__(self, scene, dump, latency, period, **options):
        super().__init__(scene, dump, latency, self.PERIODS[scene.split(":")[0]], **options)


def two_mode_engine(tmp_path):
    block = Block(rows=6)
    for row in range(5):
        setup_chain(block, f"c{row}", 4 + row % 2, row)
    block.clock()
    scenes = [("func", "slow"), ("func", "fast"), ("test", "slow"), ("test", "fast")]
    config = make_config(sdc={"func": "", "test": ""}, scenes=scenes)
    engine, pool, log = make_engine(tmp_path, block, {}, 90.0, config=config)
    dump = block.build()
    pool.workers = {scene: ModeWorker(scene, dump, {}, 0.0) for scene in pool.workers}
    return engine, pool, log


def test_no_setup_edit_follows_the_goal_in_every_mode(tmp_path):
    engine, pool, log = two_mode_engine(tmp_path)
    modes = ["func:slow", "test:slow"]
    start = {scene: setup_tns(pool, scene) for scene in modes}
    assert all(value < -40.0 for value in start.values())
    assert start["test:slow"] < start["func:slow"]

    # Setup-corner TNS of every mode just before each commit
    before = []
    now = dict(start)
    add = engine.changes.add

    def watched(ident, edits):
        before.append((ident, dict(now)))
        now.update({scene: setup_tns(pool, scene) for scene in modes})
        return add(ident, edits)

    engine.changes.add = watched
    engine.run()

    setup_commits = set(re.findall(r"^commit (\S+) setup ", log.getvalue(), re.M))
    assert any(line.startswith("commit") and " setup batch " in line for line in log.getvalue().splitlines())
    checked = [(ident, values) for ident, values in before if str(ident) in setup_commits]
    assert checked
    for ident, values in checked:
        assert any(values[scene] < 0.2 * start[scene] for scene in modes), (ident, values)

    # Stopped by the goal, with failures left to it
    assert engine.setup_goal_met()
    assert all(now[scene] >= 0.2 * start[scene] for scene in modes)
    left = [item for item in engine.left if item["kind"] == "setup" and item["scene"] in modes]
    assert left and all(item["reason"] == "setup_goal" for item in left)


# DETERMINISM
def test_two_runs_with_batches_give_identical_change_lists(tmp_path):
    texts = []
    for attempt in range(2):
        folder = tmp_path / str(attempt)
        folder.mkdir()
        block = counter(8, room=True)
        hold_pair(block, "h1", "h2", row=2)
        block.clock()
        config = make_config(margins=Margins(hold_ps=COUNTER_HOLD_MARGIN))
        engine, pool, log = make_engine(folder, block, {"h2": 25.0}, 170.0, config=config)
        engine.run()
        assert engine.batch_pass.batches
        texts.append(engine.changes.text())
    assert texts[0] == texts[1]
    groups = re.findall(r"^eco::begin \S+\n(.*?)^eco::commit$", texts[0], re.M | re.S)
    assert any(group.count("eco::swap") >= 2 for group in groups)


# BATCH RECORDS
def record_tries(monkeypatch):
    """Members, kind and verdict of every batch timed, in order."""
    tries = []
    try_batch = SetupBatches.try_batch

    def recorded(self, members, kind, step):
        entry = {"kind": kind, "members": list(members)}
        tries.append(entry)
        verdict = try_batch(self, members, kind, step)
        entry["accepted"] = verdict.accepted
        return verdict

    monkeypatch.setattr(SetupBatches, "try_batch", recorded)
    return tries


def judge_by_members(monkeypatch, tries, rule):
    """The batch rule replaced by rule(members, judge), where judge() gives the real verdict."""
    judge = batches.judge_batch

    def judged(*args, **kwargs):
        return rule(tries[-1]["members"], lambda: judge(*args, **kwargs))

    monkeypatch.setattr(batches, "judge_batch", judged)


def vt_only(monkeypatch):
    monkeypatch.setattr(SetupBatches, "size_step", lambda self: None)


def size_only(monkeypatch):
    monkeypatch.setattr(SetupBatches, "vt_step", lambda self: None)


def no_search(monkeypatch):
    from teco.engine import Engine
    monkeypatch.setattr(Engine, "path_search", lambda self: 0)


def kind_of(tries, kind):
    return [entry for entry in tries if entry["kind"] == kind]


def cone_slacks(pool, scene, guard):
    return {name.split("/")[0]: slack for name, slack in pool.workers[scene].q_survey(str(guard))["pins"].items()}


# CULPRITS
def side_member_block():
    """launch -> a -> b0 -> b1 -> b2 -> capture, and a -> s -> s0 -> s1 -> other. s loads a's
    output net, which lies in the fan-in of capture/D, though s itself does not."""
    block = Block(rows=3)
    buffer = master_name("BUFx2")
    block.register("launch", 0, 0)
    block.cell("a", buffer, 24, 0)
    for index in range(3):
        block.cell(f"b{index}", buffer, 36 + 12 * index, 0)
    block.register("capture", 130, 0)
    block.cell("s", buffer, 24, 1)
    for index in range(2):
        block.cell(f"s{index}", buffer, 36 + 12 * index, 1)
    block.register("other", 130, 1)
    block.net("launch_out", ["launch/QN", "a/A"])
    block.net("a_out", ["a/Y", "b0/A", "s/A"])
    block.net("b0_out", ["b0/Y", "b1/A"])
    block.net("b1_out", ["b1/Y", "b2/A"])
    block.net("b2_out", ["b2/Y", "capture/D"])
    block.net("s_out", ["s/Y", "s0/A"])
    block.net("s0_out", ["s0/Y", "s1/A"])
    block.net("s1_out", ["s1/Y", "other/D"])
    block.clock()
    return block


def test_member_loading_a_net_of_the_culprits_fan_in_is_dropped(tmp_path, monkeypatch):
    engine, pool, log = make_engine(tmp_path, side_member_block(), {}, 80.0)
    assert final_slack(pool, SLOW, "setup", "capture/D") < -10.0
    assert final_slack(pool, SLOW, "setup", "other/D") < -10.0
    tries = record_tries(monkeypatch)
    refused = []

    def rule(members, judge):
        if not refused:
            refused.append(list(members))
            return Verdict(False, "setup_wns test", culprits={(SLOW, "setup", "capture/D"): "setup_wns"})
        return judge()

    judge_by_members(monkeypatch, tries, rule)
    vt_only(monkeypatch)
    engine.run()

    vt = kind_of(tries, "vt")
    assert {"a", "b0", "b1", "b2", "s", "s0", "s1"} <= set(vt[0]["members"])
    assert not vt[0]["accepted"]

    # a, b0, b1 and b2 lie in the fan-in; s loads a_out; s0 and s1 touch neither
    assert set(vt[1]["members"]) == set(vt[0]["members"]) - {"a", "b0", "b1", "b2", "s"}
    assert {"s0", "s1"} <= set(vt[1]["members"])


def test_members_on_the_net_and_in_the_fan_in_of_a_pin_over_a_limit_are_dropped(tmp_path, monkeypatch):
    engine, pool, log = make_engine(tmp_path, side_member_block(), {}, 80.0)
    tries = record_tries(monkeypatch)
    refused = []

    # b1/Y over its slew limit, named as the timer's DRV table names it
    def rule(members, judge):
        if not refused:
            refused.append(list(members))
            return Verdict(False, "drv test", culprits={(SLOW, "drv", "slew b1/Y"): "drv"})
        return judge()

    judge_by_members(monkeypatch, tries, rule)
    vt_only(monkeypatch)
    engine.run()

    # b1 and b2 are on its net, a, b0 and b1 in its fan-in, and s loads a_out
    vt = kind_of(tries, "vt")
    assert {"a", "b0", "b1", "b2", "s", "s0", "s1"} <= set(vt[0]["members"])
    again = set(vt[1]["members"]) if len(vt) > 1 else set()
    assert again == set(vt[0]["members"]) - {"a", "b0", "b1", "b2", "s"}


# VT WINDOWS
def test_vt_windows_stop_at_zero_and_leave_the_guard_band_alone(tmp_path, monkeypatch):
    guard = 10.0
    block = Block(rows=3)
    setup_chain(block, "f", 4, 0)
    setup_chain(block, "g", 2, 1)
    block.clock()
    config = make_config(margins=Margins(setup_guard_ps=guard))
    engine, pool, log = make_engine(tmp_path, block, {}, 74.2, config=config)

    # g's cells are in the cone, between zero and the guard
    cone = cone_slacks(pool, SLOW, guard)
    assert all(0.0 < cone[name] < guard for name in ("g_0", "g_1"))
    assert all(cone[f"f_{index}"] < -20.0 for index in range(4))

    tries = record_tries(monkeypatch)
    vt_only(monkeypatch)
    engine.run()

    vt = kind_of(tries, "vt")
    assert any(entry["accepted"] and {"f_0", "f_3"} <= set(entry["members"]) for entry in vt)
    assert all(not {"g_0", "g_1"} & set(entry["members"]) for entry in vt)


# REGISTERS
class FlavoredBlock(Block):
    """Registers in every flavor."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        for name in ("L", "SL"):
            self.add_master(master_name("DFFHQNx1", name), "DFFHQNx1", CELLS["DFFHQNx1"][0])


class FlavoredWorker(FakeWorker):
    """A faster register flavor has a shorter setup time."""

    def required(self, node):
        setup, hold = super().required(node)
        inst, _ = node
        if inst is not None and self.is_register(inst):
            setup += SETUP_TIME * self.factor * (1.0 - VT[self.base(inst)[1]])
        return setup, hold


def test_capturing_register_of_a_failing_endpoint_takes_a_vt_step(tmp_path, monkeypatch):
    block = FlavoredBlock(rows=3)
    setup_chain(block, "f", 2, 0)
    block.register("after", 60, 1)
    block.net("f_capture_out", ["f_capture/QN", "after/D"])
    block.clock()
    period = 60.0
    engine, pool, log = make_engine(tmp_path, block, {}, period)
    dump = block.build()
    pool.workers = {scene: FlavoredWorker(scene, dump, {}, period) for scene in pool.workers}

    # The endpoint fails, while the register's own output has room
    assert final_slack(pool, SLOW, "setup", "f_capture/D") < -5.0
    assert pool.workers[SLOW].q_pins("f_capture/QN")["pins"]["f_capture/QN"]["setup"] > 20.0

    tries = record_tries(monkeypatch)
    vt_only(monkeypatch)
    engine.run()

    vt = kind_of(tries, "vt")
    assert any(entry["accepted"] and "f_capture" in entry["members"] for entry in vt)
    assert flavor(engine.netlist.insts["f_capture"].master) in ("L", "SL")


# SECOND SWEEP
def test_second_sweep_tries_dropped_members_again_but_not_those_left(tmp_path, monkeypatch):
    # c fails far worse, so it alone fills the first window; a and b come in the last
    block = Block(rows=3)
    setup_chain(block, "a", 3, 0)
    setup_chain(block, "b", 3, 1)
    setup_chain(block, "c", 6, 2)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {}, 80.0)
    cone = cone_slacks(pool, SLOW, Margins().setup_guard_ps)
    assert cone["c_0"] < -50.0 and -10.0 < cone["a_0"] < 0.0 and -10.0 < cone["b_0"] < 0.0
    chain_c = {f"c_{index}" for index in range(6)}

    # Any batch with c is refused with no culprit, so c is split and left at the smallest size;
    # the first batch with a is refused for a_capture/D, which names every cell of a
    tries = record_tries(monkeypatch)
    poisoned = []

    def rule(members, judge):
        if chain_c & set(members):
            return Verdict(False, "gain 0.00 ps of setup TNS")
        if "a_0" in members and not poisoned:
            poisoned.append(list(members))
            return Verdict(False, "setup_wns test", culprits={(SLOW, "setup", "a_capture/D"): "setup_wns"})
        return judge()

    judge_by_members(monkeypatch, tries, rule)
    vt_only(monkeypatch)
    engine.run()

    vt = kind_of(tries, "vt")
    assert set(vt[0]["members"]) == chain_c and not vt[0]["accepted"]
    assert all(not chain_c & set(entry["members"]) for entry in vt[1:])

    # a_1 and a_2 left for a_0's culprit, and came back once the windows were swept again
    dropped = next(index for index, entry in enumerate(vt) if entry["members"] == poisoned[0])
    assert not {"a_0", "a_1", "a_2"} & set(vt[dropped + 1]["members"])
    assert vt[dropped + 1]["accepted"]
    again = [entry for entry in vt[dropped + 2:] if {"a_1", "a_2"} <= set(entry["members"])]
    assert again and again[0]["accepted"]
    assert all(flavor(engine.netlist.insts[f"a_{index}"].master) in ("L", "SL") for index in range(3))


# SIZE STEP
def fanout_block():
    """launch -> d -> x0..x7 -> capture0..capture7: d's output net carries eight failing paths."""
    block = Block(rows=6)
    buffer = master_name("BUFx2")
    block.register("launch", 0, 0)
    block.cell("d", buffer, 40, 0)
    for index in range(8):
        block.cell(f"x{index}", buffer, 30 + 10 * (index % 4), 1 + index // 4)
        block.register(f"capture{index}", 40 * (index % 4), 3 + index // 4)
    block.net("launch_out", ["launch/QN", "d/A"])
    block.net("d_out", ["d/Y"] + [f"x{index}/A" for index in range(8)])
    for index in range(8):
        block.net(f"x{index}_out", [f"x{index}/Y", f"capture{index}/D"])
    block.clock()
    return block


def stage_delay(pool, scene, inst, source):
    cells = pool.workers[scene].q_cells(f"{inst}/Y")["cells"][f"{inst}/Y"]
    return cells["late"] - cells["inputs"][source]["late"]


def test_size_step_leaves_out_a_cell_whose_upstream_loss_exceeds_its_gain(tmp_path, monkeypatch):
    engine, pool, log = make_engine(tmp_path, fanout_block(), {}, 70.0)
    assert all(final_slack(pool, SLOW, "setup", f"capture{index}/D") < -5.0 for index in range(8))
    corner = engine.config.setup_corner

    # x0's step: the rise of d_out's capacitance, as a share, times d's stage delay and the eight
    # failing endpoints behind d, against x0's own stage delay and its one endpoint
    engine.start()
    rise = pin_cap(corner, master_name("BUFx4"), "A") - pin_cap(corner, master_name("BUFx2"), "A")
    share = rise / engine.parasitics.net_cap("d_out", corner)
    loss = share * stage_delay(pool, SLOW, "d", "A") * 8
    assert loss > 1.5 * stage_delay(pool, SLOW, "x0", "A") * 1

    # d's own step loads the launch register, but d has eight endpoints behind it
    share = rise / engine.parasitics.net_cap("launch_out", corner)
    launch = pool.workers[SLOW].q_cells("launch/QN")["cells"]["launch/QN"]
    loss = share * (launch["late"] - launch["inputs"]["CLK"]["late"]) * 8
    assert loss < stage_delay(pool, SLOW, "d", "A") * 8

    engine, pool, log = make_engine(tmp_path, fanout_block(), {}, 70.0)
    tries = record_tries(monkeypatch)
    size_only(monkeypatch)
    engine.run()

    size = kind_of(tries, "size")
    assert size and "d" in size[0]["members"]
    crowd = {f"x{index}" for index in range(8)}
    assert all(not crowd & set(entry["members"]) for entry in size)


def wide_block(chains=100):
    """Independent chains launch -> b -> x -> capture, seven to a row. Each net carries one load,
    so the size steps of b and x pay for what they cost their drivers."""
    rows = (chains + 6) // 7
    block = Block(sites=400, rows=rows + 1)
    for index in range(chains):
        row, slot = divmod(index, 7)
        base = 57 * slot
        block.register(f"launch{index}", base, row)
        block.cell(f"b{index}", master_name("BUFx2"), base + 22, row)
        block.cell(f"x{index}", master_name("AND2x2"), base + 28, row)
        block.register(f"capture{index}", base + 36, row)
        block.net(f"l{index}", [f"launch{index}/QN", f"b{index}/A"])
        block.net(f"m{index}", [f"b{index}/Y", f"x{index}/A"])
        block.net(f"n{index}", [f"x{index}/Y", f"capture{index}/D"])
    block.clock()
    return block


WIDE_PERIOD = 65.0


def test_size_step_ends_after_two_barren_batches(tmp_path, monkeypatch):
    engine, pool, log = make_engine(tmp_path, wide_block(), {}, WIDE_PERIOD)
    assert final_slack(pool, SLOW, "setup", "capture0/D") < -5.0
    tries = record_tries(monkeypatch)
    judge_by_members(monkeypatch, tries, lambda members, judge: Verdict(False, "gain 0.00 ps of setup TNS"))
    size_only(monkeypatch)
    no_search(monkeypatch)
    calls = []
    split = batches.drop_then_split

    def counted(members, *args, **kwargs):
        calls.append(list(members))
        return split(members, *args, **kwargs)

    monkeypatch.setattr(batches, "drop_then_split", counted)
    engine.run()

    # Two batches of 64, though 72 more cells were left to try and the re-times allowed more
    size = kind_of(tries, "size")
    assert len(calls) == 2 and all(len(members) == 64 for members in calls)
    assert not any(entry["accepted"] for entry in size)
    tried = {member for entry in size for member in entry["members"]}
    cells = {f"{name}{index}" for name in "bx" for index in range(100)}
    assert len(cells - tried) == 72
    assert len(size) + 2 < setup_pass.SIZE_RETIMES


def test_vt_and_size_steps_keep_to_their_re_time_budgets(tmp_path, monkeypatch):
    engine, pool, log = make_engine(tmp_path, wide_block(), {}, WIDE_PERIOD)
    tries = record_tries(monkeypatch)

    # Only batches of eight or fewer pass, so every larger batch is split
    def rule(members, judge):
        if len(members) > 8:
            return Verdict(False, "gain 0.00 ps of setup TNS")
        return Verdict(True, "gain 1.00", 1.0)

    judge_by_members(monkeypatch, tries, rule)
    worker = pool.workers[SLOW]
    spans = {}

    def watched(name):
        step = getattr(SetupBatches, name)

        def run(self):
            begun = len(worker.commands)
            step(self)
            spans[name] = worker.commands[begun:]

        monkeypatch.setattr(SetupBatches, name, run)

    watched("vt_step")
    watched("size_step")
    no_search(monkeypatch)
    engine.run()

    # Every timing reads every endpoint
    timings = {name: sum(1 for line in lines if line.startswith("q::endpoints setup"))
               for name, lines in spans.items()}
    assert 15 <= timings["vt_step"] <= 20
    assert 30 <= timings["size_step"] <= 40

    # Size batches were timed once after their nets took the extracted reduction
    settled = 0
    last = None
    for line in spans["size_step"]:
        words = tcl_split(line)
        if words[0] == "eco::begin":
            last = words[1]
        elif words[0] == "q::endpoints" and words[1] == "setup":
            settled += last == "restore"
            last = None
    assert settled >= 2
