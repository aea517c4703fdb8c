import copy
import math
import re

import pytest

from teco import batches, report
from teco.accept import Margins, SceneState
from teco.batches import Verdict
from teco.repair_pass import RepairBatches

from test_batch_pass import counter, fill_rows
from test_engine import (FAST, ROW_HEIGHT, ROW_X, ROW_Y, SITE, SLOW, Block, FakeWorker, final_slack, hold_pair,
                         make_config, make_engine, master_name, tcl_split)

MARGIN = Margins().hold_ps
COUNTER_PERIOD = 125.0
# The counter's short paths sit at 20.6 ps, so this margin puts every bit below it from the start
COUNTER_BELOW_MARGIN = 25.0


# BLOCKS
def pairs_block(count, rows=None):
    """Register pairs launch -> capture with nothing between, three to a row, each capture on a
    free stretch of its row."""
    block = Block(rows=rows or (count + 2) // 3 + 1)
    for index in range(count):
        row, slot = divmod(index, 3)
        hold_pair(block, f"a{index}", f"b{index}", row=row, site=20 * slot)
    block.clock()
    return block


def pair_latency(count, worst=20.0, step=0.5):
    """Capture latencies that put b0 worst and each later pair a little better, all below the
    margin and each within the reach of the smallest delay cell."""
    return {f"b{index}": worst - step * index for index in range(count)}


def pairs_engine(tmp_path, count, config=None, period=400.0):
    return make_engine(tmp_path, pairs_block(count), pair_latency(count), period, config=config)


def fill_row(block, row, keep=()):
    """Fixed taps on every free site of one row, apart from the sites in keep."""
    taken = set(keep)
    for inst in block.insts:
        if (inst["y"] - ROW_Y) // ROW_HEIGHT == row:
            first = (inst["x"] - ROW_X) // SITE
            taken.update(range(first, first + inst["width"] // SITE))
    for site in range(block.sites):
        if site not in taken:
            block.cell(f"tap_{row}_{site}", master_name("TAPCELL"), site, row, status="FIXED")


def heavy_net(block, driver, loads, row, site, source):
    """driver drives loads BUFx8 inputs, over the slew limit at the slow corner."""
    block.cell(driver, master_name("BUFx2"), site, row)
    block.net(f"{driver}_in", [source, f"{driver}/A"])
    pins = []
    for index in range(loads):
        name = f"{driver}_load{index}"
        block.cell(name, master_name("BUFx8"), site + 6 + 10 * index, row + 1)
        pins.append(f"{name}/A")
    return pins


# OBSERVATION
def record_tries(monkeypatch, pool, states=False):
    """Every hold or DRV batch timed or offered, in order: its kind, members, verdict, and the
    span of the fast worker's commands it sent. With states, the master's and the workers' state
    before and after."""
    tries = []
    original = RepairBatches.try_batch

    def recorded(self, keys):
        worker = pool.workers[FAST]
        entry = {"kind": self.kind, "keys": list(keys), "begin": len(worker.commands)}
        if states:
            entry["before"] = snapshot(self.engine, pool)
        tries.append(entry)
        verdict = original(self, keys)
        entry.update(end=len(worker.commands), accepted=verdict.accepted, verdict=verdict)
        if states:
            entry["after"] = snapshot(self.engine, pool)
        return verdict

    monkeypatch.setattr(RepairBatches, "try_batch", recorded)
    return tries


def record_selections(monkeypatch):
    """Members of every hold or DRV batch as chosen, before drops and halves."""
    chosen = []
    original = RepairBatches.select

    def recorded(self):
        keys = original(self)
        if keys:
            chosen.append({"kind": self.kind, "keys": list(keys)})
        return keys

    monkeypatch.setattr(RepairBatches, "select", recorded)
    return chosen


def snapshot(engine, pool):
    return {"masters": {name: inst.master for name, inst in engine.netlist.insts.items()},
            "places": {name: (inst.x, inst.y) for name, inst in engine.netlist.insts.items()},
            "changes": engine.changes.text(), "commits": engine.commits,
            "workers": {scene: copy.deepcopy(worker.state["insts"]) for scene, worker in pool.workers.items()}}


def judge_with(monkeypatch, rule):
    """The hold and DRV batch rule replaced by rule(members, before, after, judge), where judge()
    gives the real verdict on the states as rule leaves them."""
    original = batches.judge_repair_batch

    def judged(before, after, start, margins, allowance, targets, *args, **kwargs):
        return rule(sorted(targets), before, after,
                    lambda: original(before, after, start, margins, allowance, targets, *args, **kwargs))

    monkeypatch.setattr(batches, "judge_repair_batch", judged)


def refuse_with(members_refused, culprits=None):
    """A rule that refuses every batch holding one of members_refused, naming culprits(members)."""
    def rule(members, before, after, judge):
        if set(members) & set(members_refused):
            named = culprits(members) if culprits else {}
            return Verdict(False, "test refusal", culprits=named)
        return judge()
    return rule


def transactions(dump, commands, period=400.0):
    """Replay of the eco commands on a model of the fast worker: for each transaction its
    identifier, swaps, inserts with the endpoints each inserted cell reaches, the full timings
    made while it was open and the command that closed it."""
    shadow = FakeWorker(FAST, dump, {}, period)
    found = []
    group = None
    for line in commands:
        words = tcl_split(line)
        if words[0] == "eco::begin":
            group = {"ident": words[1], "swaps": {}, "inserts": [], "timings": 0}
        elif words[0] in ("eco::commit", "eco::undo"):
            group["closed"] = words[0]
            found.append(group)
            group = None
        elif words[0] == "eco::insert_buffer":
            name, master, net, new_net, loads = words[1:6]
            group["inserts"].append({"name": name, "master": master, "net": net,
                                     "loads": tcl_split(loads)})
        elif words[0] == "eco::swap":
            group["swaps"][words[1]] = words[2]
        elif line.startswith("q::endpoints hold") and group is not None:
            group["timings"] += 1
        if words[0].startswith("eco::"):
            shadow.execute(line)
            if words[0] == "eco::insert_buffer":
                group["inserts"][-1]["reach"] = reach(shadow, group["inserts"][-1]["loads"])
    return found


def reach(worker, loads):
    """Endpoints whose arrival a cell on these load pins moves, through combinational cells."""
    found = set()
    seen = set()
    stack = [worker.split(load) for load in loads]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        if worker.is_endpoint(*node):
            found.add(worker.full(*node))
            continue
        if worker.is_register(node[0]):
            continue
        stack += [item for item, _ in worker.fanout(*node)]
    return found


def spans_of(tries, dump, pool):
    """The transactions each try sent, from the fast worker's commands."""
    commands = pool.workers[FAST].commands
    for entry in tries:
        before = [line for line in commands[:entry["begin"]] if line.startswith("eco::")]
        groups = transactions(dump, before + commands[entry["begin"]:entry["end"]])
        entry["transactions"] = groups[len(transactions(dump, before)):]
    return tries


def committed_groups(text):
    return re.findall(r"^eco::begin (\S+)\n(.*?)^eco::commit$", text, re.M | re.S)


def hold_slack(pool, endpoint):
    return final_slack(pool, FAST, "hold", endpoint)


def watch_commits(engine, pool, endpoints):
    """Hold slack of the endpoints at the fast corner after each commit, in commit order."""
    seen = []
    add = engine.changes.add

    def watched(ident, edits):
        seen.append((ident, {name: hold_slack(pool, name) for name in endpoints}))
        return add(ident, edits)

    engine.changes.add = watched
    return seen


def pass_span(monkeypatch, pool, name):
    """Commands and clock span of every run of one pass."""
    from teco.engine import Engine
    spans = []
    original = getattr(Engine, f"pass_{name}")

    def run(self):
        begun = (len(pool.workers[FAST].commands), pool.clock())
        count = original(self)
        spans.append((begun[0], len(pool.workers[FAST].commands), begun[1], pool.clock()))
        return count

    monkeypatch.setattr(Engine, f"pass_{name}", run)
    return spans


def single_trials(commands):
    """Transactions with an edit that were timed by their cone rather than by a full reading."""
    count = 0
    edited = coned = False
    for line in commands:
        if line.startswith("eco::begin"):
            edited = coned = False
        elif line.startswith(("eco::insert_buffer", "eco::swap")):
            edited = True
        elif line.startswith("q::cone"):
            coned = True
        elif line in ("eco::commit", "eco::undo"):
            count += edited and coned
    return count


def halves_of(tries):
    """Each refused try of more than one member, with its place among the tries."""
    return [(index, entry) for index, entry in enumerate(tries) if not entry["accepted"] and len(entry["keys"]) > 1]


# MEMBER CHOICE
def test_hold_members_whose_reaches_meet_never_share_a_batch(tmp_path, monkeypatch):
    block = Block(rows=6)
    block.register("r1", 0, 0)
    block.cell("u1", master_name("BUFx2"), 30, 0)
    block.register("r2", 60, 0)
    block.register("r3", 100, 1)
    block.net("n1", ["r1/QN", "u1/A"])
    block.net("n2", ["u1/Y", "r2/D", "r3/D"], flags=("dont_touch",))
    for index in range(4):
        hold_pair(block, f"a{index}", f"b{index}", row=2 + index // 2, site=20 * (index % 2))
    block.clock()
    latency = {"r2": 32.0, "r3": 31.0, **{f"b{index}": 19.0 - index for index in range(4)}}
    engine, pool, log = make_engine(tmp_path, block, latency, 400.0)
    assert hold_slack(pool, "r2/D") < MARGIN and hold_slack(pool, "r3/D") < MARGIN
    tries = record_tries(monkeypatch, pool)
    engine.run()

    spans_of(tries, block.build(), pool)
    hold = [entry for entry in tries if entry["kind"] == "hold"]
    assert any(len(entry["keys"]) >= 3 for entry in hold)
    assert all(not {"r2/D", "r3/D"} <= set(entry["keys"]) for entry in hold)
    for entry in hold:
        for group in entry["transactions"]:
            reaches = [item["reach"] for item in group["inserts"]]
            assert all(not first & second for position, first in enumerate(reaches)
                       for second in reaches[position + 1:]), group
    assert all(hold_slack(pool, name) >= MARGIN for name in ("r2/D", "r3/D", "b0/D", "b3/D"))


def test_drv_members_whose_claims_meet_never_share_a_batch(tmp_path, monkeypatch):
    block = Block(sites=160, rows=6)
    block.register("r1", 0, 0)
    loads = heavy_net(block, "d1", 5, 0, 30, "r1/QN")
    block.cell("d2", master_name("BUFx2"), 40, 2)
    block.net("h1", ["d1/Y", "d2/A"] + loads)
    others = []
    for index in range(6):
        block.cell(f"d2_load{index}", master_name("BUFx8"), 50 + 10 * index, 3)
        others.append(f"d2_load{index}/A")
    block.net("h2", ["d2/Y"] + others)
    block.register("r3", 0, 4)
    loads = heavy_net(block, "d3", 6, 4, 30, "r3/QN")
    block.net("h3", ["d3/Y"] + loads)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {}, 400.0)
    assert {item["pin"] for item in pool.workers[SLOW].q_drv()["drv"]} == {"d1/Y", "d2/Y", "d3/Y"}
    tries = record_tries(monkeypatch, pool)
    engine.run()

    claims = {"slew d1/Y": {"d1_in", "h1"}, "slew d2/Y": {"h1", "h2"}, "slew d3/Y": {"d3_in", "h3"}}
    drv = [entry for entry in tries if entry["kind"] == "drv"]
    assert any(len(entry["keys"]) >= 2 for entry in drv)
    for entry in drv:
        keys = entry["keys"]
        assert all(not claims[first] & claims[second] for position, first in enumerate(keys)
                   for second in keys[position + 1:]), keys
    assert not pool.workers[SLOW].q_drv()["drv"]


def fanout_behind_a_buffer(second_latency):
    """r1 -> u1 -> r2/D and r3/D, with rows 0 to 2 full, so r2 and r3 have no room at their own pins
    and u1/A in row 4 does, and an independent pair a0 -> b0 with room in row 5."""
    block = Block(rows=6)
    block.register("r1", 0, 4)
    block.cell("u1", master_name("BUFx2"), 40, 4)
    block.register("r2", 0, 0)
    block.register("r3", 40, 0)
    block.net("n1", ["r1/QN", "u1/A"])
    block.net("n2", ["u1/Y", "r2/D", "r3/D"])
    hold_pair(block, "a0", "b0", row=5)
    for row in range(3):
        fill_row(block, row)
    block.clock()
    return block, {"r2": 32.0, "r3": second_latency, "b0": 19.0}


def test_hold_member_without_room_at_its_first_point_takes_its_next_point(tmp_path, monkeypatch):
    block, latency = fanout_behind_a_buffer(second_latency=0.0)
    config = make_config(window_rows=1)
    engine, pool, log = make_engine(tmp_path, block, latency, 400.0, config=config)
    assert hold_slack(pool, "r2/D") < MARGIN <= hold_slack(pool, "r3/D")
    tries = record_tries(monkeypatch, pool)
    engine.run()

    spans_of(tries, block.build(), pool)
    hold = [entry for entry in tries if entry["kind"] == "hold"]
    assert hold and set(hold[0]["keys"]) == {"r2/D", "b0/D"} and hold[0]["accepted"]
    group = next(group for group in hold[0]["transactions"] if group["closed"] == "eco::commit")
    assert sorted(item["loads"] for item in group["inserts"]) == [["b0/D"], ["u1/A"]]
    assert hold_slack(pool, "r2/D") >= MARGIN and hold_slack(pool, "b0/D") >= MARGIN
    assert engine.placement.check() == []


def test_next_point_whose_reach_meets_another_member_is_not_taken_in_its_batch(tmp_path, monkeypatch):
    block, latency = fanout_behind_a_buffer(second_latency=31.0)
    config = make_config(window_rows=1)
    engine, pool, log = make_engine(tmp_path, block, latency, 400.0, config=config)
    assert hold_slack(pool, "r2/D") < MARGIN and hold_slack(pool, "r3/D") < MARGIN
    tries = record_tries(monkeypatch, pool)
    engine.run()

    spans_of(tries, block.build(), pool)
    hold = [entry for entry in tries if entry["kind"] == "hold"]
    both = [entry for entry in hold if {"r2/D", "r3/D"} <= set(entry["keys"])]
    assert both
    for entry in both:
        for group in entry["transactions"]:
            assert all(item["loads"] != ["u1/A"] for item in group["inserts"]), group
    assert all(hold_slack(pool, name) >= MARGIN for name in ("r2/D", "r3/D", "b0/D"))


def test_members_are_legalized_in_turn_against_the_placement_the_earlier_ones_left(tmp_path, monkeypatch):
    block = Block(rows=3)
    hold_pair(block, "a0", "b0", row=0, site=0)
    hold_pair(block, "a1", "b1", row=0, site=20)
    # One gap of five sites in each row, where a delay cell fits and nothing can be pushed
    fill_row(block, 0, keep=range(120, 125))
    fill_row(block, 1, keep=range(100, 105))
    fill_row(block, 2)
    block.clock()
    config = make_config(window_rows=1)
    engine, pool, log = make_engine(tmp_path, block, {"b0": 19.0, "b1": 18.0}, 400.0, config=config)
    tries = record_tries(monkeypatch, pool)
    engine.run()

    spans_of(tries, block.build(), pool)
    hold = [entry for entry in tries if entry["kind"] == "hold"]
    assert hold and set(hold[0]["keys"]) == {"b0/D", "b1/D"}
    assert hold[0]["accepted"]
    group = next(group for group in hold[0]["transactions"] if group["closed"] == "eco::commit")
    assert len(group["inserts"]) == 2
    worker = pool.workers[FAST]
    spans = []
    for item in group["inserts"]:
        place = worker.state["insts"][item["name"]]
        width = block.masters[item["master"]]["width"]
        spans.append((place["y"], place["x"], place["x"] + width))
    assert spans[0][0] != spans[1][0] or spans[0][2] <= spans[1][1] or spans[1][2] <= spans[0][1]
    assert engine.placement.check() == []
    assert hold_slack(pool, "b0/D") >= MARGIN and hold_slack(pool, "b1/D") >= MARGIN


def test_hold_member_takes_the_smallest_delay_cell_covering_its_need_and_one_picosecond(tmp_path, monkeypatch):
    count = 6
    latency = {"b0": 21.6, "b1": 21.2, "b2": 20.6, "b3": 20.2, "b4": 16.0, "b5": 12.0}
    engine, pool, log = make_engine(tmp_path, pairs_block(count), latency, 400.0)
    needs = {f"b{index}/D": MARGIN - hold_slack(pool, f"b{index}/D") + 1.0 for index in range(count)}
    delays = []
    original = RepairBatches.try_batch

    def recorded(self, keys):
        delays.append(dict(self.engine.delay_ps))
        return original(self, keys)

    monkeypatch.setattr(RepairBatches, "try_batch", recorded)
    tries = record_tries(monkeypatch, pool)
    engine.run()

    spans_of(tries, pairs_block(count).build(), pool)
    delay = delays[0]
    small, large = master_name("HB1xp67"), master_name("HB2xp67")
    assert delay[small] < delay[large]
    expected = {name: small if need <= delay[small] else large for name, need in needs.items()}
    assert set(expected.values()) == {small, large}
    group = next(group for group in tries[0]["transactions"] if group["inserts"])
    assert {item["loads"][0]: item["master"] for item in group["inserts"]} == expected


def test_first_hold_batch_takes_the_worst_endpoints_while_their_area_fits(tmp_path, monkeypatch):
    count = 8
    block = pairs_block(count)
    start_area = sum(block.masters[inst["master"]]["area_um2"] for inst in block.insts)
    cell_area = block.masters[master_name("HB1xp67")]["area_um2"]
    config = make_config(area_growth=3.5 * cell_area / start_area)
    engine, pool, log = make_engine(tmp_path, block, pair_latency(count, worst=14.0, step=0.5), 400.0,
                                    config=config)
    chosen = record_selections(monkeypatch)
    engine.run()

    hold = [entry for entry in chosen if entry["kind"] == "hold"]
    assert hold and hold[0]["keys"] == ["b0/D", "b1/D", "b2/D"]


# BATCH SIZE
@pytest.mark.parametrize("count, seconds, retime, size", [
    (1000, 600.0, 8.0, 54),
    (300, 600.0, 8.0, 16),
    (1000, 20.0, 8.0, 256),
    (100, 20.0, 8.0, 100),
    (30, 6000.0, 8.0, 8),
    (5, 6000.0, 8.0, 5),
])
def test_size_by_cost_shares_the_violations_over_a_quarter_of_the_re_times_left(count, seconds, retime, size):
    assert batches.batch_size(count, seconds, retime, 256) == size


@pytest.mark.parametrize("offered, committed, cap", [
    (64, 31, 32), (64, 32, 64), (64, 63, 64), (64, 64, 128), (200, 200, 256), (256, 256, 256),
    (2, 0, 1), (1, 0, 1), (8, 8, 16),
])
def test_cap_after_a_batch_halves_doubles_or_keeps_the_members_it_held(offered, committed, cap):
    assert batches.next_cap(offered, committed) == cap


def test_re_time_cost_is_the_upper_middle_of_the_last_eight_or_ten_seconds_before_the_first(tmp_path):
    engine, pool, log = pairs_engine(tmp_path, 2)
    assert engine.retime_cost() == 10.0
    for seconds in (50.0, 40.0, 3.0, 9.0, 1.0, 7.0, 2.0, 8.0, 6.0, 4.0):
        engine.note_retime(seconds)
    # The last eight are 3, 9, 1, 7, 2, 8, 6 and 4, whose middle two are 4 and 6
    assert engine.retime_cost() == 6.0


def test_hold_and_drv_batch_sizes_follow_the_time_left_and_the_hold_reserve(tmp_path):
    engine, pool, log = pairs_engine(tmp_path, 2)
    engine.start()
    for _ in range(8):
        engine.note_retime(8.0)
    left = engine.time_left()
    reserve = engine.config.minutes * 60.0 / 3.0

    def expected(count, seconds):
        quarter = 0.25 * seconds / 8.0
        return min(count, max(8, min(256, math.ceil(count / max(1.0, quarter)))))

    assert any(slack < MARGIN for slack in engine.current[FAST].hold.values())
    assert RepairBatches(engine, "hold").size(1000) == expected(1000, left)
    assert RepairBatches(engine, "drv").size(1000) == expected(1000, left - reserve)
    assert expected(1000, left) != expected(1000, left - reserve)

    # Without hold endpoints below the margin the DRV pass keeps no third for hold
    for state in engine.current.values():
        state.hold = {name: MARGIN + 1.0 for name in state.hold}
    assert RepairBatches(engine, "drv").size(1000) == expected(1000, engine.time_left())


def test_cap_follows_each_batch_of_the_pass(tmp_path, monkeypatch):
    count = 20
    engine, pool, log = pairs_engine(tmp_path, count)
    poisoned = {"b0/D", "b1/D", "b2/D", "b4/D", "b6/D"}
    judge_with(monkeypatch, refuse_with(poisoned))
    chosen = record_selections(monkeypatch)
    tries = record_tries(monkeypatch, pool)
    engine.run()

    hold = [entry["keys"] for entry in chosen if entry["kind"] == "hold"]
    assert [len(keys) for keys in hold[:3]] == [8, 4, 8]
    accepted = {key for entry in tries if entry["accepted"] for key in entry["keys"]}
    assert len(set(hold[0]) & accepted) == 3
    assert all(hold_slack(pool, f"b{index}/D") >= MARGIN for index in range(count))


# ONE TRANSACTION
def test_hold_batch_is_timed_once_and_committed_whole(tmp_path, monkeypatch):
    count = 6
    engine, pool, log = pairs_engine(tmp_path, count)
    tries = record_tries(monkeypatch, pool)
    engine.run()

    spans_of(tries, pairs_block(count).build(), pool)
    first = tries[0]
    assert first["kind"] == "hold" and first["accepted"] and len(first["keys"]) == count
    groups = first["transactions"]
    assert len(groups) == 1 and groups[0]["closed"] == "eco::commit"
    assert groups[0]["timings"] == 1
    assert sorted(item["loads"][0] for item in groups[0]["inserts"]) == sorted(first["keys"])
    text = dict(committed_groups(engine.changes.text()))[groups[0]["ident"]]
    assert sorted(re.findall(r"\{(b\d+/D)\}", text)) == sorted(first["keys"])


def test_hold_batches_start_from_a_full_reading_and_time_their_settled_nets_once(tmp_path, monkeypatch):
    count = 6
    engine, pool, log = pairs_engine(tmp_path, count)
    spans = pass_span(monkeypatch, pool, "hold")
    engine.run()

    commands = pool.workers[FAST].commands
    begin, end = spans[0][:2]
    first = next(index for index in range(begin, end)
                 if commands[index].startswith("eco::begin ") and commands[index] != "eco::begin restore")
    opened = None
    edited = False
    last_edit = None
    last_settle = None
    for index in range(first):
        line = commands[index]
        if line.startswith("eco::begin"):
            opened, edited = index, False
        elif line.startswith(("eco::insert_buffer", "eco::swap", "eco::move")):
            edited = True
        elif line.startswith("eco::parasitics") and commands[opened] == "eco::begin restore":
            last_settle = index
        elif line in ("eco::commit", "eco::undo") and edited:
            last_edit = index
    readings = [index for index in range(first) if commands[index].startswith("q::endpoints hold")]
    assert last_edit is not None and last_settle is not None and last_settle > last_edit
    assert any(last_edit < index < last_settle for index in readings)
    assert sum(1 for index in readings if index > last_settle) == 1


def test_refused_hold_batch_is_undone_whole(tmp_path, monkeypatch):
    count = 6
    engine, pool, log = pairs_engine(tmp_path, count)
    judge_with(monkeypatch, refuse_with({"b2/D"}))
    tries = record_tries(monkeypatch, pool, states=True)
    engine.run()

    spans_of(tries, pairs_block(count).build(), pool)
    refused = [entry for entry in tries if not entry["accepted"]]
    assert refused and len(refused[0]["keys"]) == count
    for entry in refused:
        assert entry["after"] == entry["before"]
        edits = [group for group in entry["transactions"] if group["inserts"] or group["swaps"]]
        assert edits and all(group["closed"] == "eco::undo" for group in edits)
        assert sum(group["timings"] for group in edits) == 1
    assert engine.placement.check() == []


def test_refused_hold_batch_drops_the_members_its_culprits_name_and_is_timed_again(tmp_path, monkeypatch):
    count = 8
    block = pairs_block(count, rows=6)
    # a3 also launches into x, which has room, so x/D names b3/D through the driver of b3's net
    block.register("x", 120, 5)
    block.net("a3_q", ["a3/QN", "b3/D", "x/D"])
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, pair_latency(count), 400.0)
    assert hold_slack(pool, "x/D") >= MARGIN
    refusals = []

    def rule(members, before, after, judge):
        if not refusals:
            refusals.append(list(members))
            return Verdict(False, "test refusal", culprits={(SLOW, "setup", "x/D"): "setup_guard"})
        return judge()

    judge_with(monkeypatch, rule)
    tries = record_tries(monkeypatch, pool)
    engine.run()

    hold = [entry for entry in tries if entry["kind"] == "hold"]
    assert len(hold[0]["keys"]) == count and not hold[0]["accepted"]
    assert hold[1]["keys"] == [key for key in hold[0]["keys"] if key != "b3/D"]
    assert hold[1]["accepted"]
    assert hold_slack(pool, "b3/D") >= MARGIN


def test_member_whose_own_target_gains_under_half_a_picosecond_is_named_itself(tmp_path, monkeypatch):
    count = 6
    engine, pool, log = pairs_engine(tmp_path, count)
    held = []

    def rule(members, before, after, judge):
        if not held and "b4/D" in members:
            held.append(list(members))
            after[FAST].hold["b4/D"] = before[FAST].hold["b4/D"] + 0.4
        return judge()

    judge_with(monkeypatch, rule)
    tries = record_tries(monkeypatch, pool)
    engine.run()

    hold = [entry for entry in tries if entry["kind"] == "hold"]
    assert "b4/D" in hold[0]["keys"] and not hold[0]["accepted"]
    assert "target" in hold[0]["verdict"].reason or any(
        "b4/D" in str(key) for key in hold[0]["verdict"].culprits)
    assert hold[1]["keys"] == [key for key in hold[0]["keys"] if key != "b4/D"]
    assert hold[1]["accepted"]


def test_batch_still_refused_is_split_in_halves_down_to_single_members(tmp_path, monkeypatch):
    count = 8
    engine, pool, log = pairs_engine(tmp_path, count)
    judge_with(monkeypatch, refuse_with({"b5/D"}))
    tries = record_tries(monkeypatch, pool)
    engine.run()

    hold = [entry for entry in tries if entry["kind"] == "hold"]
    first = hold[0]["keys"]
    assert len(first) == count
    assert [(len(entry["keys"]), entry["accepted"]) for entry in hold[:7]] == [
        (8, False), (4, True), (4, False), (2, False), (1, True), (1, False), (2, True)]
    for index, entry in halves_of(hold[:7]):
        following = [item["keys"] for item in hold[index + 1:7] if set(item["keys"]) < set(entry["keys"])]
        middle = len(entry["keys"]) // 2
        assert following[0] == entry["keys"][:middle] or following[0] == entry["keys"][middle:]
    assert hold[5]["keys"] == ["b5/D"]
    assert all("b5/D" not in entry["keys"] for entry in hold[6:])
    committed = {key for entry in hold if entry["accepted"] for key in entry["keys"]}
    assert committed == set(first) - {"b5/D"}
    assert hold_slack(pool, "b5/D") >= MARGIN


def test_refused_batch_drops_first_and_splits_what_is_still_refused(tmp_path, monkeypatch):
    count = 8
    engine, pool, log = pairs_engine(tmp_path, count)
    judge_with(monkeypatch, refuse_with({"b5/D"}, lambda members: {(FAST, "hold", "b1/D"): "hold_margin"}))
    tries = record_tries(monkeypatch, pool)
    engine.run()

    hold = [entry for entry in tries if entry["kind"] == "hold"]
    assert len(hold[0]["keys"]) == count and not hold[0]["accepted"]
    assert hold[1]["keys"] == [key for key in hold[0]["keys"] if key != "b1/D"] and not hold[1]["accepted"]
    halves = [entry["keys"] for entry in hold[2:4]]
    assert sorted(len(keys) for keys in halves) == [3, 4]
    assert sorted(key for keys in halves for key in keys) == sorted(hold[1]["keys"])


@pytest.mark.parametrize("named", [None, "culprit", "other"])
def test_refused_batch_of_64_with_one_culprit_costs_at_most_13_more_re_times(named):
    members = [f"m{index}" for index in range(64)]
    culprit = "m37"
    timed = []

    def try_batch(group):
        timed.append(list(group))
        if culprit in group:
            return Verdict(False, "test refusal", culprits={(FAST, "hold", culprit): "hold_margin"})
        return Verdict(True, "test")

    def culprit_members(verdict, group):
        return {None: [], "culprit": [culprit], "other": ["m3"]}[named]

    log = batches.drop_then_split(members, try_batch, culprit_members, smallest=1)
    assert len(timed) - 1 <= 13
    kept = set(members) - {culprit} - set(log.dropped)
    assert sorted(member for group in log.accepted for member in group) == sorted(kept)


def test_member_dropped_twice_leaves_the_batches(tmp_path, monkeypatch):
    count = 16
    engine, pool, log = pairs_engine(tmp_path, count)
    judge_with(monkeypatch, refuse_with({"b0/D"}, lambda members: {(FAST, "hold", "b0/D"): "hold_margin"}))
    chosen = record_selections(monkeypatch)
    engine.run()

    hold = [entry["keys"] for entry in chosen if entry["kind"] == "hold"]
    with_it = [index for index, keys in enumerate(hold) if "b0/D" in keys]
    assert with_it == [0, 1]
    assert len(hold) >= 3
    assert hold_slack(pool, "b0/D") >= MARGIN


def test_member_leaves_the_batches_after_eight_committed_batches(tmp_path, monkeypatch):
    block = Block(rows=2)
    hold_pair(block, "a0", "b0")
    block.clock()
    # b0 needs about ten delay cells, and its setup slack covers the batches' headroom rule for all
    engine, pool, log = make_engine(tmp_path, block, {"b0": 220.0}, 1000.0, config=make_config(area_growth=5.0))
    tries = record_tries(monkeypatch, pool)
    engine.run()

    hold = [entry for entry in tries if entry["kind"] == "hold"]
    assert [entry["keys"] for entry in hold] == [["b0/D"]] * 8
    assert all(entry["accepted"] for entry in hold)
    assert engine.pass_figures["hold"]["trials"] >= 1
    assert hold_slack(pool, "b0/D") >= MARGIN


def test_batch_in_which_no_member_had_room_is_not_timed(tmp_path, monkeypatch):
    count = 4
    block = pairs_block(count)
    fill_rows(block)
    config = make_config(window_rows=0)
    engine, pool, log = make_engine(tmp_path, block, pair_latency(count), 400.0, config=config)
    tries = record_tries(monkeypatch, pool)
    spans = pass_span(monkeypatch, pool, "hold")
    engine.run()

    hold = [entry for entry in tries if entry["kind"] == "hold"]
    assert hold
    commands = pool.workers[FAST].commands
    for entry in hold:
        assert not entry["accepted"]
        assert not any(line.startswith("q::endpoints") for line in commands[entry["begin"]:entry["end"]])
    built = report.build(engine, {}, {})
    assert built["passes"]["hold"]["batches_tried"] == 0
    assert built["passes"]["hold"]["splits"] == 0
    assert built["repair_batches"]["hold"]["step"]["no_room"] >= count
    left = {item["endpoint"]: item for item in built["left"] if item["kind"] == "hold"}
    assert set(left) == {f"b{index}/D" for index in range(count)}
    assert all(item["reason"] == "no_room" and item["unfixable"] for item in left.values())


# ACCEPTANCE OF A HOLD OR DRV BATCH
GUARDED = Margins(hold_ps=12.0, setup_guard_ps=10.0, worsen_ps=5.0)
ALLOWANCE = {SLOW: 3.0, FAST: 0.0}


def rule_states():
    """Two scenes. The guard (10 ps) and the hold margin (12 ps) differ, so a clause that reads
    the wrong one is seen. m1 and m2 are the members' endpoints, p1 a member's DRV pin."""
    return {
        SLOW: SceneState(setup={"s_worst": -30.0, "s_low": -8.0, "s_edge": 10.0, "s_clean": 40.0, "s_band": 4.0},
                         hold={"t_clean": 30.0},
                         drv={"slew p1": 2.0, "cap p2": 1.0}),
        FAST: SceneState(setup={"f_clean": 60.0},
                         hold={"m1": 2.0, "m2": 8.0, "h_edge": 12.0, "h_clean": 30.0, "h_low": 9.0, "h_neg": -3.0},
                         drv={}),
    }


TARGETS = {"m1": (FAST, "hold", "m1"), "m2": (FAST, "hold", "m2"), "slew p1": (SLOW, "drv", "slew p1")}
# Every member's target gains, m1 and m2 by a delay cell each and p1 by an upsize
GOOD = [(FAST, "hold", "m1", 14.0), (FAST, "hold", "m2", 13.0), (SLOW, "drv", "slew p1", 0.5)]


def changed(states, *edits):
    result = copy.deepcopy(states)
    for scene, check, name, value in edits:
        table = getattr(result[scene], check)
        if value is None:
            table.pop(name, None)
        else:
            table[name] = value
    return result


def judge_repair(before, after, start=None, allowance=None, targets=None, **area):
    return batches.judge_repair_batch(before, after, start or before, GUARDED,
                                      dict(ALLOWANCE if allowance is None else allowance),
                                      TARGETS if targets is None else targets, **area)


def test_hold_and_drv_batch_within_every_limit_is_accepted():
    before = rule_states()
    after = changed(before, *GOOD,
                    (SLOW, "setup", "s_worst", -32.5),
                    (SLOW, "setup", "s_low", -8.5),
                    (SLOW, "setup", "s_edge", 10.0),
                    (SLOW, "setup", "s_band", 2.0),
                    (FAST, "hold", "h_edge", 12.0),
                    (FAST, "hold", "h_low", 9.0005),
                    (SLOW, "drv", "cap p2", 0.9))
    verdict = judge_repair(before, after, area_added=1.0, area_left=1.0)
    assert verdict.accepted, verdict.reason


# Edits that break one limit, with the culprit they must name
LIMITS = {
    "setup_endpoint_at_the_guard_falls_below_it": ([(SLOW, "setup", "s_edge", 9.9)], (SLOW, "setup", "s_edge")),
    "setup_endpoint_over_the_guard_falls_below_it": ([(SLOW, "setup", "s_clean", 9.0)], (SLOW, "setup", "s_clean")),
    "setup_endpoint_below_the_guard_falls_past_the_tolerance": ([(SLOW, "setup", "s_band", -1.2)],
                                                                (SLOW, "setup", "s_band")),
    "setup_tns_grows_past_the_allowance_left": ([(SLOW, "setup", "s_worst", -33.5)], (SLOW, "setup", "s_worst")),
    "hold_endpoint_at_the_margin_falls_below_it": ([(FAST, "hold", "h_edge", 11.9)], (FAST, "hold", "h_edge")),
    "hold_endpoint_over_the_margin_falls_below_it": ([(FAST, "hold", "t_clean", 11.0)], None),
    "hold_endpoint_below_the_margin_loses_slack": ([(FAST, "hold", "h_low", 8.99)], (FAST, "hold", "h_low")),
    "hold_endpoint_below_zero_loses_within_the_tolerance": ([(FAST, "hold", "h_neg", -6.0)], (FAST, "hold", "h_neg")),
    "drv_violation_appears": ([(FAST, "drv", "slew p9", 0.2)], (FAST, "drv", "slew p9")),
    "drv_violation_grows": ([(SLOW, "drv", "cap p2", 1.1)], (SLOW, "drv", "cap p2")),
    "hold_member_gains_under_half_a_picosecond": ([(FAST, "hold", "m2", 8.4)], None),
    "drv_member_gains_under_half_a_picosecond": ([(SLOW, "drv", "slew p1", 1.6)], None),
}


@pytest.mark.parametrize("limit", sorted(LIMITS))
def test_each_limit_of_a_hold_or_drv_batch_refuses_it(limit):
    edits, culprit = LIMITS[limit]
    before = rule_states()
    if limit == "hold_endpoint_over_the_margin_falls_below_it":
        before = changed(before, (FAST, "hold", "t_clean", 30.0))
    after = changed(before, *GOOD, *edits)
    verdict = judge_repair(before, after)
    assert not verdict.accepted
    if culprit is not None:
        assert culprit in verdict.culprits


def test_worsening_of_a_setup_endpoint_is_counted_from_its_start_slack():
    before = rule_states()
    start = changed(before, (SLOW, "setup", "s_low", -4.0))
    # s_low started at -4 and is at -8 now, so 1.5 ps more takes it past the tolerance of 5
    after = changed(before, *GOOD, (SLOW, "setup", "s_low", -9.5))
    assert not judge_repair(before, after, start=start, allowance={SLOW: 10.0, FAST: 0.0}).accepted
    after = changed(before, *GOOD, (SLOW, "setup", "s_low", -8.9))
    assert judge_repair(before, after, start=start, allowance={SLOW: 10.0, FAST: 0.0}).accepted


def test_hold_batch_may_not_deepen_a_hold_failure_within_the_worsening_tolerance():
    before = rule_states()
    after = changed(before, *GOOD, (FAST, "hold", "h_neg", -3.5))
    verdict = judge_repair(before, after)
    assert not verdict.accepted
    assert (FAST, "hold", "h_neg") in verdict.culprits


def test_setup_tns_within_the_allowance_left_is_accepted_and_over_it_refused():
    before = rule_states()
    after = changed(before, *GOOD, (SLOW, "setup", "s_worst", -32.9))
    assert judge_repair(before, after).accepted
    assert not judge_repair(before, after, allowance={SLOW: 2.8, FAST: 0.0}).accepted


def test_drv_pin_gone_from_the_table_has_no_excess_left():
    before = rule_states()
    after = changed(before, *GOOD[:2], (SLOW, "drv", "slew p1", None))
    assert judge_repair(before, after).accepted


def test_area_over_the_area_left_to_the_pass_is_refused():
    before = rule_states()
    after = changed(before, *GOOD)
    assert judge_repair(before, after, area_added=1.0, area_left=1.0).accepted
    assert not judge_repair(before, after, area_added=1.01, area_left=1.0).accepted


def test_hold_batch_spends_the_setup_allowance_and_is_refused_past_it(tmp_path, monkeypatch):
    count = 12
    block = pairs_block(count, rows=6)
    # A register pair that fails setup and has nothing to change gives the slow scene its allowance
    hold_pair(block, "s1", "s2", row=5)
    block.clock()
    latency = dict(pair_latency(count), s2=-90.0)
    engine, pool, log = make_engine(tmp_path, block, latency, 60.0)
    start_tns = pool.workers[SLOW].q_summary()["tns_ps"]
    allowance = 0.05 * -start_tns
    assert allowance > 3.0
    growth = 0.6 * allowance

    def rule(members, before, after, judge):
        after[SLOW].setup["s2/D"] = before[SLOW].setup["s2/D"] - growth
        return judge()

    judge_with(monkeypatch, rule)
    tries = record_tries(monkeypatch, pool)
    engine.run()

    hold = [entry for entry in tries if entry["kind"] == "hold"]
    assert hold[0]["accepted"]
    assert not any(entry["accepted"] for entry in hold[1:])
    assert "setup_tns" in hold[1]["verdict"].reason
    assert engine.acceptor.allowance[SLOW] == pytest.approx(allowance - growth, abs=1e-3)


# HOLD DEBT OF A BATCH
def test_setup_batch_that_speeds_the_xor_of_a_bit_already_below_the_margin_carries_its_repair(tmp_path):
    config = make_config(margins=Margins(hold_ps=COUNTER_BELOW_MARGIN))
    engine, pool, log = make_engine(tmp_path, counter(6, room=True), {}, COUNTER_PERIOD, config=config)
    bits = [f"q{bit}/D" for bit in range(6)]
    start = {name: hold_slack(pool, name) for name in bits}
    assert all(value < COUNTER_BELOW_MARGIN for value in start.values())
    assert final_slack(pool, SLOW, "setup", "q5/D") < -20.0
    seen = watch_commits(engine, pool, bits)
    engine.run()

    # The batch that speeds xor5 carries a delay cell that reaches q5/D
    groups = transactions(counter(6, room=True).build(), pool.workers[FAST].commands, COUNTER_PERIOD)
    committed = [group for group in groups if group["closed"] == "eco::commit"]
    with_xor = [group for group in committed if "xor5" in group["swaps"]]
    assert with_xor
    batch = with_xor[0]
    assert any("q5/D" in item["reach"] for item in batch["inserts"])
    repairs = [record for record in engine.batch_pass.repairs if record["endpoint"] == "q5/D"]
    assert repairs and any(str(record["cell"]) in {item["name"] for item in batch["inserts"]} for record in repairs)

    # The repair covers the shortfall the bit had before the batch, and no commit deepens one
    after = dict(seen)[int(batch["ident"])]
    assert after["q5/D"] >= COUNTER_BELOW_MARGIN
    previous = dict(start)
    for ident, slacks in seen:
        for name in bits:
            assert slacks[name] >= min(previous[name], COUNTER_BELOW_MARGIN) - 1e-3, (ident, name)
        previous = slacks


def test_setup_batch_without_room_for_the_repair_keeps_the_xor_of_a_bit_below_the_margin_out(tmp_path):
    config = make_config(margins=Margins(hold_ps=COUNTER_BELOW_MARGIN), window_rows=0)
    engine, pool, log = make_engine(tmp_path, counter(6, room=False), {}, COUNTER_PERIOD, config=config)
    bits = [f"q{bit}/D" for bit in range(6)]
    start = {name: hold_slack(pool, name) for name in bits}
    seen = watch_commits(engine, pool, bits)
    engine.run()

    assert seen
    for ident, slacks in seen:
        for name in bits:
            assert slacks[name] >= start[name] - 1e-3, (ident, name, start[name], slacks[name])
    assert engine.netlist.insts["xor5"].master == master_name("AND2x2")


def test_survey_hold_debt_prediction_counts_a_cell_already_below_the_margin(tmp_path):
    config = make_config(margins=Margins(hold_ps=COUNTER_BELOW_MARGIN))
    engine, pool, log = make_engine(tmp_path, counter(6, room=True), {}, COUNTER_PERIOD, config=config)
    engine.run()
    survey = engine.batch_pass
    floor = max(1, math.ceil(0.01 * survey.survey_table["cone_cells"]))
    assert survey.reservation[0]["cells"] >= floor + 1


@pytest.mark.parametrize("cells, delay, expected", [
    ([(8.0, 3.0)], 3.0, 1),
    ([(8.0, 3.0), (8.0, 3.0)], 3.0, 2),
    ([(14.0, 4.0)], 1.0, 2),
    ([(20.0, 4.0)], 1.0, 0),
    ([(-5.0, 2.0), (13.0, 2.0)], 1.0, 3),
])
def test_reservation_counts_the_debt_a_step_adds_below_the_margin(cells, delay, expected):
    count, area = batches.hold_reservation(cells, 12.0, delay, 0.5)
    assert count == expected
    assert area == pytest.approx(0.5 * expected)


def test_drv_batch_that_speeds_a_hold_endpoint_already_below_the_margin_carries_its_repair(tmp_path, monkeypatch):
    block = Block(rows=4)
    block.register("r1", 0, 0)
    loads = heavy_net(block, "d", 6, 0, 30, "r1/QN")
    block.register("r2", 120, 0)
    block.net("heavy", ["d/Y", "r2/D"] + loads)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {"r2": 40.0}, 400.0)
    before = hold_slack(pool, "r2/D")
    assert 0.0 < before < MARGIN
    assert [item["pin"] for item in pool.workers[SLOW].q_drv()["drv"]] == ["d/Y"]
    seen = watch_commits(engine, pool, ["r2/D"])
    tries = record_tries(monkeypatch, pool)
    engine.run()

    drv = [entry for entry in tries if entry["kind"] == "drv" and entry["accepted"]]
    assert drv
    groups = transactions(block.build(), pool.workers[FAST].commands)
    upsized = [group for group in groups if group["closed"] == "eco::commit" and "d" in group["swaps"]]
    assert upsized
    assert upsized[0]["swaps"]["d"] == master_name("BUFx4")
    assert any("r2/D" in item["reach"] for item in upsized[0]["inserts"])
    assert any(record["endpoint"] == "r2/D" for record in engine.repair_batches["drv"].repairs)
    assert seen[0][1]["r2/D"] >= before - 1e-3
    assert not pool.workers[SLOW].q_drv()["drv"]
    built = report.build(engine, {}, {})
    assert built["passes"]["drv"]["repairs_committed"] >= 1
    assert any(item["endpoint"] == "r2/D" for item in built["repair_batches"]["drv"]["hold_repairs"])


def test_drv_member_takes_a_buffer_for_the_farther_half_where_no_upsize_covers_the_overload(tmp_path, monkeypatch):
    block = Block(rows=4)
    block.register("r1", 0, 0)
    block.cell("d", master_name("BUFx2"), 30, 0)
    block.net("d_in", ["r1/QN", "d/A"])
    loads = []
    for index in range(19):
        row, slot = divmod(index, 10)
        name = f"load{index}"
        block.cell(name, master_name("BUFx8"), 10 * slot + 3 * row, 1 + row)
        loads.append(f"{name}/A")
    block.net("heavy", ["d/Y"] + loads)
    block.clock()
    engine, pool, log = make_engine(tmp_path, block, {}, 400.0)
    record = pool.workers[SLOW].q_pins("d/Y")["pins"]["d/Y"]
    # No size of BUF reaches 1.1 times the overload ratio over BUFx2's drive
    assert 1.1 * 2.0 * record["slew"] / record["slew_limit"] > 8.0
    tries = record_tries(monkeypatch, pool)
    engine.run()

    pins = {pin["inst"]: (pin["x"], pin["y"]) for pin in block.nets["heavy"]["pins"]}
    origin = pins.pop("d")
    distance = sorted(((abs(x - origin[0]) + abs(y - origin[1]), inst) for inst, (x, y) in pins.items()),
                      reverse=True)
    assert distance[8][0] != distance[9][0]
    farther = sorted(f"{inst}/A" for _, inst in distance[:9])

    spans_of(tries, block.build(), pool)
    drv = [entry for entry in tries if entry["kind"] == "drv"]
    assert drv and drv[0]["keys"] == ["slew d/Y"]
    group = next(group for group in drv[0]["transactions"] if group["inserts"] or group["swaps"])
    assert not group["swaps"]
    assert [(item["master"], sorted(item["loads"])) for item in group["inserts"]] == [
        (master_name("BUFx2"), farther)]


# LEFT HOLD ENDPOINTS
def test_hold_endpoint_is_listed_unfixable_only_with_a_proof_on_every_point(tmp_path):
    block = Block(rows=8)
    hold_pair(block, "a1", "a2", row=0, net_flags=("dont_touch",))

    block.register("b1", 0, 2)
    block.register("b2", 120, 2)
    block.register("b0", 0, 3)
    block.cell("b_and", master_name("AND2x2"), 100, 2)
    block.net("b_short", ["b1/QN", "b_and/A"], flags=("dont_touch",))
    previous = "b0/QN"
    for index in range(3):
        block.cell(f"b_slow{index}", master_name("BUFx2"), 30 + 12 * index, 3)
        block.net(f"b_long{index}", [previous, f"b_slow{index}/A"])
        previous = f"b_slow{index}/Y"
    block.net("b_long3", [previous, "b_and/B"])
    block.net("b_out", ["b_and/Y", "b2/D"])

    hold_pair(block, "c1", "c2", row=5)
    hold_pair(block, "d1", "d2", row=7)
    fill_row(block, 7)
    block.clock()

    # Area for nothing, so c2/D has an open point and no proof
    config = make_config(area_growth=0.0, window_rows=0)
    latency = {"a2": 30.0, "b2": 30.0, "c2": 30.0, "d2": 30.0}
    engine, pool, log = make_engine(tmp_path, block, latency, 90.0, config=config)
    engine.run()
    built = report.build(engine, {}, {})

    left = {item["endpoint"]: item for item in built["left"] if item["kind"] == "hold" and item["scene"] == FAST}
    assert set(left) == {"a2/D", "b2/D", "c2/D", "d2/D"}
    assert (left["a2/D"]["reason"], left["a2/D"]["unfixable"]) == ("dont_touch", True)
    assert (left["b2/D"]["reason"], left["b2/D"]["unfixable"]) == ("setup_headroom", True)
    assert (left["d2/D"]["reason"], left["d2/D"]["unfixable"]) == ("no_room", True)
    assert left["c2/D"]["unfixable"] is False
    assert left["c2/D"]["reason"] not in ("setup_headroom", "no_room", "dont_touch")

    for name in ("a2/D", "b2/D", "d2/D"):
        figures = left[name]["figures"]
        assert figures["paths_complete"] is True and figures["points"]
        assert all(point["code"] in ("setup_headroom", "no_room", "dont_touch") for point in figures["points"])
    codes = {point["point"]: point["code"] for point in left["b2/D"]["figures"]["points"]}
    assert codes == {"b2/D": "setup_headroom", "b_and/A": "dont_touch"}
    headroom = next(point for point in left["b2/D"]["figures"]["points"] if point["code"] == "setup_headroom")
    assert headroom["setup_slack_ps"] - headroom["setup_guard_ps"] < headroom["hold_need_ps"]
    room = left["d2/D"]["figures"]["points"][0]
    assert room["code"] == "no_room" and "cap_sites" in room


def test_point_the_batches_pass_over_for_headroom_is_no_proof(tmp_path, monkeypatch):
    block = Block(rows=2)
    hold_pair(block, "r1", "r2")
    block.clock()
    # Hold needs 15 ps at r2/D, whose setup slack of 42 ps less the guard covers the need and one
    # delay cell at the slow corner, but not 2.5 times it as a batch asks
    engine, pool, log = make_engine(tmp_path, block, {"r2": 20.0}, 56.0)
    setup = final_slack(pool, SLOW, "setup", "r2/D")
    need = MARGIN - hold_slack(pool, "r2/D")
    assert need < setup - MARGIN < 2.5 * (need + 1.0)
    tries = record_tries(monkeypatch, pool)
    engine.run()

    assert not any("r2/D" in entry["keys"] for entry in tries if entry["kind"] == "hold")
    assert hold_slack(pool, "r2/D") >= MARGIN
    assert engine.pass_counts["hold"]["commits"] >= 1
    assert not [item for item in engine.left if item["kind"] == "hold"]


# REPORT
def test_report_gives_each_pass_its_re_times_batches_splits_members_and_seconds(tmp_path, monkeypatch):
    count = 8
    engine, pool, log = pairs_engine(tmp_path, count)
    judge_with(monkeypatch, refuse_with({"b5/D"}))
    tries = record_tries(monkeypatch, pool)
    spans = pass_span(monkeypatch, pool, "hold")
    engine.run()
    built = report.build(engine, {}, {})

    assert set(built["passes"]) >= {"load", "drv", "setup", "hold", "check"}
    hold = built["passes"]["hold"]
    timed = [entry for entry in tries if entry["kind"] == "hold"]
    accepted = [entry for entry in timed if entry["accepted"]]
    assert hold["batches_tried"] == len(timed) == 7
    assert hold["batches_committed"] == len(accepted) == 3
    assert hold["splits"] == 3
    assert hold["members_committed"] == sum(len(entry["keys"]) for entry in accepted) == count - 1
    assert hold["repairs_committed"] == 0

    # Re-times are every full reading and every single trial of the pass
    commands = pool.workers[FAST].commands
    readings = sum(1 for begin, end, _, _ in spans for line in commands[begin:end]
                   if line.startswith("q::endpoints hold"))
    trials = sum(single_trials(commands[begin:end]) for begin, end, _, _ in spans)
    assert hold["trials"] == trials >= 1
    assert hold["retimes"] == readings + trials
    assert hold["seconds"] == pytest.approx(sum(stop - begun for _, _, begun, stop in spans), abs=0.011)

    step = built["repair_batches"]["hold"]["step"]
    assert (step["accepted"], step["refused"], step["members"], step["splits"]) == (3, 4, count - 1, 3)
    assert step["left"] == 1
    assert step["retimes"] <= hold["retimes"]
    assert built["repair_batches"]["hold"]["sizes"][0] == count


def test_report_counts_the_accepted_timings_and_the_dropped_and_left_members_of_the_hold_batches(tmp_path, monkeypatch):
    count = 8
    engine, pool, log = pairs_engine(tmp_path, count)
    judge_with(monkeypatch, refuse_with({"b5/D"}, lambda members: {(FAST, "hold", "b1/D"): "hold_margin"}))
    tries = record_tries(monkeypatch, pool)
    engine.run()
    built = report.build(engine, {}, {})

    hold = [entry for entry in tries if entry["kind"] == "hold"]
    accepted = [entry for entry in hold if entry["accepted"]]
    step = built["repair_batches"]["hold"]["step"]
    assert step["dropped"] == 1
    assert step["left"] == 1
    assert step["accepted"] == len(accepted)
