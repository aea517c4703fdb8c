import copy
import re

from teco import report
from teco.accept import Margins
from teco.engine import Candidate

from test_engine import (CLOCK_TO_Q, FAST, SETUP_TIME, SITE, SLOW, VT, Block, FakeWorker, cell_of, final_slack,
                         make_config, make_engine, master_name, search_only, setup_chain, tcl_split)

REGISTER = master_name("DFFHQNx1")


# REGISTER FLAVORS
class VtWorker(FakeWorker):
    """Fake timer whose registers launch and capture faster in a faster flavor, and whose paths
    name their start and end points as the worker does."""

    def arrival(self, node, memo):
        inst, pin = node
        if inst is not None and self.is_register(inst) and pin == "QN":
            if node not in memo:
                launch = self.latency.get(inst, 0.0) + CLOCK_TO_Q * self.factor * VT[self.base(inst)[1]]
                memo[node] = (launch, launch)
            return memo[node]
        return super().arrival(node, memo)

    def required(self, node):
        setup, hold = super().required(node)
        inst, _ = node
        if inst is None:
            return setup, hold
        return setup + SETUP_TIME * self.factor * (1.0 - VT[self.base(inst)[1]]), hold

    def q_paths(self, pin, kind, count):
        reply = super().q_paths(pin, kind, count)
        for path in reply["paths"]:
            first = self.split(path["points"][0]["pin"])
            path["endpoint"] = pin
            path["startpoint"] = f"{first[0]}/CLK" if self.is_register(first[0]) else path["points"][0]["pin"]
        return reply


def add_register_flavors(block, width_sites=None, shift_pins=0):
    for flavor in ("L", "SL"):
        entry = copy.deepcopy(block.masters[REGISTER])
        if width_sites is not None:
            entry["width"] = width_sites * SITE
        for pin in entry["pins"].values():
            pin["shapes"] = [[layer, x0 + shift_pins, y0, x1 + shift_pins, y1] for layer, x0, y0, x1, y1 in pin["shapes"]]
        block.masters[master_name("DFFHQNx1", flavor)] = entry


def vt_engine(tmp_path, block, latency, period, config=None):
    engine, pool, log = make_engine(tmp_path, block, latency, period, config=config)
    dump = block.build()
    pool.workers = {scene: VtWorker(scene, dump, latency, period) for scene in pool.workers}
    return engine, pool, log


def register_edits(engine, names):
    """Change-list lines that touch the given registers."""
    return [line for line in engine.changes.text().splitlines()
            if line.startswith("eco::") and len(tcl_split(line)) > 1 and tcl_split(line)[1] in names]


def transactions(worker, edit):
    """Transactions the worker saw whose edits include the given line."""
    found = 0
    group = None
    for line in worker.commands:
        if line.startswith("eco::begin"):
            group = []
        elif line in ("eco::undo", "eco::commit"):
            found += group is not None and edit in group
            group = None
        elif group is not None:
            group.append(line)
    return found


# REGISTER VT STEPS
def test_launching_and_capturing_registers_take_a_vt_step_in_place(tmp_path, monkeypatch):
    search_only(monkeypatch)
    block = Block()
    setup_chain(block, "a", 0, 0)
    add_register_flavors(block)
    block.clock()
    engine, pool, log = vt_engine(tmp_path, block, {}, 25.0)
    assert final_slack(pool, SLOW, "setup", "a_capture/D") < -8.0
    places = {name: (inst["x"], inst["y"]) for name, inst in pool.workers[SLOW].state["insts"].items()}
    engine.run()

    # Both registers stepped to SLVT, launch first since it gains most
    edits = register_edits(engine, {"a_launch", "a_capture"})
    assert edits == [f"eco::swap a_launch {master_name('DFFHQNx1', 'SL')}",
                     f"eco::swap a_capture {master_name('DFFHQNx1', 'SL')}"]
    assert engine.pass_counts["setup"]["commits"] == 2
    assert engine.edit_counts["swap"] == 2 and engine.edit_counts["resize"] == engine.edit_counts["move"] == 0
    assert final_slack(pool, SLOW, "setup", "a_capture/D") > 0.0

    # Same places, and no net annotated again (the clock net least of all)
    for worker in pool.workers.values():
        assert worker.state["insts"]["a_launch"]["master"] == master_name("DFFHQNx1", "SL")
        assert all((inst["x"], inst["y"]) == places[name] for name, inst in worker.state["insts"].items())
        assert not any(line.startswith("eco::parasitics") for line in worker.commands)
    assert engine.placement.check() == []
    assert not engine.parasitics.touched


def test_registers_are_never_resized_or_moved(tmp_path, monkeypatch):
    search_only(monkeypatch)
    block = Block(sites=60, rows=2)

    # Launch, three buffers and capture abut, so an upsize must push its neighbors
    block.register("r_launch", 0, 0)
    previous = "r_launch/QN"
    for index in range(3):
        block.cell(f"r_{index}", master_name("BUFx2"), 20 + 4 * index, 0)
        block.net(f"r_n{index}", [previous, f"r_{index}/A"])
        previous = f"r_{index}/Y"
    block.register("r_capture", 34, 0)
    block.net("r_n3", [previous, "r_capture/D"])
    add_register_flavors(block)

    # A larger register the engine could pick if it resized registers
    block.add_master("DFFHQNx2_ASAP7_75t_R", "DFFHQNx2", 24)

    # BUF has no faster flavor here, so the buffers can only grow
    block.masters = {name: master for name, master in block.masters.items()
                     if not (name.startswith("BUF") and not name.endswith("_R"))}
    block.clock()
    engine, pool, log = vt_engine(tmp_path, block, {}, 60.0)
    assert final_slack(pool, SLOW, "setup", "r_capture/D") < -20.0
    engine.run()

    # Registers stepped in place while a buffer grew and pushed its neighbors
    edits = register_edits(engine, {"r_launch", "r_capture"})
    assert edits and all(re.fullmatch(r"eco::swap r_(launch|capture) DFFHQNx1_ASAP7_75t_(L|SL)", line)
                         for line in edits)
    assert engine.edit_counts["resize"] >= 1 and engine.edit_counts["move"] >= 1
    trials = [line for line in log.getvalue().splitlines() if line.startswith("trial")]
    assert not any(re.search(r"\bresize r_(launch|capture) ", line) for line in trials)
    for name, site in (("r_launch", 0), ("r_capture", 34)):
        inst = engine.netlist.insts[name]
        assert (inst.x, inst.y) == (1080 + site * SITE, 1080)
        assert engine.library.width(inst.master) == 20 * SITE
    assert engine.placement.check() == []


def test_register_whose_flavors_differ_in_pin_shapes_or_width_gets_no_candidate(tmp_path):
    path = {"startpoint": "a_launch/CLK", "endpoint": "a_capture/D", "points": []}
    found = {}
    for case, options in (("same", {}), ("shapes", {"shift_pins": 8}), ("width", {"width_sites": 21})):
        block = Block()
        setup_chain(block, "a", 0, 0)
        add_register_flavors(block, **options)
        block.clock()
        folder = tmp_path / case
        folder.mkdir()
        engine, pool, log = vt_engine(folder, block, {}, 25.0)
        found[case] = sorted(candidate.name for candidate in engine.register_candidates(path))
        if case != "same":
            engine.run()
            assert engine.commits == 0
            assert not any(line.startswith("eco::swap") for line in pool.workers[SLOW].commands)
    assert found["same"] == sorted(f"swap {inst} {master_name('DFFHQNx1', flavor)}"
                                   for inst in ("a_launch", "a_capture") for flavor in ("L", "SL"))
    assert found["shapes"] == [] and found["width"] == []


# TRIAL CACHE
def shared_pair_block():
    """Two failing endpoints whose worst paths share the buffer s and tie with a path that
    misses it, so no edit of s gains on either, and one more failing chain."""
    block = Block(rows=6)
    block.register("a_launch", 0, 0)
    block.cell("s", master_name("BUFx2"), 30, 0)
    block.net("a_q", ["a_launch/QN", "s/A"])
    for index in (1, 2):
        row = index
        block.register(f"b{index}", 0, row)
        block.cell(f"t{index}", master_name("BUFx2"), 30, row)
        block.cell(f"d{index}", master_name("BUFx2"), 40, row)
        block.cell(f"g{index}", master_name("AND2x2"), 60, row, flags=("dont_touch",))
        block.register(f"c{index}", 100, row)
        block.net(f"b{index}_q", [f"b{index}/QN", f"t{index}/A"])
        block.net(f"t{index}_out", [f"t{index}/Y", f"g{index}/B", f"d{index}/A"])
        block.net(f"g{index}_out", [f"g{index}/Y", f"c{index}/D"])
    block.net("s_out", ["s/Y", "g1/A", "g2/A"])
    setup_chain(block, "z", 3, 4)
    block.clock()
    return block


def test_candidate_tried_before_is_judged_from_its_trial_while_nothing_near_it_changes(tmp_path):
    engine, pool, log = make_engine(tmp_path, shared_pair_block(), {}, 60.0)
    # The parallel-path bound would refuse the edit of s untimed; here its trial is wanted
    engine.path_bound = lambda paths: None
    for endpoint in ("c1/D", "c2/D", "z_capture/D"):
        assert final_slack(pool, SLOW, "setup", endpoint) < -5.0
    engine.start()
    master = master_name("BUFx2", "SL")
    edit = f"eco::swap s {master}"
    name = f"swap s {master}"

    def lines(prefix):
        return [line for line in log.getvalue().splitlines() if line.startswith(prefix) and f"| {name} |" in line]

    # First endpoint times it, the second judges it from that trial
    assert not engine.fix_setup("c1/D", SLOW)
    trials = engine.trials
    assert not engine.fix_setup("c2/D", SLOW)
    assert engine.trials == trials
    for worker in pool.workers.values():
        assert transactions(worker, edit) == 1
    assert len(lines("trial")) == 1 and " c1/D " in lines("trial")[0]
    assert len(lines("projected")) == 1 and " c2/D " in lines("projected")[0]

    # A commit elsewhere leaves its nets and cells alone, so the trial still stands
    assert engine.fix_setup("z_capture/D", SLOW)
    assert engine.commits >= 1
    assert not engine.fix_setup("c1/D", SLOW)
    for worker in pool.workers.values():
        assert transactions(worker, edit) == 1
    assert len(lines("projected")) == 2

    # Once a cell on its nets has moved, the trial no longer stands
    cell = engine.netlist.insts["s"]
    engine.netlist.begin()
    engine.netlist.move("s", cell.x + SITE, cell.y, cell.orient)
    candidate = Candidate(name, "swap", inst="s", master=master)
    assert not engine.projected_rejection(candidate, (SLOW, "c1/D"))
    assert name not in engine.projections
    engine.netlist.rollback()

    # Report counts
    engine.final = engine.refresh()
    engine.explain()
    edits = report.build(engine, {"total": 0.0}, {})["edits"]
    cached = [line for line in log.getvalue().splitlines() if line.startswith("trial") and line.endswith("(cached)")]
    assert edits["cached_trials"] == engine.cache_hits == len(cached)
    assert edits["trials"] == engine.trials


# RANKING
def test_setup_candidates_rank_by_guarded_tns_over_their_cone(tmp_path, monkeypatch):
    search_only(monkeypatch)
    block = Block(rows=6)

    # Slow cell a only on the target's path, fast cell b shared with four failing endpoints
    block.register("launch", 0, 0)
    block.cell("b", master_name("BUFx8"), 30, 0)
    block.cell("a", master_name("HB2xp67"), 50, 0)
    block.register("target", 100, 0)
    block.net("launch_q", ["launch/QN", "b/A"])
    block.net("a_out", ["a/Y", "target/D"])
    sides = []
    for index in range(4):
        name = f"side{index}"
        block.register(name, 40 + 60 * (index % 2), 1 + index // 2)
        sides.append(f"{name}/D")
    block.net("b_out", ["b/Y", "a/A"] + sides)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {}, 46.0)
    for endpoint in sides:
        assert -6.0 < final_slack(pool, SLOW, "setup", endpoint) < -5.0
    assert final_slack(pool, SLOW, "setup", "target/D") < -50.0
    engine.run()

    # a gains more on the target, b more guarded TNS, and b is committed
    figures = {}
    for line in log.getvalue().splitlines():
        found = re.match(r"trial 1 setup func:slow target/D \| (swap [ab] \S+) \| gain (\S+) rank (\S+)", line)
        if found:
            figures[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    swap_a = f"swap a {master_name('HB2xp67', 'SL')}"
    swap_b = f"swap b {master_name('BUFx8', 'SL')}"
    assert figures[swap_a][0] > 2.0 * figures[swap_b][0]
    assert figures[swap_b][1] > figures[swap_a][1]
    assert abs(figures[swap_b][1] - 5 * figures[swap_b][0]) < 0.05
    commits = [line for line in log.getvalue().splitlines() if line.startswith("commit")]
    assert commits[0].startswith(f"commit 1 setup {swap_b} ")


# GUARD BAND
def guard_band_run(tmp_path, start_slack):
    """A shared AND2 upsize gains on sixteen failing endpoints and slows the side endpoint
    side/D, which starts at the given setup slack, by about 6 ps."""
    def build():
        block = Block(rows=6)
        block.register("launch", 0, 0)
        block.cell("drive", master_name("HB1xp67"), 25, 0, flags=("dont_touch",))
        block.cell("u", master_name("AND2x2"), 40, 0)
        block.register("side", 130, 0)
        block.net("launch_q", ["launch/QN", "drive/A"])
        block.net("shared", ["drive/Y", "u/A", "side/D"])
        loads = []
        for index in range(16):
            name = f"capture{index}"
            block.register(name, 40 * (index % 4), 1 + index // 4)
            loads.append(f"{name}/D")
        block.net("u_out", ["u/Y"] + loads)
        block.clock()

        # AND2 has no faster flavor here, so the upsize is the one candidate
        block.masters = {name: master for name, master in block.masters.items()
                         if not (name.startswith("AND2") and not name.endswith("_R"))}
        return block

    # Worsening tolerance opened, so that only the floor of zero can reject the side endpoint
    config = make_config(margins=Margins(worsen_ps=10.0))
    probe, probe_pool, _ = make_engine(tmp_path, build(), {}, 100.0, config=config)
    latency = {"side": start_slack - final_slack(probe_pool, SLOW, "setup", "side/D")}
    engine, pool, log = make_engine(tmp_path, build(), latency, 100.0, config=config)
    assert abs(final_slack(pool, SLOW, "setup", "side/D") - start_slack) < 1e-6
    start = {endpoint: final_slack(pool, SLOW, "setup", f"capture{endpoint}/D") for endpoint in range(16)}
    assert max(start.values()) < -10.0
    engine.run()
    return engine, pool, log


def test_setup_edit_may_move_a_passing_endpoint_into_the_guard_band_but_not_below_zero(tmp_path):
    resize = f"resize u {master_name('AND2x4')}"
    (tmp_path / "band").mkdir()
    (tmp_path / "zero").mkdir()

    # From 8 ps into the band: the guarded TNS falls, so it is committed
    engine, pool, log = guard_band_run(tmp_path / "band", 8.0)
    assert engine.netlist.insts["u"].master == master_name("AND2x4")
    assert any(line.startswith(f"commit 1 setup {resize} ") for line in log.getvalue().splitlines())
    side = final_slack(pool, SLOW, "setup", "side/D")
    assert 0.0 <= side < Margins().setup_guard_ps
    assert side < 8.0 - 5.0

    # The guarded TNS weighs the side endpoint's loss in the band against the sixteen gains
    found = re.search(rf"\| {resize} \| gain (\S+) rank (\S+) ", log.getvalue())
    gain, guarded = float(found.group(1)), float(found.group(2))
    assert abs(guarded - (16 * gain - (Margins().setup_guard_ps - side))) < 0.05

    # From 5.5 ps the same edit ends below zero and is rejected
    engine, pool, log = guard_band_run(tmp_path / "zero", 5.5)
    assert engine.commits == 0
    assert engine.netlist.insts["u"].master == master_name("AND2x2")
    trials = [line for line in log.getvalue().splitlines() if line.startswith("trial") and f"| {resize} |" in line]
    assert trials and all(re.search(r"reject new setup violation func:slow side/D 5\.50 -> -0\.\d+", line)
                          for line in trials)
    assert abs(final_slack(pool, SLOW, "setup", "side/D") - 5.5) < 1e-6


# VT STEPS BEFORE RESIZES AND BUFFERS
def attempts(worker, since, masters):
    """Edit transactions the worker saw from the given command on, each as its kind (vt, resize
    or insert) and how it closed. A swap is a Vt step when it keeps the cell's size."""
    found = []
    masters = dict(masters)
    group = None
    for line in worker.commands[since:]:
        words = tcl_split(line)
        if words[0] == "eco::begin":
            group = []
        elif words[0] in ("eco::undo", "eco::commit"):
            kinds = {kind for kind, _ in group}
            # Annotation restores come as transactions of their own, with no edit
            if kinds:
                found.append(("insert" if "insert" in kinds else "resize" if "resize" in kinds else "vt", words[0]))
            if words[0] == "eco::commit":
                masters.update(edit for kind, edit in group if edit)
            group = None
        elif words[0] == "eco::swap":
            inst, master = words[1], words[2]
            kind = "vt" if cell_of(master)[0] == cell_of(masters[inst])[0] else "resize"
            group.append((kind, (inst, master)))
        elif words[0] == "eco::insert_buffer":
            group.append(("insert", None))
    return found


def masters_of(worker):
    return {name: inst["master"] for name, inst in worker.state["insts"].items()}


def isolated_chain(flavor):
    """A failing chain whose first net also feeds two registers with room to spare, so the
    endpoint has Vt steps (unless every cell is SLVT), resizes and a buffer to isolate them."""
    block = Block(rows=4)
    block.register("a_launch", 0, 0)
    for index in range(5):
        block.cell(f"a_{index}", master_name("BUFx2", flavor), 24 + 12 * index, 0)
    block.register("a_capture", 130, 0)
    block.register("side0", 60, 1)
    block.register("side1", 90, 1)
    block.net("a_n0", ["a_launch/QN", "a_0/A"])
    block.net("a_n1", ["a_0/Y", "a_1/A", "side0/D", "side1/D"])
    for index in range(1, 5):
        block.net(f"a_n{index + 1}", [f"a_{index}/Y", f"a_{index + 1}/A" if index < 4 else "a_capture/D"])
    add_register_flavors(block)
    for inst in block.insts:
        if "sink" in inst["flags"]:
            inst["master"] = master_name("DFFHQNx1", flavor)
    block.clock()
    return block


CHAIN_PERIOD = {"R": 90.0, "SL": 70.0}


def test_accepted_vt_step_is_committed_before_any_resize_or_buffer_is_timed(tmp_path):
    endpoint = "a_capture/D"
    found = {}
    for flavor in ("R", "SL"):
        folder = tmp_path / flavor
        folder.mkdir()
        engine, pool, log = vt_engine(folder, isolated_chain(flavor), {}, CHAIN_PERIOD[flavor])
        assert final_slack(pool, SLOW, "setup", endpoint) < -10.0
        engine.start()
        since = {scene: len(worker.commands) for scene, worker in pool.workers.items()}
        masters = masters_of(pool.workers[SLOW])
        assert engine.fix_setup(endpoint, SLOW)
        found[flavor] = {scene: attempts(worker, since[scene], masters) for scene, worker in pool.workers.items()}
        if flavor == "R":
            changes = [line for line in engine.changes.text().splitlines()
                       if line.startswith("eco::") and tcl_split(line)[0] not in ("eco::begin", "eco::commit")]
            committed = log.getvalue()
            commits = engine.commits

    # Every cell SLVT: the same endpoint times resizes and the isolating buffer
    for trials in found["SL"].values():
        assert {"resize", "insert"} <= {kind for kind, _ in trials}

    # With Vt steps open, the workers see only Vt steps up to and including the commit
    for trials in found["R"].values():
        assert trials and trials[-1] == ("vt", "eco::commit")
        assert all(kind == "vt" for kind, _ in trials)
    # The best step and then the accepted runners-up, each a commit of its own
    assert changes and all(re.fullmatch(r"eco::swap \S+ (BUFx2|DFFHQNx1)_ASAP7_75t_(L|SL)", line) for line in changes)
    assert commits == len(changes)
    trials = [line for line in committed.splitlines() if line.startswith("trial")]
    assert trials and not any(re.search(r"\| (resize|buffer) ", line) for line in trials)


def hold_guarded_chain():
    """A failing chain whose one RVT cell x also drives the hold-critical register h, so a Vt step
    of x breaks hold at h while a resize further down, on SLVT cells, gains setup freely."""
    block = Block(rows=4)
    block.register("launch", 0, 0)
    block.cell("x", master_name("BUFx8"), 24, 0)
    block.cell("y", master_name("BUFx2", "SL"), 40, 0)
    block.cell("z", master_name("BUFx8", "SL"), 52, 0)
    block.register("capture", 130, 0)
    block.register("h", 60, 1)
    block.net("launch_q", ["launch/QN", "x/A"])
    block.net("x_out", ["x/Y", "y/A", "h/D"])
    block.net("y_out", ["y/Y", "z/A"])
    block.net("z_out", ["z/Y", "capture/D"])
    block.clock()
    return block


def test_resizes_are_timed_and_committed_when_no_vt_step_is_possible_or_accepted(tmp_path):
    # No Vt step possible: every cell SLVT, registers included
    engine, pool, log = vt_engine(tmp_path, isolated_chain("SL"), {}, CHAIN_PERIOD["SL"])
    engine.start()
    masters = masters_of(pool.workers[SLOW])
    assert engine.fix_setup("a_capture/D", SLOW)
    for worker in pool.workers.values():
        trials = attempts(worker, 0, masters)
        assert not any(kind == "vt" for kind, _ in trials)
        assert ("resize", "eco::commit") in trials
    assert engine.edit_counts["resize"] >= 1 and engine.edit_counts["swap"] == 0

    # Vt steps possible but none accepted: hold at h sits 0.5 ps over the margin
    (tmp_path / "hold").mkdir()
    probe, probe_pool, _ = vt_engine(tmp_path / "hold", hold_guarded_chain(), {}, 60.0)
    latency = {"h": final_slack(probe_pool, FAST, "hold", "h/D") - Margins().hold_ps - 0.5}
    engine, pool, log = vt_engine(tmp_path / "hold", hold_guarded_chain(), latency, 60.0)
    assert abs(final_slack(pool, FAST, "hold", "h/D") - Margins().hold_ps - 0.5) < 1e-6
    assert final_slack(pool, SLOW, "setup", "capture/D") < -10.0
    engine.start()
    masters = masters_of(pool.workers[SLOW])
    assert engine.fix_setup("capture/D", SLOW)

    # Both steps of x timed and rejected first, then a resize timed and committed
    for worker in pool.workers.values():
        trials = attempts(worker, 0, masters)
        kinds = [kind for kind, _ in trials]
        assert kinds[:2] == ["vt", "vt"] and "vt" not in kinds[2:]
        assert ("resize", "eco::commit") in trials
    steps = [line for line in log.getvalue().splitlines() if line.startswith("trial") and "| swap x " in line]
    assert len(steps) == 2 and all("reject new hold violation func:fast h/D" in line for line in steps)
    assert engine.edit_counts["resize"] >= 1 and engine.edit_counts["swap"] == 0
    assert engine.netlist.insts["x"].master == master_name("BUFx8")
    assert final_slack(pool, FAST, "hold", "h/D") >= Margins().hold_ps
