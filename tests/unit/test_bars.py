import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "bars.py"

MODES = ("func", "derived")
CORNERS = ("SS", "TT", "FF")
SCENES = [f"{mode}/{corner}" for mode in MODES for corner in CORNERS]
ENDPOINTS = ("core/q_reg_0/D", "core/q_reg_1/D", "core/q_reg_2/D", "out_valid")


# TABLES
def figures(tns=0.0, setup=0, hold=0, slew=0, cap=0, fanout=0):
    return {"wns": min(tns, 0.0), "tns": tns, "whs": 0.0, "ths": 0.0, "setup_violations": setup,
            "hold_violations": hold, "slew_violations": slew, "cap_violations": cap,
            "fanout_violations": fanout, "endpoints": len(ENDPOINTS)}


def start_table():
    table = {}
    for mode in MODES:
        table[f"{mode}/SS"] = figures(tns=-1000.0, setup=200)
        table[f"{mode}/TT"] = figures(tns=-100.0, setup=55)
        table[f"{mode}/FF"] = figures(setup=0, hold=12)
    return table


def reference_table():
    table = start_table()
    for mode in MODES:
        table[f"{mode}/FF"]["hold_violations"] = 14
        table[f"{mode}/TT"]["fanout_violations"] = 2
    return table


def eco_table():
    table = {}
    for mode in MODES:
        table[f"{mode}/SS"] = figures(tns=-200.0, setup=40)
        table[f"{mode}/TT"] = figures(tns=-30.0, setup=50, fanout=2)
        table[f"{mode}/FF"] = figures()
    return table


def hold_slacks():
    """Scene to pin to (setup, hold) slack of the ECO result, every hold met."""
    slacks = {}
    for scene in SCENES:
        slacks[scene] = {pin: ("12.5", "8.0") for pin in ENDPOINTS}
        slacks[scene]["scan_in"] = ("1e+30", "1e+30")
    return slacks


# REPORTS
def signoff(area, markers):
    return {"figures": {"cell_area_um2": area, "router_violations": markers},
            "checks": {"placement": {"status": "pass"}, "routing": {"status": "pass"},
                       "equiv": {"status": "pass"}}}


def teco_report(seconds=1200.0, left=()):
    return {"version": 1, "seconds": {"total": seconds}, "left": list(left)}


def left_hold(scene, endpoint, unfixable=True, kind="hold", points=None, complete=True):
    if points is None:
        points = [{"point": endpoint, "code": "no_room"},
                  {"point": "core/u_and/A", "code": "setup_headroom", "hold_need_ps": 8.0,
                   "setup_slack_ps": 6.0, "setup_guard_ps": 5.0}]
    return {"scene": scene, "kind": kind, "endpoint": endpoint, "slack_ps": -3.0,
            "reason": "no_room", "unfixable": unfixable,
            "figures": {"need_ps": 8.0, "paths_complete": complete, "points": points}}


class Case:
    """One judged ECO with its start and no-edit reference, every bar met."""

    def __init__(self):
        self.start = start_table()
        self.reference = reference_table()
        self.eco = eco_table()
        self.slacks = hold_slacks()
        self.start_signoff = signoff(1000.0, 0)
        self.eco_signoff = signoff(1020.0, 0)
        self.teco = teco_report()

    def fail_hold(self, scene, pin, slack="-4.5"):
        setup, _ = self.slacks[scene][pin]
        self.slacks[scene][pin] = (setup, slack)
        self.eco[scene]["hold_violations"] += 1


def write_table(folder, table, slacks=None):
    folder.mkdir(parents=True)
    (folder / "table.json").write_text(json.dumps(table, indent=1, sort_keys=True) + "\n")
    for scene, pins in (slacks or {}).items():
        mode, corner = scene.split("/")
        lines = [f"{pin}\t{setup}\t{hold}" for pin, (setup, hold) in pins.items()]
        (folder / f"endpoints_{mode}_{corner}.tsv").write_text("\n".join(lines) + "\n")


def write_block(folder, setup_corner="SS"):
    lines = ['top = "pktbuf_small"', 'signoff = "signoff/pktbuf_small.toml"',
             f"corners = [{', '.join(f'{chr(34)}{corner}{chr(34)}' for corner in CORNERS)}]",
             f'setup_corner = "{setup_corner}"', 'fillers = ["TAPCELL*", "FILLER*", "DECAP*"]']
    for mode in MODES:
        lines += ["", "[[mode]]", f'name = "{mode}"', f'sdc = "tests/cases/pktbuf/flow/{mode}.sdc"']
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "case.block.toml"
    path.write_text("\n".join(lines) + "\n")
    return path


def judge(tmp_path, case, *options, setup_corner="SS"):
    block = write_block(tmp_path, setup_corner)
    write_table(tmp_path / "start", case.start, hold_slacks())
    write_table(tmp_path / "reference", case.reference, hold_slacks())
    write_table(tmp_path / "eco", case.eco, case.slacks)
    (tmp_path / "start_signoff.json").write_text(json.dumps(case.start_signoff))
    (tmp_path / "eco_signoff.json").write_text(json.dumps(case.eco_signoff))
    (tmp_path / "teco.json").write_text(json.dumps(case.teco))
    command = [sys.executable, str(SCRIPT),
               "--start", str(tmp_path / "start"), "--reference", str(tmp_path / "reference"),
               "--eco", str(tmp_path / "eco"),
               "--start-signoff", str(tmp_path / "start_signoff.json"),
               "--eco-signoff", str(tmp_path / "eco_signoff.json"),
               "--teco", str(tmp_path / "teco.json"), "--block", str(block), "--out", str(tmp_path / "bars"), *options]
    run = subprocess.run(command, capture_output=True, text=True, timeout=120)
    rows = None
    bars_json = tmp_path / "bars" / "bars.json"
    if bars_json.exists():
        rows = {row["bar"]: row for row in json.loads(bars_json.read_text())}
    return run, rows


def met(rows, bar):
    matches = [row for name, row in rows.items() if name == bar or name.startswith(bar + " ")]
    assert matches, f"no bar {bar} in {sorted(rows)}"
    return all(row["met"] for row in matches)


def setup_met(rows, mode):
    matches = [row for name, row in rows.items() if name.startswith("setup") and mode in name]
    assert len(matches) == 1, sorted(rows)
    return matches[0]["met"]


ALL_BARS = ("hold", "max slew", "max capacitance", "setup", "legality", "other counts", "DRC",
            "cell area", "logic", "tool run time")


# A CLEAN ECO
def test_clean_eco_meets_every_bar(tmp_path):
    run, rows = judge(tmp_path, Case(), "--binding", ",".join(ALL_BARS))
    assert run.returncode == 0, run.stdout + run.stderr
    assert all(row["met"] for row in rows.values()), rows
    for bar in ALL_BARS:
        assert met(rows, bar)
    assert (tmp_path / "bars" / "bars.md").read_text().count("\n") >= len(ALL_BARS) + 2


def test_setup_bar_is_one_row_per_mode_at_the_setup_corner(tmp_path):
    run, rows = judge(tmp_path, Case())
    setup_rows = sorted(name for name in rows if name.startswith("setup"))
    assert len(setup_rows) == len(MODES)
    assert all("SS" in name for name in setup_rows)


# HOLD
def test_unlisted_hold_failure_misses_the_bar(tmp_path):
    case = Case()
    case.fail_hold("func/FF", "core/q_reg_1/D")
    run, rows = judge(tmp_path, case, "--binding", "hold")
    assert not met(rows, "hold")
    assert run.returncode == 1


def test_hold_failure_in_a_slow_scene_counts_too(tmp_path):
    case = Case()
    case.fail_hold("derived/SS", "out_valid", "-0.2")
    run, rows = judge(tmp_path, case, "--binding", "hold")
    assert not met(rows, "hold")
    assert run.returncode == 1


def test_listed_unfixable_hold_endpoints_are_waived(tmp_path):
    case = Case()
    case.fail_hold("func/FF", "core/q_reg_1/D")
    case.fail_hold("derived/FF", "out_valid")
    # teco names a scene mode:corner, as its configuration does
    case.teco = teco_report(left=[left_hold("func:FF", "core/q_reg_1/D"),
                                  left_hold("derived:FF", "out_valid")])
    run, rows = judge(tmp_path, case, "--binding", "hold", "--unfixable", "2")
    assert met(rows, "hold"), rows["hold"]
    assert run.returncode == 0, run.stdout


def test_more_unfixable_endpoints_than_allowed_miss_the_bar(tmp_path):
    case = Case()
    left = []
    for pin in ENDPOINTS[:3]:
        case.fail_hold("func/FF", pin)
        left.append(left_hold("func:FF", pin))
    case.teco = teco_report(left=left)
    run, rows = judge(tmp_path, case, "--binding", "hold", "--unfixable", "2")
    assert not met(rows, "hold")
    assert run.returncode == 1


def test_an_escaped_name_in_the_report_matches_the_plain_name_in_the_table(tmp_path):
    case = Case()
    case.fail_hold("func/FF", "core/q_reg_1/D")
    case.teco = teco_report(left=[left_hold("func:FF", "core/q_reg\\_1/D")])
    run, rows = judge(tmp_path, case, "--binding", "hold", "--unfixable", "1")
    assert met(rows, "hold"), rows["hold"]


def test_the_unfixable_limit_counts_endpoints_not_scenes(tmp_path):
    case = Case()
    left = []
    for pin in ENDPOINTS[:2]:
        for scene in ("func/FF", "derived/FF", "func/TT"):
            case.fail_hold(scene, pin)
            left.append(left_hold(scene.replace("/", ":"), pin))
    case.teco = teco_report(left=left)
    for limit, expected in (("2", True), ("1", False)):
        folder = tmp_path / limit
        folder.mkdir()
        run, rows = judge(folder, case, "--binding", "hold", "--unfixable", limit)
        assert met(rows, "hold") == expected, rows["hold"]


def test_hold_failure_listed_but_not_unfixable_misses_the_bar(tmp_path):
    case = Case()
    case.fail_hold("func/FF", "core/q_reg_1/D")
    case.teco = teco_report(left=[left_hold("func:FF", "core/q_reg_1/D", unfixable=False)])
    run, rows = judge(tmp_path, case, "--binding", "hold")
    assert not met(rows, "hold")
    assert run.returncode == 1


@pytest.mark.parametrize("entry", [
    left_hold("derived:FF", "core/q_reg_1/D"),
    left_hold("func:FF", "core/q_reg_2/D"),
    left_hold("func:FF", "core/q_reg_1/D", kind="setup"),
], ids=["other_scene", "other_endpoint", "setup_entry"])
def test_waiver_must_name_the_failing_hold_endpoint(tmp_path, entry):
    case = Case()
    case.fail_hold("func/FF", "core/q_reg_1/D")
    case.teco = teco_report(left=[entry])
    run, rows = judge(tmp_path, case, "--binding", "hold")
    assert not met(rows, "hold")
    assert run.returncode == 1


@pytest.mark.parametrize("entry", [
    left_hold("func:FF", "core/q_reg_1/D", points=[]),
    left_hold("func:FF", "core/q_reg_1/D", complete=False),
    left_hold("func:FF", "core/q_reg_1/D", points=[{"point": "core/q_reg_1/D", "code": "dont_touch"},
                                                   {"point": "core/u_buf/A", "code": "no_gain"}]),
    left_hold("func:FF", "core/q_reg_1/D", points=[
        {"point": "core/u_buf/A", "code": "setup_headroom", "hold_need_ps": 8.0,
         "setup_slack_ps": 40.0, "setup_guard_ps": 5.0}]),
    left_hold("func:FF", "core/q_reg_1/D", points=[{"point": "core/u_buf/A", "code": "setup_headroom"}]),
], ids=["no_points", "paths_incomplete", "open_point", "headroom_shown_wrong", "headroom_without_figures"])
def test_unfixable_claim_without_a_whole_proof_misses_the_bar(tmp_path, entry):
    case = Case()
    case.fail_hold("func/FF", "core/q_reg_1/D")
    case.teco = teco_report(left=[entry])
    run, rows = judge(tmp_path, case, "--binding", "hold")
    assert not met(rows, "hold")
    assert "without proof" in rows["hold"]["measured"]
    assert run.returncode == 1


def test_hold_count_without_endpoint_slacks_misses_the_bar(tmp_path):
    case = Case()
    case.eco["func/FF"]["hold_violations"] = 3
    case.slacks = {}
    run, rows = judge(tmp_path, case, "--binding", "hold")
    assert not met(rows, "hold")
    assert run.returncode == 1


def test_infinite_hold_slack_is_not_a_failure(tmp_path):
    case = Case()
    case.slacks["func/FF"]["scan_in"] = ("-1e+30", "-1e+30")
    run, rows = judge(tmp_path, case, "--binding", "hold")
    assert met(rows, "hold")
    assert run.returncode == 0


# MAX SLEW AND CAPACITANCE
@pytest.mark.parametrize("key, bar", [("slew_violations", "max slew"),
                                      ("cap_violations", "max capacitance")])
def test_one_electrical_violation_misses_its_bar(tmp_path, key, bar):
    case = Case()
    case.eco["derived/TT"][key] = 1
    run, rows = judge(tmp_path, case, "--binding", bar)
    assert not met(rows, bar)
    assert run.returncode == 1


# SETUP
@pytest.mark.parametrize("tns, expected", [(-300.0, True), (-301.0, False), (0.0, True)])
def test_setup_tns_at_most_30_percent_of_the_start(tmp_path, tns, expected):
    case = Case()
    case.eco["func/SS"]["tns"] = tns
    run, rows = judge(tmp_path, case, "--binding", "setup")
    assert setup_met(rows, "func") is expected
    assert setup_met(rows, "derived")
    assert run.returncode == (0 if expected else 1)


def test_setup_bar_is_judged_per_mode(tmp_path):
    case = Case()
    # Together the modes are at 25% of the start, but derived alone is at 40%
    case.eco["func/SS"]["tns"] = -100.0
    case.eco["derived/SS"]["tns"] = -400.0
    run, rows = judge(tmp_path, case, "--binding", "setup")
    assert setup_met(rows, "func")
    assert not setup_met(rows, "derived")
    assert run.returncode == 1


def test_setup_tns_at_other_corners_is_not_the_setup_bar(tmp_path):
    case = Case()
    case.eco["func/TT"]["tns"] = -100.0
    run, rows = judge(tmp_path, case, "--binding", "setup")
    assert setup_met(rows, "func")
    assert run.returncode == 0


def test_setup_corner_of_the_block_file_moves_the_setup_bar(tmp_path):
    case = Case()
    run, rows = judge(tmp_path, case, "--binding", "setup", setup_corner="TT")
    setup_rows = [name for name in rows if name.startswith("setup")]
    assert setup_rows and all("TT" in name for name in setup_rows)
    # TT goes from -100 to -30 ps, 30% of the start
    assert setup_met(rows, "func") and setup_met(rows, "derived")


# LEGALITY AND LOGIC
@pytest.mark.parametrize("check, bar", [("placement", "legality"), ("equiv", "logic")])
@pytest.mark.parametrize("status", ["fail", None])
def test_signoff_check_must_pass(tmp_path, check, bar, status):
    case = Case()
    if status is None:
        del case.eco_signoff["checks"][check]
    else:
        case.eco_signoff["checks"][check]["status"] = status
    run, rows = judge(tmp_path, case, "--binding", bar)
    assert not met(rows, bar)
    assert run.returncode == 1


# REGRESSION AGAINST THE NO-EDIT REFERENCE
def test_setup_count_at_another_corner_worse_than_the_reference(tmp_path):
    case = Case()
    case.eco["derived/TT"]["setup_violations"] = 56
    run, rows = judge(tmp_path, case, "--binding", "other counts")
    assert not met(rows, "other counts")
    assert run.returncode == 1


def test_fanout_count_worse_than_the_reference(tmp_path):
    case = Case()
    case.eco["func/TT"]["fanout_violations"] = 3
    run, rows = judge(tmp_path, case, "--binding", "other counts")
    assert not met(rows, "other counts")
    assert run.returncode == 1


def test_counts_equal_to_the_reference_are_no_worse(tmp_path):
    case = Case()
    case.eco["func/TT"]["setup_violations"] = 55
    case.eco["derived/FF"]["setup_violations"] = 0
    run, rows = judge(tmp_path, case, "--binding", "other counts")
    assert met(rows, "other counts")
    assert run.returncode == 0


def test_setup_count_at_the_setup_corner_is_left_to_the_setup_bar(tmp_path):
    case = Case()
    case.eco["func/SS"]["setup_violations"] = 250
    run, rows = judge(tmp_path, case, "--binding", "other counts")
    assert met(rows, "other counts")
    assert run.returncode == 0


# DRC
def test_new_drc_markers_miss_the_bar_although_the_reference_has_more(tmp_path):
    case = Case()
    # The no-edit reference route left 3 markers and 55 TT setup failures; signoff of the
    # reference is not an input, so only its table takes part
    for mode in MODES:
        case.reference[f"{mode}/TT"]["setup_violations"] = 55
        case.eco[f"{mode}/TT"]["setup_violations"] = 50
    case.start_signoff = signoff(1000.0, 0)
    case.eco_signoff = signoff(1020.0, 2)
    run, rows = judge(tmp_path, case, "--binding", "DRC,other counts")
    assert met(rows, "other counts")
    assert not met(rows, "DRC")
    assert run.returncode == 1


def test_drc_markers_no_more_than_the_start(tmp_path):
    case = Case()
    case.start_signoff = signoff(1000.0, 4)
    case.eco_signoff = signoff(1020.0, 4)
    run, rows = judge(tmp_path, case, "--binding", "DRC")
    assert met(rows, "DRC")
    assert run.returncode == 0


def test_missing_marker_count_misses_the_drc_bar(tmp_path):
    case = Case()
    del case.eco_signoff["figures"]["router_violations"]
    run, rows = judge(tmp_path, case, "--binding", "DRC")
    assert run.returncode != 0
    if rows is not None:
        assert not met(rows, "DRC")


# CELL AREA
@pytest.mark.parametrize("area, expected", [(1029.9, True), (1030.0, True), (1030.1, False)])
def test_cell_area_at_most_three_percent_up(tmp_path, area, expected):
    case = Case()
    case.eco_signoff["figures"]["cell_area_um2"] = area
    run, rows = judge(tmp_path, case, "--binding", "cell area")
    assert met(rows, "cell area") is expected
    assert run.returncode == (0 if expected else 1)


def test_missing_cell_area_misses_the_bar(tmp_path):
    case = Case()
    del case.eco_signoff["figures"]["cell_area_um2"]
    run, rows = judge(tmp_path, case, "--binding", "cell area")
    assert run.returncode != 0
    if rows is not None:
        assert not met(rows, "cell area")


# TOOL TIME
@pytest.mark.parametrize("seconds, expected", [(1799.0, True), (1800.0, False), (None, False)])
def test_tool_time_under_the_limit(tmp_path, seconds, expected):
    case = Case()
    case.teco = teco_report(seconds=seconds)
    if seconds is None:
        del case.teco["seconds"]["total"]
    run, rows = judge(tmp_path, case, "--binding", "tool run time")
    assert met(rows, "tool run time") is expected
    assert run.returncode == (0 if expected else 1)


def test_minutes_option_sets_the_time_limit(tmp_path):
    case = Case()
    case.teco = teco_report(seconds=1500.0)
    run, rows = judge(tmp_path, case, "--minutes", "20", "--binding", "tool run time")
    assert not met(rows, "tool run time")
    assert run.returncode == 1


# EXIT STATUS
def test_missed_bar_that_is_not_binding_gives_status_0(tmp_path):
    case = Case()
    case.eco_signoff = signoff(1020.0, 2)
    run, rows = judge(tmp_path, case, "--binding", "hold,logic")
    assert not met(rows, "DRC")
    assert run.returncode == 0

    run, rows = judge(tmp_path / "unbound", case)
    assert not met(rows, "DRC")
    assert run.returncode == 0


def test_unknown_binding_name_fails(tmp_path):
    run, rows = judge(tmp_path, Case(), "--binding", "hold,timing_closure")
    assert run.returncode == 1


def test_missing_scene_in_the_eco_table_fails(tmp_path):
    case = Case()
    del case.eco["derived/TT"]
    run, _ = judge(tmp_path, case)
    assert run.returncode != 0
    assert "eco table has no derived/TT" in run.stdout


def test_scene_that_the_block_does_not_name_fails(tmp_path):
    case = Case()
    case.start["scan/SS"] = figures()
    run, rows = judge(tmp_path, case)
    assert run.returncode != 0 and rows is None
    assert "scan/SS" in run.stdout


def test_missing_table_fails(tmp_path):
    case = Case()
    judge(tmp_path / "first", case)
    (tmp_path / "first" / "reference" / "table.json").unlink()
    command = [sys.executable, str(SCRIPT),
               "--start", str(tmp_path / "first" / "start"),
               "--reference", str(tmp_path / "first" / "reference"),
               "--eco", str(tmp_path / "first" / "eco"),
               "--start-signoff", str(tmp_path / "first" / "start_signoff.json"),
               "--eco-signoff", str(tmp_path / "first" / "eco_signoff.json"),
               "--teco", str(tmp_path / "first" / "teco.json"), "--block", str(tmp_path / "first" / "case.block.toml"),
               "--out", str(tmp_path / "again")]
    run = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert run.returncode != 0


def test_hold_failure_in_a_mode_with_an_underscore_keeps_its_scene(tmp_path):
    sys.path.insert(0, str(SCRIPT.parent))
    try:
        import bars
    finally:
        sys.path.pop(0)
    (tmp_path / "endpoints_half_rate_FF.tsv").write_text("u1/D\t10.0\t-2.0\nu2/D\t10.0\t3.0\n")
    assert bars.hold_failures(tmp_path) == {("half_rate/FF", "u1/D")}
