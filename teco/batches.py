import math
from dataclasses import dataclass, field

from teco.accept import SceneState, tns

TNS_EPSILON_PS = 1e-3
DRV_EPSILON = 1e-4
AREA_EPSILON_UM2 = 1e-6
SMALLEST_BATCH = 8
WINDOW_STEPS = 4
# Hold and DRV batch sizes, their first timings kept within a quarter of the re-times left
FIRST_TIMING_SHARE = 0.25
REPAIR_BATCH_FLOOR = 8
REPAIR_BATCH_LIMIT = 256


@dataclass
class Verdict:
    accepted: bool
    reason: str
    gain: float = 0.0
    # Every endpoint or pin that broke a clause: (scene, check, name) -> clause
    culprits: dict = field(default_factory=dict)
    # No member had room, so the batch was not timed and no half of it can have room either
    no_room: bool = False


# ACCEPTANCE
def judge_batch(before, after, start, margins, setup_scenes, area_added=0.0, area_left=float("inf")):
    """The batch rule, over every endpoint of every scene. The first clause that fails gives the
    reason; every endpoint or pin that broke any clause is a culprit."""
    culprits = {}
    reasons = []

    def refuse(reason, items=()):
        reasons.append(reason)
        for item in items:
            culprits.setdefault(item, reason.split(" ", 1)[0])

    for scene in sorted(after):
        old = before.get(scene, SceneState())
        new = after[scene]
        first = start.get(scene, SceneState())

        # Setup TNS and WNS
        grown = tns(old.setup) - tns(new.setup)
        if grown > TNS_EPSILON_PS:
            worse = [(scene, "setup", name) for name, value in new.setup.items()
                     if value < 0.0 and value < old.setup.get(name, value) - TNS_EPSILON_PS]
            refuse(f"setup_tns {scene} grows {grown:.3f}", worse)
        old_worst = min(old.setup.values(), default=0.0)
        new_worst = min(new.setup.values(), default=0.0)
        if min(0.0, new_worst) < min(0.0, old_worst) - TNS_EPSILON_PS:
            worse = [(scene, "setup", name) for name, value in new.setup.items() if value < old_worst]
            refuse(f"setup_wns {scene} {old_worst:.2f} -> {new_worst:.2f}", worse)

        # DRV
        for pin, amount in sorted(new.drv.items()):
            if amount <= DRV_EPSILON:
                continue
            was = max(0.0, old.drv.get(pin, 0.0))
            if amount > was + DRV_EPSILON:
                refuse(f"drv {scene} {pin} {was:.3f} -> {amount:.3f}", [(scene, "drv", pin)])

        # Setup endpoints
        guard = margins.setup_guard_ps
        for name, value in sorted(new.setup.items()):
            was = old.setup.get(name)
            if was is None or value >= guard or value >= was:
                continue
            if was >= guard:
                refuse(f"setup_guard {scene} {name} {was:.2f} -> {value:.2f}", [(scene, "setup", name)])
                continue
            reference = first.setup.get(name, was)
            if value < reference - margins.worsen_ps:
                refuse(f"setup_worse {scene} {name} {reference:.2f} -> {value:.2f}", [(scene, "setup", name)])

        # Hold endpoints
        margin = margins.hold_ps
        for name, value in sorted(new.hold.items()):
            was = old.hold.get(name)
            if was is None or value >= margin or value >= was:
                continue
            if was >= margin:
                refuse(f"hold_margin {scene} {name} {was:.2f} -> {value:.2f}", [(scene, "hold", name)])
                continue
            reference = first.hold.get(name, was)
            if value < reference - margins.worsen_ps:
                refuse(f"hold_worse {scene} {name} {reference:.2f} -> {value:.2f}", [(scene, "hold", name)])
        grown = tns(old.hold) - tns(new.hold)
        if grown > TNS_EPSILON_PS:
            worse = [(scene, "hold", name) for name, value in new.hold.items()
                     if value < 0.0 and value < old.hold.get(name, value) - TNS_EPSILON_PS]
            refuse(f"hold_tns {scene} grows {grown:.3f}", worse)

    gain = setup_gain(before, after, setup_scenes)
    if area_added > area_left + AREA_EPSILON_UM2:
        refuse(f"area {area_added:.3f} um2 over the {area_left:.3f} um2 left")
    if gain < margins.min_gain_ps:
        refuse(f"gain {gain:.2f} ps of setup TNS")
    if reasons:
        return Verdict(False, reasons[0], gain, culprits)
    return Verdict(True, f"gain {gain:.2f}", gain, {})


def setup_gain(before, after, setup_scenes):
    """Setup TNS gained, averaged over the setup scenes."""
    scenes = [scene for scene in setup_scenes if scene in after]
    if not scenes:
        return 0.0
    return sum(tns(after[scene].setup) - tns(before.get(scene, SceneState()).setup) for scene in scenes) / len(scenes)


# DROP, THEN SPLIT
@dataclass
class BatchLog:
    accepted: list = field(default_factory=list)   # member lists, in the order committed
    dropped: list = field(default_factory=list)    # members taken out for a culprit
    left: list = field(default_factory=list)       # members of refused batches at the smallest size
    splits: int = 0
    retimes: int = 0
    refusals: list = field(default_factory=list)   # reasons, in order


def drop_then_split(members, try_batch, culprit_members, smallest=SMALLEST_BATCH, may_go_on=lambda: True):
    """Try the batch. On refusal, drop the members that culprit_members(verdict, members) names
    for the refusal's culprits and try once more; if still refused, split in halves down to the
    smallest size. try_batch(members) commits an accepted batch itself and returns its Verdict.
    A batch in which no member had room is not split, and its members are left."""
    log = BatchLog()
    members = list(members)
    if not members or not may_go_on():
        log.left.extend(members)
        return log
    verdict = try_batch(members)
    log.retimes += 1
    if verdict.accepted:
        log.accepted.append(members)
        return log
    log.refusals.append(verdict.reason)
    if verdict.no_room:
        log.left.extend(members)
        return log
    named = set(culprit_members(verdict, members))
    kept = [member for member in members if member not in named]
    # Where the culprits name every member, dropping leaves nothing to time, so the batch is split
    if named and kept and may_go_on():
        log.dropped.extend(member for member in members if member in named)
        members = kept
        verdict = try_batch(members)
        log.retimes += 1
        if verdict.accepted:
            log.accepted.append(members)
            return log
        log.refusals.append(verdict.reason)
        if verdict.no_room:
            log.left.extend(members)
            return log
    halve(members, try_batch, smallest, log, may_go_on)
    return log


def halve(members, try_batch, smallest, log, may_go_on):
    if len(members) <= smallest:
        log.left.extend(members)
        return
    log.splits += 1
    middle = len(members) // 2
    for half in (members[:middle], members[middle:]):
        if not may_go_on():
            log.left.extend(half)
            continue
        verdict = try_batch(half)
        log.retimes += 1
        if verdict.accepted:
            log.accepted.append(half)
            continue
        log.refusals.append(verdict.reason)
        if verdict.no_room:
            log.left.extend(half)
            continue
        halve(half, try_batch, smallest, log, may_go_on)


# WINDOWS AND RANKS
def vt_window(slacks, worst, guard, widenings):
    """Cells whose slack lies in the window: the worst quarter of the range from the worst slack
    up to the guard, one more quarter for each widening, worst first."""
    if worst >= guard:
        return []
    fraction = min(1.0, (widenings + 1) / WINDOW_STEPS)
    limit = worst + fraction * (guard - worst)
    inside = [(slack, name) for name, slack in slacks.items() if slack <= limit + 1e-9 and slack < guard]
    return [name for _, name in sorted(inside)]


def size_rank(cells):
    """Cells by stage delay times the failing endpoints behind them, largest first, then name."""
    return [name for name, _ in sorted(cells.items(), key=lambda item: (-item[1][0] * item[1][1], item[0]))]


# HOLD AND DRV BATCHES
def judge_repair_batch(before, after, start, margins, allowance, targets, area_added=0.0, area_left=float("inf")):
    """The rule for a batch of hold or DRV repairs, over every endpoint and pin of every scene.
    targets maps each member to (scene, kind, name), kind hold or drv, which must gain the
    minimum step. allowance is each scene's setup TNS growth still allowed to hold and DRV edits."""
    culprits = {}
    reasons = []

    def refuse(reason, items=()):
        reasons.append(reason)
        for item in items:
            culprits.setdefault(item, reason.split(" ", 1)[0])

    for scene in sorted(after):
        old = before.get(scene, SceneState())
        new = after[scene]
        first = start.get(scene, SceneState())

        # Setup endpoints and TNS
        guard = margins.setup_guard_ps
        for name, value in sorted(new.setup.items()):
            was = old.setup.get(name)
            if was is None or value >= guard or value >= was:
                continue
            if was >= guard:
                refuse(f"setup_guard {scene} {name} {was:.2f} -> {value:.2f}", [(scene, "setup", name)])
                continue
            reference = first.setup.get(name, was)
            if value < reference - margins.worsen_ps:
                refuse(f"setup_worse {scene} {name} {reference:.2f} -> {value:.2f}", [(scene, "setup", name)])
        grown = tns(old.setup) - tns(new.setup)
        left = allowance.get(scene, 0.0)
        if grown > left + TNS_EPSILON_PS:
            worse = [(scene, "setup", name) for name, value in new.setup.items()
                     if value < 0.0 and value < old.setup.get(name, value) - TNS_EPSILON_PS]
            refuse(f"setup_tns {scene} grows {grown:.3f} over the {left:.3f} allowed", worse)

        # Hold endpoints
        margin = margins.hold_ps
        for name, value in sorted(new.hold.items()):
            was = old.hold.get(name)
            if was is None or value >= margin or value >= was - TNS_EPSILON_PS:
                continue
            if was >= margin:
                refuse(f"hold_margin {scene} {name} {was:.2f} -> {value:.2f}", [(scene, "hold", name)])
            else:
                refuse(f"hold_debt {scene} {name} {was:.2f} -> {value:.2f}", [(scene, "hold", name)])
        grown = tns(old.hold) - tns(new.hold)
        if grown > TNS_EPSILON_PS:
            worse = [(scene, "hold", name) for name, value in new.hold.items()
                     if value < 0.0 and value < old.hold.get(name, value) - TNS_EPSILON_PS]
            refuse(f"hold_tns {scene} grows {grown:.3f}", worse)

        # DRV
        for pin, amount in sorted(new.drv.items()):
            if amount <= DRV_EPSILON:
                continue
            was = max(0.0, old.drv.get(pin, 0.0))
            if amount > was + DRV_EPSILON:
                refuse(f"drv {scene} {pin} {was:.3f} -> {amount:.3f}", [(scene, "drv", pin)])

    # Each member's own target
    gain = 0.0
    for member, (scene, kind, name) in sorted(targets.items()):
        value = target_gain(before, after, scene, kind, name)
        gain += max(0.0, value)
        if value < margins.min_gain_ps:
            refuse(f"target {scene} {name} gains {value:.2f}", [(scene, "target", member)])
    if area_added > area_left + AREA_EPSILON_UM2:
        refuse(f"area {area_added:.3f} um2 over the {area_left:.3f} um2 left")
    if reasons:
        return Verdict(False, reasons[0], gain, culprits)
    return Verdict(True, f"gain {gain:.2f}", gain, {})


def target_gain(before, after, scene, kind, name):
    """Hold slack gained, or DRV excess removed; a pin gone from the DRV table has none left."""
    old = before.get(scene, SceneState())
    new = after.get(scene, SceneState())
    if kind == "drv":
        return max(0.0, old.drv.get(name, 0.0)) - max(0.0, new.drv.get(name, 0.0))
    if name not in old.hold or name not in new.hold:
        return 0.0
    return new.hold[name] - old.hold[name]


def batch_size(count, seconds_left, retime_seconds, limit, floor=REPAIR_BATCH_FLOOR):
    """Members for the next hold or DRV batch: the violations left shared over a quarter of the
    re-times that the time left holds, so that the first timing of every batch fits in that
    quarter and the rest is left to repair rounds, drops, splits and the search that follows."""
    if count <= 0:
        return 0
    retimes = max(0.0, seconds_left) / max(retime_seconds, 1e-3)
    size = math.ceil(count / max(1.0, FIRST_TIMING_SHARE * retimes))
    return min(count, max(floor, min(limit, size)))


def next_cap(offered, committed, limit=REPAIR_BATCH_LIMIT):
    """Most members for the next hold or DRV batch after one that offered this many and committed
    this many: half as many where fewer than half were committed, down to one, since a batch whose
    members mostly fail costs more timings in its halves than its members would alone; twice as
    many where every one was."""
    if committed * 2 < offered:
        return max(1, offered // 2)
    if committed >= offered:
        return min(limit, 2 * offered)
    return min(limit, offered)


def hold_debt(before, after, scenes, margin_ps):
    """Hold endpoints below the margin whose slack the batch reduced, with the slack and scene of
    the worst, in the given scenes. Endpoints that were below the margin before count too."""
    found = {}
    for scene in scenes:
        old = before.get(scene, SceneState()).hold
        for name, value in after.get(scene, SceneState()).hold.items():
            was = old.get(name)
            if value >= margin_ps or was is None or value >= was - TNS_EPSILON_PS:
                continue
            if name not in found or value < found[name][0]:
                found[name] = (value, scene)
    return found


# HOLD
def short_path_members(members, paths):
    """Members on the short paths that fell below the margin. paths holds the cells of each such
    path; the endpoint's other fan-in is left alone (a counter's carry chain feeds every bit)."""
    cells = {cell for path in paths for cell in path}
    return [member for member in members if member in cells]


def hold_reservation(cells, margin_ps, delay_ps, area_um2, floor_cells=0):
    """Delay cells and area set aside for the hold debt that steps on these cells would make.
    Each cell is (hold slack at its output at the hold corners, delay its step removes there).
    A cell owes its shortfall below the margin after the step less the shortfall it has already,
    which the hold endpoints below the margin count. A cell already below the margin thus owes
    the whole delay its step removes, and one that stays at the margin or above owes nothing.
    The debts are summed before they are shared out in delay cells."""
    debt = sum(max(0.0, margin_ps - (slack - removed)) - max(0.0, margin_ps - slack) for slack, removed in cells)
    count = floor_cells + math.ceil(debt / max(delay_ps, 0.1) - 1e-9)
    return count, count * area_um2
