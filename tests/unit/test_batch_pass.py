import re

from teco.accept import Margins
from teco.setup_pass import SetupBatches

from test_engine import (FAST, ROW_HEIGHT, ROW_X, ROW_Y, SITE, SLOW, Block, FakeWorker, final_slack, hold_pair,
                         make_config, make_engine, master_name, setup_chain, tcl_split)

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
