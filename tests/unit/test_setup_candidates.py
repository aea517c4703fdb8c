import re

from teco.accept import Margins
from teco.engine import Candidate, Library, larger_sizes, smaller_sizes

from test_engine import SLOW, Block, final_slack, make_config, make_engine, master_name, tcl_split


def without_flavors(block, *prefixes):
    """Only the RVT masters of the given cells, so that they take no Vt step."""
    block.masters = {name: master for name, master in block.masters.items()
                     if not (name.startswith(prefixes) and not name.endswith("_R"))}


def trial_lines(log):
    return [line for line in log.getvalue().splitlines() if line.startswith("trial")]


def path_stages(engine, endpoint):
    return engine.stages(engine.timer.paths(SLOW, endpoint, "setup", 1)[0])


# SIZES
def test_smaller_sizes_come_nearest_first_and_always_reach_the_smallest():
    block = Block()
    for cell, width in (("BUFx3", 5), ("BUFx5", 7), ("BUFx6f", 8), ("BUFx12f", 12)):
        block.add_master(master_name(cell), cell, width)
    library = Library(block.build()["masters"])
    names = {cell: master_name(cell) for cell in ("BUFx2", "BUFx3", "BUFx4", "BUFx5", "BUFx6f", "BUFx8", "BUFx12f")}
    assert smaller_sizes(library, names["BUFx8"], 1) == [names["BUFx6f"]]
    assert smaller_sizes(library, names["BUFx4"], 3) == [names["BUFx3"], names["BUFx2"]]
    picks = smaller_sizes(library, names["BUFx12f"], 3)
    assert len(picks) == 3 and picks[0] == names["BUFx8"] and picks[-1] == names["BUFx2"]
    assert smaller_sizes(library, names["BUFx2"], 2) == []
    assert smaller_sizes(library, names["BUFx8"], 0) == []


def test_larger_sizes_reach_past_the_next_size_up_to_a_drive_ratio():
    block = Block()
    for cell, width in (("BUFx3", 5), ("BUFx4f", 6), ("BUFx5", 7), ("BUFx6f", 8), ("BUFx12f", 12)):
        block.add_master(master_name(cell), cell, width)
    library = Library(block.build()["masters"])
    found = larger_sizes(library, master_name("BUFx3"), 4, 3.0)
    assert found[0] == master_name("BUFx4") and master_name("BUFx6f") in found
    assert master_name("BUFx12f") not in found
    assert larger_sizes(library, master_name("BUFx3"), 1, 3.0) == [master_name("BUFx4")]
    assert larger_sizes(library, master_name("BUFx12f"), 4, 3.0) == []


# EVERY CELL OF THE PATH
def far_stage_block():
    """Four slow hold-buffer stages with no other size or flavor, and ahead of them a faster
    buffer b whose net carries a heavy dont-touch load."""
    block = Block(rows=4)
    block.register("launch", 0, 0)
    block.cell("b", master_name("BUFx2"), 22, 0)
    block.cell("heavy", master_name("BUFx8"), 30, 1, flags=("dont_touch",))
    block.net("launch_q", ["launch/QN", "b/A"])
    previous = "b/Y"
    extra = ["heavy/A"]
    for index in range(4):
        block.cell(f"h{index}", master_name("HB2xp67"), 40 + 12 * index, 0)
        block.net(f"n{index}", [previous, f"h{index}/A"] + extra)
        previous = f"h{index}/Y"
        extra = []
    block.register("capture", 130, 0)
    block.net("n4", [previous, "capture/D"])
    block.clock()
    without_flavors(block, "BUF", "HB2")
    return block


def test_resize_of_a_cell_behind_the_slowest_stages_is_timed_and_committed(tmp_path):
    engine, pool, log = make_engine(tmp_path, far_stage_block(), {}, 235.0)
    start = final_slack(pool, SLOW, "setup", "capture/D")
    assert start < -5.0
    engine.start()

    # b is the fifth stage by delay
    stages = [stage for stage in path_stages(engine, "capture/D") if stage["inst"] is not None]
    ordered = [stage["inst"] for stage in sorted(stages, key=lambda stage: -stage["delay"])]
    assert ordered.index("b") == 4
    assert engine.fix_setup("capture/D", SLOW)

    assert engine.netlist.insts["b"].master == master_name("BUFx4")
    assert all(re.search(r"\| resize b ", line) for line in trial_lines(log))
    assert final_slack(pool, SLOW, "setup", "capture/D") > start + 4.0
    assert engine.placement.check() == []


# LOADS OFF THE PATH
def off_path_block():
    """A weak dont-touch driver whose net feeds the failing path through p and two dont-touch
    stages and, off the path, a BUFx8 q that drives the register side."""
    block = Block(rows=4)
    block.register("launch", 0, 0)
    block.cell("d", master_name("HB1xp67"), 22, 0, flags=("dont_touch",))
    block.cell("p", master_name("BUFx2"), 40, 0)
    block.cell("q", master_name("BUFx8"), 40, 1)
    block.register("capture", 130, 0)
    block.register("side", 130, 1)
    block.net("launch_q", ["launch/QN", "d/A"])
    block.net("shared", ["d/Y", "p/A", "q/A"])
    block.cell("e0", master_name("HB2xp67"), 60, 0, flags=("dont_touch",))
    block.cell("e1", master_name("HB2xp67"), 80, 0, flags=("dont_touch",))
    block.net("p_out", ["p/Y", "e0/A"])
    block.net("e0_out", ["e0/Y", "e1/A"])
    block.net("e1_out", ["e1/Y", "capture/D"])
    block.net("q_out", ["q/Y", "side/D"])
    block.clock()
    without_flavors(block, "BUF")
    return block


def test_off_path_load_with_room_is_downsized_and_its_endpoint_stays_passing(tmp_path):
    engine, pool, log = make_engine(tmp_path, off_path_block(), {}, 185.0)
    start = final_slack(pool, SLOW, "setup", "capture/D")
    assert start < -10.0
    assert final_slack(pool, SLOW, "setup", "side/D") > Margins().setup_guard_ps + 20.0
    engine.start()
    found = sorted(candidate.name for candidate in engine.load_candidates(path_stages(engine, "capture/D")))
    assert found == [f"resize q {master_name('BUFx2')}", f"resize q {master_name('BUFx4')}"]
    assert engine.fix_setup("capture/D", SLOW)

    # The smallest input unloads the driver most
    assert engine.netlist.insts["q"].master == master_name("BUFx2")
    assert final_slack(pool, SLOW, "setup", "capture/D") > start + 10.0
    assert final_slack(pool, SLOW, "setup", "side/D") >= Margins().setup_guard_ps
    assert engine.placement.check() == []


def test_off_path_load_without_room_gets_no_candidate(tmp_path):
    probe, probe_pool, _ = make_engine(tmp_path, off_path_block(), {}, 185.0)
    latency = {"side": Margins().setup_guard_ps + 15.0 - final_slack(probe_pool, SLOW, "setup", "side/D")}
    engine, pool, log = make_engine(tmp_path, off_path_block(), latency, 185.0)
    engine.start()
    assert engine.load_candidates(path_stages(engine, "capture/D")) == []


# ISOLATION
def isolation_block():
    """A chain of six buffers whose first four nets also feed two registers each."""
    block = Block(rows=6)
    block.register("launch", 0, 0)
    previous = "launch/QN"
    for index in range(6):
        block.cell(f"a{index}", master_name("BUFx2", "SL"), 20 + 10 * index, 0)
        loads = [f"a{index}/A"]
        if 1 <= index <= 4:
            for side in range(2):
                name = f"s{index}_{side}"
                block.register(name, 20 + 25 * index, 1 + side)
                loads.append(f"{name}/D")
        block.net(f"n{index}", [previous] + loads)
        previous = f"a{index}/Y"
    block.register("capture", 130, 0)
    block.net("n6", [previous, "capture/D"])
    block.clock()
    return block


def test_isolation_reaches_more_nets_and_the_second_buffer_master(tmp_path):
    engine, pool, log = make_engine(tmp_path, isolation_block(), {}, 110.0)
    assert final_slack(pool, SLOW, "setup", "capture/D") < -5.0
    engine.start()
    found = engine.isolation_candidates(path_stages(engine, "capture/D"), SLOW)
    nets = {candidate.net for candidate in found}
    assert len(nets) >= 3
    assert {candidate.master for candidate in found} == {master_name("BUFx2"), master_name("BUFx4")}
    for candidate in found:
        assert all(load.startswith("s") for load in candidate.loads)


# PROJECTED TRIALS
def projection_block():
    """A shared AND2 upsize gains on sixteen failing endpoints and slows, through v and w, the
    passing endpoint side/D by about 6 ps. w is on no net of the AND2."""
    block = Block(rows=6)
    block.register("launch", 0, 0)
    block.cell("drive", master_name("HB1xp67"), 25, 0, flags=("dont_touch",))
    block.cell("u", master_name("AND2x2"), 40, 0)
    block.cell("v", master_name("BUFx2"), 60, 0)
    block.cell("w", master_name("BUFx2"), 80, 0)
    block.register("side", 130, 0)
    block.net("launch_q", ["launch/QN", "drive/A"])
    block.net("shared", ["drive/Y", "u/A", "v/A"])
    block.net("v_out", ["v/Y", "w/A"])
    block.net("w_out", ["w/Y", "side/D"])
    loads = []
    for index in range(16):
        name = f"capture{index}"
        block.register(name, 40 * (index % 4), 1 + index // 4)
        loads.append(f"{name}/D")
    block.net("u_out", ["u/Y"] + loads)
    block.clock()
    without_flavors(block, "AND2")
    return block


def test_projection_uses_the_slacks_of_now_so_a_rejected_edit_returns_once_its_side_path_gains(tmp_path):
    config = make_config(margins=Margins(worsen_ps=10.0))
    probe, probe_pool, _ = make_engine(tmp_path, projection_block(), {}, 100.0, config=config)
    latency = {"side": 5.5 - final_slack(probe_pool, SLOW, "setup", "side/D")}
    engine, pool, log = make_engine(tmp_path, projection_block(), latency, 100.0, config=config)
    assert abs(final_slack(pool, SLOW, "setup", "side/D") - 5.5) < 1e-6
    assert max(final_slack(pool, SLOW, "setup", f"capture{index}/D") for index in range(16)) < -5.0
    engine.start()
    resize = f"resize u {master_name('AND2x4')}"

    # Timed once and rejected, since side/D would fall below zero
    assert not engine.fix_setup("capture0/D", SLOW)
    assert [line for line in trial_lines(log) if f"| {resize} |" in line][0].count("new setup violation") == 1
    trials = engine.trials
    assert not engine.fix_setup("capture1/D", SLOW)
    assert engine.trials == trials
    assert any(line.startswith("projected") and f"| {resize} |" in line for line in log.getvalue().splitlines())

    # A faster w gives side/D room; w is on no net of u, so the earlier trial still stands but
    # now projects to an accepted edit, which is timed again and committed
    step = Candidate(f"swap w {master_name('BUFx2', 'SL')}", "swap", inst="w", master=master_name("BUFx2", "SL"))
    assert engine.choose("setup", (SLOW, "side/D"), [step], "setup")
    assert resize in engine.projections
    assert engine.fix_setup("capture2/D", SLOW)
    assert engine.netlist.insts["u"].master == master_name("AND2x4")
    assert len([line for line in trial_lines(log) if f"| {resize} |" in line]) == 2
    assert final_slack(pool, SLOW, "setup", "side/D") >= 0.0


# SETTLED ANNOTATIONS
def test_nets_of_a_resize_take_their_extracted_reduction_before_the_first_trial(tmp_path):
    engine, pool, log = make_engine(tmp_path, far_stage_block(), {}, 235.0)
    engine.start()
    assert engine.fix_setup("capture/D", SLOW)
    for worker in pool.workers.values():
        lines = worker.commands
        first_trial = next(index for index, line in enumerate(lines)
                           if line.startswith("eco::begin") and not line.startswith("eco::begin restore"))
        settled = lines.index("eco::begin restore")
        assert settled < first_trial
        annotated = [tcl_split(line)[1] for line in lines[settled:first_trial] if line.startswith("eco::parasitics")]
        assert {"launch_q", "n0"} <= set(annotated)
    assert {"launch_q", "n0"} <= engine.restored
