import copy

import pytest

from teco.accept import Acceptor, Margins, SceneState, cost, rank, tns

SLOW = "func:ss"
FAST = "func:ff"
DERIVED_SLOW = "derived:ss"
DERIVED_FAST = "derived:ff"


# START OF A RUN
def start_states():
    """Four scenes. Setup TNS is -150 ps in func:ss (allowance 7.5) and -20 ps in derived:ss (1.0)."""
    slow_setup = {"u2": -30.0, "u3": -12.0, "f2": -8.0, "edge": 1.0, "near": 7.0, "clean": 40.0}
    slow_setup.update({f"p{index}": -10.0 for index in range(10)})
    return {
        SLOW: SceneState(setup=slow_setup,
                         hold={"u2": 20.0, "u3": 25.0, "f1": 30.0, "f2": 12.0, "edge": 30.0},
                         drv={"u9/Y": -1.0, "u10/Y": -0.5, "u11/Y": 2.0}),
        FAST: SceneState(setup={"u2": 60.0, "u3": 70.0, "f2": 50.0, "edge": 55.0},
                         hold={"f1": -20.0, "f2": 12.0, "f3": -3.0, "edge": 1.0, "near": 6.0,
                               "clean": 30.0},
                         drv={"u9/Y": -2.0}),
        DERIVED_SLOW: SceneState(setup={"q1": -12.0, "q2": -8.0, "q3": 20.0},
                                 hold={"q1": 30.0, "q2": 25.0},
                                 drv={}),
        DERIVED_FAST: SceneState(setup={"q1": 45.0, "q2": 50.0},
                                 hold={"q4": -3.0, "q5": 9.0},
                                 drv={}),
    }


def change(states, *edits):
    """Copy of states with (scene, field, key, value) edits."""
    result = copy.deepcopy(states)
    for scene, field, key, value in edits:
        getattr(result[scene], field)[key] = value
    return result


def judge(acceptor, kind, target, before, after, area_added=0.0, area_left=10.0):
    accepted, reason = acceptor.judge(kind, target, before, after, area_added, area_left)
    assert isinstance(reason, str)
    if not accepted:
        assert reason.strip()
    return accepted


def fresh(margins=None):
    start = start_states()
    return Acceptor(copy.deepcopy(start), margins or Margins()), start


# MARGINS AND TNS
def test_margin_defaults():
    margins = Margins()
    assert (margins.hold_ps, margins.setup_guard_ps, margins.worsen_ps) == (5.0, 5.0, 5.0)
    assert margins.min_gain_ps == 0.5
    assert margins.setup_allowance_frac == 0.05


def test_tns_sums_negative_slack_only():
    assert tns({"a": -3.0, "b": 2.0, "c": -1.5, "d": 0.0}) == pytest.approx(-4.5)
    assert tns({"a": 1.0, "b": 4.0}) == 0.0
    assert tns({}) == 0.0
    assert tns(start_states()[SLOW].setup) == pytest.approx(-150.0)


# TARGET GAIN
def test_setup_edit_with_gain_is_accepted():
    acceptor, start = fresh()
    after = change(start, (SLOW, "setup", "u2", -20.0))
    assert judge(acceptor, "setup", (SLOW, "u2"), start, after)


@pytest.mark.parametrize("value, accepted", [(-29.6, False), (-29.5, True), (-30.0, False),
                                             (-31.0, False)])
def test_target_must_gain_the_minimum_step(value, accepted):
    acceptor, start = fresh()
    after = change(start, (SLOW, "setup", "u2", value))
    assert judge(acceptor, "setup", (SLOW, "u2"), start, after) is accepted


def test_hold_target_must_gain_the_minimum_step():
    acceptor, start = fresh()
    assert not judge(acceptor, "hold", (FAST, "f1"), start, change(start, (FAST, "hold", "f1", -19.7)))
    assert judge(acceptor, "hold", (FAST, "f1"), start, change(start, (FAST, "hold", "f1", -19.5)))


def test_drv_target_must_shrink():
    acceptor, start = fresh()
    assert judge(acceptor, "drv", (SLOW, "u11/Y"), start, change(start, (SLOW, "drv", "u11/Y", -0.3)))
    assert not judge(acceptor, "drv", (SLOW, "u11/Y"), start,
                     change(start, (SLOW, "drv", "u11/Y", 1.8)))


# WORSENING OF A FAILING PATH
def r2_upsize(worsening):
    """U2 upsized: its path gains 10 ps, U3's path on the shared INVx1 loses the given amount."""
    start = start_states()
    return start, change(start, (SLOW, "setup", "u2", -20.0),
                         (SLOW, "setup", "u3", -12.0 - worsening))


def test_worsening_within_tolerance_is_accepted():
    start, after = r2_upsize(4.0)
    assert judge(Acceptor(copy.deepcopy(start), Margins()), "setup", (SLOW, "u2"), start, after)


def test_worsening_over_tolerance_is_rejected():
    start, after = r2_upsize(5.6)
    assert not judge(Acceptor(copy.deepcopy(start), Margins()), "setup", (SLOW, "u2"), start, after)


def test_worsening_follows_the_tolerance_margin():
    start, after = r2_upsize(5.6)
    acceptor = Acceptor(copy.deepcopy(start), Margins(worsen_ps=6.0))
    assert judge(acceptor, "setup", (SLOW, "u2"), start, after)


def test_worsening_is_counted_from_start_slack():
    acceptor, start = fresh()
    before = change(start, (SLOW, "setup", "u3", -15.0))
    # 3 ps against the state before the trial, 6 ps against the start
    after = change(before, (SLOW, "setup", "u2", -20.0), (SLOW, "setup", "u3", -18.0))
    assert not judge(acceptor, "setup", (SLOW, "u2"), before, after)
    after = change(before, (SLOW, "setup", "u2", -20.0), (SLOW, "setup", "u3", -16.5))
    assert judge(acceptor, "setup", (SLOW, "u2"), before, after)


def test_hold_worsening_over_tolerance_is_rejected():
    acceptor, start = fresh()
    fixed = (FAST, "hold", "f1", 6.0)
    assert judge(acceptor, "hold", (FAST, "f1"), start, change(start, fixed, (FAST, "hold", "f3", -7.0)))
    assert not judge(acceptor, "hold", (FAST, "f1"), start,
                     change(start, fixed, (FAST, "hold", "f3", -9.0)))


# NEW VIOLATIONS UNDER THE GUARD AND THE MARGIN
def test_setup_edit_may_move_an_endpoint_into_the_guard_band_when_guarded_tns_falls():
    acceptor, start = fresh()
    gain = (SLOW, "setup", "u2", -20.0)
    # near enters the band by 3 ps of guarded TNS against a 10 ps gain
    assert judge(acceptor, "setup", (SLOW, "u2"), start,
                 change(start, gain, (SLOW, "setup", "near", 4.0)))
    assert judge(acceptor, "setup", (SLOW, "u2"), start,
                 change(start, gain, (SLOW, "setup", "near", 5.5)))


def test_setup_edit_may_not_move_an_endpoint_from_above_the_guard_below_zero():
    acceptor, start = fresh()
    gain = (SLOW, "setup", "u2", -20.0)
    assert not judge(acceptor, "setup", (SLOW, "u2"), start,
                     change(start, gain, (SLOW, "setup", "near", -0.1)))


def test_setup_edit_whose_band_entry_outweighs_its_gain_is_rejected():
    acceptor, start = fresh()
    # Target gains 1 ps, near falls from 7 to 2.5 ps: guarded TNS grows by 1.5 ps
    after = change(start, (SLOW, "setup", "u2", -29.0), (SLOW, "setup", "near", 2.5))
    assert not judge(acceptor, "setup", (SLOW, "u2"), start, after)


def test_setup_edit_band_entry_is_held_to_the_worsening_tolerance():
    acceptor, start = fresh()
    gain = (SLOW, "setup", "u2", -10.0)
    assert not judge(acceptor, "setup", (SLOW, "u2"), start,
                     change(start, gain, (SLOW, "setup", "near", 1.5)))


def test_hold_slack_falling_under_the_margin_is_a_new_violation():
    acceptor, start = fresh()
    gain = (SLOW, "setup", "u2", -20.0)
    assert not judge(acceptor, "setup", (SLOW, "u2"), start,
                     change(start, gain, (FAST, "hold", "near", 4.0)))
    assert judge(acceptor, "setup", (SLOW, "u2"), start,
                 change(start, gain, (FAST, "hold", "near", 5.5)))


def test_hold_edit_must_not_push_a_setup_endpoint_under_the_guard():
    acceptor, start = fresh()
    after = change(start, (FAST, "hold", "f1", 6.0), (SLOW, "setup", "near", 4.5))
    assert not judge(acceptor, "hold", (FAST, "f1"), start, after)


def test_setup_edit_may_lower_an_endpoint_in_the_band_but_not_below_zero():
    acceptor, start = fresh()
    gain = (SLOW, "setup", "u2", -20.0)
    # edge passes at +1 ps, inside the guard band
    assert judge(acceptor, "setup", (SLOW, "u2"), start,
                 change(start, gain, (SLOW, "setup", "edge", 0.2)))
    assert not judge(acceptor, "setup", (SLOW, "u2"), start,
                     change(start, gain, (SLOW, "setup", "edge", -0.5)))


def test_endpoint_at_plus_one_is_held_to_the_worsening_tolerance():
    acceptor, start = fresh()
    fixed = (FAST, "hold", "f1", 6.0)
    assert judge(acceptor, "hold", (FAST, "f1"), start,
                 change(start, fixed, (SLOW, "setup", "edge", -3.0)))
    assert not judge(acceptor, "hold", (FAST, "f1"), start,
                     change(start, fixed, (SLOW, "setup", "edge", -4.5)))


def test_hold_endpoint_at_plus_one_may_dip_when_hold_tns_falls():
    acceptor, start = fresh()
    after = change(start, (FAST, "hold", "f1", 6.0), (FAST, "hold", "edge", -0.5))
    assert judge(acceptor, "hold", (FAST, "f1"), start, after)


# TNS RULES FOR A SETUP EDIT
def test_setup_edit_growing_another_scenes_setup_tns_is_rejected():
    acceptor, start = fresh()
    after = change(start, (SLOW, "setup", "u2", -20.0), (DERIVED_SLOW, "setup", "q1", -12.3))
    assert not judge(acceptor, "setup", (SLOW, "u2"), start, after)


def test_setup_edit_growing_its_own_scenes_setup_tns_is_rejected():
    acceptor, start = fresh()
    # Target gains 1 ps, three failing neighbors lose 0.5 ps each
    after = change(start, (SLOW, "setup", "u2", -29.0), (SLOW, "setup", "p0", -10.5),
                   (SLOW, "setup", "p1", -10.5), (SLOW, "setup", "p2", -10.5))
    assert not judge(acceptor, "setup", (SLOW, "u2"), start, after)


def test_setup_edit_growing_hold_tns_is_rejected():
    acceptor, start = fresh()
    after = change(start, (SLOW, "setup", "u2", -20.0), (DERIVED_FAST, "hold", "q4", -3.2))
    assert not judge(acceptor, "setup", (SLOW, "u2"), start, after)


def test_setup_edit_does_not_use_the_allowance():
    acceptor, start = fresh()
    after = change(start, (SLOW, "setup", "u2", -20.0), (DERIVED_SLOW, "setup", "q2", -8.2))
    assert not judge(acceptor, "setup", (SLOW, "u2"), start, after)


# HOLD EDITS AND THE SETUP ALLOWANCE
def test_hold_cell_moving_a_failing_flop_by_1_3_ps_is_accepted():
    acceptor, start = fresh()
    # The delay cell loads the net shared with F2's D pin, so F2 arrives 1.3 ps later
    after = change(start, (FAST, "hold", "f1", 6.0), (SLOW, "setup", "f2", -9.3),
                   (SLOW, "hold", "f2", 13.3), (FAST, "hold", "f2", 13.3))
    assert judge(acceptor, "hold", (FAST, "f1"), start, after)


def test_hold_edit_over_a_scenes_allowance_is_rejected():
    acceptor, start = fresh()
    # derived:ss starts at -20 ps TNS, so its allowance is 1.0 ps
    after = change(start, (FAST, "hold", "f1", 6.0), (DERIVED_SLOW, "setup", "q2", -9.3))
    assert not judge(acceptor, "hold", (FAST, "f1"), start, after)
    after = change(start, (FAST, "hold", "f1", 6.0), (DERIVED_SLOW, "setup", "q2", -8.9))
    assert judge(acceptor, "hold", (FAST, "f1"), start, after)


def test_allowance_is_per_scene():
    acceptor, start = fresh()
    # Room left in func:ss does not cover derived:ss
    after = change(start, (FAST, "hold", "f1", 6.0), (SLOW, "setup", "p0", -10.5),
                   (DERIVED_SLOW, "setup", "q1", -13.2))
    assert not judge(acceptor, "hold", (FAST, "f1"), start, after)


def test_allowance_runs_out_over_commits():
    acceptor, start = fresh()
    state = start
    hold_values = iter([-15.0, -10.0, -5.0, 0.0, 6.0])

    # Three ps of func:ss setup TNS per edit against a 7.5 ps allowance
    for index, expected in ((0, True), (1, True), (2, False)):
        after = change(state, (FAST, "hold", "f1", next(hold_values)),
                       (SLOW, "setup", f"p{index}", -13.0))
        assert judge(acceptor, "hold", (FAST, "f1"), state, after) is expected, index
        if expected:
            acceptor.commit(state, after)
            state = after

    # The rejected trial spent nothing, so 1.5 ps is left
    after = change(state, (FAST, "hold", "f1", next(hold_values)), (SLOW, "setup", "p3", -11.0))
    assert judge(acceptor, "hold", (FAST, "f1"), state, after)
    acceptor.commit(state, after)
    state = after

    after = change(state, (FAST, "hold", "f1", next(hold_values)), (SLOW, "setup", "p4", -11.0))
    assert not judge(acceptor, "hold", (FAST, "f1"), state, after)


def test_judge_alone_spends_no_allowance():
    acceptor, start = fresh()
    after = change(start, (FAST, "hold", "f1", 6.0), (SLOW, "setup", "p0", -13.0),
                   (SLOW, "setup", "p1", -13.0))
    for _ in range(3):
        assert judge(acceptor, "hold", (FAST, "f1"), start, after)


def test_drv_edit_uses_the_allowance_too():
    acceptor, start = fresh()
    fixed = (SLOW, "drv", "u11/Y", -0.2)
    assert judge(acceptor, "drv", (SLOW, "u11/Y"), start,
                 change(start, fixed, (SLOW, "setup", "p0", -12.0)))
    assert not judge(acceptor, "drv", (SLOW, "u11/Y"), start,
                     change(start, fixed, (DERIVED_SLOW, "setup", "q1", -13.5)))


def test_hold_edit_growing_hold_tns_in_another_scene_is_rejected():
    acceptor, start = fresh()
    after = change(start, (FAST, "hold", "f1", 6.0), (DERIVED_FAST, "hold", "q4", -3.5))
    assert not judge(acceptor, "hold", (FAST, "f1"), start, after)


def test_hold_edit_growing_its_own_scenes_hold_tns_is_rejected():
    acceptor, start = fresh()
    after = change(start, (FAST, "hold", "f1", -19.0), (FAST, "hold", "f3", -4.5))
    assert not judge(acceptor, "hold", (FAST, "f1"), start, after)


def test_drv_edit_growing_hold_tns_is_rejected():
    acceptor, start = fresh()
    after = change(start, (SLOW, "drv", "u11/Y", -0.2), (DERIVED_FAST, "hold", "q4", -3.4))
    assert not judge(acceptor, "drv", (SLOW, "u11/Y"), start, after)


# DRV SIDE EFFECTS
@pytest.mark.parametrize("kind, target, gain", [
    ("setup", (SLOW, "u2"), (SLOW, "setup", "u2", -20.0)),
    ("hold", (FAST, "f1"), (FAST, "hold", "f1", 6.0)),
    ("drv", (SLOW, "u11/Y"), (SLOW, "drv", "u11/Y", -0.2)),
])
def test_drv_violation_may_not_appear_or_grow(kind, target, gain):
    acceptor, start = fresh()
    assert judge(acceptor, kind, target, start, change(start, gain))
    assert not judge(acceptor, kind, target, start,
                     change(start, gain, (SLOW, "drv", "u10/Y", 0.3)))
    assert not judge(acceptor, kind, target, start,
                     change(start, gain, (FAST, "drv", "u9/Y", 0.1)))
    if kind != "drv":
        assert not judge(acceptor, kind, target, start,
                         change(start, gain, (SLOW, "drv", "u11/Y", 2.2)))


# AREA
@pytest.mark.parametrize("added, left, accepted", [
    (0.5, 0.5, True), (0.51, 0.5, False), (0.0, 0.0, True), (-0.2, 0.0, True), (0.1, -0.1, False),
])
def test_area_stays_within_the_budget_left(added, left, accepted):
    acceptor, start = fresh()
    after = change(start, (SLOW, "setup", "u2", -20.0))
    assert judge(acceptor, "setup", (SLOW, "u2"), start, after, added, left) is accepted


def test_inputs_are_not_changed():
    acceptor, start = fresh()
    before = copy.deepcopy(start)
    after = change(start, (FAST, "hold", "f1", 6.0), (SLOW, "setup", "p0", -13.0))
    after_copy = copy.deepcopy(after)
    judge(acceptor, "hold", (FAST, "f1"), before, after)
    acceptor.commit(before, after)
    assert before == start
    assert after == after_copy


# COST
def test_cost_formula():
    assert cost(0.0, 0.0) == pytest.approx(0.01)
    assert cost(0.0875, 2.0) == pytest.approx(0.0875 + 0.1 + 0.01)
    assert cost(-0.3, 0.0) == pytest.approx(0.01)
    assert cost(-0.3, 4.0) == pytest.approx(0.21)
    assert cost(1.0, 0.0) > cost(0.0, 0.0) > 0.0


# RANKING
def names(ranked):
    return [item if isinstance(item, str) else item[0] for item in ranked]


def test_vt_swap_with_zero_area_ranks_without_division_by_zero():
    candidates = [("swap_u2", 3.0, cost(0.0, 0.0)), ("resize_u2", 9.0, cost(0.0729, 0.0)),
                  ("buffer_u2", 9.0, cost(0.1458, 1.08))]
    assert names(rank(candidates)) == ["swap_u2", "resize_u2", "buffer_u2"]


def test_ratio_tie_goes_to_the_larger_gain():
    # Both gain 16 ps per unit cost
    candidates = [("a_small", 2.0, 0.125), ("z_large", 15.0, 0.9375)]
    assert names(rank(candidates)) == ["z_large", "a_small"]
    assert names(rank(list(reversed(candidates)))) == ["z_large", "a_small"]


def test_full_tie_goes_to_the_lower_name():
    candidates = [("teco_buf_7", 4.0, 0.5), ("teco_buf_3", 4.0, 0.5), ("teco_buf_5", 4.0, 0.5)]
    assert names(rank(candidates)) == ["teco_buf_3", "teco_buf_5", "teco_buf_7"]


def test_rank_orders_by_gain_per_cost():
    candidates = [("c", 15.0, 1.0), ("a", 2.0, 0.01), ("b", 6.0, 0.25), ("d", 0.6, 0.5)]
    assert names(rank(candidates)) == ["a", "b", "c", "d"]
    assert len(rank(candidates)) == 4
    assert rank([]) == []
