from dataclasses import dataclass, field

# Float noise in the timer's sums is far below these
TNS_EPSILON_PS = 1e-3
DRV_EPSILON = 1e-4
AREA_EPSILON_UM2 = 1e-6

DISPLACEMENT_WEIGHT = 0.05
EDIT_CONSTANT = 0.01


@dataclass
class Margins:
    hold_ps: float = 5.0
    setup_guard_ps: float = 5.0
    worsen_ps: float = 5.0
    # Share of a slew or capacitance limit kept clear for the reroute
    drv_guard: float = 0.09
    min_gain_ps: float = 0.5
    setup_allowance_frac: float = 0.05


@dataclass
class SceneState:
    setup: dict = field(default_factory=dict)
    hold: dict = field(default_factory=dict)
    drv: dict = field(default_factory=dict)


def tns(slacks):
    values = slacks.values() if isinstance(slacks, dict) else slacks
    return sum(min(0.0, value) for value in values)


def cost(area_added_um2, displacement_um):
    return max(0.0, area_added_um2) + DISPLACEMENT_WEIGHT * displacement_um + EDIT_CONSTANT


def rank(candidates):
    """Best first: gain per cost, then gain, then name."""
    return sorted(candidates, key=lambda item: (-(item[1] / item[2]), -item[1], item[0]))


def tns_growth(before, after, floor=0.0):
    """Growth of a scene's TNS over the measured endpoints, positive when worse. With a floor,
    slack is counted below that floor instead of below zero (the guarded TNS)."""
    growth = 0.0
    for endpoint in sorted(after):
        if endpoint in before:
            growth += min(0.0, before[endpoint] - floor) - min(0.0, after[endpoint] - floor)
    return growth


class Acceptor:
    def __init__(self, start, margins):
        self.margins = margins
        self.start = {scene: SceneState(dict(state.setup), dict(state.hold), dict(state.drv))
                      for scene, state in start.items()}
        self.allowance = {scene: setup_allowance(state, margins) for scene, state in self.start.items()}

    # JUDGE
    def judge(self, kind, target, before, after, area_added, area_left):
        if kind not in ("setup", "hold", "drv"):
            raise ValueError(f"unknown edit kind {kind}")
        gain = target_gain(kind, target, before, after)
        if gain is None:
            return False, f"target {target[0]} {target[1]} not measured"
        if gain < self.margins.min_gain_ps:
            return False, f"target {target[0]} {target[1]} gains {gain:.2f}"
        if area_added > area_left + AREA_EPSILON_UM2:
            return False, f"area {area_added:.3f} um2 over the {area_left:.3f} um2 left"
        for scene in sorted(set(before) | set(after)):
            old = before.get(scene, SceneState())
            new = after.get(scene, SceneState())
            for check in ("setup", "hold"):
                verdict = self.endpoint_rule(scene, check, getattr(old, check), getattr(new, check), kind)
                if verdict:
                    return False, verdict
            verdict = self.tns_rule(kind, scene, old, new)
            if verdict:
                return False, verdict
            verdict = self.drv_rule(scene, old.drv, new.drv)
            if verdict:
                return False, verdict
        return True, f"gain {gain:.2f}"

    def endpoint_rule(self, scene, check, before, after, kind="setup"):
        limit = self.margins.setup_guard_ps if check == "setup" else self.margins.hold_ps
        # A setup edit may move an endpoint into the guard band, where the guarded TNS counts it,
        # but never moves a passing endpoint below zero
        banded = kind == "setup" and check == "setup"
        start = getattr(self.start.get(scene, SceneState()), check)
        for endpoint in sorted(after):
            new = after[endpoint]
            if new >= limit:
                continue
            old = before.get(endpoint, start.get(endpoint))
            fails = old is None or (old >= 0.0 and new < 0.0 if banded else old >= limit)
            if fails:
                shown = "unmeasured" if old is None else f"{old:.2f}"
                return f"new {check} violation {scene} {endpoint} {shown} -> {new:.2f}"
            if new >= old:
                continue
            reference = start.get(endpoint, old)
            if new < reference - self.margins.worsen_ps:
                return (f"{check} {scene} {endpoint} worse than start {reference:.2f} by "
                        f"{reference - new:.2f}")
        return ""

    def tns_rule(self, kind, scene, before, after):
        hold_growth = tns_growth(before.hold, after.hold)
        if hold_growth > TNS_EPSILON_PS:
            return f"hold TNS of {scene} grows {hold_growth:.3f}"
        if kind == "setup":
            guarded = tns_growth(before.setup, after.setup, self.margins.setup_guard_ps)
            if guarded > TNS_EPSILON_PS:
                return f"guarded setup TNS of {scene} grows {guarded:.3f}"
            return ""
        setup_growth = tns_growth(before.setup, after.setup)
        left = self.allowance.get(scene, 0.0)
        if setup_growth > left + TNS_EPSILON_PS:
            return f"setup TNS of {scene} grows {setup_growth:.3f} over the {left:.3f} allowed"
        return ""

    def drv_rule(self, scene, before, after):
        start = self.start.get(scene, SceneState()).drv
        for pin in sorted(after):
            new = after[pin]
            if new <= DRV_EPSILON:
                continue
            old = max(0.0, before.get(pin, start.get(pin, 0.0)))
            if new > old + DRV_EPSILON:
                if old <= 0.0:
                    return f"new DRV {scene} {pin} {new:.3f}"
                return f"DRV {scene} {pin} grows {old:.3f} -> {new:.3f}"
        return ""

    # COMMIT
    def commit(self, before, after):
        for scene in sorted(after):
            old = before.get(scene, SceneState())
            growth = tns_growth(old.setup, after[scene].setup)
            if growth > 0.0 and scene in self.allowance:
                self.allowance[scene] = max(0.0, self.allowance[scene] - growth)


def setup_allowance(state, margins):
    return margins.setup_allowance_frac * abs(tns(state.setup))


def target_gain(kind, target, before, after):
    scene, name = target
    old = before.get(scene)
    new = after.get(scene)
    if old is None or new is None:
        return None
    if kind == "drv":
        if name not in old.drv:
            return None
        return old.drv[name] - max(0.0, new.drv.get(name, 0.0))
    old_slacks = getattr(old, kind)
    new_slacks = getattr(new, kind)
    if name not in old_slacks or name not in new_slacks:
        return None
    return new_slacks[name] - old_slacks[name]


