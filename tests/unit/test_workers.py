import os
import re
import signal
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

from teco import config as config_io
from teco.workers import WORKER_THREADS_MAX, Pool, Worker, WorkerError, tcl_list, tcl_word, worker_threads

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "tiny"
BUILD_SECONDS = 1800
STA_SECONDS = 600


# TINY BLOCK
@pytest.fixture(scope="session")
def tiny():
    done = subprocess.run(["bash", str(CASE / "build.sh")], capture_output=True, text=True, timeout=BUILD_SECONDS)
    if done.returncode != 0:
        pytest.fail(f"tiny block did not build: {done.stdout[-1000:]} {done.stderr[-2000:]}")
    return config_io.load(CASE / "teco.toml")


@pytest.fixture(scope="module")
def pool(tiny, tmp_path_factory):
    logs = tmp_path_factory.mktemp("workers")
    with Pool(tiny.scene_names(), tiny, log_dir=logs, request_seconds=300) as workers:
        yield workers


def scene_worker(tiny, scene, **options):
    mode, _, corner = scene.partition(":")
    return Worker(scene, tiny.odb, tiny.liberty[corner], tiny.sdc[mode], tiny.spef[corner], mode, corner,
                  fillers=tiny.fillers, **options)


# REFERENCE SESSION
# A fresh OpenSTA session on the netlist, loaded the way the sign-off timer loads a scene. Its figures come from
# the path ends and the check reports, not from the functions that the worker uses.
STA_SCRIPT = r"""
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $top
proc read_parasitics {path} {
    set stream [open $path r]
    set divider /
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}
read_parasitics $spef
set ::clock_tree_built 1
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { ::sta::real_clock_latency_cmd $clock $pin {*}$args }
}
foreach file $sdc { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

foreach {side word} {max setup min hold} {
    set worst [dict create]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [sta::get_full_name [$end pin]]
        set slack [$end slack]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
    }
    set tns 0.0
    set count 0
    set least 1e30
    dict for {pin slack} $worst {
        if {$slack < 0} { set tns [expr {$tns + $slack}]; incr count }
        set least [expr {min($least, $slack)}]
    }
    puts "FIGURE ${word}_worst_ps [expr {$least * 1e12}]"
    puts "FIGURE ${word}_tns_ps [expr {$tns * 1e12}]"
    puts "FIGURE ${word}_violations $count"
}
foreach {check word} {max_slew slew max_capacitance cap max_fanout fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators -no_line_splits
    set text [sta::redirect_string_end]
    puts "FIGURE ${word}_violations [regexp -all -line {\(VIOLATED\)\s*$} $text]"
}
"""


def sta_figures(tiny, scene, folder):
    mode, _, corner = scene.partition(":")
    script = Path(folder) / f"{mode}-{corner}.tcl"
    values = {"libraries": tcl_list(tiny.liberty[corner]), "netlist": tcl_word(tiny.verilog), "top": "tiny",
              "spef": tcl_word(tiny.spef[corner]), "sdc": tcl_list(tiny.sdc[mode])}
    script.write_text("".join(f"set {key} {value}\n" for key, value in values.items()) + STA_SCRIPT)
    done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                          timeout=STA_SECONDS)
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", done.stdout, re.M)}
    if done.returncode != 0 or len(figures) != 9:
        pytest.fail(f"reference sta session for {scene} failed ({done.returncode}): {done.stderr[-1500:]}")
    return figures


# START-UP
def test_startup_figures_equal_a_fresh_sta_session(tiny, pool, tmp_path):
    summaries = pool.broadcast("q::summary")
    with ThreadPoolExecutor(len(pool.order)) as executor:
        references = dict(zip(pool.order, executor.map(lambda scene: sta_figures(tiny, scene, tmp_path), pool.order)))
    for scene in pool.order:
        ours, theirs = summaries[scene], references[scene]
        print(f"{scene}: worker wns {ours['worst_setup_ps']:.3f} tns {ours['tns_ps']:.3f} "
              f"hold {ours['worst_hold_ps']:.3f} hold tns {ours['hold_tns_ps']:.3f} | "
              f"sta wns {theirs['setup_worst_ps']:.3f} tns {theirs['setup_tns_ps']:.3f} "
              f"hold {theirs['hold_worst_ps']:.3f} hold tns {theirs['hold_tns_ps']:.3f} | "
              f"load {pool.loaded[scene]['seconds']} s")
        assert abs(ours["worst_setup_ps"] - theirs["setup_worst_ps"]) <= 1.0
        assert abs(ours["tns_ps"] - theirs["setup_tns_ps"]) <= 1.0
        assert abs(ours["worst_hold_ps"] - theirs["hold_worst_ps"]) <= 1.0
        assert abs(ours["hold_tns_ps"] - theirs["hold_tns_ps"]) <= 1.0
        for key in ("setup", "hold", "slew", "cap", "fanout"):
            assert ours[f"{key}_violations"] == theirs[f"{key}_violations"], (scene, key)
    assert any(summary["setup_violations"] for summary in summaries.values())
    assert any(summary["hold_violations"] for summary in summaries.values())


# TIMER THREADS
def test_worker_threads_share_the_cores_among_the_scenes():
    assert worker_threads(6, cores=15) == 2
    assert worker_threads(6, cores=4) == 1
    assert worker_threads(6, cores=1) == 1
    assert worker_threads(1, cores=64) == WORKER_THREADS_MAX
    assert worker_threads(0, cores=3) == 3


def test_threaded_worker_gives_the_same_figures(tiny, pool):
    """A worker with several timer threads answers as one with a single thread, in its summary and
    in a fan-out query."""
    scene = pool.order[0]
    single = scene_worker(tiny, scene, threads=1, request_seconds=300)
    threaded = scene_worker(tiny, scene, threads=3, request_seconds=300)
    try:
        single.wait_loaded()
        threaded.wait_loaded()
        assert threaded.call("q::summary") == single.call("q::summary")
        pins = [item["pin"] for item in single.call("q::endpoints setup 5")["endpoints"]]
        assert pins
        assert threaded.call(f"q::cone {tcl_list(pins)}") == single.call(f"q::cone {tcl_list(pins)}")
    finally:
        single.close()
        threaded.close()


def test_workers_time_in_parallel(pool):
    pause = 2.0
    started = time.monotonic()
    replies = pool.broadcast(f"after {int(pause * 1000)}; q::summary")
    elapsed = time.monotonic() - started
    assert set(replies) == set(pool.order)
    assert len(pool.order) >= 2
    assert elapsed < pause * 1.8, f"{len(pool.order)} scenes took {elapsed:.1f} s"


def test_queries_answer_in_ps_and_ff(pool):
    scene = pool.order[0]
    worst = pool.call(scene, "q::endpoints setup 5")["endpoints"]
    assert worst and worst == sorted(worst, key=lambda item: (item["slack"], item["pin"]))
    endpoint = worst[0]["pin"]
    assert abs(worst[0]["slack"] - pool.call(scene, "q::summary")["worst_setup_ps"]) < 1e-3

    paths = pool.call(scene, f"q::paths {tcl_word(endpoint)} setup 2")["paths"]
    assert paths and abs(paths[0]["slack"] - worst[0]["slack"]) < 1e-3
    assert paths[0]["points"][-1]["pin"] == endpoint
    arrivals = [point["arrival"] for point in paths[0]["points"]]
    assert arrivals == sorted(arrivals)

    driver = next(point["pin"] for point in paths[0]["points"] if point["dir"] == "output" and point["cell"])
    pins = pool.call(scene, f"q::pins {tcl_list([driver, endpoint])}")["pins"]
    assert pins[endpoint]["setup"] == pytest.approx(worst[0]["slack"], abs=1e-3)
    assert pins[driver]["cap"] > 0 and pins[driver]["slew_limit"] > 0
    cone = pool.call(scene, f"q::cone {tcl_list([driver])}")["endpoints"]
    assert endpoint in cone and cone[endpoint]["setup"] == pytest.approx(worst[0]["slack"], abs=1e-3)

    # Names are the database's, so an endpoint's instance is found by the eco:: commands.
    assert all(len(location(pool, item["pin"].rsplit("/", 1)[0])) == 2 for item in worst if "/" in item["pin"])
    assert any("\\[" in item["pin"] for item in worst)

    hold = pool.call(scene, "q::endpoints hold 0")["endpoints"]
    assert len(hold) >= len(worst)
    assert "drv" in pool.call(scene, "q::drv")


def test_error_reply(pool):
    scene = pool.order[0]
    with pytest.raises(WorkerError, match="no instance"):
        pool.call(scene, "eco::begin bad; eco::swap no_such_cell BUFx2_ASAP7_75t_R")
    pool.call(scene, "eco::undo")
    reply = pool.call(scene, "no_such_command", strict=False)
    assert reply["error"] and "no_such_command" in reply["message"]
    assert pool.call(scene, "q::summary")["mode"] == "func"


# EDITS AND UNDO
def state(pool, nets, pins):
    return (pool.broadcast("q::summary"), pool.broadcast(f"q::netcap {tcl_list(nets)}"),
            pool.broadcast(f"q::pins {tcl_list(pins)}"))


def worst_path(pool):
    """Points of the worst setup path, clock network left out."""
    scene = pool.order[0]
    endpoint = pool.call(scene, "q::endpoints setup 1")["endpoints"][0]["pin"]
    points = pool.call(scene, f"q::paths {tcl_word(endpoint)} setup 1")["paths"][0]["points"]
    return [point for point in points if point["cell"]]


def stage(points, index):
    """A driver on the path and the load it drives next."""
    drivers = [at for at, point in enumerate(points[:-1]) if point["dir"] == "output" and points[at + 1]["dir"] == "input"]
    at = drivers[index]
    return points[at], points[at + 1]


def flavor(master, vt):
    return re.sub(r"_(R|L|SL)$", f"_{vt}", master)


def location(pool, inst):
    reply = pool.call(pool.order[0], f"[eco::find_inst {tcl_word(inst)}] getLocation")
    return [int(value) for value in reply["value"].split()]


def test_swap_insert_move_then_undo_restore_everything(pool):
    points = worst_path(pool)
    driver, load = stage(points, 2)
    inst = driver["pin"].rsplit("/", 1)[0]
    load_inst = load["pin"].rsplit("/", 1)[0]
    net = pool.call(pool.order[0], f"q::pins {tcl_list([driver['pin']])}")["pins"][driver["pin"]]["net"]
    nets = [net]
    pins = [driver["pin"], load["pin"]]
    before = state(pool, nets, pins)
    x, y = location(pool, load_inst)

    # Upsize of a cell on the worst path
    master = driver["cell"]
    bigger = re.sub(r"x(\d+)", lambda match: f"x{int(match.group(1)) + 1}", master, count=1)
    pool.broadcast("eco::begin 1")
    reply = pool.broadcast(f"eco::swap {tcl_word(inst)} {bigger}", strict=False)
    if any(item.get("error") for item in reply.values()):
        bigger = flavor(master, "SL" if not master.endswith("_SL") else "R")
        pool.broadcast(f"eco::swap {tcl_word(inst)} {bigger}")
    assert state(pool, nets, pins)[0] != before[0]
    pool.broadcast("eco::undo")
    assert state(pool, nets, pins) == before

    # Buffer in front of one load, with annotations on both nets
    pool.broadcast("eco::begin 2")
    pool.broadcast(f"eco::insert_buffer teco_buffer_9 BUFx2_ASAP7_75t_R {tcl_word(net)} teco_net_9 "
                   f"{tcl_list([load['pin']])} {x} {y} R0")
    pin_cap = pool.broadcast(f"q::netcap {tcl_list([net, 'teco_net_9'])}")
    for scene, reply in pin_cap.items():
        old, new = reply["detail"][net]["pin_ff"], reply["detail"]["teco_net_9"]["pin_ff"]
        pool.call(scene, f"eco::parasitics {tcl_word(net)} {{0.2 0.05 {old + 0.5:.5f}}} {{teco_buffer_9/A 1.0}}")
        pool.call(scene, f"eco::parasitics teco_net_9 {{0.1 0.02 {new + 0.3:.5f}}} {{{tcl_word(load['pin'])} 0.5}}")
    assert state(pool, nets, pins)[0] != before[0]
    pool.broadcast("eco::undo")
    assert state(pool, nets, pins) == before
    with pytest.raises(WorkerError):
        pool.call(pool.order[0], "q::netcap teco_net_9")

    # Move of the load by two sites
    pool.broadcast("eco::begin 3")
    pool.broadcast(f"eco::move {tcl_word(load_inst)} {x + 108} {y} R0")
    assert location(pool, load_inst) == [x + 108, y]
    pool.broadcast("eco::undo")
    assert location(pool, load_inst) == [x, y]
    assert state(pool, nets, pins) == before


def test_committed_annotation_is_what_the_timer_sees(pool):
    driver, _ = stage(worst_path(pool), 1)
    scene = pool.order[0]
    net = pool.call(scene, f"q::pins {tcl_list([driver['pin']])}")["pins"][driver["pin"]]["net"]
    detail = pool.broadcast(f"q::netcap {tcl_list([net])}")
    sent = {}
    pool.broadcast("eco::begin 4")
    for scene, reply in detail.items():
        pin_ff = reply["detail"][net]["pin_ff"]
        c_near, c_far = 0.25, round(pin_ff + 0.75, 5)
        sent[scene] = c_near + c_far
        pool.call(scene, f"eco::parasitics {tcl_word(net)} {{{c_near} 0.08 {c_far}}} {{}}")
    pool.broadcast("eco::commit")
    after = pool.broadcast(f"q::netcap {tcl_list([net])}")
    for scene in pool.order:
        assert after[scene]["nets"][net] == pytest.approx(sent[scene], abs=0.01)
        assert after[scene]["detail"][net]["source"] == "tool"

    # A swap of a cell on the net keeps the tool's annotation in force.
    inst = driver["pin"].rsplit("/", 1)[0]
    master = driver["cell"]
    other = flavor(master, "L" if not master.endswith("_L") else "R")
    pool.broadcast("eco::begin 5")
    pool.broadcast(f"eco::swap {tcl_word(inst)} {other}")
    swapped = pool.broadcast(f"q::netcap {tcl_list([net])}")
    pool.broadcast("eco::undo")
    for scene in pool.order:
        assert swapped[scene]["nets"][net] == pytest.approx(sent[scene], abs=0.01)

    # A pi model below the pin capacitance would be ignored by the timer, so it is refused.
    pool.broadcast("eco::begin 6")
    with pytest.raises(WorkerError, match="below the pin capacitance"):
        pool.broadcast(f"eco::parasitics {tcl_word(net)} {{0.01 0.01 0.01}} {{}}")
    pool.broadcast("eco::undo")


# FAILURES
def test_killed_worker_raises(tiny, tmp_path):
    worker = scene_worker(tiny, tiny.scene_names()[0], log_path=tmp_path / "killed.log")
    try:
        worker.wait_loaded()
        os.killpg(worker.process.pid, signal.SIGKILL)
        with pytest.raises(WorkerError):
            worker.call("q::summary")
    finally:
        worker.kill()
    assert not worker.folder.exists()


def test_request_time_out_raises(tiny, tmp_path):
    worker = scene_worker(tiny, tiny.scene_names()[0], request_seconds=2, log_path=tmp_path / "slow.log")
    try:
        worker.wait_loaded()
        started = time.monotonic()
        with pytest.raises(WorkerError, match="no answer"):
            worker.call("after 20000; q::summary")
        assert time.monotonic() - started < 10
        assert worker.process.poll() is not None
    finally:
        worker.kill()


def test_load_failure_raises(tiny, tmp_path):
    bad = tmp_path / "bad.sdc"
    bad.write_text("create_clock -name clk -period 1 [get_ports no_such_port]\nno_such_command\n")
    scene = tiny.scene_names()[0]
    mode, _, corner = scene.partition(":")
    worker = Worker(scene, tiny.odb, tiny.liberty[corner], bad, tiny.spef[corner], mode, corner)
    try:
        with pytest.raises(WorkerError, match="load failed"):
            worker.wait_loaded()
    finally:
        worker.kill()


def test_clean_shutdown(tiny, tmp_path):
    pool = Pool(tiny.scene_names(), tiny, log_dir=tmp_path)
    workers = list(pool.workers.values())
    pool.close()
    for worker in workers:
        assert worker.process.returncode == 0
        assert not worker.folder.exists()
        assert "@@teco ok" in worker.log_path.read_text()
