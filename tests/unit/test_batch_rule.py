import copy
import math

import pytest

from teco.accept import Acceptor, Margins, SceneState
from teco.batches import BatchLog, Verdict, drop_then_split, hold_reservation, judge_batch

SLOW = "func:slow"
SLOW_TEST = "test:slow"
FAST = "func:fast"
SETUP_SCENES = [SLOW, SLOW_TEST]
MARGINS = Margins(hold_ps=12.0, setup_guard_ps=10.0, worsen_ps=5.0)


# STATES
def start_states():
    """Three scenes, two of them setup scenes. The guard (10 ps) and the hold margin (12 ps)
    differ, so a clause that reads the wrong one is seen."""
    slow_setup = {"worst": -60.0, "a": -30.0, "band": 6.0, "near": 12.0, "edge": 10.0, "clean": 30.0}
    slow_setup.update({f"b{index}": -20.0 for index in range(4)})
    return {
        SLOW: SceneState(setup=slow_setup,
                         hold={"h_clean": 40.0, "h_near": 20.0, "h_edge": 12.0, "h_low": 8.0},
                         drv={}),
        SLOW_TEST: SceneState(setup={"v": -40.0, "c": -10.0, "clean": 25.0},
                              hold={"t_hold": 30.0},
                              drv={}),
        FAST: SceneState(setup={"f_worst": -10.0, "f_low": -4.0, "f_clean": 50.0},
                         hold={"f_clean": 30.0, "f_neg": -2.0},
                         drv={"cap n9": 1.0}),
    }


def change(states, *edits):
    """Copy of states with (scene, check, name, value) edits; a value of None removes the entry."""
    result = copy.deepcopy(states)
    for scene, check, name, value in edits:
        table = getattr(result[scene], check)
        if value is None:
            table.pop(name, None)
        else:
            table[name] = value
    return result


# A batch every clause allows: 5 ps in func:slow, 12 ps in test:slow
GOOD = [(SLOW, "setup", "a", -25.0), (SLOW_TEST, "setup", "v", -30.0), (SLOW_TEST, "setup", "c", -8.0)]
GOOD_GAIN = (5.0 + 12.0) / 2


def judge(before, after, start=None, **area):
    return judge_batch(before, after, start or start_states(), MARGINS, SETUP_SCENES, **area)


def culprit_names(verdict):
    return {key for key in verdict.culprits}


# ACCEPTED
def test_batch_within_every_clause_is_accepted_with_its_averaged_gain():
    start = start_states()
    after = change(start, *GOOD,
                   (SLOW, "setup", "band", 3.0),
                   (SLOW, "hold", "h_low", 9.0),
                   (FAST, "hold", "f_neg", -1.0),
                   (FAST, "drv", "cap n9", 0.6))
    verdict = judge(start, after, area_added=2.0, area_left=2.0)
    assert isinstance(verdict, Verdict)
    assert verdict.accepted
    assert verdict.gain == pytest.approx(GOOD_GAIN)
    assert verdict.culprits == {}


# CLAUSES, EACH SEEN TO REFUSE
# name: (edits that break the clause, edits that keep every other clause, culprits)
CLAUSES = {
    "setup_tns_grows_in_a_setup_scene": (
        [(SLOW, "setup", f"b{index}", -22.0) for index in range(4)],
        [],
        {(SLOW, "setup", f"b{index}") for index in range(4)}),
    "setup_tns_grows_in_a_hold_scene": (
        [(FAST, "setup", "f_low", -6.0)],
        [],
        {(FAST, "setup", "f_low")}),
    "setup_wns_falls": (
        [(SLOW, "setup", "worst", -61.0)],
        [(SLOW, "setup", "b0", -15.0)],
        {(SLOW, "setup", "worst")}),
    "new_slew_violation": (
        [(SLOW, "drv", "slew u5/Y", 3.0)],
        [],
        {(SLOW, "drv", "slew u5/Y")}),
    "grown_cap_violation": (
        [(FAST, "drv", "cap n9", 1.5)],
        [],
        {(FAST, "drv", "cap n9")}),
    "new_fanout_violation": (
        [(SLOW_TEST, "drv", "fanout u7/Y", 2.0)],
        [],
        {(SLOW_TEST, "drv", "fanout u7/Y")}),
    "passing_endpoint_into_the_guard_band": (
        [(SLOW, "setup", "near", 8.0)],
        [],
        {(SLOW, "setup", "near")}),
    "endpoint_at_the_guard_falls_below_it": (
        [(SLOW, "setup", "edge", 9.5)],
        [],
        {(SLOW, "setup", "edge")}),
    "passing_endpoint_below_zero": (
        [(SLOW, "setup", "clean", -1.0)],
        [(SLOW, "setup", "b0", -15.0)],
        {(SLOW, "setup", "clean")}),
    "failing_endpoint_falls_past_the_tolerance": (
        [(SLOW, "setup", "b1", -25.5)],
        [(SLOW, "setup", "b0", -10.0)],
        {(SLOW, "setup", "b1")}),
    "guard_band_endpoint_falls_past_the_tolerance": (
        [(SLOW, "setup", "band", 0.5)],
        [],
        {(SLOW, "setup", "band")}),
    "new_hold_violation_below_the_margin": (
        [(SLOW, "hold", "h_near", 11.0)],
        [],
        {(SLOW, "hold", "h_near")}),
    "hold_endpoint_at_the_margin_falls_below_it": (
        [(SLOW, "hold", "h_edge", 11.9)],
        [],
        {(SLOW, "hold", "h_edge")}),
    "new_hold_violation_at_the_fast_corner": (
        [(FAST, "hold", "f_clean", 5.0)],
        [],
        {(FAST, "hold", "f_clean")}),
    "hold_endpoint_below_the_margin_falls_past_the_tolerance": (
        [(SLOW, "hold", "h_low", 2.0)],
        [],
        {(SLOW, "hold", "h_low")}),
    "hold_tns_grows": (
        [(FAST, "hold", "f_neg", -3.0)],
        [],
        {(FAST, "hold", "f_neg")}),
}


@pytest.mark.parametrize("clause", sorted(CLAUSES))
def test_each_clause_refuses_the_batch_and_names_its_culprits(clause):
    breaking, keeping, culprits = CLAUSES[clause]
    start = start_states()

    # Without the breaking edits the same batch passes
    allowed = change(start, *GOOD, *keeping)
    assert judge(start, allowed).accepted

    refused = judge(start, change(allowed, *breaking))
    assert not refused.accepted
    assert isinstance(refused.reason, str) and refused.reason.strip()
    assert culprit_names(refused) == culprits
    assert all(isinstance(value, str) and value for value in refused.culprits.values())


def test_guard_band_entry_allowed_to_a_single_edit_is_refused_to_a_batch():
    start = start_states()
    after = change(start, *GOOD, (SLOW, "setup", "near", 8.0))
    single = Acceptor(copy.deepcopy(start), MARGINS)
    accepted, reason = single.judge("setup", (SLOW, "a"), start, after, 0.0, 10.0)
    assert accepted, reason
    assert not judge(start, after).accepted


def test_worsening_is_counted_from_the_start_slack_not_from_the_batch():
    start = start_states()

    # b1 started at -20 and earlier batches took it to -23
    before = change(start, (SLOW, "setup", "b1", -23.0))
    after = change(before, *GOOD, (SLOW, "setup", "b1", -26.0))
    verdict = judge(before, after, start=start)
    assert not verdict.accepted
    assert culprit_names(verdict) == {(SLOW, "setup", "b1")}

    # The same 3 ps loss from a start of -23 is within the tolerance
    assert judge(before, after, start=before).accepted

    # Hold the same way: h_low started at 8 and is at 5 before the batch
    before = change(start, (SLOW, "hold", "h_low", 5.0))
    after = change(before, *GOOD, (SLOW, "hold", "h_low", 2.0))
    verdict = judge(before, after, start=start)
    assert not verdict.accepted
    assert culprit_names(verdict) == {(SLOW, "hold", "h_low")}
    assert judge(before, after, start=before).accepted


def test_area_over_the_budget_left_is_refused():
    start = start_states()
    after = change(start, *GOOD)
    assert judge(start, after, area_added=1.5, area_left=1.5).accepted
    assert not judge(start, after, area_added=1.6, area_left=1.5).accepted
    assert not judge(start, after, area_added=0.1, area_left=0.0).accepted


@pytest.mark.parametrize("edits, gain, accepted", [
    ([(SLOW, "setup", "a", -28.8)], 0.6, True),
    ([(SLOW, "setup", "a", -29.2)], 0.4, False),
    ([(SLOW, "setup", "a", -29.6), (SLOW_TEST, "setup", "c", -9.6)], 0.4, False),
    ([(FAST, "setup", "f_low", 0.0)], 0.0, False),
    ([(SLOW, "setup", "band", 9.5)], 0.0, False),
], ids=["one_scene_0.6", "one_scene_0.4", "two_scenes_0.4", "hold_scene_only", "guard_band_only"])
def test_gain_below_half_a_picosecond_averaged_over_the_setup_scenes_is_refused(edits, gain, accepted):
    start = start_states()
    verdict = judge(start, change(start, *edits))
    assert verdict.gain == pytest.approx(gain)
    assert verdict.accepted is accepted


def test_drv_violation_fixed_by_an_earlier_commit_may_not_reappear():
    start = change(start_states(), (SLOW, "drv", "slew u3/Y", 2.0))
    before = change(start, (SLOW, "drv", "slew u3/Y", None))
    after = change(before, *GOOD, (SLOW, "drv", "slew u3/Y", 1.5))
    assert judge(before, change(before, *GOOD), start=start).accepted
    verdict = judge(before, after, start=start)
    assert not verdict.accepted
    assert culprit_names(verdict) == {(SLOW, "drv", "slew u3/Y")}


def test_every_endpoint_that_broke_a_clause_is_a_culprit():
    start = start_states()
    after = change(start, *GOOD,
                   (SLOW, "setup", "near", 8.0),
                   (FAST, "hold", "f_clean", 5.0),
                   (SLOW_TEST, "drv", "slew u5/Y", 1.0))
    verdict = judge(start, after)
    assert not verdict.accepted
    assert culprit_names(verdict) == {(SLOW, "setup", "near"), (FAST, "hold", "f_clean"),
                                      (SLOW_TEST, "drv", "slew u5/Y")}


# DROP, THEN SPLIT
class FakeBatches:
    """try_batch and culprit_members over named members. A batch holding the culprit is refused
    with an endpoint named after it. The first refusal can name a decoy instead, an innocent
    member in the fan-in of the endpoint named, so that the drop does not cure the batch."""

    def __init__(self, culprit, decoy=None):
        self.culprit = culprit
        self.decoy = decoy
        self.timed = []
        self.named = []

    def try_batch(self, members):
        self.timed.append(list(members))
        if self.culprit in members:
            return Verdict(False, "setup WNS falls", culprits={(SLOW, "setup", f"{self.culprit}_end"): "wns"})
        return Verdict(True, "accepted", gain=1.0)

    def culprit_members(self, verdict, members):
        if self.decoy is not None:
            found = [member for member in members if member == self.decoy]
        else:
            ends = {name for _, _, name in verdict.culprits}
            found = [member for member in members if f"{member}_end" in ends]
        self.named.append(found)
        return found


def members_of(count):
    return [f"m{index:03d}" for index in range(count)]


def test_refused_batch_first_drops_its_culprits_and_is_timed_once_more():
    members = members_of(64)
    fake = FakeBatches("m017")
    log = drop_then_split(members, fake.try_batch, fake.culprit_members)
    assert isinstance(log, BatchLog)
    rest = [member for member in members if member != "m017"]
    assert fake.timed == [members, rest]
    assert log.accepted == [rest]
    assert log.dropped == ["m017"]
    assert log.left == []
    assert log.splits == 0


@pytest.mark.parametrize("count", [8, 16, 64, 512])
@pytest.mark.parametrize("position", ["first", "middle", "last"])
def test_batch_still_refused_is_halved_down_to_eight_and_the_rest_is_left(count, position):
    members = members_of(count)
    culprit = {"first": members[0], "middle": members[count // 2], "last": members[-1]}[position]
    decoy = members[1] if culprit != members[1] else members[2]
    fake = FakeBatches(culprit, decoy=decoy)
    log = drop_then_split(members, fake.try_batch, fake.culprit_members)

    # Drop first, one re-time
    after_drop = [member for member in members if member != decoy]
    assert fake.timed[:2] == [members, after_drop]
    assert log.dropped == [decoy]

    # Then halves, each timed, down to a refused batch of eight or fewer
    refused = [batch for batch in fake.timed[1:] if culprit in batch]
    for parent in refused:
        if len(parent) > 8:
            children = [batch for batch in fake.timed if set(batch) < set(parent)
                        and len(batch) in (len(parent) // 2, (len(parent) + 1) // 2)]
            assert any(set(first) | set(second) == set(parent) and not set(first) & set(second)
                       for first in children for second in children)
    assert all(len(batch) >= 7 for batch in fake.timed)
    smallest_refused = min(refused, key=len)
    assert len(smallest_refused) <= 8
    assert log.left == smallest_refused
    assert culprit in log.left

    # Nothing timed twice, nothing lost
    assert len({tuple(batch) for batch in fake.timed}) == len(fake.timed)
    committed = [member for group in log.accepted for member in group]
    assert sorted(committed + log.left + log.dropped) == members
    assert all(culprit not in group for group in log.accepted)
    assert len(log.refusals) == len(refused) + 1

    # One culprit among N costs 1 + 2 log2(N/8) re-times after its first timing
    assert len(fake.timed) - 1 == 1 + 2 * math.log2(count / 8)
    assert log.splits == (len(fake.timed) - 2) // 2


def test_batch_log_counts_the_re_times_of_one_culprit_among_512_as_13_after_the_first():
    # Budgets count every timing, the batch's first one too
    assert 1 + 2 * math.log2(512 / 8) == 13
    fake = FakeBatches("m300", decoy="m001")
    log = drop_then_split(members_of(512), fake.try_batch, fake.culprit_members)
    assert len(fake.timed) == 1 + 13
    assert log.retimes == 1 + 13

    # A drop that cures the batch costs one more
    fake = FakeBatches("m017")
    log = drop_then_split(members_of(64), fake.try_batch, fake.culprit_members)
    assert len(fake.timed) == 2
    assert log.retimes == 2


# HOLD RESERVATION
def test_hold_reservation_counts_the_debt_that_steps_would_make():
    # Every cell above the margin now; two of them end below it once their steps remove delay
    cells = [(40.0, 3.0), (14.0, 5.0), (13.0, 4.0), (30.0, 10.0)]
    count, area = hold_reservation(cells, 12.0, 10.0, 0.3, floor_cells=0)
    assert count >= (3.0 + 3.0) / 10.0 and count >= 1
    assert area == pytest.approx(count * 0.3)

    assert hold_reservation([(40.0, 3.0), (30.0, 10.0)], 12.0, 10.0, 0.3, floor_cells=0) == (0, 0.0)
    floor_count, floor_area = hold_reservation([(40.0, 3.0)], 12.0, 10.0, 0.3, floor_cells=2)
    assert floor_count >= 2 and floor_area == pytest.approx(floor_count * 0.3)


def test_reservation_shares_the_shortfall_over_the_delay_of_one_cell():
    # Ten cells each 0.5 ps short of a 12 ps margin: 5 ps in all, half of a 10 ps delay cell
    cells = [(14.0, 2.5)] * 10
    count, area = hold_reservation(cells, 12.0, 10.0, 0.3, floor_cells=0)
    assert 0 < count <= math.ceil(10 * 0.5 / 10.0)
    assert area == pytest.approx(count * 0.3)


def test_culprits_naming_every_member_send_the_batch_straight_to_the_split():
    members = members_of(32)
    fake = FakeBatches("m005")

    # Every member lies in the culprit's fan-in
    def everyone(verdict, group):
        fake.named.append(list(group))
        return list(group)

    log = drop_then_split(members, fake.try_batch, everyone)

    # No empty batch and no second timing of the whole: the halves come next
    assert all(fake.timed)
    assert fake.timed[0] == members
    assert fake.timed[1] == members[:16]
    assert fake.timed.count(members) == 1
    assert len(fake.timed) == 1 + 2 * math.log2(32 / 8)
    assert log.retimes == len(fake.timed)
    assert log.splits == 2

    # Nothing lost: every member was committed or left at the smallest size
    committed = [member for group in log.accepted for member in group]
    assert sorted(committed + log.left + log.dropped) == members
    assert log.dropped == []
    assert "m005" in log.left and len(log.left) == 8
